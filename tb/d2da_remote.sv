module d2da_remote
  import d2da_ref_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic [3:0][299:0] from_adapter_data,
  input  logic [3:0]        from_adapter_valid,
  output logic [3:0][299:0] to_adapter_data,
  output logic [3:0]        to_adapter_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  // SETTINGS
  int     link_delay = 2;
  int     read_latency = 20;
  int     slow_latency = 90;
  int     write_latency = 12;
  int     order_policy = 2;                  // 0 oldest first, 1 youngest first, 2 random
  int     b_between_beats = 0;               // percent of burst beats that yield to a B
  int     response_limit = 96;               // R and B flits queued per channel before intake stops
  int     rx_error_per_mille = 0;
  int     tx_error_per_mille = 0;
  longint corrupt_rx_cycle [CHANNELS];       // corrupt the flit received in this cycle
  bit     corrupt_rx_idle [CHANNELS];        // corrupt the next idle flit received
  bit     corrupt_tx_idle [CHANNELS];        // corrupt the next idle flit sent
  bit     fatal_expected = 0;                // the adapter may fall silent
  bit     corrupt_first_init [CHANNELS];     // corrupt the first init sent after each reset
  bit     corrupt_first_r [CHANNELS];        // corrupt the next R flit sent, replays excepted
  int     reserved_kind [CHANNELS];          // send this kind once in place of an idle flit, 0 for none
  int     reserved_ack_step [CHANNELS];      // its ack, counted on from the remote's own
  bit     reserved_nak [CHANNELS];
  int     intake_rate = 1;                   // receive entries read out a cycle
  longint forced_nak [CHANNELS][$];          // cycles in which a NAK goes out whatever was received
  longint ack_hold_until [CHANNELS];         // keep sending the ack of the hold start until this cycle
  int     init_hold [CHANNELS];              // idle flits sent in place of the first inits after reset
  bit     hold_responses [CHANNELS];         // start no R burst or B until cleared
  bit     deaf = 0;                          // ignore the adapter, while its state is not defined

  // STATISTICS
  int     naks_sent [CHANNELS];
  int     naks_received [CHANNELS];
  int     replays_started [CHANNELS];
  int     timeout_replays [CHANNELS];
  int     corrupted_rx [CHANNELS];
  int     corrupted_tx [CHANNELS];
  int     credit_stalls [CHANNELS];          // cycles with a response ready and no credit
  longint up_flit_cycle [CHANNELS];          // edge at which the adapter first samples a flit that can bring it up
  longint talk_flit_cycle [CHANNELS];        // edge at which the adapter first samples a non-init flit
  int     credit_returns_seen [CHANNELS];    // credit-only flits from the adapter that carried credit
  int     flop_tags_seen [CHANNELS];         // AR flits with a tag from 224 up
  int     ars_seen [CHANNELS];
  int     aws_seen [CHANNELS];
  longint flits_accepted [CHANNELS];
  longint b_sent_cycle [CHANNELS];           // last B flit sent
  longint corrupted_r_cycle [CHANNELS];
  logic [5:0] corrupted_r_seq [CHANNELS];

  // LINK STATE
  localparam int STATE_INIT = 0;
  localparam int STATE_UP = 1;

  int     state [CHANNELS];
  bit     peer_seen [CHANNELS];
  bit     adapter_talking [CHANNELS];        // a good non-init flit arrived since link-up
  bit     fresh [CHANNELS];                  // first cycle out of reset
  bit     adapter_sequenced [CHANNELS];      // the adapter has sent a sequenced flit since link-up
  bit     silence_reported [CHANNELS];
  int     held_sent [CHANNELS];
  int     held_seen [CHANNELS];
  logic [5:0] held_ack [CHANNELS];

  // RECEIVE SIDE
  logic [5:0] expected_seq [CHANNELS];
  bit         nak_armed [CHANNELS];
  bit         nak_pending [CHANNELS];
  longint     nak_sent_cycle [CHANNELS];
  bit         lost_since_accept [CHANNELS];
  flit_t      accepted [CHANNELS][64];
  flit_t      entries [CHANNELS][$];

  // TRANSMIT SIDE
  logic [5:0] next_seq [CHANNELS];
  logic [5:0] acked [CHANNELS];
  flit_t      replay_buffer [CHANNELS][64];
  bit         replaying [CHANNELS];
  logic [5:0] replay_seq [CHANNELS];
  longint     ack_moved_cycle [CHANNELS];
  int         credit [CHANNELS];             // free receive entries of the adapter
  int         owed [CHANNELS];               // entries freed here and not yet returned

  // RESPONSES
  typedef struct {
    logic [7:0]  tag;
    logic [1:0]  port;
    logic [7:0]  id;
    logic [47:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [1:0]  resp;
    longint      ready;
    longint      order;
  } read_job_t;

  typedef struct {
    logic [1:0]  port;
    logic [7:0]  id;
    logic [1:0]  resp;
    longint      ready;
    longint      order;
  } write_job_t;

  typedef struct {
    logic [1:0]  port;
    logic [7:0]  id;
    logic [47:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        lock;
    int          beat;
    logic [1:0]  resp;
    bit          perform;
  } write_context_t;

  typedef struct {
    logic [42:0] first;
    logic [42:0] last;
  } monitor_t;

  read_job_t      read_jobs [CHANNELS][$];
  write_job_t     b_jobs [CHANNELS][$];
  bit             burst_active [CHANNELS];
  read_job_t      burst_job [CHANNELS];
  int             burst_beat [CHANNELS];
  int             queued_flits [CHANNELS];
  longint         job_order;
  write_context_t aw_order [CHANNELS][$];
  bit             tag_busy [CHANNELS][256];  // AR taken, last R beat not sent
  bit             strobe_pending [CHANNELS];
  logic [31:0]    strobe_value [CHANNELS];

  // MEMORY AND EXCLUSIVE MONITORS
  logic [255:0]   memory [logic [42:0]];
  monitor_t       monitors [int];

  // DELAY LINES
  logic [301:0]   inbound [CHANNELS][$];     // bit 301: sent while deaf
  logic [300:0]   outbound [CHANNELS][$];

  function automatic logic [255:0] memory_word(input logic [42:0] word);
    if (memory.exists(word)) begin
      return memory[word];
    end
    return initial_word(word);
  endfunction

  function automatic void clear_statistics();
    for (int c = 0; c < CHANNELS; c++) begin
      naks_sent[c] = 0;
      naks_received[c] = 0;
      replays_started[c] = 0;
      timeout_replays[c] = 0;
      corrupted_rx[c] = 0;
      corrupted_tx[c] = 0;
      credit_stalls[c] = 0;
      flits_accepted[c] = 0;
      credit_returns_seen[c] = 0;
      flop_tags_seen[c] = 0;
      ars_seen[c] = 0;
      aws_seen[c] = 0;
      b_sent_cycle[c] = -1;
      corrupted_r_cycle[c] = -1;
      corrupted_r_seq[c] = '0;
    end
  endfunction

  function automatic void clear_state();
    for (int c = 0; c < CHANNELS; c++) begin
      state[c] = STATE_INIT;
      peer_seen[c] = 0;
      adapter_talking[c] = 0;
      expected_seq[c] = 0;
      nak_armed[c] = 1;
      nak_pending[c] = 0;
      nak_sent_cycle[c] = 0;
      lost_since_accept[c] = 0;
      entries[c].delete();
      next_seq[c] = 0;
      acked[c] = 6'd63;
      replaying[c] = 0;
      replay_seq[c] = 0;
      ack_moved_cycle[c] = cycle;
      credit[c] = CREDITS;
      owed[c] = 0;
      read_jobs[c].delete();
      b_jobs[c].delete();
      burst_active[c] = 0;
      burst_beat[c] = 0;
      queued_flits[c] = 0;
      aw_order[c].delete();
      strobe_pending[c] = 0;
      strobe_value[c] = '0;
      fresh[c] = 1;
      adapter_sequenced[c] = 0;
      silence_reported[c] = 0;
      forced_nak[c].delete();
      ack_hold_until[c] = -1;
      talk_flit_cycle[c] = -1;
      corrupt_rx_cycle[c] = -1;
      corrupt_rx_idle[c] = 0;
      corrupt_tx_idle[c] = 0;
      up_flit_cycle[c] = -1;
      held_sent[c] = 0;
      held_seen[c] = 0;
      hold_responses[c] = 0;
      for (int tag = 0; tag < 256; tag++) begin
        tag_busy[c][tag] = 0;
      end
    end
    monitors.delete();
  endfunction

  initial begin
    job_order = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      init_hold[c] = 0;
      corrupt_first_init[c] = 0;
      corrupt_first_r[c] = 0;
      reserved_kind[c] = 0;
      reserved_ack_step[c] = 0;
      reserved_nak[c] = 0;
    end
    clear_statistics();
    clear_state();
  end

  // LINK START
  function automatic void go_up(input int c);
    state[c] = STATE_UP;
    adapter_talking[c] = 0;
    expected_seq[c] = 0;
    next_seq[c] = 0;
    acked[c] = 6'd63;
    credit[c] = CREDITS;
    owed[c] = 0;
    nak_armed[c] = 1;
    nak_pending[c] = 0;
    replaying[c] = 0;
    ack_moved_cycle[c] = cycle;
    silence_reported[c] = 0;
  endfunction

  // REPLAY CONTROL
  function automatic void start_replay(input int c, input logic [5:0] from);
    if (from == next_seq[c]) begin
      return;
    end
    replaying[c] = 1;
    replay_seq[c] = from;
    replays_started[c]++;
  endfunction

  function automatic void take_ack(input int c, input header_t header);
    int outstanding;
    int advance;
    outstanding = seq_distance(acked[c], next_seq[c] - 6'd1);
    advance = seq_distance(acked[c], header.ack);
    if (advance > outstanding) begin
      fail($sformatf("channel %0d: adapter sent ack %0d outside the window (acked %0d, newest %0d)",
                     c, header.ack, acked[c], next_seq[c] - 6'd1));
      return;
    end
    if (advance > 0) begin
      acked[c] = header.ack;
      ack_moved_cycle[c] = cycle;
    end
    if (header.nak) begin
      naks_received[c]++;
      start_replay(c, header.ack + 6'd1);
    end
  endfunction

  // RECEIVE
  function automatic void accept(input int c, input flit_t flit);
    header_t header;
    header = flit.header;
    expected_seq[c]++;
    accepted[c][header.seq] = flit;
    if (header.kind == KIND_CREDIT && header.credit != 0) begin
      credit_returns_seen[c]++;
    end
    lost_since_accept[c] = 0;
    nak_armed[c] = 1;
    flits_accepted[c]++;
    credit[c] += int'(header.credit);
    if (credit[c] > CREDITS) begin
      fail($sformatf("channel %0d: adapter returned more credit than it was given (%0d)", c, credit[c]));
      credit[c] = CREDITS;
    end
    if (header.kind == KIND_CREDIT && header.info != 0) begin
      fail($sformatf("channel %0d: credit-only flit with info %h", c, header.info));
    end
    if (is_stored_request(header.kind)) begin
      if (entries[c].size() >= CREDITS) begin
        fail($sformatf("channel %0d: stored flit seq %0d sent without credit", c, header.seq));
      end else begin
        entries[c].push_back(flit);
      end
    end
  endfunction

  function automatic void receive(input int c, input logic valid, input logic [299:0] word_in);
    logic [299:0] word;
    flit_t        flit;
    header_t      header;
    bit           corrupt;
    word = word_in;
    if (!valid) begin
      if (state[c] == STATE_UP && adapter_talking[c] && !fatal_expected && !silence_reported[c]) begin
        fail($sformatf("channel %0d: phy_tx valid low while the link is up", c));
        silence_reported[c] = 1;
      end
      return;
    end

    // error injection on the wire
    corrupt = 0;
    if (state[c] == STATE_UP) begin
      if (corrupt_rx_cycle[c] == cycle) begin
        corrupt = 1;
        corrupt_rx_cycle[c] = -1;
      end
      if (corrupt_rx_idle[c] && header_of(word).kind == KIND_IDLE) begin
        corrupt = 1;
        corrupt_rx_idle[c] = 0;
      end
      if (rx_error_per_mille > 0 && random_below(1000) < rx_error_per_mille) begin
        corrupt = 1;
      end
    end
    if (corrupt) begin
      int bit_index;
      bit_index = random_below(300);
      word[bit_index] = !word[bit_index];
      corrupted_rx[c]++;
    end

    if (!crc_good(word)) begin
      if (!corrupt) begin
        fail($sformatf("channel %0d: flit from the adapter has a bad CRC (%h)", c, word[299:256]));
      end
      if (state[c] == STATE_UP) begin
        lost_since_accept[c] = 1;
        if (nak_armed[c]) begin
          nak_pending[c] = 1;
          nak_armed[c] = 0;
        end
      end
      return;
    end

    flit = word[283:0];
    header = flit.header;
    if (header.kind == KIND_INIT) begin
      if (flit.payload != 0 || header.info[9:1] != 0) begin
        fail($sformatf("channel %0d: init flit with payload or info set", c));
      end
      if (state[c] == STATE_INIT) begin
        peer_seen[c] = 1;
        if (header.info[0]) begin
          go_up(c);
        end
      end else if (!header.info[0]) begin
        fail($sformatf("channel %0d: init with peer seen clear while the link is up", c));
      end else if (adapter_talking[c]) begin
        fail($sformatf("channel %0d: init after a non-init flit while the link is up", c));
      end
      return;
    end

    // non-init flits before link-up are dropped
    if (state[c] == STATE_INIT) begin
      if (!peer_seen[c]) begin
        return;
      end
      go_up(c);
    end
    adapter_talking[c] = 1;
    if (header.kind == 3'd7) begin
      fail($sformatf("channel %0d: adapter sent the reserved kind", c));
      return;
    end
    take_ack(c, header);

    if (header.kind == KIND_IDLE) begin
      if (header.credit != 0) begin
        fail($sformatf("channel %0d: idle flit carries credit %0d", c, header.credit));
      end
      return;
    end

    // The adapter may send sequenced flits only after it has sampled a non-init flit from here.
    if (!adapter_sequenced[c]) begin
      longint driven;
      adapter_sequenced[c] = 1;
      driven = cycle - longint'(link_delay) - 1;
      if (talk_flit_cycle[c] < 0 || driven <= talk_flit_cycle[c]) begin
        fail($sformatf("channel %0d: adapter sent sequenced flit %0d at edge %0d, before it had a non-init flit (edge %0d)",
                       c, header.seq, driven, talk_flit_cycle[c]));
      end
    end

    if (header.seq == expected_seq[c]) begin
      accept(c, flit);
    end else begin
      // With nothing lost since the last acceptance, another number can only be a replayed copy.
      if (!lost_since_accept[c]) begin
        flit_t first;
        first = accepted[c][header.seq];
        if (first.payload != flit.payload || first.header.kind != header.kind ||
            first.header.info != header.info || first.header.credit != header.credit) begin
          fail($sformatf("channel %0d: replayed flit seq %0d differs from the one first sent (kind %0d, was %0d)",
                         c, header.seq, header.kind, first.header.kind));
        end
      end
    end
  endfunction

  // REQUEST CHECKS
  function automatic request_t check_request(input int c, input flit_t flit);
    request_t request;
    request_t expected;
    int       key;
    bit       is_aw;
    is_aw = flit.header.kind == KIND_AW;
    request = unpack_request(flit.payload);
    if (flit.payload[255:97] != 0) begin
      fail($sformatf("channel %0d: request flit with bits above 96 set", c));
    end
    if (flit.header.info != 0) begin
      fail($sformatf("channel %0d: request flit with info %h", c, flit.header.info));
    end
    if (match_choice(c, is_aw, request)) begin
      return request;
    end
    key = c * PORTS + int'(request.port);
    if (is_aw && expected_aw[key].size() == 0 || !is_aw && expected_ar[key].size() == 0) begin
      fail($sformatf("channel %0d: unexpected %s from port %0d id %0d address %h", c, is_aw ? "AW" : "AR",
                     request.port, request.id, request.addr));
      return request;
    end
    if (is_aw) begin
      expected = expected_aw[key].pop_front();
    end else begin
      expected = expected_ar[key].pop_front();
      expected.tag = request.tag;
    end
    if (request != expected) begin
      fail($sformatf("channel %0d: %s from port %0d differs: got %h, expected %h", c, is_aw ? "AW" : "AR",
                     request.port, request, expected));
    end
    return request;
  endfunction

  function automatic void clear_monitors(input logic [42:0] word);
    foreach (monitors[key]) begin
      if (word >= monitors[key].first && word <= monitors[key].last) begin
        monitors.delete(key);
      end
    end
  endfunction

  // INTAKE, ONE RECEIVE ENTRY A CYCLE
  function automatic void write_beat(input int c, input flit_t flit);
    write_context_t context_now;
    beat_t          expected;
    logic [31:0]    strobe;
    logic           last;
    logic [47:0]    addr;
    logic [42:0]    word;
    int             key;
    if (aw_order[c].size() == 0) begin
      fail($sformatf("channel %0d: W flit with no AW open", c));
      strobe_pending[c] = 0;
      return;
    end
    context_now = aw_order[c][0];
    strobe = strobe_pending[c] ? strobe_value[c] : '1;
    strobe_pending[c] = 0;
    last = flit.header.info[0];
    if (flit.header.info[9:1] != 0) begin
      fail($sformatf("channel %0d: W flit with info %h", c, flit.header.info));
    end

    key = c * PORTS + int'(context_now.port);
    if (expected_w[key].size() == 0) begin
      fail($sformatf("channel %0d: unexpected W beat for port %0d id %0d", c, context_now.port, context_now.id));
    end else begin
      expected = expected_w[key].pop_front();
      if (expected.data != flit.payload || expected.strobe != strobe || expected.last != last) begin
        fail($sformatf("channel %0d: W beat %0d of port %0d id %0d differs (strobe %h, expected %h, last %0d)",
                       c, context_now.beat, context_now.port, context_now.id, strobe, expected.strobe, last));
      end
    end
    if (last != (context_now.beat == int'(context_now.len))) begin
      fail($sformatf("channel %0d: WLAST %0d on beat %0d of a %0d-beat write", c, last, context_now.beat,
                     context_now.len + 1));
    end

    addr = beat_address(context_now.addr, context_now.size, context_now.len, context_now.burst, context_now.beat);
    word = addr[47:5];
    if (context_now.beat == 0) begin
      int monitor_key;
      monitor_key = int'(context_now.port) * 256 + int'(context_now.id);
      if (error_address(addr)) begin
        context_now.resp = RESP_SLVERR;
        context_now.perform = 0;
      end else if (context_now.lock) begin
        if (monitors.exists(monitor_key) && word >= monitors[monitor_key].first &&
            word <= monitors[monitor_key].last) begin
          context_now.resp = RESP_EXOKAY;
          context_now.perform = 1;
        end else begin
          context_now.resp = RESP_OKAY;
          context_now.perform = 0;
        end
      end else begin
        context_now.resp = RESP_OKAY;
        context_now.perform = 1;
      end
    end
    if (context_now.perform) begin
      memory[word] = merge_strobes(memory_word(word), flit.payload, strobe);
      clear_monitors(word);
    end
    context_now.beat++;
    aw_order[c][0] = context_now;

    if (last) begin
      write_job_t job;
      void'(aw_order[c].pop_front());
      job.port = context_now.port;
      job.id = context_now.id;
      job.resp = context_now.resp;
      job.ready = cycle + (slow_address(context_now.addr) ? slow_latency : write_latency);
      job.order = job_order++;
      b_jobs[c].push_back(job);
      queued_flits[c]++;
    end
  endfunction

  function automatic void intake(input int c);
    flit_t    flit;
    request_t request;
    if (entries[c].size() == 0 || queued_flits[c] >= response_limit) begin
      return;
    end
    flit = entries[c].pop_front();
    owed[c]++;
    if (flit.header.kind == KIND_AR || flit.header.kind == KIND_AW) begin
      request = check_request(c, flit);
    end
    case (flit.header.kind)
      KIND_AR: begin
        read_job_t job;
        job.tag = request.tag;
        if (request.tag >= 8'd224) begin
          flop_tags_seen[c]++;
        end
        ars_seen[c]++;
        if (tag_busy[c][request.tag]) begin
          fail($sformatf("channel %0d: AR of port %0d id %0d with tag %0d, whose burst has not been sent", c,
                         request.port, request.id, request.tag));
        end
        tag_busy[c][request.tag] = 1;
        job.port = request.port;
        job.id = request.id;
        job.addr = request.addr;
        job.len = request.len;
        job.size = request.size;
        job.burst = request.burst;
        job.resp = error_address(request.addr) ? RESP_SLVERR : request.lock ? RESP_EXOKAY : RESP_OKAY;
        job.ready = cycle + (slow_address(request.addr) ? slow_latency : read_latency);
        job.order = job_order++;
        if (request.lock) begin
          monitor_t monitor;
          monitor.first = beat_address(request.addr, request.size, request.len, request.burst, 0) >> 5;
          monitor.last = beat_address(request.addr, request.size, request.len, request.burst,
                                      int'(request.len)) >> 5;
          monitors[int'(request.port) * 256 + int'(request.id)] = monitor;
        end
        read_jobs[c].push_back(job);
        queued_flits[c] += int'(request.len) + 1;
      end
      KIND_AW: begin
        write_context_t context_new;
        aws_seen[c]++;

        // A port's next AW enters its stream after the last W beat of its previous write.
        foreach (aw_order[c][i]) begin
          if (aw_order[c][i].port == request.port) begin
            fail($sformatf("channel %0d: AW of port %0d id %0d before the last W beat of its write with id %0d", c,
                           request.port, request.id, aw_order[c][i].id));
            break;
          end
        end
        context_new.port = request.port;
        context_new.id = request.id;
        context_new.addr = request.addr;
        context_new.len = request.len;
        context_new.size = request.size;
        context_new.burst = request.burst;
        context_new.lock = request.lock;
        context_new.beat = 0;
        context_new.resp = RESP_OKAY;
        context_new.perform = 0;
        aw_order[c].push_back(context_new);
      end
      KIND_WSTRB: begin
        if (strobe_pending[c]) begin
          fail($sformatf("channel %0d: two strobe flits without a W between them", c));
        end
        if (flit.payload[31:0] == '1 || flit.payload[255:32] != 0 || flit.header.info != 0) begin
          fail($sformatf("channel %0d: malformed strobe flit %h", c, flit.payload[63:0]));
        end
        strobe_pending[c] = 1;
        strobe_value[c] = flit.payload[31:0];
      end
      KIND_W: begin
        write_beat(c, flit);
      end
      default: begin
        fail($sformatf("channel %0d: stored flit of kind %0d", c, flit.header.kind));
      end
    endcase
  endfunction

  // RESPONSE CHOICE
  // A read may go when it is ready and no older read of its port and ID waits on the channel.
  function automatic int choose_read(input int c);
    int chosen;
    int eligible;
    bit blocked [int];
    chosen = -1;
    eligible = 0;
    for (int i = 0; i < read_jobs[c].size(); i++) begin
      int key;
      key = int'(read_jobs[c][i].port) * 256 + int'(read_jobs[c][i].id);
      if (!blocked.exists(key)) begin
        blocked[key] = 1;
        if (read_jobs[c][i].ready <= cycle) begin
          eligible++;
          if (order_policy == 0) begin
            return i;
          end
          if (order_policy == 1 || random_below(eligible) == 0) begin
            chosen = i;
          end
        end
      end
    end
    return chosen;
  endfunction

  function automatic bit b_ready(input int c);
    return b_jobs[c].size() > 0 && b_jobs[c][0].ready <= cycle;
  endfunction

  // Responses are taken by void functions: an assignment from a function with side effects
  // inside an if-else was seen to run both arms in the simulator.
  function automatic void take_b(input int c, output flit_t flit);
    write_job_t job;
    job = b_jobs[c].pop_front();
    flit = '0;
    flit.header.kind = KIND_B;
    flit.header.info[1:0] = job.resp;
    flit.payload[7:0] = job.id;
    flit.payload[9:8] = job.port;
    queued_flits[c]--;
    b_sent_cycle[c] = cycle;
  endfunction

  function automatic void take_r(input int c, output flit_t flit);
    read_job_t   job;
    logic [47:0] addr;
    job = burst_job[c];
    addr = beat_address(job.addr, job.size, job.len, job.burst, burst_beat[c]);
    flit = '0;
    flit.header.kind = KIND_R;
    flit.header.info = {job.tag, job.resp};
    flit.payload = memory_word(addr[47:5]);
    burst_beat[c]++;
    if (burst_beat[c] > int'(job.len)) begin
      burst_active[c] = 0;
      tag_busy[c][job.tag] = 0;
    end
    queued_flits[c]--;
  endfunction

  function automatic bit response_waiting(input int c);
    if (hold_responses[c] && !burst_active[c]) begin
      return 0;
    end
    return burst_active[c] || b_ready(c) || choose_read(c) >= 0;
  endfunction

  // R and B jobs of a channel whose latency has run out
  function automatic int responses_ready(input int c);
    int count;
    count = 0;
    foreach (read_jobs[c][i]) begin
      if (read_jobs[c][i].ready <= cycle) begin
        count++;
      end
    end
    foreach (b_jobs[c][i]) begin
      if (b_jobs[c][i].ready <= cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit next_response(input int c, output flit_t flit);
    int read_index;
    if (burst_active[c]) begin
      bit b_first;
      b_first = b_between_beats > 0 && b_ready(c);
      if (b_first) begin
        b_first = chance(b_between_beats);
      end
      if (b_first) begin
        take_b(c, flit);
      end else begin
        take_r(c, flit);
      end
      return 1;
    end
    read_index = choose_read(c);
    if (b_ready(c)) begin
      bit b_first;
      if (read_index < 0) begin
        b_first = 1;
      end else if (order_policy == 0) begin
        b_first = b_jobs[c][0].order < read_jobs[c][read_index].order;
      end else begin
        b_first = chance(50);
      end
      if (b_first) begin
        take_b(c, flit);
        return 1;
      end
    end
    if (read_index >= 0) begin
      burst_job[c] = read_jobs[c][read_index];
      read_jobs[c].delete(read_index);
      burst_active[c] = 1;
      burst_beat[c] = 0;
      take_r(c, flit);
      return 1;
    end
    return 0;
  endfunction

  // TRANSMIT
  function automatic logic [300:0] transmit(input int c);
    flit_t        flit;
    logic [299:0] word;
    int           outstanding;
    logic [5:0]   ack;
    logic         nak;
    bit           replaying_flit;
    flit = '0;
    replaying_flit = 0;

    // An idle flit in place of an init must not bring the adapter up, because the adapter has not
    // seen an init yet.
    if (state[c] == STATE_INIT && held_sent[c] < init_hold[c]) begin
      held_sent[c]++;
      flit.header.kind = KIND_IDLE;
      flit.header.ack = 6'd63;
      return {1'b1, phy_word(flit)};
    end
    if (state[c] == STATE_INIT) begin
      flit.header.kind = KIND_INIT;
      flit.header.info[0] = peer_seen[c] && !fresh[c];
      word = phy_word(flit);
      if (fresh[c] && corrupt_first_init[c]) begin
        word[7] = !word[7];
        corrupted_tx[c]++;
      end
      fresh[c] = 0;
      return {1'b1, word};
    end
    fresh[c] = 0;

    // NAK repeat and ack timeout
    if (!nak_armed[c] && !nak_pending[c] && cycle - nak_sent_cycle[c] >= TIMEOUT_CYCLES) begin
      nak_pending[c] = 1;
    end
    outstanding = seq_distance(acked[c], next_seq[c] - 6'd1);
    if (outstanding > 0 && !replaying[c] && cycle - ack_moved_cycle[c] >= TIMEOUT_CYCLES) begin
      timeout_replays[c]++;
      start_replay(c, acked[c] + 6'd1);
      ack_moved_cycle[c] = cycle;
    end
    ack = expected_seq[c] - 6'd1;
    if (ack_hold_until[c] >= 0 && cycle < ack_hold_until[c]) begin
      ack = held_ack[c];
    end else begin
      held_ack[c] = ack;
    end
    nak = nak_pending[c];
    if (forced_nak[c].size() > 0 && forced_nak[c][0] <= cycle) begin
      void'(forced_nak[c].pop_front());
      nak = 1;
    end
    if (nak) begin
      nak_pending[c] = 0;
      naks_sent[c]++;
      nak_sent_cycle[c] = cycle;
    end

    // Only idle flits go out until the adapter has been heard since link-up.
    if (!adapter_talking[c]) begin
      outstanding = MAX_UNACKED;
    end
    if (replaying[c]) begin
      replaying_flit = 1;
      flit = replay_buffer[c][replay_seq[c]];
      replay_seq[c]++;
      if (replay_seq[c] == next_seq[c]) begin
        replaying[c] = 0;
      end
    end else if (outstanding < MAX_UNACKED) begin
      bit sequenced;
      sequenced = 0;
      if (response_waiting(c)) begin
        if (credit[c] > 0) begin
          void'(next_response(c, flit));
          credit[c]--;
          sequenced = 1;
        end else begin
          credit_stalls[c]++;
        end
      end
      if (!sequenced && owed[c] > 0) begin
        flit.header.kind = KIND_CREDIT;
        sequenced = 1;
      end
      if (sequenced) begin
        int returned;
        returned = owed[c] > 3 ? 3 : owed[c];
        owed[c] -= returned;
        flit.header.credit = 2'(returned);
        flit.header.seq = next_seq[c];
        replay_buffer[c][next_seq[c]] = flit;
        if (outstanding == 0) begin
          ack_moved_cycle[c] = cycle;
        end
        next_seq[c]++;
      end
    end
    flit.header.ack = ack;
    flit.header.nak = nak;

    // reserved kind in place of an idle flit, with a payload and number that must not matter
    if (reserved_kind[c] != 0 && flit.header.kind == KIND_IDLE && !nak && adapter_talking[c] &&
        !corrupt_tx_idle[c]) begin
      flit.header.kind = 3'(reserved_kind[c]);
      flit.header.seq = next_seq[c];
      flit.header.ack = ack + 6'(reserved_ack_step[c]);
      flit.header.nak = reserved_nak[c];
      flit.payload = mix256(longint'(cycle) ^ 64'h7E5E_7000);
      reserved_kind[c] = 0;
    end
    word = phy_word(flit);

    if (corrupt_first_r[c] && flit.header.kind == KIND_R && !replaying_flit) begin
      word[100] = !word[100];
      corrupt_first_r[c] = 0;
      corrupted_r_cycle[c] = cycle;
      corrupted_r_seq[c] = flit.header.seq;
      corrupted_tx[c]++;
    end

    // error injection on the wire
    if (corrupt_tx_idle[c] && flit.header.kind == KIND_IDLE ||
        tx_error_per_mille > 0 && random_below(1000) < tx_error_per_mille) begin
      int bit_index;
      bit_index = random_below(300);
      corrupt_tx_idle[c] = 0;
      word[bit_index] = !word[bit_index];
      corrupted_tx[c]++;
    end
    return {1'b1, word};
  endfunction

  // CYCLE
  // The delay lines stand for the wire and keep shifting while the remote is in reset. Deafness
  // is marked on each flit as it is sent, because flits sent while deaf may still be on the
  // wire when deaf falls.
  always @(posedge clk) begin
    if (reset) begin
      clear_state();
    end
    for (int c = 0; c < CHANNELS; c++) begin
      logic [301:0] sample;
      logic [300:0] out;
      inbound[c].push_back({deaf, from_adapter_valid[c], from_adapter_data[c]});
      while (inbound[c].size() > link_delay) begin
        sample = inbound[c].pop_front();
        if (!reset && !sample[301]) begin
          receive(c, sample[300], sample[299:0]);
        end
      end
      if (reset) begin
        outbound[c].push_back('0);
      end else begin
        for (int k = 0; k < intake_rate; k++) begin
          intake(c);
        end
        outbound[c].push_back(transmit(c));
      end
      out = '0;
      while (outbound[c].size() > link_delay) begin
        out = outbound[c].pop_front();
      end
      if (!reset && out[300] && held_seen[c] < held_sent[c]) begin
        held_seen[c]++;
      end else if (!reset && out[300]) begin
        header_t header;
        header = header_of(out[299:0]);
        if (up_flit_cycle[c] < 0 && (header.kind != KIND_INIT || header.info[0])) begin
          up_flit_cycle[c] = cycle + 1;
        end
        if (talk_flit_cycle[c] < 0 && header.kind != KIND_INIT) begin
          talk_flit_cycle[c] = cycle + 1;
        end
      end
      to_adapter_valid[c] <= out[300];
      to_adapter_data[c] <= out[299:0];
    end
  end

endmodule
