from dataclasses import dataclass, field

# sizes
PORTS = 4
BANKS = 8
HOSTS_PER_BANK = 4
HOSTS = BANKS * HOSTS_PER_BANK
DECODERS = 4
DIR_WAYS = 4
MIN_WAYS = 3
MAX_WAYS = 6
SETS = 256
GRANT_ROWS = 256
PROBE_NUMBERS = 8
REGION_BITS = 29
REGION_MASK = (1 << REGION_BITS) - 1
POOL_REGIONS = 4096
COUNT_MAX = 0xFFFF

# opcodes
READ = 0
READ_OWN = 1
WRITE = 2
RELEASE = 3

# result codes
OK = 0
DENIED = 1
NO_HOST = 2
NO_RANGE = 3
OUT_OF_POOL = 4
BAD_OPCODE = 5

# status flags
SHR = 1 << 4
HIT = 1 << 5
ALC = 1 << 6
EVC = 1 << 7
COR = 1 << 8
UNC = 1 << 9
INV = 1 << 10
FUL = 1 << 11
DIRECTORY_FLAGS = HIT | ALC | EVC | COR | UNC | FUL

# invalidation kinds
PROBE = 1
EVICT = 2
PROBE_UNC = 5

# registers
INFO = 0x0000
ERR_STATUS = 0x0010
ERR_COUNT = 0x0014
INJECT = 0x0020
SOURCE_ID = 0x0100
DECODER_BASE = 0x0200
GRANT_BASE = 0x8000

SOURCE_ID_MASK = 0x80000FFF
INJECT_MASK = 0x003F3F1F
CONTROL_MASK = 0xF3


def listed(addr):
    addr &= 0xFFFC
    return (addr in (INFO, ERR_STATUS, ERR_COUNT, INJECT)
            or SOURCE_ID <= addr < SOURCE_ID + 4 * HOSTS
            or DECODER_BASE <= addr < DECODER_BASE + 16 * DECODERS
            or addr >= GRANT_BASE)


def status_word(code, flags, host, spid, opcode, probe):
    return (code | flags | host << 12 | spid << 17 | opcode << 29
            | probe << 33)


def status_fields(status):
    return {
        "code": status & 0xF,
        "flags": status & 0xFF0,
        "host": status >> 12 & 0x1F,
        "spid": status >> 17 & 0xFFF,
        "opcode": status >> 29 & 0xF,
        "probe": status >> 33 & 0x7,
    }


# sec-ded over word bits 32:0, check bits 39:33

DATA_BITS = 33
CHECK_BITS = 7
CODE_BITS = DATA_BITS + CHECK_BITS
DATA_MASK = (1 << DATA_BITS) - 1
CODE_MASK = (1 << CODE_BITS) - 1

# Each data bit gets a distinct 6-bit column of weight two or more, so a
# single flipped data bit never looks like a flipped check bit.
COLUMNS = [value for value in range(3, 64) if value & (value - 1)][:DATA_BITS]
COLUMN_BIT = {column: bit for bit, column in enumerate(COLUMNS)}


def parity(value):
    return bin(value).count("1") & 1


def hamming(data):
    syndrome = 0
    for bit, column in enumerate(COLUMNS):
        if data >> bit & 1:
            syndrome ^= column
    return syndrome


def encode(data):
    data &= DATA_MASK
    check = hamming(data)
    overall = parity(data) ^ parity(check)
    return data | check << DATA_BITS | overall << (DATA_BITS + 6)


CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


def decode(word):
    """Return (state, corrected 40-bit code word)."""
    word &= CODE_MASK
    data = word & DATA_MASK
    check = word >> DATA_BITS & 0x3F
    syndrome = hamming(data) ^ check
    odd = parity(word)
    if not syndrome and not odd:
        return CLEAN, word
    if not odd:
        return UNCORRECTABLE, word
    if not syndrome:
        return CORRECTED, word ^ 1 << (CODE_BITS - 1)
    if not syndrome & (syndrome - 1):
        return CORRECTED, word ^ 1 << (DATA_BITS + syndrome.bit_length() - 1)
    if syndrome in COLUMN_BIT:
        return CORRECTED, word ^ 1 << COLUMN_BIT[syndrome]
    return UNCORRECTABLE, word


# directory word

@dataclass
class Entry:
    valid: int = 0
    tag: int = 0
    presence: int = 0
    partition: int = 0

    def pack(self):
        if not self.valid:
            return 0
        return encode(1 | self.tag << 1 | self.presence << 25
                      | self.partition << 29)

    @classmethod
    def unpack(cls, word):
        return cls(word & 1, word >> 1 & 0xFFFFFF, word >> 25 & 0xF,
                   word >> 29 & 0xF)


def set_of(block):
    return (block ^ block >> 8) & 0xFF


def tag_of(block):
    return block >> 8 & 0xFFFFFF


def block_of(tag, set_index):
    return tag << 8 | (set_index ^ tag) & 0xFF


@dataclass
class Eviction:
    block: int
    presence: int
    partition: int


@dataclass
class Lookup:
    """What one slot did in one bank's directory."""
    set_index: int = 0
    hit: bool = False
    allocated: bool = False
    eviction: Eviction = None
    corrected: bool = False
    uncorrectable: bool = False
    error_way: int = 0
    full: bool = False
    cleared: int = 0
    writes: list = field(default_factory=list)
    injected: bool = False

    def flags(self, granted):
        flags = 0
        if self.corrected:
            flags |= COR
        if self.uncorrectable:
            flags |= UNC
        if not granted:
            return flags
        if self.hit:
            flags |= HIT
        if self.allocated:
            flags |= ALC
        if self.eviction:
            flags |= EVC
        if self.full:
            flags |= FUL
        return flags


def check_ways(ways):
    if not MIN_WAYS <= ways <= MAX_WAYS:
        raise ValueError(f"{ways} directory ways, the model takes {MIN_WAYS} to {MAX_WAYS}")
    return ways


class Bank:
    def __init__(self, index, ways=DIR_WAYS):
        self.index = index
        self.ways = check_ways(ways)
        self.reset()

    def reset(self):
        self.grant = [0] * GRANT_ROWS
        self.directory = [[0] * SETS for _ in range(self.ways)]
        self.pointer = 0
        self.injection = 0

    def save(self):
        return ([list(way) for way in self.directory], self.pointer,
                self.injection)

    def restore(self, state):
        directory, self.pointer, self.injection = state
        self.directory = [list(way) for way in directory]

    # grant table

    def grant_bit(self, region, host, rw):
        row = self.grant[region >> 4 & 0xFF]
        return row >> (8 * (region & 0xF) + 2 * (host & 3) + rw) & 1

    def granted(self, region, host, opcode):
        if opcode == READ:
            return self.grant_bit(region, host, 0)
        if opcode in (READ_OWN, WRITE):
            return self.grant_bit(region, host, 1)
        return self.grant_bit(region, host, 0) | self.grant_bit(region, host, 1)

    def grant_word(self, row, word):
        return self.grant[row] >> (32 * word) & 0xFFFFFFFF

    def write_grant_word(self, row, word, value):
        shift = 32 * word
        self.grant[row] = (self.grant[row] & ~(0xFFFFFFFF << shift)
                           | (value & 0xFFFFFFFF) << shift)

    # directory

    def arm(self, bit_a, bit_b, double):
        mask = 1 << bit_a
        if double:
            mask |= 1 << bit_b
        self.injection = mask

    def _read_set(self, set_index):
        words = []
        for way in range(self.ways):
            state, word = decode(self.directory[way][set_index])
            words.append((state, word))
        return words

    def _write(self, way, set_index, word, outcome):
        if self.injection:
            word ^= self.injection
            self.injection = 0
            outcome.injected = True
        self.directory[way][set_index] = word
        outcome.writes.append(way)

    def _commit(self, set_index, old, new, outcome):
        for way in range(self.ways):
            if new[way] != old[way]:
                self._write(way, set_index, new[way], outcome)

    def _scan(self, set_index, tag, outcome):
        words = self._read_set(set_index)
        stored = [self.directory[way][set_index] for way in range(self.ways)]
        new = list(stored)
        entries = [None] * self.ways
        match = None
        for way, (state, word) in enumerate(words):
            if state == UNCORRECTABLE:
                if not outcome.uncorrectable:
                    outcome.error_way = way
                outcome.uncorrectable = True
                continue
            if state == CORRECTED:
                outcome.corrected = True
                new[way] = word
            entries[way] = Entry.unpack(word)
            if match is None and entries[way].valid and entries[way].tag == tag:
                match = way
        return stored, new, entries, match

    def _allocate(self, set_index, entries, outcome):
        for way in range(self.ways):
            if entries[way] is not None and not entries[way].valid:
                return way
        for step in range(self.ways):
            way = (self.pointer + step) % self.ways
            if entries[way] is not None:
                victim = entries[way]
                outcome.eviction = Eviction(
                    block_of(victim.tag, set_index), victim.presence,
                    victim.partition)
                self.pointer = (self.pointer + 1) % self.ways
                return way
        outcome.full = True
        return None

    def request(self, host, opcode, granted, block, partition):
        """A request slot on a shared decoder (read, read for ownership, release)."""
        set_index = set_of(block)
        tag = tag_of(block)
        own = 1 << (host & 3)
        outcome = Lookup(set_index=set_index)
        stored, new, entries, match = self._scan(set_index, tag, outcome)

        if granted and opcode in (READ, READ_OWN):
            if match is not None:
                outcome.hit = True
                entry = entries[match]
                if opcode == READ_OWN:
                    outcome.cleared = entry.presence & ~own
                    entry.presence = own
                else:
                    entry.presence |= own
                new[match] = entry.pack()
            else:
                way = self._allocate(set_index, entries, outcome)
                if way is not None:
                    outcome.allocated = True
                    new[way] = Entry(1, tag, own, partition).pack()
            if opcode == READ_OWN and outcome.uncorrectable:
                outcome.cleared = 0xF & ~own

        if granted and opcode == RELEASE and match is not None:
            outcome.hit = True
            entry = entries[match]
            entry.presence &= ~own
            if not entry.presence:
                entry = Entry()
            new[match] = entry.pack()

        self._commit(set_index, stored, new, outcome)
        return outcome

    def probe_part(self, block, granted):
        """A probe part of a read for ownership from another bank."""
        set_index = set_of(block)
        outcome = Lookup(set_index=set_index)
        stored, new, entries, match = self._scan(set_index, tag_of(block),
                                                 outcome)
        if granted:
            if match is not None:
                outcome.hit = True
                outcome.cleared = entries[match].presence
                new[match] = 0
            if outcome.uncorrectable:
                outcome.cleared = 0xF
        self._commit(set_index, stored, new, outcome)
        return outcome


# front end

@dataclass
class Decoder:
    base: int = 0
    limit: int = 0
    offset: int = 0
    control: int = 0

    @property
    def enabled(self):
        return self.control & 1

    @property
    def shared(self):
        return self.control >> 1 & 1

    @property
    def partition(self):
        return self.control >> 4 & 0xF


@dataclass
class Front:
    """What the spine decides for a request before any directory lookup."""
    code: int
    host: int
    dpa: int
    partition: int
    shared: int
    opcode: int
    spid: int
    tag: int
    directory: bool
    block: int
    bank: int
    probe: int = 0

    @property
    def granted(self):
        return self.code == OK

    @property
    def probes(self):
        return self.directory and self.opcode == READ_OWN

    @property
    def reaches_bank(self):
        return self.code in (OK, DENIED)


@dataclass
class Result:
    port: int
    dpa: int
    partition: int
    tag: int
    status: int


@dataclass
class Message:
    block: int
    mask: int
    tag: int
    spid: int
    host: int
    partition: int
    kind: int


def eviction_message(bank, eviction):
    return Message(eviction.block, eviction.presence << 4 * bank, 0, 0, 0,
                   eviction.partition, EVICT)


def probe_message(front, answers):
    """answers: bank -> Lookup, the requester's own bank included."""
    mask = 0
    unc = False
    for bank, lookup in answers.items():
        mask |= lookup.cleared << 4 * bank
        unc |= lookup.uncorrectable
    mask &= ~(1 << front.host)
    return Message(front.block, mask, front.tag, front.spid, front.host,
                   front.partition, PROBE_UNC if unc else PROBE)


def result_of(port, front, own):
    flags = 0
    if front.directory:
        flags |= SHR
        if own is not None:
            flags |= own.flags(front.granted)
    if front.probes and front.granted:
        flags |= INV
    host = 0 if front.code == NO_HOST else front.host
    status = status_word(front.code, flags, host, front.spid, front.opcode,
                         front.probe if front.probes else 0)
    return Result(port, front.dpa, front.partition, front.tag, status)


class Gfd:
    def __init__(self, ways=DIR_WAYS):
        self.ways = check_ways(ways)
        self.banks = [Bank(index, ways) for index in range(BANKS)]
        self.reset()

    def reset(self):
        """Core reset followed by the initialization sweep."""
        self.in_reset = False
        self.source_ids = [0] * HOSTS
        self.decoders = [Decoder() for _ in range(DECODERS)]
        for bank in self.banks:
            bank.reset()
        self.err_status = 0
        self.corrected_count = 0
        self.uncorrectable_count = 0
        self.inject = 0
        self.probe_counter = 0

    # front end

    def match_host(self, spid):
        for index, entry in enumerate(self.source_ids):
            if entry >> 31 and entry & 0xFFF == spid:
                return index
        return None

    def match_decoder(self, region):
        for decoder in self.decoders:
            if decoder.enabled and decoder.base <= region <= decoder.limit:
                return decoder
        return None

    def front(self, addr, spid, opcode, tag):
        host = self.match_host(spid)
        region = addr >> 27 & REGION_MASK
        decoder = self.match_decoder(region)
        dpa = 0
        partition = 0
        shared = 0
        device_region = 0
        if decoder:
            device_region = (region + decoder.offset) & REGION_MASK
            dpa = (device_region & 0x1FFF) << 27 | addr & ((1 << 27) - 1)
            partition = decoder.partition
            shared = decoder.shared

        if opcode > RELEASE:
            code = BAD_OPCODE
        elif host is None:
            code = NO_HOST
        elif decoder is None:
            code = NO_RANGE
        elif device_region >= POOL_REGIONS:
            code = OUT_OF_POOL
        else:
            bank = self.banks[host >> 2]
            code = OK if bank.granted(device_region, host, opcode) else DENIED

        reaches = code in (OK, DENIED)
        return Front(code, host or 0, dpa, partition, shared, opcode, spid, tag,
                     bool(reaches and shared and opcode != WRITE),
                     dpa >> 8 & 0xFFFFFFFF, (host or 0) >> 2)

    def next_probe(self, front):
        if front.probes:
            front.probe = self.probe_counter
            self.probe_counter = (self.probe_counter + 1) % PROBE_NUMBERS

    # request

    def request(self, port, addr, spid, opcode, tag):
        """Carry out one request whole; returns its result and messages."""
        if self.in_reset:
            raise RuntimeError("no request is accepted during core reset")
        front = self.front(addr, spid, opcode, tag)
        self.next_probe(front)
        own = None
        messages = []
        if front.directory:
            own = self.banks[front.bank].request(
                front.host, opcode, front.granted, front.block, front.partition)
            self.log_lookup(front.bank, own)
            if own.eviction:
                messages.append(eviction_message(front.bank, own.eviction))
        if front.probes:
            answers = {front.bank: own}
            for bank in self.banks:
                if bank.index != front.bank:
                    answers[bank.index] = bank.probe_part(front.block,
                                                          front.granted)
                    self.log_lookup(bank.index, answers[bank.index])
            if front.granted:
                messages.append(probe_message(front, answers))
        self.note_injections()
        return result_of(port, front, own), messages

    # error log

    def log_lookup(self, bank, lookup):
        if lookup.corrected:
            self.corrected_count = min(self.corrected_count + 1, COUNT_MAX)
        if lookup.uncorrectable:
            self.uncorrectable_count = min(self.uncorrectable_count + 1,
                                           COUNT_MAX)
            if self.err_status & 1:
                self.err_status |= 2
            else:
                self.err_status = (1 | bank << 2 | lookup.error_way << 8
                                   | lookup.set_index << 16)

    def note_injections(self):
        if self.inject & 1 and not self.banks[self.inject >> 2 & 7].injection:
            self.inject &= ~1

    def core_reset(self, asserted):
        """While rst_n is low the tables are gone and APB answers slverr."""
        self.reset()
        self.in_reset = asserted

    # registers

    def apb_write(self, addr, data):
        """Returns slverr."""
        if self.in_reset:
            return 1
        addr &= 0xFFFC
        data &= 0xFFFFFFFF
        if addr == INFO or addr == ERR_COUNT:
            return 0
        if addr == ERR_STATUS:
            if data & 1:
                self.err_status &= ~3
            return 0
        if addr == INJECT:
            # a write with bit 0 clear leaves an armed bank armed
            self.inject = data & INJECT_MASK
            if self.inject & 1:
                self.banks[self.inject >> 2 & 7].arm(
                    self.inject >> 8 & 0x3F, self.inject >> 16 & 0x3F,
                    self.inject >> 1 & 1)
            return 0
        if SOURCE_ID <= addr < SOURCE_ID + 4 * HOSTS:
            self.source_ids[(addr - SOURCE_ID) >> 2] = data & SOURCE_ID_MASK
            return 0
        if DECODER_BASE <= addr < DECODER_BASE + 16 * DECODERS:
            decoder = self.decoders[(addr - DECODER_BASE) >> 4]
            field_name = ("base", "limit", "offset", "control")[addr >> 2 & 3]
            mask = CONTROL_MASK if field_name == "control" else REGION_MASK
            setattr(decoder, field_name, data & mask)
            return 0
        if addr >= GRANT_BASE:
            self.banks[addr >> 12 & 7].write_grant_word(addr >> 4 & 0xFF,
                                                        addr >> 2 & 3, data)
            return 0
        return 1

    def apb_read(self, addr):
        """Returns (rdata, slverr)."""
        if self.in_reset:
            return 0, 1
        addr &= 0xFFFC
        if addr == INFO:
            return self.ways | BANKS << 4 | HOSTS << 8, 0
        if addr == ERR_STATUS:
            return self.err_status, 0
        if addr == ERR_COUNT:
            return self.corrected_count | self.uncorrectable_count << 16, 0
        if addr == INJECT:
            return self.inject, 0
        if SOURCE_ID <= addr < SOURCE_ID + 4 * HOSTS:
            return self.source_ids[(addr - SOURCE_ID) >> 2], 0
        if DECODER_BASE <= addr < DECODER_BASE + 16 * DECODERS:
            decoder = self.decoders[(addr - DECODER_BASE) >> 4]
            field_name = ("base", "limit", "offset", "control")[addr >> 2 & 3]
            return getattr(decoder, field_name), 0
        if addr >= GRANT_BASE:
            return self.banks[addr >> 12 & 7].grant_word(addr >> 4 & 0xFF,
                                                         addr >> 2 & 3), 0
        return 0, 1
