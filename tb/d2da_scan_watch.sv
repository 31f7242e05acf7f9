package d2da_scan_watch_pkg;
  int watched = 0;
endpackage

// Chip and write enable at the pins of one SRAM macro, against the block's scan_en pin.
module d2da_scan_watch (
  input logic clk,
  input logic ce,
  input logic we,
  input logic scan_en
);
  import d2da_ref_pkg::*;
  import d2da_scan_watch_pkg::*;

  localparam int MACROS = 24;

  int     scan_cycles = 0;
  longint last_access = -1000;
  bit     scan_before = 0;

  initial begin
    watched++;
  end

  always @(posedge clk) begin
    if (scan_en) begin
      scan_cycles++;
      if (ce || we) begin
        fail($sformatf("%m: chip enable %0d and write enable %0d while scan_en is 1", ce, we));
      end
    end else if (ce) begin
      last_access = cycle;
    end

    // Show when a macro was idle as the pulse began, which would leave its gate untested.
    if (scan_en && !scan_before && cycle - last_access > 16) begin
      $display("scan watch: %m had no access in the 16 cycles before scan_en rose");
    end
    scan_before = scan_en;
  end

  final begin
    if (watched != MACROS) begin
      fail($sformatf("scan watch: %0d macros watched, expected %0d", watched, MACROS));
    end else if (d2da_tb.test_name == "reset" && scan_cycles == 0) begin
      fail($sformatf("%m: scan_en never rose during the run"));
    end
  end
endmodule

bind fakeram7_128x64 d2da_scan_watch u_scan_watch (.clk(clk), .ce(ce_in), .we(we_in), .scan_en(d2da_tb.pin_scan_en));
bind fakeram7_64x256 d2da_scan_watch u_scan_watch (.clk(clk), .ce(ce_in), .we(we_in), .scan_en(d2da_tb.pin_scan_en));
bind fakeram7_64x28 d2da_scan_watch u_scan_watch (.clk(clk), .ce(ce_in), .we(we_in), .scan_en(d2da_tb.pin_scan_en));
bind fakeram7_256x34 d2da_scan_watch u_scan_watch (.clk(clk), .ce(ce_in), .we(we_in), .scan_en(d2da_tb.pin_scan_en));
