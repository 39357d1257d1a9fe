import itertools
from collections import defaultdict
import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gfd_model as gm  # noqa: E402

CHECKER = os.path.join(ROOT, "model", "check_trace.py")
ALL_ONES = 0xFFFFFFFF
WAYS = range(gm.MIN_WAYS, gm.MAX_WAYS + 1)


def spid_of(host):
    return 0x100 + host


def configure(model, shared=True, partition=3, offset=0, grant=True):
    for host in range(gm.HOSTS):
        model.apb_write(gm.SOURCE_ID + 4 * host, 1 << 31 | spid_of(host))
    model.apb_write(0x200, 0)
    model.apb_write(0x204, 0xFFF)
    model.apb_write(0x208, offset)
    model.apb_write(0x20C, 1 | shared << 1 | partition << 4)
    if grant:
        for bank in model.banks:
            bank.grant = [(1 << 128) - 1] * gm.GRANT_ROWS
    return model


def model(ways=gm.DIR_WAYS, **options):
    return configure(gm.Gfd(ways), **options)


def info(ways):
    return ways | gm.BANKS << 4 | gm.HOSTS << 8


def block_in_set(set_index, tag):
    return gm.block_of(tag, set_index)


def read(model, host, block, port=0, opcode=gm.READ, tag=0):
    return model.request(port, block << 8, spid_of(host), opcode, tag)


def fields(result):
    return gm.status_fields(result.status)


def flags(result):
    return result.status & 0xFF0


def inject(model, bank, bit_a, bit_b=0, double=False):
    value = 1 | double << 1 | bank << 2 | bit_a << 8 | bit_b << 16
    assert model.apb_write(gm.INJECT, value) == 0


# sec-ded

def test_zero_word_is_a_clean_empty_entry():
    assert gm.encode(0) == 0
    assert gm.decode(0) == (gm.CLEAN, 0)
    assert gm.Entry().pack() == 0


def test_every_single_flip_is_corrected_and_every_double_detected():
    generator = random.Random(7)
    words = [gm.encode(generator.getrandbits(33)) for _ in range(6)] + [0]
    for word in words:
        assert gm.decode(word) == (gm.CLEAN, word)
        for bit in range(gm.CODE_BITS):
            assert gm.decode(word ^ 1 << bit) == (gm.CORRECTED, word)
        for first, second in itertools.combinations(range(gm.CODE_BITS), 2):
            state, _ = gm.decode(word ^ 1 << first ^ 1 << second)
            assert state == gm.UNCORRECTABLE


def test_check_bits_sit_above_the_entry_fields():
    entry = gm.Entry(1, 0xABCDEF, 0b1010, 0x9)
    word = entry.pack()
    assert word & gm.DATA_MASK == 1 | 0xABCDEF << 1 | 0b1010 << 25 | 0x9 << 29
    assert word >> 40 == 0
    assert gm.Entry.unpack(word) == entry


# codes and status fields

def test_code_precedence_and_status_fields():
    g = model()
    result, _ = g.request(2, 0x100, 0x999, 7, 0xBEEF)
    assert fields(result) == {"code": gm.BAD_OPCODE, "flags": 0, "host": 0,
                              "spid": 0x999, "opcode": 7, "probe": 0}
    assert result.tag == 0xBEEF and result.port == 2
    result, _ = g.request(0, 0x100, spid_of(6), 9, 0)
    assert fields(result)["code"] == gm.BAD_OPCODE
    assert fields(result)["host"] == 6

    result, _ = g.request(0, 0x100, 0x999, gm.READ, 0)
    assert fields(result)["code"] == gm.NO_HOST
    assert fields(result)["host"] == 0

    result, _ = g.request(0, 0x1000 << 27, spid_of(6), gm.READ, 0)
    assert fields(result)["code"] == gm.NO_RANGE
    assert (result.dpa, result.partition) == (0, 0)

    g.apb_write(0x208, 0xF00)
    result, _ = g.request(0, 0x100 << 27, spid_of(6), gm.WRITE, 0)
    assert fields(result)["code"] == gm.OUT_OF_POOL
    assert result.partition == 3

    g.apb_write(0x208, 0)
    g.banks[1].grant = [0] * gm.GRANT_ROWS
    result, _ = g.request(0, 0x100, spid_of(6), gm.WRITE, 0)
    assert fields(result)["code"] == gm.DENIED
    result, _ = g.request(0, 0x100, spid_of(2), gm.WRITE, 0)
    assert fields(result) == {"code": gm.OK, "flags": 0, "host": 2,
                              "spid": spid_of(2), "opcode": gm.WRITE,
                              "probe": 0}


def test_write_on_a_shared_decoder_does_not_read_the_directory():
    g = model()
    result, messages = read(g, 3, 0x40, opcode=gm.WRITE)
    assert flags(result) == 0 and messages == []
    assert all(word == 0 for way in g.banks[0].directory for word in way)


def test_non_shared_decoder_leaves_directory_flags_clear():
    g = model(shared=False)
    for opcode in range(4):
        result, messages = read(g, 3, 0x40, opcode=opcode)
        assert fields(result)["code"] == gm.OK
        assert flags(result) == 0 and messages == []


# source-id table and decoders

def test_lowest_valid_source_id_entry_wins():
    g = model()
    g.apb_write(gm.SOURCE_ID + 4 * 9, 1 << 31 | 0x777)
    g.apb_write(gm.SOURCE_ID + 4 * 20, 1 << 31 | 0x777)
    g.apb_write(gm.SOURCE_ID + 4 * 4, 0x777)
    result, _ = g.request(0, 0, 0x777, gm.WRITE, 0)
    assert fields(result)["host"] == 9


def test_decoder_bounds_priority_and_enable():
    g = model(shared=False)
    g.apb_write(0x210, 0x20)
    g.apb_write(0x214, 0x2F)
    g.apb_write(0x218, 0x100)
    g.apb_write(0x21C, 1 | 7 << 4)
    g.apb_write(0x200, 0x28)
    g.apb_write(0x204, 0x3F)
    addr = 0x25 << 27 | 0x1234567
    result, _ = g.request(0, addr, spid_of(0), gm.WRITE, 0)
    assert result.partition == 7
    assert result.dpa == (0x125 << 27 | 0x1234567)
    result, _ = g.request(0, 0x27 << 27, spid_of(0), gm.WRITE, 0)
    assert result.partition == 7
    result, _ = g.request(0, 0x2F << 27, spid_of(0), gm.WRITE, 0)
    assert result.partition == 3
    result, _ = g.request(0, 0x30 << 27, spid_of(0), gm.WRITE, 0)
    assert result.partition == 3 and result.dpa == 0x30 << 27
    g.apb_write(0x21C, 0)
    result, _ = g.request(0, addr, spid_of(0), gm.WRITE, 0)
    assert fields(result)["code"] == gm.NO_RANGE
    result, _ = g.request(0, 0x28 << 27, spid_of(0), gm.WRITE, 0)
    assert result.partition == 3


def test_offset_wraps_modulo_the_region_space_and_pool_limit():
    g = model(shared=False)
    g.apb_write(0x200, 0x1000_0000)
    g.apb_write(0x204, 0x1FFF_FFFF)
    g.apb_write(0x208, 0x1000_0010)
    addr = 0x1000_0005 << 27 | 0x77
    result, _ = g.request(0, addr, spid_of(0), gm.WRITE, 0)
    assert fields(result)["code"] == gm.OK
    assert result.dpa == 0x15 << 27 | 0x77

    wrap = (1 << 29) - 0x1000_0005
    g.apb_write(0x208, wrap + 0xFFF)
    result, _ = g.request(0, addr, spid_of(0), gm.WRITE, 0)
    assert fields(result)["code"] == gm.OK
    assert result.dpa == 0xFFF << 27 | 0x77

    g.apb_write(0x208, wrap + 0x1000)
    result, _ = g.request(0, addr, spid_of(0), gm.WRITE, 0)
    assert fields(result)["code"] == gm.OUT_OF_POOL
    assert result.dpa == 0x1000 << 27 | 0x77

    g.apb_write(0x208, wrap + 0x2000)
    result, _ = g.request(0, addr, spid_of(0), gm.WRITE, 0)
    assert fields(result)["code"] == gm.OUT_OF_POOL
    assert result.dpa == 0x77


# grant table

@pytest.mark.parametrize("host,region", [(0, 0), (13, 0x5A7), (31, 0xFFF), (22, 0x10)])
def test_grant_bit_index(host, region):
    g = model(grant=False, shared=False)
    bank = host >> 2
    row = region >> 4
    for rw, opcode in ((0, gm.READ), (1, gm.WRITE)):
        g.banks[bank].grant = [0] * gm.GRANT_ROWS
        bit = 8 * (region & 0xF) + 2 * (host & 3) + rw
        addr = gm.GRANT_BASE | bank << 12 | row << 4 | (bit >> 5) << 2
        assert g.apb_write(addr, 1 << (bit & 31)) == 0
        assert g.apb_read(addr) == (1 << (bit & 31), 0)
        hpa = region << 27
        result, _ = g.request(0, hpa, spid_of(host), opcode, 0)
        assert fields(result)["code"] == gm.OK
        other = gm.WRITE if opcode == gm.READ else gm.READ
        result, _ = g.request(0, hpa, spid_of(host), other, 0)
        assert fields(result)["code"] == gm.DENIED
        result, _ = g.request(0, hpa, spid_of(host), gm.RELEASE, 0)
        assert fields(result)["code"] == gm.OK
        neighbour = host ^ 1
        result, _ = g.request(0, hpa, spid_of(neighbour), opcode, 0)
        assert fields(result)["code"] == gm.DENIED
        result, _ = g.request(0, (region ^ 1) << 27, spid_of(host), opcode, 0)
        assert fields(result)["code"] == gm.DENIED


def test_read_for_ownership_needs_the_write_grant():
    g = model(grant=False)
    bit_read = 2 * 1
    g.banks[0].write_grant_word(0, 0, 1 << bit_read)
    result, messages = read(g, 1, 0x20, opcode=gm.READ_OWN)
    assert fields(result)["code"] == gm.DENIED and messages == []
    result, _ = read(g, 1, 0x20)
    assert fields(result)["code"] == gm.OK


# directory

def test_set_hash_and_block_recovery():
    generator = random.Random(3)
    for _ in range(500):
        block = generator.getrandbits(32)
        set_index = gm.set_of(block)
        assert set_index == (block & 0xFF) ^ (block >> 8 & 0xFF)
        assert gm.block_of(gm.tag_of(block), set_index) == block


def test_read_allocates_lowest_empty_way_then_hits_without_writes():
    g = model()
    blocks = [block_in_set(0x31, tag) for tag in (5, 6, 7)]
    for way, block in enumerate(blocks):
        result, _ = read(g, 2, block)
        assert flags(result) == gm.SHR | gm.ALC
        entry = gm.Entry.unpack(g.banks[0].directory[way][0x31])
        assert entry == gm.Entry(1, gm.tag_of(block), 0b0100, 3)
    result, _ = read(g, 2, blocks[1])
    assert flags(result) == gm.SHR | gm.HIT
    before = g.banks[0].save()
    outcome = g.banks[0].request(2, gm.READ, True, blocks[1], 3)
    assert outcome.hit and outcome.writes == []
    assert g.banks[0].save()[0] == before[0]
    result, _ = read(g, 1, blocks[1])
    assert flags(result) == gm.SHR | gm.HIT
    assert gm.Entry.unpack(g.banks[0].directory[1][0x31]).presence == 0b0110


@pytest.mark.parametrize("ways", WAYS)
def test_rotating_victim_pointer_and_eviction_messages(ways):
    g = model(ways, partition=6)
    set_index = 0x80
    tags = range(0x100, 0x100 + ways + 6)
    blocks = [block_in_set(set_index, tag) for tag in tags]
    for block in blocks[:ways]:
        read(g, 17, block)
    read(g, 18, blocks[0])
    evicted = []
    for block in blocks[ways:]:
        result, messages = read(g, 19, block)
        assert flags(result) == gm.SHR | gm.ALC | gm.EVC
        assert len(messages) == 1 and messages[0].kind == gm.EVICT
        message = messages[0]
        assert (message.tag, message.spid, message.host) == (0, 0, 0)
        assert message.partition == 6
        evicted.append((message.block, message.mask))
    assert [block for block, _ in evicted] == blocks[:6]
    assert evicted[0][1] == 0b0110 << 16
    assert all(mask == 0b0010 << 16 for _, mask in evicted[1:ways])
    assert all(mask == 0b1000 << 16 for _, mask in evicted[ways:])
    assert g.banks[4].pointer == len(evicted) % ways


def test_release_clears_presence_and_empties_the_entry():
    g = model()
    block = block_in_set(9, 0x42)
    read(g, 8, block)
    read(g, 9, block)
    result, _ = read(g, 8, block, opcode=gm.RELEASE)
    assert flags(result) == gm.SHR | gm.HIT
    assert gm.Entry.unpack(g.banks[2].directory[0][9]).presence == 0b0010
    result, _ = read(g, 9, block, opcode=gm.RELEASE)
    assert g.banks[2].directory[0][9] == 0
    result, messages = read(g, 9, block, opcode=gm.RELEASE)
    assert flags(result) == gm.SHR and messages == []
    other = block_in_set(9, 0x43)
    read(g, 10, block_in_set(9, 0x44))
    read(g, 10, other)
    assert gm.Entry.unpack(g.banks[2].directory[1][9]).tag == 0x43


def test_release_never_allocates():
    g = model()
    result, _ = read(g, 1, 0x1234, opcode=gm.RELEASE)
    assert flags(result) == gm.SHR
    assert all(word == 0 for way in g.banks[0].directory for word in way)


# probes

@pytest.mark.parametrize("ways", WAYS)
def test_read_for_ownership_clears_every_other_holder(ways):
    g = model(ways, partition=2)
    block = 0x00ABCDEF
    holders = [1, 2, 5, 14, 31]
    for host in holders:
        read(g, host, block)
    result, messages = read(g, 2, block, port=3, opcode=gm.READ_OWN, tag=0x55)
    assert fields(result)["code"] == gm.OK
    assert flags(result) == gm.SHR | gm.HIT | gm.INV
    assert fields(result)["probe"] == 0
    assert messages == [gm.Message(block, 1 << 1 | 1 << 5 | 1 << 14 | 1 << 31,
                                   0x55, spid_of(2), 2, 2, gm.PROBE)]
    set_index = gm.set_of(block)
    assert gm.Entry.unpack(g.banks[0].directory[0][set_index]).presence == 0b0100
    for bank in (1, 3, 7):
        assert all(g.banks[bank].directory[way][set_index] == 0
                   for way in range(ways))
    result, messages = read(g, 2, block, opcode=gm.READ_OWN)
    assert fields(result)["probe"] == 1
    assert messages[0].mask == 0


def test_read_for_ownership_miss_allocates_and_still_sends_a_message():
    g = model()
    result, messages = read(g, 12, 0x777, opcode=gm.READ_OWN)
    assert flags(result) == gm.SHR | gm.ALC | gm.INV
    assert [message.kind for message in messages] == [gm.PROBE]
    assert messages[0].mask == 0


def test_denied_read_for_ownership_changes_nothing_and_sends_nothing():
    g = model()
    block = 0x3344
    read(g, 4, block)
    read(g, 9, block)
    g.banks[2].grant = [0] * gm.GRANT_ROWS
    before = [bank.save()[0] for bank in g.banks]
    result, messages = read(g, 9, block, opcode=gm.READ_OWN)
    assert fields(result)["code"] == gm.DENIED
    assert flags(result) == gm.SHR
    assert fields(result)["probe"] == 0
    assert messages == []
    assert [bank.save()[0] for bank in g.banks] == before
    g.banks[2].grant = [(1 << 128) - 1] * gm.GRANT_ROWS
    result, messages = read(g, 9, block, opcode=gm.READ_OWN)
    assert fields(result)["probe"] == 1
    assert messages[0].mask == 1 << 4


def test_probe_numbers_wrap_after_eight():
    g = model()
    numbers = [fields(read(g, 0, index, opcode=gm.READ_OWN)[0])["probe"]
               for index in range(10)]
    assert numbers == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1]
    result, _ = read(g, 0, 0x99)
    assert fields(result)["probe"] == 0


@pytest.mark.parametrize("ways", WAYS)
def test_eviction_by_read_for_ownership_comes_before_its_probe_message(ways):
    g = model(ways)
    set_index = 0x11
    for tag in range(ways):
        read(g, 6, block_in_set(set_index, tag))
    result, messages = read(g, 5, block_in_set(set_index, 0x80), opcode=gm.READ_OWN)
    assert flags(result) == gm.SHR | gm.ALC | gm.EVC | gm.INV
    assert [message.kind for message in messages] == [gm.EVICT, gm.PROBE]
    assert messages[0].mask == 1 << 6


# uncorrectable and corrected words

def test_single_error_is_corrected_used_and_written_back():
    g = model()
    block = block_in_set(0x20, 0x99)
    inject(g, 3, 7)
    assert g.apb_read(gm.INJECT)[0] & 1
    read(g, 12, block)
    assert g.apb_read(gm.INJECT)[0] & 1 == 0
    assert gm.decode(g.banks[3].directory[0][0x20])[0] == gm.CORRECTED
    result, _ = read(g, 13, block)
    assert flags(result) == gm.SHR | gm.HIT | gm.COR
    assert gm.decode(g.banks[3].directory[0][0x20])[0] == gm.CLEAN
    result, _ = read(g, 13, block)
    assert flags(result) == gm.SHR | gm.HIT
    assert g.apb_read(gm.ERR_COUNT)[0] == 1
    assert g.apb_read(gm.ERR_STATUS)[0] == 0


def test_injection_waits_for_a_write_in_its_own_bank():
    g = model()
    inject(g, 5, 3)
    read(g, 0, 0x10)
    read(g, 0, 0x10)
    assert g.apb_read(gm.INJECT)[0] & 1
    read(g, 21, 0x10)
    assert g.apb_read(gm.INJECT) == (5 << 2 | 3 << 8, 0)
    assert gm.decode(g.banks[5].directory[0][0x10])[0] == gm.CORRECTED


def test_clearing_bit_0_leaves_an_armed_injection_armed():
    g = model()
    inject(g, 5, 3)
    g.apb_write(gm.INJECT, 5 << 2)
    assert not g.apb_read(gm.INJECT)[0] & 1
    read(g, 21, 0x10)
    assert gm.decode(g.banks[5].directory[0][0x10])[0] == gm.CORRECTED


@pytest.mark.parametrize("ways", WAYS)
def test_uncorrectable_word_is_excluded_until_core_reset(ways):
    g = model(ways)
    set_index = 0x44
    blocks = [block_in_set(set_index, tag) for tag in range(10, 20)]
    inject(g, 1, 2, 30, double=True)
    read(g, 4, blocks[0])
    stored = g.banks[1].directory[0][set_index]
    assert gm.decode(stored)[0] == gm.UNCORRECTABLE

    result, _ = read(g, 4, blocks[0])
    assert flags(result) == gm.SHR | gm.ALC | gm.UNC
    assert g.apb_read(gm.ERR_STATUS)[0] == 1 | 1 << 2 | 0 << 8 | set_index << 16
    for block in blocks[1:ways - 1]:
        result, _ = read(g, 4, block)
        assert flags(result) == gm.SHR | gm.ALC | gm.UNC
    result, messages = read(g, 4, blocks[ways - 1])
    assert flags(result) == gm.SHR | gm.ALC | gm.EVC | gm.UNC
    assert messages[0].block == blocks[0]
    assert g.banks[1].pointer == 1
    result, messages = read(g, 4, blocks[ways])
    assert messages[0].block == blocks[ways - 1]
    assert g.banks[1].pointer == 2
    assert g.banks[1].directory[0][set_index] == stored
    assert g.apb_read(gm.ERR_STATUS)[0] & 3 == 3
    count = g.apb_read(gm.ERR_COUNT)[0]
    assert count == (ways + 1) << 16

    assert g.apb_write(gm.ERR_STATUS, 2) == 0
    assert g.apb_read(gm.ERR_STATUS)[0] & 3 == 3
    assert g.apb_write(gm.ERR_STATUS, 1) == 0
    assert g.apb_read(gm.ERR_STATUS)[0] & 3 == 0
    read(g, 5, blocks[1])
    assert g.apb_read(gm.ERR_STATUS)[0] & 3 == 1

    g.reset()
    assert g.banks[1].directory[0][set_index] == 0
    assert g.apb_read(gm.ERR_COUNT) == (0, 0)


@pytest.mark.parametrize("ways", WAYS)
def test_every_way_uncorrectable_sets_full(ways):
    g = model(ways)
    set_index = 0x03
    for way in range(ways):
        inject(g, 0, 0, 1, double=True)
        read(g, 1, block_in_set(set_index, way))
    result, messages = read(g, 1, block_in_set(set_index, 0x50))
    assert flags(result) == gm.SHR | gm.UNC | gm.FUL
    assert messages == []
    assert g.banks[0].pointer == 0
    result, messages = read(g, 2, block_in_set(set_index, 0x50), opcode=gm.READ_OWN)
    assert flags(result) == gm.SHR | gm.UNC | gm.FUL | gm.INV
    assert messages[0].kind == gm.PROBE_UNC
    assert messages[0].mask == 0b1011


def test_probe_meeting_an_uncorrectable_word_reports_all_four_hosts():
    g = model()
    block = block_in_set(0x60, 0x1)
    read(g, 9, block)
    inject(g, 6, 4, 9, double=True)
    read(g, 25, block_in_set(0x60, 0x2))
    result, messages = read(g, 0, block, opcode=gm.READ_OWN)
    assert flags(result) == gm.SHR | gm.ALC | gm.INV
    assert messages[0].kind == gm.PROBE_UNC
    assert messages[0].mask == 1 << 9 | 0xF << 24
    status = g.apb_read(gm.ERR_STATUS)[0]
    assert status == 1 | 6 << 2 | 0 << 8 | 0x60 << 16


def test_error_counters_saturate():
    g = model()
    g.corrected_count = gm.COUNT_MAX
    lookup = gm.Lookup(corrected=True)
    g.log_lookup(0, lookup)
    assert g.apb_read(gm.ERR_COUNT)[0] & 0xFFFF == 0xFFFF


def test_denied_lookup_still_reports_and_corrects():
    g = model()
    block = block_in_set(0x70, 3)
    inject(g, 0, 12)
    read(g, 1, block)
    g.banks[0].grant = [0] * gm.GRANT_ROWS
    result, _ = read(g, 1, block)
    assert fields(result)["code"] == gm.DENIED
    assert flags(result) == gm.SHR | gm.COR
    assert gm.decode(g.banks[0].directory[0][0x70])[0] == gm.CLEAN


# registers

@pytest.mark.parametrize("ways", WAYS)
def test_register_map(ways):
    g = gm.Gfd(ways)
    assert g.apb_read(gm.INFO) == (info(ways), 0)
    for addr in (0x0004, 0x0018, 0x0024, 0x0180, 0x01FC, 0x0240, 0x7FFC, 0x1000):
        assert g.apb_read(addr) == (0, 1)
        assert g.apb_write(addr, ALL_ONES) == 1
    assert g.apb_write(0x0103, ALL_ONES) == 0
    assert g.apb_read(0x0100) == (0x80000FFF, 0)
    g.apb_write(0x020C + 16 * 3, ALL_ONES)
    assert g.apb_read(0x023C) == (0xF3, 0)
    for offset in range(3):
        g.apb_write(0x0230 + 4 * offset, ALL_ONES)
        assert g.apb_read(0x0230 + 4 * offset) == (gm.REGION_MASK, 0)
    g.apb_write(gm.INJECT, ALL_ONES & ~1)
    assert g.apb_read(gm.INJECT) == (gm.INJECT_MASK & ~1, 0)
    g.apb_write(gm.ERR_COUNT, ALL_ONES)
    g.apb_write(gm.INFO, 0)
    assert g.apb_read(gm.ERR_COUNT) == (0, 0)
    assert g.apb_read(gm.INFO)[0] == info(ways)
    addr = gm.GRANT_BASE | 5 << 12 | 0x9A << 4 | 2 << 2
    g.apb_write(addr, 0x12345678)
    assert g.banks[5].grant[0x9A] == 0x12345678 << 64
    assert g.apb_read(addr) == (0x12345678, 0)


def test_core_reset_forgets_everything():
    g = model()
    read(g, 3, 0x55)
    read(g, 3, 0x56, opcode=gm.READ_OWN)
    inject(g, 2, 1)
    g.reset()
    assert g.apb_read(0x100) == (0, 0)
    assert g.apb_read(0x20C) == (0, 0)
    assert g.apb_read(gm.INJECT) == (0, 0)
    assert all(row == 0 for bank in g.banks for row in bank.grant)
    assert all(word == 0 for bank in g.banks for way in bank.directory for word in way)
    configure(g)
    result, _ = read(g, 3, 0x55, opcode=gm.READ_OWN)
    assert fields(result)["probe"] == 0
    assert flags(result) & gm.ALC


def test_apb_during_core_reset_completes_with_slverr_and_changes_nothing():
    g = model()
    g.core_reset(True)
    assert g.apb_write(gm.SOURCE_ID, 1 << 31 | 0x123) == 1
    assert g.apb_read(gm.INFO) == (0, 1)
    with pytest.raises(RuntimeError):
        g.request(0, 0, 0x123, gm.READ, 0)
    g.core_reset(False)
    assert g.apb_read(gm.SOURCE_ID) == (0, 0)
    result, _ = g.request(0, 0, 0x123, gm.READ, 0)
    assert fields(result)["code"] == gm.NO_HOST


# traces

class Trace:
    """Writes the trace that a correct design would print for these steps."""

    def __init__(self, ways=gm.DIR_WAYS):
        self.model = gm.Gfd(ways)
        self.cycle = 300
        self.lines = []

    def line(self, cycle, text):
        self.lines.append((cycle, len(self.lines), f"TRACE {text.split()[0]} {cycle} "
                           + " ".join(text.split()[1:])))

    def write(self, addr, data):
        self.cycle += 40
        slverr = self.model.apb_write(addr, data)
        self.line(self.cycle, f"APB W {addr:x} {data:x} {slverr}")
        self.cycle += 5

    def read(self, addr):
        self.cycle += 40
        data, slverr = self.model.apb_read(addr)
        self.line(self.cycle, f"APB R {addr:x} {data:x} {slverr}")
        self.cycle += 5

    def request(self, port, addr, spid, opcode, tag, gap=1):
        result, messages = self.model.request(port, addr, spid, opcode, tag)
        cycle = self.cycle
        self.line(cycle, f"ACC {port:x} {addr:x} {spid:x} {opcode:x} {tag:x}")
        self.line(cycle + 11, f"RES {port:x} {result.dpa:x} {result.partition:x} "
                  f"{result.tag:x} {result.status:x}")
        for offset, message in enumerate(messages):
            self.line(cycle + 12 + offset, message_text(message))
        self.cycle += gap
        return result, messages

    def configure(self, shared=True):
        self.read(gm.INFO)
        for host in range(gm.HOSTS):
            self.write(gm.SOURCE_ID + 4 * host, 1 << 31 | spid_of(host))
        self.write(0x204, 0xFFF)
        self.write(0x20C, 1 | shared << 1 | 3 << 4)
        for bank in range(gm.BANKS):
            for word in range(4):
                self.write(gm.GRANT_BASE | bank << 12 | word << 2, ALL_ONES)

    def text(self):
        return "\n".join(text for _, _, text in sorted(self.lines)) + "\n"


def message_text(message):
    return (f"INV {message.block:x} {message.mask:x} {message.tag:x} {message.spid:x} "
            f"{message.host:x} {message.partition:x} {message.kind:x}")


def run_checker(text):
    process = subprocess.run([sys.executable, CHECKER], input=text,
                             capture_output=True, text=True, timeout=120)
    return process.returncode, process.stdout


def summary(stdout):
    last = stdout.strip().splitlines()[-1]
    assert last.startswith("trace check: ")
    words = last.split()
    return int(words[2]), int(words[4]), int(words[7])


def traffic(trace, count=400, seed=11):
    generator = random.Random(seed)
    blocks = [generator.getrandbits(12) for _ in range(40)]
    for index in range(count):
        host = generator.randrange(gm.HOSTS)
        opcode = generator.choice([gm.READ] * 8 + [gm.READ_OWN, gm.WRITE, gm.RELEASE, 9])
        block = generator.choice(blocks)
        spid = spid_of(host) if generator.random() > 0.03 else 0xFFF
        trace.request(index % 4, block << 8 | generator.getrandbits(8), spid,
                      opcode, index & 0xFFFF, gap=5)


@pytest.mark.parametrize("ways", WAYS)
def test_trace_of_the_model_passes(ways):
    trace = Trace(ways)
    trace.configure()
    traffic(trace)
    trace.write(gm.INJECT, 1 | 2 << 2 | 5 << 8)
    trace.read(gm.INJECT)
    for index in range(6):
        trace.request(0, (0x40 + index) << 8, spid_of(8), gm.READ, index, gap=20)
    trace.read(gm.INJECT)
    trace.read(gm.ERR_COUNT)
    trace.read(gm.INFO)
    code, stdout = run_checker(trace.text())
    compared, skipped, mismatches = summary(stdout)
    assert code == 0, stdout
    assert mismatches == 0 and compared > 400
    assert f"directory ways {ways}," in stdout


def test_checker_takes_the_way_count_from_the_first_info_read():
    trace = Trace(5)
    trace.configure()
    for tag in range(8):
        trace.request(tag % 4, block_in_set(0x3C, tag) << 8, spid_of(6), gm.READ, tag, gap=30)
    text = trace.text()
    code, stdout = run_checker(text)
    assert code == 0, stdout
    assert "directory ways 5," in stdout

    first = next(line for line in text.splitlines() if " R 0 " in line)
    assert first.split()[-2] == f"{info(5):x}"
    four = text.replace(first, first[:-len(f"{info(5):x} 0")] + f"{info(4):x} 0")
    code, stdout = run_checker(four)
    assert code == 1 and "directory ways 4," in stdout


@pytest.mark.parametrize("value", [info(2), info(7), info(0), info(15)])
def test_checker_refuses_a_way_count_it_cannot_model(value):
    trace = Trace()
    trace.configure()
    traffic(trace, count=20)
    text = trace.text()
    first = next(line for line in text.splitlines() if " R 0 " in line)
    words = first.split()
    words[-2] = f"{value:x}"
    code, stdout = run_checker(text.replace(first, " ".join(words)))
    assert code == 2
    assert f"gives {value & 0xF} directory ways" in stdout
    assert "3 to 6" in stdout


def test_checker_refuses_a_trace_without_an_info_read():
    trace = Trace()
    trace.configure()
    traffic(trace, count=20)
    lines = [line for line in trace.text().splitlines() if " R 0 " not in line]
    code, stdout = run_checker("\n".join(lines) + "\n")
    assert code == 2 and "no INFO read" in stdout
    failed = ["TRACE APB 1 R 0 0 1"] + lines
    code, stdout = run_checker("\n".join(failed) + "\n")
    assert code == 2 and "no INFO read" in stdout


def test_model_refuses_a_way_count_outside_three_to_six():
    for ways in (2, 7):
        with pytest.raises(ValueError):
            gm.Gfd(ways)


def test_checker_fails_on_one_wrong_status():
    trace = Trace()
    trace.configure()
    traffic(trace, count=100)
    text = trace.text()
    lines = text.splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith("TRACE RES"))
    words = lines[index].split()
    words[-1] = f"{int(words[-1], 16) ^ 1 << 12:x}"
    lines[index] = " ".join(words)
    code, stdout = run_checker("\n".join(lines) + "\n")
    assert code != 0
    assert summary(stdout)[2] == 1


def test_checker_fails_on_a_wrong_mask():
    trace = Trace()
    trace.configure()
    for host in (1, 9, 17):
        trace.request(0, 0x5500, spid_of(host), gm.READ, host, gap=30)
    trace.request(1, 0x5500, spid_of(2), gm.READ_OWN, 7, gap=30)
    lines = trace.text().splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith("TRACE INV"))
    words = lines[index].split()
    assert int(words[4], 16) == 1 << 1 | 1 << 9 | 1 << 17
    words[4] = f"{1 << 9 | 1 << 17:x}"
    lines[index] = " ".join(words)
    code, stdout = run_checker("\n".join(lines) + "\n")
    assert code == 1 and "mask" in stdout


def test_checker_rejects_empty_and_unreadable_input():
    code, stdout = run_checker("nothing here\n")
    assert code != 0 and "no TRACE line" in stdout
    code, stdout = run_checker("TRACE ACC 5 0 zz 1 0 0\n")
    assert code != 0 and "cannot parse" in stdout
    code, stdout = run_checker("TRACE ACC 5 7 0 1 0 0\n")
    assert code != 0


def test_table_write_applies_only_after_its_transfer():
    trace = Trace()
    trace.configure(shared=False)
    trace.request(0, 0x100, spid_of(3), gm.WRITE, 1, gap=1)
    trace.write(gm.GRANT_BASE, 0)
    trace.request(0, 0x100, spid_of(3), gm.WRITE, 2, gap=1)
    text = trace.text()
    assert run_checker(text)[0] == 0
    statuses = [line for line in text.splitlines() if line.startswith("TRACE RES")]
    assert [int(line.split()[-1], 16) & 0xF for line in statuses] == [gm.OK, gm.DENIED]

    lines = text.splitlines()
    apb = next(i for i, line in enumerate(lines) if " W 8000 0 " in line + " ")
    cycle = int(lines[apb].split()[2])
    moved = []
    for line in lines:
        words = line.split()
        if words[1] == "APB" and words[3:6] == ["W", "8000", "0"]:
            words[2] = str(cycle - 60)
        moved.append(" ".join(words))
    code, stdout = run_checker("\n".join(moved) + "\n")
    assert code == 1


def race_lines(read_first, start):
    """A read in bank 3 against a probe of the same block, in either order."""
    g = configure(gm.Gfd())
    block = 0x4242
    first, _ = read(g, 5, block)
    if read_first:
        reader, _ = read(g, 12, block, port=1)
        owner, messages = read(g, 5, block, port=0, opcode=gm.READ_OWN, tag=9)
    else:
        owner, messages = read(g, 5, block, port=0, opcode=gm.READ_OWN, tag=9)
        reader, _ = read(g, 12, block, port=1)
    later, _ = read(g, 12, block, port=1, tag=1)
    lines = [f"TRACE ACC {start} 2 {block << 8:x} {spid_of(5):x} 0 0",
             f"TRACE RES {start + 11} 2 {first.dpa:x} 3 0 {first.status:x}",
             f"TRACE ACC {start + 100} 0 {block << 8:x} {spid_of(5):x} 1 9",
             f"TRACE ACC {start + 101} 1 {block << 8:x} {spid_of(12):x} 0 0",
             f"TRACE RES {start + 111} 0 {owner.dpa:x} 3 9 {owner.status:x}",
             f"TRACE RES {start + 112} 1 {reader.dpa:x} 3 0 {reader.status:x}",
             "TRACE " + message_text(messages[0]).replace("INV ", f"INV {start + 114} ")]
    follow = [f"TRACE ACC {start + 300} 1 {block << 8:x} {spid_of(12):x} 0 1",
              f"TRACE RES {start + 311} 1 {later.dpa:x} 3 1 {later.status:x}"]
    return lines, follow, messages[0], later


@pytest.mark.parametrize("read_first", [False, True])
def test_read_against_a_probe_passes_in_either_order(read_first):
    configuration = Trace()
    configuration.configure()
    start = configuration.cycle + 100
    lines, follow, message, later = race_lines(read_first, start)
    assert bool(message.mask & 1 << 12) == read_first
    assert bool(later.status & gm.HIT) != read_first
    text = configuration.text() + "\n".join(lines) + "\n"
    code, stdout = run_checker(text)
    assert code == 0, stdout
    assert summary(stdout)[1:] == (0, 0)
    code, stdout = run_checker(text + "\n".join(follow) + "\n")
    assert code == 0, stdout
    assert summary(stdout)[1:] == (0, 0)

    _, other_follow, _, _ = race_lines(not read_first, start)
    code, stdout = run_checker(text + "\n".join(other_follow) + "\n")
    assert code == 1, stdout


@pytest.mark.parametrize("ways", WAYS)
def test_swapped_evictions_from_two_ports_are_resolved(ways):
    configuration = Trace(ways)
    configuration.configure()
    g = configure(gm.Gfd(ways))
    set_index = 0x21
    fill = [block_in_set(set_index, tag) for tag in range(ways)]
    lines = []
    cycle = configuration.cycle + 100
    for block in fill:
        result, _ = read(g, 1, block)
        lines += [f"TRACE ACC {cycle} 0 {block << 8:x} {spid_of(1):x} 0 0",
                  f"TRACE RES {cycle + 11} 0 {result.dpa:x} 3 0 {result.status:x}"]
        cycle += 30
    newcomers = [block_in_set(set_index, 0x70), block_in_set(0x5, 0x71)]
    later = block_in_set(0x5, 0x72)
    for tag in range(ways):
        read(g, 1, block_in_set(0x5, 0x100 + tag))
        lines += [f"TRACE ACC {cycle} 0 {block_in_set(0x5, 0x100 + tag) << 8:x} {spid_of(1):x} 0 0",
                  "TRACE RES {} 0 {:x} 3 0 {:x}".format(cycle + 11, block_in_set(0x5, 0x100 + tag) << 8,
                                                         gm.status_word(0, gm.SHR | gm.ALC, 1, spid_of(1), 0, 0))]
        cycle += 30
    # both results leave in cycle 12, so either port may have gone first, and the design took port 1's
    second, second_messages = read(g, 2, newcomers[1])
    first, first_messages = read(g, 2, newcomers[0])
    lines += [f"TRACE ACC {cycle} 0 {newcomers[0] << 8:x} {spid_of(2):x} 0 5",
              f"TRACE ACC {cycle} 1 {newcomers[1] << 8:x} {spid_of(2):x} 0 6",
              f"TRACE RES {cycle + 12} 0 {first.dpa:x} 3 5 {first.status:x}",
              f"TRACE RES {cycle + 12} 1 {second.dpa:x} 3 6 {second.status:x}",
              "TRACE " + message_text(second_messages[0]).replace("INV ", f"INV {cycle + 13} "),
              "TRACE " + message_text(first_messages[0]).replace("INV ", f"INV {cycle + 14} "),
              f"TRACE APB {cycle + 300} R 0 {info(ways):x} 0"]
    assert first_messages[0].block == fill[1]
    code, stdout = run_checker(configuration.text() + "\n".join(lines) + "\n")
    assert code == 0, stdout
    assert summary(stdout)[2] == 0


def access_lines(cycle, port, host, block, opcode, tag, result, latency=11):
    return [f"TRACE ACC {cycle} {port:x} {block << 8:x} {spid_of(host):x} {opcode:x} {tag:x}",
            f"TRACE RES {cycle + latency} {port:x} {result.dpa:x} {result.partition:x} {tag:x} {result.status:x}"]


def inv_line(cycle, message):
    return "TRACE " + message_text(message).replace("INV ", f"INV {cycle} ")


def test_result_cycles_give_the_order_of_two_ports_on_one_bank():
    configuration = Trace()
    configuration.configure()
    g = configure(gm.Gfd())
    block = block_in_set(0x44, 0x9)
    cycle = configuration.cycle + 100

    # port 1 went first: its result leaves a cycle before port 0's
    first, _ = read(g, 2, block, port=1, tag=1)
    second, _ = read(g, 1, block, port=0, tag=2)
    assert first.status & gm.ALC and second.status & gm.HIT
    lines = access_lines(cycle, 0, 1, block, gm.READ, 2, second, latency=12)
    lines += access_lines(cycle, 1, 2, block, gm.READ, 1, first, latency=11)
    lines.append(f"TRACE APB {cycle + 200} R 0 {info(gm.DIR_WAYS):x} 0")
    text = configuration.text() + "\n".join(lines) + "\n"
    code, stdout = run_checker(text)
    assert code == 0, stdout

    # port 0 first would have put its slot in cycle 3 and port 1's after it
    other = configure(gm.Gfd())
    second, _ = read(other, 1, block, port=0, tag=2)
    first, _ = read(other, 2, block, port=1, tag=1)
    lines = access_lines(cycle, 0, 1, block, gm.READ, 2, second, latency=12)
    lines += access_lines(cycle, 1, 2, block, gm.READ, 1, first, latency=11)
    lines.append(f"TRACE APB {cycle + 200} R 0 {info(gm.DIR_WAYS):x} 0")
    code, stdout = run_checker(configuration.text() + "\n".join(lines) + "\n")
    assert code == 1 and "mismatch" in stdout


def test_result_before_cycle_ten_fails():
    trace = Trace()
    trace.configure()
    trace.request(0, 0x100, spid_of(3), gm.WRITE, 1, gap=40)
    text = trace.text()
    assert run_checker(text)[0] == 0
    line = next(line for line in text.splitlines() if line.startswith("TRACE RES"))
    words = line.split()
    words[2] = str(int(words[2]) - 1)
    code, stdout = run_checker(text.replace(line, " ".join(words)))
    assert code == 1 and "valid in cycle 9, before cycle 10" in stdout


def test_allocation_order_shown_only_by_a_later_eviction_is_found():
    configuration = Trace()
    configuration.configure()
    g = configure(gm.Gfd())
    set_index = 0x21
    blocks = [block_in_set(set_index, tag) for tag in range(8)]
    lines = []
    cycle = configuration.cycle + 100
    for tag in range(2):
        result, _ = read(g, 1, blocks[tag], tag=tag)
        lines += access_lines(cycle, 0, 1, blocks[tag], gm.READ, tag, result)
        cycle += 30

    # both results leave in cycle 12, so either port may have gone first, and the design took port 1's
    second, _ = read(g, 2, blocks[3], port=1, tag=3)
    first, _ = read(g, 1, blocks[2], port=0, tag=2)
    lines += access_lines(cycle, 0, 1, blocks[2], gm.READ, 2, first, latency=12)
    lines += access_lines(cycle, 1, 2, blocks[3], gm.READ, 3, second, latency=12)
    cycle += 30
    for index in range(8):
        result, _ = read(g, 1, blocks[0], tag=0x10 + index)
        lines += access_lines(cycle, 0, 1, blocks[0], gm.READ, 0x10 + index, result)
        cycle += 20
    evicted = []
    for tag in range(4, 7):
        result, messages = read(g, 3, blocks[tag], tag=tag)
        lines += access_lines(cycle, 0, 3, blocks[tag], gm.READ, tag, result)
        lines.append(inv_line(cycle + 12, messages[0]))
        evicted.append(messages[0].block)
        cycle += 30
    assert evicted == [blocks[0], blocks[1], blocks[3]]
    lines.append(f"TRACE APB {cycle + 200} R 0 {info(gm.DIR_WAYS):x} 0")

    text = configuration.text() + "\n".join(lines) + "\n"
    code, stdout = run_checker(text)
    assert code == 0, stdout
    assert summary(stdout)[1:] == (0, 0)
    wrong = text.replace(f"INV {cycle - 30 + 12} {blocks[3]:x} ", f"INV {cycle - 30 + 12} {blocks[1]:x} ")
    assert wrong != text
    assert run_checker(wrong)[0] == 1


def test_grant_order_pulls_back_a_read_for_ownership_held_at_its_result_port():
    configuration = Trace()
    configuration.configure()
    g = configure(gm.Gfd())
    cycle = configuration.cycle + 100
    block = 0x3377
    other = 0x3378

    # the first result waits sixty cycles at a result port held not ready, and
    # the read of the second block by a host of the same bank follows its grant
    owner, owner_messages = read(g, 1, block, port=0, opcode=gm.READ_OWN, tag=1)
    later, later_messages = read(g, 9, other, port=1, opcode=gm.READ_OWN, tag=2)
    reader, _ = read(g, 10, other, port=2, tag=3)
    assert later.status & gm.ALC and reader.status & gm.HIT
    lines = access_lines(cycle, 0, 1, block, gm.READ_OWN, 1, owner, latency=70)
    lines += access_lines(cycle + 5, 1, 9, other, gm.READ_OWN, 2, later)
    lines += access_lines(cycle + 20, 2, 10, other, gm.READ, 3, reader)
    lines += [inv_line(cycle + 13, owner_messages[0]), inv_line(cycle + 18, later_messages[0]),
              f"TRACE APB {cycle + 300} R 0 {info(gm.DIR_WAYS):x} 0"]
    text = configuration.text() + "\n".join(lines) + "\n"
    code, stdout = run_checker(text)
    assert code == 0, stdout
    assert summary(stdout)[1:] == (0, 0)

    wrong = text.replace(f"{reader.status:x}\n", f"{reader.status ^ gm.HIT ^ gm.ALC:x}\n")
    assert run_checker(wrong)[0] == 1


def lost_message_trace(passing):
    """A granted read for ownership whose message is still queued when a core reset comes."""
    trace = Trace()
    trace.configure()
    result, messages = trace.request(0, 0x4400, spid_of(3), gm.READ_OWN, 0x77, gap=20)
    lost = "TRACE " + message_text(messages[0])
    for index in range(passing):
        trace.request(1, (0x500 + index) << 8, spid_of(5), gm.READ_OWN, index, gap=4)
    trace.cycle += 100
    lines = [line for line in trace.text().splitlines()
             if not (line.startswith("TRACE INV") and line.split(" ", 3)[3] == lost.split(" ", 2)[2])]
    assert len(lines) == len(trace.text().splitlines()) - 1
    lines += [f"TRACE RST {trace.cycle} core assert", f"TRACE RST {trace.cycle + 100} core release"]
    return "\n".join(lines) + "\n"


def test_message_lost_in_a_core_reset_while_the_port_was_held():
    code, stdout = run_checker(lost_message_trace(20))
    assert code == 0, stdout
    assert summary(stdout)[1] >= 1
    code, stdout = run_checker(lost_message_trace(130))
    assert code == 1 and "no probe message for block 00000044" in stdout


def test_core_reset_drops_requests_and_answers_apb_with_slverr():
    trace = Trace()
    trace.configure()
    trace.request(0, 0x100, spid_of(3), gm.READ, 1)
    trace.request(1, 0x100, spid_of(7), gm.READ, 2)
    text = [line for line in trace.text().splitlines()
            if line.split()[1] != "RES" or line.split()[3] != "1"]
    cycle = trace.cycle + 2
    text += [f"TRACE RST {cycle} core assert",
             f"TRACE APB {cycle + 100} W 100 80000555 1",
             f"TRACE RST {cycle + 200} core release"]
    code, stdout = run_checker("\n".join(text) + "\n")
    assert code == 0, stdout

    bad = text[:-2] + [f"TRACE APB {cycle + 100} W 100 80000555 0", text[-1]]
    code, stdout = run_checker("\n".join(bad) + "\n")
    assert code == 1

    after = text + [f"TRACE ACC {cycle + 600} 0 100 {spid_of(3):x} 2 3",
                    f"TRACE RES {cycle + 611} 0 0 0 3 {gm.status_word(gm.NO_HOST, 0, 0, spid_of(3), 2, 0):x}"]
    code, stdout = run_checker("\n".join(after) + "\n")
    assert code == 0, stdout
    early = text + [f"TRACE ACC {cycle + 300} 0 100 {spid_of(3):x} 2 3"]
    assert run_checker("\n".join(early) + "\n")[0] == 1


def test_dropped_write_at_an_apb_reset_may_have_been_applied():
    trace = Trace()
    trace.configure(shared=False)
    base = trace.text()
    cycle = trace.cycle + 50
    applied = base + "\n".join([
        f"TRACE RST {cycle} apb assert",
        f"TRACE RST {cycle + 30} apb release",
        f"TRACE APB {cycle + 100} R 104 80000aaa 0",
        f"TRACE ACC {cycle + 150} 0 0 aaa 2 1",
        f"TRACE RES {cycle + 161} 0 0 3 1 {gm.status_word(0, 0, 1, 0xAAA, 2, 0):x}",
    ]) + "\n"
    code, stdout = run_checker(applied)
    assert code == 0, stdout
    twice = applied + f"TRACE APB {cycle + 300} R 108 80000bbb 0\n"
    assert run_checker(twice)[0] == 1


def reordered_trace(seed, cycles=600, ways=gm.DIR_WAYS):
    """Traffic as a design may legally order it: each bank takes one slot a
    cycle a few cycles late, ports interleave freely, probe parts wait for free
    slots, and each result leaves eight cycles or more after its slot."""
    generator = random.Random(seed)
    tables = configure(gm.Gfd(ways))
    tables.banks[5].grant = [0] * gm.GRANT_ROWS
    lines = []
    configuration = Trace(ways)
    configuration.configure()
    configuration.write(gm.GRANT_BASE | 5 << 12, 0)
    configuration.write(gm.GRANT_BASE | 5 << 12 | 4, 0)
    configuration.write(gm.GRANT_BASE | 5 << 12 | 8, 0)
    configuration.write(gm.GRANT_BASE | 5 << 12 | 12, 0)
    start = configuration.cycle + 50
    blocks = [generator.getrandbits(8) | generator.choice([0, 0x100, 0x200]) for _ in range(12)]
    requests = []
    for cycle in range(start, start + cycles):
        for port in generator.sample(range(gm.PORTS), gm.PORTS):
            if generator.random() < 0.5:
                continue
            host = generator.randrange(gm.HOSTS)
            opcode = generator.choice([gm.READ] * 6 + [gm.READ_OWN, gm.WRITE, gm.RELEASE, gm.RELEASE])
            block = generator.choice(blocks)
            tag = len(requests) & 0xFFFF
            front = tables.front(block << 8, spid_of(host), opcode, tag)
            requests.append((cycle, port, front, block))
            lines.append((cycle, 0, f"TRACE ACC {cycle} {port:x} {block << 8:x} {spid_of(host):x} {opcode:x} {tag:x}"))

    counter = 0
    chains = {}
    busy = set()
    own_time = {}
    slots = defaultdict(list)
    for cycle, port, front, block in requests:
        if front.probes:
            front.probe = counter
            counter = (counter + 1) % gm.PROBE_NUMBERS
    for number, (cycle, port, front, block) in enumerate(requests):
        if not front.directory:
            continue
        for bank in range(gm.BANKS):
            if bank != front.bank and not front.probes:
                continue
            time = cycle + 3 + generator.randrange(4)
            keys = [("port", port)] if bank == front.bank else []
            if front.probes:
                keys.append(("probe", bank))
            for key in keys:
                time = max(time, chains.get(key, 0) + 1)
            while (bank, time) in busy:
                time += 1
            busy.add((bank, time))
            for key in keys:
                chains[key] = time
            if bank == front.bank:
                own_time[number] = time
            slots[bank].append((time, number, bank == front.bank))

    own = {}
    answers = defaultdict(dict)
    inv = []
    for bank in range(gm.BANKS):
        directory = gm.Bank(bank, ways)
        for time, number, is_own in sorted(slots[bank]):
            cycle, port, front, block = requests[number]
            if is_own:
                lookup = directory.request(front.host, front.opcode, front.granted, front.block, front.partition)
                own[number] = lookup
                if lookup.eviction:
                    inv.append((time + 2, 0, gm.eviction_message(bank, lookup.eviction)))
            else:
                lookup = directory.probe_part(front.block, front.granted)
            answers[number][bank] = (time, lookup)
    for number, (cycle, port, front, block) in enumerate(requests):
        if front.probes and front.granted:
            latest = max(time for time, _ in answers[number].values())
            message = gm.probe_message(front, {bank: lookup for bank, (_, lookup) in answers[number].items()})
            inv.append((latest + 3, 1, message))

    last = {}
    for number, (cycle, port, front, block) in enumerate(requests):
        result = gm.result_of(port, front, own.get(number))
        out = max(cycle + 11, own_time.get(number, 0) + 8, last.get(port, 0) + 1)
        last[port] = out
        lines.append((out, 1, f"TRACE RES {out} {port:x} {result.dpa:x} {result.partition:x} {result.tag:x} {result.status:x}"))
    out = 0
    for time, _, message in sorted(inv, key=lambda item: (item[0], item[1])):
        out = max(int(time) + 1, out + 1)
        lines.append((out, 2, "TRACE " + message_text(message).replace("INV ", f"INV {out} ")))
    lines.append((start + cycles + 400, 3, f"TRACE APB {start + cycles + 400} R 0 {info(ways):x} 0"))
    text = configuration.text() + "\n".join(line for _, _, line in sorted(lines)) + "\n"
    return text


@pytest.mark.parametrize("seed,ways", [(1, 4), (2, 3), (3, 5), (4, 6)])
def test_legal_reordering_passes_and_corruption_fails(seed, ways):
    text = reordered_trace(seed, ways=ways)
    code, stdout = run_checker(text)
    compared, skipped, mismatches = summary(stdout)
    assert code == 0, stdout
    assert compared > 1000 and mismatches == 0

    lines = text.splitlines()
    generator = random.Random(seed)
    probes = [i for i, line in enumerate(lines)
              if line.startswith("TRACE INV") and line.split()[-1] == "1"]
    index = generator.choice(probes)
    words = lines[index].split()
    words[5] = f"{int(words[5], 16) ^ 0xFFFF:x}"
    lines[index] = " ".join(words)
    code, stdout = run_checker("\n".join(lines) + "\n")
    assert code == 1


def test_checker_fails_on_a_wrong_error_count():
    trace = Trace()
    trace.configure()
    trace.write(gm.INJECT, 1 | 0 << 2 | 3 << 8)
    trace.request(0, 0x300, spid_of(1), gm.READ, 1, gap=40)
    trace.request(0, 0x300, spid_of(2), gm.READ, 2, gap=40)
    trace.cycle += 100
    trace.read(gm.ERR_COUNT)
    trace.read(gm.INJECT)
    text = trace.text()
    assert "R 14 1 0" in text
    code, stdout = run_checker(text)
    assert code == 0, stdout
    code, stdout = run_checker(text.replace("R 14 1 0", "R 14 2 0"))
    assert code == 1 and "0014" in stdout
