// ----------------------------------------------------------------------
// lane_report_pchan.v
// Small partition for the lane report case
// ----------------------------------------------------------------------

module hci_pchan (
  input clk_core,
  input wdqs0, wdqs1, wdqs2, wdqs3,
  output rdqs, rd_valid,
  output [63:0] rd_lane0_dq, rd_lane1_dq, rd_lane2_dq, rd_lane3_dq,
  output [7:0] rd_lane0_crc, rd_lane1_crc, rd_lane2_crc, rd_lane3_crc
);
  wire [3:0] capture_q;
  wire launch_q;
  wire [7:0] launch_byte;

  // Capture lanes
  DFFHQNx1_ASAP7_75t_L capture0_reg (.CLK(wdqs0), .D(capture_q[0]), .QN(capture_q[0]));
  DFFHQNx1_ASAP7_75t_L capture1_reg (.CLK(wdqs1), .D(capture_q[1]), .QN(capture_q[1]));
  DFFHQNx1_ASAP7_75t_L capture2_reg (.CLK(wdqs2), .D(capture_q[2]), .QN(capture_q[2]));
  DFFHQNx1_ASAP7_75t_L capture3_reg (.CLK(wdqs3), .D(capture_q[3]), .QN(capture_q[3]));

  // Read launch
  DFFHQNx1_ASAP7_75t_L launch_reg (.CLK(clk_core), .D(launch_q), .QN(launch_q));
  BUFx2_ASAP7_75t_L rdqs_buffer (.A(clk_core), .Y(rdqs));

  // One register drives every read pin, so each lane has its 72 driven
  // bits without 72 cells. They arrive about 34 ps after rdqs at SS.
  assign launch_byte = {launch_q, launch_q, launch_q, launch_q, launch_q, launch_q, launch_q, launch_q};
  assign rd_lane0_dq = {launch_byte, launch_byte, launch_byte, launch_byte, launch_byte, launch_byte, launch_byte, launch_byte};
  assign rd_lane1_dq = {launch_byte, launch_byte, launch_byte, launch_byte, launch_byte, launch_byte, launch_byte, launch_byte};
  assign rd_lane2_dq = {launch_byte, launch_byte, launch_byte, launch_byte, launch_byte, launch_byte, launch_byte, launch_byte};
  assign rd_lane3_dq = {launch_byte, launch_byte, launch_byte, launch_byte, launch_byte, launch_byte, launch_byte, launch_byte};
  assign rd_lane0_crc = launch_byte;
  assign rd_lane1_crc = launch_byte;
  assign rd_lane2_crc = launch_byte;
  assign rd_lane3_crc = launch_byte;
  assign rd_valid = launch_q;
endmodule
