// Wrapper of the 64-word by 28-bit single-port SRAM macro.
module d2da_sram_64x28 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [27:0]  wdata,
  output logic [27:0]  rdata
);

  // Enables are held off during scan shift, so shifting never writes the array.
  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we & ~scan_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
