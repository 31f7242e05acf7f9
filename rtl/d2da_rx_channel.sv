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
  logic          kind_reserved;
  logic          kind_sequenced;
  logic          kind_stored;

  assign kind_init = (input_header.kind == KIND_INIT);
  assign kind_reserved = (input_header.kind > KIND_B);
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
      peer_ack_valid <= good & ~kind_init & ~kind_reserved & accepting;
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
  // 256 cycles, in case the flit that carried it was lost. A bad CRC before
  // link-up is dropped without a NAK and leaves the NAK armed.
  logic          nak_armed;
  logic [7:0]    nak_timer;
  logic          nak_fire;

  assign nak_fire = link_up & ((bad & nak_armed) | (~nak_armed & (nak_timer == 8'hFF) & ~accept));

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
  logic [7:0]    walk_pointer_next;      // walk_pointer + 1
  logic          walk_is_b;              // kind and tag of the entry at walk_pointer
  logic [7:0]    walk_tag;
  logic          walk_available;
  logic          walk_is_r;
  logic          walk_continues;
  logic          walk_first;
  logic          walk_step;
  logic          walk_lookup;
  logic          walk_counted;
  logic          walk_target_written;

  logic          burst_open;
  logic          burst_known;
  logic [7:0]    burst_tag;
  logic [7:0]    burst_left;             // beats still to walk, once known
  logic [1:0]    burst_walked;           // beats walked, until known

  logic          result_valid;
  logic          result_current;
  logic [7:0]    result_left;
  logic [2:0]    queue_reserved;         // entries queued or on their way
  logic          queue_space;
  logic          queue_pop;

  assign walk_available = (walk_pointer != write_pointer);
  assign walk_is_r = ~walk_is_b;
  assign walk_continues = burst_open & (burst_known ? (burst_left != 8'd0) : (walk_tag == burst_tag));
  assign walk_first = walk_is_r & ~walk_continues;
  assign queue_space = ~queue_reserved[2];
  assign walk_step = walk_available & (~walk_first | queue_space);
  assign walk_lookup = walk_step & walk_first;
  assign walk_counted = walk_step & walk_is_r & walk_continues;
  assign result_current = result_valid & ~lookup_valid & ~walk_lookup;

  // The header of the next entry is fetched while the current one is walked,
  // so the walker decodes from a register. An entry written in this cycle
  // comes straight from the store stage.
  assign walk_target_written = store_valid & (walk_step ? (write_pointer == walk_pointer_next) : ~walk_available);

  always_ff @(posedge clk) begin
    if (walk_target_written) begin
      walk_is_b <= store_header.is_b;
      walk_tag <= store_header.tag;
    end else if (walk_step) begin
      walk_is_b <= entry_header[walk_pointer_next[6:0]].is_b;
      walk_tag <= entry_header[walk_pointer_next[6:0]].tag;
    end
  end

  // A result is current exactly two cycles after its first beat was walked,
  // so at most three beats have been walked by then. The remaining length is
  // picked from three saturated differences rather than subtracted.
  always_comb begin
    case ({burst_walked == 2'd2, walk_counted})
      2'b00: result_left = lookup_entry.len;
      2'b11: result_left = (lookup_entry.len < 8'd2) ? 8'd0 : lookup_entry.len - 8'd2;
      default: result_left = (lookup_entry.len == 8'd0) ? 8'd0 : lookup_entry.len - 8'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_pointer <= '0;
      walk_pointer_next <= 8'd1;
      lookup_valid <= 1'b0;
      result_valid <= 1'b0;
      burst_open <= 1'b0;
      burst_known <= 1'b0;
      burst_left <= '0;
      burst_walked <= '0;
      queue_reserved <= '0;
    end else begin
      lookup_valid <= walk_lookup;
      result_valid <= lookup_valid;
      if (walk_step) begin
        walk_pointer <= walk_pointer_next;
        walk_pointer_next <= walk_pointer_next + 8'd1;
      end
      if (walk_lookup) begin
        burst_open <= 1'b1;
        burst_known <= 1'b0;
        burst_walked <= 2'd1;
      end else if (result_current) begin
        burst_known <= 1'b1;
        burst_left <= result_left;
      end else if (walk_step && walk_is_r) begin
        if (burst_known) begin
          burst_left <= burst_left - 8'd1;
        end else begin
          burst_walked <= burst_walked + 2'd1;
        end
      end
      case ({walk_lookup, queue_pop})
        2'b10: queue_reserved <= queue_reserved + 3'd1;
        2'b01: queue_reserved <= queue_reserved - 3'd1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_lookup) begin
      burst_tag <= walk_tag;
      lookup_tag <= walk_tag;
    end
  end

  // BURST QUEUE
  burst_t        queue_data [QUEUE_DEPTH];
  logic [1:0]    queue_head;
  logic [1:0]    queue_tail;
  burst_t        head_burst;

  assign head_burst = queue_data[queue_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (result_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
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
  // An entry may be read from the cycle after the one in which it was walked.
  logic          ready_step;             // the walker stepped a cycle ago
  logic          ready_parity;
  logic          out_parity;             // bank of the next entry to leave
  logic          take;

  logic [1:0]    bank_write;
  logic [1:0]    bank_read;
  logic [1:0]    slot_valid;
  logic [1:0]    flight;
  logic [1:0]    capture;
  logic [255:0]  slot_data [2];
  entry_header_t slot_header [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_step <= 1'b0;
    end else begin
      ready_step <= walk_step;
    end
  end

  always_ff @(posedge clk) begin
    ready_parity <= walk_pointer[0];
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [6:0]    fetch_row;            // row and wrap bit of the next entry to read
    logic [6:0]    ready_row;            // row and wrap bit of the first entry not yet readable
    logic [255:0]  bank_rdata;
    logic [5:0]    bank_address;
    logic          slot_pop;
    entry_header_t flight_header;

    // fetch_row never passes ready_row and stays within 64 rows of it, so
    // equal rows mean that the bank has nothing to read.
    assign bank_write[b] = store_valid & (write_pointer[0] == 1'(b));
    assign bank_read[b] = ~bank_write[b] & (fetch_row != ready_row) & ~(slot_valid[b] & flight[b]);
    assign bank_address = bank_write[b] ? write_pointer[6:1] : fetch_row[5:0];
    assign slot_pop = take & (out_parity == 1'(b));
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
        ready_row <= '0;
        flight[b] <= 1'b0;
        slot_valid[b] <= 1'b0;
      end else begin
        if (ready_step && ready_parity == 1'(b)) begin
          ready_row <= ready_row + 7'd1;
        end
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
        flight_header <= entry_header[{fetch_row[5:0], 1'(b)}];
      end
      if (capture[b]) begin
        slot_data[b] <= bank_rdata;
        slot_header[b] <= flight_header;
      end
    end
  end

  // BEAT ANNOTATION
  // R beats take ID, port and last from the burst queue at the first beat and
  // from the reader's own count after it. B beats carry ID and port in their
  // payload.
  logic [7:0]    read_left;              // beats after this one in the R burst
  logic [7:0]    read_id;
  logic [1:0]    read_port;
  entry_header_t out_header;
  logic [255:0]  out_data;
  logic          out_first;
  rx_beat_t      incoming;

  assign out_header = slot_header[out_parity];
  assign out_data = slot_data[out_parity];
  assign out_first = ~out_header.is_b & (read_left == 8'd0);

  always_comb begin
    incoming.is_b = out_header.is_b;
    incoming.resp = out_header.resp;
    incoming.tag = out_header.tag;
    incoming.data = out_data;
    if (out_header.is_b) begin
      incoming.id = out_data[7:0];
      incoming.port = out_data[9:8];
      incoming.last = 1'b1;
    end else if (out_first) begin
      incoming.id = head_burst.id;
      incoming.port = head_burst.port;
      incoming.last = (head_burst.len == 8'd0);
    end else begin
      incoming.id = read_id;
      incoming.port = read_port;
      incoming.last = (read_left == 8'd1);
    end
  end

  // BEAT OUTPUT
  // The beat crosses the macro band to the response crossbar, so it leaves
  // from its own register. The skid register takes a beat that arrives while
  // the output waits, which keeps beat_ready away from the slots and banks.
  logic          skid_valid;
  rx_beat_t      skid;
  logic          head_load;
  logic          pop;

  assign take = slot_valid[out_parity] & ~skid_valid;
  assign queue_pop = take & out_first;
  assign head_load = ~beat_valid | beat_ready;
  assign pop = beat_valid & beat_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_parity <= 1'b0;
      read_left <= '0;
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      credit_free <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      if (take) begin
        out_parity <= ~out_parity;
      end
      if (take && !out_header.is_b) begin
        read_left <= out_first ? head_burst.len : (read_left - 8'd1);
      end
      if (head_load) begin
        beat_valid <= skid_valid | take;
      end
      skid_valid <= ~head_load & (skid_valid | take);
      credit_free <= pop;
      free_valid <= pop & ~beat.is_b & beat.last;
    end
  end

  always_ff @(posedge clk) begin
    if (take && out_first) begin
      read_id <= head_burst.id;
      read_port <= head_burst.port;
    end
    if (!skid_valid) begin
      skid <= incoming;
    end
    if (head_load) begin
      beat <= skid_valid ? skid : incoming;
    end
    free_tag <= beat.tag;
  end

endmodule
