Outline sized for the scan netlist
==================================

The outline had been sized from the synthesized netlist with each flop at the size of the plain flop that
synthesis writes. Once the layout swaps in the scan flops, each 0.27 um wider, the core started at 56.6%
instead of 53%. The floorplan now counts every flop at its scan twin's size: 25,222 um2 of cells and
21,969 um2 of macros give a die of 428.76 by 214.38 um and a core start of 52.93%.

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - die (um)
     - placed WNS (ps)
     - final setup slack at SS (ps)
     - final hold slack at FF (ps)
     - insertion / skew at SS (ps)
   * - final-3
     - 414.72 x 207.36
     - -3.0
     - +25.4
     - +6.9
     - 333.1 / 79.4
   * - place-5, final-4
     - 428.76 x 214.38
     - -136.2
     - +38.9
     - -1.5
     - 319.8 / 62.8

The larger die helped the clock tree (17 ps less skew) but moved the placement estimate back over the bar.
The worst placed paths are all in the request crossbar's one-cycle grant loop:

.. code-block:: text

   u_req_xbar.queue_valid[3][0]/QN (SDFHx1)             106.2
   ...  W order check, eligibility, grant, queue update
   _209525_/Y (OAI21x1_ASAP7_75t_L)                      110.2   934.4
   u_req_xbar.queue_port[3][0][0]/D                     slack -136.2

The loop starts at a channel's W order queue, takes in the head requests of all four ports, and ends at that
channel's credit counter and queue, so its cells spread over the width of the middle band. The clock tree
stage repairs it (+20.5 ps), and the routed database has +38.9 ps, but the estimate at placement does not
meet the 45 ps bar. Setup repair at placement without a pass limit (place-6) gave -140.5 ps, so the cause is
the loop's reach, not the repair effort. The fix that follows is in the RTL: take the W order and credit state
out of the grant cycle with precomputed eligibility, or give the crossbar's grant logic a placement region in
the middle band.

Hold at FF missed by 1.5 ps on the extracted database, against +9.7 ps estimated at the tree stage. The last
hold repair, on global routes, now keeps a wider margin.

Not checked here: sign-off timing on the routed database, which the whole sign-off run reports.
