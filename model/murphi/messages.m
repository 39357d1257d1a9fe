const
  BANKS: 2;
  HOSTS_PER_BANK: 1;
  BLOCKS: 2;
  PROBES: 2;
  EVICTION_SLOTS: 2;
  REQUESTS: 4;
  TABLE_WRITES: 2;
  ERRORS: 1;

  -- design rules; false gives the design before the rule was adopted
  VERDICT_TABLE: true;
  ONE_OWNERSHIP_GRANT: true;
  EVICTION_BEFORE_PROBE: true;
  SPLIT_OUTPUT_QUEUE: true;
  UNCORRECTABLE_ALL_HOSTS: true;

  HOSTS: BANKS * HOSTS_PER_BANK;
  RETURN_SLOTS: EVICTION_SLOTS + PROBES;
  OUTPUT_SLOTS: PROBES + BANKS;

  -- without the split, probes and evictions share this many places
  SHARED_OUTPUT_SLOTS: PROBES;

type
  bank_t: 0..BANKS-1;
  host_t: 0..HOSTS-1;
  local_t: 0..HOSTS_PER_BANK-1;
  block_t: scalarset(BLOCKS);
  probe_t: scalarset(PROBES);
  return_index_t: 0..RETURN_SLOTS;
  op_t: enum { READ, OWN, RELEASE };
  phase_t: enum { IDLE, PORT, BUSY };
  local_mask_t: array[local_t] of boolean;
  host_mask_t: array[host_t] of boolean;

  request_t: record
    phase: phase_t;
    op: op_t;
    block: block_t;
  end;

  probe_state_t: record
    active: boolean;
    host: host_t;
    block: block_t;
    granted: boolean;
    applied: array[bank_t] of boolean;
    answered: array[bank_t] of boolean;
    mask: host_mask_t;
    uncorrectable: boolean;
    older: array[probe_t] of boolean;
    before: host_mask_t;
  end;

  way_t: record
    valid: boolean;
    broken: boolean;
    tag: block_t;
    presence: local_mask_t;
  end;

  return_t: record
    eviction: boolean;
    probe: probe_t;
    block: block_t;
    granted: boolean;
    mask: local_mask_t;
    uncorrectable: boolean;
    ahead: array[probe_t] of boolean;
  end;

  bank_state_t: record
    way: way_t;
    verdict: array[probe_t] of boolean;
    last_verdict: boolean;
    parts: array[0..PROBES-1] of probe_t;
    part_count: 0..PROBES;
    returns: array[0..RETURN_SLOTS-1] of return_t;
    return_count: 0..RETURN_SLOTS;
    credit: boolean;
  end;

  message_t: record
    eviction: boolean;
    bank: bank_t;
    host: host_t;
    block: block_t;
    mask: host_mask_t;
    uncorrectable: boolean;
    before: host_mask_t;
  end;

var
  request: array[host_t] of request_t;
  probe: array[probe_t] of probe_state_t;
  bank: array[bank_t] of bank_state_t;
  output: array[0..OUTPUT_SLOTS-1] of message_t;
  output_count: 0..OUTPUT_SLOTS;
  copy: array[host_t] of array[block_t] of boolean;
  write_grant: array[host_t] of boolean;
  requests_left: 0..REQUESTS;
  table_writes_left: 0..TABLE_WRITES;
  errors_left: 0..ERRORS;

function bank_of(h: host_t): bank_t;
begin
  return h / HOSTS_PER_BANK;
end;

function local_of(h: host_t): local_t;
begin
  return h % HOSTS_PER_BANK;
end;

function host_of(b: bank_t; l: local_t): host_t;
begin
  return b * HOSTS_PER_BANK + l;
end;

function hit(b: bank_t; x: block_t): boolean;
begin
  return !bank[b].way.broken & bank[b].way.valid & bank[b].way.tag = x;
end;

function evictions_queued(b: bank_t): 0..RETURN_SLOTS;
var n: 0..RETURN_SLOTS;
begin
  n := 0;
  if bank[b].return_count > 0 then
    for i := 0 to bank[b].return_count - 1 do
      if bank[b].returns[i].eviction then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- the occupancy report holds every directory slot and probe part
function held(b: bank_t): boolean;
begin
  return evictions_queued(b) >= EVICTION_SLOTS;
end;

function active_probes(): 0..PROBES;
var n: 0..PROBES;
begin
  n := 0;
  for p: probe_t do
    if probe[p].active then
      n := n + 1;
    end;
  end;
  return n;
end;

function probe_messages_queued(): 0..OUTPUT_SLOTS;
var n: 0..OUTPUT_SLOTS;
begin
  n := 0;
  if output_count > 0 then
    for i := 0 to output_count - 1 do
      if !output[i].eviction then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function probe_place_free(): boolean;
begin
  if SPLIT_OUTPUT_QUEUE then
    return probe_messages_queued() + active_probes() < PROBES;
  else
    return output_count + active_probes() < SHARED_OUTPUT_SLOTS;
  end;
end;

function eviction_place_free(b: bank_t): boolean;
begin
  if SPLIT_OUTPUT_QUEUE then
    return bank[b].credit;
  else
    return output_count + active_probes() < SHARED_OUTPUT_SLOTS;
  end;
end;

function recorded(h: host_t; x: block_t): boolean;
begin
  return hit(bank_of(h), x) & bank[bank_of(h)].way.presence[local_of(h)];
end;

function in_flight(h: host_t; x: block_t): boolean;
var b: bank_t;
begin
  b := bank_of(h);
  if bank[b].return_count > 0 then
    for i := 0 to bank[b].return_count - 1 do
      if bank[b].returns[i].block = x
       & bank[b].returns[i].mask[local_of(h)]
       & (bank[b].returns[i].eviction | bank[b].returns[i].granted) then
        return true;
      end;
    end;
  end;
  for p: probe_t do
    if probe[p].active & probe[p].granted & probe[p].block = x & probe[p].mask[h] then
      return true;
    end;
  end;
  if output_count > 0 then
    for i := 0 to output_count - 1 do
      if output[i].block = x & output[i].mask[h] then
        return true;
      end;
    end;
  end;
  return false;
end;

-- host side

procedure drop_copy(h: host_t; x: block_t);
begin
  copy[h][x] := false;
  for p: probe_t do
    if probe[p].active then
      if probe[p].block = x then
        probe[p].before[h] := false;
      end;
    end;
  end;
  if output_count > 0 then
    for i := 0 to output_count - 1 do
      if !output[i].eviction & output[i].block = x then
        output[i].before[h] := false;
      end;
    end;
  end;
end;

-- bank side

procedure push_eviction(b: bank_t; x: block_t; mask: local_mask_t);
var n: return_index_t;
begin
  assert evictions_queued(b) < EVICTION_SLOTS "eviction queue overflow";
  assert exists l: local_t do mask[l] end "eviction without presence";
  n := bank[b].return_count;
  undefine bank[b].returns[n];
  bank[b].returns[n].eviction := true;
  bank[b].returns[n].block := x;
  bank[b].returns[n].granted := false;
  bank[b].returns[n].mask := mask;
  bank[b].returns[n].uncorrectable := false;
  for p: probe_t do
    bank[b].returns[n].ahead[p] := false;
  end;
  bank[b].return_count := n + 1;
end;

procedure push_answer(b: bank_t; p: probe_t; mask: local_mask_t; uncorrectable: boolean);
var n: return_index_t;
begin
  assert bank[b].return_count < RETURN_SLOTS "return queue overflow";
  n := bank[b].return_count;
  undefine bank[b].returns[n];
  bank[b].returns[n].eviction := false;
  bank[b].returns[n].probe := p;
  bank[b].returns[n].block := probe[p].block;
  bank[b].returns[n].granted := probe[p].granted;
  bank[b].returns[n].mask := mask;
  bank[b].returns[n].uncorrectable := uncorrectable;
  for q: probe_t do
    bank[b].returns[n].ahead[q] := false;
  end;
  bank[b].return_count := n + 1;
end;

procedure remove_return(b: bank_t; i: return_index_t);
begin
  if i < bank[b].return_count - 1 then
    for j := i to bank[b].return_count - 2 do
      bank[b].returns[j] := bank[b].returns[j + 1];
    end;
  end;
  bank[b].return_count := bank[b].return_count - 1;
  undefine bank[b].returns[bank[b].return_count];
end;

procedure allocate(b: bank_t; x: block_t; l: local_t);
begin
  -- an uncorrectable word is never chosen, so the read is answered without an entry
  if bank[b].way.broken then
    return;
  end;
  if bank[b].way.valid then
    push_eviction(b, bank[b].way.tag, bank[b].way.presence);
  end;
  bank[b].way.valid := true;
  bank[b].way.tag := x;
  for k: local_t do
    bank[b].way.presence[k] := false;
  end;
  bank[b].way.presence[l] := true;
end;

procedure take_effect(p: probe_t; b: bank_t);
var h: host_t;
begin
  for q: probe_t do
    if q != p & probe[q].active then
      if probe[p].older[q] then
        assert probe[q].applied[b] "order: probes take effect in grant order in every bank";
      end;
    end;
  end;
  probe[p].applied[b] := true;

  -- holders before the probe, for the ownership check
  if probe[p].granted then
    for l: local_t do
      h := host_of(b, l);
      if h != probe[p].host & copy[h][probe[p].block] then
        probe[p].before[h] := true;
      end;
    end;
  end;

  -- evictions this bank made before its part
  if bank[b].return_count > 0 then
    for i := 0 to bank[b].return_count - 1 do
      if bank[b].returns[i].eviction then
        bank[b].returns[i].ahead[p] := true;
      end;
    end;
  end;
end;

procedure apply_read(h: host_t);
var b: bank_t; x: block_t; l: local_t;
begin
  b := bank_of(h);
  l := local_of(h);
  x := request[h].block;
  if hit(b, x) then
    bank[b].way.presence[l] := true;
  else
    allocate(b, x, l);
  end;
  copy[h][x] := true;
end;

procedure apply_release(h: host_t);
var b: bank_t; x: block_t; l: local_t;
begin
  b := bank_of(h);
  l := local_of(h);
  x := request[h].block;
  if hit(b, x) then
    bank[b].way.presence[l] := false;
    if !(exists k: local_t do bank[b].way.presence[k] end) then
      undefine bank[b].way;
      bank[b].way.valid := false;
      bank[b].way.broken := false;
    end;
  end;
end;

procedure accept(h: host_t);
begin
  if request[h].op = READ then
    apply_read(h);
  else
    apply_release(h);
  end;
  request[h].phase := BUSY;
end;

procedure accept_own(h: host_t; p: probe_t);
var b: bank_t; x: block_t; l: local_t; g: boolean; mask: local_mask_t; uncorrectable: boolean;
begin
  b := bank_of(h);
  l := local_of(h);
  x := request[h].block;
  g := write_grant[h];

  -- verdict broadcast, filed before any part reaches B6
  for c: bank_t do
    bank[c].verdict[p] := g;
    bank[c].last_verdict := g;
  end;

  undefine probe[p];
  probe[p].active := true;
  probe[p].host := h;
  probe[p].block := x;
  probe[p].granted := g;
  probe[p].uncorrectable := false;
  for c: bank_t do
    probe[p].applied[c] := false;
    probe[p].answered[c] := false;
  end;
  for k: host_t do
    probe[p].mask[k] := false;
    probe[p].before[k] := false;
  end;
  for q: probe_t do
    if q != p then
      probe[p].older[q] := probe[q].active;
    end;
  end;

  request[h].phase := BUSY;

  -- parts for the other banks, in probe order
  for c: bank_t do
    if c != b then
      bank[c].parts[bank[c].part_count] := p;
      bank[c].part_count := bank[c].part_count + 1;
    end;
  end;

  -- own slot
  take_effect(p, b);
  for k: local_t do
    mask[k] := false;
  end;
  uncorrectable := bank[b].way.broken;
  if g then
    if hit(b, x) then
      for k: local_t do
        if k != l then
          mask[k] := bank[b].way.presence[k];
          bank[b].way.presence[k] := false;
        end;
      end;
      bank[b].way.presence[l] := true;
    else
      if bank[b].way.broken & UNCORRECTABLE_ALL_HOSTS then
        for k: local_t do
          mask[k] := k != l;
        end;
      end;
      allocate(b, x, l);
    end;
    copy[h][x] := true;
  end;
  push_answer(b, p, mask, uncorrectable);
end;

procedure apply_part(b: bank_t);
var p: probe_t; g: boolean; mask: local_mask_t; uncorrectable: boolean;
begin
  p := bank[b].parts[0];
  if bank[b].part_count > 1 then
    for i := 0 to bank[b].part_count - 2 do
      bank[b].parts[i] := bank[b].parts[i + 1];
    end;
  end;
  bank[b].part_count := bank[b].part_count - 1;
  undefine bank[b].parts[bank[b].part_count];

  assert probe[p].active "probe part for no probe";
  if VERDICT_TABLE then
    assert !isundefined(bank[b].verdict[p]) "probe part ahead of its verdict";
    g := bank[b].verdict[p];
  else
    assert !isundefined(bank[b].last_verdict) "probe part ahead of its verdict";
    g := bank[b].last_verdict;
  end;

  take_effect(p, b);
  for k: local_t do
    mask[k] := false;
  end;
  uncorrectable := bank[b].way.broken;
  if g then
    if hit(b, probe[p].block) then
      mask := bank[b].way.presence;
      undefine bank[b].way;
      bank[b].way.valid := false;
      bank[b].way.broken := false;
    elsif bank[b].way.broken & UNCORRECTABLE_ALL_HOSTS then
      for k: local_t do
        mask[k] := true;
      end;
    end;
  end;
  assert probe[p].granted | !(exists k: local_t do mask[k] end)
    "denied request invalidates nothing";
  push_answer(b, p, mask, uncorrectable);
end;

-- top side

procedure enqueue_message(m: message_t);
begin
  assert output_count < OUTPUT_SLOTS "output queue overflow";
  output[output_count] := m;
  output_count := output_count + 1;
end;

procedure retire(p: probe_t);
var m: message_t;
begin
  if probe[p].granted then
    for c: bank_t do
      if bank[c].return_count > 0 then
        for i := 0 to bank[c].return_count - 1 do
          assert !(bank[c].returns[i].eviction & bank[c].returns[i].ahead[p])
            "order: an eviction made before a probe part leaves before the probe message";
        end;
      end;
    end;
    undefine m;
    m.eviction := false;
    m.host := probe[p].host;
    m.block := probe[p].block;
    m.mask := probe[p].mask;
    m.uncorrectable := probe[p].uncorrectable;
    m.before := probe[p].before;
    enqueue_message(m);
  else
    assert !(exists k: host_t do probe[p].mask[k] end) "denied request invalidates nothing";
  end;

  for c: bank_t do
    if bank[c].return_count > 0 then
      for i := 0 to bank[c].return_count - 1 do
        if bank[c].returns[i].eviction then
          bank[c].returns[i].ahead[p] := false;
        end;
      end;
    end;
  end;
  for q: probe_t do
    if q != p & probe[q].active then
      probe[q].older[p] := false;
    end;
  end;
  undefine probe[p];
  probe[p].active := false;
end;

procedure take_answer(b: bank_t; e: return_t);
var p: probe_t;
begin
  p := e.probe;
  assert probe[p].active "answer for no probe";
  assert !probe[p].answered[b] "second answer from one bank";
  probe[p].answered[b] := true;
  for l: local_t do
    if e.mask[l] then
      probe[p].mask[host_of(b, l)] := true;
    end;
  end;
  probe[p].uncorrectable := probe[p].uncorrectable | e.uncorrectable;
  if forall c: bank_t do probe[p].answered[c] end then
    retire(p);
  end;
end;

function first_answer(b: bank_t): return_index_t;
begin
  if bank[b].return_count > 0 then
    for i := 0 to bank[b].return_count - 1 do
      if !bank[b].returns[i].eviction then
        return i;
      end;
    end;
  end;
  return RETURN_SLOTS;
end;

function first_eviction(b: bank_t): return_index_t;
begin
  if bank[b].return_count > 0 then
    for i := 0 to bank[b].return_count - 1 do
      if bank[b].returns[i].eviction then
        return i;
      end;
    end;
  end;
  return RETURN_SLOTS;
end;

startstate "reset"
  undefine request;
  undefine probe;
  undefine bank;
  undefine output;
  for h: host_t do
    request[h].phase := IDLE;
    write_grant[h] := true;
    for x: block_t do
      copy[h][x] := false;
    end;
  end;
  for p: probe_t do
    probe[p].active := false;
  end;
  for b: bank_t do
    bank[b].way.valid := false;
    bank[b].way.broken := false;
    bank[b].part_count := 0;
    bank[b].return_count := 0;
    bank[b].credit := true;
  end;
  output_count := 0;
  requests_left := REQUESTS;
  table_writes_left := TABLE_WRITES;
  errors_left := ERRORS;
end;

-- hosts

ruleset h: host_t; x: block_t do
  rule "host reads"
    request[h].phase = IDLE & requests_left > 0 & !copy[h][x]
  ==>
  begin
    requests_left := requests_left - 1;
    request[h].phase := PORT;
    request[h].op := READ;
    request[h].block := x;
  end;

  rule "host reads for ownership"
    request[h].phase = IDLE & requests_left > 0
  ==>
  begin
    requests_left := requests_left - 1;
    request[h].phase := PORT;
    request[h].op := OWN;
    request[h].block := x;
  end;

  rule "host releases"
    request[h].phase = IDLE & requests_left > 0 & copy[h][x]
  ==>
  begin
    drop_copy(h, x);
    requests_left := requests_left - 1;
    request[h].phase := PORT;
    request[h].op := RELEASE;
    request[h].block := x;
  end;
end;

ruleset h: host_t do
  rule "result port"
    request[h].phase = BUSY
  ==>
  begin
    undefine request[h];
    request[h].phase := IDLE;
  end;
end;

-- arbiter

ruleset h: host_t do
  rule "arbiter grants a read or release"
    request[h].phase = PORT & request[h].op != OWN & !held(bank_of(h))
  ==>
  begin
    accept(h);
  end;
end;

ruleset h: host_t; p: probe_t do
  rule "arbiter grants a read for ownership"
    request[h].phase = PORT & request[h].op = OWN & !probe[p].active
    & probe_place_free() & bank[bank_of(h)].part_count = 0 & !held(bank_of(h))
  ==>
  begin
    accept_own(h, p);
  end;
end;

-- two grants in one cycle check their banks before either probe exists
ruleset h: host_t; k: host_t; p: probe_t; q: probe_t do
  rule "arbiter grants two reads for ownership in one cycle"
    !ONE_OWNERSHIP_GRANT & h < k & bank_of(h) != bank_of(k) & p != q
    & request[h].phase = PORT & request[h].op = OWN
    & request[k].phase = PORT & request[k].op = OWN
    & !probe[p].active & !probe[q].active & active_probes() = 0 & output_count = 0
    & bank[bank_of(h)].part_count = 0 & !held(bank_of(h))
    & bank[bank_of(k)].part_count = 0 & !held(bank_of(k))
  ==>
  begin
    accept_own(h, p);
    accept_own(k, q);
  end;
end;

ruleset b: bank_t do
  rule "arbiter issues a probe part"
    bank[b].part_count > 0 & !held(b)
  ==>
  begin
    apply_part(b);
  end;
end;

-- table writes drain every request past its grant read first
ruleset h: host_t do
  rule "table write changes a write grant"
    table_writes_left > 0
  ==>
  begin
    write_grant[h] := !write_grant[h];
    table_writes_left := table_writes_left - 1;
  end;
end;

ruleset b: bank_t do
  rule "directory word becomes uncorrectable"
    errors_left > 0 & !bank[b].way.broken
  ==>
  begin
    undefine bank[b].way;
    bank[b].way.broken := true;
    bank[b].way.valid := false;
    errors_left := errors_left - 1;
  end;
end;

-- bank returns

ruleset b: bank_t do
  rule "bank sends a probe answer"
    first_answer(b) < bank[b].return_count
    & (!EVICTION_BEFORE_PROBE | first_answer(b) = 0)
  ==>
  var i: return_index_t; e: return_t;
  begin
    i := first_answer(b);
    e := bank[b].returns[i];
    remove_return(b, i);
    take_answer(b, e);
  end;

  rule "bank sends an eviction"
    first_eviction(b) < bank[b].return_count
    & (!EVICTION_BEFORE_PROBE | first_eviction(b) = 0)
    & eviction_place_free(b)
  ==>
  var i: return_index_t; m: message_t;
  begin
    i := first_eviction(b);
    undefine m;
    m.eviction := true;
    m.bank := b;
    m.block := bank[b].returns[i].block;
    for k: host_t do
      m.mask[k] := bank_of(k) = b & bank[b].returns[i].mask[local_of(k)];
    end;
    m.uncorrectable := false;
    remove_return(b, i);
    if SPLIT_OUTPUT_QUEUE then
      bank[b].credit := false;
    end;
    enqueue_message(m);
  end;
end;

-- invalidation port

rule "invalidation port"
  output_count > 0
==>
var m: message_t;
begin
  m := output[0];
  if output_count > 1 then
    for i := 0 to output_count - 2 do
      output[i] := output[i + 1];
    end;
  end;
  output_count := output_count - 1;
  undefine output[output_count];

  for k: host_t do
    if m.mask[k] then
      drop_copy(k, m.block);
    end;
  end;

  if m.eviction then
    if SPLIT_OUTPUT_QUEUE then
      assert !bank[m.bank].credit "eviction credit returned twice";
      bank[m.bank].credit := true;
    end;
  else
    -- the result may come later, but no copy that predates the probe can come back
    for k: host_t do
      if k != m.host then
        assert !(m.before[k] & copy[k][m.block])
          "ownership: a host that held the block before the probe still holds it";
      end;
    end;
  end;
end;

invariant "no stale copy"
  forall h: host_t do
    forall x: block_t do
      copy[h][x] -> (recorded(h, x) | bank[bank_of(h)].way.broken | in_flight(h, x))
    end
  end;

-- a run ends here once its requests are spent, so any other state without a move is a deadlock
rule "quiescent"
  requests_left = 0 & active_probes() = 0 & output_count = 0
  & forall h: host_t do request[h].phase = IDLE end
  & forall b: bank_t do bank[b].return_count = 0 end
==>
begin
end;
