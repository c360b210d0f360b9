-- ----------------------------------------------------------------------
-- replay_pipeline.m
-- Cycle model of replay_ctrl and the log pipeline
-- ----------------------------------------------------------------------

-- ======================================================================
-- Constants
-- ======================================================================

const
  LOG_SIZE           : 4;
  POINTER_RANGE      : 8;
  HOST_BURSTS        : 9;
  MAX_FAILS          : 2;
  MAX_RESETS         : 1;
  MAX_MAP_CHANGES    : 1;
  READ_STAGES        : 6;
  STATUS_LATENCY_MAX : 4;
  QUIET_CYCLES       : STATUS_LATENCY_MAX;
  EPOCHS             : 4;

  -- Configuration switches
  ACT_ON_ANY_STATUS  : false;

-- ======================================================================
-- Types
-- ======================================================================

type
  pointer_t : 0..POINTER_RANGE-1;
  index_t   : 0..LOG_SIZE-1;
  burst_t   : 0..HOST_BURSTS-1;
  count_t   : 0..HOST_BURSTS;
  stage_t   : 1..READ_STAGES;
  latency_t : 1..STATUS_LATENCY_MAX;
  pending_t : 1..STATUS_LATENCY_MAX-1;
  epoch_t   : 0..EPOCHS-1;

  -- Fields named as ghost exist only to check the properties
  write_request_t : record
    valid : boolean;
    index : index_t;
    id    : burst_t;
  end;

  -- Stages 1 and 2 carry the read address, stages 3 to 6 the data.
  -- live is the partition's own copy of the stage valid, cleared by a
  -- rewind, because the top's registers cannot be squashed.
  read_stage_t : record
    enable      : boolean;
    live        : boolean;
    index       : index_t;
    id          : burst_t;
    ghost_epoch : epoch_t;
  end;

  tsv_write_t : record
    valid : boolean;
    seq   : index_t;
    id    : burst_t;
  end;

  status_t : record
    valid              : boolean;
    fail               : boolean;
    seq                : index_t;
    ghost_id           : burst_t;
    ghost_stale        : boolean;
    ghost_before_reset : boolean;
  end;

-- ======================================================================
-- State
-- ======================================================================

var
  -- replay_ctrl
  wr_ptr           : pointer_t;
  send_ptr         : pointer_t;
  ack_ptr          : pointer_t;
  quiet            : 0..QUIET_CYCLES;
  map_pending      : boolean;
  overflow_count   : count_t;

  -- Log write path, cycles 1 and 2
  write_request    : write_request_t;
  write_top        : write_request_t;

  -- Log macros, undefined while an entry is free
  log              : array [index_t] of burst_t;

  -- Log read path, CRC stage and TSV output register
  read_stage       : array [stage_t] of read_stage_t;
  tsv_write        : tsv_write_t;

  -- Status input register
  status           : status_t;

  -- Stack receiver and its return path
  expected_seq     : index_t;
  status_return    : array [pending_t] of status_t;
  ghost_expected   : count_t;

  -- Host and environment bounds
  host_count       : count_t;
  next_id          : count_t;
  fails_left       : 0..MAX_FAILS;
  resets_left      : 0..MAX_RESETS;
  map_changes_left : 0..MAX_MAP_CHANGES;
  ghost_epoch      : epoch_t;

-- ======================================================================
-- Helpers
-- ======================================================================

function occupancy() : 0..POINTER_RANGE-1;
begin
  return (wr_ptr + POINTER_RANGE - ack_ptr) % POINTER_RANGE;
end;

function index_of(pointer : pointer_t) : index_t;
begin
  return pointer % LOG_SIZE;
end;

function next_pointer(pointer : pointer_t) : pointer_t;
begin
  return (pointer + 1) % POINTER_RANGE;
end;

function send_pipeline_empty() : boolean;
begin
  for stage : stage_t do
    if read_stage[stage].enable & read_stage[stage].live then
      return false;
    end;
  end;
  return true;
end;

function return_path_empty_from(first : latency_t) : boolean;
begin
  for slot : pending_t do
    if slot >= first & status_return[slot].valid then
      return false;
    end;
  end;
  return true;
end;

function drained() : boolean;
begin
  return host_count = HOST_BURSTS
       & ack_ptr = wr_ptr
       & send_ptr = wr_ptr
       & !write_request.valid
       & !write_top.valid
       & send_pipeline_empty()
       & !read_stage[1].enable
       & !read_stage[2].enable
       & !tsv_write.valid
       & !status.valid
       & return_path_empty_from(1)
       & quiet = 0
       & !map_pending;
end;

procedure clear_write(var request : write_request_t);
begin
  undefine request;
  request.valid := false;
end;

procedure clear_read(var stage : read_stage_t);
begin
  undefine stage;
  stage.enable := false;
end;

procedure clear_status(var entry : status_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_pipeline();
begin
  clear_write(write_request);
  clear_write(write_top);
  for stage : stage_t do
    clear_read(read_stage[stage]);
  end;
  undefine tsv_write;
  tsv_write.valid := false;
  clear_status(status);
end;

-- ======================================================================
-- Stack receiver
-- ======================================================================

-- Returns the status for the burst in the TSV output register and
-- advances the go-back-N receiver.
procedure stack_receive(fail : boolean; var reply : status_t);
begin
  reply.valid              := true;
  reply.seq                := tsv_write.seq;
  reply.ghost_id           := tsv_write.id;
  reply.ghost_before_reset := false;

  if tsv_write.seq != expected_seq then
    -- Discarded after an earlier fail
    reply.fail        := true;
    reply.ghost_stale := true;
  elsif fail then
    reply.fail        := true;
    reply.ghost_stale := false;
    fails_left        := fails_left - 1;
  else
    assert tsv_write.id = ghost_expected "data: stack accepted a burst out of order, twice or after a loss";
    reply.fail        := false;
    reply.ghost_stale := false;
    expected_seq      := (expected_seq + 1) % LOG_SIZE;
    ghost_expected    := ghost_expected + 1;
  end;
end;

-- Loads the status register and shifts the return path. A new status
-- is placed latency edges after the TSV output register, behind every
-- status already on its way.
procedure return_status(reply : status_t; latency : latency_t);
begin
  status := status_return[1];
  for slot : pending_t do
    if slot < STATUS_LATENCY_MAX - 1 then
      status_return[slot] := status_return[slot + 1];
    else
      clear_status(status_return[slot]);
    end;
  end;

  if reply.valid then
    if latency = 1 then
      status := reply;
    else
      status_return[latency - 1] := reply;
    end;
  end;
end;

-- ======================================================================
-- Reset state
-- ======================================================================

startstate "reset"
begin
  wr_ptr           := 0;
  send_ptr         := 0;
  ack_ptr          := 0;
  quiet            := 0;
  map_pending      := false;
  overflow_count   := 0;
  clear_pipeline();
  undefine log;

  expected_seq     := 0;
  for slot : pending_t do
    clear_status(status_return[slot]);
  end;
  ghost_expected   := 0;

  host_count       := 0;
  next_id          := 0;
  fails_left       := MAX_FAILS;
  resets_left      := MAX_RESETS;
  map_changes_left := MAX_MAP_CHANGES;
  ghost_epoch      := 0;
end;

-- ======================================================================
-- Clock edge
-- ======================================================================

ruleset arrive : boolean;
        fail : boolean;
        latency : latency_t;
        map_request : boolean do
rule "clk_core edge"
  (!arrive | host_count < HOST_BURSTS)
  & (!fail | (tsv_write.valid & tsv_write.seq = expected_seq & fails_left > 0))
  & (latency = 1 | tsv_write.valid)
  & (!tsv_write.valid | return_path_empty_from(latency))
  & (!map_request | (!map_pending & map_changes_left > 0))
==>
var
  full        : boolean;
  oldest      : index_t;
  act         : boolean;
  advance     : boolean;
  rewind      : boolean;
  hold        : boolean;
  map_load    : boolean;
  issue       : boolean;
  issue_index : index_t;
  next_send   : pointer_t;
  reply       : status_t;
  stage       : stage_t;
begin
  -- Full compare on the registered pointers
  full := occupancy() >= LOG_SIZE;

  -- Status decision, one edge after the status register loads
  oldest := index_of(ack_ptr);
  act := status.valid
       & quiet = 0
       & (ACT_ON_ANY_STATUS | status.seq = oldest)
       & ack_ptr != send_ptr;
  advance := act & !status.fail;
  rewind  := act & status.fail;

  if status.valid then
    if quiet > 0 then
      assert status.ghost_before_reset "status of a burst sent after the reset dropped in the quiet period";
    else
      assert !status.ghost_before_reset "status from before the reset arrived after the quiet period";
      if act then
        assert !status.ghost_stale "order: stale status acted on";
        assert status.ghost_id = log[oldest] "order: status acted on is not the oldest burst";
        if advance then
          assert status.ghost_id < ghost_expected "data: burst acknowledged before the stack accepted it";
        end;
      else
        assert status.ghost_stale "order: status of the oldest burst ignored";
      end;
    end;
  end;

  if rewind then
    ghost_epoch := (ghost_epoch + 1) % EPOCHS;
  end;

  -- Sender, with the write map hold as its only stall
  hold     := map_pending;
  map_load := map_pending & send_pipeline_empty();
  issue    := false;
  if rewind then
    next_send := ack_ptr;
  else
    next_send := send_ptr;
  end;
  if quiet = 0 & !hold & next_send != wr_ptr then
    issue       := true;
    issue_index := index_of(next_send);
    next_send   := next_pointer(next_send);
  end;

  -- Stack side of the TSV
  clear_status(reply);
  if tsv_write.valid then
    stack_receive(fail, reply);
  end;
  return_status(reply, latency);

  -- TSV output register, squashed at a rewind
  if read_stage[READ_STAGES].enable & read_stage[READ_STAGES].live & !rewind then
    assert read_stage[READ_STAGES].ghost_epoch = ghost_epoch "squashed burst reached the TSV";
    tsv_write.valid := true;
    tsv_write.seq   := read_stage[READ_STAGES].index;
    tsv_write.id    := read_stage[READ_STAGES].id;
  else
    undefine tsv_write;
    tsv_write.valid := false;
  end;

  -- Read data stages after the macro
  for offset : 0..READ_STAGES-4 do
    stage := READ_STAGES - offset;
    if read_stage[stage - 1].enable & read_stage[stage - 1].live & !rewind then
      read_stage[stage] := read_stage[stage - 1];
    else
      clear_read(read_stage[stage]);
    end;
  end;

  -- Macro access: read from the top read address register, write from
  -- the top write register
  if write_top.valid & read_stage[2].enable then
    assert write_top.index != read_stage[2].index "log entry written and read in the same cycle";
  end;
  if read_stage[2].enable & read_stage[2].live & !rewind then
    assert !isundefined(log[read_stage[2].index]) "ownership: live read of a free or unwritten entry";
    read_stage[3]    := read_stage[2];
    read_stage[3].id := log[read_stage[2].index];
  else
    clear_read(read_stage[3]);
  end;
  if write_top.valid then
    assert isundefined(log[write_top.index]) "ownership: entry overwritten before it was acknowledged";
    log[write_top.index] := write_top.id;
  end;
  write_top := write_request;

  -- Read address stages, which read the macro even when squashed
  read_stage[2] := read_stage[1];
  if read_stage[2].enable & rewind then
    read_stage[2].live := false;
    undefine read_stage[2].ghost_epoch;
  end;
  if issue then
    read_stage[1].enable      := true;
    read_stage[1].live        := true;
    read_stage[1].index       := issue_index;
    undefine read_stage[1].id;
    read_stage[1].ghost_epoch := ghost_epoch;
  else
    clear_read(read_stage[1]);
  end;

  -- Pointers
  if advance then
    undefine log[oldest];
    ack_ptr := next_pointer(ack_ptr);
  end;
  send_ptr := next_send;

  -- Cycle 1, log write request after the CRC check
  clear_write(write_request);
  if arrive then
    host_count := host_count + 1;
    if full then
      overflow_count := overflow_count + 1;
    else
      write_request.valid := true;
      write_request.index := index_of(wr_ptr);
      write_request.id    := next_id;
      next_id := next_id + 1;
      wr_ptr  := next_pointer(wr_ptr);
    end;
  end;

  -- Write map and quiet period
  if map_load then
    map_pending := false;
  end;
  if map_request then
    map_pending := true;
    map_changes_left := map_changes_left - 1;
  end;
  if quiet > 0 then
    quiet := quiet - 1;
  end;
end;
end;

-- ======================================================================
-- Core reset
-- ======================================================================

-- A single reset edge is the worst case, because every status already
-- on its way back arrives after release. The stack still answers the
-- burst in the TSV output register and keeps its return path, and only
-- its receiver state is cleared.
ruleset fail : boolean;
        latency : latency_t do
rule "clk_core edge with rst_n asserted"
  resets_left > 0
  & (!fail | (tsv_write.valid & tsv_write.seq = expected_seq & fails_left > 0))
  & (latency = 1 | tsv_write.valid)
  & (!tsv_write.valid | return_path_empty_from(latency))
==>
var
  reply : status_t;
begin
  clear_status(reply);
  if tsv_write.valid then
    stack_receive(fail, reply);
    reply.ghost_before_reset := true;
  end;
  return_status(reply, latency);
  for slot : pending_t do
    if status_return[slot].valid then
      status_return[slot].ghost_before_reset := true;
    end;
  end;
  expected_seq   := 0;
  ghost_expected := next_id;

  wr_ptr      := 0;
  send_ptr    := 0;
  ack_ptr     := 0;
  quiet       := QUIET_CYCLES;
  map_pending := false;
  clear_pipeline();
  undefine log;

  resets_left := resets_left - 1;
end;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "occupancy within the log"
  occupancy() <= LOG_SIZE;

invariant "send pointer between acknowledge and write pointers"
  (send_ptr + POINTER_RANGE - ack_ptr) % POINTER_RANGE <= occupancy();

invariant "every host burst logged or counted as an overflow"
  host_count = next_id + overflow_count;

invariant "data: every logged burst accepted once the log drains"
  (ack_ptr = wr_ptr & !write_request.valid & !write_top.valid
   & send_pipeline_empty() & !tsv_write.valid & !status.valid
   & return_path_empty_from(1) & quiet = 0)
  -> ghost_expected = next_id;

liveness "progress: the log drains"
  drained();

-- ======================================================================
-- Cover points
-- ======================================================================

cover "log full"
  occupancy() = LOG_SIZE;

cover "burst dropped on a full log"
  overflow_count > 0;

cover "write pointer wrapped past the acknowledge pointer"
  wr_ptr < ack_ptr;

cover "read issued in the cycle after the write request"
  write_top.valid & read_stage[1].enable
  & write_top.index = read_stage[1].index;

cover "fail acted on while a burst is logged"
  status.valid & status.fail & !status.ghost_stale
  & write_request.valid & quiet = 0;

cover "fail acted on with every stage busy"
  status.valid & status.fail & !status.ghost_stale
  & read_stage[1].enable & read_stage[6].enable;

cover "squashed read at the macro"
  read_stage[2].enable & !read_stage[2].live;

cover "stale status in the status register"
  status.valid & status.ghost_stale;

cover "status at the maximum latency"
  status_return[STATUS_LATENCY_MAX - 1].valid;

cover "write map hold with a burst in flight"
  map_pending & !send_pipeline_empty();

cover "status from before the reset in the quiet period"
  status.valid & status.ghost_before_reset & quiet > 0;

cover "every fail used"
  fails_left = 0;
