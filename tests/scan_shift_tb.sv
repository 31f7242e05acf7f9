// Scan shift testbench of the gate-level netlist: every chain is flushed with known patterns.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "d2da_ports.svh"
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int MARGIN = 64;
  localparam int PHASE = SCAN_MAX_LENGTH + MARGIN;
  localparam int CYCLES = 2 * PHASE;

  always #(PERIOD / 2) clk = ~clk;

  d2da dut (.*);

  // PATTERNS
  // Alternating runs of chain + 1 bits, then a walking one every chain + 7 bits.
  function automatic bit pattern(int chain, int cycle);
    if (cycle < PHASE) begin
      return ((cycle / (chain + 1)) % 2) == 1;
    end
    return ((cycle - PHASE) % (chain + 7)) == 0;
  endfunction

  // MACRO ENABLES DURING SHIFT
  int macro_violations [MACROS];

  for (genvar index = 0; index < MACROS; index++) begin : g_macro
    assert property (@(posedge clk) scan_en |-> !macro_chip_enable[index] && !macro_write_enable[index])
    else begin
      macro_violations[index]++;
      if (macro_violations[index] <= 3) begin
        $error("%s: ce_in %b, we_in %b at a clock edge during shift", MACRO_NAME[index],
               $sampled(macro_chip_enable[index]), $sampled(macro_write_enable[index]));
      end
    end
  end

  // SHIFT AND COMPARE
  bit seen [SCAN_CHAINS][CYCLES];
  int mismatches [SCAN_CHAINS];
  int unknown [SCAN_CHAINS];
  int checked [SCAN_CHAINS];

  // The delay and polarity at which a chain's output follows its input over the last
  // phase, searched independently of the traced length. Returns -1 where none fits.
  function automatic int measured_length(int chain, output bit inverts);
    for (int delay = 1; delay <= CYCLES - PHASE; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1'b1;
        for (int cycle = CYCLES - PHASE; cycle < CYCLES && fits; cycle++) begin
          fits = seen[chain][cycle] == (pattern(chain, cycle - delay) ^ polarity[0]);
        end
        if (fits) begin
          inverts = polarity[0];
          return delay;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    int failed_chains;
    int failed_macros;

    // INITIAL RESET
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        logic value;
        value = scan_out[chain];
        seen[chain][cycle] = value === 1'b1;
        if (cycle >= SCAN_LENGTH[chain]) begin
          bit expected;
          expected = pattern(chain, cycle - SCAN_LENGTH[chain]) ^ SCAN_INVERTS[chain];
          checked[chain]++;
          if ($isunknown(value)) begin
            unknown[chain]++;
          end
          if (value !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle, value, expected);
            end
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    // REPORT
    failed_chains = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      bit inverts;
      int length;
      length = measured_length(chain, inverts);
      $display("chain %2d: traced %0d flops%s, measured %s, %0d bits checked, %0d mismatches, %0d unknown",
               chain, SCAN_LENGTH[chain], SCAN_INVERTS[chain] ? " inverting" : "",
               length < 0 ? "no length" : $sformatf("%0d%s", length, inverts ? " inverting" : ""),
               checked[chain], mismatches[chain], unknown[chain]);
      if (mismatches[chain] > 0 || length != SCAN_LENGTH[chain] || inverts != SCAN_INVERTS[chain]) begin
        failed_chains++;
        $error("chain %0d does not shift as traced", chain);
      end
    end
    failed_macros = 0;
    for (int index = 0; index < MACROS; index++) begin
      if (macro_violations[index] > 0) begin
        failed_macros++;
        $error("%s has ce_in or we_in asserted at %0d clock edges during shift", MACRO_NAME[index],
               macro_violations[index]);
      end
    end
    $display("%0d of %0d macros have an enable asserted during shift", failed_macros, MACROS);

    if (failed_chains > 0 || failed_macros > 0) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
