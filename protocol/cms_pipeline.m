-- Caerleon-CMS channel scheduler, return-slot checker and return calendar, cycle by cycle

const
  CHANNELS: 2;
  PORTS: 2;
  BANKS: 2;
  ROWS: 2;
  QUEUE_DEPTH: 3;

  -- read latencies of cascade positions 0 and 1
  RL0: 2;
  RL1: 5;

  T_RCD: 2;
  T_RP: 2;
  T_RAS: 3;
  T_RC: 5;
  T_RTP: 2;
  T_WR: 4;
  T_WTR: 3;
  T_RFC: 4;
  TIMER_MAX: 8;

  -- shortest refresh interval, in cycles
  REFRESH_GAP: 24;

  -- Traffic, 1 for one channel with misses, hits, writes and refresh on one
  -- bank, 2 for one channel with two ports on two cascade positions, 3 for
  -- two channels contending for port 0.
  SCENARIO: 1;

  -- Fault switch, 0 for the planned pipeline. Each other value breaks one
  -- rule on purpose, and the checker must then report an error.
  FAULT_NONE: 0;
  FAULT_NO_MASK: 1;
  FAULT_RETURN_QUEUE: 2;
  FAULT_NO_CLAIMS: 3;
  FAULT_LINK_UNORDERED: 4;
  FAULT_HITS_UNLIMITED: 5;
  FAULT_PREA_UNMASKED: 6;
  FAULT: 0;

  -- bounds on the watched read, in frames and refusals
  WAIT_BOUND: 18;
  REFUSAL_BOUND: 4;

  RL_MAX: (RL0 > RL1 ? RL0 : RL1);
  HORIZON: RL_MAX + 4 + 4 * ((RL_MAX - (RL0 < RL1 ? RL0 : RL1)) / 4 + 1) + 2;
  LINK_SPAN: RL_MAX + 2;

type
  channel_t: 0..CHANNELS-1;
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  index_t: 0..QUEUE_DEPTH-1;
  offset_t: 0..HORIZON-1;
  timer_t: 0..TIMER_MAX;
  phase_t: 0..3;

  entry_t: record
    write: boolean;
    port: port_t;
    bank: bank_t;
    row: row_t;
  end;

  column_t: record
    valid: boolean;
    write: boolean;
    port: port_t;
    bank: bank_t;
    row: row_t;
  end;

  row_command_t: enum { ROW_NONE, ROW_ACT, ROW_PRE, ROW_PREA, ROW_REF };

  frame_t: record
    slot0: column_t;
    slot1: column_t;
    command: row_command_t;
    bank: bank_t;
    row: row_t;
  end;

  bank_state_t: record
    refresh_due: boolean;
    open: boolean;
    row: row_t;
    act_wait: timer_t;
    column_wait: timer_t;
    pre_wait: timer_t;
    read_wait: timer_t;
  end;

  dimm_bank_t: record
    open: boolean;
    row: row_t;
    since_act: timer_t;
    since_pre: timer_t;
    since_read: timer_t;
    since_write: timer_t;
    since_refresh: 0..REFRESH_GAP;
  end;

  candidate_t: record
    valid: boolean;
    index: index_t;
  end;

  cell_kind_t: enum { CELL_FREE, CELL_TAKEN, CELL_CLAIMED };

  cell_t: record
    kind: cell_kind_t;
    channel: channel_t;
    position: bank_t;
  end;

  link_cell_t: record
    kind: cell_kind_t;
    port: port_t;
  end;

  record_t: record
    valid: boolean;
    port: port_t;
    bank: bank_t;
  end;

  beat_t: record
    valid: boolean;
    first: boolean;
    port: port_t;
    bank: bank_t;
  end;

var
  phase: phase_t;
  rotation: channel_t;

  -- scheduler queues
  queue: array [channel_t] of array [index_t] of entry_t;
  count: array [channel_t] of 0..QUEUE_DEPTH;
  arrived: array [channel_t] of 0..2;

  -- bank table and the flags one cycle behind it
  table: array [channel_t] of array [bank_t] of bank_state_t;
  flags: array [channel_t] of array [bank_t] of bank_state_t;

  -- frames picked but not yet in the flags
  building: array [channel_t] of frame_t;
  issued: array [channel_t] of frame_t;
  issued_valid: array [channel_t] of boolean;

  -- candidates registered for the next checker decision
  candidate: array [channel_t] of array [port_t] of candidate_t;
  write_candidate: array [channel_t] of candidate_t;
  write_first: array [channel_t] of boolean;

  -- windows, indexed by upstream arrival cycle counted from now
  port_window: array [port_t] of array [offset_t] of cell_t;
  link_window: array [channel_t] of array [offset_t] of link_cell_t;
  calendar: array [channel_t] of array [offset_t] of record_t;
  return_queue: array [channel_t] of array [0..HORIZON-1] of record_t;
  return_count: array [channel_t] of 0..HORIZON;

  -- DIMM side
  dimm: array [channel_t] of array [bank_t] of dimm_bank_t;
  dimm_slot1: array [channel_t] of column_t;
  link: array [channel_t] of array [0..LINK_SPAN] of beat_t;

  -- one watched read
  watch_active: boolean;
  watch_age: 0..WAIT_BOUND + 1;
  watch_refusals: 0..REFUSAL_BOUND + 1;
  watched: array [channel_t] of array [index_t] of boolean;


function rl(k: bank_t): 0..RL_MAX;
begin
  return (k = 0 ? RL0 : RL1);
end;

function claim_offset(k: bank_t): 0..HORIZON;
begin
  return rl(k) + 4 + 4 * ((RL_MAX - rl(k)) / 4 + 1);
end;

function count_down(t: timer_t): timer_t;
begin
  return (t > 0 ? t - 1 : 0);
end;

function later(t: timer_t; load: timer_t): timer_t;
begin
  return (t > load ? t : load);
end;


-- Traffic

function allowed(c: channel_t; write: boolean; p: port_t; b: bank_t; r: row_t): boolean;
begin
  switch SCENARIO
  case 1:
    return c = 0 & p = 0 & b = 0;
  case 2:
    return c = 0 & !write & b = p & r = 0;
  else
    return !write & r = 0 & (c = 1 -> (p = 0 & b = 1)) & (c = 0 -> b = 0);
  end;
end;


-- Queue

procedure remove_entry(c: channel_t; i: index_t);
begin
  for j: index_t do
    if j >= i & j < QUEUE_DEPTH - 1 then
      queue[c][j] := queue[c][j + 1];
      watched[c][j] := watched[c][j + 1];
    end;
  end;
  undefine queue[c][QUEUE_DEPTH - 1];
  watched[c][QUEUE_DEPTH - 1] := false;
  count[c] := count[c] - 1;
end;

function older_same_line(c: channel_t; i: index_t): boolean;
begin
  for j: index_t do
    if j < i & queue[c][j].bank = queue[c][i].bank & queue[c][j].row = queue[c][i].row then
      return true;
    end;
  end;
  return false;
end;


-- In-flight masking

function row_in_flight(f: frame_t; b: bank_t): boolean;
begin
  return f.command != ROW_NONE & f.bank = b;
end;

function column_in_flight(f: frame_t; b: bank_t): boolean;
begin
  return (f.slot0.valid & f.slot0.bank = b) | (f.slot1.valid & f.slot1.bank = b);
end;

function write_in_flight(f: frame_t; b: bank_t): boolean;
begin
  return f.slot0.valid & f.slot0.write & f.slot0.bank = b;
end;

function column_masked(c: channel_t; e: entry_t): boolean;
begin
  if FAULT = FAULT_NO_MASK then
    return false;
  end;
  if row_in_flight(building[c], e.bank) then
    return true;
  end;
  if !e.write & write_in_flight(building[c], e.bank) then
    return true;
  end;
  if issued_valid[c] then
    if row_in_flight(issued[c], e.bank) then
      return true;
    end;
    if !e.write & write_in_flight(issued[c], e.bank) then
      return true;
    end;
  end;
  return false;
end;


-- Candidates

function link_free(c: channel_t; p: port_t; x: offset_t): boolean;
begin
  if x + 1 >= HORIZON then
    return false;
  end;
  for d: 0..1 do
    if link_window[c][x + d].kind = CELL_TAKEN then
      return false;
    end;
    if link_window[c][x + d].kind = CELL_CLAIMED & link_window[c][x + d].port != p then
      return false;
    end;
  end;
  return true;
end;

function bank_ready(c: channel_t; i: index_t; slot: 0..1): boolean;
var
  e: entry_t;
  f: bank_state_t;
begin
  e := queue[c][i];
  f := flags[c][e.bank];
  if older_same_line(c, i) then
    return false;
  end;

  -- The oldest request is never passed at its bank, or a stream of hits
  -- would mask the PRE of an older miss forever.
  if FAULT != FAULT_HITS_UNLIMITED & i > 0 & queue[c][0].bank = e.bank & queue[c][0].row != e.row then
    return false;
  end;
  if f.refresh_due | !f.open | f.row != e.row | f.column_wait > 6 then
    return false;
  end;
  if e.write then
    if slot = 1 then
      return false;
    end;
  elsif f.read_wait > 6 then
    return false;
  end;
  return !column_masked(c, e);
end;

-- Flags are read one cycle before the checker decides, so a read's arrival
-- is one cycle further away than the checker's tap.
function link_ready(c: channel_t; i: index_t): boolean;
begin
  return link_free(c, queue[c][i].port, rl(queue[c][i].bank) + 5);
end;

-- A read is held back while an older read of the other cascade position
-- waits only for the link. Without this, a stream of one read per frame on
-- one position keeps every link gap too short for the other position when
-- the two RL differ by an odd number.
function link_blocked_by_older(c: channel_t; i: index_t; slot: 0..1): boolean;
begin
  if FAULT = FAULT_LINK_UNORDERED then
    return false;
  end;
  for j: index_t do
    if j < i & !queue[c][j].write & queue[c][j].bank != queue[c][i].bank then
      if bank_ready(c, j, slot) & !link_ready(c, j) then
        return true;
      end;
    end;
  end;
  return false;
end;

function column_ready(c: channel_t; i: index_t; slot: 0..1): boolean;
begin
  if !bank_ready(c, i, slot) then
    return false;
  end;
  if queue[c][i].write then
    return true;
  end;
  return link_ready(c, i) & !link_blocked_by_older(c, i, slot);
end;

procedure clear_candidates(c: channel_t);
begin
  undefine candidate[c];
  undefine write_candidate[c];
  for p: port_t do
    candidate[c][p].valid := false;
  end;
  write_candidate[c].valid := false;
  write_first[c] := false;
end;

procedure form_candidates(c: channel_t; slot: 0..1);
var
  done: boolean;
begin
  clear_candidates(c);

  done := false;
  for i: index_t do
    if i < count[c] then
      if column_ready(c, i, slot) then
        if queue[c][i].write then
          if !write_candidate[c].valid then
            write_candidate[c].valid := true;
            write_candidate[c].index := i;
            if !done then
              write_first[c] := true;
            end;
          end;
        else
          if !candidate[c][queue[c][i].port].valid & !write_first[c] then
            candidate[c][queue[c][i].port].valid := true;
            candidate[c][queue[c][i].port].index := i;
          end;
        end;
        done := true;
      end;
    end;
  end;
end;


-- Checker

function cell_free(c: channel_t; p: port_t; x: offset_t): boolean;
begin
  return port_window[p][x].kind = CELL_FREE |
         (port_window[p][x].kind = CELL_CLAIMED & port_window[p][x].channel = c);
end;

procedure claim(c: channel_t; p: port_t; k: bank_t);
var
  y: 0..HORIZON;
begin
  y := claim_offset(k);
  if FAULT = FAULT_NO_CLAIMS | y + 1 >= HORIZON then
    return;
  end;
  if port_window[p][y].kind = CELL_FREE & link_window[c][y].kind = CELL_FREE & link_window[c][y + 1].kind = CELL_FREE then
    port_window[p][y].kind := CELL_CLAIMED;
    port_window[p][y].channel := c;
    port_window[p][y].position := k;
    for d: 0..1 do
      link_window[c][y + d].kind := CELL_CLAIMED;
      link_window[c][y + d].port := p;
    end;
  end;
end;

procedure grant(c: channel_t; i: index_t; slot: 0..1);
var
  e: entry_t;
  x: offset_t;
  column: column_t;
begin
  e := queue[c][i];
  column.valid := true;
  column.write := e.write;
  column.port := e.port;
  column.bank := e.bank;
  column.row := e.row;
  if slot = 0 then
    building[c].slot0 := column;
  else
    building[c].slot1 := column;
  end;

  if !e.write then
    x := rl(e.bank) + 4;
    assert cell_free(c, e.port, x) "read granted into a taken landing cycle";
    port_window[e.port][x].kind := CELL_TAKEN;
    undefine port_window[e.port][x].channel;
    undefine port_window[e.port][x].position;
    for d: 0..1 do
      assert link_window[c][x + d].kind != CELL_TAKEN "read granted onto a busy link cycle";
      link_window[c][x + d].kind := CELL_TAKEN;
      undefine link_window[c][x + d].port;
    end;
    calendar[c][x].valid := true;
    calendar[c][x].port := e.port;
    calendar[c][x].bank := e.bank;
    if FAULT = FAULT_RETURN_QUEUE then
      return_queue[c][return_count[c]] := calendar[c][x];
      return_count[c] := return_count[c] + 1;
    end;
  end;

  if watched[c][i] then
    watch_active := false;
    watch_age := 0;
    watch_refusals := 0;
  end;
  remove_entry(c, i);
end;

procedure decide(slot: 0..1);
var
  c: channel_t;
  chosen: boolean;
  pick: index_t;
  e: entry_t;
  refused: array [index_t] of boolean;
begin
  for n: channel_t do
    c := (rotation + n) % CHANNELS;
    chosen := false;
    undefine pick;
    for i: index_t do
      refused[i] := false;
    end;

    -- oldest candidate with a free landing cycle
    for i: index_t do
      for p: port_t do
        if candidate[c][p].valid & candidate[c][p].index = i & !chosen then
          if cell_free(c, p, rl(queue[c][i].bank) + 4) then
            chosen := true;
            pick := i;
          else
            refused[i] := true;
          end;
        end;
      end;
    end;

    -- claims for the refused ones
    for i: index_t do
      if refused[i] then
        e := queue[c][i];
        claim(c, e.port, e.bank);
        if watched[c][i] then
          watch_refusals := watch_refusals + 1;
          assert watch_refusals <= REFUSAL_BOUND "watched read refused too often";
        end;
      end;
    end;

    if chosen then
      grant(c, pick, slot);
    elsif slot = 0 & write_candidate[c].valid then
      grant(c, write_candidate[c].index, 0);
    end;
  end;

  -- claims that came round unused
  for p: port_t do
    for x: offset_t do
      if port_window[p][x].kind = CELL_CLAIMED then
        assert x >= rl(port_window[p][x].position) + 4 "claim passed its tap";
        if x = rl(port_window[p][x].position) + 4 then
          c := port_window[p][x].channel;
          for d: 0..1 do
            if link_window[c][x + d].kind = CELL_CLAIMED then
              link_window[c][x + d].kind := CELL_FREE;
              undefine link_window[c][x + d].port;
            end;
          end;
          port_window[p][x].kind := CELL_FREE;
          undefine port_window[p][x].channel;
          undefine port_window[p][x].position;
        end;
      end;
    end;
  end;

  rotation := (rotation + 1) % CHANNELS;
  for k: channel_t do
    clear_candidates(k);
  end;
end;


-- Row pick

procedure pick_row(c: channel_t; candidate_banks: array [bank_t] of boolean);
var
  seen: array [bank_t] of boolean;
  e: entry_t;
  f: bank_state_t;
  blocked: boolean;
  found_pre: boolean;
  found_act: boolean;
  pre_bank: bank_t;
  act_bank: bank_t;
  act_row: row_t;
begin
  found_pre := false;
  found_act := false;
  undefine pre_bank;
  undefine act_bank;
  undefine act_row;
  for b: bank_t do
    seen[b] := false;
  end;

  -- Refresh steps come first, PREA then REF. A PREA is masked like a PRE
  -- to every bank of its rank, or it closes a bank under a picked column.
  for b: bank_t do
    f := flags[c][b];
    blocked := column_in_flight(building[c], b) | candidate_banks[b];
    if FAULT = FAULT_PREA_UNMASKED | FAULT = FAULT_NO_MASK then
      blocked := false;
    end;
    if building[c].command = ROW_NONE & f.refresh_due then
      if f.open then
        if f.pre_wait <= 3 & !blocked then
          building[c].command := ROW_PREA;
          building[c].bank := b;
        end;
      elsif f.act_wait <= 3 then
        building[c].command := ROW_REF;
        building[c].bank := b;
      end;
    end;
  end;
  if building[c].command != ROW_NONE then
    return;
  end;

  for i: index_t do
    if i < count[c] then
      e := queue[c][i];
      if !seen[e.bank] then
        seen[e.bank] := true;
        f := flags[c][e.bank];
        blocked := FAULT != FAULT_NO_MASK & (column_in_flight(building[c], e.bank) | candidate_banks[e.bank]);

        -- A PRE for any but the oldest request waits for younger hits to drain.
        if FAULT != FAULT_HITS_UNLIMITED & i > 0 & f.open then
          for j: index_t do
            if j > i & j < count[c] & queue[c][j].bank = e.bank & queue[c][j].row = f.row then
              blocked := true;
            end;
          end;
        end;
        if !f.refresh_due & f.open & f.row != e.row & f.pre_wait <= 3 & !blocked & !found_pre then
          found_pre := true;
          pre_bank := e.bank;
        end;
        if !f.refresh_due & !f.open & f.act_wait <= 3 & !blocked & !found_act then
          found_act := true;
          act_bank := e.bank;
          act_row := e.row;
        end;
      end;
    end;
  end;

  if found_pre then
    building[c].command := ROW_PRE;
    building[c].bank := pre_bank;
  elsif found_act then
    building[c].command := ROW_ACT;
    building[c].bank := act_bank;
    building[c].row := act_row;
  end;
end;


-- DIMM side, checked at each command's own slot cycle

procedure dimm_column(c: channel_t; column: column_t; slot: 0..1);
var
  d: dimm_bank_t;
  k: bank_t;
begin
  d := dimm[c][column.bank];
  assert d.open "column command to a closed bank";
  assert d.row = column.row "column command to a row that is not open";
  assert d.since_act >= T_RCD "tRCD violated";
  k := column.bank;
  if column.write then
    dimm[c][k].since_write := 0;
  else
    assert d.since_write >= T_WTR "tWTR violated";
    dimm[c][k].since_read := 0;
    for b: 0..1 do
      assert !link[c][rl(k) + b].valid "read beats overlap on the link";
      link[c][rl(k) + b].valid := true;
      link[c][rl(k) + b].first := (b = 0);
      link[c][rl(k) + b].port := column.port;
      link[c][rl(k) + b].bank := k;
    end;
  end;
end;

procedure dimm_row(c: channel_t; f: frame_t);
var
  d: dimm_bank_t;
begin
  if f.command = ROW_NONE then
    return;
  end;
  d := dimm[c][f.bank];
  if f.command = ROW_REF then
    assert !d.open "REF to a rank with an open bank";
    assert d.since_pre >= T_RP "tRP violated before REF";
    dimm[c][f.bank].since_refresh := 0;
  elsif f.command = ROW_ACT then
    assert !d.open "ACT to an open bank";
    assert d.since_pre >= T_RP "tRP violated";
    assert d.since_act >= T_RC "tRC violated";
    assert d.since_refresh >= T_RFC "tRFC violated";
    dimm[c][f.bank].open := true;
    dimm[c][f.bank].row := f.row;
    dimm[c][f.bank].since_act := 0;
  else
    assert d.open "PRE or PREA to a closed bank";
    assert d.since_act >= T_RAS "tRAS violated";
    assert d.since_read >= T_RTP "tRTP violated";
    assert d.since_write >= T_WR "tWR violated";
    dimm[c][f.bank].open := false;
    undefine dimm[c][f.bank].row;
    dimm[c][f.bank].since_pre := 0;
  end;
end;


-- Table update when a frame reaches the pins

procedure update_table(c: channel_t; f: frame_t);
var
  b: bank_t;
begin
  if f.command = ROW_ACT then
    b := f.bank;
    table[c][b].open := true;
    table[c][b].row := f.row;
    table[c][b].column_wait := later(table[c][b].column_wait, T_RCD - 1);
    table[c][b].act_wait := later(table[c][b].act_wait, T_RC - 1);
    table[c][b].pre_wait := later(table[c][b].pre_wait, T_RAS - 1);
  elsif f.command = ROW_PRE | f.command = ROW_PREA then
    b := f.bank;
    table[c][b].open := false;
    undefine table[c][b].row;
    table[c][b].act_wait := later(table[c][b].act_wait, T_RP - 1);
  elsif f.command = ROW_REF then
    b := f.bank;
    table[c][b].refresh_due := false;
    table[c][b].act_wait := later(table[c][b].act_wait, T_RFC - 1);
  end;
  if f.slot0.valid then
    b := f.slot0.bank;
    if f.slot0.write then
      table[c][b].pre_wait := later(table[c][b].pre_wait, T_WR - 1);
      table[c][b].read_wait := later(table[c][b].read_wait, T_WTR - 1);
    else
      table[c][b].pre_wait := later(table[c][b].pre_wait, T_RTP - 1);
    end;
  end;
  if f.slot1.valid then
    b := f.slot1.bank;
    table[c][b].pre_wait := later(table[c][b].pre_wait, T_RTP + 1);
  end;
end;


-- Return path

procedure arrivals();
var
  landed: array [port_t] of boolean;
  r: record_t;
begin
  for p: port_t do
    landed[p] := false;
  end;
  for c: channel_t do
    if link[c][0].valid & link[c][0].first then
      if FAULT = FAULT_RETURN_QUEUE then
        assert return_count[c] > 0 "beat arrives with no return record";
        r := return_queue[c][0];
        for i: 0..HORIZON-2 do
          return_queue[c][i] := return_queue[c][i + 1];
        end;
        undefine return_queue[c][HORIZON-1];
        return_count[c] := return_count[c] - 1;
      else
        r := calendar[c][0];
      end;
      assert r.valid "beat arrives with no return record";
      assert r.port = link[c][0].port & r.bank = link[c][0].bank "beat steered to the wrong port or slot";
      assert !landed[r.port] "two lines land at one port in one cycle";
      landed[r.port] := true;
    else
      assert !calendar[c][0].valid "calendar expects a beat that does not come";
    end;
  end;
end;

procedure shift_windows();
begin
  for p: port_t do
    for x: offset_t do
      if x < HORIZON - 1 then
        port_window[p][x] := port_window[p][x + 1];
      end;
    end;
    port_window[p][HORIZON - 1].kind := CELL_FREE;
    undefine port_window[p][HORIZON - 1].channel;
    undefine port_window[p][HORIZON - 1].position;
  end;
  for c: channel_t do
    for x: offset_t do
      if x < HORIZON - 1 then
        link_window[c][x] := link_window[c][x + 1];
        calendar[c][x] := calendar[c][x + 1];
      end;
    end;
    link_window[c][HORIZON - 1].kind := CELL_FREE;
    undefine link_window[c][HORIZON - 1].port;
    calendar[c][HORIZON - 1].valid := false;
    undefine calendar[c][HORIZON - 1].port;
    undefine calendar[c][HORIZON - 1].bank;
    for x: 0..LINK_SPAN do
      if x < LINK_SPAN then
        link[c][x] := link[c][x + 1];
      end;
    end;
    undefine link[c][LINK_SPAN];
    link[c][LINK_SPAN].valid := false;
  end;
end;

procedure clear_frame(var f: frame_t);
begin
  undefine f;
  f.slot0.valid := false;
  f.slot1.valid := false;
  f.command := ROW_NONE;
end;


-- One clock cycle

rule "clock"
  true
==>
var
  slot1_banks: array [channel_t] of array [bank_t] of boolean;
begin
  -- DIMM and return path at the pins
  arrivals();
  for c: channel_t do
    if phase = 0 & issued_valid[c] then
      dimm_row(c, issued[c]);
      if issued[c].slot0.valid then
        dimm_column(c, issued[c].slot0, 0);
      end;
      dimm_slot1[c] := issued[c].slot1;
    end;
    if phase = 2 then
      if dimm_slot1[c].valid then
        dimm_column(c, dimm_slot1[c], 1);
      end;
      undefine dimm_slot1[c];
      dimm_slot1[c].valid := false;
    end;
  end;

  -- checker decisions and candidates
  switch phase
  case 0:
    decide(0);
  case 1:
    for c: channel_t do
      form_candidates(c, 1);
    end;
  case 2:
    -- The row pick runs beside the slot 1 decision, so it is masked against
    -- every slot 1 candidate, granted or not.
    for c: channel_t do
      for b: bank_t do
        slot1_banks[c][b] := false;
      end;
      for p: port_t do
        if candidate[c][p].valid then
          slot1_banks[c][queue[c][candidate[c][p].index].bank] := true;
        end;
      end;
    end;
    decide(1);
    for c: channel_t do
      pick_row(c, slot1_banks[c]);
      issued[c] := building[c];
      issued_valid[c] := true;
      clear_frame(building[c]);
    end;
  case 3:
    for c: channel_t do
      form_candidates(c, 0);
    end;
  end;

  -- flags follow the table a cycle later
  for c: channel_t do
    flags[c] := table[c];
    for b: bank_t do
      table[c][b].act_wait := count_down(table[c][b].act_wait);
      table[c][b].column_wait := count_down(table[c][b].column_wait);
      table[c][b].pre_wait := count_down(table[c][b].pre_wait);
      table[c][b].read_wait := count_down(table[c][b].read_wait);
    end;
    if phase = 0 & issued_valid[c] then
      update_table(c, issued[c]);
    end;
  end;

  -- DIMM timers
  for c: channel_t do
    for b: bank_t do
      if dimm[c][b].since_act < TIMER_MAX then
        dimm[c][b].since_act := dimm[c][b].since_act + 1;
      end;
      if dimm[c][b].since_pre < TIMER_MAX then
        dimm[c][b].since_pre := dimm[c][b].since_pre + 1;
      end;
      if dimm[c][b].since_read < TIMER_MAX then
        dimm[c][b].since_read := dimm[c][b].since_read + 1;
      end;
      if dimm[c][b].since_write < TIMER_MAX then
        dimm[c][b].since_write := dimm[c][b].since_write + 1;
      end;
      if dimm[c][b].since_refresh < REFRESH_GAP then
        dimm[c][b].since_refresh := dimm[c][b].since_refresh + 1;
      end;
    end;
  end;

  shift_windows();

  -- waiting time of the watched read
  if phase = 3 then
    if watch_active then
      watch_age := watch_age + 1;
      assert watch_age <= WAIT_BOUND "watched read waits too long";
    end;
    for c: channel_t do
      arrived[c] := 0;
    end;
  end;
  phase := (phase + 1) % 4;
end;


-- Requests from the crossbar, one per channel and frame, and two for the
-- streaming channel of scenario 3
function arrivals_allowed(c: channel_t): 0..2;
begin
  return (SCENARIO = 3 & c = 1 ? 2 : 1);
end;

ruleset c: channel_t; write: boolean; p: port_t; b: bank_t; r: row_t; watch: boolean do
  rule "request"
    arrived[c] < arrivals_allowed(c) & count[c] < QUEUE_DEPTH & allowed(c, write, p, b, r) &
    (watch -> (!watch_active & !write))
  ==>
  begin
    queue[c][count[c]].write := write;
    queue[c][count[c]].port := p;
    queue[c][count[c]].bank := b;
    queue[c][count[c]].row := r;
    watched[c][count[c]] := watch;
    count[c] := count[c] + 1;
    arrived[c] := arrived[c] + 1;
    if watch then
      watch_active := true;
      watch_age := 0;
      watch_refusals := 0;
    end;
  end;
end;


-- Refresh of the rank of bank 0 in scenario 1, due at any time from
-- REFRESH_GAP cycles after the last REF. Postponing is left out, so a due
-- refresh is always forced.
ruleset c: channel_t; b: bank_t do
  rule "refresh due"
    SCENARIO = 1 & c = 0 & b = 0 & !table[c][b].refresh_due & phase = 3 &
    dimm[c][b].since_refresh = REFRESH_GAP
  ==>
  begin
    table[c][b].refresh_due := true;
  end;
end;


startstate "after recovery"
begin
  phase := 0;
  rotation := 0;
  for c: channel_t do
    undefine queue[c];
    count[c] := 0;
    arrived[c] := 0;
    for i: index_t do
      watched[c][i] := false;
    end;
    for b: bank_t do
      table[c][b].refresh_due := false;
      table[c][b].open := false;
      undefine table[c][b].row;
      table[c][b].act_wait := 0;
      table[c][b].column_wait := 0;
      table[c][b].pre_wait := 0;
      table[c][b].read_wait := 0;
      dimm[c][b].open := false;
      undefine dimm[c][b].row;
      dimm[c][b].since_act := TIMER_MAX;
      dimm[c][b].since_pre := TIMER_MAX;
      dimm[c][b].since_read := TIMER_MAX;
      dimm[c][b].since_write := TIMER_MAX;
      dimm[c][b].since_refresh := REFRESH_GAP;
    end;
    flags[c] := table[c];
    clear_frame(building[c]);
    clear_frame(issued[c]);
    issued_valid[c] := false;
    clear_candidates(c);
    for x: offset_t do
      link_window[c][x].kind := CELL_FREE;
      undefine link_window[c][x].port;
      calendar[c][x].valid := false;
      undefine calendar[c][x].port;
      undefine calendar[c][x].bank;
    end;
    undefine return_queue[c];
    return_count[c] := 0;
    undefine dimm_slot1[c];
    dimm_slot1[c].valid := false;
    for x: 0..LINK_SPAN do
      undefine link[c][x];
      link[c][x].valid := false;
    end;
  end;
  for p: port_t do
    for x: offset_t do
      port_window[p][x].kind := CELL_FREE;
      undefine port_window[p][x].channel;
      undefine port_window[p][x].position;
    end;
  end;
  watch_active := false;
  watch_age := 0;
  watch_refusals := 0;
end;
