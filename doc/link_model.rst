Link protocol models
====================

The link protocol is checked with two Murphi models. The message model follows one channel pair between two
adapters, flit by flit, with faults on the link and a reset of one side. The pipeline model follows the TX grant,
sequence number and replay path of one channel cycle by cycle, with its single-port replay macros. Both are cut
down to the smallest size at which requests collide, and both run in a few minutes at most.

``make model`` generates each verifier with rumur, compiles it with ``-O2 -mcx16``, runs it on 8 threads in
``build/model/`` and prints its covers and result. It fails when rumur is missing, when a check fails or the
verifier reports any other error, and when a model runs past 300 s. It is run by hand and not in CI.

.. list-table:: Models and runs
   :header-rows: 1

   * - model
     - checks
     - size
     - states
     - time
   * - ``model/link_message.m``
     - order and exactly-once delivery, credit ownership, replay entries, window, start-up without a fatal
       error, peer reset ends in the fatal error, the link can always drain
     - 3-bit sequence, window 3, 2 receive entries at B and 1 at A, 2 flits in flight each way, one fault,
       one reset of B
     - 1,618,863
     - about 85 s
   * - ``model/tx_pipeline.m``
     - stale replay data, replay order from ``ack`` + 1, no new flit during a replay, macro port and output
       register conflicts, NAK-to-replay latency, window
     - 2-bit sequence, window 3, one channel
     - 195,644
     - about 4 s

Each model also ran once at another size, outside ``make model``. The message model with one receive entry on
each side and two faults per run found no error (1,176,105 states, 57 s), without the window cover, which that
size cannot reach. The pipeline model with a 3-bit sequence and a window of 7 found no error (3,632,820 states,
112 s).

Message model
-------------

Adapter A sends requests to adapter B and B sends responses back, over one link queue each way. Each side has its
link state (reset, init, up, fatal), its sender (credit counter, next sequence number, last ack, replay entries,
replay pointer, credits owed) and its receiver (expected number, NAK armed and pending, occupied receive entries).
Both sides start in reset and leave it independently, so one side may send inits for a long time into a peer
that is still in reset. A stored flit stands for any of AR, AW, W and W strobes one way and R and B the other.

A fault hits the flit at the head of a queue. A corrupted flit stays in the queue and arrives as a bad CRC. A
dropped flit is gone. B may be reset alone once, at any time after it has left reset. A never resets.

The 256-cycle timers are far longer than a round trip, so the model fires them only when the stream cannot move
without them. The replay timeout fires when no sequenced flit of the stream is in flight and the receiver has
taken nothing beyond the last ack. The NAK timer fires when no sequenced flit is in flight towards the receiver
and the sender, not replaying, has sent flits that the receiver has not taken.

The model keeps every stream renumbered with its last ack at 7, because only distances between sequence numbers
matter. A flit in flight carries its sequence number with a lap bit, and the receiver reads the rest of it from
the sender's replay entry, which cannot change while the flit is unacknowledged.

Checks:

- Every sequenced flit taken carries the serial (sequence number with a lap bit) that the receiver expects, so
  flits are taken in order, exactly once, and never a flit of the lap before. The first flit a receiver takes
  must be the sender's first, and all must come from the same life of the sender.
- An ack frees only flits that the peer has taken.
- Credit ownership, each way, while no reset has happened: sender's credit + stored flits sent and not yet taken
  + receiver's occupied entries + credits the receiver owes + credit fields in its flits not yet taken = the
  receiver's entries. No term can go negative or over its range.
- Replay entries in the window hold the flit with their own sequence number, and entries outside it are free.
  At most 3 flits, the window, are unacknowledged.
- No side reaches the fatal error unless B was reset alone. This covers start-up with inits in flight both ways
  and with one side leaving reset late.
- After a reset of B that drops sequenced traffic, B never comes up again, and A can always reach the fatal
  error.
- From every state both sides can reach the state with the link up and nothing outstanding (no unacknowledged
  flit, full credit, no occupied entry), or a fatal error. This is the deadlock check.
- A message that a state does not expect is an error: a non-init flit before the peer's init in a run without a
  reset, a stored flit with no free entry, a credit return above the peer's entries, a flit taken after its entry
  was freed or written again.

The covers show that the collisions happen: an ack passes the replay pointer, a NAK arrives during a replay, the
replay timer fires with a NAK in flight, the window fills, both sides are out of credit with full receive entries,
inits are in flight both ways, and B is reset after traffic.

With the rule that a credit-only flit goes out whenever the channel grants nothing taken out (credit-only flits
only while credit remains, as in case 6 of the design review), the model reports that the link cannot drain.

Pipeline model
--------------

One rule firing is one clock edge. The fabric may offer a flit, and the RX input register may take an ack, a NAK
or a timeout of the replay timer. An ack or NAK never covers a flit that has not left the TX output register.

.. list-table:: Replay path in the model
   :header-rows: 1

   * - cycle
     - replay path
     - grant
   * - 0
     - NAK, ack or timeout in the RX input register
     - grants
   * - 1
     - CRC check and decode, ack taken, replay request formed
     - grants
   * - 2
     - request registered across the band
     - grants for the last time
   * - 3
     - replay pointer and SRAM address loaded
     - stopped, last granted flit written
   * - 4
     - replay read
     - stopped
   * - 5
     - ack refresh and CRC
     - stopped
   * - 6
     - TX output register
     - stopped

A new flit is granted in cycle 5 of the request pipeline, written into the replay macros in cycle 6 and placed in
the TX output register in cycle 7. The payload and header macros are single-port tables of sequence tags. They
start filled with tags of the lap before, so a lost write shows as stale data.

Checks at the south edge:

- A replayed flit carries the payload and header tags written for its serial.
- Replays go in order. The first flit after a NAK is its ``ack`` + 1, each later one follows the one before, and
  none is newer than the newest flit sent.
- A new flit leaves only after the replay has sent every unacknowledged flit, and new flits never skip a number.
- The replay macros are never read and written in one cycle, and the TX output register never gets two flits.
- The first replayed flit leaves exactly 6 cycles after its NAK entered the RX input register, and never more
  than 10.

The model confirms a replay latency of 6 cycles for every NAK, including a NAK that restarts a replay. The covers
show a flit written in the replay load cycle, a NAK during a replay, a timeout during a replay, and a NAK that
arrives as the grant resumes.

The fault of case 7 of the design review was planted by hand: the replay controller took the request one cycle
earlier, so the first replay read fell in the cycle of the last write, and the read won the port. The model
stopped at once with ``invariant "replay latency is six cycles" failed`` (the latency drops to 5). With that
invariant taken out, it stopped after 15,966 states with ``Assertion failed: ... replayed flit carries stale
data``. In the trace a NAK arrives, a flit is granted in cycle 2, the first replay read in cycle 3 takes the port
from that flit's write, and the replay of that flit carries the tag of the flit four numbers earlier. The faulty
version is not kept.

Decisions
---------

The plan left the following open. The first changes the specification and the second adds to it.

- A side sends no sequenced flit (stored or credit-only) until a good non-init flit has arrived since its
  link-up, and idle flits only until then. The specification now lets the side that goes up first send its first
  sequenced flit at once. The case ``peer_reset_at_link_up`` below shows why that fails.
- The grant is stopped while a replay request crosses the band, waits at the replay controller, or reads remain
  to be issued, each seen at the grant through one register. The grant resumes one or two cycles after the last
  replay read, so the first new flit can follow the last replayed flit directly. A resume pulse sent with the last
  read fails in the case ``replay_two_naks``.
- The flit that brings a side up is handled as an arrival on an up link, and counts as the first good non-init
  flit since link-up.
- A bad CRC before link-up is dropped without a NAK.
- After a fatal error a side sends nothing and drops everything it receives.
- A replay goes on through entries that an ack frees meanwhile. The macros still hold them, and the receiver drops
  them as duplicates.
- A replay request that reaches the controller during a replay reloads the pointer. Reads already issued still go
  out. A NAK whose ``ack`` is the newest flit ends a replay.
- A timeout replay takes the same path as a NAK, from the RX input register stage, and starts at the oldest
  unacknowledged flit.
- The grant's window check uses the last ack as it was at the start of the cycle.
- A side sends an init in its first cycle out of reset, so its first init always has peer seen clear.

These are modelling choices and do not bind the RTL: an idle flit is sent only when its link queue is empty, in
place of one in every cycle, and a credit field carries all credits owed (at most 2 at this size).

What the models leave out
-------------------------

- The message model has one channel pair, one fault per run (two at the other size), and a reset of B only. Two
  faults together, such as a lost NAK, are checked only at one receive entry a side. A never resets, and both
  sides are never reset together.
- Timers are not counted. The model cannot show how long recovery takes, only that it happens.
- Flit contents are tags. CRC, payload and the AXI fields are not modelled, nor are W order, R bursts and same-ID
  order across channels.
- The receive side has no banks or output buffer, and credits reach the counter in the cycle they are taken, not
  one cycle late.
- The pipeline model has the TX side of one channel. The RX side is reduced to its inputs, at most one event a
  cycle, and the timeout may fire whenever flits are unacknowledged. The credit check is folded into the fabric's
  offer, and the refreshed ``ack`` and ``nak`` fields are not checked.

Testbench cases
---------------

Each counterexample and each planted fault is a case for the bench. The run named is the ``+test`` that should
carry it.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - case
     - events
     - expected outcome
   * - ``peer_reset_at_link_up`` (``reset``)
     - Both sides leave reset and exchange inits. B takes an init with peer seen set and goes up while A is still
       in init, with one more such init from A in flight. B sends a stored flit at once, then B alone is reset
       and sends a new init. B takes A's old init and comes up again. A takes B's old stored flit and goes up. If
       B's new init is then lost, the link runs on with both sides out of step and no error.
     - A D2DA that goes up first sends no sequenced flit before a good non-init flit from the remote, which the
       remote model checks. When the remote is reset alone after it has sent a sequenced flit, with a CRC error
       on its first new init, the D2DA ends in the fatal error.
   * - ``replay_two_naks`` (``replay``)
     - A NAK arrives in cycle 0 and a second one in cycle 1. Each replay covers one flit, and the fabric offers a
       flit in every cycle.
     - The grant stays stopped until the second replay has issued its read. Both replayed flits go out in order,
       the first new flit follows them, and no two flits meet at the TX output register.
   * - ``replay_at_last_grant`` (``replay``)
     - A NAK arrives while flits are granted in every cycle, so the flit granted in cycle 2 is written in the
       cycle the replay pointer is loaded, and the replay reaches that flit.
     - The replayed flit carries its own payload and header, never those of the flit 64 numbers earlier. The
       first replayed flit leaves 6 cycles after the NAK.
   * - ``nak_ends_replay`` (``replay``)
     - During a replay a NAK arrives whose ``ack`` is the newest flit sent.
     - The replay stops after the reads already issued, and the next new flit has the next sequence number. No
       flit is sent out of order.
   * - ``credit_only_both_full`` (``credit``)
     - Both sides are out of credit with their receive entries full, stored flits wait on both sides, and one
       entry is read on each side.
     - Each side sends a credit-only flit carrying the credit, and both blocked grants go ahead.
