-- SIZES
const
  SEQ_COUNT: 8;                      -- 3-bit sequence number
  WINDOW: 3;                         -- unacknowledged flits at most
  REQUEST_ENTRIES: 2;                -- receive entries of B
  RESPONSE_ENTRIES: 1;               -- receive entries of A
  CREDITS: 2;                        -- larger of the two
  LINK_DEPTH: 2;                     -- flits in flight each way
  FAULTS: 1;                         -- corrupt or dropped flits in a run
  SERIAL_COUNT: 16;
  SIDE_A: 0;
  SIDE_B: 1;

-- TYPES
type
  side_t: 0 .. 1;
  seq_t: 0 .. SEQ_COUNT - 1;
  serial_t: 0 .. SERIAL_COUNT - 1;   -- sequence number with a lap bit
  credit_t: 0 .. CREDITS;
  field_t: 0 .. 3;
  epoch_t: 0 .. 1;
  state_t: enum { RESET, INIT, UP, FATAL };
  flit_kind_t: enum { INIT_FLIT, IDLE, SEQUENCED };
  kind_t: enum { CREDIT_ONLY, STORED };

  entry_t: record
    kind: kind_t;
    credit: field_t;
    serial: serial_t;
    first: boolean;
  end;

  -- A sequenced flit in flight is read from its replay entry when it is
  -- taken, which stays unchanged until the ack frees it. The flit keeps its
  -- own copy only once the sender has lost its entries to a reset.
  flit_t: record
    corrupt: boolean;
    kind: flit_kind_t;
    seen: boolean;                   -- init only
    seq: seq_t;
    serial: serial_t;
    ack: seq_t;
    nak: boolean;
    epoch: epoch_t;
    orphan: entry_t;
  end;

  link_t: record
    count: 0 .. LINK_DEPTH;
    flit: array [0 .. LINK_DEPTH - 1] of flit_t;
  end;

  adapter_t: record
    state: state_t;
    seen: boolean;                   -- peer init received
    heard: boolean;                  -- good non-init flit since link-up

    credit: credit_t;
    next_seq: seq_t;
    last_ack: seq_t;
    replaying: boolean;
    replay_seq: seq_t;
    replay: array [seq_t] of entry_t;
    owed: credit_t;

    expected: seq_t;
    nak_armed: boolean;
    nak_pending: boolean;
    occupied: credit_t;

    epoch: epoch_t;
    sent: boolean;
    taken: boolean;
    tx_serial: serial_t;
    rx_serial: serial_t;
    rx_from: epoch_t;                -- peer epoch whose flits we take
    tx_to: epoch_t;                  -- peer epoch that takes our flits
  end;

var
  adapter: array [side_t] of adapter_t;
  link: array [side_t] of link_t;    -- link[s] carries the flits sent by side s
  faults_left: 0 .. FAULTS;
  resets_left: 0 .. 1;
  lost_state: boolean;               -- the peer reset dropped sequenced traffic

-- HELPERS
function peer(side: side_t): side_t;
begin
  return 1 - side;
end;

function entries(side: side_t): credit_t;
begin
  return side = SIDE_B ? REQUEST_ENTRIES : RESPONSE_ENTRIES;
end;

function next(seq: seq_t): seq_t;
begin
  return (seq + 1) % SEQ_COUNT;
end;

function plus(seq: seq_t; shift: seq_t): seq_t;
begin
  return (seq + shift) % SEQ_COUNT;
end;

function serial_plus(serial: serial_t; shift: serial_t): serial_t;
begin
  return (serial + shift) % SERIAL_COUNT;
end;

function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_COUNT - first) % SEQ_COUNT;
end;

function unacked(side: side_t): seq_t;
begin
  return distance(next(adapter[side].last_ack), adapter[side].next_seq);
end;

function in_window(side: side_t; seq: seq_t): boolean;
begin
  return distance(next(adapter[side].last_ack), seq) < unacked(side);
end;

function live(side: side_t): boolean;
begin
  return adapter[side].state = INIT | adapter[side].state = UP;
end;

-- A side sends no sequenced flit before a good non-init flit has come since
-- its link-up. Otherwise a peer reset just after link-up can drop a flit that
-- the other side then takes, with no fatal error when the new init is lost.
function may_send_sequenced(side: side_t): boolean;
begin
  return adapter[side].state = UP & adapter[side].heard & !adapter[side].replaying
         & unacked(side) < WINDOW & link[side].count < LINK_DEPTH;
end;

function carries_sequenced(side: side_t): boolean;
begin
  return exists i: 0 .. LINK_DEPTH - 1 do
    i < link[side].count & !link[side].flit[i].corrupt
    & link[side].flit[i].kind = SEQUENCED
  end;
end;

function faulty(side: side_t): boolean;
begin
  return faults_left > 0 & link[side].count > 0 & !link[side].flit[0].corrupt;
end;

function quiet(side: side_t): boolean;
begin
  return adapter[side].state = UP & !adapter[side].replaying & unacked(side) = 0
         & adapter[side].credit = entries(peer(side)) & adapter[side].occupied = 0
         & adapter[side].owed = 0 & link[side].count = 0;
end;

function stored_in_flight(side: side_t): 0 .. SEQ_COUNT;
var
  seq: seq_t;
  count: 0 .. SEQ_COUNT;
begin
  count := 0;
  seq := adapter[peer(side)].expected;
  while seq != adapter[side].next_seq do
    if adapter[side].replay[seq].kind = STORED then
      count := count + 1;
    end;
    seq := next(seq);
  end;
  return count;
end;

function credit_in_flight(side: side_t): 0 .. 3 * SEQ_COUNT;
var
  seq: seq_t;
  count: 0 .. 3 * SEQ_COUNT;
begin
  count := 0;
  seq := adapter[peer(side)].expected;
  while seq != adapter[side].next_seq do
    count := count + adapter[side].replay[seq].credit;
    seq := next(seq);
  end;
  return count;
end;

-- NUMBERING
-- Only distances between sequence numbers matter, so the model keeps every
-- stream renumbered with its last ack at SEQ_COUNT - 1 and its oldest
-- unacknowledged serial at 0. A renumbering moves every number of one stream:
-- the sender's counters and entries, the receiver's counters, the flits of
-- the stream and the acks that the receiver sends back.
procedure shift_stream(side: side_t; shift: seq_t; serial_shift: serial_t);
var
  receiver: side_t;
  saved: array [seq_t] of entry_t;
begin
  receiver := peer(side);

  if live(side) then
    adapter[side].next_seq := plus(adapter[side].next_seq, shift);
    adapter[side].last_ack := plus(adapter[side].last_ack, shift);
    if adapter[side].replaying then
      adapter[side].replay_seq := plus(adapter[side].replay_seq, shift);
    end;
    adapter[side].tx_serial := serial_plus(adapter[side].tx_serial, serial_shift);
    saved := adapter[side].replay;
    for seq: seq_t do
      adapter[side].replay[plus(seq, shift)] := saved[seq];
      if !isundefined(saved[seq].serial) then
        adapter[side].replay[plus(seq, shift)].serial := serial_plus(saved[seq].serial, serial_shift);
      end;
    end;
  end;

  if live(receiver) then
    adapter[receiver].expected := plus(adapter[receiver].expected, shift);
    if !isundefined(adapter[receiver].rx_serial) then
      adapter[receiver].rx_serial := serial_plus(adapter[receiver].rx_serial, serial_shift);
    end;
  end;

  for i: 0 .. LINK_DEPTH - 1 do
    if i < link[side].count then
      if !link[side].flit[i].corrupt & link[side].flit[i].kind = SEQUENCED then
        link[side].flit[i].seq := plus(link[side].flit[i].seq, shift);
        link[side].flit[i].serial := serial_plus(link[side].flit[i].serial, serial_shift);
        if !isundefined(link[side].flit[i].orphan.serial) then
          link[side].flit[i].orphan.serial := serial_plus(link[side].flit[i].orphan.serial, serial_shift);
        end;
      end;
    end;
    if i < link[receiver].count then
      if !link[receiver].flit[i].corrupt & link[receiver].flit[i].kind != INIT_FLIT then
        link[receiver].flit[i].ack := plus(link[receiver].flit[i].ack, shift);
      end;
    end;
  end;
end;

procedure normalize();
var
  serial_shift: serial_t;
begin
  for side: side_t do
    if live(side) then
      serial_shift := (adapter[side].tx_serial + SERIAL_COUNT - unacked(side)) % SERIAL_COUNT;
      if serial_shift != 0 then
        shift_stream(side, (SEQ_COUNT - next(adapter[side].last_ack)) % SEQ_COUNT, SERIAL_COUNT - serial_shift);
      end;
    end;
  end;
end;

-- LINK QUEUES
procedure push(side: side_t; flit: flit_t);
begin
  link[side].flit[link[side].count] := flit;
  link[side].count := link[side].count + 1;
end;

procedure pop(side: side_t);
begin
  for i: 0 .. LINK_DEPTH - 1 do
    if i + 1 < LINK_DEPTH then
      link[side].flit[i] := link[side].flit[i + 1];
    end;
  end;
  undefine link[side].flit[LINK_DEPTH - 1];
  link[side].count := link[side].count - 1;
end;

procedure stamp(side: side_t; var flit: flit_t);
begin
  flit.corrupt := false;
  flit.ack := (adapter[side].expected + SEQ_COUNT - 1) % SEQ_COUNT;
  flit.nak := adapter[side].nak_pending;
  flit.epoch := adapter[side].epoch;
  adapter[side].nak_pending := false;
end;

procedure send_init(side: side_t);
var
  flit: flit_t;
begin
  undefine flit;
  flit.corrupt := false;
  flit.kind := INIT_FLIT;
  flit.seen := adapter[side].seen;
  flit.epoch := adapter[side].epoch;
  push(side, flit);
end;

-- LINK STATE
procedure hold_reset(side: side_t; epoch: epoch_t);
begin
  undefine adapter[side];
  adapter[side].state := RESET;
  adapter[side].epoch := epoch;
end;

procedure leave_reset(side: side_t);
begin
  adapter[side].state := INIT;
  adapter[side].seen := false;
  adapter[side].heard := false;
  adapter[side].credit := entries(peer(side));
  adapter[side].next_seq := 0;
  adapter[side].last_ack := SEQ_COUNT - 1;
  adapter[side].replaying := false;
  adapter[side].owed := 0;
  adapter[side].expected := 0;
  adapter[side].nak_armed := true;
  adapter[side].nak_pending := false;
  adapter[side].occupied := 0;
  adapter[side].sent := false;
  adapter[side].taken := false;
  adapter[side].tx_serial := 0;
  send_init(side);
end;

procedure orphan_flits(side: side_t);
begin
  for i: 0 .. LINK_DEPTH - 1 do
    if i < link[side].count then
      if !link[side].flit[i].corrupt & link[side].flit[i].kind = SEQUENCED then
        link[side].flit[i].orphan := adapter[side].replay[link[side].flit[i].seq];
      end;
    end;
  end;
end;

procedure fatal(side: side_t);
begin
  orphan_flits(side);
  hold_reset(side, adapter[side].epoch);
  adapter[side].state := FATAL;
end;

-- TRANSMIT
procedure send_entry(side: side_t; seq: seq_t);
var
  flit: flit_t;
begin
  undefine flit;
  flit.kind := SEQUENCED;
  flit.seq := seq;
  flit.serial := (adapter[side].tx_serial + SERIAL_COUNT - distance(seq, adapter[side].next_seq)) % SERIAL_COUNT;
  stamp(side, flit);
  push(side, flit);
end;

procedure send_new(side: side_t; kind: kind_t);
var
  seq: seq_t;
begin
  seq := adapter[side].next_seq;
  adapter[side].replay[seq].kind := kind;
  adapter[side].replay[seq].credit := adapter[side].owed;
  adapter[side].replay[seq].serial := adapter[side].tx_serial;
  adapter[side].replay[seq].first := !adapter[side].sent;
  adapter[side].owed := 0;
  adapter[side].sent := true;
  if kind = STORED then
    adapter[side].credit := adapter[side].credit - 1;
  end;

  adapter[side].next_seq := next(seq);
  adapter[side].tx_serial := serial_plus(adapter[side].tx_serial, 1);
  send_entry(side, seq);
end;

-- RECEIVE
procedure take_ack(side: side_t; flit: flit_t);
var
  seq: seq_t;
  receiver: side_t;
  age: serial_t;
begin
  if distance(adapter[side].last_ack, flit.ack) > unacked(side) then
    fatal(side);
    return;
  end;

  -- every freed entry must have been taken by the current receiver
  receiver := peer(side);
  seq := adapter[side].last_ack;
  while seq != flit.ack do
    seq := next(seq);
    if live(receiver) & flit.epoch = adapter[receiver].epoch then
      assert !isundefined(adapter[receiver].rx_from) "ack frees a flit that the peer never took";
      assert adapter[receiver].rx_from = adapter[side].epoch "ack frees a flit that the reset peer never took";
      age := (adapter[receiver].rx_serial + SERIAL_COUNT - adapter[side].replay[seq].serial) % SERIAL_COUNT;
      assert age >= 1 & age <= SEQ_COUNT "ack frees a flit that the peer has not taken";
    end;
    if adapter[side].replaying & seq = adapter[side].replay_seq then
      cover "ack passes the replay pointer" true;
    end;
    undefine adapter[side].replay[seq];
  end;
  adapter[side].last_ack := flit.ack;

  -- A replay goes on through entries that an ack has freed meanwhile. The
  -- macros still hold them, and the receiver drops them as duplicates.
  if flit.nak then
    cover "nak during a replay" adapter[side].replaying;
    adapter[side].replaying := true;
    adapter[side].replay_seq := next(flit.ack);
  end;
  if adapter[side].replaying & adapter[side].replay_seq = adapter[side].next_seq then
    adapter[side].replaying := false;
    undefine adapter[side].replay_seq;
  end;
end;

procedure accept(side: side_t; flit: flit_t; entry: entry_t);
var
  sender: side_t;
begin
  sender := peer(side);
  assert !isundefined(entry.kind) "flit taken after the ack freed its entry";
  assert entry.serial = flit.serial "flit taken after its entry was written again";

  -- stream checks
  if isundefined(adapter[side].rx_from) then
    assert entry.first "first flit taken is not the start of a stream";
    adapter[side].rx_from := flit.epoch;
    adapter[side].rx_serial := flit.serial;
  end;
  assert flit.epoch = adapter[side].rx_from "flit of a reset peer taken";
  assert flit.serial = adapter[side].rx_serial "flit taken out of order or twice";
  if live(sender) & flit.epoch = adapter[sender].epoch then
    if isundefined(adapter[sender].tx_to) then
      adapter[sender].tx_to := adapter[side].epoch;
    end;
    assert adapter[sender].tx_to = adapter[side].epoch "reset peer takes the middle of a stream";
  end;

  assert adapter[side].credit + entry.credit <= entries(sender) "credit returned twice";
  adapter[side].credit := adapter[side].credit + entry.credit;
  if entry.kind = STORED then
    assert adapter[side].occupied < entries(side) "stored flit without a free receive entry";
    adapter[side].occupied := adapter[side].occupied + 1;
  end;

  adapter[side].expected := next(adapter[side].expected);
  adapter[side].rx_serial := serial_plus(adapter[side].rx_serial, 1);
  adapter[side].nak_armed := true;
  adapter[side].taken := true;
end;

procedure receive(side: side_t);
var
  flit: flit_t;
begin
  flit := link[peer(side)].flit[0];
  pop(peer(side));

  if !live(side) then
    return;
  end;

  -- bad CRC
  if flit.corrupt then
    if adapter[side].state = UP & adapter[side].nak_armed then
      adapter[side].nak_pending := true;
      adapter[side].nak_armed := false;
    end;
    return;
  end;

  -- init exchange
  if flit.kind = INIT_FLIT then
    if adapter[side].state = INIT then
      adapter[side].seen := true;
      if flit.seen then
        adapter[side].state := UP;
      end;
    elsif !flit.seen | adapter[side].heard then
      fatal(side);
    end;
    return;
  end;

  -- idle and sequenced flits
  if adapter[side].state = INIT then
    if !adapter[side].seen then
      assert resets_left = 0 "non-init flit before the peer's init";
      return;
    end;
    adapter[side].state := UP;
  end;
  adapter[side].heard := true;

  take_ack(side, flit);
  if adapter[side].state != UP then
    return;
  end;

  if flit.kind = SEQUENCED & flit.seq = adapter[side].expected then
    if isundefined(flit.orphan.kind) then
      accept(side, flit, adapter[peer(side)].replay[flit.seq]);
    else
      accept(side, flit, flit.orphan);
    end;
  end;
end;

-- START
startstate
begin
  for side: side_t do
    hold_reset(side, 0);
  end;
  undefine link;
  for side: side_t do
    link[side].count := 0;
  end;
  faults_left := FAULTS;
  resets_left := 1;
  lost_state := false;
end;

-- RULES
ruleset side: side_t do

  rule "leave reset"
    adapter[side].state = RESET & link[side].count < LINK_DEPTH
  ==>
  begin
    leave_reset(side);
  end;

  rule "send init"
    adapter[side].state = INIT & link[side].count < LINK_DEPTH
  ==>
  begin
    send_init(side);
  end;

  rule "send idle"
    adapter[side].state = UP & link[side].count = 0
  ==>
  var
    flit: flit_t;
  begin
    undefine flit;
    flit.kind := IDLE;
    stamp(side, flit);
    push(side, flit);
  end;

  rule "send stored flit"
    may_send_sequenced(side) & adapter[side].credit > 0
  ==>
  begin
    send_new(side, STORED);
    normalize();
  end;

  rule "send credit-only flit"
    may_send_sequenced(side) & adapter[side].owed > 0
  ==>
  begin
    send_new(side, CREDIT_ONLY);
    normalize();
  end;

  rule "send replayed flit"
    adapter[side].state = UP & adapter[side].replaying & link[side].count < LINK_DEPTH
  ==>
  begin
    send_entry(side, adapter[side].replay_seq);
    adapter[side].replay_seq := next(adapter[side].replay_seq);
    if adapter[side].replay_seq = adapter[side].next_seq then
      adapter[side].replaying := false;
      undefine adapter[side].replay_seq;
    end;
  end;

  rule "receive"
    link[peer(side)].count > 0
  ==>
  begin
    receive(side);
    normalize();
  end;

  rule "read receive entry"
    adapter[side].state = UP & adapter[side].occupied > 0
  ==>
  begin
    adapter[side].occupied := adapter[side].occupied - 1;
    adapter[side].owed := adapter[side].owed + 1;
  end;

  -- The 256-cycle timers are far longer than a round trip, so they fire
  -- only when the stream cannot move without them.
  rule "replay timeout"
    adapter[side].state = UP & !adapter[side].replaying & unacked(side) > 0
    & !carries_sequenced(side)
    & (!live(peer(side)) | adapter[peer(side)].expected = next(adapter[side].last_ack))
  ==>
  begin
    cover "replay timeout with a nak in flight"
      exists i: 0 .. LINK_DEPTH - 1 do
        i < link[peer(side)].count & !link[peer(side)].flit[i].corrupt
        & link[peer(side)].flit[i].kind != INIT_FLIT & link[peer(side)].flit[i].nak
      end;
    adapter[side].replaying := true;
    adapter[side].replay_seq := next(adapter[side].last_ack);
  end;

  rule "nak timeout"
    adapter[side].state = UP & !adapter[side].nak_armed & !adapter[side].nak_pending
    & !carries_sequenced(peer(side))
    & (!live(peer(side))
       | (!adapter[peer(side)].replaying & adapter[peer(side)].next_seq != adapter[side].expected))
  ==>
  begin
    adapter[side].nak_pending := true;
  end;

  -- FAULTS
  rule "corrupt flit"
    faulty(side)
  ==>
  begin
    faults_left := faults_left - 1;
    undefine link[side].flit[0];
    link[side].flit[0].corrupt := true;
  end;

  rule "drop flit"
    faulty(side)
  ==>
  begin
    faults_left := faults_left - 1;
    pop(side);
  end;

end;

-- PEER RESET
rule "reset peer alone"
  resets_left > 0 & live(SIDE_B)
==>
begin
  lost_state := adapter[SIDE_B].sent | adapter[SIDE_B].taken;
  orphan_flits(SIDE_B);
  hold_reset(SIDE_B, 1);
  resets_left := 0;
end;

-- PROPERTIES
cover "window full"
  exists side: side_t do live(side) & unacked(side) = WINDOW end;

cover "both sides out of credit with full receive entries"
  forall side: side_t do
    adapter[side].state = UP & adapter[side].credit = 0 & adapter[side].occupied = entries(side)
  end;

cover "inits in flight both ways"
  forall side: side_t do
    link[side].count = LINK_DEPTH
    & forall i: 0 .. LINK_DEPTH - 1 do
        !link[side].flit[i].corrupt & link[side].flit[i].kind = INIT_FLIT
      end
  end;

cover "peer reset after traffic"
  lost_state;

invariant "fatal error only after a peer reset"
  resets_left = 1 -> (adapter[SIDE_A].state != FATAL & adapter[SIDE_B].state != FATAL);

invariant "replay entries hold their own flits"
  forall side: side_t do
    live(side) -> forall seq: seq_t do
      in_window(side, seq)
        ? (!isundefined(adapter[side].replay[seq].serial)
           & adapter[side].replay[seq].serial % SEQ_COUNT = seq)
        : isundefined(adapter[side].replay[seq].kind)
    end
  end;

invariant "window limit"
  forall side: side_t do
    live(side) -> unacked(side) <= WINDOW
  end;

invariant "credit ownership"
  resets_left = 1 -> forall side: side_t do
    (live(side) & live(peer(side))) ->
      adapter[side].credit + stored_in_flight(side)
      + adapter[peer(side)].occupied + adapter[peer(side)].owed
      + credit_in_flight(peer(side)) = entries(peer(side))
  end;

invariant "a peer that lost its state stays down"
  lost_state -> adapter[SIDE_B].state != UP;

liveness "link drains"
  adapter[SIDE_A].state = FATAL | adapter[SIDE_B].state = FATAL
  | (quiet(SIDE_A) & quiet(SIDE_B));

liveness "peer reset ends in the fatal error"
  !lost_state | adapter[SIDE_A].state = FATAL;
