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

  localparam int CAPTURE_DEPTH = 6;

  // ----------------------------------------------------------------------
  // Clock roots and scan
  // ----------------------------------------------------------------------

  logic       core_clk;
  logic [3:0] lane_clk;

  clock_mux u_core_clock_mux (
    .clk_functional (clk_core),
    .clk_test       (test_clk),
    .select_test    (test_mode),
    .clk_out        (core_clk)
  );

  clock_mux u_lane_clock_mux0 (
    .clk_functional (wdqs0),
    .clk_test       (test_clk),
    .select_test    (test_mode),
    .clk_out        (lane_clk[0])
  );

  clock_mux u_lane_clock_mux1 (
    .clk_functional (wdqs1),
    .clk_test       (test_clk),
    .select_test    (test_mode),
    .clk_out        (lane_clk[1])
  );

  clock_mux u_lane_clock_mux2 (
    .clk_functional (wdqs2),
    .clk_test       (test_clk),
    .select_test    (test_mode),
    .clk_out        (lane_clk[2])
  );

  clock_mux u_lane_clock_mux3 (
    .clk_functional (wdqs3),
    .clk_test       (test_clk),
    .select_test    (test_mode),
    .clk_out        (lane_clk[3])
  );

  // ----------------------------------------------------------------------
  // Reset register
  // ----------------------------------------------------------------------

  // rst_n comes from the top's fan-out late in the cycle, so it is
  // registered at the pin before it spreads over the partition
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched by the flow after synthesis
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Internal signals
  // ----------------------------------------------------------------------

  logic                   lane_open;
  logic                   lanes_open;
  logic                   ready;
  logic                   quiet_done;
  logic [3:0]             lane_armed;
  logic [3:0]             not_empty;
  logic [3:0][71:0]       read_word;
  logic                   pop;
  logic                   capture_valid;
  logic [3:0][63:0]       capture_dq;
  logic [3:0][7:0]        capture_crc;
  logic [3:0]             crc_mismatch;
  logic                   burst_rejected;
  logic [6:0]             occupancy;
  logic                   return_valid;
  logic [5:0]             return_seq;
  logic                   squash;
  logic                   sender_busy;
  logic                   ctrl_enable;
  logic [6:0]             threshold;
  logic [3:0][7:0]        write_map;
  logic [3:0][6:0]        read_map;
  logic                   write_map_pending_any;
  logic                   write_map_load;
  logic                   read_map_load;
  logic [3:0]             crc_error_event;
  logic                   overflow_event;
  logic                   write_drop_event;
  logic                   read_drop_event;
  logic                   rewind_event;
  logic                   ignored_event;
  logic [3:0][72:0]       tsv_write_lane;
  logic [3:0][63:0]       launch_dq;
  logic [3:0][7:0]        launch_crc;

  // ----------------------------------------------------------------------
  // Capture FIFOs
  // ----------------------------------------------------------------------

  capture_fifo #(
    .DEPTH (CAPTURE_DEPTH)
  ) u_capture_fifo0 (
    .lane_clk    (lane_clk[0]),
    .lane_open   (lane_open),
    .write_dq    (wr_lane0_dq),
    .write_crc   (wr_lane0_crc),
    .write_valid (wr_lane0_valid),
    .lane_armed  (lane_armed[0]),
    .core_clk    (core_clk),
    .rst_n       (reset_n),
    .pop         (pop),
    .not_empty   (not_empty[0]),
    .read_word   (read_word[0]),
    .test_enable (scan_en)
  );

  capture_fifo #(
    .DEPTH (CAPTURE_DEPTH)
  ) u_capture_fifo1 (
    .lane_clk    (lane_clk[1]),
    .lane_open   (lane_open),
    .write_dq    (wr_lane1_dq),
    .write_crc   (wr_lane1_crc),
    .write_valid (wr_lane1_valid),
    .lane_armed  (lane_armed[1]),
    .core_clk    (core_clk),
    .rst_n       (reset_n),
    .pop         (pop),
    .not_empty   (not_empty[1]),
    .read_word   (read_word[1]),
    .test_enable (scan_en)
  );

  capture_fifo #(
    .DEPTH (CAPTURE_DEPTH)
  ) u_capture_fifo2 (
    .lane_clk    (lane_clk[2]),
    .lane_open   (lane_open),
    .write_dq    (wr_lane2_dq),
    .write_crc   (wr_lane2_crc),
    .write_valid (wr_lane2_valid),
    .lane_armed  (lane_armed[2]),
    .core_clk    (core_clk),
    .rst_n       (reset_n),
    .pop         (pop),
    .not_empty   (not_empty[2]),
    .read_word   (read_word[2]),
    .test_enable (scan_en)
  );

  capture_fifo #(
    .DEPTH (CAPTURE_DEPTH)
  ) u_capture_fifo3 (
    .lane_clk    (lane_clk[3]),
    .lane_open   (lane_open),
    .write_dq    (wr_lane3_dq),
    .write_crc   (wr_lane3_crc),
    .write_valid (wr_lane3_valid),
    .lane_armed  (lane_armed[3]),
    .core_clk    (core_clk),
    .rst_n       (reset_n),
    .pop         (pop),
    .not_empty   (not_empty[3]),
    .read_word   (read_word[3]),
    .test_enable (scan_en)
  );

  // ----------------------------------------------------------------------
  // Lane alignment and CRC check
  // ----------------------------------------------------------------------

  lane_align u_lane_align (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .test_enable   (scan_en),
    .lane_open     (lane_open),
    .not_empty     (not_empty),
    .read_word     (read_word),
    .pop           (pop),
    .capture_valid (capture_valid),
    .capture_dq    (capture_dq),
    .capture_crc   (capture_crc)
  );

  crc8_check u_crc8_check0 (
    .data         (capture_dq[0]),
    .received_crc (capture_crc[0]),
    .mismatch     (crc_mismatch[0])
  );

  crc8_check u_crc8_check1 (
    .data         (capture_dq[1]),
    .received_crc (capture_crc[1]),
    .mismatch     (crc_mismatch[1])
  );

  crc8_check u_crc8_check2 (
    .data         (capture_dq[2]),
    .received_crc (capture_crc[2]),
    .mismatch     (crc_mismatch[2])
  );

  crc8_check u_crc8_check3 (
    .data         (capture_dq[3]),
    .received_crc (capture_crc[3]),
    .mismatch     (crc_mismatch[3])
  );

  // ----------------------------------------------------------------------
  // Replay control and log buses
  // ----------------------------------------------------------------------

  replay_ctrl u_replay_ctrl (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .test_enable       (scan_en),
    .capture_valid     (capture_valid),
    .capture_data      (capture_dq),
    .crc_mismatch      (crc_mismatch),
    .ready             (ready),
    .tsv_status_valid  (tsv_status_valid),
    .tsv_status_fail   (tsv_status_fail),
    .tsv_status_seq    (tsv_status_seq),
    .write_map_pending (write_map_pending_any),
    .sender_busy       (sender_busy),
    .write_map_load    (write_map_load),
    .log_wr_en         (log_wr_en),
    .log_wr_addr       (log_wr_addr),
    .log_wr_data       (log_wr_data),
    .log_rd_en         (log_rd_en),
    .log_rd_addr       (log_rd_addr),
    .return_valid      (return_valid),
    .return_seq        (return_seq),
    .squash            (squash),
    .occupancy         (occupancy),
    .quiet_done        (quiet_done),
    .burst_rejected    (burst_rejected),
    .crc_error_event   (crc_error_event),
    .overflow_event    (overflow_event),
    .write_drop_event  (write_drop_event),
    .rewind_event      (rewind_event),
    .ignored_event     (ignored_event)
  );

  // ----------------------------------------------------------------------
  // TSV write
  // ----------------------------------------------------------------------

  write_sender u_write_sender (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .test_enable    (scan_en),
    .log_rd_data    (log_rd_data),
    .return_valid   (return_valid),
    .return_seq     (return_seq),
    .squash         (squash),
    .write_map_load (write_map_load),
    .write_map      (write_map),
    .tsv_lane       (tsv_write_lane),
    .tsv_valid      (tsv_wr_valid),
    .tsv_seq        (tsv_wr_seq),
    .sender_busy    (sender_busy)
  );

  assign tsv_wr_lane0 = tsv_write_lane[0];
  assign tsv_wr_lane1 = tsv_write_lane[1];
  assign tsv_wr_lane2 = tsv_write_lane[2];
  assign tsv_wr_lane3 = tsv_write_lane[3];

  // A burst on the TSVs lies between the acknowledge and send pointers, so
  // a burst squashed by a rewind never leaves the partition
  always_ff @(posedge core_clk) begin
    if (reset_n && tsv_wr_valid)
      assert (7'(6'(tsv_wr_seq - u_replay_ctrl.ack_pointer[5:0])) < 7'(u_replay_ctrl.send_pointer - u_replay_ctrl.ack_pointer));
  end

  // ----------------------------------------------------------------------
  // Read path
  // ----------------------------------------------------------------------

  read_path u_read_path (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .test_enable     (scan_en),
    .ctrl_enable     (ctrl_enable),
    .tsv_lane        ({tsv_rd_lane3, tsv_rd_lane2, tsv_rd_lane1, tsv_rd_lane0}),
    .tsv_valid       (tsv_rd_valid),
    .read_map        (read_map),
    .read_map_load   (read_map_load),
    .launch_dq       (launch_dq),
    .launch_crc      (launch_crc),
    .launch_valid    (rd_valid),
    .rdqs            (rdqs),
    .read_drop_event (read_drop_event)
  );

  assign rd_lane0_dq  = launch_dq[0];
  assign rd_lane1_dq  = launch_dq[1];
  assign rd_lane2_dq  = launch_dq[2];
  assign rd_lane3_dq  = launch_dq[3];
  assign rd_lane0_crc = launch_crc[0];
  assign rd_lane1_crc = launch_crc[1];
  assign rd_lane2_crc = launch_crc[2];
  assign rd_lane3_crc = launch_crc[3];

  // ----------------------------------------------------------------------
  // Alert, throttle and lane opening
  // ----------------------------------------------------------------------

  alert_ctrl u_alert_ctrl (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .ctrl_enable    (ctrl_enable),
    .quiet_done     (quiet_done),
    .lane_armed     (lane_armed),
    .burst_rejected (burst_rejected),
    .occupancy      (occupancy),
    .threshold      (threshold),
    .lane_open      (lane_open),
    .lanes_open     (lanes_open),
    .ready          (ready),
    .alert          (alert),
    .throttle       (throttle)
  );

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  pchan_regs u_pchan_regs (
    .clk                   (core_clk),
    .rst_n                 (reset_n),
    .reg_sel               (reg_sel),
    .reg_wr                (reg_wr),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
    .reg_ack               (reg_ack),
    .lanes_open            (lanes_open),
    .ready                 (ready),
    .throttle              (throttle),
    .occupancy             (occupancy),
    .crc_error_event       (crc_error_event),
    .overflow_event        (overflow_event),
    .write_drop_event      (write_drop_event),
    .read_drop_event       (read_drop_event),
    .rewind_event          (rewind_event),
    .ignored_event         (ignored_event),
    .ctrl_enable           (ctrl_enable),
    .threshold             (threshold),
    .write_map             (write_map),
    .read_map              (read_map),
    .write_map_pending_any (write_map_pending_any),
    .write_map_load        (write_map_load),
    .read_map_load         (read_map_load)
  );

endmodule
