#!/usr/bin/env python3
import argparse
import itertools
import os
import sys
from collections import defaultdict, deque
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gfd_model as gm  # noqa: E402

# Two slots whose requests were in flight within this many cycles of each
# other may have met the directory in either order.
WINDOW = 16
RESET_SLACK = 4
APB_RESET_SLACK = 40
SWEEP_CYCLES = 256
END_MARGIN = 64
STATUS_WINDOW = 64
REGION_LIMIT = 6
SNAPSHOTS = 128
SEARCH_BUDGET = 200

STATUS_REGISTERS = (gm.ERR_STATUS, gm.ERR_COUNT, gm.INJECT)


class TraceError(Exception):
    pass


# trace records

@dataclass
class Acc:
    cycle: int
    port: int
    addr: int
    spid: int
    opcode: int
    tag: int


@dataclass
class Res:
    cycle: int
    port: int
    dpa: int
    partition: int
    tag: int
    status: int


@dataclass
class Inv:
    cycle: int
    block: int
    mask: int
    tag: int
    spid: int
    host: int
    partition: int
    kind: int
    used: bool = False


@dataclass
class Apb:
    cycle: int
    write: bool
    addr: int
    data: int
    slverr: int


@dataclass
class Rst:
    cycle: int
    domain: str
    asserted: bool


FIELDS = {
    "ACC": (Acc, [2, 56, 12, 4, 16]),
    "RES": (Res, [2, 40, 4, 16, 36]),
    "INV": (Inv, [32, 32, 16, 12, 5, 4, 3]),
    "APB": (Apb, [None, 16, 32, 1]),
    "RST": (Rst, [("core", "apb"), ("assert", "release")]),
}


def hex_field(text, bits):
    value = int(text, 16)
    if value >> bits:
        raise ValueError(text)
    return value


def parse_line(text):
    words = text.split()
    record, layout = FIELDS[words[1]]
    if len(words) != 3 + len(layout):
        raise ValueError(text)
    values = [int(words[2], 10)]
    for word, width in zip(words[3:], layout):
        if width is None:
            if word not in ("W", "R"):
                raise ValueError(text)
            values.append(word == "W")
        elif isinstance(width, tuple):
            if word not in width:
                raise ValueError(text)
            values.append(word if width[0] == "core" else word == "assert")
        else:
            values.append(hex_field(word, width))
    if values[0] < 0:
        raise ValueError(text)
    return record(*values)


def parse(lines):
    records = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if "TRACE" not in words:
            continue
        start = words.index("TRACE")
        try:
            records.append(parse_line(" ".join(words[start:])))
        except (ValueError, IndexError, KeyError):
            raise TraceError(f"line {number}: cannot parse: {line.rstrip()}")
    if not records:
        raise TraceError("no TRACE line in the input")
    return records


# replay state

@dataclass
class Request:
    index: int
    acc: Acc
    epoch: int
    front: gm.Front
    res: Res = None
    lost: str = ""
    message: Inv = None
    rank: int = 0
    probe_time: int = 0
    own: "Slot" = None
    parts: list = field(default_factory=list)

    @property
    def start(self):
        return self.acc.cycle

    @property
    def end(self):
        end = self.acc.cycle + WINDOW
        if self.res:
            end = max(end, self.res.cycle + 4)
        return end


@dataclass
class Slot:
    kind: str
    bank: int
    key: tuple
    request: Request = None
    injection: int = 0
    outcome: gm.Lookup = None
    eviction: Inv = None
    conflicted: bool = False
    position: int = 0

    @property
    def set_index(self):
        return gm.set_of(self.request.front.block)

    @property
    def probe_related(self):
        return self.kind == "part" or self.request.front.probes

    def overlaps(self, other):
        return (self.request.start <= other.request.end
                and other.request.start <= self.request.end)


class Checker:
    def __init__(self, records, ways=gm.DIR_WAYS):
        self.records = sorted(records, key=lambda record: record.cycle)
        self.ways = ways
        self.search_budget = SEARCH_BUDGET
        self.last_cycle = self.records[-1].cycle
        self.core_windows = []
        for record in self.records:
            if isinstance(record, Rst) and record.domain == "core":
                if record.asserted:
                    self.core_windows.append([record.cycle, None])
                elif self.core_windows and self.core_windows[-1][1] is None:
                    self.core_windows[-1][1] = record.cycle
        for window in self.core_windows:
            if window[1] is None:
                window[1] = self.last_cycle + SWEEP_CYCLES + 1

    def mismatch(self, cycle, text):
        self.mismatches.append(f"cycle {cycle}: {text}")

    def run(self):
        adoptions = {}
        while True:
            self.compared = 0
            self.skipped = 0
            self.mismatches = []
            adopted = self.front_pass(adoptions)
            if adopted is None:
                break
            adoptions[adopted[0]] = adopted[1:]
        self.order_probes()
        self.match_probe_messages()
        for epoch in range(len(self.core_windows) + 1):
            for bank in range(gm.BANKS):
                self.replay_bank(epoch, bank)
        self.compare_results()
        self.compare_messages()
        self.check_status_reads()
        return not self.mismatches

    # tables, results and resets in cycle order

    def reset_window(self, cycle):
        for index, (start, end) in enumerate(self.core_windows):
            if start <= cycle <= end + SWEEP_CYCLES:
                return index, start, end
        return None

    def epoch_of(self, cycle):
        return sum(1 for start, _ in self.core_windows
                   if cycle > start + RESET_SLACK)

    def front_pass(self, adoptions):
        gfd = gm.Gfd(self.ways)
        epoch = 0
        pending = [deque() for _ in range(gm.PORTS)]
        self.requests = []
        self.status_reads = []
        self.status_writes = defaultdict(list)
        self.results_unmatched = 0
        apb_reset = -1
        written_since_reset = set()
        adopted_for_reset = set(adoptions)

        for record in self.records:
            if epoch < self.epoch_of(record.cycle):
                epoch = self.epoch_of(record.cycle)
                gfd.reset()

            if isinstance(record, Rst):
                if record.domain == "apb" and record.asserted:
                    apb_reset += 1
                    written_since_reset = set()
                    if apb_reset in adoptions:
                        addr, value = adoptions[apb_reset]
                        gfd.apb_write(addr, value)
                if record.domain == "core" and not record.asserted:
                    for queue in pending:
                        while queue and queue[0].acc.cycle < record.cycle:
                            queue.popleft().lost = "reset"
                continue

            if isinstance(record, Acc):
                window = self.reset_window(record.cycle)
                if window and window[1] + RESET_SLACK < record.cycle <= window[2] + SWEEP_CYCLES - 1:
                    self.mismatch(record.cycle, f"port {record.port} accepted a request during core reset or the sweep")
                    continue
                front = gfd.front(record.addr, record.spid, record.opcode,
                                  record.tag)
                request = Request(len(self.requests), record,
                                  self.epoch_of(record.cycle), front)
                self.requests.append(request)
                pending[record.port].append(request)
                continue

            if isinstance(record, Res):
                if not pending[record.port]:
                    self.mismatch(record.cycle, f"result on port {record.port} without a request")
                    continue
                pending[record.port].popleft().res = record
                continue

            if isinstance(record, Apb):
                adopted = self.apb(gfd, record, epoch, apb_reset,
                                   written_since_reset, adopted_for_reset)
                if adopted:
                    return adopted

        for queue in pending:
            for request in queue:
                request.lost = "end"
        return None

    def apb(self, gfd, record, epoch, apb_reset, written, adopted_for_reset):
        addr = record.addr & 0xFFFC
        window = self.reset_window(record.cycle)
        if window:
            _, start, end = window
            if record.cycle <= end + APB_RESET_SLACK:
                if record.cycle <= start + APB_RESET_SLACK:
                    self.skipped += 1
                elif record.slverr:
                    self.compared += 1
                else:
                    self.mismatch(record.cycle, f"APB {addr:04x} completed without slverr during core reset")
                return None
            if record.cycle <= end + SWEEP_CYCLES:
                self.mismatch(record.cycle, f"APB {addr:04x} completed during the initialization sweep")
                return None

        if record.write:
            expected_error = 0 if gm.listed(addr) else 1
            if expected_error != record.slverr:
                self.mismatch(record.cycle, f"APB write {addr:04x} slverr {record.slverr}, expected {expected_error}")
            if not expected_error:
                gfd.apb_write(addr, record.data)
                written.add(addr)
                if addr in (gm.ERR_STATUS, gm.INJECT):
                    self.status_writes[epoch].append((record.cycle, addr, record.data))
            self.compared += 1
            return None

        if addr in STATUS_REGISTERS:
            if record.slverr:
                self.mismatch(record.cycle, f"APB read {addr:04x} slverr")
            else:
                self.status_reads.append((epoch, record))
            return None

        expected, expected_error = gfd.apb_read(addr)
        if expected_error != record.slverr:
            self.mismatch(record.cycle, f"APB read {addr:04x} slverr {record.slverr}, expected {expected_error}")
        elif not expected_error and expected != record.data:
            if (apb_reset >= 0 and apb_reset not in adopted_for_reset
                    and addr not in written and addr != gm.INFO):
                return apb_reset, addr, record.data
            self.mismatch(record.cycle, f"APB read {addr:04x} = {record.data:08x}, expected {expected:08x}")
        self.compared += 1
        return None

    # probe numbers follow the grant order, which is free among reads for
    # ownership in flight at once on different ports

    def order_probes(self):
        for epoch in range(len(self.core_windows) + 1):
            remaining = [request for request in self.requests
                         if request.epoch == epoch and request.front.probes]
            counter = 0
            rank = 0
            probe_time = -1
            while remaining:
                head = remaining[0]
                choice = 0
                observed = head.res and gm.status_fields(head.res.status)["probe"]
                if head.res and observed != counter:
                    ports_seen = {head.acc.port}
                    for index, candidate in enumerate(remaining[1:], 1):
                        if candidate.start > head.end:
                            break
                        if (candidate.acc.port not in ports_seen and candidate.res
                                and gm.status_fields(candidate.res.status)["probe"] == counter):
                            choice = index
                            break
                        ports_seen.add(candidate.acc.port)
                request = remaining.pop(choice)
                request.front.probe = counter
                request.rank = rank
                probe_time = max(probe_time, request.start)
                request.probe_time = probe_time
                counter = (counter + 1) % gm.PROBE_NUMBERS
                rank += 1

    def match_probe_messages(self):
        self.probe_messages = defaultdict(deque)
        self.evictions = defaultdict(list)
        self.unexpected = []
        for record in self.records:
            if not isinstance(record, Inv):
                continue
            if record.kind in (gm.PROBE, gm.PROBE_UNC):
                key = (record.block, record.tag, record.spid, record.host)
                self.probe_messages[key].append(record)
            elif record.kind == gm.EVICT:
                banks = [bank for bank in range(gm.BANKS)
                         if record.mask >> 4 * bank & 0xF]
                if len(banks) != 1 or record.tag or record.spid or record.host:
                    self.unexpected.append(record)
                else:
                    self.evictions[(record.block, banks[0])].append(record)
            else:
                self.unexpected.append(record)

        probing = [request for request in self.requests
                   if request.front.probes and request.front.granted]
        probing.sort(key=lambda request: (request.epoch, request.rank))
        for request in probing:
            front = request.front
            queue = self.probe_messages[(front.block, front.tag, front.spid,
                                         front.host)]
            for index, message in enumerate(queue):
                if message.cycle > request.start:
                    request.message = message
                    message.used = True
                    del queue[index]
                    break

    # directory replay, one bank at a time

    def slots_of(self, epoch, bank):
        slots = []
        for request in self.requests:
            if request.epoch != epoch or not request.front.directory:
                continue
            front = request.front
            if front.bank == bank:
                if front.probes:
                    key = (request.probe_time, 1, request.rank)
                else:
                    key = (request.start, 0, request.acc.port)
                slot = Slot("request", bank, key, request)
                request.own = slot
                slots.append(slot)
            elif front.probes:
                slot = Slot("part", bank, (request.probe_time, 1, request.rank),
                            request)
                request.parts.append(slot)
                slots.append(slot)
        for cycle, addr, data in self.status_writes[epoch]:
            if addr != gm.INJECT:
                continue
            mask = 0
            if data & 1 and (data >> 2 & 7) == bank:
                mask = 1 << (data >> 8 & 0x3F)
                if data & 2:
                    mask |= 1 << (data >> 16 & 0x3F)
            slots.append(Slot("inject", bank, (cycle, -1, 0), injection=mask))
        slots.sort(key=lambda slot: slot.key)
        for position, slot in enumerate(slots):
            slot.position = position
        return slots

    def mark_conflicts(self, slots):
        by_block = defaultdict(list)
        for slot in slots:
            if slot.kind != "inject":
                by_block[slot.request.front.block].append(slot)
        for group in by_block.values():
            group.sort(key=lambda slot: slot.request.start)
            for i, first in enumerate(group):
                for second in group[i + 1:]:
                    if second.request.start > first.request.end:
                        break
                    if (first.kind == "part" or second.kind == "part"
                            or first.request.acc.port != second.request.acc.port):
                        first.conflicted = True
                        second.conflicted = True

    def evaluate(self, bank, slot, taken):
        if slot.kind == "inject":
            if slot.injection:
                bank.injection = slot.injection
            else:
                bank.disarm()
            return True
        request = slot.request
        front = request.front
        if slot.kind == "request":
            outcome = bank.request(front.host, front.opcode, front.granted,
                                   front.block, front.partition)
        else:
            outcome = bank.probe_part(front.block, front.granted)
        slot.outcome = outcome
        slot.eviction = None
        good = True

        if slot.kind == "request" and request.res:
            observed = request.res.status & gm.DIRECTORY_FLAGS
            good &= observed == outcome.flags(front.granted) & gm.DIRECTORY_FLAGS

        if front.probes and front.granted and request.message:
            cleared = outcome.cleared
            if slot.kind == "request":
                cleared &= ~(1 << (front.host & 3))
            good &= (request.message.mask >> 4 * bank.index & 0xF) == cleared
            if outcome.uncorrectable:
                good &= request.message.kind == gm.PROBE_UNC

        if outcome.eviction:
            key = (outcome.eviction.block, bank.index)
            observed = self.evictions.get(key, [])
            index = taken.get(key, 0)
            while index < len(observed) and observed[index].cycle < request.start:
                index += 1
            if index < len(observed):
                slot.eviction = observed[index]
                taken[key] = index + 1
                good &= (slot.eviction.mask == outcome.eviction.presence << 4 * bank.index
                         and slot.eviction.partition == outcome.eviction.partition)
            elif not self.unobservable(request):
                good = False
        return good

    def unobservable(self, request):
        if request.start > self.last_cycle - END_MARGIN:
            return True
        for start, _ in self.core_windows:
            if start - END_MARGIN <= request.start <= start + RESET_SLACK:
                return True
        return False

    def replay_bank(self, epoch, index):
        slots = self.slots_of(epoch, index)
        if not slots:
            return
        self.mark_conflicts(slots)
        bank = gm.Bank(index, self.ways)
        taken = {}
        snapshots = deque(maxlen=SNAPSHOTS)
        position = 0
        while position < len(slots):
            snapshots.append((position, bank.save(), dict(taken)))
            slot = slots[position]
            if self.evaluate(bank, slot, taken) or self.search_budget <= 0:
                position += 1
                continue
            position = self.repair(bank, slots, position, snapshots, taken)

    def region_of(self, slots, failed, lowest):
        target = slots[failed]
        if target.kind == "inject":
            return []
        evicting = bool(target.outcome and target.outcome.eviction) or (
            target.request.res and target.request.res.status & gm.EVC)
        region = []
        for slot in slots[lowest:]:
            if slot.kind == "inject" or slot is target:
                continue
            if slot.request.start > target.request.end:
                break
            if not slot.overlaps(target):
                continue
            same_set = slot.set_index == target.set_index
            may_evict = evicting and slot.kind == "request" and (
                slot.request.front.opcode in (gm.READ, gm.READ_OWN))
            if same_set or may_evict:
                region.append(slot)
        region.sort(key=lambda slot: abs(slot.request.start - target.request.start))
        region = region[:REGION_LIMIT - 1] + [target]
        return sorted(region, key=lambda slot: slot.position)

    def allowed(self, order):
        for i, later in enumerate(order):
            for earlier in order[i + 1:]:
                if earlier.position > later.position:
                    continue
                if not earlier.overlaps(later):
                    return False
                if earlier.probe_related and later.probe_related:
                    return False
                if (earlier.kind == "request" and later.kind == "request"
                        and earlier.request.acc.port == later.request.acc.port):
                    return False
        return True

    def repair(self, bank, slots, failed, snapshots, taken):
        self.search_budget -= 1
        region = self.region_of(slots, failed, snapshots[0][0])
        if len(region) < 2:
            return failed + 1
        last = max(slot.position for slot in region)
        base = [snapshot for snapshot in snapshots
                if snapshot[0] <= region[0].position][-1]
        first = base[0]
        holes = [slot.position for slot in region]
        for order in itertools.permutations(region):
            if list(order) == region or not self.allowed(order):
                continue
            sequence = list(slots[first:last + 1])
            for hole, slot in zip(holes, order):
                sequence[hole - first] = slot
            bank.restore(base[1])
            trial = dict(base[2])
            if all(self.evaluate(bank, slot, trial) for slot in sequence):
                slots[first:last + 1] = sequence
                for position in range(first, last + 1):
                    slots[position].position = position
                taken.clear()
                taken.update(trial)
                self.search_budget += 1
                self.drop_snapshots(snapshots, first)
                return last + 1

        bank.restore(base[1])
        taken.clear()
        taken.update(base[2])
        for slot in slots[first:last + 1]:
            self.evaluate(bank, slot, taken)
        self.drop_snapshots(snapshots, first)
        return last + 1

    @staticmethod
    def drop_snapshots(snapshots, first):
        while snapshots and snapshots[-1][0] > first:
            snapshots.pop()

    # comparison

    def compare_results(self):
        for request in self.requests:
            if request.res is None:
                if request.lost == "reset" or request.start > self.last_cycle - END_MARGIN:
                    self.skipped += 1
                else:
                    self.mismatch(request.start, f"no result for the request on port {request.acc.port}")
                continue
            own = request.own.outcome if request.own else None
            expected = gm.result_of(request.acc.port, request.front, own)
            observed = request.res
            mask = (1 << 36) - 1
            if request.own and request.own.conflicted:
                mask &= ~gm.DIRECTORY_FLAGS
            if (observed.dpa, observed.partition, observed.tag, observed.status & mask) != (
                    expected.dpa, expected.partition, expected.tag, expected.status & mask):
                self.mismatch(observed.cycle,
                              f"result port {observed.port} tag {observed.tag:04x}: "
                              f"dpa {observed.dpa:010x} partition {observed.partition:x} status {observed.status:09x}, "
                              f"expected dpa {expected.dpa:010x} partition {expected.partition:x} status {expected.status:09x}")
            if mask == (1 << 36) - 1:
                self.compared += 1
            else:
                self.skipped += 1

    def compare_messages(self):
        uncertain_sets = set()
        for request in self.requests:
            front = request.front
            slots = ([request.own] if request.own else []) + request.parts
            conflicted = any(slot.conflicted for slot in slots)
            if conflicted:
                for slot in slots:
                    uncertain_sets.add((request.epoch, slot.bank, slot.set_index))

            if request.own and request.own.outcome and request.own.outcome.eviction:
                slot = request.own
                eviction = gm.eviction_message(slot.bank, slot.outcome.eviction)
                if slot.eviction is None:
                    if self.unobservable(request) or slot.conflicted:
                        self.skipped += 1
                    else:
                        self.mismatch(request.start, f"no eviction of block {eviction.block:08x} from bank {slot.bank}")
                else:
                    self.compare_message(slot.eviction, eviction, slot.conflicted)

            if not (front.probes and front.granted):
                continue
            answers = {slot.bank: slot.outcome for slot in slots}
            expected = gm.probe_message(front, answers)
            if request.message is None:
                if self.unobservable(request) or request.lost:
                    self.skipped += 1
                else:
                    self.mismatch(request.start, f"no probe message for block {front.block:08x} tag {front.tag:04x}")
                continue
            self.compare_message(request.message, expected, conflicted)

        self.check_eviction_order()

        for request in self.requests:
            if request.own and request.own.eviction is not None:
                request.own.eviction.used = True
        for key, observed in self.evictions.items():
            for message in observed:
                if message.used:
                    continue
                block, bank = key
                epoch = self.epoch_of(message.cycle)
                if (epoch, bank, gm.set_of(block)) in uncertain_sets:
                    self.skipped += 1
                else:
                    self.mismatch(message.cycle, f"unexpected eviction of block {block:08x} from bank {bank}")
        for queue in self.probe_messages.values():
            for message in queue:
                self.mismatch(message.cycle, f"unexpected probe message for block {message.block:08x} tag {message.tag:04x}")
        for message in self.unexpected:
            self.mismatch(message.cycle, f"malformed invalidation message kind {message.kind} mask {message.mask:08x}")

    def compare_message(self, observed, expected, conflicted):
        exact = ("block", "tag", "spid", "host", "partition")
        loose = ("mask", "kind")
        names = exact if conflicted else exact + loose
        wrong = [name for name in names
                 if getattr(observed, name) != getattr(expected, name)]
        if observed.kind == gm.EVICT and expected.kind != gm.EVICT:
            wrong.append("kind")
        if wrong:
            self.mismatch(observed.cycle,
                          f"invalidation block {observed.block:08x}: " + ", ".join(
                              f"{name} {getattr(observed, name):x} expected {getattr(expected, name):x}"
                              for name in wrong))
        if conflicted:
            self.skipped += 1
        else:
            self.compared += 1

    def check_eviction_order(self):
        for epoch in range(len(self.core_windows) + 1):
            for bank in range(gm.BANKS):
                evictions = sorted(
                    (request.end, request.own.eviction.cycle)
                    for request in self.requests
                    if request.epoch == epoch and request.own and request.own.bank == bank
                    and request.own.eviction is not None and not request.own.conflicted)
                parts = sorted(
                    (request.start, request.message.cycle)
                    for request in self.requests
                    if request.epoch == epoch and request.message is not None
                    for slot in request.parts if slot.bank == bank)
                latest = -1
                index = 0
                for start, message_cycle in parts:
                    while index < len(evictions) and evictions[index][0] < start:
                        latest = max(latest, evictions[index][1])
                        index += 1
                    if latest > message_cycle:
                        self.mismatch(message_cycle, f"probe message left before an earlier eviction of bank {bank}")

    # error and injection registers, read against the lookups around them

    def check_status_reads(self):
        for epoch in range(len(self.core_windows) + 1):
            events = []
            for request in self.requests:
                if request.epoch != epoch:
                    continue
                slots = ([request.own] if request.own else []) + request.parts
                for slot in slots:
                    outcome = slot.outcome
                    if outcome and (outcome.corrected or outcome.uncorrectable or outcome.injected):
                        events.append((request.start, 1, slot.bank, outcome))
            for cycle, addr, data in self.status_writes[epoch]:
                events.append((cycle, 0, addr, data))
            events.sort(key=lambda event: (event[0], event[1], event[2] if event[1] else 0))
            reads = [record for read_epoch, record in self.status_reads if read_epoch == epoch]
            self.check_reads(events, reads)

    def check_reads(self, events, reads):
        gfd = gm.Gfd(self.ways)
        applied = 0

        def apply(model, event):
            cycle, kind, where, what = event
            if kind == 0:
                if where == gm.INJECT:
                    model.inject = what & gm.INJECT_MASK
                else:
                    model.apb_write(where, what)
                return
            model.log_lookup(where, what)
            if what.injected:
                model.inject &= ~1

        def value(model, addr):
            return model.apb_read(addr)[0]

        for record in reads:
            addr = record.addr & 0xFFFC
            while applied < len(events) and events[applied][0] < record.cycle - STATUS_WINDOW:
                apply(gfd, events[applied])
                applied += 1
            trial = gm.Gfd(self.ways)
            trial.err_status = gfd.err_status
            trial.corrected_count = gfd.corrected_count
            trial.uncorrectable_count = gfd.uncorrectable_count
            trial.inject = gfd.inject
            candidates = [value(trial, addr)]
            index = applied
            while index < len(events) and events[index][0] < record.cycle:
                apply(trial, events[index])
                candidates.append(value(trial, addr))
                index += 1
            if record.data != candidates[-1] and record.data not in candidates:
                self.mismatch(record.cycle, f"APB read {addr:04x} = {record.data:08x}, expected {candidates[-1]:08x}")
            self.compared += 1


def main(argv=None):
    parser = argparse.ArgumentParser(description="check a bench trace against the reference model")
    parser.add_argument("log", nargs="?", help="log file (default: standard input)")
    parser.add_argument("--ways", type=int, default=gm.DIR_WAYS)
    parser.add_argument("--show", type=int, default=20, help="mismatches to print")
    args = parser.parse_args(argv)

    try:
        if args.log:
            with open(args.log) as handle:
                records = parse(handle)
        else:
            records = parse(sys.stdin)
    except (TraceError, OSError) as error:
        print(f"trace check: {error}")
        return 2

    checker = Checker(records, args.ways)
    checker.run()
    for text in checker.mismatches[:args.show]:
        print(f"mismatch at {text}")
    print(f"trace check: {checker.compared} compared, {checker.skipped} not compared, "
          f"{len(checker.mismatches)} mismatches")
    return 1 if checker.mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
