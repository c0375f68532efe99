const
  PORTS: 1;
  OTHER_REQUESTERS: 1;
  LANES: 2;
  NARROW_LANES: 1;
  ENTRIES: 2;
  POINTERS: 2;
  ERROR_LIMIT: 1;
  TIMER_LIMIT: 4;
  PORT_WAIT_LIMIT: 4;
  APB_WAIT_LIMIT: 6;
  APB_PATIENCE: 4;

  -- marker and acquire type codes
  ANY: 0;
  SKP: 1;
  EIEOS: 2;

  -- address of the entries of the requesters that stand for the other ports
  ELSEWHERE: ENTRIES;

type
  port_t: 0..PORTS-1;
  requester_t: 0..PORTS+OTHER_REQUESTERS-1;
  other_t: PORTS..PORTS+OTHER_REQUESTERS-1;
  lane_t: 0..LANES-1;
  entry_t: 0..ENTRIES-1;
  address_t: 0..ENTRIES;
  pointer_t: 0..POINTERS-1;
  marker_t: SKP..EIEOS;
  acquire_t: ANY..EIEOS;
  state_t: enum { IDLE, ACQUIRING, LOCKED };
  errors_t: 0..ERROR_LIMIT;
  flags_t: array [lane_t] of boolean;
  pointers_t: array [lane_t] of pointer_t;

  -- RAM0 holds the captured pointers and marker state part A, RAM1 part B
  word0_t: record
    captured: pointers_t;
    acquire: acquire_t;
    state: state_t;
  end;

  word1_t: record
    errors: errors_t;
  end;

  -- stale is a ghost: the event arrived before the port's latest settings change
  event_t: record
    valid: boolean;
    kind: marker_t;
    pointer: pointer_t;
    stale: boolean;
  end;

  events_t: array [lane_t] of event_t;

  -- S1: read issued, data in the macro's output register
  stage1_t: record
    valid: boolean;
    requester: requester_t;
    events: events_t;
    retrain: boolean;
    source: errors_t;
  end;

  -- S2: merge and write-back, with the context as read
  stage2_t: record
    valid: boolean;
    requester: requester_t;
    dropped: boolean;
    covered: flags_t;
    events: events_t;
    retrain: boolean;
    source: errors_t;
    word0: word0_t;
    word1: word1_t;
  end;

  port_flops_t: record
    active: boolean;
    wide: boolean;
    pending: events_t;
    reported: flags_t;
    running: pointers_t;
    loading: boolean;
    locked: boolean;
    timer: 0..TIMER_LIMIT;
    restart: boolean;
    configure: boolean;
    retrain: boolean;
    overrun_level: boolean;
    overrun: boolean;
    stopped: boolean;
    wait: 0..PORT_WAIT_LIMIT+1;
  end;

  apb_kind_t: enum { APB_NONE, APB_READ, APB_WRITE, APB_RETRAIN };

  -- core side of the APB crossing
  apb_t: record
    kind: apb_kind_t;
    issued: boolean;
    entry: entry_t;
    port: port_t;
    value: errors_t;
    wait: 0..APB_WAIT_LIMIT+1;
  end;

  input_kind_t: enum { NOTHING, MARKER, RESTART_CAUSE, LANE_LIMIT, SETTINGS_CHANGE, OTHERS_REQUEST, APB_REQUEST };

  input_t: record
    kind: input_kind_t;
    port: port_t;
    lane: lane_t;
    marker: marker_t;
    pointer: pointer_t;
    enable: boolean;
    wide: boolean;
    other: other_t;
    apb: apb_kind_t;
    entry: entry_t;
    value: errors_t;
  end;

var
  ram0: array [entry_t] of word0_t;
  ram1: array [entry_t] of word1_t;
  rdata0: word0_t;
  rdata1: word1_t;

  init_count: 0..ENTRIES;
  port: array [port_t] of port_flops_t;
  others: array [other_t] of boolean;
  last: requester_t;
  stage1: stage1_t;
  stage2: stage2_t;
  apb: apb_t;

  -- shadow error count as of each port's pending retrain command
  retrain_source: array [port_t] of errors_t;

function active(p: port_t): entry_t;
begin
  return p;
end;

function shadow(p: port_t): entry_t;
begin
  return PORTS + p;
end;

-- lanes below NARROW_LANES stay in the port, the others join it only while it is wide
function covers(p: port_t; l: lane_t): boolean;
begin
  return port[p].active & (l < NARROW_LANES | port[p].wide);
end;

function any_pending(p: port_t): boolean;
begin
  return exists l: lane_t do covers(p, l) & port[p].pending[l].valid endexists;
end;

function is_port(r: requester_t): boolean;
begin
  return r < PORTS;
end;

function in_pipeline(p: port_t): boolean;
begin
  return stage1.valid & stage1.requester = p | stage2.valid & stage2.requester = p;
end;

-- the round is open while a lane of an active port has a pending event or a reported flag
function started(p: port_t): boolean;
begin
  return exists l: lane_t do covers(p, l) & (port[p].pending[l].valid | port[p].reported[l]) endexists;
end;

function due(p: port_t): boolean;
begin
  return started(p) & port[p].timer = TIMER_LIMIT;
end;

-- a port that is due is not selected, so its expiry never meets a pass that carries its events
function request(p: port_t): boolean;
begin
  return (port[p].active & (any_pending(p) | port[p].restart | port[p].retrain) | port[p].configure) & !due(p);
end;

-- the other ports' requesters may be selected in consecutive cycles
function eligible(r: requester_t): boolean;
begin
  if !is_port(r) then
    return others[r];
  end;
  return request(r) & !in_pipeline(r);
end;

-- an APB context access that has waited APB_PATIENCE cycles holds the selection
function apb_holds_selection(): boolean;
begin
  return (apb.kind = APB_READ | apb.kind = APB_WRITE) & !apb.issued & apb.wait >= APB_PATIENCE;
end;

function none(flags: flags_t): boolean;
begin
  return forall l: lane_t do !flags[l] endforall;
end;

function difference(a: pointer_t; b: pointer_t): pointer_t;
begin
  return (a + POINTERS - b) % POINTERS;
end;

procedure clear_event(var event: event_t);
begin
  event.valid := false;
  undefine event.kind;
  undefine event.pointer;
  undefine event.stale;
end;

procedure clear_events(var events: events_t);
begin
  for l: lane_t do
    clear_event(events[l]);
  end;
end;

-- an event from before a settings change must never be counted, so its pointer is dropped from the state
procedure make_stale(var events: events_t);
begin
  for l: lane_t do
    if events[l].valid then
      events[l].stale := true;
      undefine events[l].kind;
      undefine events[l].pointer;
    end;
  end;
end;

procedure clear_stage1();
begin
  stage1.valid := false;
  undefine stage1.requester;
  clear_events(stage1.events);
  undefine stage1.retrain;
  undefine stage1.source;
end;

procedure clear_stage2();
begin
  stage2.valid := false;
  undefine stage2.requester;
  undefine stage2.dropped;
  undefine stage2.covered;
  clear_events(stage2.events);
  undefine stage2.retrain;
  undefine stage2.source;
  undefine stage2.word0;
  undefine stage2.word1;
end;

procedure clear_apb();
begin
  apb.kind := APB_NONE;
  apb.issued := false;
  undefine apb.entry;
  undefine apb.port;
  undefine apb.value;
  apb.wait := 0;
end;

procedure core_reset();
begin
  undefine ram0;
  undefine ram1;
  undefine rdata0;
  undefine rdata1;
  init_count := 0;
  for p: port_t do
    port[p].active := false;
    port[p].wide := false;
    clear_events(port[p].pending);
    for l: lane_t do
      port[p].reported[l] := false;
    end;
    undefine port[p].running;
    port[p].loading := false;
    port[p].locked := false;
    port[p].timer := 0;
    port[p].restart := false;
    port[p].configure := false;
    port[p].retrain := false;
    port[p].overrun_level := false;
    port[p].overrun := false;
    port[p].stopped := false;
    port[p].wait := 0;
  end;
  for r: other_t do
    others[r] := false;
  end;
  last := PORTS + OTHER_REQUESTERS - 1;
  clear_stage1();
  clear_stage2();
  clear_apb();
  undefine retrain_source;
end;

-- S2: the context read at S0, the events taken there and the port's flops of this cycle
procedure merge(p: port_t; var write: boolean; var word0: word0_t; var word1: word1_t;
                var report: flags_t; var unreport: boolean; var lock: boolean; var unlock: boolean;
                var clear_restart: boolean; var clear_configure: boolean; var load: pointers_t);
var
  any_event: boolean;
  reported: flags_t;
  kind: acquire_t;
  fail: boolean;
  merged: pointers_t;
  complete: boolean;
begin
  write := false;
  word0 := stage2.word0;
  word1 := stage2.word1;
  for l: lane_t do
    report[l] := false;
  end;
  unreport := false;
  lock := false;
  unlock := false;
  clear_restart := false;
  clear_configure := false;
  undefine load;

  -- a retrain copies the shadow as read, pointers and error count
  if stage2.retrain then
    assert word1.errors = stage2.source "retrain copied a shadow written after the command";
    write := true;
    word0.state := ACQUIRING;
    undefine word0.acquire;
    undefine word0.captured;
    unreport := true;
    unlock := true;
    clear_restart := true;
    return;
  end;

  -- a settings change keeps the error count
  if port[p].configure then
    write := true;
    word0.state := port[p].active ? ACQUIRING : IDLE;
    undefine word0.acquire;
    undefine word0.captured;
    unreport := true;
    unlock := true;
    clear_restart := true;
    clear_configure := true;
    return;
  end;

  any_event := exists l: lane_t do stage2.events[l].valid endexists;
  if !port[p].restart & !(port[p].active & any_event) then
    return;
  end;

  -- contexts a pass must never meet
  if port[p].active then
    switch word0.state
    case IDLE:
      error "pass on an idle context of an active port";
    case ACQUIRING:
      if port[p].locked | port[p].loading then error "locked flag on an acquiring port"; end;
    case LOCKED:
      if !port[p].restart & !port[p].locked & !port[p].loading then error "locked port without its flag"; end;
    endswitch;
  end;

  -- events from before the settings change belong to the settings slot
  if !port[p].restart then
    assert forall l: lane_t do !(stage2.events[l].valid & stage2.events[l].stale) endforall
      "pass counts an event from before the settings change";
  end;

  -- the acquire type counts only while a lane has reported
  for l: lane_t do
    reported[l] := stage2.covered[l] & port[p].reported[l];
  end;
  fail := false;
  kind := none(reported) ? ANY : word0.acquire;
  merged := word0.captured;
  for l: lane_t do
    if stage2.events[l].valid then
      if reported[l] then
        fail := true;
      elsif kind != ANY & kind != stage2.events[l].kind then
        fail := true;
      else
        kind := stage2.events[l].kind;
      end;
      merged[l] := stage2.events[l].pointer;
    end;
  end;
  complete := forall l: lane_t do !stage2.covered[l] | reported[l] | stage2.events[l].valid endforall;
  if complete & word0.state = LOCKED & !port[p].restart & !fail then
    fail := exists l: lane_t do
      stage2.covered[l] &
      difference(merged[l], merged[0]) != difference(port[p].running[l], port[p].running[0])
    endexists;
  end;

  -- a restart request, a second report, another type or a failed check
  if port[p].restart | fail then
    write := true;
    if word0.state != IDLE then
      if word1.errors < ERROR_LIMIT then
        word1.errors := word1.errors + 1;
      end;
      word0.state := ACQUIRING;
    end;
    undefine word0.acquire;
    undefine word0.captured;
    unreport := true;
    unlock := true;
    clear_restart := true;
    return;
  end;

  write := true;
  if !complete then
    if word0.state = IDLE then
      word0.state := ACQUIRING;
    end;
    word0.acquire := kind;
    for l: lane_t do
      if stage2.events[l].valid then
        word0.captured[l] := stage2.events[l].pointer;
        report[l] := true;
      end;
    end;
    return;
  end;

  -- the last lanes' pointers come from the events, not from the RAM
  if word0.state != LOCKED then
    cover "lock completed by a later pass" exists l: lane_t do stage2.covered[l] & !stage2.events[l].valid endexists;
    lock := true;
    for l: lane_t do
      if stage2.covered[l] then
        load[l] := merged[l];
      end;
    end;
  end;
  word0.state := LOCKED;
  undefine word0.acquire;
  undefine word0.captured;
  unreport := true;
end;

procedure cycle(input: input_t);
var
  initializing: boolean;
  changed: array [port_t] of boolean;
  at_limit: array [port_t] of boolean;
  open: array [port_t] of boolean;
  present: array [port_t] of boolean;
  expire: array [port_t] of boolean;
  held: boolean;
  selecting: boolean;
  selected: requester_t;
  candidate: requester_t;
  merged: boolean;
  merged_port: port_t;
  pass_write: boolean;
  pass_word0: word0_t;
  pass_word1: word1_t;
  pass_report: flags_t;
  pass_unreport: boolean;
  pass_lock: boolean;
  pass_unlock: boolean;
  pass_clear_restart: boolean;
  pass_clear_configure: boolean;
  pass_load: pointers_t;
  writing: boolean;
  write_address: address_t;
  write_word0: boolean;
  word0: word0_t;
  word1: word1_t;
  reading: boolean;
  read_address: address_t;
  apb_reading: boolean;
  apb_writing: boolean;
  apb_done: boolean;
  retrain_request: boolean;
  next_rdata0: word0_t;
  next_rdata1: word1_t;
  next_stage1: stage1_t;
  next_stage2: stage2_t;
  granted: array [port_t] of boolean;
  cause: array [port_t] of boolean;
  lock: array [port_t] of boolean;
  unlock: array [port_t] of boolean;
  was_locked: boolean;
  overrun_now: boolean;
  serve: boolean;
  writers: 0..3;
begin
  initializing := init_count < ENTRIES;

  -- a PORT_CFG write: the new settings and the restart pulse take effect together
  for p: port_t do
    changed[p] := input.kind = SETTINGS_CHANGE & input.port = p;
    at_limit[p] := input.kind = LANE_LIMIT & input.port = p;
    if changed[p] then
      cover "settings change adds a lane with a stale event while a pass is at S1"
        stage1.valid & stage1.requester = p & !stage1.retrain & input.enable &
        exists l: lane_t do !covers(p, l) & (l < NARROW_LANES | input.wide) & port[p].pending[l].valid endexists;
      port[p].active := input.enable;
      port[p].wide := input.wide;
      make_stale(port[p].pending);
      if stage1.valid & stage1.requester = p then
        make_stale(stage1.events);
      end;
      if stage2.valid & stage2.requester = p then
        make_stale(stage2.events);
      end;
    end;
  end;

  for p: port_t do
    open[p] := started(p);
    present[p] := in_pipeline(p);
    expire[p] := due(p) & !present[p];
  end;
  held := apb.kind = APB_WRITE & port[apb.port].retrain;

  -- read decision of a locked port, with the lane limit and a settings change of this cycle
  for p: port_t do
    serve := port[p].active & port[p].locked & !changed[p] & !at_limit[p] &
             !port[p].overrun_level & !port[p].loading;
    assert !(serve & (port[p].stopped | changed[p] | at_limit[p])) "read after a restart cause";
  end;

  -- round robin, never a port in the pipeline or due, and none while APB holds the selection
  reading := false;
  undefine read_address;
  selecting := false;
  undefine selected;
  if !initializing & !apb_holds_selection() then
    candidate := last;
    for i: 1..PORTS+OTHER_REQUESTERS do
      candidate := candidate = PORTS + OTHER_REQUESTERS - 1 ? 0 : candidate + 1;
      if !selecting & eligible(candidate) then
        selecting := true;
        selected := candidate;
      end;
    end;
  end;
  if selecting then
    reading := true;
    if !is_port(selected) then
      read_address := ELSEWHERE;
    elsif port[selected].retrain then
      read_address := shadow(selected);
    else
      read_address := active(selected);
    end;
  end;

  -- S2, dropped when the port's settings change in this cycle or changed at its S1
  merged := false;
  undefine merged_port;
  pass_write := false;
  if stage2.valid & is_port(stage2.requester) then
    if changed[stage2.requester] then
      cover "settings change drops a pass at S2" true;
    elsif stage2.dropped then
      cover "settings change drops a pass at S1" true;
    else
      merged := true;
      merged_port := stage2.requester;
      merge(merged_port, pass_write, pass_word0, pass_word1, pass_report, pass_unreport,
            pass_lock, pass_unlock, pass_clear_restart, pass_clear_configure, pass_load);
    end;
  end;

  -- write port: init sequencer, engine write-back, APB shadow write
  writers := 0;
  writing := false;
  undefine write_address;
  undefine word0;
  undefine word1;
  write_word0 := true;
  apb_writing := false;
  if initializing then
    writers := writers + 1;
    writing := true;
    write_address := init_count;
    word0.state := IDLE;
    word1.errors := 0;
  end;
  if stage2.valid & (!is_port(stage2.requester) | pass_write) then
    writers := writers + 1;
    writing := true;
    if !is_port(stage2.requester) then
      write_address := ELSEWHERE;
    else
      write_address := active(stage2.requester);
      word0 := pass_word0;
      word1 := pass_word1;
    end;
  end;
  -- the write stage holds the port in every cycle it is occupied, a dropped pass too
  if !initializing & !stage2.valid & apb.kind = APB_WRITE & !held &
     !(reading & read_address = shadow(apb.port)) then
    writers := writers + 1;
    writing := true;
    apb_writing := true;
    write_address := shadow(apb.port);
    write_word0 := false;
    word1.errors := apb.value;
  end;
  assert writers <= 1 "two writers on one write port";
  assert !(writing & stage1.valid & is_port(stage1.requester) &
           write_address = active(stage1.requester))
    "entry written while its own pass is in flight";

  -- an APB read takes a cycle the engine leaves free, never the write-back cycle of its entry
  apb_reading := false;
  if !selecting & !initializing & apb.kind = APB_READ & !apb.issued &
     !(stage2.valid & is_port(stage2.requester) & active(stage2.requester) = apb.entry) then
    reading := true;
    apb_reading := true;
    read_address := apb.entry;
  end;

  assert !(reading & writing & read_address = write_address & read_address != ELSEWHERE)
    "read of the entry written in the same cycle";
  assert !(selecting & is_port(selected) & isundefined(ram0[read_address].state))
    "engine read of an unwritten entry";

  undefine next_rdata0;
  undefine next_rdata1;
  if reading & read_address != ELSEWHERE then
    next_rdata0 := ram0[read_address];
    next_rdata1 := ram1[read_address];
  end;

  if writing & write_address != ELSEWHERE then
    if write_word0 then
      ram0[write_address] := word0;
    end;
    ram1[write_address] := word1;
  end;

  -- S1: the events of lanes outside the port by this cycle's settings are dropped. A settings change in this
  -- cycle drops the whole pass unless it is a retrain, because the pass took its events under the old settings.
  undefine next_stage2;
  next_stage2.valid := false;
  clear_events(next_stage2.events);
  if stage1.valid then
    next_stage2.valid := true;
    next_stage2.requester := stage1.requester;
    if !is_port(stage1.requester) then
      next_stage2.retrain := false;
    else
      next_stage2.dropped := changed[stage1.requester] & !stage1.retrain;
      if stage1.retrain & changed[stage1.requester] then
        cover "retrain at S1 outlasts a settings change" true;
      end;
      -- a dropped pass only holds the write stage
      if !next_stage2.dropped then
        next_stage2.retrain := stage1.retrain;
        for l: lane_t do
          next_stage2.covered[l] := covers(stage1.requester, l);
          if next_stage2.covered[l] & !stage1.retrain then
            next_stage2.events[l] := stage1.events[l];
          end;
        end;
        if stage1.retrain then
          next_stage2.source := stage1.source;
        end;
        next_stage2.word0 := rdata0;
        next_stage2.word1 := rdata1;
      end;
    end;
  end;

  -- S0
  undefine next_stage1;
  next_stage1.valid := false;
  clear_events(next_stage1.events);
  for p: port_t do
    granted[p] := false;
  end;
  if selecting then
    next_stage1.valid := true;
    next_stage1.requester := selected;
    if !is_port(selected) then
      next_stage1.retrain := false;
      others[selected] := false;
    else
      -- every lane's event goes to S1, but only the lanes the port covers now give theirs up
      granted[selected] := true;
      next_stage1.events := port[selected].pending;
      next_stage1.retrain := port[selected].retrain;
      if port[selected].retrain then
        next_stage1.source := retrain_source[selected];
      end;
    end;
    last := selected;
  end;

  -- APB
  retrain_request := false;
  apb_done := false;
  switch apb.kind
  case APB_READ:
    if apb.issued then
      assert !isundefined(rdata0.state) & !isundefined(rdata1.errors) "APB read of an unwritten entry";
      apb_done := true;
    elsif apb_reading then
      apb.issued := true;
    end;
  case APB_WRITE:
    apb_done := apb_writing;
  -- the RETRAIN write is posted, and a port that is not active ignores it
  case APB_RETRAIN:
    if !initializing then
      retrain_request := port[apb.port].active;
      apb_done := true;
    end;
  else
  endswitch;

  -- lane events, restart causes and the port flags
  for p: port_t do
    cause[p] := port[p].overrun | expire[p] & (port[p].locked | port[p].loading);
    lock[p] := merged & merged_port = p & pass_lock;
    unlock[p] := merged & merged_port = p & pass_unlock;

    for l: lane_t do
      if (granted[p] | expire[p]) & covers(p, l) then
        clear_event(port[p].pending[l]);
      end;
    end;
    if input.kind = MARKER & input.port = p & covers(p, input.lane) then
      if port[p].pending[input.lane].valid then
        cause[p] := true;
      else
        port[p].pending[input.lane].valid := true;
        port[p].pending[input.lane].kind := input.marker;
        port[p].pending[input.lane].pointer := input.pointer;
        port[p].pending[input.lane].stale := false;
      end;
    end;
    if input.kind = RESTART_CAUSE & input.port = p then
      cause[p] := true;
    end;

    -- flag updates reach only the lanes the port covered at S1
    if merged & merged_port = p then
      for l: lane_t do
        if stage2.covered[l] & pass_report[l] then
          port[p].reported[l] := true;
        end;
        if stage2.covered[l] & pass_unreport then
          port[p].reported[l] := false;
        end;
      end;
    end;
    if merged & merged_port = p then
      if pass_clear_restart then
        port[p].restart := false;
      end;
      if pass_clear_configure then
        port[p].configure := false;
      end;
    end;
    for l: lane_t do
      if expire[p] & covers(p, l) then
        port[p].reported[l] := false;
      end;
    end;

    -- overrun from the read schedule, one pulse when a lane of a locked port passes the limit
    overrun_now := port[p].active & port[p].locked & !changed[p] & (at_limit[p] | port[p].overrun_level);
    port[p].overrun := overrun_now & !port[p].overrun_level;
    port[p].overrun_level := overrun_now;

    -- a restart cause or a settings change clears the locked flag at the end of the cycle it is seen
    was_locked := port[p].locked | port[p].loading;
    if port[p].active & cause[p] then
      port[p].restart := true;
    end;
    if changed[p] then
      port[p].configure := true;
    end;
    port[p].locked := was_locked & !unlock[p] & !cause[p] & !changed[p] & port[p].active;
    port[p].loading := lock[p] & !cause[p] & !changed[p];
    if port[p].loading then
      port[p].running := pass_load;
    elsif !port[p].locked then
      undefine port[p].running;
    end;

    if granted[p] | changed[p] then
      if port[p].retrain & changed[p] & !granted[p] then
        cover "settings change cancels a retrain" true;
      end;
      port[p].retrain := false;
      undefine retrain_source[p];
    end;
    if retrain_request & apb.port = p then
      if port[p].retrain then
        cover "second retrain merges with a pending one" true;
      end;
      port[p].retrain := true;
      retrain_source[p] := ram1[shadow(p)].errors;
    end;

    -- reads stay stopped from the cause until a new lock, or until nothing is left of the old one
    if was_locked & (cause[p] | unlock[p] | changed[p] | at_limit[p]) then
      port[p].stopped := true;
    end;
    if port[p].loading | !(port[p].locked | port[p].restart | port[p].configure) then
      port[p].stopped := false;
    end;

    -- acquisition timer, running on while the port is in the pipeline
    if (!open[p] & !present[p]) | expire[p] then
      port[p].timer := 0;
    elsif port[p].timer < TIMER_LIMIT then
      port[p].timer := port[p].timer + 1;
    end;
  end;

  if input.kind = OTHERS_REQUEST then
    others[input.other] := true;
  end;

  if apb_done then
    clear_apb();
  elsif held then
    -- the cycles of a shadow write held for a retrain do not count
    apb.wait := 0;
  elsif apb.kind != APB_NONE & !initializing then
    apb.wait := apb.wait + 1;
    assert apb.wait <= APB_WAIT_LIMIT "APB access starved";
  end;
  if input.kind = APB_REQUEST then
    apb.kind := input.apb;
    apb.issued := false;
    apb.wait := 0;
    switch input.apb
    case APB_READ:
      apb.entry := input.entry;
    case APB_WRITE, APB_RETRAIN:
      apb.port := input.port;
      if input.apb = APB_WRITE then
        apb.value := input.value;
      end;
    else
    endswitch;
  end;

  -- bounded service
  for p: port_t do
    if request(p) & !granted[p] & !initializing then
      if port[p].wait <= PORT_WAIT_LIMIT then
        port[p].wait := port[p].wait + 1;
      end;
      assert port[p].wait <= PORT_WAIT_LIMIT "port request starved";
    elsif !request(p) | granted[p] then
      port[p].wait := 0;
    end;
  end;

  stage2 := next_stage2;
  stage1 := next_stage1;
  rdata0 := next_rdata0;
  rdata1 := next_rdata1;
  if initializing then
    init_count := init_count + 1;
  end;
end;

startstate "core reset"
begin
  core_reset();
end;

rule "cycle"
  true
==>
var
  input: input_t;
begin
  undefine input;
  input.kind := NOTHING;
  cycle(input);
end;

-- SKP markers only, on lanes the port covers, and lane 0 carries the reference pointer
ruleset p: port_t; l: lane_t; pointer: pointer_t do
rule "marker"
  covers(p, l) & (l = 0 -> pointer = 0)
==>
var
  input: input_t;
begin
  undefine input;
  input.kind := MARKER;
  input.port := p;
  input.lane := l;
  input.marker := SKP;
  input.pointer := pointer;
  cycle(input);
end;
end;

-- a lost block lock, a framing error or any other cause the lanes raise
ruleset p: port_t do
rule "restart cause"
  true
==>
var
  input: input_t;
begin
  undefine input;
  input.kind := RESTART_CAUSE;
  input.port := p;
  cycle(input);
end;
end;

-- a lane of the locked port reaches 32 unread words with a word in its write stage
ruleset p: port_t do
rule "lane limit"
  port[p].locked & !port[p].overrun_level
==>
var
  input: input_t;
begin
  undefine input;
  input.kind := LANE_LIMIT;
  input.port := p;
  cycle(input);
end;
end;

-- a PORT_CFG write that enables or disables the port, changes its width or changes its reversal, with the width
-- of a disabled port left out
ruleset p: port_t; enable: boolean; wide: boolean do
rule "settings change"
  enable | !wide
==>
var
  input: input_t;
begin
  undefine input;
  input.kind := SETTINGS_CHANGE;
  input.port := p;
  input.enable := enable;
  input.wide := wide;
  cycle(input);
end;
end;

ruleset r: other_t do
rule "other ports request"
  !others[r]
==>
var
  input: input_t;
begin
  undefine input;
  input.kind := OTHERS_REQUEST;
  input.other := r;
  cycle(input);
end;
end;

ruleset e: entry_t do
rule "APB read"
  apb.kind = APB_NONE
==>
var
  input: input_t;
begin
  undefine input;
  input.kind := APB_REQUEST;
  input.apb := APB_READ;
  input.entry := e;
  cycle(input);
end;
end;

ruleset p: port_t; value: errors_t do
rule "APB shadow write"
  apb.kind = APB_NONE
==>
var
  input: input_t;
begin
  undefine input;
  input.kind := APB_REQUEST;
  input.apb := APB_WRITE;
  input.port := p;
  input.value := value;
  cycle(input);
end;
end;

ruleset p: port_t do
rule "APB retrain"
  apb.kind = APB_NONE
==>
var
  input: input_t;
begin
  undefine input;
  input.kind := APB_REQUEST;
  input.apb := APB_RETRAIN;
  input.port := p;
  cycle(input);
end;
end;

rule "core reset"
  true
==>
begin
  core_reset();
end;

invariant "restart request holds the port unlocked"
  forall p: port_t do
    port[p].restart | port[p].configure -> !port[p].locked & !port[p].loading
  endforall;

invariant "locked flag matches the context"
  init_count = ENTRIES ->
  forall p: port_t do
    !in_pipeline(p) & !port[p].restart & !port[p].configure ->
    (port[p].locked | port[p].loading) = (ram0[active(p)].state = LOCKED)
  endforall;

invariant "an idle context belongs to a port that is not active"
  init_count = ENTRIES ->
  forall p: port_t do
    !in_pipeline(p) & !port[p].configure -> (ram0[active(p)].state = IDLE) = !port[p].active
  endforall;

cover "lock" port[0].locked;
cover "timer expiry" due(0) & !in_pipeline(0);
cover "expiry held back" due(0) & in_pipeline(0);
cover "expiry while locked" due(0) & !in_pipeline(0) & port[0].locked;
cover "pipeline full" stage1.valid & stage2.valid;
cover "retrain in flight" stage1.valid & stage1.retrain;
cover "selection held for APB" apb_holds_selection();
cover "APB read waits for a write-back" apb.kind = APB_READ & !apb.issued & stage2.valid & stage2.requester = apb.entry;
cover "shadow write held for a retrain" apb.kind = APB_WRITE & port[apb.port].retrain;
cover "reads held at the lane limit" port[0].overrun_level & port[0].locked;
cover "restart pending on an inactive port" port[0].configure & !port[0].active & port[0].restart;
