D2DA interface
==============

The D2DA has four AXI4 slave ports on the north edge, four PHY channel pairs on the south edge, an AHB-Lite
slave on the west edge and scan ports on the east edge. Everything is synchronous to ``clk`` (1.125 GHz), and
every output is driven from a register. The link protocol and the address map are specified in the D2DA
specification (sections Link protocol, Address map and Ordering); this document gives what is seen at the pins
and registers.

Ports
-----

.. list-table:: Clock, reset and scan
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock, 889 ps in function, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in function
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs (tied low in the RTL, stitched by the layout)

AXI port p (p = 0 to 3) uses the AMBA names in lower case behind the prefix ``axi<p>_``. There is no
AxREGION, AxUSER or WID.

.. list-table:: AXI4 slave port p
   :header-rows: 1

   * - channel
     - ports
     - width
   * - AW
     - ``awid`` 8, ``awaddr`` 48, ``awlen`` 8, ``awsize`` 3, ``awburst`` 2, ``awlock`` 1, ``awcache`` 4,
       ``awprot`` 3, ``awqos`` 4, ``awvalid``, ``awready``
     - 83
   * - W
     - ``wdata`` 256, ``wstrb`` 32, ``wlast``, ``wvalid``, ``wready``
     - 291
   * - B
     - ``bid`` 8, ``bresp`` 2, ``bvalid``, ``bready``
     - 12
   * - AR
     - ``arid`` 8, ``araddr`` 48, ``arlen`` 8, ``arsize`` 3, ``arburst`` 2, ``arlock`` 1, ``arcache`` 4,
       ``arprot`` 3, ``arqos`` 4, ``arvalid``, ``arready``
     - 83
   * - R
     - ``rid`` 8, ``rdata`` 256, ``rresp`` 2, ``rlast``, ``rvalid``, ``rready``
     - 269

.. list-table:: PHY channel c
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``phy_tx<c>_data``
     - out
     - 300
     - flit and CRC, request direction
   * - ``phy_tx<c>_valid``
     - out
     - 1
     - a flit is on ``phy_tx<c>_data``
   * - ``phy_rx<c>_data``
     - in
     - 300
     - flit and CRC, response direction
   * - ``phy_rx<c>_valid``
     - in
     - 1
     - a flit is on ``phy_rx<c>_data``

.. list-table:: AHB-Lite slave
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1 each
   * - ``ahb_haddr``, ``ahb_hwdata``
     - in
     - 32 each
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3 each
   * - ``ahb_hprot``
     - in
     - 4
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
   * - ``ahb_hrdata``
     - out
     - 32

AXI ports
---------

Each port accepts one item a cycle into its stream: an AR, an AW, a W beat, or the strobe item that goes ahead
of a W beat whose strobes are not all set. Reads and writes share the stream fairly. All bursts types, sizes and
lengths of AXI4 are passed on unchanged to the remote. Requests must not cross a 4 KiB boundary, as AXI4 says.

- A port accepts nothing (``awready``, ``wready`` and ``arready`` low) while its logic is in reset, until all four
  links are up, and after a fatal link error. R and B responses still leave while all four links are up.
- The AW, W and AR input registers each hold up to two transfers, so a port may take up to two AWs while an
  earlier write's W beats are still arriving. It passes the next AW on to its stream only after the previous
  write's last W beat, and AR requests enter the stream between W beats.
- Write data may come before, with or after its AW, as AXI4 allows. W beats ahead of their AW wait in the W input
  register and hold ``wready`` low.
- R beats of one burst are never interleaved with beats of another burst. Bursts of different IDs may complete
  in any order. Responses with one ID complete in request order, whichever channels the requests went to.
- An exclusive access is passed to the remote with AxLOCK set, and the remote's EXOKAY or OKAY comes back
  unchanged.
- A request that misses every window, or hits a table entry whose valid bit is clear, gets DECERR from the
  port: an AR gets AxLEN + 1 R beats with RRESP = DECERR, RDATA = 0 and RLAST on the last, and an AW has its W
  beats taken and dropped and then gets one B with BRESP = DECERR. The DECERR response waits until earlier
  requests with the same ID have completed.

Request latency
~~~~~~~~~~~~~~~

An AR or AW taken at clock edge t appears on ``phy_tx<c>_data`` with ``phy_tx<c>_valid`` from clock edge
t + 8, on an idle channel with credit, for every port-to-channel pair. The latency is counted in clock edges
between the two samples.

PHY channels
------------

``phy_tx<c>_valid`` is 1 in every cycle in which the link is up, and then carries a flit of some kind (idle if
nothing else). It is also 1 for init flits while the link starts. It is 0 during reset and after a fatal error.
A flit on ``phy_rx<c>_data`` is taken only when ``phy_rx<c>_valid`` is 1. The channel does not stall: the block
takes one flit a cycle on every receive channel.

The remote adapter must keep these rules:

- It keeps the flit format, kinds, sequence, ACK/NAK, replay and credit rules of the D2DA specification
  (section Link protocol), with the response-direction kinds.
- It never sends more stored flits (R, B) than the credit it holds, starting from 128 after reset.
- It returns R bursts with equal source port and AXI ID in request order on a channel, and sends the beats of
  one R burst contiguously. The number of R flits of a burst is AxLEN + 1 of its AR.
- It echoes the AXI ID and source port of each AW in bits 9:0 of the B payload.
- It grants W data to its own AXI master in the order of the AW flits on the channel, and a W strobes flit
  applies to the W flit that follows it on the channel.
- It returns credits as its receive entries are read out, so that it can take 128 stored flits.
- It is reset together with this block. A reset of the remote alone is seen here as a fatal link error.

Registers
---------

The AHB-Lite slave registers the address phase and the write data, and drives its response from registers.
It decodes every transfer alike: ``ahb_hburst``, ``ahb_hprot`` and bit 0 of ``ahb_htrans`` are not read.

.. list-table:: Wait states
   :header-rows: 1

   * - transfer
     - wait states
   * - write, except WIN_CTRL and TBL_CMD
     - 0
   * - WIN_CTRL write
     - 1, then OKAY, or the two-cycle ERROR response for a refused size code
   * - TBL_CMD write with command 0
     - 2
   * - TBL_CMD write with command 1, 2 or 3
     - held until the table access is done (6 on an idle port)
   * - every read
     - 2
   * - transfer of another size than 32 bits
     - none before the two-cycle ERROR response

While ``rst_n`` is low, ``ahb_hreadyout`` is high from the sixth edge after the fall. After ``rst_n``
rises, counting the first rising edge of ``clk`` after the rise as edge 1, a transfer whose address phase
is sampled at edge 5 or later is carried out as usual. One sampled at edges 1 to 4 is held with
``ahb_hreadyout`` low and then carried out as if its address phase had been sampled at edge 5.

A read that follows a write to the same register returns the new value. ``ahb_hrdata`` is unknown until the
first read completes. Only 32-bit transfers are supported; a
transfer of another size gets an ERROR response. Reads of unmapped addresses return 0, and writes to them are
ignored, with an OKAY response. Register fields not listed read as 0. An ERROR response takes two cycles, as
AHB-Lite says.

.. list-table:: Register map
   :header-rows: 1
   :widths: 22 16 8 54

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - RO
     - 0xD2DA0000 + ``NUM_WINDOWS``
   * - 0x0004
     - LINK_STATUS
     - RO
     - bits 2c+1:2c, link state of channel c (0 INIT, 1 UP, 2 ERROR); bit 8 + c, fatal error of channel c
   * - 0x0010 + 4c
     - CRC_ERRORS_c
     - RO
     - bits 15:0, flits received on channel c with a bad CRC, saturating
   * - 0x0020 + 4c
     - REPLAYS_c
     - RO
     - bits 15:0, replays started on channel c, saturating
   * - 0x0030 + 4p
     - DECERRS_p
     - RO
     - bits 15:0, requests of port p answered with DECERR, saturating
   * - 0x1000 + 0x400p + 0x10w
     - WIN_BASE_LO
     - RW
     - bits 31:12, window base address bits 31:12
   * - 0x1004 + 0x400p + 0x10w
     - WIN_BASE_HI
     - RW
     - bits 15:0, window base address bits 47:32
   * - 0x1008 + 0x400p + 0x10w
     - WIN_CTRL
     - RW
     - bits 5:0, size code (log2 of the window size); bit 31, enable
   * - 0x1300 + 0x400p
     - TBL_DATA_LO
     - RW
     - table entry bits 31:0
   * - 0x1304 + 0x400p
     - TBL_DATA_HI
     - RW
     - table entry bits 63:32
   * - 0x1308 + 0x400p
     - TBL_CMD
     - RW
     - write: bits 6:0 index, bits 9:8 command (1 write the entry from TBL_DATA and set its valid bit, 2 read
       the entry into TBL_DATA, 3 clear its valid bit, 0 none). Read: the last index and command, and bit 31
       the valid bit of that entry, 0 after reset.

Windows w from ``NUM_WINDOWS`` up are unmapped. WIN_CTRL and the table valid bits reset to 0, so every window is
disabled and every table entry invalid after reset. WIN_BASE_LO, WIN_BASE_HI and the TBL_DATA registers are not
reset and read an unknown value until written.

A write of WIN_CTRL with a size code below 12 + log2(128/``NUM_WINDOWS``) (16 at the 8 windows the block is built with) or above 47 is
refused: the register keeps its value and the transfer ends with an ERROR response. A window's base bits below
its size are ignored.

A TBL_CMD write of command 1, 2 or 3 holds ``ahb_hreadyout`` low until the command is done, which takes two
lookup slots from the port. A read command leaves the entry in TBL_DATA_LO and TBL_DATA_HI when the transfer ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - AHB write to a window or a table entry while its port has traffic
     - The write takes effect for requests that reach the window compare after the write. Requests already past
       it use the old mapping, window and table entry alike, so every request uses either the mapping before
       the write or the one after it. With E the edge that ends the write's data phase, an AR or AW taken at
       edge E or later uses a new WIN_CTRL, one taken at E + 1 or later a new WIN_BASE_LO or WIN_BASE_HI, and
       one taken at E - 4 or later the entry and valid bit of a TBL_CMD command 1 or 3 (E ends the TBL_CMD
       transfer). Earlier requests may use either mapping. Software must quiesce a port to change several
       registers as one step.
   * - AHB table command against a lookup of the same port
     - The command takes two lookup slots, and the port's stream waits two cycles. Which of the two goes first
       is free.
   * - two requests with one ID to different channels
     - The second waits at the port until the first has completed (last R beat or B handshake), so responses
       return in order.
   * - two reads with one ID to the same channel
     - Both go. The remote returns them in request order, because the AR flit carries the ID and port.
   * - a window miss behind outstanding requests with the same ID
     - The DECERR response waits until those requests complete.
   * - requests of several ports for one channel in one cycle
     - Round-robin among the ports that are eligible. The order between ports is free.
   * - writes of several ports to one channel
     - Their AWs are granted in any order, and each write's W beats follow in the order of the AWs. Write data
       of two writes never interleave on a channel.
   * - responses of several channels for one port in one cycle
     - Rotating priority among the channels whose head is for that port, separately for R and B. After
       reset channel 0 comes first. After a port takes an R burst or a B response from channel c, channel
       c + 1 (modulo 4) comes first. An R burst holds the port from its first beat to RLAST.
   * - a response beat for a port whose R output is busy
     - It waits in its receive bank. The channel's later beats wait behind it, and the other channels go on.
   * - no credit on a channel
     - Requests for that channel wait. Credit-only flits still return the block's own credits to the remote.
   * - reset in the middle of a transfer
     - Reset ends every transaction without a response, clears all state, and stops the ports until the links
       are up again. The remote must be reset at the same time.
   * - the first cycle after reset ends
     - The ports do not accept. A transfer offered then waits, and is taken once all four links are up.
   * - the remote reset alone
     - Fatal link error: LINK_STATUS shows ERROR and the sticky bit, and the ports stop accepting. Which
       transactions outstanding at the error still get a response, on any channel, is free. Requests already
       taken for the failed channel may be dropped from the port's stream. Recovery is a reset of both
       adapters.
