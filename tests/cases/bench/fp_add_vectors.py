#!/usr/bin/env python3
import random
from fractions import Fraction
from pathlib import Path

FORMATS = {"fp64": (0, 11, 52), "fp32": (1, 8, 23), "bf16": (2, 8, 7)}
QUIET_NAN = {"fp64": 0x7FF8000000000000, "fp32": 0x7FC00000, "bf16": 0x7FC0}


def fields(name):
    _, exponent_bits, fraction_bits = FORMATS[name]
    return exponent_bits, fraction_bits, (1 << (exponent_bits - 1)) - 1


def encode(name, sign, exponent, fraction):
    exponent_bits, fraction_bits, _ = fields(name)
    return (sign << (exponent_bits + fraction_bits)) | (exponent << fraction_bits) | fraction


def decode(name, bits):
    exponent_bits, fraction_bits, bias = fields(name)
    sign = bits >> (exponent_bits + fraction_bits) & 1
    exponent = bits >> fraction_bits & ((1 << exponent_bits) - 1)
    fraction = bits & ((1 << fraction_bits) - 1)
    if exponent == (1 << exponent_bits) - 1:
        return ("nan", sign, None) if fraction else ("inf", sign, None)
    if exponent == 0:
        value = Fraction(fraction, 1 << fraction_bits) * Fraction(2) ** (1 - bias)
    else:
        value = Fraction((1 << fraction_bits) | fraction, 1 << fraction_bits) * Fraction(2) ** (exponent - bias)
    return ("number", sign, -value if sign else value)


def round_to(name, value):
    exponent_bits, fraction_bits, bias = fields(name)
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    scale = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** scale > magnitude:
        scale -= 1
    scale = max(scale, 1 - bias)
    quantum = Fraction(2) ** (scale - fraction_bits)
    steps = magnitude / quantum
    whole = steps.numerator // steps.denominator
    rest = steps - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << (fraction_bits + 1):
        whole >>= 1
        scale += 1
    if scale > bias:
        return encode(name, sign, (1 << exponent_bits) - 1, 0)
    if whole < 1 << fraction_bits:
        return encode(name, sign, 0, whole)
    return encode(name, sign, scale + bias, whole - (1 << fraction_bits))


def add(name, a, b):
    kind_a, sign_a, value_a = decode(name, a)
    kind_b, sign_b, value_b = decode(name, b)
    if kind_a == "nan" or kind_b == "nan":
        return QUIET_NAN[name]
    if kind_a == "inf" and kind_b == "inf":
        return a if sign_a == sign_b else QUIET_NAN[name]
    if kind_a == "inf":
        return a
    if kind_b == "inf":
        return b
    total = value_a + value_b
    if total == 0:
        return encode(name, 1 if sign_a and sign_b else 0, 0, 0)
    return round_to(name, total)


def directed(name):
    exponent_bits, fraction_bits, bias = fields(name)
    top = (1 << exponent_bits) - 1
    last = (1 << fraction_bits) - 1
    one = encode(name, 0, bias, 0)
    minus_one = encode(name, 1, bias, 0)
    half_unit = encode(name, 0, bias - fraction_bits - 1, 0)
    return [
        (encode(name, 0, 0, 0), encode(name, 0, 0, 0), "+0 + +0"),
        (encode(name, 0, 0, 0), encode(name, 1, 0, 0), "+0 + -0"),
        (encode(name, 1, 0, 0), encode(name, 0, 0, 0), "-0 + +0"),
        (encode(name, 1, 0, 0), encode(name, 1, 0, 0), "-0 + -0"),
        (one, minus_one, "exact cancellation gives +0"),
        (encode(name, 1, 0, 1), encode(name, 0, 0, 1), "subnormal cancellation gives +0"),
        (encode(name, 1, 0, 0), one, "-0 + 1"),
        (encode(name, 0, top, 0), encode(name, 1, top, 0), "+inf + -inf"),
        (encode(name, 0, top, 0), encode(name, 0, top, 0), "+inf + +inf"),
        (encode(name, 1, top, 0), one, "-inf + 1"),
        (encode(name, 0, top, 0), encode(name, 1, top - 1, last), "+inf + -max"),
        (encode(name, 0, top, 1), one, "signalling NaN + 1"),
        (one, encode(name, 1, top, last), "1 + negative NaN with payload"),
        (encode(name, 0, top, 1 << (fraction_bits - 1)), encode(name, 0, top, 0), "quiet NaN + inf"),
        (encode(name, 0, 0, 1), encode(name, 0, 0, 1), "smallest subnormals"),
        (encode(name, 0, 0, last), encode(name, 0, 0, 1), "subnormal sum reaches the smallest normal"),
        (encode(name, 0, 0, last), encode(name, 0, 0, last), "subnormal sum becomes normal"),
        (encode(name, 0, 1, 0), encode(name, 1, 0, 1), "smallest normal minus a subnormal"),
        (encode(name, 0, 1, 5), encode(name, 1, 1, 2), "normal difference becomes subnormal"),
        (encode(name, 1, 2, 3), encode(name, 0, 1, last), "negative difference near the subnormal range"),
        (encode(name, 0, top - 1, last), encode(name, 0, top - 1, last), "max + max overflows"),
        (encode(name, 0, top - 1, last), encode(name, 0, top - fraction_bits - 2, 0), "max + half unit ties to infinity"),
        (encode(name, 0, top - 1, last), encode(name, 0, top - fraction_bits - 3, last), "max + below half unit stays max"),
        (encode(name, 1, top - 1, last), encode(name, 1, top - fraction_bits - 2, 0), "-max - half unit ties to -infinity"),
        (one, half_unit, "1 + half unit ties to even (down)"),
        (encode(name, 0, bias, 1), half_unit, "odd + half unit ties to even (up)"),
        (one, encode(name, 0, bias - fraction_bits - 1, 1), "1 + just over half unit rounds up"),
        (one, encode(name, 0, bias - fraction_bits - 2, last), "1 + just under half unit rounds down"),
        (one, encode(name, 1, bias - fraction_bits - 2, 0), "1 - quarter unit rounds to 1"),
        (one, encode(name, 1, bias - fraction_bits - 1, 0), "1 - half unit is exact below 1"),
        (one, encode(name, 1, bias - fraction_bits - 2, 1), "1 - just over quarter unit"),
        (encode(name, 0, bias, last), encode(name, 0, bias - fraction_bits, 0), "carry into the exponent"),
        (encode(name, 0, bias, last), encode(name, 0, bias - fraction_bits - 1, 0), "tie with carry into the exponent"),
        (encode(name, 0, bias, 1), minus_one, "cancellation leaves one unit"),
        (encode(name, 0, bias + 1, 0), encode(name, 1, bias, last), "cancellation across an exponent step"),
        (one, encode(name, 0, 1, 0), "far operand only sets the sticky bit"),
        (encode(name, 1, top - 1, 7), encode(name, 0, 0, 3), "huge and tiny with opposite signs"),
        (encode(name, 0, bias + 3, 0x5 % (last + 1)), encode(name, 1, bias + 2, last), "mixed signs, borrow"),
    ]


def random_pairs(name, generator, count):
    exponent_bits, fraction_bits, bias = fields(name)
    top = (1 << exponent_bits) - 1
    pairs = []
    for index in range(count):
        exponent_a = generator.randrange(0, top)
        mode = index % 4
        if mode == 0:
            exponent_b = exponent_a
        elif mode == 1:
            exponent_b = max(0, min(top - 1, exponent_a + generator.randrange(-3, 4)))
        elif mode == 2:
            exponent_b = max(0, min(top - 1, exponent_a - generator.randrange(fraction_bits - 2, fraction_bits + 6)))
        else:
            exponent_b = generator.randrange(0, top)
        a = encode(name, generator.randrange(2), exponent_a, generator.randrange(1 << fraction_bits))
        b = encode(name, generator.randrange(2), exponent_b, generator.randrange(1 << fraction_bits))
        pairs.append((a, b, "random"))
    return pairs


def alignment(name, generator):
    exponent_bits, fraction_bits, bias = fields(name)
    hidden = 1 << fraction_bits
    pairs = []
    for distance in range(1, fraction_bits + 6):
        exponent_b = bias - distance
        for sign_b in (0, 1):
            fraction_a = generator.randrange(hidden) | (1 << (fraction_bits - 1))
            for low in (1 << (distance - 1), (1 << (distance - 1)) | 1):
                if distance > fraction_bits + 1:
                    significand_b = hidden | (generator.randrange(hidden) & ~1) | (low & 1)
                else:
                    high = generator.randrange(hidden) >> distance << distance
                    significand_b = hidden | (high & (hidden - 1)) | (low & (hidden - 1)) if distance <= fraction_bits else hidden
                    if distance <= fraction_bits and low & 1 == 0:
                        significand_b &= ~((1 << (distance - 1)) - 1)
                    if distance == fraction_bits + 1 and low & 1:
                        significand_b |= 1
                sticky = "with sticky" if significand_b & ((1 << max(distance - 1, 0)) - 1) else "tie"
                pairs.append((encode(name, 0, bias, fraction_a), encode(name, sign_b, exponent_b, significand_b - hidden),
                              f"shift {distance}, {'minus' if sign_b else 'plus'}, {sticky}"))
    return pairs


def cancellation(name, generator):
    exponent_bits, fraction_bits, bias = fields(name)
    hidden = 1 << fraction_bits
    pairs = []
    for width in range(fraction_bits + 1):
        difference = (1 << width) | (generator.randrange(1 << width) if width else 0)
        fraction_b = generator.randrange(hidden - difference) if difference < hidden else 0
        fraction_a = fraction_b + difference
        if fraction_a < hidden:
            pairs.append((encode(name, 0, bias, fraction_a), encode(name, 1, bias, fraction_b),
                          f"cancellation leaves {width + 1} bits"))
        if width < fraction_bits:
            fraction_b = generator.randrange(hidden - (1 << width))
            pairs.append((encode(name, 1, bias, fraction_b), encode(name, 0, bias, fraction_b + (1 << width)),
                          f"cancellation leaves a single bit at {width}"))
        fraction_c = generator.randrange(1 << width) if width else 0
        pairs.append((encode(name, 1, bias + 1, fraction_c >> 1), encode(name, 0, bias, hidden - 1 - fraction_c),
                      f"cancellation across an exponent step, {width + 1} bits"))
    return pairs


def main():
    generator = random.Random(2024)
    lines = ["# Generated by fp_add_vectors.py in this folder; edit that script, not this file.",
             "# format a b sum, in hex; format 0 FP64, 1 FP32, 2 BF16"]
    for name, (code, exponent_bits, fraction_bits) in FORMATS.items():
        digits = (1 + exponent_bits + fraction_bits) // 4
        for a, b, note in directed(name) + random_pairs(name, generator, 48) + alignment(name, generator) + cancellation(name, generator):
            total = add(name, a, b)
            lines.append(f"{code} {a:0{digits}x} {b:0{digits}x} {total:0{digits}x}  # {name} {note}")
    Path(__file__).with_name("fp_add_vectors.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
