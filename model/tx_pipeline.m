-- SIZES
const
  SEQ_COUNT: 4;                      -- 2-bit sequence number, four replay entries
  WINDOW: 3;                         -- unacknowledged flits at most
  SERIAL_COUNT: 8;                   -- sequence number with a lap bit
  LATENCY_LIMIT: 10;                 -- NAK in to first replayed flit out
  AGE_MAX: 15;

-- TYPES
type
  seq_t: 0 .. SEQ_COUNT - 1;
  serial_t: 0 .. SERIAL_COUNT - 1;
  age_t: 0 .. AGE_MAX;
  event_t: enum { NO_EVENT, ACK, NAK, TIMEOUT };

  rx_t: record                       -- RX input register and decode
    event: event_t;
    ack: serial_t;
    age: age_t;
  end;

  request_t: record                  -- replay request across the band
    valid: boolean;
    nak: boolean;
    first: serial_t;                 -- replay starts here
    nak_ack: serial_t;               -- ack carried by the NAK
    age: age_t;
  end;

  flit_t: record
    valid: boolean;
    replay: boolean;
    restart: boolean;                -- first flit of a replay
    timed: boolean;                  -- restart of a NAK, with its age
    nak_ack: serial_t;
    serial: serial_t;                -- flit the stage should carry
    payload: serial_t;               -- tag read from the payload macro
    header: serial_t;                -- tag read from the header macro
    age: age_t;
  end;

var
  -- GRANT
  next_serial: serial_t;
  last_ack: serial_t;
  stop: boolean;                     -- stop register at the grant
  write_stage: flit_t;               -- header, CRC and replay write

  -- REPLAY PATH
  rx: rx_t;
  decode: rx_t;
  crossing: request_t;
  load: request_t;
  busy: boolean;                     -- replay busy, on its way to the grant
  replaying: boolean;
  pointer: serial_t;
  read_stage: flit_t;
  crc_stage: flit_t;
  output: flit_t;                    -- TX output register

  -- REPLAY MACROS
  payload: array [seq_t] of serial_t;
  header: array [seq_t] of serial_t;

  -- CHECKER
  peer_ack: serial_t;                -- newest ack the peer has sent
  newest_out: serial_t;
  last_out: serial_t;

-- HELPERS
function seq(serial: serial_t): seq_t;
begin
  return serial % SEQ_COUNT;
end;

function plus(serial: serial_t; count: serial_t): serial_t;
begin
  return (serial + count) % SERIAL_COUNT;
end;

function distance(first: serial_t; last: serial_t): serial_t;
begin
  return (last + SERIAL_COUNT - first) % SERIAL_COUNT;
end;

function older(age: age_t): age_t;
begin
  return age < AGE_MAX ? age + 1 : AGE_MAX;
end;

function unacked(): serial_t;
begin
  return distance(plus(last_ack, 1), next_serial);
end;

-- NUMBERING
-- Only distances between serials matter, so every cycle ends with the
-- numbering moved to put the last ack at SERIAL_COUNT - 1. The macros turn
-- with it, because their address is the serial modulo SEQ_COUNT.
function back(serial: serial_t; shift: serial_t): serial_t;
begin
  return (serial + SERIAL_COUNT - shift) % SERIAL_COUNT;
end;

procedure shift_flit(var flit: flit_t; shift: serial_t);
begin
  if flit.valid then
    flit.serial := back(flit.serial, shift);
    if flit.timed then
      flit.nak_ack := back(flit.nak_ack, shift);
    end;
    if !isundefined(flit.payload) then
      flit.payload := back(flit.payload, shift);
      flit.header := back(flit.header, shift);
    end;
  end;
end;

procedure normalize();
var
  shift: serial_t;
  old_payload: array [seq_t] of serial_t;
  old_header: array [seq_t] of serial_t;
begin
  shift := plus(last_ack, 1);
  if shift = 0 then
    return;
  end;

  next_serial := back(next_serial, shift);
  last_ack := SERIAL_COUNT - 1;
  peer_ack := back(peer_ack, shift);
  newest_out := back(newest_out, shift);
  last_out := back(last_out, shift);
  if replaying then
    pointer := back(pointer, shift);
  end;
  if rx.event = ACK | rx.event = NAK then
    rx.ack := back(rx.ack, shift);
  end;
  if decode.event = ACK | decode.event = NAK then
    decode.ack := back(decode.ack, shift);
  end;
  if crossing.valid then
    crossing.first := back(crossing.first, shift);
    if crossing.nak then
      crossing.nak_ack := back(crossing.nak_ack, shift);
    end;
  end;
  if load.valid then
    load.first := back(load.first, shift);
    if load.nak then
      load.nak_ack := back(load.nak_ack, shift);
    end;
  end;
  shift_flit(write_stage, shift);
  shift_flit(read_stage, shift);
  shift_flit(crc_stage, shift);
  shift_flit(output, shift);

  old_payload := payload;
  old_header := header;
  for index: seq_t do
    payload[index] := back(old_payload[(index + shift) % SEQ_COUNT], shift);
    header[index] := back(old_header[(index + shift) % SEQ_COUNT], shift);
  end;
end;

-- START
startstate
begin
  next_serial := 0;
  last_ack := SERIAL_COUNT - 1;
  stop := false;
  undefine write_stage;
  write_stage.valid := false;

  undefine rx;
  rx.event := NO_EVENT;
  decode := rx;
  undefine crossing;
  crossing.valid := false;
  load := crossing;
  busy := false;
  replaying := false;
  undefine pointer;
  read_stage := write_stage;
  crc_stage := write_stage;
  output := write_stage;

  -- Entries start with flits of the lap before, so a lost write shows.
  for index: seq_t do
    payload[index] := index + SEQ_COUNT;
    header[index] := index + SEQ_COUNT;
  end;

  peer_ack := SERIAL_COUNT - 1;
  newest_out := SERIAL_COUNT - 1;
  last_out := SERIAL_COUNT - 1;
end;

-- CYCLE
-- One rule firing is one clock edge. The fabric may offer a flit, and the
-- RX input register may take an ack, a NAK or a timeout of the replay timer.
-- An ack or NAK never covers a flit that has not left the TX output register.
ruleset offer: boolean; event: event_t; advance: 0 .. WINDOW do
  rule "clock"
    (event = ACK | event = NAK | advance = 0)
    & advance <= distance(peer_ack, newest_out)
    & (event != TIMEOUT | unacked() > 0)
  ==>
  var
    next_rx: rx_t;
    next_crossing: request_t;
    next_read: flit_t;
    next_crc: flit_t;
    next_write: flit_t;
    next_output: flit_t;
    new_flit: flit_t;
    window_full: boolean;
    next_busy: boolean;
  begin
    window_full := unacked() >= WINDOW;

    undefine next_rx;
    undefine next_crossing;
    undefine next_read;
    undefine next_crc;
    undefine next_write;
    undefine next_output;
    next_crossing.valid := false;
    next_read.valid := false;
    next_crc.valid := false;
    next_write.valid := false;
    next_output.valid := false;

    -- cycle 0: RX input register
    next_rx.event := event;
    if event = ACK | event = NAK then
      next_rx.ack := plus(peer_ack, advance);
      peer_ack := next_rx.ack;
      next_rx.age := 0;
    elsif event = TIMEOUT then
      next_rx.age := 0;
    end;

    -- cycle 1: CRC check and decode
    if decode.event = ACK | decode.event = NAK then
      if distance(last_ack, decode.ack) <= unacked() then
        last_ack := decode.ack;
      end;
    end;
    if decode.event = NAK | decode.event = TIMEOUT then
      next_crossing.valid := true;
      next_crossing.nak := decode.event = NAK;
      next_crossing.first := plus(last_ack, 1);
      next_crossing.age := older(decode.age);
      if decode.event = NAK then
        next_crossing.nak_ack := decode.ack;
      end;
    end;

    -- cycle 3: replay pointer and SRAM address, after the last write
    if load.valid then
      if load.first = next_serial then
        replaying := false;
        undefine pointer;
      else
        replaying := true;
        next_read.valid := true;
        next_read.replay := true;
        next_read.restart := true;
        next_read.timed := load.nak;
        next_read.serial := load.first;
        if load.nak then
          next_read.age := older(load.age);
          next_read.nak_ack := load.nak_ack;
        end;
        pointer := plus(load.first, 1);
      end;
    elsif replaying then
      next_read.valid := true;
      next_read.replay := true;
      next_read.restart := false;
      next_read.timed := false;
      next_read.serial := pointer;
      pointer := plus(pointer, 1);
    end;
    if replaying & pointer = next_serial then
      replaying := false;
      undefine pointer;
    end;
    next_busy := crossing.valid | load.valid | replaying;

    -- cycle 4: replay read
    if read_stage.valid then
      assert !write_stage.valid "replay macro read and written in one cycle";
      next_crc := read_stage;
      next_crc.payload := payload[seq(read_stage.serial)];
      next_crc.header := header[seq(read_stage.serial)];
      if read_stage.timed then
        next_crc.age := older(read_stage.age);
      end;
    end;

    -- cycle 6 of a new flit: header and replay write
    if write_stage.valid then
      payload[seq(write_stage.serial)] := write_stage.serial;
      header[seq(write_stage.serial)] := write_stage.serial;
      new_flit := write_stage;
      new_flit.payload := write_stage.serial;
      new_flit.header := write_stage.serial;
    end;

    -- cycle 5 of a replay: ack refresh and CRC, then the TX output register
    assert !(crc_stage.valid & write_stage.valid) "two flits for the TX output register";
    if crc_stage.valid then
      next_output := crc_stage;
      if crc_stage.timed then
        next_output.age := older(crc_stage.age);
      end;
    elsif write_stage.valid then
      next_output := new_flit;
    end;

    -- cycle 5 of a new flit: grant
    if offer & !stop & !window_full then
      next_write.valid := true;
      next_write.replay := false;
      next_write.restart := false;
      next_write.timed := false;
      next_write.serial := next_serial;
      next_serial := plus(next_serial, 1);
    end;

    -- cycle 2: stop across the band
    -- The grant stays stopped while a request crosses or waits at the
    -- replay controller, or reads remain. A resume pulse at the last read
    -- would let a flit collide with the replay of a NAK one cycle behind.
    stop := crossing.valid | busy;

    decode := rx;
    if decode.event != NO_EVENT then
      decode.age := older(rx.age);
    end;
    rx := next_rx;
    load := crossing;
    if load.valid then
      load.age := older(crossing.age);
    end;
    crossing := next_crossing;
    busy := next_busy;
    read_stage := next_read;
    crc_stage := next_crc;
    write_stage := next_write;
    output := next_output;

    -- CHECKS AT THE SOUTH EDGE
    if output.valid & output.replay then
      assert output.payload = output.serial & output.header = output.serial
        "replayed flit carries stale data";
      assert output.restart | output.serial = plus(last_out, 1) "replay out of order";
      assert distance(output.serial, newest_out) < SERIAL_COUNT / 2 "replay beyond the newest flit";
      if output.timed then
        assert output.serial = plus(output.nak_ack, 1) "replay does not start after the NAK's ack";
        assert output.age <= LATENCY_LIMIT "replay latency over the limit";
      end;
      last_out := output.serial;
    elsif output.valid then
      assert last_out = newest_out | last_ack = newest_out "new flit leaves during a replay";
      assert output.serial = plus(newest_out, 1) "new flit out of order";
      newest_out := output.serial;
      last_out := output.serial;
    end;

    normalize();
  end;
end;

-- PROPERTIES
invariant "replay latency is six cycles"
  (output.valid & output.timed) -> output.age = 6;

invariant "window limit"
  unacked() <= WINDOW;

cover "first replayed flit after a NAK"
  output.valid & output.timed;

cover "last granted flit written in the replay load cycle"
  load.valid & write_stage.valid;

cover "nak during a replay"
  replaying & crossing.valid & crossing.nak;

cover "nak while the grant resumes"
  !busy & stop & crossing.valid;

cover "timeout during a replay"
  replaying & crossing.valid & !crossing.nak;
