// ----------------------------------------------------------------------
// write_sender.sv
// Log read data, CRC generation and TSV write steering
// ----------------------------------------------------------------------

module write_sender (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // Log read return
  input  logic [255:0]     log_rd_data,
  input  logic             return_valid,
  input  logic [5:0]       return_seq,
  input  logic             squash,

  // Write maps
  input  logic             write_map_load,
  input  logic [3:0][7:0]  write_map,

  // TSV write
  output logic [3:0][72:0] tsv_lane,
  output logic             tsv_valid,
  output logic [5:0]       tsv_seq,

  output logic             sender_busy
);

  logic             read_valid;
  logic [5:0]       read_seq;
  logic             crc_valid;
  logic [5:0]       crc_seq;
  logic [3:0][7:0]  active_map;
  logic             load_output;

  // ----------------------------------------------------------------------
  // Valid and sequence pipeline
  // ----------------------------------------------------------------------

  assign load_output = crc_valid & !squash;
  assign sender_busy = read_valid | crc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      crc_valid  <= 1'b0;
      tsv_valid  <= 1'b0;
    end else begin
      read_valid <= return_valid & !squash;
      crc_valid  <= read_valid & !squash;
      tsv_valid  <= load_output;
    end
  end

  always_ff @(posedge clk) begin
    read_seq <= return_seq;
    crc_seq  <= read_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tsv_seq <= '0;
    else if (load_output)
      tsv_seq <= crc_seq;
  end

  // ----------------------------------------------------------------------
  // Active write maps
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      active_map <= '0;
    else if (write_map_load)
      active_map <= write_map;
  end

  // ----------------------------------------------------------------------
  // Per-lane registers, cycles 6 to 8
  // ----------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        read_clk;
    logic        crc_clk;
    logic        output_clk;
    logic [63:0] read_data;
    logic [7:0]  generated_crc;
    logic [71:0] crc_word;
    logic [72:0] output_word;
    logic [73:0] padded;
    logic [72:0] steered;
    logic        repair;
    logic [6:0]  failed_position;

    // Log read data register, cycle 6
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (return_valid),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= log_rd_data[64*lane +: 64];
    end

    // CRC generation register, cycle 7
    crc8_calc u_crc8_calc (
      .data (read_data),
      .crc  (generated_crc)
    );

    clock_gate u_crc_gate (
      .clk         (clk),
      .enable      (read_valid),
      .test_enable (test_enable),
      .gated_clk   (crc_clk)
    );

    always_ff @(posedge crc_clk) begin
      crc_word <= {generated_crc, read_data};
    end

    // Steering: above a repaired position every bit moves up one TSV
    assign repair          = active_map[lane][7];
    assign failed_position = active_map[lane][6:0];
    assign padded          = {1'b0, crc_word, 1'b0};

    always_comb begin
      for (int position = 0; position < 73; position++) begin
        if (repair && failed_position == 7'(position))
          steered[position] = 1'b0;
        else if (repair && failed_position < 7'(position))
          steered[position] = padded[position];
        else
          steered[position] = padded[position + 1];
      end
    end

    // TSV output register, cycle 8
    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (load_output),
      .test_enable (test_enable),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_word <= steered;
    end

    assign tsv_lane[lane] = output_word;
  end

  // ----------------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------------

  // Reads requested on consecutive edges carry consecutive indices and a
  // rewind squashes every older one, so adjacent valid stages differ by one
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && crc_valid && read_seq != crc_seq + 6'd1));
      assert (!(crc_valid && tsv_valid && crc_seq != tsv_seq + 6'd1));
    end
  end

endmodule
