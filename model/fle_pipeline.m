-- SIZES
const
  KEY_COUNT : 2;              -- keys that are looked up
  RECORD_COUNT : 4;           -- those two and two filler records
  PORT_COUNT : 2;
  ENTRY_COUNT : 2;
  ROW_COUNT : 2;
  FIFO_DEPTH : 1;
  RESULT_DEPTH : 1;
  LOOKUP_LIMIT : 3;           -- lookups in flight at once, for size only
  SEQ_COUNT : 4;              -- LOOKUP_LIMIT + 1

-- SPECIFICATION CHOICES
  -- A new lookup counts replays in flight of its direction against the free
  -- result places. False is the specification as first written.
  ADMIT_COUNTS_REPLAYS : true;

-- TYPES
type
  key_t : 0..KEY_COUNT-1;
  record_t : 0..RECORD_COUNT-1;
  port_t : scalarset(PORT_COUNT);
  entry_t : scalarset(ENTRY_COUNT);
  row_t : scalarset(ROW_COUNT);
  seq_t : 0..SEQ_COUNT-1;
  way_t : 0..1;
  bucket_t : 0..1;
  place_t : enum { IN_BUCKET0, IN_BUCKET1, ABSENT };
  code_t : enum { HIT, FILLED, NOT_FOUND, READ_ERROR };

  lookup_t : record
    port : port_t;
    seq : seq_t;
  end;

  slot_t : record
    valid : boolean;
    holder : record_t;
  end;

  op_t : record
    kind : enum { NONE, LOOKUP, REPLAY, INSTALL_PROBE, VICTIM_PROBE, WRITE };
    key : key_t;
    lookup : lookup_t;
    entry : entry_t;
    hit : boolean;            -- read at edge 5
  end;

  request_t : record
    key : key_t;
    lookup : lookup_t;
  end;

  entry_rec_t : record
    state : enum { FREE, FETCHING, INSTALLING, RELEASING };
    key : key_t;
    bucket : bucket_t;
    first : lookup_t;
    first_sent : boolean;
    head : row_t;
    tail : row_t;
    count : 0..ROW_COUNT;
    outcome : code_t;
    replays : 0..2;
  end;

  row_rec_t : record
    used : boolean;
    lookup : lookup_t;
    next : row_t;
  end;

  fetch_rec_t : record
    requested : boolean;
    bucket : bucket_t;
  end;

  line_t : record
    valid : boolean;
    entry : entry_t;
    bucket : bucket_t;
    failed : boolean;
  end;

  install_t : record
    state : enum { I_IDLE, I_PROBE, I_PROBE_WAIT, I_VICTIM, I_VICTIM_WAIT, I_WRITE };
    entry : entry_t;
    way : way_t;              -- slot that takes the record
    move : boolean;           -- the victim moves to its alternate bucket
  end;

  result_t : record
    key : key_t;
    lookup : lookup_t;
    outcome : code_t;
  end;

-- STATE
var
  -- dram and the ports
  content : array [key_t] of place_t;
  next_issue : array [key_t] of array [port_t] of seq_t;
  next_answer : array [key_t] of array [port_t] of seq_t;

  -- slice input fifos and the turn between them
  fifo : array [port_t] of array [0..FIFO_DEPTH-1] of request_t;
  fifo_count : array [port_t] of 0..FIFO_DEPTH;
  new_turn : port_t;          -- wins when both heads may be admitted

  -- probe pipeline registers after edges 5 and 6
  stage5 : op_t;
  stage6 : op_t;

  -- tables
  table : array [way_t] of array [bucket_t] of slot_t;
  entry : array [entry_t] of entry_rec_t;
  row : array [row_t] of row_rec_t;
  fetch : array [entry_t] of fetch_rec_t;
  line : line_t;
  install : install_t;
  victim_pointer : way_t;
  result : array [port_t] of array [0..RESULT_DEPTH-1] of result_t;
  result_count : array [port_t] of 0..RESULT_DEPTH;

-- TABLE GEOMETRY
function bucket_of(r : record_t; w : way_t) : bucket_t;
begin
  if w = 0 then
    return r / 2;
  else
    return r % 2;
  end;
end;

function slot_holds(w : way_t; b : bucket_t; r : record_t) : boolean;
begin
  return table[w][b].valid & table[w][b].holder = r;
end;

-- COUNTS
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

function free_entries() : 0..ENTRY_COUNT;
var total : 0..ENTRY_COUNT;
begin
  total := 0;
  for e : entry_t do
    if entry[e].state = FREE then
      total := total + 1;
    end;
  end;
  return total;
end;

function free_rows() : 0..ROW_COUNT;
var total : 0..ROW_COUNT;
begin
  total := 0;
  for r : row_t do
    if !row[r].used then
      total := total + 1;
    end;
  end;
  return total;
end;

function listed_rows() : 0..ENTRY_COUNT * ROW_COUNT;
var total : 0..ENTRY_COUNT * ROW_COUNT;
    r : row_t;
begin
  total := 0;
  for e : entry_t do
    if entry[e].state != FREE & entry[e].count > 0 then
      r := entry[e].head;
      for i := 1 to ROW_COUNT do
        if i <= entry[e].count then
          assert row[r].used "park list reaches a free row";
          total := total + 1;
          if i < entry[e].count then
            r := row[r].next;
          else
            assert r = entry[e].tail "park list tail mismatch";
          end;
        end;
      end;
    end;
  end;
  return total;
end;

function new_in_probe() : 0..2;
begin
  return (stage5.kind = LOOKUP ? 1 : 0) + (stage6.kind = LOOKUP ? 1 : 0);
end;

function results_in_probe(p : port_t; with_replays : boolean) : 0..2;
var total : 0..2;
begin
  total := 0;
  if (stage5.kind = LOOKUP | (with_replays & stage5.kind = REPLAY)) & stage5.lookup.port = p then
    total := total + 1;
  end;
  if (stage6.kind = LOOKUP | (with_replays & stage6.kind = REPLAY)) & stage6.lookup.port = p then
    total := total + 1;
  end;
  return total;
end;

function result_places(p : port_t) : 0..RESULT_DEPTH;
begin
  return RESULT_DEPTH - result_count[p];
end;

function waiting_lookups() : 0..PORT_COUNT * FIFO_DEPTH;
var total : 0..PORT_COUNT * FIFO_DEPTH;
begin
  total := 0;
  for p : port_t do
    total := total + fifo_count[p];
  end;
  return total;
end;

function head_admitted(p : port_t) : boolean;
begin
  return fifo_count[p] > 0
         & free_entries() >= new_in_probe() + 1 & free_rows() >= new_in_probe() + 1
         & result_places(p) >= results_in_probe(p, ADMIT_COUNTS_REPLAYS) + 1;
end;

function lookups_held() : 0..KEY_COUNT * PORT_COUNT * SEQ_COUNT;
var total : 0..KEY_COUNT * PORT_COUNT * SEQ_COUNT;
begin
  total := ROW_COUNT - free_rows();
  total := total + waiting_lookups();
  if stage5.kind = LOOKUP | stage5.kind = REPLAY then
    total := total + 1;
  end;
  if stage6.kind = LOOKUP | stage6.kind = REPLAY then
    total := total + 1;
  end;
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

-- COMMON PROCEDURES
procedure push_result(k : key_t; l : lookup_t; o : code_t);
var r : result_t;
begin
  assert result_count[l.port] < RESULT_DEPTH "result queue overflow at edge 7";
  r.key := k;
  r.lookup := l;
  r.outcome := o;
  result[l.port][result_count[l.port]] := r;
  result_count[l.port] := result_count[l.port] + 1;
end;

procedure clear_entry(e : entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

procedure send_fetch(e : entry_t; b : bucket_t);
begin
  if fetch[e].requested then
    error "second fetch for one entry";
  end;
  fetch[e].requested := true;
  fetch[e].bucket := b;
end;

-- EDGE 7
procedure miss_stage_lookup(op : op_t);
var done : boolean;
    free_row : row_t;
begin
  done := false;

  -- compare with every valid entry, including one allocated at the last edge
  for e : entry_t do
    if !done & entry[e].state != FREE & entry[e].key = op.key then
      undefine free_row;
      for r : row_t do
        if isundefined(free_row) & !row[r].used then
          free_row := r;
        end;
      end;
      assert !isundefined(free_row) "park store full at edge 7";
      row[free_row].used := true;
      row[free_row].lookup := op.lookup;
      undefine row[free_row].next;
      if entry[e].count = 0 then
        entry[e].head := free_row;
      else
        row[entry[e].tail].next := free_row;
      end;
      entry[e].tail := free_row;
      entry[e].count := entry[e].count + 1;
      cover entry[e].state = RELEASING "lookup parks while its entry releases";
      cover entry[e].state = INSTALLING "lookup parks while its record is written";
      done := true;
    end;
  end;

  if !done & op.hit then
    push_result(op.key, op.lookup, HIT);
    done := true;
  end;

  for e : entry_t do
    if !done & entry[e].state = FREE then
      entry[e].state := FETCHING;
      entry[e].key := op.key;
      entry[e].bucket := 0;
      entry[e].first := op.lookup;
      entry[e].first_sent := false;
      entry[e].count := 0;
      entry[e].replays := 0;
      send_fetch(e, 0);
      cover stage5.kind = LOOKUP & stage5.key = op.key "duplicate one edge behind an allocation";
      done := true;
    end;
  end;
  assert done "miss-status table full at edge 7";
end;

-- A replay skips the park decision and takes the entry's outcome. The entry
-- retires when its list is empty and its last replay passes this edge.
procedure miss_stage_replay(op : op_t);
var e : entry_t;
begin
  e := op.entry;
  if entry[e].state != RELEASING | entry[e].replays = 0 then
    error "replay for an entry that is not releasing";
  end;
  cover !slot_holds(0, bucket_of(entry[e].key, 0), entry[e].key)
        & !slot_holds(1, bucket_of(entry[e].key, 1), entry[e].key)
        "replay of a key that the table does not hold";
  push_result(entry[e].key, op.lookup, entry[e].outcome);
  entry[e].replays := entry[e].replays - 1;

  if entry[e].first_sent & entry[e].count = 0 & entry[e].replays = 0 then
    cover stage5.kind = LOOKUP & stage5.key = entry[e].key "lookup of the flow right behind the last replay";
    clear_entry(e);
  end;
end;

-- The install unit reads both buckets of the record at edge 5 and decides at
-- edge 7. Only it writes the table, so the table is unchanged in between.
procedure install_probe_done();
var k : key_t;
begin
  k := entry[install.entry].key;
  if !table[0][bucket_of(k, 0)].valid then
    install.way := 0;
    install.move := false;
    install.state := I_WRITE;
  elsif !table[1][bucket_of(k, 1)].valid then
    install.way := 1;
    install.move := false;
    install.state := I_WRITE;
  else
    install.way := victim_pointer;
    victim_pointer := 1 - victim_pointer;
    install.state := I_VICTIM;
  end;
end;

procedure victim_probe_done();
var k : key_t;
    v : record_t;
    w : way_t;
begin
  k := entry[install.entry].key;
  w := install.way;
  v := table[w][bucket_of(k, w)].holder;
  install.move := !table[1 - w][bucket_of(v, 1 - w)].valid;
  install.state := I_WRITE;
end;

-- EDGE 5 WRITES
procedure write_record();
var e : entry_t;
    k : key_t;
    w : way_t;
    b : bucket_t;
    v : record_t;
begin
  e := install.entry;
  k := entry[e].key;
  w := install.way;
  b := bucket_of(k, w);
  cover !install.move & table[w][b].valid "victim dropped";
  cover table[w][b].valid & table[w][b].holder < KEY_COUNT
        & exists f : entry_t do entry[f].state = RELEASING & entry[f].key = table[w][b].holder end
        "victim whose entry still releases";
  if install.move then
    cover true "victim moved";
    v := table[w][b].holder;
    assert !table[1 - w][bucket_of(v, 1 - w)].valid "victim moved onto a valid slot";
    table[1 - w][bucket_of(v, 1 - w)] := table[w][b];
  end;
  table[w][b].valid := true;
  table[w][b].holder := k;
  entry[e].state := RELEASING;
  undefine install;
  install.state := I_IDLE;
end;

procedure clear_slot(w : way_t; b : bucket_t);
begin
  table[w][b].valid := false;
  undefine table[w][b].holder;
end;

-- INSTALL UNIT
-- A line is evaluated at the first edge after it arrives.
procedure evaluate_line();
var e : entry_t;
    k : key_t;
    found : boolean;
begin
  e := line.entry;
  k := entry[e].key;
  if entry[e].state != FETCHING | entry[e].bucket != line.bucket then
    error "fill for an entry that waits for no such line";
  end;
  found := !line.failed
           & ((line.bucket = 0 & content[k] = IN_BUCKET0)
              | (line.bucket = 1 & content[k] = IN_BUCKET1));
  cover found & line.bucket = 1 "record in the second bucket";
  cover line.failed & line.bucket = 1 "error on the second bucket";

  if !line.failed & !found & line.bucket = 0 then
    entry[e].bucket := 1;
    send_fetch(e, 1);
  else
    if line.failed then
      entry[e].outcome := READ_ERROR;
    elsif found then
      entry[e].outcome := FILLED;
    else
      entry[e].outcome := NOT_FOUND;
    end;
    undefine entry[e].bucket;
    if found then
      entry[e].state := INSTALLING;
      install.state := I_PROBE;
      install.entry := e;
    else
      entry[e].state := RELEASING;
    end;
  end;
  undefine line;
  line.valid := false;
end;

-- RESET
-- The filler records start in way 1, so installs find free slots, move
-- victims and drop victims.
ruleset first_place : place_t; second_place : place_t; first_turn : port_t do
  startstate "reset"
  begin
    content[0] := first_place;
    content[1] := second_place;
    for k : key_t do
      for p : port_t do
        next_issue[k][p] := 0;
        next_answer[k][p] := 0;
      end;
    end;
    undefine fifo;
    for p : port_t do
      fifo_count[p] := 0;
    end;
    new_turn := first_turn;
    undefine stage5;
    stage5.kind := NONE;
    undefine stage6;
    stage6.kind := NONE;
    for w : way_t do
      for b : bucket_t do
        clear_slot(w, b);
      end;
    end;
    table[1][bucket_of(2, 1)].valid := true;
    table[1][bucket_of(2, 1)].holder := 2;
    table[1][bucket_of(3, 1)].valid := true;
    table[1][bucket_of(3, 1)].holder := 3;
    for e : entry_t do
      clear_entry(e);
      undefine fetch[e];
      fetch[e].requested := false;
    end;
    for r : row_t do
      undefine row[r];
      row[r].used := false;
    end;
    undefine line;
    line.valid := false;
    undefine install;
    install.state := I_IDLE;
    victim_pointer := 0;
    undefine result;
    for p : port_t do
      result_count[p] := 0;
    end;
  end;
end;

-- CLOCK
rule "clock edge"
  true
==>
var issue : op_t;
    pick : enum { PICK_NONE, PICK_INSTALL, PICK_REPLAY, PICK_NEW };
    pick_entry : entry_t;
    pick_port : port_t;
    head : row_t;
    p : port_t;
begin
  -- input arbiter on the state before the edge
  pick := PICK_NONE;
  undefine pick_entry;
  undefine pick_port;
  if install.state = I_PROBE | install.state = I_VICTIM | install.state = I_WRITE then
    pick := PICK_INSTALL;
  end;
  if pick = PICK_NONE then
    for e : entry_t do
      if pick = PICK_NONE & entry[e].state = RELEASING
         & (!entry[e].first_sent | entry[e].count > 0) then
        p := entry[e].first_sent ? row[entry[e].head].lookup.port : entry[e].first.port;
        if result_places(p) >= results_in_probe(p, true) + 1 then
          pick := PICK_REPLAY;
          pick_entry := e;
        else
          cover true "replay waits for a result place";
        end;
      end;
    end;
  end;
  if pick = PICK_NONE then
    for q : port_t do
      if head_admitted(q) then
        if isundefined(pick_port) | q = new_turn then
          pick_port := q;
        end;
      elsif fifo_count[q] > 0 then
        cover true "new lookup held by admission";
      end;
    end;
    if !isundefined(pick_port) then
      pick := PICK_NEW;
      cover exists q : port_t do q != pick_port & head_admitted(q) end
            "both heads may be admitted";
      cover exists q : port_t do q != pick_port & fifo_count[q] > 0 & result_places(q) = 0 end
            "lookup enters while the other head waits for a result place";
    end;
  end;
  cover pick = PICK_REPLAY & waiting_lookups() > 0 "new lookup waits behind a replay";

  -- edge 7
  switch stage6.kind
  case LOOKUP:
    miss_stage_lookup(stage6);
  case REPLAY:
    miss_stage_replay(stage6);
  case INSTALL_PROBE:
    install_probe_done();
  case VICTIM_PROBE:
    victim_probe_done();
  else
  endswitch;

  -- edge 6
  stage6 := stage5;

  -- edge 5
  undefine issue;
  issue.kind := NONE;
  switch pick
  case PICK_INSTALL:
    switch install.state
    case I_PROBE:
      issue.kind := INSTALL_PROBE;
      install.state := I_PROBE_WAIT;
    case I_VICTIM:
      issue.kind := VICTIM_PROBE;
      install.state := I_VICTIM_WAIT;
    case I_WRITE:
      issue.kind := WRITE;
      write_record();
    else
      error "install unit issued from a waiting state";
    endswitch;
  case PICK_REPLAY:
    issue.kind := REPLAY;
    issue.entry := pick_entry;
    if !entry[pick_entry].first_sent then
      issue.lookup := entry[pick_entry].first;
      entry[pick_entry].first_sent := true;
      undefine entry[pick_entry].first;
    else
      head := entry[pick_entry].head;
      issue.lookup := row[head].lookup;
      entry[pick_entry].count := entry[pick_entry].count - 1;
      if entry[pick_entry].count = 0 then
        undefine entry[pick_entry].head;
        undefine entry[pick_entry].tail;
      else
        entry[pick_entry].head := row[head].next;
      end;
      undefine row[head];
      row[head].used := false;
    end;
    entry[pick_entry].replays := entry[pick_entry].replays + 1;
  case PICK_NEW:
    issue.kind := LOOKUP;
    issue.key := fifo[pick_port][0].key;
    issue.lookup := fifo[pick_port][0].lookup;
    issue.hit := false;
    for w : way_t do
      if slot_holds(w, bucket_of(issue.key, w), issue.key) then
        issue.hit := true;
      end;
    end;
  else
  endswitch;
  stage5 := issue;

  -- input fifos
  if pick = PICK_NEW then
    for i := 0 to FIFO_DEPTH - 1 do
      if i < FIFO_DEPTH - 1 then
        fifo[pick_port][i] := fifo[pick_port][i + 1];
      end;
    end;
    undefine fifo[pick_port][FIFO_DEPTH - 1];
    fifo_count[pick_port] := fifo_count[pick_port] - 1;
    for q : port_t do
      if q != pick_port then
        new_turn := q;
      end;
    end;
  end;

  -- install unit
  if install.state = I_IDLE & pick != PICK_INSTALL & line.valid then
    evaluate_line();
  end;

  cover free_rows() = 0 "park store full";
  cover free_entries() = 0 & waiting_lookups() > 0 "miss-status table full with a lookup waiting";

  -- bookkeeping checks, only the clock changes the lists
  assert listed_rows() = ROW_COUNT - free_rows() "park lists and free rows disagree";
  assert in_flight() = lookups_held() "lookup lost or doubled";
end;

-- LOOKUP PORTS
ruleset k : key_t; p : port_t do
  rule "lookup accepted"
    fifo_count[p] < FIFO_DEPTH & in_flight() < LOOKUP_LIMIT
  ==>
  begin
    fifo[p][fifo_count[p]].key := k;
    fifo[p][fifo_count[p]].lookup.port := p;
    fifo[p][fifo_count[p]].lookup.seq := next_issue[k][p];
    next_issue[k][p] := (next_issue[k][p] + 1) % SEQ_COUNT;
    fifo_count[p] := fifo_count[p] + 1;
  end;
end;

-- FETCH UNIT AND FILL BUS
-- A line reaches the slice's line buffer when it is free, in any order of
-- entries.
ruleset e : entry_t; failed : boolean do
  rule "fill"
    fetch[e].requested & !line.valid
  ==>
  begin
    line.valid := true;
    line.entry := e;
    line.bucket := fetch[e].bucket;
    line.failed := failed;
    undefine fetch[e];
    fetch[e].requested := false;
  end;
end;

-- RESULT PORTS
ruleset p : port_t do
  rule "result taken"
    result_count[p] > 0
  ==>
  var r : result_t;
      k : key_t;
      o : code_t;
  begin
    r := result[p][0];
    k := r.key;
    o := r.outcome;

    assert r.lookup.port = p "result on the wrong port";
    assert r.lookup.seq = next_answer[k][p] "results of one key out of order";
    switch o
    case HIT, FILLED:
      assert content[k] != ABSENT "handle that DRAM does not hold";
    case NOT_FOUND:
      assert content[k] = ABSENT "NOT_FOUND for a stored record";
    else
    endswitch;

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
  end;
end;

-- OWNERSHIP
invariant "one entry per key"
  forall e : entry_t do forall f : entry_t do
    (e != f & entry[e].state != FREE & entry[f].state != FREE) -> entry[e].key != entry[f].key
  end end;

invariant "fetch only for a fetching entry"
  forall e : entry_t do
    fetch[e].requested -> entry[e].state = FETCHING
  end;

invariant "a record in one slot at most"
  forall r : record_t do
    !(slot_holds(0, bucket_of(r, 0), r) & slot_holds(1, bucket_of(r, 1), r))
  end;

invariant "a record only in its own buckets"
  forall w : way_t do forall b : bucket_t do
    table[w][b].valid -> bucket_of(table[w][b].holder, w) = b
  end end;

-- PROGRESS
liveness "every lookup answered"
  in_flight() = 0;
