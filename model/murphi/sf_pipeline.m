-- Slice pipeline model

-- Left out: stage A, D and T, which only add latency and are merged into the
-- skid buffer, G and M; the transport of background reads, which return the
-- merged row in the cycle they win the bank; a second bank in each way and
-- more than one row in a bank, so the image queue never fills; poisoned
-- entries and QUERY; more than two lookups and one notice a run, a request
-- that starts on an idle slice after the first, and a second read of a
-- module while one is outstanding; rsp_ready low outside an allocation, and
-- either ready low in a cycle that offers a request.

-- Each bank's image queue holds the entry of its one row. A hit or a way
-- buffer write that meets the drain of that entry takes it as a new entry in
-- the same cycle, and a hit's image in it is refreshed before it drains, as
-- is an image whose row took a write or drained in its X cycle. With one row
-- the queue is never full, so the reuse of a draining entry by another row's
-- write, and a hit sent to the way write buffer by a full queue, are not
-- reached. A hit's image takes its other slots from the merged row, where the
-- bank keeps the raw macro row, so in the model an image whose row drained in
-- its X cycle would be right even without its refresh.

const
  LINE_COUNT : 4;
  CONTEXTS : 2;
  SKID_DEPTH : 2;
  RSP_DEPTH : 2;
  ALLOC_DEPTH : 2;
  BUFFER_DEPTH : 2;
  BINV_DEPTH : 1;
  NOTICE_DEPTH : 2;
  LOOKUPS_MAX : 6;
  OUTSTANDING_MAX : 8;
  LOOKUP_BUDGET : 2;
  NOTICE_BUDGET : 1;
  DRAIN_CYCLES : 80;

  -- Drain in full after the last request; counterexample runs turn this off
  -- so that every step of a trace is a stored state
  FULL_DRAIN : true;

  -- Rules under test, each false gives the faulty rule
  REREAD_UNDER_LOCKS : true;
  EXCLUSIVE_OWNERS : true;
  BINV_AFTER_RESPONSES : true;
  WALK_WAITS_PAST_H_ONLY : true;
  HOLDS_BY_AGE : true;
  EVICTIONS_RESPECT_LOCKS : true;
  WINDOW_UNTIL_M : true;
  BINV_READY_FREE : true;
  STALE_IMAGES_REFRESHED : true;
  REUSED_ENTRIES_REFRESHED : true;

type
  module_t : 0..1;
  line_t : 1..LINE_COUNT;
  pos_t : 0..2;
  way_t : 0..1;
  ctx_t : 0..CONTEXTS-1;

  -- Presence has one bit a module. An entry is 0 when empty, else
  -- 4 * (line - 1) + presence, so clearing its last bit empties it.
  presence_t : 0..3;
  entry_t : 0..15;

  op_t : enum { READ_SHARED, READ_UNIQUE, INVALIDATE };
  holding_t : enum { ABSENT, PENDING, HOLDS, UPGRADING };
  read_t : enum { NO_READ, READ_WANTED, READ_DONE };

  -- INVALIDATE comes from the home agent and carries no module
  request_t : record
    op : op_t;
    line : line_t;
    module : module_t;
  end;

  skid_t : record
    op : op_t;
    line : line_t;
    module : module_t;
    notices_ahead : 0..NOTICE_DEPTH;
  end;

  -- Stages G and X
  front_t : record
    valid : boolean;
    op : op_t;
    line : line_t;
    module : module_t;
  end;

  -- Stage C, with the rows read at X and whether each row's image queue took
  -- a write or drained after that read
  bank_t : record
    valid : boolean;
    op : op_t;
    line : line_t;
    module : module_t;
    read : array [pos_t] of entry_t;
    stale : array [way_t] of boolean;
  end;

  -- Stage M, with the presence before the update and a miss's occupants
  result_t : record
    valid : boolean;
    op : op_t;
    line : line_t;
    module : module_t;
    presence : presence_t;
    occupant : array [way_t] of entry_t;
  end;

  response_t : record
    op : op_t;
    line : line_t;
    module : module_t;
    presence : presence_t;
  end;

  alloc_t : record
    line : line_t;
    module : module_t;
    occupant : array [way_t] of entry_t;
  end;

  binv_t : record
    line : line_t;
    presence : presence_t;
    responses_ahead : 0..RSP_DEPTH;
  end;

  notice_t : record
    line : line_t;
    module : module_t;
    lookups_ahead : 0..LOOKUPS_MAX;
  end;

  engine_phase_t : enum { ENGINE_WAITING, ENGINE_READING, ENGINE_WRITING };

  walk_phase_t : enum {
    WALK_IDLE, WALK_LOCKING, WALK_SETTLING, WALK_READING, WALK_LEVEL_TWO,
    WALK_CHOOSING, WALK_VICTIM_SETTLING, WALK_VICTIM_READING, WALK_COMMITTING
  };

  -- Candidates 0 and 1 are the level-one ways, 2 and 3 the level-two
  -- candidates reached from the occupants of way 0 and way 1
  candidate_t : 0..3;
  best_t : 0..4;
  symmetry_t : 0..15;
  choice_t : 0..83;

  walk_t : record
    phase : walk_phase_t;
    line : line_t;
    module : module_t;
    tag : array [way_t] of entry_t;
    trusted : array [way_t] of boolean;
    level_one : array [way_t] of entry_t;
    level_two : array [way_t] of entry_t;
    skipped : array [way_t] of boolean;
    inserting : boolean;
    choice : candidate_t;
    victim : entry_t;
    victim_trusted : boolean;
    read_state : array [pos_t] of read_t;
    read_value : array [pos_t] of entry_t;
  end;

  state_t : record
    -- Memories
    macro : array [pos_t] of entry_t;
    image_valid : array [way_t] of boolean;
    image_complete : array [way_t] of boolean;
    image_dirty : array [way_t] of array [pos_t] of boolean;
    image_value : array [way_t] of array [pos_t] of entry_t;
    image_turn : array [way_t] of boolean;
    buffer_count : array [way_t] of 0..BUFFER_DEPTH;
    buffer_pos : array [way_t] of array [0..BUFFER_DEPTH-1] of pos_t;
    buffer_value : array [way_t] of array [0..BUFFER_DEPTH-1] of entry_t;

    -- Lookup pipeline
    skid_count : 0..SKID_DEPTH;
    skid : array [0..SKID_DEPTH-1] of skid_t;
    g : front_t;
    x : front_t;
    c : bank_t;
    m : result_t;
    rsp_count : 0..RSP_DEPTH;
    rsp : array [0..RSP_DEPTH-1] of response_t;

    -- Move unit and walks
    alloc_count : 0..ALLOC_DEPTH;
    alloc : array [0..ALLOC_DEPTH-1] of alloc_t;
    walk : array [ctx_t] of walk_t;
    line_lock : array [ctx_t] of array [line_t] of boolean;
    pos_lock : array [ctx_t] of array [pos_t] of boolean;
    binv_count : 0..BINV_DEPTH;
    binv : array [0..BINV_DEPTH-1] of binv_t;

    -- Eviction engine, which handles the head notice
    notice_count : 0..NOTICE_DEPTH;
    notice : array [0..NOTICE_DEPTH-1] of notice_t;
    engine_phase : engine_phase_t;
    engine_read : array [way_t] of read_t;
    engine_value : array [way_t] of entry_t;
    engine_pos : pos_t;
    engine_entry : entry_t;

    -- Home agent, modules and the reference filter
    holding : array [module_t] of array [line_t] of holding_t;
    outstanding_count : 0..OUTSTANDING_MAX;
    outstanding : array [0..OUTSTANDING_MAX-1] of request_t;
    reference : array [line_t] of presence_t;
    lookups_left : 0..LOOKUP_BUDGET;
    notices_left : 0..NOTICE_BUDGET;
  end;

var
  st : state_t;

-- Table geometry

-- Way 0 is one row with slots p0 and p1, and way 1 one row with the single
-- slot p2. Odd lines use p0 and even lines p1 in way 0, and every line uses
-- p2, so two lines can share both positions, which the real hash never allows.
function way_of(p : pos_t) : way_t;
begin
  if p = 2 then
    return 1;
  end;
  return 0;
end;

function position(a : line_t; w : way_t) : pos_t;
begin
  if w = 1 then
    return 2;
  elsif a % 2 = 1 then
    return 0;
  end;
  return 1;
end;

function own_position(a : line_t; p : pos_t) : boolean;
begin
  return position(a, 0) = p | position(a, 1) = p;
end;

-- Entries and presence

function entry_line(e : entry_t) : line_t;
begin
  return e / 4 + 1;
end;

function entry_presence(e : entry_t) : presence_t;
begin
  return e % 4;
end;

function make_entry(a : line_t; p : presence_t) : entry_t;
begin
  if p = 0 then
    return 0;
  end;
  return 4 * (a - 1) + p;
end;

function holds_line(e : entry_t; a : line_t) : boolean;
begin
  return e != 0 & entry_line(e) = a;
end;

function has_module(p : presence_t; k : module_t) : boolean;
begin
  return (p / (k + 1)) % 2 = 1;
end;

function module_bit(k : module_t) : presence_t;
begin
  return k + 1;
end;

function with_module(p : presence_t; k : module_t) : presence_t;
begin
  return has_module(p, k) ? p : p + module_bit(k);
end;

function without_module(p : presence_t; k : module_t) : presence_t;
begin
  return has_module(p, k) ? p - module_bit(k) : p;
end;

function sharers(e : entry_t) : 0..2;
begin
  return e % 2 + (e / 2) % 2;
end;

-- Tags keep only the line, unless the walk trusts its stored occupants
function tag_of(e : entry_t) : entry_t;
begin
  if e = 0 | !REREAD_UNDER_LOCKS then
    return e;
  end;
  return make_entry(entry_line(e), 3);
end;

function is_read(op : op_t) : boolean;
begin
  return op = READ_SHARED | op = READ_UNIQUE;
end;

-- What a read of p returns: the youngest buffered write, else the image
-- queue's dirty slot, else the macro
function view(var s : state_t; p : pos_t) : entry_t;
var
  w : way_t;
  e : entry_t;
  found : boolean;
begin
  w := way_of(p);
  found := false;
  for i : 0..BUFFER_DEPTH-1 do
    if i < s.buffer_count[w] & s.buffer_pos[w][i] = p then
      e := s.buffer_value[w][i];
      found := true;
    end;
  end;
  if found then
    return e;
  elsif s.image_valid[w] & s.image_dirty[w][p] then
    return s.image_value[w][p];
  end;
  return s.macro[p];
end;

-- Pipeline queries

function lookups_after_h(var s : state_t) : 0..4;
begin
  return (s.g.valid ? 1 : 0) + (s.x.valid ? 1 : 0) + (s.c.valid ? 1 : 0) + (s.m.valid ? 1 : 0);
end;

function reads_after_h(var s : state_t) : 0..4;
begin
  return (s.g.valid & is_read(s.g.op) ? 1 : 0) + (s.x.valid & is_read(s.x.op) ? 1 : 0)
       + (s.c.valid & is_read(s.c.op) ? 1 : 0) + (s.m.valid & is_read(s.m.op) ? 1 : 0);
end;

-- Lookups in G, X and C hold a way write buffer credit in every way
function buffer_credits_held(var s : state_t) : 0..3;
begin
  return (s.g.valid ? 1 : 0) + (s.x.valid ? 1 : 0) + (s.c.valid ? 1 : 0);
end;

-- A lookup of the line has passed H and not yet passed M
function lookup_in_flight(var s : state_t; a : line_t) : boolean;
begin
  return (s.g.valid & s.g.line = a) | (s.x.valid & s.x.line = a)
       | (s.c.valid & s.c.line = a) | (s.m.valid & s.m.line = a);
end;

function lookup_before_h(var s : state_t; a : line_t) : boolean;
begin
  return exists i : 0..SKID_DEPTH-1 do i < s.skid_count & s.skid[i].line = a end;
end;

function notice_in_flight(var s : state_t; a : line_t) : boolean;
begin
  return s.engine_phase != ENGINE_WAITING & s.notice[0].line = a;
end;

function allocating(var s : state_t; a : line_t) : boolean;
begin
  return exists i : 0..ALLOC_DEPTH-1 do i < s.alloc_count & s.alloc[i].line = a end;
end;

function walk_locked(var s : state_t; a : line_t) : boolean;
begin
  return exists c : ctx_t do s.line_lock[c][a] end;
end;

function victim_locked(var s : state_t; a : line_t) : boolean;
begin
  return exists i : 0..BINV_DEPTH-1 do i < s.binv_count & s.binv[i].line = a end;
end;

function line_owned_by_other(var s : state_t; c : ctx_t; a : line_t) : boolean;
begin
  return victim_locked(s, a) | exists d : ctx_t do d != c & s.line_lock[d][a] end;
end;

function pos_owned_by_other(var s : state_t; c : ctx_t; p : pos_t) : boolean;
begin
  return exists d : ctx_t do d != c & s.pos_lock[d][p] end;
end;

-- Whether one of the oldest count lookups before M is of line a, taking them
-- oldest first: M, C, X, G, then the skid buffer
function older_lookup_of(var s : state_t; a : line_t; count : 0..LOOKUPS_MAX) : boolean;
var
  seen : 0..LOOKUPS_MAX;
begin
  seen := 0;
  if s.m.valid & seen < count then
    if s.m.line = a then
      return true;
    end;
    seen := seen + 1;
  end;
  if s.c.valid & seen < count then
    if s.c.line = a then
      return true;
    end;
    seen := seen + 1;
  end;
  if s.x.valid & seen < count then
    if s.x.line = a then
      return true;
    end;
    seen := seen + 1;
  end;
  if s.g.valid & seen < count then
    if s.g.line = a then
      return true;
    end;
    seen := seen + 1;
  end;
  for i : 0..SKID_DEPTH-1 do
    if i < s.skid_count & seen < count then
      if s.skid[i].line = a then
        return true;
      end;
      seen := seen + 1;
    end;
  end;
  return false;
end;

function quiescent(var s : state_t) : boolean;
begin
  return s.skid_count = 0 & !s.g.valid & !s.x.valid & !s.c.valid & !s.m.valid
       & s.rsp_count = 0 & s.alloc_count = 0 & s.binv_count = 0 & s.notice_count = 0
       & (forall c : ctx_t do s.walk[c].phase = WALK_IDLE end)
       & (forall w : way_t do !s.image_valid[w] & s.buffer_count[w] = 0 end);
end;

-- Walk helpers

procedure clear_reads(var k : walk_t);
begin
  for p : pos_t do
    k.read_state[p] := NO_READ;
  end;
  undefine k.read_value;
end;

procedure clear_walk(var k : walk_t);
begin
  k.phase := WALK_IDLE;
  undefine k.line;
  undefine k.module;
  undefine k.tag;
  undefine k.trusted;
  undefine k.level_one;
  undefine k.level_two;
  undefine k.skipped;
  undefine k.inserting;
  undefine k.choice;
  undefine k.victim;
  undefine k.victim_trusted;
  clear_reads(k);
end;

function reads_done(var k : walk_t) : boolean;
begin
  return forall p : pos_t do k.read_state[p] != READ_WANTED end;
end;

procedure release_locks(var s : state_t; c : ctx_t; keep_new_line : boolean);
begin
  for a : line_t do
    s.line_lock[c][a] := keep_new_line & a = s.walk[c].line;
  end;
  for p : pos_t do
    s.pos_lock[c][p] := false;
  end;
end;

-- A walk asks for its new line, the occupants its tags name and, with
-- exclusive owners, the new line's positions
function lock_grantable(var s : state_t; c : ctx_t) : boolean;
begin
  if !EXCLUSIVE_OWNERS then
    return true;
  end;
  for w : way_t do
    if pos_owned_by_other(s, c, position(s.walk[c].line, w)) then
      return false;
    end;
    if s.walk[c].tag[w] != 0 then
      if line_owned_by_other(s, c, entry_line(s.walk[c].tag[w])) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure take_locks(var s : state_t; c : ctx_t);
begin
  alias k : s.walk[c] do
    s.line_lock[c][k.line] := true;
    for w : way_t do
      if EXCLUSIVE_OWNERS then
        s.pos_lock[c][position(k.line, w)] := true;
      end;
      if k.tag[w] != 0 then
        s.line_lock[c][entry_line(k.tag[w])] := true;
      end;
      k.trusted[w] := !REREAD_UNDER_LOCKS & k.tag[w] != 0;
      if k.trusted[w] then
        k.trusted[w] := !lookup_in_flight(s, entry_line(k.tag[w]));
      end;
    end;
    k.phase := WALK_SETTLING;
  end;
end;

procedure restart_walk(var s : state_t; c : ctx_t);
begin
  release_locks(s, c, true);
  alias k : s.walk[c] do
    for w : way_t do
      k.tag[w] := tag_of(k.level_one[w]);
    end;
    undefine k.trusted;
    undefine k.level_one;
    undefine k.level_two;
    undefine k.skipped;
    undefine k.inserting;
    undefine k.choice;
    undefine k.victim;
    undefine k.victim_trusted;
    clear_reads(k);
    k.phase := WALK_LOCKING;
  end;
end;

function candidate_pos(var k : walk_t; n : candidate_t) : pos_t;
begin
  if n < 2 then
    return position(k.line, n);
  end;
  return position(entry_line(k.level_one[n - 2]), 3 - n);
end;

function candidate_entry(var k : walk_t; n : candidate_t) : entry_t;
begin
  if n < 2 then
    return k.level_one[n];
  end;
  return k.level_two[n - 2];
end;

function candidate_eligible(var s : state_t; c : ctx_t; n : candidate_t) : boolean;
var
  e : entry_t;
begin
  if n >= 2 then
    if s.walk[c].skipped[n - 2] then
      return false;
    end;
  end;
  if !EXCLUSIVE_OWNERS then
    return true;
  end;
  if pos_owned_by_other(s, c, candidate_pos(s.walk[c], n)) then
    return false;
  end;
  e := candidate_entry(s.walk[c], n);
  if e != 0 then
    if line_owned_by_other(s, c, entry_line(e)) then
      return false;
    end;
  end;
  return true;
end;

-- Lowest cost, then lowest number, and 4 when none is eligible
function best_candidate(var s : state_t; c : ctx_t) : best_t;
var
  best : best_t;
  cost : 0..2;
  best_cost : 0..2;
begin
  best := 4;
  best_cost := 2;
  for n : candidate_t do
    if candidate_eligible(s, c, n) then
      cost := sharers(candidate_entry(s.walk[c], n));
      if best = 4 | cost < best_cost then
        best := n;
        best_cost := cost;
      end;
    end;
  end;
  return best;
end;

-- Whether a line the walk has locked, or only its victim, still has a
-- request in flight; the locks come from one state and the requests from
-- another, so that a walk can settle in the cycle its lock is granted
function walk_must_wait(var locks : state_t; var pipe : state_t; c : ctx_t;
                        victim_only : boolean) : boolean;
begin
  for a : line_t do
    if locks.line_lock[c][a] & (!victim_only | holds_line(locks.walk[c].victim, a)) then
      if lookup_in_flight(pipe, a) then
        return true;
      elsif !WALK_WAITS_PAST_H_ONLY & lookup_before_h(pipe, a) then
        return true;
      elsif EVICTIONS_RESPECT_LOCKS & notice_in_flight(pipe, a) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Buffered writes

-- Room left once the lookups that hold credits are served
function buffer_room(var s : state_t; w : way_t) : 0..BUFFER_DEPTH;
begin
  if s.buffer_count[w] + buffer_credits_held(s) >= BUFFER_DEPTH then
    return 0;
  end;
  return BUFFER_DEPTH - s.buffer_count[w] - buffer_credits_held(s);
end;

procedure buffer_write(var s : state_t; p : pos_t; e : entry_t);
var
  w : way_t;
begin
  w := way_of(p);
  assert s.buffer_count[w] < BUFFER_DEPTH "way write buffer overflow";
  s.buffer_pos[w][s.buffer_count[w]] := p;
  s.buffer_value[w][s.buffer_count[w]] := e;
  s.buffer_count[w] := s.buffer_count[w] + 1;
end;

procedure pop_buffer(var s : state_t; w : way_t);
begin
  for i : 0..BUFFER_DEPTH-1 do
    if i + 1 < s.buffer_count[w] then
      s.buffer_pos[w][i] := s.buffer_pos[w][i + 1];
      s.buffer_value[w][i] := s.buffer_value[w][i + 1];
    end;
  end;
  s.buffer_count[w] := s.buffer_count[w] - 1;
  undefine s.buffer_pos[w][s.buffer_count[w]];
  undefine s.buffer_value[w][s.buffer_count[w]];
end;

procedure clear_image(var s : state_t; w : way_t);
begin
  s.image_valid[w] := false;
  undefine s.image_complete[w];
  for p : pos_t do
    s.image_dirty[w][p] := false;
  end;
  undefine s.image_value[w];
end;

-- An entry of way 1 has no clean slot, so it is complete without an image
procedure new_image(var s : state_t; w : way_t; p : pos_t; e : entry_t);
begin
  s.image_valid[w] := true;
  s.image_complete[w] := (w = 1);
  for r : pos_t do
    s.image_dirty[w][r] := (r = p);
  end;
  undefine s.image_value[w];
  s.image_value[w][p] := e;
end;

procedure merge_image(var s : state_t; w : way_t; p : pos_t; e : entry_t);
begin
  s.image_dirty[w][p] := true;
  s.image_value[w][p] := e;
end;

-- Home agent

procedure drop_line(var s : state_t; k : module_t; a : line_t);
begin
  if s.holding[k][a] = HOLDS then
    s.holding[k][a] := ABSENT;
  elsif s.holding[k][a] = UPGRADING then
    s.holding[k][a] := PENDING;
  end;
end;

function binv_offered(var s : state_t) : boolean;
begin
  return s.binv_count > 0 & s.binv[0].responses_ahead = 0;
end;

function outstanding_line(var s : state_t; a : line_t) : boolean;
begin
  return exists i : 0..OUTSTANDING_MAX-1 do
    i < s.outstanding_count & s.outstanding[i].line = a
  end;
end;

-- The faulty home agent holds binv_ready low while it waits for a response of
-- the victim line
function binv_ready_allowed(var s : state_t) : boolean;
begin
  return BINV_READY_FREE | !outstanding_line(s, s.binv[0].line);
end;

procedure take_response(var s : state_t);
var
  r : response_t;
begin
  r := s.rsp[0];
  for i : 0..RSP_DEPTH-1 do
    if i + 1 < RSP_DEPTH then
      s.rsp[i] := s.rsp[i + 1];
    end;
  end;
  undefine s.rsp[RSP_DEPTH-1];
  s.rsp_count := s.rsp_count - 1;
  for i : 0..BINV_DEPTH-1 do
    if i < s.binv_count & s.binv[i].responses_ahead > 0 then
      s.binv[i].responses_ahead := s.binv[i].responses_ahead - 1;
    end;
  end;

  -- Check the order
  if s.outstanding_count = 0 then
    error "response without an outstanding lookup";
  end;
  if s.outstanding[0].op != r.op | s.outstanding[0].line != r.line then
    error "response out of lookup order";
  end;
  if is_read(r.op) then
    if s.outstanding[0].module != r.module then
      error "response out of lookup order";
    end;
  end;
  for i : 0..OUTSTANDING_MAX-1 do
    if i + 1 < OUTSTANDING_MAX then
      s.outstanding[i] := s.outstanding[i + 1];
    end;
  end;
  undefine s.outstanding[OUTSTANDING_MAX-1];
  s.outstanding_count := s.outstanding_count - 1;

  -- Snoop and grant
  if r.op = INVALIDATE then
    for k : module_t do
      if has_module(r.presence, k) then
        drop_line(s, k, r.line);
      end;
    end;
  else
    if s.holding[r.module][r.line] != PENDING & s.holding[r.module][r.line] != UPGRADING then
      error "grant to a module that did not ask";
    end;
    if r.op = READ_UNIQUE then
      for k : module_t do
        if k != r.module & has_module(r.presence, k) then
          drop_line(s, k, r.line);
        end;
      end;
    end;
    s.holding[r.module][r.line] := HOLDS;
  end;
end;

procedure take_binv(var s : state_t);
begin
  for k : module_t do
    if has_module(s.binv[0].presence, k) then
      drop_line(s, k, s.binv[0].line);
    end;
  end;
  for i : 0..BINV_DEPTH-1 do
    if i + 1 < BINV_DEPTH then
      s.binv[i] := s.binv[i + 1];
    end;
  end;
  undefine s.binv[BINV_DEPTH-1];
  s.binv_count := s.binv_count - 1;
end;

-- Hold checks

function h_holds(var s : state_t; var l : skid_t) : boolean;
begin
  -- Same-line window
  if (s.g.valid & s.g.line = l.line) | (s.x.valid & s.x.line = l.line)
     | (s.c.valid & s.c.line = l.line) then
    return true;
  end;
  if WINDOW_UNTIL_M & s.m.valid & s.m.line = l.line then
    return true;
  end;

  -- Older notice queued or in flight
  for i : 0..NOTICE_DEPTH-1 do
    if i < s.notice_count & (i < l.notices_ahead | !HOLDS_BY_AGE) then
      if s.notice[i].line = l.line then
        return true;
      end;
    end;
  end;

  return allocating(s, l.line) | walk_locked(s, l.line) | victim_locked(s, l.line);
end;

function h_has_credits(var s : state_t; var l : skid_t) : boolean;
begin
  if s.rsp_count + lookups_after_h(s) >= RSP_DEPTH then
    return false;
  elsif is_read(l.op) & s.alloc_count + reads_after_h(s) >= ALLOC_DEPTH then
    return false;
  end;
  return forall w : way_t do s.buffer_count[w] + buffer_credits_held(s) < BUFFER_DEPTH end;
end;

function engine_holds(var s : state_t) : boolean;
var
  a : line_t;
begin
  a := s.notice[0].line;
  if HOLDS_BY_AGE then
    if older_lookup_of(s, a, s.notice[0].lookups_ahead) then
      return true;
    end;
  elsif older_lookup_of(s, a, LOOKUPS_MAX) then
    return true;
  end;
  return EVICTIONS_RESPECT_LOCKS & (allocating(s, a) | walk_locked(s, a) | victim_locked(s, a));
end;

-- One cycle

procedure grant_lock(var s : state_t; var cur : state_t);
var
  granted : boolean;
  started : boolean;
  best : best_t;
begin
  granted := false;
  for c : ctx_t do
    if !granted & cur.walk[c].phase = WALK_CHOOSING then
      best := best_candidate(cur, c);
      if best >= 2 & best < 4 then
        alias k : s.walk[c] do
          k.choice := best;
          k.victim := candidate_entry(cur.walk[c], best);
          if EXCLUSIVE_OWNERS then
            s.pos_lock[c][candidate_pos(cur.walk[c], best)] := true;
          end;
          if k.victim != 0 then
            s.line_lock[c][entry_line(k.victim)] := true;
          end;
          k.victim_trusted := !REREAD_UNDER_LOCKS;
          if k.victim_trusted & k.victim != 0 then
            k.victim_trusted := !lookup_in_flight(cur, entry_line(k.victim));
          end;
          k.phase := WALK_VICTIM_SETTLING;
        end;
        granted := true;
      end;
    end;
    if !granted & cur.walk[c].phase = WALK_LOCKING & lock_grantable(cur, c) then
      take_locks(s, c);
      granted := true;
    end;
  end;

  -- The oldest miss waits, holding nothing, until it can lock its lines
  if !granted & cur.alloc_count > 0 then
    started := false;
    for c : ctx_t do
      if !started & cur.walk[c].phase = WALK_IDLE then
        started := true;
        s.walk[c].line := cur.alloc[0].line;
        s.walk[c].module := cur.alloc[0].module;
        s.walk[c].tag := cur.alloc[0].occupant;
        if lock_grantable(s, c) then
          take_locks(s, c);
          for i : 0..ALLOC_DEPTH-1 do
            if i + 1 < ALLOC_DEPTH then
              s.alloc[i] := s.alloc[i + 1];
            end;
          end;
          undefine s.alloc[ALLOC_DEPTH-1];
          s.alloc_count := s.alloc_count - 1;
        else
          clear_walk(s.walk[c]);
        end;
      end;
    end;
  end;
end;

procedure arbitrate(var s : state_t; var cur : state_t;
                    var image_grant : array [way_t] of boolean);
var
  found : boolean;
  reader : 0..CONTEXTS+1;
begin
  for v : way_t do
    image_grant[v] := false;
    reader := CONTEXTS + 1;
    if !cur.g.valid then
      found := false;
      if cur.engine_phase = ENGINE_READING & cur.engine_read[v] = READ_WANTED then
        found := true;
        reader := CONTEXTS;
      end;
      for c : ctx_t do
        for p : pos_t do
          if !found & way_of(p) = v & cur.walk[c].read_state[p] = READ_WANTED then
            found := true;
            reader := c;
          end;
        end;
      end;

      -- Alternate between the image queue and the background reads
      if cur.image_valid[v] & (!found | cur.image_turn[v]) then
        image_grant[v] := true;
        reader := CONTEXTS + 1;
      end;
      if cur.image_valid[v] & found then
        s.image_turn[v] := !cur.image_turn[v];
      end;

      -- Serve a background read with the merged row
      if reader = CONTEXTS then
        s.engine_read[v] := READ_DONE;
        s.engine_value[v] := view(cur, position(cur.notice[0].line, v));
      elsif reader < CONTEXTS then
        for p : pos_t do
          if way_of(p) = v & cur.walk[reader].read_state[p] = READ_WANTED then
            s.walk[reader].read_state[p] := READ_DONE;
            s.walk[reader].read_value[p] := view(cur, p);
          end;
        end;
      end;
    end;
  end;
end;

procedure bank_stage(var s : state_t; var cur : state_t;
                     var image_written : array [way_t] of boolean;
                     var drained : array [way_t] of boolean);
var
  a : line_t;
  hit : boolean;
  hit_pos : pos_t;
  old : entry_t;
  e : entry_t;
  w : way_t;
begin
  undefine s.m;
  s.m.valid := cur.c.valid;
  if !cur.c.valid then
    return;
  end;
  a := cur.c.line;
  s.m.op := cur.c.op;
  s.m.line := a;
  undefine s.m.module;
  if is_read(cur.c.op) then
    s.m.module := cur.c.module;
  end;
  undefine s.m.occupant;

  hit := false;
  for v : way_t do
    if holds_line(cur.c.read[position(a, v)], a) then
      hit := true;
      hit_pos := position(a, v);
    end;
  end;
  if hit then
    old := cur.c.read[hit_pos];
  else
    old := 0;
  end;
  s.m.presence := entry_presence(old);
  if s.m.presence != cur.reference[a] then
    error "response does not reflect the older requests";
  end;

  if !hit then
    if is_read(cur.c.op) then
      for v : way_t do
        s.m.occupant[v] := tag_of(cur.c.read[position(a, v)]);
      end;
    end;
    return;
  end;

  switch cur.c.op
    case READ_SHARED:
      e := make_entry(a, with_module(entry_presence(old), cur.c.module));
    case READ_UNIQUE:
      e := make_entry(a, module_bit(cur.c.module));
    case INVALIDATE:
      e := 0;
  end;
  s.reference[a] := entry_presence(e);

  -- Write a changed entry through its own bank
  if e != old then
    w := way_of(hit_pos);
    if cur.buffer_count[w] > 0 then
      buffer_write(s, hit_pos, e);
      return;
    end;
    image_written[w] := true;
    if s.image_valid[w] then
      merge_image(s, w, hit_pos, e);
    else
      -- Refresh an image that missed a write made in its X cycle, or its
      -- drain would undo that write. An image that takes the place of its
      -- row's draining entry is refreshed whatever its X cycle saw.
      new_image(s, w, hit_pos, e);
      if drained[w] then
        s.image_complete[w] := w = 1 | !(STALE_IMAGES_REFRESHED & REUSED_ENTRIES_REFRESHED);
      else
        s.image_complete[w] := w = 1 | !(STALE_IMAGES_REFRESHED & cur.c.stale[w]);
      end;
      for r : pos_t do
        if way_of(r) = w & r != hit_pos then
          s.image_value[w][r] := cur.c.read[r];
        end;
      end;
    end;
  end;
end;

procedure result_stage(var s : state_t; var cur : state_t);
begin
  if !cur.m.valid then
    return;
  end;
  alias r : s.rsp[s.rsp_count] do
    r.op := cur.m.op;
    r.line := cur.m.line;
    if is_read(cur.m.op) then
      r.module := cur.m.module;
    end;
    r.presence := cur.m.presence;
  end;
  s.rsp_count := s.rsp_count + 1;
  if cur.m.presence = 0 & is_read(cur.m.op) then
    alias n : s.alloc[s.alloc_count] do
      n.line := cur.m.line;
      n.module := cur.m.module;
      n.occupant := cur.m.occupant;
    end;
    s.alloc_count := s.alloc_count + 1;
    s.reference[cur.m.line] := module_bit(cur.m.module);
  end;
  for i : 0..NOTICE_DEPTH-1 do
    if i < s.notice_count & s.notice[i].lookups_ahead > 0 then
      s.notice[i].lookups_ahead := s.notice[i].lookups_ahead - 1;
    end;
  end;
end;

-- Read the new line's positions once nothing of its locked lines is in flight
procedure settle(var s : state_t; var pipe : state_t; c : ctx_t);
var
  p : pos_t;
begin
  alias k : s.walk[c] do
    if !walk_must_wait(s, pipe, c, false) then
      for v : way_t do
        p := position(k.line, v);
        if k.trusted[v] then
          k.read_state[p] := READ_DONE;
          k.read_value[p] := k.tag[v];
        else
          k.read_state[p] := READ_WANTED;
        end;
      end;
      k.phase := WALK_READING;
    end;
  end;
end;

-- Read the victim's position again once nothing of it is in flight
procedure settle_victim(var s : state_t; var pipe : state_t; c : ctx_t);
begin
  alias k : s.walk[c] do
    if !walk_must_wait(s, pipe, c, true) then
      if k.victim_trusted then
        k.phase := WALK_COMMITTING;
      else
        k.read_state[candidate_pos(k, k.choice)] := READ_WANTED;
        k.phase := WALK_VICTIM_READING;
      end;
    end;
  end;
end;

-- Commit once the way buffers and the back-invalidation queue have room
procedure commit(var s : state_t; c : ctx_t; var room : array [way_t] of 0..BUFFER_DEPTH);
var
  ready : boolean;
  w : way_t;
begin
  alias k : s.walk[c] do
    if k.inserting then
      ready := room[k.choice] > 0;
    elsif k.choice < 2 then
      ready := room[k.choice] > 0 & s.binv_count < BINV_DEPTH;
    else
      ready := room[0] > 0 & room[1] > 0 & (k.victim = 0 | s.binv_count < BINV_DEPTH);
    end;
    if !ready then
      k.phase := WALK_COMMITTING;
      return;
    end;

    if k.inserting | k.choice < 2 then
      w := k.choice;
    else
      w := k.choice - 2;
      buffer_write(s, candidate_pos(k, k.choice), k.level_one[w]);
      room[1 - w] := room[1 - w] - 1;
    end;
    buffer_write(s, position(k.line, w), make_entry(k.line, module_bit(k.module)));
    room[w] := room[w] - 1;
    if !k.inserting & k.victim != 0 then
      alias b : s.binv[s.binv_count] do
        b.line := entry_line(k.victim);
        b.presence := entry_presence(k.victim);
        b.responses_ahead := BINV_AFTER_RESPONSES ? s.rsp_count : 0;
      end;
      s.binv_count := s.binv_count + 1;
      s.reference[entry_line(k.victim)] := 0;
    end;
    release_locks(s, c, false);
    clear_walk(k);
  end;
end;

-- Choose among the candidates; a level-two choice waits for the lock table
procedure choose(var s : state_t; c : ctx_t);
var
  best : best_t;
begin
  alias k : s.walk[c] do
    best := best_candidate(s, c);
    if best = 4 then
      restart_walk(s, c);
    elsif best < 2 then
      k.choice := best;
      k.victim := k.level_one[best];
      k.victim_trusted := k.trusted[best];
      k.phase := WALK_VICTIM_SETTLING;
    else
      k.phase := WALK_CHOOSING;
    end;
  end;
end;

procedure step_walk(var s : state_t; var cur : state_t; c : ctx_t;
                    var room : array [way_t] of 0..BUFFER_DEPTH);
var
  mismatch : boolean;
  p : pos_t;
  q : pos_t;
  e : entry_t;
begin
  alias k : s.walk[c] do
    switch cur.walk[c].phase
      case WALK_IDLE, WALK_LOCKING:
        -- Settle in the cycle the locks are granted
        if k.phase = WALK_SETTLING then
          settle(s, cur, c);
        end;

      case WALK_SETTLING:
        settle(s, cur, c);

      case WALK_READING:
        if reads_done(cur.walk[c]) then
          mismatch := false;
          for v : way_t do
            k.level_one[v] := cur.walk[c].read_value[position(k.line, v)];
            if k.level_one[v] != 0 then
              if k.tag[v] = 0 then
                mismatch := true;
              elsif entry_line(k.tag[v]) != entry_line(k.level_one[v]) then
                mismatch := true;
              end;
            end;
          end;
          clear_reads(k);
          if mismatch then
            restart_walk(s, c);
            return;
          end;

          -- Insert at the lowest empty way, else read level two
          k.inserting := false;
          for v : way_t do
            if !k.inserting & k.level_one[v] = 0 then
              p := position(k.line, v);
              if EXCLUSIVE_OWNERS then
                k.inserting := true;
              elsif !pos_owned_by_other(cur, c, p) then
                k.inserting := true;
                s.pos_lock[c][p] := true;
              end;
              if k.inserting then
                k.choice := v;
              end;
            end;
          end;
          if k.inserting then
            commit(s, c, room);
          else
            for v : way_t do
              k.skipped[v] := true;
              if k.level_one[v] != 0 then
                q := position(entry_line(k.level_one[v]), 1 - v);
                k.skipped[v] := own_position(k.line, q);
                if !k.skipped[v] then
                  k.read_state[q] := READ_WANTED;
                end;
              end;
            end;
            k.phase := WALK_LEVEL_TWO;
          end;
        end;

      case WALK_LEVEL_TWO:
        if reads_done(cur.walk[c]) then
          for v : way_t do
            if !k.skipped[v] then
              k.level_two[v] := cur.walk[c].read_value[position(entry_line(k.level_one[v]), 1 - v)];
            end;
          end;
          clear_reads(k);
          choose(s, c);
        end;

      case WALK_CHOOSING:
        -- A level-two victim was locked by the lock table in this cycle
        if k.phase = WALK_VICTIM_SETTLING then
          settle_victim(s, cur, c);
        else
          choose(s, c);
        end;

      case WALK_VICTIM_SETTLING:
        settle_victim(s, cur, c);

      case WALK_VICTIM_READING:
        if reads_done(cur.walk[c]) then
          e := cur.walk[c].read_value[candidate_pos(cur.walk[c], k.choice)];
          clear_reads(k);
          if e = k.victim then
            commit(s, c, room);
          else
            restart_walk(s, c);
          end;
        end;

      case WALK_COMMITTING:
        commit(s, c, room);
    end;
  end;
end;

procedure step_engine(var s : state_t; var cur : state_t; starts : boolean;
                      var room : array [way_t] of 0..BUFFER_DEPTH);
var
  found : boolean;
begin
  if starts then
    s.engine_phase := ENGINE_READING;
    for v : way_t do
      s.engine_read[v] := READ_WANTED;
    end;
  elsif cur.engine_phase = ENGINE_READING
        & forall v : way_t do cur.engine_read[v] = READ_DONE end then
    found := false;
    for v : way_t do
      if holds_line(cur.engine_value[v], cur.notice[0].line) then
        if has_module(entry_presence(cur.engine_value[v]), cur.notice[0].module) then
          found := true;
          s.engine_pos := position(cur.notice[0].line, v);
          s.engine_entry := make_entry(cur.notice[0].line,
            without_module(entry_presence(cur.engine_value[v]), cur.notice[0].module));
        end;
      end;
    end;
    for v : way_t do
      s.engine_read[v] := NO_READ;
    end;
    undefine s.engine_value;
    s.engine_phase := found ? ENGINE_WRITING : ENGINE_WAITING;
  end;

  if s.engine_phase = ENGINE_WRITING & room[way_of(s.engine_pos)] > 0 then
    buffer_write(s, s.engine_pos, s.engine_entry);
    room[way_of(s.engine_pos)] := room[way_of(s.engine_pos)] - 1;
    s.reference[s.notice[0].line] := entry_presence(s.engine_entry);
    undefine s.engine_pos;
    undefine s.engine_entry;
    s.engine_phase := ENGINE_WAITING;
  end;

  -- Retire the notice
  if cur.engine_phase != ENGINE_WAITING & s.engine_phase = ENGINE_WAITING then
    for i : 0..NOTICE_DEPTH-1 do
      if i + 1 < NOTICE_DEPTH then
        s.notice[i] := s.notice[i + 1];
      end;
    end;
    undefine s.notice[NOTICE_DEPTH-1];
    s.notice_count := s.notice_count - 1;
    for i : 0..SKID_DEPTH-1 do
      if i < s.skid_count & s.skid[i].notices_ahead > 0 then
        s.skid[i].notices_ahead := s.skid[i].notices_ahead - 1;
      end;
    end;
  end;
end;

procedure clock(var s : state_t;
                lookup_offered : boolean; op : op_t; a : line_t; requester : module_t;
                notice_offered : boolean; na : line_t; nm : module_t;
                rsp_ready : boolean; binv_ready : boolean);
var
  cur : state_t;
  pass_h : boolean;
  engine_starts : boolean;
  image_grant : array [way_t] of boolean;
  image_written : array [way_t] of boolean;
  drained : array [way_t] of boolean;
  room : array [way_t] of 0..BUFFER_DEPTH;
begin
  cur := s;

  -- Set this cycle's lock first, since H and the engine see it at once
  grant_lock(s, cur);
  pass_h := cur.skid_count > 0;
  if pass_h then
    pass_h := !h_holds(s, cur.skid[0]) & h_has_credits(cur, cur.skid[0]);
  end;
  engine_starts := cur.notice_count > 0 & cur.engine_phase = ENGINE_WAITING;
  if engine_starts then
    engine_starts := !engine_holds(s);
  end;

  -- Banks
  arbitrate(s, cur, image_grant);
  for v : way_t do
    drained[v] := image_grant[v] & cur.image_complete[v];
    if drained[v] then
      for r : pos_t do
        if way_of(r) = v then
          s.macro[r] := cur.image_value[v][r];
        end;
      end;
      clear_image(s, v);
    end;
  end;

  -- Hand the oldest buffered write of each way to its image queue. A write
  -- that meets its row's drain takes the draining entry as a new one, which
  -- has no image.
  for v : way_t do
    image_written[v] := cur.buffer_count[v] > 0;
    if cur.buffer_count[v] > 0 then
      if s.image_valid[v] then
        merge_image(s, v, cur.buffer_pos[v][0], cur.buffer_value[v][0]);
      else
        new_image(s, v, cur.buffer_pos[v][0], cur.buffer_value[v][0]);
      end;
      pop_buffer(s, v);
    end;
  end;

  -- Stage X samples the merged rows
  undefine s.c;
  s.c.valid := cur.x.valid;
  if cur.x.valid then
    s.c.op := cur.x.op;
    s.c.line := cur.x.line;
    if is_read(cur.x.op) then
      s.c.module := cur.x.module;
    end;
    for r : pos_t do
      s.c.read[r] := view(cur, r);
    end;
  end;

  bank_stage(s, cur, image_written, drained);
  if s.c.valid then
    for v : way_t do
      s.c.stale[v] := image_written[v] | drained[v];
    end;
  end;
  result_stage(s, cur);

  -- Advance G to X and H to G
  s.x := cur.g;
  undefine s.g;
  s.g.valid := pass_h;
  if pass_h then
    s.g.op := cur.skid[0].op;
    s.g.line := cur.skid[0].line;
    if is_read(cur.skid[0].op) then
      s.g.module := cur.skid[0].module;
    end;
    for i : 0..SKID_DEPTH-1 do
      if i + 1 < SKID_DEPTH then
        s.skid[i] := s.skid[i + 1];
      end;
    end;
    undefine s.skid[SKID_DEPTH-1];
    s.skid_count := s.skid_count - 1;
  end;

  -- Home agent
  if rsp_ready & cur.rsp_count > 0 then
    take_response(s);
  end;
  if binv_ready & binv_offered(cur) & binv_ready_allowed(cur) then
    take_binv(s);
  end;

  -- Walks, then the eviction engine, share the buffer room left by H
  for v : way_t do
    room[v] := buffer_room(s, v);
  end;
  for c : ctx_t do
    step_walk(s, cur, c, room);
  end;
  step_engine(s, cur, engine_starts, room);

  -- Fill the clean slots of an image read this cycle
  for v : way_t do
    if image_grant[v] & !cur.image_complete[v] then
      for r : pos_t do
        if way_of(r) = v & !s.image_dirty[v][r] then
          s.image_value[v][r] := cur.macro[r];
        end;
      end;
      s.image_complete[v] := true;
    end;
  end;

  -- Ports take a notice, then a lookup
  if notice_offered then
    alias n : s.notice[s.notice_count] do
      n.line := na;
      n.module := nm;
      n.lookups_ahead := lookups_after_h(s) + s.skid_count;
    end;
    s.notice_count := s.notice_count + 1;
    s.holding[nm][na] := ABSENT;
    s.notices_left := s.notices_left - 1;
  end;
  if lookup_offered then
    alias n : s.skid[s.skid_count] do
      n.op := op;
      n.line := a;
      n.notices_ahead := s.notice_count;
      if is_read(op) then
        n.module := requester;
      else
        undefine n.module;
      end;
    end;
    alias o : s.outstanding[s.outstanding_count] do
      o.op := op;
      o.line := a;
      if is_read(op) then
        o.module := requester;
      else
        undefine o.module;
      end;
    end;
    s.skid_count := s.skid_count + 1;
    s.outstanding_count := s.outstanding_count + 1;
    if is_read(op) then
      s.holding[requester][a] := s.holding[requester][a] = HOLDS ? UPGRADING : PENDING;
    end;
    s.lookups_left := s.lookups_left - 1;
  end;
end;

-- Home agent offers

function module_busy(var s : state_t; k : module_t) : boolean;
begin
  return exists b : line_t do
    s.holding[k][b] = PENDING | s.holding[k][b] = UPGRADING
  end;
end;

function invalidate_outstanding(var s : state_t) : boolean;
begin
  return exists i : 0..OUTSTANDING_MAX-1 do
    i < s.outstanding_count & s.outstanding[i].op = INVALIDATE
  end;
end;

function lookup_acceptable(var s : state_t; op : op_t; a : line_t; k : module_t) : boolean;
begin
  if s.lookups_left = 0 | s.skid_count = SKID_DEPTH then
    return false;
  elsif op = INVALIDATE then
    return k = 0 & !invalidate_outstanding(s);
  elsif module_busy(s, k) then
    return false;
  elsif op = READ_SHARED then
    return s.holding[k][a] = ABSENT;
  end;
  return s.holding[k][a] = ABSENT | s.holding[k][a] = HOLDS;
end;

-- A module evicts only when the port takes its notice at once, so that its
-- own next lookup of the line can't overtake the notice
function notice_acceptable(var s : state_t; a : line_t; k : module_t) : boolean;
begin
  return s.notices_left > 0 & s.notice_count < NOTICE_DEPTH & s.holding[k][a] = HOLDS;
end;

-- The home agent may hold rsp_ready low only while an allocation or a
-- back-invalidation is under way, where the order of responses matters
function walk_active(var s : state_t) : boolean;
begin
  return s.alloc_count > 0 | s.binv_count > 0
       | exists c : ctx_t do s.walk[c].phase != WALK_IDLE end;
end;

function readies_allowed(var s : state_t; r : boolean; b : boolean) : boolean;
begin
  if !r & (s.rsp_count = 0 | !walk_active(s)) then
    return false;
  elsif !b & (!binv_offered(s) | !binv_ready_allowed(s)) then
    return false;
  end;
  return true;
end;

-- Deadlock checks

-- Once no walk, allocation, notice, back-invalidation or read is left, each
-- cycle only moves work forward, so the rest can't loop, and the stall check
-- of each state covers it
function settled(var s : state_t) : boolean;
begin
  return s.alloc_count = 0 & s.binv_count = 0 & s.notice_count = 0
       & (forall c : ctx_t do s.walk[c].phase = WALK_IDLE end)
       & reads_after_h(s) = 0
       & !(exists i : 0..SKID_DEPTH-1 do i < s.skid_count & is_read(s.skid[i].op) end);
end;

-- Start from any legal table, with every presence bit held

-- The model is symmetric under swapping lines 1 and 3, swapping lines 2 and
-- 4, exchanging odd and even lines together with slots p0 and p1, and
-- swapping the modules. Symmetry g applies these as bits 0 to 3.

function swapped(p : presence_t) : presence_t;
begin
  if p = 1 | p = 2 then
    return 3 - p;
  end;
  return p;
end;

function map_entry(e : entry_t; g : symmetry_t) : entry_t;
var
  a : line_t;
  p : presence_t;
begin
  if e = 0 then
    return 0;
  end;
  a := entry_line(e);
  if g % 2 = 1 & a % 2 = 1 then
    a := 4 - a;
  end;
  if (g / 2) % 2 = 1 & a % 2 = 0 then
    a := 6 - a;
  end;
  if (g / 4) % 2 = 1 then
    a := a % 2 = 1 ? a + 1 : a - 1;
  end;
  p := entry_presence(e);
  if g >= 8 then
    p := swapped(p);
  end;
  return make_entry(a, p);
end;

function map_pos(p : pos_t; g : symmetry_t) : pos_t;
begin
  if (g / 4) % 2 = 1 & p < 2 then
    return 1 - p;
  end;
  return p;
end;

function sorts_before(var x : array [pos_t] of entry_t; var y : array [pos_t] of entry_t) : boolean;
begin
  for p : pos_t do
    if x[p] != y[p] then
      return x[p] < y[p];
    end;
  end;
  return false;
end;

ruleset t0 : 0..6; t1 : 0..6; t2 : 0..12 do
  startstate "filled table"
  var
    table : array [pos_t] of entry_t;
    image : array [pos_t] of entry_t;
  begin
    undefine st;
    table[0] := t0 = 0 ? 0 : make_entry(1 + 2 * ((t0 - 1) / 3), (t0 - 1) % 3 + 1);
    table[1] := t1 = 0 ? 0 : make_entry(2 + 2 * ((t1 - 1) / 3), (t1 - 1) % 3 + 1);
    table[2] := t2 = 0 ? 0 : make_entry(1 + (t2 - 1) / 3, (t2 - 1) % 3 + 1);
    if table[2] != 0 then
      if (table[0] != 0 & entry_line(table[0]) = entry_line(table[2]))
         | (table[1] != 0 & entry_line(table[1]) = entry_line(table[2])) then
        table[2] := 0;
      end;
    end;

    -- Keep the first table in sort order among its symmetric images
    st.macro := table;
    for g : symmetry_t do
      for p : pos_t do
        image[map_pos(p, g)] := map_entry(table[p], g);
      end;
      if sorts_before(image, st.macro) then
        st.macro := image;
      end;
    end;

    for b : line_t do
      st.reference[b] := 0;
      for k : module_t do
        st.holding[k][b] := ABSENT;
      end;
    end;
    for p : pos_t do
      if st.macro[p] != 0 then
        st.reference[entry_line(st.macro[p])] := entry_presence(st.macro[p]);
        for k : module_t do
          if has_module(entry_presence(st.macro[p]), k) then
            st.holding[k][entry_line(st.macro[p])] := HOLDS;
          end;
        end;
      end;
    end;

    for v : way_t do
      clear_image(st, v);
      st.image_turn[v] := false;
      st.buffer_count[v] := 0;
    end;
    st.skid_count := 0;
    st.g.valid := false;
    st.x.valid := false;
    st.c.valid := false;
    st.m.valid := false;
    st.rsp_count := 0;
    st.alloc_count := 0;
    for c : ctx_t do
      clear_walk(st.walk[c]);
      for b : line_t do
        st.line_lock[c][b] := false;
      end;
      for p : pos_t do
        st.pos_lock[c][p] := false;
      end;
    end;
    st.binv_count := 0;
    st.notice_count := 0;
    st.engine_phase := ENGINE_WAITING;
    for v : way_t do
      st.engine_read[v] := NO_READ;
    end;
    st.outstanding_count := 0;
    st.lookups_left := LOOKUP_BUDGET;
    st.notices_left := NOTICE_BUDGET;
  end;
end;

-- One cycle for each choice of the home agent

-- A request that starts once the slice is idle again repeats a start state
-- with a smaller budget, so only the first request may find the slice idle
function may_request(var s : state_t) : boolean;
begin
  return (s.lookups_left = LOOKUP_BUDGET & s.notices_left = NOTICE_BUDGET) | !quiescent(s);
end;

-- Choices 0 to 3 offer nothing, with each pair of readies. The others offer
-- with both readies high: 4 to 27 a lookup, 28 to 35 a notice, and 36 to 83
-- a notice with a lookup of its line in the same cycle, where their order
-- matters.

-- The choice's request, as (kind, op, line, module, notice module)
function choice_kind(n : choice_t) : 0..3;
begin
  if n < 4 then
    return 0;
  elsif n < 28 then
    return 1;
  elsif n < 36 then
    return 2;
  end;
  return 3;
end;

function choice_op(n : choice_t) : op_t;
var
  i : 0..2;
begin
  if n >= 4 & n < 28 then
    i := (n - 4) % 3;
  elsif n >= 36 then
    i := (n - 36) % 3;
  else
    return READ_SHARED;
  end;
  return i = 0 ? READ_SHARED : (i = 1 ? READ_UNIQUE : INVALIDATE);
end;

function choice_line(n : choice_t) : line_t;
begin
  if n >= 4 & n < 28 then
    return 1 + (n - 4) / 6;
  elsif n >= 28 & n < 36 then
    return 1 + (n - 28) / 2;
  elsif n >= 36 then
    return 1 + (n - 36) / 12;
  end;
  return 1;
end;

function choice_module(n : choice_t) : module_t;
begin
  if n >= 4 & n < 28 then
    return ((n - 4) / 3) % 2;
  elsif n >= 36 then
    return ((n - 36) / 3) % 2;
  end;
  return 0;
end;

function choice_notice_module(n : choice_t) : module_t;
begin
  if n >= 28 & n < 36 then
    return (n - 28) % 2;
  elsif n >= 36 then
    return ((n - 36) / 6) % 2;
  end;
  return 0;
end;

function choice_allowed(var s : state_t; n : choice_t) : boolean;
var
  op : op_t;
  a : line_t;
  k : module_t;
  nm : module_t;
begin
  switch choice_kind(n)
    case 0:
      return readies_allowed(s, n % 2 = 1, n / 2 = 1);
    case 1:
      op := choice_op(n);
      a := choice_line(n);
      k := choice_module(n);
      return s.lookups_left > 0 & lookup_acceptable(s, op, a, k) & may_request(s);
    case 2:
      return s.notices_left > 0
           & notice_acceptable(s, choice_line(n), choice_notice_module(n)) & may_request(s);
    case 3:
      op := choice_op(n);
      a := choice_line(n);
      k := choice_module(n);
      nm := choice_notice_module(n);
      return s.notices_left > 0 & s.lookups_left > 0 & (op = INVALIDATE | k != nm)
           & notice_acceptable(s, a, nm) & lookup_acceptable(s, op, a, k) & may_request(s);
  end;
  return false;
end;

-- Run the chosen cycle, then check it. The cycle in which the home agent
-- offers nothing and takes everything must change a state that still has
-- work. After any other cycle that ends with the budget spent, the drain
-- continues with that home agent until only forward work is left; every state
-- with the budget spent lies on such a drain. The cycles share one call of
-- clock, because each call costs the generator about 20 s.
procedure step(var s : state_t; n : choice_t);
var
  t : state_t;
  before : state_t;
  kind : 0..3;
  draining : boolean;
  cycles : 0..DRAIN_CYCLES;
  lookup_offered : boolean;
  notice_offered : boolean;
  rsp_ready : boolean;
  binv_ready : boolean;
  running : boolean;
begin
  kind := choice_kind(n);
  lookup_offered := kind = 1 | kind = 3;
  notice_offered := kind >= 2;
  rsp_ready := kind > 0 | n % 2 = 1;
  binv_ready := kind > 0 | n / 2 = 1;
  before := s;
  t := s;
  draining := false;
  cycles := 0;
  running := true;
  while running do
    clock(t, lookup_offered, choice_op(n), choice_line(n), choice_module(n),
          notice_offered, choice_line(n), choice_notice_module(n), rsp_ready, binv_ready);
    if draining then
      assert cycles < DRAIN_CYCLES "every request completes";
      cycles := cycles + 1;
    else
      s := t;
      if kind = 0 & rsp_ready & binv_ready then
        assert t != before | quiescent(before) "no stall";
      else
        draining := FULL_DRAIN & s.lookups_left = 0 & s.notices_left = 0;
      end;
      lookup_offered := false;
      notice_offered := false;
      rsp_ready := true;
      binv_ready := true;
    end;
    running := draining & !settled(t);
  end;
end;

ruleset n : choice_t do
  rule "cycle"
    choice_allowed(st, n)
  ==>
  begin
    step(st, n);
  end;
end;

-- Checks

function tracked(var s : state_t; var table : array [pos_t] of entry_t;
                 k : module_t; a : line_t) : boolean;
begin
  for p : pos_t do
    if holds_line(table[p], a) & has_module(entry_presence(table[p]), k) then
      return true;
    end;
  end;
  for i : 0..ALLOC_DEPTH-1 do
    if i < s.alloc_count & s.alloc[i].line = a & s.alloc[i].module = k then
      return true;
    end;
  end;
  return exists c : ctx_t do
    s.walk[c].phase != WALK_IDLE & s.walk[c].line = a & s.walk[c].module = k
  end;
end;

-- A module may hold a line until the snoop of a queued message reaches it
function snoops(op : op_t; requester : module_t; presence : presence_t; k : module_t) : boolean;
begin
  if !has_module(presence, k) then
    return false;
  elsif op = INVALIDATE then
    return true;
  end;
  return op = READ_UNIQUE & requester != k;
end;

function snoop_pending(var s : state_t; k : module_t; a : line_t) : boolean;
begin
  if s.m.valid & s.m.line = a then
    if snoops(s.m.op, is_read(s.m.op) ? s.m.module : k, s.m.presence, k) then
      return true;
    end;
  end;
  for i : 0..RSP_DEPTH-1 do
    if i < s.rsp_count & s.rsp[i].line = a then
      if snoops(s.rsp[i].op, is_read(s.rsp[i].op) ? s.rsp[i].module : k, s.rsp[i].presence, k) then
        return true;
      end;
    end;
  end;
  return exists i : 0..BINV_DEPTH-1 do
    i < s.binv_count & s.binv[i].line = a & has_module(s.binv[i].presence, k)
  end;
end;

-- Every line a module holds is tracked with its bit, or a snoop is on its way
function ownership_holds(var s : state_t) : boolean;
var
  table : array [pos_t] of entry_t;
begin
  for p : pos_t do
    table[p] := view(s, p);
  end;
  for k : module_t do
    for a : line_t do
      if s.holding[k][a] = HOLDS | s.holding[k][a] = UPGRADING then
        if !tracked(s, table, k, a) & !snoop_pending(s, k, a) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Each tracked line is in exactly one place, with the reference presence,
-- and an untracked line is in none
function data_holds(var s : state_t) : boolean;
var
  table : array [pos_t] of entry_t;
  places : 0..8;
begin
  for p : pos_t do
    table[p] := view(s, p);
  end;
  for a : line_t do
    places := 0;
    for p : pos_t do
      if holds_line(table[p], a) then
        places := places + 1;
        if entry_presence(table[p]) != s.reference[a] then
          return false;
        end;
      end;
    end;
    for i : 0..ALLOC_DEPTH-1 do
      if i < s.alloc_count & s.alloc[i].line = a then
        places := places + 1;
      end;
    end;
    for c : ctx_t do
      if s.walk[c].phase != WALK_IDLE & s.walk[c].line = a then
        places := places + 1;
      end;
    end;
    if places != (s.reference[a] = 0 ? 0 : 1) then
      return false;
    end;
  end;
  return true;
end;

invariant "ownership"
  ownership_holds(st);

invariant "data"
  data_holds(st);
