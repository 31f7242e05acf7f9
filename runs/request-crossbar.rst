Request crossbar grant loop
===========================

Runs place-7 and final-6, commit 9d13352 (synthesis and layout rebuilt from a clean build folder
in run final-6, which repeats place-7).

At placement the estimate missed the 45 ps bar by far (place-6, -140.5 ps at SS). Every one of the
worst paths ran from a channel's W order queue through eligibility and the round-robin grant into
the queue shift and the credit counter of ``d2da_req_xbar``:

.. code-block:: text

   u_req_xbar.queue_valid[3][0]/QN (SDFHx1)             106.2
   ...  W order check, eligibility, grant, queue update
   u_req_xbar.queue_port[3][0][0]/D                     slack -136.2

The head of the W order queue was found by a priority search over the queue's valid bits, and the
next credit count was an adder behind the grant. The RTL was changed so that the grant only selects:

- the W order queue is a ring of four entries with read and write indices, and the port at its head
  is held in a one-hot register beside it (``w_turn``), updated from the grant of the same cycle
- both possible next credit counts (one spent, none spent, each with the returned credits added)
  are formed from registers, and the grant picks one
- new assertions tie ``w_turn`` to the head entry and forbid a push and a pop of one entry in the
  same cycle

The bench passed all 11 runs with the same figures (4.0000 flits per cycle each way, request
latency 8 on all pairs, replay latency 6).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - cells (synthesis)
     - placed WNS at SS (ps)
     - placed TNS (ps)
     - worst placed path
   * - place-6
     - 92c00a8
     - 131,885
     - -140.5
     - -5,552.9
     - request crossbar, W order queue to credit counter
   * - place-7
     - 9d13352
     - 133,380
     - -4.5
     - -4.5
     - ``u_port0.strobe_sent`` to ``g_port[0].u_match.compare_hit[6]``

The crossbar no longer appears among the worst paths at placement, and the one remaining path, in
the window compare of port 0, is within the bar. After the clock tree setup met with +11.8 ps at SS.

The routed database then missed setup by 3.7 ps at SS on extracted wires (four endpoints: the CRC
into ``phy_tx_data[299]`` of channel 3 and RX input flops), with 46 ps of skew against the launch
on the worst one. This went to the new ECO stage (run eco-1, runs/runs.csv), which swapped six cells
of these paths to SLVT cells of the same footprint and reached +10.2 ps without a wire change.

Not checked here: sign-off timing on the routed database, which the whole sign-off run reports.
