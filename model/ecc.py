"""Hsiao (28,22) SEC-DED code of a source entry."""

from itertools import combinations

from regmap import CHECK_BITS, DATA_BITS


def _columns():
    # Data columns: the 20 weight-3 patterns, then the first two weight-5 patterns.
    weight3 = [sum(1 << b for b in c) for c in combinations(range(CHECK_BITS), 3)]
    weight5 = [sum(1 << b for b in c) for c in combinations(range(CHECK_BITS), 5)]
    return tuple(weight3 + weight5[:DATA_BITS - len(weight3)])


DATA_COLUMNS = _columns()
CHECK_COLUMNS = tuple(1 << j for j in range(CHECK_BITS))


def check_bits(data):
    check = 0
    for bit, column in enumerate(DATA_COLUMNS):
        if (data >> bit) & 1:
            check ^= column
    return check


def encode(data):
    return (check_bits(data) << DATA_BITS) | data


def decode(word):
    """Return (data, status) with status 'ok', 'corrected' or 'uncorrectable'."""
    data = word & ((1 << DATA_BITS) - 1)
    syndrome = check_bits(data) ^ (word >> DATA_BITS)
    if syndrome == 0:
        return data, "ok"
    if syndrome in DATA_COLUMNS:
        return data ^ (1 << DATA_COLUMNS.index(syndrome)), "corrected"
    if syndrome in CHECK_COLUMNS:
        return data, "corrected"
    return data, "uncorrectable"
