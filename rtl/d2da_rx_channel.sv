// Receive side of one PHY channel: CRC and sequence check, ACK/NAK, receive banks and beat reader.
module d2da_rx_channel
  import d2da_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // PHY
  input  logic [299:0]   phy_rx_data,
  input  logic           phy_rx_valid,

  // LINK STATE
  input  logic [1:0]     link_state,
  output logic           init_received,
  output logic           init_peer_seen,
  output logic           noninit_received,

  // TO THE PAIRED TX CHANNEL
  output logic [5:0]     local_ack,
  output logic           nak_request,
  output logic           credit_free,
  output logic           peer_ack_valid,
  output logic [5:0]     peer_ack,
  output logic           peer_nak,

  // CREDIT RETURNED BY THE PEER
  output logic           credit_return_valid,
  output logic [1:0]     credit_return_count,

  // TRACKER
  output logic           lookup_valid,
  output logic [7:0]     lookup_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tracker_entry_t lookup_entry,   // spare bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           free_valid,
  output logic [7:0]     free_tag,

  // RESPONSE CROSSBAR
  output logic           beat_valid,
  output rx_beat_t       beat,
  input  logic           beat_ready,

  output logic           crc_error_event
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic       is_b;
    logic [7:0] tag;
    logic [1:0] resp;
  } entry_header_t;

  typedef struct packed {
    logic [7:0] len;
    logic [1:0] port;
    logic [7:0] id;
  } burst_t;

  // INPUT REGISTER
  logic          input_valid;
  logic [299:0]  input_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= phy_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= phy_rx_data;
  end

  // CRC CHECK AND DECODE
  header_t       input_header;
  logic [15:0]   input_crc;
  logic          crc_good;
  logic          good;
  logic          bad;

  assign input_header = input_data[283:256];

  d2da_crc16 u_crc (
    .flit    (input_data[283:0]),
    .crc     (input_crc)
  );

  assign crc_good = (input_crc == input_data[299:284]);
  assign good = input_valid & crc_good;
  assign bad = input_valid & ~crc_good;

  logic          kind_init;
  logic          kind_sequenced;
  logic          kind_stored;

  assign kind_init = (input_header.kind == KIND_INIT);
  assign kind_sequenced = (input_header.kind == KIND_CREDIT) | (input_header.kind == KIND_R) | (input_header.kind == KIND_B);
  assign kind_stored = (input_header.kind == KIND_R) | (input_header.kind == KIND_B);

  // SEQUENCE CHECK
  // Flits are taken once the peer's init has been seen, not only once the
  // link is up, because the peer can go up first and its first sequenced
  // flit may be the one that brings this side up.
  logic          link_up;
  logic          link_error;
  logic          init_seen;
  logic          accepting;
  logic [5:0]    last_good;              // last in-order sequence number
  logic          accept;

  assign link_up = (link_state == LINK_UP);
  assign link_error = (link_state == LINK_ERROR);
  assign accepting = link_up | (~link_error & init_seen);
  assign accept = good & kind_sequenced & accepting & (input_header.seq == last_good + 6'd1);
  assign local_ack = last_good;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_seen <= 1'b0;
      last_good <= 6'(MAX_UNACKED);
      init_received <= 1'b0;
      noninit_received <= 1'b0;
      peer_ack_valid <= 1'b0;
      credit_return_valid <= 1'b0;
      crc_error_event <= 1'b0;
    end else begin
      if (good && kind_init) begin
        init_seen <= 1'b1;
      end
      if (accept) begin
        last_good <= input_header.seq;
      end
      init_received <= good & kind_init;
      noninit_received <= good & ~kind_init;
      peer_ack_valid <= good & ~kind_init & accepting;
      credit_return_valid <= accept;
      crc_error_event <= bad;
    end
  end

  always_ff @(posedge clk) begin
    init_peer_seen <= input_header.info[0];
    peer_ack <= input_header.ack;
    peer_nak <= input_header.nak;
    credit_return_count <= input_header.credit;
  end

  // NAK
  // One NAK per error burst. It is sent again if nothing is accepted for
  // 256 cycles, in case the flit that carried it was lost.
  logic          nak_armed;
  logic [7:0]    nak_timer;
  logic          nak_fire;

  assign nak_fire = (bad & nak_armed & ~link_error) | (~nak_armed & (nak_timer == 8'hFF) & ~accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      nak_armed <= 1'b1;
      nak_timer <= '0;
      nak_request <= 1'b0;
    end else begin
      nak_request <= nak_fire;
      if (accept) begin
        nak_armed <= 1'b1;
        nak_timer <= '0;
      end else if (nak_fire) begin
        nak_armed <= 1'b0;
        nak_timer <= '0;
      end else if (!nak_armed) begin
        nak_timer <= nak_timer + 8'd1;
      end
    end
  end

  // STORE STAGE
  logic          store_valid;
  logic [255:0]  store_payload;
  entry_header_t store_header;

  always_ff @(posedge clk) begin
    if (reset) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= accept & kind_stored;
    end
  end

  always_ff @(posedge clk) begin
    store_payload <= input_data[255:0];
    store_header.is_b <= (input_header.kind == KIND_B);
    store_header.tag <= input_header.info[9:2];
    store_header.resp <= input_header.info[1:0];
  end

  // ENTRY HEADERS
  // Entry k lives in bank k mod 2, row k / 2. Pointers carry one wrap bit.
  logic [7:0]    write_pointer;
  entry_header_t entry_header [RX_ENTRIES];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (store_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid) begin
      entry_header[write_pointer[6:0]] <= store_header;
    end
  end

  // WALKER
  // The walker finds the first beat of every R burst and looks its tag up
  // ahead of the reader. While a lookup is outstanding, an R entry with the
  // same tag is taken as the next beat: the tag cannot be reused before this
  // burst has left the banks.
  logic [7:0]    walk_pointer;
  logic [7:0]    walk_pointer_delayed;
  logic [7:0]    ready_pointer;          // entries whose lookup result is queued
  logic [7:0]    walk_tag;
  logic          walk_available;
  logic          walk_is_r;
  logic          walk_continues;
  logic          walk_first;
  logic          walk_step;

  logic          burst_open;
  logic          burst_known;
  logic [7:0]    burst_tag;
  logic [7:0]    burst_left;             // beats still to walk, once known
  logic [7:0]    burst_walked;           // beats walked, until known

  logic          result_valid;
  logic          result_current;
  logic [2:0]    queue_count;
  logic          queue_space;

  assign walk_tag = entry_header[walk_pointer[6:0]].tag;
  assign walk_available = (walk_pointer != write_pointer);
  assign walk_is_r = ~entry_header[walk_pointer[6:0]].is_b;
  assign walk_continues = burst_open & (burst_known ? (burst_left != 8'd0) : (walk_tag == burst_tag));
  assign walk_first = walk_is_r & ~walk_continues;
  assign queue_space = (queue_count + 3'(lookup_valid) + 3'(result_valid)) < 3'(QUEUE_DEPTH);
  assign walk_step = walk_available & (~walk_first | queue_space);
  assign result_current = result_valid & ~lookup_valid & ~(walk_step & walk_first);

  logic [7:0]    walked_next;
  logic [8:0]    burst_beats;

  assign walked_next = burst_walked + ((walk_step && walk_is_r && walk_continues) ? 8'd1 : 8'd0);
  assign burst_beats = {1'b0, lookup_entry.len} + 9'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_pointer <= '0;
      walk_pointer_delayed <= '0;
      ready_pointer <= '0;
      lookup_valid <= 1'b0;
      result_valid <= 1'b0;
      burst_open <= 1'b0;
      burst_known <= 1'b0;
      burst_left <= '0;
      burst_walked <= '0;
    end else begin
      walk_pointer_delayed <= walk_pointer;
      ready_pointer <= walk_pointer_delayed;
      lookup_valid <= walk_step & walk_first;
      result_valid <= lookup_valid;
      if (walk_step) begin
        walk_pointer <= walk_pointer + 8'd1;
      end
      if (walk_step && walk_first) begin
        burst_open <= 1'b1;
        burst_known <= 1'b0;
        burst_walked <= 8'd1;
      end else if (result_current) begin
        burst_known <= 1'b1;
        burst_left <= (burst_beats > {1'b0, walked_next}) ? 8'(burst_beats - {1'b0, walked_next}) : 8'd0;
      end else if (walk_step && walk_is_r) begin
        if (burst_known) begin
          burst_left <= burst_left - 8'd1;
        end else begin
          burst_walked <= walked_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_step && walk_first) begin
      burst_tag <= walk_tag;
      lookup_tag <= walk_tag;
    end
  end

  // BURST QUEUE
  burst_t        queue_data [QUEUE_DEPTH];
  logic [1:0]    queue_head;
  logic [1:0]    queue_tail;
  burst_t        head_burst;
  logic          queue_pop;

  assign head_burst = queue_data[queue_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (result_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(result_valid) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      queue_data[queue_tail] <= '{len: lookup_entry.len, port: lookup_entry.port, id: lookup_entry.id};
    end
  end

  // READER
  // Each bank fetches its own next entry into its own output slot, so a read
  // can use whichever bank the store stage leaves free. A read may be issued
  // while the slot is still full; if the slot has not been emptied when the
  // data arrives, the data is dropped and the entry is read again.
  logic [7:0]    out_pointer;
  logic          pop;
  logic [7:0]    ready_distance;

  assign ready_distance = ready_pointer - out_pointer;

  logic [1:0]    bank_write;
  logic [1:0]    bank_read;
  logic [1:0]    slot_valid;
  logic [1:0]    flight;
  logic [1:0]    capture;
  logic [255:0]  slot_data [2];
  entry_header_t slot_header [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [6:0]    fetch_row;            // row and wrap bit of the next entry to read
    logic [7:0]    fetch_entry;
    logic [255:0]  bank_rdata;
    logic [5:0]    bank_address;
    logic          slot_pop;
    entry_header_t flight_header;

    assign fetch_entry = {fetch_row, 1'(b)};
    assign bank_write[b] = store_valid & (write_pointer[0] == 1'(b));
    assign bank_read[b] = ~bank_write[b] & ((fetch_entry - out_pointer) < ready_distance) & ~(slot_valid[b] & flight[b]);
    assign bank_address = bank_write[b] ? write_pointer[6:1] : fetch_row[5:0];
    assign slot_pop = pop & (out_pointer[0] == 1'(b));
    assign capture[b] = flight[b] & (~slot_valid[b] | slot_pop);

    d2da_sram_64x256 u_bank (
      .clk,
      .scan_en,
      .ce      (bank_write[b] | bank_read[b]),
      .we      (bank_write[b]),
      .addr    (bank_address),
      .wdata   (store_payload),
      .rdata   (bank_rdata)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        fetch_row <= '0;
        flight[b] <= 1'b0;
        slot_valid[b] <= 1'b0;
      end else begin
        flight[b] <= bank_read[b];
        if (bank_read[b]) begin
          fetch_row <= fetch_row + 7'd1;
        end else if (flight[b] && !capture[b]) begin
          fetch_row <= fetch_row - 7'd1;
        end
        if (capture[b]) begin
          slot_valid[b] <= 1'b1;
        end else if (slot_pop) begin
          slot_valid[b] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (bank_read[b]) begin
        flight_header <= entry_header[fetch_entry[6:0]];
      end
      if (capture[b]) begin
        slot_data[b] <= bank_rdata;
        slot_header[b] <= flight_header;
      end
    end
  end

  // BEAT OUTPUT
  // R beats take ID, port and last from the burst queue at the first beat and
  // from the reader's own count after it. B beats carry ID and port in their
  // payload.
  logic [7:0]    read_left;              // beats after this one in the R burst
  logic [7:0]    read_id;
  logic [1:0]    read_port;
  entry_header_t out_header;
  logic [255:0]  out_data;
  logic          out_first;

  assign out_header = slot_header[out_pointer[0]];
  assign out_data = slot_data[out_pointer[0]];
  assign out_first = ~out_header.is_b & (read_left == 8'd0);

  assign beat_valid = slot_valid[out_pointer[0]];
  assign pop = beat_valid & beat_ready;
  assign queue_pop = pop & out_first;

  always_comb begin
    beat.is_b = out_header.is_b;
    beat.resp = out_header.resp;
    beat.tag = out_header.tag;
    beat.data = out_data;
    if (out_header.is_b) begin
      beat.id = out_data[7:0];
      beat.port = out_data[9:8];
      beat.last = 1'b1;
    end else if (out_first) begin
      beat.id = head_burst.id;
      beat.port = head_burst.port;
      beat.last = (head_burst.len == 8'd0);
    end else begin
      beat.id = read_id;
      beat.port = read_port;
      beat.last = (read_left == 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_pointer <= '0;
      read_left <= '0;
      credit_free <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      credit_free <= pop;
      free_valid <= pop & ~out_header.is_b & beat.last;
      if (pop) begin
        out_pointer <= out_pointer + 8'd1;
      end
      if (pop && !out_header.is_b) begin
        read_left <= out_first ? head_burst.len : (read_left - 8'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && out_first) begin
      read_id <= head_burst.id;
      read_port <= head_burst.port;
    end
    free_tag <= out_header.tag;
  end

endmodule
