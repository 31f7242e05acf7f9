First whole sign-off run
========================

The whole sign-off run was started on the routed database of commit 92c00a8 (run final-5), copied aside so
that the flow could go on, with four cores. It had not ended when this record was written, so it gives no
verdict, and the checks listed as not judged below stay open.

.. list-table:: Checks judged so far
   :header-rows: 1

   * - check
     - result
     - time (s)
   * - lock, size, design
     - pass
     - 0 to 133
   * - structure
     - pass (8 unread AHB-Lite inputs listed)
     - 254
   * - bench, coverage
     - pass
     - 468, 586
   * - equiv
     - pass (compared with scan_en = 0)
     - 745
   * - placement
     - pass
     - 1,815
   * - crossings
     - fail, 3 of 4 items
     - 1,832
   * - lvs
     - pass, 7 of 7 items
     - 3,017
   * - antenna, frozen, rebuilt
     - not applicable
     -

The crossings failure is in the configuration, not the design:

.. code-block:: text

   fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   note: mode shift only shifts scan chains, and was not searched

A shift-mode entry for ``rst_n`` had been added for the chains that pass through the synchronizer. Sign-off
searches no crossings in shift mode, so the entry matched nothing. It was removed after this run. The
function-mode entry for the synchronizer passed.

Not judged when this record was written: gatesim, mutants (judged in CI: 25 of 30 over all modules), rtl,
macros, grid, routing, power, ir, drc, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, levels, goals, faults and record. The flow's own timing on the same database, with extracted wires,
had setup +34.3 ps at SS and hold +14.7 ps at SS and +6.0 ps at FF, which is not a sign-off figure.
