// ----------------------------------------------------------------------
// hci_tile_tb.sv
// Self-checking testbench of the tile
// ----------------------------------------------------------------------

module hci_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ref_model::*;
  import host_phy_pkg::*;
  import tsv_stack_pkg::*;

  localparam int      HISTORY        = 1024;
  localparam int      RESET_SETTLE   = 12;
  localparam int      RESET_ENTRY    = 4;
  localparam int      STARTUP_RESET  = 24;
  localparam realtime PCLK_PERIOD    = 10.0;
  localparam realtime PCLK_OFFSET    = 0.111;
  localparam realtime TEST_PERIOD    = 5.0;
  localparam realtime LAUNCH_DELAY   = 0.2;
  localparam realtime DRIVE_DELAY    = 0.1;
  localparam realtime NO_EVENT       = 1.0e12;
  localparam int      STUCK_CYCLES   = 40;
  localparam int      STAGGER_CYCLES = 6;
  localparam logic [15:0] DROP_TARGET = 16'h2040;
  localparam int      OPEN_LIMIT     = 16;

  typedef struct {
    bit          write;
    int          partition;
    int          lane;
    logic [15:0] map;
  } steering_case_t;

  // --------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------

  string   test_name;
  realtime period;
  realtime watchdog_ns;

  // --------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------

  logic        clk_core;
  logic        pclk;
  logic        test_clk;
  logic        rst_n;
  logic        presetn;
  logic        test_mode;
  logic        scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  // Bench timing follows test_clk in the test mode run
  logic        bench_clock;
  logic        apb_clock;
  bit          test_clocked = 0;

  assign apb_clock = test_clocked ? test_clk : pclk;

  logic        wdqs         [PARTITIONS][LANES];
  logic [63:0] wr_dq        [PARTITIONS][LANES];
  logic [7:0]  wr_crc       [PARTITIONS][LANES];
  logic        wr_valid     [PARTITIONS][LANES];
  logic        rdqs         [PARTITIONS];
  logic [63:0] rd_dq        [PARTITIONS][LANES];
  logic [7:0]  rd_crc       [PARTITIONS][LANES];
  logic        rd_valid     [PARTITIONS];
  logic        alert        [PARTITIONS];
  logic        throttle     [PARTITIONS];
  logic [72:0] tsv_wr       [PARTITIONS][LANES];
  logic        tsv_wr_valid [PARTITIONS];
  logic [5:0]  tsv_wr_seq   [PARTITIONS];
  logic [64:0] tsv_rd       [PARTITIONS][LANES];
  logic        tsv_rd_valid [PARTITIONS];
  logic        status_valid [PARTITIONS];
  logic        status_fail  [PARTITIONS];
  logic [5:0]  status_seq   [PARTITIONS];

  // Stack inputs as the bench class computes them. The class writes these,
  // and the core loop copies them onto the ports, because a simulator need
  // not wake the logic behind a port that only a class method has written.
  logic [64:0] tsv_rd_next       [PARTITIONS][LANES];
  logic        tsv_rd_valid_next [PARTITIONS];
  logic        status_valid_next [PARTITIONS];
  logic        status_fail_next  [PARTITIONS];
  logic [5:0]  status_seq_next   [PARTITIONS];

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // --------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------

`define HCI_PCHAN_PINS(N) \
    .pc``N``_wdqs0             (wdqs[N][0]), \
    .pc``N``_wdqs1             (wdqs[N][1]), \
    .pc``N``_wdqs2             (wdqs[N][2]), \
    .pc``N``_wdqs3             (wdqs[N][3]), \
    .pc``N``_wr_lane0_dq       (wr_dq[N][0]), \
    .pc``N``_wr_lane1_dq       (wr_dq[N][1]), \
    .pc``N``_wr_lane2_dq       (wr_dq[N][2]), \
    .pc``N``_wr_lane3_dq       (wr_dq[N][3]), \
    .pc``N``_wr_lane0_crc      (wr_crc[N][0]), \
    .pc``N``_wr_lane1_crc      (wr_crc[N][1]), \
    .pc``N``_wr_lane2_crc      (wr_crc[N][2]), \
    .pc``N``_wr_lane3_crc      (wr_crc[N][3]), \
    .pc``N``_wr_lane0_valid    (wr_valid[N][0]), \
    .pc``N``_wr_lane1_valid    (wr_valid[N][1]), \
    .pc``N``_wr_lane2_valid    (wr_valid[N][2]), \
    .pc``N``_wr_lane3_valid    (wr_valid[N][3]), \
    .pc``N``_rdqs              (rdqs[N]), \
    .pc``N``_rd_lane0_dq       (rd_dq[N][0]), \
    .pc``N``_rd_lane1_dq       (rd_dq[N][1]), \
    .pc``N``_rd_lane2_dq       (rd_dq[N][2]), \
    .pc``N``_rd_lane3_dq       (rd_dq[N][3]), \
    .pc``N``_rd_lane0_crc      (rd_crc[N][0]), \
    .pc``N``_rd_lane1_crc      (rd_crc[N][1]), \
    .pc``N``_rd_lane2_crc      (rd_crc[N][2]), \
    .pc``N``_rd_lane3_crc      (rd_crc[N][3]), \
    .pc``N``_rd_valid          (rd_valid[N]), \
    .pc``N``_alert             (alert[N]), \
    .pc``N``_throttle          (throttle[N]), \
    .pc``N``_tsv_wr_lane0      (tsv_wr[N][0]), \
    .pc``N``_tsv_wr_lane1      (tsv_wr[N][1]), \
    .pc``N``_tsv_wr_lane2      (tsv_wr[N][2]), \
    .pc``N``_tsv_wr_lane3      (tsv_wr[N][3]), \
    .pc``N``_tsv_wr_valid      (tsv_wr_valid[N]), \
    .pc``N``_tsv_wr_seq        (tsv_wr_seq[N]), \
    .pc``N``_tsv_rd_lane0      (tsv_rd[N][0]), \
    .pc``N``_tsv_rd_lane1      (tsv_rd[N][1]), \
    .pc``N``_tsv_rd_lane2      (tsv_rd[N][2]), \
    .pc``N``_tsv_rd_lane3      (tsv_rd[N][3]), \
    .pc``N``_tsv_rd_valid      (tsv_rd_valid[N]), \
    .pc``N``_tsv_status_valid  (status_valid[N]), \
    .pc``N``_tsv_status_fail   (status_fail[N]), \
    .pc``N``_tsv_status_seq    (status_seq[N])

  hci_tile dut (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .test_clk    (test_clk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    `HCI_PCHAN_PINS(0),
    `HCI_PCHAN_PINS(1),
    `HCI_PCHAN_PINS(2),
    `HCI_PCHAN_PINS(3),
    `HCI_PCHAN_PINS(4),
    `HCI_PCHAN_PINS(5),
    `HCI_PCHAN_PINS(6),
    `HCI_PCHAN_PINS(7),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

`undef HCI_PCHAN_PINS

  apb_master u_apb (
    .pclk    (apb_clock),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // --------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------

  pchan_model     model        [PARTITIONS];
  host_phy        host         [PARTITIONS];
  tsv_stack       stack        [PARTITIONS];
  register_access ops          [PARTITIONS][$];

  longint         cycle;
  realtime        phase        [PARTITIONS][LANES];
  burst_t         lane_queue   [PARTITIONS][LANES][$];
  pchan_out_t     dut_hist     [PARTITIONS][HISTORY];
  stack_drive_t   drive_hist   [PARTITIONS][HISTORY];
  burst_t         host_hist    [PARTITIONS][HISTORY];

  longint         model_cycle  [PARTITIONS];
  int             lambda       [PARTITIONS];
  longint         open_edge    [PARTITIONS];
  longint         first_slot   [PARTITIONS];
  longint         ready_until  [PARTITIONS];
  bit             transaction  [PARTITIONS];
  int unsigned    tx_index     [PARTITIONS];
  entry_t         tx_expected  [PARTITIONS][$];
  logic [15:0]    loose_map    [PARTITIONS][LANES];
  longint         loose_until  [PARTITIONS];
  int unsigned    gap_run      [PARTITIONS];
  pchan_out_t     last_tsv     [PARTITIONS];
  bit             last_tsv_ok  [PARTITIONS];

  longint         reset_fall   [$];
  longint         reset_rise   [$];
  longint         last_fall;
  int             presetn_low_edges;

  bit             clocks_on = 0;
  bit             valid_stuck  [PARTITIONS][LANES];
  longint         stuck_until  [PARTITIONS];
  int             trace_partition;
  bit             trace_on;
  register_access last_write;
  longint         tsv_trace    [PARTITIONS][$];
  longint         rd_trace     [PARTITIONS][$];

  // --------------------------------------------------------------------
  // Read launch edge
  // --------------------------------------------------------------------

  // The partition constraints time the read window on one clk_core edge
  // (multicycle 0 for setup and -1 for hold from the launch registers to
  // rdqs). That holds only if every launch output changes in the time
  // step where rdqs rises, which this assertion checks after reset.
  for (genvar n = 0; n < PARTITIONS; n++) begin : g_launch_edge
    logic [288:0] launch_bits;

    assign launch_bits = {rd_valid[n], rd_crc[n][0], rd_crc[n][1], rd_crc[n][2], rd_crc[n][3],
                          rd_dq[n][0], rd_dq[n][1], rd_dq[n][2], rd_dq[n][3]};

    always @(launch_bits)
      if (clocks_on && !test_clocked && rst_n === 1'b1)
        launch_on_rdqs : assert (rdqs[n] === 1'b1)
          else $error("pc%0d: a read launch output changed at %0.1f ns while rdqs was low", n, $realtime);
  end

  // --------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------

  // In the test mode run this process drives test_clk instead, and
  // clk_core stays low.
  initial begin : core_clock
    clk_core = 0;
    bench_clock = 0;
    wait (clocks_on);
    for (longint k = 1; ; k++) begin
      #(k * period - $realtime);
      if (test_clocked)
        test_clk = 1;
      else
        clk_core = 1;
      bench_clock = 1;
      #(k * period + period / 2 - $realtime);
      if (test_clocked)
        test_clk = 0;
      else
        clk_core = 0;
      bench_clock = 0;
    end
  end

  initial begin : apb_clock_source
    pclk = 0;
    wait (clocks_on);
    if (!test_clocked)
      for (longint k = 0; ; k++) begin
        #(k * PCLK_PERIOD + PCLK_OFFSET - $realtime);
        pclk = 1;
        #(k * PCLK_PERIOD + PCLK_OFFSET + PCLK_PERIOD / 2 - $realtime);
        pclk = 0;
      end
  end

  initial begin : scan_clock
    test_clk = 0;
    wait (clocks_on);
    if (!test_clocked)
      forever begin
        #(TEST_PERIOD / 2);
        test_clk = !test_clk;
      end
  end

  // One process drives every lane strobe and the host's launch after
  // it, so that lane phases can move while the clocks run.
  initial begin : lane_strobes
    realtime rise_at   [PARTITIONS][LANES];
    realtime fall_at   [PARTITIONS][LANES];
    realtime launch_at [PARTITIONS][LANES];
    longint  count     [PARTITIONS][LANES];
    realtime soonest;
    realtime now;
    burst_t  slot;

    wait (clocks_on);
    for (int n = 0; n < PARTITIONS; n++) begin
      for (int l = 0; l < LANES; l++) begin
        wdqs[n][l] = 0;
        wr_valid[n][l] = 0;
        wr_dq[n][l] = 0;
        wr_crc[n][l] = 0;
        count[n][l] = 1;
        rise_at[n][l] = period + phase[n][l];
        fall_at[n][l] = NO_EVENT;
        launch_at[n][l] = NO_EVENT;
      end
    end

    forever begin
      soonest = NO_EVENT;
      for (int n = 0; n < PARTITIONS; n++) begin
        for (int l = 0; l < LANES; l++) begin
          if (rise_at[n][l] < soonest)
            soonest = rise_at[n][l];
          if (fall_at[n][l] < soonest)
            soonest = fall_at[n][l];
          if (launch_at[n][l] < soonest)
            soonest = launch_at[n][l];
        end
      end
      if (soonest > $realtime)
        #(soonest - $realtime);
      now = $realtime + 0.0005;

      for (int n = 0; n < PARTITIONS; n++) begin
        for (int l = 0; l < LANES; l++) begin
          if (fall_at[n][l] <= now) begin
            wdqs[n][l] = 0;
            fall_at[n][l] = NO_EVENT;
          end
          if (rise_at[n][l] <= now) begin
            if (!test_clocked)
              wdqs[n][l] = 1;
            fall_at[n][l] = rise_at[n][l] + period / 2;
            launch_at[n][l] = rise_at[n][l] + LAUNCH_DELAY;
            count[n][l]++;
            rise_at[n][l] = count[n][l] * period + phase[n][l];
          end
          if (launch_at[n][l] <= now) begin
            launch_at[n][l] = NO_EVENT;
            if (lane_queue[n][l].size() == 0)
              lane_queue[n][l].push_back(host[n].idle_slot());
            slot = lane_queue[n][l].pop_front();
            wr_valid[n][l] = slot.valid;
            wr_dq[n][l] = slot.data[64*l +: 64];
            wr_crc[n][l] = slot.crc[8*l +: 8];
            if (valid_stuck[n][l]) begin
              wr_valid[n][l] = 1;
              wr_dq[n][l] = {$urandom, $urandom};
              wr_crc[n][l] = crc8(wr_dq[n][l]);
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------
  // Bench procedures
  // --------------------------------------------------------------------

  // The procedures stand in a class so that the compiler keeps each one
  // as a single routine instead of copying it into every caller.
  class tile_bench;

    // --------------------------------------------------------------------
    // Core cycle: drive, sample, check
    // --------------------------------------------------------------------

    // The partition's registers reset at the fourth edge after the top's
    // synchronizer samples rst_n low. A pulse shorter than that ends while
    // tsv_wr_valid still carries bursts from before it, and the stack,
    // reset at the fall, ignores them.
    function bit stack_receiving();
      return rst_n === 1'b1 && cycle > last_fall + RESET_ENTRY;
    endfunction

    function void drive_inputs();
      burst_t       slot;
      stack_drive_t drive;
      bit           throttle_seen;
      longint       seen_at;
      for (int n = 0; n < PARTITIONS; n++) begin
        seen_at = cycle - HOST_RESPONSE - 1;
        throttle_seen = (seen_at < 1) ? 1'b1 : dut_hist[n][seen_at % HISTORY].throttle;
        slot = host[n].next_slot(throttle_seen);
        host_hist[n][cycle % HISTORY] = slot;
        if (slot.valid && first_slot[n] == NEVER && open_edge[n] != NEVER
            && open_edge[n] > last_fall && cycle >= open_edge[n])
          first_slot[n] = cycle;
        if (transaction[n] && slot.valid && open_edge[n] != NEVER && cycle >= open_edge[n]) begin
          tx_expected[n].push_back({6'(tx_index[n]), slot.data});
          tx_index[n]++;
        end
        for (int l = 0; l < LANES; l++)
          lane_queue[n][l].push_back(slot);

        drive = stack[n].drive(cycle);
        drive_hist[n][cycle % HISTORY] = drive;
        status_valid_next[n] = drive.status_valid;
        status_fail_next[n] = drive.status_fail;
        status_seq_next[n] = drive.status_seq;
        tsv_rd_valid_next[n] = drive.read_valid;
        for (int l = 0; l < LANES; l++)
          tsv_rd_next[n][l] = drive.read_lane[l];
      end
    endfunction

    function void sample_outputs();
      pchan_out_t sample;
      for (int n = 0; n < PARTITIONS; n++) begin
        sample.alert = alert[n];
        sample.throttle = throttle[n];
        sample.tsv_valid = tsv_wr_valid[n];
        sample.tsv_seq = tsv_wr_seq[n];
        sample.rd_valid = rd_valid[n];
        for (int l = 0; l < LANES; l++) begin
          sample.tsv_lane[l] = tsv_wr[n][l];
          sample.rd_dq[l] = rd_dq[n][l];
          sample.rd_crc[l] = rd_crc[n][l];
        end
        sample.rdqs_high = rdqs[n];
        sample.rdqs_low = 0;
        dut_hist[n][cycle % HISTORY] = sample;
        if (n == trace_partition)
          $display("TRACE cycle %0d pc%0d in %0b%0b%0b%0b alert %0b throttle %0b tsv %0b/%0d rd %0b/%h rdqs %0b tsv_rd %0b/%h",
                   cycle, n, wr_valid[n][0], wr_valid[n][1], wr_valid[n][2], wr_valid[n][3],
                   sample.alert, sample.throttle, sample.tsv_valid, sample.tsv_seq, sample.rd_valid,
                   sample.rd_dq[0], sample.rdqs_high, tsv_rd_valid[n], tsv_rd[n][0]);

        if (stack_receiving() && sample.tsv_valid)
          stack[n].receive(cycle, sample.tsv_seq, sample.tsv_lane);
        if (trace_on && sample.tsv_valid)
          tsv_trace[n].push_back(cycle);
        if (trace_on && sample.rd_valid)
          rd_trace[n].push_back(cycle);
      end
    endfunction

    function void sample_rdqs_low();
      for (int n = 0; n < PARTITIONS; n++)
        dut_hist[n][cycle % HISTORY].rdqs_low = rdqs[n];
    endfunction

    // --------------------------------------------------------------------
    // Reset windows
    // --------------------------------------------------------------------

    function bit model_in_reset(input longint m);
      for (int i = 0; i < reset_fall.size(); i++)
        if (m >= reset_fall[i] + 1 && m <= reset_rise[i] + 2)
          return 1;
      return 0;
    endfunction

    function bit checks_off(input longint m);
      if (m <= RESET_SETTLE)
        return 1;
      for (int i = 0; i < reset_fall.size(); i++)
        if (m >= reset_fall[i] + 1 && m <= reset_fall[i] + RESET_SETTLE)
          return 1;
      return 0;
    endfunction

    // --------------------------------------------------------------------
    // Model stepping
    // --------------------------------------------------------------------

    // Burst popped at edge m. The capture latency is learned from the
    // first burst after the lanes open, whose alert or TSV output gives
    // its cycle 0.
    function bit pop_for(input int n, input longint m, output burst_t pop);
      longint h;
      bit     rejected;
      pop = '0;
      if (open_edge[n] == NEVER)
        return 1;
      if (lambda[n] < 0) begin
        if (first_slot[n] == NEVER || first_slot[n] >= m)
          return 1;
        rejected = burst_crc(host_hist[n][first_slot[n] % HISTORY].data) != host_hist[n][first_slot[n] % HISTORY].crc;
        for (longint t = first_slot[n] + 2; t < cycle; t++) begin
          if (rejected && dut_hist[n][t % HISTORY].alert) begin
            lambda[n] = int'(t - 1 - first_slot[n]);
            break;
          end
          if (!rejected && dut_hist[n][t % HISTORY].tsv_valid) begin
            lambda[n] = int'(t - PASS_THROUGH - first_slot[n]);
            break;
          end
        end
        if (lambda[n] < 0) begin
          if (cycle - first_slot[n] > 64) begin
            bench_error($sformatf("pc%0d: first burst after the lanes opened (slot %0d) gave no alert and no TSV output",
                                  n, first_slot[n]));
            lambda[n] = 3;
          end else begin
            return 0;
          end
        end
        if (lambda[n] < 1 || lambda[n] > 12) begin
          bench_error($sformatf("pc%0d: capture latency of %0d cycles", n, lambda[n]));
          lambda[n] = 3;
        end
      end
      h = m - lambda[n];
      if (h >= open_edge[n] && h > cycle - HISTORY && host_hist[n][h % HISTORY].valid)
        pop = host_hist[n][h % HISTORY];
      return 1;
    endfunction

    function bit blocked_by_access(input int n, input longint m);
      foreach (ops[n][i]) begin
        if (ops[n][i].calibrated_latency >= 0 && !ops[n][i].done && m >= ops[n][i].start)
          return 1;
        if (ops[n][i].pin_by_hold && !ops[n][i].pinned && m >= ops[n][i].start)
          return 1;
      end
      return 0;
    endfunction

    // A write map written under a continuous backlog holds the sender at
    // the edge after it lands, so the first idle TSV cycle comes
    // SEND_LATENCY + 1 edges after the landing. The model waits at the
    // start of the transfer until that cycle is seen.
    function void pin_write_hold(input int n);
      register_access op;
      longint         last;
      foreach (ops[n][i]) begin
        op = ops[n][i];
        if (!op.pin_by_hold || op.pinned || !op.done)
          continue;
        last = op.finish + SEND_LATENCY + 1;
        for (longint t = op.start + SEND_LATENCY + 1; t <= last && t < cycle; t++) begin
          if (!dut_hist[n][t % HISTORY].tsv_valid) begin
            op.pinned = 1;
            op.landed = t - SEND_LATENCY - 1;
            break;
          end
        end
        if (!op.pinned && cycle > last) begin
          bench_error($sformatf("pc%0d: tsv_wr_valid had no gap from cycle %0d to %0d after a write map was written",
                                n, op.start + SEND_LATENCY + 1, last));
          op.pinned = 1;
          op.landed = op.finish;
        end
        if (op.pinned) begin
          op.apply_at = op.landed;
          $display("pc%0d: write map landed at cycle %0d, first idle TSV cycle %0d", n, op.landed,
                   op.landed + SEND_LATENCY + 1);
        end
      end
    endfunction

    function void score(input int n);
      entry_t expected;
      entry_t received;
      while (stack[n].accepted.size() > 0) begin
        if (transaction[n]) begin
          if (tx_expected[n].size() == 0)
            break;
          expected = tx_expected[n].pop_front();
        end else begin
          if (model[n].logged.size() == 0)
            break;
          expected = model[n].logged.pop_front();
        end
        received = stack[n].accepted.pop_front();
        if (expected.index != received.index || expected.data != received.data)
          bench_error($sformatf("pc%0d: stack accepted entry %0d with data %h, expected entry %0d with data %h",
                                n, received.index, received.data, expected.index, expected.data));
      end
    endfunction

    function void learn(input int n, input longint m, input pchan_out_t seen);
      bit         expected;
      bit         alternative;
      bit         learning;
      expected = model[n].out.throttle;
      if (seen.throttle == expected)
        return;

      foreach (ops[n][i]) begin
        if (ops[n][i].write && ops[n][i].address == REG_THRESHOLD && !ops[n][i].pinned
            && !ops[n][i].applied && ops[n][i].covers(m)) begin
          alternative = model[n].throttle_for(ops[n][i].value[6:0]);
          if (alternative == seen.throttle) begin
            model[n].threshold = ops[n][i].value[6:0];
            model[n].out.throttle = alternative;
            ops[n][i].pinned = 1;
            ops[n][i].landed = m - 1;
            return;
          end
        end
      end

      learning = (m <= ready_until[n]);
      foreach (ops[n][i])
        if (ops[n][i].write && ops[n][i].address == REG_CTRL && ops[n][i].covers(m, 8))
          learning = 1;
      if (learning && model[n].last_occupancy < model[n].threshold) begin
        model[n].ready = !seen.throttle;
        model[n].out.throttle = seen.throttle;
        if (model[n].ready && !model[n].lanes_open) begin
          model[n].lanes_open = 1;
          open_edge[n] = m;
          ready_until[n] = 0;
          if (m < reset_rise[reset_rise.size() - 1] + QUIET_CYCLES + 2)
            bench_error($sformatf("pc%0d: throttle fell at cycle %0d, within the quiet period", n, m));
        end
      end
    endfunction

    function bit rdqs_unknown(input int n, input longint m);
      foreach (ops[n][i])
        if (ops[n][i].write && ops[n][i].address == REG_CTRL && ops[n][i].covers(m, 3))
          return 1;
      return 0;
    endfunction

    function void loose_check(input int n, input longint m, input pchan_out_t seen);
      logic [255:0] data;
      bit           old_map;
      bit           new_map;
      if (!seen.tsv_valid) begin
        gap_run[n]++;
        if (last_tsv_ok[n] && (seen.tsv_lane != last_tsv[n].tsv_lane || seen.tsv_seq != last_tsv[n].tsv_seq))
          bench_error($sformatf("pc%0d cycle %0d: tsv_wr_lane or tsv_wr_seq changed while tsv_wr_valid was low", n, m));
        return;
      end
      data = model[n].entry[seen.tsv_seq];
      old_map = 1;
      new_map = 1;
      for (int l = 0; l < LANES; l++) begin
        if (seen.tsv_lane[l] != tsv_write_lane(data[64*l +: 64], model[n].wr_map[l]))
          old_map = 0;
        if (seen.tsv_lane[l] != tsv_write_lane(data[64*l +: 64], loose_map[n][l]))
          new_map = 0;
      end
      if (!old_map) begin
        if (!new_map) begin
          bench_error($sformatf("pc%0d cycle %0d: TSV burst %0d matches neither the old nor the new write map",
                                n, m, seen.tsv_seq));
        end else begin
          if (gap_run[n] < SEND_LATENCY)
            bench_error($sformatf("pc%0d cycle %0d: write map changed after only %0d idle TSV cycles",
                                  n, m, gap_run[n]));
          for (int l = 0; l < LANES; l++) begin
            model[n].wr_map[l] = loose_map[n][l];
            model[n].wr_pending[l] = 0;
          end
        end
      end
      gap_run[n] = 0;
      last_tsv[n] = seen;
      last_tsv_ok[n] = 1;
    endfunction

    function void resync(input int n, input longint m);
      if (model[n].exact_send || m < loose_until[n] || gap_run[n] < 8)
        return;
      if (model[n].occupancy() != 0 || !stack[n].idle())
        return;
      model[n].exact_send = 1;
      model[n].send_ptr = model[n].write_ptr;
      model[n].inflight.delete();
      model[n].load_write_maps();
      model[n].out.tsv_valid = 0;
      if (last_tsv_ok[n]) begin
        model[n].out.tsv_seq = last_tsv[n].tsv_seq;
        model[n].out.tsv_lane = last_tsv[n].tsv_lane;
        model[n].tsv_known = 1;
      end
    endfunction

    function void compare(input int n, input longint m, input pchan_out_t seen);
      pchan_out_t expected;
      expected = model[n].out;
      if (seen.alert != expected.alert)
        bench_error($sformatf("pc%0d cycle %0d: alert %0b, expected %0b", n, m, seen.alert, expected.alert));
      if (seen.throttle != expected.throttle)
        bench_error($sformatf("pc%0d cycle %0d: throttle %0b, expected %0b (occupancy %0d, threshold %0d, ready %0b)",
                              n, m, seen.throttle, expected.throttle, model[n].last_occupancy,
                              model[n].threshold, model[n].last_ready));
      if (model[n].exact_send) begin
        if (seen.tsv_valid != expected.tsv_valid)
          bench_error($sformatf("pc%0d cycle %0d: tsv_wr_valid %0b, expected %0b (seq %0d)",
                                n, m, seen.tsv_valid, expected.tsv_valid, expected.tsv_seq));
        else if (model[n].tsv_known && seen.tsv_seq != expected.tsv_seq)
          bench_error($sformatf("pc%0d cycle %0d: tsv_wr_seq %0d, expected %0d", n, m, seen.tsv_seq, expected.tsv_seq));
        else if (model[n].tsv_known)
          for (int l = 0; l < LANES; l++)
            if (seen.tsv_lane[l] != expected.tsv_lane[l])
              bench_error($sformatf("pc%0d cycle %0d: tsv_wr_lane%0d %h, expected %h (map %h)",
                                    n, m, l, seen.tsv_lane[l], expected.tsv_lane[l], model[n].wr_map[l]));
        if (seen.tsv_valid) begin
          last_tsv[n] = seen;
          last_tsv_ok[n] = 1;
          gap_run[n] = 0;
        end else begin
          gap_run[n]++;
        end
      end else begin
        loose_check(n, m, seen);
      end
      if (seen.rd_valid != expected.rd_valid)
        bench_error($sformatf("pc%0d cycle %0d: rd_valid %0b, expected %0b", n, m, seen.rd_valid, expected.rd_valid));
      else if (model[n].rd_known)
        for (int l = 0; l < LANES; l++)
          if (seen.rd_dq[l] != expected.rd_dq[l] || seen.rd_crc[l] != expected.rd_crc[l])
            bench_error($sformatf("pc%0d cycle %0d: rd_lane%0d %h/%h, expected %h/%h (map %h)",
                                  n, m, l, seen.rd_dq[l], seen.rd_crc[l], expected.rd_dq[l],
                                  expected.rd_crc[l], model[n].rd_map[l]));
      if (expected.rd_valid && {expected.rd_dq[3], expected.rd_dq[2], expected.rd_dq[1], expected.rd_dq[0]}
          != model[n].rd_intended)
        bench_error($sformatf("pc%0d cycle %0d: read burst reached the PHY with data other than the stack sent",
                              n, m));
      if (!rdqs_unknown(n, m) && (seen.rdqs_high != expected.rdqs_high || seen.rdqs_low != 1'b0))
        bench_error($sformatf("pc%0d cycle %0d: rdqs %0b then %0b in the cycle, expected %0b then 0",
                              n, m, seen.rdqs_high, seen.rdqs_low, expected.rdqs_high));
    endfunction

    function void handle_accesses(input int n, input longint m);
      register_access op;
      logic [15:0]    value;
      foreach (ops[n][i]) begin
        op = ops[n][i];
        if (op.applied)
          continue;
        if (op.write) begin
          if (op.done && !op.error && m >= op.apply_at) begin
            if (!model_in_reset(op.apply_at))
              model[n].write_register(op.address, op.value);
            op.applied = 1;
          end else if (op.done && op.error) begin
            op.applied = 1;
          end
        end else begin
          if (m + 1 >= op.start && (!op.done || m <= op.finish)) begin
            value = model[n].read_register(op.address);
            op.seen[value] = 1;
          end
          if (op.done && m >= op.finish) begin
            if (!op.error && !op.seen.exists(op.value)) begin
              bench_error($sformatf("pc%0d: register %02h read %04h between cycles %0d and %0d, expected %04h",
                                    n, op.address, op.value, op.start, op.finish,
                                    model[n].read_register(op.address)));
            end
            op.applied = 1;
          end
        end
      end
      while (ops[n].size() > 0 && ops[n][0].applied && ops[n][0].done && m > ops[n][0].finish + 16)
        void'(ops[n].pop_front());
    endfunction

    function void step_transaction(input int n, input longint m, input pchan_out_t seen);
      if (checks_off(m))
        return;
      if (seen.alert)
        bench_error($sformatf("pc%0d cycle %0d: alert with no rejected burst", n, m));
      if (seen.tsv_valid) begin
        last_tsv[n] = seen;
        last_tsv_ok[n] = 1;
      end else if (last_tsv_ok[n] && (seen.tsv_lane != last_tsv[n].tsv_lane || seen.tsv_seq != last_tsv[n].tsv_seq)) begin
        bench_error($sformatf("pc%0d cycle %0d: tsv_wr_lane or tsv_wr_seq changed while tsv_wr_valid was low", n, m));
      end
      if (seen.rd_valid)
        bench_error($sformatf("pc%0d cycle %0d: rd_valid with no read burst", n, m));
    endfunction

    function bit step(input int n, input longint m);
      burst_t     pop;
      bit         in_reset;
      pchan_out_t seen;

      if (blocked_by_access(n, m))
        return 0;
      seen = dut_hist[n][m % HISTORY];
      if (transaction[n]) begin
        step_transaction(n, m, seen);
        score(n);
        model_cycle[n] = m;
        return 1;
      end

      in_reset = model_in_reset(m);
      if (in_reset) begin
        pop = '0;
        score(n);
        stack[n].accepted.delete();
        open_edge[n] = NEVER;
        first_slot[n] = NEVER;
        lambda[n] = -1;
        last_tsv_ok[n] = 0;
        model[n].exact_send = 1;
      end else if (!pop_for(n, m, pop)) begin
        return 0;
      end

      model[n].clock_edge(drive_hist[n][(m - 1) % HISTORY], pop, in_reset);
      if (!in_reset)
        learn(n, m, seen);
      if (!checks_off(m))
        compare(n, m, seen);
      handle_accesses(n, m);
      if (!model[n].exact_send)
        resync(n, m);
      score(n);
      model_cycle[n] = m;
      return 1;
    endfunction

    function void advance_models();
      for (int n = 0; n < PARTITIONS; n++) begin
        pin_write_hold(n);
        while (model_cycle[n] < cycle - 1)
          if (!step(n, model_cycle[n] + 1))
            break;
        if (cycle - model_cycle[n] > HISTORY - 64) begin
          bench_error($sformatf("pc%0d: reference model stalled at cycle %0d", n, model_cycle[n]));
          $display("BENCH FAIL");
          $finish;
        end
      end
    endfunction

    // --------------------------------------------------------------------
    // APB and register helpers
    // --------------------------------------------------------------------

    function logic [11:0] register_address(input int n, input logic [5:0] address);
      return {1'b0, 3'(n), address, 2'b00};
    endfunction

    function longint cycle_of(input realtime moment);
      return longint'($floor(moment / period));
    endfunction

    task apb_transfer(input  bit          write,
                                input  logic [11:0] address,
                                input  logic [31:0] data,
                                input  logic [3:0]  strobe,
                                input  bit          aligned,
                                output logic [31:0] read_data,
                                output bit          error,
                                output bit          aborted,
                                output realtime     start_time,
                                output realtime     end_time);
      u_apb.access(write, address, data, strobe, aligned, read_data, error, aborted, start_time, end_time);
      if (aborted && presetn === 1'b1)
        bench_error($sformatf("APB access to %03h got no apb_pready", address));
      if (!aborted && !write && read_data[31:16] != 16'h0000)
        bench_error($sformatf("APB read of %03h returned %08h, upper half not zero", address, read_data));
    endtask

    task reg_write(input int          n,
                             input logic [5:0]  address,
                             input logic [15:0] value,
                             input bit          expect_error = 0,
                             input bit          aligned = 0,
                             input int          latency = -1,
                             input bit          pin_by_hold = 0);
      register_access op;
      logic [31:0]    read_data;
      bit             error;
      bit             aborted;
      realtime        start_time;
      realtime        end_time;
      op = new(n, 1, address, value, cycle);
      op.calibrated_latency = latency;
      op.pin_by_hold = pin_by_hold;
      ops[n].push_back(op);
      if (address == REG_CTRL && value[0] && !model[n].lanes_open)
        ready_until[n] = NEVER;
      apb_transfer(1, register_address(n, address), {16'($urandom), value}, 4'b0011 | 4'($urandom) << 2,
                   aligned, read_data, error, aborted, start_time, end_time);
      if (error != expect_error)
        bench_error($sformatf("pc%0d: write of %04h to register %02h ended with apb_pslverr %0b (access phase from %0.1f ns)",
                              n, value, address, error, start_time));
      op.error = error || aborted;
      op.access_edge = cycle_of(start_time);
      op.finish = cycle_of(end_time);
      if (!pin_by_hold)
        op.apply_at = (latency >= 0) ? op.access_edge + latency : op.finish;
      op.done = 1;
      last_write = op;
    endtask

    task reg_read(input  int          n,
                            input  logic [5:0]  address,
                            output logic [15:0] value,
                            input  bit          expect_error = 0);
      register_access op;
      logic [31:0]    read_data;
      bit             error;
      bit             aborted;
      realtime        start_time;
      realtime        end_time;
      op = new(n, 0, address, 0, cycle);
      ops[n].push_back(op);
      apb_transfer(0, register_address(n, address), $urandom, 4'b0000, 0,
                   read_data, error, aborted, start_time, end_time);
      if (error != expect_error)
        bench_error($sformatf("pc%0d: read of register %02h ended with apb_pslverr %0b (access phase from %0.1f ns)",
                              n, address, error, start_time));
      value = read_data[15:0];
      op.value = value;
      op.error = error || aborted;
      op.finish = cycle_of(end_time);
      op.done = 1;
    endtask

    task reg_check(input int n, input logic [5:0] address);
      logic [15:0] value;
      reg_read(n, address, value);
    endtask

    // --------------------------------------------------------------------
    // Run control
    // --------------------------------------------------------------------

    task wait_cycles(input int count);
      repeat (count) @(posedge bench_clock);
    endtask

    task wait_models();
      bit behind;
      for (int guard = 0; guard < 400; guard++) begin
        behind = 0;
        for (int n = 0; n < PARTITIONS; n++)
          if (model_cycle[n] < cycle - 2)
            behind = 1;
        if (!behind)
          return;
        wait_cycles(1);
      end
      bench_error("reference model did not catch up");
    endtask

    task wait_ready(input int n);
      for (int guard = 0; guard < 600; guard++) begin
        if (model[n].lanes_open && model[n].ready && model_cycle[n] >= cycle - 2)
          return;
        wait_cycles(1);
      end
      bench_error($sformatf("pc%0d: throttle never fell after enable", n));
    endtask

    task enable_partition(input int n);
      reg_write(n, REG_CTRL, 16'h0001);
    endtask

    task enable_all();
      for (int n = 0; n < PARTITIONS; n++)
        enable_partition(n);
      for (int n = 0; n < PARTITIONS; n++)
        wait_ready(n);
    endtask

    function bit partition_quiet(input int n);
      if (host[n].busy() || !stack[n].idle() || stack[n].reading_busy() || lane_queue[n][0].size() > 2)
        return 0;
      if (transaction[n])
        return tx_expected[n].size() == 0 && stack[n].accepted.size() == 0;
      return model_cycle[n] >= cycle - 2 && model[n].occupancy() == 0 && model[n].inflight.size() == 0;
    endfunction

    task wait_quiet(input int n, input int limit = 3000);
      for (int guard = 0; guard < limit; guard++) begin
        if (partition_quiet(n))
          return;
        wait_cycles(1);
      end
      bench_error($sformatf("pc%0d: traffic did not drain (occupancy %0d)", n, model[n].occupancy()));
    endtask

    task drain(input int limit = 3000);
      for (int n = 0; n < PARTITIONS; n++)
        wait_quiet(n, limit);
      wait_cycles(24);
      wait_models();
    endtask

    task core_reset_fall();
      rst_n = 0;
      reset_fall.push_back(cycle);
      reset_rise.push_back(NEVER);
      last_fall = cycle;
      for (int n = 0; n < PARTITIONS; n++) begin
        stack[n].reset();
        host[n].script.delete();
      end
    endtask

    task core_reset_rise();
      rst_n = 1;
      reset_rise[reset_rise.size() - 1] = cycle;
      $display("rst_n rises at %0.1f ns, cycle %0d", $realtime, cycle);
    endtask

    task core_reset_pulse(input int cycles_low, input realtime release_phase);
      @(posedge bench_clock);
      #(0.45 * period);
      core_reset_fall();
      wait_cycles(cycles_low);
      #(release_phase * period);
      core_reset_rise();
    endtask

    task release_presetn();
      repeat (5) @(posedge apb_clock);
      #3.0;
      presetn = 1;
    endtask

    task startup(input bit enable = 1);
      wait_cycles(STARTUP_RESET);
      #(0.5 * period);
      core_reset_rise();
      release_presetn();
      repeat (7) @(posedge apb_clock);
      if (enable)
        enable_all();
    endtask

    task finish_run();
      drain();
      for (int n = 0; n < PARTITIONS; n++) begin
        score(n);
        if (transaction[n] && tx_expected[n].size() != 0)
          bench_error($sformatf("pc%0d: %0d bursts never accepted by the stack", n, tx_expected[n].size()));
        if (!transaction[n] && model[n].logged.size() != 0)
          bench_error($sformatf("pc%0d: %0d logged bursts never accepted by the stack", n, model[n].logged.size()));
        if (stack[n].accepted.size() != 0)
          bench_error($sformatf("pc%0d: stack accepted %0d bursts that were never logged", n, stack[n].accepted.size()));
      end
      for (int n = 0; n < PARTITIONS; n++)
        $display("pc%0d: %0d bursts accepted, %0d failed at the stack, %0d stale, %0d read bursts sent",
                 n, stack[n].accepted_count, stack[n].receptions - stack[n].accepted_count,
                 stack[n].discards, stack[n].reads_sent);
      if (bench_errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", bench_errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // --------------------------------------------------------------------
    // Tests
    // --------------------------------------------------------------------

    function void set_phases();
      realtime spread [PARTITIONS][LANES];
      spread = '{'{0.20, 0.20, 0.20, 0.20},
                 '{0.20, 0.45, 0.70, 0.95},
                 '{0.95, 0.70, 0.45, 0.20},
                 '{0.20, 0.95, 0.20, 0.95},
                 '{0.50, 0.50, 0.50, 0.50},
                 '{0.30, 0.30, 0.90, 0.90},
                 '{0.15, 0.50, 0.85, 0.60},
                 '{0.90, 0.20, 0.55, 0.40}};
      for (int n = 0; n < PARTITIONS; n++) begin
        for (int l = 0; l < LANES; l++) begin
          case (test_name)
            "workload", "steering", "steer_write", "steer_read", "apb":
              phase[n][l] = 0.30 * period;
            "reset_core":
              phase[n][l] = (0.15 + 0.25 * l) * period;
            "lane_phase", "reset_write":
              phase[n][l] = spread[n][l] * period;
            "test_mode":
              phase[n][l] = 0.0;
            default:
              phase[n][l] = (0.20 + 0.20 * ((n + l) % 4)) * period;
          endcase
        end
      end
    endfunction

    function logic [15:0] junk_bits(input logic [15:0] mask);
      return 16'($urandom) & mask;
    endfunction

    task wait_hosts();
      bit busy;
      for (int guard = 0; guard < 20000; guard++) begin
        busy = 0;
        for (int n = 0; n < PARTITIONS; n++)
          if (host[n].busy())
            busy = 1;
        if (!busy)
          return;
        wait_cycles(1);
      end
      bench_error("host traffic did not finish");
    endtask

    task apb_expect(input bit          write,
                              input logic [11:0] address,
                              input logic [31:0] data,
                              input logic [3:0]  strobe,
                              input bit          expect_error);
      logic [31:0] read_data;
      bit          error;
      bit          aborted;
      realtime     start_time;
      realtime     end_time;
      apb_transfer(write, address, data, strobe, 0, read_data, error, aborted, start_time, end_time);
      if (error != expect_error)
        bench_error($sformatf("APB %s of %03h with strobes %04b ended with apb_pslverr %0b, expected %0b",
                              write ? "write" : "read", address, strobe, error, expect_error));
    endtask

    // Write applied to the model at a chosen edge, for a transfer whose
    // landing the bench resolved by reading the register back.
    function void record_write(input int n, input logic [5:0] address, input logic [15:0] value,
                                         input longint at);
      register_access op;
      op = new(n, 1, address, value, at);
      op.finish = at;
      op.apply_at = at;
      op.done = 1;
      ops[n].push_back(op);
    endfunction

    // ------------------------------------------------------------------
    // Sustained workload
    // ------------------------------------------------------------------

    function int unsigned bursts_within(input longint trace [$], input longint first,
                                                  input int unsigned span);
      int unsigned count;
      count = 0;
      foreach (trace[i])
        if (trace[i] >= first && trace[i] < first + span)
          count++;
      return count;
    endfunction

    task test_workload();
      int unsigned write_bursts;
      int unsigned read_bursts;
      longint      mark;
      longint      alert_at;
      longint      tsv_at;
      int          pass_through;
      real         rate;
      real         lowest_write;
      real         lowest_read;
      real         tile_write;
      real         tile_read;

      write_bursts = 1000;
      read_bursts = 500;
      startup();

      // A rejected burst's alert marks its cycle 1, which is cycle 0 of
      // the good burst sent right after it.
      mark = cycle;
      for (int n = 0; n < PARTITIONS; n++) begin
        host[n].add(1, 4'b0001 << (n % 4));
        host[n].add(1);
      end
      wait_cycles(40);
      wait_models();
      pass_through = 0;
      for (int n = 0; n < PARTITIONS; n++) begin
        alert_at = -1;
        tsv_at = -1;
        for (longint t = mark; t < cycle; t++) begin
          if (alert_at < 0 && dut_hist[n][t % HISTORY].alert)
            alert_at = t;
          if (tsv_at < 0 && dut_hist[n][t % HISTORY].tsv_valid)
            tsv_at = t;
        end
        if (alert_at < 0 || tsv_at < 0) begin
          bench_error($sformatf("pc%0d: pass-through bursts not seen", n));
        end else begin
          if (tsv_at - alert_at != PASS_THROUGH)
            bench_error($sformatf("pc%0d: pass-through %0d cycles", n, tsv_at - alert_at));
          if (int'(tsv_at - alert_at) > pass_through)
            pass_through = int'(tsv_at - alert_at);
        end
      end
      drain();

      // Full-rate writes, then reads
      for (int n = 0; n < PARTITIONS; n++)
        stack[n].set_latency(2, 16);
      trace_on = 1;
      for (int n = 0; n < PARTITIONS; n++)
        host[n].start(HOST_OBEY, write_bursts);
      wait_hosts();
      for (int n = 0; n < PARTITIONS; n++)
        stack[n].start_reads(read_bursts);
      drain();
      trace_on = 0;

      lowest_write = 1.0e9;
      lowest_read = 1.0e9;
      tile_write = 0.0;
      tile_read = 0.0;
      for (int n = 0; n < PARTITIONS; n++) begin
        rate = 0.0;
        if (tsv_trace[n].size() > 0)
          rate = 288.0 * real'(bursts_within(tsv_trace[n], tsv_trace[n][0], write_bursts)) / real'(write_bursts);
        tile_write += rate;
        if (rate < lowest_write)
          lowest_write = rate;
        rate = 0.0;
        if (rd_trace[n].size() > 0)
          rate = 288.0 * real'(bursts_within(rd_trace[n], rd_trace[n][0], read_bursts)) / real'(read_bursts);
        tile_read += rate;
        if (rate < lowest_read)
          lowest_read = rate;
        if (tsv_trace[n].size() != write_bursts || rd_trace[n].size() != read_bursts)
          bench_error($sformatf("pc%0d: %0d TSV bursts and %0d read bursts, expected %0d and %0d",
                                n, tsv_trace[n].size(), rd_trace[n].size(), write_bursts, read_bursts));
      end
      $display("FIGURE pc_write_gbps %0.1f", lowest_write);
      $display("FIGURE pc_read_gbps %0.1f", lowest_read);
      $display("FIGURE tile_write_gbps %0.1f", tile_write);
      $display("FIGURE tile_read_gbps %0.1f", tile_read);
      $display("FIGURE pass_through_cycles %0d", pass_through);
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // TSV failures and replay
    // ------------------------------------------------------------------

    task test_tsv_fail();
      logic [5:0] seq;
      longint     at;

      startup();
      reg_write(4, REG_THRESHOLD, 16'h007F);

      stack[0].fail_plan[10] = 1;
      stack[0].set_latency(1, 24);
      stack[1].fail_plan[10] = 1;
      stack[1].fail_plan[12] = 1;
      stack[1].set_latency(1, 18);
      stack[2].fail_plan[10] = 1;
      stack[2].fail_plan[11] = 1;
      stack[2].set_latency(1, 24);
      stack[3].fail_percent = 10;
      stack[3].set_latency(1, 24);
      stack[4].fail_plan[60] = 1;
      stack[4].fail_plan[90] = 1;
      stack[4].set_latency(22, 24);
      stack[5].fail_percent = 15;
      stack[5].stale_random = 1;
      stack[5].set_latency(1, 20);
      stack[6].fail_plan[5] = 1;
      stack[6].set_latency(4, 12);
      stack[7].fail_percent = 20;
      stack[7].stale_random = 1;
      stack[7].set_latency(1, 24);
      for (int n = 0; n < PARTITIONS; n++)
        host[n].start(HOST_OBEY, 300, (n == 4) ? 100 : 90);
      wait_hosts();
      drain();

      // Statuses with nothing outstanding
      wait_models();
      for (int n = 3; n < PARTITIONS; n += 3) begin
        seq = model[n].ack_ptr[5:0];
        at = cycle + 4;
        stack[n].inject(at, 0, seq);
        stack[n].inject(at + 1, 1, seq);
        stack[n].inject(at + 2, 0, seq + 6'd1);
        stack[n].inject(at + 4, 1, 6'($urandom));
      end
      wait_cycles(20);
      host[3].start(HOST_OBEY, 40);
      host[6].start(HOST_OBEY, 40);
      drain();

      reg_check(0, REG_REWINDS);
      reg_check(1, REG_REWINDS);
      reg_check(2, REG_REWINDS);
      reg_check(3, REG_IGNORED);
      reg_check(4, REG_OVERFLOWS);
      reg_check(4, REG_REWINDS);
      reg_check(5, REG_IGNORED);
      reg_check(6, REG_IGNORED);
      reg_check(7, REG_REWINDS);
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // CRC errors and alerts
    // ------------------------------------------------------------------

    // A lane whose valid never falls must not capture, so the partition
    // stays not ready and throttle stays high until that lane has seen a
    // cycle with valid low. Stuck lanes of one partition are let go one
    // at a time, the last one alone.
    task release_stuck_lanes();
      int stuck;
      int lane;
      for (int n = 0; n < PARTITIONS; n++) begin
        stuck = 0;
        for (int l = 0; l < LANES; l++)
          stuck += int'(valid_stuck[n][l]);
        if (stuck == 0)
          continue;
        for (int guard = 0; guard < 2000 && !model[n].enable; guard++)
          wait_cycles(1);
        wait_cycles(STUCK_CYCLES);
        for (int k = 0; k < LANES; k++) begin
          lane = (n + k) % LANES;
          if (!valid_stuck[n][lane])
            continue;
          valid_stuck[n][lane] = 0;
          stuck--;
          if (stuck == 0)
            stuck_until[n] = cycle;
          else
            wait_cycles(STAGGER_CYCLES);
        end
      end
    endtask

    task check_lane_start();
      for (int n = 0; n < PARTITIONS; n++) begin
        if (stuck_until[n] == NEVER)
          continue;
        if (open_edge[n] <= stuck_until[n] + 1)
          bench_error($sformatf("pc%0d: throttle fell at cycle %0d while a lane valid was still high (until cycle %0d)",
                                n, open_edge[n], stuck_until[n]));
        else if (open_edge[n] > stuck_until[n] + OPEN_LIMIT)
          bench_error($sformatf("pc%0d: throttle fell at cycle %0d, more than %0d cycles after the lane valid fell at cycle %0d",
                                n, open_edge[n], OPEN_LIMIT, stuck_until[n]));
        else
          $display("pc%0d: lanes opened at cycle %0d, lane valid low from cycle %0d", n, open_edge[n], stuck_until[n]);
      end
    endtask

    task test_crc();
      for (int n = 0; n < PARTITIONS; n++)
        for (int l = 0; l < LANES; l++)
          valid_stuck[n][l] = (n >= 4) || (l == n);
      startup(0);
      fork
        enable_all();
        release_stuck_lanes();
      join
      check_lane_start();

      for (int l = 0; l < LANES; l++) begin
        host[0].add(1);
        host[0].add(1, 4'b0001 << l);
      end
      host[0].add(1);
      host[0].add(1, 4'b0001);
      host[0].add(1, 4'b0001);
      host[0].add(1, 4'b0001);
      host[0].add(1);
      host[0].add(0);
      host[0].add(1, 4'b1111);
      host[0].add(1);
      host[1].add(1, 4'b0011);
      host[1].add(1, 4'b1100);
      host[1].add(1, 4'b0101);
      host[1].add(1, 4'b1111);
      host[1].add(1);
      host[1].add(1, 4'b1010);
      host[1].add(1);
      host[1].add(1);
      host[1].add(1, 4'b0110);
      for (int n = 2; n < PARTITIONS; n++) begin
        stack[n].set_latency(1, 24);
        host[n].start(HOST_OBEY, 300, 80, 20);
      end
      wait_hosts();
      drain();

      for (int l = 0; l < LANES; l++) begin
        reg_check(0, REG_CRC_ERRORS + 6'(l));
        reg_check(1, REG_CRC_ERRORS + 6'(l));
      end
      reg_check(2, REG_CRC_ERRORS);
      reg_check(5, REG_CRC_ERRORS + 3);
      reg_check(0, REG_OVERFLOWS);
      reg_write(0, REG_CRC_ERRORS, 16'($urandom));
      reg_check(0, REG_CRC_ERRORS);

      // Events after a read of the same counter
      host[0].add(1, 4'b0001);
      host[0].add(1, 4'b0001);
      host[0].add(1);
      host[0].add(1, 4'b0011);
      wait_hosts();
      wait_cycles(12);
      reg_check(0, REG_CRC_ERRORS);
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Throttle and overflow
    // ------------------------------------------------------------------

    task test_throttle();
      startup();
      reg_write(1, REG_THRESHOLD, 16'd20);
      reg_write(2, REG_THRESHOLD, 16'd50);
      for (int n = 0; n < 4; n++) begin
        stack[n].set_latency(20, 24);
        stack[n].fail_percent = (n == 1 || n == 2) ? 0 : 8;
        host[n].start(HOST_OBEY, 400, 100);
      end
      stack[4].fail_percent = 100;
      stack[4].set_latency(5, 20);
      host[4].start(HOST_IGNORE, 120, 100);
      stack[5].fail_percent = 15;
      stack[5].set_latency(20, 24);
      host[5].start(HOST_IGNORE, 300, 100);
      stack[6].fail_percent = 30;
      stack[6].set_latency(20, 24);
      host[6].start(HOST_IGNORE, 300, 100);
      host[7].start(HOST_OBEY, 60, 100);

      // Log held full, then CRC errors, which take precedence over the
      // full log
      while (host[4].busy())
        wait_cycles(1);
      wait_cycles(60);
      wait_models();
      if (model[4].occupancy() != 7'd64)
        bench_error($sformatf("pc4: log holds %0d bursts before the CRC errors, not 64", model[4].occupancy()));
      host[4].add(1, 4'b0010);
      host[4].add(1);
      host[4].add(1, 4'b1001);
      host[4].add(1, 4'b0100);
      host[4].add(1);
      wait_cycles(20);
      for (int l = 0; l < LANES; l++)
        reg_check(4, REG_CRC_ERRORS + 6'(l));
      reg_check(4, REG_OCCUPANCY);
      reg_check(4, REG_STATUS);
      stack[4].fail_percent = 0;
      wait_hosts();
      drain();
      for (int n = 0; n < 7; n++)
        reg_check(n, REG_OVERFLOWS);
      reg_check(4, REG_REWINDS);

      // Bursts popped while disabled
      reg_write(7, REG_CTRL, 16'h0000);
      host[7].start(HOST_IGNORE, 10, 100);
      wait_hosts();
      wait_cycles(20);
      reg_check(7, REG_WR_DROPS);
      reg_check(7, REG_STATUS);
      reg_write(7, REG_CTRL, 16'h0001);
      wait_ready(7);
      host[7].start(HOST_OBEY, 20, 100);
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Steering maps
    // ------------------------------------------------------------------

    task test_steering(input bit write_side, input bit read_side);
      logic [15:0]    write_maps [$];
      logic [15:0]    read_maps [$];
      steering_case_t write_cases [$];
      steering_case_t read_cases [$];
      steering_case_t cases [$];
      steering_case_t item;
      logic [15:0]    value;
      logic [15:0]    field;
      logic [5:0]     address;
      int             n;
      int             l;

      startup();

      // Map values
      for (int m = 0; m < 73; m++)
        write_maps.push_back(MAP_REPAIR | 16'(m));
      write_maps.push_back(16'h0000);
      write_maps.push_back(16'h0005);
      write_maps.push_back(MAP_REPAIR | 16'd127);
      for (int m = 0; m < 64; m++)
        read_maps.push_back(MAP_REPAIR | 16'(m));
      read_maps.push_back(16'h0000);
      read_maps.push_back(16'h0021);

      // Write values on every lane index, partitions in turn
      if (write_side)
        for (int lane = 0; lane < LANES; lane++)
          foreach (write_maps[i])
            write_cases.push_back('{1'b1, (i + lane) % PARTITIONS, lane, write_maps[i]});

      // Read values on odd partitions, one lane each
      if (read_side)
        foreach (read_maps[i])
          read_cases.push_back('{1'b0, 2 * (i % 4) + 1, (i / 4) % LANES, read_maps[i]});

      while (write_cases.size() > 0 || read_cases.size() > 0) begin
        if (write_cases.size() > 0)
          cases.push_back(write_cases.pop_front());
        if (read_cases.size() > 0)
          cases.push_back(read_cases.pop_front());
      end

      for (int k = 0; k < cases.size(); k++) begin
        item = cases[k];
        n = item.partition;
        l = item.lane;
        wait_quiet(n);
        if (item.write) begin
          value = item.map | junk_bits(16'h7F80);
          field = wr_map_field(value);
          address = REG_WR_MAP + 6'(l);
        end else begin
          value = item.map | junk_bits(16'h7FC0);
          field = rd_map_field(value);
          address = REG_RD_MAP + 6'(l);
        end
        reg_write(n, address, value);
        if (item.write) begin
          stack[n].decode_map[l] = field;
          stack[n].broken[l] = (field[15] && field[6:0] <= 7'd71) ? int'(field[6:0]) : -1;
        end else begin
          stack[n].read_map[l] = field;
        end
        host[n].add(1);
        host[n].add(1);
        host[n].add(0);
        host[n].add(1);
        stack[n].start_reads(3);
        if (k % 9 == 4)
          reg_check(n, address);
      end
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------

    // Counter clears against an event in the same cycle. The register
    // bus latency is free, so it is measured first with two writes to
    // THRESHOLD that move throttle, at the same pclk phase as the clear.
    task clear_race(input int n);
      int     latency;
      int     second;
      logic [5:0] seq;
      longint at;

      wait_quiet(n);
      reg_write(n, REG_THRESHOLD, 16'h0000, 0, 1);
      wait_models();
      latency = last_write.pinned ? int'(last_write.landed - last_write.access_edge) : -1;
      reg_write(n, REG_THRESHOLD, 16'd40, 0, 1);
      wait_models();
      second = last_write.pinned ? int'(last_write.landed - last_write.access_edge) : -2;
      if (latency < 0 || second < 0)
        bench_error($sformatf("pc%0d: THRESHOLD write did not move throttle", n));
      if (latency != second) begin
        $display("NOTE pc%0d: register write latency %0d then %0d cycles, clear races not checked", n, latency, second);
        return;
      end

      // CRC error in every cycle
      for (int i = 0; i < 160; i++)
        host[n].add(1, 4'b0100);
      wait_cycles(4);
      reg_write(n, REG_CRC_ERRORS + 2, 16'($urandom), 0, 1, latency);
      wait_hosts();
      wait_quiet(n);
      reg_check(n, REG_CRC_ERRORS + 2);

      // Ignored status in every cycle
      wait_models();
      seq = model[n].ack_ptr[5:0] + 6'd1;
      at = cycle + 2;
      for (int i = 0; i < 160; i++)
        stack[n].inject(at + i, 1'($urandom), seq);
      wait_cycles(4);
      reg_write(n, REG_IGNORED, 16'($urandom), 0, 1, latency);
      wait_quiet(n);
      reg_check(n, REG_IGNORED);

      // Dropped read in every cycle
      reg_write(n, REG_CTRL, 16'h0000);
      wait_cycles(8);
      stack[n].start_reads(160);
      wait_cycles(4);
      reg_write(n, REG_RD_DROPS, 16'($urandom), 0, 1, latency);
      wait_quiet(n);
      reg_check(n, REG_RD_DROPS);
      reg_write(n, REG_CTRL, 16'h0001);
      wait_ready(n);
    endtask

    task test_apb();
      logic [15:0] value;

      // Access during core reset
      release_presetn();
      repeat (4) @(posedge apb_clock);
      reg_read(0, REG_CTRL, value, 1);
      reg_write(2, REG_THRESHOLD, 16'h0011, 1);
      @(posedge bench_clock);
      #(0.5 * period);
      core_reset_rise();
      repeat (7) @(posedge apb_clock);

      // Reset values
      for (int a = 0; a <= int'(REG_LAST); a++)
        reg_check(0, 6'(a));
      reg_check(0, 6'h15);
      reg_check(0, 6'h2A);
      reg_check(0, 6'h3F);
      reg_check(5, REG_THRESHOLD);
      reg_check(7, REG_STATUS);

      // Field widths and read-only registers
      reg_write(0, REG_THRESHOLD, 16'hFFA5);
      reg_check(0, REG_THRESHOLD);
      reg_write(0, REG_WR_MAP + 2, 16'hFFFF);
      reg_check(0, REG_WR_MAP + 2);
      reg_write(0, REG_RD_MAP + 1, 16'hFFFF);
      reg_check(0, REG_RD_MAP + 1);
      reg_write(0, REG_STATUS, 16'hFFFF);
      reg_write(0, REG_OCCUPANCY, 16'hFFFF);
      reg_check(0, REG_STATUS);
      reg_check(0, REG_OCCUPANCY);
      reg_write(0, 6'h15, 16'hFFFF);
      reg_check(0, 6'h15);
      reg_write(6, REG_CTRL, 16'hFFFE);
      reg_check(6, REG_CTRL);

      // Error responses
      apb_expect(1, 12'h800 | register_address(0, REG_THRESHOLD), 32'h0000_0003, 4'b0011, 1);
      apb_expect(0, 12'h800 | register_address(0, REG_THRESHOLD), 0, 4'b0000, 1);
      apb_expect(1, register_address(0, REG_THRESHOLD), 32'h0000_0004, 4'b0001, 1);
      apb_expect(1, register_address(0, REG_THRESHOLD), 32'h0000_0005, 4'b0010, 1);
      apb_expect(1, register_address(0, REG_THRESHOLD), 32'h0000_0006, 4'b0000, 1);
      apb_expect(1, register_address(0, REG_THRESHOLD), 32'h0000_0007, 4'b1101, 1);
      reg_check(0, REG_THRESHOLD);
      reg_write(3, REG_THRESHOLD, 16'h0033);
      apb_expect(0, register_address(3, REG_THRESHOLD) | 12'h003, 0, 4'b0000, 0);
      reg_check(3, REG_THRESHOLD);

      enable_partition(1);
      wait_ready(1);
      clear_race(1);
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Core reset alone
    // ------------------------------------------------------------------

    task test_core_reset();
      longint      fail_seen;
      longint      rise_cycle;
      realtime     rise_time;
      realtime     release_edge;
      logic [15:0] value;
      logic [15:0] read_maps [LANES];
      logic [31:0] read_data;
      bit          error;
      bit          aborted;
      realtime     start_time;
      realtime     end_time;

      startup(0);
      reg_write(2, REG_RD_MAP + 1, MAP_REPAIR | 16'd17);
      stack[2].read_map[1] = MAP_REPAIR | 16'd17;
      reg_write(3, REG_WR_MAP + 0, MAP_REPAIR | 16'd40);
      stack[3].decode_map[0] = MAP_REPAIR | 16'd40;
      stack[3].broken[0] = 40;
      enable_all();

      for (int n = 0; n < PARTITIONS; n++) begin
        stack[n].set_latency(1, 24);
        host[n].start(HOST_OBEY, 100000, 90);
      end
      stack[2].start_reads(100000, 90);
      wait_cycles(200);

      // Failure, then rst_n before the resend
      fail_seen = stack[4].last_fail_driven;
      stack[4].fail_plan[stack[4].receptions + 20] = 1;
      for (int guard = 0; guard < 400 && stack[4].last_fail_driven == fail_seen; guard++)
        wait_cycles(1);
      if (stack[4].last_fail_driven == fail_seen)
        bench_error("pc4: planned failure never driven");
      #(0.45 * period);
      core_reset_fall();
      for (int n = 0; n < PARTITIONS; n++)
        host[n].start(HOST_IDLE, 0);
      stack[2].reading = 0;

      // A write set up as rst_n falls may end either way, and the core
      // reset clears the register whichever way it ends
      apb_transfer(1, register_address(6, REG_THRESHOLD), 32'h0000_0013, 4'b0011, 0,
                   read_data, error, aborted, start_time, end_time);
      $display("THRESHOLD write set up as rst_n fell ended with apb_pslverr %0b", error);

      // Release rst_n between the edges of lanes 1 and 2 just after a
      // pclk edge, so that an APB access set up at that edge starts its
      // access phase less than two pclk cycles after the release.
      release_edge = $ceil(($realtime + 6.0 * period - PCLK_OFFSET) / PCLK_PERIOD) * PCLK_PERIOD + PCLK_OFFSET;
      if (release_edge - 8.0 < $realtime)
        release_edge += PCLK_PERIOD;
      rise_time = ($ceil(release_edge / period) + 0.52) * period;
      rise_cycle = cycle_of(rise_time);
      fork
        begin
          #(release_edge - 8.0 - $realtime);
          reg_read(0, REG_CTRL, value, 1);
        end
        begin
          // B0, gap, B1, B2, gap, B3
          while (cycle < rise_cycle - 5)
            wait_cycles(1);
          for (int n = 0; n < 2; n++) begin
            host[n].add(1);
            host[n].add(0);
            host[n].add(1);
            host[n].add(1);
            host[n].add(0);
            host[n].add(0);
            host[n].add(1);
            host[n].add(1);
          end
          for (int i = 0; i < 5; i++)
            host[5].add(0);
          host[5].add(1);
          #(rise_time - $realtime);
          core_reset_rise();
          stack[6].inject(rise_cycle + 1, 0, 0);
          stack[6].inject(rise_cycle + 30, 0, 0);
          stack[2].start_reads(1);
          wait_cycles(8);
          for (int n = 0; n < PARTITIONS; n++)
            for (int l = 0; l < LANES; l++)
              valid_stuck[n][l] = 1;
          wait_cycles(22);
          stack[2].start_reads(100000, 90);
        end
      join

      // First normal accesses
      repeat (7) @(posedge apb_clock);
      reg_check(3, REG_WR_MAP + 0);
      reg_check(2, REG_RD_MAP + 1);
      reg_check(2, REG_STATUS);
      reg_check(6, REG_THRESHOLD);

      // Reads dropped until repair and enable
      reg_write(2, REG_RD_MAP + 1, MAP_REPAIR | 16'd17);
      for (int l = 0; l < LANES; l++)
        read_maps[l] = stack[2].read_map[l];
      stack[2].read_gap(read_maps);
      wait_cycles(4);
      stack[2].reading = 0;
      wait_cycles(4);
      reg_check(2, REG_RD_DROPS);
      fork
        begin
          reg_write(2, REG_CTRL, 16'h0001);
          wait_cycles(6);
          stack[2].start_reads(300, 90);

          reg_write(3, REG_WR_MAP + 0, MAP_REPAIR | 16'd40);
          for (int n = 0; n < PARTITIONS; n++)
            if (n != 2)
              enable_partition(n);
          for (int n = 0; n < PARTITIONS; n++)
            wait_ready(n);
        end
        release_stuck_lanes();
      join
      check_lane_start();
      reg_check(6, REG_IGNORED);
      reg_check(5, REG_WR_DROPS);
      for (int n = 0; n < PARTITIONS; n++)
        host[n].start(HOST_OBEY, 150, 90);
      wait_hosts();
      reg_check(4, REG_OCCUPANCY);
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Core reset under host writes
    // ------------------------------------------------------------------

    // Hosts that obey throttle keep sending for R cycles after it rises,
    // so every lane is still written when its core side clears the read
    // pointer. Partitions alternate between full rate and gaps from one
    // reset to the next.
    task test_reset_write();
      realtime widths [5];
      int      delivered;

      widths = '{3.0 * period, 10.0, 20.0, 60.0, 200.0};
      startup();
      for (int n = 0; n < PARTITIONS; n++)
        stack[n].set_latency(1, 24);

      for (int k = 0; k < 5; k++) begin
        for (int n = 0; n < PARTITIONS; n++)
          host[n].start(HOST_OBEY, 100000, ((n + k) % 2 == 0) ? 100 : 60);
        wait_cycles(48 + $urandom_range(15, 0));
        wait_models();
        for (int n = 0; n < PARTITIONS; n++) begin
          score(n);
          delivered = int'(stack[n].accepted_count);
          if (delivered < 8)
            bench_error($sformatf("pc%0d: only %0d bursts delivered before reset %0d", n, delivered, k));
        end

        #($urandom_range(90, 10) * period / 100.0);
        core_reset_fall();
        $display("rst_n falls at %0.1f ns, cycle %0d, for %0.1f ns", $realtime, cycle, widths[k]);
        #(widths[k]);
        core_reset_rise();
        repeat (7) @(posedge apb_clock);
        enable_all();
      end

      wait_cycles(60);
      for (int n = 0; n < PARTITIONS; n++)
        host[n].start(HOST_IDLE, 0);
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // APB reset alone
    // ------------------------------------------------------------------

    // presetn falls a delay after a given pclk edge of a write and rises
    // five edges later.
    task write_under_presetn(input int n, input logic [15:0] value, input int edge_count,
                                       input realtime delay, output bit committed);
      logic [31:0] read_data;
      bit          error;
      bit          aborted;
      realtime     start_time;
      realtime     end_time;
      longint      first;
      logic [15:0] previous;

      previous = model[n].threshold;
      first = cycle;
      fork
        apb_transfer(1, register_address(n, REG_THRESHOLD), {16'h0, value}, 4'b0011, 0,
                     read_data, error, aborted, start_time, end_time);
        begin
          repeat (edge_count) @(posedge apb_clock);
          #(delay);
          presetn = 0;
          repeat (5) @(posedge apb_clock);
          #3.0;
          presetn = 1;
        end
      join

      // First access after presetn
      apb_transfer(0, register_address(n, REG_THRESHOLD), 0, 4'b0000, 0,
                   read_data, error, aborted, start_time, end_time);
      if (error || aborted)
        bench_error($sformatf("pc%0d: first read after presetn failed", n));
      committed = (read_data[15:0] == value);
      if (!committed && read_data[15:0] != previous)
        bench_error($sformatf("pc%0d: THRESHOLD reads %04h after presetn in a write of %04h, was %04h",
                              n, read_data[15:0], value, previous));
      if (committed)
        record_write(n, REG_THRESHOLD, value, cycle_of(end_time));
      wait_cycles(4);
    endtask

    task test_apb_reset();
      logic [15:0] value;
      bit          committed;

      startup();
      for (int n = 0; n < PARTITIONS; n++) begin
        stack[n].set_latency(1, (n == 1) ? 8 : 24);
        host[n].start(HOST_OBEY, 100000, 90);
        stack[n].start_reads(100000, 60);
      end
      wait_cycles(100);

      // presetn with the bus idle
      @(posedge apb_clock);
      #3.0;
      presetn = 0;
      repeat (5) @(posedge apb_clock);
      #3.0;
      presetn = 1;
      reg_check(1, REG_THRESHOLD);
      reg_check(5, REG_CTRL);

      // presetn in the setup phase
      write_under_presetn(1, 16'd41, 1, 5.0, committed);
      // presetn after the access phase starts
      write_under_presetn(1, 16'd42, 3, 3.0, committed);
      if (!committed)
        bench_error("pc1: write committed before presetn was lost");
      write_under_presetn(1, 16'd43, 5, 3.0, committed);
      if (!committed)
        bench_error("pc1: write committed before presetn was lost");
      reg_check(1, REG_CTRL);
      reg_check(0, REG_CTRL);
      reg_check(1, REG_THRESHOLD);

      for (int n = 0; n < PARTITIONS; n++) begin
        host[n].start(HOST_IDLE, 0);
        stack[n].reading = 0;
      end
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Lane phase steps
    // ------------------------------------------------------------------

    task step_phase(input int n, input bit upward);
      int      chosen;
      realtime increment;
      increment = period / 16.0;
      chosen = 0;
      for (int l = 1; l < LANES; l++) begin
        if (upward && phase[n][l] < phase[n][chosen])
          chosen = l;
        if (!upward && phase[n][l] > phase[n][chosen])
          chosen = l;
      end
      phase[n][chosen] += upward ? increment : -increment;
    endtask

    task test_lane_phase();
      startup();
      wait_models();
      for (int n = 0; n < PARTITIONS; n++) begin
        transaction[n] = 1;
        tx_index[n] = int'(model[n].write_ptr);
        stack[n].set_latency(1, 24);
        host[n].start(HOST_OBEY, 100000, 85);
      end
      for (int s = 0; s < 128; s++) begin
        wait_cycles(12);
        for (int n = 0; n < PARTITIONS; n++)
          step_phase(n, (s < 64) == (n % 2 == 0));
      end
      wait_cycles(40);
      for (int n = 0; n < PARTITIONS; n++)
        host[n].start(HOST_IDLE, 0);
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Map changes under traffic
    // ------------------------------------------------------------------

    task test_map_change();
      logic [15:0] read_maps [LANES];
      logic [6:0]  backlog;

      startup(0);
      reg_write(0, REG_RD_MAP + 2, MAP_REPAIR | 16'd30);
      stack[0].read_map[2] = MAP_REPAIR | 16'd30;
      stack[1].decode_map[1] = MAP_REPAIR | 16'd23;
      stack[1].broken[1] = 23;
      reg_write(2, REG_THRESHOLD, 16'd127);
      enable_all();
      for (int n = 3; n < PARTITIONS; n++) begin
        stack[n].fail_percent = 5;
        stack[n].set_latency(1, 24);
        host[n].start(HOST_OBEY, 100000, 70);
      end

      // Write map under a continuous backlog. One failure leaves the
      // sender behind the host for good, so the hold shows as an exact
      // gap in tsv_wr_valid.
      stack[2].set_latency(12, 12);
      stack[2].fail_plan[20] = 1;
      host[2].start(HOST_OBEY, 100000, 100);
      wait_cycles(80);
      wait_models();
      backlog = model[2].write_ptr - model[2].send_ptr;
      if (backlog < 7'd8)
        bench_error($sformatf("pc2: sender backlog of %0d bursts before the write map", backlog));
      for (int l = 0; l < LANES; l++)
        stack[2].next_decode_map[l] = model[2].wr_map[l];
      stack[2].next_decode_map[3] = MAP_REPAIR | 16'd37;
      stack[2].next_decode_armed = 1;
      reg_write(2, REG_WR_MAP + 3, MAP_REPAIR | 16'd37, 0, 0, -1, 1);
      wait_cycles(40);
      host[2].start(HOST_OBEY, 100000, 70);
      if (stack[2].next_decode_armed)
        bench_error("pc2: the stack never received a burst on the new write map");

      // Read map written twice mid-read
      stack[0].start_reads(100000);
      wait_cycles(20);
      reg_write(0, REG_RD_MAP + 2, MAP_REPAIR | 16'd45);
      reg_check(0, REG_STATUS);
      reg_write(0, REG_RD_MAP + 2, MAP_REPAIR | 16'd50);
      reg_check(0, REG_RD_MAP + 2);
      for (int l = 0; l < LANES; l++)
        read_maps[l] = stack[0].read_map[l];
      read_maps[2] = MAP_REPAIR | 16'd50;
      stack[0].read_gap(read_maps);
      wait_cycles(20);
      reg_check(0, REG_STATUS);
      stack[0].read_budget = 40;

      // Failed write TSV, then repair
      host[1].start(HOST_OBEY, 200, 100);
      wait_cycles(150);
      reg_check(1, REG_OCCUPANCY);
      reg_check(1, REG_REWINDS);
      for (int l = 0; l < LANES; l++)
        loose_map[1][l] = model[1].wr_map[l];
      loose_map[1][1] = MAP_REPAIR | 16'd23;
      loose_until[1] = NEVER;
      model[1].exact_send = 0;
      reg_write(1, REG_WR_MAP + 1, MAP_REPAIR | 16'd23);
      loose_until[1] = cycle + 20;
      while (host[1].busy())
        wait_cycles(1);
      for (int n = 2; n < PARTITIONS; n++)
        host[n].start(HOST_IDLE, 0);
      drain();
      if (!model[1].exact_send)
        bench_error("pc1: TSV output never settled after the write map change");
      host[1].start(HOST_OBEY, 30, 100);
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test mode capture
    // ------------------------------------------------------------------

    // APB runs on the core clock here, so CTRL.ENABLE can land within
    // the quiet period, and the lanes must still open only after it.
    task enable_from(input int first);
      int n;
      for (int k = 0; k < PARTITIONS; k++) begin
        n = (first + k) % PARTITIONS;
        enable_partition(n);
        if (last_write.finish < reset_rise[reset_rise.size() - 1] + QUIET_CYCLES)
          $display("pc%0d: CTRL.ENABLE written by cycle %0d, within the quiet period", n, last_write.finish);
      end
      for (int k = 0; k < PARTITIONS; k++)
        wait_ready(k);
    endtask

    task test_traffic(input int bursts);
      for (int n = 0; n < PARTITIONS; n++) begin
        stack[n].set_latency(1, 24);
        host[n].add(1);
        host[n].add(1, 4'b0001 << (n % 4));
        host[n].start(HOST_OBEY, bursts, 90);
        stack[n].start_reads(bursts / 2, 80);
      end
      wait_hosts();
      drain();
    endtask

    // test_clk alone clocks every root, APB included, while clk_core,
    // pclk and every wdqs stay low.
    task test_test_mode();
      logic [15:0] map;
      logic [15:0] value;
      bit          counting;

      startup(0);
      enable_from(0);
      stack[5].fail_plan[6] = 1;
      test_traffic(30);
      for (int n = 0; n < PARTITIONS; n++)
        reg_check(n, REG_CRC_ERRORS + 6'(n % 4));
      reg_check(5, REG_REWINDS);

      // Further core resets, each enabling other partitions first
      for (int first = 2; first < PARTITIONS; first += 2) begin
        core_reset_pulse(6, 0.5);
        repeat (8) @(posedge apb_clock);
        enable_from(first);
        test_traffic(10);
      end

      // Repair at position 0 on every lane, both directions
      map = MAP_REPAIR;
      for (int n = 0; n < PARTITIONS; n++) begin
        wait_quiet(n);
        for (int l = 0; l < LANES; l++) begin
          reg_write(n, REG_WR_MAP + 6'(l), map);
          reg_write(n, REG_RD_MAP + 6'(l), map);
          stack[n].decode_map[l] = map;
          stack[n].read_map[l] = map;
        end
        for (int i = 0; i < 6; i++)
          host[n].add(1);
        stack[n].start_reads(6);
      end
      drain();

      // Every register of every partition
      for (int n = 0; n < PARTITIONS; n++)
        for (int a = 0; a <= int'(REG_LAST); a++)
          reg_check(n, 6'(a));

      // Counter events between two reads of the same counter, with no
      // other access in between
      for (int l = 0; l < LANES; l++) begin
        reg_check(0, REG_CRC_ERRORS + 6'(l));
        for (int n = 0; n < PARTITIONS; n++) begin
          host[n].add(1, 4'b0001 << l);
          host[n].add(1);
          host[n].add(1, 4'b0001 << l);
        end
        drain();
        for (int n = 0; n < PARTITIONS; n++)
          reg_check(n, REG_CRC_ERRORS + 6'(l));
      end

      reg_check(0, REG_REWINDS);
      for (int n = 0; n < PARTITIONS; n++) begin
        stack[n].fail_plan[stack[n].receptions + 2] = 1;
        for (int i = 0; i < 4; i++)
          host[n].add(1);
      end
      drain();
      for (int n = 0; n < PARTITIONS; n++)
        reg_check(n, REG_REWINDS);

      reg_check(0, REG_IGNORED);
      for (int n = 0; n < PARTITIONS; n++)
        for (int i = 0; i < 3; i++)
          stack[n].inject(cycle + 4 + i, 1'($urandom), model[n].ack_ptr[5:0] + 6'd9);
      drain();
      for (int n = 0; n < PARTITIONS; n++)
        reg_check(n, REG_IGNORED);

      reg_check(0, REG_OVERFLOWS);
      for (int n = 0; n < PARTITIONS; n++) begin
        stack[n].fail_percent = 100;
        host[n].start(HOST_IGNORE, 70, 100);
      end
      wait_hosts();
      wait_cycles(16);
      for (int n = 0; n < PARTITIONS; n++)
        reg_check(n, REG_OVERFLOWS);
      for (int n = 0; n < PARTITIONS; n++)
        stack[n].fail_percent = 0;
      drain();

      for (int n = 0; n < PARTITIONS; n++)
        reg_write(n, REG_CTRL, 16'h0000);
      reg_check(0, REG_WR_DROPS);
      for (int n = 0; n < PARTITIONS; n++)
        host[n].start(HOST_IGNORE, 3, 100);
      drain();
      for (int n = 0; n < PARTITIONS; n++)
        reg_check(n, REG_WR_DROPS);

      // Read drops counted past 0x2000 and read back all along, so that
      // every bit up to 13 of every read path is seen both ways
      for (int n = 0; n < PARTITIONS; n++)
        stack[n].start_reads(100000);
      counting = 1;
      while (counting) begin
        counting = 0;
        for (int n = 0; n < PARTITIONS; n++) begin
          reg_read(n, REG_RD_DROPS, value);
          if (model[n].rd_drops < DROP_TARGET)
            counting = 1;
        end
      end
      for (int n = 0; n < PARTITIONS; n++)
        stack[n].reading = 0;
      finish_run();
    endtask

    task run_test();
      case (test_name)
        "workload":    test_workload();
        "tsv_fail":    test_tsv_fail();
        "crc_error":   test_crc();
        "throttle":    test_throttle();
        "steer_write": test_steering(1, 0);
        "steer_read":  test_steering(0, 1);
        "steering":    test_steering(1, 1);
        "apb":         test_apb();
        "reset_core":  test_core_reset();
        "reset_write": test_reset_write();
        "reset_apb":   test_apb_reset();
        "lane_phase":  test_lane_phase();
        "map_change":  test_map_change();
        "test_mode":   test_test_mode();
        default: begin
          bench_error($sformatf("unknown test %s", test_name));
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    endtask

  endclass

  tile_bench bench;

  // --------------------------------------------------------------------
  // Core cycle
  // --------------------------------------------------------------------

  initial begin : core_loop
    cycle = 0;
    forever begin
      @(posedge bench_clock);
      cycle++;
      #(DRIVE_DELAY);
      bench.drive_inputs();
      tsv_rd       = tsv_rd_next;
      tsv_rd_valid = tsv_rd_valid_next;
      status_valid = status_valid_next;
      status_fail  = status_fail_next;
      status_seq   = status_seq_next;
      #(0.3 * period - DRIVE_DELAY);
      bench.sample_outputs();
      bench.advance_models();
      #(0.5 * period);
      bench.sample_rdqs_low();
    end
  end

  // --------------------------------------------------------------------
  // APB reset monitor
  // --------------------------------------------------------------------

  always @(posedge apb_clock) begin
    if (presetn === 1'b0)
      presetn_low_edges <= presetn_low_edges + 1;
    else
      presetn_low_edges <= 0;
  end

  always @(negedge apb_clock) begin
    if (presetn === 1'b0 && presetn_low_edges >= 3 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      bench_error($sformatf("apb_pready %0b, apb_pslverr %0b while presetn is low", apb_pready, apb_pslverr));
  end

  // --------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------

  initial begin : watchdog
    realtime limit;
    limit = 60000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));

    // The test mode run's cycles are 5.6 times longer
    wait (clocks_on);
    if (test_clocked)
      limit = 6.0 * limit;
    #(limit - $realtime);
    bench_error($sformatf("watchdog expired after %0.0f ns in test %s", limit, test_name));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.8889;
    if (!$value$plusargs("trace_pc=%d", trace_partition))
      trace_partition = -1;
    test_clocked = (test_name == "test_mode");
    if (test_clocked)
      period = TEST_PERIOD;

    rst_n = 0;
    presetn = 0;
    test_mode = test_clocked;
    scan_en = 0;
    scan_in = 0;
    last_fall = 0;
    presetn_low_edges = 0;
    trace_on = 0;
    clocks_on = 0;
    reset_fall.push_back(0);
    reset_rise.push_back(NEVER);
    for (int n = 0; n < PARTITIONS; n++) begin
      model[n] = new(n);
      host[n] = new(n);
      stack[n] = new(n);
      stuck_until[n] = NEVER;
      model_cycle[n] = 0;
      lambda[n] = -1;
      open_edge[n] = NEVER;
      first_slot[n] = NEVER;
      ready_until[n] = 0;
      transaction[n] = 0;
      tx_index[n] = 0;
      loose_until[n] = 0;
      gap_run[n] = 0;
      last_tsv_ok[n] = 0;
      status_valid_next[n] = 0;
      status_fail_next[n] = 0;
      status_seq_next[n] = 0;
      tsv_rd_valid_next[n] = 0;
      for (int l = 0; l < LANES; l++) begin
        phase[n][l] = 0.30 * period;
        tsv_rd_next[n][l] = 0;
        loose_map[n][l] = 0;
        valid_stuck[n][l] = 0;
      end
      for (int i = 0; i < HISTORY; i++) begin
        dut_hist[n][i] = '0;
        dut_hist[n][i].throttle = 1;
        drive_hist[n][i] = '0;
        host_hist[n][i] = '0;
      end
    end
    bench = new();
    bench.set_phases();

    // Assertions inside the design wait until the startup reset has
    // reached every register. A gate-level run can start from all ones,
    // and the top's reset synchronizer shows no reset until it is clocked.
`ifndef __ICARUS__
    $assertoff(0, dut);
    fork
      begin
        #((STARTUP_RESET / 2) * period);
        $asserton(0, dut);
      end
    join_none
`endif
    clocks_on = 1;

    bench.run_test();
  end

endmodule
