// Address window compare and table index selection for one port.
module d2da_window_match
  import d2da_pkg::*;
#(
  parameter int NUM_WINDOWS = 16
) (
  input  logic                      clk,
  input  logic                      reset,
  input  window_t [NUM_WINDOWS-1:0] windows,
  input  logic                      item_valid,
  input  item_t                     item,
  output logic                      item_ready,
  output logic                      matched_valid,
  output matched_t                  matched,
  input  logic                      matched_ready,

  // TABLE COMMAND
  input  logic                      hold,
  input  logic                      keep,
  input  logic [6:0]                keep_index,
  input  logic                      keep_valid,
  input  logic [43:0]               keep_entry
);

  localparam int SEGMENT_BITS = $clog2(TABLE_ENTRIES / NUM_WINDOWS);
  localparam int WINDOW_BITS = TABLE_INDEX_WIDTH - SEGMENT_BITS;

  // COMPARE, CYCLE 1
  logic [47:12]             item_address;
  logic [35:0]              upper [NUM_WINDOWS];
  logic [NUM_WINDOWS-1:0]   hit;

  assign item_address = item.payload[47:12];

  // Address bits below the window size take no part in the compare.
  always_comb begin
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      for (int i = 0; i < 36; i++) begin
        upper[w][i] = 6'(i + MIN_PAGE_BITS) >= windows[w].size_code;
      end
      hit[w] = windows[w].enable & ~|((item_address ^ windows[w].base) & upper[w]);
    end
  end

  logic                     compare_valid;
  item_t                    compare_item;
  logic [NUM_WINDOWS-1:0]   compare_hit;
  logic [5:0]               compare_size [NUM_WINDOWS];
  logic                     compare_kept;
  logic                     compare_kept_valid;
  logic [43:0]              compare_kept_entry;
  logic                     compare_open;
  logic                     compare_load;
  logic                     select_open;

  // Both stages stand still during a table command, so the requests in them are
  // exactly those that passed the compare before it.
  assign select_open = ~hold & (~matched_valid | matched_ready);
  assign compare_open = ~hold & (~compare_valid | select_open);
  assign compare_load = compare_open & item_valid;
  assign item_ready = compare_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else if (compare_open) begin
      compare_valid <= item_valid;
    end
  end

  // The size codes are taken with the hit, so a window write after the compare
  // changes neither the segment nor the index of the request.
  always_ff @(posedge clk) begin
    if (compare_load) begin
      compare_item <= item;
      compare_hit <= hit;
      for (int w = 0; w < NUM_WINDOWS; w++) begin
        compare_size[w] <= windows[w].size_code;
      end
    end
  end

  // SELECT, CYCLE 2
  logic [47:12]             compare_address;
  logic [NUM_WINDOWS-1:0]   first_hit;
  logic [WINDOW_BITS-1:0]   window_index;
  logic [5:0]               window_size;
  logic [5:0]               segment_size;
  logic [SEGMENT_BITS-1:0]  segment;
  logic [6:0]               select_index;

  assign compare_address = compare_item.payload[47:12];
  assign first_hit = compare_hit & (~compare_hit + 1'b1);

  always_comb begin
    window_index = '0;
    window_size = '0;
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      if (first_hit[w]) begin
        window_index = window_index | WINDOW_BITS'(w);
        window_size = window_size | compare_size[w];
      end
    end
  end

  assign segment_size = window_size - 6'(SEGMENT_BITS);
  assign segment = SEGMENT_BITS'(compare_address >> (segment_size - 6'(MIN_PAGE_BITS)));
  assign select_index = {window_index, segment};

  always_ff @(posedge clk) begin
    if (reset) begin
      matched_valid <= 1'b0;
    end else if (select_open) begin
      matched_valid <= compare_valid;
    end
  end

  // OLD TABLE ENTRY
  // At the end of a table command each address request held here for its index
  // takes the entry and valid bit from before the command. A request that already
  // has one keeps it, because it is older still.
  logic                     compare_keeps;
  logic                     matched_keeps;

  assign compare_keeps = keep & compare_valid & ~compare_item.kind[1] & ~compare_kept & (select_index == keep_index);
  assign matched_keeps = keep & matched_valid & ~matched.item.kind[1] & ~matched.kept & (matched.table_index == keep_index);

  always_ff @(posedge clk) begin
    if (compare_keeps) begin
      compare_kept <= 1'b1;
    end else if (compare_load) begin
      compare_kept <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_keeps) begin
      compare_kept_valid <= keep_valid;
      compare_kept_entry <= keep_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (select_open & compare_valid) begin
      matched.item <= compare_item;
      matched.hit <= |compare_hit;
      matched.table_index <= select_index;
      matched.size_code <= segment_size;
      matched.kept <= compare_kept;
      matched.kept_valid <= compare_kept_valid;
      matched.kept_entry <= compare_kept_entry;
    end else if (matched_keeps) begin
      matched.kept <= 1'b1;
      matched.kept_valid <= keep_valid;
      matched.kept_entry <= keep_entry;
    end
  end

endmodule
