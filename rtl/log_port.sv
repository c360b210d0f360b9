// ----------------------------------------------------------------------
// log_port.sv
// Replay log of one pseudo-channel with its retiming registers
// ----------------------------------------------------------------------

module log_port (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         log_wr_en,
  input  logic [5:0]   log_wr_addr,
  input  logic [255:0] log_wr_data,
  input  logic         log_rd_en,
  input  logic [5:0]   log_rd_addr,
  output logic [255:0] log_rd_data
);

  logic         write_enable_q;
  logic [5:0]   write_addr_q;
  logic [255:0] write_data_q;
  logic         read_enable_q;
  logic [5:0]   read_addr_q;
  logic         read_valid_q;
  logic [255:0] macro_rdata;
  logic         write_clk;
  logic         read_clk;

  // Clock gates
  clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (log_wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Enables
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      read_enable_q  <= 1'b0;
      read_valid_q   <= 1'b0;
    end else begin
      write_enable_q <= log_wr_en;
      read_enable_q  <= log_rd_en;
      read_valid_q   <= read_enable_q;
    end
  end

  // An entry is read only after it is written and written again only after
  // it is acknowledged, so a write and a read of one entry never meet at
  // the macro. The check waits for reset, since the enables start unknown.
  always_ff @(posedge clk_core) begin
    if (rst_n && write_enable_q && read_enable_q)
      read_write_collision : assert (write_addr_q != read_addr_q);
  end

  // Log write register, cycle 2
  always_ff @(posedge write_clk) begin
    write_addr_q <= log_wr_addr;
    write_data_q <= log_wr_data;
  end

  // Log read address register, cycle 3
  always_ff @(posedge clk_core) begin
    read_addr_q <= log_rd_addr;
  end

  // Log read data register, cycle 5
  always_ff @(posedge read_clk) begin
    log_rd_data <= macro_rdata;
  end

  // Byte lanes
  log_ram u_lane0 (
    .clk          (clk_core),
    .write_enable (write_enable_q),
    .write_addr   (write_addr_q),
    .write_data   (write_data_q[63:0]),
    .read_enable  (read_enable_q),
    .read_addr    (read_addr_q),
    .read_data    (macro_rdata[63:0])
  );

  log_ram u_lane1 (
    .clk          (clk_core),
    .write_enable (write_enable_q),
    .write_addr   (write_addr_q),
    .write_data   (write_data_q[127:64]),
    .read_enable  (read_enable_q),
    .read_addr    (read_addr_q),
    .read_data    (macro_rdata[127:64])
  );

  log_ram u_lane2 (
    .clk          (clk_core),
    .write_enable (write_enable_q),
    .write_addr   (write_addr_q),
    .write_data   (write_data_q[191:128]),
    .read_enable  (read_enable_q),
    .read_addr    (read_addr_q),
    .read_data    (macro_rdata[191:128])
  );

  log_ram u_lane3 (
    .clk          (clk_core),
    .write_enable (write_enable_q),
    .write_addr   (write_addr_q),
    .write_data   (write_data_q[255:192]),
    .read_enable  (read_enable_q),
    .read_addr    (read_addr_q),
    .read_data    (macro_rdata[255:192])
  );

endmodule
