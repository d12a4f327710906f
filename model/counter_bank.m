-- =============================================================================
-- counter_bank.m
-- Murphi model of the counter bank pipeline, cycle by cycle
-- =============================================================================

const
  ROW_COUNT  : 2;
  VALUE_MAX  : 2;     -- stands for 2^24 - 1
  HEAD_COUNT : 2;

  -- Rule switches, all true in the checked model. Each one set false gives
  -- a known counterexample.
  FORWARD_CLEARS_ARMED      : true;
  FORWARD_FROM_WRITE_BACK   : true;
  WRITE_BACK_WAITS_FOR_SLOT : true;
  READ_ONLY_AFTER_IDLE      : true;

type
  Row    : 0..ROW_COUNT-1;
  Value  : 0..VALUE_MAX;
  Head   : 0..HEAD_COUNT-1;
  Amount : 0..VALUE_MAX;
  Kind   : enum { NONE, ADD, ARM, SET };

  -- threshold and head are left undefined while the counter is not armed
  Word : record
    value     : Value;
    armed     : boolean;
    threshold : Value;
    head      : Head;
  end;

  Update : record
    valid  : boolean;
    kind   : Kind;
    row    : Row;
    amount : Amount;
    head   : Head;
  end;

var
  ram         : array [Row] of Word;
  ram_out     : Word;

  request     : Update;
  address     : record
    update      : Update;
    from_sum    : boolean;
    from_write  : boolean;
  end;
  sum         : record
    valid       : boolean;
    row         : Row;
    word        : Word;
    expect_fire : boolean;
  end;
  write_back  : record
    dirty       : boolean;
    row         : Row;
    word        : Word;
    fire        : boolean;
  end;

  -- serial reference: every accepted update applied in acceptance order
  golden      : array [Row] of Word;

-- ----------------------------------------------------------------------------
-- Update semantics
-- ----------------------------------------------------------------------------

function saturate(a: 0..2*VALUE_MAX): Value;
begin
  if a > VALUE_MAX then return VALUE_MAX; else return a; end;
end;

function apply(u: Update; w: Word): Word;
var
  n : Word;
begin
  n := w;
  switch u.kind
    case ADD:
      n.value := saturate(w.value + u.amount);
    case ARM:
      n.armed := true;
      n.threshold := u.amount;
      n.head := u.head;
    case SET:
      n.value := u.amount;
  else
    error "update of kind NONE in the pipeline";
  end;
  return n;
end;

function fires_now(w: Word): boolean;
begin
  if !w.armed then return false; end;
  return w.value >= w.threshold;
end;

function after_fire(w: Word): Word;
var
  n : Word;
begin
  n := w;
  if fires_now(w) then
    n.armed := false;
    undefine n.threshold;
    undefine n.head;
  end;
  return n;
end;

-- Word forwarded from the sum register. The fire decision of that update is
-- only taken at the next edge, so its armed bit is cleared here already.
function sum_forward(): Word;
begin
  if FORWARD_CLEARS_ARMED then
    return after_fire(sum.word);
  else
    return sum.word;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start: after the clear sweep
-- ----------------------------------------------------------------------------

startstate "swept"
begin
  for r: Row do
    ram[r].value := 0;
    ram[r].armed := false;
    golden[r].value := 0;
    golden[r].armed := false;
  end;
  request.valid := false;
  address.update.valid := false;
  sum.valid := false;
  write_back.dirty := false;
  write_back.fire := false;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- kind, row, amount and head: the update that the arbiter offers this cycle.
-- take: the fire queue takes the pending fire at this edge.
ruleset kind: Kind; row: Row; amount: Amount; head: Head; take: boolean do
  rule "clock edge"
    (kind = NONE -> (row = 0 & amount = 0 & head = 0)) &
    (kind = ADD -> (amount >= 1 & head = 0)) &
    (kind = SET -> head = 0) &
    (kind = ARM -> amount >= 1) &
    (take -> write_back.fire)
  ==>
  var
    accept  : boolean;
    operand : Word;
    result  : Word;
    fire    : boolean;
    read    : boolean;
  begin
    -- a fire that the queue does not take stalls the whole bank for this edge
    if !write_back.fire | take then

      -- arbiter: same counter back to back, another counter behind an idle cycle
      if kind = NONE then
        accept := false;
      elsif request.valid then
        accept := request.row = row;
      else
        accept := true;
      end;

      -- fire leaves through the fire queue
      if write_back.fire then
        write_back.fire := false;
      end;

      -- add stage: RAM output or a forward, saturating add
      if address.update.valid then
        if address.from_sum then
          operand := sum_forward();
        elsif address.from_write then
          operand := write_back.word;
        else
          operand := ram_out;
        end;
        result := apply(address.update, operand);
        if result != apply(address.update, golden[address.update.row]) then
          error "update did not see the previous update of its counter";
        end;
        golden[address.update.row] := after_fire(result);
        undefine ram_out;
      end;

      -- fire decision, one stage after the sum
      if sum.valid then
        fire := fires_now(sum.word);
        if fire != sum.expect_fire then error "fire decision differs from the serial order"; end;
      end;

      -- single RAM port: read behind an idle cycle, write-back at any other edge
      if READ_ONLY_AFTER_IDLE then
        read := request.valid & !address.update.valid;
      else
        read := request.valid;
      end;
      if read then
        ram_out := ram[request.row];
      end;
      if !read & write_back.dirty then
        ram[write_back.row] := write_back.word;
        write_back.dirty := false;
      end;
      if !WRITE_BACK_WAITS_FOR_SLOT then
        write_back.dirty := false;
      end;

      -- write-back register
      if sum.valid then
        if write_back.fire then error "fire lost in the write-back register"; end;
        if write_back.dirty & write_back.row != sum.row then
          error "dirty write-back overwritten by another counter";
        end;
        write_back.dirty := true;
        write_back.row := sum.row;
        write_back.word := after_fire(sum.word);
        write_back.fire := fire;
      elsif !write_back.dirty then
        undefine write_back.row;
        undefine write_back.word;
      end;

      -- sum register
      if address.update.valid then
        sum.valid := true;
        sum.row := address.update.row;
        sum.word := result;
        sum.expect_fire := fires_now(result);
      else
        sum.valid := false;
        undefine sum.row;
        undefine sum.word;
        undefine sum.expect_fire;
      end;

      -- address stage with its forward selects
      if request.valid then
        address.update := request;
        address.from_sum := sum.valid & sum.row = request.row;
        address.from_write := false;
        if FORWARD_FROM_WRITE_BACK & !address.from_sum then
          address.from_write := write_back.dirty & write_back.row = request.row;
        end;
      else
        address.update.valid := false;
        undefine address.update.kind;
        undefine address.update.row;
        undefine address.update.amount;
        undefine address.update.head;
        undefine address.from_sum;
        undefine address.from_write;
      end;

      -- request register
      if accept then
        request.valid := true;
        request.kind := kind;
        request.row := row;
        request.amount := amount;
        if kind = ARM then request.head := head; else undefine request.head; end;
      else
        request.valid := false;
        undefine request.kind;
        undefine request.row;
        undefine request.amount;
        undefine request.head;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "drained bank holds the serial result"
  (!request.valid & !address.update.valid & !sum.valid & !write_back.dirty) ->
    forall r: Row do ram[r] = golden[r] end;
