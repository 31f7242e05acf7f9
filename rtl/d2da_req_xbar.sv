// Request crossbar that grants each channel one flit a cycle from the four ports.
module d2da_req_xbar
  import d2da_pkg::*;
(
  input  logic           clk,
  input  logic           reset,

  // PORTS
  input  logic [3:0]     request_valid,
  input  xbar_request_t  request [NUM_PORTS],
  output logic [3:0]     request_ready,

  // TX CHANNELS
  input  logic [3:0]     tx_ready,
  output logic [3:0]     flit_valid,
  output tx_flit_t       flit [NUM_CHANNELS],
  input  logic [3:0]     credit_return_valid,
  input  logic [1:0]     credit_return_count [NUM_CHANNELS],

  // TRACKERS
  input  logic [3:0]     alloc_ready,
  input  logic [7:0]     alloc_tag [NUM_CHANNELS],
  output logic [3:0]     alloc_valid,
  output tracker_entry_t alloc_entry [NUM_CHANNELS]
);

  localparam int QUEUE_DEPTH = 4;
  localparam int TAG_LSB = 89;             // request_t.tag

  // A request with its kind and channel decoded on the way in.
  typedef struct packed {
    logic                    is_read;
    logic                    is_address;
    logic                    is_data;      // W or W strobes
    logic                    closes;       // W with WLAST
    logic [NUM_CHANNELS-1:0] channel;      // one-hot
    logic [2:0]              kind;
    logic [DATA_WIDTH-1:0]   payload;
  } held_t;

  function automatic held_t decode(input xbar_request_t incoming);
    held_t result;
    result.is_read = (incoming.kind == KIND_AR);
    result.is_address = (incoming.kind == KIND_AW);
    result.is_data = (incoming.kind == KIND_W) || (incoming.kind == KIND_WSTRB);
    result.closes = (incoming.kind == KIND_W) && incoming.last;
    result.channel = 4'b0001 << incoming.channel;
    result.kind = incoming.kind;
    result.payload = incoming.payload;
    return result;
  endfunction

  // Rotating priority: port first is served first, then first + 1 and so on.
  function automatic logic [3:0] arbitrate(input logic [3:0] candidates, input logic [1:0] first);
    logic [3:0] picked;
    logic [3:0] ahead;
    logic [1:0] place [NUM_PORTS];    // turns after first, modulo 4
    for (int q = 0; q < NUM_PORTS; q++) begin
      place[q] = q[1:0] - first;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        ahead[q] = place[q] < place[p];
      end
      picked[p] = candidates[p] & ~|(candidates & ahead);
    end
    return picked;
  endfunction

  // PORT HEAD AND SKID REGISTERS
  logic [3:0]              head_valid;
  held_t                   head [NUM_PORTS];
  logic [3:0]              skid_valid;
  held_t                   skid [NUM_PORTS];
  held_t                   incoming [NUM_PORTS];
  logic [3:0]              accept;
  logic [3:0]              pop;
  logic [3:0]              head_load;
  logic [3:0]              skid_next;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      incoming[p] = decode(request[p]);
    end
  end

  assign accept = request_valid & request_ready;
  assign head_load = ~head_valid | pop;
  assign skid_next = ~head_load & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= '0;
      skid_valid <= '0;
      request_ready <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (head_load[p]) begin
          head_valid[p] <= skid_valid[p] | accept[p];
        end
      end
      skid_valid <= skid_next;
      request_ready <= ~skid_next;
    end
  end

  // The skid register loads whenever it is empty, so its enable is early. Its
  // contents count only when skid_valid is set.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (head_load[p]) begin
        head[p] <= skid_valid[p] ? skid[p] : incoming[p];
      end
      if (!skid_valid[p] && request_valid[p]) begin
        skid[p] <= incoming[p];
      end
    end
  end

  // CHANNEL STATE
  logic [7:0]              credit [NUM_CHANNELS];
  logic [3:0]              credit_available;
  logic [QUEUE_DEPTH-1:0]  queue_valid [NUM_CHANNELS];
  logic [3:0]              queue_port [NUM_CHANNELS][QUEUE_DEPTH];   // one-hot
  logic [1:0]              queue_read [NUM_CHANNELS];
  logic [1:0]              queue_write [NUM_CHANNELS];
  logic [3:0]              w_turn [NUM_CHANNELS];                    // one-hot port at the head, or none
  logic [1:0]              pointer [NUM_CHANNELS];

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      credit_available[c] = |credit[c];
    end
  end

  // ELIGIBILITY AND ARBITRATION
  // Every term before the final select comes from registers. tx_ready,
  // alloc_ready and the credit test arrive late, so both arbitrations are
  // formed ahead and alloc_ready only picks between them. The flit data and
  // alloc_entry follow the pick without tx_ready and credit, because they
  // count only with flit_valid and alloc_valid.
  logic [3:0]              candidate [NUM_CHANNELS];
  logic [3:0]              candidate_no_read [NUM_CHANNELS];
  logic [3:0]              pick_any [NUM_CHANNELS];
  logic [3:0]              pick_no_read [NUM_CHANNELS];
  logic [3:0]              channel_open;
  logic [3:0]              select [NUM_CHANNELS];
  logic [3:0]              grant [NUM_CHANNELS];
  logic [3:0]              granted;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        candidate[c][p] = head_valid[p] & head[p].channel[c] & (~head[p].is_data | w_turn[c][p]);
        candidate_no_read[c][p] = candidate[c][p] & ~head[p].is_read;
      end
      pick_any[c] = arbitrate(candidate[c], pointer[c]);
      pick_no_read[c] = arbitrate(candidate_no_read[c], pointer[c]);
      channel_open[c] = tx_ready[c] & credit_available[c];
      select[c] = alloc_ready[c] ? pick_any[c] : pick_no_read[c];
      grant[c] = {4{channel_open[c]}} & select[c];
      granted[c] = |grant[c];
    end
  end

  always_comb begin
    pop = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      pop = pop | grant[c];
    end
  end

  // FLIT MUX
  // An AR leaves with the tracker's tag in place of the port's tag field.
  logic [DATA_WIDTH-1:0]   source [NUM_CHANNELS][NUM_PORTS];
  tx_flit_t                flit_next [NUM_CHANNELS];
  logic [3:0]              channel_wanted;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        source[c][p] = head[p].payload;
        if (head[p].is_read) begin
          source[c][p][TAG_LSB +: 8] = alloc_tag[c];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      flit_next[c] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        flit_next[c].payload = flit_next[c].payload | ({DATA_WIDTH{select[c][p]}} & source[c][p]);
        flit_next[c].kind = flit_next[c].kind | ({3{select[c][p]}} & head[p].kind);
        flit_next[c].info[0] = flit_next[c].info[0] | (select[c][p] & head[p].closes);
      end
      channel_wanted[c] = |candidate[c];
    end
  end

  // FLIT REGISTERS
  // The data loads while any port asks for the channel, so the enable is early.
  always_ff @(posedge clk) begin
    if (reset) begin
      flit_valid <= '0;
    end else begin
      flit_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (channel_wanted[c]) begin
        flit[c] <= flit_next[c];
      end
    end
  end

  // TAG ALLOCATION
  request_t                head_request [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      head_request[p] = request_t'(head[p].payload);
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      alloc_valid[c] = 1'b0;
      alloc_entry[c] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (grant[c][p] && head[p].is_read) begin
          alloc_valid[c] = 1'b1;
        end
        alloc_entry[c].len = alloc_entry[c].len | ({8{pick_any[c][p]}} & head_request[p].len);
        alloc_entry[c].id = alloc_entry[c].id | ({8{pick_any[c][p]}} & head_request[p].id);
        alloc_entry[c].port = alloc_entry[c].port | ({2{pick_any[c][p]}} & 2'(p));
      end
    end
  end

  // CREDITS
  // Both next counts are formed from registers and the returned credits, so the
  // grant only selects between them at the end of the cycle.
  logic [7:0]              credit_kept [NUM_CHANNELS];
  logic [7:0]              credit_spent [NUM_CHANNELS];

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      credit_kept[c] = credit[c] + (credit_return_valid[c] ? 8'(credit_return_count[c]) : 8'd0);
      credit_spent[c] = credit[c] - 8'd1 + (credit_return_valid[c] ? 8'(credit_return_count[c]) : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (reset) begin
        credit[c] <= 8'(CREDITS);
      end else begin
        credit[c] <= granted[c] ? credit_spent[c] : credit_kept[c];
      end
    end
  end

  // ROUND-ROBIN POINTERS
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (reset) begin
        pointer[c] <= '0;
      end else begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (grant[c][p]) begin
            pointer[c] <= 2'(p + 1);
          end
        end
      end
    end
  end

  // W ORDER QUEUES
  // A ring of four entries for each channel. An AW grant writes its port at the
  // write index and the W beat with WLAST frees the entry at the read index. A
  // port holds at most one entry over all queues because its next AW follows its
  // WLAST, so a queue never overflows. w_turn holds the port at the head, ready
  // for the next cycle's eligibility, so the grant only selects its next value.
  // An AW and a closing W are never granted on one channel in one cycle.
  logic [3:0]              queue_push;
  logic [3:0]              queue_pop;
  logic [3:0]              queue_empty;
  logic [3:0]              queue_second [NUM_CHANNELS];

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      queue_push[c] = 1'b0;
      queue_pop[c] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        queue_push[c] = queue_push[c] | (grant[c][p] & head[p].is_address);
        queue_pop[c] = queue_pop[c] | (grant[c][p] & head[p].closes);
      end
      queue_empty[c] = ~|queue_valid[c];
      queue_second[c] = {4{queue_valid[c][2'(queue_read[c] + 2'd1)]}} & queue_port[c][2'(queue_read[c] + 2'd1)];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (reset) begin
        queue_valid[c] <= '0;
        queue_read[c] <= '0;
        queue_write[c] <= '0;
        w_turn[c] <= '0;
      end else begin
        if (queue_push[c]) begin
          queue_valid[c][queue_write[c]] <= 1'b1;
          queue_write[c] <= queue_write[c] + 2'd1;
        end
        if (queue_pop[c]) begin
          queue_valid[c][queue_read[c]] <= 1'b0;
          queue_read[c] <= queue_read[c] + 2'd1;
        end
        if (queue_pop[c]) begin
          w_turn[c] <= queue_second[c];
        end else if (queue_push[c] && queue_empty[c]) begin
          w_turn[c] <= grant[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_push[c] && queue_write[c] == 2'(i)) begin
          queue_port[c][i] <= grant[c];
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (!reset) begin
        assert (!(queue_push[c] && queue_valid[c][queue_write[c]]));
        assert (!(queue_pop[c] && !queue_valid[c][queue_read[c]]));
        assert (!(queue_push[c] && queue_pop[c]));
        assert (w_turn[c] == ({4{queue_valid[c][queue_read[c]]}} & queue_port[c][queue_read[c]]));
      end
    end
  end

endmodule
