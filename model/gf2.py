# GF(2) helpers

import random

BLOCK = 128
BLOCK_MASK = (1 << BLOCK) - 1


def rotate(value, shift):
    if shift == 0:
        return value
    return ((value >> shift) | (value << (BLOCK - shift))) & BLOCK_MASK


def parity(value):
    return value.bit_count() & 1


def multiply(left_rows, right_rows):
    result = []
    for row in left_rows:
        total = 0
        index = 0
        while row:
            if row & 1:
                total ^= right_rows[index]
            row >>= 1
            index += 1
        result.append(total)
    return result


def invert(rows):
    size = len(rows)
    left = list(rows)
    right = [1 << index for index in range(size)]

    # Gauss-Jordan, one pivot per column
    for column in range(size):
        bit = 1 << column
        pivot = next((index for index in range(column, size) if left[index] & bit), None)
        if pivot is None:
            return None
        left[column], left[pivot] = left[pivot], left[column]
        right[column], right[pivot] = right[pivot], right[column]
        for index in range(size):
            if index != column and left[index] & bit:
                left[index] ^= left[column]
                right[index] ^= right[column]

    return right


class Generator:
    """Seeded source that draws only through getrandbits.

    The higher-level helpers of the random module have changed between
    Python releases, so they are avoided to keep the vectors identical on
    every interpreter.
    """

    def __init__(self, seed):
        self.source = random.Random(seed)

    def bits(self, width):
        return self.source.getrandbits(width)

    def below(self, limit):
        width = max(1, (limit - 1).bit_length())
        while True:
            value = self.source.getrandbits(width)
            if value < limit:
                return value

    def chance(self, numerator, denominator):
        return self.below(denominator) < numerator
