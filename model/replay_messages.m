-- ----------------------------------------------------------------------
-- replay_messages.m
-- Replay messages between base die and stack
-- ----------------------------------------------------------------------

-- ======================================================================
-- Constants
-- ======================================================================

const
  LOG_SIZE          : 4;
  POINTER_RANGE     : 8;
  HOST_BURSTS       : 9;
  MAX_FAILS         : 2;
  MAX_RESETS        : 1;
  CHANNEL_DEPTH     : 12;

  -- Configuration switches
  STACK_RESET       : true;
  ACT_ON_ANY_STATUS : false;

-- ======================================================================
-- Types
-- ======================================================================

type
  pointer_t   : 0..POINTER_RANGE-1;
  index_t     : 0..LOG_SIZE-1;
  burst_t     : 0..HOST_BURSTS-1;
  count_t     : 0..HOST_BURSTS;
  slot_t      : 0..CHANNEL_DEPTH-1;
  occupancy_t : 0..CHANNEL_DEPTH;

  -- Fields named as ghost exist only to check the properties
  burst_message_t : record
    seq      : index_t;
    ghost_id : burst_t;
  end;

  status_message_t : record
    seq                : index_t;
    fail               : boolean;
    ghost_id           : burst_t;
    ghost_stale        : boolean;
    ghost_before_reset : boolean;
  end;

-- ======================================================================
-- State
-- ======================================================================

var
  -- Base die
  wr_ptr          : pointer_t;
  send_ptr        : pointer_t;
  ack_ptr         : pointer_t;
  quiet           : boolean;
  overflow_count  : count_t;
  log             : array [index_t] of burst_t;

  -- Host
  host_count      : count_t;
  next_id         : count_t;

  -- TSV write and status channels
  to_stack        : array [slot_t] of burst_message_t;
  to_stack_count  : occupancy_t;
  to_base         : array [slot_t] of status_message_t;
  to_base_count   : occupancy_t;

  -- Stack receiver
  expected_seq    : index_t;
  ghost_expected  : count_t;

  -- Environment bounds
  fails_left      : 0..MAX_FAILS;
  resets_left     : 0..MAX_RESETS;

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

procedure push_burst(message : burst_message_t);
begin
  assert to_stack_count < CHANNEL_DEPTH "write channel too shallow for the model";
  to_stack[to_stack_count] := message;
  to_stack_count := to_stack_count + 1;
end;

procedure pop_burst();
begin
  for slot : slot_t do
    if slot + 1 < to_stack_count then
      to_stack[slot] := to_stack[slot + 1];
    end;
  end;
  to_stack_count := to_stack_count - 1;
  undefine to_stack[to_stack_count];
end;

procedure push_status(message : status_message_t);
begin
  assert to_base_count < CHANNEL_DEPTH "status channel too shallow for the model";
  to_base[to_base_count] := message;
  to_base_count := to_base_count + 1;
end;

procedure pop_status();
begin
  for slot : slot_t do
    if slot + 1 < to_base_count then
      to_base[slot] := to_base[slot + 1];
    end;
  end;
  to_base_count := to_base_count - 1;
  undefine to_base[to_base_count];
end;

function old_status_in_flight() : boolean;
begin
  for slot : slot_t do
    if slot < to_base_count then
      if to_base[slot].ghost_before_reset then
        return true;
      end;
    end;
  end;
  return false;
end;

function stale_status_in_flight() : boolean;
begin
  for slot : slot_t do
    if slot < to_base_count then
      if to_base[slot].ghost_stale then
        return true;
      end;
    end;
  end;
  return false;
end;

function drained() : boolean;
begin
  return host_count = HOST_BURSTS
       & ack_ptr = wr_ptr
       & send_ptr = wr_ptr
       & to_stack_count = 0
       & to_base_count = 0
       & !quiet;
end;

-- ======================================================================
-- Reset state
-- ======================================================================

startstate "reset"
begin
  wr_ptr         := 0;
  send_ptr       := 0;
  ack_ptr        := 0;
  quiet          := false;
  overflow_count := 0;
  undefine log;

  host_count     := 0;
  next_id        := 0;

  undefine to_stack;
  to_stack_count := 0;
  undefine to_base;
  to_base_count  := 0;

  expected_seq   := 0;
  ghost_expected := 0;

  fails_left     := MAX_FAILS;
  resets_left    := MAX_RESETS;
end;

-- ======================================================================
-- Host write burst
-- ======================================================================

rule "host write burst"
  host_count < HOST_BURSTS
==>
begin
  if occupancy() < LOG_SIZE then
    assert isundefined(log[index_of(wr_ptr)]) "ownership: entry overwritten before it was acknowledged";
    log[index_of(wr_ptr)] := next_id;
    next_id := next_id + 1;
    wr_ptr := next_pointer(wr_ptr);
  else
    overflow_count := overflow_count + 1;
  end;
  host_count := host_count + 1;
end;

-- ======================================================================
-- Base die sends the burst at send_ptr
-- ======================================================================

rule "send burst"
  !quiet & send_ptr != wr_ptr
==>
var
  message : burst_message_t;
begin
  message.seq      := index_of(send_ptr);
  message.ghost_id := log[index_of(send_ptr)];
  push_burst(message);
  send_ptr := next_pointer(send_ptr);
end;

-- ======================================================================
-- Stack go-back-N receiver
-- ======================================================================

ruleset fail : boolean do
  rule "stack receives burst"
    to_stack_count > 0
    & (!fail | (fails_left > 0 & to_stack[0].seq = expected_seq))
  ==>
  var
    burst  : burst_message_t;
    status : status_message_t;
  begin
    burst := to_stack[0];
    pop_burst();

    status.seq                := burst.seq;
    status.ghost_id           := burst.ghost_id;
    status.ghost_before_reset := false;

    if burst.seq != expected_seq then
      -- Discarded after an earlier fail
      status.fail        := true;
      status.ghost_stale := true;
    elsif fail then
      status.fail        := true;
      status.ghost_stale := false;
      fails_left         := fails_left - 1;
    else
      assert burst.ghost_id = ghost_expected "data: stack accepted a burst out of order, twice or after a loss";
      status.fail        := false;
      status.ghost_stale := false;
      expected_seq       := (expected_seq + 1) % LOG_SIZE;
      ghost_expected     := ghost_expected + 1;
    end;

    push_status(status);
  end;
end;

-- ======================================================================
-- Base die acts on a status
-- ======================================================================

rule "base die receives status"
  to_base_count > 0
==>
var
  status : status_message_t;
  oldest : index_t;
begin
  status := to_base[0];
  pop_status();
  oldest := index_of(ack_ptr);

  if quiet then
    assert status.ghost_before_reset "status of a burst sent after the reset dropped in the quiet period";
  else
    assert !status.ghost_before_reset "status from before the reset arrived after the quiet period";

    if (ACT_ON_ANY_STATUS | status.seq = oldest) & ack_ptr != send_ptr then
      assert !status.ghost_stale "order: stale status acted on";
      assert status.ghost_id = log[oldest] "order: status acted on is not the oldest burst";
      if status.fail then
        send_ptr := ack_ptr;
      else
        assert status.ghost_id < ghost_expected "data: burst acknowledged before the stack accepted it";
        undefine log[oldest];
        ack_ptr := next_pointer(ack_ptr);
      end;
    else
      assert status.ghost_stale "order: status of the oldest burst ignored";
    end;
  end;
end;

-- ======================================================================
-- Core reset and quiet period
-- ======================================================================

-- Bursts not yet received are lost with the TSV output register and the
-- stack receiver. Statuses already on their way back are kept, because
-- only the quiet period protects against them.
rule "core reset"
  resets_left > 0
==>
begin
  wr_ptr   := 0;
  send_ptr := 0;
  ack_ptr  := 0;
  quiet    := true;
  undefine log;

  undefine to_stack;
  to_stack_count := 0;
  for slot : slot_t do
    if slot < to_base_count then
      to_base[slot].ghost_before_reset := true;
    end;
  end;

  if STACK_RESET then
    expected_seq := 0;
  end;
  ghost_expected := next_id;

  resets_left := resets_left - 1;
end;

-- The quiet period lasts the maximum status latency, so every status
-- returned before the reset has arrived when it ends.
rule "quiet period ends"
  quiet & !old_status_in_flight()
==>
begin
  quiet := false;
end;

-- Lets the drained state fire a rule, so that only a stuck state that
-- has not drained is reported as a deadlock.
rule "drained"
  drained()
==>
begin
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
  (ack_ptr = wr_ptr & to_stack_count = 0 & to_base_count = 0 & !quiet)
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

cover "stale status on its way back"
  stale_status_in_flight();

cover "resend behind a stale status"
  stale_status_in_flight() & to_stack_count > 0 & to_stack[0].seq = expected_seq;

cover "status from before the reset in the quiet period"
  quiet & to_base_count > 0;

cover "every fail used"
  fails_left = 0;
