# Synthetic latent tiles

from .rans import TABLE_COUNT, TILE_SYMBOLS, VALUE_HIGH, make_symbol, table_width


def outside_value(rng):
    magnitude = rng.randint(VALUE_HIGH + 1, 128)
    value = -magnitude if rng.random() < 0.5 else magnitude
    return max(value, -128) if value < 0 else min(value, 127)


def laplace_value(rng, width):
    magnitude = round(rng.expovariate(1.0 / width))
    value = -magnitude if rng.random() < 0.5 else magnitude
    return max(-128, min(127, value))


def realistic_tile(rng, scale_low=0, scale_high=TABLE_COUNT - 1, outside_rate=0.002, reserved_rate=0.0):
    # Walk the scale index every beat, as channels of a latent would vary
    symbols = []
    scale = rng.randint(scale_low, scale_high)
    for k in range(TILE_SYMBOLS):
        if k % 8 == 0:
            scale = min(scale_high, max(scale_low, scale + rng.choice((-3, -1, 0, 0, 1, 3))))
        if rng.random() < outside_rate:
            value = outside_value(rng)
        else:
            value = laplace_value(rng, table_width(scale))
        reserved = rng.randint(1, 7) if rng.random() < reserved_rate else 0
        symbols.append(make_symbol(value, scale, reserved))
    return symbols


def bypass_edge_tile(rng, edge=48):
    symbols = realistic_tile(rng)
    for k in list(range(edge)) + list(range(TILE_SYMBOLS - edge, TILE_SYMBOLS)):
        symbols[k] = make_symbol(outside_value(rng), rng.randrange(TABLE_COUNT))
    return symbols


def all_bypass_tile(rng, scale=None):
    return [make_symbol(outside_value(rng), rng.randrange(TABLE_COUNT) if scale is None else scale)
            for _ in range(TILE_SYMBOLS)]


def zero_word_tile():
    # Scale 0 gives value 0 a frequency of 4065, so no state reaches f * 2^20
    return [make_symbol(0, 0)] * TILE_SYMBOLS


def max_word_tile(rng):
    # Escapes at scale 0 have frequency 1, the most words a tile can emit
    return all_bypass_tile(rng, scale=0)


def reciprocal_tile(rng, beats, rare_rate=0.2):
    # Rare values push a state up and common values then divide it near its top,
    # so the states span their range at every scale and each reciprocal bit is used
    symbols = [make_symbol(0, 0)] * TILE_SYMBOLS
    for k in range(8 * beats):
        magnitude = rng.choice((5, 6, 7)) if rng.random() < rare_rate else rng.choice((0, 1))
        value = -magnitude if rng.random() < 0.5 else magnitude
        symbols[k] = make_symbol(value, rng.randrange(TABLE_COUNT))
    return symbols
