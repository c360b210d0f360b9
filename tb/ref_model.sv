// ----------------------------------------------------------------------
// ref_model.sv
// Cycle reference model of one partition
// ----------------------------------------------------------------------

package ref_model;

  // --------------------------------------------------------------------
  // Interface constants
  // --------------------------------------------------------------------

  localparam int PARTITIONS     = 8;
  localparam int LANES          = 4;
  localparam int LOG_ENTRIES    = 64;
  localparam int HOST_RESPONSE  = 16;
  localparam int STATUS_LATENCY = 24;
  localparam int QUIET_CYCLES   = 48;
  localparam int PASS_THROUGH   = 8;
  localparam int SEND_LATENCY   = 6;
  localparam int DEFAULT_THRESHOLD = 40;

  // --------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------

  localparam logic [5:0] REG_CTRL       = 6'h00;
  localparam logic [5:0] REG_STATUS     = 6'h01;
  localparam logic [5:0] REG_THRESHOLD  = 6'h02;
  localparam logic [5:0] REG_OCCUPANCY  = 6'h03;
  localparam logic [5:0] REG_WR_MAP     = 6'h04;
  localparam logic [5:0] REG_RD_MAP     = 6'h08;
  localparam logic [5:0] REG_CRC_ERRORS = 6'h0C;
  localparam logic [5:0] REG_OVERFLOWS  = 6'h10;
  localparam logic [5:0] REG_WR_DROPS   = 6'h11;
  localparam logic [5:0] REG_RD_DROPS   = 6'h12;
  localparam logic [5:0] REG_REWINDS    = 6'h13;
  localparam logic [5:0] REG_IGNORED    = 6'h14;
  localparam logic [5:0] REG_LAST       = 6'h14;

  localparam logic [15:0] MAP_REPAIR = 16'h8000;

  // --------------------------------------------------------------------
  // Transfer records
  // --------------------------------------------------------------------

  typedef struct packed {
    logic         valid;
    logic [31:0]  serial;
    logic [255:0] data;
    logic [31:0]  crc;
  } burst_t;

  typedef struct packed {
    logic [5:0]   index;
    logic [255:0] data;
  } entry_t;

  typedef struct packed {
    logic             status_valid;
    logic             status_fail;
    logic [5:0]       status_seq;
    logic             read_valid;
    logic [3:0][64:0] read_lane;
    logic [255:0]     read_data;
  } stack_drive_t;

  typedef struct packed {
    logic             alert;
    logic             throttle;
    logic             tsv_valid;
    logic [5:0]       tsv_seq;
    logic [3:0][72:0] tsv_lane;
    logic             rd_valid;
    logic [3:0][63:0] rd_dq;
    logic [3:0][7:0]  rd_crc;
    logic             rdqs_high;
    logic             rdqs_low;
  } pchan_out_t;

  typedef struct packed {
    logic [5:0]   index;
    longint       load_edge;
    logic [255:0] data;
  } request_t;

  // --------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------

  int unsigned bench_errors = 0;

  function automatic void bench_error(input string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("ERROR %s", text);
  endfunction

  // --------------------------------------------------------------------
  // CRC and steering
  // --------------------------------------------------------------------

  function automatic logic [7:0] crc8(input logic [63:0] data);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'hFF;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [31:0] burst_crc(input logic [255:0] data);
    logic [31:0] crc;
    for (int l = 0; l < LANES; l++)
      crc[8*l +: 8] = crc8(data[64*l +: 64]);
    return crc;
  endfunction

  function automatic logic [72:0] steer_write(input logic [71:0] d, input logic [15:0] map);
    logic [72:0] tsv;
    int          m;
    m = int'(map[6:0]);
    if (!map[15] || m > 71)
      return {1'b0, d};
    for (int i = 0; i < 73; i++) begin
      if (i < m)
        tsv[i] = d[i];
      else if (i == m)
        tsv[i] = 1'b0;
      else
        tsv[i] = d[i-1];
    end
    return tsv;
  endfunction

  function automatic logic [71:0] unsteer_write(input logic [72:0] tsv, input logic [15:0] map);
    logic [71:0] d;
    int          m;
    m = int'(map[6:0]);
    if (!map[15] || m > 71)
      return tsv[71:0];
    for (int i = 0; i < 72; i++)
      d[i] = (i < m) ? tsv[i] : tsv[i+1];
    return d;
  endfunction

  function automatic int unused_write_tsv(input logic [15:0] map);
    if (!map[15] || map[6:0] > 7'd71)
      return 72;
    return int'(map[6:0]);
  endfunction

  function automatic logic [72:0] tsv_write_lane(input logic [63:0] dq, input logic [15:0] map);
    return steer_write({crc8(dq), dq}, map);
  endfunction

  function automatic logic [64:0] drive_read(input logic [63:0] data, input logic [15:0] map,
                                             input logic junk);
    logic [64:0] tsv;
    int          m;
    m = int'(map[5:0]);
    if (!map[15])
      return {junk, data};
    for (int i = 0; i < 65; i++) begin
      if (i < m)
        tsv[i] = data[i];
      else if (i == m)
        tsv[i] = junk;
      else
        tsv[i] = data[i-1];
    end
    return tsv;
  endfunction

  function automatic logic [63:0] steer_read(input logic [64:0] tsv, input logic [15:0] map);
    logic [63:0] data;
    int          m;
    m = int'(map[5:0]);
    if (!map[15])
      return tsv[63:0];
    for (int i = 0; i < 64; i++)
      data[i] = (i < m) ? tsv[i] : tsv[i+1];
    return data;
  endfunction

  function automatic logic [15:0] wr_map_field(input logic [15:0] value);
    return {value[15], 8'h00, value[6:0]};
  endfunction

  function automatic logic [15:0] rd_map_field(input logic [15:0] value);
    return {value[15], 9'h000, value[5:0]};
  endfunction

  function automatic logic [15:0] saturate(input logic [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  // --------------------------------------------------------------------
  // Register access as the model sees it
  // --------------------------------------------------------------------

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // The register bus latency is free, so an access lands at an unknown
  // edge between start and finish unless an output pins it.
  class register_access;
    int unsigned  partition;
    bit           write;
    logic [5:0]   address;
    logic [15:0]  value;
    longint       start;
    longint       finish;
    longint       apply_at;
    bit           done;
    bit           error;
    bit           applied;
    bit           pinned;
    bit           pin_by_hold;
    longint       landed;
    int           calibrated_latency;
    longint       access_edge;
    bit           seen [logic [15:0]];

    function new(input int unsigned n, input bit is_write, input logic [5:0] register_address,
                 input logic [15:0] data, input longint now);
      partition = n;
      write = is_write;
      address = register_address;
      value = data;
      start = now;
      finish = NEVER;
      apply_at = NEVER;
      done = 0;
      error = 0;
      applied = 0;
      pinned = 0;
      pin_by_hold = 0;
      landed = 0;
      calibrated_latency = -1;
      access_edge = NEVER;
    endfunction

    function bit covers(input longint edge_index, input int unsigned margin = 0);
      return (edge_index >= start) && (!done || edge_index <= finish + margin);
    endfunction
  endclass

  // --------------------------------------------------------------------
  // Partition model
  // --------------------------------------------------------------------

  class pchan_model;

    int unsigned  index;
    longint       cycle;

    // Registers
    bit           enable;
    bit           lanes_open;
    bit           ready;
    logic [6:0]   threshold;
    logic [15:0]  wr_map [LANES];
    logic [15:0]  wr_shadow [LANES];
    bit           wr_pending [LANES];
    logic [15:0]  rd_map [LANES];
    logic [15:0]  rd_shadow [LANES];
    bit           rd_pending [LANES];
    logic [15:0]  crc_errors [LANES];
    logic [15:0]  overflows;
    logic [15:0]  wr_drops;
    logic [15:0]  rd_drops;
    logic [15:0]  rewinds;
    logic [15:0]  ignored;

    // Events wait one edge before they count, and a clear landing on that
    // edge wins
    logic [LANES-1:0] crc_event;
    bit               overflow_event;
    bit               wr_drop_event;
    bit               rd_drop_event;
    bit               rewind_event;
    bit               ignored_event;

    // Replay
    logic [6:0]   write_ptr;
    logic [6:0]   send_ptr;
    logic [6:0]   ack_ptr;
    logic [255:0] entry [LOG_ENTRIES];
    bit           status_valid;
    bit           status_fail;
    logic [5:0]   status_seq;
    burst_t       capture;
    request_t     inflight [$];
    bit           exact_send;

    // Read path
    bit               read_in_valid;
    logic [3:0][64:0] read_in;
    logic [255:0]     read_in_data;
    bit               read_mid_valid;
    logic [255:0]     read_mid;
    logic [255:0]     read_mid_data;

    // Outputs after the last edge
    pchan_out_t   out;
    bit           tsv_known;
    bit           rd_known;
    logic [255:0] rd_intended;

    // Inputs of the last throttle decision
    logic [6:0]   last_occupancy;
    bit           last_ready;

    // Logged bursts for the scoreboard
    entry_t       logged [$];

    function new(input int unsigned partition);
      index = partition;
      cycle = 0;
      exact_send = 1;
      reset_state();
    endfunction

    function void reset_state();
      enable = 0;
      lanes_open = 0;
      ready = 0;
      threshold = 7'(DEFAULT_THRESHOLD);
      for (int l = 0; l < LANES; l++) begin
        wr_map[l] = 0;
        wr_shadow[l] = 0;
        wr_pending[l] = 0;
        rd_map[l] = 0;
        rd_shadow[l] = 0;
        rd_pending[l] = 0;
        crc_errors[l] = 0;
      end
      overflows = 0;
      wr_drops = 0;
      crc_event = '0;
      overflow_event = 0;
      wr_drop_event = 0;
      rd_drop_event = 0;
      rewind_event = 0;
      ignored_event = 0;
      rd_drops = 0;
      rewinds = 0;
      ignored = 0;
      write_ptr = 0;
      send_ptr = 0;
      ack_ptr = 0;
      status_valid = 0;
      status_fail = 0;
      status_seq = 0;
      capture = '0;
      inflight.delete();
      read_in_valid = 0;
      read_mid_valid = 0;
      out.alert = 0;
      out.throttle = 1;
      out.tsv_valid = 0;
      out.rd_valid = 0;
      out.rdqs_high = 0;
      out.rdqs_low = 0;
      tsv_known = 0;
      rd_known = 0;
      last_occupancy = 0;
      last_ready = 0;
      logged.delete();
    endfunction

    function logic [6:0] occupancy();
      return write_ptr - ack_ptr;
    endfunction

    function bit throttle_for(input logic [6:0] limit);
      return !last_ready || (last_occupancy >= limit);
    endfunction

    function bit write_hold();
      for (int l = 0; l < LANES; l++)
        if (wr_pending[l])
          return 1;
      return 0;
    endfunction

    function void load_write_maps();
      for (int l = 0; l < LANES; l++) begin
        if (wr_pending[l])
          wr_map[l] = wr_shadow[l];
        wr_pending[l] = 0;
      end
    endfunction

    function void request(input logic [6:0] pointer);
      request_t item;
      item.index = pointer[5:0];
      item.load_edge = cycle + SEND_LATENCY;
      item.data = entry[pointer[5:0]];
      inflight.push_back(item);
    endfunction

    // One rising edge of clk_core. Inputs are those driven in the cycle
    // before the edge, and pop is the burst that the capture read loads.
    function void clock_edge(input stack_drive_t drive, input burst_t pop, input bit in_reset);
      logic [6:0]  next_write;
      logic [6:0]  next_send;
      logic [6:0]  next_ack;
      logic [31:0] expected_crc;
      bit          bad;
      bit          act;
      bit          hold;
      bit          drained;
      request_t    item;

      cycle++;
      if (in_reset) begin
        reset_state();
        return;
      end

      // Counters, for the events of the previous edge
      for (int l = 0; l < LANES; l++)
        if (crc_event[l])
          crc_errors[l] = saturate(crc_errors[l]);
      if (overflow_event)
        overflows = saturate(overflows);
      if (wr_drop_event)
        wr_drops = saturate(wr_drops);
      if (rd_drop_event)
        rd_drops = saturate(rd_drops);
      if (rewind_event)
        rewinds = saturate(rewinds);
      if (ignored_event)
        ignored = saturate(ignored);
      crc_event = '0;
      overflow_event = 0;
      wr_drop_event = 0;
      rd_drop_event = 0;
      rewind_event = 0;
      ignored_event = 0;

      last_occupancy = occupancy();
      last_ready = ready;
      hold = write_hold();
      next_write = write_ptr;
      next_send = send_ptr;
      next_ack = ack_ptr;

      // Throttle
      out.throttle = !ready || (last_occupancy >= threshold);

      // Capture outcome, cycle 1
      out.alert = 0;
      if (capture.valid) begin
        if (!ready) begin
          wr_drop_event = 1;
        end else begin
          expected_crc = burst_crc(capture.data);
          bad = 0;
          for (int l = 0; l < LANES; l++) begin
            if (expected_crc[8*l +: 8] != capture.crc[8*l +: 8]) begin
              crc_event[l] = 1;
              bad = 1;
            end
          end
          if (bad) begin
            out.alert = 1;
          end else if (last_occupancy == 7'd64) begin
            out.alert = 1;
            overflow_event = 1;
          end else begin
            entry[write_ptr[5:0]] = capture.data;
            logged.push_back({write_ptr[5:0], capture.data});
            next_write = write_ptr + 1;
          end
        end
      end

      // Status decision
      if (exact_send)
        act = status_valid && (status_seq == ack_ptr[5:0]) && (send_ptr != ack_ptr);
      else
        act = status_valid && (status_seq == ack_ptr[5:0]) && (write_ptr != ack_ptr);
      if (status_valid && !act)
        ignored_event = 1;
      if (act && status_fail)
        rewind_event = 1;
      if (act && !status_fail)
        next_ack = ack_ptr + 1;

      // Squash, load and request. A pending write map loads at the first
      // edge that finds no request waiting for the TSV output register,
      // and requests resume at the edge after it.
      if (exact_send) begin
        drained = (inflight.size() == 0);
        if (act && status_fail)
          inflight.delete();
        if (inflight.size() > 0 && inflight[0].load_edge == cycle) begin
          item = inflight.pop_front();
          out.tsv_valid = 1;
          out.tsv_seq = item.index;
          for (int l = 0; l < LANES; l++)
            out.tsv_lane[l] = tsv_write_lane(item.data[64*l +: 64], wr_map[l]);
          tsv_known = 1;
        end else begin
          out.tsv_valid = 0;
        end
        if (hold && drained)
          load_write_maps();
        if (act && status_fail) begin
          next_send = ack_ptr;
          if (!hold) begin
            request(ack_ptr);
            next_send = ack_ptr + 1;
          end
        end else if (!hold && (send_ptr != write_ptr)) begin
          request(send_ptr);
          next_send = send_ptr + 1;
        end
      end else begin
        out.tsv_valid = 0;
        next_send = next_write;
      end

      // Read launch, steering and map load
      if (read_mid_valid) begin
        out.rd_valid = 1;
        for (int l = 0; l < LANES; l++) begin
          out.rd_dq[l] = read_mid[64*l +: 64];
          out.rd_crc[l] = crc8(read_mid[64*l +: 64]);
        end
        rd_intended = read_mid_data;
        rd_known = 1;
      end else begin
        out.rd_valid = 0;
      end
      if (read_in_valid && enable) begin
        read_mid_valid = 1;
        for (int l = 0; l < LANES; l++)
          read_mid[64*l +: 64] = steer_read(read_in[l], rd_map[l]);
        read_mid_data = read_in_data;
      end else begin
        read_mid_valid = 0;
        if (read_in_valid)
          rd_drop_event = 1;
      end
      if (!read_in_valid) begin
        for (int l = 0; l < LANES; l++) begin
          if (rd_pending[l])
            rd_map[l] = rd_shadow[l];
          rd_pending[l] = 0;
        end
      end
      read_in_valid = drive.read_valid;
      read_in = drive.read_lane;
      read_in_data = drive.read_data;

      // Read strobe
      out.rdqs_high = enable;
      out.rdqs_low = 0;

      // Input registers and pointers
      status_valid = drive.status_valid;
      status_fail = drive.status_fail;
      status_seq = drive.status_seq;
      capture = pop;
      write_ptr = next_write;
      send_ptr = next_send;
      ack_ptr = next_ack;
    endfunction

    // A register write whose effect starts after the current edge
    function void write_register(input logic [5:0] address, input logic [15:0] value);
      int l;
      case (address)
        REG_CTRL: begin
          enable = value[0];
          ready = lanes_open && enable;
        end
        REG_THRESHOLD:
          threshold = value[6:0];
        REG_WR_MAP, REG_WR_MAP + 1, REG_WR_MAP + 2, REG_WR_MAP + 3: begin
          l = int'(address - REG_WR_MAP);
          wr_shadow[l] = wr_map_field(value);
          wr_pending[l] = 1;
        end
        REG_RD_MAP, REG_RD_MAP + 1, REG_RD_MAP + 2, REG_RD_MAP + 3: begin
          l = int'(address - REG_RD_MAP);
          rd_shadow[l] = rd_map_field(value);
          rd_pending[l] = 1;
        end
        REG_CRC_ERRORS, REG_CRC_ERRORS + 1, REG_CRC_ERRORS + 2, REG_CRC_ERRORS + 3:
          crc_errors[int'(address - REG_CRC_ERRORS)] = 0;
        REG_OVERFLOWS:
          overflows = 0;
        REG_WR_DROPS:
          wr_drops = 0;
        REG_RD_DROPS:
          rd_drops = 0;
        REG_REWINDS:
          rewinds = 0;
        REG_IGNORED:
          ignored = 0;
        default: ;
      endcase
    endfunction

    function logic [15:0] read_register(input logic [5:0] address);
      logic [15:0] value;
      value = 0;
      case (address)
        REG_CTRL:
          value = {15'h0, enable};
        REG_STATUS: begin
          value[0] = enable;
          value[1] = lanes_open;
          value[2] = ready;
          value[3] = out.throttle;
          for (int l = 0; l < LANES; l++) begin
            value[4 + l] = wr_pending[l];
            value[8 + l] = rd_pending[l];
          end
        end
        REG_THRESHOLD:
          value = {9'h0, threshold};
        REG_OCCUPANCY:
          value = {9'h0, occupancy()};
        REG_WR_MAP, REG_WR_MAP + 1, REG_WR_MAP + 2, REG_WR_MAP + 3:
          value = wr_shadow[int'(address - REG_WR_MAP)];
        REG_RD_MAP, REG_RD_MAP + 1, REG_RD_MAP + 2, REG_RD_MAP + 3:
          value = rd_shadow[int'(address - REG_RD_MAP)];
        REG_CRC_ERRORS, REG_CRC_ERRORS + 1, REG_CRC_ERRORS + 2, REG_CRC_ERRORS + 3:
          value = crc_errors[int'(address - REG_CRC_ERRORS)];
        REG_OVERFLOWS:
          value = overflows;
        REG_WR_DROPS:
          value = wr_drops;
        REG_RD_DROPS:
          value = rd_drops;
        REG_REWINDS:
          value = rewinds;
        REG_IGNORED:
          value = ignored;
        default:
          value = 0;
      endcase
      return value;
    endfunction

  endclass

endpackage
