# Starfruit-D2DA

The D2DA is the die-to-die address map and protocol adapter of a chiplet I/O die. It takes AXI4 requests from
the die's fabric on four slave ports (256-bit data, 48-bit address), maps each through per-port address windows
and a 128-entry translation table, and sends it as 284-bit flits with CRC-16 over four 301-bit PHY channels,
with credit flow control and go-back-N replay. Responses return on four receive channels to the port that asked.
An AHB-Lite port programs the windows and tables. It is one flat ASAP7 block on one clock at 1.125 GHz, with
24 SRAM macros.

![Routed layout](doc/d2da_routed.png)

Routed layout of release 1.1 (first built in run rel-3, rebuilt byte for byte by release run rel-5),
supply straps hidden: receive and replay macros in the lower half, translation tables along the
north edge, PHY pins on the south edge in channel order, AXI ports on the north edge (picture written by
`make layout-final` and scaled to 800 pixels).

## Status

Release 1.1 is commit e263ec6, signed off by release run rel-5. It carries this round's repairs,
laid out and signed off. Commits after e263ec6 change only records and documents. Release 1.0, below,
is the previous release.

### Release 1.1: repairs after release 1.0

Commit e6830e8 repairs five faults at the ports, each with a bench test that fails on the release 1.0
RTL and passes on the repaired one (runs/port-faults.rst):

- flits of a reserved kind no longer give their `ack` and `nak` to the transmitter;
- an AHB-Lite transfer sampled in the last four edges of reset is held with wait states and carried
  out at the fifth edge, where it was lost;
- a request held between the window compare and the table lookup no longer mixes the mapping before
  and after a window write or table command;
- a bad CRC before link-up is dropped without a NAK, and the first bad CRC after link-up is NAKed;
- an ID bucket whose count is at its maximum holds its next request, so the count no longer wraps.

The bench now holds these tests in its 12 runs, the documents were corrected (reset edges, link start,
answers after a fatal error, reaction times, the remap edge, the power grid as built), and sustained
single-beat reads are listed as a miss of the throughput requirement.

The layout is that of commit 4117d3b, whose clock tree stage also keeps the input ports' buffers
through the later repairs. No ECO script or metal patch was made for this round, so none stays in the
tree.

### Release 1.1 sign-off

| item | value |
|---|---|
| release commit | e263ec6 |
| run that signed it off | rel-5: `make release` on a clean checkout of e263ec6, with the locked limits compared (runs/release.rst) |
| verdict | `SIGNOFF PASS d2da: 30 passed; not applicable: antenna, rebuilt, levels, faults`, with the release bars |
| own checks and hand-off steps | passed in the same run; make exit 0 |
| time | 3 hours 23 minutes for `make release`, of which 3 hours 6 minutes of sign-off |
| figures against the run before it (rel-4, commit 28f2dcc) | 107 of 108 equal, the other the rtl check's simulation time; final DEF byte for byte the same (`flow/compare_runs.py`) |

The figures below come from run rel-5 unless the row names another run.

| target | limit | measured | from |
|---|---|---|---|
| bench, 12 runs on the RTL | every run passes | pass; 4.0000 flits a cycle each way, latency 8 on all 16 pairs, replay 6 | sign-off `bench` and `goals` |
| RX payload flits per cycle, four channels, sustained single-beat reads | 4.0 or more | 2.9307, a miss (one port to one channel: 0.7340 R beats a cycle) | bench run `backlog,order`, sign-off `bench` |
| request and replay latency, final netlist | 10 cycles or less | 8 on each of the 16 pairs, 6 on each channel | `make bench-netlist` |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 by the design's own bench (survivors 9, 12 and 31) | sign-off `mutants` under the release bars |
| line and branch coverage | 90% or more | 99.2% of lines, 98.9% of branches, by the design's own bench | sign-off `coverage` |
| cells in the synthesized netlist | 144,000 or fewer | 142,551 (42,011 flops) | sign-off `size` |
| setup and hold slack, routed, extracted, both modes, SS, TT and FF | no violation | met, 36 of 36 items: setup +38.7 ps at SS, hold +20.8 ps at SS, +13.7 ps at TT and +7.9 ps at FF | sign-off `slack` |
| slew, capacitance, fanout and port buffers | no violation | 13 of 13 items passed | sign-off `electrical` |
| clock insertion delay and skew, SS | 350 ps and 80 ps or less | 332.7 ps and 78.7 ps | `make clock-report` |
| clock slew and port register clock spread | 60 ps; 44.45 ps in func | 46.9 ps; 23.2 ps at SS | sign-off `clocks` |
| SLVT share of cells | 32% or less | 6.1% of 207,749 cells (88 RVT) | `make vt-share` |
| hand-off views read alone | a plain timer reads them | setup +38.7 ps, hold +20.6 ps at SS, func | `make handoff` |
| replay read from the farthest replay macro | met at SS | +123.8 ps | `make handoff-report` |
| equivalence to the RTL | proved | placed netlist (CI, run ci-12) and final netlist proved; sign-off `equiv` 6 of 6 and `rtl` 7 of 7 (156 of 132,203 compare points on 20,000 random cycles) | `make equiv`; sign-off |
| scan chains and test-mode exit | 16 chains, every flop; nothing left written | 16 chains of 2,625 or 2,626 flops, no mismatch; 32 window controls and 512 entries read clear, 0 of 26 control outputs unknown | `make scan-shift` |
| control outputs after reset | never unknown | none unknown, RTL and routed netlist | `make reset-x` |
| floorplan and pins | the outline's targets | 561 checks passed; the present netlist starts at 53.77% on the frozen core | `make check-floorplan` in CI, run ci-12 |
| global route overflow | none | first global route: 1 gcell edge one track over, with free tracks (open) | runs trial-faults-1, rel-2 to rel-5 |
| router DRC, opens and shorts | none | 6 of 6 items passed, 2.029e6 um of signal wire | sign-off `routing` |
| DRC and LVS | no error beyond a stock block's | 0 violations on the 190 of 946 windows the deck ran; 0 shorts, 0 of 216,626 nets open | sign-off `drc` and `lvs` |
| static IR drop | 3% per rail | 2.72% VDD, 2.66% VSS | sign-off `ir` |
| constraints, exceptions and clock crossings | every check passes | sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3, crossings 3 of 3 | sign-off |
| power at TT on the workload | reported | 263.0 mW | sign-off `power` |
| time of `make ci` | aim of 20 minutes | 10 min 8 s from a clean checkout, beside a layout run | run ci-12 |

### Hand-off views

`make handoff` builds them into `build/handoff/` from a clean checkout, and `make signoff` and
`make release` build them too; none is committed. doc/integration.rst says how each was made and what
the die team needs besides.

| view | file |
|---|---|
| layout | `d2da.gds` |
| abstract | `d2da.lef` |
| timing models, SS and FF, each written in a session with one corner loaded | `d2da_ss.lib`, `d2da_ff.lib` |
| final netlist | `d2da.v` |
| parasitics | `d2da.spef` |
| constraints for function and scan shift, plain SDC | `d2da_func.sdc`, `d2da_shift.sdc` |
| pin list in PHY channel order | `d2da_pins.csv` |

`make handoff` also times the delivered netlist, SPEF and SDC alone with the kit's Liberty in a plain
open timer (setup +38.7 ps and hold +20.6 ps at SS in function mode, run rel-5) and checks the abstract's
size, pins, layers and edges against the final DEF; `make handoff-report` gives the timing models against
flat timing per interface, the farthest replay macro and receive bank and the replay read slack.

### Open items

- Throughput: sustained single-beat reads reach 2.9307 flits a cycle on four channels (0.7340 R beats
  a cycle on one port) against the requirement of four, because the tracker macro is single-port
  (doc/integration.rst, Throughput). It is listed, not repaired.
- Global route: the first global route of this layout ends with one gcell edge one track over the
  adjusted capacity, with free tracks, listed in `signoff/pending`; detailed routing ends with no
  violation. Release 1.0's layout ended with one edge two tracks over, and four attempts there left an
  edge over (runs/routing.rst). The release bars did not count this own row.
- Clock skew: `make clock-report` reads 78.7 ps against the limit of 80 ps, so 1.3 ps is left
  (run rel-5). The sign-off clocks check passed.
- Mutants: at the release bars, with the design's own bench alone, three survivors over all modules.
  Numbers 9 and 12 take the scan enable out of the chip-enable gate of two SRAMs. They act only while
  `scan_en` is high, and the test-mode exit resets the block after every scan pulse (the bench's one
  pulse in traffic comes with a reset), after which, by reading of the code, no read reaches data
  written before it; no difference reaches the ports, and only the extra bench's watch at the macro
  pins catches them, which whole runs count and the release bars don't. This is not proved by a tool.
  Number 31 changes port 1's DECERR target code from 4 to 6 in rtl/d2da_axi_port.sv. The code is only
  stored in the ID bucket's target register and compared for equality with later targets, and 6 differs
  from the channel codes 0 to 3 as 4 does, so by reading of the code the mutant behaves alike at the ports
  and no test can catch it; this is not proved by a tool (runs/crossbar-order.rst).
- Hold at FF: the flow's final timing reads the worst hold at FF as +4.5 ps, 3.5 ps below sign-off's
  +7.9 ps, on the same AXI write data path (run rel-5). The two take different reference registers
  for the port budgets, whose clocks arrive at 161.7 ps in the flow and 165.1 ps in sign-off, as they
  did on release 1.0's layout; why the picks differ was not found (runs/hold-margin.rst).
- DRC: the drc check ran on 190 of the die's 946 windows of this layout, the same windows in runs
  rel-4 and rel-5 (the command's default draw; the 190 window files match in size); the rest were not
  checked.
- The scan shift test of the test-mode exit runs at a seed whose random load leaves the reset
  synchronizer released; at most seeds the block resets itself after shift whatever `rst_n` does, so
  those seeds can't tell a wrong exit sequence from a right one.

### RTL freeze

The RTL is frozen at commit 8a1f46d, and every RTL change from here on needs a reason from a report, a
review or a failing test. The synthesized netlist, with every flop counted at the size of its scan twin,
has 25,224.6 um2 of cells and 21,969.2 um2 of macros (24 SRAMs). At 53% utilization and a 2:1 aspect this
gives a die of 428.76 x 214.38 um (die_area 91,917.6 um2) and a core of 424.44 x 210.06 um, at 52.93%
utilization with scan flops. The floorplan (doc/plan.rst, Floorplan) is built on that outline, which the
layout flow now holds fixed. This round's repairs changed the RTL after the freeze, for failing tests:
their netlist has 25,967.8 um2 of cells with scan flops and starts at 53.77% on the frozen core.
`make check-floorplan` judges the 53% target on the freeze netlist's areas and reports the present start.

## Release 1.0

### Commit and run

| item | value |
|---|---|
| release commit | f3db8d9 |
| run that signed it off | rel-1: `make release` on a clean checkout of f3db8d9, with the locked limits compared (runs/release.rst) |
| verdict | `SIGNOFF PASS d2da: 30 passed; not applicable: antenna, rebuilt, levels, faults`, with the release bars |
| own checks and hand-off steps | passed in the same run; make exit 0 |
| time | 3 hours 19 minutes of sign-off, 3 hours 21 minutes for the `make release` that ran it, after a first start of 16 minutes that built the block and was stopped as sign-off began |
| figures against the README before the release (run whole-8) | 100 of 102 equal; mutants 27 of 30 under the release bars against 29 of 30, and the bench's run time (`flow/compare_runs.py`) |

`make release` is `make signoff` with `--release` given to the sign-off command and its report written
to `build/signoff/release`. Under the release bars the extra bench (the scan-enable watch at the macros)
no longer counts for coverage and mutants, and an open item fails.

The release build is the layout that run whole-8 signed off on commit e516a17: the rebuilt synthesized
netlist and the routed and final DEFs are byte for byte whole-8's, the final GDS equals whole-8's apart
from its header dates, and 100 of the sign-off report's 102 figures are equal. The two that differ are
the mutants figure, which the release bars count with the design's own bench alone (27 of 30, against 29
of 30 with the extra bench in whole-8), and the bench's own run time. Setup and hold are met in both modes
at SS, TT and FF on extracted wires: setup +30.6 ps at SS in function mode, hold +19.6 ps at SS and
+8.5 ps at FF. The rtl check passes with the register block's window registers listed under `retimed`,
as the synthesis tool's notes advise for registers that the equivalence tool proves; 156 of its 130,505
compare points rest on 20,000 random cycles rather than a proof.

### Targets

Each figure comes from run rel-1 unless its row names another run; where a row names whole-8, rel-1
rebuilt the same files and read the same figure.

| target | limit | measured | from |
|---|---|---|---|
| TX payload flits per cycle, four channels | 4.0 or more | 4.0000 | bench run `workload` |
| RX payload flits per cycle, four channels | 4.0 or more | 4.0000 | bench run `workload` |
| RX payload flits per cycle, four channels, sustained single-beat reads | 4.0 or more | 2.9307, a miss (one port to one channel: 0.7340 R beats a cycle) | bench run `backlog,order` of the present bench on the release 1.0 RTL (runs/port-faults.rst) |
| request latency, every port-to-channel pair | 10 cycles or less, all equal | 8 on each of the 16 pairs, RTL and final netlist | bench run `latency` (sign-off `bench`) and `make bench-netlist`, run rel-1 |
| replay latency, NAK to first replayed flit | 10 cycles or less | 6 on each channel, RTL and final netlist | bench run `replay` and `make bench-netlist`, run rel-1; link model |
| replay read from the farthest replay macro (channel 3 header) to its PHY register | met at SS | +165.6 ps setup slack at SS | `make handoff-report`, run rel-1 |
| setup slack at placement, SS, 5% OCV, 30 ps uncertainty | -45 ps or better (5% of 889 ps) | 0.0 ps WNS | run final-10, placement stage |
| setup and hold slack, routed, extracted, both modes, SS and FF | no violation | met, 36 of 36 items: setup +30.6 ps at SS, hold +19.6 ps at SS and +8.5 ps at FF | sign-off `slack`, run rel-1 |
| clock insertion delay, every flop and macro clock pin, SS | 350 ps or less | 330.6 ps | `make clock-report`, run rel-1 |
| clock skew, same pins | 80 ps or less | 72.6 ps | `make clock-report`, run rel-1 |
| SLVT share of cells | 32% or less | 7.6% of 196,263 cells (48 RVT) | `make vt-share`, run rel-1 |
| cells in the synthesized netlist | 144,000 or fewer (1.5 x 96,000) | 131,488 (41,445 flops) | sign-off `size`, run rel-1 |
| outline | 2:1 rectangle, 53% utilization at the start | 428.76 x 214.38 um die, 52.93% with scan flops | `make check-floorplan` in CI, run ci-10 |
| die area, frozen at RTL freeze | 91,917 to 91,918 um2 | 91,917.6 um2 | sign-off `placement` and `goals`, run rel-1 |
| pin edges and PHY channel order | AXI north, PHY south in channel order, AHB-Lite west | 561 checks passed; abstract matches the final DEF in size, pins, layers and edges; pin list in channel order | `make check-floorplan` in CI (run ci-10), `make handoff` (run rel-1) |
| hand-off views read alone | a plain timer reads them with the kit's Liberty | setup +30.6 ps, hold +19.6 ps at SS, func | `make handoff`, run rel-1 |
| global route overflow | none | first global route: 1 gcell edge two tracks over the adjusted capacity, with free tracks (open) | runs final-11, whole-8 and rel-1 (same routing); probe gr-probe-1; runs/routing.rst |
| router DRC | none | 0 violations; the ECO stage's 50 hold swaps keep each footprint | sign-off `routing`, run rel-1 |
| equivalence to the RTL | proved | placed and final netlists proved | `make equiv` in CI (run ci-10); `make release` of rel-1 for the final netlist |
| scan chains of the routed netlist | 16, every flop | 16 chains of 2,590 or 2,591 flops, no mismatch, no macro enable during shift | `make scan-shift` in `make release` of rel-1 |
| test-mode exit | every window and table entry unwritten, no output unknown | 32 window controls and 512 table entries read clear, 0 of 26 control outputs unknown | `make scan-shift` in `make release` of rel-1 |
| control outputs after reset | never unknown | none unknown (RTL and routed netlist) | `make reset-x` in `make release` of rel-1 |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 by the design's own bench (survivors 9, 12 and 31, under Open items above); 29 of 30 with the extra bench in whole-8 | sign-off `mutants`, runs rel-1 (release bars) and whole-8 |
| line and branch coverage, all runs | 90% or more | 99.7% of lines, 99.4% of branches, by the design's own bench | sign-off `coverage`, run rel-1 |
| static IR drop | 3% per rail | 2.74% VDD, 2.68% VSS | sign-off `ir`, run rel-1 |
| DRC and LVS | no error beyond a stock block's | passed: 0 violations on 530 of 946 windows, 0 shorts, 0 of 206,360 nets open | sign-off `drc` and `lvs`, run rel-1 (the same 190 windows as whole-8), whole-8 and four draws (runs/drc-coverage.rst) |
| clock slew and port register clock spread | 60 ps; 44.45 ps in func | 45.5 ps; 31.7 ps at SS | sign-off `clocks`, run rel-1 |
| time of `make ci` | aim of 20 minutes | 8 min 41 s from a clean checkout | run ci-10 |

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage and mutants), synthesis, the
layout flow through detailed placement, the floorplan and scan check, equivalence of the placed netlist to the
RTL, the scan shift (with the test-mode exit) and four-state reset simulations, and the early sign-off run on
the placed design. The parts run side by side on pinned CPU sets of a 15-core machine, and a clean checkout
took 10 minutes 8 seconds beside a layout run (run ci-12), most of it in the mutants check.

`make signoff` rebuilds the block from a clean checkout: synthesis, the layout flow to the routed database and
its ECO stage, and the GDS. It then runs the hand-off steps and reports (`make handoff`,
`make handoff-report`), the project's own checks (the clock and threshold-voltage reports, the scan shift,
reset and latency simulations of the final netlist, and the proof that the final netlist equals the RTL) and
the whole sign-off in both modes, and fails at the end if any of them failed. On 15 cores the layout takes
about 10 minutes. The sign-off run took 3 hours 12 minutes (the whole `make signoff` 3 hours 26 minutes) in run whole-8 with eight cores, most of it in the
routing and IR-drop checks; the machine had up to about 37 GB of memory in use. `make handoff` alone
writes the views for integration, and `make model` runs the link protocol models (outside CI).
`make release` is `make signoff` with the sign-off command's release bars, reported to
`build/signoff/release`; in run rel-5 it took 3 hours 23 minutes from a clean checkout, the block's
build included.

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
