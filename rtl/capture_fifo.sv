// ----------------------------------------------------------------------
// capture_fifo.sv
// Byte-lane capture FIFO from wdqs to the core clock
// ----------------------------------------------------------------------

module capture_fifo #(
  parameter int DEPTH = 4
) (
  // Lane side
  input  logic        lane_clk,
  input  logic        lane_open,
  input  logic [63:0] write_dq,
  input  logic [7:0]  write_crc,
  input  logic        write_valid,
  output logic        lane_armed,

  // Core side
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        pop,
  output logic        not_empty,
  output logic [71:0] read_word,

  input  logic        test_enable
);

  // ----------------------------------------------------------------------
  // Johnson pointers
  // ----------------------------------------------------------------------

  // 2*DEPTH states with one bit changing per step, so the write pointer
  // crosses to the core clock through plain synchronizers
  function automatic logic [DEPTH-1:0] johnson_next(input logic [DEPTH-1:0] pointer);
    return {pointer[DEPTH-2:0], ~pointer[DEPTH-1]};
  endfunction

  function automatic logic [DEPTH-1:0] johnson_select(input logic [DEPTH-1:0] pointer);
    logic [DEPTH-1:0] select;
    select[0] = pointer[0] ~^ pointer[DEPTH-1];
    for (int entry = 1; entry < DEPTH; entry++) begin
      select[entry] = pointer[entry] ^ pointer[entry-1];
    end
    return select;
  endfunction

  // ----------------------------------------------------------------------
  // Lane open and arm
  // ----------------------------------------------------------------------

  logic             lane_enabled;
  logic             write_enable;
  logic [DEPTH-1:0] write_pointer;

  sync_cell u_open_sync (
    .clk      (lane_clk),
    .data_in  (lane_open),
    .data_out (lane_enabled)
  );

  assign write_enable = lane_armed & write_valid;

  // The closed lane is the lane's reset state. The core clears lane_open
  // at once on rst_n and holds it low through the quiet period, so every
  // core reset, however short, resets the lane for many wdqs cycles.
  // Arming only in a cycle with valid low makes all four lanes start on
  // the same burst, whatever their wdqs phase.
  always_ff @(posedge lane_clk) begin
    if (!lane_enabled) begin
      lane_armed    <= 1'b0;
      write_pointer <= '0;
    end else begin
      if (!write_valid)
        lane_armed <= 1'b1;
      if (write_enable)
        write_pointer <= johnson_next(write_pointer);
    end
  end

  // ----------------------------------------------------------------------
  // Storage, one clock gate per entry
  // ----------------------------------------------------------------------

  logic [DEPTH-1:0]       entry_write;
  logic [DEPTH-1:0][71:0] storage;

  assign entry_write = johnson_select(write_pointer) & {DEPTH{write_enable}};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [71:0] entry_word;

    clock_gate u_entry_gate (
      .clk         (lane_clk),
      .enable      (entry_write[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {write_crc, write_dq};
    end

    assign storage[entry] = entry_word;
  end

  // ----------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------

  logic [DEPTH-1:0] write_pointer_sync;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] read_select;

  // Closing the lane returns the write pointer to zero in one step, the
  // only multi-bit change. Pops stay off until lane_open rises again, long
  // after the synchronized copy has settled.
  sync_cell #(
    .WIDTH (DEPTH)
  ) u_pointer_sync (
    .clk      (core_clk),
    .data_in  (write_pointer),
    .data_out (write_pointer_sync)
  );

  assign not_empty   = write_pointer_sync != read_pointer;
  assign read_select = johnson_select(read_pointer);

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      read_pointer <= '0;
    else if (pop)
      read_pointer <= johnson_next(read_pointer);
  end

  always_comb begin
    read_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_word = read_word | (storage[entry] & {72{read_select[entry]}});
    end
  end

  // ----------------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------------

  // A write into a full FIFO would overwrite a burst not yet popped. A
  // core reset clears read_pointer and lane_open at the same edge, two
  // wdqs edges before the lane closes, so the pointers are compared only
  // while both sides see the lane open. Nothing written in that window is
  // ever popped.
  always_ff @(posedge lane_clk) begin
    if (lane_enabled)
      assert (!(lane_open && write_enable && write_pointer == ~read_pointer));
  end

endmodule
