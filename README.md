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

The block is signed off: run whole-7, `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
b2d648e, ended with `SIGNOFF PASS d2da: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record`, and the project's own checks in the same run passed (runs/signoff-whole.rst). Its layout is that
of run final-11 (commit 5a28346), which later commits leave unchanged: decap fill before detailed routing
and 31 hold swaps at the ECO stage. The figures below come from whole-7 unless a row names another run; the
run's table is runs/signoff.csv, written by `--record`. Run whole-6, on a clean checkout of 5a28346, had
already passed sign-off on the same layout, but its own checks of the final netlist failed for want of the
RVT cell models that commit 97f43ff added, and its records were lost with the machine it ran on.

Setup and hold are met in both modes at SS, TT and FF on extracted wires: setup +30.6 ps at SS in function
mode, hold +19.6 ps at SS and +8.5 ps at FF. The rtl check passes with the register block's window
registers listed under `retimed`, as the synthesis tool's notes advise for registers that the equivalence
tool proves; 156 of its 130,505 compare points rest on 20,000 random cycles rather than a proof.

Open items:

- Global route: one gcell edge two tracks over the adjusted capacity, with free tracks, listed in
  `signoff/pending`; detailed routing ends with no violation. Moving the tracker 2.16 um higher cleared
  that spot but left another (trial stack-1), and closing the slits beside it changed nothing (trial
  slit-1, runs/routing.rst).
- Mutants: one survivor over all modules (number 31, port 1's DECERR target code changed from 4 to 6 in
  rtl/d2da_axi_port.sv). The code is only stored in the ID bucket's target register and compared for
  equality with later targets, and 6 differs from the channel codes 0 to 3 as 4 does, so by reading of the
  code the mutant behaves alike at the ports and no test can catch it; this is not proved by a tool
  (runs/crossbar-order.rst).
- Hold at FF is met by 8.5 ps; a top that times the block flat may read a few picoseconds less
  (doc/integration.rst, Timing margin inside the block).
- Not covered by any check: on a scanned netlist the synchronous reset acts only about four edges after
  `scan_en` falls, and a table write to a random entry is possible in those edges.

### RTL freeze

The RTL is frozen at commit 8a1f46d, and every RTL change from here on needs a reason from a report, a
review or a failing test. The synthesized netlist, with every flop counted at the size of its scan twin,
has 25,224.6 um2 of cells and 21,969.2 um2 of macros (24 SRAMs). At 53% utilization and a 2:1 aspect this
gives a die of 428.76 x 214.38 um (die_area 91,917.6 um2) and a core of 424.44 x 210.06 um, at 52.93%
utilization with scan flops. The floorplan (doc/plan.rst, Floorplan) is built on that outline, which the
layout flow now holds fixed.

### Targets

| target | limit | measured | from |
|---|---|---|---|
| TX payload flits per cycle, four channels | 4.0 or more | 4.0000 | bench run `workload` |
| RX payload flits per cycle, four channels | 4.0 or more | 4.0000 | bench run `workload` |
| request latency, every port-to-channel pair | 10 cycles or less, all equal | 8 on all 16 pairs | bench run `latency` |
| replay latency, NAK to first replayed flit | 10 cycles or less | 6 | bench run `replay`; link model |
| setup slack at placement, SS, 5% OCV, 30 ps uncertainty | -45 ps or better (5% of 889 ps) | 0.0 ps WNS | run final-10, placement stage |
| setup and hold slack, routed, extracted, both modes, SS and FF | no violation | met, 36 of 36 items: setup +30.6 ps at SS, hold +19.6 ps at SS and +8.5 ps at FF | sign-off `slack`, run whole-7 |
| clock insertion delay, every flop and macro clock pin, SS | 350 ps or less | 325.3 ps | `make clock-report`, run whole-7 |
| clock skew, same pins | 80 ps or less | 71.3 ps | `make clock-report`, run whole-7 |
| SLVT share of cells | 32% or less | 7.6% of 196,263 cells (29 RVT) | `make vt-share`, run whole-7 |
| cells in the synthesized netlist | 144,000 or fewer (1.5 x 96,000) | 131,512 (41,445 flops) | `make synth`, run synth-4 |
| outline | 2:1 rectangle, 53% utilization at the start | 428.76 x 214.38 um die, 52.93% with scan flops | `make check-floorplan` |
| pin edges and PHY channel order | AXI north, PHY south in channel order, AHB-Lite west | 561 checks passed; pin list in channel order | `make check-floorplan`, `make handoff`, run whole-7 |
| global route overflow | none | 1 gcell edge two tracks over the adjusted capacity, with free tracks (open) | run final-11, runs/routing.rst |
| router DRC | none | 0 violations; the ECO stage's 31 hold swaps keep each footprint | run final-11; sign-off `routing`, run whole-7 |
| equivalence to the RTL | proved | placed and final netlists proved | `make equiv` in CI; `make signoff` of whole-7 for the final netlist |
| scan chains of the routed netlist | 16, every flop | 16 chains of 2,590 or 2,591 flops, no mismatch, no macro enable during shift | `make scan-shift` in `make signoff` of whole-7 |
| control outputs after reset | never unknown | none unknown (RTL and routed netlist) | `make reset-x` in `make signoff` of whole-7 |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 (one survivor, listed above) | sign-off `mutants`, run whole-7 |
| line and branch coverage, all runs | 90% or more | 99.7% of lines, 99.4% of branches | sign-off `coverage`, run whole-7 |
| static IR drop | 3% per rail | 2.74% VDD, 2.68% VSS | sign-off `ir`, run whole-7 |
| DRC and LVS | no error beyond a stock block's | passed: 0 violations, 0 shorts, 0 of 206,360 nets open | sign-off `drc` and `lvs`, run whole-7 |
| clock slew and port register clock spread | 60 ps; 44.45 ps in func | 45.5 ps at TT; 31.7 ps at SS | sign-off `clocks`, run whole-7 |

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage and mutants), synthesis, the
layout flow through detailed placement, the floorplan and scan check, equivalence of the placed netlist to the
RTL, the scan shift and four-state reset simulations, and the early sign-off run on the placed design. It takes
about 40 minutes on 15 cores (a clean checkout took 40.5 minutes beside other runs).

`make signoff` rebuilds the block from a clean checkout: synthesis, the layout flow to the routed database and
its ECO stage, the GDS and the hand-off views. It then runs the project's own checks (the clock and
threshold-voltage reports, the scan shift and reset simulations of the final netlist, and the proof that the
final netlist equals the RTL) and the whole sign-off in both modes, and fails at the end if any of them
failed. On 15 cores the layout takes about 10 minutes. The sign-off run took 3 hours 8 minutes in run whole-7
with eight cores, most of it in the timing audit of the two modes, which run side by side; the machine had
up to about 35 GB of memory in use. `make handoff` alone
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
