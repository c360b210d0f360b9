// ----------------------------------------------------------------------
// measure_core_clock_early.v
// Partition whose rd_valid register runs early (bad case)
// ----------------------------------------------------------------------

module hci_pchan (clk_core, data_in, rd_lane0_dq, rd_valid, rdqs_enable);
  input clk_core;
  input data_in;
  output [0:0] rd_lane0_dq;
  output rd_valid;
  output rdqs_enable;
  wire core_clk1;
  wire core_clk2;
  wire core_clk3;
  wire core_clk4;
  wire core_clk5;
  wire core_clk6;
  wire core_clk7;
  wire core_clk8;
  wire launch_clk1;
  wire core_q0;
  wire core_q1;
  wire core_q2;
  wire core_q3;

  BUFx2_ASAP7_75t_R core_buffer1 (.A(clk_core), .Y(core_clk1));
  BUFx2_ASAP7_75t_R core_buffer2 (.A(core_clk1), .Y(core_clk2));
  BUFx2_ASAP7_75t_R core_buffer3 (.A(core_clk2), .Y(core_clk3));
  BUFx2_ASAP7_75t_R core_buffer4 (.A(core_clk3), .Y(core_clk4));
  BUFx2_ASAP7_75t_R core_buffer5 (.A(core_clk4), .Y(core_clk5));
  BUFx2_ASAP7_75t_R core_buffer6 (.A(core_clk5), .Y(core_clk6));
  BUFx2_ASAP7_75t_R core_buffer7 (.A(core_clk6), .Y(core_clk7));
  BUFx2_ASAP7_75t_R core_buffer8 (.A(core_clk7), .Y(core_clk8));
  DFFHQNx1_ASAP7_75t_R core0_reg (.CLK(core_clk7), .D(data_in), .QN(core_q0));
  DFFHQNx1_ASAP7_75t_R core1_reg (.CLK(core_clk8), .D(core_q0), .QN(core_q1));
  DFFHQNx1_ASAP7_75t_R core2_reg (.CLK(core_clk8), .D(core_q1), .QN(core_q2));
  DFFHQNx1_ASAP7_75t_R core3_reg (.CLK(core_clk8), .D(core_q2), .QN(core_q3));
  DFFHQNx1_ASAP7_75t_R \rd_lane0[0]_reg  (.CLK(core_clk8), .D(core_q3), .QN(rd_lane0_dq[0]));
  DFFHQNx1_ASAP7_75t_R \u_read_path.rdqs_enable_reg  (.CLK(core_clk8), .D(core_q3), .QN(rdqs_enable));

  BUFx2_ASAP7_75t_R launch_buffer1 (.A(clk_core), .Y(launch_clk1));
  DFFHQNx1_ASAP7_75t_R rd_valid_reg (.CLK(launch_clk1), .D(core_q3), .QN(rd_valid));
endmodule
