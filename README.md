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

The block is signed off on the frozen outline: run whole-8, `make signoff` on a clean checkout of commit
e516a17 with the locked limits that hold the outline as a goal, ended with `SIGNOFF PASS d2da: 30 passed; not applicable: antenna, rebuilt, levels, faults`, and the
project's own checks and the hand-off steps in the same run passed (runs/signoff-whole.rst). The run was
judged against the figure table of whole-7 (runs/signoff.csv), and `record` passed on all 21 figures, every one within 2% of whole-7's. The figures below
come from whole-8 unless a row names another run. Commits after e516a17 change only records and
documents.

The layout differs from whole-7's in the ECO stage alone. The ECO stage and the final timing now read
the open extractor's parasitics, which equal sign-off's, where the layout tool's own extraction had put
hold at FF 3.5 ps above sign-off's figure; the ECO stage now makes 50 hold swaps instead of 31
(runs/hold-margin.rst). Setup and hold are met in both modes at SS, TT and FF on extracted wires: setup
+30.6 ps at SS in function mode, hold +19.6 ps at SS and +8.5 ps at FF. The rtl check passes
with the register block's window registers listed under `retimed`, as the synthesis tool's notes advise
for registers that the equivalence tool proves; 156 of its 130,505 compare points rest on 20,000 random
cycles rather than a proof.

The hand-off views for integration are built by `make handoff` and described in doc/integration.rst,
which also gives the timing models against flat timing, the latencies and the farthest macros, and the
test-mode exit sequence. Release 1.0 is not declared yet: the release run of the sign-off command has
not been run on this build.

Open items:

- Global route: one gcell edge two tracks over the adjusted capacity, with free tracks, listed in
  `signoff/pending`; detailed routing ends with no violation. Moving the tracker 2.16 um higher cleared
  that spot but left another (trial stack-1), and closing the slits beside it changed nothing (trial
  slit-1, runs/routing.rst). No trial was spent on it alone since.
- Mutants: one survivor over all modules (number 31, port 1's DECERR target code changed from 4 to 6 in
  rtl/d2da_axi_port.sv). The code is only stored in the ID bucket's target register and compared for
  equality with later targets, and 6 differs from the channel codes 0 to 3 as 4 does, so by reading of the
  code the mutant behaves alike at the ports and no test can catch it; this is not proved by a tool
  (runs/crossbar-order.rst).
- Hold at FF: the flow's final timing reads the worst input path 1.5 ps below sign-off, because the two
  take different reference registers for the port budgets, and the cause of that was not found. The ECO
  stage's own two-corner session reads the same path 3.6 ps above sign-off (runs/hold-margin.rst).
- DRC: the drc check covered 530 of the die's 946 windows over whole-8 and four further draws
  (runs/drc-coverage.rst); the rest were not checked.
- The scan shift test of the test-mode exit runs at a seed whose random load leaves the reset
  synchronizer released; at most seeds the block resets itself after shift whatever `rst_n` does, so
  those seeds can't tell a wrong exit sequence from a right one.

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
| request latency, every port-to-channel pair | 10 cycles or less, all equal | 8 on each of the 16 pairs, RTL and final netlist | bench run `latency` (sign-off `bench`) and `make bench-netlist`, run whole-8 |
| replay latency, NAK to first replayed flit | 10 cycles or less | 6 on each channel, RTL and final netlist | bench run `replay` and `make bench-netlist`, run whole-8; link model |
| replay read from the farthest replay macro (channel 3 header) to its PHY register | met at SS | +165.6 ps setup slack at SS | `make handoff-report`, run whole-8 |
| setup slack at placement, SS, 5% OCV, 30 ps uncertainty | -45 ps or better (5% of 889 ps) | 0.0 ps WNS | run final-10, placement stage |
| setup and hold slack, routed, extracted, both modes, SS and FF | no violation | met, 36 of 36 items: setup +30.6 ps at SS, hold +19.6 ps at SS and +8.5 ps at FF | sign-off `slack`, run whole-8 |
| clock insertion delay, every flop and macro clock pin, SS | 350 ps or less | 330.6 ps | `make clock-report`, run whole-8 |
| clock skew, same pins | 80 ps or less | 72.6 ps | `make clock-report`, run whole-8 |
| SLVT share of cells | 32% or less | 7.6% of 196,263 cells (48 RVT) | `make vt-share`, run whole-8 |
| cells in the synthesized netlist | 144,000 or fewer (1.5 x 96,000) | 131,488 (41,445 flops) | sign-off `size`, run whole-8 |
| outline | 2:1 rectangle, 53% utilization at the start | 428.76 x 214.38 um die, 52.93% with scan flops | `make check-floorplan`, run whole-8 |
| die area, frozen at RTL freeze | 91,917 to 91,918 um2 | 91,917.6 um2 | sign-off `placement` and `goals`, run whole-8 |
| pin edges and PHY channel order | AXI north, PHY south in channel order, AHB-Lite west | 561 checks passed; abstract matches the final DEF in size, pins, layers and edges; pin list in channel order | `make check-floorplan`, `make handoff`, run whole-8 |
| hand-off views read alone | a plain timer reads them with the kit's Liberty | setup +30.6 ps, hold +19.6 ps at SS, func | `make handoff`, run whole-8 |
| global route overflow | none | 1 gcell edge two tracks over the adjusted capacity, with free tracks (open) | runs final-11 and whole-8, runs/routing.rst |
| router DRC | none | 0 violations; the ECO stage's 50 hold swaps keep each footprint | sign-off `routing`, run whole-8 |
| equivalence to the RTL | proved | placed and final netlists proved | `make equiv` in CI; `make signoff` of whole-8 for the final netlist |
| scan chains of the routed netlist | 16, every flop | 16 chains of 2,590 or 2,591 flops, no mismatch, no macro enable during shift | `make scan-shift` in `make signoff` of whole-8 |
| test-mode exit | every window and table entry unwritten, no output unknown | 32 window controls and 512 table entries read clear, 0 of 26 control outputs unknown | `make scan-shift` in `make signoff` of whole-8 |
| control outputs after reset | never unknown | none unknown (RTL and routed netlist) | `make reset-x` in `make signoff` of whole-8 |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 (one survivor, listed above) | sign-off `mutants`, run whole-8 |
| line and branch coverage, all runs | 90% or more | 99.7% of lines, 99.4% of branches | sign-off `coverage`, run whole-8 |
| static IR drop | 3% per rail | 2.74% VDD, 2.68% VSS | sign-off `ir`, run whole-8 |
| DRC and LVS | no error beyond a stock block's | passed: 0 violations on 530 of 946 windows, 0 shorts, 0 of 206,360 nets open | sign-off `drc` and `lvs`, run whole-8 and four draws (runs/drc-coverage.rst) |
| clock slew and port register clock spread | 60 ps; 44.45 ps in func | 45.5 ps; 31.7 ps at SS | sign-off `clocks`, run whole-8 |
| time of `make ci` | aim of 20 minutes | 8 min 42 s from a clean checkout | run ci-9 |

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage and mutants), synthesis, the
layout flow through detailed placement, the floorplan and scan check, equivalence of the placed netlist to the
RTL, the scan shift (with the test-mode exit) and four-state reset simulations, and the early sign-off run on
the placed design. The parts run side by side on pinned CPU sets of a 15-core machine, and a clean checkout
took 8 minutes 42 seconds (run ci-9; two jobs of two threads each ran beside it), most of it in the mutants
check.

`make signoff` rebuilds the block from a clean checkout: synthesis, the layout flow to the routed database and
its ECO stage, and the GDS. It then runs the hand-off steps and reports (`make handoff`,
`make handoff-report`), the project's own checks (the clock and threshold-voltage reports, the scan shift,
reset and latency simulations of the final netlist, and the proof that the final netlist equals the RTL) and
the whole sign-off in both modes, and fails at the end if any of them failed. On 15 cores the layout takes
about 10 minutes. The sign-off run took 3 hours 12 minutes (the whole `make signoff` 3 hours 26 minutes) in run whole-8 with eight cores, most of it in the
routing and IR-drop checks; the machine had up to about 37 GB of memory in use. `make handoff` alone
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
