-- Sweep pipeline and presenters, cycle by cycle, two sources, two cores

-- One rule is one clock cycle; its parameters are the inputs of that cycle.
-- One lane, ROWS rows, source 0 in row 0 and source 1 in the last row; the
-- rows between hold no source and stand for the rest of the 64. Source 0 is
-- edge-triggered at priority 1 and source 1 is at priority 0, so a core can
-- take source 1 while it serves source 0. Source 1 is edge-triggered, and
-- formal.mk runs the model a second time with SOURCE1_LEVEL set. Both sources
-- start unmasked on core 0 with CPPR open. Table writes move a source to
-- either core in the update engine's two steps. A write that masks a source
-- is a single step and is left out, since the first step of every write
-- masks it anyway. There are no IPIs and no CPPR writes here.
--
-- Pipeline delays are those of the RTL. A row issued in cycle c is sampled
-- against P and A in c+2 and its candidate enters the tree pipeline. The
-- tree and the accumulator only take the best entry, so we take it at the
-- sample and keep the sweep's result for LOAD_DELAY cycles: the sweep whose
-- last row is sampled in cycle s loads into the presenters at the end of s+5.
-- An accept takes effect on the presenter in its own cycle. A link
-- request is the cycle in which the presenter serves it, one after the link
-- port takes it, and an event is the cycle after the event port takes it.
-- Both reach P and A at the end of the cycle that follows.
--
-- The sweep is scaled from 64 rows to ROWS = 6, which is D + d for D = 5
-- cycles from the sample to the load and d = 1 from an accept to its A update.
-- That is the shortest sweep in which an accept in a load cycle reaches A
-- before the second sweep after that load samples row 0, so that the two
-- remembered intervals still cover every stale result; at five rows the
-- model fails. It is also the shortest in which the update engine's two loads
-- after a sweep start include that sweep's load. The second step of a write
-- may follow that load by RETARGET_WAIT = 1 cycle, where the RTL takes six
-- (four cycles of wait, then the grant). Every later write is still allowed,
-- and a wait of six would cover a whole scaled sweep and hide a step that
-- waits for the wrong load. The engine may stall the sweep once in
-- STALL_GAP = 4 cycles, more often than once in eight.

const
  ROWS: 6;
  CORES: 2;
  SOURCES: 2;
  NESTING: 2;
  LOAD_DELAY: 5;
  ACCEPT_DELAY: 2;
  STALL_GAP: 4;
  RETARGET_WAIT: 1;
  LEVEL_NONE: 2;
  SOURCE1_LEVEL: false;

type
  row_t: 0..ROWS-1;
  core_t: 0..CORES-1;
  source_t: 0..SOURCES-1;
  prio_t: 0..1;
  level_t: 0..2;
  gap_t: 0..STALL_GAP-1;
  load_wait_t: 0..LOAD_DELAY-1;
  retarget_wait_t: 0..RETARGET_WAIT;
  update_stage_t: 1..ACCEPT_DELAY-1;

  entry_t: record
    prio: prio_t;
    target: core_t;
    mask: boolean;
  end;

  row_stage_t: record
    valid: boolean;
    row: row_t;
    entry: entry_t;
  end;

  -- The source field stays after an accept clears the candidate, as the RTL's
  -- does, because the current slot names the source through it.
  cand_t: record
    valid: boolean;
    src: source_t;
    prio: prio_t;
  end;

  presenter_t: record
    cand: cand_t;
    cppr: level_t;
    accepted_current: boolean;
    accepted_previous: boolean;
    previous_source: source_t;
  end;

  update_kind_t: enum { UPDATE_ACCEPT, UPDATE_EOI };

  update_t: record
    valid: boolean;
    kind: update_kind_t;
    src: source_t;
  end;

  event_t: record
    valid: boolean;
    src: source_t;
    assert_: boolean;
  end;

  frame_t: record
    src: source_t;
    old_cppr: level_t;
  end;

  engine_state_t: enum {
    ENGINE_IDLE,
    ENGINE_WRITE_FIRST,
    ENGINE_WAIT_START,
    ENGINE_WAIT_LOAD1,
    ENGINE_WAIT_LOAD2,
    ENGINE_WAIT_COUNT,
    ENGINE_WRITE_SECOND
  };

  link_kind_t: enum { LINK_IDLE, LINK_ACCEPT, LINK_EOI, LINK_REJECT };
  event_kind_t: enum { EVENT_IDLE, EVENT_ASSERT, EVENT_DEASSERT };

var
  -- source state and table
  pending: array [source_t] of boolean;
  active: array [source_t] of boolean;
  level_trigger: array [source_t] of boolean;
  table: array [source_t] of entry_t;

  -- sweep pipeline
  next_row: row_t;
  since_stall: gap_t;
  bank_out: row_stage_t;
  read_reg: row_stage_t;
  accumulator: array [core_t] of cand_t;
  result_valid: boolean;
  result_wait: load_wait_t;
  result: array [core_t] of cand_t;

  presenter: array [core_t] of presenter_t;
  update: array [update_stage_t] of update_t;
  event_reg: event_t;

  -- update engine
  engine: engine_state_t;
  engine_source: source_t;
  engine_entry: entry_t;
  engine_wait: retarget_wait_t;

  -- software and device lines
  stack: array [core_t] of array [0..NESTING-1] of frame_t;
  depth: array [core_t] of 0..NESTING;
  line: array [source_t] of boolean;

  -- checker state
  token: array [source_t] of boolean;
  owed: array [source_t] of boolean;
  held: array [source_t] of boolean;

function row_source(r: row_t): source_t;
begin
  if r = 0 then
    return 0;
  endif;
  return 1;
end;

function row_has_source(r: row_t): boolean;
begin
  return r = 0 | r = ROWS - 1;
end;

function better(a: cand_t; b: cand_t): boolean;
begin
  if !a.valid then
    return false;
  endif;
  if !b.valid then
    return true;
  endif;
  return a.prio < b.prio | (a.prio = b.prio & a.src < b.src);
end;

procedure clear_cand(var x: cand_t);
begin
  x.valid := false;
  undefine x.src;
  undefine x.prio;
end;

procedure clear_row(var x: row_stage_t);
begin
  x.valid := false;
  undefine x.row;
  undefine x.entry;
end;

procedure clear_update(var u: update_t);
begin
  u.valid := false;
  undefine u.kind;
  undefine u.src;
end;

-- Load checks on the state at the start of a cycle, for the covers
function load_due(): boolean;
begin
  return result_valid & result_wait = 0;
end;

function equals_current(c: core_t): boolean;
begin
  return load_due() & result[c].valid & presenter[c].accepted_current
       & result[c].src = presenter[c].cand.src;
end;

function equals_previous(c: core_t): boolean;
begin
  return load_due() & result[c].valid & presenter[c].accepted_previous
       & result[c].src = presenter[c].previous_source;
end;

function repeats_candidate(c: core_t): boolean;
begin
  return load_due() & result[c].valid & presenter[c].cand.valid
       & presenter[c].cand.prio < presenter[c].cppr
       & result[c].src = presenter[c].cand.src;
end;

startstate "reset, table written"
begin
  for n: source_t do
    pending[n] := false;
    active[n] := false;
    line[n] := false;
    token[n] := false;
    owed[n] := false;
    held[n] := false;
  end;
  level_trigger[0] := false;
  level_trigger[1] := SOURCE1_LEVEL;
  table[0].prio := 1;
  table[0].target := 0;
  table[0].mask := false;
  table[1].prio := 0;
  table[1].target := 0;
  table[1].mask := false;

  next_row := 0;
  since_stall := STALL_GAP - 1;
  clear_row(bank_out);
  clear_row(read_reg);
  result_valid := false;
  undefine result_wait;
  for c: core_t do
    clear_cand(accumulator[c]);
    clear_cand(result[c]);
    clear_cand(presenter[c].cand);
    presenter[c].cppr := LEVEL_NONE;
    presenter[c].accepted_current := false;
    presenter[c].accepted_previous := false;
    undefine presenter[c].previous_source;
    undefine stack[c];
    depth[c] := 0;
  end;
  for k: update_stage_t do
    clear_update(update[k]);
  end;
  event_reg.valid := false;
  undefine event_reg.src;
  undefine event_reg.assert_;

  engine := ENGINE_IDLE;
  undefine engine_source;
  undefine engine_entry;
  undefine engine_wait;
end;

procedure cycle(
  link: link_kind_t; link_core: core_t;
  event: event_kind_t; event_source: source_t;
  write: boolean; write_source: source_t; write_target: core_t;
  stall: boolean);
var
  request: update_t;
  accept_source: boolean;
  n: source_t;
  x: cand_t;
  load: boolean;
  stale: boolean;
  engine_before: engine_state_t;
  applied: update_t;
begin
  clear_update(request);
  accept_source := false;
  load := load_due();
  engine_before := engine;

  -- Presenter link request, on the candidate held at the start of the cycle
  if link = LINK_ACCEPT then
    alias p: presenter[link_core] do
      if p.cand.valid & p.cand.prio < p.cppr then
        n := p.cand.src;
        if held[n] then
          error "source delivered while software still serves it";
        endif;
        if !level_trigger[n] & !token[n] then
          error "edge event delivered twice";
        endif;
        assert depth[link_core] < NESTING "handler nesting deeper than the model allows";
        stack[link_core][depth[link_core]].src := n;
        stack[link_core][depth[link_core]].old_cppr := p.cppr;
        depth[link_core] := depth[link_core] + 1;
        token[n] := false;
        owed[n] := false;
        held[n] := true;

        p.cppr := p.cand.prio;
        accept_source := true;
        request.valid := true;
        request.kind := UPDATE_ACCEPT;
        request.src := n;
      endif;
    end;
  elsif link = LINK_EOI then
    alias f: stack[link_core][depth[link_core] - 1] do
      n := f.src;
      presenter[link_core].cppr := f.old_cppr;
      held[n] := false;
      if level_trigger[n] then
        owed[n] := line[n];
      endif;
      request.valid := true;
      request.kind := UPDATE_EOI;
      request.src := n;
      undefine f;
    end;
    depth[link_core] := depth[link_core] - 1;
  endif;

  -- Candidate and accepted sources; a load overrides what the request left
  for c: core_t do
    alias p: presenter[c]; r: result[c]; accepted: accept_source & link_core = c do
      if load then
        stale := r.valid
          & (((p.accepted_current | accepted) & r.src = p.cand.src)
             | (p.accepted_previous & r.src = p.previous_source));
        p.accepted_previous := p.accepted_current | accepted;
        if p.accepted_previous then
          p.previous_source := p.cand.src;
        else
          undefine p.previous_source;
        endif;
        p.accepted_current := false;
        if stale then
          clear_cand(p.cand);
        else
          p.cand := r;
        endif;
      elsif accepted then
        p.accepted_current := true;
        p.cand.valid := false;
        undefine p.cand.prio;
      elsif link = LINK_REJECT & link_core = c then
        clear_cand(p.cand);
      endif;
    end;
  end;

  -- Tree pipeline
  if load then
    result_valid := false;
    undefine result_wait;
    for c: core_t do
      clear_cand(result[c]);
    end;
  elsif result_valid then
    result_wait := result_wait - 1;
  endif;

  -- P/A sample of the row in the read register, with P and A as they were
  -- at the start of the cycle
  if read_reg.valid then
    clear_cand(x);
    if row_has_source(read_reg.row) then
      n := row_source(read_reg.row);
      if pending[n] & !active[n] & !read_reg.entry.mask then
        x.valid := true;
        x.src := n;
        x.prio := read_reg.entry.prio;
      endif;
    endif;
    for c: core_t do
      if x.valid & read_reg.entry.target = c & better(x, accumulator[c]) then
        accumulator[c] := x;
      endif;
    end;
    if read_reg.row = ROWS - 1 then
      assert !result_valid "sweep result overtaken by the next one";
      result_valid := true;
      result_wait := LOAD_DELAY - 1;
      for c: core_t do
        result[c] := accumulator[c];
        clear_cand(accumulator[c]);
      end;
    endif;
  endif;

  -- Second step of a table write: a sweep start, two loads, then a wait
  if engine_before = ENGINE_WAIT_START & !stall & next_row = 0 then
    engine := ENGINE_WAIT_LOAD1;
  elsif engine_before = ENGINE_WAIT_LOAD1 & load then
    engine := ENGINE_WAIT_LOAD2;
  elsif engine_before = ENGINE_WAIT_LOAD2 & load then
    engine := ENGINE_WAIT_COUNT;
    engine_wait := RETARGET_WAIT;
  elsif engine_before = ENGINE_WAIT_COUNT then
    engine_wait := engine_wait - 1;
    if engine_wait = 0 then
      engine := ENGINE_WRITE_SECOND;
      undefine engine_wait;
    endif;
  endif;

  -- Row pipeline: bank output to read register, then issue or stall
  read_reg := bank_out;
  if stall then
    clear_row(bank_out);
    since_stall := 0;
    if engine_before = ENGINE_WRITE_FIRST then
      table[engine_source].mask := true;
      table[engine_source].target := engine_entry.target;
      engine := ENGINE_WAIT_START;
    elsif engine = ENGINE_WRITE_SECOND then
      table[engine_source] := engine_entry;
      engine := ENGINE_IDLE;
      undefine engine_source;
      undefine engine_entry;
    endif;
  else
    if since_stall < STALL_GAP - 1 then
      since_stall := since_stall + 1;
    endif;
    bank_out.valid := true;
    bank_out.row := next_row;
    if row_has_source(next_row) then
      bank_out.entry := table[row_source(next_row)];
    else
      undefine bank_out.entry;
    endif;
    next_row := (next_row + 1) % ROWS;
  endif;

  -- Source state updates at the end of the cycle: accept or EOI, then event
  applied := update[ACCEPT_DELAY - 1];
  for k: update_stage_t do
    if ACCEPT_DELAY - k > 1 then
      update[ACCEPT_DELAY - k] := update[ACCEPT_DELAY - k - 1];
    endif;
  end;
  update[1] := request;
  if applied.valid then
    n := applied.src;
    if applied.kind = UPDATE_ACCEPT then
      active[n] := true;
      if !level_trigger[n] then
        pending[n] := false;
      endif;
    else
      assert active[n] "EOI reaches a source that is not active";
      active[n] := false;
    endif;
  endif;
  if event_reg.valid then
    n := event_reg.src;
    if event_reg.assert_ then
      pending[n] := true;
    elsif level_trigger[n] then
      pending[n] := false;
    endif;
  endif;

  -- Event port handshake
  if event = EVENT_IDLE then
    event_reg.valid := false;
    undefine event_reg.src;
    undefine event_reg.assert_;
  else
    event_reg.valid := true;
    event_reg.src := event_source;
    event_reg.assert_ := event = EVENT_ASSERT;
    if event = EVENT_ASSERT then
      if level_trigger[event_source] then
        line[event_source] := true;
        owed[event_source] := !held[event_source];
      else
        token[event_source] := true;
        owed[event_source] := true;
      endif;
    elsif level_trigger[event_source] then
      line[event_source] := false;
      owed[event_source] := false;
    endif;
  endif;

  -- AXI table write
  if write then
    engine := ENGINE_WRITE_FIRST;
    engine_source := write_source;
    engine_entry.prio := table[write_source].prio;
    engine_entry.target := write_target;
    engine_entry.mask := false;
  endif;
end;

-- A cycle with link and event port traffic. A request that changes nothing
-- (an accept with nothing presented, a reject with no candidate, a level
-- event that repeats the line's level) is left out.
ruleset
  link: link_kind_t; link_core: core_t;
  event: event_kind_t; event_source: source_t;
  stall: boolean
do
rule "cycle"
  (link != LINK_IDLE | link_core = 0)
  & (link != LINK_ACCEPT
     | (presenter[link_core].cand.valid
        & presenter[link_core].cand.prio < presenter[link_core].cppr))
  & (link != LINK_EOI | depth[link_core] > 0)
  & (link != LINK_REJECT | presenter[link_core].cand.valid)
  & (event != EVENT_IDLE | event_source = 0)
  & (event != EVENT_ASSERT | !level_trigger[event_source] | !line[event_source])
  & (event != EVENT_DEASSERT | (level_trigger[event_source] & line[event_source]))
  & (!stall | since_stall = STALL_GAP - 1)
==>
begin
  cycle(link, link_core, event, event_source, false, 0, 0, stall);
end;
end;

-- A cycle that takes an AXI table write. The write only starts the update
-- engine, which writes at a later stall, so it needs no other traffic.
ruleset
  write_source: source_t; write_target: core_t;
  stall: boolean
do
rule "cycle with table write"
  engine = ENGINE_IDLE
  & (!stall | since_stall = STALL_GAP - 1)
==>
begin
  cycle(LINK_IDLE, 0, EVENT_IDLE, 0, true, write_source, write_target, stall);
end;
end;

invariant "a source is the candidate of at most one core"
  forall c: core_t do
    forall k: core_t do
      c = k
      | !presenter[c].cand.valid | !presenter[k].cand.valid
      | presenter[c].cand.src != presenter[k].cand.src
    end
  end;

invariant "no source held as candidate while software serves it"
  forall c: core_t do
    !presenter[c].cand.valid | !held[presenter[c].cand.src]
  end;

invariant "an undelivered edge event stays pending"
  forall n: source_t do
    level_trigger[n] | !owed[n] | pending[n]
    | (event_reg.valid & event_reg.src = n & event_reg.assert_)
  end;

invariant "an asserted level source stays pending"
  forall n: source_t do
    !level_trigger[n] | !line[n] | pending[n]
    | (event_reg.valid & event_reg.src = n)
  end;

cover "load of the source accepted in the current interval"
  exists c: core_t do equals_current(c) end;

cover "load of the source accepted in the previous interval"
  exists c: core_t do equals_previous(c) end;

cover "load of the source accepted in the previous interval after its EOI"
  exists c: core_t do
    equals_previous(c) & !held[presenter[c].previous_source]
  end;

cover "load that repeats a candidate which can be accepted in the same cycle"
  exists c: core_t do repeats_candidate(c) end;

cover "both intervals hold an accept on one core"
  exists c: core_t do
    presenter[c].accepted_current & presenter[c].accepted_previous
  end;

cover "EOI right behind its accept, before the next load"
  update[1].valid & update[1].kind = UPDATE_EOI
  & exists c: core_t do
    presenter[c].accepted_current & presenter[c].cand.src = update[1].src
  end;

cover "edge source queued while active"
  pending[0] & active[0];

cover "retarget under way while the old target holds the source"
  engine != ENGINE_IDLE & engine != ENGINE_WRITE_FIRST
  & exists c: core_t do
    presenter[c].cand.valid & presenter[c].cand.src = engine_source
    & c != engine_entry.target
  end;

cover "stall next to a sweep boundary"
  since_stall = 0 & next_row = 0;
