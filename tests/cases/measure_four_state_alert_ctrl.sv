// ----------------------------------------------------------------------
// measure_four_state_alert_ctrl.sv
// Alert register left out of reset (bad case)
// ----------------------------------------------------------------------

module alert_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ctrl_enable,
  input  logic       quiet_done,
  input  logic [3:0] lane_armed,
  input  logic       burst_rejected,
  input  logic [6:0] occupancy,
  input  logic [6:0] threshold,
  output logic       lane_open,
  output logic       lanes_open,
  output logic       ready,
  output logic       alert,
  output logic       throttle
);

  // ----------------------------------------------------------------------
  // Lane ready collection
  // ----------------------------------------------------------------------

  logic [3:0] lane_armed_sync;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    sync_cell u_armed_sync (
      .clk      (clk),
      .data_in  (lane_armed[lane]),
      .data_out (lane_armed_sync[lane])
    );
  end

  assign lanes_open = lane_open & (&lane_armed_sync);
  assign ready      = ctrl_enable & lanes_open;

  // ----------------------------------------------------------------------
  // Lane open, alert and throttle registers
  // ----------------------------------------------------------------------

  // Alert holds its power-up value, because it has no reset and only
  // ever ORs in new rejects
  always_ff @(posedge clk)
    alert <= alert | burst_rejected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_open <= 1'b0;
      throttle  <= 1'b1;
    end else begin
      if (ctrl_enable && quiet_done)
        lane_open <= 1'b1;
      throttle <= !ready || occupancy >= threshold;
    end
  end

endmodule
