// ----------------------------------------------------------------------
// lane_align.sv
// Joint pop of the four lanes into the capture read register
// ----------------------------------------------------------------------

module lane_align (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             lane_open,
  input  logic [3:0]       not_empty,
  input  logic [3:0][71:0] read_word,
  output logic             pop,
  output logic             capture_valid,
  output logic [3:0][63:0] capture_dq,
  output logic [3:0][7:0]  capture_crc
);

  // Pops wait for lane_open, because after a reset the synchronized
  // write pointers return to zero a few cycles after the read pointers
  assign pop = lane_open & (&not_empty);

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= pop;
  end

  // ----------------------------------------------------------------------
  // Capture read register, cycle 0
  // ----------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        capture_clk;
    logic [71:0] capture_word;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (pop),
      .test_enable (test_enable),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_word <= read_word[lane];
    end

    assign capture_crc[lane] = capture_word[71:64];
    assign capture_dq[lane]  = capture_word[63:0];
  end

endmodule
