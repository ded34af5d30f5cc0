#!/usr/bin/env python3
"""Stimulus and expected results for the srm_merger unit testbench.

The reference follows the Arithmetic and Passes sections of the Sugarbird-SRM interface
note bit for bit: exact BF16 products, FP32 sums with round to nearest even and flush to
zero, and the even/odd reduction order within a group of equal columns.
"""

import argparse
import os
import random


def set_radix(radix):
    """Pass record layout of srm_pkg for a merge radix."""
    global RADIX, PASS_ACT_LSB, PASS_READ_PARTIAL, PASS_READ_BOTH, PASS_READ_HALF, PASS_FINAL
    global PASS_WRITE_BOTH, PASS_WRITE_HALF, PASS_TAG_LSB, PASS_ERROR, PASS_W
    RADIX = radix
    PASS_ACT_LSB = RADIX
    PASS_READ_PARTIAL = PASS_ACT_LSB + 16 * RADIX
    PASS_READ_BOTH = PASS_READ_PARTIAL + 1
    PASS_READ_HALF = PASS_READ_PARTIAL + 2
    PASS_FINAL = PASS_READ_PARTIAL + 3
    PASS_WRITE_BOTH = PASS_READ_PARTIAL + 4
    PASS_WRITE_HALF = PASS_READ_PARTIAL + 5
    PASS_TAG_LSB = PASS_READ_PARTIAL + 6
    PASS_ERROR = PASS_TAG_LSB + 16
    PASS_W = PASS_ERROR + 1


set_radix(8)

NAN32 = 0x7FC00000


# ARITHMETIC

def round_pack(sign, magnitude, scale):
    """FP32 nearest to magnitude * 2**scale (round to nearest even), flushed below 2**-126."""
    if magnitude == 0:
        return sign << 31
    shift = magnitude.bit_length() - 24
    if shift > 0:
        quotient = magnitude >> shift
        remainder = magnitude - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
            if quotient == 1 << 24:
                quotient >>= 1
                shift += 1
    else:
        quotient = magnitude << -shift
    biased = scale + shift + 150
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (quotient - (1 << 23))


def multiply(activation, weight):
    signs = ((activation >> 15) ^ (weight >> 15)) & 1
    a_exponent = (activation >> 7) & 0xFF
    w_exponent = (weight >> 7) & 0xFF
    a_fraction = activation & 0x7F
    w_fraction = weight & 0x7F
    a_nan = a_exponent == 255 and a_fraction != 0
    w_nan = w_exponent == 255 and w_fraction != 0
    a_inf = a_exponent == 255 and a_fraction == 0
    w_inf = w_exponent == 255 and w_fraction == 0
    a_zero = a_exponent == 0
    w_zero = w_exponent == 0
    if a_nan or w_nan or (a_inf and w_zero) or (w_inf and a_zero):
        return NAN32
    if a_inf or w_inf:
        return (signs << 31) | 0x7F800000
    if a_zero or w_zero:
        return signs << 31
    product = ((1 << 7) | a_fraction) * ((1 << 7) | w_fraction)
    return round_pack(signs, product, a_exponent + w_exponent - 268)


def add(x, y):
    x_sign, y_sign = x >> 31, y >> 31
    x_exponent, y_exponent = (x >> 23) & 0xFF, (y >> 23) & 0xFF
    x_fraction, y_fraction = x & 0x7FFFFF, y & 0x7FFFFF
    if (x_exponent == 255 and x_fraction) or (y_exponent == 255 and y_fraction):
        return NAN32
    x_inf = x_exponent == 255
    y_inf = y_exponent == 255
    if x_inf and y_inf:
        return NAN32 if x_sign != y_sign else x
    if x_inf:
        return (x_sign << 31) | 0x7F800000
    if y_inf:
        return (y_sign << 31) | 0x7F800000
    if x_exponent == 0 and y_exponent == 0:
        return (x_sign & y_sign) << 31
    x_value = 0 if x_exponent == 0 else ((1 << 23) | x_fraction) << (x_exponent - 1)
    y_value = 0 if y_exponent == 0 else ((1 << 23) | y_fraction) << (y_exponent - 1)
    total = (-x_value if x_sign else x_value) + (-y_value if y_sign else y_value)
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), -149)


def reduce_group(values):
    if len(values) == 1:
        return values[0]
    even = values[0]
    for value in values[2::2]:
        even = add(even, value)
    odd = values[1]
    for value in values[3::2]:
        odd = add(odd, value)
    return add(even, odd)


def merge_pass(partial, inputs):
    """inputs: list of (activation, [(column, weight), ...]) in input order, None when absent."""
    groups = {}
    if partial is not None:
        for column, value in partial:
            groups.setdefault(column, []).append(value)
    for entry in inputs:
        if entry is None:
            continue
        activation, row = entry
        for column, weight in row:
            groups.setdefault(column, []).append(multiply(activation, weight))
    return [(column, reduce_group(groups[column])) for column in sorted(groups)]


# RANDOM OPERANDS

def random_bf16(rng, special_rate):
    sign = rng.getrandbits(1) << 15
    pick = rng.random()
    if pick < special_rate:
        kind = rng.randrange(7)
        if kind == 0:
            return sign
        if kind == 1:
            return sign | rng.randrange(1, 128)
        if kind == 2:
            return sign | 0x7F80
        if kind == 3:
            return sign | 0x7F80 | rng.randrange(1, 128)
        if kind == 4:
            return sign | (rng.randrange(200, 255) << 7) | rng.getrandbits(7)
        if kind == 5:
            return sign | (rng.randrange(1, 40) << 7) | rng.getrandbits(7)
        return sign | (rng.choice([63, 64, 190, 191]) << 7) | rng.getrandbits(7)
    return sign | (rng.randrange(122, 133) << 7) | rng.getrandbits(7)


def random_row(rng, length, span, special_rate):
    pool = set()
    while len(pool) < length:
        pick = rng.random()
        if pick < 0.05:
            pool.add(0)
        elif pick < 0.10:
            pool.add(0xFFFF)
        elif pick < 0.15:
            pool.add(rng.randrange(0xFFF0, 0x10000))
        else:
            pool.add(rng.randrange(span))
    return [(column, random_bf16(rng, special_rate)) for column in sorted(pool)]


# SEQUENCER MODEL

class Builder:
    def __init__(self, rng):
        self.rng = rng
        self.passes = []      # (wait, record)
        self.words = []       # (queue, pass index, pair, last, data)
        self.results = []     # (compare mask, entry)
        self.counts = []
        self.entries = 0

    def add_pass(self, inputs, partial, read_both, read_half, final, write_both, write_half, tag, error):
        index = len(self.passes)
        record = 0
        for number, entry in enumerate(inputs):
            if entry is None:
                continue
            activation, row = entry
            record |= 1 << number
            record |= activation << (PASS_ACT_LSB + 16 * number)
            self.entries += len(row)
            for start in range(0, len(row), 2):
                low = row[start]
                pair = start + 1 < len(row)
                high = row[start + 1] if pair else (self.rng.getrandbits(16), self.rng.getrandbits(16))
                data = low[0] | (low[1] << 16) | (high[0] << 32) | (high[1] << 48)
                self.words.append((number, index, int(pair), int(start + 2 >= len(row)), data))
        for number in range(len(inputs), RADIX):
            if self.rng.random() < 0.5:
                record |= self.rng.getrandbits(16) << (PASS_ACT_LSB + 16 * number)
        record |= int(partial is not None) << PASS_READ_PARTIAL
        record |= read_both << PASS_READ_BOTH
        record |= read_half << PASS_READ_HALF
        record |= final << PASS_FINAL
        record |= write_both << PASS_WRITE_BOTH
        record |= write_half << PASS_WRITE_HALF
        record |= tag << PASS_TAG_LSB
        record |= error << PASS_ERROR
        wait = index if (partial is not None and not final) else 0
        self.passes.append((wait, record))
        if partial is not None:
            self.entries += len(partial)
        merged = merge_pass(partial, inputs)
        if final:
            self.counts.append(0)
            tag_bits = tag << 48
            if not merged:
                self.results.append((1, tag_bits | (1 << 64) | (error << 65)))
            for number, (column, value) in enumerate(merged):
                last = number == len(merged) - 1
                entry = column | (value << 16) | tag_bits | (int(last) << 64) | (int(last and error) << 65) | (1 << 66)
                self.results.append((0, entry))
        else:
            capacity = 512 if write_both else 256
            assert len(merged) <= capacity, "partial row beyond its buffer"
            self.counts.append(len(merged))
        return merged

    def add_row(self, rows, tag, error):
        """rows: list of (activation, weight row) with empty weight rows as None."""
        if len(rows) <= RADIX:
            self.add_pass(rows, None, 0, 0, 1, 0, 0, tag, error)
            return
        rest = rows[RADIX:]
        two_pass = len(rest) <= RADIX - 1
        partial = self.add_pass(rows[:RADIX], None, 0, 0, 0, int(two_pass), 0, tag, error)
        half = 0
        both = two_pass
        while rest:
            take = rest[:RADIX - 1]
            rest = rest[RADIX - 1:]
            final = int(not rest)
            inputs = [None] + take
            partial = self.add_pass(inputs, partial, int(both), half, final, 0, 1 - half, tag, error)
            both = False
            half = 1 - half


def build(seed, mode):
    rng = random.Random(seed)
    builder = Builder(rng)
    tag = rng.getrandbits(16)
    if mode == "stream":
        for _ in range(12):
            rows = [(random_bf16(rng, 0.0), random_row(rng, 64, 4096, 0.0)) for _ in range(RADIX)]
            builder.add_row(rows, tag, 0)
            tag = (tag + 1) & 0xFFFF
        return builder
    rows_total = 60 if mode == "random" else 40
    special = 0.02 if mode == "random" else 0.25
    for _ in range(rows_total):
        shape = rng.random()
        if shape < 0.08:
            count = 0
        elif shape < 0.60:
            count = rng.randrange(1, RADIX + 1)
        elif shape < 0.80:
            count = rng.randrange(RADIX + 1, 2 * RADIX)
        else:
            count = rng.randrange(2 * RADIX, 4 * RADIX + 1)
        span = rng.choice([8, 24, 64, 4096])
        rows = []
        for _ in range(count):
            if rng.random() < 0.1:
                rows.append(None)
                continue
            longest = 256 // (4 * RADIX) if count > 2 * RADIX - 1 else 24
            length = rng.randrange(1, longest + 1)
            length = min(length, span + 20)
            rows.append((random_bf16(rng, special), random_row(rng, length, span, special)))
        builder.add_row(rows, tag, int(rng.random() < 0.2))
        tag = rng.getrandbits(16)
    # A two-pass row whose partial row spans both SRAMs.
    rows = [(random_bf16(rng, 0.0), random_row(rng, 480 // RADIX, 4096, special)) for _ in range(RADIX)]
    rows += [(random_bf16(rng, 0.0), random_row(rng, 8, 4096, special)) for _ in range(3)]
    builder.add_row(rows, tag, 0)
    return builder


def random_fp32(rng):
    sign = rng.getrandbits(1) << 31
    pick = rng.random()
    if pick < 0.03:
        return sign
    if pick < 0.05:
        return sign | rng.randrange(1, 1 << 23)
    if pick < 0.07:
        return sign | 0x7F800000
    if pick < 0.08:
        return sign | 0x7F800000 | rng.randrange(1, 1 << 23)
    if pick < 0.12:
        return sign | (rng.choice([1, 2, 3, 252, 253, 254]) << 23) | rng.getrandbits(23)
    if pick < 0.16:
        return sign | (rng.randrange(1, 255) << 23) | rng.choice([0, 0x7FFFFF, 0x7FFFFE, 1])
    return sign | (rng.randrange(100, 156) << 23) | rng.getrandbits(23)


def adder_pairs(seed, count):
    """Operand pairs for the adder alone, many of them within a few exponents of each other."""
    rng = random.Random(seed)
    pairs = []
    for _ in range(count):
        x = random_fp32(rng)
        pick = rng.random()
        if pick < 0.4:
            y = random_fp32(rng)
        elif pick < 0.8:
            exponent = ((x >> 23) & 0xFF) + rng.randrange(-2, 3)
            exponent = min(max(exponent, 1), 254)
            fraction = x & 0x7FFFFF
            if rng.random() < 0.5:
                fraction = (fraction + rng.randrange(-4, 5)) & 0x7FFFFF
            else:
                fraction = rng.getrandbits(23)
            y = (rng.getrandbits(1) << 31) | (exponent << 23) | fraction
        else:
            exponent = ((x >> 23) & 0xFF) - rng.randrange(20, 30)
            y = (rng.getrandbits(1) << 31) | (max(exponent, 1) << 23) | rng.getrandbits(23)
        pairs.append((x, y, add(x, y)))
    return pairs


def write_hex(path, lines, digits):
    with open(path, "w") as handle:
        for value in lines:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mode", choices=["random", "special", "stream", "adder"], default="random")
    parser.add_argument("--radix", type=int, default=8)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    set_radix(arguments.radix)
    if arguments.mode == "adder":
        os.makedirs(arguments.out, exist_ok=True)
        pairs = adder_pairs(arguments.seed, 100000)
        write_hex(os.path.join(arguments.out, "adds.hex"),
                  [(x << 64) | (y << 32) | total for x, y, total in pairs], 24)
        return
    builder = build(arguments.seed, arguments.mode)
    os.makedirs(arguments.out, exist_ok=True)
    write_hex(os.path.join(arguments.out, "meta.hex"),
              [len(builder.passes), len(builder.words), len(builder.results), builder.entries], 8)
    write_hex(os.path.join(arguments.out, "passes.hex"),
              [(wait << PASS_W) | record for wait, record in builder.passes], 64)
    write_hex(os.path.join(arguments.out, "words.hex"),
              [(queue << 82) | (index << 66) | (pair << 65) | (last << 64) | data
               for queue, index, pair, last, data in builder.words], 22)
    write_hex(os.path.join(arguments.out, "results.hex"),
              [(mask << 67) | entry for mask, entry in builder.results], 17)
    write_hex(os.path.join(arguments.out, "counts.hex"), builder.counts, 3)


if __name__ == "__main__":
    main()
