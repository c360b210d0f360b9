// ----------------------------------------------------------------------
// clock_mux.sv
// Functional or test clock select for a clock root
// ----------------------------------------------------------------------

module clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  assign clk_out = select_test ? clk_test : clk_functional;

endmodule
