// ----------------------------------------------------------------------
// apb_master.sv
// APB4 master with access tasks
// ----------------------------------------------------------------------

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WAIT_LIMIT = 40;

  logic        bus_psel;
  logic        bus_penable;
  logic        bus_pwrite;
  logic [11:0] bus_paddr;
  logic [31:0] bus_pwdata;
  logic [3:0]  bus_pstrb;
  logic [2:0]  bus_pprot;

  longint  edges;
  realtime last_edge;
  realtime prior_edge;
  bit      active;

  initial begin
    bus_psel = 0;
    bus_penable = 0;
    bus_pwrite = 0;
    bus_paddr = 0;
    bus_pwdata = 0;
    bus_pstrb = 0;
    bus_pprot = 0;
    edges = 0;
    last_edge = 0;
    prior_edge = 0;
    active = 0;
  end

  // The transfer tasks are called from the bench class, and a simulator
  // need not wake the logic behind a port that only such a call has
  // written. The tasks drive 1 ns after a pclk edge, and this process of
  // the module copies their values onto the ports half a nanosecond later.
  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    pstrb = 0;
    pprot = 0;
  end

  always begin
    @(posedge pclk);
    #1.5ns;
    psel    = bus_psel;
    penable = bus_penable;
    pwrite  = bus_pwrite;
    paddr   = bus_paddr;
    pwdata  = bus_pwdata;
    pstrb   = bus_pstrb;
    pprot   = bus_pprot;
  end

  always @(posedge pclk) begin
    edges <= edges + 1;
    prior_edge <= last_edge;
    last_edge <= $realtime;
  end

  // Idle values are random, so the slave must look only at psel
  task automatic idle_bus();
    bus_psel = 0;
    bus_penable = 0;
    bus_pwrite = 1'($urandom);
    bus_paddr = 12'($urandom);
    bus_pwdata = $urandom;
    bus_pstrb = 4'($urandom);
    bus_pprot = 3'($urandom);
  endtask

  // One transfer. With aligned set, the setup phase starts on a pclk
  // edge whose count is a multiple of four, which repeats the phase of
  // pclk against clk_core. Times are those of the first edge at which
  // the slave sees apb_penable and of the edge that completes the
  // transfer.
  task automatic access(input  bit          write,
                        input  logic [11:0] address,
                        input  logic [31:0] data,
                        input  logic [3:0]  strobe,
                        input  bit          aligned,
                        output logic [31:0] read_data,
                        output bit          error,
                        output bit          aborted,
                        output realtime     start_time,
                        output realtime     end_time);
    int waited;
    waited = 0;
    read_data = 0;
    error = 0;
    aborted = 0;

    @(posedge pclk);
    #1ns;
    if (aligned)
      while (edges % 4 != 0) begin
        @(posedge pclk);
        #1ns;
      end
    active = 1;
    bus_psel = 1;
    bus_penable = 0;
    bus_pwrite = write;
    bus_paddr = address;
    bus_pwdata = data;
    bus_pstrb = strobe;
    bus_pprot = 3'($urandom);

    @(posedge pclk);
    #1ns;
    bus_penable = 1;

    forever begin
      @(negedge pclk);
      if (waited == 0)
        start_time = last_edge + (last_edge - prior_edge);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        aborted = 1;
        break;
      end
    end

    @(posedge pclk);
    end_time = $realtime;
    #1ns;
    idle_bus();
    active = 0;
  endtask

endmodule
