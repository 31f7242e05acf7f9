// Wrapper of the 256-word by 34-bit single-port SRAM macro.
module d2da_sram_256x34 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [33:0]  wdata,
  output logic [33:0]  rdata
);

  // Enables are held off during scan shift, so shifting never writes the array.
  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we & ~scan_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
