// AHB-Lite register slave for windows, translation tables, link status and error counters.
module d2da_regs
  import d2da_pkg::*;
#(
  parameter int NUM_WINDOWS = 16
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      rst_n_sync,

  // AHB-LITE
  input  logic                      hsel,
  input  logic [31:0]               haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [2:0]                hburst,
  input  logic [3:0]                hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic                      hreadyout,
  output logic                      hresp,
  output logic [31:0]               hrdata,

  // ADDRESS MAP
  output window_t [NUM_WINDOWS-1:0] windows [NUM_PORTS],
  output logic [127:0]              table_valid [NUM_PORTS],
  output logic [3:0]                table_request,
  output logic [3:0]                table_write,
  output logic [6:0]                table_index [NUM_PORTS],
  output logic [63:0]               table_wdata [NUM_PORTS],
  input  logic [3:0]                table_done,
  input  logic [63:0]               table_rdata [NUM_PORTS],

  // STATUS
  input  logic [1:0]                link_state [NUM_CHANNELS],
  input  logic [3:0]                link_fatal,
  input  logic [3:0]                crc_error_event,
  input  logic [3:0]                replay_event,
  input  logic [3:0]                decerr_event
);

  localparam int SEGMENT_BITS = $clog2(TABLE_ENTRIES / NUM_WINDOWS);
  localparam int WINDOW_BITS = TABLE_INDEX_WIDTH - SEGMENT_BITS;
  localparam logic [5:0] MIN_SIZE_CODE = 6'(MIN_PAGE_BITS + SEGMENT_BITS);
  localparam logic [5:0] MAX_SIZE_CODE = 6'd47;
  localparam logic [31:0] ID_VALUE = 32'hD2DA0000 | 32'(NUM_WINDOWS);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_READ,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_LAST,
    PHASE_TABLE_START,
    PHASE_TABLE_WAIT
  } phase_t;

  function automatic logic size_refused(input logic [5:0] size_code);
    return (size_code < MIN_SIZE_CODE) | (size_code > MAX_SIZE_CODE);
  endfunction

  // ADDRESS PHASE
  logic         transfer;
  logic         held;                  // address phase sampled in reset, in wait states
  logic         held_first;            // first cycle of held
  logic         request_pending;       // first data phase cycle
  logic         first_error;           // first data cycle of a non-word transfer
  logic         first_read;
  logic         first_write;
  logic [15:2]  request_address;
  logic         request_write;
  logic         request_word;
  logic         request_low_block;     // 0x0000 to 0xFFFF
  logic         request_ctrl_offset;   // WIN_CTRL of a mapped window, bits 15:0
  logic         request_cmd_offset;    // TBL_CMD, bits 15:0

  assign transfer = hsel & hready & htrans[1];

  // TRANSFER IN RESET
  // A transfer sampled in the last edges of reset waits and starts its data phase
  // at the first edge out of reset. The synchronized rst_n lags the pin by two
  // edges, so held_first keeps a transfer of the first edge through that lag. A
  // new fall of rst_n drops the held transfer, so hreadyout goes high in reset.
  always_ff @(posedge clk) begin
    held <= reset & (transfer | (held & (rst_n_sync | held_first)));
    held_first <= reset & transfer;
  end

  // The first_* flags feed only hreadyout and hresp, to keep those output cones
  // short and apart from the phase logic.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_pending <= 1'b0;
      first_error <= 1'b0;
      first_read <= 1'b0;
      first_write <= 1'b0;
    end else if (held) begin
      request_pending <= 1'b1;
      first_error <= ~request_word;
      first_read <= request_word & ~request_write;
      first_write <= request_word & request_write;
    end else begin
      request_pending <= transfer;
      first_error <= transfer & (hsize != 3'b010);
      first_read <= transfer & (hsize == 3'b010) & ~hwrite;
      first_write <= transfer & (hsize == 3'b010) & hwrite;
    end
  end

  // The address decode is split between these flags and the first data phase
  // cycle, so that neither the late haddr nor hreadyout sees all of it.
  always_ff @(posedge clk) begin
    if (hready) begin
      request_address <= haddr[15:2];
      request_write <= hwrite;
      request_word <= hsize == 3'b010;
      request_low_block <= haddr[31:16] == 16'h0000;
      request_ctrl_offset <= (haddr[15:12] == 4'h1) & (haddr[3:0] == 4'h8) & (haddr[9:4] < 6'(NUM_WINDOWS));
      request_cmd_offset <= (haddr[15:12] == 4'h1) & (haddr[9:0] == 10'h308);
    end
  end

  // FIRST DATA PHASE CYCLE
  logic         request_map_block;     // 0x1000 to 0x1FFF
  logic         window_ctrl_request;
  logic         table_cmd_request;

  assign request_map_block = request_low_block & (request_address[15:12] == 4'h1);
  assign window_ctrl_request = request_low_block & request_ctrl_offset;
  assign table_cmd_request = request_low_block & request_cmd_offset;

  // WRITE DATA
  // Writes commit in the cycle after their data phase, from registered hwdata.
  logic [31:0]  write_data;
  logic [11:2]  write_address;
  logic         write_map_block;
  logic         write_commit;
  logic [1:0]   write_port;
  logic [1:0]   new_op;

  assign write_port = write_address[11:10];
  assign new_op = write_data[9:8];

  always_ff @(posedge clk) begin
    if (request_pending & request_write) begin
      write_data <= hwdata;
      write_address <= request_address[11:2];
      write_map_block <= request_map_block;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_commit <= 1'b0;
    end else begin
      write_commit <= request_pending & request_write & request_word & ~table_cmd_request;
    end
  end

  // RESPONSE
  phase_t       phase;
  phase_t       phase_next;
  logic         window_check;
  logic         ready_state;
  logic         error_state;

  assign window_check = (phase == PHASE_IDLE) & request_pending & request_word & request_write & window_ctrl_request;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_READ: phase_next = PHASE_IDLE;
      PHASE_ERROR_FIRST: phase_next = PHASE_ERROR_LAST;
      PHASE_ERROR_LAST: phase_next = PHASE_IDLE;
      PHASE_TABLE_START: phase_next = (new_op != 2'd0) ? PHASE_TABLE_WAIT : PHASE_IDLE;
      PHASE_TABLE_WAIT: phase_next = table_done[write_port] ? PHASE_IDLE : PHASE_TABLE_WAIT;
      default: begin
        if (~request_pending) begin
          phase_next = PHASE_IDLE;
        end else if (~request_word) begin
          phase_next = PHASE_ERROR_LAST;
        end else if (~request_write) begin
          phase_next = PHASE_READ;
        end else if (table_cmd_request) begin
          phase_next = PHASE_TABLE_START;
        end else begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase
    if (window_check & size_refused(hwdata[5:0])) begin
      phase_next = PHASE_ERROR_FIRST;
    end
  end

  // The size code on the bus decides only the response, and it enters the next
  // phase last, to keep WIN_CTRL at one wait state. The register is written from
  // write_data a cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      ready_state <= 1'b1;
      error_state <= 1'b0;
    end else begin
      phase <= phase_next;
      ready_state <= (phase_next == PHASE_IDLE) | (phase_next == PHASE_ERROR_LAST);
      error_state <= (phase_next == PHASE_ERROR_FIRST) | (phase_next == PHASE_ERROR_LAST);
    end
  end

  assign hreadyout = ready_state & ~held & ~first_error & ~first_read & ~(first_write & request_low_block & (request_ctrl_offset | request_cmd_offset));
  assign hresp = error_state | first_error;

  // WINDOW REGISTERS
  logic [WINDOW_BITS-1:0] write_window;
  logic         write_window_mapped;
  logic         base_low_write;
  logic         base_high_write;
  logic         ctrl_write;
  logic         window_enable [NUM_PORTS][NUM_WINDOWS];
  logic [5:0]   window_size [NUM_PORTS][NUM_WINDOWS];
  logic [35:0]  window_base [NUM_PORTS][NUM_WINDOWS];

  assign write_window = write_address[4 +: WINDOW_BITS];
  assign write_window_mapped = write_map_block & (write_address[9:4] < 6'(NUM_WINDOWS));
  assign base_low_write = write_commit & write_window_mapped & (write_address[3:2] == 2'd0);
  assign base_high_write = write_commit & write_window_mapped & (write_address[3:2] == 2'd1);
  assign ctrl_write = write_commit & write_window_mapped & (write_address[3:2] == 2'd2) & ~size_refused(write_data[5:0]);

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int w = 0; w < NUM_WINDOWS; w++) begin
        if (reset) begin
          window_enable[p][w] <= 1'b0;
          window_size[p][w] <= '0;
        end else if (ctrl_write & (write_port == 2'(p)) & (write_window == WINDOW_BITS'(w))) begin
          window_enable[p][w] <= write_data[31];
          window_size[p][w] <= write_data[5:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int w = 0; w < NUM_WINDOWS; w++) begin
        if ((write_port == 2'(p)) & (write_window == WINDOW_BITS'(w))) begin
          if (base_low_write) begin
            window_base[p][w][19:0] <= write_data[31:12];
          end
          if (base_high_write) begin
            window_base[p][w][35:20] <= write_data[15:0];
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int w = 0; w < NUM_WINDOWS; w++) begin
        windows[p][w].enable = window_enable[p][w];
        windows[p][w].size_code = window_size[p][w];
        windows[p][w].base = window_base[p][w];
      end
    end
  end

  // TABLE ACCESS
  logic         table_data_write;
  logic [1:0]   command_op [NUM_PORTS];
  logic [6:0]   command_index [NUM_PORTS];
  logic [31:0]  table_data_low [NUM_PORTS];
  logic [31:0]  table_data_high [NUM_PORTS];

  assign table_data_write = write_commit & write_map_block & (write_address[9:3] == 7'b1100000);

  // Every command takes the port's table slot, during which the requests between
  // the window compare and the table lookup keep the old entry and valid bit. The
  // valid bit changes with table_done, after the slot, and a lookup reads it in
  // the cycle after its macro read, so no request sees a new bit with an old entry.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (reset) begin
        table_request[p] <= 1'b0;
        command_op[p] <= '0;
        command_index[p] <= '0;
        table_valid[p] <= '0;
      end else if (write_port == 2'(p)) begin
        if (phase == PHASE_TABLE_START) begin
          command_op[p] <= new_op;
          command_index[p] <= write_data[6:0];
          table_request[p] <= new_op != 2'd0;
        end
        if ((phase == PHASE_TABLE_WAIT) & table_done[p]) begin
          table_request[p] <= 1'b0;
          if (command_op[p] == OP_WRITE) begin
            table_valid[p][command_index[p]] <= 1'b1;
          end
          if (command_op[p] == OP_CLEAR) begin
            table_valid[p][command_index[p]] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if ((phase == PHASE_TABLE_WAIT) & table_done[p] & (write_port == 2'(p)) & (command_op[p] == OP_READ)) begin
        table_data_low[p] <= table_rdata[p][31:0];
        table_data_high[p] <= table_rdata[p][63:32];
      end else if (table_data_write & (write_port == 2'(p))) begin
        if (~write_address[2]) begin
          table_data_low[p] <= write_data;
        end else begin
          table_data_high[p] <= write_data;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      table_write[p] = command_op[p] == OP_WRITE;
      table_index[p] = command_index[p];
      table_wdata[p] = {table_data_high[p], table_data_low[p]};
    end
  end

  // ERROR COUNTERS
  logic [15:0]  crc_errors [NUM_CHANNELS];
  logic [15:0]  replays [NUM_CHANNELS];
  logic [15:0]  decerrs [NUM_PORTS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (reset) begin
        crc_errors[i] <= '0;
        replays[i] <= '0;
        decerrs[i] <= '0;
      end else begin
        if (crc_error_event[i] & ~&crc_errors[i]) begin
          crc_errors[i] <= crc_errors[i] + 16'd1;
        end
        if (replay_event[i] & ~&replays[i]) begin
          replays[i] <= replays[i] + 16'd1;
        end
        if (decerr_event[i] & ~&decerrs[i]) begin
          decerrs[i] <= decerrs[i] + 16'd1;
        end
      end
    end
  end

  // READ SELECT
  // A read takes two wait states. The first decodes the address and samples the
  // status, the counters and TBL_CMD, which no write still to commit can change.
  // Window and table data registers are muxed in the second, after the write in
  // the cycle before the read has committed.
  logic [1:0]   request_port;
  logic         request_status_block;
  logic         request_window_mapped;
  logic         request_table_block;
  logic [31:0]  link_status;
  logic         command_valid [NUM_PORTS];
  logic [31:0]  early_data;

  assign request_port = request_address[11:10];
  assign request_status_block = request_low_block & (request_address[15:6] == '0);
  assign request_window_mapped = request_map_block & (request_address[9:4] < 6'(NUM_WINDOWS));
  assign request_table_block = request_map_block & (request_address[9:4] == 6'h30);

  always_comb begin
    link_status = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      link_status[2*c +: 2] = link_state[c];
      link_status[8 + c] = link_fatal[c];
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      command_valid[p] = table_valid[p][command_index[p]];
    end
  end

  always_comb begin
    early_data = '0;
    if (request_status_block) begin
      case (request_address[5:2])
        4'h0: early_data = ID_VALUE;
        4'h1: early_data = link_status;
        4'h4, 4'h5, 4'h6, 4'h7: early_data = {16'h0000, crc_errors[request_address[3:2]]};
        4'h8, 4'h9, 4'hA, 4'hB: early_data = {16'h0000, replays[request_address[3:2]]};
        4'hC, 4'hD, 4'hE, 4'hF: early_data = {16'h0000, decerrs[request_address[3:2]]};
        default: early_data = '0;
      endcase
    end
    if (request_table_block & (request_address[3:2] == 2'd2)) begin
      early_data = {command_valid[request_port], 21'd0, command_op[request_port], 1'b0, command_index[request_port]};
    end
  end

  logic [31:0]  read_early;
  logic         read_base_low;
  logic         read_base_high;
  logic         read_ctrl;
  logic         read_window [NUM_PORTS][NUM_WINDOWS];  // one-hot
  logic         read_table_low [NUM_PORTS];            // one-hot
  logic         read_table_high [NUM_PORTS];           // one-hot

  always_ff @(posedge clk) begin
    if (request_pending & ~request_write) begin
      read_early <= early_data;
      read_base_low <= request_address[3:2] == 2'd0;
      read_base_high <= request_address[3:2] == 2'd1;
      read_ctrl <= request_address[3:2] == 2'd2;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int w = 0; w < NUM_WINDOWS; w++) begin
          read_window[p][w] <= request_window_mapped & (request_port == 2'(p)) & (request_address[4 +: WINDOW_BITS] == WINDOW_BITS'(w));
        end
        read_table_low[p] <= request_table_block & (request_port == 2'(p)) & (request_address[3:2] == 2'd0);
        read_table_high[p] <= request_table_block & (request_port == 2'(p)) & (request_address[3:2] == 2'd1);
      end
    end
  end

  // READ DATA
  logic         entry_enable;
  logic [5:0]   entry_size;
  logic [35:0]  entry_base;
  logic [31:0]  read_data;

  always_comb begin
    entry_enable = 1'b0;
    entry_size = '0;
    entry_base = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int w = 0; w < NUM_WINDOWS; w++) begin
        entry_enable = entry_enable | (read_window[p][w] & window_enable[p][w]);
        entry_size = entry_size | ({6{read_window[p][w]}} & window_size[p][w]);
        entry_base = entry_base | ({36{read_window[p][w]}} & window_base[p][w]);
      end
    end
  end

  always_comb begin
    read_data = read_early;
    if (read_base_low) begin
      read_data = read_data | {entry_base[19:0], 12'h000};
    end
    if (read_base_high) begin
      read_data = read_data | {16'h0000, entry_base[35:20]};
    end
    if (read_ctrl) begin
      read_data = read_data | {entry_enable, 25'd0, entry_size};
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_data = read_data | ({32{read_table_low[p]}} & table_data_low[p]) | ({32{read_table_high[p]}} & table_data_high[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_READ) begin
      hrdata <= read_data;
    end
  end

endmodule
