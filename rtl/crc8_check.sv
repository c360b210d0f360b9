// ----------------------------------------------------------------------
// crc8_check.sv
// Received lane CRC against the computed one
// ----------------------------------------------------------------------

module crc8_check (
  input  logic [63:0] data,
  input  logic [7:0]  received_crc,
  output logic        mismatch
);

  logic [7:0] expected_crc;

  crc8_calc u_crc8_calc (
    .data (data),
    .crc  (expected_crc)
  );

  assign mismatch = expected_crc != received_crc;

endmodule
