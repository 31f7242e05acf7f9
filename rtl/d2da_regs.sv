// AHB-Lite register slave for windows, translation tables, link status and error counters.
module d2da_regs
  import d2da_pkg::*;
#(
  parameter int NUM_WINDOWS = 16
) (
  input  logic                      clk,
  input  logic                      reset,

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

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_ACCESS,
    PHASE_READ,
    PHASE_WINDOW_CHECK,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_LAST,
    PHASE_TABLE_START,
    PHASE_TABLE_WAIT
  } phase_t;

  // ADDRESS PHASE
  logic         transfer;
  logic         map_block;             // 0x1000 to 0x1FFF
  logic         window_ctrl_address;
  logic         table_cmd_address;

  assign transfer = hsel & hready & htrans[1];
  assign map_block = haddr[31:12] == 20'h00001;
  assign window_ctrl_address = map_block & (haddr[3:0] == 4'h8) & (haddr[9:4] < 6'(NUM_WINDOWS));
  assign table_cmd_address = map_block & (haddr[9:0] == 10'h308);

  // DATA PHASE
  phase_t       phase;
  phase_t       phase_next;
  logic [15:2]  data_address;
  logic         data_low_block;        // data_address in 0x0000 to 0xFFFF
  logic         data_write;
  logic [1:0]   data_port;
  logic [WINDOW_BITS-1:0] data_window;
  logic         data_window_mapped;
  logic [1:0]   command_op [NUM_PORTS];
  logic [6:0]   command_index [NUM_PORTS];
  logic         size_refused;
  logic [1:0]   new_op;

  assign data_port = data_address[11:10];
  assign data_window = data_address[4 +: WINDOW_BITS];
  assign data_window_mapped = (data_address[15:12] == 4'h1) & (data_address[9:4] < 6'(NUM_WINDOWS));
  assign size_refused = (hwdata[5:0] < MIN_SIZE_CODE) | (hwdata[5:0] > MAX_SIZE_CODE);
  assign new_op = hwdata[9:8];

  always_ff @(posedge clk) begin
    if (transfer) begin
      data_address <= haddr[15:2];
      data_low_block <= haddr[31:16] == 16'h0000;
      data_write <= hwrite;
    end
  end

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_WINDOW_CHECK: phase_next = size_refused ? PHASE_ERROR_FIRST : PHASE_IDLE;
      PHASE_READ: phase_next = PHASE_ACCESS;
      PHASE_ERROR_FIRST: phase_next = PHASE_ERROR_LAST;
      PHASE_TABLE_START: phase_next = (new_op == OP_WRITE) | (new_op == OP_READ) ? PHASE_TABLE_WAIT : PHASE_IDLE;
      PHASE_TABLE_WAIT: phase_next = table_done[data_port] ? PHASE_IDLE : PHASE_TABLE_WAIT;
      default: begin
        if (~transfer) begin
          phase_next = PHASE_IDLE;
        end else if (hsize != 3'b010) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (hwrite & window_ctrl_address) begin
          phase_next = PHASE_WINDOW_CHECK;
        end else if (hwrite & table_cmd_address) begin
          phase_next = PHASE_TABLE_START;
        end else if (~hwrite) begin
          phase_next = PHASE_READ;
        end else begin
          phase_next = PHASE_ACCESS;
        end
      end
    endcase
  end

  // Reads take one wait state, so hrdata leaves a register; the read mux over
  // every window register cannot meet the AHB output delay. WIN_CTRL writes
  // take one too, because the size code in the late hwdata decides the response.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      phase <= phase_next;
      hreadyout <= (phase_next == PHASE_IDLE) | (phase_next == PHASE_ACCESS) | (phase_next == PHASE_ERROR_LAST);
      hresp <= (phase_next == PHASE_ERROR_FIRST) | (phase_next == PHASE_ERROR_LAST);
    end
  end

  // WINDOW REGISTERS
  logic         write_access;
  logic         window_enable [NUM_PORTS][NUM_WINDOWS];
  logic [5:0]   window_size [NUM_PORTS][NUM_WINDOWS];
  logic [35:0]  window_base [NUM_PORTS][NUM_WINDOWS];

  assign write_access = (phase == PHASE_ACCESS) & data_write & data_low_block;

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int w = 0; w < NUM_WINDOWS; w++) begin
        if (reset) begin
          window_enable[p][w] <= 1'b0;
          window_size[p][w] <= '0;
        end else if ((phase == PHASE_WINDOW_CHECK) & ~size_refused & (data_port == 2'(p)) & (data_window == WINDOW_BITS'(w))) begin
          window_enable[p][w] <= hwdata[31];
          window_size[p][w] <= hwdata[5:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int w = 0; w < NUM_WINDOWS; w++) begin
        if (write_access & data_window_mapped & (data_port == 2'(p)) & (data_window == WINDOW_BITS'(w))) begin
          if (data_address[3:2] == 2'd0) begin
            window_base[p][w][19:0] <= hwdata[31:12];
          end
          if (data_address[3:2] == 2'd1) begin
            window_base[p][w][35:20] <= hwdata[15:0];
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
  logic [31:0]  table_data_low [NUM_PORTS];
  logic [31:0]  table_data_high [NUM_PORTS];

  assign table_data_write = write_access & (data_address[15:12] == 4'h1) & (data_address[9:3] == 7'b1100000);

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (reset) begin
        table_request[p] <= 1'b0;
        command_op[p] <= '0;
        command_index[p] <= '0;
        table_valid[p] <= '0;
      end else if (data_port == 2'(p)) begin
        if (phase == PHASE_TABLE_START) begin
          command_op[p] <= new_op;
          command_index[p] <= hwdata[6:0];
          table_request[p] <= (new_op == OP_WRITE) | (new_op == OP_READ);
          if (new_op == OP_CLEAR) begin
            table_valid[p][hwdata[6:0]] <= 1'b0;
          end
        end
        if ((phase == PHASE_TABLE_WAIT) & table_done[p]) begin
          table_request[p] <= 1'b0;
          if (command_op[p] == OP_WRITE) begin
            table_valid[p][command_index[p]] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if ((phase == PHASE_TABLE_WAIT) & table_done[p] & (data_port == 2'(p)) & (command_op[p] == OP_READ)) begin
        table_data_low[p] <= table_rdata[p][31:0];
        table_data_high[p] <= table_rdata[p][63:32];
      end else if (table_data_write & (data_port == 2'(p))) begin
        if (~data_address[2]) begin
          table_data_low[p] <= hwdata;
        end else begin
          table_data_high[p] <= hwdata;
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

  // READ DATA
  logic [31:0]  read_data;
  logic [31:0]  link_status;

  always_comb begin
    link_status = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      link_status[2*c +: 2] = link_state[c];
      link_status[8 + c] = link_fatal[c];
    end
  end

  always_comb begin
    read_data = '0;
    if (data_low_block & (data_address[15:12] == 4'h0) & (data_address[11:6] == '0)) begin
      case (data_address[5:2])
        4'h0: read_data = ID_VALUE;
        4'h1: read_data = link_status;
        4'h4, 4'h5, 4'h6, 4'h7: read_data = {16'h0000, crc_errors[data_address[3:2]]};
        4'h8, 4'h9, 4'hA, 4'hB: read_data = {16'h0000, replays[data_address[3:2]]};
        4'hC, 4'hD, 4'hE, 4'hF: read_data = {16'h0000, decerrs[data_address[3:2]]};
        default: read_data = '0;
      endcase
    end
    if (data_low_block & data_window_mapped) begin
      case (data_address[3:2])
        2'd0: read_data = {window_base[data_port][data_window][19:0], 12'h000};
        2'd1: read_data = {16'h0000, window_base[data_port][data_window][35:20]};
        2'd2: read_data = {window_enable[data_port][data_window], 25'd0, window_size[data_port][data_window]};
        default: read_data = '0;
      endcase
    end
    if (data_low_block & (data_address[15:12] == 4'h1) & (data_address[9:4] == 6'h30)) begin
      case (data_address[3:2])
        2'd0: read_data = table_data_low[data_port];
        2'd1: read_data = table_data_high[data_port];
        2'd2: read_data = {table_valid[data_port][command_index[data_port]], 21'd0, command_op[data_port], 1'b0, command_index[data_port]};
        default: read_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hrdata <= '0;
    end else if (phase == PHASE_READ) begin
      hrdata <= read_data;
    end
  end

endmodule
