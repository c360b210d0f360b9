// ----------------------------------------------------------------------
// tsv_stack_pkg.sv
// Stack TSV receiver and read source for one partition
// ----------------------------------------------------------------------

package tsv_stack_pkg;

  import ref_model::*;

  typedef struct packed {
    longint     cycle;
    logic       fail;
    logic [5:0] seq;
  } status_item_t;

  class tsv_stack;

    int unsigned  index;

    // Receiver
    logic [5:0]   expect_seq;
    bit           discarding;
    logic [5:0]   failed_seq;
    int unsigned  receptions;
    bit           fail_plan [int unsigned];
    int unsigned  fail_percent;
    bit           stale_random;
    logic [15:0]  decode_map [LANES];
    logic [15:0]  next_decode_map [LANES];
    bit           next_decode_armed;
    int           broken [LANES];
    entry_t       accepted [$];
    int unsigned  accepted_count;
    int unsigned  natural_fails;
    int unsigned  discards;

    // Statuses
    status_item_t statuses [$];
    longint       last_status;
    int unsigned  latency_min;
    int unsigned  latency_max;

    // Reads
    bit           reading;
    int unsigned  read_percent;
    int unsigned  read_budget;
    logic [15:0]  read_map [LANES];
    logic [15:0]  next_read_map [LANES];
    bit           gap_pending;
    int unsigned  reads_sent;
    longint       last_fail_driven;

    function new(input int unsigned partition);
      index = partition;
      latency_min = 1;
      latency_max = 8;
      fail_percent = 0;
      stale_random = 0;
      reading = 0;
      read_percent = 100;
      read_budget = 0;
      reads_sent = 0;
      last_fail_driven = -1;
      next_decode_armed = 0;
      for (int l = 0; l < LANES; l++) begin
        decode_map[l] = 0;
        next_decode_map[l] = 0;
        broken[l] = -1;
        read_map[l] = 0;
        next_read_map[l] = 0;
      end
      reset();
    endfunction

    // The receiver resets with rst_n.
    function void reset();
      expect_seq = 0;
      discarding = 0;
      failed_seq = 0;
      receptions = 0;
      accepted_count = 0;
      natural_fails = 0;
      discards = 0;
      statuses.delete();
      last_status = 0;
      gap_pending = 0;
    endfunction

    function void set_latency(input int unsigned low, input int unsigned high);
      latency_min = low;
      latency_max = high;
    endfunction

    function void schedule(input longint received, input bit fail, input logic [5:0] seq);
      status_item_t item;
      longint       at;
      at = received + longint'($urandom_range(latency_max, latency_min));
      if (at <= last_status)
        at = last_status + 1;
      if (at - received > STATUS_LATENCY)
        bench_error($sformatf("stack %0d: status latency %0d beyond S", index, at - received));
      item.cycle = at;
      item.fail = fail;
      item.seq = seq;
      statuses.push_back(item);
      last_status = at;
    endfunction

    // Status that no burst asked for, in a quiet cycle.
    function void inject(input longint at, input bit fail, input logic [5:0] seq);
      status_item_t item;
      item.cycle = at;
      item.fail = fail;
      item.seq = seq;
      statuses.push_back(item);
      if (at > last_status)
        last_status = at;
    endfunction

    function bit idle();
      return statuses.size() == 0;
    endfunction

    function bit reading_busy();
      return gap_pending || (reading && read_budget > 0);
    endfunction

    function bit decode(input logic [3:0][72:0] lanes, input logic [15:0] map [LANES],
                        output logic [255:0] data);
      logic [71:0] d;
      bit          crc_good;
      crc_good = 1;
      for (int l = 0; l < LANES; l++) begin
        d = unsteer_write(lanes[l], map[l]);
        data[64*l +: 64] = d[63:0];
        if (crc8(d[63:0]) != d[71:64])
          crc_good = 0;
      end
      return crc_good;
    endfunction

    // Burst in the TSV output register during the given cycle. With a
    // next map armed, a burst that fails under the current map but passes
    // under the next one switches the receiver to the next map.
    function void receive(input longint cycle, input logic [5:0] seq, input logic [3:0][72:0] lanes);
      logic [3:0][72:0] tsv;
      logic [255:0]     data;
      logic [255:0]     next_data;
      bit               crc_good;
      bit               fail;

      if (discarding && seq != failed_seq) begin
        discards++;
        schedule(cycle, stale_random ? 1'($urandom) : 1'b1, seq);
        return;
      end
      discarding = 0;
      if (seq != expect_seq)
        bench_error($sformatf("stack %0d: burst %0d received out of order, %0d expected",
                              index, seq, expect_seq));

      tsv = lanes;
      for (int l = 0; l < LANES; l++)
        if (broken[l] >= 0)
          tsv[l][broken[l]] = 1'($urandom);
      crc_good = decode(tsv, decode_map, data);
      if (!crc_good && next_decode_armed && decode(tsv, next_decode_map, next_data)) begin
        crc_good = 1;
        data = next_data;
        decode_map = next_decode_map;
        next_decode_armed = 0;
      end
      receptions++;

      // Check the TSV that the map leaves unused here, because the
      // decode never reads it
      if (crc_good)
        for (int l = 0; l < LANES; l++)
          if (lanes[l][unused_write_tsv(decode_map[l])] != 1'b0)
            bench_error($sformatf("stack %0d: burst %0d drives TSV %0d of lane %0d high, unused under map %h",
                                  index, seq, unused_write_tsv(decode_map[l]), l, decode_map[l]));

      fail = 0;
      if (!crc_good) begin
        natural_fails++;
        fail = 1;
      end else if (fail_plan.exists(receptions)) begin
        fail = 1;
      end else if ($urandom_range(99, 0) < fail_percent) begin
        fail = 1;
      end

      if (fail) begin
        discarding = 1;
        failed_seq = seq;
      end else begin
        accepted.push_back({seq, data});
        accepted_count++;
        expect_seq = expect_seq + 1;
      end
      schedule(cycle, fail, seq);
    endfunction

    function void start_reads(input int unsigned bursts, input int unsigned percent = 100);
      reading = 1;
      read_budget = bursts;
      read_percent = percent;
    endfunction

    // One idle cycle, then the new physical read map.
    function void read_gap(input logic [15:0] map [LANES]);
      gap_pending = 1;
      for (int l = 0; l < LANES; l++)
        next_read_map[l] = map[l];
    endfunction

    // Inputs driven during the given cycle.
    function stack_drive_t drive(input longint cycle);
      stack_drive_t d;
      logic [63:0]  word;
      d.status_valid = 0;
      d.status_fail = 1'($urandom);
      d.status_seq = 6'($urandom);
      if (statuses.size() > 0 && statuses[0].cycle <= cycle) begin
        d.status_valid = 1;
        d.status_fail = statuses[0].fail;
        d.status_seq = statuses[0].seq;
        if (statuses[0].fail)
          last_fail_driven = cycle;
        void'(statuses.pop_front());
      end

      d.read_valid = 0;
      for (int w = 0; w < 8; w++)
        d.read_data[32*w +: 32] = $urandom;
      if (gap_pending) begin
        gap_pending = 0;
        for (int l = 0; l < LANES; l++)
          read_map[l] = next_read_map[l];
      end else if (reading && read_budget > 0 && $urandom_range(99, 0) < read_percent) begin
        d.read_valid = 1;
        read_budget--;
        reads_sent++;
      end
      for (int l = 0; l < LANES; l++) begin
        word = d.read_data[64*l +: 64];
        d.read_lane[l] = drive_read(word, read_map[l], 1'($urandom));
      end
      return d;
    endfunction

  endclass

endpackage
