-- Partition pipeline model
-- Cut to finish in five minutes: at most two reports a run, starting from memories whose
-- counters all hold one value (0 to 7), and a sweep or clear walk starts only after the
-- steps of the one before have left the pipeline. The update limit starts at its reset
-- value and is written at most twice a run: first to the largest k between the two reports,
-- then to k = 1 after the last report, while that report and the first write are both at
-- most four slots old.

const
  WORDS : 2;
  COUNT_MAX : 7;
  WEIGHT_MAX : 2;
  REPORT_BUDGET : 2;

  -- Update limit of revision 1, 2^k - 1, or COUNT_MAX for k = 0. The largest k gives
  -- half the counter maximum, like 32,767 at k = 15.
  EXPONENT_MAX : 2;
  LIMIT_WRITES : 2;

  -- Mutations, all off in the checked model
  READ_NEW_WORD : false;
  EARLY_ENTRIES : 3;
  EARLY_STEPS : 3;
  LATE_ENTRIES : 6;
  STRICT_SCALE : false;
  -- The copy of k loads the register instead of the write's own data
  COPY_FROM_REGISTER : false;
  -- Reports take k from the register instead of the copy
  LIMIT_FROM_REGISTER : false;

  -- Positions after the edge that latches the read address. P0 and P1 only delay an
  -- operation, so it enters here. It meets its forwarding history in the six positions
  -- ahead of it, so history entries 1 to 5 need no registers of their own.
  P2 : 0;
  P3 : 1;
  P5 : 3;
  P6 : 4;
  WRITE_REG : 5;
  HISTORY_END : 10;

type
  Row : scalarset(2);
  Lane : scalarset(2);
  Word : 0..WORDS - 1;
  Swept : 0..WORDS;
  Count : 0..COUNT_MAX;
  Weight : 0..WEIGHT_MAX;
  Exponent : 0..EXPONENT_MAX;
  Sum : 0..COUNT_MAX + WEIGHT_MAX;
  Kind : enum { IDLE, REPORT, SWEEP, CLEAR_STEP, LIMIT_WRITE };

  Line : array[Lane] of Count;
  Memory : array[Row] of array[Word] of Line;

  Op : record
    kind : Kind;
    word : array[Row] of Word;
    lane : array[Row] of Lane;
    weight : Weight;
    exponent : Exponent;
    stamp_active : boolean;
    stamp_next : Swept;
    value : array[Row] of Count;
    read : array[Row] of Count;
    unswept : array[Row] of boolean;
    sum : Sum;
    line : array[Row] of Line;
    want_line : array[Row] of Line;
  end;

  Pipe : array[P2..WRITE_REG] of Op;

var
  mem : Memory;
  physical : Memory;
  logical : Memory;
  pipe : Pipe;
  sweep_active : boolean;
  sweep_next : Swept;
  clear_active : boolean;
  clear_next : Word;
  reports_left : 0..REPORT_BUDGET;
  exponent : Exponent;
  limit_register : Exponent;
  limit_copy : Exponent;
  limit_writes_left : 0..LIMIT_WRITES;

function Min(a : Count; b : Count) : Count;
begin
  if a < b then return a; else return b; endif;
end;

function Max(a : Count; b : Count) : Count;
begin
  if a > b then return a; else return b; endif;
end;

function Saturate(x : 0..2 * COUNT_MAX + WEIGHT_MAX) : Count;
begin
  if x > COUNT_MAX then return COUNT_MAX; else return x; endif;
end;

function Limit(e : Exponent) : Count;
var power : Count;
begin
  if e = 0 then return COUNT_MAX; endif;
  power := 1;
  for i := 1 to e do
    power := 2 * power;
  end;
  return power - 1;
end;

function Capped(x : Sum; e : Exponent) : Count;
begin
  if x > Limit(e) then return Limit(e); else return x; endif;
end;

function Unswept(op : Op; r : Row) : boolean;
begin
  if op.stamp_active then
    return op.word[r] >= op.stamp_next;
  endif;
  return false;
end;

function Idle() : Op;
var op : Op;
begin
  undefine op;
  op.kind := IDLE;
  return op;
end;

-- Apply one history entry to a lane value
function ForwardLane(var entry : Op; r : Row; w : Word; l : Lane; v : Count) : Count;
begin
  switch entry.kind
  case REPORT:
    if entry.word[r] = w & entry.lane[r] = l then
      return entry.value[r];
    endif;
  case SWEEP:
    if entry.word[r] = w then
      return v / 2;
    endif;
  case CLEAR_STEP:
    if entry.word[r] = w then
      return 0;
    endif;
  endswitch;
  return v;
end;

-- Return a lane value after a write register lands
function Landed(var entry : Op; r : Row; w : Word; l : Lane; v : Count) : Count;
begin
  switch entry.kind
  case REPORT:
    if entry.word[r] = w & entry.lane[r] = l then
      return entry.value[r];
    endif;
  case SWEEP:
    if entry.word[r] = w then
      return entry.line[r][l];
    endif;
  case CLEAR_STEP:
    if entry.word[r] = w then
      return 0;
    endif;
  endswitch;
  return v;
end;

-- P2 read at the edge where the oldest write register lands
function ReadLane(r : Row; w : Word; l : Lane) : Count;
begin
  if READ_NEW_WORD then
    return Landed(pipe[WRITE_REG], r, w, l, mem[r][w][l]);
  endif;
  return mem[r][w][l];
end;

-- An operation issued now sees pipe[i] at position i + edges later
function Late(position : 0..HISTORY_END; edges : 0..HISTORY_END) : 0..HISTORY_END;
begin
  return position - edges;
end;

-- Raise the rows of a report to its update, doubled where unswept (P7)
-- The report takes k of its own slot here. Clock checks that the partition's copy of k
-- gives that value in the report's flag and limit cycles.
procedure Raise(var op : Op; e : Exponent);
var sum : Count;
begin
  sum := Capped(op.sum, e);
  for r : Row do
    if op.unswept[r] then
      op.value[r] := Max(op.read[r], Saturate(2 * sum));
    else
      op.value[r] := Max(op.read[r], sum);
    endif;
  end;
end;

-- Run one operation from P2 to the write register at issue. Nothing issued later can
-- reach it, so the result equals the cycle-by-cycle one and the state stays small.
procedure Pass(var op : Op);
var least : Count;
begin
  switch op.kind
  case REPORT:
    for r : Row do
      op.value[r] := ReadLane(r, op.word[r], op.lane[r]);
    end;
  case SWEEP:
    for r : Row do
      for l : Lane do
        op.line[r][l] := ReadLane(r, op.word[r], l);
      end;
    end;
  endswitch;

  -- P4 early forward, computed in the P3 cycle two edges after the read
  if op.kind = REPORT then
    for k := EARLY_ENTRIES - 1 to 0 by -1 do
      for r : Row do
        op.value[r] := ForwardLane(pipe[Late(WRITE_REG + k, 2)], r, op.word[r], op.lane[r], op.value[r]);
      end;
    end;
    for k := 3 to 1 by -1 do
      assert pipe[Late(P3 + k, 2)].kind != REPORT "report within three slots of a report";
      if k <= EARLY_STEPS then
        for r : Row do
          op.value[r] := ForwardLane(pipe[Late(P3 + k, 2)], r, op.word[r], op.lane[r], op.value[r]);
        end;
      endif;
    end;
  endif;

  -- P7 late forward and arithmetic, computed in the P6 cycle five edges after the read
  switch op.kind
  case REPORT:
    least := COUNT_MAX;
    for r : Row do
      op.read[r] := op.value[r];
      op.unswept[r] := Unswept(op, r);
      if op.unswept[r] then
        least := Min(least, op.value[r] / 2);
      else
        least := Min(least, op.value[r]);
      endif;
    end;
    op.sum := least + op.weight;
    Raise(op, exponent);

  case SWEEP:
    for k := LATE_ENTRIES - 1 to 0 by -1 do
      for r : Row do
        for l : Lane do
          op.line[r][l] := ForwardLane(pipe[Late(WRITE_REG + k, 5)], r, op.word[r], l, op.line[r][l]);
        end;
      end;
    end;
    for r : Row do
      for l : Lane do
        op.line[r][l] := op.line[r][l] / 2;
      end;
    end;
  endswitch;

  undefine op.weight;
  undefine op.stamp_active;
  undefine op.stamp_next;
  undefine op.read;
  undefine op.unswept;
  undefine op.sum;
  if op.kind != REPORT then
    undefine op.lane;
    undefine op.value;
  endif;
end;

-- Latch the write register into the row memories
procedure Land(var op : Op);
begin
  for r : Row do
    for l : Lane do
      mem[r][op.word[r]][l] := Landed(op, r, op.word[r], l, mem[r][op.word[r]][l]);
    end;
  end;
end;

function InFlight(kind : Kind) : boolean;
begin
  return exists i : P2..WRITE_REG do pipe[i].kind = kind endexists;
end;

-- An operation of this kind issued in the last four slots
function Recent(kind : Kind) : boolean;
begin
  return exists i : P2..P5 do pipe[i].kind = kind endexists;
end;

function LimitSource() : Exponent;
begin
  if LIMIT_FROM_REGISTER then
    return limit_register;
  endif;
  return limit_copy;
end;

-- Advance the real pipeline by one edge
-- A report forms its saturation flag in the cycle before its P6 edge and selects L in the
-- cycle before its P7 edge. A write of k loads the copy at its own P6 edge.
procedure Clock(issued : Op);
var op : Op;
begin
  op := pipe[WRITE_REG];
  if op.kind != IDLE & op.kind != LIMIT_WRITE then
    Land(op);
    for r : Row do
      assert mem[r][op.word[r]] = op.want_line[r] "stored word differs from the reference";
    end;
  endif;

  if pipe[P5].kind = REPORT then
    assert LimitSource() = pipe[P5].exponent "saturation flag formed with k of another slot";
  endif;
  if pipe[P6].kind = REPORT then
    assert LimitSource() = pipe[P6].exponent "limit selected with k of another slot";
  endif;
  if pipe[P5].kind = LIMIT_WRITE then
    if COPY_FROM_REGISTER then
      limit_copy := limit_register;
    else
      limit_copy := pipe[P5].exponent;
    endif;
  endif;

  for i := WRITE_REG to P2 + 1 by -1 do
    pipe[i] := pipe[i - 1];
  end;
  pipe[P2] := issued;

  -- Drop what the limit check no longer needs
  if pipe[P6].kind = LIMIT_WRITE then
    pipe[P6] := Idle();
  endif;
  if pipe[WRITE_REG].kind = REPORT then
    undefine pipe[WRITE_REG].exponent;
  endif;
  -- Close the window of the second write
  if limit_writes_left = LIMIT_WRITES - 1 & !Recent(LIMIT_WRITE) then
    limit_writes_left := 0;
  endif;

  if reports_left = 0 & !exists i : P2..P6 do pipe[i].kind = REPORT endexists then
    undefine limit_register;
    undefine limit_copy;
    limit_writes_left := 0;
    for i := P2 to P6 do
      if pipe[i].kind = LIMIT_WRITE then
        pipe[i] := Idle();
      endif;
    end;
  endif;
end;

procedure Stamp(var op : Op);
begin
  op.stamp_active := sweep_active;
  if sweep_active then
    op.stamp_next := sweep_next;
  endif;
end;

-- Give the first row in scalarset order the first hash
procedure Hash(var op : Op; wa : Word; la : Lane; wb : Word; lb : Lane);
var first : boolean;
begin
  first := true;
  for r : Row do
    if first then
      op.word[r] := wa;
      op.lane[r] := la;
      first := false;
    else
      op.word[r] := wb;
      op.lane[r] := lb;
    endif;
  end;
end;

function LogicalOf(p : Count; w : Word) : Count;
begin
  if sweep_active & w >= sweep_next then
    return p / 2;
  endif;
  return p;
end;

procedure IssueStep(kind : Kind; w : Word);
var op : Op;
begin
  op := Idle();
  op.kind := kind;
  for r : Row do
    op.word[r] := w;
  end;
  Pass(op);

  for r : Row do
    for l : Lane do
      if kind = CLEAR_STEP then
        physical[r][w][l] := 0;
        logical[r][w][l] := 0;
      else
        physical[r][w][l] := physical[r][w][l] / 2;
      endif;
    end;
    op.want_line[r] := physical[r][w];
  end;

  -- Halve every logical counter at the first step, the one instant of the sweep
  if kind = SWEEP & w = 0 then
    for r : Row do
      for ww : Word do
        for l : Lane do
          logical[r][ww][l] := logical[r][ww][l] / 2;
        end;
      end;
    end;
  endif;

  Clock(op);
end;

function ReportAllowed() : boolean;
begin
  return forall i : P2..P2 + 2 do pipe[i].kind != REPORT endforall;
end;

-- Start with every counter at one value, the reference in step
ruleset start : Count do
  startstate "uniform counters"
  begin
    for r : Row do
      for w : Word do
        for l : Lane do
          mem[r][w][l] := start;
        end;
      end;
    end;
    physical := mem;
    logical := mem;
    for i := P2 to WRITE_REG do
      pipe[i] := Idle();
    end;
    sweep_active := false;
    undefine sweep_next;
    clear_active := false;
    undefine clear_next;
    reports_left := REPORT_BUDGET;
    exponent := 0;
    limit_register := 0;
    limit_copy := 0;
    if !COPY_FROM_REGISTER & !LIMIT_FROM_REGISTER then
      undefine limit_register;
    endif;
    limit_writes_left := LIMIT_WRITES;
  end;
end;

-- Check a lookup of every hash in a descriptor slot, since a lookup changes no state
rule "descriptor"
  !clear_active
==>
var seen : Memory;
    estimate : Count;
begin
  -- Read and late-forward every counter once
  for r : Row do
    for w : Word do
      for l : Lane do
        seen[r][w][l] := ReadLane(r, w, l);
        for k := LATE_ENTRIES - 1 to 0 by -1 do
          seen[r][w][l] := ForwardLane(pipe[Late(WRITE_REG + k, 5)], r, w, l, seen[r][w][l]);
        end;
        if sweep_active & w >= sweep_next then
          seen[r][w][l] := seen[r][w][l] / 2;
        endif;
      end;
    end;
  end;

  -- Compare the estimate of every pair of row counters
  for r : Row do
    for s : Row do
      if r != s then
        for w : Word do for l : Lane do for v : Word do for m : Lane do
          estimate := Min(seen[r][w][l], seen[s][v][m]);
          assert estimate = Min(logical[r][w][l], logical[s][v][m]) "lookup estimate differs from the reference";
        end; end; end; end;
      endif;
    end;
  end;
  Clock(Idle());
end;

ruleset wa : Word; la : Lane; wb : Word; lb : Lane; weight : Weight do
  rule "report"
    !clear_active & ReportAllowed() & reports_left > 0
  ==>
  var op : Op;
      least : Count;
      sum : Count;
      capped : Count;
      w : Word;
      l : Lane;
  begin
    op := Idle();
    op.kind := REPORT;
    Hash(op, wa, la, wb, lb);
    op.weight := weight;
    op.exponent := exponent;
    Stamp(op);
    Pass(op);
    reports_left := reports_left - 1;

    least := COUNT_MAX;
    for r : Row do
      least := Min(least, logical[r][op.word[r]][op.lane[r]]);
    end;
    sum := Capped(least + weight, exponent);
    assert exponent = 0 | sum <= COUNT_MAX / 2 "a limit above half the counter maximum";

    -- A counter not yet swept holds twice its value, so it cannot take more than half the maximum
    for r : Row do
      w := op.word[r];
      l := op.lane[r];
      capped := sum;
      if !STRICT_SCALE & sweep_active & w >= sweep_next then
        capped := Min(sum, COUNT_MAX / 2);
      endif;
      logical[r][w][l] := Max(logical[r][w][l], capped);
      if sweep_active & w >= sweep_next then
        physical[r][w][l] := Max(physical[r][w][l], Saturate(2 * sum));
      else
        physical[r][w][l] := Max(physical[r][w][l], sum);
      endif;
      op.want_line[r] := physical[r][w];
    end;

    -- Forget k of the slot order once no report is left to take it
    if reports_left = 0 then
      undefine exponent;
    endif;
    Clock(op);
  end;
end;

-- Write the update limit in a descriptor slot
-- The register takes the write at its P1 edge, one edge before the write enters the model at
-- P2, so it is loaded ahead of this slot's Clock.
rule "limit write"
  !clear_active & limit_writes_left > 0
  & (limit_writes_left = LIMIT_WRITES -> reports_left > 0 & reports_left < REPORT_BUDGET)
  & (limit_writes_left < LIMIT_WRITES -> reports_left = 0 & Recent(REPORT))
==>
var op : Op;
begin
  op := Idle();
  op.kind := LIMIT_WRITE;
  if limit_writes_left = LIMIT_WRITES then
    op.exponent := EXPONENT_MAX;
    exponent := EXPONENT_MAX;
  else
    op.exponent := 1;
  endif;
  if COPY_FROM_REGISTER | LIMIT_FROM_REGISTER then
    limit_register := op.exponent;
  endif;
  limit_writes_left := limit_writes_left - 1;
  Clock(op);
end;

rule "sweep start"
  !clear_active & !sweep_active & !InFlight(SWEEP)
==>
begin
  sweep_active := true;
  sweep_next := 1;
  IssueStep(SWEEP, 0);
end;

rule "sweep step"
  !clear_active & sweep_active
==>
var w : Word;
begin
  w := sweep_next;
  IssueStep(SWEEP, w);
  if w = WORDS - 1 then
    sweep_active := false;
    undefine sweep_next;
  else
    sweep_next := w + 1;
  endif;
end;

rule "clear start"
  !clear_active & !InFlight(CLEAR_STEP)
==>
begin
  IssueStep(CLEAR_STEP, 0);
  clear_active := true;
  clear_next := 1;
end;

rule "clear step"
  clear_active
==>
var w : Word;
begin
  w := clear_next;
  IssueStep(CLEAR_STEP, w);
  if w = WORDS - 1 then
    clear_active := false;
    undefine clear_next;
  else
    clear_next := w + 1;
  endif;
end;

-- Check the sweep scale against halving at the first step
invariant "logical value follows the stored value"
  forall r : Row do forall w : Word do forall l : Lane do
    logical[r][w][l] = LogicalOf(physical[r][w][l], w)
  endforall endforall endforall;
