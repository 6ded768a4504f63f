# Reference model tests

import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import frame as fr  # noqa: E402
from model import latents, rans  # noqa: E402
from model import topcase as tc  # noqa: E402
from model.config import NUM_STATES  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
TABLES = rans.default_tables()


def encode(symbols, num_states=NUM_STATES, table=TABLES):
    coded = rans.encode_tile(symbols, table, num_states)
    rans.check_round_trip(symbols, coded, table)
    return coded


# Reciprocal and entries

def test_reciprocal_exact():
    rng = random.Random(1)
    top = (1 << 32) - 1
    for f in range(1, 4096):
        entry = rans.make_entry(f, 0)
        last_multiple = top - top % f
        edges = {1 << 16, (1 << 16) + 1, top, top - 1, last_multiple, last_multiple - 1,
                 min(top, (f << 20) - 1), min(top, f << 20)}
        edges |= {rng.randrange(1 << 16, 1 << 32) for _ in range(64)}
        for x in edges:
            assert rans.quotient(x, entry) == x // f, "f=%d x=%#x" % (f, x)


def test_entry_fields():
    for f in range(1, 4096):
        entry = rans.make_entry(f, 4096 - f)
        assert 1 << entry.shift >= f and (entry.shift == 0 or 1 << (entry.shift - 1) < f)
        assert 0 <= entry.rcp < 1 << 32
        if f & (f - 1) == 0:
            assert entry.rcp == 0
        assert rans.unpack_entry(entry.pack()) == entry
        assert entry.pack() >> 4 & 0xF == 0


def test_default_tables():
    assert len(TABLES) == rans.TABLE_SIZE
    centres = []
    for scale in range(rans.TABLE_COUNT):
        entries = [rans.unpack_entry(w) for w in TABLES[scale * 32:(scale + 1) * 32]]
        freqs = [e.freq for e in entries]
        assert sum(freqs) == 4096 and min(freqs) >= 1
        assert [e.cum for e in entries] == [sum(freqs[:i]) for i in range(32)]
        assert freqs[15] == max(freqs)
        assert freqs[rans.ESCAPE] <= 128
        centres.append(freqs[15])
    assert centres == sorted(centres, reverse=True)
    assert centres[0] == 4096 - 31


# Encoder and decoder

@pytest.mark.parametrize("num_states", [16, NUM_STATES, 48])
def test_round_trip_realistic(num_states):
    rng = random.Random(num_states)
    for _ in range(3):
        encode(latents.realistic_tile(rng, outside_rate=0.01, reserved_rate=0.05), num_states)


def test_round_trip_all_escape():
    rng = random.Random(2)
    coded = encode(latents.all_bypass_tile(rng))
    assert coded.word_count > rans.TILE_SYMBOLS


def test_maximum_word_count():
    # Escapes of frequency 1 add 12 bits a symbol to their state, plus one bypass word each
    rng = random.Random(3)
    coded = encode(latents.max_word_tile(rng))
    uses = [len(range(n, rans.TILE_SYMBOLS, NUM_STATES)) for n in range(NUM_STATES)]
    assert coded.word_count == rans.TILE_SYMBOLS + sum(12 * u // 16 for u in uses)
    other = encode(latents.all_bypass_tile(rng))
    assert other.word_count < coded.word_count


def test_zero_words():
    coded = encode(latents.zero_word_tile())
    assert coded.word_count == 0 and coded.word_fragments == []
    assert len(coded.state_fragments) == NUM_STATES // 2


def test_reciprocal_tile():
    rng = random.Random(9)
    symbols = latents.reciprocal_tile(rng, 64)
    encode(symbols)
    assert all(s == 0 for s in symbols[8 * 64:])

    # The entries used hold every reciprocal bit both set and clear
    entries = {rans.symbol_scale(s) * 32 + rans.entry_index(rans.symbol_value(s)) for s in symbols[:8 * 64]}
    reciprocals = [rans.unpack_entry(TABLES[e]).rcp for e in entries]
    for bit in range(32):
        assert {r >> bit & 1 for r in reciprocals} == {0, 1}, "bit %d" % bit


def test_corrupt_word_is_detected():
    rng = random.Random(4)
    symbols = latents.realistic_tile(rng)
    coded = encode(symbols)
    coded.word_fragments[3] ^= 1 << 20
    with pytest.raises(ValueError):
        rans.check_round_trip(symbols, coded, TABLES)


def test_fragment_steps():
    rng = random.Random(5)
    for symbols in (latents.realistic_tile(rng), latents.bypass_edge_tile(rng), latents.max_word_tile(rng)):
        coded = encode(symbols)
        count = len(coded.word_fragments)
        for i, step in enumerate(coded.word_fragment_steps):
            last_word = min(4 * i + 3, coded.word_count - 1)
            if last_word < 4 * i + 3:
                assert i == count - 1 and step == rans.TILE_SYMBOLS - 1
            else:
                assert step == coded.word_steps[last_word]
        assert coded.word_fragment_steps == sorted(coded.word_fragment_steps)
        for m, step in enumerate(coded.state_fragment_steps):
            assert step == rans.TILE_SYMBOLS - 1 - 2 * m
            assert coded.state_fragments[m] & 0xFFFFFFFF == coded.states[2 * m]


def test_word_packing_order():
    words = [0x1111, 0x2222, 0x3333, 0x4444, 0x5555]
    fragments, steps = rans.pack_words(words, [0, 1, 2, 3, 9])
    assert fragments == [0x1111222233334444, 0x5555000000000000]
    assert steps == [3, rans.TILE_SYMBOLS - 1]


# Framing

def tile_beats(count, fill=1):
    return [fill + b for b in range(count)]


def stream(intake, beats, last_at=None, user_at=None):
    for b, data in enumerate(beats):
        intake.beat(data, last=b == last_at, user=b == user_at)


def new_intake(tiles=8):
    intake = fr.Intake()
    assert intake.commit(fr.FrameSettings(0x1000, 512, tiles))
    return intake


def test_full_tiles():
    intake = new_intake()
    stream(intake, tile_beats(256), last_at=255, user_at=0)
    stream(intake, tile_beats(256), last_at=255)
    assert [(t.index, t.short) for t in intake.tiles] == [(0, False), (1, False)]
    assert intake.dropped == 0 and intake.framing_events == 0


def test_short_tile():
    intake = new_intake()
    stream(intake, tile_beats(10, fill=0x77), last_at=9, user_at=0)
    tile = intake.tiles[0]
    assert tile.short and len(tile.beats) == 10
    assert tile.symbols[80:] == [0] * (2048 - 80)
    assert intake.framing_events == 1 and intake.dropped == 0


def test_missing_tlast_discards_through_tlast():
    intake = new_intake()
    stream(intake, tile_beats(256), user_at=0)
    stream(intake, tile_beats(5), last_at=4)
    stream(intake, tile_beats(256), last_at=255)
    assert [(t.index, t.short) for t in intake.tiles] == [(0, False), (1, False)]
    assert intake.dropped == 1


def test_tuser_ends_discard():
    intake = new_intake()
    stream(intake, tile_beats(256), user_at=0)
    stream(intake, tile_beats(3))
    stream(intake, tile_beats(256), last_at=255, user_at=0)
    assert [(t.frame.number, t.index) for t in intake.tiles] == [(0, 0), (1, 0)]
    assert intake.dropped == 1 and intake.frames[0].closed


def test_beats_before_first_tuser():
    intake = new_intake()
    stream(intake, tile_beats(20), last_at=7)
    assert intake.tiles == [] and intake.dropped == 1
    stream(intake, tile_beats(256), last_at=255, user_at=0)
    assert len(intake.tiles) == 1 and intake.dropped == 1


def test_tile_count_reached():
    intake = new_intake(tiles=2)
    for t in range(4):
        stream(intake, tile_beats(256), last_at=255, user_at=0 if t == 0 else None)
    assert [t.index for t in intake.tiles] == [0, 1]
    assert intake.frames[0].closed and intake.dropped == 2


def test_tuser_mid_tile():
    intake = new_intake()
    stream(intake, tile_beats(40), user_at=0)
    stream(intake, tile_beats(256), last_at=255, user_at=0)
    assert [(t.frame.number, t.short) for t in intake.tiles] == [(0, True), (1, False)]
    assert intake.frames[0].closed and intake.frames[0].accepted == 1


def test_commit_rules():
    intake = new_intake()
    first = intake.committed
    assert not intake.commit(fr.FrameSettings(0x2000, 256, 4))
    assert not intake.commit(fr.FrameSettings(0x2000, 512, 0))
    assert intake.committed == first
    stream(intake, tile_beats(256), last_at=255, user_at=0)
    assert intake.commit(fr.FrameSettings(0x8000, 1024, 4))
    stream(intake, tile_beats(256), last_at=255)
    assert [t.address for t in intake.tiles] == [0x1000, 0x1200]


def test_core_reset_keeps_settings():
    intake = new_intake()
    stream(intake, tile_beats(256), last_at=255, user_at=0)
    intake.reset()
    stream(intake, tile_beats(256), last_at=255, user_at=0)
    assert intake.tiles[0].frame.number == 0 and intake.tiles[0].address == 0x1000


# Memory image

def frame_tile(stride, index=0, short=False):
    frame = fr.Frame(7, fr.FrameSettings(0x40000, stride, 4))
    return fr.Tile(frame, index, [], short)


def check_bursts(image):
    for burst in image.bursts:
        assert burst.address % 16 == 0 and 1 <= len(burst.beats) <= 16
        assert burst.address // 256 == (burst.address + 16 * len(burst.beats) - 1) // 256


def test_cut_flag():
    rng = random.Random(6)
    coded = encode(latents.max_word_tile(rng))
    image = fr.tile_image(frame_tile(512), coded)
    assert image.cut and image.flags & fr.FLAG_CUT
    words = [b for b in image.bursts if b.kind == "word"]
    assert len(words) == 1 and words[0].address == 0x40000 + 256
    header = image.bursts[-1].beats[0][0]
    assert header >> 32 & 0xFFFFFFFF == 2 * coded.word_count
    check_bursts(image)

    image = fr.tile_image(frame_tile(8192), coded)
    assert not image.cut
    check_bursts(image)


def test_odd_group_strobe():
    rng = random.Random(7)
    for _ in range(20):
        coded = encode(latents.realistic_tile(rng))
        if len(coded.word_fragments) % 2:
            break
    image = fr.tile_image(frame_tile(4096), coded)
    last_group = [b for b in image.bursts if b.kind == "word"][-1]
    assert last_group.beats[0][1] == fr.UPPER_STROBE
    assert all(strobe == fr.FULL_STROBE for b in image.bursts for _, strobe in b.beats[1:])
    check_bursts(image)


def test_error_flags():
    rng = random.Random(8)
    coded = encode(latents.realistic_tile(rng))
    tile = frame_tile(2048, index=1)
    slot = tile.address

    image = fr.tile_image(tile, coded, {slot + 2048 - 256})
    assert image.write_error and not image.header_error and image.error_responses == 1
    assert image.flags & fr.FLAG_WRITE_ERROR

    image = fr.tile_image(tile, coded, {slot})
    assert image.write_error and image.header_error and image.error_responses == 2

    image = fr.tile_image(tile, coded, {slot + 2048})
    assert not image.write_error and image.error_responses == 0


def test_header_fields():
    coded = encode(latents.zero_word_tile())
    image = fr.tile_image(frame_tile(1024, index=3, short=True), coded)
    header = image.bursts[-1]
    assert header.kind == "header" and header.address == 0x40000 + 3 * 1024
    data = header.beats[0][0]
    assert data & 0xFFFFFFFF == 3
    assert data >> 32 & 0xFFFFFFFF == 0
    assert data >> 64 & 0xFFFFFFFF == fr.FLAG_SHORT | NUM_STATES << 8 | 7 << 16
    assert data >> 96 == 0
    assert [b.kind for b in image.bursts] == ["state", "header"]


# Frame list of a top case

def test_frame_lines():
    case = tc.TopCase("frame_lines", TABLES, NUM_STATES)
    case.both_reset()
    case.frame_settings(base=0x10000, stride=1024, tiles=2)
    case.send_tile(latents.zero_word_tile(), user=True)
    case.send_tile(latents.zero_word_tile())
    case.frame_settings(base=0x20000, stride=1024, tiles=0x101)
    case.send_tile(latents.zero_word_tile(), user=True)
    case.core_reset()
    case.frame_settings(base=0x30000, stride=1024, tiles=1)
    case.send_tile(latents.zero_word_tile(), user=True)
    case.send_tile(latents.zero_word_tile())
    frame = tc.FRAME_LINE
    assert case.frame_lines() == [frame | 1 << 16 | 2, 0x10000, 0x10400,
                                  frame | 1 << 16 | 1, 0x20000,
                                  frame | 2 << 16 | 1, 0x30000]


# Generated case files

def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source.read().split()]


def lane_case_names():
    folder = os.path.join(CASES, "lane")
    return sorted(os.listdir(folder)) if os.path.isdir(folder) else ["missing"]


def top_case_names():
    folder = os.path.join(CASES, "top")
    return sorted(os.listdir(folder)) if os.path.isdir(folder) else ["missing"]


@pytest.mark.parametrize("name", lane_case_names())
def test_lane_case_files(name):
    folder = os.path.join(CASES, "lane", name)
    table = read_hex(os.path.join(folder, "tables.hex"))
    beats = read_hex(os.path.join(folder, "beats.hex"))
    expect = read_hex(os.path.join(folder, "expect.hex"))
    info = read_hex(os.path.join(folder, "info.hex"))
    tiles, num_states, lines = info[:3]
    assert len(table) == 1024 and len(beats) == 256 * tiles and len(expect) == lines
    assert len(info) == 3 + tiles

    position = 0
    for t in range(tiles):
        fragments, words = info[3 + t] >> 16, info[3 + t] & 0xFFFF
        rows = expect[position:position + fragments + num_states // 2]
        position += len(rows)
        assert all(row >> 80 == t and row >> 78 & 3 == 0 for row in rows)
        word_rows = rows[:fragments]
        state_rows = rows[fragments:]
        assert not any(row >> 76 & 1 for row in word_rows)
        assert all(row >> 76 & 1 for row in state_rows)
        assert [row >> 77 & 1 for row in state_rows] == [0] * (num_states // 2 - 1) + [1]
        if fragments:
            assert [row >> 77 & 1 for row in word_rows] == [0] * (fragments - 1) + [1]

        # Decode the tile from the expected fragments alone
        symbols = fr.Tile(None, 0, beats[256 * t:256 * (t + 1)], False).symbols
        state_fragments = [row & (1 << 64) - 1 for row in reversed(state_rows)]
        values = rans.decode_tile([row & (1 << 64) - 1 for row in word_rows], words, state_fragments,
                                  [rans.symbol_scale(s) for s in symbols], table, num_states)
        assert values == [rans.symbol_value(s) for s in symbols]
    assert position == lines


def replay_script(commands):
    # Rebuild tables, settings and tiles from the script, as the testbench would drive them
    intake = fr.Intake()
    table = [0] * 1024
    registers = {tc.NEXT_BASE_LO: 0, tc.NEXT_BASE_HI: 0, tc.NEXT_STRIDE: 0, tc.NEXT_TILES: 0}
    table_address = 0
    data_low = 0
    tiles = []
    taken = 0
    for command in commands:
        opcode = command >> 152
        arg = command >> 128 & 0xFFFFFF
        data = command & (1 << 128) - 1
        if opcode == tc.OP_WRITE:
            address, value, okay = arg & 0xFFC, data & 0xFFFFFFFF, (data >> 40 & 3) == 0
            strobe = data >> 32 & 0xF or 0xF
            if address in registers:
                mask = sum(0xFF << (8 * b) for b in range(4) if strobe >> b & 1)
                registers[address] = registers[address] & ~mask | value & mask
            elif address == tc.TBL_ADDR:
                table_address = value & 0x3FF
            elif address == tc.TBL_DATA_LO:
                data_low = value
            elif address == tc.TBL_DATA_HI and okay:
                table[table_address] = value << 32 | data_low
                table_address = (table_address + 1) % 1024
            elif address == tc.COMMIT and value & 1:
                settings = fr.FrameSettings(
                    (registers[tc.NEXT_BASE_HI] & 0xFF) << 32 | registers[tc.NEXT_BASE_LO] & 0xFFFFFF00,
                    registers[tc.NEXT_STRIDE] & 0xFFFF00, registers[tc.NEXT_TILES] & 0xFFFF)
                assert intake.commit(settings) == okay
        elif opcode == tc.OP_BEAT:
            intake.beat(data, last=bool(arg & 1), user=bool(arg & 2))
            while taken < len(intake.tiles):
                tiles.append((intake.tiles[taken], list(table)))
                taken += 1
        elif opcode == tc.OP_TABLE_RESET:
            if data >> 40 & 3 == 0:
                table[table_address] = (data & 0xFFFFFFFF) << 32 | data_low
                table_address = (table_address + 1) % 1024
            intake.reset()
            taken = 0
        elif opcode in (tc.OP_CORE_RESET, tc.OP_BOTH_RESET):
            intake.reset()
            taken = 0
        if opcode in (tc.OP_AXIL_RESET, tc.OP_BOTH_RESET):
            registers = dict.fromkeys(registers, 0)
            table_address = 0
        if opcode == tc.OP_BOTH_RESET:
            intake.committed = fr.FrameSettings(0, 0, 0)
    return tiles


@pytest.mark.parametrize("name", top_case_names())
def test_top_case_files(name):
    folder = os.path.join(CASES, "top", name)
    info = read_hex(os.path.join(folder, "info.hex"))
    expect = read_hex(os.path.join(folder, "expect.hex"))
    commands = read_hex(os.path.join(folder, "script.hex"))
    blocks = set(read_hex(os.path.join(folder, "errors.hex")))
    frame_file = read_hex(os.path.join(folder, "frames.hex"))
    assert info == [len(expect), len(blocks), len(commands), NUM_STATES, len(frame_file)]
    assert commands[-1] >> 152 == tc.OP_END

    # Build a byte map of the required memory image
    memory = {}
    optional = set()
    for line in expect:
        address = line >> 144 & (1 << 40) - 1
        strobe = line >> 128 & 0xFFFF
        assert address % 16 == 0 and line >> 185 & 1 == 0 and line >> 187 == 0
        if line >> 184 & 1:
            optional.add(address)
            continue
        for byte in range(16):
            if strobe >> byte & 1:
                memory[address + byte] = line >> (8 * byte) & 0xFF

    def read_bytes(address, count):
        return int.from_bytes(bytes(memory[address + n] for n in range(count)), "little")

    # Every header belongs to exactly one frame, and the headers of a frame share its number
    headers = {line >> 144 & (1 << 40) - 1: line for line in expect}
    listed = set()
    position = 0
    while position < len(frame_file):
        assert frame_file[position] >> 47 == 1 and frame_file[position] >> 24 & 0x7FFFFF == 0
        count = frame_file[position] & 0xFFFF
        addresses = frame_file[position + 1:position + 1 + count]
        assert len(addresses) == count and not any(a >> 47 for a in addresses)
        numbers = set()
        for address in addresses:
            assert address in headers and address not in listed
            listed.add(address)
            numbers.add(headers[address] >> 80 & 0xFFFF)
        assert len(numbers) <= 1
        position += 1 + count

    # Decode every required tile from the image
    decoded = 0
    for tile, table in replay_script(commands):
        slot = tile.address
        assert slot in listed
        if slot in optional:
            continue
        stride = tile.frame.settings.stride
        index, word_bytes, flags, zero = (read_bytes(slot + 4 * n, 4) for n in range(4))
        assert (index, zero) == (tile.index, 0)
        assert flags >> 8 & 0xFF == NUM_STATES and flags >> 16 == tile.frame.number
        assert bool(flags & fr.FLAG_SHORT) == tile.short
        groups = -(-word_bytes // 256)
        data_blocks = [slot] + [slot + stride - 256 * (g + 1) for g in range(min(groups, stride // 256 - 1))]
        assert bool(flags & fr.FLAG_WRITE_ERROR) == any(block in blocks for block in data_blocks)
        states = [read_bytes(slot + 16 + 4 * n, 4) for n in range(NUM_STATES)]
        state_fragments = [states[2 * m] | states[2 * m + 1] << 32 for m in range(NUM_STATES // 2)]
        fragment_count = -(-word_bytes // 8)
        if flags & fr.FLAG_CUT:
            assert 8 * fragment_count > stride - 256
            continue
        fragments = [read_bytes(slot + stride - 8 * (i + 1), 8) for i in range(fragment_count)]
        symbols = tile.symbols
        values = rans.decode_tile(fragments, word_bytes // 2, state_fragments,
                                  [rans.symbol_scale(s) for s in symbols], table, NUM_STATES)
        assert values == [rans.symbol_value(s) for s in symbols]
        decoded += 1
    assert decoded > 0


def test_table_written_before_first_frame():
    # The tables case rewrites a scale table between beats that arrive before its first frame, with the intake disabled
    commands = read_hex(os.path.join(CASES, "top", "tables", "script.hex"))
    first_beat = next(n for n, c in enumerate(commands) if c >> 152 == tc.OP_BEAT)
    first_frame = next(n for n, c in enumerate(commands) if c >> 152 == tc.OP_BEAT and c >> 129 & 1)
    between = list(enumerate(commands))[first_beat:first_frame]
    beats = [n for n, c in between if c >> 152 == tc.OP_BEAT]
    entries = [n for n, c in between if c >> 152 == tc.OP_WRITE and c >> 128 & 0xFFC == tc.TBL_DATA_HI and c >> 40 & 3 == tc.OKAY]
    enables = [n for n, c in enumerate(commands[:first_frame]) if c >> 152 == tc.OP_WRITE and c >> 128 & 0xFFC == tc.CTRL and c & 1]
    assert len(entries) == rans.TABLE_ENTRIES and beats[-1] > entries[0]
    assert enables and min(enables) > beats[-1]
