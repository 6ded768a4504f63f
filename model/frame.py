# Tile framing and frame memory image

from dataclasses import dataclass, field

from .rans import TILE_SYMBOLS

BEATS_PER_TILE = 256
SYMBOLS_PER_BEAT = 8
BEAT_BYTES = 16
BLOCK_BYTES = 256
GROUP_FRAGMENTS = 32
FRAGMENT_BYTES = 8
HEADER_BYTES = 16
STRIDE_MIN = 512
FULL_STROBE = 0xFFFF
UPPER_STROBE = 0xFF00

FLAG_SHORT = 1
FLAG_CUT = 2
FLAG_WRITE_ERROR = 4


@dataclass(frozen=True)
class FrameSettings:
    base: int
    stride: int
    tiles: int

    def valid(self):
        return self.stride >= STRIDE_MIN and self.tiles != 0


@dataclass
class Frame:
    number: int
    settings: FrameSettings
    accepted: int = 0
    closed: bool = False


@dataclass
class Tile:
    frame: Frame
    index: int
    beats: list
    short: bool

    @property
    def symbols(self):
        beats = self.beats + [0] * (BEATS_PER_TILE - len(self.beats))
        return [(beat >> (16 * s)) & 0xFFFF for beat in beats for s in range(SYMBOLS_PER_BEAT)]

    @property
    def address(self):
        return self.frame.settings.base + self.index * self.frame.settings.stride


def beats_from_symbols(symbols):
    if len(symbols) != TILE_SYMBOLS:
        raise ValueError("a tile holds 2048 symbols")
    beats = []
    for b in range(BEATS_PER_TILE):
        beat = 0
        for s in range(SYMBOLS_PER_BEAT):
            beat |= symbols[SYMBOLS_PER_BEAT * b + s] << (16 * s)
        beats.append(beat)
    return beats


class Intake:
    def __init__(self):
        self.committed = FrameSettings(0, 0, 0)
        self.framing_events = 0
        self.reset()

    def reset(self):
        # Committed settings live in the registers and survive a core reset
        self.synced = False
        self.discarding = False
        self.in_run = False
        self.frame = None
        self.frame_count = 0
        self.tile_beats = None
        self.tile_index = 0
        self.tiles = []
        self.frames = []
        self.dropped = 0

    def commit(self, settings):
        if not settings.valid():
            return False
        self.committed = settings
        return True

    def beat(self, data, last=False, user=False):
        if user:
            self._start_frame()
        elif not self.synced or self.discarding:
            self._discard(last)
            return

        if self.tile_beats is None:
            self.tile_beats = []
        self.tile_beats.append(data)

        if last:
            self._end_tile(short=len(self.tile_beats) < BEATS_PER_TILE)
        elif len(self.tile_beats) == BEATS_PER_TILE:
            self._end_tile(short=False)
            self.discarding = True
            self.in_run = False

    def _discard(self, last):
        # Count a discard run once, at its first discarded beat
        if not self.in_run:
            self.in_run = True
            self.dropped += 1
            self.framing_events += 1
        if self.discarding and last:
            self.discarding = False
            self.in_run = False

    def _start_frame(self):
        if self.tile_beats:
            self._end_tile(short=True)
        if self.frame is not None:
            self.frame.closed = True
        self.frame = Frame(self.frame_count & 0xFFFF, self.committed)
        self.frames.append(self.frame)
        self.frame_count += 1
        self.tile_index = 0
        self.synced = True
        self.discarding = False
        self.in_run = False

    def _end_tile(self, short):
        frame = self.frame
        if self.tile_index < frame.settings.tiles:
            self.tiles.append(Tile(frame, self.tile_index, self.tile_beats, short))
            frame.accepted += 1
            if short:
                self.framing_events += 1
            if frame.accepted == frame.settings.tiles:
                frame.closed = True
        else:
            self.dropped += 1
            self.framing_events += 1
        self.tile_index += 1
        self.tile_beats = None

    @property
    def in_tile(self):
        return self.tile_beats is not None


# Memory image

@dataclass
class Burst:
    kind: str
    address: int
    beats: list = field(default_factory=list)

    @property
    def block(self):
        return self.address & ~(BLOCK_BYTES - 1)


@dataclass
class TileImage:
    tile: Tile
    bursts: list
    flags: int
    cut: bool
    write_error: bool
    header_error: bool
    error_responses: int


def word_group_burst(slot, stride, fragments, group):
    first = GROUP_FRAGMENTS * group
    last = min(first + GROUP_FRAGMENTS, len(fragments)) - 1
    top = stride - BLOCK_BYTES * group
    lowest = stride - FRAGMENT_BYTES * (last + 1)
    start = lowest & ~(BEAT_BYTES - 1)
    burst = Burst("word", slot + start)
    for offset in range(start, top, BEAT_BYTES):
        low_index = (stride - offset) // FRAGMENT_BYTES - 1
        high_index = low_index - 1
        data = 0
        strobe = 0
        if first <= low_index <= last:
            data |= fragments[low_index]
            strobe |= 0x00FF
        if first <= high_index <= last:
            data |= fragments[high_index] << 64
            strobe |= 0xFF00
        burst.beats.append((data, strobe))
    return burst


def state_burst(slot, states):
    if len(states) % 4:
        raise ValueError("NUM_STATES must be a multiple of 4 to fill whole beats")
    burst = Burst("state", slot + HEADER_BYTES)
    for b in range(len(states) // 4):
        data = 0
        for s in range(4):
            data |= states[4 * b + s] << (32 * s)
        burst.beats.append((data, FULL_STROBE))
    return burst


def header_beat(index, word_bytes, flags):
    return index | (word_bytes << 32) | (flags << 64)


def tile_image(tile, coded, error_blocks=()):
    settings = tile.frame.settings
    slot = tile.address
    stride = settings.stride
    error_blocks = set(error_blocks)

    # Write the groups that stay clear of block 0
    groups = -(-len(coded.word_fragments) // GROUP_FRAGMENTS)
    fitting = stride // BLOCK_BYTES - 1
    cut = groups > fitting
    bursts = [word_group_burst(slot, stride, coded.word_fragments, g) for g in range(min(groups, fitting))]
    bursts.append(state_burst(slot, coded.states))
    write_error = any(burst.block in error_blocks for burst in bursts)

    flags = (FLAG_SHORT if tile.short else 0) | (FLAG_CUT if cut else 0)
    flags |= FLAG_WRITE_ERROR if write_error else 0
    flags |= (coded.num_states & 0xFF) << 8
    flags |= (tile.frame.number & 0xFFFF) << 16
    header = Burst("header", slot, [(header_beat(tile.index, coded.word_bytes, flags), FULL_STROBE)])
    bursts.append(header)

    errors = sum(1 for burst in bursts if burst.block in error_blocks)
    return TileImage(tile, bursts, flags, cut, write_error, header.block in error_blocks, errors)


def burst_lines(burst):
    return [(burst.address + BEAT_BYTES * n, data, strobe) for n, (data, strobe) in enumerate(burst.beats)]
