#!/usr/bin/env python3
"""Write the FP32 test vectors of the solver's fused unit and reciprocal unit.

The expected results come from exact rational arithmetic (fractions.Fraction) and the
rounding rules of the solver arithmetic: flush-to-zero on inputs and results, round to
nearest even, quiet NaN 0x7FC00000. Run from the repository root; the output is the
same on every run.
"""

import argparse
import random
from fractions import Fraction
from pathlib import Path

QNAN = 0x7FC00000
POS_INF = 0x7F800000
SIGN = 0x80000000
MAX_FINITE = 0x7F7FFFFF


def fields(word):
    return word >> 31, (word >> 23) & 0xFF, word & 0x7FFFFF


def is_nan(word):
    _, exponent, fraction = fields(word)
    return exponent == 255 and fraction != 0


def is_inf(word):
    _, exponent, fraction = fields(word)
    return exponent == 255 and fraction == 0


def is_zero(word):
    return fields(word)[1] == 0


def value(word):
    """Exact value of a finite operand, with subnormals read as zero."""
    sign, exponent, fraction = fields(word)
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def pack(sign, exponent, fraction):
    assert 0 <= exponent <= 255 and 0 <= fraction < (1 << 23)
    return (sign << 31) | (exponent << 23) | fraction


def round_fp32(exact):
    """Round a nonzero exact value to FP32: nearest even, flush-to-zero, overflow to infinity."""
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)
    power = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** power > magnitude:
        power -= 1
    scaled = magnitude / Fraction(2) ** (power - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << 24:
        whole = 1 << 23
        power += 1
    if power > 127:
        return pack(sign, 255, 0)
    if power < -126:
        return pack(sign, 0, 0)
    return pack(sign, power + 127, whole - (1 << 23))


def product_term(x, y):
    """Returns (kind, sign, value) of x*y; kind is 'nan', 'inf', 'zero' or 'finite'."""
    sign = (x >> 31) ^ (y >> 31)
    if is_inf(x) or is_inf(y):
        if is_zero(x) or is_zero(y):
            return "nan", sign, None
        return "inf", sign, None
    if is_zero(x) or is_zero(y):
        return "zero", sign, Fraction(0)
    return "finite", sign, value(x) * value(y)


def fused(a, b, c, d, e):
    if any(is_nan(word) for word in (a, b, c, d, e)):
        return QNAN
    if is_inf(a):
        first = ("inf", a >> 31, None)
    elif is_zero(a):
        first = ("zero", a >> 31, Fraction(0))
    else:
        first = ("finite", a >> 31, value(a))
    terms = [first, product_term(b, c), product_term(d, e)]
    if any(kind == "nan" for kind, _, _ in terms):
        return QNAN
    infinite_signs = {sign for kind, sign, _ in terms if kind == "inf"}
    if len(infinite_signs) == 2:
        return QNAN
    if infinite_signs:
        return pack(infinite_signs.pop(), 255, 0)
    total = sum(term_value for _, _, term_value in terms)
    if total == 0:
        all_negative_zeros = all(kind == "zero" and sign == 1 for kind, sign, _ in terms)
        return SIGN if all_negative_zeros else 0
    return round_fp32(total)


def reciprocal(x):
    if is_nan(x):
        return QNAN
    if is_zero(x):
        return (x & SIGN) | POS_INF
    if is_inf(x):
        return x & SIGN
    return round_fp32(1 / value(x))


# Operand makers

def finite(rng, low=1, high=254, sign=None):
    if sign is None:
        sign = rng.getrandbits(1)
    return pack(sign, rng.randint(low, high), rng.getrandbits(23))


def with_exponent(rng, exponent, sign=None, fraction=None):
    if sign is None:
        sign = rng.getrandbits(1)
    if fraction is None:
        fraction = rng.getrandbits(23)
    return pack(sign, exponent, fraction)


def sparse_fraction(rng, bits):
    """A fraction field with only a few set bits, so that sums cancel or tie often."""
    fraction = 0
    for _ in range(bits):
        fraction |= 1 << rng.randint(0, 22)
    return fraction


def negate(word):
    return word ^ SIGN


def short_significand(rng, width):
    """A normal significand (as fraction field) with at most `width` significant bits."""
    top = rng.getrandbits(width - 1) if width > 1 else 0
    return top << (24 - width)


def split_exponent(rng, total, low=1, high=254):
    """Two exponent fields whose sum is `total`, each in [low, high]."""
    first = rng.randint(max(low, total - high), min(high, total - low))
    return first, total - first


def product_at(rng, top, sign=None):
    """Operands b, c whose product has its exponent-field sum equal to top."""
    first, second = split_exponent(rng, top)
    return with_exponent(rng, first, sign), with_exponent(rng, second, 0)


# Fused vector groups

def fused_random_bits(rng, count):
    return [tuple(rng.getrandbits(32) for _ in range(5)) for _ in range(count)]


def fused_full_range(rng, count):
    return [tuple(finite(rng) for _ in range(5)) for _ in range(count)]


def fused_solver_range(rng, count):
    cases = []
    for _ in range(count):
        cases.append(tuple(finite(rng, 127 - 45, 127 + 44) for _ in range(5)))
    return cases


def fused_window_offsets(rng, count):
    """Terms whose exponents differ by amounts around the alignment thresholds."""
    offsets = [0, 1, 2, 3, 22, 23, 24, 25, 26, 27, 46, 47, 48, 49, 50, 51, 52, 53,
               72, 73, 74, 75, 76, 95, 96, 97, 98, 99, 100, 101, 120, 150, 200]
    cases = []
    for _ in range(count):
        base = rng.randint(260, 380)
        first = rng.choice(offsets)
        second = first + rng.choice(offsets[:12])
        tops = [base, base - first, base - second]
        rng.shuffle(tops)
        sparse = rng.random() < 0.4

        def fraction():
            return sparse_fraction(rng, rng.randint(0, 3)) if sparse else None

        a = with_exponent(rng, max(1, min(254, tops[0] - 127)), fraction=fraction())
        b_exp, c_exp = split_exponent(rng, max(2, tops[1] - 1))
        d_exp, e_exp = split_exponent(rng, max(2, tops[2] - 1))
        b = with_exponent(rng, b_exp, fraction=fraction())
        c = with_exponent(rng, c_exp, fraction=fraction())
        d = with_exponent(rng, d_exp, fraction=fraction())
        e = with_exponent(rng, e_exp, fraction=fraction())
        cases.append((a, b, c, d, e))
    return cases


def fused_product_cancel(rng, count):
    """b*c + d*e = 0 exactly, with a anywhere from far below to far above."""
    cases = []
    for _ in range(count):
        b = finite(rng, 60, 190)
        c = finite(rng, 60, 190)
        shift = rng.randint(-3, 3)
        b_exp = fields(b)[1]
        c_exp = fields(c)[1]
        if rng.getrandbits(1):
            d = pack(1 - (b >> 31), b_exp + shift, b & 0x7FFFFF)
            e = pack(c >> 31, c_exp - shift, c & 0x7FFFFF)
        else:
            d = pack(c >> 31, c_exp + shift, c & 0x7FFFFF)
            e = pack(1 - (b >> 31), b_exp - shift, b & 0x7FFFFF)
        product_exp = b_exp + c_exp - 127
        a_exp = product_exp - rng.choice([0, 1, 30, 49, 50, 51, 52, 60, 75, 98, 99, 120, 160])
        a = with_exponent(rng, max(0, min(254, a_exp)))
        if rng.random() < 0.1:
            a = with_exponent(rng, max(1, min(254, product_exp + rng.randint(-2, 40))))
        cases.append((a, b, c, d, e))
    return cases


def fused_addend_cancel(rng, count):
    """a = -(b*c) or a = -(d*e) exactly, the other product rounded alone."""
    cases = []
    for _ in range(count):
        width_b = rng.randint(1, 12)
        width_c = rng.randint(1, 24 - width_b)
        b_exp = rng.randint(90, 160)
        c_exp = rng.randint(90, 160)
        b = with_exponent(rng, b_exp, fraction=short_significand(rng, width_b))
        c = with_exponent(rng, c_exp, fraction=short_significand(rng, width_c))
        product = value(b) * value(c)
        a = negate(round_fp32(product))
        assert value(a) == -product
        top = b_exp + c_exp
        gap = rng.choice([2, 20, 48, 49, 50, 51, 52, 53, 60, 74, 75, 97, 98, 99, 110, 140, 170])
        d, e = product_at(rng, top - gap)
        if rng.random() < 0.3:
            d = with_exponent(rng, fields(d)[1], fraction=(1 << 22) | 1)
            e = with_exponent(rng, fields(e)[1], fraction=(1 << 22) | (1 << 21))
        if rng.getrandbits(1):
            cases.append((a, b, c, d, e))
        else:
            cases.append((a, d, e, b, c))
    return cases


def fused_near_cancel(rng, count):
    """b*c and d*e differ by a few units in the last place, a far below."""
    cases = []
    for _ in range(count):
        b = finite(rng, 80, 170)
        c = finite(rng, 80, 170)
        delta = rng.choice([-2, -1, 1, 2])
        fraction = (c & 0x7FFFFF) + delta
        if not 0 <= fraction < (1 << 23):
            fraction = c & 0x7FFFFF
        d = negate(b)
        e = (c & ~0x7FFFFF) | fraction
        product_exp = fields(b)[1] + fields(c)[1] - 127
        a_exp = product_exp - rng.choice([20, 40, 47, 48, 49, 50, 51, 52, 60, 70, 74, 75, 76, 90, 97, 98, 99, 100, 130])
        a = with_exponent(rng, max(0, min(254, a_exp)))
        cases.append((a, b, c, d, e))
    return cases


def close_product(rng, d, e):
    """Operands b, c whose product is within an ulp of -(d*e)."""
    target = -(value(d) * value(e))
    while True:
        b = with_exponent(rng, rng.randint(100, 154))
        c = round_fp32(target / value(b))
        if 1 <= fields(c)[1] <= 254:
            return b, c


def fused_tiny_pair(rng, count):
    """One large term and two far smaller ones whose exact sum sets the rounding."""
    gaps = [49, 50, 51, 52, 53, 60, 80, 97, 98, 99, 140]
    cases = []
    for _ in range(count):
        large = rng.randint(330, 380)
        small = large - rng.choice(gaps)
        d, e = product_at(rng, small)
        mode = rng.randrange(4)
        if mode == 0:
            b, c = negate(d), e
        elif mode == 1:
            b, c = close_product(rng, d, e)
        else:
            b, c = product_at(rng, small + rng.randint(-2, 2))
        if rng.getrandbits(1):
            big = with_exponent(rng, large - 127, fraction=sparse_fraction(rng, rng.randint(0, 2)))
            cases.append((big, b, c, d, e))
        else:
            big_b, big_c = product_at(rng, large)
            small_a = round_fp32(value(b) * value(c))
            if mode == 1:
                small_a = round_fp32(-(value(d) * value(e)))
            cases.append((small_a, big_b, big_c, d, e))
    return cases


def midpoint_product(rng, top):
    """Operands b, c whose product lies exactly halfway between two FP32 values."""
    while True:
        odd = rng.randrange((1 << 23) + 1, (1 << 25) // 3, 2)
        if odd < (1 << 24):
            break
    b_exp, c_exp = split_exponent(rng, top)
    b = with_exponent(rng, b_exp, fraction=odd - (1 << 23))
    c = with_exponent(rng, c_exp, sign=0, fraction=1 << 22)
    return b, c


def fused_midpoint(rng, count):
    """A product at a rounding midpoint, with tiny terms of both signs or none."""
    cases = []
    for _ in range(count):
        top = rng.randint(200, 300)
        b, c = midpoint_product(rng, top)
        mode = rng.randrange(5)
        gap = rng.choice([30, 40, 49, 50, 51, 52, 60, 99, 100, 140])
        if mode == 0:
            a = rng.choice([0, SIGN])
            d, e = rng.choice([0, SIGN]), finite(rng)
        elif mode == 1:
            # addend and product close in size, of opposite signs
            a = with_exponent(rng, max(1, top - 127 - gap))
            d, e = product_at(rng, top - gap - 1 + rng.randint(-1, 1))
            d = d if (d >> 31) != (a >> 31) else negate(d)
        elif mode == 2:
            # addend and product of equal size and opposite signs
            a = with_exponent(rng, max(1, top - 127 - gap))
            d, e = product_at(rng, fields(a)[1] + 127)
            d = (d & ~0x7FFFFF) | (a & 0x7FFFFF)
            e = e & ~0x7FFFFF
            d = d if (d >> 31) != (a >> 31) else negate(d)
        elif mode == 3:
            a = with_exponent(rng, max(1, top - 127 - gap))
            d, e = rng.choice([0, SIGN]), rng.choice([0, SIGN])
        else:
            a = rng.choice([0, SIGN])
            d, e = product_at(rng, top - gap)
        cases.append((a, b, c, d, e))
    return cases


def fused_split_cancel(rng, count):
    """b*c + d*e = 0 with the significand product of one pair above 2 and of the other below,
    so that the two product tops differ by one."""
    cases = []
    for _ in range(count):
        while True:
            width_b = rng.randint(1, 12)
            b = with_exponent(rng, rng.randint(90, 160), fraction=short_significand(rng, width_b))
            c = with_exponent(rng, rng.randint(90, 160),
                              fraction=short_significand(rng, rng.randint(1, 24 - width_b)))
            product = value(b) * value(c)
            if ((1 << 23) | (b & 0x7FFFFF)) * ((1 << 23) | (c & 0x7FFFFF)) >= 1 << 47:
                break
        scale = rng.randint(-20, 20)
        d = negate(round_fp32(product / Fraction(2) ** scale))
        e = pack(rng.getrandbits(1), 127 + scale, 0)
        if e >> 31:
            d = negate(d)
        assert value(d) * value(e) == -product
        top = fields(b)[1] + fields(c)[1]
        gap = rng.choice([0, 2, 30, 49, 50, 51, 52, 53, 74, 75, 97, 98, 99, 120])
        a = with_exponent(rng, max(0, min(254, top - 127 - gap)))
        if rng.getrandbits(1):
            cases.append((a, b, c, d, e))
        else:
            cases.append((a, d, e, b, c))
    return cases


def fused_far_pair_sign(rng, count):
    """A product at a rounding midpoint and two far smaller terms of opposite signs and close
    magnitudes, with tops equal or one apart in either order, so that the sign of their exact
    sum decides the rounding."""
    ratios = [Fraction(1, 2) + Fraction(1, 1 << 20), Fraction(3, 4), Fraction(99, 100),
              1 - Fraction(1, 1 << 20), 1 + Fraction(1, 1 << 20), Fraction(101, 100),
              Fraction(3, 2), 2 - Fraction(1, 1 << 20)]
    cases = []
    for _ in range(count):
        top = rng.randint(300, 380)
        big_b, big_c = midpoint_product(rng, top)
        gap = rng.choice([49, 50, 51, 52, 53, 60, 75, 98, 99, 100, 140])
        small = with_exponent(rng, top - 127 - gap)
        target = -value(small) * rng.choice(ratios)
        while True:
            first = with_exponent(rng, rng.randint(100, 154))
            second = round_fp32(target / value(first))
            if 1 <= fields(second)[1] <= 254:
                break
        if rng.getrandbits(1):
            cases.append((small, big_b, big_c, first, second))
        else:
            cases.append((small, first, second, big_b, big_c))
    return cases


def odd_significand(rng, width):
    """A fraction field whose significand is an odd number of `width` bits."""
    odd = (1 << (width - 1)) | (rng.getrandbits(width - 2) << 1) | 1
    return (odd << (24 - width)) - (1 << 23)


def fused_short_products(rng, count):
    """Products with 24 to 28 significant bits, so that the round and sticky bits sit in a
    few low bits: rounded alone, on the bypass, or beside a power of two far below."""
    cases = []
    for _ in range(count):
        width_b = rng.randint(2, 23)
        width_c = rng.randint(max(2, 25 - width_b), min(24, 28 - width_b))
        b = with_exponent(rng, rng.randint(140, 180), fraction=odd_significand(rng, width_b))
        c = with_exponent(rng, rng.randint(140, 180), fraction=odd_significand(rng, width_c))
        top = fields(b)[1] + fields(c)[1] + 1
        mode = rng.randrange(4)
        if mode == 0:
            a, d, e = rng.choice([0, SIGN]), rng.choice([0, SIGN]), finite(rng)
        elif mode == 1:
            d = with_exponent(rng, rng.randint(90, 160), fraction=short_significand(rng, 12))
            e = with_exponent(rng, rng.randint(90, 160), fraction=short_significand(rng, 12))
            a = negate(round_fp32(value(d) * value(e)))
        elif mode == 2:
            distance = rng.randint(95, 100)
            a = with_exponent(rng, top - distance - 127, fraction=0)
            d, e = rng.choice([0, SIGN]), finite(rng)
        else:
            a = with_exponent(rng, top - rng.randint(49, 53) - 127)
            d, e = rng.choice([0, SIGN]), finite(rng)
        if rng.getrandbits(1):
            cases.append((a, b, c, d, e))
        else:
            cases.append((a, d, e, b, c))
    return cases


def fused_ties(rng, count):
    """a + b*c exactly halfway between two FP32 values, or a quarter ulp off."""
    cases = []
    for _ in range(count):
        a = finite(rng, 40, 210)
        step = rng.choice([24, 24, 25])
        scale = rng.randint(-3, 3)
        b = with_exponent(rng, 127 + scale, fraction=0)
        c = with_exponent(rng, fields(a)[1] - step - scale, fraction=0)
        mode = rng.randrange(3)
        if mode == 0:
            d, e = rng.choice([0, SIGN]), finite(rng)
        elif mode == 1:
            d, e = finite(rng, 1, 40), finite(rng, 1, 40)
        else:
            # a power of two whose only bit lands near the window's lowest bit
            d_exp, e_exp = split_exponent(rng, fields(a)[1] + 127 - rng.randint(95, 101))
            d = with_exponent(rng, d_exp, fraction=0)
            e = with_exponent(rng, e_exp, fraction=0)
        cases.append((a, b, c, d, e))
    return cases


def fused_overflow(rng, count):
    cases = []
    for _ in range(count):
        mode = rng.randrange(5)
        sign = rng.getrandbits(1)
        if mode == 0:
            a = MAX_FINITE | (sign << 31)
            b = with_exponent(rng, 230 + rng.randint(-1, 1), sign=sign, fraction=rng.choice([0, 1, 0x400000]))
            c = with_exponent(rng, 127, sign=0, fraction=0)
            d, e = 0, 0
        elif mode == 1:
            b, c = product_at(rng, 254 + 127 + rng.randint(-2, 80), sign=sign)
            a = finite(rng)
            d, e = finite(rng), finite(rng)
        elif mode == 2:
            a = with_exponent(rng, 254, sign=sign)
            b, c = product_at(rng, 254 + 127 + rng.randint(-1, 1), sign=sign)
            d, e = product_at(rng, 254 + 127 + rng.randint(-1, 1), sign=rng.getrandbits(1))
        elif mode == 3:
            # large terms that cancel back into range
            b, c = product_at(rng, 260 + 127)
            d, e = product_at(rng, 260 + 127)
            d = (d & ~0x7FFFFF) | (b & 0x7FFFFF)
            e = (e & ~0x7FFFFF) | (c & 0x7FFFFF) ^ rng.getrandbits(3)
            d = d if (d >> 31) != (b >> 31) else negate(d)
            a = finite(rng, 200, 254)
        else:
            a = MAX_FINITE | (sign << 31)
            b, c = product_at(rng, 357 + rng.randint(-30, 1), sign=rng.getrandbits(1))
            d, e = product_at(rng, 357 + rng.randint(-30, 1), sign=rng.getrandbits(1))
        cases.append((a, b, c, d, e))
    return cases


def fused_underflow(rng, count):
    cases = []
    for _ in range(count):
        mode = rng.randrange(6)
        if mode == 0:
            # subnormal operands read as zeros
            words = [finite(rng) for _ in range(5)]
            for index in rng.sample(range(5), rng.randint(1, 3)):
                words[index] = pack(rng.getrandbits(1), 0, rng.getrandbits(23))
            cases.append(tuple(words))
        elif mode == 1:
            # products below the normal range that add back into it, or not
            b, c = product_at(rng, rng.randint(-30, 5) + 127 + 127 - 126)
            d, e = product_at(rng, rng.randint(-30, 5) + 127 + 127 - 126)
            a = with_exponent(rng, rng.choice([0, 1, 2, 3]))
            cases.append((a, b, c, d, e))
        elif mode == 2:
            # a normal result minus almost all of it
            a = with_exponent(rng, rng.randint(1, 30))
            b = negate(a) & ~0x7FFFFF | ((a & 0x7FFFFF) ^ rng.getrandbits(4))
            c = with_exponent(rng, 127, sign=0, fraction=0)
            d, e = product_at(rng, fields(a)[1] + 127 - rng.randint(20, 60))
            cases.append((a, b, c, d, e))
        elif mode == 3:
            # results just below 2^-126 that round up to it, or not
            a = with_exponent(rng, 1, sign=0, fraction=0)
            b = with_exponent(rng, 127 - 24 - rng.randint(0, 1), sign=1, fraction=0)
            c = with_exponent(rng, 1, sign=0, fraction=0)
            d, e = product_at(rng, 1 + 127 - rng.randint(24, 50))
            cases.append((a, b, c, d, e))
        elif mode == 4:
            # the largest value that rounds down below 2^-126
            a = pack(0, 1, 0)
            b = pack(1, 103, 0)
            c = pack(0, 1, rng.choice([0, 1, 0x7FFFFF]))
            d, e = product_at(rng, 1 + 127 - rng.choice([25, 26, 60]), sign=rng.getrandbits(1))
            cases.append((a, b, c, d, e))
        else:
            b, c = product_at(rng, rng.randint(100, 127 + 10))
            d, e = product_at(rng, rng.randint(100, 127 + 10))
            a = finite(rng, 1, 12)
            cases.append((a, b, c, d, e))
    return cases


def fused_zeros(rng, count):
    """Signed zeros, zero operands and nonzero terms that cancel to exactly zero."""
    zero_words = [0, SIGN, 0x00000001, 0x80400000, 0x007FFFFF]
    one = pack(0, 127, 0)
    cases = []
    for _ in range(count):
        mode = rng.randrange(4)
        if mode == 0:
            cases.append(tuple(rng.choice(zero_words) if rng.random() < 0.7 else finite(rng)
                               for _ in range(5)))
        elif mode == 1:
            cases.append(tuple(rng.choice(zero_words) for _ in range(5)))
        elif mode == 2:
            x = finite(rng, 60, 190)
            cases.append((negate(x), x, one, rng.choice(zero_words), finite(rng)))
        else:
            x = finite(rng, 60, 190)
            y = finite(rng, 60, 190)
            cases.append((rng.choice(zero_words), x, y, negate(x), y))
    return cases


def fused_specials(rng, count):
    cases = []
    specials = [POS_INF, POS_INF | SIGN, 0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FFFFFFF]
    zero_words = [0, SIGN, 0x00000005]
    for _ in range(count):
        words = [finite(rng) for _ in range(5)]
        mode = rng.randrange(4)
        if mode == 0:
            for index in rng.sample(range(5), rng.randint(1, 2)):
                words[index] = rng.choice(specials)
        elif mode == 1:
            # infinity times zero
            pair = rng.choice([(1, 2), (3, 4)])
            words[pair[0]] = rng.choice(specials[:2])
            words[pair[1]] = rng.choice(zero_words)
            if rng.getrandbits(1):
                words[pair[0]], words[pair[1]] = words[pair[1]], words[pair[0]]
        elif mode == 2:
            # infinite terms of equal or opposite signs
            slots = rng.sample([0, 1, 3], 2)
            for slot in slots:
                words[slot] = rng.choice(specials[:2])
        else:
            words[rng.randrange(5)] = rng.choice(specials[:2])
            if rng.getrandbits(1):
                words[rng.randrange(5)] = rng.choice(zero_words)
        cases.append(tuple(words))
    return cases


# Reciprocal vector groups

def recip_hard_cases(rng, count):
    """Significands whose reciprocal lies closest to a rounding midpoint."""
    candidates = []
    for _ in range(200000):
        significand = rng.randrange((1 << 23) + 1, 1 << 24)
        remainder = (1 << 48) % significand
        distance = abs(2 * (remainder - significand // 2) - (significand & 1))
        candidates.append((distance, significand))
    candidates.sort()
    cases = []
    for _, significand in candidates[:count]:
        cases.append(pack(rng.getrandbits(1), rng.randint(1, 254), significand - (1 << 23)))
    return cases


def recip_cases(rng):
    cases = []
    cases += [rng.getrandbits(32) for _ in range(1000)]
    cases += [finite(rng) for _ in range(1500)]
    cases += [finite(rng, 127 - 45, 127 + 44) for _ in range(1400)]
    cases += recip_hard_cases(rng, 300)
    for exponent in range(0, 256):
        cases.append(pack(rng.getrandbits(1), exponent, 0))
    for exponent in [1, 2, 126, 127, 128, 251, 252, 253, 254]:
        for fraction in [0, 1, 2, 0x400000, 0x7FFFFE, 0x7FFFFF, rng.getrandbits(23)]:
            cases.append(pack(0, exponent, fraction))
            cases.append(pack(1, exponent, fraction))
    cases += [pack(rng.getrandbits(1), 0, rng.getrandbits(23)) for _ in range(40)]
    cases += [pack(rng.getrandbits(1), 255, rng.getrandbits(23) | 1) for _ in range(40)]
    cases += [0x7FC00000, 0xFFC00000, POS_INF, POS_INF | SIGN, 0, SIGN]
    cases += [pack(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(3)) for _ in range(200)]
    cases += [pack(rng.getrandbits(1), rng.randint(1, 254), 0x7FFFFF ^ rng.getrandbits(3))
              for _ in range(200)]
    return cases


def fused_cases(rng):
    cases = []
    cases += fused_random_bits(rng, 2000)
    cases += fused_full_range(rng, 2000)
    cases += fused_solver_range(rng, 3000)
    cases += fused_window_offsets(rng, 3500)
    cases += fused_split_cancel(rng, 1000)
    cases += fused_far_pair_sign(rng, 1000)
    cases += fused_short_products(rng, 1000)
    cases += fused_product_cancel(rng, 1500)
    cases += fused_addend_cancel(rng, 1500)
    cases += fused_near_cancel(rng, 1000)
    cases += fused_tiny_pair(rng, 1500)
    cases += fused_midpoint(rng, 1000)
    cases += fused_ties(rng, 400)
    cases += fused_overflow(rng, 500)
    cases += fused_underflow(rng, 600)
    cases += fused_zeros(rng, 300)
    cases += fused_specials(rng, 400)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases", help="output folder")
    parser.add_argument("--seed", type=int, default=20260, help="random seed")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    rng = random.Random(args.seed)
    with open(out / "fp_fused_vectors.txt", "w") as stream:
        stream.write("# Generated by tests/gen_fp_vectors.py, do not edit. a b c d e result\n")
        for operands in fused_cases(rng):
            words = list(operands) + [fused(*operands)]
            stream.write(" ".join(f"{word:08x}" for word in words) + "\n")

    rng = random.Random(args.seed + 1)
    with open(out / "fp_recip_vectors.txt", "w") as stream:
        stream.write("# Generated by tests/gen_fp_vectors.py, do not edit. x result\n")
        for operand in recip_cases(rng):
            stream.write(f"{operand:08x} {reciprocal(operand):08x}\n")


if __name__ == "__main__":
    main()
