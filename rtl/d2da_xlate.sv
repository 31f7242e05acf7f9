// Translation table lookup and remote address formation for one port.
module d2da_xlate
  import d2da_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // TABLE ACCESS FROM THE REGISTERS
  input  logic [127:0] table_valid,
  input  logic         table_request,
  input  logic         table_write,
  input  logic [6:0]   table_index,
  input  logic [63:0]  table_wdata,
  output logic         table_done,
  output logic [63:0]  table_rdata,

  // OLD ENTRY FOR THE REQUESTS IN WINDOW MATCH
  output logic         table_hold,
  output logic         keep,
  output logic [6:0]   keep_index,
  output logic         keep_valid,
  output logic [43:0]  keep_entry,

  // PIPELINE
  input  logic         matched_valid,
  input  matched_t     matched,
  output logic         matched_ready,
  output logic         translated_valid,
  output translated_t  translated,
  input  logic         translated_ready
);

  // TABLE ACCESS SLOT
  // Two cycles: the first reads the old entry, the second writes the new one.
  // The slot flops are loaded straight from the request, so the long wire from
  // the registers does not feed the pipeline stall logic or the macro pins.
  logic         table_start;
  logic         table_active;          // slot taken, request not yet withdrawn
  logic         table_read_slot;
  logic         table_write_slot;
  logic         table_last_slot;

  assign table_start = table_request & ~table_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_active <= 1'b0;
      table_hold <= 1'b0;
      table_read_slot <= 1'b0;
      table_write_slot <= 1'b0;
      table_last_slot <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_active <= table_start | (table_active & table_request);
      table_hold <= table_start | table_read_slot;
      table_read_slot <= table_start;
      table_write_slot <= table_read_slot & table_write;
      table_last_slot <= table_read_slot;
      table_done <= table_last_slot;
    end
  end

  // TABLE MACRO, CYCLE 3
  logic         lookup_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  matched_t     lookup;                // kept fields go to held_entry instead
  /* verilator lint_on UNUSEDSIGNAL */
  logic         lookup_held;           // entry taken from held_entry, not the macro
  logic [63:0]  held_entry;
  logic         held_entry_valid;
  logic         lookup_advance;
  logic         translated_open;
  logic         matched_take;
  logic         macro_enable;
  logic [6:0]   macro_address;
  logic [63:0]  macro_rdata;

  assign translated_open = ~translated_valid | translated_ready;
  assign lookup_advance = lookup_valid & translated_open;
  assign matched_ready = (~lookup_valid | translated_open) & ~table_hold;
  assign matched_take = matched_valid & matched_ready;

  assign macro_enable = table_read_slot | table_write_slot | (matched_take & ~matched.item.kind[1]);
  assign macro_address = table_hold ? table_index : matched.table_index;

  d2da_sram_128x64 u_table (
    .clk,
    .scan_en,
    .ce      (macro_enable),
    .we      (table_write_slot),
    .addr    (macro_address),
    .wdata   (table_wdata),
    .rdata   (macro_rdata)
  );

  always_ff @(posedge clk) begin
    if (table_last_slot) begin
      table_rdata <= macro_rdata;
    end
  end

  // The old entry and valid bit, for window match to give the requests it holds
  // at the end of the slot.
  assign keep = table_last_slot;
  assign keep_index = table_index;
  assign keep_valid = table_valid[table_index];
  assign keep_entry = macro_rdata[43:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_held <= 1'b0;
    end else begin
      lookup_valid <= matched_take | (lookup_valid & ~lookup_advance);
      lookup_held <= matched_take ? matched.kept : lookup_valid & ~lookup_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (matched_take) begin
      lookup <= matched;
    end
  end

  // ENTRY, CYCLE 4
  // The macro read data is valid for one cycle only, so a stalled lookup keeps
  // its entry and valid bit in flops. A request that carries the old entry of a
  // table command takes it into the same flops.
  logic [63:0]  entry;
  logic         entry_valid;

  assign entry = lookup_held ? held_entry : macro_rdata;
  assign entry_valid = lookup_held ? held_entry_valid : table_valid[lookup.table_index];

  always_ff @(posedge clk) begin
    if (matched_take & matched.kept) begin
      held_entry <= {20'd0, matched.kept_entry};
      held_entry_valid <= matched.kept_valid;
    end else if (lookup_valid & ~lookup_advance) begin
      held_entry <= entry;
      held_entry_valid <= entry_valid;
    end
  end

  // REMOTE ADDRESS
  request_t     local_fields;
  request_t     remote_fields;
  logic [35:0]  segment_mask;                // address bits 47:12 below the segment size
  logic         address_item;
  logic [1:0]   last_channel;
  logic         last_decerr;
  translated_t  formed;

  assign local_fields = lookup.item.payload;
  assign address_item = ~lookup.item.kind[1];

  always_comb begin
    for (int i = 0; i < 36; i++) begin
      segment_mask[i] = 6'(i + MIN_PAGE_BITS) < lookup.size_code;
    end
  end

  always_comb begin
    remote_fields = local_fields;
    remote_fields.addr[47:12] = (entry[35:0] & ~segment_mask) | (local_fields.addr[47:12] & segment_mask);
    remote_fields.memory_type = entry[41:38];
    remote_fields.order_class = entry[43:42];
  end

  // W and WSTRB items follow their AW, so they take its channel and decerr.
  always_comb begin
    formed.item = lookup.item;
    formed.channel = last_channel;
    formed.decerr = last_decerr;
    if (address_item) begin
      formed.item.payload = remote_fields;
      formed.channel = entry[37:36];
      formed.decerr = ~(lookup.hit & entry_valid);
    end
  end

  // TRANSLATED REGISTER, END OF CYCLE 4
  always_ff @(posedge clk) begin
    if (reset) begin
      translated_valid <= 1'b0;
    end else begin
      translated_valid <= lookup_advance | (translated_valid & ~translated_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_advance) begin
      translated <= formed;
    end
    if (lookup_advance & (lookup.item.kind == ITEM_AW)) begin
      last_channel <= formed.channel;
      last_decerr <= formed.decerr;
    end
  end

endmodule
