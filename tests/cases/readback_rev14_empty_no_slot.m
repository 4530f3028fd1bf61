-- Readback messages: hub issue, dies, return rings, merge unit, link resets
--
-- Broken: a readback header pushed to no die neither waits for nor reserves
-- a queue slot, and still enters the queue on its good end flit.

const
  DIES: 2;
  CMDS: 2;
  SLOTS: 1;
  TAGS: 2;
  FRAMES: 1;
  FLEN: 2;
  RING: 2;

type
  die_t: 0..DIES-1;
  cmd_t: scalarset(CMDS);
  tag_t: 0..TAGS-1;
  frame_t: 0..FRAMES-1;
  count_t: 1..FRAMES;
  raw_mask_t: 1..3;
  mask_t: 0..3;
  fault_t: enum { F_NONE, F_NO_CREDITS, F_NO_ANSWER };

  out_kind_t: enum { O_HEADER, O_END_GOOD, O_END_BAD };
  out_flit_t: record
    kind: out_kind_t;
    id: cmd_t;
    tag: tag_t;
    count: count_t;
  end;

  ret_kind_t: enum { R_START, R_DATA, R_LAST };
  ret_flit_t: record
    kind: ret_kind_t;
    id: cmd_t;
    tag: tag_t;
    frame: frame_t;
  end;

  cmd_state_t: enum { C_FREE, C_RESERVED, C_QUEUED, C_ABORTED };
  cmd_rec_t: record
    state: cmd_state_t;
    mask: mask_t;
    count: count_t;
    tag: tag_t;
    got_end: array[die_t] of boolean;
  end;

  die_state_t: enum { D_IDLE, D_RETURN };
  pend_state_t: enum { P_NONE, P_HEADER, P_READY };
  pend_rec_t: record
    state: pend_state_t;
    id: cmd_t;
    tag: tag_t;
    count: count_t;
  end;
  die_rec_t: record
    state: die_state_t;
    id: cmd_t;
    tag: tag_t;
    count: count_t;
    start_sent: boolean;
    frame: frame_t;
    flit: 0..FLEN;
    length: 1..FLEN+1;
  end;

  merge_state_t: enum { M_IDLE, M_SEARCH, M_FRAME, M_TRAILER, M_ABORTED };

var
  -- link, resets and die faults
  link: boolean;
  die_link: array[die_t] of boolean;
  resets_left: 0..1;
  timeout_on: boolean;
  faults_left: 0..1;
  fault_seen: boolean;
  fault: array[die_t] of fault_t;

  -- DIE_ENABLE and software
  enable: array[die_t] of boolean;
  cut_short: array[die_t] of boolean;
  settled: boolean;

  -- hub and command queue
  cmd: array[cmd_t] of cmd_rec_t;
  hub_open: boolean;
  hub_id: cmd_t;
  sent: array[die_t] of boolean;
  slots_used: 0..SLOTS;
  next_tag: tag_t;
  queue: array[0..SLOTS-1] of cmd_t;
  queue_n: 0..SLOTS;

  -- outbound path and dies
  tx: array[die_t] of out_flit_t;
  tx_full: array[die_t] of boolean;
  die: array[die_t] of die_rec_t;
  pend: array[die_t] of pend_rec_t;
  die_credit: array[die_t] of 0..RING;

  -- receive register and store
  wire: array[die_t] of ret_flit_t;
  wire_full: array[die_t] of boolean;
  ring: array[die_t] of array[0..RING-1] of ret_flit_t;
  ring_n: array[die_t] of 0..RING;

  -- merge unit
  merge: merge_state_t;
  merge_id: cmd_t;
  merge_frame: frame_t;
  merge_die: die_t;
  merge_flit: 0..FLEN-1;
  started: array[die_t] of boolean;
  out_full: boolean;
  flush_on: array[die_t] of boolean;
  flush_starts: array[die_t] of 0..CMDS;

-- functions

function addressed(m: mask_t; d: die_t): boolean;
begin
  return (d = 0 & (m = 1 | m = 3)) | (d = 1 & (m = 2 | m = 3));
end;

function first_die(m: mask_t): die_t;
begin
  if addressed(m, 0) then return 0; else return 1; endif;
end;

function usable(d: die_t): boolean;
begin
  return enable[d] & !cut_short[d];
end;

function live(c: cmd_t): boolean;
begin
  return cmd[c].state = C_RESERVED | cmd[c].state = C_QUEUED;
end;

-- A command record is reused only when nothing of it is left anywhere.
function id_in_use(c: cmd_t): boolean;
begin
  if cmd[c].state != C_FREE then return true; endif;
  for d: die_t do
    if tx_full[d] then if tx[d].id = c then return true; endif; endif;
    if die[d].state != D_IDLE then if die[d].id = c then return true; endif; endif;
    if pend[d].state != P_NONE then if pend[d].id = c then return true; endif; endif;
    if wire_full[d] then if wire[d].id = c then return true; endif; endif;
    for i: 0..RING-1 do
      if i < ring_n[d] then if ring[d][i].id = c then return true; endif; endif;
    end;
  end;
  return false;
end;

procedure tx_push(d: die_t; k: out_kind_t; c: cmd_t);
begin
  assert !tx_full[d] "outbound path overflow";
  tx[d].kind := k;
  tx[d].id := c;
  if k = O_HEADER then
    tx[d].tag := cmd[c].tag;
    tx[d].count := cmd[c].count;
  endif;
  tx_full[d] := true;
end;

procedure ring_pop(d: die_t);
begin
  assert ring_n[d] > 0 "ring read before write";
  for i: 0..RING-1 do
    if i + 1 < ring_n[d] then ring[d][i] := ring[d][i+1]; endif;
  end;
  ring_n[d] := ring_n[d] - 1;
  undefine ring[d][ring_n[d]];
  assert die_credit[d] < RING "die holds more credits than entries";
  die_credit[d] := die_credit[d] + 1;
end;

procedure die_drop(d: die_t);
begin
  undefine die[d];
  die[d].state := D_IDLE;
  undefine pend[d];
  pend[d].state := P_NONE;
  die_credit[d] := 0;
end;

procedure die_next(d: die_t);
begin
  undefine die[d];
  die[d].state := D_IDLE;
  if pend[d].state = P_READY then
    die[d].state := D_RETURN;
    die[d].id := pend[d].id;
    die[d].tag := pend[d].tag;
    die[d].count := pend[d].count;
    die[d].start_sent := false;
    undefine pend[d];
    pend[d].state := P_NONE;
  endif;
end;

procedure clear_block();
begin
  for c: cmd_t do
    undefine cmd[c];
    cmd[c].state := C_FREE;
  end;
  hub_open := false;
  undefine hub_id;
  slots_used := 0;
  next_tag := 0;
  undefine queue;
  queue_n := 0;
  undefine tx;
  undefine ring;
  for d: die_t do
    tx_full[d] := false;
    ring_n[d] := 0;
    started[d] := false;
    flush_on[d] := false;
    flush_starts[d] := 0;
    sent[d] := false;
    enable[d] := true;
    cut_short[d] := false;
  end;
  merge := M_IDLE;
  undefine merge_id;
  undefine merge_frame;
  undefine merge_die;
  undefine merge_flit;
  out_full := false;
  link := false;
end;

procedure power_on(timeout: boolean; f0: fault_t; f1: fault_t);
begin
  clear_block();
  fault[0] := f0;
  fault[1] := f1;
  settled := false;
  for d: die_t do
    die_link[d] := false;
    die_drop(d);
    wire_full[d] := false;
    undefine wire[d];
  end;
  resets_left := 1;
  timeout_on := timeout;
  -- The frame length faults are checked by the release model and left
  -- out here.
  faults_left := 0;
  fault_seen := false;
end;

-- merge sequencing

procedure abort_command();
begin
  for d: die_t do
    if addressed(cmd[merge_id].mask, d) then
      -- A die whose start flit was not taken still owes a whole return,
      -- so its flush passes one more start flit before it stops.
      -- The count of a die that never answers is never used, and would
      -- grow with every abort.
      if fault[d] != F_NONE then
        flush_starts[d] := 1;
      elsif !started[d] then
        flush_starts[d] := flush_starts[d] + 1;
      endif;
      flush_on[d] := true;
    endif;
  end;
  cmd[merge_id].state := C_ABORTED;
  merge := M_ABORTED;
  undefine merge_frame;
  undefine merge_die;
  undefine merge_flit;
end;

procedure next_position();
var m: mask_t;
begin
  m := cmd[merge_id].mask;
  if merge_die = 0 & addressed(m, 1) then
    merge_die := 1;
  elsif merge_frame + 1 < cmd[merge_id].count then
    merge_frame := merge_frame + 1;
    merge_die := first_die(m);
  else
    merge := M_TRAILER;
    undefine merge_frame;
    undefine merge_die;
    undefine merge_flit;
    return;
  endif;
  merge_flit := 0;
  if started[merge_die] then merge := M_FRAME; else merge := M_SEARCH; endif;
end;

procedure finish_command();
begin
  assert queue_n > 0 & queue[0] = merge_id "merge ahead of the queue";
  assert slots_used > 0 "trailer of a command without a queue slot";
  slots_used := slots_used - 1;
  for i: 0..SLOTS-1 do
    if i + 1 < queue_n then queue[i] := queue[i+1]; endif;
  end;
  queue_n := queue_n - 1;
  undefine queue[queue_n];
  undefine cmd[merge_id];
  cmd[merge_id].state := C_FREE;
  merge := M_IDLE;
  undefine merge_id;
  for d: die_t do started[d] := false; end;
  out_full := true;
end;

-- At most one die is faulty in a run. A die that gives no credits takes no
-- outbound flit, and a die that never answers takes its flits and drops
-- every readback.
ruleset timeout: boolean; faulty: die_t; f: fault_t do
  startstate "power on"
  begin
    if faulty = 0 then power_on(timeout, f, F_NONE); else power_on(timeout, F_NONE, f); endif;
  end;
end;

-- software

-- A write sets or clears one bit of DIE_ENABLE. A channel that has the
-- header of the packet under way and is cleared is cut short at once.
ruleset d: die_t do
  rule "software writes DIE_ENABLE"
    !settled
  ==>
  begin
    enable[d] := !enable[d];
    if hub_open & sent[d] & !usable(d) then cut_short[d] := true; endif;
  end;
end;

-- Software stops writing and starts no readback once every faulty die is
-- out of use. From then on the hub and the merge unit must drain, and a
-- state where nothing moves is a deadlock.
rule "software settles"
  !settled
  & forall d: die_t do fault[d] != F_NONE -> !usable(d) end
==>
begin
  settled := true;
end;

rule "software resumes once drained"
  settled & !hub_open & queue_n = 0 & merge = M_IDLE
==>
begin
  settled := false;
end;

-- core reset and link state

rule "core reset"
  resets_left > 0 & !settled
==>
begin
  resets_left := resets_left - 1;
  clear_block();
end;

-- The link rises only after every die has seen it low and the receive
-- registers are empty, because the low time covers the round trip.
rule "link up"
  !link & forall d: die_t do !die_link[d] & !wire_full[d] end
==>
begin
  link := true;
end;

ruleset d: die_t do

  rule "die sees link down"
    !link & die_link[d]
  ==>
  begin
    die_link[d] := false;
    die_drop(d);
  end;

  -- store advertises whole ring
  rule "die sees link up"
    link & !die_link[d]
  ==>
  begin
    die_link[d] := true;
    die_credit[d] := RING;
  end;

  -- The die holds one readback while it returns another, and takes no
  -- flit while that place is taken.
  rule "die takes flit"
    link & die_link[d] & tx_full[d] & pend[d].state != P_READY
    & fault[d] != F_NO_CREDITS
  ==>
  begin
    switch tx[d].kind
    case O_HEADER:
      assert pend[d].state = P_NONE "die: header inside a packet";
      pend[d].state := P_HEADER;
      pend[d].id := tx[d].id;
      pend[d].tag := tx[d].tag;
      pend[d].count := tx[d].count;
    case O_END_GOOD:
      assert pend[d].state = P_HEADER & pend[d].id = tx[d].id "die: end flit without header";
      if fault[d] = F_NO_ANSWER then
        undefine pend[d];
        pend[d].state := P_NONE;
      else
        pend[d].state := P_READY;
        if die[d].state = D_IDLE then die_next(d); endif;
      endif;
    case O_END_BAD:
      assert pend[d].state = P_HEADER & pend[d].id = tx[d].id "die: end flit without header";
      undefine pend[d];
      pend[d].state := P_NONE;
    endswitch;
    tx_full[d] := false;
    undefine tx[d];
  end;

  rule "die sends start flit"
    die_link[d] & die[d].state = D_RETURN & !die[d].start_sent
    & die_credit[d] > 0 & !wire_full[d]
  ==>
  begin
    die_credit[d] := die_credit[d] - 1;
    wire[d].kind := R_START;
    wire[d].id := die[d].id;
    wire[d].tag := die[d].tag;
    wire_full[d] := true;
    die[d].start_sent := true;
    die[d].frame := 0;
    die[d].flit := 0;
    die[d].length := FLEN;
  end;

  -- frame flits, one frame may be short or long
  ruleset length: FLEN-1..FLEN+1 do
    rule "die sends frame flit"
      die_link[d] & die[d].state = D_RETURN & die[d].start_sent
      & die_credit[d] > 0 & !wire_full[d]
      & (die[d].flit > 0 -> length = FLEN)
      & (length != FLEN -> faults_left > 0)
    ==>
    begin
      if die[d].flit = 0 & length != FLEN then
        faults_left := faults_left - 1;
        fault_seen := true;
        die[d].length := length;
      endif;
      die_credit[d] := die_credit[d] - 1;
      if die[d].flit + 1 = die[d].length then
        wire[d].kind := R_LAST;
      else
        wire[d].kind := R_DATA;
      endif;
      wire[d].id := die[d].id;
      wire[d].frame := die[d].frame;
      wire_full[d] := true;
      if die[d].flit + 1 < die[d].length then
        die[d].flit := die[d].flit + 1;
      elsif die[d].frame + 1 < die[d].count then
        die[d].frame := die[d].frame + 1;
        die[d].flit := 0;
        die[d].length := FLEN;
      else
        die_next(d);
      endif;
    end;
  end;

  -- receive register into ring
  rule "return flit reaches store"
    wire_full[d]
  ==>
  begin
    if link then
      assert ring_n[d] < RING "store ring overflow";
      ring[d][ring_n[d]] := wire[d];
      ring_n[d] := ring_n[d] + 1;
    endif;
    wire_full[d] := false;
    undefine wire[d];
  end;

  -- background flush
  rule "flush"
    flush_on[d] & ring_n[d] > 0
  ==>
  begin
    if ring[d][0].kind = R_START & flush_starts[d] = 0 then
      flush_on[d] := false;
    else
      assert !live(ring[d][0].id) "flush discards a live command's entry";
      if ring[d][0].kind = R_START then
        flush_starts[d] := flush_starts[d] - 1;
      endif;
      ring_pop(d);
    endif;
  end;

end;

-- hub issue

-- The header goes to the usable channels of its mask and waits only for
-- those. It reserves a queue slot whatever it is pushed to.
ruleset c: cmd_t; m: raw_mask_t; n: count_t do
  rule "hub issues readback header"
    link & !hub_open & !id_in_use(c) & !settled
    & (slots_used < SLOTS | !exists d: die_t do addressed(m, d) & usable(d) end)
    & forall d: die_t do (addressed(m, d) & usable(d)) -> !tx_full[d] end
  ==>
  begin
    cmd[c].state := C_RESERVED;
    undefine cmd[c].mask;
    cmd[c].count := n;
    cmd[c].tag := next_tag;
    next_tag := (next_tag + 1) % TAGS;
    for d: die_t do
      sent[d] := addressed(m, d) & usable(d);
      if sent[d] then tx_push(d, O_HEADER, c); endif;
      cmd[c].got_end[d] := false;
    end;
    if exists d: die_t do sent[d] end then slots_used := slots_used + 1; endif;
    hub_open := true;
    hub_id := c;
  end;
end;

ruleset good: boolean do
  rule "hub issues end flit"
    hub_open
    & forall d: die_t do (sent[d] & usable(d)) -> !tx_full[d] end
  ==>
  var c: cmd_t;
      m: mask_t;
  begin
    c := hub_id;
    assert cmd[c].state = C_RESERVED "end flit without a reserved slot";
    m := 0;
    for d: die_t do
      if sent[d] & usable(d) then
        if good then
          tx_push(d, O_END_GOOD, c);
          cmd[c].got_end[d] := true;
          m := m + (d = 0 ? 1 : 2);
        else
          tx_push(d, O_END_BAD, c);
        endif;
      elsif sent[d] then
        cut_short[d] := true;
      endif;
      sent[d] := false;
    end;
    if good then
      -- the command names the channels that took its good end flit
      cmd[c].mask := m;
      assert queue_n < SLOTS "queue entered without a slot";
      cmd[c].state := C_QUEUED;
      queue[queue_n] := c;
      queue_n := queue_n + 1;
    else
      assert slots_used > 0 "bad end flit without a queue slot";
      slots_used := slots_used - 1;
      undefine cmd[c];
      cmd[c].state := C_FREE;
    endif;
    hub_open := false;
    undefine hub_id;
  end;
end;

-- merge unit

rule "output takes beat"
  out_full
==>
begin
  out_full := false;
end;

rule "merge sends header"
  merge = M_IDLE & queue_n > 0 & !out_full
==>
begin
  merge_id := queue[0];
  out_full := true;
  -- a command cut to no die gives its header and then its trailer
  if cmd[merge_id].mask = 0 then
    merge := M_TRAILER;
  else
    merge_frame := 0;
    merge_die := first_die(cmd[merge_id].mask);
    merge_flit := 0;
    merge := M_SEARCH;
  endif;
end;

-- The search waits for the die's flush to end, so that what an aborted
-- command left behind is removed without an rx_error.
rule "merge searches start flit"
  merge = M_SEARCH & !flush_on[merge_die] & ring_n[merge_die] > 0
==>
var d: die_t;
begin
  d := merge_die;
  if ring[d][0].kind = R_START & ring[d][0].tag = cmd[merge_id].tag then
    assert ring[d][0].id = merge_id "search takes another command's start flit";
    started[d] := true;
    merge := M_FRAME;
  else
    -- Only a die that breaks the return order gets here, and none of the
    -- modelled dies does, so every rx_error from the search is an error.
    assert false "search discards an entry";
  endif;
  ring_pop(d);
end;

rule "merge reads frame flit"
  merge = M_FRAME & ring_n[merge_die] > 0 & !out_full
==>
var d: die_t;
begin
  d := merge_die;
  switch ring[d][0].kind
  case R_START:
    assert false "start flit inside a frame";
    abort_command();
  case R_DATA:
    if merge_flit + 1 = FLEN then
      assert fault_seen "long frame without a die fault";
      ring_pop(d);
      abort_command();
    else
      assert ring[d][0].id = merge_id & ring[d][0].frame = merge_frame
        "output beat of another command or frame";
      ring_pop(d);
      merge_flit := merge_flit + 1;
      out_full := true;
    endif;
  case R_LAST:
    if merge_flit + 1 < FLEN then
      assert fault_seen "short frame without a die fault";
      ring_pop(d);
      abort_command();
    else
      assert ring[d][0].id = merge_id & ring[d][0].frame = merge_frame
        "output beat of another command or frame";
      ring_pop(d);
      out_full := true;
      next_position();
    endif;
  endswitch;
end;

-- The time-out may expire at any time that its count runs.
rule "merge times out"
  timeout_on & (merge = M_SEARCH | merge = M_FRAME)
  & ring_n[merge_die] = 0 & !out_full & !tx_full[merge_die]
==>
begin
  abort_command();
end;

-- A die that is out of use and has nothing in its ring aborts the command
-- as a time-out does, with the time-out on or off, and is cut short.
rule "merge aborts on a die out of use"
  (merge = M_SEARCH | merge = M_FRAME)
  & ring_n[merge_die] = 0 & !usable(merge_die)
==>
begin
  cut_short[merge_die] := true;
  abort_command();
end;

rule "merge sends trailer"
  (merge = M_TRAILER | merge = M_ABORTED) & !out_full
==>
begin
  finish_command();
end;

-- properties

invariant "return credits conserved"
  forall d: die_t do
    (link & die_link[d])
    -> die_credit[d] + (wire_full[d] ? 1 : 0) + ring_n[d] = RING
  end;

invariant "every readback under way holds one queue slot"
  slots_used = queue_n + (hub_open ? 1 : 0);

invariant "a queued command names only dies that took its end flit"
  forall i: 0..SLOTS-1 do
    i < queue_n
    -> forall d: die_t do addressed(cmd[queue[i]].mask, d) -> cmd[queue[i]].got_end[d] end
  end;

invariant "queue holds committed commands in order"
  queue_n + (hub_open ? 1 : 0) <= SLOTS
  & forall i: 0..SLOTS-1 do
      i < queue_n
      -> (cmd[queue[i]].state = C_QUEUED | (i = 0 & cmd[queue[i]].state = C_ABORTED))
    end;
