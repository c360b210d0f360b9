// ----------------------------------------------------------------------
// four_state_tb.sv
// Control outputs known after reset, four-state
// ----------------------------------------------------------------------

`define PCHAN_SIGNALS(N) \
  logic        pc``N``_wdqs0, pc``N``_wdqs1, pc``N``_wdqs2, pc``N``_wdqs3; \
  logic [63:0] pc``N``_wr_lane0_dq, pc``N``_wr_lane1_dq, pc``N``_wr_lane2_dq, pc``N``_wr_lane3_dq; \
  logic [7:0]  pc``N``_wr_lane0_crc, pc``N``_wr_lane1_crc, pc``N``_wr_lane2_crc, pc``N``_wr_lane3_crc; \
  logic        pc``N``_wr_lane0_valid, pc``N``_wr_lane1_valid, pc``N``_wr_lane2_valid, pc``N``_wr_lane3_valid; \
  logic        pc``N``_rdqs; \
  logic [63:0] pc``N``_rd_lane0_dq, pc``N``_rd_lane1_dq, pc``N``_rd_lane2_dq, pc``N``_rd_lane3_dq; \
  logic [7:0]  pc``N``_rd_lane0_crc, pc``N``_rd_lane1_crc, pc``N``_rd_lane2_crc, pc``N``_rd_lane3_crc; \
  logic        pc``N``_rd_valid, pc``N``_alert, pc``N``_throttle; \
  logic [72:0] pc``N``_tsv_wr_lane0, pc``N``_tsv_wr_lane1, pc``N``_tsv_wr_lane2, pc``N``_tsv_wr_lane3; \
  logic        pc``N``_tsv_wr_valid; \
  logic [5:0]  pc``N``_tsv_wr_seq; \
  logic [64:0] pc``N``_tsv_rd_lane0, pc``N``_tsv_rd_lane1, pc``N``_tsv_rd_lane2, pc``N``_tsv_rd_lane3; \
  logic        pc``N``_tsv_rd_valid, pc``N``_tsv_status_valid, pc``N``_tsv_status_fail; \
  logic [5:0]  pc``N``_tsv_status_seq;

// Host and stack idle, every strobe running at its lane phase
`define PCHAN_IDLE(N) \
  initial begin \
    {pc``N``_wr_lane0_dq, pc``N``_wr_lane1_dq, pc``N``_wr_lane2_dq, pc``N``_wr_lane3_dq} = '0; \
    {pc``N``_wr_lane0_crc, pc``N``_wr_lane1_crc, pc``N``_wr_lane2_crc, pc``N``_wr_lane3_crc} = '0; \
    {pc``N``_wr_lane0_valid, pc``N``_wr_lane1_valid, pc``N``_wr_lane2_valid, pc``N``_wr_lane3_valid} = '0; \
    {pc``N``_tsv_rd_lane0, pc``N``_tsv_rd_lane1, pc``N``_tsv_rd_lane2, pc``N``_tsv_rd_lane3} = '0; \
    {pc``N``_tsv_rd_valid, pc``N``_tsv_status_valid, pc``N``_tsv_status_fail} = '0; \
    pc``N``_tsv_status_seq = '0; \
    {pc``N``_wdqs0, pc``N``_wdqs1, pc``N``_wdqs2, pc``N``_wdqs3} = '0; \
    #(0.1 + 0.05 * N); \
    fork \
      forever #(CORE_PERIOD / 2) pc``N``_wdqs0 = ~pc``N``_wdqs0; \
      #(CORE_PERIOD / 4) forever #(CORE_PERIOD / 2) pc``N``_wdqs1 = ~pc``N``_wdqs1; \
      #(CORE_PERIOD / 2) forever #(CORE_PERIOD / 2) pc``N``_wdqs2 = ~pc``N``_wdqs2; \
      #(3 * CORE_PERIOD / 4) forever #(CORE_PERIOD / 2) pc``N``_wdqs3 = ~pc``N``_wdqs3; \
    join \
  end

// Control outputs of one partition, by name and value
`define PCHAN_CONTROLS(N) \
  check("pc``N``_rdqs", pc``N``_rdqs); \
  check("pc``N``_rd_valid", pc``N``_rd_valid); \
  check("pc``N``_alert", pc``N``_alert); \
  check("pc``N``_throttle", pc``N``_throttle); \
  check("pc``N``_tsv_wr_valid", pc``N``_tsv_wr_valid);

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD  = 0.8889;
  localparam realtime APB_PERIOD   = 10.0;
  localparam realtime RESET_TIME   = 120.0;
  localparam realtime CHECK_TIME   = 2000.0;

  // --------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------

  logic        clk_core, pclk, test_clk;
  logic        rst_n, presetn, test_mode, scan_en;
  logic [23:0] scan_in, scan_out;
  logic        apb_psel, apb_penable, apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata, apb_prdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic        apb_pready, apb_pslverr;

  `PCHAN_SIGNALS(0)
  `PCHAN_SIGNALS(1)
  `PCHAN_SIGNALS(2)
  `PCHAN_SIGNALS(3)
  `PCHAN_SIGNALS(4)
  `PCHAN_SIGNALS(5)
  `PCHAN_SIGNALS(6)
  `PCHAN_SIGNALS(7)

  hci_tile dut (.*);

  // --------------------------------------------------------------------
  // Clocks and idle inputs
  // --------------------------------------------------------------------

  initial begin
    clk_core = 0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    pclk = 0;
    #0.111;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  `PCHAN_IDLE(0)
  `PCHAN_IDLE(1)
  `PCHAN_IDLE(2)
  `PCHAN_IDLE(3)
  `PCHAN_IDLE(4)
  `PCHAN_IDLE(5)
  `PCHAN_IDLE(6)
  `PCHAN_IDLE(7)

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

  int  errors = 0;
  int  checks = 0;
  bit  released = 0;
  bit  read_ending = 0;

  task automatic check(input string name, input logic [31:0] value, input int width = 1);
    logic [31:0] mask;
    mask = (width == 32) ? '1 : ((32'd1 << width) - 1);
    checks++;
    if (^(value & mask) === 1'bx) begin
      errors++;
      if (errors <= 20)
        $display("FAIL %s is %0b at %0.3f ns", name, value & mask, $realtime);
    end
  endtask

  // Core outputs on every falling clk_core edge after the release
  always @(negedge clk_core) begin
    if (released) begin
      `PCHAN_CONTROLS(0)
      `PCHAN_CONTROLS(1)
      `PCHAN_CONTROLS(2)
      `PCHAN_CONTROLS(3)
      `PCHAN_CONTROLS(4)
      `PCHAN_CONTROLS(5)
      `PCHAN_CONTROLS(6)
      `PCHAN_CONTROLS(7)
      check("scan_out", {8'd0, scan_out}, 24);
    end
  end

  // APB outputs on every falling pclk edge, and read data where a read ends
  always @(negedge pclk) begin
    if (released) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      if (read_ending && apb_pready === 1'b1)
        check("apb_prdata", apb_prdata, 32);
    end
  end

  // --------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------

  // One read of register 0 of partition 0, which answers while the
  // partition is still disabled
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    #1.0;
    apb_psel    = 1;
    apb_pwrite  = 0;
    apb_paddr   = address;
    @(posedge pclk);
    #1.0;
    apb_penable = 1;
    read_ending = 1;
    while (apb_pready !== 1'b1)
      @(posedge pclk);
    #1.0;
    apb_psel    = 0;
    apb_penable = 0;
    read_ending = 0;
  endtask

  initial begin
    test_clk    = 0;
    test_mode   = 0;
    scan_en     = 0;
    scan_in     = '0;
    rst_n       = 0;
    presetn     = 0;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    apb_pprot   = '0;

    #(RESET_TIME);
    @(posedge clk_core);
    #0.2;
    rst_n    = 1;
    presetn  = 1;
    released = 1;

    #(CHECK_TIME / 2);
    fork
      apb_read(12'h000);
      #(CHECK_TIME / 4);
    join_any
    #(CHECK_TIME / 2);

    $display("FIGURE four_state_checks %0d", checks);
    $display("FIGURE four_state_unknown %0d", errors);
    if (errors == 0 && checks > 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
