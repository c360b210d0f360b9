// ----------------------------------------------------------------------
// apb_slave.sv
// APB4 slave with its request crossing to clk_core
// ----------------------------------------------------------------------

module apb_slave (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [15:0] pwdata,
  input  logic [1:0]  pstrb,
  output logic [15:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic [7:0]  cmd_sel,
  output logic        cmd_wr,
  output logic [5:0]  cmd_addr,
  output logic [15:0] cmd_wdata,
  input  logic        rsp_ack,
  input  logic [15:0] rsp_rdata
);

  logic        request_q;
  logic        request_wr_q;
  logic [2:0]  request_pchan_q;
  logic [5:0]  request_addr_q;
  logic [15:0] request_wdata_q;
  logic        request_sync;
  logic        acknowledge_q;
  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic        setup_ready_q;
  logic        start;
  logic        refuse;
  logic        done;

  logic        busy_q;
  logic        armed_q;
  logic        error_q;
  logic [15:0] rdata_q;
  logic        take;
  logic        reject;
  logic        answer;

  // ------------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------------

  sync_cell u_request_sync (
    .clk      (clk_core),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  sync_cell u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_sync)
  );

  sync_cell u_core_ready_sync (
    .clk      (pclk),
    .data_in  (core_rst_n),
    .data_out (core_ready_sync)
  );

  // ------------------------------------------------------------------
  // pclk side
  // ------------------------------------------------------------------

  // The core reset state is taken at the setup phase too, so an access
  // set up in the first pclk cycle after rst_n rises is refused however
  // the synchronizer resolves before its access phase
  always_ff @(posedge pclk) begin
    if (!presetn)
      setup_ready_q <= 1'b1;
    else if (psel & ~penable)
      setup_ready_q <= core_ready_sync;
  end

  // Access start and checks
  assign start  = psel & penable & ~request_q & ~pready & ~acknowledge_sync;
  assign refuse = paddr[11] | (pwrite & (pstrb != 2'b11)) | ~core_ready_sync | ~setup_ready_q;
  assign done   = request_q & acknowledge_sync;

  // Request and response
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request_q <= 1'b0;
      pready    <= 1'b0;
      pslverr   <= 1'b0;
      prdata    <= '0;
    end else begin
      if (start & ~refuse) begin
        request_q <= 1'b1;
      end else if (done) begin
        request_q <= 1'b0;
      end
      pready <= (start & refuse) | done;
      if (done) begin
        pslverr <= error_q;
        prdata  <= rdata_q;
      end else begin
        pslverr <= start & refuse;
      end
    end
  end

  // The payload has no reset. It must stay stable after presetn because
  // the core side can still see the request for two clk_core cycles.
  always_ff @(posedge pclk) begin
    if (start & ~refuse) begin
      request_wr_q    <= pwrite;
      request_pchan_q <= paddr[10:8];
      request_addr_q  <= paddr[7:2];
      request_wdata_q <= pwdata;
    end
  end

  // ------------------------------------------------------------------
  // clk_core side
  // ------------------------------------------------------------------

  // A request seen while the core side is in reset, or before it has
  // seen the request low after reset, was made before or during that
  // reset. It is refused with an error and never performed.
  assign take   = request_sync & armed_q;
  assign reject = request_sync & ~armed_q & ~busy_q & ~acknowledge_q;
  assign answer = busy_q & rsp_ack;

  // Access state
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      busy_q  <= 1'b0;
      armed_q <= 1'b0;
      cmd_sel <= '0;
    end else begin
      if (take) begin
        busy_q <= 1'b1;
      end else if (answer) begin
        busy_q <= 1'b0;
      end
      if (take) begin
        armed_q <= 1'b0;
      end else if (~request_sync & ~busy_q) begin
        armed_q <= 1'b1;
      end
      cmd_sel <= take ? (8'b1 << request_pchan_q) : 8'b0;
    end
  end

  // The acknowledge and the response have no reset. During a core reset
  // busy and armed are low, so a waiting request is refused at once, and
  // an answer already given is held until the pclk side has taken it.
  // The response changes only where the acknowledge rises, so it is
  // stable whenever the pclk side samples it.
  always_ff @(posedge clk_core) begin
    if (answer | reject) begin
      acknowledge_q <= 1'b1;
    end else if (~request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (answer) begin
      rdata_q <= rsp_rdata;
      error_q <= 1'b0;
    end else if (reject) begin
      error_q <= 1'b1;
    end
  end

  // Command register at the east end of the register bus
  always_ff @(posedge clk_core) begin
    if (take) begin
      cmd_wr    <= request_wr_q;
      cmd_addr  <= request_addr_q;
      cmd_wdata <= request_wdata_q;
    end
  end

endmodule
