Routing to GDS
==============

The routing stage starts from the clock tree database. Signals are routed on M2 to M7, the clock
trunk has a rule of double spacing, and M8 and M9 carry only the power mesh. Setup and hold are
repaired once more on the global routes, at both corners, before detailed routing. Filler cells
follow the route, then the final views, the GDS merge and the picture are written. Timing in the
final stage is read on extracted wires, with the same parasitics at SS and FF.

Run route-1: first route
------------------------

On the netlist of d1e9320, global routing ended 208 tracks over the adjusted capacity on 202 gcell
edges, all of them with free tracks left, at adjustments of 0.5 (M2), 0.3 (M3) and 0.2 (M4 to M7).
Detailed routing converged in 45 s with no violations. The trunk rule of double width could not be drawn, because the layers' width
tables hold no double width, and the router wrote 5,354 um of trunk wire at the least width without
the rule. Filler placement then stopped, since a gap beside an SLVT cell needs an SLVT filler and only
LVT fillers were given.

The trunk rule is now double spacing at the least width, and fillers of every Vt are given.

Run route-2: spacing rule, fillers of every Vt
----------------------------------------------

Only 13 um of trunk wire, at pins, was left without the rule. Detailed routing ended clean in 98 s
after 14 iterations. On extracted wires setup was met at SS, and hold at FF missed by 3 ps on AXI
write-data inputs:

.. code-block:: text

   axi3_wdata[219] (in)                   171.65
   u_port3.w_main[253]/CLK                195.60   (185.60 latency, 10 uncertainty)
   slack (VIOLATED)                        -2.99   corner ff

The capture latency had grown from the estimate, so the hold margin went from 5 to 10 ps.

Global route trials
-------------------

The global router was run alone on the clock tree database of route-2 to find adjustments that leave
no overflow. The last spots lay at the south edge near x = 240 um and near x = 247 um, y = 138 um,
one track over the adjusted capacity each.

.. list-table::
   :header-rows: 1

   * - M2
     - M3
     - M4 to M7
     - gcell edges over capacity
   * - 0.5
     - 0.3
     - 0.2
     - 202
   * - 0.45
     - 0.25
     - 0.15
     - 133
   * - 0.4
     - 0.2
     - 0.1
     - 4
   * - 0.35
     - 0.15
     - 0.05
     - 3
   * - 0.3
     - 0.1
     - 0
     - 0

Runs final-1 and final-2: complete flow under make
--------------------------------------------------

Both runs were made by ``make final gds layout-final clock-report vt-share`` on the netlist of
667ed6d, from the floorplan on, with adjustments of 0.3, 0.1 and 0 and a hold margin of 10 ps. Run
final-2 passed the tree limits through ``CTS_OPTIONS`` and read the extracted parasitics through
SPEF, and repeated the figures of final-1. On this placement global routing left one M3 edge one
track over the adjusted capacity, with free tracks, and detailed routing ended with no violations
and no antenna violations.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack SS (ps)
     - hold slack SS (ps)
     - hold slack FF (ps)
     - cells
   * - placement
     - -3.0
     -
     -
     - 145,334
   * - clock tree (estimated)
     - 8.8
     - 21.8
     - 10.0
     - 171,037
   * - global route (before repair)
     - -23.7
     - 2.5
     - -9.9
     -
   * - global route (after repair)
     - 18.9
     - 22.2
     - 10.0
     -
   * - final (extracted)
     - 25.4
     - 19.0
     - 6.9
     - 179,869

Cells exclude fillers and taps. Hold repair added 22,626 cells after the tree and 8,352 more on the
global routes, of which 29,983 are delay cells. Cell area grew from 26,354 to 29,270 um2 (11%).

.. list-table:: Clock at SS on extracted wires (late arrivals)
   :header-rows: 1

   * - pins
     - count
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - registers
     - 41,413
     - 271.9
     - 291.9
     - 333.1
   * - macros
     - 24
     - 253.8
     - 270.6
     - 297.7

Insertion is 333.1 ps against 350 and skew 79.4 ps against 80. On the estimated wires of the tree
stage the same report read 349.1 ps and 77.4 ps. The SLVT share is 9.7% of 179,869
cells. Run times on eight cores were 1.5 minutes for the clock tree, 3 minutes for routing (4.4 GB at
most), 40 seconds for the final views, 5.5 minutes for the GDS merge and 1 minute for the picture.

Not checked
-----------

- Sign-off's own DRC, LVS, IR drop and port skew checks were not run on this layout.
- Skew is 0.6 ps inside its limit. The earliest macro (``g_channel[2].u_tx.u_replay_header``) sits on
  a feed net two levels above the registers, 17 ps before the other macros.
- Hold cells make up a sixth of all cells. Most of them delay input ports, because each input's
  ``-min`` delay of 0 ps counts from the mean clock arrival, with the early and late derates on the
  two clock paths. A real minimum delay from the neighbours would remove most of them.
- Setup repair rebuilt some cones of logic and one reset gate in front of ``axi3_rready``, so the
  routed netlist needs its own equivalence check.
- About 2,000 outputs have no slew limit in the constraints, and the slowest reaches 301 ps.

Global route trials on the crossbar-order placement
---------------------------------------------------

The routed database of commit 2d9e97f (runs final-7 and eco-2) was rebuilt from a clean checkout and
gave the same figures. Its first global route left M2 and M3 one track over the adjusted capacity on
one gcell edge each; after the repair on the global routes, the incremental route left four edges one
track over, each with free tracks. The tightest spots lie at the pin edges of macros beside the south
channel: the lower left corner of ``g_channel[1].u_tracker`` (x = 205 um, y = 26 um) and the lower
right corner of the receive macro at x = 214 um (x = 247 um, y = 19 um).

The route stage alone was run again on the same tree database with lower M2 and M3 adjustments:

.. list-table::
   :header-rows: 1

   * - M2
     - M3
     - first route
     - after repair
     - router violations
   * - 0.3
     - 0.1
     - 2 edges, 1 track each (M2, M3)
     - 4 edges, 4 tracks
     - 3, cleared by the ECO stage
   * - 0.25
     - 0.05
     - 1 edge, 1 track
     - 2 edges, 3 tracks
     - 0
   * - 0.2
     - 0
     - 1 edge, 1 track (M2)
     - 2 edges, 3 tracks
     - 0

Lower adjustments leave the same spots: the overflow is pin access on M2 at those macro corners, not
the M2 and M3 budget over the core. The first spot is a pocket: the tracker (8.93 um wide) stands
flush right on the wider replay header (14.63 um), 0.48 um above it, so that the tracker's lowest
pins face a notch over the header's top. The second is the mouth of the channel between the replay
payload and the header, where it meets the south band. Putting the tracker's pin edge in line with
the header's would leave a 5.7 um gap to the next slice, which the floorplan's rule on short row
pieces forbids; that change was not run. The adjustments stay at 0.3 and 0.1, the layout that the
whole sign-off run judges stays as it was, and the overflow stays open.

Run final-10 (commit 9438439) keeps the same adjustments and ends global routing with one gcell edge
two tracks over, horizontal, at (204.63, 25.65) to (205.20, 26.22) um: the pocket between the top of
channel 1's replay header (top edge at 25.44 um) and the lowest pins of the tracker above it, whose west
edge stands at 205.45 um.

Trial stack-1 rebuilt that commit with the tracker one macro grid step (2.16 um) higher
(``STACK_GAP`` of 2.64 um in the floorplan script), which moves the receive row up by the same step.
The pocket's overflow went, but global routing still ended one edge one track over, and its congestion report lists ten gcells
(x = 68 to 70 um at y = 92 to 96 um in the middle band, and at the mouths of the south channels). Setup at SS fell from +29.8 to +10.8 ps with 13 threshold swaps at
the ECO stage, and hold was +18.0 ps at SS and +7.6 ps at FF, with no router violation. The trial does
not remove the overflow and costs timing, so the floorplan stays as it was.

Run final-11: decap fill before detailed routing, hold swaps at the ECO stage
------------------------------------------------------------------------------

The layout of final-10 held 1,209,688 filler cells (one or two sites wide) in its free rows, placed after
detailed routing. Sign-off reads the final DEF (337 MB) into a database of 489 MB, and its run takes the
size of that database as its measure of how much memory each timing session needs; at that size it ran
one session at a time (runs/signoff-whole.rst, audit-1 and whole-4).

Trial decap-1 (commit 647fc3f) fills the rows with the kit's decap cells first (DECAPx10 down to
DECAPx1) and filler cells only where they don't fit, in all three flavours. The decap cells carry M1
shapes, so the fill now goes in after the repair on global routes and before detailed routing, and the
router routes round them. The fill took 246,877 cells; the router ended with no violation and no antenna
violation, the final DEF is 255 MB and sign-off's database 276 MB. Timing on the flow's extracted wires is
that of final-10 within 0.1 ps: setup +29.7 ps at SS, hold +13.4 ps at SS and +4.7 ps at FF. Global routing
is unchanged, since the fill comes after it: one gcell edge two tracks over at (204.63, 25.65) to
(205.20, 26.22) um.

Run final-11 (commit 5a28346) adds hold swaps to the ECO stage. On the extracted routed database, each
hold path at FF under 12 ps gets its cell nearest the launch that keeps 60 ps of setup slack at SS swapped
to the next slower flavour of the same footprint (SLVT to LVT, LVT to RVT), and the paths are read again:

.. code-block:: text

   eco hold round 1: 31 endpoints under 12 ps at FF, 31 cells to swap
   eco hold round 2: 1 endpoints under 12 ps at FF, 1 cells to swap
   eco hold round 3: 0 endpoints under 12 ps at FF, 0 cells to swap
   d2da_eco_hold ss: WNS 0.0 ps, TNS 0.0 ps, worst setup slack 29.7 ps, worst hold slack 18.7 ps
   d2da_eco_hold ff: WNS 0.0 ps, TNS 0.0 ps, worst setup slack 194.1 ps, worst hold slack 12.0 ps

The swap list holds 31 cells: 24 scan flops (SDFHx1) to RVT, 14 of them in channel 1's tracker and
receive channel, where the worst paths ran from a flop's output straight into the next flop's scan input;
two SDFHx4 of channel 1's transmit channel from SLVT to LVT; and five input and hold buffers to RVT.
Swaps keep each cell's footprint, so no wire changes and the router's result stands (0 violations). The
final netlist has 29 RVT cells; SLVT stays at 7.6% of 196,263 cells, and insertion (325.3 ps) and skew
(71.3 ps) at SS are those of final-10, since no clock cell changes. The trial build in the working tree
and the clean checkout of whole-6 wrote byte-identical final DEFs.

Trial slit-1 reran the layout of commit 97f43ff with the slit between each tracker and its replay header
(0.48 um, under the 2.16 um macro grid step) closed to global routing on M2 to M4, the layers that the
macros block (``set_global_routing_region_adjustment`` of 1.0 over the four slits). The final DEF came out
byte for byte that of final-11, with the same edge two tracks over: the nets on that edge do not use the
slit. They are 18 nets between logic cells within about 70 um of the spot, one of them from the
tracker's own macro, so the overflow stays open and the change was not committed.

Trial route-iter-1 and probe gr-probe-1: the router's rounds and the route after repair
----------------------------------------------------------------------------------------

The global route of whole-8 ran 23 of its 50 rounds against congestion and ended with the same edge two
tracks over (message: all such edges have free tracks). Trial route-iter-1 gave the first global route
100 rounds with no early end (``-congestion_iterations 100``), on a clean copy of commit c88d1d5 with the
whole-8 settings. It stopped at round 23 as before, with the same edge two tracks over, and wrote
routed and final DEFs byte for byte equal to whole-8's (final timing +30.6 ps setup at SS, hold +19.6 ps
at SS and +7.0 ps at FF). The round limit is not what leaves the edge, and the change was not committed.

The route after the repair on global routes (``global_route -end_incremental``) prints no final
overflow and stores no congestion marker (warning GRT-1279); the congestion report keeps the first
route's marker, so the figure in the pending row is that of the first route. Probe gr-probe-1 read
whole-8's routed database, removed every signal wire and routed all 204,994 nets globally afresh with the
flow's layer adjustments (M2 0.3, M3 0.1) on the repaired placement (decap fill in place). It ended with
one gcell edge one track over, horizontal, at (70.68, 92.91) to (71.25, 93.48) um, with free tracks: the
spot in the middle band that trial stack-1 also showed, on 18 nets of logic cells there, one of them the
scan enable's tree.

Four attempts have now left an edge over the adjusted capacity (lower adjustments, stack-1, slit-1,
route-iter-1), each time by one or two tracks on one edge with free tracks, while detailed routing ends
with no violation. The row stays in the pending list with its best figure and cause.
