Release 2.0: a nack whose descriptor is reserved sends no header and posts a
NACK_RESERVED host event.

Release 1.2 built one header for every resend job whatever the descriptor's
kind, so a nack that named a reserved descriptor (a corrupted ack word, or a
list rewritten while the nack waited) sent a header that no list describes,
and the host, which learns of a round's end from the acks, was never told.
The list scheduler now offers a resend word from its skid buffer only, and a
resend whose descriptor reads kind 3 is posted on the scheduler's event port
as event type 0 with the descriptor address in bits [12:4] and the rank in
bits [21:13], bits that every stage of the event path already registers. The
message model gains the reserved resend, the event FIFO and a host that holds
off. The testbench, the reference model and its cases follow the
specification.

Applied by make to a copy of the released files (flow/lib/eco_design.sh), so
that the released files still build release 1.2.

--- a/rtl/list_scheduler.sv
+++ b/rtl/list_scheduler.sv
@@ -37,7 +37,6 @@
   input  logic              list_done_ready
 );
 
-  localparam logic [3:0] EVENT_LIST_DONE = 4'd1;
 
   // ---------------------------------------------------------------------------
   // Fire and resend holding registers
@@ -163,13 +162,33 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Reserved resends
+  // ---------------------------------------------------------------------------
+  // A resend whose descriptor is reserved sends no header. It is held at the
+  // skid head until its NACK_RESERVED event is taken, and retired then.
+  logic [SKID_DEPTH-1:0] skid_reserved;
+  logic                  head_reserved;
+  logic                  second_reserved;
+  logic                  reserved_take;
+
+  for (genvar i = 0; i < SKID_DEPTH; i++) begin : gen_reserved
+    assign skid_reserved[i] = skid_resend[i] & (skid_descriptor[i][1:0] == 2'd3);
+  end
+
+  assign head_reserved   = (skid_count != 3'd0) & skid_reserved[skid_head];
+  assign second_reserved = (skid_count >= 3'd2) & skid_reserved[skid_second];
+
+  // ---------------------------------------------------------------------------
   // Job slots
   // ---------------------------------------------------------------------------
+  // A resend word is offered from the skid buffer only, one cycle after it
+  // arrives, so that its kind is decoded from a register and not from the
+  // list RAM output.
   logic [1:0] job_end;
 
   always_comb begin
     if (skid_count != 3'd0) begin
-      job_valid[0]      = 1'b1;
+      job_valid[0]      = ~head_reserved;
       job_descriptor[0] = skid_descriptor[skid_head];
       job_address[0]    = skid_address[skid_head];
       job_resend[0]     = skid_resend[skid_head];
@@ -177,7 +196,7 @@
       job_index[0]      = skid_index[skid_head];
       job_end[0]        = skid_end[skid_head];
     end else begin
-      job_valid[0]      = first_valid;
+      job_valid[0]      = first_valid & read_list;
       job_descriptor[0] = first_data;
       job_address[0]    = read_address;
       job_resend[0]     = ~read_list;
@@ -189,7 +208,7 @@
 
   always_comb begin
     if (skid_count >= 3'd2) begin
-      job_valid[1]      = 1'b1;
+      job_valid[1]      = ~head_reserved & ~second_reserved;
       job_descriptor[1] = skid_descriptor[skid_second];
       job_address[1]    = skid_address[skid_second];
       job_resend[1]     = skid_resend[skid_second];
@@ -197,7 +216,7 @@
       job_index[1]      = skid_index[skid_second];
       job_end[1]        = skid_end[skid_second];
     end else if (skid_count == 3'd1) begin
-      job_valid[1]      = first_valid;
+      job_valid[1]      = first_valid & read_list & ~head_reserved;
       job_descriptor[1] = first_data;
       job_address[1]    = read_address;
       job_resend[1]     = ~read_list;
@@ -219,7 +238,7 @@
   logic       take_second;
   logic [1:0] ends_taken;
 
-  assign take_first  = job_valid[0] & job_ready[0];
+  assign take_first  = (job_valid[0] & job_ready[0]) | reserved_take;
   assign take_second = take_first & job_valid[1] & job_ready[1];
   assign take_count  = {1'b0, take_first} + {1'b0, take_second};
   assign ends_taken  = {1'b0, take_first & job_end[0]} + {1'b0, take_second & job_end[1]};
@@ -235,7 +254,7 @@
   end
 
   // ---------------------------------------------------------------------------
-  // List done events
+  // List done and reserved resend events
   // ---------------------------------------------------------------------------
   // A list is entered when its end is read and posted once its last
   // descriptor has been taken. Four entries cover the lists that can be
@@ -248,6 +267,7 @@
   logic [2:0]                  done_read;
   logic [2:0]                  done_used;
   logic                        done_room;
+  logic                        done_pending;
   logic [8:0]                  list_counter;
   logic [8:0]                  list_head;
 
@@ -268,12 +288,22 @@
     end else begin
       done_write <= done_write + {2'd0, list_ended};
       done_taken <= done_taken + {1'b0, ends_taken};
-      done_read  <= done_read + {2'd0, list_done_valid & list_done_ready};
+      done_read  <= done_read + {2'd0, done_pending & list_done_ready};
     end
   end
 
-  assign list_done_valid = (done_read != done_taken);
-  assign list_done_data  = {42'd0, done_entry[done_read[1:0]], EVENT_LIST_DONE};
+  // A waiting LIST_DONE goes first. The reserved resend cannot starve,
+  // because no list end is taken while it holds the skid head.
+  assign done_pending    = (done_read != done_taken);
+  assign reserved_take   = head_reserved & ~done_pending & list_done_ready;
+  assign list_done_valid = done_pending | head_reserved;
+
+  // Only the fields and type bit 0 differ between the two events, so the
+  // constant bits stay constants that synthesis removes from the event path.
+  logic [17:0] event_fields;
+
+  assign event_fields    = done_pending ? done_entry[done_read[1:0]] : {skid_rank[skid_head], skid_address[skid_head]};
+  assign list_done_data  = {42'd0, event_fields, 3'd0, done_pending};
 
   // ---------------------------------------------------------------------------
   // Read decision
--- a/model/Makefile
+++ b/model/Makefile
@@ -42,13 +42,18 @@
 messages: tools
 	$(call check_run,messages,messages.m)
 
-# Second size of the message model: no third descriptor, two nacks
+# Second size of the message model: no third descriptor, two nacks, host
+# rewrites and host events
+SECOND_SIZE := -e 's/^\(  LATE_DESCRIPTOR *: \)true;/\1false;/' \
+               -e 's/^\(  NACK_LIMIT *: \)1;/\12;/' \
+               -e 's/^\(  HOST_EVENTS *: \)false;/\1true;/'
+
 messages_two_nacks: tools
 	echo "-- generated by model/Makefile from messages.m" > $(BUILD)/$@.m
-	sed -e 's/^\(  LATE_DESCRIPTOR *: \)true;/\1false;/' \
-	    -e 's/^\(  NACK_LIMIT *: \)1;/\12;/' messages.m >> $(BUILD)/$@.m
+	sed $(SECOND_SIZE) messages.m >> $(BUILD)/$@.m
 	grep -q '^  LATE_DESCRIPTOR *: false;' $(BUILD)/$@.m
 	grep -q '^  NACK_LIMIT *: 2;' $(BUILD)/$@.m
+	grep -q '^  HOST_EVENTS *: true;' $(BUILD)/$@.m
 	$(call check_run,$@,$(BUILD)/$@.m)
 
 counter_bank: tools
@@ -56,13 +61,13 @@
 
 # -----------------------------------------------------------------------------
 # Counterexamples: each rule switch set false must give its error
-# $(1) model, $(2) switch, $(3) expected error text
+# $(1) model, $(2) switch, $(3) expected error text, $(4) size edits
 # Single thread, so that the trace is the shortest one.
 # -----------------------------------------------------------------------------
 
 define counterexample
 	echo "-- generated by model/Makefile from $(1).m" > $(BUILD)/$(1)-$(2).m
-	sed 's/^\(  $(2) *: \)true;/\1false;/' $(1).m >> $(BUILD)/$(1)-$(2).m
+	sed -e 's/^\(  $(2) *: \)true;/\1false;/' $(4) $(1).m >> $(BUILD)/$(1)-$(2).m
 	grep -q '^  $(2) *: false;' $(BUILD)/$(1)-$(2).m
 	$(RUMUR) --quiet --threads 1 --deadlock-detection stuck \
 	  --output $(BUILD)/$(1)-$(2).c $(BUILD)/$(1)-$(2).m
@@ -78,6 +83,8 @@
 	$(call counterexample,messages,CROSSBAR_HOLDS_FENCE,fenced header left before an earlier header)
 	$(call counterexample,messages,CROSSBAR_WAITS_FOR_RESENDS,fenced header left before an earlier header)
 	$(call counterexample,messages,FENCE_EVERY_HEADER,fenced header left before an earlier header)
+	$(call counterexample,messages,RESERVED_RESEND_HELD,header sent for a reserved resend,$(SECOND_SIZE))
+	$(call counterexample,messages,NACK_EVENT_WAITS,no NACK_RESERVED lost,$(SECOND_SIZE))
 	$(call counterexample,counter_bank,FORWARD_CLEARS_ARMED,update did not see the previous update)
 	$(call counterexample,counter_bank,FORWARD_FROM_WRITE_BACK,update did not see the previous update)
 	$(call counterexample,counter_bank,WRITE_BACK_WAITS_FOR_SLOT,drained bank holds the serial result)
--- a/model/messages.m
+++ b/model/messages.m
@@ -13,15 +13,20 @@
   FIRE_DEPTH      : 2;
 
   -- Size. make runs the model twice, with a third descriptor in list 0 and
-  -- one nack, and without that descriptor and with two nacks.
+  -- one nack, and without that descriptor, with two nacks and with
+  -- HOST_EVENTS, which adds host rewrites of a nacked descriptor, the event
+  -- FIFO and the host.
   LATE_DESCRIPTOR : true;
   NACK_LIMIT      : 1;
+  HOST_EVENTS     : false;
 
   -- Rule switches, all true in the checked model. Each one set false gives
   -- a known counterexample.
   CROSSBAR_HOLDS_FENCE       : true;
   CROSSBAR_WAITS_FOR_RESENDS : true;
   FENCE_EVERY_HEADER         : true;
+  RESERVED_RESEND_HELD       : true;
+  NACK_EVENT_WAITS           : true;
 
 type
   Lane      : 0..LANE_COUNT-1;
@@ -39,8 +44,9 @@
   Rank      : 0..1;
 
   HeaderState : enum { H_NONE, H_QUEUED, H_SENT, H_DONE };
-  JobState    : enum { J_NONE, J_WAITING, J_LANE, J_WRITTEN };
+  JobState    : enum { J_NONE, J_WAITING, J_LANE, J_WRITTEN, J_RETIRED };
   ListState   : enum { L_IDLE, L_RUNNING, L_DONE };
+  EventState  : enum { E_NONE, E_PENDING, E_QUEUED, E_DELIVERED };
 
   Header : record
     state    : HeaderState;
@@ -93,6 +99,13 @@
   running_list  : ListId;
   next_desc     : Desc;
   list_done     : array [ListId] of 0..2;
+  reserved      : array [Desc] of boolean;
+  read_reserved : array [ResendIdx] of boolean;
+
+  -- scheduler event port, event FIFO of one entry, host
+  done_event    : array [ListId] of EventState;
+  event_fifo    : record full: boolean; nack: boolean; source: 0..1; end;
+  reported      : array [ResendIdx] of 0..1;
 
   -- crossbar, lanes, queue
   job           : array [JobId] of Job;
@@ -223,6 +236,29 @@
   return true;
 end;
 
+function reserved_resends(o: Orig): Count;
+var
+  n : Count;
+begin
+  n := 0;
+  for k: ResendIdx do
+    if k < resends_made then
+      if resend_source[k] = o & read_reserved[k] then n := n + 1; end;
+    end;
+  end;
+  return n;
+end;
+
+-- A list 0 header whose resend was reserved is never acked, so counter 1
+-- stays short of its threshold and list 1 never fires.
+function round_cut(): boolean;
+begin
+  for o: Orig do
+    if desc_list(orig_desc(o)) = 0 & reserved_resends(o) > 0 then return true; end;
+  end;
+  return false;
+end;
+
 -- ----------------------------------------------------------------------------
 -- Counter unit
 -- ----------------------------------------------------------------------------
@@ -286,6 +322,14 @@
     for l: ListId do
       list_state[l] := L_IDLE;
       list_done[l] := 0;
+      done_event[l] := E_NONE;
+    end;
+    for d: Desc do
+      reserved[d] := false;
+    end;
+    event_fifo.full := false;
+    for k: ResendIdx do
+      reported[k] := 0;
     end;
 
     for j: JobId do
@@ -389,6 +433,7 @@
   k := resends_made;
   resends_made := resends_made + 1;
   resend_source[k] := o;
+  read_reserved[k] := reserved[orig_desc(o)];
   job[DESC_COUNT + k].state := J_WAITING;
 end;
 
@@ -417,9 +462,73 @@
 end;
 
 -- ----------------------------------------------------------------------------
+-- Scheduler event port
+-- ----------------------------------------------------------------------------
+
+-- A pending LIST_DONE enters the event FIFO in the step that gives it room,
+-- list 0 first. The arbiter delay is left out: nothing else can enter the
+-- FIFO in that delay, so no order is lost.
+procedure post_list_done();
+begin
+  for l: ListId do
+    if !event_fifo.full & done_event[l] = E_PENDING then
+      event_fifo.full := true;
+      event_fifo.nack := false;
+      event_fifo.source := l;
+      done_event[l] := E_QUEUED;
+    end;
+  end;
+end;
+
+-- A reserved resend waits until every earlier resend has gone and no
+-- LIST_DONE is pending.
+function reserved_at_head(k: ResendIdx): boolean;
+begin
+  if !RESERVED_RESEND_HELD then return false; end;
+  if job[DESC_COUNT + k].state != J_WAITING then return false; end;
+  if !read_reserved[k] then return false; end;
+  for e: ResendIdx do
+    if e < k & job[DESC_COUNT + e].state = J_WAITING then return false; end;
+  end;
+  for l: ListId do
+    if done_event[l] = E_PENDING then return false; end;
+  end;
+  return true;
+end;
+
+-- The skid entry is retired when the event is taken, as if a lane had
+-- taken the job.
+ruleset k: ResendIdx do
+  rule "scheduler posts NACK_RESERVED"
+    reserved_at_head(k) & (!event_fifo.full | !NACK_EVENT_WAITS)
+  ==>
+  begin
+    if !event_fifo.full then
+      event_fifo.full := true;
+      event_fifo.nack := true;
+      event_fifo.source := k;
+    end;
+    job[DESC_COUNT + k].state := J_RETIRED;
+  end;
+end;
+
+-- ----------------------------------------------------------------------------
 -- Crossbar
 -- ----------------------------------------------------------------------------
 
+-- A reserved resend stays at the skid head until its event is taken. Every
+-- job read after it, descriptor or resend, waits behind it.
+function resend_held(): boolean;
+begin
+  if !RESERVED_RESEND_HELD then return false; end;
+  for k: ResendIdx do
+    if job[DESC_COUNT + k].state = J_WAITING then
+      if read_reserved[k] then return true; end;
+    end;
+  end;
+  return false;
+end;
+
 function fence_clear(): boolean;
 begin
   if !CROSSBAR_HOLDS_FENCE then return true; end;
@@ -445,7 +554,7 @@
 
 ruleset l: Lane do
   rule "descriptor handed to a lane"
-    !isundefined(running_list) & !lane[l].busy &
+    !isundefined(running_list) & !lane[l].busy & !resend_held() &
     (!desc_fence(next_desc) | fence_clear())
   ==>
   var
@@ -462,6 +571,11 @@
     if d = list_last(running_list) then
       list_done[running_list] := list_done[running_list] + 1;
       list_state[running_list] := L_DONE;
+      if HOST_EVENTS then
+        if done_event[running_list] != E_NONE then error "second LIST_DONE of one list"; end;
+        done_event[running_list] := E_PENDING;
+        post_list_done();
+      end;
       undefine running_list;
       undefine next_desc;
     else
@@ -474,7 +588,8 @@
 ruleset l: Lane; k: ResendIdx do
   rule "resend job handed to a lane"
     job[DESC_COUNT + k].state = J_WAITING & !lane[l].busy &
-    forall e: ResendIdx do e < k -> job[DESC_COUNT + e].state != J_WAITING end
+    forall e: ResendIdx do e < k -> job[DESC_COUNT + e].state != J_WAITING end &
+    !(RESERVED_RESEND_HELD & read_reserved[k])
   ==>
   begin
     start_job(l, DESC_COUNT + k);
@@ -578,6 +693,9 @@
     undefine queue[b][c].entry[queue[b][c].count];
 
     check_fence_order(i);
+    if i >= ORIG_COUNT then
+      if read_reserved[i - ORIG_COUNT] then error "header sent for a reserved resend"; end;
+    end;
 
     o := inst_orig(i);
     if sends[o] = 1 + nacked[o] then error "header sent more often than nacked"; end;
@@ -631,6 +749,60 @@
 end;
 
 -- ----------------------------------------------------------------------------
+-- Host: descriptor rewrites and event FIFO
+-- ----------------------------------------------------------------------------
+
+function nack_waits_for(d: Desc): boolean;
+begin
+  for s: ResendIdx do
+    if s < resend_fifo.count then
+      if orig_desc(resend_fifo.entry[s]) = d then return true; end;
+    end;
+  end;
+  return false;
+end;
+
+-- The rewrite changes the kind alone, to reserved or back, as often as the
+-- host likes while a nack for the descriptor waits.
+ruleset d: Desc do
+  rule "host rewrites a nacked descriptor"
+    HOST_EVENTS & nack_waits_for(d)
+  ==>
+  begin
+    reserved[d] := !reserved[d];
+  end;
+end;
+
+-- The host holds host_event_tready low for any number of steps.
+rule "host takes an event"
+  event_fifo.full
+==>
+var
+  k : ResendIdx;
+  l : ListId;
+begin
+  if event_fifo.nack then
+    k := event_fifo.source;
+    if !read_reserved[k] then error "NACK_RESERVED for a resend that was not reserved"; end;
+    if reported[k] = 1 then error "second event for one reserved resend"; end;
+    for e: ResendIdx do
+      if e < k & read_reserved[e] & reported[e] = 0 then
+        error "NACK_RESERVED out of read order";
+      end;
+    end;
+    reported[k] := 1;
+  else
+    l := event_fifo.source;
+    if done_event[l] != E_QUEUED then error "LIST_DONE that was not posted"; end;
+    done_event[l] := E_DELIVERED;
+  end;
+  event_fifo.full := false;
+  undefine event_fifo.nack;
+  undefine event_fifo.source;
+  post_list_done();
+end;
+
+-- ----------------------------------------------------------------------------
 -- End state and properties
 -- ----------------------------------------------------------------------------
 
@@ -642,7 +814,9 @@
          (forall j: JobId do job[j].state != J_WAITING end) &
          (forall l: Lane do !lane[l].busy end) &
          (forall b: Bank do forall c: Class do queue[b][c].count = 0 end end) &
-         (forall i: Inst do header[i].state != H_SENT end);
+         (forall i: Inst do header[i].state != H_SENT end) &
+         !event_fifo.full &
+         (forall l: ListId do done_event[l] != E_PENDING & done_event[l] != E_QUEUED end);
 end;
 
 -- Idle step so that only a real hang counts as a deadlock.
@@ -652,15 +826,45 @@
 begin
 end;
 
+-- A header whose resend was reserved is sent once less and never acked.
 invariant "every header delivered and acked exactly once"
   quiescent() ->
     forall o: Orig do
-      !desc_used(orig_desc(o)) | (acked[o] & sends[o] = 1 + nacked[o])
+      !desc_used(orig_desc(o)) |
+      (desc_list(orig_desc(o)) = 1 & round_cut() & sends[o] = 0) |
+      (acked[o] = (reserved_resends(o) = 0) &
+       sends[o] + reserved_resends(o) = 1 + nacked[o])
     end;
 
 invariant "each list fired and expanded exactly once"
   quiescent() ->
-    forall l: ListId do list_state[l] = L_DONE & list_done[l] = 1 end;
+    forall l: ListId do
+      (list_state[l] = L_DONE & list_done[l] = 1) |
+      (l = 1 & list_state[l] = L_IDLE & round_cut())
+    end;
+
+invariant "resend of kind 0 to 2 sent exactly once"
+  quiescent() ->
+    forall k: ResendIdx do
+      k < resends_made -> (read_reserved[k] | header[ORIG_COUNT + k].state = H_DONE)
+    end;
+
+invariant "one event for each reserved resend"
+  quiescent() ->
+    forall k: ResendIdx do
+      k < resends_made -> (read_reserved[k] = (reported[k] = 1))
+    end;
+
+-- A retired reserved resend has its event in the FIFO or delivered.
+invariant "no NACK_RESERVED lost"
+  forall k: ResendIdx do
+    (k < resends_made & job[DESC_COUNT + k].state = J_RETIRED) ->
+      (reported[k] = 1 | (event_fifo.full & event_fifo.nack & event_fifo.source = k))
+  end;
+
+invariant "one LIST_DONE for each list run"
+  quiescent() & HOST_EVENTS ->
+    forall l: ListId do (list_state[l] = L_DONE) = (done_event[l] = E_DELIVERED) end;
 
 invariant "completion counter fires only on the last ack"
   list_state[1] != L_IDLE ->
