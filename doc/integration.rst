D2DA integration notes
======================

The I/O die carries four D2DA blocks, one per compute-chiplet link. Each is a flat ASAP7 macro with its fabric
ports on the north long edge, its PHY channels on the south long edge in channel order, AHB-Lite and ``rst_n``
on the west edge and the scan ports on the east edge.

Views
-----

``make handoff`` builds the views from a clean checkout into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``d2da.gds``
   * - abstract
     - ``d2da.lef``
   * - timing model, slow and fast corner
     - ``d2da_ss.lib``, ``d2da_ff.lib``, each written in a session with one corner loaded
   * - netlist
     - ``d2da.v``
   * - parasitics
     - ``d2da.spef``
   * - constraints by mode
     - ``d2da_func.sdc``, ``d2da_shift.sdc``
   * - pin order
     - ``d2da_pins.csv``, edge, layer and position of every pin

Clock and reset
---------------

- ``clk`` enters at the centre of the north edge. Insertion delay is at most 350 ps at every flop and macro clock
  pin at SS, so the neighbours' port registers balance with this block.
- ``rst_n`` is asynchronous and synchronized inside. The logic enters reset within four clock edges of ``rst_n``
  falling, so ``clk`` must run during reset. Both adapters of a link must be reset together: a reset of one side
  alone is a fatal link error on the other.

Test-mode exit
--------------

The reset synchronizer and the reset distribution flops are on the scan chains, so after a shift they
hold whatever was shifted in, and for the first four clock edges after ``scan_en`` falls the logic runs
on shifted state. A window or table write to a random entry is possible in those edges. The die's test
controller must therefore leave test mode in this order:

1. Drive ``rst_n`` low at least one clock cycle before ``scan_en`` falls.
2. Lower ``scan_en``.
3. Keep ``rst_n`` low for at least 8 clock cycles after ``scan_en`` falls. The reset reaches the logic
   at the fifth edge, and the rest is margin for the asynchronous release.
4. Release ``rst_n``. The block leaves reset about five edges later.
5. Program the address windows and translation tables again. The sequence clears every window enable
   and every table valid bit, but not the table SRAMs or the window base registers.

The scan shift simulation of the final netlist (``make scan-shift``) follows this sequence after a
shift of random data and reads every window and table entry over AHB-Lite: all read as unwritten,
and no control output is unknown. With ``rst_n`` released before ``scan_en`` falls, the same
simulation finds windows enabled and table entries valid.

Port budgets
------------

The block's port registers assume these external delays in function mode, counted from the mean clock arrival
at the registers:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - driver and load
   * - ``axi<p>_*``
     - 400 ps
     - 400 ps
     - BUFx4, 5 fF
   * - ``phy_tx<c>_*``, ``phy_rx<c>_*``
     - 320 ps
     - 320 ps
     - BUFx4, 3 fF (the PHY abuts the block)
   * - ``ahb_*``
     - 480 ps
     - 480 ps
     - BUFx4, 5 fF

In scan shift (10 ns) every port has a 3 ns budget.

Timing margin inside the block
------------------------------

On the layout of run final-11, sign-off's timing on extracted wires gives setup +30.6 ps at SS in function
mode, and hold +19.6 ps at SS and +8.5 ps at FF in both modes (runs whole-6 and whole-7). The layout's ECO stage swaps
cells on hold paths at FF to a slower flavour of the same footprint until the flow's own timing reads at
least 12 ps there; before that step the least hold at FF was +1.2 ps (run whole-3). The least hold slacks at
FF now lie within 1 ps of each other, on input paths from ``ahb_haddr``, ``axi0_wdata`` and ``scan_in``, on
a path inside the request crossbar and on a scan path inside channel 1's tracker. A top that times the block
flat, rather than through its timing model, should expect hold inside the block a few picoseconds worse than
the block alone, and check those paths.

Power
-----

The block's static drop is held to 3% per rail with the supply fed at bump points on a 50 um grid on M9. In a
hierarchy the drop limit is shared out between the levels, since their drops add, so the die's grid must leave
the block its share.
