-- =============================================================================
-- messages.m
-- Murphi model of fences, nack resends and completion rounds
-- =============================================================================

const
  LANE_COUNT      : 2;
  BANK_COUNT      : 2;
  CLASS_COUNT     : 2;
  DESC_COUNT      : 4;
  ORIG_COUNT      : 6;
  ROUND_ACKS      : 5;
  FIRE_DEPTH      : 2;

  -- Size. make runs the model twice, with a third descriptor in list 0 and
  -- one nack, and without that descriptor, with two nacks and with
  -- HOST_EVENTS, which adds host rewrites of a nacked descriptor, the event
  -- FIFO and the host.
  LATE_DESCRIPTOR : true;
  NACK_LIMIT      : 1;
  HOST_EVENTS     : false;

  -- Rule switches, all true in the checked model. Each one set false gives
  -- a known counterexample.
  CROSSBAR_HOLDS_FENCE       : true;
  CROSSBAR_WAITS_FOR_RESENDS : true;
  FENCE_EVERY_HEADER         : true;
  RESERVED_RESEND_HELD       : true;
  NACK_EVENT_WAITS           : true;

type
  Lane      : 0..LANE_COUNT-1;
  Bank      : 0..BANK_COUNT-1;
  Class     : 0..CLASS_COUNT-1;
  Desc      : 0..DESC_COUNT-1;
  Orig      : 0..ORIG_COUNT-1;
  ResendIdx : 0..NACK_LIMIT-1;
  Inst      : 0..ORIG_COUNT+NACK_LIMIT-1;
  JobId     : 0..DESC_COUNT+NACK_LIMIT-1;
  ListId    : 0..1;
  CounterId : 0..2;
  Slot      : 0..ORIG_COUNT+NACK_LIMIT-1;
  Count     : 0..ORIG_COUNT+NACK_LIMIT;
  Rank      : 0..1;

  HeaderState : enum { H_NONE, H_QUEUED, H_SENT, H_DONE };
  JobState    : enum { J_NONE, J_WAITING, J_LANE, J_WRITTEN, J_RETIRED };
  ListState   : enum { L_IDLE, L_RUNNING, L_DONE };
  EventState  : enum { E_NONE, E_PENDING, E_QUEUED, E_DELIVERED };

  Header : record
    state    : HeaderState;
    fence    : boolean;
    wait     : array [Inst] of boolean;
    answered : boolean;
  end;

  Job : record
    state   : JobState;
    written : 0..2;
    before  : array [JobId] of boolean;
  end;

  LaneState : record
    busy : boolean;
    job  : JobId;
  end;

  ClassQueue : record
    count : Count;
    entry : array [Slot] of Inst;
  end;

  Counter : record
    value     : 0..ROUND_ACKS;
    armed     : boolean;
    threshold : 0..ROUND_ACKS;
    head      : ListId;
  end;

var
  class_of      : array [Desc] of Class;
  late_fence    : boolean;

  -- counter unit
  counter       : array [CounterId] of Counter;
  event_pending : boolean;
  arm_pending   : boolean;
  fire_queue    : record count: 0..FIRE_DEPTH; entry: array [0..FIRE_DEPTH-1] of ListId; end;

  -- ack port, one word in flight
  ack_port      : record valid: boolean; nack: boolean; orig: Orig; end;

  -- resend unit and scheduler
  resend_fifo   : record count: 0..NACK_LIMIT; entry: array [ResendIdx] of Orig; end;
  resend_source : array [ResendIdx] of Orig;
  resends_made  : 0..NACK_LIMIT;
  list_state    : array [ListId] of ListState;
  running_list  : ListId;
  next_desc     : Desc;
  list_done     : array [ListId] of 0..2;
  reserved      : array [Desc] of boolean;
  read_reserved : array [ResendIdx] of boolean;

  -- scheduler event port, event FIFO of one entry, host
  done_event    : array [ListId] of EventState;
  event_fifo    : record full: boolean; nack: boolean; source: 0..1; end;
  reported      : array [ResendIdx] of 0..1;

  -- crossbar, lanes, queue
  job           : array [JobId] of Job;
  lane          : array [Lane] of LaneState;
  header        : array [Inst] of Header;
  queue         : array [Bank] of array [Class] of ClassQueue;

  -- network and scoreboard
  nacks_used    : 0..NACK_LIMIT;
  nacked        : array [Orig] of 0..NACK_LIMIT;
  sends         : array [Orig] of 0..NACK_LIMIT+1;
  acked         : array [Orig] of boolean;

-- ----------------------------------------------------------------------------
-- Scenario tables
-- ----------------------------------------------------------------------------

-- List 0: descriptor 0 (two headers), descriptor 1 (fenced, two headers) and,
-- with LATE_DESCRIPTOR, descriptor 2 (one header, fenced or not), all on
-- completion counter 1. List 1: descriptor 3 (one header) on counter 2.
-- Counter 0 fires list 0, and counter 1 fires list 1 once every ack of list 0
-- is in.

function desc_used(d: Desc): boolean;
begin
  return d != 2 | LATE_DESCRIPTOR;
end;

function round_acks(): Count;
begin
  if LATE_DESCRIPTOR then return 5; else return 4; end;
end;

function desc_list(d: Desc): ListId;
begin
  if d < 3 then return 0; else return 1; end;
end;

function desc_headers(d: Desc): Count;
begin
  if d < 2 then return 2; else return 1; end;
end;

function desc_fence(d: Desc): boolean;
begin
  return d = 1 | (d = 2 & late_fence);
end;

function desc_counter(d: Desc): CounterId;
begin
  if d < 3 then return 1; else return 2; end;
end;

function list_first(l: ListId): Desc;
begin
  if l = 0 then return 0; else return 3; end;
end;

function list_last(l: ListId): Desc;
begin
  if l = 1 then return 3; end;
  if LATE_DESCRIPTOR then return 2; else return 1; end;
end;

function next_in_list(d: Desc): Desc;
begin
  if d = 1 & !LATE_DESCRIPTOR then return 3; else return d + 1; end;
end;

function orig_of(d: Desc; r: Rank): Orig;
begin
  if d < 2 then return d * 2 + r; else return d + 2; end;
end;

function orig_desc(o: Orig): Desc;
begin
  if o < 4 then return o / 2; else return o - 2; end;
end;

function inst_orig(i: Inst): Orig;
begin
  if i < ORIG_COUNT then return i; else return resend_source[i - ORIG_COUNT]; end;
end;

function is_resend_job(j: JobId): boolean;
begin
  return j >= DESC_COUNT;
end;

function job_headers(j: JobId): Count;
begin
  if is_resend_job(j) then return 1; else return desc_headers(j); end;
end;

function job_class(j: JobId): Class;
begin
  if is_resend_job(j) then
    return class_of[orig_desc(resend_source[j - DESC_COUNT])];
  else
    return class_of[j];
  end;
end;

function job_inst(j: JobId; r: Rank): Inst;
begin
  if is_resend_job(j) then return ORIG_COUNT + j - DESC_COUNT; else return orig_of(j, r); end;
end;

function inst_job(i: Inst): JobId;
begin
  if i < ORIG_COUNT then return orig_desc(i); else return DESC_COUNT + i - ORIG_COUNT; end;
end;

function has_left(i: Inst): boolean;
begin
  return header[i].state = H_SENT | header[i].state = H_DONE;
end;

function job_left(j: JobId): boolean;
begin
  if is_resend_job(j) then
    return job[j].state = J_WRITTEN & has_left(job_inst(j, 0));
  end;
  if job[j].state != J_WRITTEN then return false; end;
  for r: Rank do
    if r < desc_headers(j) & !has_left(orig_of(j, r)) then return false; end;
  end;
  return true;
end;

function reserved_resends(o: Orig): Count;
var
  n : Count;
begin
  n := 0;
  for k: ResendIdx do
    if k < resends_made then
      if resend_source[k] = o & read_reserved[k] then n := n + 1; end;
    end;
  end;
  return n;
end;

-- A list 0 header whose resend was reserved is never acked, so counter 1
-- stays short of its threshold and list 1 never fires.
function round_cut(): boolean;
begin
  for o: Orig do
    if desc_list(orig_desc(o)) = 0 & reserved_resends(o) > 0 then return true; end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Counter unit
-- ----------------------------------------------------------------------------

procedure push_fire(l: ListId);
begin
  if fire_queue.count = FIRE_DEPTH then error "fire queue overflow"; end;
  fire_queue.entry[fire_queue.count] := l;
  fire_queue.count := fire_queue.count + 1;
end;

procedure check_fire(c: CounterId);
begin
  if counter[c].armed & counter[c].value >= counter[c].threshold then
    push_fire(counter[c].head);
    counter[c].armed := false;
    undefine counter[c].threshold;
    undefine counter[c].head;
  end;
end;

procedure counter_add(c: CounterId);
begin
  if counter[c].value = round_acks() then error "counter beyond the round's header count"; end;
  counter[c].value := counter[c].value + 1;
  check_fire(c);
end;

-- ----------------------------------------------------------------------------
-- Start: arms in place, list RAM loaded, one counter event at the port
-- ----------------------------------------------------------------------------

ruleset c0: Class; c1: Class; c2: Class; f2: boolean do
  startstate "loaded"
  begin
    class_of[0] := c0;
    class_of[1] := c1;
    class_of[3] := 0;
    if LATE_DESCRIPTOR then
      class_of[2] := c2;
      late_fence := f2;
    else
      late_fence := false;
    end;

    for c: CounterId do
      counter[c].value := 0;
      counter[c].armed := false;
    end;
    counter[0].armed := true;
    counter[0].threshold := 1;
    counter[0].head := 0;

    event_pending := true;
    arm_pending := true;
    fire_queue.count := 0;
    ack_port.valid := false;

    resend_fifo.count := 0;
    resends_made := 0;
    for l: ListId do
      list_state[l] := L_IDLE;
      list_done[l] := 0;
      done_event[l] := E_NONE;
    end;
    for d: Desc do
      reserved[d] := false;
    end;
    event_fifo.full := false;
    for k: ResendIdx do
      reported[k] := 0;
    end;

    for j: JobId do
      job[j].state := J_NONE;
    end;
    for l: Lane do
      lane[l].busy := false;
    end;
    for i: Inst do
      header[i].state := H_NONE;
    end;
    for b: Bank do
      for c: Class do
        queue[b][c].count := 0;
      end;
    end;

    nacks_used := 0;
    for o: Orig do
      nacked[o] := 0;
      sends[o] := 0;
      acked[o] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Counter event, host arm, ack port
-- ----------------------------------------------------------------------------

rule "counter event on counter 0"
  event_pending & fire_queue.count < FIRE_DEPTH
==>
begin
  event_pending := false;
  counter_add(0);
end;

-- The host arms the next round at any time, before or after its acks.
rule "host arms counter 1 for list 1"
  arm_pending & fire_queue.count < FIRE_DEPTH
==>
begin
  arm_pending := false;
  if counter[1].armed then error "arm of an armed counter"; end;
  counter[1].armed := true;
  counter[1].threshold := round_acks();
  counter[1].head := 1;
  check_fire(1);
end;

rule "ack taken"
  ack_port.valid & !ack_port.nack & fire_queue.count < FIRE_DEPTH
==>
begin
  if acked[ack_port.orig] then error "ack for a header already acked"; end;
  if sends[ack_port.orig] = 0 then error "ack for a header never sent"; end;
  acked[ack_port.orig] := true;
  counter_add(desc_counter(orig_desc(ack_port.orig)));
  ack_port.valid := false;
  undefine ack_port.nack;
  undefine ack_port.orig;
end;

rule "nack split off to the resend unit"
  ack_port.valid & ack_port.nack
==>
begin
  if resend_fifo.count = NACK_LIMIT then error "resend FIFO overflow"; end;
  resend_fifo.entry[resend_fifo.count] := ack_port.orig;
  resend_fifo.count := resend_fifo.count + 1;
  ack_port.valid := false;
  undefine ack_port.nack;
  undefine ack_port.orig;
end;

-- ----------------------------------------------------------------------------
-- Resend unit and list scheduler
-- ----------------------------------------------------------------------------

-- The resend delay is abstracted: the head leaves at any later step.
rule "resend due, descriptor read again"
  resend_fifo.count > 0
==>
var
  o : Orig;
  k : ResendIdx;
begin
  o := resend_fifo.entry[0];
  for s: ResendIdx do
    if s + 1 < resend_fifo.count then
      resend_fifo.entry[s] := resend_fifo.entry[s + 1];
    end;
  end;
  resend_fifo.count := resend_fifo.count - 1;
  undefine resend_fifo.entry[resend_fifo.count];

  if list_state[desc_list(orig_desc(o))] = L_IDLE then
    error "resend from a list that never fired";
  end;
  k := resends_made;
  resends_made := resends_made + 1;
  resend_source[k] := o;
  read_reserved[k] := reserved[orig_desc(o)];
  job[DESC_COUNT + k].state := J_WAITING;
end;

rule "fire taken by the scheduler"
  fire_queue.count > 0 & isundefined(running_list)
==>
var
  l : ListId;
begin
  l := fire_queue.entry[0];
  for s := 0 to FIRE_DEPTH - 2 do
    if s + 1 < fire_queue.count then
      fire_queue.entry[s] := fire_queue.entry[s + 1];
    end;
  end;
  fire_queue.count := fire_queue.count - 1;
  undefine fire_queue.entry[fire_queue.count];

  if list_state[l] != L_IDLE then error "list fired twice"; end;
  list_state[l] := L_RUNNING;
  running_list := l;
  next_desc := list_first(l);
  for d: Desc do
    if desc_list(d) = l & desc_used(d) then job[d].state := J_WAITING; end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Scheduler event port
-- ----------------------------------------------------------------------------

-- A pending LIST_DONE enters the event FIFO in the step that gives it room,
-- list 0 first. The arbiter delay is left out: nothing else can enter the
-- FIFO in that delay, so no order is lost.
procedure post_list_done();
begin
  for l: ListId do
    if !event_fifo.full & done_event[l] = E_PENDING then
      event_fifo.full := true;
      event_fifo.nack := false;
      event_fifo.source := l;
      done_event[l] := E_QUEUED;
    end;
  end;
end;

-- A reserved resend waits until every earlier resend has gone and no
-- LIST_DONE is pending.
function reserved_at_head(k: ResendIdx): boolean;
begin
  if !RESERVED_RESEND_HELD then return false; end;
  if job[DESC_COUNT + k].state != J_WAITING then return false; end;
  if !read_reserved[k] then return false; end;
  for e: ResendIdx do
    if e < k & job[DESC_COUNT + e].state = J_WAITING then return false; end;
  end;
  for l: ListId do
    if done_event[l] = E_PENDING then return false; end;
  end;
  return true;
end;

-- The skid entry is retired when the event is taken, as if a lane had
-- taken the job.
ruleset k: ResendIdx do
  rule "scheduler posts NACK_RESERVED"
    reserved_at_head(k) & (!event_fifo.full | !NACK_EVENT_WAITS)
  ==>
  begin
    if !event_fifo.full then
      event_fifo.full := true;
      event_fifo.nack := true;
      event_fifo.source := k;
    end;
    job[DESC_COUNT + k].state := J_RETIRED;
  end;
end;

-- ----------------------------------------------------------------------------
-- Crossbar
-- ----------------------------------------------------------------------------

-- A reserved resend stays at the skid head until its event is taken. Every
-- job read after it, descriptor or resend, waits behind it.
function resend_held(): boolean;
begin
  if !RESERVED_RESEND_HELD then return false; end;
  for k: ResendIdx do
    if job[DESC_COUNT + k].state = J_WAITING then
      if read_reserved[k] then return true; end;
    end;
  end;
  return false;
end;

function fence_clear(): boolean;
begin
  if !CROSSBAR_HOLDS_FENCE then return true; end;
  for m: Lane do
    if lane[m].busy then
      if CROSSBAR_WAITS_FOR_RESENDS | !is_resend_job(lane[m].job) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure start_job(l: Lane; j: JobId);
begin
  if lane[l].busy then error "job for a busy lane"; end;
  if job[j].state != J_WAITING then error "job handed twice"; end;
  lane[l].busy := true;
  lane[l].job := j;
  job[j].state := J_LANE;
  job[j].written := 0;
end;

ruleset l: Lane do
  rule "descriptor handed to a lane"
    !isundefined(running_list) & !lane[l].busy & !resend_held() &
    (!desc_fence(next_desc) | fence_clear())
  ==>
  var
    d : Desc;
  begin
    d := next_desc;
    if desc_fence(d) then
      for j: JobId do
        job[d].before[j] := job[j].state = J_LANE | job[j].state = J_WRITTEN;
      end;
    end;
    start_job(l, d);

    if d = list_last(running_list) then
      list_done[running_list] := list_done[running_list] + 1;
      list_state[running_list] := L_DONE;
      if HOST_EVENTS then
        if done_event[running_list] != E_NONE then error "second LIST_DONE of one list"; end;
        done_event[running_list] := E_PENDING;
        post_list_done();
      end;
      undefine running_list;
      undefine next_desc;
    else
      next_desc := next_in_list(d);
    end;
  end;
end;

-- Resend jobs go to any idle lane and are never held by a fence.
ruleset l: Lane; k: ResendIdx do
  rule "resend job handed to a lane"
    job[DESC_COUNT + k].state = J_WAITING & !lane[l].busy &
    forall e: ResendIdx do e < k -> job[DESC_COUNT + e].state != J_WAITING end &
    !(RESERVED_RESEND_HELD & read_reserved[k])
  ==>
  begin
    start_job(l, DESC_COUNT + k);
  end;
end;

-- ----------------------------------------------------------------------------
-- Lanes: one header a step into either bank
-- ----------------------------------------------------------------------------

ruleset l: Lane; b: Bank do
  rule "lane writes a header"
    lane[l].busy
  ==>
  var
    j : JobId;
    r : Rank;
    i : Inst;
    f : Inst;
    c : Class;
  begin
    j := lane[l].job;
    r := job[j].written;
    i := job_inst(j, r);
    f := job_inst(j, 0);
    c := job_class(j);

    if header[i].state != H_NONE then error "header written twice"; end;
    if queue[b][c].count = ORIG_COUNT + NACK_LIMIT then error "queue overflow"; end;

    header[i].state := H_QUEUED;
    header[i].answered := false;
    -- A fenced header waits for the headers that were queued when the first
    -- header of its descriptor was written, as the queue's fence epoch
    -- gives. Once that first header has left, they have all left.
    header[i].fence := !is_resend_job(j) & desc_fence(j) & (FENCE_EVERY_HEADER | r = 0);
    if header[i].fence then
      for x: Inst do
        if r = 0 then
          header[i].wait[x] := header[x].state = H_QUEUED & x != i;
        elsif header[f].state = H_QUEUED then
          header[i].wait[x] := header[f].wait[x];
        else
          header[i].wait[x] := false;
        end;
      end;
    end;
    queue[b][c].entry[queue[b][c].count] := i;
    queue[b][c].count := queue[b][c].count + 1;

    if r + 1 = job_headers(j) then
      job[j].state := J_WRITTEN;
      undefine job[j].written;
      lane[l].busy := false;
      undefine lane[l].job;
    else
      job[j].written := r + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Header queue: port b drains bank b, any class whose head is not held
-- ----------------------------------------------------------------------------

function head_eligible(b: Bank; c: Class): boolean;
var
  i : Inst;
begin
  if queue[b][c].count = 0 then return false; end;
  i := queue[b][c].entry[0];
  if !header[i].fence then return true; end;
  for x: Inst do
    if header[i].wait[x] & !has_left(x) then return false; end;
  end;
  return true;
end;

-- Specified rule: no header of a fenced descriptor leaves before every
-- header of every job handed to the lanes before it has left.
procedure check_fence_order(i: Inst);
var
  f : JobId;
begin
  f := inst_job(i);
  if !is_resend_job(f) then
    if desc_fence(f) then
      for j: JobId do
        if job[f].before[j] & !job_left(j) then
          error "fenced header left before an earlier header";
        end;
      end;
    end;
  end;
end;

ruleset b: Bank; c: Class do
  rule "port sends a header"
    head_eligible(b, c)
  ==>
  var
    i : Inst;
    o : Orig;
  begin
    i := queue[b][c].entry[0];
    for s: Slot do
      if s + 1 < queue[b][c].count then
        queue[b][c].entry[s] := queue[b][c].entry[s + 1];
      end;
    end;
    queue[b][c].count := queue[b][c].count - 1;
    undefine queue[b][c].entry[queue[b][c].count];

    check_fence_order(i);
    if i >= ORIG_COUNT then
      if read_reserved[i - ORIG_COUNT] then error "header sent for a reserved resend"; end;
    end;

    o := inst_orig(i);
    if sends[o] = 1 + nacked[o] then error "header sent more often than nacked"; end;
    sends[o] := sends[o] + 1;

    if header[i].answered then
      header[i].state := H_DONE;
    else
      header[i].state := H_SENT;
    end;
    undefine header[i].fence;
    undefine header[i].wait;
    undefine header[i].answered;
  end;
end;

-- ----------------------------------------------------------------------------
-- Network: every sent header gets one ack or nack, in any order
-- ----------------------------------------------------------------------------

ruleset i: Inst; kind: boolean do
  rule "network answers a header"
    header[i].state = H_SENT & !ack_port.valid & (!kind | nacks_used < NACK_LIMIT)
  ==>
  begin
    header[i].state := H_DONE;
    ack_port.valid := true;
    ack_port.nack := kind;
    ack_port.orig := inst_orig(i);
    if kind then
      nacks_used := nacks_used + 1;
      nacked[inst_orig(i)] := nacked[inst_orig(i)] + 1;
    end;
  end;
end;

-- A nack may name a header that is still queued. Both copies are then sent.
ruleset i: Inst do
  rule "network nacks a queued header"
    header[i].state = H_QUEUED & !header[i].answered & !ack_port.valid &
    nacks_used < NACK_LIMIT
  ==>
  begin
    header[i].answered := true;
    ack_port.valid := true;
    ack_port.nack := true;
    ack_port.orig := inst_orig(i);
    nacks_used := nacks_used + 1;
    nacked[inst_orig(i)] := nacked[inst_orig(i)] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Host: descriptor rewrites and event FIFO
-- ----------------------------------------------------------------------------

function nack_waits_for(d: Desc): boolean;
begin
  for s: ResendIdx do
    if s < resend_fifo.count then
      if orig_desc(resend_fifo.entry[s]) = d then return true; end;
    end;
  end;
  return false;
end;

-- The rewrite changes the kind alone, to reserved or back, as often as the
-- host likes while a nack for the descriptor waits.
ruleset d: Desc do
  rule "host rewrites a nacked descriptor"
    HOST_EVENTS & nack_waits_for(d)
  ==>
  begin
    reserved[d] := !reserved[d];
  end;
end;

-- The host holds host_event_tready low for any number of steps.
rule "host takes an event"
  event_fifo.full
==>
var
  k : ResendIdx;
  l : ListId;
begin
  if event_fifo.nack then
    k := event_fifo.source;
    if !read_reserved[k] then error "NACK_RESERVED for a resend that was not reserved"; end;
    if reported[k] = 1 then error "second event for one reserved resend"; end;
    for e: ResendIdx do
      if e < k & read_reserved[e] & reported[e] = 0 then
        error "NACK_RESERVED out of read order";
      end;
    end;
    reported[k] := 1;
  else
    l := event_fifo.source;
    if done_event[l] != E_QUEUED then error "LIST_DONE that was not posted"; end;
    done_event[l] := E_DELIVERED;
  end;
  event_fifo.full := false;
  undefine event_fifo.nack;
  undefine event_fifo.source;
  post_list_done();
end;

-- ----------------------------------------------------------------------------
-- End state and properties
-- ----------------------------------------------------------------------------

function quiescent(): boolean;
begin
  return !event_pending & !arm_pending & !ack_port.valid &
         fire_queue.count = 0 & resend_fifo.count = 0 &
         isundefined(running_list) &
         (forall j: JobId do job[j].state != J_WAITING end) &
         (forall l: Lane do !lane[l].busy end) &
         (forall b: Bank do forall c: Class do queue[b][c].count = 0 end end) &
         (forall i: Inst do header[i].state != H_SENT end) &
         !event_fifo.full &
         (forall l: ListId do done_event[l] != E_PENDING & done_event[l] != E_QUEUED end);
end;

-- Idle step so that only a real hang counts as a deadlock.
rule "all rounds finished"
  quiescent()
==>
begin
end;

-- A header whose resend was reserved is sent once less and never acked.
invariant "every header delivered and acked exactly once"
  quiescent() ->
    forall o: Orig do
      !desc_used(orig_desc(o)) |
      (desc_list(orig_desc(o)) = 1 & round_cut() & sends[o] = 0) |
      (acked[o] = (reserved_resends(o) = 0) &
       sends[o] + reserved_resends(o) = 1 + nacked[o])
    end;

invariant "each list fired and expanded exactly once"
  quiescent() ->
    forall l: ListId do
      (list_state[l] = L_DONE & list_done[l] = 1) |
      (l = 1 & list_state[l] = L_IDLE & round_cut())
    end;

invariant "resend of kind 0 to 2 sent exactly once"
  quiescent() ->
    forall k: ResendIdx do
      k < resends_made -> (read_reserved[k] | header[ORIG_COUNT + k].state = H_DONE)
    end;

invariant "one event for each reserved resend"
  quiescent() ->
    forall k: ResendIdx do
      k < resends_made -> (read_reserved[k] = (reported[k] = 1))
    end;

-- A retired reserved resend has its event in the FIFO or delivered.
invariant "no NACK_RESERVED lost"
  forall k: ResendIdx do
    (k < resends_made & job[DESC_COUNT + k].state = J_RETIRED) ->
      (reported[k] = 1 | (event_fifo.full & event_fifo.nack & event_fifo.source = k))
  end;

invariant "one LIST_DONE for each list run"
  quiescent() & HOST_EVENTS ->
    forall l: ListId do (list_state[l] = L_DONE) = (done_event[l] = E_DELIVERED) end;

invariant "completion counter fires only on the last ack"
  list_state[1] != L_IDLE ->
    forall o: Orig do
      desc_list(orig_desc(o)) = 1 | !desc_used(orig_desc(o)) | acked[o]
    end;
