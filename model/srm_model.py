#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

RADIX = 4
BANKS = 8
BANK_WORDS = 1024
MAX_ROW_NONZEROS = 4 * RADIX
TWO_PASS_CAPACITY = 512
PASS_CAPACITY = 256
BEAT_ENTRIES = 8

FP32_QNAN = 0x7FC00000
FP32_INF = 0x7F800000
FP32_SIGN = 0x80000000
BF16_QNAN = 0x7FC0
BF16_INF = 0x7F80

FP32_MIN_EXPONENT = -126  # flush below 2^-126
FP32_MAX_EXPONENT = 127   # infinity from 2^128


# FP32 AND BF16 ARITHMETIC

def fp32_is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x007FFFFF) != 0


def fp32_is_inf(x):
    return (x & 0x7FFFFFFF) == FP32_INF


def fp32_flush_input(x):
    if (x & 0x7F800000) == 0:
        return x & FP32_SIGN
    return x


def bf16_flush_input(b):
    if (b & 0x7F80) == 0:
        return b & 0x8000
    return b


def fp32_pack(negative, magnitude, scale):
    """Round magnitude * 2^scale to FP32, ties to even, then flush or saturate."""
    sign = FP32_SIGN if negative else 0
    top = magnitude.bit_length() - 1
    if top > 23:
        shift = top - 23
        kept = magnitude >> shift
        dropped = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if dropped > half or (dropped == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        exponent = 23 + shift + scale
    else:
        kept = magnitude << (23 - top)
        exponent = top + scale

    if exponent > FP32_MAX_EXPONENT:
        return sign | FP32_INF
    if exponent < FP32_MIN_EXPONENT:
        return sign
    return sign | ((exponent + 127) << 23) | (kept & 0x007FFFFF)


def bf16_mul(a, w):
    """Exact product of two BF16 values as FP32."""
    a = bf16_flush_input(a)
    w = bf16_flush_input(w)
    if ((a & 0x7F80) == 0x7F80 and (a & 0x7F)) or ((w & 0x7F80) == 0x7F80 and (w & 0x7F)):
        return FP32_QNAN

    negative = ((a ^ w) & 0x8000) != 0
    a_zero = (a & 0x7FFF) == 0
    w_zero = (w & 0x7FFF) == 0
    a_inf = (a & 0x7FFF) == BF16_INF
    w_inf = (w & 0x7FFF) == BF16_INF
    if (a_inf and w_zero) or (w_inf and a_zero):
        return FP32_QNAN
    if a_inf or w_inf:
        return (FP32_SIGN if negative else 0) | FP32_INF
    if a_zero or w_zero:
        return FP32_SIGN if negative else 0

    a_exponent = (a >> 7) & 0xFF
    w_exponent = (w >> 7) & 0xFF
    magnitude = ((a & 0x7F) | 0x80) * ((w & 0x7F) | 0x80)
    return fp32_pack(negative, magnitude, a_exponent + w_exponent - 2 * 134)


def fp32_add(x, y):
    """FP32 sum, ties to even, with the engine's flush, NaN and zero rules."""
    x = fp32_flush_input(x)
    y = fp32_flush_input(y)
    if fp32_is_nan(x) or fp32_is_nan(y):
        return FP32_QNAN
    if fp32_is_inf(x):
        if fp32_is_inf(y) and (x ^ y) & FP32_SIGN:
            return FP32_QNAN
        return x
    if fp32_is_inf(y):
        return y

    x_zero = (x & 0x7FFFFFFF) == 0
    y_zero = (y & 0x7FFFFFFF) == 0
    if x_zero and y_zero:
        return x & y
    if x_zero:
        return y
    if y_zero:
        return x

    x_exponent = (x >> 23) & 0xFF
    y_exponent = (y >> 23) & 0xFF
    low_exponent = min(x_exponent, y_exponent)
    x_value = ((x & 0x007FFFFF) | 0x00800000) << (x_exponent - low_exponent)
    y_value = ((y & 0x007FFFFF) | 0x00800000) << (y_exponent - low_exponent)
    if x & FP32_SIGN:
        x_value = -x_value
    if y & FP32_SIGN:
        y_value = -y_value

    total = x_value + y_value
    if total == 0:
        return 0
    return fp32_pack(total < 0, abs(total), low_exponent - 150)


def fp32_to_bf16(x):
    """Round FP32 to BF16, ties to even. Overflow gives infinity."""
    x = fp32_flush_input(x)
    if fp32_is_nan(x):
        return BF16_QNAN
    kept = x >> 16
    dropped = x & 0xFFFF
    if fp32_is_inf(x):
        return kept
    if dropped > 0x8000 or (dropped == 0x8000 and (kept & 1)):
        kept += 1
    return kept


def reduce_group(values, add=fp32_add):
    """Sum of one group of equal columns: even chain plus odd chain."""
    if len(values) == 1:
        return values[0]
    even = values[0]
    for value in values[2::2]:
        even = add(even, value)
    odd = values[1]
    for value in values[3::2]:
        odd = add(odd, value)
    return add(even, odd)


# WEIGHT STORE

class WeightStore:
    def __init__(self):
        self.words = [[0] * BANK_WORDS for _ in range(BANKS)]

    def write(self, bank, word, data):
        self.words[bank % BANKS][word % BANK_WORDS] = data & ((1 << 64) - 1)

    def refill(self, beat):
        self.write((beat >> 74) & 0x7, (beat >> 64) & 0x3FF, beat)

    def weight_row(self, bank, start, length):
        """Nonzeros of a weight row as (column, BF16 value)."""
        nonzeros = []
        for index in range(length):
            word = self.words[bank][(start + index // 2) % BANK_WORDS]
            half = (word >> (32 * (index % 2))) & 0xFFFFFFFF
            nonzeros.append((half & 0xFFFF, half >> 16))
        return nonzeros


def refill_beat(bank, word, nonzeros):
    """Refill beat for one word from up to two (column, BF16 value) pairs."""
    data = 0
    for index, (column, value) in enumerate(nonzeros):
        data |= ((value << 16) | column) << (32 * index)
    return data | (word << 64) | (bank << 74)


# ACTIVATION ROWS

@dataclass(frozen=True)
class Nonzero:
    value: int   # BF16
    bank: int
    start: int
    length: int

    def encode(self):
        return self.value | (self.bank << 16) | (self.start << 19) | (self.length << 29)

    @classmethod
    def decode(cls, bits):
        return cls(bits & 0xFFFF, (bits >> 16) & 0x7, (bits >> 19) & 0x3FF, (bits >> 29) & 0xFFF)


@dataclass
class ActivationRow:
    tag: int
    nonzeros: list
    row_nnz: int = None

    def beats(self):
        row_nnz = len(self.nonzeros) if self.row_nnz is None else self.row_nnz
        header = (self.tag << 82) | ((row_nnz & 0x3F) << 101)
        pieces = [self.nonzeros[index:index + 2] for index in range(0, len(self.nonzeros), 2)] or [[]]
        beats = []
        for number, piece in enumerate(pieces):
            beat = header | (len(piece) << 98)
            for index, nonzero in enumerate(piece):
                beat |= nonzero.encode() << (41 * index)
            if number == len(pieces) - 1:
                beat |= 1 << 100
            beats.append(beat)
        return beats


class ActivationParser:
    def __init__(self):
        self.row = None

    def push(self, beat):
        """Take one activation beat and return the row that it ends, if any."""
        if self.row is None:
            self.row = ActivationRow((beat >> 82) & 0xFFFF, [], (beat >> 101) & 0x3F)
        count = min((beat >> 98) & 0x3, 2)
        for index in range(count):
            self.row.nonzeros.append(Nonzero.decode(beat >> (41 * index)))
        if (beat >> 100) & 1:
            row, self.row = self.row, None
            return row
        return None


# MERGE TREE
#
# An entry is (column, weight, activation) from a queue or (column, None, sum)
# from the partial row.

def merge_two(left, right):
    merged = []
    i = j = 0
    while i < len(left) and j < len(right):
        if right[j][0] < left[i][0]:
            merged.append(right[j])
            j += 1
        else:
            merged.append(left[i])
            i += 1
    return merged + left[i:] + right[j:]


def merge_tree(streams):
    level = list(streams)
    while len(level) > 1:
        paired = [merge_two(level[index], level[index + 1]) for index in range(0, len(level) - 1, 2)]
        if len(level) % 2:
            paired.append(level[-1])
        level = paired
    return level[0] if level else []


def accumulate(stream):
    """Multiply and sum runs of equal column into (column, FP32) entries."""
    entries = []
    index = 0
    while index < len(stream):
        column = stream[index][0]
        values = []
        while index < len(stream) and stream[index][0] == column:
            _, weight, payload = stream[index]
            values.append(payload if weight is None else bf16_mul(payload, weight))
            index += 1
        entries.append((column, reduce_group(values)))
    return entries


# PASSES

@dataclass
class Pass:
    weight_rows: list        # indices of the row's nonzeros
    partial_in: int          # entries read from the buffer, None in pass 1
    capacity: int            # buffer entries, None for the final pass
    entries: int = 0         # entries written or sent

    @property
    def final(self):
        return self.capacity is None


@dataclass
class RowResult:
    tag: int
    entries: list            # (column, FP32 sum)
    error: bool
    passes: list = field(default_factory=list)


def pass_intake(lengths, partial_entries, capacity):
    """Most leading weight rows whose lengths fit beside the partial row."""
    total = partial_entries
    taken = 0
    for length in lengths:
        total += length
        if total > capacity:
            break
        taken += 1
    return taken


def merge_row(store, row):
    kept = row.nonzeros[:MAX_ROW_NONZEROS]
    error = len(row.nonzeros) > MAX_ROW_NONZEROS
    pending = list(range(len(kept)))
    partial = None
    passes = []

    while True:
        inputs = RADIX if partial is None else RADIX - 1
        partial_in = None if partial is None else len(partial)
        capacity = None
        taken = len(pending)
        if len(pending) > inputs:
            lengths = [kept[index].length for index in pending[:inputs]]
            capacity = TWO_PASS_CAPACITY
            taken = pass_intake(lengths, partial_in or 0, capacity)

            # Both SRAMs serve pass 1 only when pass 2 is then the last pass.
            if partial is not None or len(pending) - taken > RADIX - 1:
                capacity = PASS_CAPACITY
                taken = pass_intake(lengths, partial_in or 0, capacity)

            # A pass that can take no weight row turns final and the rest of the row is dropped.
            if taken == 0:
                capacity = None
                taken = inputs
                error = True

        streams = [] if partial is None else [[(column, None, value) for column, value in partial]]
        for index in pending[:taken]:
            nonzero = kept[index]
            weights = store.weight_row(nonzero.bank, nonzero.start, nonzero.length)
            streams.append([(column, weight, nonzero.value) for column, weight in weights])
        streams += [[]] * (RADIX - len(streams))
        partial = accumulate(merge_tree(streams))

        passes.append(Pass(pending[:taken], partial_in, capacity, len(partial)))
        pending = pending[taken:]
        if passes[-1].final:
            return RowResult(row.tag, partial, error, passes)


# OUTPUT BEATS

@dataclass
class Beat:
    tag: int
    entries: list            # (column, BF16 value)
    last: bool
    error: bool

    @property
    def count(self):
        return len(self.entries)

    @property
    def data(self):
        data = 0
        for index, (column, value) in enumerate(self.entries):
            data |= ((value << 16) | column) << (32 * index)
        return data


def ascending(entries):
    """True when every column of the row is above the one before it."""
    return all(later[0] > earlier[0] for earlier, later in zip(entries, entries[1:]))


# The tile flags only a cut row. The collector adds an unsorted row, which
# only a weight row against the ascending-column rule can cause.
def output_beats(result):
    rounded = [(column, fp32_to_bf16(value)) for column, value in result.entries]
    pieces = [rounded[index:index + BEAT_ENTRIES] for index in range(0, len(rounded), BEAT_ENTRIES)] or [[]]
    beats = [Beat(result.tag, piece, False, False) for piece in pieces]
    beats[-1].last = True
    beats[-1].error = result.error or not ascending(result.entries)
    return beats


def result_words(result):
    """Tile result entries (res_data) of one row."""
    header = result.tag << 48
    if not result.entries:
        return [header | (1 << 64) | (int(result.error) << 65)]
    words = []
    for index, (column, value) in enumerate(result.entries):
        word = header | column | (value << 16) | (1 << 66)
        if index == len(result.entries) - 1:
            word |= (1 << 64) | (int(result.error) << 65)
        words.append(word)
    return words


# ENGINE

class Engine:
    def __init__(self):
        self.store = WeightStore()
        self.parser = ActivationParser()

    def refill(self, beat):
        self.store.refill(beat)

    def activation(self, beat):
        """Take one activation beat and return the result of the row that it ends."""
        row = self.parser.push(beat)
        if row is None:
            return None
        return merge_row(self.store, row)


# COMMAND LINE

def run_stimulus(lines, output, tile_results=False):
    engine = Engine()
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in ("act", "refill"):
            raise ValueError(f"line {number}: expected 'act HEX' or 'refill HEX'")
        beat = int(words[1], 16)
        if words[0] == "refill":
            engine.refill(beat)
            continue
        result = engine.activation(beat)
        if result is None:
            continue
        if tile_results:
            for word in result_words(result):
                output.write(f"{word:017x}\n")
        else:
            for beat in output_beats(result):
                output.write(f"{beat.tag:04x} {beat.count:x} {int(beat.last)} {int(beat.error)} {beat.data:064x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Sugarbird-SRM reference model. Reads 'act HEX' and 'refill HEX' lines in arrival order "
                    "and writes one line per output beat: tag, count, last, error and out_data in hex.")
    parser.add_argument("stimulus", help="stimulus file, or - for standard input")
    parser.add_argument("-o", "--output", help="output file (default standard output)")
    parser.add_argument("--tile-results", action="store_true",
                        help="write the tile result words (res_data, FP32 sums) instead of output beats")
    arguments = parser.parse_args(argv)

    if arguments.stimulus == "-":
        lines = sys.stdin.readlines()
    else:
        with open(arguments.stimulus) as source:
            lines = source.readlines()
    if arguments.output is None:
        run_stimulus(lines, sys.stdout, arguments.tile_results)
    else:
        with open(arguments.output, "w") as sink:
            run_stimulus(lines, sink, arguments.tile_results)


if __name__ == "__main__":
    main()
