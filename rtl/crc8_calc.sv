// ----------------------------------------------------------------------
// crc8_calc.sv
// CRC-8 of one lane's 64 data bits
// ----------------------------------------------------------------------

module crc8_calc (
  input  logic [63:0] data,
  output logic [7:0]  crc
);

  // Polynomial 0x07, bit 63 first, no reflection or final inversion
  function automatic logic [7:0] serial_crc(input logic [7:0] seed, input logic [63:0] word);
    logic [7:0] remainder;
    remainder = seed;
    for (int index = 63; index >= 0; index--) begin
      remainder = {remainder[6:0], 1'b0} ^ ((remainder[7] ^ word[index]) ? 8'h07 : 8'h00);
    end
    return remainder;
  endfunction

  function automatic logic [63:0] data_mask(input logic [2:0] crc_bit);
    logic [63:0] mask;
    logic [7:0]  column;
    for (int index = 0; index < 64; index++) begin
      column      = serial_crc(8'h00, 64'd1 << index);
      mask[index] = column[crc_bit];
    end
    return mask;
  endfunction

  // The CRC is linear in the data, so each bit is a seed constant plus the
  // parity of a fixed set of data bits. Written as a reduction, each bit
  // becomes a balanced XOR tree instead of the 64-step serial chain.
  localparam logic [7:0] SEED_TERM = serial_crc(8'hFF, 64'd0);

  for (genvar crc_bit = 0; crc_bit < 8; crc_bit++) begin : g_bit
    localparam logic [63:0] MASK = data_mask(3'(crc_bit));

    assign crc[crc_bit] = SEED_TERM[crc_bit] ^ (^(data & MASK));
  end

endmodule
