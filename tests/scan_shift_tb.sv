// Scan shift and test-mode exit testbench of the gate-level netlist.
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

  // TEST-MODE EXIT
  // The synchronizer and reset distribution flops are on the chains, so after scan_en
  // falls the logic runs on shifted data for four edges before the reset reaches it.
  // rst_n must therefore already be low at the first functional edge.
  localparam int RANDOM_SHIFT = SCAN_MAX_LENGTH + MARGIN;
  localparam int RESET_STAGES = 4;  // synchronizer, root and branch flops
  localparam int RESET_END_LIMIT = 32;
  localparam int BUS_TIMEOUT = 64;
  localparam int MAX_WINDOWS = 48;  // window slots below TBL_DATA_LO
  localparam int PORTS = 4;
  localparam int TABLE_ENTRIES = 128;
  localparam int CONTROLS = 26;

  wire [CONTROLS-1:0] control = {
    axi0_awready, axi0_wready, axi0_arready, axi0_bvalid, axi0_rvalid,
    axi1_awready, axi1_wready, axi1_arready, axi1_bvalid, axi1_rvalid,
    axi2_awready, axi2_wready, axi2_arready, axi2_bvalid, axi2_rvalid,
    axi3_awready, axi3_wready, axi3_arready, axi3_bvalid, axi3_rvalid,
    phy_tx0_valid, phy_tx1_valid, phy_tx2_valid, phy_tx3_valid,
    ahb_hreadyout, ahb_hresp
  };

  localparam string CONTROL_NAME [CONTROLS] = '{
    "axi0_awready", "axi0_wready", "axi0_arready", "axi0_bvalid", "axi0_rvalid",
    "axi1_awready", "axi1_wready", "axi1_arready", "axi1_bvalid", "axi1_rvalid",
    "axi2_awready", "axi2_wready", "axi2_arready", "axi2_bvalid", "axi2_rvalid",
    "axi3_awready", "axi3_wready", "axi3_arready", "axi3_bvalid", "axi3_rvalid",
    "phy_tx0_valid", "phy_tx1_valid", "phy_tx2_valid", "phy_tx3_valid",
    "ahb_hreadyout", "ahb_hresp"
  };

  wire [3:0] phy_valid = {phy_tx3_valid, phy_tx2_valid, phy_tx1_valid, phy_tx0_valid};

  // CONTROL OUTPUTS AFTER THE EXIT
  bit watch_controls;
  int watched_edges;
  int unknown_edges [CONTROLS];

  always @(negedge clk) begin
    if (watch_controls) begin
      watched_edges++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[CONTROLS - 1 - index])) begin
          unknown_edges[index]++;
        end
      end
    end
  end

  // AHB-LITE MASTER
  // One transfer at a time, started at a falling edge with the bus idle. ahb_hready
  // follows ahb_hreadyout, as on a bus with this slave alone.
  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit okay, output bit hung);
    int waits;

    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    @(negedge clk);

    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : '0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < BUS_TIMEOUT) begin
      ahb_hready = ahb_hreadyout;
      @(negedge clk);
      waits++;
    end
    read_data = ahb_hrdata;
    hung = ahb_hreadyout !== 1'b1;
    okay = !hung && ahb_hresp === 1'b0;
    ahb_hready = 1'b1;
    @(negedge clk);
  endtask

  function automatic logic [31:0] window_control_address(int port, int window);
    return 32'h1008 + 32'h400 * port + 32'h10 * window;
  endfunction

  function automatic logic [31:0] table_command_address(int port);
    return 32'h1308 + 32'h400 * port;
  endfunction

  task automatic test_mode_exit(output int failures);
    int reset_cycles;
    int reset_lead;
    bit release_early;
    int edge_count;
    int reset_seen;
    int reset_end;
    int windows;
    logic [31:0] data;
    bit okay;
    bit hung;
    int bus_errors;
    int windows_read;
    int windows_set;
    int windows_enabled;
    int windows_unknown;
    int entries_read;
    int entries_set;
    int entries_unknown;
    int echo_errors;
    int unknown_controls;
    int shift_violations;

    failures = 0;
    reset_cycles = 8;
    reset_lead = 1;
    release_early = $test$plusargs("exit_release_early");
    void'($value$plusargs("exit_reset_cycles=%d", reset_cycles));
    void'($value$plusargs("exit_reset_lead=%d", reset_lead));
    if (release_early) begin
      reset_lead = reset_lead < 2 ? 2 : reset_lead;
    end
    if (reset_cycles < 0 || reset_lead < 0) begin
      $fatal(1, "exit_reset_cycles and exit_reset_lead must not be negative");
    end

    // Random shift
    shift_violations = 0;
    for (int index = 0; index < MACROS; index++) begin
      shift_violations -= macro_violations[index];
    end
    $display("test-mode exit: seed %0d, %0d cycles of random shift", $get_initial_random_seed(), RANDOM_SHIFT);
    for (int cycle = 0; cycle < RANDOM_SHIFT; cycle++) begin
      @(negedge clk);
      scan_in = 16'($urandom());
      if (cycle == RANDOM_SHIFT - reset_lead) begin
        rst_n = 1'b0;
      end
      if (release_early && cycle == RANDOM_SHIFT - 1) begin
        rst_n = 1'b1;
      end
    end

    // Exit sequence
    // rst_n falls a cycle ahead of scan_en by default, because it is asynchronous at the pin
    // and must have settled low by the first functional edge.
    if (release_early) begin
      $display("test-mode exit: rst_n low for %0d shift cycles, released 1 cycle before scan_en falls (bad sequence)",
               reset_lead - 1);
    end else begin
      $display("test-mode exit: rst_n low %0d cycles before and %0d cycles after scan_en falls", reset_lead,
               reset_cycles);
    end
    @(negedge clk);
    for (int index = 0; index < MACROS; index++) begin
      shift_violations += macro_violations[index];
    end
    scan_en = 1'b0;
    scan_in = '0;
    if (!release_early) begin
      rst_n = 1'b0;
    end
    if (reset_cycles == 0) begin
      rst_n = 1'b1;
    end

    // Every phy_tx valid low shows the reset at the ports, and every one high again its end.
    // Before the reset stages have passed, the valid flops still hold shifted data.
    edge_count = 0;
    reset_seen = 0;
    reset_end = 0;
    while (reset_end == 0 && edge_count < reset_cycles + RESET_END_LIMIT) begin
      @(negedge clk);
      edge_count++;
      if (edge_count == reset_cycles) begin
        rst_n = 1'b1;
      end
      if (reset_seen == 0 && edge_count > RESET_STAGES && phy_valid === 4'b0000) begin
        reset_seen = edge_count;
      end else if (reset_seen > 0 && edge_count > reset_cycles && phy_valid === 4'b1111) begin
        reset_end = edge_count;
      end
    end
    if (reset_end == 0) begin
      failures++;
      $error("reset not seen to act and end at phy_tx valid within %0d edges after rst_n rose", RESET_END_LIMIT);
    end else begin
      $display("test-mode exit: reset seen at phy_tx valid after edge %0d, ended after edge %0d", reset_seen,
               reset_end);
    end
    watch_controls = 1'b1;

    // Window and table valid bits
    bus_errors = 0;
    ahb_transfer(1'b0, 32'h0000, '0, data, okay, hung);
    if (!okay || $isunknown(data) || data[31:16] != 16'hD2DA || data[15:0] == 0 || data[15:0] > MAX_WINDOWS) begin
      bus_errors++;
      $error("ID reads %h (okay %b), not D2DA and a window count", data, okay);
      windows = 0;
    end else begin
      windows = data[15:0];
    end

    windows_read = 0;
    windows_set = 0;
    windows_enabled = 0;
    windows_unknown = 0;
    for (int port = 0; port < PORTS && bus_errors == 0; port++) begin
      for (int window = 0; window < windows && bus_errors == 0; window++) begin
        ahb_transfer(1'b0, window_control_address(port, window), '0, data, okay, hung);
        if (!okay) begin
          bus_errors++;
          $error("WIN_CTRL of port %0d, window %0d: %s", port, window, hung ? "bus hung" : "ERROR response");
          break;
        end
        windows_read++;
        if ($isunknown(data)) begin
          windows_unknown++;
        end else if (data != 0) begin
          windows_set++;
          windows_enabled += data[31];
        end
        if (data !== 0 && windows_set + windows_unknown <= 3) begin
          $display("port %0d, window %0d: WIN_CTRL reads %h, enable %b", port, window, data, data[31]);
        end
      end
    end

    // TBL_CMD with command 0 only records the index, and its read returns the valid bit of that entry.
    entries_read = 0;
    entries_set = 0;
    entries_unknown = 0;
    echo_errors = 0;
    for (int port = 0; port < PORTS && bus_errors == 0; port++) begin
      for (int entry = 0; entry < TABLE_ENTRIES && bus_errors == 0; entry++) begin
        ahb_transfer(1'b1, table_command_address(port), 32'(entry), data, okay, hung);
        if (okay) begin
          ahb_transfer(1'b0, table_command_address(port), '0, data, okay, hung);
        end
        if (!okay) begin
          bus_errors++;
          $error("TBL_CMD of port %0d, entry %0d: %s", port, entry, hung ? "bus hung" : "ERROR response");
          break;
        end
        entries_read++;
        if ($isunknown(data[31])) begin
          entries_unknown++;
        end else if (data[31]) begin
          entries_set++;
        end
        if (data[30:0] !== 31'(entry)) begin
          echo_errors++;
        end
        if (data[31] !== 1'b0 && entries_set + entries_unknown <= 3) begin
          $display("port %0d, entry %0d: TBL_CMD reads %h, valid %b", port, entry, data, data[31]);
        end
      end
    end
    watch_controls = 1'b0;

    // Exit report
    $display("test-mode exit: %0d of %0d WIN_CTRL read, %0d enabled, %0d not 0, %0d unknown", windows_read,
             PORTS * windows, windows_enabled, windows_set, windows_unknown);
    $display("test-mode exit: %0d of %0d table entries read, %0d valid, %0d unknown, %0d index echoes wrong",
             entries_read, PORTS * TABLE_ENTRIES, entries_set, entries_unknown, echo_errors);
    unknown_controls = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_edges[index] > 0) begin
        unknown_controls++;
        $error("%s is unknown at %0d of %0d edges after the exit", CONTROL_NAME[index], unknown_edges[index],
               watched_edges);
      end
    end
    $display("test-mode exit: %0d of %0d control outputs unknown over %0d edges", unknown_controls, CONTROLS,
             watched_edges);
    if (windows_read < PORTS * windows || entries_read < PORTS * TABLE_ENTRIES) begin
      failures++;
    end
    if (windows_set > 0 || windows_unknown > 0) begin
      failures++;
      $error("%0d WIN_CTRL registers are not 0 or unknown after the exit", windows_set + windows_unknown);
    end
    if (entries_set > 0 || entries_unknown > 0) begin
      failures++;
      $error("%0d table entries are valid or unknown after the exit", entries_set + entries_unknown);
    end
    if (shift_violations > 0) begin
      failures++;
      $error("macro enables asserted at %0d clock edges during the random shift", shift_violations);
    end
    failures += bus_errors + echo_errors + unknown_controls;
    $display("TEST-MODE EXIT %s", failures > 0 ? "FAIL" : "PASS");
  endtask

  initial begin
    int failed_chains;
    int failed_macros;
    int exit_failures;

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

    test_mode_exit(exit_failures);

    if (failed_chains > 0 || failed_macros > 0 || exit_failures > 0) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
