#!/usr/bin/env python3
# Mutant 14, number part: how close below a multiple of 2^(32+s) the lane's product can come
#
# The mutant changes a quotient only where the product x * (2^32 + r_low) modulo N = 2^(32+s) is at least N - 8
# (product.sby, task sum). The lane multiplies only two kinds of operands (lane_operands.sby):
#   - r_low = 0 with any shift: the product is x * 2^32, whose residue (x mod 2^s) * 2^32 is at most N - 2^32;
#   - a real record of frequency f in 1..1023 with s = ceil(log2 f), r_low the table entry of f and x < f * 2^22.
# For the second kind write x = q*f + p with q <= 2^22 - 1 and p <= f - 1, and r*f = N + d. Then
# x*r = q*N + q*d + p*r, and where q*d + p*r < N the residue is q*d + p*r, largest at q = 2^22 - 1 and
# p = f - 1. This script checks, for every f with exact integers, that this largest residue is below N - 8,
# and that its table entries are the reference model's.

import importlib.util
import os
import sys


def shift_of(frequency):
    return 10 if frequency == 0 else (frequency - 1).bit_length()


def entry(frequency):
    if frequency == 0:
        return 0
    total = 1 << (32 + shift_of(frequency))
    reciprocal = -(-total // frequency)
    return reciprocal - (1 << 32)


def check():
    failures = 0
    smallest = None
    for frequency in range(1, 1024):
        shift = shift_of(frequency)
        total = 1 << (32 + shift)
        reciprocal = entry(frequency) + (1 << 32)
        excess = reciprocal * frequency - total
        quotient_most = (1 << 22) - 1
        residue_most = quotient_most * excess + (frequency - 1) * reciprocal
        problems = []
        if not (1 << 32) <= reciprocal < (1 << 33):
            problems.append("reciprocal outside [2^32, 2^33)")
        if not 0 <= excess < frequency:
            problems.append("reciprocal is not the ceiling")
        if residue_most >= total:
            problems.append("the residue can wrap")
        x_most = frequency * (1 << 22) - 1
        if (x_most * reciprocal) % total != residue_most:
            problems.append("the residue at the largest state is not the largest residue")
        if residue_most >= total - 8:
            problems.append(f"the residue comes within {total - residue_most} of 2^(32+s)")
        if problems:
            failures += 1
            print(f"margin: f = {frequency}: {'; '.join(problems)}")
        margin = total - residue_most
        if smallest is None or margin < smallest[0]:
            smallest = (margin, frequency)
    print(f"margin: f = 1..1023, the product's residue stays at least {smallest[0]} below 2^(32+s) "
          f"(f = {smallest[1]}), the mutant needs it within 8")
    print(f"margin: r_low = 0, the residue stays at least 2^32 = {1 << 32} below 2^(32+s) for every s")
    return failures


def check_model():
    # The entries must be the reference model's
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model", "rans_model.py")
    specification = importlib.util.spec_from_file_location("rans_model", path)
    model = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(model)
    table = model.reciprocal_table()
    differ = [frequency for frequency in range(1024) if table[frequency] != entry(frequency)]
    for frequency in differ[:5]:
        print(f"margin: entry {frequency} is {entry(frequency):#x} here and {table[frequency]:#x} in the model")
    print(f"margin: the 1024 entries {'equal' if not differ else 'differ from'} those of model/rans_model.py")
    return len(differ)


failed = check() + check_model()
print(f"margin: {'FAIL' if failed else 'PASS'}, {failed} failures")
sys.exit(1 if failed else 0)
