-- Report FIFO clock crossing model
-- Cut to finish in five minutes: one start (two reports held, read pointer at 3), at most two
-- more reports and two reset assertions a run, and the drain check runs the clocks in turn
-- without metastability. A reset synchronizer never skips, since that equals a later pin change.
-- The power-up start varies only the write side's state and the request, acknowledge and core
-- flush flops with their synchronizers, and allows one more reset only after rpt_ready has risen.

const
  ENTRIES : 4;
  CORE_DELAY : 8;
  RPT_DELAY : 2;
  -- At 1.0 GHz against 800 MHz, clk_rpt never ticks twice between clk_core edges
  MAX_CORE_RUN : 2;
  MAX_RPT_RUN : 1;
  QUIET_LIMIT : 80;
  RESET_BUDGET : 2;
  REPORT_BUDGET : 2;
  START : 3;
  HELD : 2;

  -- Start from power-up values of the flush handshake, with both resets held
  POWER_UP : false;
  -- Edges of its own clock for which each pin stays low after the power-up start, which with the two
  -- edges that set the synchronizers gives the specification's four cycles
  POWER_UP_HOLD : 2;

  -- Fixes to the proposed protocol, each one found by this model
  CLEAR_WPTR_WITH_ACK : true;
  READY_FROM_NEXT : true;
  WHOLE_RESET_WINDOW : true;
  QUIESCE_UNTIL_FLUSHED : true;
  REFLUSH_IN_FLUSH_DONE : true;
  WAIT_ACK_LOW : true;
  ACK_FOLLOWS_IN_RESET : true;
  WAIT_ACK_LOW_IN_RUN : true;

type
  Pointer : 0..2 * ENTRIES - 1;
  Slot : 0..ENTRIES - 1;
  Bit : 0..2;
  Bits : array[Bit] of boolean;
  WriteState : enum { RUN, FLUSH_REQ, FLUSH_DONE, FLUSH_WAIT };
  Entry : enum { EMPTY, FRESH, OLD };

  -- Two-flop synchronizer. Its first flop may keep the old value for one extra edge when the
  -- source changed at its last edge, so bits of one change can land on different edges.
  Sync : record
    first : boolean;
    second : boolean;
    late : boolean;
    recent : boolean;
  end;
  SyncBits : array[Bit] of Sync;

var
  -- Pins
  rpt_reset_pin : boolean;
  core_reset_pin : boolean;

  -- Write side on clk_rpt
  rpt_reset_sync : Sync;
  rpt_delay : array[1..RPT_DELAY] of boolean;
  state : WriteState;
  wptr : Pointer;
  wreq : boolean;
  rpt_ready : boolean;
  rptr_in : SyncBits;
  ack_in : Sync;
  quiesce_in : Sync;
  cflush_in : Sync;

  -- Core side on clk_core
  core_reset_sync : Sync;
  core_delay : array[1..CORE_DELAY] of boolean;
  core_quiesce : boolean;
  desc_ready : boolean;
  ack : boolean;
  rptr : Pointer;
  cflush : boolean;
  wptr_in : SyncBits;
  wreq_in : Sync;

  -- Checker
  entry : array[Slot] of Entry;
  excused : boolean;
  pending_rpt : boolean;
  pending_core : boolean;
  fresh_delivered : boolean;
  ready_rose : boolean;
  first_cycle_accept : boolean;
  quiet : boolean;
  quiet_edges : 0..QUIET_LIMIT;
  settled : boolean;
  request_checked : boolean;
  request_seen : boolean;
  rpt_held : 0..POWER_UP_HOLD;
  core_held : 0..POWER_UP_HOLD;
  resets_left : 0..RESET_BUDGET;
  reports_left : 0..REPORT_BUDGET;
  core_run : 0..MAX_CORE_RUN;
  rpt_run : 0..MAX_RPT_RUN;

function Gray(p : Pointer) : Pointer;
begin
  return p ^ (p >> 1);
end;

function GrayBit(p : Pointer; b : Bit) : boolean;
begin
  return ((Gray(p) >> b) % 2) = 1;
end;

function Decode(bits : SyncBits) : Pointer;
var g : Pointer;
    p : Pointer;
begin
  g := 0;
  for b : Bit do
    if bits[b].second then
      g := g + (1 << b);
    endif;
  end;
  p := g;
  p := p ^ (p >> 1);
  p := p ^ (p >> 2);
  return p;
end;

function Distance(ahead : Pointer; behind : Pointer) : Pointer;
begin
  return (ahead + 2 * ENTRIES - behind) % (2 * ENTRIES);
end;

function Next(p : Pointer) : Pointer;
begin
  return (p + 1) % (2 * ENTRIES);
end;

function CanSkip(s : Sync; source : boolean) : boolean;
begin
  return s.recent & s.first != source & !s.late;
end;

procedure Drive(var s : Sync; before : boolean; after : boolean);
begin
  s.recent := before != after;
end;

procedure Sample(var s : Sync; source : boolean; skip : boolean);
begin
  s.second := s.first;
  if skip then
    s.late := true;
  else
    s.first := source;
    s.late := false;
  endif;
end;

procedure Settle(var s : Sync; value : boolean);
begin
  s.first := value;
  s.second := value;
  s.late := false;
  s.recent := false;
end;

-- Forget skip history once a bit has landed, to merge equal states
procedure Forget(var s : Sync; source : boolean);
begin
  if s.first = source then
    s.late := false;
    s.recent := false;
  endif;
end;

procedure ForgetAll();
begin
  for b : Bit do
    Forget(rptr_in[b], GrayBit(rptr, b));
    Forget(wptr_in[b], GrayBit(wptr, b));
  end;
  Forget(ack_in, ack);
  Forget(quiesce_in, core_quiesce);
  Forget(cflush_in, cflush);
  Forget(wreq_in, wreq);
  Forget(rpt_reset_sync, rpt_reset_pin);
  Forget(core_reset_sync, core_reset_pin);
end;

function Settled(s : Sync; source : boolean) : boolean;
begin
  return s.first = source & s.second = source;
end;

function Drained() : boolean;
begin
  return state = RUN & rpt_ready & !wreq & !ack & !cflush & rptr = wptr & desc_ready
         & Settled(ack_in, false) & Settled(quiesce_in, false) & Settled(cflush_in, false)
         & Settled(wreq_in, false)
         & (forall b : Bit do Settled(rptr_in[b], GrayBit(rptr, b)) & Settled(wptr_in[b], GrayBit(wptr, b)) endforall)
         & (forall s : Slot do entry[s] != FRESH endforall);
end;

procedure CountEdge();
begin
  if quiet then
    if Drained() then
      quiet_edges := 0;
    else
      assert quiet_edges < QUIET_LIMIT "FIFO does not drain after the resets end";
      quiet_edges := quiet_edges + 1;
    endif;
  endif;
end;

-- Write side edge
procedure RptEdge(skip_rptr : Bits; skip_ack : boolean; skip_quiesce : boolean; skip_cflush : boolean;
                  valid : boolean);
var accept : boolean;
    reset_int : boolean;
    read_pointer : Pointer;
    next_state : WriteState;
    next_wptr : Pointer;
    next_wreq : boolean;
    full : boolean;
    blocked : boolean;
    request : boolean;
    slot : Slot;
begin
  reset_int := rpt_delay[RPT_DELAY];
  read_pointer := Decode(rptr_in);
  accept := valid & rpt_ready;
  next_state := state;
  next_wptr := wptr;
  next_wreq := wreq;

  -- Accept a report
  first_cycle_accept := accept & ready_rose;
  ready_rose := false;
  if accept then
    slot := wptr % ENTRIES;
    assert entry[slot] != FRESH "undelivered report overwritten";
    if excused then
      entry[slot] := OLD;
    else
      entry[slot] := FRESH;
    endif;
    next_wptr := Next(wptr);
    reports_left := reports_left - 1;
  endif;

  -- Run the flush handshake as the RTL's state machine does
  if reset_int then
    pending_rpt := false;
  endif;
  request := reset_int | (state = RUN & cflush_in.second)
             | (REFLUSH_IN_FLUSH_DONE & state = FLUSH_DONE & cflush_in.second);
  switch state
  case RUN, FLUSH_DONE:
    if request then
      if ack_in.second & (state = RUN & WAIT_ACK_LOW_IN_RUN | state = FLUSH_DONE & WAIT_ACK_LOW) then
        next_state := FLUSH_WAIT;
      else
        next_state := FLUSH_REQ;
      endif;
    elsif state = FLUSH_DONE & !ack_in.second & !quiesce_in.second then
      next_state := RUN;
    endif;
  case FLUSH_WAIT:
    if !ack_in.second then
      next_state := FLUSH_REQ;
    endif;
  case FLUSH_REQ:
    if ack_in.second & !reset_int then
      assert request_checked -> request_seen "flush ended before the core saw its request";
      next_state := FLUSH_DONE;
      if CLEAR_WPTR_WITH_ACK then
        next_wptr := 0;
      endif;
    endif;
  endswitch;
  if next_state = FLUSH_REQ & state != FLUSH_REQ & !CLEAR_WPTR_WITH_ACK then
    next_wptr := 0;
  endif;
  next_wreq := next_state = FLUSH_REQ;
  if next_wreq & !wreq then
    request_checked := settled;
    request_seen := false;
  endif;

  full := Distance(next_wptr, read_pointer) = ENTRIES;
  if READY_FROM_NEXT then
    blocked := rpt_reset_sync.first | rpt_delay[RPT_DELAY - 1] | quiesce_in.first;
    if WHOLE_RESET_WINDOW then
      blocked := blocked | rpt_reset_sync.second;
    endif;
  else
    blocked := rpt_reset_sync.second | reset_int | quiesce_in.second;
  endif;
  if next_state = RUN & !full & !blocked then
    if !rpt_ready & excused & !rpt_reset_pin & !core_reset_pin & !pending_rpt & !pending_core then
      excused := false;
      ready_rose := true;
      settled := true;
    endif;
    rpt_ready := true;
  else
    rpt_ready := false;
  endif;
  for b : Bit do
    Drive(wptr_in[b], GrayBit(wptr, b), GrayBit(next_wptr, b));
  end;
  Drive(wreq_in, wreq, next_wreq);
  state := next_state;
  wptr := next_wptr;
  wreq := next_wreq;

  -- Shift the reset delay and synchronizers
  if rpt_reset_pin & rpt_held < POWER_UP_HOLD then
    rpt_held := rpt_held + 1;
  endif;
  for i := RPT_DELAY to 2 by -1 do
    rpt_delay[i] := rpt_delay[i - 1];
  end;
  rpt_delay[1] := rpt_reset_sync.second;
  Sample(rpt_reset_sync, rpt_reset_pin, false);
  for b : Bit do
    Sample(rptr_in[b], GrayBit(rptr, b), skip_rptr[b]);
  end;
  Sample(ack_in, ack, skip_ack);
  Sample(quiesce_in, core_quiesce, skip_quiesce);
  Sample(cflush_in, cflush, skip_cflush);
end;

-- Core side edge
procedure CoreEdge(skip_wptr : Bits; skip_wreq : boolean; take : boolean);
var reset_int : boolean;
    write_pointer : Pointer;
    slot : Slot;
    next_ack : boolean;
    next_rptr : Pointer;
    next_cflush : boolean;
    next_quiesce : boolean;
begin
  reset_int := core_delay[CORE_DELAY];
  write_pointer := Decode(wptr_in);
  next_ack := ack;
  next_rptr := rptr;
  next_cflush := cflush;
  next_quiesce := core_reset_sync.second | reset_int;
  if WHOLE_RESET_WINDOW then
    for i : 1..CORE_DELAY do
      next_quiesce := next_quiesce | core_delay[i];
    end;
  endif;
  if QUIESCE_UNTIL_FLUSHED then
    next_quiesce := next_quiesce | cflush;
  endif;
  if READY_FROM_NEXT then
    desc_ready := !(core_reset_sync.first | core_delay[CORE_DELAY - 1]);
    if WHOLE_RESET_WINDOW then
      desc_ready := !(core_reset_sync.first | core_reset_sync.second
                      | exists i : 1..CORE_DELAY - 1 do core_delay[i] endexists);
    endif;
  else
    desc_ready := !(core_reset_sync.second | reset_int);
  endif;

  if wreq_in.second & wreq then
    request_seen := true;
  endif;
  if reset_int then
    if ACK_FOLLOWS_IN_RESET then
      next_ack := wreq_in.second;
    else
      next_ack := false;
    endif;
    next_rptr := 0;
    next_cflush := true;
  else
    if wreq_in.second then
      -- A core reset is served by the first flush that follows all of its reset pulse
      if cflush & !core_reset_pin & !core_reset_sync.first & !core_reset_sync.second
         & (forall i : 1..CORE_DELAY do !core_delay[i] endforall) then
        pending_core := false;
      endif;
      next_rptr := 0;
      next_cflush := false;
    elsif !ack & !cflush & write_pointer != rptr & take then
      -- Issue the report at the head
      -- Before the first flush after power-up the core may issue any entry, as the RTL can.
      slot := rptr % ENTRIES;
      assert settled -> entry[slot] != EMPTY "entry read that was not written since the flush";
      if entry[slot] = FRESH then
        fresh_delivered := true;
      else
        assert !fresh_delivered "older report delivered after a newer one";
      endif;
      entry[slot] := EMPTY;
      next_rptr := Next(rptr);
    endif;
    next_ack := wreq_in.second;
  endif;

  for b : Bit do
    Drive(rptr_in[b], GrayBit(rptr, b), GrayBit(next_rptr, b));
  end;
  Drive(ack_in, ack, next_ack);
  Drive(cflush_in, cflush, next_cflush);
  Drive(quiesce_in, core_quiesce, next_quiesce);
  ack := next_ack;
  rptr := next_rptr;
  cflush := next_cflush;
  core_quiesce := next_quiesce;

  -- Shift the reset delay and synchronizers
  if core_reset_pin & core_held < POWER_UP_HOLD then
    core_held := core_held + 1;
  endif;
  for i := CORE_DELAY to 2 by -1 do
    core_delay[i] := core_delay[i - 1];
  end;
  core_delay[1] := core_reset_sync.second;
  Sample(core_reset_sync, core_reset_pin, false);
  for b : Bit do
    Sample(wptr_in[b], GrayBit(wptr, b), skip_wptr[b]);
  end;
  Sample(wreq_in, wreq, skip_wreq);
end;

-- Start with two reports held, so that the FIFO can fill and drains to both pointers at 5
-- With POWER_UP, start instead with both resets held and their synchronizers set, equal pointers, and
-- every value of the write side's state and of the request, acknowledge and core flush flops with
-- their synchronizers. The delay lines are clear, so both logic resets arrive a few edges later, and
-- every entry may be read before then, as garbage that the flush drops.
ruleset s : WriteState; wr : boolean; w1 : boolean; w2 : boolean; a : boolean; a1 : boolean; a2 : boolean;
        f : boolean; f1 : boolean; f2 : boolean do
startstate "two reports held, or power-up"
begin
  rpt_reset_pin := false;
  core_reset_pin := false;

  Settle(rpt_reset_sync, false);
  for i : 1..RPT_DELAY do
    rpt_delay[i] := false;
  end;
  state := RUN;
  wptr := START + HELD;
  wreq := false;
  rpt_ready := true;
  for b : Bit do
    Settle(rptr_in[b], GrayBit(START, b));
    Settle(wptr_in[b], GrayBit(wptr, b));
  end;
  Settle(ack_in, false);
  Settle(quiesce_in, false);
  Settle(cflush_in, false);

  Settle(core_reset_sync, false);
  for i : 1..CORE_DELAY do
    core_delay[i] := false;
  end;
  core_quiesce := false;
  desc_ready := true;
  ack := false;
  rptr := START;
  cflush := false;
  Settle(wreq_in, false);

  for e : Slot do
    entry[e] := EMPTY;
  end;
  for i := 0 to ENTRIES - 1 do
    if i < HELD then
      entry[(START + i) % ENTRIES] := FRESH;
    endif;
  end;
  excused := false;
  pending_rpt := false;
  pending_core := false;
  fresh_delivered := false;
  ready_rose := false;
  first_cycle_accept := false;
  quiet := false;
  quiet_edges := 0;
  settled := true;
  request_checked := false;
  request_seen := true;
  rpt_held := POWER_UP_HOLD;
  core_held := POWER_UP_HOLD;
  resets_left := RESET_BUDGET;
  reports_left := REPORT_BUDGET;
  core_run := 0;
  rpt_run := 0;

  if POWER_UP then
    rpt_reset_pin := true;
    core_reset_pin := true;
    Settle(rpt_reset_sync, true);
    Settle(core_reset_sync, true);
    desc_ready := false;
    rpt_ready := false;
    state := s;
    wreq := wr;
    wptr := START;
    for b : Bit do
      Settle(wptr_in[b], GrayBit(wptr, b));
    end;
    wreq_in.first := w1;
    wreq_in.second := w2;
    ack := a;
    ack_in.first := a1;
    ack_in.second := a2;
    cflush := f;
    cflush_in.first := f1;
    cflush_in.second := f2;
    for e : Slot do
      entry[e] := OLD;
    end;
    excused := true;
    pending_rpt := true;
    pending_core := true;
    settled := false;
    rpt_held := 0;
    core_held := 0;
    resets_left := 1;
  endif;
end;
end;

ruleset r0 : boolean; r1 : boolean; r2 : boolean; sa : boolean; sq : boolean; sc : boolean;
        valid : boolean do
  rule "clk_rpt edge"
    rpt_run < MAX_RPT_RUN & (!quiet | core_run > 0)
    & (!r0 | CanSkip(rptr_in[0], GrayBit(rptr, 0)))
    & (!r1 | CanSkip(rptr_in[1], GrayBit(rptr, 1)))
    & (!r2 | CanSkip(rptr_in[2], GrayBit(rptr, 2)))
    & (!sa | CanSkip(ack_in, ack))
    & (!sq | CanSkip(quiesce_in, core_quiesce))
    & (!sc | CanSkip(cflush_in, cflush))
    & (!valid | !quiet & reports_left > 0)
    & (!quiet | !(r0 | r1 | r2 | sa | sq | sc))
  ==>
  var skip : Bits;
  begin
    skip[0] := r0;
    skip[1] := r1;
    skip[2] := r2;
    RptEdge(skip, sa, sq, sc, valid);
    rpt_run := rpt_run + 1;
    core_run := 0;
    ForgetAll();
    CountEdge();
  end;
end;

ruleset w0 : boolean; w1 : boolean; w2 : boolean; sw : boolean; take : boolean do
  rule "clk_core edge"
    core_run < MAX_CORE_RUN & (!quiet | core_run = 0)
    & (!w0 | CanSkip(wptr_in[0], GrayBit(wptr, 0)))
    & (!w1 | CanSkip(wptr_in[1], GrayBit(wptr, 1)))
    & (!w2 | CanSkip(wptr_in[2], GrayBit(wptr, 2)))
    & (!sw | CanSkip(wreq_in, wreq))
    & (take | !quiet)
    & (!quiet | !(w0 | w1 | w2 | sw))
  ==>
  var skip : Bits;
  begin
    skip[0] := w0;
    skip[1] := w1;
    skip[2] := w2;
    CoreEdge(skip, sw, take);
    core_run := core_run + 1;
    rpt_run := 0;
    ForgetAll();
    CountEdge();
  end;
end;

-- Assert and release each reset, held until its first synchronizer flop has taken it
rule "assert rst_rpt_n"
  settled & !rpt_reset_pin & !quiet & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  rpt_reset_pin := true;
  for s : Slot do
    if entry[s] = FRESH then
      entry[s] := OLD;
    endif;
  end;
  excused := true;
  pending_rpt := true;
  fresh_delivered := false;
end;

rule "release rst_rpt_n"
  rpt_reset_pin & rpt_reset_sync.second & rpt_held = POWER_UP_HOLD
==>
begin
  rpt_reset_pin := false;
  ForgetAll();
end;

rule "assert rst_core_n"
  settled & !core_reset_pin & !quiet & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset_pin := true;
  for s : Slot do
    if entry[s] = FRESH then
      entry[s] := OLD;
    endif;
  end;
  excused := true;
  pending_core := true;
  fresh_delivered := false;
end;

rule "release rst_core_n"
  core_reset_pin & core_reset_sync.second & core_held = POWER_UP_HOLD
==>
begin
  core_reset_pin := false;
  ForgetAll();
end;

rule "traffic and resets stop"
  !quiet & !rpt_reset_pin & !core_reset_pin
==>
begin
  quiet := true;
  quiet_edges := 0;
end;

-- Flag messages that a state does not expect
-- After power-up they are judged only from the first rise of rpt_ready after the resets, since
-- the flops hold any value until then. An acknowledge that power-up values started can still
-- reach RUN after that rise, so that start relies on the check of each request instead.
rule "ack seen in RUN"
  !POWER_UP & state = RUN & ack_in.second
==>
begin
  error "ack seen in RUN";
end;

rule "flush request seen in FLUSH_DONE"
  !REFLUSH_IN_FLUSH_DONE & state = FLUSH_DONE & cflush_in.second
==>
begin
  error "flush request seen in FLUSH_DONE";
end;

rule "read pointer outside the FIFO window"
  settled & state = RUN & !quiesce_in.second & Distance(wptr, Decode(rptr_in)) > ENTRIES
==>
begin
  error "read pointer outside the FIFO window";
end;

rule "write pointer outside the FIFO window"
  settled & !core_delay[CORE_DELAY] & !wreq_in.second & !ack & !cflush & Distance(Decode(wptr_in), rptr) > ENTRIES
==>
begin
  error "write pointer outside the FIFO window";
end;

-- Check that no port accepts a transfer in reset
invariant "rpt_ready low during a reset"
  rpt_ready -> !rpt_delay[RPT_DELAY] & !core_delay[CORE_DELAY];

invariant "desc_ready low during the core reset"
  desc_ready -> !core_delay[CORE_DELAY];

cover "report accepted in the first cycle after rpt_ready rises after a reset"
  first_cycle_accept;

-- A cover that one start cannot reach holds for every state of that start
cover "FIFO full"
  POWER_UP | state = RUN & Distance(wptr, Decode(rptr_in)) = ENTRIES;

cover "empty with both pointers at 5"
  POWER_UP | wptr = 5 & rptr = 5 & state = RUN;

cover "flush requested in FLUSH_DONE while the acknowledge is high"
  state = FLUSH_DONE & ack_in.second & (rpt_delay[RPT_DELAY] | REFLUSH_IN_FLUSH_DONE & cflush_in.second);

cover "flush requested in RUN while the acknowledge is high"
  !POWER_UP | state = RUN & ack_in.second & (rpt_delay[RPT_DELAY] | cflush_in.second);
