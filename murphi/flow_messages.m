-- PLANT selects a planted fault, rewritten by murphi/model.mk
--   1 move clears the source before it sets the destination
--   2 move skips the re-check of source and destination
--   3 lane epoch change leaves slot holds in place
--   4 delete leaves state changes waiting on its slot
--   5 end status of a frame passes its own lookup that is not yet decided
--   6 pending entry leaves the search at the fingerprint write, not at its visibility event
--   7 insert frees its in-flight entry at the fingerprint write, before its frames are released
--   8 lookup that meets a hold stays undecided until the hold ends
--   9 lane epoch change sends no event to the new-flow unit
--  10 takeover leaves the maintenance queue as it is
--  11 deny record met from the other side handed over as an ordinary miss
--  12 release ends without waiting for handovers still in the event queue
--  13 release ends and frees the slot, and a handover still queued is answered later
--  14 newer lookup takes a miss or handover while the lane's older lookup is undecided
--  15 lookup whose slot is held by its own lane is decided from the image
--  16 newer verdict place delivered while the older lookup is undecided
--  17 newer lookup decided while the lane's older RST is undecided or its delete waits
--  18 verdict decided ahead of the older lookup is delivered once the older is decided as a miss
--  19 newer lookup takes a hold while the lane's older lookup is undecided
--  20 verdict places compare the bucket_1 and fp of each descriptor's previous frame
--  21 match loop compares the newer lookup with the bucket_1 and fp of the RST descriptor's previous frame
--  22 rules 33, 36 and 37 apply to every newer lookup of the lane, whatever its bucket_1 and fp
--  23 state change takes the hold or is applied while an earlier change of its slot or lane waits
const
  PLANT: 0;
  DEPTH0: 1;
  MAINTENANCE: true;
  KEYS: 2;
  KEYS1: 2;
  PAIR1: 1;
  KEY1_PRESENT: false;
  SYN1: true;
  EPOCHS: 1;
  TAKEOVER: false;
  STRAYS: false;
  OVERLAP: false;
  QUEUE: 2;
  ENTRIES: 2;
  LIST: 3;

-- key 0 is TCP, key 1 is UDP, both on buckets 0 and 1 with one slot each
-- key 1 shares bucket_1 and fp with key 0 when PAIR1 is 0
type
  port_t: 0..1;
  index_t: 0..DEPTH0-1;
  depth_t: 0..DEPTH0;
  key_t: 0..1;
  pair_t: 0..1;
  slot_t: 0..1;
  count_t: 0..2;
  epoch_t: 0..1;
  entry_t: 0..ENTRIES-1;
  place_t: 0..QUEUE-1;
  fill_t: 0..QUEUE;
  position_t: 0..LIST-1;
  order_t: 0..DEPTH0;
  length_t: 0..LIST;

  kind_t: enum { SYN, ACK, RST, DATA };
  state_t: enum { NEW, EST };
  verdict_t: enum { V_FWD_HIT, V_FWD_NEW, V_DROP_DENY, V_DROP_ABANDON, V_DROP_NOSTATE, V_DROP_RST, V_DROP_CAP };
  phase_t: enum { QUEUED, ROUND, BLOCKED, HELD, WAITING, ATTACHED, DONE };
  lock_t: enum { LOCK_FREE, LOCK_HOLD, LOCK_MOVE, LOCK_DELETE, LOCK_INSERT };
  state_event_t: enum { SE_NONE, SE_CHANGE, SE_DELETE };
  move_stage_t: enum { M_IDLE, M_PLANNED, M_LOCKED, M_DST_SET, M_SRC_CLEAR };
  message_t: enum { EV_MISS, EV_HANDOVER, EV_END, EV_VISIBLE, EV_EPOCH };
  entry_state_t: enum { P_FREE, P_PENDING, P_RELEASING };

  record_t: record
    key: key_t;
    permit: boolean;
    opener: port_t;
    state: state_t;
  end;

  frame_t: record
    valid: boolean;
    key: key_t;
    kind: kind_t;
    ended: boolean;
    good: boolean;
    phase: phase_t;
    answered: boolean;
    placed: boolean;
    ahead: boolean;
    verdict: verdict_t;
    hit: boolean;
    strayed: boolean;
    wait_slot: slot_t;
    wait_order: order_t;
  end;

  slot_entry_t: record
    occupied: boolean;
    fp: key_t;
    rec: record_t;
    lock: lock_t;
    holder_port: port_t;
    holder_index: index_t;
    owner_entry: entry_t;
  end;

  attachment_t: record
    port: port_t;
    index: index_t;
    epoch: epoch_t;
    ended: boolean;
    good: boolean;
  end;

  pending_t: record
    state: entry_state_t;
    key: key_t;
    replace: boolean;
    opener: port_t;
    classified: boolean;
    permit: boolean;
    requested: boolean;
    reserved: boolean;
    shown: boolean;
    closed: boolean;
    slot: slot_t;
    length: length_t;
    list: array [position_t] of attachment_t;
  end;

  message_entry_t: record
    kind: message_t;
    port: port_t;
    index: index_t;
    epoch: epoch_t;
    key: key_t;
    entry: entry_t;
    good: boolean;
    replace: boolean;
  end;

  move_t: record
    stage: move_stage_t;
    src: slot_t;
    dst: slot_t;
    fp: key_t;
  end;

  age_t: record
    active: boolean;
    slot: slot_t;
  end;

  reference_t: record
    live: boolean;
    permit: boolean;
    opener: port_t;
    state: state_t;
  end;

var
  lane: array [port_t] of array [index_t] of frame_t;
  head: array [port_t] of index_t;
  epoch: array [port_t] of epoch_t;
  slots: array [slot_t] of slot_entry_t;
  pending: array [entry_t] of pending_t;
  events: array [place_t] of message_entry_t;
  fill: fill_t;
  maintenance_queue: array [entry_t] of boolean;
  move: move_t;
  age: age_t;
  unest: array [port_t] of count_t;
  flow: array [key_t] of reference_t;
  taken_over: boolean;
  epoch_changes: 0..EPOCHS;

  -- pair of the frame each descriptor held before, for plants 20 and 21 only
  kept_pair: array [port_t] of array [index_t] of pair_t;

-- lane queries

function depth(p: port_t): depth_t;
var n: depth_t;
begin
  n := 0;
  for i: index_t do
    if lane[p][i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function capacity(p: port_t): depth_t;
begin
  if p = 0 then return DEPTH0; else return 1; endif;
end;

function key_at(p: port_t; n: depth_t): key_t;
begin
  return lane[p][(head[p] + n) % capacity(p)].key;
end;

function open_frame(p: port_t): boolean;
begin
  return exists i: index_t do lane[p][i].valid & !lane[p][i].ended endexists;
end;

-- a lookup still in link_rx, not yet granted
function lookup_waiting(p: port_t): boolean;
begin
  return exists i: index_t do lane[p][i].valid & lane[p][i].phase = QUEUED endexists;
end;

function undecided(p: port_t; i: index_t): boolean;
begin
  return lane[p][i].phase = QUEUED | lane[p][i].phase = ROUND | lane[p][i].phase = BLOCKED;
end;

function pair_of(k: key_t): pair_t;
begin
  if k = 1 then return PAIR1; else return 0; endif;
end;

-- place of descriptor i in arrival order, 0 for the lane's oldest frame
function position(p: port_t; i: index_t): index_t;
begin
  return (i + capacity(p) - head[p]) % capacity(p);
end;

function older(p: port_t; j: index_t; i: index_t): boolean;
begin
  return lane[p][j].valid & lane[p][i].valid & j != i & position(p, j) < position(p, i);
end;

-- The engines compare two lookups of a lane by bucket_1 and fp, which two keys can share, so
-- frames of two flows may be taken as one flow but never the reverse.
function same_flow(p: port_t; j: index_t; i: index_t; places: boolean): boolean;
var first: pair_t; second: pair_t;
begin
  first := pair_of(lane[p][j].key);
  second := pair_of(lane[p][i].key);
  if PLANT = 20 & places then
    first := kept_pair[p][j];
    second := kept_pair[p][i];
  endif;
  if PLANT = 21 & !places then first := kept_pair[p][j]; endif;
  return first = second | PLANT = 22;
end;

-- an older frame of the lane has a lookup that is not yet decided
function older_undecided(p: port_t; i: index_t): boolean;
begin
  return exists j: index_t do older(p, j, i) & undecided(p, j) endexists;
end;

-- an older frame of the lane is an RST that may still delete this frame's flow
function older_delete_open(p: port_t; i: index_t): boolean;
begin
  return exists j: index_t do
    older(p, j, i) & lane[p][j].kind = RST & (undecided(p, j) | lane[p][j].phase = WAITING)
    & same_flow(p, j, i, false)
  endexists;
end;

-- a verdict decided ahead of an older lookup of its flow also waits for the older frame's verdict
function older_place_waits(p: port_t; i: index_t): boolean;
begin
  return exists j: index_t do
    older(p, j, i) & same_flow(p, j, i, true)
    & (undecided(p, j) | lane[p][j].placed | (lane[p][i].ahead & !lane[p][j].answered & PLANT != 18))
  endexists;
end;

function waiting_changes(): order_t;
var n: 0..DEPTH0 + 1;
begin
  n := 0;
  for q: port_t do
    for j: index_t do
      if lane[q][j].valid & lane[q][j].phase = WAITING then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

-- a waiting change of slot s decided before frame i, from any lane
function earlier_wait_on_slot(p: port_t; i: index_t; s: slot_t): boolean;
begin
  return exists q: port_t do exists j: index_t do
    lane[q][j].valid & lane[q][j].phase = WAITING & !(q = p & j = i) & lane[q][j].wait_slot = s
    & (lane[p][i].phase != WAITING | lane[q][j].wait_order < lane[p][i].wait_order)
  endexists endexists;
end;

-- a waiting change decided before frame i, of slot s or of frame i's own lane
function earlier_wait(p: port_t; i: index_t; s: slot_t): boolean;
begin
  return earlier_wait_on_slot(p, i, s)
         | exists j: index_t do
             lane[p][j].valid & lane[p][j].phase = WAITING & j != i
             & (lane[p][i].phase != WAITING | lane[p][j].wait_order < lane[p][i].wait_order)
           endexists;
end;

-- a frame whose lookup is granted holds one of the lane's two verdict places until its verdict
-- is delivered or it is decided without one, and an older miss held back keeps its place
function holds_place(p: port_t; i: index_t): boolean;
begin
  return lane[p][i].valid
         & (lane[p][i].phase = ROUND | lane[p][i].phase = BLOCKED | lane[p][i].placed
            | (lane[p][i].phase = ATTACHED & !lane[p][i].answered
               & exists j: index_t do
                   older(p, i, j) & lane[p][j].placed & lane[p][j].ahead & same_flow(p, i, j, true)
                 endexists));
end;

function places_taken(p: port_t): depth_t;
var n: depth_t;
begin
  n := 0;
  for i: index_t do
    if holds_place(p, i) then n := n + 1; endif;
  endfor;
  return n;
end;

function kind_fits(k: key_t; kd: kind_t): boolean;
begin
  if k = 0 then return kd != DATA; else return kd = DATA; endif;
end;

function next_index(p: port_t): index_t;
begin
  return (head[p] + depth(p)) % capacity(p);
end;

-- table queries

function visible(k: key_t): boolean;
begin
  return exists s: slot_t do slots[s].occupied & slots[s].fp = k endexists;
end;

function slot_of(k: key_t): slot_t;
begin
  for s: slot_t do
    if slots[s].occupied & slots[s].fp = k then return s; endif;
  endfor;
  error "slot_of called for a missing key";
end;

function copies(k: key_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if slots[s].occupied & slots[s].fp = k then n := n + 1; endif;
  endfor;
  return n;
end;

function free_slot_exists(): boolean;
begin
  return exists s: slot_t do !slots[s].occupied & slots[s].lock = LOCK_FREE endexists;
end;

function unestablished(permit: boolean; state: state_t): boolean;
begin
  return !permit | state = NEW;
end;

function event_of(r: record_t; side: port_t; kd: kind_t): state_event_t;
begin
  if kd = RST then return SE_DELETE; endif;
  if r.state = NEW & side != r.opener then return SE_CHANGE; endif;
  return SE_NONE;
end;

function state_after(state: state_t; opener: port_t; side: port_t; kd: kind_t): state_t;
begin
  if state = NEW & side != opener then return EST; endif;
  return state;
end;

function reference_unest(p: port_t): count_t;
var n: count_t;
begin
  n := 0;
  for k: key_t do
    if flow[k].live & flow[k].opener = p & unestablished(flow[k].permit, flow[k].state) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- new-flow unit queries

function searched(e: entry_t; k: key_t): boolean;
begin
  return pending[e].state = P_PENDING & pair_of(pending[e].key) = pair_of(k)
         & !(PLANT = 6 & pending[e].shown);
end;

function has_good(e: entry_t): boolean;
begin
  return exists n: position_t do
    n < pending[e].length & pending[e].list[n].ended & pending[e].list[n].good
  endexists;
end;

function all_attached_bad(e: entry_t): boolean;
begin
  return forall n: position_t do
    n >= pending[e].length | (pending[e].list[n].ended & !pending[e].list[n].good)
  endforall;
end;

function attached_at(e: entry_t; n: position_t; p: port_t; i: index_t; ep: epoch_t): boolean;
begin
  return pending[e].state != P_FREE & n < pending[e].length
         & pending[e].list[n].port = p & pending[e].list[n].index = i
         & pending[e].list[n].epoch = ep;
end;

function queued(kd: message_t; p: port_t; i: index_t; ep: epoch_t): boolean;
begin
  return exists n: place_t do
    n < fill & events[n].kind = kd & events[n].port = p & events[n].index = i & events[n].epoch = ep
  endexists;
end;

function handover_queued(e: entry_t): boolean;
begin
  return exists n: place_t do n < fill & events[n].kind = EV_HANDOVER & events[n].entry = e endexists;
end;

function epoch_queued(p: port_t): boolean;
begin
  return exists n: place_t do n < fill & events[n].kind = EV_EPOCH & events[n].port = p endexists;
end;

function room(): boolean;
begin
  return fill < QUEUE;
end;

-- event queue

procedure push(kd: message_t; p: port_t; i: index_t; k: key_t; e: entry_t; good: boolean; replace: boolean);
begin
  if fill = QUEUE then error "event pushed into a full queue"; endif;
  undefine events[fill];
  events[fill].kind := kd;
  switch kd
  case EV_MISS, EV_HANDOVER, EV_END:
    events[fill].port := p;
    events[fill].index := i;
    events[fill].epoch := epoch[p];
  case EV_EPOCH:
    events[fill].port := p;
    events[fill].epoch := 1 - epoch[p];
  else
  endswitch;
  if kd = EV_MISS then
    events[fill].key := k;
    events[fill].replace := replace;
  endif;
  if kd = EV_HANDOVER | kd = EV_VISIBLE then events[fill].entry := e; endif;
  if kd = EV_END then events[fill].good := good; endif;
  fill := fill + 1;
end;

procedure pop();
begin
  for n: place_t do
    if n + 1 < fill then events[n] := events[n + 1]; endif;
  endfor;
  fill := fill - 1;
  undefine events[fill];
end;

-- verdicts

procedure give(p: port_t; i: index_t; ep: epoch_t; v: verdict_t);
begin
  -- a verdict of an old epoch is discarded by the engine
  if ep != epoch[p] then return; endif;
  if !lane[p][i].valid then error "verdict for a free descriptor"; endif;
  if lane[p][i].answered then error "second verdict for one frame"; endif;
  if v = V_FWD_HIT | v = V_FWD_NEW then
    for j: index_t do
      if older(p, j, i) & lane[p][j].key = lane[p][i].key & !lane[p][j].answered then
        error "forward verdict passes an older frame of its flow";
      endif;
    endfor;
  endif;
  lane[p][i].answered := true;
end;

-- the verdict places of one flow are delivered oldest first
procedure place(p: port_t; i: index_t; v: verdict_t);
begin
  if v = V_FWD_HIT & i != head[p] then lane[p][i].hit := true; endif;
  if older_place_waits(p, i) & PLANT != 16 then
    lane[p][i].ahead := older_undecided(p, i);
    lane[p][i].placed := true;
    lane[p][i].verdict := v;
  else
    give(p, i, epoch[p], v);
  endif;
end;

procedure deliver();
var v: verdict_t; i: index_t;
begin
  for p: port_t do
    for n: index_t do
      i := (head[p] + n) % capacity(p);
      if n < capacity(p) & lane[p][i].valid & lane[p][i].placed & !older_place_waits(p, i) then
        v := lane[p][i].verdict;
        lane[p][i].placed := false;
        lane[p][i].ahead := false;
        undefine lane[p][i].verdict;
        give(p, i, epoch[p], v);
      endif;
    endfor;
  endfor;
end;

-- a delete by frame i must not follow a hit of a newer frame of its lane and flow
procedure check_newer_hit(p: port_t; i: index_t);
begin
  for j: index_t do
    if older(p, i, j) & lane[p][j].key = lane[p][i].key & lane[p][j].hit then
      error "newer frame hits a flow that an older frame of its lane deletes";
    endif;
  endfor;
end;

procedure answer(a: attachment_t; v: verdict_t);
begin
  give(a.port, a.index, a.epoch, v);
  if a.epoch = epoch[a.port] then
    if lane[a.port][a.index].phase != ATTACHED then error "released frame is not attached"; endif;
    lane[a.port][a.index].phase := DONE;
  endif;
end;

procedure free_descriptor(p: port_t; i: index_t);
begin
  if (PLANT = 20 | PLANT = 21) & lane[p][i].valid then kept_pair[p][i] := pair_of(lane[p][i].key); endif;
  undefine lane[p][i];
  lane[p][i].valid := false;
end;

procedure free_entry(e: entry_t);
begin
  undefine pending[e];
  pending[e].state := P_FREE;
end;

procedure release_all(e: entry_t; v: verdict_t);
begin
  for n: position_t do
    if n < pending[e].length then answer(pending[e].list[n], v); endif;
  endfor;
  free_entry(e);
end;

procedure check_abandon(e: entry_t);
begin
  if pending[e].state = P_PENDING & pending[e].classified & !pending[e].requested
     & all_attached_bad(e) then
    release_all(e, V_DROP_ABANDON);
  endif;
end;

procedure attach(e: entry_t; p: port_t; i: index_t; ep: epoch_t);
var n: length_t;
begin
  n := pending[e].length;
  if n = LIST then error "attachment list longer than the model allows"; endif;
  pending[e].list[n].port := p;
  pending[e].list[n].index := i;
  pending[e].list[n].epoch := ep;
  pending[e].list[n].ended := false;
  pending[e].length := n + 1;
end;

procedure detach(e: entry_t; n: position_t);
begin
  for m: position_t do
    if m >= n & m + 1 < pending[e].length then
      pending[e].list[m] := pending[e].list[m + 1];
    endif;
  endfor;
  pending[e].length := pending[e].length - 1;
  undefine pending[e].list[pending[e].length];
end;

-- table changes

procedure delete_slot(s: slot_t);
var k: key_t;
begin
  k := slots[s].fp;
  if unestablished(slots[s].rec.permit, slots[s].rec.state) then
    unest[slots[s].rec.opener] := unest[slots[s].rec.opener] - 1;
  endif;
  slots[s].occupied := false;
  undefine slots[s].fp;
  undefine slots[s].rec.permit;
  undefine slots[s].rec.opener;
  undefine slots[s].rec.state;
  slots[s].lock := LOCK_FREE;
  undefine slots[s].holder_port;
  undefine slots[s].holder_index;
  flow[k].live := false;
  undefine flow[k].permit;
  undefine flow[k].opener;
  undefine flow[k].state;

  -- a delete cancels state changes waiting on its slot
  for p: port_t do
    for i: index_t do
      if lane[p][i].valid & lane[p][i].phase = WAITING & lane[p][i].wait_slot = s & PLANT != 4 then
        lane[p][i].phase := DONE;
        undefine lane[p][i].wait_slot;
      endif;
    endfor;
  endfor;
end;

procedure apply_event(s: slot_t; side: port_t; kd: kind_t);
var k: key_t; before: state_t; after: state_t;
begin
  k := slots[s].fp;
  if event_of(slots[s].rec, side, kd) = SE_DELETE then
    delete_slot(s);
  else
    before := slots[s].rec.state;
    after := state_after(before, slots[s].rec.opener, side, kd);
    if unestablished(true, before) & !unestablished(true, after) then
      unest[slots[s].rec.opener] := unest[slots[s].rec.opener] - 1;
    endif;
    slots[s].rec.state := after;
    flow[k].state := state_after(flow[k].state, flow[k].opener, side, kd);
  endif;
end;

procedure unlock(s: slot_t);
begin
  slots[s].lock := LOCK_FREE;
  undefine slots[s].holder_port;
  undefine slots[s].holder_index;
  undefine slots[s].owner_entry;
end;

-- a state event of a flow is applied or takes the hold in the order its lookups were decided
procedure check_wait_order(s: slot_t; p: port_t; i: index_t);
begin
  if earlier_wait_on_slot(p, i, s) then
    error "state event passes an earlier waiting change of its flow";
  endif;
end;

-- waiting changes keep their decision order, numbered from 0 without gaps
procedure renumber_waits();
var order: array [port_t] of array [index_t] of order_t; n: 0..DEPTH0 + 1;
begin
  undefine order;
  for p: port_t do
    for i: index_t do
      if lane[p][i].valid & lane[p][i].phase = WAITING then
        n := 0;
        for q: port_t do
          for j: index_t do
            if lane[q][j].valid & lane[q][j].phase = WAITING
               & lane[q][j].wait_order < lane[p][i].wait_order then
              n := n + 1;
            endif;
          endfor;
        endfor;
        order[p][i] := n;
      endif;
    endfor;
  endfor;
  for p: port_t do
    for i: index_t do
      if lane[p][i].valid & lane[p][i].phase = WAITING then
        lane[p][i].wait_order := order[p][i];
      else
        undefine lane[p][i].wait_order;
      endif;
    endfor;
  endfor;
end;

procedure take_hold(s: slot_t; p: port_t; i: index_t);
begin
  check_wait_order(s, p, i);
  slots[s].lock := LOCK_HOLD;
  slots[s].holder_port := p;
  slots[s].holder_index := i;
  lane[p][i].phase := HELD;
  undefine lane[p][i].wait_slot;
end;

-- match loop: lookup

procedure miss(p: port_t; i: index_t; replace: boolean);
begin
  if lane[p][i].kind = ACK | lane[p][i].kind = RST then
    give(p, i, epoch[p], V_DROP_NOSTATE);
    lane[p][i].phase := DONE;
  else
    push(EV_MISS, p, i, lane[p][i].key, 0, false, replace);
    lane[p][i].phase := ATTACHED;
  endif;
end;

procedure lookup(p: port_t; i: index_t);
var k: key_t; s: slot_t; r: record_t;
begin
  k := lane[p][i].key;
  if visible(k) then
    s := slot_of(k);
    r := slots[s].rec;
    if r.key != k then error "fingerprint selects a record of another key"; endif;
    if older_delete_open(p, i) & PLANT != 17 then
      lane[p][i].phase := ROUND;
    elsif slots[s].lock = LOCK_HOLD & slots[s].holder_port = p & PLANT != 15 then
      -- the hold may be an RST of the older frame, so this lookup waits for its end status
      lane[p][i].phase := ROUND;
    elsif slots[s].lock = LOCK_INSERT & (r.permit | p = r.opener) then
      -- the insert's frames are still being released, so this one joins them
      if older_undecided(p, i) & PLANT != 14 then
        lane[p][i].phase := ROUND;
      else
        push(EV_HANDOVER, p, i, k, slots[s].owner_entry, false, false);
        lane[p][i].phase := ATTACHED;
      endif;
    elsif PLANT = 8 & slots[s].lock = LOCK_HOLD & r.permit then
      lane[p][i].phase := BLOCKED;
      lane[p][i].wait_slot := s;
    elsif r.permit then
      place(p, i, V_FWD_HIT);
      if event_of(r, p, lane[p][i].kind) = SE_NONE then
        lane[p][i].phase := DONE;
      elsif slots[s].lock = LOCK_FREE & (!older_undecided(p, i) | PLANT = 19)
            & (!earlier_wait(p, i, s) | PLANT = 23) then
        take_hold(s, p, i);
      else
        lane[p][i].wait_order := waiting_changes();
        lane[p][i].phase := WAITING;
        lane[p][i].wait_slot := s;
      endif;
    elsif p = r.opener then
      place(p, i, V_DROP_DENY);
      lane[p][i].phase := DONE;
    elsif older_undecided(p, i) & PLANT != 14 then
      lane[p][i].phase := ROUND;
    else
      miss(p, i, PLANT != 11);
    endif;
  else
    if flow[k].live then error "lookup misses a live flow"; endif;
    if older_undecided(p, i) & PLANT != 14 then
      lane[p][i].phase := ROUND;
    else
      miss(p, i, false);
    endif;
  endif;
end;

-- match loop: end status

procedure end_status(p: port_t; i: index_t);
var s: slot_t; found: boolean;
begin
  lane[p][i].ended := true;
  switch lane[p][i].phase
  case QUEUED, ROUND:
    if PLANT != 5 then error "end status before its lookup"; endif;
    push(EV_END, p, i, 0, 0, lane[p][i].good, false);
  case BLOCKED:
    error "end status before its lookup";
  case HELD:
    found := false;
    for t: slot_t do
      if slots[t].lock = LOCK_HOLD & slots[t].holder_port = p & slots[t].holder_index = i then
        s := t;
        found := true;
      endif;
    endfor;
    if !found then error "end status for a hold that is gone"; endif;
    if lane[p][i].good then
      if event_of(slots[s].rec, p, lane[p][i].kind) = SE_NONE then
        error "held slot no longer needs its state change";
      endif;
      if event_of(slots[s].rec, p, lane[p][i].kind) = SE_DELETE then check_newer_hit(p, i); endif;
      apply_event(s, p, lane[p][i].kind);
    endif;
    if slots[s].lock = LOCK_HOLD then unlock(s); endif;
    lane[p][i].phase := DONE;
  case WAITING:
    if !lane[p][i].good then
      lane[p][i].phase := DONE;
      undefine lane[p][i].wait_slot;
    endif;
  case ATTACHED:
    push(EV_END, p, i, 0, 0, lane[p][i].good, false);
  case DONE:
  endswitch;
end;

-- the lane frees descriptors in arrival order once answered and ended

procedure tidy();
var h: index_t;
begin
  deliver();
  for p: port_t do
    h := head[p];
    while lane[p][h].valid & lane[p][h].ended & lane[p][h].answered & lane[p][h].phase = DONE do
      for s: slot_t do
        if slots[s].lock = LOCK_HOLD & slots[s].holder_port = p & slots[s].holder_index = h then
          error "hold of a freed descriptor";
        endif;
      endfor;
      free_descriptor(p, h);
      h := (h + 1) % capacity(p);
    endwhile;
    if depth(p) = 0 then h := 0; endif;
    head[p] := h;

    -- flags that no later step reads
    for i: index_t do
      if lane[p][i].valid & !undecided(p, i) then lane[p][i].strayed := false; endif;
      if lane[p][i].valid & i = h then lane[p][i].hit := false; endif;
    endfor;
  endfor;
  renumber_waits();
end;

-- new-flow unit: one event

procedure take_miss(p: port_t; i: index_t; ep: epoch_t; k: key_t; replace: boolean);
var e: entry_t; found: boolean;
begin
  found := false;
  for f: entry_t do
    if searched(f, k) then e := f; found := true; endif;
  endfor;
  if found & pending[e].key != k then
    -- another key with the same bucket_1 and fp is pending (PENDING_COLLIDE)
    give(p, i, ep, V_DROP_CAP);
    if ep = epoch[p] then lane[p][i].phase := DONE; endif;
    return;
  endif;
  if !found then
    for f: entry_t do
      if !found & pending[f].state = P_FREE then e := f; found := true; endif;
    endfor;
    if !found then
      -- the pending table is full, as for a full share
      give(p, i, ep, V_DROP_CAP);
      if ep = epoch[p] then lane[p][i].phase := DONE; endif;
      return;
    endif;
    undefine pending[e];
    pending[e].state := P_PENDING;
    pending[e].key := k;
    pending[e].replace := replace;
    pending[e].opener := p;
    pending[e].classified := false;
    pending[e].requested := false;
    pending[e].reserved := false;
    pending[e].shown := false;
    pending[e].closed := false;
    pending[e].length := 0;
  endif;
  attach(e, p, i, ep);
end;

procedure take_end(p: port_t; i: index_t; ep: epoch_t; good: boolean);
begin
  -- an end status for a frame already released finds no attachment and is dropped
  for e: entry_t do
    for n: position_t do
      if attached_at(e, n, p, i, ep) then
        pending[e].list[n].ended := true;
        pending[e].list[n].good := good;
        check_abandon(e);
      endif;
    endfor;
  endfor;
end;

procedure take_epoch(p: port_t; ep: epoch_t);
begin
  for e: entry_t do
    if pending[e].state != P_FREE then
      for n: position_t do
        -- walk from the tail so that detach leaves the rest in place
        if exists i: index_t do attached_at(e, LIST - 1 - n, p, i, ep) endexists then
          detach(e, LIST - 1 - n);
        endif;
      endfor;
      check_abandon(e);
    endif;
  endfor;
end;

procedure take_event();
var m: message_entry_t; e: entry_t;
begin
  m := events[0];
  pop();
  switch m.kind
  case EV_MISS:
    take_miss(m.port, m.index, m.epoch, m.key, m.replace);
  case EV_HANDOVER:
    e := m.entry;
    if pending[e].state != P_RELEASING then error "handover finds no releasing entry"; endif;
    attach(e, m.port, m.index, m.epoch);
  case EV_END:
    take_end(m.port, m.index, m.epoch, m.good);
  case EV_VISIBLE:
    e := m.entry;
    if PLANT = 6 then
      -- the entry already left the search at the fingerprint write
    elsif pending[e].state != P_PENDING | !pending[e].shown then
      error "visibility event for an entry that is not inserted";
    else
      pending[e].state := P_RELEASING;
    endif;
  case EV_EPOCH:
    take_epoch(m.port, m.epoch);
  endswitch;
end;

-- takeover after an sram_clk reset

procedure takeover();
var i: index_t;
begin
  for p: port_t do
    for n: index_t do
      -- oldest frame first, so a newer place is delivered after it
      i := (head[p] + n) % capacity(p);
      if n < capacity(p) & lane[p][i].valid & lane[p][i].phase != QUEUED then
        if lane[p][i].placed then
          lane[p][i].placed := false;
          lane[p][i].ahead := false;
          give(p, i, epoch[p], lane[p][i].verdict);
          undefine lane[p][i].verdict;
        elsif !lane[p][i].answered then
          give(p, i, epoch[p], V_DROP_RST);
        endif;
        lane[p][i].phase := DONE;
        undefine lane[p][i].wait_slot;
      endif;
    endfor;
    unest[p] := 0;
  endfor;
  for n: place_t do undefine events[n]; endfor;
  fill := 0;
  for e: entry_t do
    free_entry(e);
    if PLANT != 10 then maintenance_queue[e] := false; endif;
  endfor;
  for s: slot_t do
    undefine slots[s];
    slots[s].occupied := false;
    slots[s].lock := LOCK_FREE;
  endfor;
  for k: key_t do
    undefine flow[k];
    flow[k].live := false;
  endfor;
  undefine move;
  move.stage := M_IDLE;
  undefine age;
  age.active := false;
  taken_over := true;
end;

startstate
begin
  for p: port_t do
    for i: index_t do
      undefine lane[p][i];
      lane[p][i].valid := false;
      undefine kept_pair[p][i];
      if PLANT = 20 | PLANT = 21 then kept_pair[p][i] := 0; endif;
    endfor;
    head[p] := 0;
    epoch[p] := 0;
    unest[p] := 0;
  endfor;
  for s: slot_t do
    undefine slots[s];
    slots[s].occupied := false;
    slots[s].lock := LOCK_FREE;
  endfor;
  for e: entry_t do
    undefine pending[e];
    pending[e].state := P_FREE;
    maintenance_queue[e] := false;
  endfor;
  for k: key_t do
    undefine flow[k];
    flow[k].live := false;
  endfor;
  undefine events;
  fill := 0;
  undefine move;
  move.stage := M_IDLE;
  undefine age;
  age.active := false;
  taken_over := false;
  epoch_changes := 0;

  -- an established flow of port 0 that stays for the whole run
  if KEY1_PRESENT then
    slots[0].occupied := true;
    slots[0].fp := 1;
    slots[0].rec.key := 1;
    slots[0].rec.permit := true;
    slots[0].rec.opener := 0;
    slots[0].rec.state := NEW;
    flow[1].live := true;
    flow[1].permit := true;
    flow[1].opener := 0;
    flow[1].state := NEW;
    unest[0] := 1;
  endif;
end;

-- lanes

ruleset p: port_t; k: key_t; kd: kind_t do
  rule "frame starts"
    k < KEYS & (p = 0 | k < KEYS1) & depth(p) < capacity(p) & kind_fits(k, kd) & !lookup_waiting(p)
    & (OVERLAP | !open_frame(p))
    -- a third frame is of key 0 behind one of key 1, or of key 1 behind two of key 0, to bound the states
    & (depth(p) < 2
       | (k = 0 & (key_at(p, 0) = 1 | key_at(p, 1) = 1))
       | (k = 1 & key_at(p, 0) = 0 & key_at(p, 1) = 0))
    & (p = 0 | kd != SYN | SYN1)
  ==>
  var i: index_t;
  begin
    i := next_index(p);
    undefine lane[p][i];
    lane[p][i].valid := true;
    lane[p][i].key := k;
    lane[p][i].kind := kd;
    lane[p][i].ended := false;
    lane[p][i].answered := false;
    lane[p][i].placed := false;
    lane[p][i].ahead := false;
    lane[p][i].hit := false;
    lane[p][i].strayed := false;
    lane[p][i].phase := QUEUED;
  end;
end;

ruleset p: port_t; i: index_t; stray: boolean do
  rule "lookup reaches match"
    lane[p][i].valid & (lane[p][i].phase = QUEUED | lane[p][i].phase = ROUND) & room()
    & !exists j: index_t do older(p, j, i) & lane[p][j].phase = QUEUED endexists
    & (lane[p][i].phase != QUEUED | places_taken(p) < 2)
    & (!stray | (STRAYS & p = 0 & !lane[p][i].strayed))
  ==>
  begin
    if stray then
      -- a false positive on another flow's fingerprint, or an image not yet known
      lane[p][i].strayed := true;
      lane[p][i].phase := ROUND;
    else
      lookup(p, i);
    endif;
    tidy();
  end;
end;

ruleset p: port_t; i: index_t do

  rule "blocked lookup is decided"
    lane[p][i].valid & lane[p][i].phase = BLOCKED & slots[lane[p][i].wait_slot].lock != LOCK_HOLD
  ==>
  begin
    lane[p][i].phase := QUEUED;
    undefine lane[p][i].wait_slot;
  end;

  rule "waiting state change replays"
    lane[p][i].valid & lane[p][i].phase = WAITING & slots[lane[p][i].wait_slot].lock = LOCK_FREE
    & !older_undecided(p, i)
    & (!earlier_wait(p, i, lane[p][i].wait_slot) | PLANT = 23)
  ==>
  var s: slot_t; k: key_t;
  begin
    s := lane[p][i].wait_slot;
    k := lane[p][i].key;
    if !(slots[s].occupied & slots[s].fp = k) then
      error "waiting state change lost its record";
    endif;
    if event_of(slots[s].rec, p, lane[p][i].kind) = SE_NONE then
      lane[p][i].phase := DONE;
      undefine lane[p][i].wait_slot;
    elsif lane[p][i].ended then
      if event_of(slots[s].rec, p, lane[p][i].kind) = SE_DELETE then check_newer_hit(p, i); endif;
      check_wait_order(s, p, i);
      apply_event(s, p, lane[p][i].kind);
      lane[p][i].phase := DONE;
      undefine lane[p][i].wait_slot;
    else
      take_hold(s, p, i);
    endif;
    tidy();
  end;
end;

ruleset p: port_t; i: index_t; g: boolean do
  rule "frame ends"
    lane[p][i].valid & !lane[p][i].ended & room()
    & !exists j: index_t do older(p, j, i) & !lane[p][j].ended endexists
    & lane[p][i].phase != BLOCKED & (!undecided(p, i) | PLANT = 5)
  ==>
  begin
    lane[p][i].good := g;
    end_status(p, i);
    undefine lane[p][i].good;
    tidy();
  end;
end;

ruleset p: port_t do
  rule "lane epoch changes"
    epoch_changes < EPOCHS & depth(p) > 0 & room() & !epoch_queued(p)
  ==>
  begin
    -- the match loop releases the old epoch's holds at once
    for i: index_t do
      if lane[p][i].valid & lane[p][i].phase = HELD & PLANT != 3 then
        for s: slot_t do
          if slots[s].lock = LOCK_HOLD & slots[s].holder_port = p & slots[s].holder_index = i then
            unlock(s);
          endif;
        endfor;
      endif;
      free_descriptor(p, i);
    endfor;
    head[p] := 0;
    epoch[p] := 1 - epoch[p];
    epoch_changes := epoch_changes + 1;
    renumber_waits();
    if PLANT != 9 then push(EV_EPOCH, p, 0, 0, 0, false, false); endif;
  end;
end;

-- new-flow unit

rule "new-flow unit takes an event"
  fill > 0
==>
begin
  take_event();
  tidy();
end;

ruleset e: entry_t do
  rule "released frame answered"
    pending[e].state = P_RELEASING & pending[e].length > 0
  ==>
  begin
    if pending[e].permit then
      answer(pending[e].list[0], V_FWD_NEW);
    else
      answer(pending[e].list[0], V_DROP_DENY);
    endif;
    detach(e, 0);
    tidy();
  end;

  rule "release ends"
    pending[e].state = P_RELEASING & pending[e].length = 0
    & (!handover_queued(e) | PLANT = 12 | (PLANT = 13 & !pending[e].closed))
  ==>
  var s: slot_t;
  begin
    s := pending[e].slot;
    if PLANT != 7 & !pending[e].closed then
      if slots[s].lock != LOCK_INSERT | slots[s].owner_entry != e then
        error "release finds its in-flight entry gone";
      endif;
      unlock(s);
    endif;
    if PLANT = 13 & handover_queued(e) then
      pending[e].closed := true;
    else
      free_entry(e);
    endif;
  end;

  rule "insert requested"
    pending[e].state = P_PENDING & pending[e].classified & !pending[e].requested & has_good(e)
  ==>
  begin
    pending[e].requested := true;
    maintenance_queue[e] := true;
  end;
end;

ruleset e: entry_t; permit: boolean do
  rule "classifier answers"
    pending[e].state = P_PENDING & !pending[e].classified
  ==>
  begin
    pending[e].classified := true;
    pending[e].permit := permit;
    if pending[e].replace & !permit then
      release_all(e, V_DROP_DENY);
    else
      check_abandon(e);
    endif;
    tidy();
  end;
end;

-- inserts, granted through the front from the maintenance queue

ruleset e: entry_t do
  rule "insert granted"
    maintenance_queue[e]
    & (pending[e].state != P_PENDING | !pending[e].requested
       | (!visible(pending[e].key) & free_slot_exists())
       | (visible(pending[e].key) & slots[slot_of(pending[e].key)].lock = LOCK_FREE & room()))
  ==>
  var k: key_t; s: slot_t;
  begin
    if pending[e].state != P_PENDING | !pending[e].requested then
      error "insert granted for an entry that did not request it";
    endif;
    maintenance_queue[e] := false;
    k := pending[e].key;
    if visible(k) then
      -- a permitted reclassification rewrites the deny record and is visible at once
      if !pending[e].replace then error "insert of a key that is present"; endif;
      s := slot_of(k);
      if slots[s].rec.permit then error "replace finds a permit record"; endif;
      unest[slots[s].rec.opener] := unest[slots[s].rec.opener] - 1;
      unest[pending[e].opener] := unest[pending[e].opener] + 1;
      slots[s].rec.permit := true;
      slots[s].rec.opener := pending[e].opener;
      slots[s].rec.state := NEW;
      slots[s].lock := LOCK_INSERT;
      slots[s].owner_entry := e;
      flow[k].permit := true;
      flow[k].opener := pending[e].opener;
      flow[k].state := NEW;
      pending[e].reserved := true;
      pending[e].shown := true;
      pending[e].slot := s;
      push(EV_VISIBLE, 0, 0, 0, e, false, false);
    else
      for t: slot_t do
        if !slots[t].occupied & slots[t].lock = LOCK_FREE then s := t; endif;
      endfor;
      pending[e].replace := false;
      pending[e].reserved := true;
      pending[e].slot := s;
      slots[s].lock := LOCK_INSERT;
      slots[s].owner_entry := e;
      slots[s].rec.key := k;
      slots[s].rec.permit := pending[e].permit;
      slots[s].rec.opener := pending[e].opener;
      slots[s].rec.state := NEW;
    endif;
  end;

  rule "insert becomes visible"
    pending[e].state = P_PENDING & pending[e].reserved & !pending[e].shown & room()
  ==>
  var s: slot_t; k: key_t;
  begin
    s := pending[e].slot;
    k := pending[e].key;
    if slots[s].lock != LOCK_INSERT | slots[s].owner_entry != e then error "insert finds its slot taken"; endif;
    if flow[k].live then error "duplicate insert"; endif;
    slots[s].occupied := true;
    slots[s].fp := k;
    unest[pending[e].opener] := unest[pending[e].opener] + 1;
    flow[k].live := true;
    flow[k].permit := pending[e].permit;
    flow[k].opener := pending[e].opener;
    flow[k].state := NEW;
    pending[e].shown := true;
    push(EV_VISIBLE, 0, 0, 0, e, false, false);
    if PLANT = 6 then pending[e].state := P_RELEASING; endif;
    if PLANT = 7 then unlock(s); endif;
  end;
end;

-- moves planned by the path search

ruleset s: slot_t do
  rule "path search plans a move"
    MAINTENANCE & move.stage = M_IDLE & slots[s].occupied & !slots[1 - s].occupied
  ==>
  begin
    move.stage := M_PLANNED;
    move.src := s;
    move.dst := 1 - s;
    move.fp := slots[s].fp;
  end;
end;

rule "move locks and re-checks"
  move.stage = M_PLANNED & slots[move.src].lock = LOCK_FREE & slots[move.dst].lock = LOCK_FREE
==>
begin
  if PLANT = 2
     | (slots[move.src].occupied & slots[move.src].fp = move.fp & !slots[move.dst].occupied) then
    slots[move.src].lock := LOCK_MOVE;
    slots[move.dst].lock := LOCK_MOVE;
    move.stage := M_LOCKED;
  else
    undefine move;
    move.stage := M_IDLE;
  endif;
end;

rule "move sets the destination"
  move.stage = M_LOCKED
==>
begin
  if PLANT = 1 then
    slots[move.src].occupied := false;
    undefine slots[move.src].fp;
    move.stage := M_SRC_CLEAR;
  else
    slots[move.dst].rec := slots[move.src].rec;
    slots[move.dst].occupied := true;
    slots[move.dst].fp := move.fp;
    move.stage := M_DST_SET;
  endif;
end;

rule "move clears the source"
  move.stage = M_DST_SET | move.stage = M_SRC_CLEAR
==>
begin
  if move.stage = M_SRC_CLEAR then
    slots[move.dst].rec := slots[move.src].rec;
    slots[move.dst].occupied := true;
    slots[move.dst].fp := move.fp;
  else
    slots[move.src].occupied := false;
    undefine slots[move.src].fp;
  endif;
  if slots[move.src].lock != LOCK_MOVE | slots[move.dst].lock != LOCK_MOVE then
    error "move finds its locks gone";
  endif;
  unlock(move.src);
  unlock(move.dst);

  -- waiting state changes follow the record to its new slot
  for p: port_t do
    for i: index_t do
      if lane[p][i].valid & lane[p][i].phase = WAITING & lane[p][i].wait_slot = move.src then
        lane[p][i].wait_slot := move.dst;
      endif;
    endfor;
  endfor;
  undefine move;
  move.stage := M_IDLE;
end;

-- aging

ruleset s: slot_t do
  rule "age check locks a slot"
    MAINTENANCE & !age.active & slots[s].occupied & slots[s].lock = LOCK_FREE
  ==>
  begin
    age.active := true;
    age.slot := s;
    slots[s].lock := LOCK_DELETE;
  end;
end;

ruleset expired: boolean do
  rule "age check decides"
    age.active
  ==>
  begin
    if slots[age.slot].lock != LOCK_DELETE | !slots[age.slot].occupied then
      error "age check finds its slot changed";
    endif;
    if expired then
      delete_slot(age.slot);
    else
      unlock(age.slot);
    endif;
    undefine age;
    age.active := false;
    tidy();
  end;
end;

-- takeover, once per run to bound the states

rule "sram_clk takeover"
  TAKEOVER & !taken_over
==>
begin
  takeover();
  tidy();
end;

-- properties

invariant "key in two slots outside a move"
  forall k: key_t do
    copies(k) <= 1
    | (move.stage = M_DST_SET & slots[move.src].fp = k & slots[move.dst].fp = k)
  endforall;

invariant "live flow missing from the table"
  forall k: key_t do !flow[k].live | visible(k) | move.stage = M_SRC_CLEAR endforall;

invariant "deleted flow present in the table"
  forall k: key_t do flow[k].live | !visible(k) endforall;

invariant "record differs from the reference"
  forall s: slot_t do
    !slots[s].occupied
    | (slots[s].rec.key = slots[s].fp
       & flow[slots[s].fp].live
       & slots[s].rec.permit = flow[slots[s].fp].permit
       & slots[s].rec.opener = flow[slots[s].fp].opener
       & slots[s].rec.state = flow[slots[s].fp].state)
  endforall;

invariant "unestablished count"
  forall p: port_t do unest[p] = reference_unest(p) endforall;

invariant "pending entry for a present flow"
  forall e: entry_t do
    pending[e].state != P_PENDING | pending[e].shown | !visible(pending[e].key)
    | (pending[e].replace & !slots[slot_of(pending[e].key)].rec.permit)
  endforall;

invariant "hold without a live request"
  forall s: slot_t do
    slots[s].lock != LOCK_HOLD
    | (lane[slots[s].holder_port][slots[s].holder_index].valid
       & lane[slots[s].holder_port][slots[s].holder_index].phase = HELD)
  endforall;

invariant "end status lost"
  forall p: port_t do forall i: index_t do
    !(lane[p][i].valid & lane[p][i].phase = ATTACHED & lane[p][i].ended)
    | queued(EV_END, p, i, epoch[p])
    | exists e: entry_t do exists n: position_t do
        attached_at(e, n, p, i, epoch[p]) & pending[e].list[n].ended
      endexists endexists
  endforall endforall;

invariant "attachment outlives its lane epoch"
  forall e: entry_t do forall n: position_t do
    pending[e].state = P_FREE | n >= pending[e].length
    | pending[e].list[n].epoch = epoch[pending[e].list[n].port]
    | epoch_queued(pending[e].list[n].port)
  endforall endforall;

invariant "lookup waits for a frame of another port"
  forall p: port_t do forall i: index_t do
    !(lane[p][i].valid & lane[p][i].phase = BLOCKED)
    | slots[lane[p][i].wait_slot].lock != LOCK_HOLD
    | slots[lane[p][i].wait_slot].holder_port = p
  endforall endforall;

liveness "engine drains"
  forall s: slot_t do slots[s].lock = LOCK_FREE endforall
  & forall e: entry_t do pending[e].state = P_FREE & !maintenance_queue[e] endforall
  & fill = 0 & move.stage = M_IDLE & !age.active
  & forall p: port_t do forall i: index_t do
      !lane[p][i].valid | (lane[p][i].phase = DONE & lane[p][i].answered)
    endforall endforall;
