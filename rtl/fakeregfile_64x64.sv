// ----------------------------------------------------------------------
// fakeregfile_64x64.sv
// Simulation model of the 64x64 two-port log macro
// ----------------------------------------------------------------------

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  logic        collision;

  // Both clocks are clk_core in this design, so a write enabled at a
  // read edge is a write at the same edge. The read then returns X.
  assign collision = ren_in && wen_in && (raddr_in == waddr_in);

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port, typical clock-to-output of the Liberty model
  always @(posedge rclk) begin
    if (collision) begin
      rdata_out <= #218ps 'x;
    end else if (ren_in) begin
      rdata_out <= #218ps memory[raddr_in];
    end
  end

endmodule
