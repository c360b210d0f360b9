// ----------------------------------------------------------------------
// read_path.sv
// TSV read steering, CRC generation and launch
// ----------------------------------------------------------------------

module read_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             ctrl_enable,

  // TSV read
  input  logic [3:0][64:0] tsv_lane,
  input  logic             tsv_valid,

  // Read maps
  input  logic [3:0][6:0]  read_map,
  output logic             read_map_load,

  // Launch to the PHY
  output logic [3:0][63:0] launch_dq,
  output logic [3:0][7:0]  launch_crc,
  output logic             launch_valid,
  output logic             rdqs,

  output logic             read_drop_event
);

  logic            input_valid;
  logic            steered_valid;
  logic [3:0][6:0] active_map;
  logic            load_steered;
  logic            rdqs_enable;

  // ----------------------------------------------------------------------
  // Valid pipeline and drop
  // ----------------------------------------------------------------------

  assign load_steered    = input_valid & ctrl_enable;
  assign read_drop_event = input_valid & !ctrl_enable;
  assign read_map_load   = !input_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      steered_valid <= 1'b0;
      launch_valid  <= 1'b0;
    end else begin
      input_valid   <= tsv_valid;
      steered_valid <= load_steered;
      launch_valid  <= steered_valid;
    end
  end

  // ----------------------------------------------------------------------
  // Active read maps
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      active_map <= '0;
    else if (read_map_load)
      active_map <= read_map;
  end

  // ----------------------------------------------------------------------
  // Per-lane registers, read cycles 0 to 2
  // ----------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        input_clk;
    logic        steered_clk;
    logic        launch_clk;
    logic [64:0] input_word;
    logic        repair;
    logic [5:0]  failed_position;
    logic [63:0] steered;
    logic [7:0]  generated_crc;
    logic [71:0] steered_word;
    logic [71:0] launch_word;

    // TSV input register, read cycle 0
    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (tsv_valid),
      .test_enable (test_enable),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      input_word <= tsv_lane[lane];
    end

    // Steering: from the repaired position upward each bit comes from the
    // TSV above
    assign repair          = active_map[lane][6];
    assign failed_position = active_map[lane][5:0];

    always_comb begin
      for (int position = 0; position < 64; position++) begin
        if (repair && failed_position <= 6'(position))
          steered[position] = input_word[position + 1];
        else
          steered[position] = input_word[position];
      end
    end

    crc8_calc u_crc8_calc (
      .data (steered),
      .crc  (generated_crc)
    );

    // Steered data and CRC register, read cycle 1
    clock_gate u_steered_gate (
      .clk         (clk),
      .enable      (load_steered),
      .test_enable (test_enable),
      .gated_clk   (steered_clk)
    );

    always_ff @(posedge steered_clk) begin
      steered_word <= {generated_crc, steered};
    end

    // Launch register, read cycle 2
    clock_gate u_launch_gate (
      .clk         (clk),
      .enable      (steered_valid),
      .test_enable (test_enable),
      .gated_clk   (launch_clk)
    );

    always_ff @(posedge launch_clk) begin
      launch_word <= steered_word;
    end

    assign launch_crc[lane] = launch_word[71:64];
    assign launch_dq[lane]  = launch_word[63:0];
  end

  // ----------------------------------------------------------------------
  // Read strobe
  // ----------------------------------------------------------------------

  // The delay that matches rdqs to a launch flop's clock-to-output is
  // added by the physical flow on the gate's output
  always_ff @(posedge clk) begin
    if (!rst_n)
      rdqs_enable <= 1'b0;
    else
      rdqs_enable <= ctrl_enable;
  end

  clock_gate u_rdqs_gate (
    .clk         (clk),
    .enable      (rdqs_enable),
    .test_enable (test_enable),
    .gated_clk   (rdqs)
  );

endmodule
