// ----------------------------------------------------------------------
// hci_pchan.sv
// One pseudo-channel partition
// ----------------------------------------------------------------------

module hci_pchan (
  // Clocks, reset and test
  input  logic         clk_core,
  input  logic         test_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Write capture from the host PHY
  input  logic         wdqs0,
  input  logic         wdqs1,
  input  logic         wdqs2,
  input  logic         wdqs3,
  input  logic [63:0]  wr_lane0_dq,
  input  logic [63:0]  wr_lane1_dq,
  input  logic [63:0]  wr_lane2_dq,
  input  logic [63:0]  wr_lane3_dq,
  input  logic [7:0]   wr_lane0_crc,
  input  logic [7:0]   wr_lane1_crc,
  input  logic [7:0]   wr_lane2_crc,
  input  logic [7:0]   wr_lane3_crc,
  input  logic         wr_lane0_valid,
  input  logic         wr_lane1_valid,
  input  logic         wr_lane2_valid,
  input  logic         wr_lane3_valid,

  // Read launch to the host PHY
  output logic         rdqs,
  output logic [63:0]  rd_lane0_dq,
  output logic [63:0]  rd_lane1_dq,
  output logic [63:0]  rd_lane2_dq,
  output logic [63:0]  rd_lane3_dq,
  output logic [7:0]   rd_lane0_crc,
  output logic [7:0]   rd_lane1_crc,
  output logic [7:0]   rd_lane2_crc,
  output logic [7:0]   rd_lane3_crc,
  output logic         rd_valid,

  // Alert and throttle
  output logic         alert,
  output logic         throttle,

  // TSV write
  output logic [72:0]  tsv_wr_lane0,
  output logic [72:0]  tsv_wr_lane1,
  output logic [72:0]  tsv_wr_lane2,
  output logic [72:0]  tsv_wr_lane3,
  output logic         tsv_wr_valid,
  output logic [5:0]   tsv_wr_seq,

  // TSV read and status
  input  logic [64:0]  tsv_rd_lane0,
  input  logic [64:0]  tsv_rd_lane1,
  input  logic [64:0]  tsv_rd_lane2,
  input  logic [64:0]  tsv_rd_lane3,
  input  logic         tsv_rd_valid,
  input  logic         tsv_status_valid,
  input  logic         tsv_status_fail,
  input  logic [5:0]   tsv_status_seq,

  // Log buses to the top
  output logic         log_wr_en,
  output logic [5:0]   log_wr_addr,
  output logic [255:0] log_wr_data,
  output logic         log_rd_en,
  output logic [5:0]   log_rd_addr,
  input  logic [255:0] log_rd_data,

  // Register bus
  input  logic         reg_sel,
  input  logic         reg_wr,
  input  logic [5:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [15:0]  reg_rdata,
  output logic         reg_ack
);

endmodule
