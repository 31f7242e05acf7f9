// Response crossbar from the four receive channels to the ports' R and B outputs.
module d2da_rsp_xbar
  import d2da_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  // RX CHANNELS
  input  logic [3:0] beat_valid,
  input  rx_beat_t   beat [NUM_CHANNELS],
  output logic [3:0] beat_ready,

  // PORTS
  output logic [3:0] r_valid,
  output r_beat_t    r_beat [NUM_PORTS],
  input  logic [3:0] r_ready,
  output logic [3:0] b_valid,
  output b_beat_t    b_beat [NUM_PORTS],
  input  logic [3:0] b_ready
);

  // Rotating priority: channel first is served first, then first + 1 and so on.
  function automatic logic [3:0] arbitrate(input logic [3:0] candidates, input logic [1:0] first);
    logic [3:0] picked;
    logic [3:0] ahead;
    logic [1:0] place [NUM_CHANNELS];    // turns after first, modulo 4
    for (int d = 0; d < NUM_CHANNELS; d++) begin
      place[d] = d[1:0] - first;
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int d = 0; d < NUM_CHANNELS; d++) begin
        ahead[d] = place[d] < place[c];
      end
      picked[c] = candidates[c] & ~|(candidates & ahead);
    end
    return picked;
  endfunction

  // HEAD REQUESTS
  logic [3:0]    r_wanted [NUM_PORTS];     // by channel
  logic [3:0]    b_wanted [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        r_wanted[p][c] = beat_valid[c] & ~beat[c].is_b & (beat[c].port == 2'(p));
        b_wanted[p][c] = beat_valid[c] & beat[c].is_b & (beat[c].port == 2'(p));
      end
    end
  end

  // R ARBITRATION
  // A port stays with one channel from the first beat of a burst to its last,
  // so beats of two bursts never mix on a port.
  logic [3:0]    burst_open;
  logic [3:0]    burst_channel [NUM_PORTS];  // one-hot
  logic [1:0]    r_pointer [NUM_PORTS];
  logic [3:0]    r_space;
  logic [3:0]    r_take [NUM_PORTS];         // by channel
  logic [3:0]    r_push;
  logic [3:0]    r_last;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [3:0] candidates;
      candidates = burst_open[p] ? (r_wanted[p] & burst_channel[p]) : r_wanted[p];
      r_take[p] = {4{r_space[p]}} & arbitrate(candidates, r_pointer[p]);
      r_push[p] = |r_take[p];
      r_last[p] = 1'b0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        r_last[p] = r_last[p] | (r_take[p][c] & beat[c].last);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_open <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        r_pointer[p] <= '0;
      end
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (r_push[p]) begin
          burst_open[p] <= ~r_last[p];
          for (int c = 0; c < NUM_CHANNELS; c++) begin
            if (r_take[p][c]) begin
              r_pointer[p] <= 2'(c + 1);
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (r_push[p]) begin
        burst_channel[p] <= r_take[p];
      end
    end
  end

  // B ARBITRATION
  logic [1:0]    b_pointer [NUM_PORTS];
  logic [3:0]    b_space;
  logic [3:0]    b_take [NUM_PORTS];
  logic [3:0]    b_push;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      b_take[p] = {4{b_space[p]}} & arbitrate(b_wanted[p], b_pointer[p]);
      b_push[p] = |b_take[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (reset) begin
        b_pointer[p] <= '0;
      end else begin
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          if (b_take[p][c]) begin
            b_pointer[p] <= 2'(c + 1);
          end
        end
      end
    end
  end

  // CHANNEL READY
  // Each head goes to exactly one port and kind, so at most one take is set.
  always_comb begin
    beat_ready = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      beat_ready = beat_ready | r_take[p] | b_take[p];
    end
  end

  // BEAT MUX
  r_beat_t       r_incoming [NUM_PORTS];
  b_beat_t       b_incoming [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      r_incoming[p] = '0;
      b_incoming[p] = '0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        r_incoming[p].id = r_incoming[p].id | ({8{r_take[p][c]}} & beat[c].id);
        r_incoming[p].resp = r_incoming[p].resp | ({2{r_take[p][c]}} & beat[c].resp);
        r_incoming[p].last = r_incoming[p].last | (r_take[p][c] & beat[c].last);
        r_incoming[p].data = r_incoming[p].data | ({DATA_WIDTH{r_take[p][c]}} & beat[c].data);
        b_incoming[p].id = b_incoming[p].id | ({8{b_take[p][c]}} & beat[c].id);
        b_incoming[p].resp = b_incoming[p].resp | ({2{b_take[p][c]}} & beat[c].resp);
      end
    end
  end

  // R OUTPUT REGISTERS
  // r_beat is driven by the head register. The skid register takes a beat that
  // arrives while the head waits, so the channels see a registered ready.
  logic [3:0]    r_skid_valid;
  r_beat_t       r_skid [NUM_PORTS];
  logic [3:0]    r_head_load;

  assign r_space = ~r_skid_valid;
  assign r_head_load = ~r_valid | r_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= '0;
      r_skid_valid <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (r_head_load[p]) begin
          r_valid[p] <= r_skid_valid[p] | r_push[p];
        end
      end
      r_skid_valid <= ~r_head_load & (r_skid_valid | r_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (r_head_load[p]) begin
        r_beat[p] <= r_skid_valid[p] ? r_skid[p] : r_incoming[p];
      end
      if (!r_skid_valid[p] && r_push[p]) begin
        r_skid[p] <= r_incoming[p];
      end
    end
  end

  // B OUTPUT REGISTERS
  logic [3:0]    b_skid_valid;
  b_beat_t       b_skid [NUM_PORTS];
  logic [3:0]    b_head_load;

  assign b_space = ~b_skid_valid;
  assign b_head_load = ~b_valid | b_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= '0;
      b_skid_valid <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (b_head_load[p]) begin
          b_valid[p] <= b_skid_valid[p] | b_push[p];
        end
      end
      b_skid_valid <= ~b_head_load & (b_skid_valid | b_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (b_head_load[p]) begin
        b_beat[p] <= b_skid_valid[p] ? b_skid[p] : b_incoming[p];
      end
      if (!b_skid_valid[p] && b_push[p]) begin
        b_skid[p] <= b_incoming[p];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (!reset) begin
        assert (!(beat_ready[c] && !beat_valid[c]));
      end
    end
  end

endmodule
