#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
QNAN = 0x7FC00000
SLICES = 8
NUM_BANKS = 3
STRIPE_ROWS = 64
CREDITS = 16
CREDITS_C1 = 32
LATENCY = 11

# a0, b0 and c0 take the released function, c1 its change
STEPPINGS = ("a0", "b0", "c0", "c1")
RELEASED = "a0"

FLAG_CONFIG = 1 << 0
FLAG_SHORT = 1 << 1
FLAG_LONG = 1 << 2
FLAG_ORDER = 1 << 3
FLAG_STRAY = 1 << 4
FLAG_NO_CONFIG = 1 << 5


# fp32 addition

def is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def fp32_add(a, b):
    a &= MASK32
    b &= MASK32
    if is_nan(a) or is_nan(b):
        return QNAN
    sign_a, exp_a = a >> 31, (a >> 23) & 0xFF
    sign_b, exp_b = b >> 31, (b >> 23) & 0xFF
    if exp_a == 0xFF and exp_b == 0xFF:
        return a if sign_a == sign_b else QNAN
    if exp_a == 0xFF:
        return a
    if exp_b == 0xFF:
        return b

    # exact values in units of 2^-149, subnormal inputs taken as zero
    def units(exp, frac, sign):
        if exp == 0:
            return 0
        magnitude = (frac | 0x800000) << (exp - 1)
        return -magnitude if sign else magnitude

    value_a = units(exp_a, a & 0x7FFFFF, sign_a)
    value_b = units(exp_b, b & 0x7FFFFF, sign_b)
    if value_a == 0 and value_b == 0:
        return (sign_a & sign_b) << 31
    total = value_a + value_b
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # below 2^-126 the sum is exact and subnormal
    if magnitude < 1 << 23:
        return sign << 31

    shift = max(0, magnitude.bit_length() - 24)
    mantissa = magnitude >> shift
    if shift:
        rest = magnitude - (mantissa << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and mantissa & 1):
            mantissa += 1
            if mantissa == 1 << 24:
                mantissa >>= 1
                shift += 1
    exponent = shift + 1
    if exponent >= 0xFF:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (exponent << 23) | (mantissa & 0x7FFFFF)


def merge_sum(values):
    total = 0
    for value in values:
        total = fp32_add(total, value)
    return total


# merge bank mapping

def bank_entry_tag(p, banks=NUM_BANKS):
    if banks == 4:
        return p & 3, (((p >> 9) & 7) << 4) | ((p >> 2) & 15), (p >> 12) & 15
    low = p & 63
    if banks == 3:
        return low % 3, (((p >> 9) & 3) << 5) | (low // 3), (p >> 11) & 15
    if banks == 2:
        return p & 1, (((p >> 9) & 3) << 5) | ((p >> 1) & 31), (p >> 11) & 15
    raise ValueError("banks must be 2, 3 or 4")


def slice_of(p):
    return (p >> 6) & 7


# records of the model

@dataclass
class Beat:
    data: int
    user: int = 0
    last: int = 0


@dataclass
class Descriptor:
    port: int
    stripe: int
    nz_start: int
    first_row: int
    nz_count: int
    row_span: int
    first_split: bool
    last_split: bool
    beat: int = 0
    order: int = 0
    sequence: int = 0

    def word(self):
        return (self.nz_start
                | self.first_row << 32
                | self.nz_count << 64
                | self.row_span << 71
                | int(self.first_split) << 78
                | int(self.last_split) << 79
                | self.sequence << 80)

    def partial_rows(self):
        rows = []
        if self.first_split:
            rows.append(self.first_row)
        if self.last_split and self.row_span > 1:
            rows.append((self.first_row + self.row_span - 1) & MASK32)
        return rows


@dataclass
class SplitRow:
    row: int
    p: int
    port: int
    chunks: int
    address: int


@dataclass
class Record:
    address: int
    value: int
    row: int


@dataclass
class Range:
    first_row: int
    row_count: int
    result_base: int
    chunk_size: int
    config_beat: int
    pointers: list = field(default_factory=list)
    pointer_beats: list = field(default_factory=list)
    lengths: list = field(default_factory=list)
    flags: int = 0
    descriptors: dict = field(default_factory=lambda: {n: [] for n in range(SLICES)})
    split_rows: dict = field(default_factory=dict)

    @property
    def rows(self):
        return len(self.pointers) - 1

    def row_number(self, p):
        return (self.first_row + p - 1) & MASK32

    def address(self, row):
        return (self.result_base + 4 * row) & MASK32

    def all_descriptors(self):
        return [d for n in range(SLICES) for d in self.descriptors[n]]


# range packets

def config_beat(first_row, row_count, result_base, chunk_size, last=0, ignored=0):
    data = ((first_row & MASK32)
            | (row_count & MASK32) << 32
            | (result_base & MASK32) << 64
            | (chunk_size & 0x7F) << 96
            | ignored << 103)
    return Beat(data & ((1 << 256) - 1), 1, last)


def pointer_beats(pointers, last=True, filler=0):
    beats = []
    for start in range(0, len(pointers), 8):
        lanes = list(pointers[start:start + 8])
        lanes += [filler] * (8 - len(lanes))
        data = 0
        for i, value in enumerate(lanes):
            data |= (value & MASK32) << (32 * i)
        beats.append(Beat(data, 0, 0))
    if last and beats:
        beats[-1].last = 1
    return beats


def pointers_from_lengths(lengths, start=0):
    pointers = [start]
    for length in lengths:
        pointers.append(pointers[-1] + length)
    return pointers


def range_packet(first_row, lengths, result_base=0, chunk_size=16, start=0):
    pointers = pointers_from_lengths(lengths, start)
    return [config_beat(first_row, len(lengths), result_base, chunk_size)] + pointer_beats(pointers)


# the block

class Model:
    def __init__(self, banks=NUM_BANKS, stepping=RELEASED):
        if stepping not in STEPPINGS:
            raise ValueError(f"stepping must be one of {', '.join(STEPPINGS)}")
        self.banks = banks
        self.stepping = stepping
        self.credit_limit = CREDITS_C1 if stepping == "c1" else CREDITS
        # c1: the flags belong to the range in flight
        self.range_flags = stepping == "c1"
        self.ranges = []
        self.reset()

    # what reset restarts: flags, sequence numbers and credits; descriptors waiting are dropped
    def reset(self):
        self.flags = 0
        self.sequence = [0] * SLICES
        self.credits = [self.credit_limit] * SLICES
        self.waiting = {n: [] for n in range(SLICES)}

    # a descriptor leaves only while its slice holds a credit, and waits in order otherwise
    def _send(self, port):
        sent = []
        while self.waiting[port] and self.credits[port]:
            self.credits[port] -= 1
            sent.append(self.waiting[port].pop(0))
        return sent

    # count credits returned on port, and the descriptors that leave for them
    def credit(self, port, count=1):
        if self.credits[port] + count > self.credit_limit:
            raise ValueError(f"pe{port}: a credit returned that was not given")
        self.credits[port] += count
        return self._send(port)

    # a descriptor's beat is the index of its completing beat in beats, plus offset
    def run(self, beats, offset=0):
        accepted = []
        state = "idle"
        current = None
        beat_number = 0
        for index, beat in enumerate(beats, offset):
            if state == "idle":
                if not beat.user:
                    self.flags |= FLAG_NO_CONFIG
                    state = "idle" if beat.last else "drop"
                    continue
                # the edge that takes it clears the flags, and its own are set an edge later
                if self.range_flags:
                    self.flags = 0
                first_row = beat.data & MASK32
                row_count = (beat.data >> 32) & MASK32
                result_base = (beat.data >> 64) & MASK32
                chunk_size = (beat.data >> 96) & 0x7F
                if beat.last or not 16 <= chunk_size <= 64 or row_count == 0:
                    self.flags |= FLAG_CONFIG
                    state = "idle" if beat.last else "drop"
                    continue
                current = Range(first_row, row_count, result_base, chunk_size, index)
                beat_number = 0
                state = "pointers"
            elif state == "pointers":
                base = 8 * beat_number
                for lane in range(8):
                    if base + lane <= current.row_count:
                        current.pointers.append((beat.data >> (32 * lane)) & MASK32)
                current.pointer_beats.append(index)
                beat_number += 1
                if base + 7 >= current.row_count:
                    state = "idle" if beat.last else "surplus"
                elif beat.last:
                    current.flags |= FLAG_SHORT
                    state = "idle"
                else:
                    continue
                self._finish(current)
                accepted.append(current)
            elif state == "surplus":
                self.flags |= FLAG_LONG
                if beat.last:
                    state = "idle"
            elif beat.last:
                state = "idle"
        self.ranges += accepted
        return accepted

    def _finish(self, rng):
        rng.lengths = [0]
        for k in range(1, len(rng.pointers)):
            difference = rng.pointers[k] - rng.pointers[k - 1]
            if difference < 0:
                rng.flags |= FLAG_ORDER
                difference = 0
            rng.lengths.append(difference)
        self.flags |= rng.flags
        for stripe in range(rng.rows // STRIPE_ROWS + 1):
            self._cut(rng, stripe)

    def _cut(self, rng, stripe):
        size = rng.chunk_size
        port = stripe % SLICES
        first_p = max(1, STRIPE_ROWS * stripe)
        last_p = min(rng.rows, STRIPE_ROWS * stripe + STRIPE_ROWS - 1)
        first_pointer = rng.pointers[STRIPE_ROWS * stripe - 1] if stripe else rng.pointers[0]

        chunks = {}
        position = 0
        span_of = {}
        for p in range(first_p, last_p + 1):
            length = rng.lengths[p]
            start, end = position, position + length
            if length == 0:
                owners = [start // size]
            else:
                owners = list(range(start // size, (end - 1) // size + 1))
            for j in owners:
                chunks.setdefault(j, []).append(p)
            span_of[p] = owners
            position = end
        total = position

        for j in sorted(chunks):
            rows = chunks[j]
            split = [len(span_of[p]) > 1 for p in rows]
            descriptor = Descriptor(
                port=port,
                stripe=stripe,
                nz_start=(first_pointer + j * size) & MASK32,
                first_row=rng.row_number(rows[0]),
                nz_count=min(size, total - j * size),
                row_span=len(rows),
                first_split=split[0],
                last_split=split[-1],
                beat=rng.pointer_beats[rows[-1] // 8],
                sequence=self.sequence[port],
            )
            self.sequence[port] = (self.sequence[port] + 1) & 0xFFFF
            previous = rng.descriptors[port]
            if previous and previous[-1].beat == descriptor.beat:
                descriptor.order = previous[-1].order + 1
            previous.append(descriptor)
            self.waiting[port].append(descriptor)
            self._send(port)

        for p, owners in span_of.items():
            if len(owners) > 1:
                row = rng.row_number(p)
                rng.split_rows[row] = SplitRow(row, p, port, len(owners), rng.address(row))

    # partials (port, row, value) of every split row in descriptor order, values from an iterator
    def partials(self, rng, values):
        out = []
        for port in range(SLICES):
            for descriptor in rng.descriptors[port]:
                for row in descriptor.partial_rows():
                    out.append((port, row, next(values)))
        return out

    # partials in the order in which they enter the banks, records in the order in which their rows complete
    def merge(self, rng, partials):
        sums = {}
        counts = {}
        records = []
        for port, row, value in partials:
            split = rng.split_rows.get(row)
            if split is None or split.port != port or counts.get(row, 0) == split.chunks:
                self.flags |= FLAG_STRAY
                continue
            sums[row] = fp32_add(sums.get(row, 0), value)
            counts[row] = counts.get(row, 0) + 1
            if counts[row] == split.chunks:
                records.append(Record(split.address, sums[row], row))
        return records


# result packet with the records two a beat, then the closing beat
def result_beats(records):
    beats = []
    for i in range(0, len(records), 2):
        pair = records[i:i + 2]
        data = 0
        for lane, record in enumerate(pair):
            data |= (record.value | record.address << 32) << (64 * lane)
        beats.append((data, 0xFFFF if len(pair) == 2 else 0x00FF, 0))
    beats.append((len(records), 0x0000, 1))
    return beats


# vectors for the testbench

FP32_CORNERS = [
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
    0x00800000, 0x80800000, 0x00800001, 0x80800001, 0x01000000, 0x81000000,
    0x3F800000, 0xBF800000, 0x3F800001, 0xBF800001, 0x33800000, 0xB3800000,
    0x33800001, 0x4B800000, 0xCB800000, 0x4B7FFFFF, 0x7F7FFFFF, 0xFF7FFFFF,
    0x7F000000, 0xFF000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
    0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF, 0x34000000, 0x3FFFFFFF, 0x00FFFFFF,
]


def fp32_vectors(count, seed=1):
    rng = random.Random(seed)
    pairs = [(a, b) for a in FP32_CORNERS for b in FP32_CORNERS]
    while len(pairs) < count:
        kind = rng.randrange(4)
        a = rng.getrandbits(32)
        if kind == 0:
            b = rng.getrandbits(32)
        elif kind == 1:
            # cancellation from close exponents of opposite sign
            b = (a ^ 0x80000000) + rng.randrange(-40, 40)
        elif kind == 2:
            # exponent difference near the mantissa width
            shift = rng.randrange(20, 30)
            b = (a & 0x807FFFFF) | ((((a >> 23) & 0xFF) - shift) & 0xFF) << 23
            b ^= rng.getrandbits(1) << 31
        else:
            # small exponents near the flush boundary
            a = (a & 0x80FFFFFF) | rng.randrange(0, 3) << 24
            b = rng.getrandbits(25) | rng.getrandbits(1) << 31
        pairs.append((a & MASK32, b & MASK32))
    return [(a, b, fp32_add(a, b)) for a, b in pairs[:count]]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Monza-RB reference model")
    parser.add_argument("--stepping", choices=STEPPINGS, default=RELEASED,
                        help="stepping whose function the model takes (default %(default)s, the released one)")
    sub = parser.add_subparsers(dest="command", required=True)
    vectors = sub.add_parser("fp32-vectors", help="write FP32 add vectors for $readmemh")
    vectors.add_argument("output")
    vectors.add_argument("--count", type=int, default=4096)
    vectors.add_argument("--seed", type=int, default=1)
    sub.add_parser("figures", help="print the stepping's descriptor credits and flag rule")
    args = parser.parse_args(argv)

    if args.command == "fp32-vectors":
        with open(args.output, "w") as out:
            out.write(f"// generated by model/monza_rb_model.py fp32-vectors --count {args.count} --seed {args.seed}\n")
            for a, b, total in fp32_vectors(args.count, args.seed):
                out.write(f"{a:08x}{b:08x}{total:08x}\n")
    elif args.command == "figures":
        model = Model(stepping=args.stepping)
        print(f"stepping {model.stepping}")
        print(f"descriptor credits {model.credit_limit}")
        print("status flags " + ("cleared by each configuration beat" if model.range_flags else "sticky until reset"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
