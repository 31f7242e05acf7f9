// Outstanding-read tracker of one channel, with tags in a single-port macro and a flop bank.
module d2da_tracker
  import d2da_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // ALLOCATION AT AR GRANT
  output logic           alloc_ready,
  output logic [7:0]     alloc_tag,
  input  logic           alloc_valid,
  input  tracker_entry_t alloc_entry,

  // LOOKUP FROM THE RX CHANNEL
  input  logic           lookup_valid,
  input  logic [7:0]     lookup_tag,
  output tracker_entry_t lookup_entry,   // valid the cycle after lookup_valid

  // FREE AT THE LAST R BEAT
  input  logic           free_valid,
  input  logic [7:0]     free_tag
);

  localparam int ENTRY_WIDTH = 18;         // len, port, id
  localparam int WRITE_DEPTH = 2;

  // FREE TAGS
  // A tag that is on offer is already cleared here, so the search below never
  // offers it twice.
  logic [255:0]             free_tags;
  logic [MACRO_TAGS-1:0]    macro_first;   // one-hot
  logic                     macro_found;
  logic [7:0]               macro_found_tag;
  logic [FLOP_TAGS-1:0]     flop_first;    // one-hot
  logic                     flop_found;
  logic [4:0]               flop_found_index;

  always_comb begin
    logic seen;
    seen = 1'b0;
    macro_found_tag = '0;
    for (int i = 0; i < MACRO_TAGS; i++) begin
      macro_first[i] = free_tags[i] & ~seen;
      seen = seen | free_tags[i];
      if (macro_first[i]) begin
        macro_found_tag = macro_found_tag | 8'(i);
      end
    end
    macro_found = seen;
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    flop_found_index = '0;
    for (int i = 0; i < FLOP_TAGS; i++) begin
      flop_first[i] = free_tags[MACRO_TAGS + i] & ~seen;
      seen = seen | free_tags[MACRO_TAGS + i];
      if (flop_first[i]) begin
        flop_found_index = flop_found_index | 5'(i);
      end
    end
    flop_found = seen;
  end

  // OFFERED TAGS
  logic                     macro_offer_valid;
  logic [7:0]               macro_offer_tag;
  logic                     flop_offer_valid;
  logic [4:0]               flop_offer_index;
  logic [WRITE_DEPTH-1:0]   write_valid;
  logic                     macro_usable;
  logic                     take_macro;
  logic                     take_flop;
  logic                     macro_refill;
  logic                     flop_refill;

  // A macro tag is offered only while the write queue has room, so a grant
  // never waits for the macro. Otherwise the grant gets a flop tag.
  assign macro_usable = macro_offer_valid & ~write_valid[WRITE_DEPTH-1];
  assign alloc_ready = macro_usable | flop_offer_valid;
  assign alloc_tag = macro_usable ? macro_offer_tag : {3'b111, flop_offer_index};

  assign take_macro = alloc_valid & macro_usable;
  assign take_flop = alloc_valid & ~macro_usable;
  assign macro_refill = ~macro_offer_valid | take_macro;
  assign flop_refill = ~flop_offer_valid | take_flop;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_offer_valid <= 1'b0;
      flop_offer_valid <= 1'b0;
    end else begin
      if (macro_refill) begin
        macro_offer_valid <= macro_found;
      end
      if (flop_refill) begin
        flop_offer_valid <= flop_found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (macro_refill) begin
      macro_offer_tag <= macro_found_tag;
    end
    if (flop_refill) begin
      flop_offer_index <= flop_found_index;
    end
  end

  logic [255:0]             taken;
  logic [255:0]             returned;

  assign taken = {flop_first & {FLOP_TAGS{flop_refill}}, macro_first & {MACRO_TAGS{macro_refill}}};
  assign returned = free_valid ? (256'(1) << free_tag) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_tags <= '1;
    end else begin
      free_tags <= (free_tags & ~taken) | returned;
    end
  end

  // MACRO WRITE QUEUE
  // A lookup owns the macro in its cycle, so writes wait here, oldest first.
  logic [7:0]               write_tag [WRITE_DEPTH];
  tracker_entry_t           write_entry [WRITE_DEPTH];
  logic                     macro_lookup;
  logic                     drain;
  logic [WRITE_DEPTH-1:0]   remaining;
  logic [WRITE_DEPTH-1:0]   write_slot;

  assign macro_lookup = lookup_valid & (lookup_tag[7:5] != 3'b111);
  assign drain = write_valid[0] & ~macro_lookup;
  assign remaining = drain ? (write_valid >> 1) : write_valid;
  assign write_slot = ~remaining & {remaining[WRITE_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      write_valid <= remaining | (take_macro ? write_slot : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      for (int i = 0; i < WRITE_DEPTH - 1; i++) begin
        write_tag[i] <= write_tag[i + 1];
        write_entry[i] <= write_entry[i + 1];
      end
    end
    if (take_macro) begin
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        if (write_slot[i]) begin
          write_tag[i] <= alloc_tag;
          write_entry[i] <= alloc_entry;
        end
      end
    end
  end

  // MACRO
  logic [33:0]              macro_rdata;

  d2da_sram_256x34 u_sram (
    .clk,
    .scan_en,
    .ce    (macro_lookup | write_valid[0]),
    .we    (drain),
    .addr  (macro_lookup ? lookup_tag : write_tag[0]),
    .wdata (write_entry[0]),
    .rdata (macro_rdata)
  );

  // FLOP BANK
  // A flop tag is written the cycle after its grant, from registers, to keep
  // the grant away from the bank's enables.
  logic                     bank_write_valid;
  logic [4:0]               bank_write_index;
  logic [ENTRY_WIDTH-1:0]   bank_write_entry;
  logic [ENTRY_WIDTH-1:0]   bank [FLOP_TAGS];

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write_valid <= 1'b0;
    end else begin
      bank_write_valid <= take_flop;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_index <= flop_offer_index;
    bank_write_entry <= alloc_entry[ENTRY_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FLOP_TAGS; i++) begin
      if (bank_write_valid && bank_write_index == 5'(i)) begin
        bank[i] <= bank_write_entry;
      end
    end
  end

  // LOOKUP
  // A macro tag whose write still waits in the queue is answered from the
  // queue, the newer entry first, because a tag can be freed and taken again
  // while its old write waits.
  logic                     from_macro;
  logic [ENTRY_WIDTH-1:0]   held_entry;

  always_ff @(posedge clk) begin
    from_macro <= macro_lookup;
    held_entry <= bank[lookup_tag[4:0]];
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      if (write_valid[i] && write_tag[i] == lookup_tag) begin
        from_macro <= 1'b0;
        held_entry <= write_entry[i][ENTRY_WIDTH-1:0];
      end
    end
  end

  assign lookup_entry = from_macro ? tracker_entry_t'(macro_rdata) : tracker_entry_t'({16'b0, held_entry});

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(alloc_valid && !alloc_ready));
      assert (!(free_valid && free_tags[free_tag]));
    end
  end

endmodule
