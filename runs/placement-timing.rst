Setup timing at placement
=========================

The first placement of the 8-window netlist missed the 889 ps clock at SS by 176 ps, with a TNS of
-13.7 ns. Timing here includes scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty, with wires
estimated from placement and ideal clocks. The bar for this stage is a WNS no worse than -45 ps (5% of the
period).

Run place-1: design-rule repair only
------------------------------------

The worst paths were long wires driven by weak cells:

.. code-block:: text

   u_req_xbar.flit[899]/QN (SDFHx1)          120.1  slew 160
   rebuffer18483/Y (INVx1_ASAP7_75t_R)         91.4
   rebuffer18484/Y (INVx1_ASAP7_75t_R)        105.2
   ...
   g_channel[0].u_tx.phy_tx_data[290]/D       slack -84.0

and a few deep paths in the AHB register block and the receive channel. Setup repair was added at placement.

Run place-2: setup repair
-------------------------

Repair took TNS from -13.7 ns to -1.0 ns and left a WNS of -152 ps in two units. It also reached for RVT
cells, which the Vt plan does not use and which equivalence could not read (``AO32x1_ASAP7_75t_R is defined
nowhere``), so RVT was barred from repair.

Run place-3: RVT barred
-----------------------

.. list-table:: Worst endpoints by group
   :header-rows: 1

   * - endpoints
     - count
     - worst slack (ps)
   * - ``g_channel[*].u_rx.queue_count``
     - 2
     - -198.2
   * - ``u_regs.hreadyout``
     - 1
     - -97.7
   * - ``u_regs.hresp``
     - 1
     - -85.3
   * - ``u_regs.phase``
     - 3
     - -67.2
   * - ``u_regs.data_low_block``
     - 1
     - -4.3

The causes are in the RTL, not the placement:

- The receive channel's queue count, bank reader and walker were computed through adder and comparator chains
  of 20 to 26 levels from a pointer that fans out through a buffer tree. They were rewritten from registered state
  (a reserved count with separate steps, a per-bank row compare, the walker's header loaded a cycle ahead) and
  put the beat output towards the response crossbar behind its own register.
- The AHB-Lite slave decoded the address in its address phase, after a 480 ps input budget, through 8 levels
  into the wait-state and response registers. The address phase is now registered and the response comes from
  registered state.

Run place-4: receive channel and register block rewritten
---------------------------------------------------------

With both units rewritten the placed design misses by 3 ps at one endpoint, inside the 45 ps bar. The
netlist grew to 131,885 cells and 41,413 flops, mostly from the receive channel's output register and skid.

.. code-block:: text

   480.00  480.00 v input external delay
    13.13  493.13 v ahb_haddr[31] (in)
   105.01  598.14 v _145932_/Y (OR4x1_ASAP7_75t_L)
    80.74  678.88 v _175386_/Y (OR5x1_ASAP7_75t_L)
    55.85  734.73 ^ _175541_/Y (NOR2x1_ASAP7_75t_SL)
    59.59  794.31 ^ rebuffer15214/Y (BUFx3_ASAP7_75t_SL)
    25.24  819.56 ^ u_regs.request_low_block$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
           816.60   data required time
            -2.96   slack (VIOLATED)

The next endpoints have 14 ps or more to spare (the crossbar to the TX output register, the window compare).

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - cell area (um2)
   * - place-1
     - -175.8
     - -13,660
     - 25,664
   * - place-2
     - -151.6
     - -999
     -
   * - place-3
     - -198.2
     - -647
     - 25,563
   * - place-4
     - -3.0
     - -3
     - 26,354

Not checked at this stage: hold, the clock tree, routed wires and the fast corner.
