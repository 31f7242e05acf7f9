// CRC-16 (polynomial 0x1021, initial value 0xFFFF) of one flit, as an XOR matrix.
module d2da_crc16
  import d2da_pkg::*;
(
  input  logic [FLIT_WIDTH-1:0] flit,
  output logic [15:0]           crc
);

  // MATRIX
  // The bit-serial definition is run once on masks, bit 283 first, so each
  // output bit becomes one XOR of flit bits and synthesis builds it as a tree.
  function automatic logic [15:0][FLIT_WIDTH-1:0] crc_matrix();
    logic [15:0][FLIT_WIDTH-1:0] state;
    logic [FLIT_WIDTH-1:0]       feedback;
    state = '0;
    for (int i = FLIT_WIDTH - 1; i >= 0; i--) begin
      feedback = state[15];
      feedback[i] = ~feedback[i];
      for (int k = 15; k > 0; k--) begin
        state[k] = CRC_POLY[k] ? (state[k-1] ^ feedback) : state[k-1];
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  // Contribution of the initial value alone, an all-zero flit.
  function automatic logic [15:0] crc_offset();
    logic [15:0] state;
    logic        feedback;
    state = CRC_INIT;
    for (int i = FLIT_WIDTH - 1; i >= 0; i--) begin
      feedback = state[15];
      state = {state[14:0], 1'b0} ^ (feedback ? CRC_POLY : 16'h0000);
    end
    return state;
  endfunction

  localparam logic [15:0][FLIT_WIDTH-1:0] MATRIX = crc_matrix();
  localparam logic [15:0] OFFSET = crc_offset();

  // OUTPUT BITS
  for (genvar j = 0; j < 16; j++) begin : g_bit
    assign crc[j] = (^(flit & MATRIX[j])) ^ OFFSET[j];
  end

endmodule
