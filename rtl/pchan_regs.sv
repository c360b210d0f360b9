// ----------------------------------------------------------------------
// pchan_regs.sv
// Partition registers on the register bus
// ----------------------------------------------------------------------

module pchan_regs (
  input  logic            clk,
  input  logic            rst_n,

  // Register bus
  input  logic            reg_sel,
  input  logic            reg_wr,
  input  logic [5:0]      reg_addr,
  input  logic [15:0]     reg_wdata,
  output logic [15:0]     reg_rdata,
  output logic            reg_ack,

  // State shown in STATUS and OCCUPANCY
  input  logic            lanes_open,
  input  logic            ready,
  input  logic            throttle,
  input  logic [6:0]      occupancy,

  // Counter events
  input  logic [3:0]      crc_error_event,
  input  logic            overflow_event,
  input  logic            write_drop_event,
  input  logic            read_drop_event,
  input  logic            rewind_event,
  input  logic            ignored_event,

  // Control and map shadows
  output logic            ctrl_enable,
  output logic [6:0]      threshold,
  output logic [3:0][7:0] write_map,
  output logic [3:0][6:0] read_map,
  output logic            write_map_pending_any,
  input  logic            write_map_load,
  input  logic            read_map_load
);

  localparam logic [5:0] ADDR_CTRL      = 6'h00;
  localparam logic [5:0] ADDR_STATUS    = 6'h01;
  localparam logic [5:0] ADDR_THRESHOLD = 6'h02;
  localparam logic [5:0] ADDR_OCCUPANCY = 6'h03;
  localparam logic [5:0] ADDR_WR_MAP    = 6'h04;
  localparam logic [5:0] ADDR_RD_MAP    = 6'h08;
  localparam logic [5:0] ADDR_COUNTER   = 6'h0C;
  localparam int         COUNTERS       = 9;

  logic                      write_access;
  logic [3:0]                write_map_write;
  logic [3:0]                read_map_write;
  logic [3:0]                write_map_pending;
  logic [3:0]                read_map_pending;
  logic [COUNTERS-1:0]       counter_clear;
  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0][15:0] counter;
  logic [7:0]                addressed_write_map;
  logic [6:0]                addressed_read_map;
  logic [15:0]               addressed_counter;
  logic [15:0]               read_value;
  logic                      access_sel;
  logic                      access_wr;
  logic [5:0]                access_addr;
  logic [15:0]               access_wdata;

  // ----------------------------------------------------------------------
  // Bus input register
  // ----------------------------------------------------------------------

  // The top takes most of the cycle to reach the partition pins, so every
  // access is registered here first and acknowledged one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n)
      access_sel <= 1'b0;
    else
      access_sel <= reg_sel;
  end

  always_ff @(posedge clk) begin
    access_wr    <= reg_wr;
    access_addr  <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // ----------------------------------------------------------------------
  // Write decode
  // ----------------------------------------------------------------------

  assign write_access = access_sel & access_wr;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign write_map_write[lane] = write_access && access_addr == ADDR_WR_MAP + 6'(lane);
    assign read_map_write[lane]  = write_access && access_addr == ADDR_RD_MAP + 6'(lane);
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    assign counter_clear[index] = write_access && access_addr == ADDR_COUNTER + 6'(index);
  end

  // ----------------------------------------------------------------------
  // Control, threshold and map shadows
  // ----------------------------------------------------------------------

  // A map write in the cycle of a load keeps its pending flag, so the
  // newer value is loaded at the next idle cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable       <= 1'b0;
      threshold         <= 7'd40;
      write_map         <= '0;
      read_map          <= '0;
      write_map_pending <= '0;
      read_map_pending  <= '0;
    end else begin
      if (write_access && access_addr == ADDR_CTRL)
        ctrl_enable <= access_wdata[0];
      if (write_access && access_addr == ADDR_THRESHOLD)
        threshold <= access_wdata[6:0];
      for (int lane = 0; lane < 4; lane++) begin
        if (write_map_write[lane]) begin
          write_map[lane]         <= {access_wdata[15], access_wdata[6:0]};
          write_map_pending[lane] <= 1'b1;
        end else if (write_map_load) begin
          write_map_pending[lane] <= 1'b0;
        end
        if (read_map_write[lane]) begin
          read_map[lane]         <= {access_wdata[15], access_wdata[5:0]};
          read_map_pending[lane] <= 1'b1;
        end else if (read_map_load) begin
          read_map_pending[lane] <= 1'b0;
        end
      end
    end
  end

  assign write_map_pending_any = |write_map_pending;

  // ----------------------------------------------------------------------
  // Error counters
  // ----------------------------------------------------------------------

  // Events are registered once before counting, which keeps the CRC trees
  // and the status compare out of the counter increment paths
  always_ff @(posedge clk) begin
    if (!rst_n)
      counter_event <= '0;
    else
      counter_event <= {ignored_event, rewind_event, read_drop_event, write_drop_event, overflow_event, crc_error_event};
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n || counter_clear[index])
        counter[index] <= '0;
      else if (counter_event[index] && counter[index] != 16'hFFFF)
        counter[index] <= counter[index] + 16'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Read mux and acknowledge
  // ----------------------------------------------------------------------

  assign addressed_write_map = write_map[access_addr[1:0]];
  assign addressed_read_map  = read_map[access_addr[1:0]];
  assign addressed_counter   = counter[4'(access_addr - ADDR_COUNTER)];

  always_comb begin
    case (access_addr)
      ADDR_CTRL:      read_value = {15'd0, ctrl_enable};
      ADDR_STATUS:    read_value = {4'd0, read_map_pending, write_map_pending, throttle, ready, lanes_open, ctrl_enable};
      ADDR_THRESHOLD: read_value = {9'd0, threshold};
      ADDR_OCCUPANCY: read_value = {9'd0, occupancy};
      6'h04, 6'h05, 6'h06, 6'h07:
        read_value = {addressed_write_map[7], 8'd0, addressed_write_map[6:0]};
      6'h08, 6'h09, 6'h0A, 6'h0B:
        read_value = {addressed_read_map[6], 9'd0, addressed_read_map[5:0]};
      6'h0C, 6'h0D, 6'h0E, 6'h0F, 6'h10, 6'h11, 6'h12, 6'h13, 6'h14:
        read_value = addressed_counter;
      default:
        read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= access_sel;
      reg_rdata <= (access_sel && !access_wr) ? read_value : 16'h0000;
    end
  end

endmodule
