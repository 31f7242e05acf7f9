// Transmit side of one PHY channel: sequence numbers, CRC, replay buffer and go-back-N replay.
module d2da_tx_channel
  import d2da_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // CROSSBAR
  input  logic         flit_valid,
  input  tx_flit_t     flit,
  output logic         tx_ready,

  // LINK STATE
  input  logic [1:0]   link_state,
  input  logic         link_ready,
  input  logic         peer_seen,

  // FROM THE PAIRED RX CHANNEL
  input  logic [5:0]   local_ack,
  input  logic         nak_request,
  input  logic         credit_free,
  input  logic         peer_ack_valid,
  input  logic [5:0]   peer_ack,
  input  logic         peer_nak,
  output logic         ack_out_of_window,
  output logic         replay_event,

  // PHY
  output logic [299:0] phy_tx_data,
  output logic         phy_tx_valid
);

  localparam logic [1:0] REPLAY_IDLE = 2'd0;
  localparam logic [1:0] REPLAY_WAIT = 2'd1;   // last granted flit is written
  localparam logic [1:0] REPLAY_READ = 2'd2;

  // Grants stop at this many unacknowledged flits, because one more flit can
  // already be granted and one credit-only flit built before the stop is seen.
  localparam logic [5:0] READY_LIMIT = 6'(MAX_UNACKED - 2);

  logic          link_up;
  logic          link_init;

  logic [5:0]    next_seq;               // sequence number of the next new flit
  logic [5:0]    acked;                  // last sequence number acknowledged
  logic [5:0]    unacked;
  logic [7:0]    owed;                   // credits owed to the peer

  logic [1:0]    replay_state;
  logic [5:0]    replay_pointer;
  logic          replay_data_valid;      // replay read data on the macro outputs
  logic [7:0]    stall_timer;

  // SEQUENCE WINDOW
  assign link_up = (link_state == LINK_UP);
  assign link_init = (link_state == LINK_INIT);
  assign unacked = next_seq - acked - 6'd1;

  logic [5:0]    ack_distance;
  logic          ack_in_window;
  logic          ack_progress;

  assign ack_distance = peer_ack - acked;
  assign ack_in_window = (ack_distance <= unacked);
  assign ack_progress = peer_ack_valid & ack_in_window & (ack_distance != 6'd0);
  assign ack_out_of_window = peer_ack_valid & ~ack_in_window;

  // REPLAY TRIGGERS
  // A NAK whose ack is the newest flit has nothing to replay.
  logic          nak_trigger;
  logic          timeout_trigger;
  logic          replay_trigger;
  logic [5:0]    replay_start;

  assign nak_trigger = peer_ack_valid & peer_nak & ack_in_window & (ack_distance != unacked);
  assign timeout_trigger = (replay_state == REPLAY_IDLE) & (stall_timer == 8'hFF) & (unacked != 6'd0) & ~ack_progress;
  assign replay_trigger = link_up & (nak_trigger | timeout_trigger);
  assign replay_start = nak_trigger ? (peer_ack + 6'd1) : (acked + 6'd1);

  // FLIT SELECTION
  logic          credit_only;
  logic          new_sequenced;
  logic          replay_read;
  logic [1:0]    credit_field;

  assign credit_only = link_ready & (replay_state == REPLAY_IDLE) & ~flit_valid & ~replay_data_valid & (owed != 8'd0) & (unacked != 6'(MAX_UNACKED));
  assign new_sequenced = link_up & (flit_valid | credit_only);
  assign replay_read = (replay_state == REPLAY_READ) & (replay_pointer != next_seq);
  assign credit_field = (owed > 8'd3) ? 2'd3 : owed[1:0];

  // NEW FLIT HEADER
  header_t       new_header;
  logic [255:0]  new_payload;

  always_comb begin
    new_header = '0;
    new_header.ack = local_ack;
    new_header.nak = nak_request;
    if (flit_valid) begin
      new_header.kind = flit.kind;
      new_header.info = flit.info;
    end else if (credit_only) begin
      new_header.kind = KIND_CREDIT;
    end else if (link_init) begin
      new_header.kind = KIND_INIT;
      new_header.nak = 1'b0;
      new_header.info = {9'd0, peer_seen};
    end else begin
      new_header.kind = KIND_IDLE;
    end
    if (new_sequenced) begin
      new_header.seq = next_seq;
      new_header.credit = credit_field;
    end
  end

  assign new_payload = flit_valid ? flit.payload : '0;

  // REPLAY BUFFER
  logic          macro_enable;
  logic [5:0]    macro_address;
  logic [255:0]  replay_payload;
  logic [27:0]   replay_header_word;

  assign macro_enable = new_sequenced | replay_read;
  assign macro_address = new_sequenced ? next_seq : replay_pointer;

  d2da_sram_64x256 u_replay_payload (
    .clk,
    .scan_en,
    .ce      (macro_enable),
    .we      (new_sequenced),
    .addr    (macro_address),
    .wdata   (new_payload),
    .rdata   (replay_payload)
  );

  d2da_sram_64x28 u_replay_header (
    .clk,
    .scan_en,
    .ce      (macro_enable),
    .we      (new_sequenced),
    .addr    (macro_address),
    .wdata   (new_header),
    .rdata   (replay_header_word)
  );

  // OUTGOING FLIT
  // A replayed flit keeps its kind, sequence number, credit and info, and
  // carries the current ack and NAK.
  header_t       replay_header;
  header_t       send_header;
  logic [255:0]  send_payload;
  logic [15:0]   send_crc;

  always_comb begin
    replay_header = replay_header_word;
    replay_header.ack = local_ack;
    replay_header.nak = nak_request;
  end

  assign send_header = replay_data_valid ? replay_header : new_header;
  assign send_payload = replay_data_valid ? replay_payload : new_payload;

  d2da_crc16 u_crc (
    .flit    ({send_header, send_payload}),
    .crc     (send_crc)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    phy_tx_data <= {send_crc, send_header, send_payload};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phy_tx_valid <= 1'b0;
    end else begin
      phy_tx_valid <= link_up | link_init;
    end
  end

  // SEQUENCE AND CREDIT STATE
  logic [5:0]    next_seq_next;
  logic [5:0]    unacked_next;

  assign next_seq_next = new_sequenced ? (next_seq + 6'd1) : next_seq;
  assign unacked_next = next_seq_next - acked - 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_seq <= '0;
      acked <= 6'(MAX_UNACKED);
      owed <= '0;
    end else begin
      next_seq <= next_seq_next;
      if (peer_ack_valid && ack_in_window) begin
        acked <= peer_ack;
      end
      owed <= owed + 8'(credit_free) - (new_sequenced ? 8'(credit_field) : 8'd0);
    end
  end

  // REPLAY CONTROL
  // The read starts in the cycle after the trigger is registered, so the
  // flit granted before the stop has been written by then.
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_state <= REPLAY_IDLE;
      replay_pointer <= '0;
      replay_data_valid <= 1'b0;
      replay_event <= 1'b0;
    end else begin
      replay_data_valid <= replay_read;
      replay_event <= replay_trigger;
      if (replay_read) begin
        replay_pointer <= replay_pointer + 6'd1;
      end
      case (replay_state)
        REPLAY_IDLE: begin
          if (replay_trigger) begin
            replay_state <= REPLAY_WAIT;
            replay_pointer <= replay_start;
          end
        end
        REPLAY_WAIT: begin
          replay_state <= REPLAY_READ;
          if (replay_trigger) begin
            replay_pointer <= replay_start;
          end
        end
        REPLAY_READ: begin
          if (replay_trigger) begin
            replay_state <= REPLAY_WAIT;
            replay_pointer <= replay_start;
          end else if (!replay_read || (replay_pointer + 6'd1 == next_seq)) begin
            replay_state <= REPLAY_IDLE;
          end
        end
        default: begin
          replay_state <= REPLAY_IDLE;
        end
      endcase
    end
  end

  // ACK TIMEOUT
  always_ff @(posedge clk) begin
    if (reset) begin
      stall_timer <= '0;
    end else if (replay_state != REPLAY_IDLE || unacked == 6'd0 || ack_progress || !link_up) begin
      stall_timer <= '0;
    end else begin
      stall_timer <= stall_timer + 8'd1;
    end
  end

  // GRANT ENABLE
  logic          replay_busy_next;

  assign replay_busy_next = replay_trigger | (replay_state == REPLAY_WAIT) | ((replay_state == REPLAY_READ) & replay_read & (replay_pointer + 6'd1 != next_seq));

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_ready <= 1'b0;
    end else begin
      tx_ready <= link_ready & ~replay_busy_next & (unacked_next <= READY_LIMIT);
    end
  end

endmodule
