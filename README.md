# Starfruit-D2DA

The D2DA is the die-to-die address map and protocol adapter of a chiplet I/O die. It takes AXI4 requests from
the die's fabric on four slave ports (256-bit data, 48-bit address), maps each through per-port address windows
and a 128-entry translation table, and sends it as 284-bit flits with CRC-16 over four 301-bit PHY channels,
with credit flow control and go-back-N replay. Responses return on four receive channels to the port that asked.
An AHB-Lite port programs the windows and tables. It is one flat ASAP7 block on one clock at 1.125 GHz, with
24 SRAM macros.

![Routed layout](doc/d2da_routed.png)

Routed layout, supply straps hidden: receive and replay macros in the lower half, translation tables along the
north edge, PHY pins on the south edge in channel order, AXI ports on the north edge (picture written by
`make layout-final` and scaled to 800 pixels).

## Status

The block is not signed off. The RTL, testbench, link models, constraints and the layout flow from synthesis to
a routed database, GDS and hand-off views are in place, and the routed database meets setup and hold at SS and
FF by the flow's own timing on extracted wires. The whole sign-off run, the placement timing bar and the
mutation bar are open; `signoff/pending` lists each open item with its figure. The first whole sign-off run had
passed lock, design, size, structure, bench, coverage, equivalence, placement and LVS on the routed database when
this was written (runs/signoff-first.rst). Layout figures come from commit
92c00a8 and bench figures from commit 32f5904, which has the same RTL.

| target | limit | measured | from |
|---|---|---|---|
| TX payload flits per cycle, four channels | 4.0 or more | 4.0000 | bench run `workload` |
| RX payload flits per cycle, four channels | 4.0 or more | 4.0000 | bench run `workload` |
| request latency, every port-to-channel pair | 10 cycles or less, all equal | 8 on all 16 pairs | bench run `latency` |
| replay latency, NAK to first replayed flit | 10 cycles or less | 6 | bench run `replay`; link model |
| setup slack at placement, SS, 5% OCV, 30 ps uncertainty | -45 ps or better (5% of 889 ps) | -140.5 ps (open, see runs/outline.rst) | run place-6 |
| setup slack, routed, extracted, SS | no violation | +34.3 ps | run final-5, flow timing |
| hold slack, routed, extracted, SS and FF | no violation | +14.7 ps and +6.0 ps | run final-5, flow timing |
| clock insertion delay, every flop and macro clock pin, SS | 350 ps or less | 328.1 ps | `make clock-report` |
| clock skew, same pins | 80 ps or less | 66.0 ps | `make clock-report` |
| SLVT share of cells | 32% or less | 7.8% of 198,517 cells | `make vt-share` |
| cells in the synthesized netlist | 144,000 or fewer (1.5 x 96,000) | 131,885 (41,413 flops) | `make synth` |
| outline | 2:1 rectangle, 53% utilization at the start | 428.76 x 214.38 um die, 52.93% with scan flops | `make check-floorplan` |
| pin edges and PHY channel order | AXI north, PHY south in channel order, AHB-Lite west | 561 checks passed; pin list in channel order | `make check-floorplan`, `make handoff` |
| router DRC | none | 0 violations, 1 global-route edge over by one track | run final-5 |
| equivalence of the placed netlist to the RTL | proved | proved | `make equiv` |
| scan chains of the routed netlist | 16, every flop | 16 chains of 2,588 or 2,589 flops, bit-exact, no macro enable during shift | `make scan-shift` |
| control outputs after reset | never unknown | none unknown (RTL and routed netlist) | `make reset-x` |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | see `signoff/pending` | sign-off `mutants` |
| static IR drop | 3% per rail | not judged yet | whole sign-off run, runs/signoff-first.rst |
| DRC and LVS | no error beyond a stock block's | LVS passed; DRC not judged yet | whole sign-off run, runs/signoff-first.rst |
| sign-off timing, both modes, SS and FF | no violation | not judged yet | whole sign-off run, runs/signoff-first.rst |

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage and mutants), synthesis, the
layout flow through detailed placement, the floorplan and scan check, equivalence of the placed netlist to the
RTL, the scan shift and four-state reset simulations, and the early sign-off run on the placed design. It takes
about 40 minutes on 15 cores (a clean checkout took 40.5 minutes beside other runs).

`make signoff` rebuilds the block from a clean checkout: synthesis, the layout flow to the routed database and
its ECO stage, the GDS, the hand-off views and the clock and threshold-voltage reports; it then runs the scan
shift and reset simulations on the final netlist and the whole sign-off in both modes. `make handoff` alone
writes the views for integration, and `make model` runs the link protocol models (outside CI).

The project needs the tools installed on the machine: the sign-off command `signoff`, Verilator, Yosys,
OpenROAD, KLayout, rumur (for `make model`), and the synthesis, layout, simulation and equivalence tools listed
with their versions in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the SRAM macros and the clock gate cell |
| `tb/` | top-level testbench, remote adapter model and reference model |
| `tests/` | unit benches and test inputs |
| `model/` | link protocol models |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts and the floorplan check |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and run records |
