// CRC-16/CCITT-FALSE over one 64-bit word

module evb_crc16 (
  input  wire [15:0] crc_in,
  input  wire [63:0] data,
  output wire [15:0] crc_out
);

  localparam [15:0] POLYNOMIAL = 16'h1021;

  // Terms of one output bit, with the data at 63:0 and the CRC at 79:64,
  // found by shifting the word in from bit 63 down. Each output bit is then
  // one flat XOR of its terms, so that synthesis builds a balanced tree and
  // not a chain through all 64 steps.
  function [79:0] crc_terms;
    input integer out_bit;
    reg [16*80-1:0] state;
    reg [79:0]      feedback;
    integer         step;
    integer         bit_index;
    begin
      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
        state[bit_index*80 +: 80] = {80{1'b0}};
        state[bit_index*80 + 64 + bit_index] = 1'b1;
      end
      for (step = 63; step >= 0; step = step - 1) begin
        feedback       = state[15*80 +: 80];
        feedback[step] = ~feedback[step];
        for (bit_index = 15; bit_index > 0; bit_index = bit_index - 1) begin
          state[bit_index*80 +: 80] = state[(bit_index-1)*80 +: 80] ^ ({80{POLYNOMIAL[bit_index]}} & feedback);
        end
        state[0 +: 80] = feedback;
      end
      crc_terms = state[out_bit*80 +: 80];
    end
  endfunction

  genvar out_bit;

  generate
    for (out_bit = 0; out_bit < 16; out_bit = out_bit + 1) begin : g_bit
      localparam [79:0] TERMS = crc_terms(out_bit);
      assign crc_out[out_bit] = ^({crc_in, data} & TERMS);
    end
  endgenerate

endmodule
