// ----------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer with a registered output
// ----------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic rst_n_synced;

  sync_cell u_sync (
    .clk      (clk),
    .data_in  (rst_n_async),
    .data_out (rst_n_synced)
  );

  // The output register drives the long fan-out, so the second
  // synchronizer stage keeps a short, lightly loaded net.
  always_ff @(posedge clk) begin
    rst_n <= rst_n_synced;
  end

endmodule
