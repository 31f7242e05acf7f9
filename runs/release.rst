Release run
===========

Run rel-1: release 1.0
----------------------

``make release`` ran on a clean checkout of commit f3db8d9 (``git clone`` of the repository, ``build``
a link to an empty folder under /var/cache), with the locked limits beside the checkout so that the
``lock`` check compared them. ``make release`` is ``make signoff`` with ``--release`` given to the
sign-off command and its report written to ``build/signoff/release``. The release bars differ from a
whole run's in two ways that bear on this block: the extra bench (the scan-enable watch at every
macro) no longer counts for coverage and mutants, and an open item fails.

A first start, at 01:16, rebuilt synthesis, the layout, the GDS, the hand-off views and the own
checks in 16 minutes, and was stopped as the sign-off command began, because the locked limits were
not beside that checkout and ``lock`` would have been not applicable. With the limits put beside it,
``make release`` was started again on the same checkout and build at 01:33; make found the built
stages up to date, ran the own checks and the hand-off steps again, all passing, and started the
sign-off command at 01:34. The sign-off run ended at 04:53 (3 hours 19 minutes), and ``make release``
exited 0 after 3 hours 21 minutes. The machine had at least 9 GB of its 47 GB free throughout, by a
sample every 30 seconds (lowest at 01:44).

Excerpt of its log:

.. code-block:: text

   signoff 1.6d: d2da (block, asap7); logs in /var/cache/d2da-rel/b/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 136 s
   PASS  placement    4 of 4 items passed, 161 s
   PASS  design       14 of 14 items passed, 163 s
   PASS  grid         7 of 7 items passed, 187 s
   PASS  bench        15 of 15 items passed, 261 s
   PASS  coverage     3 of 3 items passed, 390 s
   PASS  crossings    3 of 3 items passed, 449 s
   PASS  equiv        6 of 6 items passed, 465 s
   PASS  frozen       6 of 6 items passed, 697 s
   PASS  lvs          7 of 7 items passed, 1035 s
   PASS  parasitics   3 of 3 items passed, 1211 s
   PASS  electrical   13 of 13 items passed, 1213 s
   PASS  slack        36 of 36 items passed, 1222 s
   PASS  corners      11 of 11 items passed, 1222 s
   PASS  power        3 of 3 items passed, 1801 s
   PASS  rtl          7 of 7 items passed, 1901 s
           note: not a full proof: 156 of 130505 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 2248 s
   PASS  macros       19 of 19 items passed, 2459 s
   PASS  ir           2 of 2 items passed, 2662 s
   PASS  drc          3 of 3 items passed, 3255 s
           note: the deck ran on 190 of the die's 946 windows; --seed draws others
           note: 181132 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3268 s
           note: survivor 9 (all): rtl/d2da_sram_64x256.sv:15: '~scan_en' stuck at 1 in 'ce & ~scan_en',
           in the logic of g_channel[0].u_tx.u_replay_payload.rdata
           note: survivor 12 (all): rtl/d2da_sram_256x34.sv:15: g_channel[0].u_rx.g_bank[0].u_bank.scan_en
           stuck at 0 in '~scan_en', in the logic of g_channel[3].u_tracker.u_sram.rdata
           note: survivor 31 (all): rtl/d2da_axi_port.sv:367: bit 1 of a constant inverted in
           'translated.decerr ? TARGET_DECERR : {1'b0, translated.channel}', in the logic of u_port1.issue_target
   PASS  exceptions   3 of 3 items passed, 10793 s
   PASS  clocks       10 of 10 items passed, 10796 s
   PASS  constrained  19 of 19 items passed, 10797 s
   PASS  sdc          20 of 20 items passed, 10801 s
   PASS  routing      6 of 6 items passed, 11957 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS d2da: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report (``build/signoff/release/report.json``) has ``release`` true and no check left unrun. The
pending list held one own row (``global_route_overflow``), which is no check of the sign-off command;
the release bars did not count it.

Against run whole-8
~~~~~~~~~~~~~~~~~~~

The release build is the layout of whole-8 (commit e516a17; the commits between change records,
documents, the make target and the pending row's text). The rebuilt synthesized netlist, routed DEF,
final DEF and final netlist are byte for byte those of whole-8; the SPEF differs only in its date line;
``flow/compare_gds.py`` found the final GDS equal apart from its header dates (31,036,332 records); and
the 62 reports, views and logs that the own checks and ``make handoff`` wrote as text (clock, threshold
and hand-off reports, timing models, abstract, SDC, pin list, latency, scan and reset logs) are byte for
byte those of whole-8. ``flow/compare_runs.py`` on the two sign-off reports:

.. code-block:: text

   verdict: whole-8 PASS, rel-1 PASS; release bars: whole-8 False, rel-1 True
   figures: 100 equal, 2 differ or are missing on one side
     figure mutants_percent: whole-8 96.66666666666667, rel-1 90.0
     figure rtl_simulation_s: whole-8 3.1230000000000007, rel-1 2.934
   checks: 34 of 34 with the same status

The mutants figure is the release bar's: with the design's own bench alone, 27 of 30 drawn over all
modules are caught (at least 26 needed) and 20 of 20 in control logic. The two survivors that the extra
bench catches in a whole run, numbers 9 and 12, take the scan enable out of the SRAM chip-enable gate of
a replay payload macro and of a tracker macro. Each changes the block only while ``scan_en`` is high.
The design's own bench raises it for a pulse in mid-traffic in its reset run, after which reset follows,
and no difference reaches the ports; only the watch at the macro pins sees the access. The third, number 31, is the survivor of every run (README, Open items). The other
changed figure is the bench's own run time.

Figures of the run, all equal to whole-8's: setup +30.6 ps at SS, +147.2 ps at TT and +196.8 ps at FF in
function mode; hold +19.6 ps at SS, +14.6 ps at TT and +8.5 ps at FF; static drop 2.74% (19.2 mV) on VDD
and 2.68% (18.8 mV) on VSS at channel 3's replay header macro; 260.05 mW at TT on the workload; clock
slew 45.5 ps at TT and port-register clock spread 31.7 ps at SS; 50 cells resized by the ECO stage; DRC 0
violations on 190 windows; LVS 0 shorts and 0 of 206,360 nets open.

Run rel-5: release 1.1
----------------------

Release 1.1 carries the repairs of five faults at the ports (runs/port-faults.rst) and the layout
first built in run rel-3 on commit 4117d3b. ``make release`` ran on a clean checkout of commit e263ec6
(``git clone`` of the repository, ``build`` a link to an empty folder under /var/cache, the locked
limits beside the checkout so that ``lock`` compared them). It started at 04:22, rebuilt synthesis, the
layout, the GDS, the hand-off views and the own checks in 17 minutes, and started the sign-off command
at 04:39. The sign-off run ended at 07:45 (11,168 s, 3 hours 6 minutes), and ``make release`` exited 0
after 3 hours 23 minutes. The machine had at least 9.6 GB of its 47 GB free throughout, by a sample
every 30 seconds (lowest at 07:27, during the routing check).

Excerpt of its log, with the ``N/A`` lines for antenna, rebuilt, levels and faults and most notes left
out:

.. code-block:: text

   signoff 1.6d: d2da (block, asap7); logs in /var/cache/d2da-rel5/b/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 147 s
   PASS  design       14 of 14 items passed, 164 s
   PASS  bench        15 of 15 items passed, 242 s
   PASS  placement    4 of 4 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 485 s
   PASS  equiv        6 of 6 items passed, 508 s
   PASS  frozen       6 of 6 items passed, 778 s
   PASS  crossings    3 of 3 items passed, 1300 s
   PASS  grid         7 of 7 items passed, 1393 s
   PASS  lvs          7 of 7 items passed, 1417 s
   PASS  parasitics   3 of 3 items passed, 1884 s
   PASS  electrical   13 of 13 items passed, 1884 s
   PASS  slack        36 of 36 items passed, 1898 s
   PASS  corners      11 of 11 items passed, 1898 s
   PASS  rtl          7 of 7 items passed, 1969 s
           note: not a full proof: 156 of 132203 compare points rest on 20000 random cycles
   PASS  power        3 of 3 items passed, 2171 s
   PASS  gatesim      24 of 24 items passed, 2388 s
   PASS  macros       19 of 19 items passed, 2685 s
   PASS  ir           2 of 2 items passed, 3222 s
   PASS  drc          3 of 3 items passed, 4055 s
           note: the deck ran on 190 of the die's 946 windows; --seed draws others
           note: 182618 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4085 s
   PASS  exceptions   3 of 3 items passed, 10338 s
   PASS  clocks       10 of 10 items passed, 10341 s
   PASS  constrained  19 of 19 items passed, 10341 s
   PASS  sdc          20 of 20 items passed, 10345 s
   PASS  routing      6 of 6 items passed, 11168 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS d2da: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report has ``release`` true and no check left unrun. The mutants check lists the same three
survivors as before (9, 12 and 31, README, Open items). The pending list held the one own row
``global_route_overflow``, which is no check of the sign-off command.

Against run rel-4
~~~~~~~~~~~~~~~~~

Between 28f2dcc (rel-4) and e263ec6 only the record file, documents and the run table changed. The
synthesized netlist, the final DEF (MD5 63519d33…), the hand-off netlist, LEF and timing models and
every text report of the flow stages, the clock and threshold reports and the hand-off timing reports
are byte for byte those of rel-4. ``flow/compare_runs.py`` on the two sign-off reports:

.. code-block:: text

   verdict: rel-4 FAIL, rel-5 PASS; release bars: rel-4 True, rel-5 True
   figures: 107 equal, 1 differ or are missing on one side
     figure rtl_simulation_s: rel-4 4.0729999999999995, rel-5 3.7330000000000005
     check record: rel-4 fail, rel-5 pass
   checks: 33 of 34 with the same status

The record check now finds all 23 recorded figures, the two single-beat read figures among them, within
its bars. The one changed figure is the run time of the rtl check's random simulation.

Figures of the run, all equal to rel-4's: setup +38.7 ps at SS, +138.6 ps at TT and +190.5 ps at FF and
hold +20.8 ps at SS, +13.7 ps at TT and +7.9 ps at FF in function mode; shift mode setup +725.8 ps at
SS; 142,551 cells (42,011 flops); 207,749 placed cells of 31,014.5 um2; 2.029e6 um of wire; 262.95 mW at
TT; static drop 2.72% on VDD and 2.66% on VSS; 0 DRC violations on 190 windows; LVS 0 shorts and 0 of
216,626 nets open; mutants 27 of 30 over all modules and 20 of 20 in control logic; coverage 99.16% of
lines and 98.87% of branches. The own checks read clock insertion 332.7 ps and skew 78.7 ps, hand-off
views +38.7 ps setup and +20.6 ps hold at SS, the replay read +123.8 ps, 16 scan chains of 2,625 or
2,626 flops with no mismatch, a clean test-mode exit and reset, and latency 8 and replay 6 on the final
netlist.

Run scan-early-1: the test-mode exit with a bad sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan shift simulation of rel-5's final netlist was run again at the same seed (38) with the
testbench's ``exit_release_early`` plusarg, which releases ``rst_n`` one cycle before ``scan_en``
falls. It fails, so the test tells the wrong exit sequence from the right one on this netlist:

.. code-block:: text

   test-mode exit: seed 38, 2690 cycles of random shift
   test-mode exit: rst_n low for 1 shift cycles, released 1 cycle before scan_en falls (bad sequence)
   test-mode exit: 32 of 32 WIN_CTRL read, 16 enabled, 31 not 0, 0 unknown
   test-mode exit: 512 of 512 table entries read, 268 valid, 0 unknown, 0 index echoes wrong
   test-mode exit: 1 of 26 control outputs unknown over 4228 edges
   SCAN SHIFT FAIL

The same simulation without the plusarg, in rel-5's ``make scan-shift``, read 0 windows enabled and
0 entries valid and passed. The bad sequence is not part of ``make scan-shift``.
