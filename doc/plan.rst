D2DA specification
==================

The D2DA is the die-to-die adapter of the I/O die. It takes AXI4 requests from the die's fabric on four slave
ports, maps each request through an address window and a translation table to a remote address and a link
channel, and sends it as a fixed-width flit over one of four PHY channels. Responses come back on the four
receive channels and return to the port that issued the request. An AHB-Lite port programs the windows and
tables and reads the link status.

The block is one flat ASAP7 layout on one clock, ``clk``, at 1.125 GHz (889 ps). The ports, registers and the
rules that the remote adapter must keep are in the interface specification (D2DA interface, all sections).

.. contents::
   :local:

Structure
---------

Requests flow from north to south and responses from south to north.

.. code-block:: text

   AXI port p ──> window match ──> translation ──> issue ──┐
   (x4)            (windows)       (128x64 table)  (lock   │
                                                   tables) v
                                          request crossbar (credits, grant, tags)
                                                   │
   tracker (256 tags) <── tag allocation ──────────┤
                                                   v
                                TX channel c (sequence, CRC, replay buffer) ──> phy_tx<c>
                                RX channel c (CRC, ACK/NAK, banks, walker)  <── phy_rx<c>
                                                   │
                                response crossbar ─┴──> AXI port R and B

.. list-table:: Units
   :header-rows: 1
   :widths: 22 8 70

   * - unit
     - count
     - function
   * - ``d2da_axi_port``
     - 4
     - AXI4 slave with a registered ready on every channel, the port's in-order item stream, same-ID lock
       tables, DECERR responder, R and B output registers
   * - ``d2da_window_match``
     - 4
     - compares the address with the port's windows, encodes the hit and segment into a table index
   * - ``d2da_xlate``
     - 4
     - reads the port's 128x64 table, forms the remote address, channel and attributes
   * - ``d2da_req_xbar``
     - 1
     - 4x4 request crossbar with credit counters, W order queues and round-robin grant
   * - ``d2da_tracker``
     - 4
     - outstanding-read table: 224 tags in the 256x34 macro, 32 in flops, free bitmap
   * - ``d2da_tx_channel``
     - 4
     - sequence number, header, CRC-16, replay buffer (64x256 payload, 64x28 header), go-back-N replay
   * - ``d2da_rx_channel``
     - 4
     - CRC and sequence check, ACK/NAK, two 64x256 banks, header flops, burst walker, credit return
   * - ``d2da_rsp_xbar``
     - 1
     - 4x4 response crossbar, R locked to one channel for a whole burst
   * - ``d2da_link_ctrl``
     - 4
     - link state of a channel pair: INIT, UP, ERROR
   * - ``d2da_regs``
     - 1
     - AHB-Lite slave: windows, table access, table valid bits, status and counters
   * - ``d2da_crc16``
     - 8
     - CRC-16 over 284 bits
   * - ``d2da_reset``
     - 1
     - reset synchronizer and registered reset distribution

Every SRAM sits behind a wrapper (``d2da_sram_128x64``, ``_64x256``, ``_64x28``, ``_256x34``) that holds
chip and write enable off while ``scan_en`` is 1. The clock gate (``d2da_clock_gate``, ICGx1 with SE on
``scan_en``) and the synchronizer (``d2da_sync``) also have wrappers.

.. list-table:: Macros
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - area (um2)
   * - translation table, one per port
     - fakeram7_128x64
     - 4
     - 16.72 x 21.60
     - 1,445
   * - replay payload, one per channel
     - fakeram7_64x256
     - 4
     - 33.25 x 46.80
     - 6,224
   * - replay header, one per channel
     - fakeram7_64x28
     - 4
     - 14.63 x 6.00
     - 351
   * - tracker, one per channel
     - fakeram7_256x34
     - 4
     - 8.93 x 42.00
     - 1,500
   * - receive banks, two per channel
     - fakeram7_64x256
     - 8
     - 33.25 x 46.80
     - 12,449
   * - total
     -
     - 24
     -
     - 21,969

All macros are single-port: one read or one write a cycle, with read data on the output after the clock
edge that ends the read cycle. Their Liberty views are typical-only, so every timing figure that rests on
them is an estimate, and sign-off derates them by 10%.

Request pipeline
----------------

Cycle 0 is the cycle in which the AXI handshake happens. Each later cycle ends with a register.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - cycle
     - request path
     - placement
   * - 0
     - AXI handshake into the port's input register
     - north edge
   * - 1
     - item select, window compare, hit vector and window size codes registered
     - north
   * - 2
     - priority encode, segment select, table index registered
     - north
   * - 3
     - table read
     - north
   * - 4
     - remote address, channel and attributes registered
     - north
   * - 5
     - same-ID lock check, DECERR diversion, wire to the crossbar input register
     - middle
   * - 6
     - credit check, W order check, tag check, grant, crossbar mux, tag allocation
     - middle
   * - 7
     - sequence number, header, CRC-16, replay write
     - beside the replay macros
   * - 8
     - TX output register
     - south edge

The request latency is 8 cycles from the AXI handshake to the flit on ``phy_tx<c>_data``, the same for every
port-to-channel pair on an idle channel with credit. The limit is 10, so two cycles are left for wire stages.
W beats follow their AW through the same pipeline, so the port's order is kept without a merge point.

The per-stage budget at SS (0.63 V, 100 C) is 889 ps less 30 ps of setup uncertainty, about 60 ps of
clock-to-output and 25 ps of setup of a scan flop, and 5% OCV on the rest: about 730 ps of logic and wire.
Port paths are registered at the pins. An AXI budget of 400 ps leaves 489 ps inside the block, a PHY budget
of 320 ps leaves 569 ps, and an AHB-Lite budget of 480 ps leaves 409 ps.

The one-cycle grant of cycle 6 decides, for each channel, among the four ports' head requests. A request is
eligible when the channel has credit, its TX channel can take a flit, an AR has a free tag, and a W or W
strobe item belongs to the port at the head of the channel's W order queue. Credit returns reach the counters
one cycle after the flit that carried them, which only delays a grant.

Link protocol
-------------

Flit
~~~~

A flit is 284 bits, a 256-bit payload and a 28-bit header, followed by a CRC-16. The 300 bits go out on
``phy_tx<c>_data`` with ``phy_tx<c>_valid``. Both directions use the same format. One flit can leave and one
can arrive on each channel in every cycle.

.. list-table:: PHY data bits
   :header-rows: 1

   * - bits
     - content
   * - 255:0
     - payload
   * - 283:256
     - header
   * - 299:284
     - CRC-16 over bits 283:0

The CRC uses the polynomial 0x1021 with an initial value of 0xFFFF, no reflection and no final XOR. Bits are
taken from bit 283 down to bit 0.

.. list-table:: Header
   :header-rows: 1

   * - header bits
     - flit bits
     - field
     - meaning
   * - 27:25
     - 283:281
     - kind
     - flit kind, coded per direction
   * - 24:19
     - 280:275
     - seq
     - sequence number of a sequenced flit
   * - 18:13
     - 274:269
     - ack
     - last in-order sequence number received on the paired receive channel
   * - 12
     - 268
     - nak
     - NAK flag
   * - 11:10
     - 267:266
     - credit
     - receive entries freed since the last return, 0 to 3
   * - 9:0
     - 265:256
     - info
     - kind-specific

.. list-table:: Kinds
   :header-rows: 1

   * - code
     - request direction (D2DA sends)
     - response direction (D2DA receives)
     - sequenced
     - stored, spends a credit
   * - 0
     - idle
     - idle
     - no
     - no
   * - 1
     - init
     - init
     - no
     - no
   * - 2
     - credit-only
     - credit-only
     - yes
     - no
   * - 3
     - AR
     - R
     - yes
     - yes
   * - 4
     - AW
     - B
     - yes
     - yes
   * - 5
     - W
     - reserved
     - yes
     - yes
   * - 6
     - W strobes
     - reserved
     - yes
     - yes
   * - 7
     - reserved
     - reserved
     -
     -

A flit of a reserved kind is dropped like an idle flit, and its ``ack`` and ``nak`` are not used. It counts as a
good non-init flit in link start.

.. list-table:: Payload and info by kind
   :header-rows: 1

   * - kind
     - payload
     - info
   * - init
     - zero
     - bit 0: peer seen
   * - AR, AW
     - request fields (below)
     - zero
   * - W
     - write data
     - bit 0: WLAST
   * - W strobes
     - bits 31:0: WSTRB of the next W flit on the channel
     - zero
   * - R
     - read data
     - bits 9:2: tag, bits 1:0: RRESP
   * - B
     - bits 7:0: AXI ID, bits 9:8: source port (echoed from the AW)
     - bits 1:0: BRESP

.. list-table:: AR and AW payload
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - remote address
   * - 55:48
     - AxLEN
   * - 58:56
     - AxSIZE
   * - 60:59
     - AxBURST
   * - 61
     - AxLOCK
   * - 65:62
     - AxCACHE
   * - 68:66
     - AxPROT
   * - 72:69
     - AxQOS
   * - 76:73
     - memory type (from the table)
   * - 78:77
     - ordering class (from the table)
   * - 86:79
     - AXI ID
   * - 88:87
     - source port
   * - 96:89
     - tag (AR only, zero in an AW)
   * - 255:97
     - zero

A W beat whose strobes are not all set is sent as a W strobes flit followed at once, in the port's order, by
its W flit. A beat with all strobes set is one W flit.

Sequence, ACK and NAK
~~~~~~~~~~~~~~~~~~~~~

Sequence numbers are 6 bits. The first sequenced flit after link-up has number 0, and every sequenced flit
takes the next number. At most 63 sequenced flits are unacknowledged. Every flit except init carries ``ack``,
the last in-order number received on the paired receive channel (63 before any), and ``nak``.

The receiver handles a flit with a good CRC as follows:

- A sequenced flit whose number is the one expected is accepted. Its credit field is counted, and it is stored
  if it is a stored kind.
- A sequenced flit with any other number is dropped without a NAK. Such a flit is either an old one that
  arrives again in a replay, or one that follows a lost flit, which the sender's timeout recovers.
- The ``ack`` and ``nak`` fields of every non-init flit except a reserved kind are used, idle and dropped flits
  included.

A flit with a bad CRC is dropped. While the link is up, the receiver then sends one NAK, a flit with ``nak`` = 1
and ``ack`` = the last good number, and before link-up it sends none. It sends no further NAK until it has
accepted an in-order flit. If it has sent a NAK and accepts no in-order flit for 256 cycles, it sends the NAK
again.

While the link is up, the NAK for a flit sampled on ``phy_rx<c>_data`` at clock edge t, or its ``ack`` if the flit
is accepted, is in the flit sampled on ``phy_tx<c>_data`` at edge t + 3.

An idle flit is sent in every cycle in which nothing else is, and carries ``ack`` and ``nak``. Idle and init
flits are neither stored nor credited.

Replay
~~~~~~

Every sequenced flit is written into the channel's replay buffer (64x256 payload and 64x28 header macros) at
its number modulo 64 as it is sent. When a NAK arrives, the sender stops granting, waits until the last
granted flit has been written into the replay macros, and then sends again every flit from ``ack`` + 1 to the
newest, in order. The ``ack`` and ``nak`` fields are refreshed and the CRC is computed again, while the credit
field keeps the value first sent. No new flit is granted until the replay ends. A NAK that arrives during a
replay restarts the replay from its own ``ack`` + 1 once the reads already issued have left. If flits stay
unacknowledged for 256 cycles in which ``ack`` does not move and no replay runs, the sender replays from the
oldest unacknowledged flit. A NAK whose ``ack`` is the newest flit sent needs no replay.

The replay read must wait for the last write, because the macros are single-port. Were the read to win, the
entry would still hold the flit sent 64 numbers earlier, which has the same 6-bit number, and stale data would
go out with a good CRC.

.. list-table:: Replay path
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - NAK in the RX input register
   * - 1
     - CRC check and decode
   * - 2
     - stop registered across to the grant
   * - 3
     - last granted flit written, replay pointer and SRAM address
   * - 4
     - replay read
   * - 5
     - ack refresh and CRC
   * - 6
     - TX output register

The replay latency is 6 cycles from the NAK at the south edge to the first replayed flit at the south edge.
The limit is 10.

Credit
~~~~~~

The sender holds one counter a channel, reset to 128, the number of the peer's free receive entries. Every
stored flit spends one credit, and a channel grants only while credit remains. A receiver returns a credit as
each of its entries is handed on to a port: the credit field of each sequenced flit it sends carries up to three of the
credits it owes. In every cycle in which a channel grants nothing, may send a sequenced flit and owes credit,
it sends a credit-only flit, whatever waits behind a blocked grant. Credit-only flits spend no credit. The
receiver of a flit counts its credit field only when it accepts the flit in order, so a replay counts it once.

The credit for a stored flit sampled on ``phy_rx<c>_data`` at edge t is in a flit sampled on ``phy_tx<c>_data``
at edge t + 11 when the response path to its port is free, and in any case no later than one edge after the R or
B handshake of its beat at the AXI port. Both hold while the channel can send a sequenced flit, so a replay or a
full window of unacknowledged flits delays the credit.

Link start and errors
~~~~~~~~~~~~~~~~~~~~~

After reset each side sends init flits in every cycle. Bit 0 of an init's info, peer seen, says that the sender
has received a good init. A side records that it has seen the peer at the first good init it receives, and goes
up once it has seen the peer and then receives either an init with peer seen set or any good non-init flit. A
first good init with peer seen set brings the side up at once. The side then stops sending inits. For the flit
sampled on ``phy_rx<c>_data`` at edge t that makes the peer seen or brings the side up, the block's init with
peer seen set, or its first non-init flit, is sampled on ``phy_tx<c>_data`` at edge t + 4. Because inits carry
no sequence number, those still in flight at link-up are harmless, and a peer that leaves reset much later is
simply waited for. A side accepts sequenced flits, and uses their ``ack``, as soon as it has seen the peer's init,
even before it is up itself, because the peer may go up first and send its first sequenced flit at once. A side
that is up sends only idle flits until it has received a good non-init flit since link-up (the flit that brought
it up counts), and only then sequenced flits. Without that rule the link model found a hole: a side that went up
first and sent a stored flit at once, then was reset alone, could come up again on an init sent before its
reset, and the peer would take its old flit.

While the link is up, the following mean that the peer was reset alone or the link is broken, and are a fatal
link error:

- an init with peer seen clear,
- an init with peer seen set after a good non-init flit has arrived since link-up,
- an ``ack`` outside the window of unacknowledged flits.

A fatal error sets a sticky status bit, stops the channel's grants and makes every port stop accepting new
transfers. For an error caused by the flit sampled on ``phy_rx<c>_data`` at edge t, ``phy_tx<c>_valid`` and the
ready outputs of every AXI port are sampled low from edge t + 4. Recovery is a reset of both adapters by the
die's reset controller. The responses that still leave are given in the interface specification (D2DA interface,
Where requests meet).

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

AR and AW flits both carry the AXI ID and source port. The remote must return R bursts with equal source port
and ID in request order on a channel, and must send the beats of one R burst contiguously, with no beat of
another R burst in between. B flits may come between them. An R flit returns the tag, from which the tracker
restores the AXI ID, source port and burst length. A B flit echoes the ID and port from the AW.

W flits on a channel follow the order of the AW flits granted on it, because the far side's AXI4 master has no
WID. Each channel keeps a queue of the ports whose AW it granted and whose WLAST has not left, and grants W
flits only to the port at its head. AR and AW flits still interleave.

AxLOCK travels in the AR and AW flits, so the remote's exclusive monitor sees exclusive accesses and returns
EXOKAY or OKAY, which the D2DA passes back unchanged.

Tracker
~~~~~~~

A channel's tracker holds 256 tags. Tags 0 to 223 keep their entry (AXI ID, source port, burst length) in the
256x34 macro and tags 224 to 255 in flops. A tag is allocated at the AR grant and freed when the burst's last
beat leaves the receive channel. The receive side reads the tracker once a burst, ahead of the bank reader, as
soon as the burst's first beat is stored. Reads have the macro first, and an AR granted in a cycle in which the
macro is read takes a flop tag, so an AR never waits for the macro.

A known limit follows from the single-port macro: sustained single-beat reads at full rate need one read and
one write of the tracker in every cycle. The flop tags absorb the collisions for a while, but once they are all
in use such a stream runs below full rate but no lower than half rate (D2DA integration notes, Throughput).
Two-beat and longer bursts run at full rate.

Receive side
~~~~~~~~~~~~

The RX input register is followed by the CRC check, the sequence check and the ACK/NAK logic. Accepted R and
B flits are written to two 64x256 banks, entries alternating between them, 128 entries in all. The R header
bits (tag, response) and the kind are kept in flops beside each entry. Writes always win, because the link
cannot be stalled. A two-entry buffer after the banks lets the reader take the next entry from whichever bank
is free, so one write and one read a cycle proceed. A walker runs ahead of the reader over the stored entries,
reads the tracker at each burst's first beat and counts the beats, so every beat leaves with its ID, port,
response and RLAST. Beats leave through an output register with a skid register behind it, because the
response crossbar lies across the macro band and that wire needs a stage of its own.

Address map
-----------

Each port has its own ``NUM_WINDOWS`` windows and its own 128-entry table. The parameter may be 8 to 32. The
block is built with 8, the count that brings the first synthesis nearest the planned size (run record of the
first synthesis). A
window is a naturally aligned power-of-two region with a base (address bits 47:12), a size code (log2 of its
size) and an enable bit. A window holds 128/``NUM_WINDOWS`` segments, 16 at 8 windows. The lowest-numbered
window that hits wins, and the table index is the window number times the segment count plus the segment
number, the top bits of the address within the window.

The smallest size code is 12 + log2(128/``NUM_WINDOWS``), which is 16 at 8 windows (64 KiB windows of 4 KiB
segments) and 15 at 16. The register
block refuses a smaller one, so a segment is never smaller than 4 KiB and an AXI burst, which never crosses a
4 KiB boundary, never crosses a segment.

.. list-table:: Table entry
   :header-rows: 1

   * - bits
     - field
   * - 35:0
     - remote segment base, address bits 47:12
   * - 37:36
     - target channel
   * - 41:38
     - memory type
   * - 43:42
     - ordering class
   * - 63:44
     - reserved, kept as written

The remote address is the segment base with the bits below the segment size cleared, ORed with the request's
address bits below the segment size. The valid bit of each entry is kept in flops and cleared by reset,
because the macro's contents are random after power-up. A window miss or an invalid entry is answered by the
port's own DECERR responder, after the same-ID requests already outstanding have completed.

Ordering
--------

Each port keeps two lock tables, one for reads and one for writes, of 32 buckets indexed by a hash of the AXI ID
(ID bits 4:0 XOR ID bits 7:5). A bucket holds a target (a channel, or the DECERR responder) and a count of
outstanding requests. A request whose bucket is outstanding on another target waits until that count returns
to zero, so same-ID responses stay in order across channels. A hash collision only adds a wait. The count is 11
bits wide and never overflows.

A port's item stream is strictly in order. Its next AW enters the stream only after the previous write's WLAST
has entered, while ARs may enter between W beats. Without that rule a master may issue two AWs with one ID to two
channels before any W data, the second AW would wait for the first write to complete, and the first write's data
would wait behind the second AW.

Reset
-----

``rst_n`` is asynchronous at the pin and synchronized inside by two flops. The synchronized reset is
distributed through two register stages to each group of units. At the pins, with the first rising edge of
``clk`` after a change of ``rst_n`` counted as edge 1:

- After ``rst_n`` falls, ``awready``, ``wready`` and ``arready`` are low after edge 4, so edge 5 samples them
  low. ``phy_tx<c>_valid``, ``rvalid`` and ``bvalid`` are low after edge 5, so edge 6 samples them low.
- After ``rst_n`` rises, the first init flit is driven on ``phy_tx<c>_data`` after edge 5, so edge 6 samples it.
  The AHB-Lite port carries out a transfer whose address phase is sampled at edge 5 or later as usual, and
  holds one sampled earlier with wait states until then (D2DA interface, Registers).

Reset clears every counter, pointer, valid bit, lock table, window enable and table valid bit. Credits return
to 128 and sequence numbers to 0. Datapath registers are not reset and are qualified by valid bits. The block
has one reset domain, so a reset always resets the whole block.

While in reset, and until all four links are up, no port accepts a transfer, ``phy_tx<c>_valid`` is low except
for init flits, and arriving flits other than init are dropped until the peer's first good init.

Floorplan
---------

The outline is a 2:1 rectangle at 53% starting utilization, cells and macros over the core, fixed at RTL
freeze from the synthesized netlist with every flop counted at the size of its scan twin. The plan's estimate
was about 12,500 um2 of cells. The synthesized netlist of 131,885 cells has 25,222 um2 of cells with scan
flops and 21,969 um2 of macros, which at 53% need a core of 89,040 um2. With 2.16 um between die and core the
die is 428.76 by 214.38 um and the core 424.44 by 210.06 um (52.93%). Each PHY channel owns a quarter of the
south edge, channel 0 at the west end, and each AXI port a quarter of the north edge, port 0 at the west end.

.. code-block:: text

   north: axi0 | axi1 | clk | axi2 | axi3                             (2,952 pins)
   +--------------------------------------------------------------------+
   | port logic, window match, one 128x64 table per port quarter        |
   | request and response crossbars, credit counters, TX and RX control |
   | ch0: two 64x256 receive banks, facing | ch1 | ch2 | ch3            |
   | ch0: 64x256 replay, 64x28 header, 256x34 tracker | ch1 | ch2 | ch3 |
   | TX output and RX input registers, CRC check, ACK/NAK, per channel  |
   +--------------------------------------------------------------------+
   south: phy ch0 | ch1 | ch2 | ch3 in channel order                   (2,408 pins)
   west: AHB-Lite and rst_n     east: scan ports

The fakeram pins are all on the left edge on M4, so the macros of a slice are mirrored in pairs to face a shared
logic channel of at least 10 um. Replay macros sit in the row nearest the south edge to keep the replay read
short. Macros keep halos and sit flush with the core edge where they touch it, because rows under 14 um get
no taps. Buffers cannot sit over macros, so register-to-register wires that cross the macro band get a stage of
their own.

Clock, scan and power
---------------------

- One clock tree from the pin at the centre of the north edge, with macros hung on the register tree.
  Insertion delay at most 350 ps at every flop and macro clock pin at SS, skew at most 80 ps.
- The fakeram inputs need 50 ps of hold at every corner. It is met by clocking the macros early within the
  skew budget, or with hold buffers counted in the area.
- Full scan: every flop is a scan flop, in 16 chains of about equal length stitched by placement, with ports on
  the east edge. ASAP7 scan flops have no reset, so control flops have a synchronous reset. Clock gates are
  ICGx1 with SE on ``scan_en``.
- Vt: LVT for everything, SLVT on critical paths only, at most 32% of cells.
- Power grid: M1 and M2 rails along the rows, core straps on M5 every 2.7 um, M6 every 5.4 um and M7 every
  21.6 um, and an M8 and M9 mesh (21.6 um and 43.2 um pitch) fed at the block's M9 pins. Vias connect M1 to
  M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9, and the macros' M4 supply bars connect to the M5
  straps. No signal runs above M7.
- The static drop limit is 3% per rail, 21 mV at the typical 0.7 V supply, at the workload's power plus 3 mW
  for each 64x256 macro and 1.5 mW for each smaller one (54 mW for the 24). The limit holds for the whole grid,
  from the M9 pins to the cells and macros, and is not divided among the layers.
