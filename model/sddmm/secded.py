"""Feature word SECDED, (72,64) Hsiao code"""

from __future__ import annotations

GOOD = "good"
CORRECTED_DATA = "corrected data"
CORRECTED_CHECK = "corrected check"
UNCORRECTABLE = "uncorrectable"


def _rotate_left8(value: int, amount: int) -> int:
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


# Build the H columns of the data bits
COLUMNS = tuple([value for value in range(256) if bin(value).count("1") == 3]
                + [0xFF ^ _rotate_left8(0x07, k) for k in range(8)])
COLUMN_TO_BIT = {column: bit for bit, column in enumerate(COLUMNS)}
ROW_MASKS = tuple(sum(1 << bit for bit, column in enumerate(COLUMNS) if column >> row & 1)
                  for row in range(8))


def encode(data: int) -> int:
    """Return the eight check bits of a 64-bit data word."""
    if not 0 <= data < 1 << 64:
        raise ValueError("data word is 64 bits")
    check = 0
    for row, mask in enumerate(ROW_MASKS):
        check |= (bin(data & mask).count("1") & 1) << row
    return check


def word(data: int) -> int:
    """Return the stored 72-bit word: check bits in 71:64, data in 63:0."""
    return (encode(data) << 64) | data


def syndrome(stored: int) -> int:
    """Syndrome of a stored 72-bit word, zero when it is good."""
    if not 0 <= stored < 1 << 72:
        raise ValueError("stored word is 72 bits")
    return (stored >> 64) ^ encode(stored & ((1 << 64) - 1))


def correct(stored: int) -> tuple[int, str]:
    """Return (data, outcome) of a stored word, flipping a single bad data bit.

    The outcome is GOOD, CORRECTED_DATA, CORRECTED_CHECK or UNCORRECTABLE.
    The data returned with UNCORRECTABLE is the stored data unchanged.
    """
    value = syndrome(stored)
    data = stored & ((1 << 64) - 1)
    if value == 0:
        return data, GOOD
    if value in COLUMN_TO_BIT:
        return data ^ (1 << COLUMN_TO_BIT[value]), CORRECTED_DATA
    if value & (value - 1) == 0:
        return data, CORRECTED_CHECK
    return data, UNCORRECTABLE
