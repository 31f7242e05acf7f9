# Starfruit-D2DA

The D2DA is the die-to-die address map and protocol adapter of a chiplet I/O die. It takes AXI4 requests from
the die's fabric on four slave ports (256-bit data, 48-bit address), maps each through per-port address windows
and a 128-entry translation table, and sends it as 284-bit flits with CRC-16 over four 301-bit PHY channels,
with credit flow control and go-back-N replay. Responses return on four receive channels to the port that asked.
An AHB-Lite port programs the windows and tables. It is one flat ASAP7 block on one clock at 1.125 GHz, with
24 SRAM macros.

![Placed layout](doc/d2da_placed.png)

Placed layout: receive and replay macros in the lower half, translation tables along the north edge, PHY pins
on the south edge in channel order, AXI ports on the north edge.

## Status

The block is not signed off. The RTL, testbench, link models, constraints and the layout flow through detailed
placement are in place, and the placed design meets the placement timing bar. The clock tree, routing, GDS and
the full sign-off run are open. Bench figures come from commit 35e32ac and layout figures from commit 667ed6d,
which has the same RTL.

| target | limit | measured | from |
|---|---|---|---|
| TX payload flits per cycle, four channels | 4.0 or more | 4.0000 | bench run `workload` |
| RX payload flits per cycle, four channels | 4.0 or more | 4.0000 | bench run `workload` |
| request latency, every port-to-channel pair | 10 cycles or less, all equal | 8 on all 16 pairs | bench run `latency` |
| replay latency, NAK to first replayed flit | 10 cycles or less | 6 | bench run `replay`; link model |
| setup slack at placement, SS, 5% OCV, 30 ps uncertainty | -45 ps or better (5% of 889 ps) | -3.0 ps, TNS -3.0 ps | run place-4 |
| cells in the synthesized netlist | 144,000 or fewer (1.5 x 96,000) | 131,885 (41,413 flops) | `make synth` |
| SLVT share of cells | 32% or less | 4.3% at synthesis | `make synth` |
| outline | 2:1 rectangle, 53% utilization at the start | 414.72 x 207.36 um die, 53.0% | `make check-floorplan` |
| pin edges and PHY channel order | AXI north, PHY south in channel order, AHB-Lite west | 562 checks passed | `make check-floorplan` |
| equivalence of the placed netlist to the RTL | proved | proved | `make equiv` |
| scan chains | 16, every flop | 16 chains of 2,588 or 2,589 flops, shift pattern bit-exact, no macro enable during shift | `make scan-shift` |
| control outputs after reset | never unknown | none unknown (RTL and placed netlist) | `make reset-x` |
| clock insertion delay and skew | 350 ps and 80 ps at SS | not built yet | |
| setup and hold after routing, SS and FF | no violation | not built yet | |
| static IR drop | 3% per rail | not built yet | |

Open items are listed in `signoff/pending` with their figures.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench and mutants), synthesis, the layout flow
through detailed placement, the floorplan and scan check, equivalence of the placed netlist to the RTL and the
early sign-off run on the placed design. `make signoff` runs the whole sign-off. `make model` runs the link
protocol models (outside CI).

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
