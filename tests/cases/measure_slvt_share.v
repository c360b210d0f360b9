// ----------------------------------------------------------------------
// measure_slvt_share.v
// Partition netlist with half its cells SLVT (bad case)
// ----------------------------------------------------------------------

module hci_pchan (clk_core, data_in, data_out);
  input clk_core;
  input data_in;
  output data_out;
  wire stage1;
  wire stage2;
  wire stage3;

  TAPCELL_ASAP7_75t_R PHY_TAP_0 ();
  FILLER_ASAP7_75t_R FILLER_0 ();
  FILLER_ASAP7_75t_R FILLER_1 ();
  BUFx2_ASAP7_75t_SL stage1_buffer (.A(data_in), .Y(stage1));
  BUFx2_ASAP7_75t_SL stage2_buffer (.A(stage1), .Y(stage2));
  BUFx2_ASAP7_75t_L stage3_buffer (.A(stage2), .Y(stage3));
  DFFHQNx1_ASAP7_75t_SL \output_reg (.CLK(clk_core), .D(stage3), .QN(data_out));
endmodule
