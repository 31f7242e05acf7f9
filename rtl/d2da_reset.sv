// Reset synchronizer and registered, replicated reset distribution.
module d2da_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       rst_n_sync,
  output logic       reset_regs,
  output logic       reset_xbar,
  output logic [3:0] reset_port,
  output logic [3:0] reset_channel
);

  logic reset_root;

  d2da_sync u_sync (
    .clk,
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // DISTRIBUTION
  // One register stage per branch keeps the reset fan-out off the critical paths.
  always_ff @(posedge clk) begin
    reset_root <= ~rst_n_sync;
    reset_regs <= reset_root;
    reset_xbar <= reset_root;
    reset_port <= {4{reset_root}};
    reset_channel <= {4{reset_root}};
  end

endmodule
