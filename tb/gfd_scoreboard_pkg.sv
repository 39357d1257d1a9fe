package gfd_scoreboard_pkg;

  import gfd_tb_pkg::*;
  import gfd_model_pkg::*;

  class gfd_race;
    gfd_request requests[$];
    gfd_message messages[$];
    int results = 0;
    int outcome = -1;
  endclass

  class gfd_scoreboard;
    gfd_model model;
    realtime period;

    // fabric side
    gfd_request send_queue[PORTS][$];
    gfd_request presented[PORTS];
    gfd_request expected[PORTS][$];
    longint offered[PORTS];
    int next_id = 1;
    int tag_count[PORTS];
    bit [15:0] tag_base;

    // a read for ownership keeps its set to itself until its result and message are in
    int busy_any[SETS];
    int busy_own[SETS];
    int own_waiting[SETS];
    int waiting_set[PORTS];

    // invalidation side
    gfd_message expected_inv[$];
    gfd_message seen_inv[$];
    gfd_message evictions[$];
    int evict_sequence[BANKS];
    gfd_request waiting_probes[$];
    int probes_waiting_peak;
    gfd_race races[$];

    // eight places that probes may reserve in the output queue, and the port register
    int probes_waiting_limit = 9;

    // probe numbers, and the grant orders still possible (how far each has taken every port's list)
    gfd_request numbered[PORTS][$];
    bit probe_orders[bit [63:0]];
    int numbered_trimmed;
    bit numbering_broken;

    // APB
    gfd_apb_op apb_queue[$];
    bit ways_known;

    // 0 running, 1 reset not acted yet, 2 in reset, 3 sweep
    int core_state = 1;
    realtime release_time;

    // back-pressure
    bit result_hold[PORTS];
    int result_low_percent[PORTS];
    bit inv_hold;
    int inv_low_percent;
    longint last_result_low = -1;

    // statistics
    longint accepted[PORTS];
    longint results_seen;
    longint messages_seen;
    realtime last_accept_time[PORTS];
    int outstanding_limit = 20;
    int outstanding_peak[PORTS];
    gfd_latency result_latency[BANKS];
    gfd_latency probe_latency[BANKS];
    gfd_latency eviction_latency[BANKS];
    gfd_latency unbanked_latency;
    bit latency_exact;

    function new(realtime clock_period);
      model = new();
      period = clock_period;
      tag_base = 16'($urandom);
      foreach (busy_any[s]) begin
        busy_any[s] = 0;
        busy_own[s] = 0;
        own_waiting[s] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        waiting_set[p] = -1;
        last_accept_time[p] = -1.0;
        tag_count[p] = 0;
        presented[p] = null;
        result_hold[p] = 0;
        result_low_percent[p] = 0;
        accepted[p] = 0;
        outstanding_peak[p] = 0;
        offered[p] = 0;
      end
      foreach (evict_sequence[b])
        evict_sequence[b] = 0;
      probes_waiting_peak = 0;
      restart_numbering();
      ways_known = 0;
      inv_hold = 0;
      inv_low_percent = 0;
      results_seen = 0;
      messages_seen = 0;
      latency_exact = 0;
      foreach (result_latency[b]) begin
        result_latency[b] = new();
        probe_latency[b] = new();
        eviction_latency[b] = new();
      end
      unbanked_latency = new();
    endfunction

    // requests
    function gfd_request send(int port, bit [55:0] address, bit [11:0] spid, bit [3:0] opcode, int idle = 0, int race = 0, bit first = 0);
      gfd_request r = new();
      r.id = next_id++;
      r.port = port;
      r.address = address;
      r.spid = spid;
      r.opcode = opcode;
      r.tag = tag_base ^ {2'(port), 14'(tag_count[port]++)};
      r.idle = idle;
      r.race = race;
      if (race > 0)
        races[race - 1].requests.push_back(r);
      if (first) begin
        stop_waiting(port);
        send_queue[port].push_front(r);
      end else
        send_queue[port].push_back(r);
      return r;
    endfunction

    // a read for ownership among the dropped requests may be waiting at the gate
    function void discard_sends(int port);
      stop_waiting(port);
      send_queue[port].delete();
    endfunction

    function int pending_sends();
      int n = 0;
      for (int p = 0; p < PORTS; p++)
        n += send_queue[p].size() + (presented[p] != null);
      return n;
    endfunction

    function int outstanding();
      int n = 0;
      for (int p = 0; p < PORTS; p++)
        n += expected[p].size();
      return n;
    endfunction

    function bit idle();
      return pending_sends() == 0 && outstanding() == 0 && expected_inv.size() == 0 && seen_inv.size() == 0;
    endfunction

    function void count(gfd_request r);
      int s = r.set();
      r.counted = 1;
      busy_any[s]++;
      if (r.opcode == OP_OWN)
        busy_own[s]++;
    endfunction

    function void release_set(gfd_request r);
      int s = r.set();
      if (!r.counted)
        return;
      r.counted = 0;
      busy_any[s]--;
      if (r.opcode == OP_OWN)
        busy_own[s]--;
    endfunction

    function void stop_waiting(int port);
      if (waiting_set[port] >= 0) begin
        own_waiting[waiting_set[port]]--;
        waiting_set[port] = -1;
      end
    endfunction

    function bit gate_open(int port, gfd_request r);
      int s = r.set();
      if (r.race != 0)
        return 1;
      if (r.opcode == OP_OWN) begin
        if (busy_any[s] == 0) begin
          stop_waiting(port);
          return 1;
        end
        if (waiting_set[port] < 0) begin
          own_waiting[s]++;
          waiting_set[port] = s;
        end
        return 0;
      end
      return busy_own[s] == 0 && own_waiting[s] == 0;
    endfunction

    function gfd_request next_request(int port);
      gfd_request r;
      if (send_queue[port].size() == 0)
        return null;
      r = send_queue[port][0];
      if (r.idle > 0) begin
        r.idle--;
        return null;
      end
      if (!gate_open(port, r))
        return null;
      void'(send_queue[port].pop_front());
      if (r.race == 0)
        count(r);
      presented[port] = r;
      return r;
    endfunction

    // acceptance
    function void on_accept(int port, gfd_request r);
      presented[port] = null;
      if (trace)
        $display("TRACE ACC %0d %0h %0h %0h %0h %0h", cycle, port, r.address, r.spid, r.opcode, r.tag);
      if (core_state == 1) begin
        release_set(r);
        return;
      end
      if (core_state >= 2) begin
        fail($sformatf("fabric port %0d accepted a request during core reset or sweep", port));
        release_set(r);
        return;
      end
      r.accept_cycle = cycle;
      r.accept_time = $realtime;
      last_accept_time[port] = $realtime;
      model.decode(r);
      if (takes_probe_number(r))
        numbered[port].push_back(r);
      expected[port].push_back(r);
      accepted[port]++;
      if (expected[port].size() > outstanding_peak[port])
        outstanding_peak[port] = expected[port].size();
      if (expected[port].size() > outstanding_limit)
        fail($sformatf("port %0d has %0d requests without result, so its fabric port never stops", port, expected[port].size()), "outstanding requests");
    endfunction

    // results
    function void on_result(int port, bit [39:0] dpa, bit [3:0] partition, bit [15:0] tag, bit [35:0] status);
      gfd_request r;
      bit [7:0] want;
      outcome_t o;
      bit directory;
      int latency;
      bit [35:0] fixed;

      if (trace)
        $display("TRACE RES %0d %0h %0h %0h %0h %0h", cycle, port, dpa, partition, tag, status);
      if (core_state == 1)
        return;
      if (core_state >= 2) begin
        fail($sformatf("result port %0d gave a result during core reset or sweep", port));
        return;
      end
      if (expected[port].size() == 0) begin
        fail($sformatf("result port %0d gave a result with no request outstanding (tag %04h status %09h)", port, tag, status));
        return;
      end
      r = expected[port].pop_front();
      results_seen++;
      r.result_seen = 1;
      r.result_cycle = cycle;
      r.status = status;
      r.low_ready_before = last_result_low;

      fixed = {3'd0, r.opcode, r.spid, r.host_found ? r.host : 5'd0, 8'd0, r.code};
      if (tag != r.tag || dpa != r.dpa || partition != r.partition || {status[32:12], status[3:0]} != {fixed[32:12], fixed[3:0]})
        fail($sformatf("result of %s: seen tag %04h dpa %010h partition %0h code %0d host %0d spid %03h op %0d, expected tag %04h dpa %010h partition %0h code %0d host %0d spid %03h op %0d",
                       r.text(), tag, dpa, partition, status[3:0], status[16:12], status[28:17], status[32:29],
                       r.tag, r.dpa, r.partition, fixed[3:0], fixed[16:12], fixed[28:17], fixed[32:29]));

      latency = int'(cycle - r.accept_cycle - 1);
      if (r.reaches_bank())
        result_latency[r.bank()].add(latency);
      else
        unbanked_latency.add(latency);
      if (latency_exact && latency != 10)
        fail($sformatf("uncontended result of %s valid in cycle %0d, expected cycle 10", r.text(), latency));

      check_probe_number(r);
      if (r.race != 0) begin
        races[r.race - 1].results++;
        return;
      end

      want = 0;
      directory = 0;
      o = '{default: '0};
      if (model.uses_directory(r)) begin
        o = model.apply(r);
        want = o.flags;
        directory = 1;
      end
      if (status[11:4] != want)
        fail($sformatf("result of %s (code %0d, block %08h, set %02h, bank %0d): flags %s, expected %s",
                       r.text(), r.code, r.block(), r.set(), r.bank(), flag_names(status[11:4]), flag_names(want)),
             $sformatf("flags %s where %s is expected for opcode %0d, code %0d", flag_names(status[11:4]), flag_names(want), r.opcode, r.code));


      if (directory && o.evicted)
        expect_eviction(r, o);
      if (directory && o.probe) begin
        expect_probe(r, o);
      end else
        release_set(r);
    endfunction

    function bit takes_probe_number(gfd_request r);
      return r.opcode == OP_OWN && r.shared && r.reaches_bank();
    endfunction

    function void check_probe_number(gfd_request r);
      int number = int'(r.status[35:33]);
      if (!takes_probe_number(r)) begin
        if (number != 0)
          fail($sformatf("result of %s has probe number %0d, expected 0", r.text(), number));
        return;
      end
      follow_numbering(r);
    endfunction

    // Results of different ports may leave in another order than their grants. Each port's own
    // order and the result and acceptance cycles bound the grant order, so every order they allow
    // is kept until the probe numbers rule it out.
    function void restart_numbering();
      for (int p = 0; p < PORTS; p++)
        numbered[p].delete();
      probe_orders.delete();
      probe_orders[64'd0] = 1;
      numbered_trimmed = 0;
      numbering_broken = 0;
    endfunction

    function int order_taken(bit [63:0] order, int port);
      return int'(order[16 * port +: 16]);
    endfunction

    function int order_total(bit [63:0] order);
      int n = numbered_trimmed;
      for (int p = 0; p < PORTS; p++)
        n += order_taken(order, p);
      return n;
    endfunction

    function gfd_request first_untaken(bit [63:0] order, int port);
      int i = order_taken(order, port);
      return i < numbered[port].size() ? numbered[port][i] : null;
    endfunction

    // a request whose result left before another was accepted was granted first
    function bit may_come_next(bit [63:0] order, int port, gfd_request r);
      for (int q = 0; q < PORTS; q++)
        if (q != port) begin
          gfd_request x = first_untaken(order, q);
          if (x != null && x.result_seen && x.result_cycle <= r.accept_cycle)
            return 0;
        end
      return 1;
    endfunction

    // an order whose next known request must come before every unknown one is covered by the orders that take it
    function bit order_settled(bit [63:0] order);
      for (int p = 0; p < PORTS; p++) begin
        gfd_request x = first_untaken(order, p);
        bit first = 1;
        if (x == null || !x.result_seen)
          continue;
        for (int q = 0; q < PORTS; q++)
          if (q != p)
            for (int i = order_taken(order, q); i < numbered[q].size(); i++)
              if (!numbered[q][i].result_seen) begin
                if (numbered[q][i].accept_cycle < x.result_cycle)
                  first = 0;
                break;
              end
        if (first)
          return 1;
      end
      return 0;
    endfunction

    function void follow_numbering(gfd_request r);
      bit [63:0] work[$];
      bit reached[bit [63:0]];
      bit kept[bit [63:0]];
      int low[PORTS];
      string hoped = "";

      if (numbering_broken)
        return;
      foreach (probe_orders[order])
        work.push_back(order);
      while (work.size() != 0) begin
        bit [63:0] order = work.pop_front();
        int total;
        if (reached.exists(order))
          continue;
        reached[order] = 1;
        total = order_total(order);
        for (int p = 0; p < PORTS; p++) begin
          gfd_request x = first_untaken(order, p);
          if (x != null && x.result_seen && int'(x.status[35:33]) == total % 8 && may_come_next(order, p, x))
            work.push_back(order + (64'd1 << (16 * p)));
        end
      end

      foreach (reached[order])
        if (!order_settled(order))
          kept[order] = 1;
      if (kept.size() == 0) begin
        foreach (probe_orders[order])
          hoped = {hoped, $sformatf(" %0d", order_total(order) % 8)};
        fail($sformatf("result of %s has probe number %0d, which no grant order allows (next number in the possible orders:%s)",
                       r.text(), int'(r.status[35:33]), hoped), "probe number out of grant order");
        numbering_broken = 1;
        return;
      end
      if (kept.size() > 4096) begin
        fail($sformatf("%0d grant orders remain possible for the probe numbers", kept.size()));
        numbering_broken = 1;
        return;
      end

      // drop what every order has taken
      for (int p = 0; p < PORTS; p++)
        low[p] = 1 << 16;
      foreach (kept[order])
        for (int p = 0; p < PORTS; p++)
          if (order_taken(order, p) < low[p])
            low[p] = order_taken(order, p);
      probe_orders.delete();
      foreach (kept[order]) begin
        bit [63:0] moved = order;
        for (int p = 0; p < PORTS; p++)
          moved = moved - (64'(low[p]) << (16 * p));
        probe_orders[moved] = 1;
      end
      for (int p = 0; p < PORTS; p++)
        repeat (low[p]) begin
          void'(numbered[p].pop_front());
          numbered_trimmed++;
        end
    endfunction

    function void expect_eviction(gfd_request r, outcome_t o);
      gfd_message e = new();
      e.kind = KIND_EVICT;
      e.block = o.evict_block;
      e.mask = 32'(o.evict_presence) << (4 * r.bank());
      e.partition = o.evict_partition;
      e.bank = r.bank();
      e.made_index = evict_sequence[e.bank]++;
      e.cause_accept = r.accept_cycle;
      e.cause_result = cycle;
      e.made_cycle = cycle;
      evictions.push_back(e);
      expect_message(e);
    endfunction

    function void expect_probe(gfd_request r, outcome_t o);
      gfd_message p = new();
      p.kind = o.probe_error ? KIND_PROBE_UNC : KIND_PROBE;
      p.block = r.block();
      p.mask = o.probe_mask;
      p.tag = r.tag;
      p.spid = r.spid;
      p.host = r.host;
      p.partition = r.partition;
      p.made_cycle = cycle;
      p.rfo = r;
      r.probe = p;
      r.probe_expected = 1;
      waiting_probes.push_back(r);
      if (waiting_probes.size() > probes_waiting_peak)
        probes_waiting_peak = waiting_probes.size();
      if (waiting_probes.size() > probes_waiting_limit)
        fail($sformatf("%0d granted reads for ownership wait for their message, more than the invalidation queue reserves", waiting_probes.size()));
      expect_message(p);
    endfunction

    // invalidation messages
    function bit same_key(gfd_message e, gfd_message o);
      if (e.kind == KIND_EVICT)
        return o.kind == KIND_EVICT && o.block == e.block && o.partition == e.partition && o.mask == e.mask;
      return (o.kind == KIND_PROBE || o.kind == KIND_PROBE_UNC) && o.tag == e.tag && o.spid == e.spid && o.host == e.host;
    endfunction

    function void matched(gfd_message e, gfd_message o);
      e.seen_cycle = o.seen_cycle;
      if (e.kind != KIND_EVICT) begin
        gfd_request r = e.rfo;
        if (o.kind != e.kind || o.block != e.block || o.mask != e.mask || o.partition != e.partition)
          fail($sformatf("probe message of %s: seen %s, expected %s", r.text(), o.text(), e.text()));
        check_probe_order(e);
        probe_latency[r.bank()].add(int'(e.seen_cycle - r.accept_cycle - 1));
        r.probe_matched = 1;
        foreach (waiting_probes[i])
          if (waiting_probes[i] == r) begin
            waiting_probes.delete(i);
            break;
          end
        if (r.result_seen)
          release_set(r);
      end else begin
        check_evict_order(e);
        eviction_latency[e.bank].add(int'(e.seen_cycle - e.cause_accept - 1));
      end
    endfunction

    function void expect_message(gfd_message e);
      foreach (seen_inv[i])
        if (same_key(e, seen_inv[i])) begin
          gfd_message o = seen_inv[i];
          seen_inv.delete(i);
          matched(e, o);
          return;
        end
      expected_inv.push_back(e);
    endfunction

    function void on_inv(bit [31:0] block, bit [31:0] mask, bit [15:0] tag, bit [11:0] spid, bit [4:0] host, bit [3:0] partition, bit [2:0] kind);
      gfd_message o = new();
      if (trace)
        $display("TRACE INV %0d %0h %0h %0h %0h %0h %0h %0h", cycle, block, mask, tag, spid, host, partition, kind);
      if (core_state == 1)
        return;
      if (core_state >= 2) begin
        fail("invalidation port gave a message during core reset or sweep");
        return;
      end
      messages_seen++;
      o.kind = kind;
      o.block = block;
      o.mask = mask;
      o.tag = tag;
      o.spid = spid;
      o.host = host;
      o.partition = partition;
      o.seen_cycle = cycle;
      if (kind != KIND_PROBE && kind != KIND_EVICT && kind != KIND_PROBE_UNC) begin
        fail($sformatf("invalidation message of unknown kind: %s", o.text()));
        return;
      end
      if (kind == KIND_EVICT && (tag != 0 || spid != 0 || host != 0))
        fail($sformatf("eviction message with nonzero tag, source ID or host: %s", o.text()));

      foreach (races[g])
        if (races[g].outcome < 0 && kind != KIND_EVICT)
          foreach (races[g].requests[i]) begin
            gfd_request r = races[g].requests[i];
            if (r.opcode == OP_OWN && r.accept_cycle >= 0 && r.tag == tag && r.spid == spid && r.host == host) begin
              races[g].messages.push_back(o);
              return;
            end
          end

      foreach (expected_inv[i])
        if (same_key(expected_inv[i], o)) begin
          gfd_message e = expected_inv[i];
          expected_inv.delete(i);
          matched(e, o);
          return;
        end
      seen_inv.push_back(o);
    endfunction

    // evictions of one bank leave in the order the bank made them
    function void check_evict_order(gfd_message e);
      foreach (evictions[i]) begin
        gfd_message x = evictions[i];
        if (x != e && x.bank == e.bank && x.seen_cycle >= 0)
          if ((x.made_index < e.made_index) != (x.seen_cycle < e.seen_cycle))
            fail($sformatf("evictions of bank %0d left out of order: %s (made %0d) seen cycle %0d, %s (made %0d) seen cycle %0d",
                           e.bank, x.text(), x.made_index, x.seen_cycle, e.text(), e.made_index, e.seen_cycle));
      end
    endfunction

    // an eviction made before the probe reached its bank leaves before the probe's message
    function void check_probe_order(gfd_message p);
      gfd_request r = p.rfo;
      foreach (evictions[i]) begin
        gfd_message x = evictions[i];
        bit earlier;
        earlier = x.cause_result < r.accept_cycle || (r.low_ready_before < x.cause_accept && x.cause_result < r.result_cycle);
        if (earlier && (x.seen_cycle < 0 || x.seen_cycle > p.seen_cycle))
          fail($sformatf("probe message of %s left in cycle %0d ahead of an earlier eviction of bank %0d (%s, %s)",
                         r.text(), p.seen_cycle, x.bank, x.text(),
                         x.seen_cycle < 0 ? "not yet seen" : $sformatf("seen cycle %0d", x.seen_cycle)));
      end
    endfunction

    // ordering alternatives for directed races: each order lists request indices, one a nibble
    function int race_begin();
      gfd_race g = new();
      races.push_back(g);
      return races.size();
    endfunction

    function bit race_done(int id, int messages);
      gfd_race g = races[id - 1];
      return g.results == g.requests.size() && g.messages.size() >= messages;
    endfunction

    function bit try_order(gfd_race g, bit [31:0] order, bit commit, output string text);
      bit ok = 1;
      gfd_message predicted[$];
      bit used[$];
      text = "";
      if (!commit)
        model.save();
      for (int step = 0; step < g.requests.size(); step++) begin
        gfd_request r = g.requests[order[4 * step +: 4]];
        outcome_t o = '{default: '0};
        if (model.uses_directory(r))
          o = model.apply(r);
        text = {text, $sformatf(" [tag %04h %s]", r.tag, flag_names(o.flags))};
        if (r.status[11:4] != o.flags)
          ok = 0;
        if (o.probe) begin
          gfd_message m = new();
          m.kind = o.probe_error ? KIND_PROBE_UNC : KIND_PROBE;
          m.block = r.block();
          m.mask = o.probe_mask;
          m.tag = r.tag;
          m.spid = r.spid;
          m.host = r.host;
          m.partition = r.partition;
          predicted.push_back(m);
          text = {text, $sformatf(" [probe mask %08h]", m.mask)};
        end
        if (commit && o.evicted)
          expect_eviction(r, o);
      end
      if (!commit)
        model.restore();
      if (predicted.size() != g.messages.size())
        ok = 0;
      foreach (g.messages[i])
        used.push_back(0);
      foreach (predicted[j]) begin
        bit found = 0;
        foreach (g.messages[i])
          if (!used[i] && g.messages[i].tag == predicted[j].tag && g.messages[i].host == predicted[j].host &&
              g.messages[i].spid == predicted[j].spid && g.messages[i].kind == predicted[j].kind &&
              g.messages[i].mask == predicted[j].mask && g.messages[i].block == predicted[j].block &&
              g.messages[i].partition == predicted[j].partition) begin
            used[i] = 1;
            found = 1;
            break;
          end
        if (!found)
          ok = 0;
      end
      return ok;
    endfunction

    // returns the index of the allowed order that the design followed, or -1
    function int race_resolve(int id, bit [31:0] orders[$], string name);
      gfd_race g = races[id - 1];
      string text;
      string seen = "";
      string predictions = "";
      foreach (orders[k])
        if (try_order(g, orders[k], 0, text)) begin
          void'(try_order(g, orders[k], 1, text));
          g.outcome = k;
          return k;
        end
      foreach (g.requests[i])
        seen = {seen, $sformatf(" [tag %04h %s]", g.requests[i].tag, flag_names(g.requests[i].status[11:4]))};
      foreach (g.messages[i])
        seen = {seen, $sformatf(" [probe mask %08h kind %0d]", g.messages[i].mask, g.messages[i].kind)};
      foreach (orders[k]) begin
        void'(try_order(g, orders[k], 0, text));
        predictions = {predictions, $sformatf(" order %0d:%s", k, text)};
      end
      fail($sformatf("%s: the outcome is none of the allowed ones. seen:%s; allowed:%s", name, seen, predictions));
      g.outcome = 99;
      return -1;
    endfunction

    // back-pressure
    function bit result_ready(int port);
      bit low = result_hold[port] || (result_low_percent[port] > 0 && $urandom_range(99, 0) < result_low_percent[port]);
      if (low)
        last_result_low = cycle;
      return !low;
    endfunction

    function bit inv_ready();
      return !(inv_hold || (inv_low_percent > 0 && $urandom_range(99, 0) < inv_low_percent));
    endfunction

    // APB completion
    function void on_apb(gfd_apb_op op);
      int kind = model.register_kind(op.address);
      bit read_only = kind == 1 || kind == 3;
      op.done = 1;
      op.done_cycle = cycle;
      op.done_time = $realtime;
      if (trace)
        $display("TRACE APB %0d %s %0h %0h %0h", cycle, op.write ? "W" : "R", op.address, op.write ? op.wdata : op.rdata, op.slverr);
      if (op.record_only)
        return;
      if (core_state == 1)
        return;
      if (core_state == 2) begin
        if (!op.slverr)
          fail($sformatf("APB %s of %04h completed without slverr during core reset", op.write ? "write" : "read", op.address));
        if (!op.write && op.rdata != 0)
          fail($sformatf("APB read of %04h during core reset returned %08h, expected zero", op.address, op.rdata));
        return;
      end
      if (core_state == 3 || $realtime < release_time + 256 * period)
        fail($sformatf("APB transfer to %04h completed during the initialization sweep", op.address));
      for (int p = 0; p < PORTS; p++)
        if (last_accept_time[p] >= 0 && last_accept_time[p] > $realtime - 5 * period)
          fail($sformatf("fabric port %0d accepted a request %0.3f ns before the APB transfer to %04h completed",
                         p, ($realtime - last_accept_time[p]) / 1ns, op.address));
      if (kind == 0) begin
        if (!op.slverr)
          fail($sformatf("APB %s of unlisted address %04h completed without slverr", op.write ? "write" : "read", op.address));
        return;
      end
      if (op.slverr) begin
        fail($sformatf("APB %s of %04h completed with slverr", op.write ? "write" : "read", op.address));
        return;
      end
      if (op.write) begin
        if (!read_only)
          model.write_register(op.address, op.wdata);
        return;
      end
      if (kind == 1 && !ways_known) begin
        ways_known = 1;
        if (op.rdata[3:0] < 3 || op.rdata[3:0] > 6)
          fail($sformatf("INFO gives %0d ways, outside 3 to 6", op.rdata[3:0]));
        else
          model.ways = int'(op.rdata[3:0]);
      end
      if (op.check) begin
        string problem = model.check_read(op.address, op.rdata);
        if (problem != "")
          fail(problem);
      end
    endfunction

    // a core reset forgets every request, message and table
    function void core_reset_acted();
      for (int p = 0; p < PORTS; p++) begin
        foreach (expected[p][i])
          release_set(expected[p][i]);
        expected[p].delete();
      end
      expected_inv.delete();
      seen_inv.delete();
      evictions.delete();
      foreach (waiting_probes[i])
        release_set(waiting_probes[i]);
      waiting_probes.delete();
      restart_numbering();
      model.reset();
      core_state = 2;
    endfunction

    // stale messages and pruning, once a cycle
    function void tick();
      for (int i = evictions.size() - 1; i >= 0; i--)
        if (evictions[i].seen_cycle >= 0 && evictions[i].seen_cycle + 4000 < cycle)
          evictions.delete(i);
      for (int i = seen_inv.size() - 1; i >= 0; i--)
        if (seen_inv[i].seen_cycle + 4000 < cycle) begin
          fail($sformatf("invalidation message matches nothing expected: %s (seen cycle %0d)", seen_inv[i].text(), seen_inv[i].seen_cycle));
          seen_inv.delete(i);
        end
    endfunction

    function void report_leftovers();
      for (int p = 0; p < PORTS; p++)
        foreach (expected[p][i])
          fail($sformatf("no result for %s", expected[p][i].text()));
      foreach (expected_inv[i])
        fail($sformatf("expected invalidation message never left: %s (expected since cycle %0d)", expected_inv[i].text(), expected_inv[i].made_cycle));
      foreach (seen_inv[i])
        fail($sformatf("invalidation message matches nothing expected: %s (seen cycle %0d)", seen_inv[i].text(), seen_inv[i].seen_cycle));
      for (int p = 0; p < PORTS; p++)
        if (send_queue[p].size() != 0 || presented[p] != null)
          fail($sformatf("port %0d still has %0d requests to send", p, send_queue[p].size() + (presented[p] != null)));
    endfunction
  endclass

  gfd_scoreboard sb;

endpackage
