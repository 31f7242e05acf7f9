D2DA design review
==================

The plan was reviewed against the requirements before design work started, and again later by reading the plan
alone. Each row gives the case that broke the plan, the fix now in the specification, and the bench run or flow
run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At 8 windows a 32 KiB window has 2 KiB segments, and a 16-beat read at offset 0x700 takes its beats above
       0x800 through segment 0's entry.
     - high
     - The smallest size code is 12 + log2(128/``NUM_WINDOWS``). WIN_CTRL refuses a smaller code with an ERROR
       response and keeps its value.
     - ``map``: a refused size code read back, and a burst ending on the last byte of a segment of the smallest
       window
   * - 2
     - Four ports start 128-beat writes to channel 0 together, W beats of all four interleave, and the far side,
       which has no WID, fills its entries with beats it cannot use.
     - high
     - Each channel keeps a queue of the ports whose AW it granted and grants W only to the port at its head.
     - ``order``: four ports writing to one channel, the remote model checking W order per channel
   * - 3
     - 64-byte reads and writes at full rate need 1.2 tracker accesses a cycle on a single-port macro.
     - high
     - Writes bypass the tracker: the AW flit carries ID and port and the remote echoes them in B. Reads have
       flop tags besides the macro (second review, case 5).
     - ``workload``: 4.0000 flits a cycle each way in the steady window
   * - 4
     - A burst start waits for the tracker and then finds its next entry in the bank being written: RX falls to
       0.79 flit a cycle.
     - high
     - The tracker is read ahead by a walker, and a buffer after the banks lets the reader use whichever bank is
       free.
     - ``workload``; the unit bench of the receive channel under alternating-parity stalls
   * - 5
     - With 8 lock-table entries a port reading with 16 rotating IDs keeps only 8 reads outstanding.
     - high
     - Lock tables of 32 hashed buckets of target and count, which never fill.
     - ``order``: rotating IDs from one port, depth and throughput measured
   * - 6
     - All ports read 16 beats from channel 0, the remote's credit falls to 0 and an AR blocks at the crossbar.
       Owed credits could leave only behind it, so the link deadlocks.
     - high
     - A credit-only flit goes out in every cycle in which the channel grants nothing and owes credit.
     - ``credit``: both counters at 0 with flits queued both ways; the message-level link model
   * - 7
     - A flit granted in the cycle the stop reaches the grant writes the replay macros in the first replay read
       cycle. If the read wins, the entry holds the flit sent 64 numbers earlier.
     - high
     - The replay read waits for the last granted flit's write. Replay latency is 6 cycles.
     - ``replay``: NAKs at every phase of full traffic with payload checks; the cycle-level TX model
   * - 8
     - B flits spent no credit and R header bits had no storage: with rready and bready low the 129th stored flit
       is lost.
     - high
     - Every stored flit spends a credit and takes an entry. R header bits are kept in flops per entry.
     - ``credit``: rready and bready held low while the remote sends R and B
   * - 9
     - 22,000 scan flops and eight 284-bit CRC units fill the cell estimate, and a reset on every flop adds
       15,000 cells.
     - high
     - Only control flops are reset. The core is sized from the synthesized scan netlist at RTL freeze.
     - first synthesis, counted by unit (run record of the first synthesis)
   * - 10
     - The fakeram inputs need 50 ps of hold at every corner, some 7,000 macro inputs.
     - medium
     - Macros clocked early within the skew budget, or hold buffers counted in the area.
     - clock tree runs (run record of the clock tree): macros hang one level early, and 2,238 of 3,780 macro
       inputs are driven by a hold cell
   * - 11
     - The table macros power up random, and a read of an unwritten segment finds valid set half the time.
     - medium
     - Valid bits in flops cleared by reset. Macro enables held off while ``scan_en`` is 1.
     - ``map``: an unwritten entry after reset gives DECERR; ``windows``: table commands under ``scan_en``
       leave the table unchanged; ``make scan-shift`` checks that no macro is enabled during shift
   * - 12
     - The remote resets alone with flits unacknowledged and NAKs with ack 63, outside the window.
     - medium
     - Init exchange after reset. An init or an out-of-window ack while up is a fatal error with a sticky status
       bit; recovery by a reset of both.
     - ``reset``: the remote reset alone, error status, stopped ports and recovery
   * - 13
     - Each channel's share of a 10 um south band must hold TX and RX registers, the RX CRC check and buffers,
       66 to 81% full.
     - medium
     - The south band grows to 16 um, and the middle band shrinks.
     - floorplan: the replay row starts 17 um above the core edge, which leaves a 16 um band of rows; the
       density map of that band has not been read yet

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Port 0 reads ID 5 from a slow address and then from a fast one on the same channel. The AR flit carried
       only the tag, so the remote could return the second first, and the master took B's data as A's.
     - high
     - AR flits carry the AXI ID and source port, as AW flits do. The remote returns reads with equal port and ID
       in request order.
     - ``order``: the remote model reorders reads of different IDs on purpose and checks same-ID order
   * - 2
     - A master issues AW1 (ID 3, channel 0) and AW2 (ID 3, channel 1) before any W data. AW2 waits for AW1 to
       complete, and W1 waits behind AW2: the port hangs.
     - high
     - A port takes its next AW only after the previous write's WLAST. ARs still enter between W beats.
     - ``order``: two AWs with one ID ahead of their data
   * - 3
     - Both adapters leave reset together with 10 cycles of link delay. Inits still in flight arrive after
       link-up and were a fatal error.
     - high
     - Init is unsequenced and carries a peer-seen bit. A side goes up on an init with that bit set or on any
       non-init flit, and treats an init as a peer reset only after a non-init flit has arrived.
     - ``reset``: start-up with 10 cycles of link delay and with the remote leaving reset 100 cycles later;
       ``start``: idle flits before any init and one channel held back; the message-level link model
   * - 4
     - A corrupted idle flit causes a NAK, the replay reaches the receiver after it has accepted the same flits,
       and an out-of-sequence NAK starts a train of replays.
     - medium
     - A NAK is sent only for a bad CRC. A good flit out of sequence is dropped silently, and the 256-cycle
       timeout recovers a lost flit.
     - ``replay``: one corrupted idle flit gives one NAK and one replay
   * - 5
     - With the planned workload an AR grant needs the tracker in a cycle in which it serves a burst's lookup, so
       four of five alignments lose the slot.
     - high
     - 32 tags a channel live in flops. An AR granted while the macro serves a lookup takes a flop tag.
     - ``workload``: 4.0000 flits a cycle each way
   * - 6
     - AxLOCK had no place in the AR and AW flits, so an exclusive write became an ordinary one and could
       overwrite another master's value.
     - medium
     - AxLOCK is bit 61 of the AR and AW payload, with ID and port in both. The remote's EXOKAY or OKAY comes back
       unchanged.
     - ``map``: an exclusive pair that succeeds and one that another master breaks
