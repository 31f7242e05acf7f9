D2DA integration notes
======================

The I/O die carries four D2DA blocks, one per compute-chiplet link. Each is a flat ASAP7 macro with its fabric
ports on the north long edge, its PHY channels on the south long edge in channel order, AHB-Lite and ``rst_n``
on the west edge and the scan ports on the east edge.

Views
-----

``make handoff`` builds the views from a clean checkout into ``build/handoff/``. None of them is
committed. The figures in these notes come from run whole-8, which built them on the layout that
sign-off passed, and release run rel-1 (release 1.0, commit f3db8d9) rebuilt the same views with the
same figures: its final DEF, netlist, timing models, abstract, SDC and pin list are byte for byte those
of whole-8, and its GDS differs only in header dates. The repairs made after release 1.0 change the RTL,
and their layout is not yet signed off, so the views handed off remain release 1.0's.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``d2da.gds``
     - final DEF merged with the kit's cell layouts; the SRAMs are empty boxes
   * - abstract
     - ``d2da.lef``
     - from the final database, every layer from M1 to M9 obstructed except at the pins
   * - timing models, SS and FF
     - ``d2da_ss.lib``, ``d2da_ff.lib``
     - from the final database and its SPEF, each in a session with one corner loaded, without
       the port drivers
   * - netlist
     - ``d2da.v``
     - final netlist, without tap, fill and decap cells
   * - parasitics
     - ``d2da.spef``
     - the open extractor on the final DEF, the same SPEF that sign-off reads
   * - constraints by mode
     - ``d2da_func.sdc``, ``d2da_shift.sdc``
     - written back from a timing session of the final database as plain SDC
   * - pin list
     - ``d2da_pins.csv``
     - edge, pin, layer and position of every pin

``make handoff`` also checks its views. A plain open timer, started in the hand-off folder, reads
the kit's slow Liberty and the delivered netlist, SPEF and SDC and nothing else, and must find the
same worst slacks as the flow (setup +30.6 ps and hold +19.6 ps at SS in function mode in
whole-8). The abstract's size, pin names, pin layers and pin edges must match the final DEF (5,508
pins with the two supply pins). Either step fails the target on a missing view or a mismatch.

The delivered SDC holds the port budgets against the clock pin of one register,
``u_port0.write_count[15][10]$_DFFE_PP_/CLK``, written as ``-reference_pin``. That is the register
whose clock arrival lies nearest the mean over the block's registers. A top that reads the SDC with
the block flat times the budgets as the block does.

Pin order
---------

The AXI ports take the north edge in port order, on M5 and M7, with ``clk`` between ports 1 and 2
at the centre of the edge. The PHY channels take the south edge in channel order, each channel's
301 transmit pins followed by its 301 receive pins, so that every channel faces its PHY. AHB-Lite and
``rst_n`` are on the west edge and the scan ports on the east edge, on M4 and M6. ``d2da_pins.csv``
gives every pin's edge, layer and position.

Clock
-----

``clk`` enters at the centre of the north edge and drives one tree for all 41,445 flops and the 24
SRAM macros. At SS on extracted wires the flops see 271.5 to 330.6 ps of insertion delay (mean
291.2 ps) and the macros 258.0 to 285.3 ps, so insertion is at most 330.6 ps and skew 72.6 ps
(``make clock-report`` in run whole-8). The top should balance its neighbours' port registers to
about the mean.

Throughput
----------

Each channel carries one payload flit a cycle in each direction, four a cycle each way, for two-beat and
longer bursts (4.0000 each way in bench run ``workload``). Sustained single-beat reads miss that
requirement, because the tracker macro is single-port. Once the 32 flop tags are in use, one port's stream
of single-beat reads to one channel returns 0.7340 R beats a cycle, and four such streams, one port to each
channel, 2.9307 flits a cycle (bench run ``single_reads``).

Reset and link bring-up
-----------------------

- ``rst_n`` is asynchronous and synchronized inside, so ``clk`` must run during reset. The edges at
  which the outputs take their reset values and the first init leaves are given in the D2DA
  specification, Reset.
- ``rst_n`` must stay low across at least two rising edges of ``clk``. A pulse between two edges is
  missed, while the remote on the same reset may take it, and that is a fatal link error.
- After reset every window and table entry is unwritten, so the fabric's requests get DECERR until
  the AHB-Lite port has programmed the windows and tables.
- Each adapter sends init flits on all four channels from reset until it has seen the peer, and the
  link of a channel comes up once both sides have. Nothing needs to be sequenced between the two
  adapters of a link, and an adapter that leaves reset much later is simply waited for.
- Both adapters of a link must be reset together. A reset of one side alone is a fatal link error on
  the other, which then holds its channels down until it is reset too.
- The PHY must drop every flit in flight when the adapters are reset, for instance by being reset
  with them. An init sent before the reset can otherwise bring a side up, and the fresh inits that
  follow are then a fatal link error.
- After a fatal error ``phy_tx<c>_valid`` stays 0, every port stops taking new requests and a
  sticky status bit is set. Recovery is a reset of both adapters by the die's reset controller. The
  responses that still leave are given in the D2DA interface, Where requests meet.
- A flit that arrives with a bad CRC is dropped, and the sender replays from it after a NAK or its
  timeout, so the PHY may corrupt flits but must keep their order.

Test-mode exit
--------------

The reset synchronizer and the reset distribution flops are on the scan chains, so after a shift they
hold whatever was shifted in. Until the low ``rst_n`` has passed through them, as after a fall of
``rst_n`` (D2DA specification, Reset), the logic runs on shifted state, and a window or table write
to a random entry is possible. The die's test controller must therefore leave test mode in this order:

1. Drive ``rst_n`` low at least one clock cycle before ``scan_en`` falls.
2. Lower ``scan_en``.
3. Keep ``rst_n`` low for at least 8 clock cycles after ``scan_en`` falls. That covers the way through
   the synchronizer and the distribution stages, with margin for the asynchronous release.
4. Release ``rst_n``. The block starts as after any reset.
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

Sign-off's timing of the final layout on extracted wires, in run whole-8, gives setup +30.6 ps at
SS in function mode, and hold +19.6 ps at SS and +8.5 ps at FF in both modes. The thinnest
margins are these:

- Setup at SS is thinnest from port 0's translated request (``g_port[0].u_xlate.translated``) to
  the port's ID bucket counters (``u_port0.read_count``), and the next paths, within 10 ps, are
  the same logic. The port input registers keep about 55 ps (AHB-Lite) and 70 ps (AXI).
- Hold at FF is thinnest on input paths (``ahb_haddr[12]`` into the request address register, AXI
  write data, a scan input, PHY receive data), all within 2 ps of each other. The layout's ECO stage swaps
  cells on hold paths at FF to a slower flavour of the same footprint until the flow reads 12 ps,
  except where the swap would take the path's setup slack at SS below 60 ps. The AHB-Lite path
  above is such a case.
- The flow times these paths on the same parasitics as sign-off, and reads the input paths 1.5 ps
  below sign-off at FF, because the two take different reference registers for the port budgets
  (runs/hold-margin.rst).

A top that times the block flat with ``d2da.spef`` and the delivered SDC reads the block's own
figures. A top that uses the timing models instead reads the figures below. They come from
``make handoff-report`` on the layout of whole-8, which times each interface's worst path both ways
with the views' constraints (no port drivers) and the same budgets.

.. list-table:: Worst slack by interface, flat block and timing model (ps)
   :header-rows: 1

   * - interface
     - path
     - check
     - flat SS
     - model SS
     - flat FF
     - model FF
   * - AXI
     - input to register
     - setup
     - 70.05
     - 67.67
     - 232.30
     - 230.65
   * - AXI
     - register to output
     - setup
     - 112.62
     - 107.71
     - 254.13
     - 250.86
   * - PHY transmit
     - register to output
     - setup
     - 323.27
     - 319.45
     - 408.93
     - 405.89
   * - PHY receive
     - input to register
     - setup
     - 248.33
     - 248.33
     - 393.61
     - 393.61
   * - AHB-Lite
     - input to register
     - setup
     - 54.56
     - 54.55
     - 199.27
     - 199.27
   * - AHB-Lite
     - register to output
     - setup
     - 101.42
     - 85.60
     - 212.84
     - 209.66
   * - AXI
     - input to register
     - hold
     -
     -
     - 6.12
     - 6.12
   * - AXI
     - register to output
     - hold
     -
     -
     - 26.64
     - 23.48
   * - PHY transmit
     - register to output
     - hold
     -
     -
     - 19.22
     - 16.19
   * - PHY receive
     - input to register
     - hold
     -
     -
     - 6.92
     - 6.92
   * - AHB-Lite
     - input to register
     - hold
     -
     -
     - 2.48
     - 2.49
   * - AHB-Lite
     - register to output
     - hold
     -
     -
     - 29.60
     - 26.49

The model reads every output path 3 to 4 ps worse than the flat block (15.8 ps for the AHB-Lite
ready output at SS). This is clock reconvergence pessimism. In the flat block the launching
register and the reference register share the first levels of the clock tree, and the shared part
is credited back (3.99 ps at SS, 2.99 ps at FF, and 15.51 ps where the AHB-Lite launch register
shares the tree down to a leaf with the reference). The model has one clock pin and no shared path.
What is left after that credit is under 1 ps. The AXI input paths read 2.38 ps worse in the model at
SS and 1.65 ps at FF. Their worst path ends at a clock gate's enable, whose setup the model holds as
one value, and the rest was not found. Every difference is on the safe side.

The hold figures here are lower than sign-off's because the views are written without the port
drivers, which sign-off's constraints include.

Latency and the farthest macros
-------------------------------

The request latency is 8 cycles on each of the 16 port-to-channel pairs, and the replay latency,
from a NAK to the first replayed flit, is 6 cycles on each channel. The bench measures both at the
pins, on the RTL (sign-off's ``bench`` check) and on the final netlist without delays
(``make bench-netlist``), with the same figures in run whole-8.

Distances are measured on the final placement from the macro's centre to the centroid of its
channel's transmit pins (replay buffers) or receive pins (receive banks):

- The farthest replay macro is channel 3's replay header buffer,
  ``g_channel[3].u_tx.u_replay_header.u_macro``, at 95.7 um. Its read path to the PHY transmit
  register ``g_channel[3].u_tx.phy_tx_data[292]`` has +165.6 ps of setup slack at SS on the routed
  database. The tightest replay read path is channel 2's payload buffer, at +132.5 ps.
- The farthest receive bank is channel 0's bank 0, ``g_channel[0].u_rx.g_bank[0].u_bank.u_macro``,
  at 156.4 um.
- The request passes seven register stages from an AXI input register to a PHY output register.
  The longest chain of wire is from AXI port 1 to PHY channel 3, 621.4 um in all, of which the last
  two stages (crossbar head to flit, flit to PHY register) take 361.6 um. Its last stage has +85.4 ps
  of setup slack at SS.

Power
-----

The block's grid is fed at its M9 pin shapes and runs through the M8 and M9 mesh and the M7, M6 and
M5 straps down to the M2 and M1 rails (D2DA specification, Clock, scan and power). In sign-off's
workload the block draws 260 mW at TT, of which 131 mW is the SRAMs' power as the limits give it.
With ideal supplies at the M9 pins, sign-off found a static drop over the whole grid of 2.74% on VDD
and 2.68% on VSS, worst at channel 3's replay header buffer, within the specification's limit (runs
whole-8 and rel-1). Drops of the levels add, so the die's grid must leave the block 2.74% of the
supply (19.2 mV at 0.7 V) for its own grid, and keep the die's own drop to its M9 pins within what
the die's budget leaves after that.

Not checked
-----------

- DRC ran on 530 of the die's 946 windows of 10 um over runs whole-8 and four further draws
  (runs/drc-coverage.rst). The other windows were not checked, and the SRAMs are black boxes there.
- LVS traced the GDS's metal and vias to the cells' pins; no device was extracted, since the kit has
  no LVS deck.
- The SRAM timing views are typical only, so paths that touch a macro are estimates at SS and FF.
- The abstract obstructs M4 to M7 over the whole block, pins included. A top router that needs to
  reach a pin from inside the pin's obstruction was not tried.
- Hold at SS and every interface other than the six above were not compared between model and block.
