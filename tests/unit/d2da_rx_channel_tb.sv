// Unit testbench of the receive channel: bank reader, burst annotation, credits and throughput.
module d2da_rx_channel_tb;
  import d2da_pkg::*;

  logic           clk = 1'b0;
  logic           reset = 1'b1;
  logic [299:0]   phy_rx_data;
  logic           phy_rx_valid = 1'b0;
  logic [1:0]     link_state = LINK_UP;
  logic           init_received;
  logic           init_peer_seen;
  logic           noninit_received;
  logic [5:0]     local_ack;
  logic           nak_request;
  logic           credit_free;
  logic           peer_ack_valid;
  logic [5:0]     peer_ack;
  logic           peer_nak;
  logic           credit_return_valid;
  logic [1:0]     credit_return_count;
  logic           lookup_valid;
  logic [7:0]     lookup_tag;
  tracker_entry_t lookup_entry;
  logic           free_valid;
  logic [7:0]     free_tag;
  logic           beat_valid;
  rx_beat_t       beat;
  logic           beat_ready = 1'b1;
  logic           crc_error_event;

  always #1 clk = ~clk;

  d2da_rx_channel dut (
    .clk,
    .reset,
    .scan_en         (1'b0),
    .phy_rx_data,
    .phy_rx_valid,
    .link_state,
    .init_received,
    .init_peer_seen,
    .noninit_received,
    .local_ack,
    .nak_request,
    .credit_free,
    .peer_ack_valid,
    .peer_ack,
    .peer_nak,
    .credit_return_valid,
    .credit_return_count,
    .lookup_valid,
    .lookup_tag,
    .lookup_entry,
    .free_valid,
    .free_tag,
    .beat_valid,
    .beat,
    .beat_ready,
    .crc_error_event
  );

  // TRACKER MODEL
  tracker_entry_t tracker [256];
  logic           tag_busy [256];
  int             lookups = 0;

  always @(posedge clk) begin
    if (lookup_valid) begin
      lookup_entry <= tracker[lookup_tag];
      lookups <= lookups + 1;
    end else begin
      lookup_entry <= 'x;
    end
  end

  // REFERENCE CRC
  function automatic logic [15:0] crc_serial(logic [283:0] flit);
    logic [15:0] state;
    logic        feedback;
    state = CRC_INIT;
    for (int i = 283; i >= 0; i--) begin
      feedback = state[15] ^ flit[i];
      state = {state[14:0], 1'b0} ^ (feedback ? CRC_POLY : 16'h0000);
    end
    return state;
  endfunction

  function automatic logic [299:0] make_flit(logic [2:0] kind, logic [5:0] seq, logic [9:0] info, logic [255:0] payload);
    header_t header;
    header = '0;
    header.kind = kind;
    header.seq = seq;
    header.ack = 6'd63;
    header.info = info;
    return {crc_serial({header, payload}), header, payload};
  endfunction

  // EXPECTED BEATS
  rx_beat_t       expected [$];
  int             errors = 0;
  int             credits = CREDITS;
  int             stored = 0;
  int             popped = 0;
  logic [5:0]     next_seq = '0;
  int             cycle = 0;
  int             idles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 200000) begin
      $display("FAIL d2da_rx_channel_tb: time-out, %0d beats expected, %0d credits", expected.size(), credits);
      $display("debug out %0d walk %0d write %0d slot %b flight %b reserved %0d left %0d skid %0d", dut.out_parity, dut.walk_pointer, dut.write_pointer, dut.slot_valid, dut.flight, dut.queue_reserved, dut.read_left, dut.skid_valid);
      $finish;
    end
  end

  // Sends one flit in the next cycle, or an idle flit when kind is idle.
  task automatic send(logic [2:0] kind, logic [9:0] info, logic [255:0] payload);
    @(negedge clk);
    phy_rx_valid = 1'b1;
    if (kind == KIND_IDLE) begin
      idles++;
      phy_rx_data = make_flit(KIND_IDLE, 6'd0, 10'd0, '0);
    end else begin
      phy_rx_data = make_flit(kind, next_seq, info, payload);
      next_seq = next_seq + 6'd1;
      if (kind == KIND_R || kind == KIND_B) begin
        credits--;
        stored++;
      end
    end
  endtask

  task automatic wait_credit();
    while (credits == 0) begin
      send(KIND_IDLE, '0, '0);
    end
  endtask

  // One R burst of len + 1 beats, optionally with a B flit after each beat.
  task automatic send_burst(logic [7:0] tag, logic [7:0] len, bit with_b, int gap_every);
    rx_beat_t item;
    logic [255:0] data;
    while (tag_busy[tag]) begin
      send(KIND_IDLE, '0, '0);
    end
    tag_busy[tag] = 1'b1;
    tracker[tag].len = len;
    tracker[tag].id = 8'($urandom);
    tracker[tag].port = 2'($urandom);
    tracker[tag].spare = '0;
    for (int beat_index = 0; beat_index <= int'(len); beat_index++) begin
      wait_credit();
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      item = '0;
      item.is_b = 1'b0;
      item.id = tracker[tag].id;
      item.port = tracker[tag].port;
      item.resp = 2'(beat_index);
      item.last = (beat_index == int'(len));
      item.tag = tag;
      item.data = data;
      expected.push_back(item);
      send(KIND_R, {tag, item.resp}, data);
      if (gap_every != 0 && (stored % gap_every) == 0) begin
        send(KIND_IDLE, '0, '0);
      end
      if (with_b) begin
        wait_credit();
        data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        item = '0;
        item.is_b = 1'b1;
        item.id = data[7:0];
        item.port = data[9:8];
        item.resp = 2'b01;
        item.last = 1'b1;
        item.data = data;
        expected.push_back(item);
        send(KIND_B, 10'h001, data);
      end
    end
  endtask

  // BEAT CHECK
  always @(posedge clk) begin
    if (!reset && beat_valid && beat_ready) begin
      rx_beat_t want;
      popped <= popped + 1;
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected beat", cycle);
        errors <= errors + 1;
      end else begin
        want = expected.pop_front();
        if (beat.is_b !== want.is_b || beat.id !== want.id || beat.port !== want.port || beat.resp !== want.resp
            || beat.last !== want.last || beat.data !== want.data || (!want.is_b && beat.tag !== want.tag)) begin
          $display("ERROR cycle %0d: beat is_b %0d id %h port %0d resp %0d last %0d, expected is_b %0d id %h port %0d resp %0d last %0d",
                   cycle, beat.is_b, beat.id, beat.port, beat.resp, beat.last, want.is_b, want.id, want.port, want.resp, want.last);
          errors <= errors + 1;
        end
      end
    end
  end

  // CREDIT AND FREE CHECK
  always @(posedge clk) begin
    if (!reset && credit_free) begin
      credits <= credits + 1;
    end
    if (!reset && free_valid) begin
      if (!tag_busy[free_tag]) begin
        $display("ERROR cycle %0d: free of idle tag %0d", cycle, free_tag);
        errors <= errors + 1;
      end
      tag_busy[free_tag] <= 1'b0;
    end
    if (!reset && (crc_error_event || nak_request)) begin
      $display("ERROR cycle %0d: CRC error or NAK on clean traffic", cycle);
      errors <= errors + 1;
    end
  end

  // BUBBLE COUNT
  // A bubble is a cycle in which the consumer is ready, at least eight
  // entries are stored and not yet handed out, and no beat is offered.
  int             bubbles = 0;
  int             count_cycles = 0;
  bit             measuring = 1'b0;

  always @(posedge clk) begin
    if (measuring && beat_ready && (stored - popped) >= 8) begin
      count_cycles <= count_cycles + 1;
      if (!beat_valid) begin
        bubbles <= bubbles + 1;
      end
    end
  end

  // Consumer stall pattern, changed by the stimulus.
  int             ready_mode = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0: beat_ready <= 1'b1;
      1: beat_ready <= ~beat_ready;
      2: beat_ready <= ($urandom % 4) != 0;
      default: beat_ready <= 1'b0;
    endcase
  end

  task automatic drain();
    int guard;
    guard = 0;
    while ((expected.size() != 0 || credits != CREDITS) && guard < 5000) begin
      send(KIND_IDLE, '0, '0);
      guard++;
    end
    if (guard >= 5000) begin
      $display("ERROR: drain timed out, %0d beats left, %0d credits", expected.size(), credits);
      errors++;
    end
  endtask

  int             start_cycle;
  int             start_popped;
  int             rate_cycles;
  int             rate_beats;
  int             phase_bubbles;
  int             phase_cycles;

  initial begin
    for (int t = 0; t < 256; t++) begin
      tag_busy[t] = 1'b0;
    end
    phy_rx_data = '0;
    repeat (4) @(posedge clk);
    reset = 1'b0;

    // Two-beat bursts at full rate, consumer always ready.
    ready_mode = 0;
    for (int n = 0; n < 20; n++) begin
      send_burst(8'(n % 16), 8'd1, 1'b0, 0);
    end
    start_cycle = cycle;
    start_popped = popped;
    for (int n = 20; n < 170; n++) begin
      send_burst(8'(n % 16), 8'd1, 1'b0, 0);
    end
    rate_cycles = cycle - start_cycle;
    rate_beats = popped - start_popped;
    $display("FIGURE two_beat_read_rate %0d/%0d (idle flits %0d)", rate_beats, rate_cycles, idles);
    if (rate_beats < rate_cycles - 2) begin
      $display("ERROR: two-beat bursts below full rate");
      errors++;
    end
    drain();

    // Backlog, then drain while the writer skips a cycle every third flit,
    // which swaps the bank parity of reader and writer over and over.
    ready_mode = 3;
    for (int n = 0; n < 20; n++) begin
      send_burst(8'(32 + n), 8'd3, 1'b0, 0);
    end
    phase_bubbles = bubbles;
    phase_cycles = count_cycles;
    measuring = 1'b1;
    ready_mode = 0;
    for (int n = 0; n < 30; n++) begin
      send_burst(8'(16 + n % 16), 8'd3, 1'b0, 3);
    end
    measuring = 1'b0;
    $display("FIGURE parity_stall_bubbles %0d in %0d cycles", bubbles - phase_bubbles, count_cycles - phase_cycles);
    if (bubbles != phase_bubbles) begin
      $display("ERROR: reader lost cycles under alternating-parity stalls");
      errors++;
    end
    drain();

    // Same again with the consumer stalling every other cycle.
    ready_mode = 1;
    for (int n = 0; n < 30; n++) begin
      send_burst(8'(n % 16), 8'(n % 5), 1'b0, 2);
    end
    drain();

    // B flits between R beats, random consumer stalls, long and short bursts.
    ready_mode = 2;
    for (int n = 0; n < 40; n++) begin
      send_burst(8'(n % 6), 8'($urandom % 9), 1'b1, n % 4);
    end
    drain();

    // Single-beat bursts, tags reused as soon as they are freed.
    ready_mode = 0;
    start_cycle = cycle;
    start_popped = popped;
    for (int n = 0; n < 200; n++) begin
      send_burst(8'(n % 32), 8'd0, 1'b0, 0);
    end
    $display("FIGURE single_beat_read_rate %0d/%0d", popped - start_popped, cycle - start_cycle);
    for (int n = 0; n < 30; n++) begin
      send_burst(8'(n % 3), 8'd0, 1'b0, 0);
    end
    drain();

    // Credit exhaustion: consumer held off until every entry is full.
    ready_mode = 3;
    for (int n = 0; n < 16; n++) begin
      send_burst(8'(n), 8'd7, 1'b0, 0);
    end
    repeat (20) send(KIND_IDLE, '0, '0);
    if (credits != 0) begin
      $display("ERROR: %0d credits left with 128 entries written", credits);
      errors++;
    end
    ready_mode = 0;
    drain();

    if (lookups == 0) begin
      errors++;
    end
    $display("beats %0d, lookups %0d", popped, lookups);
    if (errors == 0) begin
      $display("PASS d2da_rx_channel_tb");
    end else begin
      $display("FAIL d2da_rx_channel_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
