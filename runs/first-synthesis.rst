First synthesis and the window count
====================================

The first synthesis of the full RTL (slow corner, LVT with SLVT where needed, registers kept, every enable
gated) gave 132,034 cells against the planned 48,000, with 40,447 flops against the planned 22,000. The
limits allow 144,000 logic cells in the synthesized netlist, so the design fits, but the window count, the one
parameter that moves the size, had to be set.

.. list-table:: Cells by unit at 16 windows, every enable gated
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``u_regs``
     - 11,189
     - 3,806
     - 1,944
   * - ``u_port`` (each of 4)
     - 8,050 to 8,102
     - 2,462
     - 1,337 to 1,347
   * - ``u_match`` (each of 4)
     - 2,929 to 2,991
     - 550
     - 409 to 424
   * - ``u_xlate`` (each of 4)
     - 1,658 to 1,738
     - 654
     - 617 to 625
   * - ``u_req_xbar``
     - 9,910
     - 3,348
     - 1,705
   * - ``u_tx`` (each of 4)
     - 2,430 to 2,641
     - 341
     - 1,951 to 1,978
   * - ``u_rx`` (each of 4)
     - 6,876 to 7,102
     - 2,766
     - 4,390 to 4,409
   * - ``u_tracker`` (each of 4)
     - 3,292 to 3,327
     - 976
     - 894 to 896
   * - ``u_rsp_xbar``
     - 8,507
     - 2,268
     - 1,379
   * - total
     - 132,034
     - 40,447
     - 43,609 (21,969 of it macros)

Areas include the unit's macros. The flop count is above the plan because the plan left out the skid
buffers of the AXI inputs (912 flops a port), the R and B output registers, the lock tables (896 a port), the
receive side's header flops and output slots (2,766 a channel), the tracker's flop tags (976 a channel) and the
response crossbar's output buffers (2,268).

``NUM_WINDOWS`` is set to 8, the smallest count the architecture allows and so the nearest to the plan. At 8 windows two
clock-gating settings were tried, beside the first run:

.. list-table::
   :header-rows: 1

   * - windows
     - clock gating
     - cells
     - clock gates
     - area (um2)
   * - 16
     - every enable
     - 132,034
     - 5,676
     - 43,609
   * - 8
     - enables of 16 bits or more
     - 144,125
     - 1,619
     - 43,453
   * - 8
     - enables of 8 bits or more
     - 128,289
     - 4,674
     - 42,727

At 16 bits the 11-bit header entries of the receive side lose their gates and each flop gets a multiplexer,
so the count rises. The design keeps 8 bits, which gives the fewest cells with a third fewer gates than gating every
enable. The cell area of 20,758 um2 is 1.7 times the plan's 12,500 um2, so the outline is set from the netlist
(53% utilization), not from the plan's 361 by 180 um.

Not checked here: timing beyond the synthesis estimate, which sees ideal clocks and no wires.
