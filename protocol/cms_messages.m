-- Caerleon-CMS request and return protocol, message level

const
  PORTS: 2;
  SLOTS: 1;
  LINES: 1;
  PORT_QUEUE: 1;
  CHANNEL_QUEUE: 2;
  WRITE_LINES: 2;
  RESPONSE_BEATS: 2;
  RESETS: 1;

  -- The run with two slots and two lines leaves port 1 idle.
  PORT1_TRAFFIC: true;

  -- Fault switch, 0 for the specified behaviour. Each other value breaks one
  -- rule on purpose, and the checker must then report an error.
  FAULT_NONE: 0;
  FAULT_LINE_ORDER: 1;
  FAULT_SHORT_RECOVERY: 2;
  FAULT_HOLD_HEADERS: 3;
  FAULT_CONFIG_IN_FLIGHT: 4;
  FAULT_SINGLE_CONFIG: 5;
  FAULT: 0;

type
  port_t: 0..PORTS-1;
  slot_t: 0..SLOTS-1;
  line_t: scalarset(LINES);
  value_t: 0..1;
  write_line_t: 0..WRITE_LINES-1;
  late_t: 0..2;

  packet_t: enum { EXPECT_HEAD, EXPECT_DATA0, EXPECT_DATA1 };
  command_t: enum { CMD_NONE, CMD_READ, CMD_WRITE, CMD_CONFIG };

  beat_t: record
    head: boolean;
    command: command_t;
    slot: slot_t;
    line: line_t;
    release: boolean;
    release_slot: slot_t;
  end;

  item_kind_t: enum { ITEM_READ, ITEM_WRITE, ITEM_DATA0, ITEM_DATA1, ITEM_ABORT };

  item_t: record
    kind: item_kind_t;
    line: line_t;
    slot: slot_t;
  end;

  entry_t: record
    write: boolean;
    line: line_t;
    port: port_t;
    slot: slot_t;
    write_line: write_line_t;
  end;

  flight_t: record
    valid: boolean;
    data: value_t;
    old_latency: boolean;
  end;

  response_beat_t: record
    slot: slot_t;
    data: value_t;
    last: boolean;
  end;

  slot_state_t: enum { SLOT_EMPTY, SLOT_OUT, SLOT_OUT_RELEASED, SLOT_LANDED, SLOT_SENDING };
  mirror_t: enum { MIRROR_FREE, MIRROR_OUT, MIRROR_LANDED };

var
  -- requesters
  held: array [port_t] of boolean;
  held_beat: array [port_t] of beat_t;
  mirror: array [port_t] of array [slot_t] of mirror_t;
  returning: array [port_t] of array [slot_t] of boolean;
  expected: array [port_t] of array [slot_t] of value_t;
  receiving: array [port_t] of boolean;
  receiving_slot: array [port_t] of slot_t;
  config_waits: 0..2;
  config_seen: boolean;

  -- request ports
  packet: array [port_t] of packet_t;
  queue: array [port_t] of array [0..PORT_QUEUE-1] of item_t;
  queue_count: array [port_t] of 0..PORT_QUEUE;
  late: array [port_t] of late_t;

  -- read buffers and response ports
  slot_state: array [port_t] of array [slot_t] of slot_state_t;
  slot_data: array [port_t] of array [slot_t] of value_t;
  response: array [port_t] of array [0..RESPONSE_BEATS-1] of response_beat_t;
  response_count: array [port_t] of 0..RESPONSE_BEATS;

  -- crossbar and write buffer
  owner_valid: boolean;
  owner: port_t;
  owner_stage: packet_t;
  owner_line: line_t;
  owner_write_line: write_line_t;
  write_used: array [write_line_t] of boolean;
  write_data: array [write_line_t] of value_t;

  -- channel
  entries: array [0..CHANNEL_QUEUE-1] of entry_t;
  entry_count: 0..CHANNEL_QUEUE;
  flight: array [port_t] of array [slot_t] of flight_t;
  stale: array [port_t] of array [slot_t] of flight_t;

  -- configuration and reset
  config_pending: 0..2;
  configured: boolean;
  recovering: boolean;
  resets_left: 0..RESETS;

  -- DIMM content and the order-based reference
  memory: array [line_t] of value_t;
  reference: array [line_t] of value_t;


-- Port queue

procedure push_item(p: port_t; kind: item_kind_t; b: beat_t);
begin
  assert queue_count[p] < PORT_QUEUE "port queue overflow";
  queue[p][queue_count[p]].kind := kind;
  if kind = ITEM_READ | kind = ITEM_WRITE then
    queue[p][queue_count[p]].line := b.line;
  end;
  if kind = ITEM_READ then
    queue[p][queue_count[p]].slot := b.slot;
  end;
  queue_count[p] := queue_count[p] + 1;
end;

procedure pop_item(p: port_t);
begin
  for i: 0..PORT_QUEUE-1 do
    if i < PORT_QUEUE-1 then
      queue[p][i] := queue[p][i + 1];
    end;
  end;
  undefine queue[p][PORT_QUEUE-1];
  queue_count[p] := queue_count[p] - 1;
end;


-- Intake

function port_ready(p: port_t; b: beat_t): boolean;
begin
  if recovering | queue_count[p] = PORT_QUEUE then
    return false;
  end;
  if config_pending = 0 | late[p] > 0 then
    return true;
  end;

  -- A port in the middle of a WRITE takes every beat during the hold, because
  -- a requester may already hold a header that abandons the WRITE.
  if FAULT = FAULT_HOLD_HEADERS then
    return packet[p] != EXPECT_HEAD & !b.head;
  end;
  return packet[p] != EXPECT_HEAD;
end;

procedure decode(p: port_t; b: beat_t);
var
  accepted: boolean;
  wanted: boolean;
begin
  if config_pending > 0 & late[p] > 0 then
    late[p] := late[p] - 1;
  end;

  -- framing
  if !b.head then
    if packet[p] = EXPECT_DATA0 then
      push_item(p, ITEM_DATA0, b);
      packet[p] := EXPECT_DATA1;
    elsif packet[p] = EXPECT_DATA1 then
      push_item(p, ITEM_DATA1, b);
      packet[p] := EXPECT_HEAD;
    end;
    return;
  end;
  if packet[p] != EXPECT_HEAD then
    push_item(p, ITEM_ABORT, b);
    packet[p] := EXPECT_HEAD;
    return;
  end;

  -- release part
  if b.release then
    wanted := mirror[p][b.release_slot] != MIRROR_FREE & !returning[p][b.release_slot];
    accepted := true;
    switch slot_state[p][b.release_slot]
    case SLOT_OUT:
      slot_state[p][b.release_slot] := SLOT_OUT_RELEASED;
    case SLOT_LANDED:
      slot_state[p][b.release_slot] := SLOT_SENDING;
    else
      accepted := false;
    end;
    assert accepted = wanted "RELEASE outcome differs from the requester's slot view";
    if accepted then
      returning[p][b.release_slot] := true;
    end;
  end;

  -- command part
  switch b.command
  case CMD_READ:
    if !configured then
      assert !config_seen "READ refused as unconfigured after config_done";
    elsif slot_state[p][b.slot] != SLOT_EMPTY then
      assert mirror[p][b.slot] != MIRROR_FREE "READ refused although the requester's slot is free";
    else
      assert mirror[p][b.slot] = MIRROR_FREE "READ accepted to a slot the requester still holds";
      slot_state[p][b.slot] := SLOT_OUT;
      mirror[p][b.slot] := MIRROR_OUT;
      push_item(p, ITEM_READ, b);
    end;
  case CMD_WRITE:
    push_item(p, ITEM_WRITE, b);
    packet[p] := EXPECT_DATA0;
  case CMD_CONFIG:
    if p = 0 then
      if config_pending > 0 & FAULT = FAULT_SINGLE_CONFIG then
        error "CONFIG decoded while another CONFIG is pending";
      end;
      if config_pending = 0 then
        for q: port_t do
          late[q] := (q = 0 ? 1 : 2);
        end;
      end;
      config_pending := config_pending + 1;
      config_waits := config_waits + 1;
    end;
  case CMD_NONE:
  end;
end;


-- Read buffer

procedure land(p: port_t; s: slot_t; data: value_t; old_latency: boolean);
begin
  assert !old_latency "line arrives under other read latencies than it was granted with";
  switch slot_state[p][s]
  case SLOT_OUT:
    slot_state[p][s] := SLOT_LANDED;
  case SLOT_OUT_RELEASED:
    slot_state[p][s] := SLOT_SENDING;
  else
    error "line lands in a slot with no read outstanding";
  end;
  slot_data[p][s] := data;

  -- completion report
  assert mirror[p][s] = MIRROR_OUT "completion report for a slot the requester did not wait on";
  mirror[p][s] := MIRROR_LANDED;
end;


-- Configuration

function switch_idle(): boolean;
begin
  for p: port_t do
    if queue_count[p] > 0 then
      return false;
    end;
    if FAULT != FAULT_CONFIG_IN_FLIGHT then
      for s: slot_t do
        if flight[p][s].valid then
          return false;
        end;
      end;
    end;
  end;
  return !owner_valid & entry_count = 0;
end;


-- Crossbar

function crossbar_can_move(p: port_t): boolean;
var
  free_line: boolean;
begin
  if queue_count[p] = 0 then
    return false;
  end;
  if owner_valid then
    return owner = p;
  end;
  switch queue[p][0].kind
  case ITEM_READ:
    return entry_count < CHANNEL_QUEUE;
  case ITEM_WRITE:
    free_line := false;
    for w: write_line_t do
      if !write_used[w] then
        free_line := true;
      end;
    end;
    return entry_count < CHANNEL_QUEUE & free_line;
  else
    return true;
  end;
end;

procedure crossbar_move(p: port_t);
var
  item: item_t;
  chosen: boolean;
begin
  item := queue[p][0];
  pop_item(p);

  if !owner_valid then
    switch item.kind
    case ITEM_READ:
      entries[entry_count].write := false;
      entries[entry_count].line := item.line;
      entries[entry_count].port := p;
      entries[entry_count].slot := item.slot;
      entry_count := entry_count + 1;
      expected[p][item.slot] := reference[item.line];
    case ITEM_WRITE:
      chosen := false;
      for w: write_line_t do
        if !chosen & !write_used[w] then
          chosen := true;
          write_used[w] := true;
          owner_write_line := w;
        end;
      end;
      owner_valid := true;
      owner := p;
      owner_stage := EXPECT_DATA0;
      owner_line := item.line;
    else
      error "data beat or abort reaches the crossbar with no WRITE granted";
    end;
    return;
  end;

  -- write in progress, the channel's credit is held for it
  switch item.kind
  case ITEM_DATA0:
    assert owner_stage = EXPECT_DATA0 "second data beat where the first was due";
    owner_stage := EXPECT_DATA1;
  case ITEM_DATA1:
    assert owner_stage = EXPECT_DATA1 "first data beat where the second was due";
    -- Every WRITE inverts its line, so that any order error shows in the data.
    write_data[owner_write_line] := 1 - reference[owner_line];
    entries[entry_count].write := true;
    entries[entry_count].line := owner_line;
    entries[entry_count].port := p;
    entries[entry_count].write_line := owner_write_line;
    entry_count := entry_count + 1;
    reference[owner_line] := write_data[owner_write_line];
    owner_valid := false;
  case ITEM_ABORT:
    write_used[owner_write_line] := false;
    undefine write_data[owner_write_line];
    owner_valid := false;
  else
    error "header reaches the crossbar in the middle of a WRITE";
  end;
  if !owner_valid then
    undefine owner;
    undefine owner_stage;
    undefine owner_line;
    undefine owner_write_line;
  end;
end;


-- The crossbar takes a queue head as soon as it can, so an item waits in the
-- port queue only while the channel is busy or full.
procedure drain(p: port_t);
begin
  if crossbar_can_move(p) then
    crossbar_move(p);
  end;
end;


-- Channel

function older_same_line(i: 0..CHANNEL_QUEUE-1): boolean;
begin
  for j: 0..CHANNEL_QUEUE-1 do
    if j < i & entries[j].line = entries[i].line then
      return true;
    end;
  end;
  return false;
end;

procedure remove_entry(i: 0..CHANNEL_QUEUE-1);
begin
  for j: 0..CHANNEL_QUEUE-2 do
    if j >= i then
      entries[j] := entries[j + 1];
    end;
  end;
  undefine entries[CHANNEL_QUEUE-1];
  entry_count := entry_count - 1;
end;


-- Requester beats

-- Port 0 sends every kind of beat. Port 1 only reads and releases its slot 0,
-- which is enough for its requests to collide with port 0's.
function may_send(p: port_t; command: command_t; s: slot_t; release: boolean; r: slot_t): boolean;
begin
  if held[p] then
    return false;
  end;
  if command = CMD_READ & returning[p][s] then
    return false;
  end;
  if p = 0 then
    return command != CMD_CONFIG | config_waits < 2;
  end;
  return PORT1_TRAFFIC & (command = CMD_READ | command = CMD_NONE) & s = 0 & (release -> r = 0);
end;

ruleset p: port_t; command: command_t; s: slot_t; l: line_t; release: boolean; r: slot_t do
  rule "header"
    may_send(p, command, s, release, r)
  ==>
  var
    b: beat_t;
  begin
    b.head := true;
    b.command := command;
    if command = CMD_READ then
      b.slot := s;
    end;
    if command = CMD_READ | command = CMD_WRITE then
      b.line := l;
    end;
    b.release := release;
    if release then
      b.release_slot := r;
    end;
    if port_ready(p, b) then
      decode(p, b);
      drain(p);
    else
      held[p] := true;
      held_beat[p] := b;
    end;
  end;
end;

ruleset p: port_t do
  rule "data beat"
    p = 0 & !held[p]
  ==>
  var
    b: beat_t;
  begin
    b.head := false;
    b.release := false;
    if port_ready(p, b) then
      decode(p, b);
      drain(p);
    else
      held[p] := true;
      held_beat[p] := b;
    end;
  end;
end;

ruleset p: port_t do
  rule "held beat taken"
    held[p] & port_ready(p, held_beat[p])
  ==>
  begin
    decode(p, held_beat[p]);
    drain(p);
    held[p] := false;
    undefine held_beat[p];
  end;
end;


-- Switch

ruleset p: port_t do
  rule "crossbar"
    queue_count[p] > 0 & crossbar_can_move(p)
  ==>
  begin
    crossbar_move(p);
  end;
end;

ruleset i: 0..CHANNEL_QUEUE-1 do
  rule "issue"
    i < entry_count & (FAULT = FAULT_LINE_ORDER | !older_same_line(i))
  ==>
  var
    e: entry_t;
  begin
    e := entries[i];
    if e.write then
      memory[e.line] := write_data[e.write_line];
      write_used[e.write_line] := false;
      undefine write_data[e.write_line];
    else
      assert configured "READ issued before a CONFIG took effect";
      assert !flight[e.port][e.slot].valid "second read in flight for one slot";
      assert memory[e.line] = expected[e.port][e.slot] "READ does not see the latest WRITE ordered before it";
      flight[e.port][e.slot].valid := true;
      flight[e.port][e.slot].data := memory[e.line];
      flight[e.port][e.slot].old_latency := false;
    end;
    remove_entry(i);
  end;
end;

ruleset p: port_t; s: slot_t do
  rule "landing"
    flight[p][s].valid
  ==>
  begin
    land(p, s, flight[p][s].data, flight[p][s].old_latency);
    flight[p][s].valid := false;
    undefine flight[p][s].data;
    undefine flight[p][s].old_latency;
  end;

  rule "landing from before reset"
    stale[p][s].valid
  ==>
  begin
    if !recovering then
      land(p, s, stale[p][s].data, stale[p][s].old_latency);
    end;
    stale[p][s].valid := false;
    undefine stale[p][s].data;
    undefine stale[p][s].old_latency;
  end;

  rule "release read-out"
    slot_state[p][s] = SLOT_SENDING & response_count[p] <= RESPONSE_BEATS - 2
  ==>
  begin
    response[p][response_count[p]].slot := s;
    response[p][response_count[p]].data := slot_data[p][s];
    response[p][response_count[p]].last := false;
    response[p][response_count[p] + 1].slot := s;
    response[p][response_count[p] + 1].data := slot_data[p][s];
    response[p][response_count[p] + 1].last := true;
    response_count[p] := response_count[p] + 2;
    slot_state[p][s] := SLOT_EMPTY;
    undefine slot_data[p][s];
  end;
end;

ruleset p: port_t do
  rule "response beat taken"
    response_count[p] > 0
  ==>
  var
    beat: response_beat_t;
  begin
    beat := response[p][0];
    for i: 0..RESPONSE_BEATS-2 do
      response[p][i] := response[p][i + 1];
    end;
    undefine response[p][RESPONSE_BEATS-1];
    response_count[p] := response_count[p] - 1;

    assert returning[p][beat.slot] & mirror[p][beat.slot] = MIRROR_LANDED "response for a line that was not released or has not landed";
    if !beat.last then
      assert !receiving[p] "response beats of two lines interleaved";
      assert beat.data = expected[p][beat.slot] "response beat 0 carries wrong data";
      receiving[p] := true;
      receiving_slot[p] := beat.slot;
    else
      assert receiving[p] & receiving_slot[p] = beat.slot "rsp_last without its first beat";
      assert beat.data = expected[p][beat.slot] "response beat 1 carries wrong data";
      receiving[p] := false;
      undefine receiving_slot[p];
      mirror[p][beat.slot] := MIRROR_FREE;
      returning[p][beat.slot] := false;
      undefine expected[p][beat.slot];
    end;
  end;
end;

rule "config load"
  config_pending > 0 & switch_idle()
==>
begin
  configured := true;
  for p: port_t do
    for s: slot_t do
      if flight[p][s].valid then
        flight[p][s].old_latency := true;
      end;
    end;
  end;

  -- one config_done for each CONFIG taken
  assert config_waits = config_pending "config_done that the requester did not ask for";
  config_waits := 0;
  config_seen := true;
  config_pending := 0;
  for p: port_t do
    late[p] := 0;
  end;
end;


-- Reset and recovery

procedure clear_switch();
begin
  for p: port_t do
    packet[p] := EXPECT_HEAD;
    undefine queue[p];
    queue_count[p] := 0;
    late[p] := 0;
    for s: slot_t do
      slot_state[p][s] := SLOT_EMPTY;
      undefine slot_data[p][s];
      flight[p][s].valid := false;
      undefine flight[p][s].data;
      undefine flight[p][s].old_latency;
    end;
    undefine response[p];
    response_count[p] := 0;
  end;
  owner_valid := false;
  undefine owner;
  undefine owner_stage;
  undefine owner_line;
  undefine owner_write_line;
  for w: write_line_t do
    write_used[w] := false;
  end;
  undefine write_data;
  undefine entries;
  entry_count := 0;
  config_pending := 0;
  configured := false;
end;

procedure clear_requesters();
begin
  for p: port_t do
    for s: slot_t do
      mirror[p][s] := MIRROR_FREE;
      returning[p][s] := false;
      undefine expected[p][s];
    end;
    receiving[p] := false;
    undefine receiving_slot[p];
  end;
  config_waits := 0;
  config_seen := false;
end;

rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  -- Reads in flight stay on the link, and the DIMM keeps its content.
  for p: port_t do
    for s: slot_t do
      if flight[p][s].valid then
        stale[p][s] := flight[p][s];
      end;
    end;
  end;
  clear_switch();
  clear_requesters();
  for l: line_t do
    reference[l] := memory[l];
  end;
  recovering := true;
end;

rule "recovery done"
  recovering &
  (FAULT = FAULT_SHORT_RECOVERY | forall p: port_t do forall s: slot_t do !stale[p][s].valid end end)
==>
begin
  recovering := false;
end;


startstate "power-up"
begin
  for p: port_t do
    held[p] := false;
    undefine held_beat[p];
    for s: slot_t do
      stale[p][s].valid := false;
      undefine stale[p][s].data;
      undefine stale[p][s].old_latency;
    end;
  end;
  clear_switch();
  clear_requesters();
  for l: line_t do
    memory[l] := 0;
    reference[l] := 0;
  end;
  recovering := false;
  resets_left := RESETS;
end;


-- Properties

invariant "read in flight only for an outstanding slot"
  FAULT = FAULT_SHORT_RECOVERY |
  forall p: port_t do forall s: slot_t do
    flight[p][s].valid -> (slot_state[p][s] = SLOT_OUT | slot_state[p][s] = SLOT_OUT_RELEASED)
  end end;

invariant "slot free at the requester is empty in the switch"
  forall p: port_t do forall s: slot_t do
    (mirror[p][s] = MIRROR_FREE & !returning[p][s]) -> slot_state[p][s] = SLOT_EMPTY
  end end;

-- One liveness property for all three goals keeps the proof short. The
-- requesters can always stop sending, so each goal on its own is covered.
liveness "reads land, released lines return and CONFIG completes"
  config_pending = 0 &
  forall p: port_t do forall s: slot_t do
    slot_state[p][s] != SLOT_OUT & slot_state[p][s] != SLOT_OUT_RELEASED & !returning[p][s]
  end end;
