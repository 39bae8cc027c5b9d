#!/usr/bin/env python3
"""Write tests/cases/fp32_add.hex from the reference model's FP32 add."""

import argparse
import pathlib
import random
import sys
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ndp_model  # noqa: E402

SEED = 0x4E4450
TOTAL = 4000
DEFAULT_OUTPUT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "fp32_add.hex"


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def bf16(sign, exponent, fraction7):
    return fp32(sign, exponent, fraction7 << 16)


def exact_value(bits):
    sign, exponent, fraction = (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF
    value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def is_tie(a, b):
    """True when the exact sum of two normals lies halfway between two FP32 values."""
    total = abs(exact_value(a) + exact_value(b))
    if total == 0:
        return False
    exponent = total.numerator.bit_length() - total.denominator.bit_length()
    if Fraction(2) ** exponent > total:
        exponent -= 1
    return (total / Fraction(2) ** (exponent - 23)).denominator == 2


class Generator:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.vectors = []

    def bit(self):
        return self.random.getrandbits(1)

    def normal_fp32(self, low=1, high=254):
        return fp32(self.bit(), self.random.randint(low, high), self.random.getrandbits(23))

    def normal_bf16(self, low=1, high=254):
        return bf16(self.bit(), self.random.randint(low, high), self.random.getrandbits(7))

    def add(self, a, b):
        if b & 0xFFFF:
            raise ValueError("operand b must be a converted BF16 value")
        self.vectors.append((a, b, ndp_model.fp32_add(a, b)))

    # Random normals over the whole range and with close exponents
    def random_normals(self, count):
        for _ in range(count):
            self.add(self.normal_fp32(), self.normal_bf16())

    def close_exponents(self, count):
        for _ in range(count):
            exponent = self.random.randint(4, 250)
            a = fp32(self.bit(), exponent, self.random.getrandbits(23))
            b = bf16(self.bit(), exponent + self.random.randint(-3, 3), self.random.getrandbits(7))
            self.add(a, b)

    def wide_gaps(self, count):
        for _ in range(count):
            exponent = self.random.randint(40, 215)
            gap = self.random.randint(22, 30) * (1 if self.bit() else -1)
            a = fp32(self.bit(), exponent, self.random.getrandbits(23))
            b = bf16(self.bit(), exponent + gap, self.random.getrandbits(7))
            self.add(a, b)

    # Opposite signs with nearly equal magnitudes
    def cancellation(self, count):
        for index in range(count):
            b = self.normal_bf16(low=3, high=252)
            if index % 4 == 0:
                a = b ^ ndp_model.SIGN_BIT
            elif index % 4 == 1:
                a = (b ^ ndp_model.SIGN_BIT) | self.random.getrandbits(16)
            else:
                a = (b ^ ndp_model.SIGN_BIT) + self.random.randint(-(1 << 17), 1 << 17)
            self.add(a, b)

    # Exact sums halfway between two FP32 values
    def ties(self, count):
        made = 0
        while made < count:
            exponent = self.random.randint(30, 220)
            if self.bit():
                a = fp32(self.bit(), exponent, self.random.getrandbits(23) | 1)
                b = bf16(a >> 31, exponent, self.random.getrandbits(7))
            else:
                gap = self.random.randint(17, 24)
                fraction7 = self.random.getrandbits(7)
                if gap < 24:
                    fraction7 &= ~((1 << (gap - 16)) - 1) & 0x7F
                    fraction7 |= 1 << (gap - 17)
                else:
                    fraction7 = 0
                a = fp32(self.bit(), exponent, self.random.getrandbits(23))
                b = bf16(self.bit(), exponent - gap, fraction7)
            if is_tie(a, b):
                self.add(a, b)
                made += 1

    # Sums near and past the largest finite value
    def overflow(self, count):
        for index in range(count):
            sign = self.bit()
            if index % 4 == 0:
                a = fp32(sign, 254, 0x7FFFFF)
                b = bf16(sign, self.random.randint(228, 232), self.random.getrandbits(7))
            elif index % 4 == 3:
                a = fp32(sign, self.random.randint(252, 254), self.random.getrandbits(23))
                b = bf16(sign ^ 1, self.random.randint(240, 254), self.random.getrandbits(7))
            else:
                a = fp32(sign, self.random.randint(253, 254), self.random.getrandbits(23))
                b = bf16(sign, self.random.randint(252, 254), self.random.getrandbits(7))
            self.add(a, b)

    # Results below 2**-126 and at the smallest normal
    def tiny_results(self, count):
        for index in range(count):
            exponent = self.random.randint(1, 3)
            b = bf16(self.bit(), exponent, self.random.getrandbits(7))
            if index % 3 == 0:
                a = (b ^ ndp_model.SIGN_BIT) + self.random.randint(-(1 << 22), 1 << 22)
            elif index % 3 == 1:
                a = fp32(b >> 31 ^ 1, exponent, self.random.getrandbits(23))
            else:
                a = fp32(self.bit(), 1, self.random.getrandbits(23))
                b = bf16(self.bit(), 1, self.random.getrandbits(7))
            if (a >> 23) & 0xFF == 0:
                a |= 1 << 23
            self.add(a, b)

    # Subnormal operands
    def subnormal_operands(self, count):
        for index in range(count):
            subnormal_a = fp32(self.bit(), 0, self.random.randint(1, 0x7FFFFF))
            subnormal_b = bf16(self.bit(), 0, self.random.randint(1, 0x7F))
            choice = index % 4
            if choice == 0:
                self.add(subnormal_a, self.normal_bf16())
            elif choice == 1:
                self.add(self.normal_fp32(), subnormal_b)
            elif choice == 2:
                self.add(subnormal_a, subnormal_b)
            else:
                self.add(fp32(self.bit(), self.random.randint(1, 2), self.random.getrandbits(23)), subnormal_b)

    # Signed zeros
    def zeros(self):
        zeros = [0, ndp_model.SIGN_BIT]
        for a in zeros:
            for b in zeros:
                self.add(a, b)
        for _ in range(40):
            self.add(self.random.choice(zeros), self.normal_bf16())
            self.add(self.normal_fp32(), self.random.choice(zeros))
        for _ in range(40):
            b = self.normal_bf16()
            self.add(b ^ ndp_model.SIGN_BIT, b)
        for _ in range(20):
            subnormal_a = fp32(self.bit(), 0, self.random.randint(1, 0x7FFFFF))
            self.add(subnormal_a, self.random.choice(zeros))

    # Infinities and NaNs
    def specials(self):
        infinities = [ndp_model.POSITIVE_INFINITY, ndp_model.POSITIVE_INFINITY | ndp_model.SIGN_BIT]
        for a in infinities:
            for b in infinities:
                self.add(a, b)
        for _ in range(60):
            self.add(self.random.choice(infinities), self.normal_bf16())
            self.add(self.normal_fp32(), self.random.choice(infinities))
        for _ in range(20):
            self.add(self.random.choice(infinities), self.random.choice([0, ndp_model.SIGN_BIT]))
        for index in range(160):
            nan_a = fp32(self.bit(), 0xFF, self.random.randint(1, 0x7FFFFF))
            nan_b = bf16(self.bit(), 0xFF, self.random.randint(1, 0x7F))
            choice = index % 5
            if choice == 0:
                self.add(nan_a, self.normal_bf16())
            elif choice == 1:
                self.add(self.normal_fp32(), nan_b)
            elif choice == 2:
                self.add(nan_a, nan_b)
            elif choice == 3:
                self.add(self.random.choice(infinities), nan_b)
            else:
                self.add(nan_a, self.random.choice(infinities))


def build(seed=SEED, total=TOTAL):
    generator = Generator(seed)
    generator.zeros()
    generator.specials()
    generator.subnormal_operands(200)
    generator.tiny_results(300)
    generator.overflow(200)
    generator.ties(400)
    generator.cancellation(400)
    generator.wide_gaps(200)
    generator.close_exponents(600)
    generator.random_normals(total - len(generator.vectors))
    return generator.vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=pathlib.Path, default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()

    vectors = build()
    lines = [f"// Generated by model/gen_vectors.py (seed 0x{SEED:X}) from model/ndp_model.py. Columns: a b sum."]
    lines += [f"{a:08x} {b:08x} {total:08x}" for a, b, total in vectors]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(vectors)} vectors to {arguments.output}")


if __name__ == "__main__":
    main()
