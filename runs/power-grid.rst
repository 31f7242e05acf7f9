Power grid and static drop
==========================

The whole sign-off run of the crossbar-order layout (whole-1, runs/signoff-whole.rst) failed the static
drop limit of 3% on both rails:

.. code-block:: text

   fail drop/VDD: 6.5486 % (at most 3), 45.8 mV at g_channel[1].u_tx.u_replay_header.u_macro (207.065, 22.56)
   fail drop/VSS: 6.1324 % (at most 3), 42.9 mV at g_channel[1].u_tx.u_replay_header.u_macro (207.065, 22.176)

The placement stage's own drop estimate had read 6.76% on the same grid and gone unread. Average drop was
1.1%, so the miss is local. The four replay header macros (fakeram7_64x28, 14.63 x 6 um, 4.66 mW each by
their Liberty view) were worst, then the trackers beside them. Among the headers, the drop followed the
distance from the macro's centre to the nearest M5 supply strap (2.4 um for channel 1, 0.5 um for channels
0 and 2). The header is shorter than the M6 strap pitch of 10.8 um, so its current reached M6 only through
the thin M5 straps running on beyond it.

Trials
------

Each trial rebuilt the layout from the floorplan on the same netlist. The drop is the placement stage's
estimate at 0.63 V (the slow library's supply); sign-off had read 0.93 times its millivolts on the first
grid. Overflow is that of the global route after the repair on it.

.. list-table::
   :header-rows: 1

   * - run
     - M5 straps (width, pitch)
     - M6 pitch
     - other
     - VDD / VSS drop
     - overflow
   * - final-8
     - 0.12, 5.4
     - 10.8
     -
     - 6.76% / 6.27%
     - 4 edges
   * - pg-1
     - 0.12, 5.4
     - 10.8
     - macro grid M5 0.312 every 1.536
     - stopped: headers cut off from the grid
     -
   * - pg-2
     - 0.312, 5.4
     - 5.4
     -
     - 3.15% / 2.99%
     - 12 edges
   * - pg-3
     - 0.12, 5.4
     - 5.4
     - macro grid M5 0.312 every 1.536
     - 6.45% / 14.66%
     - 5 edges
   * - pg-4
     - 0.12, 5.4
     - 5.4
     - M7 every 10.8
     - 4.19% / 4.17%
     - 2 edges
   * - pg-5
     - 0.312, 5.4
     - 5.4
     - M7 every 10.8
     - 3.07% / 3.16%
     - 8 edges
   * - pg-6
     - 0.408, 5.4
     - 5.4
     -
     - 3.06% / 2.82%
     - 16 edges
   * - pg-7
     - 0.504, 5.4
     - 5.4
     -
     - 3.00% / 3.19%
     - 78 edges
   * - pg-8
     - 0.216, 2.7
     - 5.4
     -
     - 2.40% / 2.34%
     - 13 edges

A macro grid of its own cuts the core's M5 straps over the macro and its halo, so the header's current
had only the straps over the header itself (pg-1, pg-3). A denser M7 changed little (pg-5 against pg-2). Wider M5 straps stopped helping at 0.312 um, while halving their
pitch did. The distance from the macro's centre to a strap appears to bind, rather than the strap's own
resistance. Every
wider or denser M5 grid raised the overflow, since each strap takes a column of vias from the M2 rails
through M3 and M4.

Run final-9 takes the grid of pg-8, together with the input buffers and the scan enable trunk of the
same commits. On its placement the overflow came back to one edge, one track over, and routing ended clean
without the ECO stage. Its placement estimate is 2.40% on VDD and 2.34% on VSS; sign-off's figure is in
runs/signoff-whole.rst.
