#!/usr/bin/env python3

import argparse
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

OP_ADD, OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX, OP_AND, OP_OR, OP_XOR, OP_FADD = range(9)
FMT_W64, FMT_W32, FMT_BF16 = range(3)
MODE_COMBINE, MODE_PAYLOAD, MODE_LINE = range(3)

FORMATS = {FMT_W64: (11, 52), FMT_W32: (8, 23), FMT_BF16: (8, 7)}
ELEMENT_BITS = {FMT_W64: 64, FMT_W32: 32, FMT_BF16: 16}
MASK64 = (1 << 64) - 1


# FLOATING-POINT REFERENCE

def quiet_nan(exp_bits, frac_bits):
    return ((1 << exp_bits) - 1) << frac_bits | 1 << (frac_bits - 1)


def decode(bits, exp_bits, frac_bits):
    """Return (sign, kind, value) with kind 'nan', 'inf' or 'finite'."""
    width = 1 + exp_bits + frac_bits
    sign = bits >> (width - 1) & 1
    exponent = bits >> frac_bits & ((1 << exp_bits) - 1)
    fraction = bits & ((1 << frac_bits) - 1)
    if exponent == (1 << exp_bits) - 1:
        return sign, ('nan' if fraction else 'inf'), None
    bias = (1 << (exp_bits - 1)) - 1
    significand = fraction if exponent == 0 else fraction | 1 << frac_bits
    scale = max(exponent, 1) - bias - frac_bits
    value = Fraction(significand) * power_of_two(scale)
    return sign, 'finite', -value if sign else value


def power_of_two(k):
    return Fraction(1 << k) if k >= 0 else Fraction(1, 1 << -k)


def floor_log2(value):
    guess = value.numerator.bit_length() - value.denominator.bit_length()
    if power_of_two(guess) > value:
        guess -= 1
    elif power_of_two(guess + 1) <= value:
        guess += 1
    return guess


def round_to_format(value, exp_bits, frac_bits):
    """Round a nonzero exact value to nearest even and encode it."""
    width = 1 + exp_bits + frac_bits
    bias = (1 << (exp_bits - 1)) - 1
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = max(floor_log2(magnitude), 1 - bias)
    scaled = magnitude / power_of_two(exponent - frac_bits)
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << (frac_bits + 1):
        whole >>= 1
        exponent += 1
    if exponent > bias:
        return sign << (width - 1) | ((1 << exp_bits) - 1) << frac_bits
    if whole < 1 << frac_bits:
        return sign << (width - 1) | whole
    return sign << (width - 1) | (exponent + bias) << frac_bits | (whole - (1 << frac_bits))


def fp_add(a, b, exp_bits, frac_bits):
    width = 1 + exp_bits + frac_bits
    sign_a, kind_a, value_a = decode(a, exp_bits, frac_bits)
    sign_b, kind_b, value_b = decode(b, exp_bits, frac_bits)
    if kind_a == 'nan' or kind_b == 'nan':
        return quiet_nan(exp_bits, frac_bits)
    if kind_a == 'inf' and kind_b == 'inf':
        if sign_a != sign_b:
            return quiet_nan(exp_bits, frac_bits)
        return a
    if kind_a == 'inf':
        return a
    if kind_b == 'inf':
        return b
    total = value_a + value_b
    if total == 0:
        return (sign_a & sign_b) << (width - 1)
    return round_to_format(total, exp_bits, frac_bits)


# HARDWARE FLOAT CROSS-CHECK
# The host's own IEEE doubles check the reference for FP64, and for FP32 through a double sum,
# whose second rounding is harmless because 53 >= 2 * 24 + 2.

def host_fp64(a, b):
    x = struct.unpack('<d', struct.pack('<Q', a))[0]
    y = struct.unpack('<d', struct.pack('<Q', b))[0]
    total = x + y
    if total != total:
        return quiet_nan(11, 52)
    return struct.unpack('<Q', struct.pack('<d', total))[0]


def host_fp32(a, b):
    x = struct.unpack('<f', struct.pack('<I', a))[0]
    y = struct.unpack('<f', struct.pack('<I', b))[0]
    total = x + y
    if total != total:
        return quiet_nan(8, 23)
    try:
        return struct.unpack('<I', struct.pack('<f', total))[0]
    except OverflowError:
        return (0x80000000 if total < 0 else 0) | 0x7F800000


# LANE REFERENCE

def split(word, bits):
    return [word >> (bits * k) & ((1 << bits) - 1) for k in range(64 // bits)]


def join(elements, bits):
    word = 0
    for k, element in enumerate(elements):
        word |= element << (bits * k)
    return word


def to_signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def integer_op(op, x, y, bits):
    mask = (1 << bits) - 1
    if op == OP_ADD:
        return (x + y) & mask
    if op == OP_SMIN:
        return x if to_signed(x, bits) < to_signed(y, bits) else y
    if op == OP_SMAX:
        return x if to_signed(x, bits) > to_signed(y, bits) else y
    if op == OP_UMIN:
        return min(x, y)
    if op == OP_UMAX:
        return max(x, y)
    if op == OP_AND:
        return x & y
    if op == OP_OR:
        return x | y
    return x ^ y


def lane(op, fmt, mode, line, payload):
    if mode == MODE_PAYLOAD:
        return payload
    if mode == MODE_LINE:
        return line
    bits = ELEMENT_BITS[fmt]
    if op == OP_FADD:
        exp_bits, frac_bits = FORMATS[fmt]
        pairs = zip(split(line, bits), split(payload, bits))
        return join([fp_add(x, y, exp_bits, frac_bits) for x, y in pairs], bits)
    pairs = zip(split(line, bits), split(payload, bits))
    return join([integer_op(op, x, y, bits) for x, y in pairs], bits)


# OPERAND GENERATION

def random_float(rng, exp_bits, frac_bits):
    width = 1 + exp_bits + frac_bits
    top = (1 << exp_bits) - 1
    sign = rng.getrandbits(1)
    fraction = rng.getrandbits(frac_bits)
    pick = rng.random()
    if pick < 0.05:
        exponent, fraction = 0, 0
    elif pick < 0.15:
        exponent = 0
    elif pick < 0.18:
        exponent, fraction = top, 0
    elif pick < 0.21:
        exponent = top
        fraction = fraction or 1
    elif pick < 0.26:
        exponent = top - 1
        fraction = (1 << frac_bits) - 1 - rng.getrandbits(2)
    elif pick < 0.31:
        exponent = rng.choice([1, 2])
    elif pick < 0.36:
        fraction = rng.choice([0, (1 << frac_bits) - 1, 1, 1 << (frac_bits - 1)])
        exponent = rng.randint(1, top - 1)
    else:
        bias = top >> 1
        exponent = max(1, min(top - 1, bias + rng.randint(-frac_bits - 8, frac_bits + 8)))
    return sign << (width - 1) | exponent << frac_bits | fraction


def partner_float(rng, a, exp_bits, frac_bits):
    """Pick an operand that meets a in an interesting way."""
    width = 1 + exp_bits + frac_bits
    top = (1 << exp_bits) - 1
    sign_a = a >> (width - 1)
    exponent_a = a >> frac_bits & top
    pick = rng.random()
    if pick < 0.3:
        return random_float(rng, exp_bits, frac_bits)
    if pick < 0.45:
        # massive cancellation
        delta = rng.randint(-3, 3)
        magnitude = max(0, min((top << frac_bits) - 1, (a & ((1 << (width - 1)) - 1)) + delta))
        return (sign_a ^ 1) << (width - 1) | magnitude
    if pick < 0.6:
        # same exponent
        return rng.getrandbits(1) << (width - 1) | exponent_a << frac_bits | rng.getrandbits(frac_bits)
    if pick < 0.8:
        # guard, round and sticky positions, ties included
        shift = rng.randint(0, frac_bits + 4)
        exponent = max(0, exponent_a - shift)
        fraction = rng.choice([0, 0, rng.getrandbits(frac_bits), 1, (1 << frac_bits) - 1])
        return rng.getrandbits(1) << (width - 1) | exponent << frac_bits | fraction
    if pick < 0.9:
        # carry into the exponent
        exponent = max(0, exponent_a - rng.randint(frac_bits - 1, frac_bits + 2))
        return sign_a << (width - 1) | exponent << frac_bits | rng.getrandbits(frac_bits)
    return rng.getrandbits(1) << (width - 1) | rng.getrandbits(width - 1)


def random_integer(rng, bits):
    special = [0, 1, (1 << bits) - 1, 1 << (bits - 1), (1 << (bits - 1)) - 1, (1 << (bits - 1)) + 1]
    pick = rng.random()
    if pick < 0.3:
        return rng.choice(special)
    return rng.getrandbits(bits)


def random_payload(rng, op, fmt, line):
    bits = ELEMENT_BITS[fmt]
    if op == OP_FADD:
        exp_bits, frac_bits = FORMATS[fmt]
        if rng.random() < 0.7:
            return join([partner_float(rng, x, exp_bits, frac_bits) for x in split(line, bits)], bits)
        return join([random_float(rng, exp_bits, frac_bits) for _ in range(64 // bits)], bits)
    if rng.random() < 0.2:
        # equal halves and near values probe the compare
        return join([(x + rng.randint(-1, 1)) & ((1 << bits) - 1) for x in split(line, bits)], bits)
    return join([random_integer(rng, bits) for _ in range(64 // bits)], bits)


def random_line(rng, op, fmt):
    bits = ELEMENT_BITS[fmt]
    if op == OP_FADD:
        exp_bits, frac_bits = FORMATS[fmt]
        return join([random_float(rng, exp_bits, frac_bits) for _ in range(64 // bits)], bits)
    return join([random_integer(rng, bits) for _ in range(64 // bits)], bits)


def random_kind(rng):
    op = rng.choice([OP_FADD] * 9 + list(range(8)))
    if op == OP_FADD:
        fmt = rng.choice([FMT_W64, FMT_W64, FMT_W32, FMT_BF16])
    else:
        fmt = rng.choice([FMT_W64, FMT_W32])
    return op, fmt


def make_cycles(rng, count):
    """Rows four cycles apart form chains of the same line; forwarding links them."""
    cycles = []
    for index in range(count):
        previous = cycles[index - 4] if index >= 4 else None
        burst = (index // 512) % 4 == 3
        if not burst and rng.random() < 0.08:
            cycles.append(None)
            continue
        forward = previous is not None and (burst or rng.random() < 0.6)
        if forward and rng.random() < 0.8:
            op, fmt = previous['kind']
        else:
            op, fmt = random_kind(rng)
        kind = (op, fmt)
        mode = rng.choice([MODE_COMBINE] * 18 + [MODE_PAYLOAD, MODE_LINE])
        noise = rng.getrandbits(64)
        line = previous['expected'] if forward else random_line(rng, op, fmt)
        payload = random_payload(rng, op, fmt, line)
        if mode != MODE_COMBINE and rng.random() < 0.5:
            op, fmt = rng.randrange(16), rng.randrange(4)
        expected = lane(op, fmt, mode, line, payload)
        cycles.append({
            'kind': kind, 'op': op, 'fmt': fmt, 'mode': mode, 'forward': int(forward),
            'line': noise if forward else line, 'payload': payload, 'expected': expected,
        })
    return cycles


# One cycle at stage C1 per line: valid op fmt mode forward line payload expected, in hex.
# The expected value is on c4_result four cycles later. With forward set, the line operand
# is the result of the row four cycles earlier and the line field is noise.
def format_cycle(cycle):
    if cycle is None:
        return '0 0 0 0 0 0000000000000000 0000000000000000 0000000000000000'
    return '1 {op:x} {fmt:x} {mode:x} {forward:x} {line:016x} {payload:016x} {expected:016x}'.format(**cycle)


# SELF-CHECKS

def check_host(rng, count):
    failures = 0
    for _ in range(count):
        a = random_float(rng, 11, 52)
        b = partner_float(rng, a, 11, 52)
        if fp_add(a, b, 11, 52) != host_fp64(a, b):
            failures += 1
            print(f'fp64 reference differs from host: {a:016x} + {b:016x}', file=sys.stderr)
        a = random_float(rng, 8, 23)
        b = partner_float(rng, a, 8, 23)
        if fp_add(a, b, 8, 23) != host_fp32(a, b):
            failures += 1
            print(f'fp32 reference differs from host: {a:08x} + {b:08x}', file=sys.stderr)
    return failures


def check_file(path):
    """Replay a vector file through the reference, forwarding included."""
    failures = 0
    results = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.split('#')[0].split()
        if not text:
            continue
        valid, op, fmt, mode, forward = (int(field, 16) for field in text[:5])
        line, payload, expected = (int(field, 16) for field in text[5:8])
        if forward:
            line = results[-4]
        got = lane(op, fmt, mode, line, payload) if valid else 0
        results.append(got)
        if valid and got != expected:
            failures += 1
            print(f'{path.name}:{number}: reference gives {got:016x}, file says {expected:016x}', file=sys.stderr)
    return failures


def main():
    here = Path(__file__).resolve().parent
    cases = here.parents[1] / 'cases' / 'combine_lane'
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--cycles', type=int, default=24000)
    parser.add_argument('--host-checks', type=int, default=20000)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    failures = check_host(rng, arguments.host_checks)
    failures += check_file(cases / 'edge.vec')
    if failures:
        sys.exit(f'{failures} reference self-checks failed')

    cycles = make_cycles(rng, arguments.cycles)
    lines = [f'# made by tests/unit/combine_lane/make_vectors.py --seed {arguments.seed} --cycles {arguments.cycles}']
    lines += [format_cycle(cycle) for cycle in cycles]
    (cases / 'random.vec').write_text('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
