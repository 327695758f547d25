-- SIZES
const
  KEY_COUNT : 2;
  PORT_COUNT : 2;
  ENTRY_COUNT : 2;
  ROW_COUNT : 2;
  RESULT_DEPTH : 1;
  REPLAY_DEPTH : 2;           -- replays on their way to the miss stage
  LOOKUP_LIMIT : 4;           -- lookups in flight at once
  SEQ_COUNT : 5;              -- LOOKUP_LIMIT + 1

-- SPECIFICATION CHOICES
  -- A maintenance command reports done only after every entry that it marked
  -- has retired. False is the specification as first written.
  DONE_AFTER_RETIRE : true;

-- TYPES
type
  key_t : scalarset(KEY_COUNT);
  port_t : scalarset(PORT_COUNT);
  entry_t : scalarset(ENTRY_COUNT);
  seq_t : 0..SEQ_COUNT-1;
  stamp_t : 0..1;             -- 1 when read after the latest record rewrite
  bucket_t : 0..1;
  place_t : enum { IN_BUCKET0, IN_BUCKET1, ABSENT };
  code_t : enum { HIT, FILLED, NOT_FOUND, READ_ERROR };

  lookup_t : record
    port : port_t;
    seq : seq_t;
  end;

  outcome_t : record
    code : code_t;
    stamp : stamp_t;          -- stamp of the first read
  end;

  entry_rec_t : record
    state : enum { FREE, FETCHING, RELEASING };
    key : key_t;
    bucket : bucket_t;
    stamp : stamp_t;
    first : lookup_t;
    first_sent : boolean;
    list : array [0..ROW_COUNT-1] of lookup_t;
    count : 0..ROW_COUNT;
    outcome : outcome_t;
    no_install : boolean;
    replays : 0..REPLAY_DEPTH;
    done_wait : boolean;
  end;

  fetch_rec_t : record
    state : enum { IDLE, REQUESTED, STAGED };
    bucket : bucket_t;
    stamp : stamp_t;
    failed : boolean;
  end;

  replay_t : record
    entry : entry_t;
    lookup : lookup_t;
  end;

  result_t : record
    key : key_t;
    lookup : lookup_t;
    outcome : outcome_t;
  end;

  table_rec_t : record
    valid : boolean;
    stamp : stamp_t;
  end;

-- STATE
var
  -- dram and the software that owns it
  content : array [key_t] of place_t;
  stamp : array [key_t] of stamp_t;
  floor : array [key_t] of stamp_t;
  next_issue : array [key_t] of array [port_t] of seq_t;
  next_answer : array [key_t] of array [port_t] of seq_t;
  -- lookups accepted before the last command of their key finished
  exempt : array [key_t] of array [port_t] of 0..LOOKUP_LIMIT;

  -- slice
  table : array [key_t] of table_rec_t;
  entry : array [entry_t] of entry_rec_t;
  replay : array [0..REPLAY_DEPTH-1] of replay_t;
  replay_count : 0..REPLAY_DEPTH;
  result : array [port_t] of array [0..RESULT_DEPTH-1] of result_t;
  result_count : array [port_t] of 0..RESULT_DEPTH;

  -- fetch unit, one AXI ID per entry
  fetch : array [entry_t] of fetch_rec_t;

  -- maintenance command, one at a time
  maint : enum { M_IDLE, M_COMMAND, M_WAIT };
  maint_kind : enum { INVALIDATE_KEY, FLUSH_ALL };
  maint_key : key_t;

-- COMMON PROCEDURES
function in_flight_of(k : key_t; p : port_t) : 0..SEQ_COUNT-1;
begin
  return (next_issue[k][p] + SEQ_COUNT - next_answer[k][p]) % SEQ_COUNT;
end;

function in_flight() : 0..KEY_COUNT * PORT_COUNT * SEQ_COUNT;
var total : 0..KEY_COUNT * PORT_COUNT * SEQ_COUNT;
begin
  total := 0;
  for k : key_t do
    for p : port_t do
      total := total + in_flight_of(k, p);
    end;
  end;
  return total;
end;

function rows_used() : 0..ENTRY_COUNT * ROW_COUNT;
var total : 0..ENTRY_COUNT * ROW_COUNT;
begin
  total := 0;
  for e : entry_t do
    if entry[e].state != FREE then
      total := total + entry[e].count;
    end;
  end;
  return total;
end;

function replays_to(p : port_t) : 0..REPLAY_DEPTH;
var total : 0..REPLAY_DEPTH;
begin
  total := 0;
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count & replay[i].lookup.port = p then
      total := total + 1;
    end;
  end;
  return total;
end;

function result_room(p : port_t) : boolean;
begin
  return result_count[p] + replays_to(p) < RESULT_DEPTH;
end;

function lookups_held() : 0..KEY_COUNT * PORT_COUNT * SEQ_COUNT;
var total : 0..KEY_COUNT * PORT_COUNT * SEQ_COUNT;
begin
  total := rows_used() + replay_count;
  for e : entry_t do
    if entry[e].state != FREE & !entry[e].first_sent then
      total := total + 1;
    end;
  end;
  for p : port_t do
    total := total + result_count[p];
  end;
  return total;
end;

procedure clear_entry(e : entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

procedure clear_fetch(e : entry_t);
begin
  undefine fetch[e];
  fetch[e].state := IDLE;
end;

procedure push_result(k : key_t; l : lookup_t; o : outcome_t);
var r : result_t;
begin
  assert result_count[l.port] < RESULT_DEPTH "result queue overflow";
  r.key := k;
  r.lookup := l;
  r.outcome := o;
  result[l.port][result_count[l.port]] := r;
  result_count[l.port] := result_count[l.port] + 1;
end;

procedure send_fetch(e : entry_t; b : bucket_t);
begin
  if fetch[e].state != IDLE then
    error "second fetch for one entry";
  end;
  fetch[e].state := REQUESTED;
  fetch[e].bucket := b;
end;

procedure raise_floor(k : key_t);
begin
  if floor[k] != stamp[k] then
    floor[k] := stamp[k];
    for p : port_t do
      exempt[k][p] := in_flight_of(k, p);
    end;
  end;
end;

procedure finish_maint();
begin
  if maint_kind = FLUSH_ALL then
    for k : key_t do
      raise_floor(k);
    end;
  else
    raise_floor(maint_key);
  end;
  maint := M_IDLE;
  undefine maint_kind;
  undefine maint_key;
end;

procedure mark_entry(e : entry_t; var waiting : boolean);
begin
  entry[e].no_install := true;
  if DONE_AFTER_RETIRE then
    entry[e].done_wait := true;
    waiting := true;
  end;
end;

-- A key's stamps return to zero once its command has finished and no data
-- read before the rewrite is left, so that the next rewrite can reuse them.
function stale_left(k : key_t) : boolean;
begin
  if table[k].valid & table[k].stamp = 0 then
    return true;
  end;
  for p : port_t do
    if exempt[k][p] > 0 then
      return true;
    end;
    for i := 0 to RESULT_DEPTH - 1 do
      if i < result_count[p] & result[p][i].key = k & result[p][i].outcome.stamp = 0 then
        return true;
      end;
    end;
  end;
  for e : entry_t do
    if entry[e].state != FREE & entry[e].key = k then
      if !isundefined(entry[e].stamp) & entry[e].stamp = 0 then
        return true;
      end;
      if entry[e].state = RELEASING & entry[e].outcome.stamp = 0 then
        return true;
      end;
      if fetch[e].state = STAGED & fetch[e].stamp = 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure renew_stamps();
begin
  for k : key_t do
    if stamp[k] = 1 & floor[k] = 1 & !stale_left(k) then
      stamp[k] := 0;
      floor[k] := 0;
      if table[k].valid then
        table[k].stamp := 0;
      end;
      for p : port_t do
        for i := 0 to RESULT_DEPTH - 1 do
          if i < result_count[p] & result[p][i].key = k then
            result[p][i].outcome.stamp := 0;
          end;
        end;
      end;
      for e : entry_t do
        if entry[e].state != FREE & entry[e].key = k then
          if !isundefined(entry[e].stamp) then
            entry[e].stamp := 0;
          end;
          if entry[e].state = RELEASING then
            entry[e].outcome.stamp := 0;
          end;
          if fetch[e].state = STAGED then
            fetch[e].stamp := 0;
          end;
        end;
      end;
    end;
  end;
end;

-- RESET
-- Software has placed each record in DRAM before the first lookup.
ruleset first_place : place_t; second_place : place_t do
  startstate "reset"
  var n : 0..KEY_COUNT;
  begin
    n := 0;
    for k : key_t do
      content[k] := (n = 0) ? first_place : second_place;
      n := n + 1;
      stamp[k] := 0;
      floor[k] := 0;
      for p : port_t do
        next_issue[k][p] := 0;
        next_answer[k][p] := 0;
        exempt[k][p] := 0;
      end;
      table[k].valid := false;
      undefine table[k].stamp;
    end;
    for e : entry_t do
      clear_entry(e);
      clear_fetch(e);
    end;
    undefine replay;
    replay_count := 0;
    undefine result;
    for p : port_t do
      result_count[p] := 0;
    end;
    maint := M_IDLE;
    undefine maint_kind;
    undefine maint_key;
  end;
end;

-- LOOKUP AND MISS STAGE
-- A lookup is taken only when a free entry, a free row and a result place are
-- all there, so the miss stage never finds a table full. A lookup of a key
-- with an entry parks even when the table holds the key.
ruleset k : key_t; p : port_t do
  rule "lookup"
    in_flight() < LOOKUP_LIMIT
    & (exists e : entry_t do entry[e].state = FREE end)
    & rows_used() < ROW_COUNT & result_room(p)
  ==>
  var l : lookup_t;
      o : outcome_t;
      done : boolean;
  begin
    l.port := p;
    l.seq := next_issue[k][p];
    next_issue[k][p] := (next_issue[k][p] + 1) % SEQ_COUNT;
    done := false;

    for e : entry_t do
      if !done & entry[e].state != FREE & entry[e].key = k then
        entry[e].list[entry[e].count] := l;
        entry[e].count := entry[e].count + 1;
        cover entry[e].state = RELEASING "lookup parks while its entry releases";
        cover rows_used() = ROW_COUNT "park rows full";
        done := true;
      end;
    end;

    if !done & table[k].valid then
      o.code := HIT;
      o.stamp := table[k].stamp;
      push_result(k, l, o);
      done := true;
    end;

    for e : entry_t do
      if !done & entry[e].state = FREE then
        entry[e].state := FETCHING;
        entry[e].key := k;
        entry[e].bucket := 0;
        entry[e].first := l;
        entry[e].first_sent := false;
        entry[e].count := 0;
        entry[e].no_install := false;
        entry[e].replays := 0;
        entry[e].done_wait := false;
        send_fetch(e, 0);
        done := true;
      end;
    end;
  end;
end;

-- SOFTWARE
-- Software rewrites a key's DRAM record and then sends a command to remove
-- the old copy. A read stamped before the rewrite must not reach a lookup
-- accepted after the command has finished.
ruleset k : key_t do
  rule "rewrite and invalidate"
    maint = M_IDLE & stamp[k] = 0
  ==>
  begin
    stamp[k] := 1;
    maint := M_COMMAND;
    maint_kind := INVALIDATE_KEY;
    maint_key := k;
  end;
end;

rule "rewrite and flush"
  maint = M_IDLE & forall k : key_t do stamp[k] = 0 end
==>
begin
  for k : key_t do
    stamp[k] := 1;
  end;
  maint := M_COMMAND;
  maint_kind := FLUSH_ALL;
end;

-- FETCH UNIT AND DRAM
-- Lines of different entries come back in any order.
ruleset e : entry_t; failed : boolean do
  rule "dram read"
    fetch[e].state = REQUESTED
  ==>
  begin
    fetch[e].state := STAGED;
    fetch[e].stamp := stamp[entry[e].key];
    fetch[e].failed := failed;
  end;
end;

-- INSTALL UNIT
function line_has_record(e : entry_t) : boolean;
var k : key_t;
begin
  k := entry[e].key;
  return !fetch[e].failed
         & ((fetch[e].bucket = 0 & content[k] = IN_BUCKET0)
            | (fetch[e].bucket = 1 & content[k] = IN_BUCKET1));
end;

-- A fill is evaluated and installed in one step because the install unit
-- serves one line or one command at a time. A victim move is not seen at
-- this level, so only the drop of the other key's record is a separate case.
ruleset e : entry_t; drop : boolean do
  rule "install unit fill"
    fetch[e].state = STAGED & maint != M_COMMAND
    & (!drop | (line_has_record(e) & !entry[e].no_install))
  ==>
  var k : key_t;
      b : bucket_t;
      failed : boolean;
      found : boolean;
  begin
    if entry[e].state != FETCHING | entry[e].bucket != fetch[e].bucket then
      error "fill for an entry that waits for no such line";
    end;
    k := entry[e].key;
    b := fetch[e].bucket;
    failed := fetch[e].failed;
    found := line_has_record(e);
    cover found & b = 1 "record in the second bucket";
    cover found & entry[e].no_install "marked entry answers without installing";
    cover drop & exists q : key_t do q != k & table[q].valid end "victim drop of the other key";
    if b = 0 then
      entry[e].stamp := fetch[e].stamp;
    end;
    clear_fetch(e);

    if !failed & !found & b = 0 then
      entry[e].bucket := 1;
      send_fetch(e, 1);
    else
      entry[e].outcome.stamp := entry[e].stamp;
      if failed then
        entry[e].outcome.code := READ_ERROR;
      elsif found then
        entry[e].outcome.code := FILLED;
      else
        entry[e].outcome.code := NOT_FOUND;
      end;

      if found & !entry[e].no_install then
        table[k].valid := true;
        table[k].stamp := entry[e].stamp;
        if drop then
          for q : key_t do
            if q != k then
              table[q].valid := false;
              undefine table[q].stamp;
            end;
          end;
        end;
      end;

      undefine entry[e].bucket;
      undefine entry[e].stamp;
      entry[e].state := RELEASING;
    end;
    renew_stamps();
  end;
end;

rule "install unit command"
  maint = M_COMMAND
==>
var waiting : boolean;
begin
  waiting := false;
  for k : key_t do
    if maint_kind = FLUSH_ALL | k = maint_key then
      table[k].valid := false;
      undefine table[k].stamp;
      for e : entry_t do
        if entry[e].state != FREE & entry[e].key = k then
          mark_entry(e, waiting);
        end;
      end;
    end;
  end;

  cover waiting "command waits for a marked entry";
  if waiting then
    maint := M_WAIT;
  else
    finish_maint();
  end;
  renew_stamps();
end;

-- RELEASE
-- The allocating lookup goes first, then the list in arrival order.
ruleset e : entry_t do
  rule "release"
    entry[e].state = RELEASING & replay_count < REPLAY_DEPTH
    & (!entry[e].first_sent | entry[e].count > 0)
    & result_room(entry[e].first_sent ? entry[e].list[0].port : entry[e].first.port)
  ==>
  begin
    replay[replay_count].entry := e;
    if !entry[e].first_sent then
      replay[replay_count].lookup := entry[e].first;
      entry[e].first_sent := true;
      undefine entry[e].first;
    else
      replay[replay_count].lookup := entry[e].list[0];
      for i := 0 to ROW_COUNT - 1 do
        if i < ROW_COUNT - 1 then
          entry[e].list[i] := entry[e].list[i + 1];
        end;
      end;
      undefine entry[e].list[ROW_COUNT - 1];
      entry[e].count := entry[e].count - 1;
    end;
    replay_count := replay_count + 1;
    entry[e].replays := entry[e].replays + 1;
  end;
end;

-- A replay skips the park decision and takes the entry's outcome. The entry
-- retires as its last replay passes with the list empty.
rule "replay"
  replay_count > 0
==>
var r : replay_t;
    e : entry_t;
    waited : boolean;
begin
  r := replay[0];
  e := r.entry;
  if entry[e].state != RELEASING | entry[e].replays = 0 then
    error "replay for an entry that is not releasing";
  end;
  push_result(entry[e].key, r.lookup, entry[e].outcome);
  entry[e].replays := entry[e].replays - 1;
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < REPLAY_DEPTH - 1 then
      replay[i] := replay[i + 1];
    end;
  end;
  undefine replay[REPLAY_DEPTH - 1];
  replay_count := replay_count - 1;

  if entry[e].first_sent & entry[e].count = 0 & entry[e].replays = 0 then
    waited := entry[e].done_wait;
    clear_entry(e);
    if waited then
      if maint != M_WAIT then
        error "entry waits for no command";
      end;
      if forall f : entry_t do entry[f].state = FREE | !entry[f].done_wait end then
        finish_maint();
      end;
    end;
  end;
  renew_stamps();
end;

-- RESULT PORTS
ruleset p : port_t do
  rule "result taken"
    result_count[p] > 0
  ==>
  var r : result_t;
      k : key_t;
      o : outcome_t;
  begin
    r := result[p][0];
    k := r.key;
    o := r.outcome;

    assert r.lookup.port = p "result on the wrong port";
    assert r.lookup.seq = next_answer[k][p] "results of one key out of order";
    switch o.code
    case HIT, FILLED:
      assert content[k] != ABSENT "handle that DRAM does not hold";
    case NOT_FOUND:
      assert content[k] = ABSENT "NOT_FOUND for a stored record";
    else
    endswitch;
    if exempt[k][p] > 0 then
      cover o.stamp < floor[k] "old data to a lookup accepted before done";
      exempt[k][p] := exempt[k][p] - 1;
    else
      assert o.stamp >= floor[k] "stale answer after maintenance";
    end;

    next_answer[k][p] := (next_answer[k][p] + 1) % SEQ_COUNT;
    if next_answer[k][p] = next_issue[k][p] then
      next_answer[k][p] := 0;
      next_issue[k][p] := 0;
    end;

    for i := 0 to RESULT_DEPTH - 1 do
      if i < RESULT_DEPTH - 1 then
        result[p][i] := result[p][i + 1];
      end;
    end;
    undefine result[p][RESULT_DEPTH - 1];
    result_count[p] := result_count[p] - 1;
    renew_stamps();
  end;
end;

-- OWNERSHIP
invariant "one entry per key"
  forall e : entry_t do forall f : entry_t do
    (e != f & entry[e].state != FREE & entry[f].state != FREE) -> entry[e].key != entry[f].key
  end end;

invariant "fetch only for a fetching entry"
  forall e : entry_t do
    fetch[e].state != IDLE -> entry[e].state = FETCHING
  end;

-- An invalidated key's in-flight fetch must not install a stale record.
invariant "table record no older than maintenance"
  forall k : key_t do
    table[k].valid -> table[k].stamp >= floor[k]
  end;

-- Every accepted lookup is held in exactly one place.
invariant "no lookup lost or doubled"
  in_flight() = lookups_held();

cover "every entry in use"
  forall e : entry_t do entry[e].state != FREE end;

-- PROGRESS
liveness "every lookup answered"
  in_flight() = 0 & maint = M_IDLE;
