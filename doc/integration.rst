D2DA integration notes
======================

The I/O die carries four D2DA blocks, one per compute-chiplet link. Each is a flat ASAP7 macro with its fabric
ports on the north long edge, its PHY channels on the south long edge in channel order, AHB-Lite and ``rst_n``
on the west edge and the scan ports on the east edge.

Views
-----

``make handoff`` builds the views from a clean checkout into ``build/handoff/``. None of them is
committed. The views handed off are those of release 1.1, commit e263ec6, built by its release run
rel-5 (``make release`` on a clean checkout), and the figures in these notes come from that run unless
they name another. Release 1.1 replaces release 1.0 (commit f3db8d9), whose RTL lacks the repairs of
five faults at the ports.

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
     - from the final database, every layer from M1 to M9 obstructed over the whole block, pins
       included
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
     - edge, pin, layer and position of every signal pin (5,508); the two supply pins are in the
       abstract

``make handoff`` also checks its views. A plain open timer, started in the hand-off folder, reads
the kit's slow Liberty and the delivered netlist, SPEF and SDC and nothing else, and reports the
worst slacks: setup +38.7 ps and hold +20.6 ps at SS in function mode in run rel-5, where sign-off
reads +38.7 ps and +20.8 ps. The abstract's size, pin names, pin layers and pin edges must match the
final DEF (5,510 pins, the two supply pins among them). The timing step fails the target on a
missing view, an unexpected reader warning or a loaded driver without parasitics, and the abstract
step on any mismatch.

The delivered SDC holds the port budgets against the clock pin of one register,
``g_port[2].u_match.compare_item[238]$_DFFE_PP_/CLK``, written as ``-reference_pin``. That is the
register whose clock arrival at SS lies nearest the mean over the block's registers. A top that
reads the SDC with the block flat times the budgets as the block does.

Pin order
---------

The AXI ports take the north edge in port order, on M5 and M7, with ``clk`` between ports 1 and 2
at the centre of the edge. The PHY channels take the south edge in channel order, each channel's
301 transmit pins followed by its 301 receive pins, so that every channel faces its PHY. AHB-Lite and
``rst_n`` are on the west edge and the scan ports on the east edge, on M4 and M6. ``d2da_pins.csv``
gives every signal pin's edge, layer and position.

Clock
-----

``clk`` enters at the centre of the north edge and drives one tree for all 42,011 flops and the 24
SRAM macros. At SS on extracted wires the flops see 270.0 to 332.7 ps of insertion delay (mean
288.8 ps) and the macros 254.0 to 290.6 ps, so insertion is at most 332.7 ps and skew 78.7 ps
(``make clock-report`` in run rel-5). The top should balance its neighbours' port registers to
about the mean.

Throughput
----------

Each channel carries one payload flit a cycle in each direction, four a cycle each way, for two-beat and
longer bursts (4.0000 each way in bench run ``workload``, run rel-5). Sustained single-beat reads miss
that requirement, because the tracker macro is single-port. Once the 32 flop tags are in use, one
port's stream of single-beat reads to one channel returns 0.7340 R beats a cycle, and four such
streams, one port to each channel, 2.9307 flits a cycle (bench run ``backlog,order``, run rel-5).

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
shift of random data and reads every window and table entry over AHB-Lite: in run rel-5 all 32 window
controls and 512 table entries read as unwritten, and none of the 26 control outputs is unknown. With
``rst_n`` released a cycle before ``scan_en`` falls, the same simulation of the same netlist at the
same seed reads 16 of the 32 windows enabled and 268 of the 512 table entries valid, and one control
output goes unknown (run scan-early-1).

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

Sign-off's timing of the final layout on extracted wires, in run rel-5, gives setup +38.7 ps at
SS in function mode, and hold +20.8 ps at SS and +7.9 ps at FF in both modes. The thinnest
margins are these:

- Setup at SS is thinnest from port 2's window compare hit (``g_port[2].u_match.compare_hit[0]``)
  to the enable of a clock gate, and the next four paths, within 5 ps, are the AHB-Lite address
  input ``ahb_haddr[15]`` into the register block's request offset registers (+39.2 ps) and the
  same compare hit into two more clock gates. The port input registers keep 39.2 ps (AHB-Lite) and
  43.6 ps (AXI, ``axi1_wstrb[5]``).
- Hold at FF is thinnest on AXI write data inputs into the write data registers of ports 0 and 1
  (``axi1_wdata[178]`` into ``u_port1.w_main[212]``, +7.9 ps, the five worst within 2 ps of each
  other). Sixteen paths are under 12 ps: 15 inputs, the AHB-Lite write data input ``ahb_hwdata[24]``
  (+10.0 ps) among them, and one scan path at 11.98 ps. The layout's ECO stage swaps cells on hold
  paths at FF to a slower flavour of the same footprint until the flow reads 12 ps, except where the
  swap would take the path's setup slack at SS below 60 ps. That stage times both corners in one
  session, which reads the port paths higher than sign-off does (Hold margin at FF: flow against
  sign-off): it left no path under 12 ps by its own timing, and sign-off reads the input paths above
  at 7.9 to 12 ps.
- The flow's final timing, on the same parasitics as sign-off and one corner a session, reads the
  input paths 3.5 ps below sign-off at FF (+4.5 ps on the same AXI path), because the two take
  different reference registers for the port budgets, whose clocks arrive at 161.7 ps and 165.1 ps.

A top that times the block flat with ``d2da.spef`` and the delivered SDC reads the block's own
figures. A top that uses the timing models instead reads the figures below. They come from
``make handoff-report`` in run rel-5, which times each interface's worst path both ways with the
views' constraints (no port drivers) and the same budgets.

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
     - 52.51
     - 52.47
     - 244.15
     - 244.15
   * - AXI
     - register to output
     - setup
     - 87.42
     - 80.77
     - 249.21
     - 244.72
   * - PHY transmit
     - register to output
     - setup
     - 316.43
     - 310.30
     - 416.44
     - 412.35
   * - PHY receive
     - input to register
     - setup
     - 203.38
     - 203.38
     - 371.90
     - 371.90
   * - AHB-Lite
     - input to register
     - setup
     - 53.13
     - 53.04
     - 201.39
     - 201.35
   * - AHB-Lite
     - register to output
     - setup
     - 109.42
     - 103.21
     - 235.03
     - 223.47
   * - AXI
     - input to register
     - hold
     -
     -
     - 3.53
     - 3.52
   * - AXI
     - register to output
     - hold
     -
     -
     - 19.94
     - 15.68
   * - PHY transmit
     - register to output
     - hold
     -
     -
     - 16.91
     - 12.61
   * - PHY receive
     - input to register
     - hold
     -
     -
     - 30.21
     - 30.21
   * - AHB-Lite
     - input to register
     - hold
     -
     -
     - 5.07
     - 5.07
   * - AHB-Lite
     - register to output
     - hold
     -
     -
     - 50.28
     - 36.50

The model reads every output path 4.1 to 6.6 ps worse than the flat block, and the AHB-Lite
outputs at FF 11.6 ps (setup) and 13.8 ps (hold) worse. This is clock reconvergence pessimism. In the
flat block the launching register and the reference register share the first levels of the clock
tree, and the shared part is credited back (6.10 ps at SS and 4.20 ps at FF, and at FF 9.16 ps and
13.69 ps for the AHB-Lite read data registers). The model has one clock pin and no shared path. What
is left after that credit is under 0.6 ps, but for the AHB-Lite output setup at FF, where 2.40 ps are
left and the model's worst path ends at ``ahb_hreadyout`` while the flat block's ends at
``ahb_hrdata[2]``. The input paths read within 0.1 ps of the flat block. No difference is on the
unsafe side by more than 0.01 ps.

The hold figures here are 4.4 to 18.5 ps lower than sign-off's. The views are written without the
port drivers, which sign-off's constraints include, and at FF this comparison takes another reference
register for the port budgets (``g_port[0].u_match.matched[270]``) than sign-off does.

Latency and the farthest macros
-------------------------------

The request latency is 8 cycles on each of the 16 port-to-channel pairs, and the replay latency,
from a NAK to the first replayed flit, is 6 cycles on each channel. The bench measures both at the
pins, on the RTL (sign-off's ``bench`` check) and on the final netlist without delays
(``make bench-netlist``), with the same figures in run rel-5.

Distances are measured on the final placement from the macro's centre to the centroid of its
channel's transmit pins (replay buffers) or receive pins (receive banks), by ``make handoff-report``
in run rel-5:

- The farthest replay macro is channel 3's replay header buffer,
  ``g_channel[3].u_tx.u_replay_header.u_macro``, at 95.7 um. Its read path to the PHY transmit
  register ``g_channel[3].u_tx.phy_tx_data[285]`` has +123.8 ps of setup slack at SS on the final
  database and its extracted parasitics. The tightest replay read path is channel 3's payload
  buffer, at +82.9 ps.
- The farthest receive bank is channel 0's bank 0, ``g_channel[0].u_rx.g_bank[0].u_bank.u_macro``,
  at 156.4 um.
- The request passes seven register stages from an AXI input register to a PHY output register.
  The longest chain of wire is from AXI port 3 to PHY channel 0, 647.5 um in all, of which the last
  two stages (crossbar head to flit, flit to PHY register) take 378.9 um. Its last stage has +88.5 ps
  of setup slack at SS.

Power
-----

The block's grid is fed at its M9 pin shapes and runs through the M8 and M9 mesh and the M7, M6 and
M5 straps down to the M2 and M1 rails (D2DA specification, Clock, scan and power). In sign-off's
workload the block draws 263 mW at TT, of which 131 mW is the SRAMs' power as the limits give it.
With ideal supplies at the M9 pins, sign-off found a static drop over the whole grid of 2.72% on
VDD, worst at channel 1's replay header buffer, and 2.66% on VSS, worst at channel 3's, within the
specification's limit (run rel-5). Drops of the levels add, so the die's grid must leave the block
2.72% of the supply (19.1 mV at 0.7 V) for its own grid, and keep the die's own drop to its M9 pins
within what the die's budget leaves after that.

Not checked
-----------

- DRC ran on 190 of the die's 946 windows of 10 um, the sign-off command's default draw, in release
  runs rel-4 and rel-5, which checked the same windows of this layout; no other draw was run on it.
  The other 756 windows were not checked, and the SRAMs are black boxes there. Release 1.0's layout,
  which this one replaces, was checked on 530 windows over five draws (DRC coverage).
- LVS traced the GDS's metal and vias to the cells' pins; no device was extracted, since the kit has
  no LVS deck.
- The SRAM timing views are typical only, so paths that touch a macro are estimates at SS and FF.
- The abstract obstructs M1 to M9 over the whole block, pins included. A top router that needs to
  reach a pin from inside the pin's obstruction was not tried.
- Hold at SS and every interface other than the six above were not compared between model and block.
