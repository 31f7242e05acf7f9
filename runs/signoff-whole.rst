Whole sign-off runs
===================

Run whole-1: crossbar-order layout
----------------------------------

``make signoff`` ran from a clean checkout of commit 4a4b788 (runs final-8, with the figures of final-7 and
eco-2), with six cores. The scan shift and reset simulations of the final netlist passed first. The sign-off
run was stopped after 1 hour 57 minutes, once its failures had been diagnosed and fixed, so that the fixed
layout could be judged in whole-2. The checks that had ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time (s)
   * - lock, size, design, structure, grid, placement, crossings, frozen
     - pass
     - 0 to 951
   * - bench, coverage, mutants
     - pass (coverage 99.7% of lines and 99.4% of branches, mutants 90.0% and 100.0%)
     - 225 to 3,273
   * - equiv, drc, power, lvs, parasitics, slack, corners
     - pass
     - 494 to 6,474
   * - gatesim
     - fail, 20 of 24 items
     - 2,630
   * - ir
     - fail, 0 of 2 items
     - 5,361
   * - electrical
     - fail, 10 of 13 items
     - 6,457
   * - rtl
     - fail, 5 of 6 items
     - 6,993
   * - antenna, rebuilt
     - not applicable
     -

Not judged when it was stopped: macros, routing, clocks, sdc, constrained, exceptions, levels, goals,
faults and record.

gatesim
~~~~~~~

.. code-block:: text

   fail synth/test=map: ... window base after reset: register 00001c70 reads b970e000, expected 00000000
   fail final/test=reset: ... BENCH FAIL cycle 8884: channel 0: flit from the adapter has a bad CRC (f7fff7fffee)
   fail final/test=windows: ... BENCH FAIL cycle 4170: port 2: R beat with id 245 and no read open

All three were expectations of the bench that the specification does not give. WIN_BASE_LO is not reset
(interface specification, register section), so a random start shows in it. The final netlist's flops
shift while scan_en is 1, so the state after a scan pulse is undefined; the RTL has no scan, which is why
the RTL runs passed. The reset run listened to the PHY again before the reset had cleared the shifted
outputs, and the windows run expected AXI and link state to survive two scan pulses. The bench now checks
the window controls after reset, judges nothing from a pulse to the end of the reset after it, and checks
the table writes under scan_en by reading the entries back after a reset. The table read under scan_en is
still judged where the netlist has no scan chains (RTL and synthesized netlist), since one mutant (the
table macro's chip enable left on under scan_en) was caught only there. A gatesim run alone on commit
6e6eb41 passed 24 of 24 items, and the function checks passed with 27 of 30 and 20 of 20 mutants.

The bench's timeline showed a weakness that no check covers: on a scanned netlist the synchronous reset
can act only once scan_en has fallen, about four edges later, and in those edges the scrambled state runs.
The macro wrappers block enables only while scan_en is 1, so a table write to a random entry is possible
then. None of the four starting states showed one.

ir
~~

.. code-block:: text

   fail drop/VDD: 6.5486 % (at most 3), 45.8 mV at g_channel[1].u_tx.u_replay_header.u_macro (207.065, 22.56)
   fail drop/VSS: 6.1324 % (at most 3), 42.9 mV at g_channel[1].u_tx.u_replay_header.u_macro (207.065, 22.176)

The replay header macros were fed through too few M5 straps. runs/power-grid.rst gives the trials and the
grid that followed.

electrical
~~~~~~~~~~

.. code-block:: text

   fail slew/func/SS: 15 pins over; worst scan_enable_1_34_buffer/A 0.3691 ns (at most 0.32)
   fail port_buffers: 487 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[13], ...

The scan enable trunk buffers drove 24 trunk inputs each over long nets; they now drive 8. Inputs whose
nets reached logic as well as hold cells had no buffer of their own; the placement stage now buffers every
switching input (3,110 buffers). The new layout then showed six hold delay cells over the slew limit in
the flow's own report, so the routing stage repairs slew once more after its hold repair.

rtl
~~~

.. code-block:: text

   fail registers: 96 of 63097 registers' next states differ from the RTL: u_regs.hrdata[0], ...

The 96 are ``u_regs.hrdata`` (32), ``u_regs.read_window`` (32) and ``u_regs.window_enable`` (32). The same
final netlist was proved equal to the RTL by the equivalence tool (``make equiv`` with the final netlist,
scan_en held at 0, verdict EQUIVALENT), sign-off's own equiv check had proved it equal to the synthesized
netlist, and the gate-level runs of the synthesized netlist passed the window size and refusal tests. The
list matches the registers whose next state depends on the number of windows (the register block's
default is 16, and the top passes 8); the check's own files were not examined further. The failure was taken
as the check's reading, not the design's, and listed as a tool item in signoff/pending; ``make signoff`` now proves the final netlist equal
to the RTL before the sign-off run.

Run whole-2: fixed layout
-------------------------

``make signoff`` rebuilt commit 8f86572 from a clean checkout (run final-9). Its clock report failed
(runs/clock-tree.rst), which then stopped make before the sign-off run, so the recipe now runs every
check and fails at the end. The own checks passed otherwise: SLVT share 8.3%, scan shift and reset
simulations, and the final netlist's equivalence to the RTL. The sign-off run itself started on the same
build with the testbench of commit 84e087b (the layout's inputs are unchanged) and five cores, after a
first start with ten cores had been killed by the kernel for want of memory beside other runs.

.. list-table:: Checks judged when this was written
   :header-rows: 1

   * - check
     - result
     - time (s)
   * - lock, size, design, structure, bench, coverage, equiv, grid
     - pass
     - 0 to 2,075
   * - gatesim
     - pass, 24 of 24 items
     - 2,525
   * - lvs, placement, crossings, drc, mutants
     - pass (mutants 90.0% and 100.0%)
     - 2,866 to 3,886
   * - parasitics, slack, corners
     - pass (slack 36 of 36 items: setup and hold in both modes at SS and FF)
     - 4,312 to 4,325
   * - electrical
     - fail, 12 of 13 items
     - 4,312
   * - rtl
     - fail, 5 of 6 items
     - 6,452
   * - antenna, rebuilt
     - not applicable
     -

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: ahb_hreadyout, ahb_hresp

The slew misses and 485 of the 487 unbuffered ports of whole-1 are gone. The two left are outputs driven
by gates on the AHB-Lite phase registers; the placement stage buffers inputs only.

The rtl check again named the register block:

.. code-block:: text

   fail registers: 93 of 63069 registers' next states differ from the RTL: u_regs.hrdata[0], ...

The 93 are ``u_regs.hrdata`` (32), ``u_regs.window_enable`` (32) and ``u_regs.read_window`` (29), and
``make signoff`` had proved the same final netlist equal to the RTL, so the item stays a tool row.

The frozen check had stopped at 79 s, which this record first missed:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 79 s
           error run: frozen.start is the final layout itself

The ECO stage of final-9 found no path under its margin and swapped no cell, so the final DEF is
byte for byte the routed DEF that [frozen] names as its start.

Still running when the session ended, 2 hours 25 minutes after the start, which stopped the run: power,
ir, routing, macros, clocks, levels, goals, faults and record. The static drop of this grid is therefore
not a sign-off figure; the placement stage estimates 2.40% on VDD and 2.34% on VSS. The checks that the
log shows as ended, with their times, are those above (log of the run, lines read in full).

After the run, the rtl check's list of registers that are not proved (points.txt) was read: 93 registers
differ, all in the register block, and 20,466 are undecided and rest on the check's random runs.
``window_size``, which has the same write condition as ``window_enable``, is proved. The machine's notes
on the synthesis tool say that it drops or joins registers in ways this check can't follow, and that
registers which the equivalence tool proves are then listed under [[retimed]]; the configuration now lists
the three register groups so.

Run whole-3: clock and output buffer fixes
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt commit 377773a from a clean checkout with six sign-off
cores and eight layout threads (layout of run final-10, commit 9438439; the DEF is identical to the one
built in the working tree). The own checks passed first: clock insertion 325.3 ps and skew 71.3 ps at
SS, SLVT share 7.6%, the scan shift through 16 chains of 2,590 or 2,591 flops with no mismatch, the
reset simulations on the RTL and the final netlist, and the proof of the final netlist against the RTL.

.. list-table:: Checks judged when this was written
   :header-rows: 1

   * - check
     - result
     - time (s)
   * - lock, size, structure, design, bench, equiv, coverage
     - pass (coverage 99.7% of lines and 99.4% of branches)
     - 0 to 361
   * - rtl
     - pass, 7 of 7 items
     - 1,004
   * - mutants
     - pass (90.0% over all modules, 100.0% in control logic; survivor 31 only)
     - 1,007
   * - crossings, gatesim (24 of 24), lvs, placement, grid, drc
     - pass
     - 1,379 to 3,571
   * - electrical, parasitics, slack (36 of 36), corners
     - pass
     - 3,706 to 3,715
   * - power
     - pass
     - 4,079
   * - frozen
     - open (tool row)
     - 50
   * - antenna, rebuilt
     - not applicable
     -

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1004 s
           note: not a full proof: 156 of 130505 compare points rest on 20000 random cycles
           (g_channel[0].u_rx.crc_error_event, g_channel[0].u_rx.credit_return_valid, ... and 153 more)
   PASS  electrical   13 of 13 items passed, 3706 s
   OPEN  frozen       0 of 1 items passed, 50 s
           error run: frozen.start is the final layout itself [open: tool: ...]

The two AHB-Lite outputs now leave through their own buffers, and the rtl check passes with the
register block's window registers under [[retimed]]: of its 130,505 compare points, 156 rest on random
cycles and the rest are proved.

Worst slack in sign-off's reports (timing/MODE/CORNER/setup.rpt and hold.rpt, read in full), in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - 0.0306
     - 0.0143
     - 0.1980
     - 0.0012
   * - shift
     - 0.7878
     - 0.0143
     - 0.8383
     - 0.0012

Hold at FF is met by 1.2 ps, on paths from channel 1's tracker (``held_entry``) into its receive
channel (``from_macro``, ``queue_tail``, ``skid``). The flow's own timing on the final database read
4.7 ps at FF, under its repair margin of 10 ps, and sign-off, with its 5% derates, reads less. A top that times this block flat may
read hold a few picoseconds worse, so the next layout should raise the flow's hold margin at FF.

The run was stopped after 3 hours 47 minutes, since it could not end before the session had to land.
The timing audit behind sdc, constrained and exceptions ran one mode at a time on this netlist, at about
one port a second (11,000 entries in audit.tsv for shift): shift at SS took 2 hours 25 minutes (23:53 to
02:19), and func at SS had just started. While that audit ran, no other job of the run started: ir,
routing and macros had written their scripts before it and stood waiting. The same audit on the placed
design, without extracted parasitics, takes about 12 minutes for both modes in the CI's early run. At
this pace a whole run needs about 6.5 hours, more than a working session leaves after the build. Not
judged by whole-3: ir, routing, macros, clocks, sdc, constrained, exceptions, levels, goals, faults and
record.

Trial hold-1 rebuilt commit 108bba8 with the flow's hold margin at 15 ps instead of 10. The final
database then read hold +2.3 ps at FF by the flow's own timing (4.7 ps with 10), setup +13.0 ps at SS,
940 um2 more area and two global-route edges over; the router was clean and the ECO stage swapped
nothing. A larger margin at the tree and global-route stages does not carry through to the extracted
routes, so the margin stays at 10 ps. Hold on the extracted database is for the ECO stage, which swaps
only on late paths so far.

Runs rest-1, rest-2 and audit-1: the checks whole-3 left
---------------------------------------------------------

These ran with ``--only`` in the working tree at commit 108bba8, whose build holds the layout of
final-10 (its final DEF is byte for byte that of whole-3), each with its own output folder.

- rest-1 (``--only ir,routing,macros,clocks,levels,goals,faults``, four cores) reached the func audit
  at SS after 50 minutes, which shows that clocks waits for the timing audit too, and was stopped.
- audit-1 (``--only sdc,constrained,exceptions``, six cores, with about 30 GB of memory free) ran the
  timing sessions and then started func at SS alone; shift at SS did not start beside it, so the audits
  run one at a time even with cores and memory to spare. It was still running at landing.
- rest-2 (``--only ir,routing,macros,levels,goals,faults``, four cores) passed macros (19 of 19 items,
  2,552 s) and ir (2 of 2 items, 2,811 s): static drop 2.74% on VDD and 2.68% on VSS against 3%, with
  each rail fed at its ten pin shapes on M9. routing passed (6 of 6 items, 3,722 s), and levels and
  faults were not applicable (no hardened block, no [[fault]]). goals stopped with an error, since the
  run left out the bench whose figures the goals bound ("this run measured no figure
  bench_tx_flits_per_cycle"). Run goals-1 (``--only bench,goals``) then passed both:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 143 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_tx_flits_per_cycle=4 bench_rx_flits_per_cycle=4 bench_request_latency_min_cycles=8
   bench_request_latency_max_cycles=8 bench_replay_latency_cycles=6 request_latency_spread_cycles=0

.. code-block:: text

   PASS  macros       19 of 19 items passed, 2552 s
   PASS  ir           2 of 2 items passed, 2811 s
           note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 10 pin shapes on M9
   PASS  routing      6 of 6 items passed, 3722 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Runs whole-4 and whole-5: the database's size
----------------------------------------------

Run whole-4 was ``make signoff`` on the build of final-10 (commit a3ddfdf), whose own checks passed. Its
sign-off run was stopped after about 6 minutes, once its log showed that it would time one session at a
time: sign-off takes the size of its own database of the final layout (489 MB, from a 337 MB DEF that held
1,209,688 filler cells) as its measure of each timing session's memory, and at that size only one session
fits in the memory it allows itself (audit-1 above). The decap fill of trial decap-1 and run final-11
(runs/routing.rst) took the database to 276 MB.

Run whole-5 was ``make signoff`` from a clean checkout of commit 647fc3f (decap fill). It was stopped in
the GDS merge, once the hold swaps of the ECO stage (final-11) were ready to go in, so that the whole run
would judge the layout with them.

Run whole-6: first whole run to a verdict
-----------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt commit 5a28346 (layout of final-11) from a clean checkout
with eight layout threads and eight sign-off cores, and ran the whole sign-off in both modes. With the
smaller database the timing audits of func and shift at SS ran side by side, and the run reached its
verdict about four hours after the start:

.. code-block:: text

   SIGNOFF PASS d2da: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The checks and the time each ended at, in seconds from the start of the sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time (s)
   * - lock, size, structure, design, placement, bench
     - pass (bench 15 of 15)
     - 0 to 227
   * - crossings, coverage, equiv
     - pass (coverage 99.7% of lines and 99.4% of branches)
     - 434 to 507
   * - frozen
     - pass, 6 of 6 items (31 cells swapped by the ECO stage)
     - 816
   * - grid, parasitics, electrical (13 of 13), slack (36 of 36), corners, lvs
     - pass
     - 1,160 to 1,354
   * - rtl (7 of 7), power, gatesim (24 of 24)
     - pass
     - 1,665 to 2,172
   * - ir (2 of 2), macros (19 of 19), mutants (90% over all modules, 100% in control logic)
     - pass
     - 2,535 to 2,659
   * - drc (3 of 3)
     - pass
     - 2,966
   * - routing (6 of 6; it waits for the timing audits)
     - pass
     - 12,425
   * - sdc, constrained, exceptions, clocks, goals (5 of 5)
     - pass
     - at the end
   * - antenna, rebuilt, levels, faults, record
     - not applicable
     -

Worst slack in sign-off's timing reports, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - TT setup
     - TT hold
   * - func
     - 0.0306
     - 0.0196
     - 0.1968
     - 0.0085
     - 0.1471
     - 0.0155
   * - shift
     - 0.7878
     - 0.0196
     -
     - 0.0085
     -
     -

The hold swaps took hold at FF from +1.2 ps (whole-3) to +8.5 ps; setup at SS stays +30.6 ps. The least
hold paths at FF lie within 1 ps of each other (doc/integration.rst, Timing margin inside the block).

The project's own checks inside this ``make signoff`` passed for the clock tree (insertion 325.3 ps, skew
71.3 ps) and the threshold-voltage share (SLVT 7.6%, 29 RVT cells of 196,263), but the scan shift, the
reset simulation of the final netlist and the proof of the final netlist failed: they could not read the
RVT scan flops that the ECO stage brings in (the equivalence tool rejected the netlist for an undefined
module ``SDFHx1_ASAP7_75t_R``). So ``make signoff`` ended with exit 1 although sign-off passed. Commit
97f43ff gave the simulations the RVT cell models and the equivalence check the RVT timing libraries; on a
layout build byte for byte that of whole-6 the three then passed (16 chains of 2,590 or 2,591 flops with no
mismatch and no macro enabled, no control output unknown, the final netlist equivalent to the RTL).

The machine was replaced after this run, and its build folder, its report.json and the run table that
``--record`` wrote went with it. The figures above were read from its log and timing reports while it
ran; the static IR figures and the clock figures of its report were not read before it was lost. Run
whole-7 repeated the run on a later commit to keep a record.

Run whole-7: the record
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt commit b2d648e from a clean checkout on the replaced
machine, with eight layout threads and eight sign-off cores (``PNR_THREADS=8 FLOW_CPUS=0-7 SIM_CPUS=12-14
SIGNOFF_CORES=8``). The layout is that of final-11: the same final DEF size, cell counts, clock figures and
timing. The own checks passed first, and ``make signoff`` ended with exit 0:

.. code-block:: text

   insertion 325.3 ps (limit 350), skew 71.3 ps (limit 80), extracted parasitics
   PASS: SLVT share 7.6% against a limit of 32%      (LVT 181,297, SLVT 14,937, RVT 29 of 196,263)
   SCAN SHIFT PASS                                    (16 chains of 2,590 or 2,591 flops, 0 mismatches,
                                                       0 of 24 macros enabled during shift)
   RESET X PASS                                       (RTL, and the final netlist)
   Verdict: EQUIVALENT (exit 0)                       (final netlist against the RTL, scan_en = 0)

The sign-off run started at 14:33 and ended at 17:41 (3 hours 8 minutes); the whole ``make signoff``
took 3 hours 16 minutes. Excerpt of its log:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  placement    4 of 4 items passed, 148 s
   PASS  design       14 of 14 items passed, 150 s
   PASS  grid         7 of 7 items passed, 210 s
   PASS  bench        15 of 15 items passed, 212 s
   PASS  crossings    3 of 3 items passed, 365 s
   PASS  equiv        6 of 6 items passed, 405 s
   PASS  coverage     3 of 3 items passed, 406 s
   PASS  frozen       6 of 6 items passed, 673 s
   PASS  lvs          7 of 7 items passed, 981 s
   PASS  electrical   13 of 13 items passed, 1578 s
   PASS  parasitics   3 of 3 items passed, 1581 s
   PASS  slack        36 of 36 items passed, 1592 s
   PASS  corners      11 of 11 items passed, 1592 s
   PASS  gatesim      24 of 24 items passed, 1608 s
   PASS  macros       19 of 19 items passed, 1610 s
   PASS  power        3 of 3 items passed, 1652 s
   PASS  rtl          7 of 7 items passed, 1951 s
           note: not a full proof: 156 of 130505 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 2019 s
           note: survivor 31 (all): rtl/d2da_axi_port.sv:367: bit 1 of a constant inverted in
           'translated.decerr ? TARGET_DECERR : {1'b0, translated.channel}', in the logic of u_port1.issue_target
   PASS  drc          3 of 3 items passed, 2306 s
           note: the deck ran on 190 of the die's 946 windows; --seed draws others
           note: 181132 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 10287 s
   PASS  clocks       10 of 10 items passed, 10290 s
   PASS  constrained  19 of 19 items passed, 10290 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  sdc          20 of 20 items passed, 10294 s
   PASS  ir           2 of 2 items passed, 10406 s
   PASS  routing      6 of 6 items passed, 11281 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS d2da: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst slack in sign-off's timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt), in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - 0.0306
     - 0.0196
     - 0.1471
     - 0.0155
     - 0.1968
     - 0.0085
   * - shift
     - 0.7878
     - 0.0196
     - 0.8199
     - 0.0155
     - 0.8383
     - 0.0085

Other items of its report (build/signoff/full/report.json):

- ir: static drop 2.74% (19.2 mV) on VDD and 2.68% (18.8 mV) on VSS, both at channel 3's replay header
  macro in the south-east corner, with each rail fed at its ten pin shapes on M9.
- clocks: clock slew at TT at most 45.5 ps (limit 60); the spread of the 7,319 port registers' clock
  arrival 31.7 ps at SS, 24.9 at TT and 21.2 at FF (limit 44.45 ps in func).
- frozen: 31 cells resized by the ECO stage, none added, removed or moved, no net rerouted.
- drc: 0 violations over 258 rules on 190 of the 946 windows; lvs: 0 shorts, 0 of 206,360 nets open.
- power: 260 mW at TT on the workload test (131 mW of it in the macros, 3.6 mW leakage).

The audits of func and shift at SS ran side by side from about 15:00 to 17:25; routing, ir and the checks
that read the audits waited for them. ``--record`` wrote runs/signoff.csv, committed with this record, so
that later runs judge ``record`` against these figures.

Run whole-8: closure under the frozen outline
---------------------------------------------

``make signoff`` rebuilt commit e516a17 from a clean checkout, without ``--record``, with the locked limits
that hold the outline as a goal on ``die_area_um2`` (``PNR_THREADS=8 FLOW_CPUS=0-7 SIM_CPUS=12-14
SIGNOFF_CORES=8``). The ECO stage read the open extractor's parasitics and made 50 hold swaps, and the
final DEF equals that of trial hold-1 (runs/hold-margin.rst). A first start on c12b25e was stopped after
17 minutes to take the hand-off steps in, and a second stopped at its hand-off step, whose timing of the
delivered views refused the eight unread AHB-Lite inputs, which have no wire in the SPEF (fixed in
e516a17). The hand-off steps, the hand-off reports and the own checks passed first:

.. code-block:: text

   PASS: build/handoff/d2da.lef matches build/flow/d2da_final.def
   func: worst setup slack 30.6 ps, worst hold slack 19.6 ps at SS (d2da.v, d2da.spef, d2da_func.sdc)
   insertion 330.6 ps (limit 350), skew 72.6 ps (limit 80), extracted parasitics
   PASS: SLVT share 7.6% against a limit of 32%      (RVT 48 of 196,263)
   TEST-MODE EXIT PASS
   SCAN SHIFT PASS
   RESET X PASS                                       (RTL, and the final netlist)
   test=latency: pass, test=replay: pass              (final netlist, 8 cycles on every pair, 6 on every channel)
   Verdict: EQUIVALENT (exit 0)                       (final netlist against the RTL, scan_en = 0)

The sign-off run took 3 hours 12 minutes and the whole ``make signoff`` 3 hours 26 minutes, with exit 0.
Its verdicts:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 54 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 118 s
   PASS  design       14 of 14 items passed, 140 s
   PASS  placement    4 of 4 items passed, 152 s
   PASS  bench        15 of 15 items passed, 214 s
   PASS  grid         7 of 7 items passed, 256 s
   PASS  crossings    3 of 3 items passed, 317 s
   PASS  coverage     3 of 3 items passed, 350 s
   PASS  equiv        6 of 6 items passed, 392 s
   PASS  frozen       6 of 6 items passed, 604 s
   PASS  lvs          7 of 7 items passed, 1206 s
   PASS  macros       19 of 19 items passed, 1424 s
   PASS  electrical   13 of 13 items passed, 1457 s
   PASS  parasitics   3 of 3 items passed, 1460 s
   PASS  slack        36 of 36 items passed, 1472 s
   PASS  corners      11 of 11 items passed, 1472 s
   PASS  gatesim      24 of 24 items passed, 1503 s
   PASS  rtl          7 of 7 items passed, 1632 s
   PASS  power        3 of 3 items passed, 1754 s
   PASS  mutants      2 of 2 items passed, 1859 s
   PASS  ir           2 of 2 items passed, 2111 s
   PASS  drc          3 of 3 items passed, 2327 s
   PASS  exceptions   3 of 3 items passed, 10713 s
   PASS  constrained  19 of 19 items passed, 10716 s
   PASS  clocks       10 of 10 items passed, 10716 s
   PASS  sdc          20 of 20 items passed, 10720 s
   PASS  routing      6 of 6 items passed, 11542 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS d2da: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared all 21 figures with whole-7's table and found each within its 2% band (setup
+30.6 ps, hold +8.5 ps, power 260.05 mW, die area 91,917.6 um2), so the table was not written again.
Hold at FF is +8.5 ps on ``ahb_haddr[12]`` in both modes, setup +30.6 ps at SS on port 0's ID bucket
counters, IR drop 2.74% on VDD and 2.68% on VSS. The DRC draws of the same GDS are in runs/drc-coverage.rst.
