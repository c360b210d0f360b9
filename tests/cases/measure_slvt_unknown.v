// ----------------------------------------------------------------------
// measure_slvt_unknown.v
// Partition netlist with a cell of no known library (bad case)
// ----------------------------------------------------------------------

module hci_pchan (data_in, data_out);
  input data_in;
  output data_out;

  BUFX2 output_buffer (.A(data_in), .Y(data_out));
endmodule
