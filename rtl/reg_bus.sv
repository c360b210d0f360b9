// ----------------------------------------------------------------------
// reg_bus.sv
// Pipelined register bus from the APB block to the partitions
// ----------------------------------------------------------------------

module reg_bus (
  input  logic             clk_core,
  input  logic             rst_n,

  input  logic [7:0]       cmd_sel,
  input  logic             cmd_wr,
  input  logic [5:0]       cmd_addr,
  input  logic [15:0]      cmd_wdata,
  output logic             rsp_ack,
  output logic [15:0]      rsp_rdata,

  output logic [7:0]       reg_sel,
  output logic [7:0]       reg_wr,
  output logic [7:0][5:0]  reg_addr,
  output logic [7:0][15:0] reg_wdata,
  input  logic [7:0][15:0] reg_rdata,
  input  logic [7:0]       reg_ack
);

  logic [3:0]       mid_sel;
  logic             mid_wr;
  logic [5:0]       mid_addr;
  logic [15:0]      mid_wdata;
  logic             mid_ack;
  logic [15:0]      mid_rdata;
  logic             west_wr;
  logic [5:0]       west_addr;
  logic [15:0]      west_wdata;
  logic             west_ack;
  logic [15:0]      west_rdata;

  // Stage near x = 560 um, taps PC1 to PC3 and feeds the west stage
  reg_bus_stage #(
    .TAPS (4)
  ) u_stage_mid (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .sel_in    (cmd_sel[3:0]),
    .wr_in     (cmd_wr),
    .addr_in   (cmd_addr),
    .wdata_in  (cmd_wdata),
    .sel_out   (mid_sel),
    .wr_out    (mid_wr),
    .addr_out  (mid_addr),
    .wdata_out (mid_wdata),
    .ack_in    ({reg_ack[3:1], west_ack}),
    .rdata_in  ({reg_rdata[3], reg_rdata[2], reg_rdata[1], west_rdata}),
    .ack_out   (mid_ack),
    .rdata_out (mid_rdata)
  );

  // Stage at the notch's east edge, taps PC0
  reg_bus_stage #(
    .TAPS (1)
  ) u_stage_west (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .sel_in    (mid_sel[0]),
    .wr_in     (mid_wr),
    .addr_in   (mid_addr),
    .wdata_in  (mid_wdata),
    .sel_out   (reg_sel[0]),
    .wr_out    (west_wr),
    .addr_out  (west_addr),
    .wdata_out (west_wdata),
    .ack_in    (reg_ack[0]),
    .rdata_in  (reg_rdata[0]),
    .ack_out   (west_ack),
    .rdata_out (west_rdata)
  );

  // PC0
  assign reg_wr[0]    = west_wr;
  assign reg_addr[0]  = west_addr;
  assign reg_wdata[0] = west_wdata;

  // PC1 to PC3
  assign reg_sel[3:1] = mid_sel[3:1];

  for (genvar pchan = 1; pchan < 4; pchan++) begin : g_mid_tap
    assign reg_wr[pchan]    = mid_wr;
    assign reg_addr[pchan]  = mid_addr;
    assign reg_wdata[pchan] = mid_wdata;
  end

  // PC4 to PC7, straight from the command register at the east end
  assign reg_sel[7:4] = cmd_sel[7:4];

  for (genvar pchan = 4; pchan < 8; pchan++) begin : g_east_tap
    assign reg_wr[pchan]    = cmd_wr;
    assign reg_addr[pchan]  = cmd_addr;
    assign reg_wdata[pchan] = cmd_wdata;
  end

  // Return to the APB block
  assign rsp_ack   = mid_ack | (|reg_ack[7:4]);
  assign rsp_rdata = mid_rdata | reg_rdata[4] | reg_rdata[5] | reg_rdata[6] | reg_rdata[7];

endmodule
