# rANS coding rules

import math
from dataclasses import dataclass

PROB_BITS = 12
PROB_SCALE = 1 << PROB_BITS
STATE_LOW = 1 << 16
STATE_BITS = 32
WORD_BITS = 16
WORD_MASK = (1 << WORD_BITS) - 1
RENORM_SHIFT = STATE_BITS - PROB_BITS

TILE_SYMBOLS = 2048
TABLE_COUNT = 32
TABLE_ENTRIES = 32
TABLE_SIZE = TABLE_COUNT * TABLE_ENTRIES
ESCAPE = 31
VALUE_LOW = -15
VALUE_HIGH = 15
WORDS_PER_FRAGMENT = 4

# Laplacian widths of scale tables 0 and 31, in value units
WIDTH_FIRST = 0.05
WIDTH_LAST = 4.0


@dataclass(frozen=True)
class Entry:
    freq: int
    cum: int
    rcp: int
    shift: int

    def pack(self):
        return (self.rcp << 32) | (self.cum << 20) | (self.freq << 8) | self.shift


def shift_for(freq):
    return (freq - 1).bit_length()


def reciprocal(freq):
    shift = shift_for(freq)
    return -(-(1 << (32 + shift)) // freq) - (1 << 32)


def make_entry(freq, cum):
    return Entry(freq, cum, reciprocal(freq), shift_for(freq))


def unpack_entry(word):
    return Entry(
        freq=(word >> 8) & 0xFFF,
        cum=(word >> 20) & 0xFFF,
        rcp=(word >> 32) & 0xFFFFFFFF,
        shift=word & 0xF,
    )


def quotient(x, entry):
    return (x + ((x * entry.rcp) >> 32)) >> entry.shift


# Scale tables

def table_width(scale):
    return WIDTH_FIRST * (WIDTH_LAST / WIDTH_FIRST) ** (scale / (TABLE_COUNT - 1))


def laplace_frequencies(width):
    def cdf(t):
        if t < 0:
            return 0.5 * math.exp(t / width)
        return 1.0 - 0.5 * math.exp(-t / width)

    probabilities = [cdf(v + 0.5) - cdf(v - 0.5) for v in range(VALUE_LOW, VALUE_HIGH + 1)]
    tail = math.exp(-(VALUE_HIGH + 0.5) / width)
    freqs = [max(1, round(p * PROB_SCALE)) for p in probabilities]
    freqs.append(max(1, round(tail * PROB_SCALE)))

    # Put the rounding error on the centre value, which is always the largest
    centre = -VALUE_LOW
    freqs[centre] += PROB_SCALE - sum(freqs)
    return freqs


def table_from_frequencies(freqs):
    if len(freqs) != TABLE_ENTRIES or sum(freqs) != PROB_SCALE or min(freqs) < 1:
        raise ValueError("table frequencies must be 32 values of at least 1 adding to 4096")
    entries = []
    cum = 0
    for freq in freqs:
        entries.append(make_entry(freq, cum))
        cum += freq
    return entries


def default_tables():
    words = []
    for scale in range(TABLE_COUNT):
        entries = table_from_frequencies(laplace_frequencies(table_width(scale)))
        words.extend(entry.pack() for entry in entries)
    return words


# Symbols

def symbol_value(symbol):
    value = symbol & 0xFF
    return value - 256 if value & 0x80 else value


def symbol_scale(symbol):
    return (symbol >> 8) & 0x1F


def make_symbol(value, scale, reserved=0):
    return ((reserved & 0x7) << 13) | ((scale & 0x1F) << 8) | (value & 0xFF)


def entry_index(value):
    if VALUE_LOW <= value <= VALUE_HIGH:
        return value - VALUE_LOW
    return ESCAPE


# Encoder

@dataclass
class CodedTile:
    num_states: int
    words: list
    word_steps: list
    states: list
    word_fragments: list
    word_fragment_steps: list
    state_fragments: list
    state_fragment_steps: list
    symbol_states: list

    @property
    def word_count(self):
        return len(self.words)

    @property
    def word_bytes(self):
        return 2 * len(self.words)


def encode_tile(symbols, table_words, num_states):
    if len(symbols) != TILE_SYMBOLS:
        raise ValueError("a tile holds 2048 symbols")
    entries = [unpack_entry(word) for word in table_words]
    state = [STATE_LOW] * num_states
    words = []
    word_steps = []
    symbol_states = [0] * TILE_SYMBOLS

    for step in range(TILE_SYMBOLS):
        k = TILE_SYMBOLS - 1 - step
        value = symbol_value(symbols[k])
        index = entry_index(value)
        entry = entries[symbol_scale(symbols[k]) * TABLE_ENTRIES + index]
        slot = k % num_states
        x = STATE_LOW if k >= TILE_SYMBOLS - num_states else state[slot]
        symbol_states[k] = x

        # Emit bypass word, then renormalization word
        if index == ESCAPE:
            words.append(value & WORD_MASK)
            word_steps.append(step)
        if x >= entry.freq << RENORM_SHIFT:
            words.append(x & WORD_MASK)
            word_steps.append(step)
            x >>= WORD_BITS

        # Update state
        q = quotient(x, entry)
        x = x + entry.cum + q * (PROB_SCALE - entry.freq)
        if x >> STATE_BITS:
            raise ArithmeticError("state overflow at symbol %d" % k)
        state[slot] = x

    word_fragments, word_fragment_steps = pack_words(words, word_steps)
    state_fragments, state_fragment_steps = pack_states(state)
    return CodedTile(num_states, words, word_steps, state, word_fragments,
                     word_fragment_steps, state_fragments, state_fragment_steps, symbol_states)


def pack_words(words, word_steps):
    fragments = []
    steps = []
    count = -(-len(words) // WORDS_PER_FRAGMENT)
    for i in range(count):
        group = words[4 * i:4 * i + 4]
        padded = len(group) < WORDS_PER_FRAGMENT
        group = group + [0] * (WORDS_PER_FRAGMENT - len(group))
        fragments.append((group[0] << 48) | (group[1] << 32) | (group[2] << 16) | group[3])

        # A padded last fragment is completed by symbol 0
        steps.append(TILE_SYMBOLS - 1 if padded else word_steps[4 * i + 3])
    return fragments, steps


def pack_states(states):
    fragments = []
    steps = []
    for m in range(len(states) // 2):
        fragments.append(states[2 * m] | (states[2 * m + 1] << 32))
        steps.append(TILE_SYMBOLS - 1 - 2 * m)
    return fragments, steps


# Decoder

def unpack_words(fragments, word_count):
    words = []
    for fragment in fragments:
        words.extend((fragment >> shift) & WORD_MASK for shift in (48, 32, 16, 0))
    if any(words[word_count:]):
        raise ValueError("padding words are not zero")
    return words[:word_count]


def slot_lookup(entries):
    lookup = [0] * PROB_SCALE
    for index, entry in enumerate(entries):
        for slot in range(entry.cum, entry.cum + entry.freq):
            lookup[slot] = index
    return lookup


def decode_tile(word_fragments, word_count, state_fragments, scales, table_words, num_states):
    entries = [unpack_entry(word) for word in table_words]
    lookups = {}
    words = unpack_words(word_fragments, word_count)
    state = []
    for fragment in state_fragments:
        state.extend([fragment & 0xFFFFFFFF, fragment >> 32])
    if len(state) != num_states:
        raise ValueError("state fragment count does not match NUM_STATES")

    # Words are read in ascending address order, which is the reverse of emission
    position = len(words)
    values = []
    for k in range(TILE_SYMBOLS):
        scale = scales[k]
        table = entries[scale * TABLE_ENTRIES:(scale + 1) * TABLE_ENTRIES]
        if scale not in lookups:
            lookups[scale] = slot_lookup(table)
        slot = k % num_states
        x = state[slot]
        index = lookups[scale][x & (PROB_SCALE - 1)]
        entry = table[index]
        x = entry.freq * (x >> PROB_BITS) + (x & (PROB_SCALE - 1)) - entry.cum
        if x < STATE_LOW:
            position -= 1
            x = (x << WORD_BITS) | words[position]
        if index == ESCAPE:
            position -= 1
            word = words[position]
            values.append(word - 0x10000 if word & 0x8000 else word)
        else:
            values.append(index + VALUE_LOW)
        state[slot] = x

    if position != 0:
        raise ValueError("%d words left unread" % position)
    if any(x != STATE_LOW for x in state):
        raise ValueError("a final state does not return to L")
    return values


def check_round_trip(symbols, coded, table_words):
    scales = [symbol_scale(symbol) for symbol in symbols]
    values = decode_tile(coded.word_fragments, coded.word_count, coded.state_fragments,
                         scales, table_words, coded.num_states)
    expected = [symbol_value(symbol) for symbol in symbols]
    if values != expected:
        first = next(k for k in range(TILE_SYMBOLS) if values[k] != expected[k])
        raise ValueError("symbol %d decodes to %d, expected %d" % (first, values[first], expected[first]))
