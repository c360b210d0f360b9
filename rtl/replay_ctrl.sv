// ----------------------------------------------------------------------
// replay_ctrl.sv
// Log pointers, send decision, status compare and rewind
// ----------------------------------------------------------------------

module replay_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Capture read register, cycle 0
  input  logic         capture_valid,
  input  logic [255:0] capture_data,
  input  logic [3:0]   crc_mismatch,
  input  logic         ready,

  // Status from the stack
  input  logic         tsv_status_valid,
  input  logic         tsv_status_fail,
  input  logic [5:0]   tsv_status_seq,

  // Write map hold
  input  logic         write_map_pending,
  input  logic         sender_busy,
  output logic         write_map_load,

  // Log buses
  output logic         log_wr_en,
  output logic [5:0]   log_wr_addr,
  output logic [255:0] log_wr_data,
  output logic         log_rd_en,
  output logic [5:0]   log_rd_addr,

  // Read return to the sender
  output logic         return_valid,
  output logic [5:0]   return_seq,
  output logic         squash,

  // State and counter events
  output logic [6:0]   occupancy,
  output logic         quiet_done,
  output logic         burst_rejected,
  output logic [3:0]   crc_error_event,
  output logic         overflow_event,
  output logic         write_drop_event,
  output logic         rewind_event,
  output logic         ignored_event
);

  localparam logic [5:0] QUIET_CYCLES = 6'd48;

  logic [6:0] write_pointer;
  logic [6:0] send_pointer;
  logic [6:0] ack_pointer;
  logic [6:0] ack_next;

  // ----------------------------------------------------------------------
  // Quiet period after reset
  // ----------------------------------------------------------------------

  logic [5:0] quiet_count;

  assign quiet_done = quiet_count == QUIET_CYCLES;

  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet_count <= '0;
    else if (!quiet_done)
      quiet_count <= quiet_count + 6'd1;
  end

  // ----------------------------------------------------------------------
  // Burst outcome and log write, cycle 1
  // ----------------------------------------------------------------------

  logic counted;
  logic crc_failed;
  logic log_full;
  logic accepted;

  // Occupancy never exceeds 64, so bit 6 alone marks a full log
  assign occupancy        = write_pointer - ack_pointer;
  assign log_full         = occupancy[6];
  assign crc_failed       = |crc_mismatch;
  assign counted          = capture_valid & ready;
  assign accepted         = counted & !crc_failed & !log_full;
  assign burst_rejected   = counted & (crc_failed | log_full);
  assign crc_error_event  = {4{counted}} & crc_mismatch;
  assign overflow_event   = counted & !crc_failed & log_full;
  assign write_drop_event = capture_valid & !ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      log_wr_en     <= 1'b0;
      log_wr_addr   <= '0;
    end else begin
      log_wr_en   <= accepted;
      log_wr_addr <= write_pointer[5:0];
      if (accepted)
        write_pointer <= write_pointer + 7'd1;
    end
  end

  logic write_data_clk;

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    log_wr_data <= capture_data;
  end

  // ----------------------------------------------------------------------
  // Status register, edge E
  // ----------------------------------------------------------------------

  logic       status_valid;
  logic       status_fail;
  logic [5:0] status_seq;

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_valid <= 1'b0;
    else
      status_valid <= tsv_status_valid;
  end

  always_ff @(posedge clk) begin
    status_fail <= tsv_status_fail;
    status_seq  <= tsv_status_seq;
  end

  // ----------------------------------------------------------------------
  // Status compare, edge E+1
  // ----------------------------------------------------------------------

  logic sequence_match;
  logic outstanding;
  logic status_act;
  logic pass;
  logic rewind;

  assign sequence_match = status_seq == ack_pointer[5:0];
  assign outstanding    = send_pointer != ack_pointer;
  assign status_act     = status_valid & quiet_done & sequence_match & outstanding;
  assign pass           = status_act & !status_fail;
  assign rewind         = status_act & status_fail;
  assign ack_next       = ack_pointer + 7'd1;
  assign rewind_event   = rewind;
  assign ignored_event  = status_valid & !status_act;
  assign squash         = rewind;

  // ----------------------------------------------------------------------
  // Send decision and log read request
  // ----------------------------------------------------------------------

  logic send_request;

  assign send_request = quiet_done & !write_map_pending & (send_pointer != write_pointer);

  // A rewind under a send hold only moves the send pointer back, and
  // sending resumes from it once the write maps have loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pointer  <= '0;
      send_pointer <= '0;
      log_rd_en    <= 1'b0;
      log_rd_addr  <= '0;
    end else begin
      if (pass)
        ack_pointer <= ack_next;
      if (rewind) begin
        log_rd_en    <= !write_map_pending;
        log_rd_addr  <= ack_pointer[5:0];
        send_pointer <= write_map_pending ? ack_pointer : ack_next;
      end else begin
        log_rd_en   <= send_request;
        log_rd_addr <= send_pointer[5:0];
        if (send_request)
          send_pointer <= send_pointer + 7'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Outstanding read tracking
  // ----------------------------------------------------------------------

  logic [3:1]      track_valid;
  logic [3:1][5:0] track_seq;

  always_ff @(posedge clk) begin
    if (!rst_n)
      track_valid <= '0;
    else begin
      track_valid[1] <= log_rd_en & !squash;
      track_valid[2] <= track_valid[1] & !squash;
      track_valid[3] <= track_valid[2] & !squash;
    end
  end

  always_ff @(posedge clk) begin
    track_seq[1] <= log_rd_addr;
    track_seq[2] <= track_seq[1];
    track_seq[3] <= track_seq[2];
  end

  assign return_valid = track_valid[3];
  assign return_seq   = track_seq[3];

  // ----------------------------------------------------------------------
  // Write map load once the send pipeline has drained
  // ----------------------------------------------------------------------

  assign write_map_load = write_map_pending & !log_rd_en & !(|track_valid) & !sender_busy;

  // ----------------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (occupancy <= 7'd64);
      assert (7'(send_pointer - ack_pointer) <= occupancy);
      assert (!(log_wr_en && log_rd_en && log_wr_addr == log_rd_addr));
    end
  end

  // Every read in flight lies between the acknowledge and send pointers,
  // and reads on consecutive edges carry consecutive indices
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        if (track_valid[stage])
          assert (7'(6'(track_seq[stage] - ack_pointer[5:0])) < 7'(send_pointer - ack_pointer));
      end
      assert (!(log_rd_en && track_valid[1] && log_rd_addr != track_seq[1] + 6'd1));
      assert (!(track_valid[1] && track_valid[2] && track_seq[1] != track_seq[2] + 6'd1));
      assert (!(track_valid[2] && track_valid[3] && track_seq[2] != track_seq[3] + 6'd1));
    end
  end

endmodule
