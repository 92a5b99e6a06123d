-- ============================================================================
-- ahq_messages.m  Message model of one ray and two slots
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  SLOTS      : 2;
  CANDS      : 3;
  LIVES      : 2;
  TMAX       : 2;
  INF        : 3;
  IN_DEPTH   : 6;
  UP_DEPTH   : 3;
  NOTE_DEPTH : 2;
  RES_DEPTH  : 2;

type
  slot_t    : 0..SLOTS-1;
  cand_t    : 0..CANDS-1;
  count_t   : 0..CANDS;
  life_t    : 0..LIVES-1;
  lives_t   : 0..LIVES;
  dist_t    : 0..INF;
  in_idx_t  : 0..IN_DEPTH;
  up_idx_t  : 0..UP_DEPTH;
  note_idx_t: 0..NOTE_DEPTH;
  res_idx_t : 0..RES_DEPTH;
  held_t    : 0..SLOTS;

  verdict_t : enum { IGNORE, ACCEPT, TERMINATE };
  state_t   : enum { FREE, QUEUED, OFFERED, CANCELLED, DISPATCHED, PRUNED,
                     HELD, COMMITTED };
  ray_t     : enum { CLOSED, OPEN, FINISHED, TERMINATED };
  phase_t   : enum { IDLE, SENDING, WAITING };
  in_kind_t : enum { OP_OPEN, OP_CAND, OP_FINISH };
  up_kind_t : enum { UP_OFFER, UP_CANCEL };
  note_t    : enum { ISSUED, DROPPED };

  -- record as carried by an offer, a dispatch and a result
  record_t : record
    slot    : slot_t;
    cand    : cand_t;
    life    : life_t;
    verdict : verdict_t;
  end;

  entry_t : record
    state   : state_t;
    dist    : dist_t;
    cand    : cand_t;
    life    : life_t;
    verdict : verdict_t;
  end;

  in_msg_t : record
    kind    : in_kind_t;
    cand    : cand_t;
    life    : life_t;
    dist    : dist_t;
    verdict : verdict_t;
  end;

  up_msg_t : record
    kind : up_kind_t;
    rec  : record_t;
  end;

  note_msg_t : record
    kind : note_t;
    rec  : record_t;
  end;

  commit_msg_t : record
    dist : dist_t;
    cand : cand_t;
    life : life_t;
  end;

  holder_t : record
    valid : boolean;
    rec   : record_t;
  end;

  ghost_t : record
    dist    : dist_t;
    verdict : verdict_t;
    seen    : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- traversal unit
  tu_phase  : phase_t;
  tu_lives  : lives_t;
  tu_sent   : count_t;
  tu_cand   : array [cand_t] of ghost_t;

  -- links, each in order
  in_q      : array [0..IN_DEPTH-1] of in_msg_t;
  in_n      : in_idx_t;
  up_q      : array [0..UP_DEPTH-1] of up_msg_t;
  up_n      : up_idx_t;
  note_q    : array [0..NOTE_DEPTH-1] of note_msg_t;
  note_n    : note_idx_t;
  res_q     : array [0..RES_DEPTH-1] of record_t;
  res_n     : res_idx_t;
  commit_q  : holder_t;
  commit_m  : commit_msg_t;
  credit_q  : 0..1;

  -- slice, one ray
  ray       : ray_t;
  ray_life  : life_t;
  bound     : dist_t;
  slot      : array [slot_t] of entry_t;
  offer_valid  : boolean;
  offer_slot   : slot_t;
  offer_result : boolean;
  offer_unsent : boolean;
  up_credit : 0..1;

  -- batch former, one ray
  bf_present : boolean;
  bf_cancel  : boolean;
  bf_land    : holder_t;
  bf_batch   : holder_t;
  bf_disp    : holder_t;
  bf_last    : record_t;

  -- shader
  shader_hold : boolean;
  shader      : array [slot_t] of holder_t;

-- ----------------------------------------------------------------------------
-- Link helpers
-- ----------------------------------------------------------------------------
procedure in_push(kind: in_kind_t; cand: cand_t; life: life_t; dist: dist_t;
                  verdict: verdict_t);
begin
  assert in_n < IN_DEPTH "input link overflow";
  in_q[in_n].kind := kind;
  if kind = OP_CAND then
    in_q[in_n].cand := cand;
    in_q[in_n].dist := dist;
    in_q[in_n].verdict := verdict;
  end;
  in_q[in_n].life := life;
  in_n := in_n + 1;
end;

procedure in_pop();
begin
  for i := 0 to IN_DEPTH-2 do
    in_q[i] := in_q[i+1];
  end;
  undefine in_q[IN_DEPTH-1];
  in_n := in_n - 1;
end;

procedure up_push(kind: up_kind_t; s: slot_t);
begin
  assert up_n < UP_DEPTH "upstream link overflow";
  up_q[up_n].kind := kind;
  up_q[up_n].rec.slot := s;
  up_q[up_n].rec.cand := slot[s].cand;
  up_q[up_n].rec.life := slot[s].life;
  if kind = UP_OFFER then
    up_q[up_n].rec.verdict := slot[s].verdict;
  end;
  up_n := up_n + 1;
end;

procedure up_pop();
begin
  for i := 0 to UP_DEPTH-2 do
    up_q[i] := up_q[i+1];
  end;
  undefine up_q[UP_DEPTH-1];
  up_n := up_n - 1;
end;

procedure note_push(kind: note_t; rec: record_t);
begin
  assert note_n < NOTE_DEPTH "notification link overflow";
  note_q[note_n].kind := kind;
  note_q[note_n].rec := rec;
  note_n := note_n + 1;
end;

procedure note_pop();
begin
  for i := 0 to NOTE_DEPTH-2 do
    note_q[i] := note_q[i+1];
  end;
  undefine note_q[NOTE_DEPTH-1];
  note_n := note_n - 1;
end;

procedure res_push(rec: record_t);
begin
  assert res_n < RES_DEPTH "result link overflow";
  res_q[res_n] := rec;
  res_n := res_n + 1;
end;

procedure res_pop();
begin
  for i := 0 to RES_DEPTH-2 do
    res_q[i] := res_q[i+1];
  end;
  undefine res_q[RES_DEPTH-1];
  res_n := res_n - 1;
end;

-- ----------------------------------------------------------------------------
-- Ownership checks
-- ----------------------------------------------------------------------------
function copies(s: slot_t): 0..8;
var n: 0..8;
begin
  n := 0;
  if bf_land.valid & bf_land.rec.slot = s then n := n + 1; end;
  if bf_batch.valid & bf_batch.rec.slot = s then n := n + 1; end;
  if bf_disp.valid & bf_disp.rec.slot = s then n := n + 1; end;
  for i: slot_t do
    if shader[i].valid & shader[i].rec.slot = s then n := n + 1; end;
  end;
  for i := 0 to RES_DEPTH-1 do
    if i < res_n then
      if res_q[i].slot = s then n := n + 1; end;
    end;
  end;
  for i := 0 to UP_DEPTH-1 do
    if i < up_n then
      if up_q[i].kind = UP_OFFER & up_q[i].rec.slot = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function owns(s: slot_t; rec: record_t): boolean;
begin
  return slot[s].state != FREE & slot[s].cand = rec.cand
         & slot[s].life = rec.life;
end;

-- ----------------------------------------------------------------------------
-- List order and slot updates
-- ----------------------------------------------------------------------------
function earlier(a: slot_t; b: slot_t): boolean;
begin
  return slot[a].dist < slot[b].dist
         | (slot[a].dist = slot[b].dist & slot[a].cand < slot[b].cand);
end;

function live(s: slot_t): boolean;
begin
  return slot[s].state = QUEUED | slot[s].state = OFFERED
         | slot[s].state = DISPATCHED | slot[s].state = HELD;
end;

procedure free_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].state := FREE;
end;

function effective_bound(): dist_t;
var b: dist_t;
begin
  b := bound;
  for s: slot_t do
    if slot[s].state = HELD & slot[s].dist < b then b := slot[s].dist; end;
  end;
  return b;
end;

-- An offer that has not left the slice is withdrawn: the batch former never
-- sees it, no outcome follows, and the slot and landing credit return at once.
procedure cancel_offer(s: slot_t);
begin
  if offer_unsent then
    cover "offer withdrawn" true;
    free_slot(s);
    offer_valid := false;
    undefine offer_slot;
    offer_result := false;
    offer_unsent := false;
    up_credit := up_credit + 1;
  else
    slot[s].state := CANCELLED;
    up_push(UP_CANCEL, s);
  end;
end;

procedure prune_after(x: slot_t);
begin
  for s: slot_t do
    if s != x & slot[s].state != FREE & slot[s].state != COMMITTED then
      if earlier(x, s) then
        switch slot[s].state
        case QUEUED:     free_slot(s);
        case OFFERED:    cancel_offer(s);
        case DISPATCHED: slot[s].state := PRUNED;
        case HELD:       free_slot(s);
        else
        end;
      end;
    end;
  end;
end;

-- Commit the first live entry in list order once it holds its result.
procedure commit_held();
var first: held_t;
begin
  first := SLOTS;
  for s: slot_t do
    if live(s) then
      if first = SLOTS then
        first := s;
      elsif earlier(s, first) then
        first := s;
      end;
    end;
  end;
  if first != SLOTS then
    if slot[first].state = HELD then
      assert slot[first].dist < bound "accept at or beyond the bound committed";
      for s: slot_t do
        if slot[s].state = COMMITTED then free_slot(s); end;
      end;
      bound := slot[first].dist;
      slot[first].state := COMMITTED;
      if slot[first].verdict = TERMINATE then
        ray := TERMINATED;
        for s: slot_t do
          switch slot[s].state
          case QUEUED:  free_slot(s);
          case OFFERED: cancel_offer(s);
          case HELD:    free_slot(s);
          else
          end;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
procedure reset_all(hold: boolean);
begin
  tu_phase := IDLE;
  tu_lives := 0;
  tu_sent := 0;
  undefine tu_cand;
  undefine in_q;
  in_n := 0;
  undefine up_q;
  up_n := 0;
  undefine note_q;
  note_n := 0;
  undefine res_q;
  res_n := 0;
  commit_q.valid := false;
  undefine commit_q.rec;
  undefine commit_m;
  credit_q := 0;
  ray := CLOSED;
  undefine ray_life;
  undefine bound;
  for s: slot_t do free_slot(s); end;
  offer_valid := false;
  undefine offer_slot;
  offer_result := false;
  offer_unsent := false;
  up_credit := 1;
  bf_present := false;
  bf_cancel := false;
  bf_land.valid := false;
  undefine bf_land.rec;
  bf_batch.valid := false;
  undefine bf_batch.rec;
  bf_disp.valid := false;
  undefine bf_disp.rec;
  undefine bf_last;
  shader_hold := hold;
  for s: slot_t do
    shader[s].valid := false;
    undefine shader[s].rec;
  end;
end;

ruleset hold: boolean do
startstate "reset"
begin
  reset_all(hold);
end;
end;

-- ----------------------------------------------------------------------------
-- Traversal unit
-- ----------------------------------------------------------------------------
rule "tu open"
  tu_phase = IDLE & tu_lives < LIVES & in_n < IN_DEPTH
==>
begin
  undefine tu_cand;
  tu_sent := 0;
  in_push(OP_OPEN, 0, tu_lives, 0, IGNORE);
  tu_phase := SENDING;
end;

ruleset d: 0..TMAX; v: verdict_t do
rule "tu candidate"
  tu_phase = SENDING & tu_sent < CANDS & in_n < IN_DEPTH
  & (d < TMAX | v = IGNORE)
==>
begin
  tu_cand[tu_sent].dist := d;
  tu_cand[tu_sent].verdict := v;
  tu_cand[tu_sent].seen := false;
  in_push(OP_CAND, tu_sent, tu_lives, d, v);
  tu_sent := tu_sent + 1;
end;
end;

rule "tu finish"
  tu_phase = SENDING & in_n < IN_DEPTH
==>
begin
  in_push(OP_FINISH, 0, tu_lives, 0, IGNORE);
  tu_phase := WAITING;
end;

-- The committed record must be the first accepted candidate in list order
-- among those that the slice inserted or culled.
rule "tu commit"
  commit_q.valid
==>
var best: dist_t; best_cand: count_t;
begin
  assert tu_phase != IDLE "commit with no open ray";
  assert commit_m.life = tu_lives "commit of another lifetime";
  best := INF;
  best_cand := CANDS;
  for c: cand_t do
    if c < tu_sent then
      if tu_cand[c].seen & tu_cand[c].verdict != IGNORE
         & tu_cand[c].dist < best then
        best := tu_cand[c].dist;
        best_cand := c;
      end;
    end;
  end;
  assert commit_m.dist = best "committed distance is not the nearest accept";
  if best != INF then
    assert commit_m.cand = best_cand "committed record is not the first accept";
  end;
  commit_q.valid := false;
  undefine commit_m;
  undefine tu_cand;
  tu_sent := 0;
  tu_lives := tu_lives + 1;
  tu_phase := IDLE;
end;

-- ----------------------------------------------------------------------------
-- Slice: input queue head
-- ----------------------------------------------------------------------------
rule "slice open"
  in_n > 0 & in_q[0].kind = OP_OPEN
==>
begin
  assert ray = CLOSED "open for a ray that is not closed";
  ray := OPEN;
  ray_life := in_q[0].life;
  bound := TMAX;
  for s: slot_t do
    assert slot[s].state = FREE "closed ray holds an entry";
  end;
  in_pop();
end;

rule "slice candidate"
  in_n > 0 & in_q[0].kind = OP_CAND
  & (ray != OPEN | in_q[0].dist >= effective_bound()
     | exists s: slot_t do slot[s].state = FREE endexists)
==>
var c: cand_t; placed: boolean;
begin
  assert ray != FINISHED "candidate after finish";
  c := in_q[0].cand;
  placed := false;
  if ray = OPEN then
    assert in_q[0].life = ray_life "candidate of another lifetime";
    tu_cand[c].seen := true;
    if in_q[0].dist < effective_bound() then
      for s: slot_t do
        if slot[s].state = FREE & !placed then
          assert copies(s) = 0 "slot reused while a copy is in flight";
          slot[s].state := QUEUED;
          slot[s].dist := in_q[0].dist;
          slot[s].cand := c;
          slot[s].life := in_q[0].life;
          slot[s].verdict := in_q[0].verdict;
          placed := true;
        end;
      end;
    end;
  end;
  in_pop();
end;

rule "slice finish"
  in_n > 0 & in_q[0].kind = OP_FINISH
==>
begin
  assert ray != FINISHED "second finish";
  if ray = OPEN then
    ray := FINISHED;
  end;
  in_pop();
end;

-- ----------------------------------------------------------------------------
-- Slice: offer
-- ----------------------------------------------------------------------------
rule "slice offer"
  !offer_valid & up_credit > 0 & ray != CLOSED
  & exists s: slot_t do slot[s].state = QUEUED endexists
==>
var first: held_t;
begin
  first := SLOTS;
  for s: slot_t do
    if slot[s].state = QUEUED then
      if first = SLOTS then
        first := s;
      elsif earlier(s, first) then
        first := s;
      end;
    end;
  end;
  slot[first].state := OFFERED;
  offer_valid := true;
  offer_slot := first;
  offer_result := false;
  offer_unsent := true;
  up_credit := up_credit - 1;
end;

rule "slice sends the offer"
  offer_unsent
==>
begin
  up_push(UP_OFFER, offer_slot);
  offer_unsent := false;
end;

-- ----------------------------------------------------------------------------
-- Slice: results
-- ----------------------------------------------------------------------------
rule "slice result"
  res_n > 0
==>
var s: slot_t; rec: record_t;
begin
  rec := res_q[0];
  s := rec.slot;
  res_pop();
  assert ray != CLOSED "result for a closed ray";
  assert owns(s, rec) "result for a slot that another candidate owns";

  -- a result for the outstanding offer counts as its issue
  if offer_valid & offer_slot = s
     & (slot[s].state = OFFERED | slot[s].state = CANCELLED) then
    offer_result := true;
    if slot[s].state = OFFERED then
      slot[s].state := DISPATCHED;
    else
      slot[s].state := PRUNED;
    end;
  end;

  switch slot[s].state
  case PRUNED:
    free_slot(s);
  case DISPATCHED:
    if rec.verdict = IGNORE | slot[s].dist >= bound then
      free_slot(s);
    else
      prune_after(s);
      slot[s].state := HELD;
    end;
    commit_held();
  else
    error "result for a slot that is not dispatched";
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice: outcome notifications
-- ----------------------------------------------------------------------------
rule "slice notification"
  note_n > 0
==>
var s: slot_t; kind: note_t;
begin
  kind := note_q[0].kind;
  s := note_q[0].rec.slot;
  assert offer_valid & offer_slot = s "notification with no outstanding offer";
  if offer_result then
    assert kind = ISSUED "dropped after the result returned";
  else
    assert owns(s, note_q[0].rec) "notification for another candidate";
    switch slot[s].state
    case OFFERED:
      assert kind = ISSUED "dropped outcome of an offer that was not cancelled";
      slot[s].state := DISPATCHED;
    case CANCELLED:
      if kind = ISSUED then
        slot[s].state := PRUNED;
      else
        free_slot(s);
      end;
    else
      error "notification for a slot that is not offered";
    end;
  end;
  offer_valid := false;
  undefine offer_slot;
  offer_result := false;
  note_pop();
end;

rule "slice credit"
  credit_q > 0
==>
begin
  credit_q := 0;
  up_credit := up_credit + 1;
end;

-- ----------------------------------------------------------------------------
-- Slice: commit
-- ----------------------------------------------------------------------------
-- An offer stays outstanding until its outcome arrives, even after its
-- result, so the commit waits for it and the next lifetime starts clean.
rule "slice commit"
  !commit_q.valid & !offer_valid
  & ((ray = FINISHED
      & forall s: slot_t do
          slot[s].state = FREE | slot[s].state = COMMITTED
        endforall)
     | (ray = TERMINATED
      & forall s: slot_t do
          slot[s].state != OFFERED & slot[s].state != CANCELLED
          & slot[s].state != DISPATCHED & slot[s].state != PRUNED
        endforall))
==>
begin
  commit_q.valid := true;
  commit_m.dist := INF;
  commit_m.life := ray_life;
  for s: slot_t do
    if slot[s].state = COMMITTED then
      commit_m.dist := slot[s].dist;
      commit_m.cand := slot[s].cand;
    end;
    assert slot[s].state = FREE | slot[s].state = COMMITTED
      "commit with a live entry";
    free_slot(s);
  end;
  ray := CLOSED;
  undefine ray_life;
  undefine bound;
end;

-- ----------------------------------------------------------------------------
-- Batch former
-- ----------------------------------------------------------------------------
rule "bf upstream"
  up_n > 0
==>
begin
  if up_q[0].kind = UP_OFFER then
    assert offer_valid & offer_slot = up_q[0].rec.slot & owns(offer_slot, up_q[0].rec)
      "offer reached the batch former with no outstanding offer";
    assert !bf_present "second entry for one ray";
    assert !bf_land.valid "offer without a landing credit";
    bf_land.valid := true;
    bf_land.rec := up_q[0].rec;
    bf_last := up_q[0].rec;
    bf_present := true;
    bf_cancel := false;
  else
    assert !isundefined(bf_last.cand) & bf_last.cand = up_q[0].rec.cand
           & bf_last.life = up_q[0].rec.life
      "cancel reached the batch former before its offer";
    if bf_present then
      bf_cancel := true;
    end;
  end;
  up_pop();
end;

rule "bf land"
  bf_land.valid & !bf_batch.valid
==>
begin
  bf_batch := bf_land;
  bf_land.valid := false;
  undefine bf_land.rec;
  credit_q := 1;
end;

-- A cancel waiting in the upstream input register also drops the entry.
rule "bf issue"
  bf_batch.valid & !bf_disp.valid
==>
begin
  if bf_cancel | (up_n > 0 & up_q[0].kind = UP_CANCEL) then
    note_push(DROPPED, bf_batch.rec);
  else
    note_push(ISSUED, bf_batch.rec);
    bf_disp := bf_batch;
  end;
  bf_batch.valid := false;
  undefine bf_batch.rec;
  bf_present := false;
  bf_cancel := false;
end;

-- ----------------------------------------------------------------------------
-- Shader
-- ----------------------------------------------------------------------------
rule "shader take"
  bf_disp.valid
  & (!shader_hold | forall s: slot_t do !shader[s].valid endforall)
  & exists s: slot_t do !shader[s].valid endexists
==>
begin
  for s: slot_t do
    if !shader[s].valid & bf_disp.valid then
      shader[s] := bf_disp;
      bf_disp.valid := false;
      undefine bf_disp.rec;
    end;
  end;
end;

ruleset i: slot_t do
rule "shader result"
  shader[i].valid & res_n < RES_DEPTH
==>
begin
  res_push(shader[i].rec);
  shader[i].valid := false;
  undefine shader[i].rec;
end;
end;

-- ----------------------------------------------------------------------------
-- End of run
-- ----------------------------------------------------------------------------
-- A finished run starts again, so a stuck state is the only one whose
-- every transition stutters.
rule "restart"
  tu_lives = LIVES & in_n = 0 & up_n = 0 & note_n = 0 & res_n = 0
  & !commit_q.valid & ray = CLOSED & !offer_valid & !bf_present
  & !bf_disp.valid
==>
begin
  reset_all(shader_hold);
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "one committed hit"
  forall a: slot_t do forall b: slot_t do
    a = b | slot[a].state != COMMITTED | slot[b].state != COMMITTED
  endforall endforall;

invariant "outstanding offer is one slot"
  forall s: slot_t do
    (slot[s].state != OFFERED & slot[s].state != CANCELLED)
    | (offer_valid & offer_slot = s)
  endforall;

invariant "no entry beyond the bound"
  ray = CLOSED
  | forall s: slot_t do
      slot[s].state = FREE | slot[s].state = COMMITTED
      | slot[s].state = PRUNED | slot[s].state = CANCELLED
      | slot[s].dist < bound
    endforall;

invariant "at most one copy of a slot in flight"
  forall s: slot_t do copies(s) <= 1 endforall;

cover "result before issued"
  offer_valid & offer_result;

cover "cancelled offer issued"
  exists s: slot_t do slot[s].state = PRUNED endexists;

cover "cancel meets the landing buffer"
  bf_land.valid & bf_cancel;

cover "accept held behind a nearer entry"
  exists s: slot_t do slot[s].state = HELD endexists;

cover "full list stalls the input"
  ray = OPEN & in_n > 0 & in_q[0].kind = OP_CAND
  & in_q[0].dist < effective_bound()
  & forall s: slot_t do slot[s].state != FREE endforall;

cover "candidate behind a terminate"
  ray = TERMINATED & in_n > 0 & in_q[0].kind = OP_CAND;

cover "shader holds dispatch"
  shader_hold & bf_disp.valid & bf_batch.valid;

liveness "run completes"
  tu_lives = LIVES & ray = CLOSED;
