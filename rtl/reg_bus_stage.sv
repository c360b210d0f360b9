// ----------------------------------------------------------------------
// reg_bus_stage.sv
// Pipeline stage of the register bus and its return
// ----------------------------------------------------------------------

module reg_bus_stage #(
  parameter int TAPS = 1
) (
  input  logic                  clk_core,
  input  logic                  rst_n,

  input  logic [TAPS-1:0]       sel_in,
  input  logic                  wr_in,
  input  logic [5:0]            addr_in,
  input  logic [15:0]           wdata_in,
  output logic [TAPS-1:0]       sel_out,
  output logic                  wr_out,
  output logic [5:0]            addr_out,
  output logic [15:0]           wdata_out,

  input  logic [TAPS-1:0]       ack_in,
  input  logic [TAPS-1:0][15:0] rdata_in,
  output logic                  ack_out,
  output logic [15:0]           rdata_out
);

  logic [15:0]           rdata_merged;

  // Read data is zero from every partition that does not acknowledge,
  // and only one access is in flight, so the returns merge by OR.
  always_comb begin
    rdata_merged = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      rdata_merged = rdata_merged | rdata_in[tap];
    end
  end

  // Valid bits
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sel_out <= '0;
      ack_out <= 1'b0;
    end else begin
      sel_out <= sel_in;
      ack_out <= |ack_in;
    end
  end

  // Command and read data
  always_ff @(posedge clk_core) begin
    wr_out    <= wr_in;
    addr_out  <= addr_in;
    wdata_out <= wdata_in;
    rdata_out <= rdata_merged;
  end

endmodule
