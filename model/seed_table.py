#!/usr/bin/env python3
# Seed table of the inverse square root, as listed in the plan
import math
import struct


def bf16_fraction(value):
    bits = struct.unpack('>Q', struct.pack('>d', value))[0]
    kept = bits >> 45
    rest = bits & ((1 << 45) - 1)
    half = 1 << 44
    if rest > half or (rest == half and kept & 1):
        kept += 1
    exponent = ((kept >> 7) & 0x7ff) - 1023 + 127
    assert exponent == 126, "every seed lies in [0.5, 1)"
    return kept & 0x7f


for parity in (0, 1):
    row = []
    for index in range(16):
        low = (1 + index / 16) * 2 ** parity
        high = (1 + (index + 1) / 16) * 2 ** parity
        row.append(bf16_fraction(1 / math.sqrt((low + high) / 2)))
    print(f"p = {parity}: " + " ".join(f"{entry:02X}" for entry in row))
