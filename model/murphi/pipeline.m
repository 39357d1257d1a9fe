const
  WAYS: 1;
  HOSTS: 1;
  BLOCKS: 2;
  PROBES: 2;
  QUEUE_SLOTS: 2;
  REPORT_DELAY: 2;
  SLOTS: 4;

  -- design rules; false gives the design without the rule
  VERDICT_TABLE: true;
  WRITTEN_STAY_VISIBLE: true;
  HOLD_COUNTS_REPORT_DELAY: true;
  PORTS_STOP_FOR_TABLE: true;

  STAGES: 7;
  VERDICT_DELAY: 5;
  WRITTEN_SLOTS: 2;

type
  way_t: 0..WAYS-1;
  host_t: 0..HOSTS-1;
  block_t: 0..BLOCKS-1;
  probe_t: 0..PROBES-1;
  stage_t: 0..STAGES-1;
  kind_t: enum { NONE, READ, OWN, RELEASE, PART, TABLE };

  word_t: record
    valid: boolean;
    tag: block_t;
    presence: array[host_t] of boolean;
  end;

  set_t: array[way_t] of word_t;

  slot_t: record
    kind: kind_t;
    host: host_t;
    block: block_t;
    probe: probe_t;
    grant: boolean;
    data: set_t;
    write: boolean;
    way: way_t;
    word: word_t;
  end;

  queue_t: record
    count: 0..QUEUE_SLOTS;
    entry: array[0..QUEUE_SLOTS-1] of word_t;
  end;

  written_entry_t: record
    word: word_t;
    wait: 0..2;
  end;

  written_t: record
    count: 0..WRITTEN_SLOTS;
    entry: array[0..WRITTEN_SLOTS-1] of written_entry_t;
  end;

  probe_state_t: record
    active: boolean;
    local: boolean;
    block: block_t;
    granted: boolean;
    filed: boolean;
    part_done: boolean;
  end;

  verdict_line_t: record
    valid: boolean;
    probe: probe_t;
    grant: boolean;
  end;


var
  stage: array[stage_t] of slot_t;
  sram: set_t;
  queue: array[way_t] of queue_t;
  written: array[way_t] of written_t;
  pointer: way_t;
  grant: array[host_t] of boolean;
  verdict: array[probe_t] of boolean;
  last_verdict: boolean;
  line: array[1..VERDICT_DELAY] of verdict_line_t;
  probe: array[probe_t] of probe_state_t;
  parts: array[0..PROBES-1] of probe_t;
  part_count: 0..PROBES;
  report: array[1..REPORT_DELAY] of 0..QUEUE_SLOTS;
  history: array[1..REPORT_DELAY] of boolean;
  reference: set_t;
  reference_grant: array[host_t] of boolean;
  slots_left: 0..SLOTS;

function directory_slot(k: kind_t): boolean;
begin
  return k = READ | k = OWN | k = RELEASE | k = PART;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  if a.tag != b.tag then
    return false;
  end;
  return forall h: host_t do a.presence[h] = b.presence[h] end;
end;

procedure clear_word(var w: word_t);
begin
  undefine w;
  w.valid := false;
end;

function fullest_queue(): 0..QUEUE_SLOTS;
var n: 0..QUEUE_SLOTS;
begin
  n := 0;
  for w: way_t do
    if queue[w].count > n then
      n := queue[w].count;
    end;
  end;
  return n;
end;

-- slots that can still reach B6 after the report the arbiter sees now
function in_flight(): 0..STAGES + REPORT_DELAY;
var n: 0..STAGES + REPORT_DELAY;
begin
  n := 0;
  for s: stage_t do
    if directory_slot(stage[s].kind) then
      n := n + 1;
    end;
  end;
  if HOLD_COUNTS_REPORT_DELAY then
    for i: 1..REPORT_DELAY do
      if history[i] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function held(): boolean;
begin
  return QUEUE_SLOTS - report[REPORT_DELAY] < in_flight() + 1;
end;

function table_in_flight(): boolean;
begin
  return exists s: 0..2 do stage[s].kind = TABLE end;
end;

function free_probe(): probe_t;
begin
  for p: probe_t do
    if !probe[p].active then
      return p;
    end;
  end;
  error "no free probe number";
end;

function any_free_probe(): boolean;
begin
  return exists p: probe_t do !probe[p].active end;
end;

-- B5 view: SRAM data, then written entries, queue entries and B6, oldest first
function forwarded(s: slot_t; part_grant: boolean): set_t;
var v: set_t;
begin
  v := s.data;
  for w: way_t do
    if written[w].count > 0 then
      for i := 0 to written[w].count - 1 do
        v[w] := written[w].entry[i].word;
      end;
    end;
    if queue[w].count > 0 then
      for i := 0 to queue[w].count - 1 do
        v[w] := queue[w].entry[i];
      end;
    end;
  end;
  if directory_slot(stage[6].kind) & stage[6].write then
    if stage[6].kind != PART | part_grant then
      v[stage[6].way] := stage[6].word;
    end;
  end;
  return v;
end;

-- the serial decision of one slot on a set: a new word for at most one way
procedure decide(var s: slot_t; v: set_t; granted: boolean; var ptr: way_t);
var found: boolean; empty: boolean; w: way_t; e: way_t;
begin
  s.write := false;
  undefine s.way;
  undefine s.word;
  found := false;
  for i: way_t do
    if !found & v[i].valid & v[i].tag = s.block then
      found := true;
      w := i;
    end;
  end;

  switch s.kind
  case READ, OWN:
    if s.kind = OWN & !granted then
      return;
    end;
    if found then
      s.word := v[w];
      if s.kind = OWN then
        for h: host_t do
          s.word.presence[h] := h = s.host;
        end;
      else
        s.word.presence[s.host] := true;
      end;
      if !same_word(s.word, v[w]) then
        s.write := true;
        s.way := w;
      else
        undefine s.word;
      end;
    else
      empty := false;
      for i: way_t do
        if !empty & !v[i].valid then
          empty := true;
          e := i;
        end;
      end;
      if !empty then
        e := ptr;
        ptr := (ptr + 1) % WAYS;
      end;
      s.write := true;
      s.way := e;
      s.word.valid := true;
      s.word.tag := s.block;
      for h: host_t do
        s.word.presence[h] := h = s.host;
      end;
    end;
  case RELEASE:
    if found & v[w].presence[s.host] then
      s.write := true;
      s.way := w;
      s.word := v[w];
      s.word.presence[s.host] := false;
      if !(exists h: host_t do s.word.presence[h] end) then
        clear_word(s.word);
      end;
    end;
  case PART:
    -- the verdict is applied at B6; the decision assumes a grant
    if found then
      s.write := true;
      s.way := w;
      clear_word(s.word);
    end;
  else
    error "decision for a slot without a directory lookup";
  end;
end;

procedure apply_reference(s: slot_t);
var r: slot_t; ptr: way_t;
begin
  r := s;
  ptr := pointer;
  switch s.kind
  case OWN:
    decide(r, reference, reference_grant[s.host], ptr);
  case PART:
    decide(r, reference, probe[s.probe].granted, ptr);
  else
    decide(r, reference, true, ptr);
  end;
  if r.write & (s.kind != PART | probe[s.probe].granted) then
    reference[r.way] := r.word;
  end;
end;

procedure new_slot(var s: slot_t; k: kind_t; h: host_t; x: block_t);
begin
  undefine s;
  s.kind := k;
  if k != NONE & k != PART then
    s.host := h;
  end;
  if directory_slot(k) & k != PART then
    s.block := x;
  end;
end;

procedure push_verdict(p: probe_t; known: boolean; g: boolean);
begin
  -- entry 1 is filled at the edge that ends the decision cycle
  line[1].valid := true;
  line[1].probe := p;
  if known then
    line[1].grant := g;
  end;
end;

procedure start_probe(p: probe_t; local: boolean; g: boolean; x: block_t);
begin
  probe[p].active := true;
  probe[p].block := x;
  probe[p].local := local;
  probe[p].filed := false;
  probe[p].part_done := local;
  if !local then
    probe[p].granted := g;
  else
    undefine probe[p].granted;
  end;
end;

procedure retire_probes();
begin
  for p: probe_t do
    if probe[p].active & probe[p].filed & probe[p].part_done then
      undefine probe[p];
      probe[p].active := false;
    end;
  end;
end;

startstate "reset"
  undefine stage;
  for s: stage_t do
    stage[s].kind := NONE;
  end;
  for w: way_t do
    clear_word(sram[w]);
    clear_word(reference[w]);
    undefine queue[w];
    queue[w].count := 0;
    undefine written[w];
    written[w].count := 0;
  end;
  pointer := 0;
  for h: host_t do
    grant[h] := true;
    reference_grant[h] := true;
  end;
  undefine verdict;
  undefine last_verdict;
  undefine line;
  for i: 1..VERDICT_DELAY do
    line[i].valid := false;
  end;
  undefine probe;
  for p: probe_t do
    probe[p].active := false;
  end;
  undefine parts;
  part_count := 0;
  slots_left := SLOTS;
  for i: 1..REPORT_DELAY do
    report[i] := 0;
    history[i] := false;
  end;
end;

-- one clock cycle: the arbiter's decision k (host h, block x) and another bank's read for
-- ownership f of block y (0 none, 1 denied, 2 granted)
ruleset k: kind_t; h: host_t; x: block_t; f: 0..2; y: block_t do
  rule "cycle"
    ((k = NONE | k = PART) -> (h = 0 & x = 0))
    & (f = 0 -> y = 0)
    & (k = TABLE -> x = 0)
    & (k = PART -> ((part_count > 0 | f != 0) & !held()))
    & ((k = READ | k = OWN | k = RELEASE) -> !held())
    & ((k = READ | k = OWN | k = RELEASE) & PORTS_STOP_FOR_TABLE -> !table_in_flight())
    & (k = TABLE -> !table_in_flight())
    & (k = OWN -> (part_count = 0 & any_free_probe() & f = 0))
    & (f != 0 -> (any_free_probe() & part_count < PROBES & !(PORTS_STOP_FOR_TABLE & table_in_flight())))
    & ((k = READ | k = OWN | k = RELEASE | k = TABLE) -> slots_left > 0)
    & (f != 0 -> slots_left > (k = READ | k = OWN | k = RELEASE | k = TABLE ? 1 : 0))
  ==>
  var
    next: slot_t;
    v: set_t;
    part_grant: boolean;
    occupancy: 0..QUEUE_SLOTS;
    p: probe_t;
    fresh: written_entry_t;
    wait: 0..2;
    drain: boolean;
    ptr: way_t;
    read_grant: boolean;
  begin
    -- B6 verdict for a probe part
    undefine part_grant;
    if stage[6].kind = PART then
      if VERDICT_TABLE then
        assert !isundefined(verdict[stage[6].probe]) "probe part reads no verdict";
        part_grant := verdict[stage[6].probe];
      else
        assert !isundefined(last_verdict) "probe part reads no verdict";
        part_grant := last_verdict;
      end;
      assert part_grant = probe[stage[6].probe].granted "probe part reads its own probe's verdict";
    end;

    -- B5 lookup against the serial model
    if directory_slot(stage[5].kind) then
      v := forwarded(stage[5], part_grant);
      for w: way_t do
        assert same_word(v[w], reference[w]) "B5 view equals the serial directory";
      end;
      if stage[5].kind = OWN then
        assert stage[5].grant = reference_grant[stage[5].host] "grant read equals the serial table";
      end;
    end;
    if stage[5].kind = TABLE then
      reference_grant[stage[5].host] := !reference_grant[stage[5].host];
    elsif directory_slot(stage[5].kind) then
      apply_reference(stage[5]);
    end;

    -- B5 decision on the forwarded view
    next := stage[5];
    ptr := pointer;
    if directory_slot(stage[5].kind) then
      decide(next, v, stage[5].kind != OWN | stage[5].grant, ptr);
      pointer := ptr;
      undefine next.data;
    end;

    -- written entries age out
    occupancy := fullest_queue();
    for w: way_t do
      if written[w].count > 0 then
        for i := 0 to written[w].count - 1 do
          written[w].entry[i].wait := written[w].entry[i].wait - 1;
        end;
      end;
      while written[w].count > 0 & written[w].entry[0].wait = 0 do
        for i := 0 to WRITTEN_SLOTS - 2 do
          if i + 1 < written[w].count then
            written[w].entry[i] := written[w].entry[i + 1];
          end;
        end;
        written[w].count := written[w].count - 1;
        undefine written[w].entry[written[w].count];
      end;
    end;

    -- a queue drains one word in each way, only in a cycle without a directory read
    drain := !directory_slot(stage[2].kind);
    if directory_slot(stage[3].kind) then
      wait := 2;
    elsif directory_slot(stage[4].kind) then
      wait := 1;
    else
      wait := 0;
    end;
    if !WRITTEN_STAY_VISIBLE then
      wait := 0;
    end;
    if drain then
      for w: way_t do
        if queue[w].count > 0 then
          sram[w] := queue[w].entry[0];
          if wait > 0 then
            assert written[w].count < WRITTEN_SLOTS "written list overflow";
            fresh.word := queue[w].entry[0];
            fresh.wait := wait;
            written[w].entry[written[w].count] := fresh;
            written[w].count := written[w].count + 1;
          end;
          for i := 0 to QUEUE_SLOTS - 2 do
            if i + 1 < queue[w].count then
              queue[w].entry[i] := queue[w].entry[i + 1];
            end;
          end;
          queue[w].count := queue[w].count - 1;
          undefine queue[w].entry[queue[w].count];
        end;
      end;
    end;

    -- B6 update into the write queue
    if directory_slot(stage[6].kind) then
      if stage[6].write & (stage[6].kind != PART | part_grant) then
        assert queue[stage[6].way].count < QUEUE_SLOTS "way queue overflow";
        queue[stage[6].way].entry[queue[stage[6].way].count] := stage[6].word;
        queue[stage[6].way].count := queue[stage[6].way].count + 1;
      end;
    end;
    if stage[6].kind = PART then
      probe[stage[6].probe].part_done := true;
    end;


    -- verdicts: B3 of a local read for ownership, one top register, filed two cycles later
    if stage[3].kind = OWN then
      assert line[4].valid & line[4].probe = stage[3].probe "verdict line out of step";
      line[4].grant := stage[3].grant;
      probe[stage[3].probe].granted := stage[3].grant;
    end;
    if line[VERDICT_DELAY].valid then
      verdict[line[VERDICT_DELAY].probe] := line[VERDICT_DELAY].grant;
      last_verdict := line[VERDICT_DELAY].grant;
      probe[line[VERDICT_DELAY].probe].filed := true;
    end;
    for i := VERDICT_DELAY to 2 by -1 do
      line[i] := line[i - 1];
    end;
    undefine line[1];
    line[1].valid := false;

    -- occupancy report and the slots that reached B6
    for i := REPORT_DELAY to 2 by -1 do
      report[i] := report[i - 1];
      history[i] := history[i - 1];
    end;
    report[1] := occupancy;
    history[1] := directory_slot(stage[6].kind);

    -- pipeline registers
    stage[6] := next;
    stage[5] := stage[4];
    stage[4] := stage[3];
    stage[3] := stage[2];
    if directory_slot(stage[2].kind) then
      stage[3].data := sram;
    end;
    -- grant row read at B1, and the write of a table slot at B2 after it
    read_grant := false;
    if stage[1].kind = OWN | stage[1].kind = TABLE then
      read_grant := grant[stage[1].host];
    end;
    if stage[2].kind = TABLE then
      grant[stage[2].host] := !stage[2].grant;
    end;
    stage[2] := stage[1];
    if stage[1].kind = OWN | stage[1].kind = TABLE then
      stage[2].grant := read_grant;
    end;
    stage[1] := stage[0];

    -- arbiter decision for the next B0
    if k = READ | k = OWN | k = RELEASE | k = TABLE then
      slots_left := slots_left - 1;
    end;
    if f != 0 then
      slots_left := slots_left - 1;
      p := free_probe();
      start_probe(p, false, f = 2, y);
      push_verdict(p, true, f = 2);
      parts[part_count] := p;
      part_count := part_count + 1;
    end;
    new_slot(next, k, h, x);
    if k = OWN then
      p := free_probe();
      start_probe(p, true, false, x);
      push_verdict(p, false, false);
      next.probe := p;
    end;
    if k = PART then
      next.probe := parts[0];
      next.block := probe[parts[0]].block;
      for i := 0 to PROBES - 2 do
        if i + 1 < part_count then
          parts[i] := parts[i + 1];
        end;
      end;
      part_count := part_count - 1;
      undefine parts[part_count];
    end;
    stage[0] := next;

    retire_probes();
  end;
end;

liveness "write queues drain and probe parts issue"
  part_count = 0 & forall w: way_t do queue[w].count = 0 end;
