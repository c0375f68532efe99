const
  LANES: 2;
  RUN_LIMIT: 2;
  RUN_IDS: 2;
  SKEW_LIMIT: 1;
  TIMER_LIMIT: 3;
  AGE_LIMIT: 2;
  ERROR_LIMIT: 1;

  -- marker and acquire type codes
  ANY: 0;
  SKP: 1;
  EIEOS: 2;

type
  lane_t: 0..LANES-1;
  index_t: 0..RUN_LIMIT-1;
  run_t: 0..RUN_IDS-1;
  position_t: 0..RUN_LIMIT;
  marker_t: SKP..EIEOS;
  acquire_t: ANY..EIEOS;
  state_t: enum { IDLE, ACQUIRING, LOCKED };
  age_t: 0..AGE_LIMIT+1;

  -- which transmitted marker a pointer was captured at
  tag_t: record
    run: run_t;
    index: index_t;
    fresh: boolean;
    age: age_t;
  end;

  event_t: record
    valid: boolean;
    late: boolean;
    kind: marker_t;
    tag: tag_t;
  end;

  tags_t: array [lane_t] of tag_t;

  context_t: record
    captured: tags_t;
    acquire: acquire_t;
    state: state_t;
    errors: 0..ERROR_LIMIT;
  end;

var
  -- top flops of the port and its lanes
  pending: array [lane_t] of event_t;
  reported: array [lane_t] of boolean;
  running: tags_t;
  locked: boolean;
  timer: 0..TIMER_LIMIT-1;
  restart: boolean;
  restart_late: boolean;
  configure: boolean;
  configure_late: boolean;
  retrain: boolean;
  retrain_late: boolean;

  -- context entries p and p+16
  active: context_t;
  shadow_errors: 0..ERROR_LIMIT;

  -- link partner and lanes
  phase: enum { GAP, RUN };
  run: run_t;
  run_length: 1..RUN_LIMIT;
  run_kind: marker_t;
  position: array [lane_t] of position_t;
  armed: array [lane_t] of boolean;
  block_lock: array [lane_t] of boolean;
  window: 0..SKEW_LIMIT+1;
  clean: boolean;

function any_reported(): boolean;
begin
  return exists l: lane_t do reported[l] endexists;
end;

function all_reported(): boolean;
begin
  return forall l: lane_t do reported[l] endforall;
end;

function any_pending(): boolean;
begin
  return exists l: lane_t do pending[l].valid endexists;
end;

-- the timer runs from the first event of a round until every lane has reported
function timer_running(): boolean;
begin
  return (any_reported() | any_pending()) & !all_reported();
end;

function engine_idle(): boolean;
begin
  return !any_pending() & !restart & !configure & !retrain;
end;

function same_marker(tags: tags_t): boolean;
begin
  return forall l: lane_t do
    tags[l].fresh & tags[l].run = tags[0].run & tags[l].index = tags[0].index
  endforall;
end;

function young(tags: tags_t): boolean;
begin
  return forall l: lane_t do tags[l].age <= AGE_LIMIT endforall;
end;

function next_run(): run_t;
begin
  return run = RUN_IDS - 1 ? 0 : run + 1;
end;

-- a run number may be reused once no pointer captured in that run is left
function live(id: run_t): boolean;
begin
  return exists l: lane_t do
    pending[l].valid & pending[l].tag.run = id |
    reported[l] & active.captured[l].run = id |
    locked & running[l].run = id
  endexists;
end;

-- runs of one marker type are further apart than the timer and the engine delay
function live_kind(kind: marker_t): boolean;
begin
  return exists l: lane_t do
    pending[l].valid & pending[l].kind = kind |
    reported[l] & active.acquire = kind
  endexists;
end;

procedure clear_event(l: lane_t);
begin
  pending[l].valid := false;
  pending[l].late := false;
  undefine pending[l].kind;
  undefine pending[l].tag;
end;

procedure clear_round();
begin
  for l: lane_t do
    reported[l] := false;
    undefine active.captured[l];
  end;
  timer := 0;
end;

procedure clear_lock();
begin
  locked := false;
  for l: lane_t do
    undefine running[l];
  end;
end;

-- the read schedule stops in the cycle the request is raised
procedure request_restart();
begin
  restart := true;
  clear_lock();
end;

-- A framing error ends the lane's lock like any other loss. The errored block may have hidden an ordered set, so
-- the lane's later words can be a block out of place.
procedure lose_lock(l: lane_t);
begin
  clean := false;
  block_lock[l] := false;
  if pending[l].valid then
    pending[l].tag.fresh := false;
  end;
  if reported[l] then
    active.captured[l].fresh := false;
  end;
  if locked then
    running[l].fresh := false;
  end;
  request_restart();
end;

-- engine pass for a restart request
procedure restart_port();
begin
  if active.state = IDLE then error "restart of an idle context"; end;
  if active.errors < ERROR_LIMIT then
    active.errors := active.errors + 1;
  end;
  active.state := ACQUIRING;
  active.acquire := ANY;
  clear_round();
  clear_lock();
  for l: lane_t do
    clear_event(l);
  end;
  restart := false;
  restart_late := false;
end;

-- engine pass for a settings change, which keeps the error count
procedure configure_port();
begin
  active.state := ACQUIRING;
  active.acquire := ANY;
  clear_round();
  clear_lock();
  for l: lane_t do
    clear_event(l);
  end;
  configure := false;
  configure_late := false;
  restart := false;
  restart_late := false;
end;

-- engine pass for a retrain request
procedure retrain_port();
begin
  active.errors := shadow_errors;
  active.state := ACQUIRING;
  active.acquire := ANY;
  clear_round();
  clear_lock();
  for l: lane_t do
    clear_event(l);
  end;
  retrain := false;
  retrain_late := false;
  restart := false;
  restart_late := false;
end;

-- engine pass for lane events
procedure merge_events();
var
  kind: acquire_t;
  mismatch: boolean;
begin
  switch active.state
  case IDLE:
    error "events on an idle context";
  case ACQUIRING:
    if locked then error "locked flag on an acquiring port"; end;
  case LOCKED:
    if !locked then error "locked port without its flag"; end;
  endswitch;

  -- the acquire type counts only while a lane has reported
  mismatch := false;
  kind := any_reported() ? active.acquire : ANY;
  for l: lane_t do
    if pending[l].valid then
      if reported[l] then
        mismatch := true;
      elsif kind != ANY & kind != pending[l].kind then
        mismatch := true;
      else
        kind := pending[l].kind;
        reported[l] := true;
        active.captured[l] := pending[l].tag;
      end;
    end;
  end;

  if mismatch then
    restart_port();
  else
    for l: lane_t do
      clear_event(l);
    end;
    if all_reported() then
      switch active.state
      case ACQUIRING:
        assert same_marker(active.captured) "lock on pointers of different markers";
        assert young(active.captured) "lock on a pointer older than the buffer";
        running := active.captured;
        locked := true;
        active.state := LOCKED;
        active.acquire := ANY;
        clear_round();
      case LOCKED:
        if same_marker(active.captured) then
          assert same_marker(running) "check passed on misaligned read pointers";
          assert young(active.captured) "check on a pointer older than the buffer";
          active.acquire := ANY;
          clear_round();
        else
          restart_port();
        end;
      endswitch;
    else
      active.acquire := kind;
    end;
  end;
end;

procedure finish_lane(l: lane_t);
begin
  if forall m: lane_t do position[m] = run_length endforall then
    phase := GAP;
    window := 0;
  end;
end;

-- the port has just been enabled after reset, and its settings change is pending
startstate "reset, init and port enable"
begin
  for l: lane_t do
    clear_event(l);
    reported[l] := false;
    undefine running[l];
    position[l] := 0;
    armed[l] := true;
    block_lock[l] := true;
  end;
  locked := false;
  timer := 0;
  restart := false;
  restart_late := false;
  configure := true;
  configure_late := false;
  retrain := false;
  retrain_late := false;

  for l: lane_t do
    undefine active.captured[l];
  end;
  active.acquire := ANY;
  active.state := IDLE;
  active.errors := 0;
  shadow_errors := 0;

  phase := GAP;
  run := 0;
  run_length := 1;
  undefine run_kind;
  window := 0;
  clean := false;
end;

-- the link partner sends a run of back-to-back markers on every lane
ruleset length: 1..RUN_LIMIT; kind: marker_t do
rule "marker run"
  phase = GAP & !live(next_run()) & !live_kind(kind)
==>
begin
  clean := engine_idle() & !any_reported() & forall l: lane_t do block_lock[l] endforall;
  phase := RUN;
  window := 0;
  run := next_run();
  run_length := length;
  run_kind := kind;
  for l: lane_t do
    position[l] := 0;
    armed[l] := true;
  end;
end;
end;

ruleset l: lane_t do

  rule "marker"
    phase = RUN & block_lock[l] & position[l] < run_length
  ==>
  var
    index: index_t;
  begin
    index := position[l];
    if armed[l] then
      if pending[l].valid then
        request_restart();
      else
        pending[l].valid := true;
        pending[l].late := false;
        pending[l].kind := run_kind;
        pending[l].tag.run := run;
        pending[l].tag.index := index;
        pending[l].tag.fresh := true;
        pending[l].tag.age := 0;
      end;
    end;
    armed[l] := false;
    position[l] := index + 1;
    finish_lane(l);
  end;

  -- a framing error on a marker block, which may have been the first marker of the run
  rule "lost marker"
    phase = RUN & block_lock[l] & position[l] < run_length
  ==>
  begin
    position[l] := position[l] + 1;
    lose_lock(l);
    finish_lane(l);
  end;

  -- a framing error in a data block, a SKP without end symbol, a FIFO gap or electrical idle
  rule "block lock lost"
    block_lock[l]
  ==>
  begin
    lose_lock(l);
  end;

  rule "marker missed without block lock"
    phase = RUN & !block_lock[l] & position[l] < run_length
  ==>
  begin
    position[l] := position[l] + 1;
    finish_lane(l);
  end;

  -- the EIEOS that locks the lane has no received block before it, so it is not reported
  rule "block lock regained"
    phase = RUN & !block_lock[l] & position[l] < run_length & run_kind = EIEOS
  ==>
  begin
    block_lock[l] := true;
    armed[l] := false;
    position[l] := position[l] + 1;
    finish_lane(l);
  end;

end;

rule "occupancy overflow"
  locked
==>
begin
  if active.state != LOCKED then error "overflow on a port whose context is not locked"; end;
  clean := false;
  request_restart();
end;

-- APB
rule "retrain command"
  !retrain
==>
begin
  clean := false;
  retrain := true;
end;

-- a PORT_CFG write that changes the reversal, which also cancels a retrain that has not run
rule "settings change"
  true
==>
begin
  clean := false;
  configure := true;
  clear_lock();
  retrain := false;
  retrain_late := false;
end;

ruleset value: 0..ERROR_LIMIT do
rule "shadow write"
  !retrain & shadow_errors != value
==>
begin
  shadow_errors := value;
end;
end;

-- shared engine, one pass
rule "engine pass"
  !engine_idle()
==>
begin
  if retrain then
    retrain_port();
  elsif configure then
    configure_port();
  elsif restart then
    restart_port();
  else
    merge_events();
  end;
end;

-- one tick is at least the engine's worst delay
rule "tick"
  (phase = RUN | timer_running()) &
  !restart_late & !configure_late & !retrain_late &
  forall l: lane_t do !pending[l].late endforall
==>
begin
  for l: lane_t do
    if pending[l].valid then
      pending[l].late := true;
      if pending[l].tag.age <= AGE_LIMIT then
        pending[l].tag.age := pending[l].tag.age + 1;
      end;
    end;
    if reported[l] then
      if active.captured[l].age <= AGE_LIMIT then
        active.captured[l].age := active.captured[l].age + 1;
      end;
    end;
  end;
  restart_late := restart;
  configure_late := configure;
  retrain_late := retrain;
  -- skew beyond the specification is allowed, but the run is then not clean
  if phase = RUN & window <= SKEW_LIMIT then
    window := window + 1;
    if window > SKEW_LIMIT then
      clean := false;
    end;
  end;

  -- acquisition timer
  if timer_running() then
    if timer = TIMER_LIMIT - 1 then
      clear_round();
      for l: lane_t do
        clear_event(l);
      end;
      if locked then
        request_restart();
      end;
    else
      timer := timer + 1;
    end;
  end;
end;

invariant "reads only on aligned lanes"
  locked -> forall l: lane_t do block_lock[l] -> running[l].fresh endforall;

invariant "a clean run locks the port"
  phase = GAP & clean & engine_idle() -> locked & !any_reported();

invariant "locked flag matches the context"
  engine_idle() -> locked = (active.state = LOCKED);

liveness "the port can lock again"
  locked;

cover "lock" locked;
cover "timer expiry while locked" locked & timer_running() & timer = TIMER_LIMIT - 1;
cover "overrun" exists l: lane_t do pending[l].valid & phase = RUN & position[l] < run_length & armed[l] endexists;
cover "second report" exists l: lane_t do pending[l].valid & reported[l] endexists;
cover "saturated error count" active.errors = ERROR_LIMIT;
cover "settings change during a round" configure & any_reported();
