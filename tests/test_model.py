import struct
import sys
from contextlib import contextmanager
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import monza_rb_model as m  # noqa: E402


# every case runs twice: as written, and on a wrong input that its checks must catch
@contextmanager
def outcome(wrong):
    if wrong:
        with pytest.raises(AssertionError):
            yield
    else:
        yield


cases = pytest.mark.parametrize("wrong", [False, True], ids=["right", "wrong"])


def fields(descriptor):
    return (descriptor.nz_start, descriptor.first_row, descriptor.nz_count,
            descriptor.row_span, int(descriptor.first_split), int(descriptor.last_split))


def run_pointers(pointers, first_row=0, chunk_size=16, result_base=0, **packet):
    model = m.Model()
    beats = [m.config_beat(first_row, len(pointers) - 1, result_base, chunk_size)]
    beats += m.pointer_beats(pointers, **packet)
    ranges = model.run(beats)
    return model, ranges


def single_range(pointers, **kwargs):
    model, ranges = run_pointers(pointers, **kwargs)
    assert len(ranges) == 1
    return model, ranges[0]


def f32(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


# chunk cuts

@cases
def test_empty_row_at_cut(wrong):
    pointers = [1000, 1016, 1016, 1020, 1040]
    if wrong:
        pointers[1] = 1015
    _, rng = single_range(pointers, first_row=100, result_base=0x1000)
    with outcome(wrong):
        assert [fields(d) for d in rng.descriptors[0]] == [
            (1000, 100, 16, 1, 0, 0),
            (1016, 101, 16, 3, 0, 1),
            (1032, 103, 8, 1, 1, 1),
        ]
        assert {r: (s.chunks, s.address) for r, s in rng.split_rows.items()} == {
            103: (2, 0x1000 + 4 * 103)}
        assert all(d.beat == 1 for d in rng.descriptors[0])
        assert [d.order for d in rng.descriptors[0]] == [0, 1, 2]


@cases
def test_empty_row_after_last_cut(wrong):
    pointers = [0, 16, 16]
    if wrong:
        pointers[2] = 17
    _, rng = single_range(pointers, first_row=7)
    with outcome(wrong):
        assert [fields(d) for d in rng.descriptors[0]] == [
            (0, 7, 16, 1, 0, 0),
            (16, 8, 0, 1, 0, 0),
        ]
        assert rng.split_rows == {}


@cases
def test_stripe_of_empty_rows(wrong):
    pointers = [500, 500, 500, 500]
    if wrong:
        pointers[3] = 501
    _, rng = single_range(pointers, first_row=40)
    with outcome(wrong):
        assert [fields(d) for d in rng.descriptors[0]] == [(500, 40, 0, 3, 0, 0)]
        assert rng.split_rows == {}
        assert m.result_beats([]) == [(0, 0x0000, 1)]


@cases
def test_stripe_ending_at_cut(wrong):
    pointers = [0, 10, 32]
    if wrong:
        pointers[2] = 33
    _, rng = single_range(pointers, first_row=5)
    with outcome(wrong):
        assert [fields(d) for d in rng.descriptors[0]] == [
            (0, 5, 16, 2, 0, 1),
            (16, 6, 16, 1, 1, 1),
        ]
        assert {r: s.chunks for r, s in rng.split_rows.items()} == {6: 2}


@cases
def test_stripe_ending_at_cut_then_empty_row(wrong):
    pointers = [0, 10, 32, 32]
    if wrong:
        pointers[3] = 31
    model, rng = single_range(pointers, first_row=5)
    with outcome(wrong):
        assert [fields(d) for d in rng.descriptors[0]] == [
            (0, 5, 16, 2, 0, 1),
            (16, 6, 16, 1, 1, 1),
            (32, 7, 0, 1, 0, 0),
        ]
        assert model.flags == 0


@cases
def test_row_spanning_many_chunks(wrong):
    # row 2 spans chunks 0 to 3; the chunks in its middle give one partial each
    pointers = [0, 3, 60, 64]
    if wrong:
        pointers[3] = 65
    _, rng = single_range(pointers, first_row=0, chunk_size=16)
    with outcome(wrong):
        assert [fields(d) for d in rng.descriptors[0]] == [
            (0, 0, 16, 2, 0, 1),
            (16, 1, 16, 1, 1, 1),
            (32, 1, 16, 1, 1, 1),
            (48, 1, 16, 2, 1, 0),
        ]
        assert [d.partial_rows() for d in rng.descriptors[0]] == [[1], [1], [1], [1]]
        assert rng.split_rows[1].chunks == 4


# row counts and stripes

def counted(lengths, chunk_size=16):
    return single_range(m.pointers_from_lengths(lengths), chunk_size=chunk_size)[1]


@cases
def test_one_row(wrong):
    rng = counted([10] * (2 if wrong else 1))
    with outcome(wrong):
        assert [fields(d) for d in rng.descriptors[0]] == [(0, 0, 10, 1, 0, 0)]
        assert rng.descriptors[0][0].beat == 1
        assert sum(len(v) for v in rng.descriptors.values()) == 1


@cases
def test_63_rows(wrong):
    rng = counted([10] * (64 if wrong else 63))
    with outcome(wrong):
        assert len(rng.pointer_beats) == 8
        assert len(rng.descriptors[0]) == 40
        assert all(not rng.descriptors[n] for n in range(1, 8))
        assert sum(d.nz_count for d in rng.descriptors[0]) == 630
        assert fields(rng.descriptors[0][-1]) == (624, 62, 6, 1, 1, 1)
        assert rng.descriptors[0][-1].beat == 8


@cases
def test_64_rows(wrong):
    rng = counted([10] * (65 if wrong else 64))
    with outcome(wrong):
        assert len(rng.pointer_beats) == 9
        assert [fields(d) for d in rng.descriptors[1]] == [(630, 63, 10, 1, 0, 0)]
        assert rng.descriptors[1][0].beat == 9


@cases
def test_65_rows(wrong):
    rng = counted([10] * (66 if wrong else 65))
    with outcome(wrong):
        assert [fields(d) for d in rng.descriptors[1]] == [
            (630, 63, 16, 2, 0, 1),
            (646, 64, 4, 1, 1, 1),
        ]
        assert rng.split_rows[64].chunks == 2
        assert rng.split_rows[64].port == 1


@cases
def test_100_rows(wrong):
    rng = counted([10] * (101 if wrong else 100))
    with outcome(wrong):
        assert len(rng.pointer_beats) == 13
        port = rng.descriptors[1]
        assert len(port) == 24
        assert fields(port[-1]) == (998, 99, 2, 1, 1, 1)
        assert port[-1].beat == 13
        assert len(rng.descriptors[0]) == 40


@cases
def test_stripes_go_round_robin(wrong):
    # 600 rows is ten stripes; stripes 8 and 9 return to ports 0 and 1
    rng = counted([1] * (700 if wrong else 600), chunk_size=64)
    with outcome(wrong):
        assert [len(rng.descriptors[n]) for n in range(8)] == [2, 2, 1, 1, 1, 1, 1, 1]
        assert [d.stripe for d in rng.descriptors[0]] == [0, 8]
        assert fields(rng.descriptors[1][1]) == (575, 575, 25, 25, 0, 0)


@cases
def test_descriptor_word(wrong):
    model = m.Model()
    beats = m.range_packet(5, [20, 20]) + m.range_packet(9, [30 if wrong else 40])
    first, second = model.run(beats)
    port = first.descriptors[0] + second.descriptors[0]
    with outcome(wrong):
        # the sequence runs on across ranges
        assert [d.sequence for d in port] == [0, 1, 2, 3, 4, 5]
        assert port[-1].word() == (32 | 9 << 32 | 8 << 64 | 1 << 71 | 1 << 78 | 1 << 79 | 5 << 80)


@cases
def test_bank_mapping(wrong):
    p = 0x1FFF ^ (1 if wrong else 0)
    with outcome(wrong):
        assert m.bank_entry_tag(p, 4) == (3, 0x7F, 1)
        assert m.bank_entry_tag(p) == m.bank_entry_tag(p, 3)
        assert m.bank_entry_tag(p, 3) == (63 % 3, (3 << 5) | 21, 3)
        assert m.bank_entry_tag(p, 2) == (1, (3 << 5) | 31, 3)
        assert m.slice_of(p) == 7
        # rows of one slice 4096 apart share an entry and differ in tag
        assert m.bank_entry_tag(70)[:2] == m.bank_entry_tag(70 + 4096)[:2]
        assert m.bank_entry_tag(70)[2] != m.bank_entry_tag(70 + 4096)[2]


# malformed input

GOOD = m.range_packet(0, [20, 20], result_base=0x100)


def good_descriptors():
    return [(0, 0, 16, 1, 1, 1), (16, 0, 16, 2, 1, 1), (32, 1, 8, 1, 1, 1)]


@cases
def test_early_tlast(wrong):
    pointers = m.pointers_from_lengths([10] * 1000)
    model = m.Model()
    beats = [m.config_beat(0, 1000, 0, 16)] + m.pointer_beats(pointers)[:4 if wrong else 3]
    beats[-1].last = 1
    ranges = model.run(beats + GOOD)
    with outcome(wrong):
        assert len(ranges) == 2
        assert ranges[0].rows == 23
        assert model.flags == m.FLAG_SHORT
        assert len(ranges[0].descriptors[0]) == 15
        assert ranges[0].descriptors[0][-1].beat == 3
        assert [fields(d) for d in ranges[1].descriptors[0]] == good_descriptors()


@cases
@pytest.mark.parametrize("chunk_size", [0, 15, 65])
def test_chunk_size_rejected(chunk_size, wrong):
    model = m.Model()
    beats = [m.config_beat(0, 2, 0, 16 if wrong else chunk_size)]
    beats += m.pointer_beats([0, 20, 40])
    ranges = model.run(beats + GOOD)
    with outcome(wrong):
        assert len(ranges) == 1
        assert model.flags == m.FLAG_CONFIG
        assert [fields(d) for d in ranges[0].descriptors[0]] == good_descriptors()


@cases
def test_zero_rows_rejected(wrong):
    model = m.Model()
    beats = [m.config_beat(0, 1 if wrong else 0, 0, 16)] + m.pointer_beats([0, 5])
    ranges = model.run(beats + GOOD)
    with outcome(wrong):
        assert len(ranges) == 1
        assert model.flags == m.FLAG_CONFIG


@cases
def test_tlast_on_config(wrong):
    model = m.Model()
    ranges = model.run([m.config_beat(0, 2, 0, 16, last=0 if wrong else 1)] + GOOD)
    with outcome(wrong):
        assert len(ranges) == 1
        assert model.flags == m.FLAG_CONFIG
        assert [fields(d) for d in ranges[0].descriptors[0]] == good_descriptors()


@cases
def test_packet_without_config(wrong):
    model = m.Model()
    beats = m.pointer_beats([0, 1, 2, 3, 4, 5, 6, 7, 8, 9])
    if wrong:
        beats = beats[:1]
        beats[0].last = 0
    ranges = model.run(beats + GOOD)
    with outcome(wrong):
        assert len(ranges) == 1
        assert model.flags == m.FLAG_NO_CONFIG
        assert [fields(d) for d in ranges[0].descriptors[0]] == good_descriptors()


@cases
def test_beats_after_last_pointer(wrong):
    model = m.Model()
    pointers = m.pointers_from_lengths([3] * 10)
    beats = [m.config_beat(0, 10, 0, 16)] + m.pointer_beats(pointers + [0] * 14, filler=0)
    if wrong:
        beats = beats[:2]
        beats[-1].last = 1
    ranges = model.run(beats + GOOD)
    with outcome(wrong):
        assert model.flags == m.FLAG_LONG
        assert len(beats) == 5
        assert ranges[0].rows == 10
        assert [fields(d) for d in ranges[0].descriptors[0]] == [
            (0, 0, 16, 6, 0, 1), (16, 5, 14, 5, 1, 0)]
        assert [fields(d) for d in ranges[1].descriptors[0]] == good_descriptors()


@cases
def test_ignored_lanes_and_fields(wrong):
    # lanes past pointer N and config bits 255:103 are ignored, so lower values there set nothing
    model = m.Model()
    pointers = [100, 120, 1 if wrong else 140]
    beats = [m.config_beat(0, 2, 0, 16, ignored=(1 << 153) - 1)]
    beats += m.pointer_beats(pointers, filler=1)
    ranges = model.run(beats)
    with outcome(wrong):
        assert model.flags == 0
        assert [fields(d) for d in ranges[0].descriptors[0]] == [
            (100, 0, 16, 1, 1, 1), (116, 0, 16, 2, 1, 1), (132, 1, 8, 1, 1, 1)]


@cases
def test_lower_pointer(wrong):
    pointers = [100, 150, 120, 200]
    if wrong:
        pointers[2] = 150
    _, rng = single_range(pointers)
    with outcome(wrong):
        assert rng.flags == m.FLAG_ORDER
        assert rng.lengths == [0, 50, 0, 80]
        assert [fields(d) for d in rng.descriptors[0]] == [
            (100, 0, 16, 1, 1, 1),
            (116, 0, 16, 1, 1, 1),
            (132, 0, 16, 1, 1, 1),
            (148, 0, 16, 3, 1, 1),
            (164, 2, 16, 1, 1, 1),
            (180, 2, 16, 1, 1, 1),
            (196, 2, 16, 1, 1, 1),
            (212, 2, 16, 1, 1, 1),
            (228, 2, 2, 1, 1, 1),
        ]
        assert {r: s.chunks for r, s in rng.split_rows.items()} == {0: 4, 2: 6}


@cases
def test_nz_start_wraps_after_lower_pointer(wrong):
    pointers = [0xFFFFFFF0, 0xFFFFFFFF, 5, 100]
    if wrong:
        pointers[0] = 0xFFFFFFEF
    _, rng = single_range(pointers, chunk_size=64)
    with outcome(wrong):
        assert rng.flags == m.FLAG_ORDER
        assert [fields(d) for d in rng.descriptors[0]] == [
            (0xFFFFFFF0, 0, 64, 3, 0, 1), (0x00000030, 2, 46, 1, 1, 1)]


@cases
def test_config_inside_packet_is_a_pointer_beat(wrong):
    model = m.Model()
    beats = [m.config_beat(0, 10, 0, 16)] + m.pointer_beats(m.pointers_from_lengths([3] * 10))
    beats[2].user = 1
    if wrong:
        beats[1].last = 1
    ranges = model.run(beats)
    with outcome(wrong):
        assert model.flags == 0
        assert len(ranges) == 1 and ranges[0].rows == 10


@cases
def test_row_numbers_and_addresses_wrap(wrong):
    base = 0 if wrong else 0xFFFFFFF0
    _, rng = single_range([0, 20, 40], first_row=0xFFFFFFFF, result_base=base)
    with outcome(wrong):
        assert [d.first_row for d in rng.descriptors[0]] == [0xFFFFFFFF, 0xFFFFFFFF, 0]
        assert rng.split_rows[0xFFFFFFFF].address == 0xFFFFFFEC
        assert rng.split_rows[0].address == 0xFFFFFFF0



# stepping c1: 32 credits, and flags cleared by the edge that takes a configuration beat

def lower_range(surplus=False):
    # rows 0 and 2 split, and the second pointer lower than the first, which sets bit 3
    return [m.config_beat(0, 3, 0, 16)] + m.pointer_beats([100, 150, 120, 200] + [0] * (8 if surplus else 0))


def no_config_packet():
    # a packet whose first beat has tuser = 0, and a beat with tuser = 1 inside it
    beats = m.pointer_beats([0] * 16)
    beats[1].user = 1
    return beats


STRAY = (3, 0, f32(1.0))


@cases
def test_c1_credits_after_reset(wrong):
    # 33 chunks on port 0: the 33rd waits with 32 outstanding and no credit returned
    model = m.Model(stepping="c1")
    packet = m.range_packet(0, [16] * (34 if wrong else 33))
    with outcome(wrong):
        assert model.credits == [32] * 8
        for _ in range(2):
            rng, = model.run(packet)
            assert model.credits[0] == 0
            assert [d.sequence for d in model.waiting[0]] == [32]
            assert len(rng.descriptors[0]) == 33
            assert model.credit(0) == [rng.descriptors[0][32]]
            assert model.credit(0) == [] and model.credits[0] == 1
            model.reset()
            assert model.credits == [32] * 8
            assert model.waiting[0] == [] and model.sequence == [0] * 8


@cases
def test_c1_flags_cleared_between_ranges(wrong):
    model = m.Model(stepping="c1")
    first, = model.run(lower_range())
    model.merge(first, [STRAY])
    assert model.flags == m.FLAG_ORDER | m.FLAG_STRAY
    ranges = model.run(GOOD[1:] if wrong else GOOD)
    with outcome(wrong):
        assert len(ranges) == 1
        assert model.flags == 0
        assert [fields(d) for d in ranges[0].descriptors[0]] == good_descriptors()
        # a stray at the edge that takes the configuration, or after it, stays set
        model.merge(first, [STRAY])
        assert model.flags == m.FLAG_STRAY


@cases
def test_c1_flags_kept_within_range(wrong):
    model = m.Model(stepping="c1")
    beats = lower_range(surplus=True)
    if wrong:
        beats.append(m.config_beat(0, 2, 0, 16, last=1))
    rng, = model.run(beats)
    model.merge(rng, [STRAY])
    with outcome(wrong):
        assert rng.rows == 3
        assert model.flags == m.FLAG_ORDER | m.FLAG_LONG | m.FLAG_STRAY
        model.run(GOOD)
        assert model.flags == 0


@cases
@pytest.mark.parametrize("chunk_size, row_count, last", [(65, 2, 0), (16, 0, 0), (16, 2, 1)],
                         ids=["chunk_size", "rows", "tlast"])
def test_c1_config_flag_kept(chunk_size, row_count, last, wrong):
    # a rejected configuration clears the flags of the range before it and keeps its own bit 0
    model = m.Model(stepping="c1")
    model.run(lower_range())
    if wrong:
        chunk_size, row_count, last = 16, 2, 0
    beats = [m.config_beat(0, row_count, 0, chunk_size, last=last)]
    if not last:
        beats += m.pointer_beats([0, 20, 40])
    ranges = model.run(beats)
    with outcome(wrong):
        assert ranges == []
        assert model.flags == m.FLAG_CONFIG


@cases
def test_c1_no_config_flag_kept(wrong):
    # bit 5 set after a configuration beat belongs to its range
    model = m.Model(stepping="c1")
    beats = lower_range() + GOOD + no_config_packet()
    if wrong:
        beats = lower_range() + no_config_packet() + GOOD
    model.run(beats)
    with outcome(wrong):
        assert model.flags == m.FLAG_NO_CONFIG


@cases
def test_c1_packet_without_config_clears_nothing(wrong):
    model = m.Model(stepping="c1")
    beats = no_config_packet()
    if wrong:
        beats[0].last = 1
    first, = model.run(lower_range())
    model.run(beats)
    with outcome(wrong):
        assert model.flags == m.FLAG_ORDER | m.FLAG_NO_CONFIG
        model.merge(first, [STRAY])
        ranges = model.run(GOOD)
        assert len(ranges) == 1 and model.flags == 0


@cases
@pytest.mark.parametrize("stepping", [None, "a0", "b0", "c0"])
def test_released_flags_sticky_and_16_credits(stepping, wrong):
    if wrong:
        stepping = "c1"
    model = m.Model() if stepping is None else m.Model(stepping=stepping)
    bad_config = [m.config_beat(0, 2, 0, 15)] + m.pointer_beats([0, 20, 40])
    ranges = model.run(lower_range() + bad_config + GOOD)
    with outcome(wrong):
        assert len(ranges) == 2
        assert model.flags == m.FLAG_ORDER | m.FLAG_CONFIG
        model.reset()
        assert model.flags == 0 and model.credits == [16] * 8
        rng, = model.run(m.range_packet(0, [16] * 33))
        assert model.credits[0] == 0
        assert [d.sequence for d in model.waiting[0]] == list(range(16, 33))
        assert model.credit(0, 16) == rng.descriptors[0][16:32]
        with pytest.raises(ValueError):
            model.credit(1)


@cases
def test_stepping_flag(wrong, capsys):
    m.main(["figures"] if wrong else ["--stepping", "c1", "figures"])
    released = m.main(["figures"])
    out = capsys.readouterr().out.split("stepping ")
    with outcome(wrong):
        assert released == 0
        assert out[1] == "c1\ndescriptor credits 32\nstatus flags cleared by each configuration beat\n"
        assert out[2] == "a0\ndescriptor credits 16\nstatus flags sticky until reset\n"
        with pytest.raises(ValueError):
            m.Model(stepping="c2")


# merging

@cases
def test_merge_order(wrong):
    one, tiny = f32(1.0), f32(2.0 ** -24)
    order = [one, tiny, tiny] if not wrong else [tiny, tiny, one]
    with outcome(wrong):
        assert m.merge_sum(order) == one
        assert m.merge_sum([tiny, tiny, one]) == f32(1.0 + 2.0 ** -23)


@cases
def test_merge_records_and_strays(wrong):
    model, rng = single_range([0, 40, 50], first_row=10, result_base=0x2000)
    # row 10 spans chunks 0 to 2, row 11 chunks 2 and 3
    values = [f32(1.5), f32(2.25), f32(-0.5), f32(3.0), f32(4.0)]
    partials = model.partials(rng, iter(values))
    assert partials == [(0, 10, values[0]), (0, 10, values[1]), (0, 10, values[2]),
                        (0, 11, values[3]), (0, 11, values[4])]
    partials.append((0, 10, f32(9.0)))
    partials.append((3, 11, f32(9.0)))
    if wrong:
        partials = partials[:3] + [(0, 11, f32(9.0))] + partials[3:]
    records = model.merge(rng, partials)
    with outcome(wrong):
        assert [(r.address, r.value) for r in records] == [
            (0x2000 + 40, f32(3.25)), (0x2000 + 44, f32(7.0))]
        assert model.flags == m.FLAG_STRAY
        assert m.result_beats(records) == [
            (f32(3.25) | (0x2028 << 32) | (f32(7.0) << 64) | (0x202C << 96), 0xFFFF, 0),
            (2, 0x0000, 1)]


@cases
def test_result_beat_with_one_record(wrong):
    records = [m.Record(0x40, f32(1.0), 16)] * (4 if wrong else 3)
    beats = m.result_beats(records)
    with outcome(wrong):
        assert [keep for _, keep, _ in beats] == [0xFFFF, 0x00FF, 0x0000]
        assert beats[-1] == (3, 0, 1)


# fp32 addition

def flushed(x):
    return x & 0x80000000 if (x >> 23) & 0xFF == 0 else x


def numpy_add(a, b):
    if m.is_nan(a) or m.is_nan(b):
        return m.QNAN
    pair = np.array([flushed(a), flushed(b)], dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        total = int(np.array([pair[0] + pair[1]], dtype=np.float32).view(np.uint32)[0])
    if m.is_nan(total):
        return m.QNAN
    return flushed(total)


def corner_pairs():
    return [(a, b) for a in m.FP32_CORNERS for b in m.FP32_CORNERS]


@cases
def test_fp32_corners_against_numpy(wrong):
    pairs = corner_pairs()
    with outcome(wrong):
        for a, b in pairs:
            got = m.fp32_add(a ^ 1 if wrong else a, b)
            assert got == numpy_add(a, b), f"{a:08x} + {b:08x}: {got:08x}"


@cases
def test_fp32_random_against_numpy(wrong):
    rng = np.random.default_rng(7)
    a = rng.integers(0, 1 << 32, 20000, dtype=np.uint64)
    b = a ^ np.uint64(0x80000000)
    b = b + rng.integers(-64, 64, 20000).astype(np.uint64)
    wide = rng.integers(0, 1 << 32, 20000, dtype=np.uint64)
    pairs = list(zip(a.tolist(), (b & np.uint64(0xFFFFFFFF)).tolist()))
    pairs += list(zip(a.tolist(), wide.tolist()))
    with outcome(wrong):
        for x, y in pairs:
            got = m.fp32_add(x ^ (0x400000 if wrong else 0), y)
            assert got == numpy_add(x, y), f"{x:08x} + {y:08x}: {got:08x}"


FP32_RULES = [
    # opposite zeros, and subnormals taken as zeros of their sign
    (0x80000000, 0x00000000, 0x00000000, 0xBF800000),
    (0x80000000, 0x80000000, 0x80000000, 0x00000000),
    (0x80000001, 0x80000000, 0x80000000, 0x00000000),
    (0x00000000, 0x807FFFFF, 0x00000000, 0x80000000),
    # a subnormal result keeps its sign
    (0x00800001, 0x80800000, 0x00000000, 0x80800001),
    (0x80800001, 0x00800000, 0x80000000, 0x00800001),
    # cancellation gives +0
    (0xBF800000, 0x3F800000, 0x00000000, 0xBF800001),
    # NaN and opposite infinities
    (0xFF800001, 0x3F800000, m.QNAN, 0xFF800000),
    (0x7F800000, 0xFF800000, m.QNAN, 0xFF800000),
    (0x7F800000, 0x7F800000, 0x7F800000, 0x7F800001),
    # overflow to infinity, also by rounding, and ties to even
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000, 0x3F800000),
    (0xFF7FFFFF, 0xF3000000, 0xFF800000, 0xFF7FFFFE),
    (0x3F800000, 0x33800000, 0x3F800000, 0x3F800001),
    (0x3F800001, 0x33800000, 0x3F800002, 0x3F800003),
]


@cases
@pytest.mark.parametrize("a, b, total, wrong_a", FP32_RULES, ids=lambda v: f"{v:08x}")
def test_fp32_rules(a, b, total, wrong_a, wrong):
    with outcome(wrong):
        assert m.fp32_add(wrong_a if wrong else a, b) == total


@cases
def test_vectors_file_matches_model(wrong):
    path = Path(__file__).resolve().parents[1] / "tb" / "vectors" / "fp32_add.hex"
    lines = [line for line in path.read_text().splitlines() if not line.startswith("//")]
    if wrong:
        lines[100] = lines[100][:16] + f"{int(lines[100][16:], 16) ^ 1:08x}"
    with outcome(wrong):
        assert len(lines) == 4096
        for line in lines:
            a, b, total = int(line[0:8], 16), int(line[8:16], 16), int(line[16:24], 16)
            assert m.fp32_add(a, b) == total == numpy_add(a, b), line
