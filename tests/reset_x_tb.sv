// Reset testbench from an unknown state: no control output stays unknown once reset has acted.
`timescale 1ns/1ps

module reset_x_tb;

  `include "d2da_ports.svh"

  localparam realtime PERIOD = 10ns;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 64;
  localparam int CONTROLS = 26;

  // The synchronizer and the two distribution stages put the logic into reset at the fourth
  // edge after rst_n falls. Two more edges are allowed for the registered outputs.
  localparam int RESET_ACTS = 6;

  always #(PERIOD / 2) clk = ~clk;

  d2da dut (.*);

  // CONTROL OUTPUTS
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

  function automatic int unknown_count();
    int count = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      count += $isunknown(control[CONTROLS - 1 - index]);
    end
    return count;
  endfunction

  int unknown_edges [CONTROLS];
  int first_unknown [CONTROLS];

  initial begin
    int errors;
    int unknown_at_start;
    int first_known;

    errors = 0;
    first_known = -1;

    // Before the first edge every register is unknown. Outputs that are known here
    // would mean the simulation did not start from X.
    #1;
    unknown_at_start = unknown_count();
    $display("unknown control outputs before the first edge: %0d of %0d", unknown_at_start, CONTROLS);
    if (unknown_at_start == 0) begin
      errors++;
      $error("every control output is known before any clock edge, so the state did not start unknown");
    end

    // RESET AND RUN
    for (int edge_count = 1; edge_count <= RESET_CYCLES + RUN_CYCLES; edge_count++) begin
      @(negedge clk);
      if (edge_count == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
      if (first_known < 0 && unknown_count() == 0) begin
        first_known = edge_count;
      end
      if (edge_count >= RESET_ACTS) begin
        for (int index = 0; index < CONTROLS; index++) begin
          if ($isunknown(control[CONTROLS - 1 - index])) begin
            if (unknown_edges[index] == 0) begin
              first_unknown[index] = edge_count;
            end
            unknown_edges[index]++;
          end
        end
      end
    end

    // REPORT
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_edges[index] > 0) begin
        errors++;
        $error("%s is unknown after %0d of the checked edges, first after edge %0d, and %b at the end",
               CONTROL_NAME[index], unknown_edges[index], first_unknown[index], control[CONTROLS - 1 - index]);
      end
    end
    if (first_known < 0) begin
      $display("control outputs never all known, checked from edge %0d to %0d, rst_n released after edge %0d",
               RESET_ACTS, RESET_CYCLES + RUN_CYCLES, RESET_CYCLES);
    end else begin
      $display("control outputs all known from edge %0d, checked from edge %0d to %0d, rst_n released after edge %0d",
               first_known, RESET_ACTS, RESET_CYCLES + RUN_CYCLES, RESET_CYCLES);
    end
    if (errors > 0) begin
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
