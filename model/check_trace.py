#!/usr/bin/env python3
import argparse
import bisect
import itertools
import os
import sys
from collections import defaultdict, deque
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gfd_model as gm  # noqa: E402

# A request enters its bank (B0) three cycles after acceptance at the
# earliest, and its result is transferred eight cycles after B0 at the
# earliest. The replay puts each slot at the later bound, which is exact
# unless the result waited at a result port held not ready, and the repair
# search may move it anywhere between the two.
SLOT_DELAY = 3
RESULT_DELAY = 8

# A probe part may wait for its bank after the requester's own slot. It is
# taken to be done eight cycles after that slot at the latest, or, for a
# message that came later, seven cycles before its message (B6 and the merge).
PART_SLACK = 8
ANSWER_DELAY = 7
WINDOW = 16
RESET_SLACK = 4
APB_RESET_SLACK = 40
SWEEP_CYCLES = 256
END_MARGIN = 64
STATUS_WINDOW = 64
REGION_LIMIT = 6
SNAPSHOTS = 128
SEARCH_BUDGET = 200
SEARCH_TRIALS = 100000
SWAP_LIMIT = 8

# With the invalidation port held not ready, a message can wait without bound
# and is lost when a core reset comes. Ahead of a waiting message may leave the
# 16 places of the output queue and the evictions that each bank made before
# its part of a probe (its eviction queue holds 12).
LOST_BOUND = 16 + 12 * 8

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


def directory_ways(records):
    """The way count from the first INFO read that completed without slverr."""
    for record in sorted(records, key=lambda record: record.cycle):
        if (isinstance(record, Apb) and not record.write and not record.slverr
                and record.addr & 0xFFFC == gm.INFO):
            ways = record.data & 0xF
            if not gm.MIN_WAYS <= ways <= gm.MAX_WAYS:
                raise TraceError(f"INFO read at cycle {record.cycle} gives {ways} directory ways "
                                 f"(data {record.data:08x}), the model takes {gm.MIN_WAYS} to {gm.MAX_WAYS}")
            return ways
    raise TraceError("no INFO read in the trace, so the directory way count is unknown")


# replay state

@dataclass(eq=False)
class Request:
    index: int
    acc: Acc
    epoch: int
    front: gm.Front
    res: Res = None
    lost: str = ""
    message: Inv = None
    rank: int = 0
    key_time: int = 0
    low: int = 0
    high: int = 0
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


@dataclass(eq=False)
class Slot:
    kind: str
    bank: int
    key: tuple
    request: Request = None
    injection: int = 0
    outcome: gm.Lookup = None
    eviction: Inv = None
    position: int = 0

    @property
    def set_index(self):
        return gm.set_of(self.request.front.block)

    @property
    def probe_related(self):
        return self.kind == "part" or self.request.front.probes

    @property
    def low(self):
        return self.request.low

    @property
    def high(self):
        if self.kind != "part":
            return self.request.high
        high = self.request.high + PART_SLACK
        if self.request.message:
            high = max(high, self.request.message.cycle - ANSWER_DELAY)
        return high

    def overlaps(self, other):
        return self.low <= other.high and other.low <= self.high


class Checker:
    def __init__(self, records, ways=None):
        self.records = sorted(records, key=lambda record: record.cycle)
        self.ways = gm.check_ways(ways) if ways else directory_ways(self.records)
        self.search_budget = SEARCH_BUDGET
        self.search_trials = SEARCH_TRIALS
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
        self.estimate_slots()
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

    def estimate_slots(self):
        previous = {}
        for request in self.requests:
            port = (request.epoch, request.acc.port)
            low = max(request.start + SLOT_DELAY, previous.get(port, -1) + 1)
            if request.res:
                high = max(low, request.res.cycle - RESULT_DELAY)
            else:
                high = low + WINDOW
            request.low, request.high = low, high
            previous[port] = low

    # probe numbers follow the grant order, which is free among reads for
    # ownership in flight at once on different ports

    def order_probes(self):
        for epoch in range(len(self.core_windows) + 1):
            remaining = [request for request in self.requests
                         if request.epoch == epoch and request.front.probes]
            counter = 0
            rank = 0
            ordered = []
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
                ordered.append(request)
                counter = (counter + 1) % gm.PROBE_NUMBERS
                rank += 1

            self.order_slots(epoch, ordered)

    def order_slots(self, epoch, ordered):
        """Replay times that keep each port's order and the grant order.

        Each slot starts at the latest time its window allows and is moved
        earlier as far as a later slot of its port or a later grant needs.
        A result that waited at a held result port has a window reaching far
        too late, and this pulls its slot back."""
        requests = [request for request in self.requests if request.epoch == epoch]
        for request in requests:
            request.key_time = request.high
        changed = True
        while changed:
            changed = False
            following = {}
            for request in reversed(requests):
                latest = following.get(request.acc.port)
                if latest is not None and request.key_time > latest - 1:
                    request.key_time = latest - 1
                    changed = True
                following[request.acc.port] = request.key_time
            latest = None
            for request in reversed(ordered):
                if latest is not None and request.key_time > latest:
                    request.key_time = latest
                    changed = True
                latest = request.key_time
        for request in requests:
            request.key_time = max(request.key_time, request.low)

    def match_probe_messages(self):
        self.message_cycles = [record.cycle for record in self.records if isinstance(record, Inv)]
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
        injections = [(cycle, data) for cycle, addr, data in self.status_writes[epoch]
                      if addr == gm.INJECT]
        slots = []
        for request in self.requests:
            if request.epoch != epoch or not request.front.directory:
                continue
            front = request.front
            segment = sum(1 for cycle, _ in injections if cycle <= request.start)
            if front.probes:
                key = (segment, request.key_time, 1, request.rank)
            else:
                key = (segment, request.key_time, 0, request.acc.port)
            if front.bank == bank:
                slot = Slot("request", bank, key, request)
                request.own = slot
                slots.append(slot)
            elif front.probes:
                slot = Slot("part", bank, key, request)
                request.parts.append(slot)
                slots.append(slot)
        for segment, (cycle, data) in enumerate(injections, 1):
            mask = 0
            if data & 1 and (data >> 2 & 7) == bank:
                mask = 1 << (data >> 8 & 0x3F)
                if data & 2:
                    mask |= 1 << (data >> 16 & 0x3F)
            slots.append(Slot("inject", bank, (segment, -1, 0, 0), injection=mask))
        slots.sort(key=lambda slot: slot.key)
        for position, slot in enumerate(slots):
            slot.position = position
        return slots

    def evaluate(self, bank, slot, taken):
        if slot.kind == "inject":
            # only an arming write for this bank changes it; nothing withdraws an armed bank
            if slot.injection:
                bank.injection = slot.injection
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
            if request.start < start:
                passed = (bisect.bisect_left(self.message_cycles, start)
                          - bisect.bisect_left(self.message_cycles, request.start))
                return passed <= LOST_BOUND
        return False

    def replay_bank(self, epoch, index):
        slots = self.slots_of(epoch, index)
        if not slots:
            return
        bank = gm.Bank(index, self.ways)
        taken = {}
        snapshots = deque(maxlen=SNAPSHOTS)
        position = 0
        while position < len(slots):
            snapshots.append((position, bank.save(), dict(taken)))
            slot = slots[position]
            if self.evaluate(bank, slot, taken) or self.search_budget <= 0 or self.search_trials <= 0:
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
            if slot.request.high > target.high + WINDOW:
                break
            if not slot.overlaps(target):
                continue
            same_set = slot.set_index == target.set_index
            may_evict = evicting and slot.kind == "request" and (
                slot.request.front.opcode in (gm.READ, gm.READ_OWN))
            if same_set or may_evict:
                region.append(slot)
        region.sort(key=lambda slot: abs(slot.request.high - target.request.high))
        region = region[:REGION_LIMIT - 1] + [target]
        return sorted(region, key=lambda slot: slot.position)

    def allowed(self, order):
        """Whether slots may meet the directory in this order: a slot put
        ahead of one it followed must fit in an earlier cycle, since a bank
        takes one slot a cycle."""
        for i, later in enumerate(order):
            for earlier in order[i + 1:]:
                if earlier.position > later.position:
                    continue
                if later.low >= earlier.high:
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
        done = self.permute(bank, slots, region, snapshots, taken, failed)
        for other in region if len(region) > 2 else []:
            if done is not None:
                break
            if other is not slots[failed]:
                pair = sorted([other, slots[failed]], key=lambda slot: slot.position)
                done = self.permute(bank, slots, pair, snapshots, taken, failed)
        if done is None:
            done = self.permute(bank, slots, self.earlier_of(slots, failed, snapshots[0][0]),
                                snapshots, taken, failed)
        if done is None:
            done = self.swap_earlier(bank, slots, failed, snapshots, taken)
        if done is None:
            done = failed + 1
        else:
            self.search_budget += 1

        # the trials left their outcomes in the slots, so the order kept is
        # replayed from the oldest state any trial started from
        base = snapshots[0]
        self.replay(bank, slots[base[0]:done], base, taken)
        self.drop_snapshots(snapshots, base[0])
        return done

    def permute(self, bank, slots, region, snapshots, taken, failed):
        """Returns where the replay goes on, or None if no order fits."""
        if len(region) < 2:
            return None
        last = max([slot.position for slot in region] + [failed])
        base = self.snapshot_before(snapshots, region[0].position)
        first = base[0]
        before = slots[first:region[0].position]
        span = slots[region[0].position:region[-1].position + 1]
        after = slots[region[-1].position + 1:last + 1]
        members = {id(slot) for slot in region}
        for order in itertools.permutations(region):
            if list(order) == region or not self.allowed(order):
                continue
            for arranged in self.arrangements(span, members, order):
                self.search_trials -= 1
                if self.search_trials <= 0:
                    return None
                if not self.allowed_sequence(span, arranged, members):
                    continue

                # a later slot that fails for a reason of its own gets its own repair
                sequence = before + arranged + after
                bad = self.replay(bank, sequence, base, taken)
                if any(first + index <= failed or id(sequence[index]) in members for index in bad):
                    continue
                self.commit(slots, first, sequence, snapshots)
                return first + bad[0] if bad else last + 1
        return None

    @staticmethod
    def arrangements(span, members, order):
        """The region in a new order: in the places it held, or gathered at
        one place of its span."""
        placed = list(span)
        holes = [index for index, slot in enumerate(span) if id(slot) in members]
        for hole, slot in zip(holes, order):
            placed[hole] = slot
        yield placed
        others = [slot for slot in span if id(slot) not in members]
        for place in range(len(others) + 1):
            arranged = others[:place] + list(order) + others[place:]
            if arranged != placed:
                yield arranged

    def allowed_sequence(self, span, arranged, members):
        index = {id(slot): number for number, slot in enumerate(arranged)}
        for i, moved in enumerate(span):
            if id(moved) not in members:
                continue
            for j, other in enumerate(span):
                if other is moved or (j < i and id(other) in members):
                    continue
                if (i < j) != (index[id(moved)] < index[id(other)]):
                    earlier, later = (moved, other) if i < j else (other, moved)
                    if not self.allowed([later, earlier]):
                        return False
        return True

    def earlier_of(self, slots, failed, lowest):
        target = slots[failed]
        if target.kind == "inject":
            return []
        region = []
        for slot in reversed(slots[lowest:failed]):
            if slot.kind != "inject" and slot.set_index == target.set_index:
                region.append(slot)
                if len(region) == REGION_LIMIT - 1:
                    break
        return sorted(region, key=lambda slot: slot.position)

    # The choice that made a slot fail can lie well before it: two slots of
    # one set whose order was free put their blocks in each other's ways, and
    # only a later eviction shows it.
    def swap_earlier(self, bank, slots, failed, snapshots, taken):
        target = slots[failed]
        if target.kind == "inject":
            return None
        lowest = snapshots[0][0]
        tried = 0
        for i in range(failed - 1, lowest - 1, -1):
            earlier = slots[i]
            if earlier.kind == "inject" or earlier.set_index != target.set_index:
                continue
            for j in range(i + 1, failed + 1):
                later = slots[j]
                if later.kind == "inject" or later.set_index != earlier.set_index:
                    continue
                if not self.allowed([later, earlier]):
                    break
                self.search_trials -= 1
                if self.search_trials <= 0:
                    return None
                base = self.snapshot_before(snapshots, i)
                sequence = list(slots[base[0]:failed + 1])
                sequence[i - base[0]], sequence[j - base[0]] = later, earlier
                if not self.replay(bank, sequence, base, taken):
                    self.commit(slots, base[0], sequence, snapshots)
                    return failed + 1
                tried += 1
                break
            if tried >= SWAP_LIMIT:
                break
        return None

    @staticmethod
    def snapshot_before(snapshots, position):
        return [snapshot for snapshot in snapshots if snapshot[0] <= position][-1]

    def replay(self, bank, sequence, base, taken):
        """Returns the indices of the slots whose outcome the trace contradicts."""
        bank.restore(base[1])
        taken.clear()
        taken.update(base[2])
        return [index for index, slot in enumerate(sequence)
                if not self.evaluate(bank, slot, taken)]

    def commit(self, slots, first, sequence, snapshots):
        slots[first:first + len(sequence)] = sequence
        for position in range(first, first + len(sequence)):
            slots[position].position = position
        self.drop_snapshots(snapshots, first)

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
            if observed.cycle < request.start + SLOT_DELAY + RESULT_DELAY:
                self.mismatch(observed.cycle, f"result port {observed.port} tag {observed.tag:04x} "
                                              f"valid in cycle {observed.cycle - request.start - 1}, before cycle 10")
            if (observed.dpa, observed.partition, observed.tag, observed.status) != (
                    expected.dpa, expected.partition, expected.tag, expected.status):
                self.mismatch(observed.cycle,
                              f"result port {observed.port} tag {observed.tag:04x}: "
                              f"dpa {observed.dpa:010x} partition {observed.partition:x} status {observed.status:09x}, "
                              f"expected dpa {expected.dpa:010x} partition {expected.partition:x} status {expected.status:09x}")
            self.compared += 1

    def compare_messages(self):
        for request in self.requests:
            front = request.front
            slots = ([request.own] if request.own else []) + request.parts

            if request.own and request.own.outcome and request.own.outcome.eviction:
                slot = request.own
                eviction = gm.eviction_message(slot.bank, slot.outcome.eviction)
                if slot.eviction is None:
                    if self.unobservable(request):
                        self.skipped += 1
                    else:
                        self.mismatch(request.start, f"no eviction of block {eviction.block:08x} from bank {slot.bank}")
                else:
                    self.compare_message(slot.eviction, eviction)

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
            self.compare_message(request.message, expected)

        self.check_eviction_order()

        for request in self.requests:
            if request.own and request.own.eviction is not None:
                request.own.eviction.used = True
        for key, observed in self.evictions.items():
            for message in observed:
                if message.used:
                    continue
                block, bank = key
                self.mismatch(message.cycle, f"unexpected eviction of block {block:08x} from bank {bank}")
        for queue in self.probe_messages.values():
            for message in queue:
                self.mismatch(message.cycle, f"unexpected probe message for block {message.block:08x} tag {message.tag:04x}")
        for message in self.unexpected:
            self.mismatch(message.cycle, f"malformed invalidation message kind {message.kind} mask {message.mask:08x}")

    def compare_message(self, observed, expected):
        names = ("block", "tag", "spid", "host", "partition", "mask", "kind")
        wrong = [name for name in names
                 if getattr(observed, name) != getattr(expected, name)]
        if wrong:
            self.mismatch(observed.cycle,
                          f"invalidation block {observed.block:08x}: " + ", ".join(
                              f"{name} {getattr(observed, name):x} expected {getattr(expected, name):x}"
                              for name in wrong))
        self.compared += 1

    def check_eviction_order(self):
        for epoch in range(len(self.core_windows) + 1):
            for bank in range(gm.BANKS):
                evictions = sorted(
                    (request.own.high, request.own.eviction.cycle)
                    for request in self.requests
                    if request.epoch == epoch and request.own and request.own.bank == bank
                    and request.own.eviction is not None)
                parts = sorted(
                    (slot.low, request.message.cycle)
                    for request in self.requests
                    if request.epoch == epoch and request.message is not None
                    for slot in [request.own] + request.parts if slot and slot.bank == bank)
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
    parser.add_argument("--show", type=int, default=20, help="mismatches to print")
    args = parser.parse_args(argv)

    try:
        if args.log:
            with open(args.log) as handle:
                records = parse(handle)
        else:
            records = parse(sys.stdin)
        checker = Checker(records)
    except (TraceError, OSError) as error:
        print(f"trace check: {error}")
        return 2

    checker.run()
    print(f"directory ways {checker.ways}, from the first INFO read")
    for text in checker.mismatches[:args.show]:
        print(f"mismatch at {text}")
    print(f"trace check: {checker.compared} compared, {checker.skipped} not compared, "
          f"{len(checker.mismatches)} mismatches")
    return 1 if checker.mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
