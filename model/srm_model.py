#!/usr/bin/env python3
import argparse
import sys

RADIX = 8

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
