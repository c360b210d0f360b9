// ----------------------------------------------------------------------
// lane_report_tile.v
// Small tile with one late capture lane (bad case)
// ----------------------------------------------------------------------

module hci_tile (
  input clk_core,
  input pc0_wdqs0, pc0_wdqs1, pc0_wdqs2, pc0_wdqs3,
  output pc0_rdqs, pc0_rd_valid,
  output [63:0] pc0_rd_lane0_dq, pc0_rd_lane1_dq, pc0_rd_lane2_dq, pc0_rd_lane3_dq,
  output [7:0] pc0_rd_lane0_crc, pc0_rd_lane1_crc, pc0_rd_lane2_crc, pc0_rd_lane3_crc,
  input pc1_wdqs0, pc1_wdqs1, pc1_wdqs2, pc1_wdqs3,
  output pc1_rdqs, pc1_rd_valid,
  output [63:0] pc1_rd_lane0_dq, pc1_rd_lane1_dq, pc1_rd_lane2_dq, pc1_rd_lane3_dq,
  output [7:0] pc1_rd_lane0_crc, pc1_rd_lane1_crc, pc1_rd_lane2_crc, pc1_rd_lane3_crc,
  input pc2_wdqs0, pc2_wdqs1, pc2_wdqs2, pc2_wdqs3,
  output pc2_rdqs, pc2_rd_valid,
  output [63:0] pc2_rd_lane0_dq, pc2_rd_lane1_dq, pc2_rd_lane2_dq, pc2_rd_lane3_dq,
  output [7:0] pc2_rd_lane0_crc, pc2_rd_lane1_crc, pc2_rd_lane2_crc, pc2_rd_lane3_crc,
  input pc3_wdqs0, pc3_wdqs1, pc3_wdqs2, pc3_wdqs3,
  output pc3_rdqs, pc3_rd_valid,
  output [63:0] pc3_rd_lane0_dq, pc3_rd_lane1_dq, pc3_rd_lane2_dq, pc3_rd_lane3_dq,
  output [7:0] pc3_rd_lane0_crc, pc3_rd_lane1_crc, pc3_rd_lane2_crc, pc3_rd_lane3_crc,
  input pc4_wdqs0, pc4_wdqs1, pc4_wdqs2, pc4_wdqs3,
  output pc4_rdqs, pc4_rd_valid,
  output [63:0] pc4_rd_lane0_dq, pc4_rd_lane1_dq, pc4_rd_lane2_dq, pc4_rd_lane3_dq,
  output [7:0] pc4_rd_lane0_crc, pc4_rd_lane1_crc, pc4_rd_lane2_crc, pc4_rd_lane3_crc,
  input pc5_wdqs0, pc5_wdqs1, pc5_wdqs2, pc5_wdqs3,
  output pc5_rdqs, pc5_rd_valid,
  output [63:0] pc5_rd_lane0_dq, pc5_rd_lane1_dq, pc5_rd_lane2_dq, pc5_rd_lane3_dq,
  output [7:0] pc5_rd_lane0_crc, pc5_rd_lane1_crc, pc5_rd_lane2_crc, pc5_rd_lane3_crc,
  input pc6_wdqs0, pc6_wdqs1, pc6_wdqs2, pc6_wdqs3,
  output pc6_rdqs, pc6_rd_valid,
  output [63:0] pc6_rd_lane0_dq, pc6_rd_lane1_dq, pc6_rd_lane2_dq, pc6_rd_lane3_dq,
  output [7:0] pc6_rd_lane0_crc, pc6_rd_lane1_crc, pc6_rd_lane2_crc, pc6_rd_lane3_crc,
  input pc7_wdqs0, pc7_wdqs1, pc7_wdqs2, pc7_wdqs3,
  output pc7_rdqs, pc7_rd_valid,
  output [63:0] pc7_rd_lane0_dq, pc7_rd_lane1_dq, pc7_rd_lane2_dq, pc7_rd_lane3_dq,
  output [7:0] pc7_rd_lane0_crc, pc7_rd_lane1_crc, pc7_rd_lane2_crc, pc7_rd_lane3_crc
);

  // pc5_wdqs2 reaches u_pchan5 through ten buffers, about 173 ps at SS,
  // so that lane's insertion is over its 150 ps limit
  wire [10:1] late_wdqs;
  BUFx2_ASAP7_75t_L late_buffer1 (.A(pc5_wdqs2), .Y(late_wdqs[1]));
  BUFx2_ASAP7_75t_L late_buffer2 (.A(late_wdqs[1]), .Y(late_wdqs[2]));
  BUFx2_ASAP7_75t_L late_buffer3 (.A(late_wdqs[2]), .Y(late_wdqs[3]));
  BUFx2_ASAP7_75t_L late_buffer4 (.A(late_wdqs[3]), .Y(late_wdqs[4]));
  BUFx2_ASAP7_75t_L late_buffer5 (.A(late_wdqs[4]), .Y(late_wdqs[5]));
  BUFx2_ASAP7_75t_L late_buffer6 (.A(late_wdqs[5]), .Y(late_wdqs[6]));
  BUFx2_ASAP7_75t_L late_buffer7 (.A(late_wdqs[6]), .Y(late_wdqs[7]));
  BUFx2_ASAP7_75t_L late_buffer8 (.A(late_wdqs[7]), .Y(late_wdqs[8]));
  BUFx2_ASAP7_75t_L late_buffer9 (.A(late_wdqs[8]), .Y(late_wdqs[9]));
  BUFx2_ASAP7_75t_L late_buffer10 (.A(late_wdqs[9]), .Y(late_wdqs[10]));

  // Partitions
  hci_pchan u_pchan0 (.clk_core(clk_core),
    .wdqs0(pc0_wdqs0), .wdqs1(pc0_wdqs1), .wdqs2(pc0_wdqs2), .wdqs3(pc0_wdqs3),
    .rdqs(pc0_rdqs), .rd_valid(pc0_rd_valid),
    .rd_lane0_dq(pc0_rd_lane0_dq), .rd_lane1_dq(pc0_rd_lane1_dq),
    .rd_lane2_dq(pc0_rd_lane2_dq), .rd_lane3_dq(pc0_rd_lane3_dq),
    .rd_lane0_crc(pc0_rd_lane0_crc), .rd_lane1_crc(pc0_rd_lane1_crc),
    .rd_lane2_crc(pc0_rd_lane2_crc), .rd_lane3_crc(pc0_rd_lane3_crc));
  hci_pchan u_pchan1 (.clk_core(clk_core),
    .wdqs0(pc1_wdqs0), .wdqs1(pc1_wdqs1), .wdqs2(pc1_wdqs2), .wdqs3(pc1_wdqs3),
    .rdqs(pc1_rdqs), .rd_valid(pc1_rd_valid),
    .rd_lane0_dq(pc1_rd_lane0_dq), .rd_lane1_dq(pc1_rd_lane1_dq),
    .rd_lane2_dq(pc1_rd_lane2_dq), .rd_lane3_dq(pc1_rd_lane3_dq),
    .rd_lane0_crc(pc1_rd_lane0_crc), .rd_lane1_crc(pc1_rd_lane1_crc),
    .rd_lane2_crc(pc1_rd_lane2_crc), .rd_lane3_crc(pc1_rd_lane3_crc));
  hci_pchan u_pchan2 (.clk_core(clk_core),
    .wdqs0(pc2_wdqs0), .wdqs1(pc2_wdqs1), .wdqs2(pc2_wdqs2), .wdqs3(pc2_wdqs3),
    .rdqs(pc2_rdqs), .rd_valid(pc2_rd_valid),
    .rd_lane0_dq(pc2_rd_lane0_dq), .rd_lane1_dq(pc2_rd_lane1_dq),
    .rd_lane2_dq(pc2_rd_lane2_dq), .rd_lane3_dq(pc2_rd_lane3_dq),
    .rd_lane0_crc(pc2_rd_lane0_crc), .rd_lane1_crc(pc2_rd_lane1_crc),
    .rd_lane2_crc(pc2_rd_lane2_crc), .rd_lane3_crc(pc2_rd_lane3_crc));
  hci_pchan u_pchan3 (.clk_core(clk_core),
    .wdqs0(pc3_wdqs0), .wdqs1(pc3_wdqs1), .wdqs2(pc3_wdqs2), .wdqs3(pc3_wdqs3),
    .rdqs(pc3_rdqs), .rd_valid(pc3_rd_valid),
    .rd_lane0_dq(pc3_rd_lane0_dq), .rd_lane1_dq(pc3_rd_lane1_dq),
    .rd_lane2_dq(pc3_rd_lane2_dq), .rd_lane3_dq(pc3_rd_lane3_dq),
    .rd_lane0_crc(pc3_rd_lane0_crc), .rd_lane1_crc(pc3_rd_lane1_crc),
    .rd_lane2_crc(pc3_rd_lane2_crc), .rd_lane3_crc(pc3_rd_lane3_crc));
  hci_pchan u_pchan4 (.clk_core(clk_core),
    .wdqs0(pc4_wdqs0), .wdqs1(pc4_wdqs1), .wdqs2(pc4_wdqs2), .wdqs3(pc4_wdqs3),
    .rdqs(pc4_rdqs), .rd_valid(pc4_rd_valid),
    .rd_lane0_dq(pc4_rd_lane0_dq), .rd_lane1_dq(pc4_rd_lane1_dq),
    .rd_lane2_dq(pc4_rd_lane2_dq), .rd_lane3_dq(pc4_rd_lane3_dq),
    .rd_lane0_crc(pc4_rd_lane0_crc), .rd_lane1_crc(pc4_rd_lane1_crc),
    .rd_lane2_crc(pc4_rd_lane2_crc), .rd_lane3_crc(pc4_rd_lane3_crc));
  hci_pchan u_pchan5 (.clk_core(clk_core),
    .wdqs0(pc5_wdqs0), .wdqs1(pc5_wdqs1), .wdqs2(late_wdqs[10]), .wdqs3(pc5_wdqs3),
    .rdqs(pc5_rdqs), .rd_valid(pc5_rd_valid),
    .rd_lane0_dq(pc5_rd_lane0_dq), .rd_lane1_dq(pc5_rd_lane1_dq),
    .rd_lane2_dq(pc5_rd_lane2_dq), .rd_lane3_dq(pc5_rd_lane3_dq),
    .rd_lane0_crc(pc5_rd_lane0_crc), .rd_lane1_crc(pc5_rd_lane1_crc),
    .rd_lane2_crc(pc5_rd_lane2_crc), .rd_lane3_crc(pc5_rd_lane3_crc));
  hci_pchan u_pchan6 (.clk_core(clk_core),
    .wdqs0(pc6_wdqs0), .wdqs1(pc6_wdqs1), .wdqs2(pc6_wdqs2), .wdqs3(pc6_wdqs3),
    .rdqs(pc6_rdqs), .rd_valid(pc6_rd_valid),
    .rd_lane0_dq(pc6_rd_lane0_dq), .rd_lane1_dq(pc6_rd_lane1_dq),
    .rd_lane2_dq(pc6_rd_lane2_dq), .rd_lane3_dq(pc6_rd_lane3_dq),
    .rd_lane0_crc(pc6_rd_lane0_crc), .rd_lane1_crc(pc6_rd_lane1_crc),
    .rd_lane2_crc(pc6_rd_lane2_crc), .rd_lane3_crc(pc6_rd_lane3_crc));
  hci_pchan u_pchan7 (.clk_core(clk_core),
    .wdqs0(pc7_wdqs0), .wdqs1(pc7_wdqs1), .wdqs2(pc7_wdqs2), .wdqs3(pc7_wdqs3),
    .rdqs(pc7_rdqs), .rd_valid(pc7_rd_valid),
    .rd_lane0_dq(pc7_rd_lane0_dq), .rd_lane1_dq(pc7_rd_lane1_dq),
    .rd_lane2_dq(pc7_rd_lane2_dq), .rd_lane3_dq(pc7_rd_lane3_dq),
    .rd_lane0_crc(pc7_rd_lane0_crc), .rd_lane1_crc(pc7_rd_lane1_crc),
    .rd_lane2_crc(pc7_rd_lane2_crc), .rd_lane3_crc(pc7_rd_lane3_crc));
endmodule
