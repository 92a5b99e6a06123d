-- ============================================================================
-- ahq_pipeline.m  Cycle model of the slice list pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  RAYS       : 2;
  SLOTS      : 2;
  CANDS      : 3;
  TMAX       : 2;
  INF        : 3;
  IN_DEPTH   : 1;
  RES_DEPTH  : 4;
  SHADERS    : 4;
  NOTE_DEPTH : 2;
  LANDING    : 1;

type
  ray_id_t   : 0..RAYS-1;
  ray_sel_t  : 0..RAYS;
  slot_t     : 0..SLOTS-1;
  slot_sel_t : 0..SLOTS;
  cand_t     : 0..CANDS-1;
  count_t    : 0..CANDS;
  dist_t     : 0..INF;
  free_t     : 0..SLOTS;
  credit_t   : 0..LANDING;
  shader_t   : 0..SHADERS-1;
  shader_sel_t : 0..SHADERS;

  verdict_t : enum { IGNORE, ACCEPT, TERMINATE };
  state_t   : enum { FREE, QUEUED, OFFERED, CANCELLED, DISPATCHED, PRUNED,
                     HELD, COMMITTED };
  ray_t     : enum { CLOSED, OPEN, FINISHED, TERMINATED };
  kind_t    : enum { OP_RESULT, OP_OPEN, OP_CAND, OP_FINISH, OP_OFFER,
                     OP_COMMIT };
  phase_t   : enum { T_IDLE, T_SENDING, T_WAITING, T_DONE };
  offer_t   : enum { O_NONE, O_PENDING, O_OUT };
  note_t    : enum { ISSUED, DROPPED };

  entry_t : record
    state   : state_t;
    dist    : dist_t;
    cand    : cand_t;
    verdict : verdict_t;
  end;

  word_t : record
    ray   : ray_t;
    bound : dist_t;
    slot  : array [slot_t] of entry_t;
  end;

  op_t : record
    kind     : kind_t;
    ray      : ray_id_t;
    slot     : slot_t;
    cand     : cand_t;
    dist     : dist_t;
    verdict  : verdict_t;
    reserved : boolean;
    stale    : boolean;
    offer    : boolean;
  end;

  -- S1: the op and the macro word read at the end of its S0
  -- S2: the op and the word registered at the end of S1
  read_stage_t : record
    valid : boolean;
    op    : op_t;
    word  : word_t;
  end;

  -- S3 and S4: the word written by the op
  write_stage_t : record
    valid  : boolean;
    ray    : ray_id_t;
    word   : word_t;
    merged : boolean;
    offer  : boolean;
  end;

  up_msg_t : record
    cancel  : boolean;
    ray     : ray_id_t;
    slot    : slot_t;
    cand    : cand_t;
    verdict : verdict_t;
  end;

  up_reg_t : record
    valid : boolean;
    msg   : up_msg_t;
  end;

  note_msg_t : record
    kind : note_t;
    ray  : ray_id_t;
    slot : slot_t;
    cand : cand_t;
  end;

  job_t : record
    valid   : boolean;
    ray     : ray_id_t;
    slot    : slot_t;
    cand    : cand_t;
    verdict : verdict_t;
  end;

  flops_t : record
    open         : boolean;
    free_valid   : boolean;
    free         : free_t;
    has_queued   : boolean;
    commit_ready : boolean;
    commit_busy  : boolean;
    offer        : offer_t;
    offer_slot   : slot_t;
    offer_result : boolean;
    note_valid   : boolean;
    note_kind    : note_t;
    note_slot    : slot_t;
  end;

  ghost_t : record
    dist    : dist_t;
    verdict : verdict_t;
    seen    : boolean;
  end;

  tu_t : record
    phase : phase_t;
    sent  : count_t;
    stale : boolean;
    cand  : array [cand_t] of ghost_t;
  end;

  bf_ray_t : record
    present : boolean;
    cancel  : boolean;
    entry   : job_t;
    last    : cand_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  tu      : array [ray_id_t] of tu_t;
  in_q    : array [0..IN_DEPTH-1] of op_t;
  in_n    : 0..IN_DEPTH;
  res_q   : array [0..RES_DEPTH-1] of op_t;
  res_n   : 0..RES_DEPTH;

  -- slice
  flops   : array [ray_id_t] of flops_t;
  mem     : array [ray_id_t] of word_t;
  s1      : read_stage_t;
  s2      : read_stage_t;
  s3      : write_stage_t;
  s4      : write_stage_t;
  credits : credit_t;

  -- upstream link: positions due in one and two cycles, then the link register
  due_now  : up_reg_t;
  due_next : up_reg_t;
  up_reg   : up_reg_t;

  -- batch former and shader
  bf_in   : up_reg_t;
  bf      : array [ray_id_t] of bf_ray_t;
  note_q  : array [0..NOTE_DEPTH-1] of note_msg_t;
  note_n  : 0..NOTE_DEPTH;
  shader  : array [shader_t] of job_t;

  -- upstream message and withdrawal made by S2 in this cycle
  link_new    : up_reg_t;
  link_squash : ray_sel_t;

  -- ghost: last word written by S2 for each ray
  latest  : array [ray_id_t] of word_t;
  latest_valid : array [ray_id_t] of boolean;

-- ----------------------------------------------------------------------------
-- List word helpers
-- ----------------------------------------------------------------------------
function earlier(var w: word_t; a: slot_t; b: slot_t): boolean;
begin
  return w.slot[a].dist < w.slot[b].dist
         | (w.slot[a].dist = w.slot[b].dist & w.slot[a].cand < w.slot[b].cand);
end;

function live(var w: word_t; s: slot_t): boolean;
begin
  return w.slot[s].state = QUEUED | w.slot[s].state = OFFERED
         | w.slot[s].state = DISPATCHED | w.slot[s].state = HELD;
end;

procedure free_entry(var w: word_t; s: slot_t);
begin
  undefine w.slot[s];
  w.slot[s].state := FREE;
end;

procedure empty_word(var w: word_t; state: ray_t);
begin
  undefine w;
  w.ray := state;
  for s: slot_t do free_entry(w, s); end;
end;

function free_count(var w: word_t): free_t;
var n: free_t;
begin
  n := 0;
  for s: slot_t do
    if w.slot[s].state = FREE then n := n + 1; end;
  end;
  return n;
end;

function effective_bound(var w: word_t): dist_t;
var b: dist_t;
begin
  b := w.bound;
  for s: slot_t do
    if w.slot[s].state = HELD & w.slot[s].dist < b then
      b := w.slot[s].dist;
    end;
  end;
  return b;
end;

function first_queued(var w: word_t): slot_sel_t;
var f: slot_sel_t;
begin
  f := SLOTS;
  for s: slot_t do
    if w.slot[s].state = QUEUED then
      if f = SLOTS then
        f := s;
      elsif earlier(w, s, f) then
        f := s;
      end;
    end;
  end;
  return f;
end;

function can_commit(var w: word_t): boolean;
begin
  if w.ray = FINISHED then
    return forall s: slot_t do
      w.slot[s].state = FREE | w.slot[s].state = COMMITTED
    endforall;
  elsif w.ray = TERMINATED then
    return forall s: slot_t do
      w.slot[s].state != OFFERED & w.slot[s].state != CANCELLED
      & w.slot[s].state != DISPATCHED & w.slot[s].state != PRUNED
    endforall;
  else
    return false;
  end;
end;

function words_equal(var a: word_t; var b: word_t): boolean;
begin
  if a.ray != b.ray then return false; end;
  if a.ray = CLOSED then return true; end;
  if a.bound != b.bound then return false; end;
  for s: slot_t do
    if a.slot[s].state != b.slot[s].state then return false; end;
    if a.slot[s].state != FREE then
      if a.slot[s].dist != b.slot[s].dist | a.slot[s].cand != b.slot[s].cand
         | a.slot[s].verdict != b.slot[s].verdict then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Upstream order
-- ----------------------------------------------------------------------------
procedure up_send(cancel: boolean; r: ray_id_t; var w: word_t; s: slot_t);
begin
  assert !link_new.valid "two upstream messages from one op";
  link_new.valid := true;
  link_new.msg.cancel := cancel;
  link_new.msg.ray := r;
  link_new.msg.slot := s;
  link_new.msg.cand := w.slot[s].cand;
  if !cancel then
    link_new.msg.verdict := w.slot[s].verdict;
  end;
end;

-- The offer has not left the slice while the op that made it is in S3 or S4.
function offer_unsent(r: ray_id_t): boolean;
begin
  return (s3.valid & s3.offer & s3.ray = r) | (s4.valid & s4.offer & s4.ray = r);
end;

-- An offer still inside the slice is withdrawn: it never reaches the link,
-- needs no outcome, and its slot and landing credit return at once.
procedure cancel_offer(r: ray_id_t; var w: word_t; s: slot_t);
begin
  assert flops[r].offer = O_OUT & flops[r].offer_slot = s
    "pruned offer is not the outstanding offer";
  if offer_unsent(r) then
    cover "offer withdrawn in S3" s3.valid & s3.offer & s3.ray = r;
    cover "offer withdrawn in S4" s4.valid & s4.offer & s4.ray = r;
    free_entry(w, s);
    flops[r].offer := O_NONE;
    undefine flops[r].offer_slot;
    flops[r].offer_result := false;
    assert credits < LANDING "landing credit overflow";
    credits := credits + 1;
    link_squash := r;
  else
    w.slot[s].state := CANCELLED;
    up_send(true, r, w, s);
  end;
end;

-- ----------------------------------------------------------------------------
-- Outcome merge
-- ----------------------------------------------------------------------------
procedure merge_outcome(r: ray_id_t; var w: word_t);
var s: slot_t;
begin
  s := flops[r].note_slot;
  if flops[r].note_kind = ISSUED then
    switch w.slot[s].state
    case OFFERED:   w.slot[s].state := DISPATCHED;
    case CANCELLED: w.slot[s].state := PRUNED;
    else
    end;
  else
    switch w.slot[s].state
    case OFFERED:   error "dropped outcome of an offer that was not cancelled";
    case CANCELLED: free_entry(w, s);
    else
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Prune and commit
-- ----------------------------------------------------------------------------
procedure prune_after(r: ray_id_t; var w: word_t; x: slot_t);
begin
  for s: slot_t do
    if s != x & w.slot[s].state != FREE & w.slot[s].state != COMMITTED then
      if earlier(w, x, s) then
        switch w.slot[s].state
        case QUEUED:     free_entry(w, s);
        case OFFERED:    cancel_offer(r, w, s);
        case DISPATCHED: w.slot[s].state := PRUNED;
        case HELD:       free_entry(w, s);
        else
        end;
      end;
    end;
  end;
end;

procedure commit_held(r: ray_id_t; var w: word_t);
var first: slot_sel_t;
begin
  first := SLOTS;
  for s: slot_t do
    if live(w, s) then
      if first = SLOTS then
        first := s;
      elsif earlier(w, s, first) then
        first := s;
      end;
    end;
  end;
  if first != SLOTS then
    if w.slot[first].state = HELD then
      assert w.slot[first].dist < w.bound "accept at or beyond the bound committed";
      for s: slot_t do
        if w.slot[s].state = COMMITTED then free_entry(w, s); end;
      end;
      w.bound := w.slot[first].dist;
      w.slot[first].state := COMMITTED;
      if w.slot[first].verdict = TERMINATE then
        w.ray := TERMINATED;
        for s: slot_t do
          switch w.slot[s].state
          case QUEUED:  free_entry(w, s);
          case OFFERED: cancel_offer(r, w, s);
          case HELD:    free_entry(w, s);
          else
          end;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Commit check against the candidates that the ray saw
-- ----------------------------------------------------------------------------
procedure check_commit(r: ray_id_t; var w: word_t);
var best: dist_t; best_cand: count_t; got: dist_t; got_cand: count_t;
begin
  best := INF;
  best_cand := CANDS;
  for c: cand_t do
    if c < tu[r].sent then
      if tu[r].cand[c].seen & tu[r].cand[c].verdict != IGNORE
         & tu[r].cand[c].dist < best then
        best := tu[r].cand[c].dist;
        best_cand := c;
      end;
    end;
  end;
  got := INF;
  got_cand := CANDS;
  for s: slot_t do
    if w.slot[s].state = COMMITTED then
      got := w.slot[s].dist;
      got_cand := w.slot[s].cand;
    end;
  end;
  assert got = best & got_cand = best_cand "committed record is not the first accept";
end;

-- ----------------------------------------------------------------------------
-- S2: one list update
-- ----------------------------------------------------------------------------
-- The next offer of the ray, made by an offer op or by a result op that
-- holds a landing credit. Without a queued entry the credit returns.
procedure make_offer(r: ray_id_t; var w: word_t; var out: write_stage_t);
var f: slot_sel_t;
begin
  assert flops[r].offer = O_PENDING "offer op without its reservation";
  f := first_queued(w);
  if f = SLOTS then
    flops[r].offer := O_NONE;
    assert credits < LANDING "landing credit overflow";
    credits := credits + 1;
  else
    w.slot[f].state := OFFERED;
    flops[r].offer := O_OUT;
    flops[r].offer_slot := f;
    flops[r].offer_result := false;
    up_send(false, r, w, f);
    out.offer := true;
    cover "result op makes the offer" s2.op.kind = OP_RESULT;
  end;
end;

procedure stage2(var out: write_stage_t; var free_back: free_t);
var op: op_t; r: ray_id_t; w: word_t; before: free_t; s: slot_t;
    placed: boolean;
begin
  op := s2.op;
  r := op.ray;
  free_back := 0;
  undefine out;
  out.valid := false;
  out.offer := false;

  -- closed ray: the macro word is not read
  -- A candidate taken by S0 in the cycle of a terminated ray's commit still
  -- holds a reservation here. It is dropped, because the commit cleared the count.
  if !flops[r].open & op.kind != OP_OPEN then
    switch op.kind
    case OP_CAND:
    case OP_FINISH:
    else
      error "op other than a candidate or finish for a closed ray";
    end;
    return;
  end;

  if op.kind = OP_OPEN then
    assert !flops[r].open "open for an open ray";
    empty_word(w, OPEN);
    w.bound := TMAX;
    flops[r].open := true;
    flops[r].offer := O_NONE;
    flops[r].note_valid := false;
  else
    -- S3 forwarding; S1 already took S3 and S4 of its own cycle
    if s3.valid & s3.ray = r then
      w := s3.word;
    else
      w := s2.word;
    end;
    assert latest_valid[r] & words_equal(w, latest[r]) "S2 read a stale list word";
  end;

  -- A slot freed by the merge returns to the free count with the op.
  before := free_count(w);
  if op.kind != OP_OPEN & flops[r].note_valid then
    merge_outcome(r, w);
    out.merged := true;
  end;

  switch op.kind
  case OP_OPEN:

  case OP_CAND:
    placed := false;
    assert op.reserved "unreserved candidate for an open ray";
    assert w.ray != FINISHED "candidate after finish";
    assert !op.stale "stale candidate reached an open ray";
    if w.ray = OPEN then
      tu[r].cand[op.cand].seen := true;
      if op.dist < effective_bound(w) then
        for i: slot_t do
          if w.slot[i].state = FREE & !placed then
            w.slot[i].state := QUEUED;
            w.slot[i].dist := op.dist;
            w.slot[i].cand := op.cand;
            w.slot[i].verdict := op.verdict;
            placed := true;
          end;
        end;
        assert placed "S2 met a full list";
      end;
    end;
    free_back := 1;

  case OP_FINISH:
    assert w.ray != FINISHED "second finish";
    if w.ray = OPEN then w.ray := FINISHED; end;

  case OP_RESULT:
    s := op.slot;
    assert w.slot[s].state != FREE & w.slot[s].cand = op.cand
      "result for a slot that another candidate owns";
    if flops[r].offer = O_OUT & flops[r].offer_slot = s
       & (w.slot[s].state = OFFERED | w.slot[s].state = CANCELLED) then
      flops[r].offer_result := true;
      if w.slot[s].state = OFFERED then
        w.slot[s].state := DISPATCHED;
      else
        w.slot[s].state := PRUNED;
      end;
    end;
    switch w.slot[s].state
    case PRUNED:
      free_entry(w, s);
    case DISPATCHED:
      if op.verdict = IGNORE | w.slot[s].dist >= w.bound then
        free_entry(w, s);
      else
        prune_after(r, w, s);
        w.slot[s].state := HELD;
      end;
      commit_held(r, w);
    else
      error "result for a slot that is not dispatched";
    end;
    if op.offer then
      make_offer(r, w, out);
    end;

  case OP_OFFER:
    make_offer(r, w, out);

  case OP_COMMIT:
    flops[r].commit_busy := false;
    if can_commit(w) & flops[r].offer = O_NONE then
      check_commit(r, w);
      tu[r].phase := T_DONE;
      empty_word(w, CLOSED);
      flops[r].open := false;
      flops[r].free_valid := false;
      undefine flops[r].free;
    end;
  end;

  -- slots freed by this op return to the free count
  if w.ray != CLOSED then
    free_back := free_back + free_count(w) - before;
  else
    free_back := 0;
  end;
  flops[r].has_queued := w.ray != CLOSED & first_queued(w) != SLOTS;
  flops[r].commit_ready := w.ray != CLOSED & can_commit(w);

  latest[r] := w;
  latest_valid[r] := true;
  out.valid := true;
  out.ray := r;
  out.word := w;
  if isundefined(out.merged) then out.merged := false; end;
end;

function asks_offer(var f: flops_t): boolean;
begin
  return f.open & f.offer = O_NONE
         & (f.has_queued | (f.note_valid & f.note_kind = DROPPED));
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
procedure reset_all();
begin
  for r: ray_id_t do
    tu[r].phase := T_IDLE;
    tu[r].sent := 0;
    tu[r].stale := false;
    undefine tu[r].cand;
    flops[r].open := false;
    flops[r].free_valid := false;
    undefine flops[r].free;
    flops[r].has_queued := false;
    flops[r].commit_ready := false;
    flops[r].commit_busy := false;
    flops[r].offer := O_NONE;
    undefine flops[r].offer_slot;
    flops[r].offer_result := false;
    flops[r].note_valid := false;
    undefine flops[r].note_kind;
    undefine flops[r].note_slot;
    undefine mem[r];
    undefine latest[r];
    latest_valid[r] := false;
    bf[r].present := false;
    bf[r].cancel := false;
    bf[r].entry.valid := false;
    undefine bf[r].entry;
    bf[r].entry.valid := false;
    undefine bf[r].last;
  end;
  undefine in_q;
  in_n := 0;
  undefine res_q;
  res_n := 0;
  undefine s1; s1.valid := false;
  undefine s2; s2.valid := false;
  undefine s3; s3.valid := false;
  undefine s4; s4.valid := false;
  credits := LANDING;
  undefine due_now; due_now.valid := false;
  undefine due_next; due_next.valid := false;
  undefine up_reg; up_reg.valid := false;
  undefine link_new; link_new.valid := false;
  link_squash := RAYS;
  undefine bf_in; bf_in.valid := false;
  undefine note_q;
  note_n := 0;
  for i: shader_t do
    undefine shader[i];
    shader[i].valid := false;
  end;
end;

startstate "reset"
begin
  reset_all();
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------
-- Each firing is one clock edge. The arguments say what the traversal unit,
-- the batch former, the shader and the notification link do in the cycle.
procedure clock(push: ray_sel_t; cand: boolean; d: dist_t; v: verdict_t;
                issue: ray_sel_t; ret: shader_sel_t; deliver: boolean;
                pick: ray_id_t; first: boolean);
var
  op: op_t; sel: boolean; r: ray_id_t; old: array [ray_id_t] of flops_t;
  out: write_stage_t; free_back: free_t; msg: up_msg_t;
  position0: up_reg_t; position1: up_reg_t; position2: up_reg_t;
  found: boolean; word: word_t; k: 0..SHADERS; old_credits: credit_t;
begin
  -- S0 and the notification link decide on the flops before this edge
  old := flops;
  old_credits := credits;

  -- S2 update (reads the flops before this edge)
  undefine out;
  out.valid := false;
  free_back := 0;
  if s2.valid then
    stage2(out, free_back);
    if free_back > 0 then
      assert flops[s2.op.ray].free_valid "free count of a closed ray";
      flops[s2.op.ray].free := flops[s2.op.ray].free + free_back;
    end;
  end;

  -- S0 selection: result, due commit, input entry or offer
  -- The rule chooses whether a ready offer goes ahead of an input entry that
  -- could also go. Allowing both orders stands in for the offer wait count
  -- and covers every value of it.
  sel := false;
  undefine op;
  if res_n > 0 then
    op := res_q[0];
    for i := 0 to RES_DEPTH-2 do res_q[i] := res_q[i+1]; end;
    undefine res_q[RES_DEPTH-1];
    res_n := res_n - 1;
    sel := true;
    r := op.ray;
    op.offer := asks_offer(old[r]) & old_credits > 0;
    if op.offer then
      flops[r].offer := O_PENDING;
      credits := credits - 1;
    end;
  end;
  for j := 0 to 1 do
    if j = 0 then r := pick; else r := RAYS - 1 - pick; end;
    if !sel & old[r].open & old[r].commit_ready & !old[r].commit_busy
       & old[r].offer = O_NONE then
      op.kind := OP_COMMIT;
      op.ray := r;
      flops[r].commit_busy := true;
      sel := true;
    end;
  end;
  if !sel & !first & in_n > 0 then
    r := in_q[0].ray;
    if in_q[0].kind != OP_CAND | !old[r].free_valid | old[r].free > 0 then
      op := in_q[0];
      for i := 0 to IN_DEPTH-1 do
        if i + 1 < IN_DEPTH then in_q[i] := in_q[i+1]; end;
      end;
      undefine in_q[IN_DEPTH-1];
      in_n := in_n - 1;
      sel := true;
      if op.kind = OP_OPEN then
        flops[r].free_valid := true;
        flops[r].free := SLOTS;
      elsif op.kind = OP_CAND & old[r].free_valid then
        if flops[r].free_valid then
          flops[r].free := flops[r].free - 1;
        end;
        op.reserved := true;
      end;
    end;
  end;
  for j := 0 to 1 do
    if j = 0 then r := pick; else r := RAYS - 1 - pick; end;
    if !sel & asks_offer(old[r]) & old_credits > 0 then
      op.kind := OP_OFFER;
      op.ray := r;
      flops[r].offer := O_PENDING;
      credits := credits - 1;
      sel := true;
      cover "offer goes ahead of the input entry" first;
    end;
  end;
  assert sel | !first "offer ahead of the input entry was not taken";

  -- write of S3 lands at this edge, after the S1 read of the same address
  word := mem[0];
  if sel then
    word := mem[op.ray];
  end;
  if s3.valid then
    mem[s3.ray] := s3.word;
    if s3.merged then
      flops[s3.ray].note_valid := false;
      undefine flops[s3.ray].note_kind;
      undefine flops[s3.ray].note_slot;
    end;
  end;

  -- S1 registers the newest of S3, S4 and the macro word
  if s1.valid & s1.op.kind != OP_OPEN then
    if s3.valid & s3.ray = s1.op.ray then
      s1.word := s3.word;
    elsif s4.valid & s4.ray = s1.op.ray then
      s1.word := s4.word;
    end;
  end;

  -- pipeline advance
  s4 := s3;
  s3 := out;
  s2 := s1;
  undefine s1;
  s1.valid := sel;
  if sel then
    s1.op := op;
    s1.word := word;
  end;

  -- batch former: last issue stage, then the upstream input register
  if issue != RAYS then
    r := issue;
    if bf[r].cancel | (bf_in.valid & bf_in.msg.cancel & bf_in.msg.ray = r) then
      assert note_n < NOTE_DEPTH "notification link overflow";
      note_q[note_n].kind := DROPPED;
    else
      assert note_n < NOTE_DEPTH "notification link overflow";
      note_q[note_n].kind := ISSUED;
      k := SHADERS;
      for i: shader_t do
        if !shader[i].valid & k = SHADERS then k := i; end;
      end;
      assert k != SHADERS "shader overflow";
      shader[k] := bf[r].entry;
    end;
    note_q[note_n].ray := r;
    note_q[note_n].slot := bf[r].entry.slot;
    note_q[note_n].cand := bf[r].entry.cand;
    note_n := note_n + 1;
    bf[r].present := false;
    bf[r].cancel := false;
    undefine bf[r].entry;
    bf[r].entry.valid := false;
  end;
  if bf_in.valid then
    msg := bf_in.msg;
    r := msg.ray;
    if msg.cancel then
      assert !isundefined(bf[r].last) & bf[r].last = msg.cand
        "cancel reached the batch former before its offer";
      if bf[r].present then bf[r].cancel := true; end;
    else
      assert old[r].offer = O_OUT & old[r].offer_slot = msg.slot
             & (latest[r].slot[msg.slot].state = OFFERED
                | latest[r].slot[msg.slot].state = CANCELLED)
             & latest[r].slot[msg.slot].cand = msg.cand
        "offer reached the batch former with no outstanding offer";
      assert !bf[r].present "second entry for one ray";
      assert credits < LANDING "landing credit overflow";
      credits := credits + 1;
      bf[r].present := true;
      bf[r].cancel := false;
      bf[r].entry.valid := true;
      bf[r].entry.ray := r;
      bf[r].entry.slot := msg.slot;
      bf[r].entry.cand := msg.cand;
      bf[r].entry.verdict := msg.verdict;
      bf[r].last := msg.cand;
    end;
  end;

  -- upstream link
  -- A cancel takes the first free position and an offer the last, so a cancel
  -- can pass an older offer of another ray. A withdrawn offer is removed from
  -- its position before it reaches the link register.
  bf_in := up_reg;
  position0 := due_now;
  position1 := due_next;
  undefine position2;
  position2.valid := false;
  if link_squash != RAYS then
    found := false;
    if position0.valid & !position0.msg.cancel & position0.msg.ray = link_squash then
      undefine position0;
      position0.valid := false;
      found := true;
    end;
    if position1.valid & !position1.msg.cancel & position1.msg.ray = link_squash then
      undefine position1;
      position1.valid := false;
      found := true;
    end;
    assert found "withdrawn offer was not inside the slice";
  end;
  if link_new.valid then
    if !link_new.msg.cancel | (due_now.valid & due_next.valid) then
      position2 := link_new;
    elsif due_now.valid then
      position1 := link_new;
    else
      position0 := link_new;
    end;
    cover "cancel passes an offer of another ray"
      link_new.msg.cancel & position1.valid & !position1.msg.cancel
      & position1.msg.ray != link_new.msg.ray & !due_now.valid;
  end;
  up_reg := position0;
  due_now := position1;
  due_next := position2;
  undefine link_new;
  link_new.valid := false;
  link_squash := RAYS;

  -- notification link into the outstanding-offer flops
  if deliver then
    r := note_q[0].ray;
    assert old[r].offer = O_OUT & old[r].offer_slot = note_q[0].slot
      "notification with no outstanding offer";
    assert !old[r].note_valid "second outcome before the first was written";
    if old[r].offer_result then
      assert note_q[0].kind = ISSUED "dropped after the result";
    else
      flops[r].note_valid := true;
      flops[r].note_kind := note_q[0].kind;
      flops[r].note_slot := note_q[0].slot;
    end;
    flops[r].offer := O_NONE;
    flops[r].offer_result := false;
    for i := 0 to NOTE_DEPTH-2 do note_q[i] := note_q[i+1]; end;
    undefine note_q[NOTE_DEPTH-1];
    note_n := note_n - 1;
  end;

  -- shader returns a result
  if ret != SHADERS then
    assert res_n < RES_DEPTH "result queue overflow";
    res_q[res_n].kind := OP_RESULT;
    res_q[res_n].ray := shader[ret].ray;
    res_q[res_n].slot := shader[ret].slot;
    res_q[res_n].cand := shader[ret].cand;
    res_q[res_n].verdict := shader[ret].verdict;
    res_q[res_n].reserved := false;
    res_q[res_n].stale := false;
    res_n := res_n + 1;
    undefine shader[ret];
    shader[ret].valid := false;
  end;

  -- traversal unit
  if push != RAYS then
    r := push;
    undefine in_q[in_n];
    in_q[in_n].ray := r;
    in_q[in_n].reserved := false;
    in_q[in_n].stale := false;
    if tu[r].phase = T_IDLE & cand then
      in_q[in_n].kind := OP_CAND;
      in_q[in_n].stale := true;
      in_q[in_n].cand := 0;
      in_q[in_n].dist := 0;
      in_q[in_n].verdict := ACCEPT;
      tu[r].stale := true;
    elsif tu[r].phase = T_IDLE then
      in_q[in_n].kind := OP_OPEN;
      tu[r].phase := T_SENDING;
    elsif cand then
      in_q[in_n].kind := OP_CAND;
      in_q[in_n].cand := tu[r].sent;
      in_q[in_n].dist := d;
      in_q[in_n].verdict := v;
      tu[r].cand[tu[r].sent].dist := d;
      tu[r].cand[tu[r].sent].verdict := v;
      tu[r].cand[tu[r].sent].seen := false;
      tu[r].sent := tu[r].sent + 1;
    else
      in_q[in_n].kind := OP_FINISH;
      if tu[r].phase = T_SENDING then tu[r].phase := T_WAITING; end;
    end;
    in_n := in_n + 1;
  end;
end;

function offer_ready(r: ray_id_t): boolean;
begin
  return asks_offer(flops[r]) & credits > 0;
end;

function commit_ready(r: ray_id_t): boolean;
begin
  return flops[r].open & flops[r].commit_ready & !flops[r].commit_busy
         & flops[r].offer = O_NONE;
end;

function input_ready(): boolean;
begin
  return in_n > 0
         & (in_q[0].kind != OP_CAND | !flops[in_q[0].ray].free_valid
            | flops[in_q[0].ray].free > 0);
end;

-- An offer can only go first when the input entry could also go.
function first_matters(): boolean;
begin
  return res_n = 0 & !commit_ready(0) & !commit_ready(1) & input_ready()
         & (offer_ready(0) | offer_ready(1));
end;

-- The second choice of S0 priority only matters when both rays wait.
function pick_matters(first: boolean): boolean;
begin
  if res_n > 0 then return false; end;
  if commit_ready(0) | commit_ready(1) then
    return commit_ready(0) & commit_ready(1);
  end;
  return (!input_ready() | first) & offer_ready(0) & offer_ready(1);
end;

function choice_matters(pick: ray_id_t; first: boolean): boolean;
begin
  return (!first | first_matters()) & (pick = 0 | pick_matters(first));
end;

-- Ray 0 gets its third candidate only in runs where ray 1 sends the early
-- candidate instead of one of its own, to keep the run under five minutes.
function cand_limit(r: ray_id_t): count_t;
begin
  if r = 1 then
    return 1;
  elsif tu[1].stale then
    return CANDS;
  else
    return CANDS - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Environment choices
-- ----------------------------------------------------------------------------
-- Each guard tests choice_matters last. Guard evaluation takes most of the
-- run time, and the cheaper terms rule out most rules first.
ruleset deliver: boolean; pick: ray_id_t; first: boolean do

rule "cycle"
  (!deliver | note_n > 0) & choice_matters(pick, first)
==>
begin
  clock(RAYS, false, 0, IGNORE, RAYS, SHADERS, deliver, pick, first);
end;

ruleset r: ray_id_t do

rule "cycle, open"
  (!deliver | note_n > 0) & in_n < IN_DEPTH & tu[r].phase = T_IDLE
  & choice_matters(pick, first)
==>
begin
  clock(r, false, 0, IGNORE, RAYS, SHADERS, deliver, pick, first);
end;

rule "cycle, candidate before the open"
  (!deliver | note_n > 0) & in_n < IN_DEPTH & tu[r].phase = T_IDLE
  & !tu[r].stale & r = 1
  & choice_matters(pick, first)
==>
begin
  clock(r, true, 0, IGNORE, RAYS, SHADERS, deliver, pick, first);
end;

ruleset d: 0..1; v: verdict_t do
rule "cycle, candidate"
  (!deliver | note_n > 0) & in_n < IN_DEPTH & tu[r].phase = T_SENDING
  & tu[r].sent < cand_limit(r)
  & (r = 0 | (d = 0 & v = IGNORE & !tu[r].stale))
  & (tu[r].sent < 2 | (d = 0 & v = IGNORE))
  & choice_matters(pick, first)
==>
begin
  clock(r, true, d, v, RAYS, SHADERS, deliver, pick, first);
end;
end;

rule "cycle, finish"
  (!deliver | note_n > 0) & in_n < IN_DEPTH & tu[r].phase = T_SENDING
  & choice_matters(pick, first)
==>
begin
  clock(r, false, 0, IGNORE, RAYS, SHADERS, deliver, pick, first);
end;

rule "cycle, batch former issues"
  (!deliver | note_n > 0) & bf[r].present & bf[r].entry.valid
  & choice_matters(pick, first)
==>
begin
  clock(RAYS, false, 0, IGNORE, r, SHADERS, deliver, pick, first);
end;

end;

-- A finished run starts again, so a stuck state is the only one whose
-- every transition stutters.
rule "restart"
  forall r: ray_id_t do tu[r].phase = T_DONE endforall
  & in_n = 0 & res_n = 0 & note_n = 0 & !due_now.valid & !due_next.valid
  & !up_reg.valid
  & !bf_in.valid & !s1.valid & !s2.valid & !s3.valid & !s4.valid
==>
begin
  assert credits = LANDING "landing credit lost";
  reset_all();
end;

ruleset i: shader_t do
rule "cycle, shader returns"
  (!deliver | note_n > 0) & shader[i].valid & choice_matters(pick, first)
==>
begin
  clock(RAYS, false, 0, IGNORE, RAYS, i, deliver, pick, first);
end;
end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
cover "S2 takes the word in S3"
  s2.valid & s2.op.kind != OP_OPEN & s3.valid & s3.ray = s2.op.ray;

cover "S1 takes the word in S3"
  s1.valid & s1.op.kind != OP_OPEN & s3.valid & s3.ray = s1.op.ray;

cover "S1 takes the word in S4"
  s1.valid & s1.op.kind != OP_OPEN & s4.valid & s4.ray = s1.op.ray
  & !(s3.valid & s3.ray = s1.op.ray);

cover "cancel in the input register meets the issue"
  bf_in.valid & bf_in.msg.cancel & bf[bf_in.msg.ray].present;

cover "outcome pending in the flops"
  exists r: ray_id_t do flops[r].note_valid endexists;

cover "result before issued"
  exists r: ray_id_t do flops[r].offer_result endexists;

cover "free count stalls a candidate"
  in_n > 0 & in_q[0].kind = OP_CAND & flops[in_q[0].ray].free_valid
  & flops[in_q[0].ray].free = 0;

cover "reserved candidate behind a commit"
  s2.valid & s2.op.kind = OP_COMMIT & s1.valid & s1.op.kind = OP_CAND
  & s1.op.ray = s2.op.ray & s1.op.reserved;

cover "candidate for a closed ray"
  s2.valid & s2.op.kind = OP_CAND & s2.op.stale;

invariant "free count matches the list"
  forall r: ray_id_t do
    !flops[r].open | !latest_valid[r] | !flops[r].free_valid
    | flops[r].free <= free_count(latest[r])
  endforall;

