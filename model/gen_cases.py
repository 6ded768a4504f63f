# Test case generator

import os
import random
import shutil
import sys
import time
import zlib

from . import latents
from . import topcase as tc
from .config import NUM_STATES
from .frame import beats_from_symbols
from .rans import (STATE_BITS, TABLE_ENTRIES, check_round_trip, default_tables, encode_tile, entry_index,
                   laplace_frequencies, make_symbol, quotient, table_from_frequencies, table_width, unpack_entry)

SEED = 20261222
ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
LANE_FILES = ("tables.hex", "beats.hex", "expect.hex", "info.hex")
TOP_FILES = ("tables.hex", "script.hex", "expect.hex", "errors.hex", "frames.hex", "info.hex")

TABLES = default_tables()


def case_rng(name):
    return random.Random(SEED + zlib.crc32(name.encode()))


def clean_folder(folder, names):
    if os.path.isdir(folder):
        for entry in os.listdir(folder):
            if entry not in names:
                path = os.path.join(folder, entry)
                shutil.rmtree(path) if os.path.isdir(path) else os.remove(path)
    os.makedirs(folder, exist_ok=True)


def report(kind, name, text):
    print("gen_cases: %-4s %-13s %s" % (kind, name, text), flush=True)


# Lane cases

def write_lane_case(name, tiles):
    folder = os.path.join(ROOT, "lane", name)
    clean_folder(folder, LANE_FILES)
    expect = []
    counts = []
    for t, symbols in enumerate(tiles):
        coded = encode_tile(symbols, TABLES, NUM_STATES)
        check_round_trip(symbols, coded, TABLES)
        words = coded.word_fragments
        for i, (fragment, step) in enumerate(zip(words, coded.word_fragment_steps)):
            last = i == len(words) - 1
            expect.append(fragment | (step << 64) | (int(last) << 77) | (t << 80))
        for m in reversed(range(len(coded.state_fragments))):
            fragment = coded.state_fragments[m]
            step = coded.state_fragment_steps[m]
            expect.append(fragment | (step << 64) | (1 << 76) | (int(m == 0) << 77) | (t << 80))
        counts.append((len(words), coded.word_count))

    with open(os.path.join(folder, "tables.hex"), "w") as out:
        out.writelines("%016x\n" % word for word in TABLES)
    with open(os.path.join(folder, "beats.hex"), "w") as out:
        for symbols in tiles:
            out.writelines("%032x\n" % beat for beat in beats_from_symbols(symbols))
    with open(os.path.join(folder, "expect.hex"), "w") as out:
        out.writelines("%024x\n" % line for line in expect)
    with open(os.path.join(folder, "info.hex"), "w") as out:
        out.write("%08x\n%08x\n%08x\n" % (len(tiles), NUM_STATES, len(expect)))
        out.writelines("%08x\n" % ((fragments << 16) | words) for fragments, words in counts)
    report("lane", name, "%d tiles, %d fragments, words %s" % (len(tiles), len(expect), [w for _, w in counts]))


def tile_with_fragments(rng, target):
    # Mix escapes at random places into a tile that emits no words, and grow
    # their number until the tile fills exactly the wanted word fragments
    escapes = latents.all_bypass_tile(rng)
    order = list(range(len(escapes)))
    rng.shuffle(order)
    quiet = latents.zero_word_tile()
    for count in range(len(order) + 1):
        chosen = set(order[:count])
        symbols = [escapes[k] if k in chosen else quiet[k] for k in range(len(quiet))]
        fragments = len(encode_tile(symbols, TABLES, NUM_STATES).word_fragments)
        if fragments == target:
            return symbols
        if fragments > target:
            break
    raise ValueError("no tile with %d word fragments" % target)


def lane_cases():
    rng = case_rng("basic")
    write_lane_case("basic", [latents.realistic_tile(rng, outside_rate=0.003) for _ in range(4)])

    rng = case_rng("bypass_edges")
    write_lane_case("bypass_edges", [latents.bypass_edge_tile(rng) for _ in range(3)])

    rng = case_rng("all_bypass")
    write_lane_case("all_bypass", [latents.all_bypass_tile(rng) for _ in range(2)])

    # Two tiles without words, then word groups that end exactly at the end of
    # the word ring (200 + 8 fragments at 48 states), then more groups
    rng = case_rng("zero_words")
    ring = 256 - NUM_STATES
    write_lane_case("zero_words", [
        latents.zero_word_tile(),
        latents.zero_word_tile(),
        tile_with_fragments(rng, ring - 8),
        tile_with_fragments(rng, 8),
        latents.realistic_tile(rng, 0, 8),
    ])

    rng = case_rng("mixed")
    write_lane_case("mixed", [
        latents.realistic_tile(rng, reserved_rate=0.05),
        latents.max_word_tile(rng),
        latents.zero_word_tile(),
        latents.bypass_edge_tile(rng),
        latents.all_bypass_tile(rng),
        latents.realistic_tile(rng, 0, 8),
    ])


# Top cases

def start_case(name):
    case = tc.TopCase(name, TABLES, NUM_STATES)
    case.both_reset()
    case.wait_idle()
    case.read(tc.ID, tc.ID_VALUE)
    case.program_tables(TABLES)
    return case


def send_frame(case, tiles):
    for t, symbols in enumerate(tiles):
        case.send_tile(symbols, user=t == 0)


def write_top_case(case, cut_tiles=0):
    cut = sum(1 for record in case.records if record.image.cut and not record.optional)
    if cut != cut_tiles:
        raise ValueError("%s: %d tiles cut, expected %d" % (case.name, cut, cut_tiles))
    folder = os.path.join(ROOT, "top", case.name)
    clean_folder(folder, TOP_FILES)
    lines, commands = case.write_files(folder)
    frames = len({id(record.tile.frame) for record in case.records})
    report("top", case.name, "%d tiles in %d frames, %d expect lines, %d commands"
           % (len(case.records), frames, lines, commands))


def workload():
    rng = case_rng("workload")
    case = start_case("workload")
    case.irq_enable(tc.IRQ_FRAME_DONE)
    case.frame_settings(base=0x12_3400_0000, stride=4096, tiles=42)
    case.enable()

    tiles = [latents.realistic_tile(rng, reserved_rate=0.01) for _ in range(42)]
    for t, symbols in enumerate(tiles):
        if t == 12:
            case.mark(1)
        if t == len(tiles) - 6:
            case.mark(2)
        case.send_tile(symbols, user=t == 0)

    case.finish_frames()
    case.wait_irq(1)
    case.check_counters()
    write_top_case(case)


def drain_and_resume(case):
    # Stop the intake and wait for idle, which the core must reach whatever tiles each lane has finished
    case.enable(False)
    case.wait_idle(timeout=4000)
    case.read(tc.STATUS, tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK, tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK | tc.STATUS_FRAMES_IN_FLIGHT)
    case.enable()


def short_tiles():
    rng = case_rng("short_tiles")
    case = start_case("short_tiles")
    case.irq_enable(tc.IRQ_FRAME_DONE)
    case.frame_settings(base=0x0800_0000, stride=1024, tiles=6)
    case.enable()

    # Send one short tile to each lane, then stop the stream
    lengths = (1, 17, 100, 128, 200, 255)
    for t, length in enumerate(lengths):
        case.send_tile(latents.realistic_tile(rng, 0, 20), user=t == 0, length=length)

    case.wait_irq(1)
    case.finish_frames()
    case.check_counters()
    for lane, record in enumerate(case.records):
        coded_bytes = 8 * (len(encode_tile(record.tile.symbols, TABLES, NUM_STATES).word_fragments) + NUM_STATES // 2)
        case.read(tc.LANE_SYMBOLS + tc.LANE_STEP * lane, 2048)
        case.read(tc.LANE_BYTES + tc.LANE_STEP * lane, coded_bytes)
    case.clear_irq(tc.IRQ_FRAME_DONE | tc.IRQ_WRITE_ERROR | tc.IRQ_FRAMING)
    case.wait_irq(0)
    case.read(tc.IRQ_STATUS, 0)
    drain_and_resume(case)

    # Three cut tiles for each lane, so each of a lane's three tiles in flight is cut once
    lane_tiles = [[record] for record in case.records]
    case.frame_settings(base=0x0900_0000, stride=512, tiles=18)
    for t in range(18):
        case.send_tile(latents.max_word_tile(rng), user=t == 0, length=40)
        lane_tiles[t % 6].append(case.records[-1])
    case.wait_irq(1)
    case.finish_frames()
    case.check_counters()

    # Lanes are taken in turn while every lane keeps up, so each lane's counts are known
    for lane, records in enumerate(lane_tiles):
        coded = [encode_tile(record.tile.symbols, TABLES, NUM_STATES) for record in records]
        case.read(tc.LANE_SYMBOLS + tc.LANE_STEP * lane, 2048 * len(records))
        case.read(tc.LANE_BYTES + tc.LANE_STEP * lane, sum(8 * (len(c.word_fragments) + NUM_STATES // 2) for c in coded))
    drain_and_resume(case)
    write_top_case(case, cut_tiles=18)


def frames():
    rng = case_rng("frames")
    case = start_case("frames")
    case.irq_enable(tc.IRQ_FRAME_DONE | tc.IRQ_FRAMING)

    # Frame 0 with a heavy first tile
    case.frame_settings(base=0x0_4000_0000, stride=8192, tiles=3)
    case.enable()
    send_frame(case, [latents.max_word_tile(rng)] + [latents.realistic_tile(rng, 0, 12) for _ in range(2)])

    # Frame 1 uses its committed set, not the base written after the commit
    case.frame_settings(base=0xFF_FFFF_F000, stride=1024, tiles=3)
    case.set_next(base=0x0_6000_0000)
    case.read(tc.NEXT_BASE_LO, 0x6000_0000)
    send_frame(case, [latents.realistic_tile(rng, 0, 12) for _ in range(3)])

    # Frame 2 crosses 4 GB, and two refused commits leave its set in place
    case.frame_settings(base=0x0_FFFF_F800, stride=1536, tiles=5)
    case.set_next(base=0x0_7000_0000, stride=256)
    case.commit()
    case.read(tc.NEXT_STRIDE, 256)
    case.set_next(stride=1536, tiles=0)
    case.commit()
    send_frame(case, [latents.realistic_tile(rng, 0, 16) for _ in range(3)])

    # Frame 3 closes frame 2 early and drops the tiles beyond its count
    case.frame_settings(base=0x0_5000_0000, stride=768, tiles=2)
    send_frame(case, [latents.realistic_tile(rng, 0, 8) for _ in range(4)])

    # Frames of 1 to 3 tiles that open with a one-beat tile, each followed by a tile beyond its count
    for count in (1, 2, 3):
        case.frame_settings(base=0x0_5100_0000 + count * 0x10_0000, stride=1024, tiles=count)
        for t in range(count):
            case.send_tile(latents.realistic_tile(rng, 0, 8), user=t == 0, length=1 if t < 2 else 64)
        case.send_tile(latents.realistic_tile(rng, 0, 8), length=64)

    # Counts of 256 and more, closed by the next tuser beat
    for n, count in enumerate((0x100, 0x101, 0x1FF)):
        case.frame_settings(base=0x0_5200_0000 + n * 0x10_0000, stride=1024, tiles=count)
        send_frame(case, [latents.realistic_tile(rng, 0, 8) for _ in range(2)])

    # Consecutive frames of six tiles, one frame of a single tile among them, so that
    # every frame context holds at least five tiles in flight once
    for n, count in enumerate((6, 6, 1, 6, 6, 6, 6)):
        case.frame_settings(base=0x0_5300_0000 + n * 0x10_0000, stride=1024, tiles=count)
        for t in range(count):
            case.send_tile(latents.realistic_tile(rng, 0, 12), user=t == 0, length=32)

    # Four frames of one heavy tile fill every frame context, so the one-beat frames after them wait
    for turn in range(2):
        case.finish_frames()
        done = case.frames_done()
        for n in range(4):
            case.frame_settings(base=0x0_5600_0000 + turn * 0x100_0000 + n * 0x10_0000, stride=8192, tiles=1)
            case.send_tile(latents.max_word_tile(rng), user=True)
        case.frame_settings(base=0x0_5680_0000 + turn * 0x100_0000, stride=1024, tiles=1 + turn)
        case.send_tile(latents.realistic_tile(rng, 0, 8), user=True, length=1)

        # Let the waiting beat reach the intake before the next commit
        case.wait_frames(done + 1)

    # Five heavy tiles, then a light frame on the idle lane that finishes first
    case.frame_settings(base=0x0_5400_0000, stride=8192, tiles=5)
    send_frame(case, [latents.max_word_tile(rng) for _ in range(5)])
    case.frame_settings(base=0x0_5500_0000, stride=1024, tiles=1)
    send_frame(case, [latents.zero_word_tile()])

    case.finish_frames()
    case.check_counters()
    write_top_case(case)


def framing():
    rng = case_rng("framing")
    case = start_case("framing")
    case.irq_enable(tc.IRQ_FRAME_DONE | tc.IRQ_FRAMING)
    case.frame_settings(base=0x1000_0000, stride=2048, tiles=16)
    case.enable()

    def noise(count):
        return [rng.getrandbits(128) for _ in range(count)]

    # Discard beats before the first tuser
    case.send_beats(noise(10), last_at=4)

    # Short tile, then a missing tlast and a discard run through tlast
    case.send_tile(latents.realistic_tile(rng), user=True)
    case.send_tile(latents.realistic_tile(rng), length=100)
    case.send_tile(latents.realistic_tile(rng))
    case.send_tile(latents.realistic_tile(rng), last=False)
    case.send_beats(noise(40), last_at=39)
    case.send_tile(latents.realistic_tile(rng))

    # Missing tlast again, and a tuser ends the discard run
    case.send_tile(latents.realistic_tile(rng), last=False)
    case.send_beats(noise(30))
    case.frame_settings(base=0x1010_0000, stride=2048, tiles=2)
    case.send_tile(latents.realistic_tile(rng), user=True)

    # A tuser in mid-tile ends that tile as short
    case.send_tile(latents.realistic_tile(rng), length=50, last=False)
    case.frame_settings(base=0x1020_0000, stride=2048, tiles=1)
    case.send_tile(latents.realistic_tile(rng), user=True)

    # A frame of more than 256 short tiles, and one tile beyond its count
    count = 264
    case.frame_settings(base=0x1100_0000, stride=1024, tiles=count)
    for t in range(count + 1):
        case.send_tile(latents.reciprocal_tile(rng, 64), user=t == 0, length=rng.randint(16, 64))

    # A one-beat tile in the cycle after beat 255 of a full tile, twice
    case.frame_settings(base=0x1200_0000, stride=1024, tiles=4)
    for n, length in enumerate((256, 1, 256, 1)):
        case.send_tile(latents.realistic_tile(rng, 0, 8), user=n == 0, length=length)

    case.finish_frames()
    case.check_counters()
    discard_edges(case, rng, noise)
    beyond_count(case, rng, noise)
    zero_count_frames(case, rng, noise)
    write_top_case(case)


def discard_edges(case, rng, noise):
    # A one-beat discard run, and a tuser beat right after a beat 255 without tlast
    case.frame_settings(base=0x1300_0000, stride=1024, tiles=3)
    case.send_tile(latents.realistic_tile(rng, 0, 8), user=True, last=False)
    case.send_beats(noise(1), last_at=0)
    case.send_tile(latents.realistic_tile(rng, 0, 8))
    case.send_tile(latents.realistic_tile(rng, 0, 8), last=False)
    case.frame_settings(base=0x1310_0000, stride=1024, tiles=2)
    case.send_tile(latents.realistic_tile(rng, 0, 8), user=True)

    # Disable in mid-tile, then end the tile without tlast and complete its discard run while disabled
    symbols = latents.realistic_tile(rng, 0, 8)
    case.send_tile(symbols, length=128, last=False)
    case.enable(False)
    case.send_tile(symbols, first=128, last=False)
    case.send_beats(noise(20), last_at=19)
    case.wait_idle(timeout=20000)
    case.read(tc.STATUS, tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK, tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK)
    case.enable()

    # Disable in mid-tile again, and let a tuser beat end the discard run while disabled
    case.frame_settings(base=0x1320_0000, stride=1024, tiles=2)
    symbols = latents.realistic_tile(rng, 0, 8)
    case.send_tile(symbols, user=True, length=200, last=False)
    case.enable(False)
    case.send_tile(symbols, first=200, last=False)
    case.send_beats(noise(5))
    case.frame_settings(base=0x1330_0000, stride=1024, tiles=3)
    case.resume(timeout=20000)
    case.send_tile(latents.realistic_tile(rng, 0, 8), user=True)

    # Disable between tiles, so the next tile waits at the port
    case.enable(False)
    case.resume(timeout=20000)
    case.send_tile(latents.realistic_tile(rng, 0, 8))
    case.send_tile(latents.realistic_tile(rng, 0, 8), length=3)
    case.finish_frames()
    case.check_counters()


def beyond_count(case, rng, noise):
    # A full tile beyond the count without tlast, then its discard run
    case.frame_settings(base=0x1340_0000, stride=1024, tiles=1)
    case.send_tile(latents.realistic_tile(rng, 0, 8), user=True)
    case.send_tile(latents.realistic_tile(rng, 0, 8), last=False)
    case.send_beats(noise(3), last_at=2)

    # A tile beyond the count ended by a tuser beat
    case.send_tile(latents.realistic_tile(rng, 0, 8), length=20, last=False)
    case.frame_settings(base=0x1350_0000, stride=1024, tiles=1)
    case.send_tile(latents.realistic_tile(rng, 0, 8), user=True)

    # A full tile beyond the count without tlast, then a tuser beat at once
    case.send_tile(latents.realistic_tile(rng, 0, 8), last=False)
    case.frame_settings(base=0x1360_0000, stride=1024, tiles=1)
    case.send_tile(latents.realistic_tile(rng, 0, 8), user=True)

    # One-beat tiles beyond the count
    case.send_tile(latents.realistic_tile(rng, 0, 8), length=1)
    case.send_tile(latents.realistic_tile(rng, 0, 8), length=1)

    # Disable while a tile beyond the count is discarded
    symbols = latents.realistic_tile(rng, 0, 8)
    case.send_tile(symbols, length=100, last=False)
    case.enable(False)
    case.send_tile(symbols, first=100)
    case.wait_idle(timeout=20000)
    case.enable()
    case.finish_frames()
    case.check_counters()


def zero_count_frames(case, rng, noise):
    # Both resets clear the committed set, so frames before the next commit have a tile count of 0
    case.check_memory()
    case.both_reset()
    case.wait_idle()
    for register in (tc.CTRL, tc.NEXT_TILES, tc.NEXT_STRIDE, tc.IRQ_ENABLE, tc.IRQ_STATUS, tc.DROPPED):
        case.read(register, 0)
    case.irq_enable(tc.IRQ_FRAME_DONE | tc.IRQ_FRAMING)
    case.enable()
    case.send_beats(noise(12), last_at=5)

    # A one-beat tile, a short tile and a full tile, each discarded whole
    case.send_tile(latents.realistic_tile(rng, 0, 8), user=True, length=1)
    case.send_tile(latents.realistic_tile(rng, 0, 8), length=10)
    case.send_tile(latents.realistic_tile(rng, 0, 8))
    case.send_tile(latents.realistic_tile(rng, 0, 8), user=True, length=30)
    case.finish_frames()
    case.check_counters()

    # A committed set ends the zero counts
    case.frame_settings(base=0x1400_0000, stride=1024, tiles=2)
    send_frame(case, [latents.realistic_tile(rng, 0, 8) for _ in range(2)])
    case.finish_frames()
    case.check_counters()


# Read-write registers and the bits that each one keeps
REGISTER_FIELDS = (
    (tc.CTRL, 0x1),
    (tc.IRQ_ENABLE, 0x7),
    (tc.NEXT_BASE_LO, 0xFFFFFF00),
    (tc.NEXT_BASE_HI, 0xFF),
    (tc.NEXT_STRIDE, 0xFFFF00),
    (tc.NEXT_TILES, 0xFFFF),
    (tc.TBL_ADDR, 0x3FF),
    (tc.TBL_DATA_LO, 0xFFFFFFFF),
)

# Registers whose other bits are specified to read 0
ZERO_FILLED = (tc.NEXT_BASE_LO, tc.NEXT_STRIDE)

READ_ONLY = (tc.ID, tc.STATUS, tc.FRAMES_DONE, tc.TILES_DONE, tc.DROPPED, tc.WRITE_ERRORS) + tuple(
    tc.LANE_SYMBOLS + tc.LANE_STEP * lane + offset for lane in range(6) for offset in (0, 4))

# Unmapped addresses, some of them equal to a register in the low bits
UNMAPPED = (0x014, 0x01C, 0x050, 0x0FC, 0x130, 0x13C, 0x1FC, 0x234, 0x400, 0x404, 0x810, 0x800, 0xC2C, 0xFFC)


def merge_bytes(old, value, strobe):
    mask = sum(0xFF << (8 * b) for b in range(4) if strobe >> b & 1)
    return (old & ~mask | value & mask) & tc.WORD_MASK


def register_map(case):
    # Reset values
    case.read(tc.ID, tc.ID_VALUE)
    for address, _ in REGISTER_FIELDS[:6]:
        case.read(address, 0)

    # Every read-write register keeps its own fields, and the documented spare bits read 0
    for pattern in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0):
        for address, _ in REGISTER_FIELDS:
            case.write(address, pattern)
        for address, field in REGISTER_FIELDS:
            case.read(address, pattern & field, tc.WORD_MASK if address in ZERO_FILLED else field)

    # Byte strobes
    for address, field in ((tc.NEXT_TILES, 0xFFFF), (tc.NEXT_BASE_LO, 0xFFFFFF00), (tc.TBL_ADDR, 0x3FF)):
        value = 0x3C96_A50F
        case.write(address, value)
        for strobe, data in ((0x1, 0xFFFF_FFFF), (0x2, 0x1111_1111), (0x4, 0x2222_2222), (0x8, 0x4444_4444), (0x6, 0)):
            case.write(address, data, strobe=strobe)
            value = merge_bytes(value, data, strobe)
            case.read(address, value & field, field)
        case.write(address, 0)
    case.write(tc.IRQ_ENABLE, 0x0000_0700, strobe=0x2)
    case.read(tc.IRQ_ENABLE, 0, 0x7)

    # Address bits 1:0 of a write are ignored
    case.write(tc.IRQ_ENABLE + 3, 0x5)
    case.read(tc.IRQ_ENABLE, 0x5, 0x7)
    case.write(tc.IRQ_ENABLE, 0)

    # Writes to read-only and unmapped addresses are answered OKAY and change nothing
    for address in READ_ONLY + (tc.IRQ_STATUS,) + UNMAPPED:
        case.write(address, 0xFFFFFFFF)
    case.read(tc.ID, tc.ID_VALUE)
    for address in READ_ONLY[2:] + (tc.IRQ_STATUS, tc.CTRL, tc.IRQ_ENABLE, tc.NEXT_TILES, tc.TBL_ADDR):
        case.read(address, 0)
    for address in UNMAPPED:
        case.read(address, 0)

    # A table write at the last address wraps the table address; the entry is then restored
    case.wait_idle()
    last = len(case.table) - 1
    entry = case.table[last]
    case.table_write(last, entry ^ 0x0123_4567_89AB_CDEF)
    case.read(tc.TBL_ADDR, 0)
    case.read(tc.TBL_DATA_LO, (entry ^ 0x89AB_CDEF) & tc.WORD_MASK)
    case.read(tc.TBL_DATA_HI, (entry >> 32) ^ 0x0123_4567)
    case.table_write(last, entry)
    case.read(tc.TBL_ADDR, 0)


def interrupt_mask(case):
    # The interrupt follows IRQ_STATUS under IRQ_ENABLE, and IRQ_STATUS clears by writing ones
    pending = case.irq_status()
    case.irq_enable(tc.IRQ_FRAMING)
    case.wait_irq(0)
    case.read(tc.IRQ_STATUS, pending)
    for bit in (tc.IRQ_FRAME_DONE, tc.IRQ_WRITE_ERROR):
        case.irq_enable(bit)
        case.wait_irq(1)
        case.irq_enable(0)
        case.wait_irq(0)
    case.irq_enable(tc.IRQ_FRAME_DONE | tc.IRQ_WRITE_ERROR | tc.IRQ_FRAMING)
    case.clear_irq(tc.IRQ_WRITE_ERROR | tc.IRQ_FRAMING)
    case.read(tc.IRQ_STATUS, tc.IRQ_FRAME_DONE)
    case.wait_irq(1)
    case.clear_irq(tc.IRQ_FRAME_DONE)
    case.read(tc.IRQ_STATUS, 0)
    case.wait_irq(0)


def errors():
    rng = case_rng("errors")
    case = start_case("errors")
    base = 0x2000_0000
    stride = 1536
    register_map(case)
    case.irq_enable(tc.IRQ_WRITE_ERROR)

    # Fail a word group, the state and header block, and a second word group
    case.add_error_block(base + 1 * stride + stride - 256)
    case.add_error_block(base + 3 * stride)
    case.add_error_block(base + 4 * stride + stride - 512)

    # A commit write with bit 0 clear leaves the committed set as it was
    case.frame_settings(base=base, stride=stride, tiles=6)
    case.set_next(base=0x2100_0000, stride=4096, tiles=2)
    case.write(tc.COMMIT, 0xFFFF_FFFE)
    case.idle(tc.COMMIT_SETTLE)
    case.enable()

    # Read one frame in flight while the frame is still open
    tiles = [latents.realistic_tile(rng, 8, 24) for _ in range(6)]
    send_frame(case, tiles[:5])
    case.read(tc.STATUS, 0x10, tc.STATUS_FRAMES_IN_FLIGHT | tc.STATUS_CORE_RESET)
    case.send_tile(tiles[5])
    case.finish_frames()
    case.wait_irq(1)
    case.check_counters()
    interrupt_mask(case)

    flagged = [record.tile.index for record in case.records if record.image.write_error]
    if flagged != [1, 3, 4]:
        raise ValueError("errors: write error flags on tiles %s" % flagged)

    write_top_case(case)


def all_bypass():
    rng = case_rng("all_bypass")
    case = start_case("all_bypass")
    case.irq_enable(tc.IRQ_FRAME_DONE)
    case.frame_settings(base=0x0_8000_0000, stride=8192, tiles=12)
    case.enable()
    tiles = [latents.all_bypass_tile(rng) for _ in range(10)]
    tiles[3:3] = [latents.max_word_tile(rng)]
    tiles.append(latents.max_word_tile(rng))
    send_frame(case, tiles)

    # Frames of six tiles of the most words, each drained before the next, so that every
    # lane ends a heavy tile under back-pressure five times
    for n in range(5):
        case.frame_settings(base=0x0_8200_0000 + n * 0x10_0000, stride=8192, tiles=6)
        send_frame(case, [latents.max_word_tile(rng) for _ in range(6)])
        case.finish_frames()

    # One tile cut at stride 512
    case.frame_settings(base=0x0_8100_0000, stride=512, tiles=1)
    send_frame(case, [latents.all_bypass_tile(rng)])

    case.finish_frames()
    case.wait_irq(1)
    case.check_counters()
    write_top_case(case, cut_tiles=1)


def core_reset():
    rng = case_rng("core_reset")
    case = start_case("core_reset")

    # Open with the reproductions of two fixed intake defects
    disabled_before_frame_steps(case, case_rng("disabled_before_frame"))
    one_beat_after_full_steps(case, case_rng("one_beat_after_full"))

    case.frame_settings(base=0x3000_0000, stride=2048, tiles=4)
    case.enable()
    send_frame(case, [latents.realistic_tile(rng) for _ in range(4)])
    case.finish_frames()
    case.check_counters()
    case.check_memory()

    # Table writes at the first and second edge of a core reset
    reset_rng = case_rng("table_write_in_reset")
    table_write_kept_steps(case, reset_rng)
    table_write_refused_steps(case, reset_rng)
    case.clear_irq(tc.IRQ_FRAME_DONE | tc.IRQ_WRITE_ERROR | tc.IRQ_FRAMING)

    # Frame in flight, with the set for the frame after reset committed meanwhile
    case.frame_settings(base=0x3100_0000, stride=2048, tiles=8)
    send_frame(case, [latents.realistic_tile(rng) for _ in range(5)])
    case.send_tile(latents.realistic_tile(rng), length=100, last=False)
    case.frame_settings(base=0x3200_0000, stride=2048, tiles=4)
    case.core_reset(16)

    # Start the next frame in the first cycle after reset
    tiles = [latents.realistic_tile(rng) for _ in range(4)]
    case.send_tile(tiles[0], user=True, length=1, last=False)
    case.read(tc.IRQ_STATUS, 0)
    for register in (tc.FRAMES_DONE, tc.TILES_DONE, tc.DROPPED, tc.WRITE_ERRORS):
        case.read(register, 0)
    for lane in range(6):
        case.read(tc.LANE_SYMBOLS + tc.LANE_STEP * lane, 0)
        case.read(tc.LANE_BYTES + tc.LANE_STEP * lane, 0)
    case.send_tile(tiles[0], first=1)
    for symbols in tiles[1:]:
        case.send_tile(symbols)

    case.finish_frames()
    case.check_counters()
    write_top_case(case)


RESET_SCALE = 1
RESET_STATUS_MASK = tc.STATUS_CORE_RESET | tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK


def busiest_index(words):
    return max(range(TABLE_ENTRIES), key=lambda n: unpack_entry(words[n]).freq)


def check_entry_matters(name, tiles, table, address, other):
    # Each tile must code differently with the other value at the address
    changed = list(table)
    changed[address] = other
    for symbols in tiles:
        coded = encode_tile(symbols, table, NUM_STATES)
        wrong = encode_tile(symbols, changed, NUM_STATES)
        if (coded.words, coded.states) == (wrong.words, wrong.states):
            raise ValueError("%s: entry %d does not change the coding" % (name, address))


def six_lane_frame(case, tiles, base):
    # Six tiles after a core reset go one to each lane
    case.frame_settings(base=base, stride=2048, tiles=len(tiles))
    case.enable()
    send_frame(case, tiles)
    case.finish_frames()
    case.check_counters()
    for lane in range(6):
        case.read(tc.LANE_SYMBOLS + tc.LANE_STEP * lane, 2048)


def table_write_kept_steps(case, rng):
    # A new table for scale 1, with the write of its busiest entry executed at the first
    # edge that samples rst_n low; it is answered OKAY and must reach every lane
    first = RESET_SCALE * TABLE_ENTRIES
    replacement = [entry.pack() for entry in table_from_frequencies(laplace_frequencies(table_width(RESET_SCALE + 12)))]
    busiest = busiest_index(replacement)
    old_entry = case.table[first + busiest]
    case.enable(False)
    case.wait_idle()
    case.read(tc.STATUS, tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK, RESET_STATUS_MASK)
    for n in range(busiest):
        case.table_write(first + n, replacement[n])
    case.table_window(first + busiest, replacement[busiest])
    case.table_entry_in_reset(replacement[busiest], lead=2, accepted=True)

    # Finish the table as soon as the core has left reset, without writing TBL_ADDR again,
    # so the next entry follows the held one closely and TBL_ADDR ends right only if that write stepped it
    case.wait_core(tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK, RESET_STATUS_MASK)
    for n in range(busiest + 1, TABLE_ENTRIES):
        case.table_write(first + n, replacement[n])
    case.read(tc.TBL_ADDR, first + TABLE_ENTRIES)

    tiles = [latents.realistic_tile(rng, RESET_SCALE, RESET_SCALE) for _ in range(6)]
    check_entry_matters("core_reset", tiles, case.table, first + busiest, old_entry)
    six_lane_frame(case, tiles, 0x3300_0000)


def table_write_refused_steps(case, rng):
    # The old value of that entry, written at the second edge that samples rst_n low, is refused
    address = RESET_SCALE * TABLE_ENTRIES + busiest_index(case.table[RESET_SCALE * TABLE_ENTRIES:][:TABLE_ENTRIES])
    refused = TABLES[address]
    case.enable(False)
    case.wait_idle()
    case.table_window(address, refused)
    case.table_entry_in_reset(refused, lead=1, accepted=False)
    case.wait_core(tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK, RESET_STATUS_MASK)
    case.read(tc.TBL_ADDR, address)

    tiles = [latents.realistic_tile(rng, RESET_SCALE, RESET_SCALE) for _ in range(6)]
    check_entry_matters("core_reset", tiles, case.table, address, refused)
    six_lane_frame(case, tiles, 0x3400_0000)


def axil_reset():
    rng = case_rng("axil_reset")
    case = start_case("axil_reset")
    case.irq_enable(tc.IRQ_FRAME_DONE | tc.IRQ_WRITE_ERROR | tc.IRQ_FRAMING)
    case.frame_settings(base=0x4000_0000, stride=2048, tiles=6)
    case.enable()
    tiles = [latents.realistic_tile(rng) for _ in range(6)]
    send_frame(case, tiles[:3])
    case.send_tile(tiles[3], length=100, last=False)
    case.axil_reset(4)

    # Registers read their reset values from the first cycle after reset
    case.read(tc.IRQ_STATUS, 0)
    case.read(tc.CTRL, 0)
    case.read(tc.IRQ_ENABLE, 0)
    case.read(tc.NEXT_BASE_LO, 0)
    case.read(tc.NEXT_STRIDE, 0)

    # The current tile completes although ENABLE is now 0
    case.send_tile(tiles[3], first=100)
    case.irq_enable(tc.IRQ_FRAME_DONE)
    case.enable()
    for symbols in tiles[4:]:
        case.send_tile(symbols)
    case.finish_frames()
    case.wait_irq(1)
    case.check_counters()

    # One more frame with a freshly written set
    case.clear_irq(tc.IRQ_FRAME_DONE)
    case.wait_irq(0)
    case.frame_settings(base=0x4100_0000, stride=2048, tiles=3)
    send_frame(case, [latents.realistic_tile(rng) for _ in range(3)])
    case.finish_frames()
    case.wait_irq(1)
    case.check_counters()
    write_top_case(case)


def before_frame(case, rng, scale, tiles):
    # Beats before the first frame are taken while CTRL.ENABLE is still 0 from reset, and the
    # run that waits for its tuser beat counts as acknowledged, so one scale table is rewritten meanwhile
    replacement = [entry.pack() for entry in table_from_frequencies(laplace_frequencies(table_width(scale + 12)))]
    first = scale * TABLE_ENTRIES
    old_table = list(case.table)

    # Take three beats, tlast on the third, and wait for idle
    case.send_beats([rng.getrandbits(128) for _ in range(3)], last_at=2)
    case.wait_idle(timeout=4000)
    case.read(tc.STATUS, tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK,
              tc.STATUS_CORE_RESET | tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK | tc.STATUS_FRAMES_IN_FLIGHT)
    for n in range(TABLE_ENTRIES // 2):
        case.table_write(first + n, replacement[n])

    # Write each remaining entry right after one more beat of the run
    for n in range(TABLE_ENTRIES // 2, TABLE_ENTRIES):
        case.table_window(first + n, replacement[n])
        case.beat(rng.getrandbits(128), last=n % 4 == 3)
        case.table_entry(replacement[n])
    case.read(tc.STATUS, tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK,
              tc.STATUS_CORE_RESET | tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK | tc.STATUS_FRAMES_IN_FLIGHT)
    case.read(tc.TBL_ADDR, first + TABLE_ENTRIES)

    # The beats before the first frame form one run
    case.read(tc.DROPPED, 1)
    case.read(tc.IRQ_STATUS, tc.IRQ_FRAMING)
    for symbols in tiles:
        if encode_tile(symbols, old_table, NUM_STATES).words == encode_tile(symbols, case.table, NUM_STATES).words:
            raise ValueError("tables: the table written before the frame does not change the coding")


# An entry of frequency 1 only meets states below 2^20, and there a reciprocal of 4096 in place of 0 still
# gives q = x. The product x * 4096 then lies within 2^18 below a carry into bit 32 for the 64 states from
# 2^20 - 64 up, so one more partial product bit of weight 2^18 (reciprocal bit 6, state bit 12) changes q.
CARRY_SCALE = 0
CARRY_VALUE = 15
CARRY_RECIPROCAL = 4096
CARRY_WEIGHT = 1 << 18


def carry_entry(table):
    address = CARRY_SCALE * TABLE_ENTRIES + entry_index(CARRY_VALUE)
    entry = unpack_entry(table[address])
    if entry.freq != 1 or entry.rcp != 0:
        raise ValueError("tables: entry %d does not have a frequency of 1 and a reciprocal of 0" % address)
    word = (table[address] & 0xFFFF_FFFF) | (CARRY_RECIPROCAL << 32)
    highest = (entry.freq << 20) - 1
    if quotient(highest, unpack_entry(word)) != highest:
        raise ValueError("tables: the reciprocal %d is not exact below 2^20" % CARRY_RECIPROCAL)
    return address, word


def stuck_quotient(x, entry):
    # Add the partial product bit that a stuck reciprocal bit 6 would add for state bit 12
    product = x * ((1 << STATE_BITS) + entry.rcp)
    if x >> 12 & 1 and not entry.rcp >> 6 & 1:
        product += CARRY_WEIGHT
    return product >> (STATE_BITS + entry.shift)


def carry_tile(rng, table, word):
    # Search latent tiles for a state that the stuck bit carries over, and code that symbol with the entry
    entry = unpack_entry(word)
    while True:
        symbols = latents.realistic_tile(rng)
        states = encode_tile(symbols, table, NUM_STATES).symbol_states
        for k, x in enumerate(states):
            if x < entry.freq << 20 and stuck_quotient(x, entry) != quotient(x, entry):
                symbols[k] = make_symbol(CARRY_VALUE, CARRY_SCALE)
                return symbols


def tables():
    rng = case_rng("tables")
    case = start_case("tables")
    scale = 10
    case.frame_settings(base=0x5000_0000, stride=2048, tiles=4)
    tiles = [latents.realistic_tile(rng, scale - 2, scale + 2) for _ in range(4)]
    before_frame(case, rng, scale - 1, tiles)
    case.enable()

    # A replacement for one scale table, written only once the core is idle
    replacement = [entry.pack() for entry in table_from_frequencies(laplace_frequencies(table_width(24)))]
    first = scale * TABLE_ENTRIES

    # Refuse a table write while the frame is encoded
    send_frame(case, tiles[:2])
    case.table_write(first + 15, replacement[15], accepted=False)
    case.read(tc.TBL_ADDR, first + 15)
    case.send_tile(tiles[2])

    # Disable in mid-tile, then table writes are refused until idle
    case.send_tile(tiles[3], length=128, last=False)
    case.enable(False)
    case.table_write(first + 16, replacement[16], accepted=False)
    case.send_tile(tiles[3], first=128)
    case.table_write(first + 16, replacement[16], accepted=False)
    case.wait_idle()
    case.read(tc.STATUS, tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK, tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK)
    case.finish_frames()

    # Rewrite the table while idle, and encode the next frame with it
    old_table = list(case.table)
    for n, word in enumerate(replacement):
        case.table_write(first + n, word)
    case.read(tc.TBL_ADDR, first + TABLE_ENTRIES)
    case.enable()
    case.frame_settings(base=0x5100_0000, stride=2048, tiles=3)
    next_tiles = [latents.realistic_tile(rng, scale, scale) for _ in range(3)]
    for symbols in next_tiles:
        if encode_tile(symbols, old_table, NUM_STATES).words == encode_tile(symbols, case.table, NUM_STATES).words:
            raise ValueError("tables: the new table does not change the coding")
    send_frame(case, next_tiles)
    case.finish_frames()
    case.check_counters()

    # Latents back to back with only the address channel stalled, so addresses queue up
    # in the write master while the data channel keeps draining
    case.stall(address=60, data=0)
    case.frame_settings(base=0x5200_0000, stride=4096, tiles=24)
    send_frame(case, [latents.realistic_tile(rng, reserved_rate=0.01) for _ in range(24)])
    case.finish_frames()
    case.stall()
    case.check_counters()

    # Give one entry of frequency 1 a reciprocal that is exact for every state it meets, then send six
    # tiles, one for each lane, each with a symbol whose state puts x * rcp just below a carry into bit 32
    address, word = carry_entry(case.table)
    plain_table = list(case.table)
    case.enable(False)
    case.wait_idle()
    case.table_write(address, word)
    case.enable()
    case.frame_settings(base=0x5300_0000, stride=2048, tiles=6)
    carry_tiles = [carry_tile(rng, case.table, word) for _ in range(6)]
    for symbols in carry_tiles:
        plain = encode_tile(symbols, plain_table, NUM_STATES)
        coded = encode_tile(symbols, case.table, NUM_STATES)
        if (plain.words, plain.states) != (coded.words, coded.states):
            raise ValueError("tables: the reciprocal of 4096 changes the coding")
    send_frame(case, carry_tiles)
    case.finish_frames()
    case.check_counters()
    enable_pulse(case, rng)
    write_top_case(case)


def enable_pulse(case, rng):
    # Set and clear CTRL.ENABLE back to back while a frame waits at the port, with two
    # beats in the skid buffer. The intake starts the tile and finishes it, so STATUS.IDLE
    # must stay 0 and table writes be refused until it acknowledges the clear behind the tile.
    scale = 4
    other = [entry.pack() for entry in table_from_frequencies(laplace_frequencies(table_width(scale + 12)))]
    case.enable(False)
    case.wait_idle()
    for n, clear in enumerate(("write", "read", "reset")):
        symbols = latents.realistic_tile(rng, scale, scale)
        index = busiest_index(case.table[scale * TABLE_ENTRIES:][:TABLE_ENTRIES])
        address = scale * TABLE_ENTRIES + index
        check_entry_matters("tables", [symbols], case.table, address, other[index])
        case.frame_settings(base=0x5400_0000 + n * 0x10_0000, stride=2048, tiles=1)
        case.table_window(address, other[index])

        # The beats are sent while the register commands run beside them. The idle cycles place
        # the clear 8 cycles and the STATUS read 16 cycles after the enable is taken. In the last
        # round the register reset clears the enable at the edge where the write of 0 would.
        with case.background():
            case.idle(32)
            case.read(tc.STATUS, tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK, RESET_STATUS_MASK)
            case.enable()
            case.idle(2)
            if clear == "reset":
                case.axil_reset()
                case.read(tc.STATUS, 0, RESET_STATUS_MASK)
                case.table_window(address, other[index])
            else:
                case.enable(False)
            if clear == "read":
                case.idle(2)
                case.read(tc.STATUS, 0, RESET_STATUS_MASK)
            case.table_entry(other[index], accepted=False)
        case.send_tile(symbols, user=True)
        case.wait_idle(timeout=4000)
        case.read(tc.STATUS, tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK, RESET_STATUS_MASK)
        case.read(tc.TBL_ADDR, address)
        case.finish_frames()
    case.check_counters()

    # Both resets clear the enable as well, and the core is idle from the first read that finds it out of reset
    case.enable()
    case.both_reset()
    case.wait_core(tc.STATUS_IDLE | tc.STATUS_DISABLE_ACK, RESET_STATUS_MASK)
    case.table_write(0, case.table[0])
    case.read(tc.TBL_ADDR, 1)


def one_beat_after_full_steps(case, rng):
    case.frame_settings(base=0x6000_0000, stride=1024, tiles=4)
    case.enable()

    # A one-beat tile in the cycle after beat 255 of a full tile, twice
    for n, length in enumerate((256, 1, 256, 1)):
        case.send_tile(latents.realistic_tile(rng, 0, 8), user=n == 0, length=length)
    case.finish_frames()
    case.check_counters()


def disabled_before_frame_steps(case, rng):
    case.frame_settings(base=0x6100_0000, stride=1024, tiles=1)

    # Beats before the first tuser while CTRL.ENABLE is still 0 from reset
    case.send_beats([rng.getrandbits(128) for _ in range(3)], last_at=2)
    case.enable()
    send_frame(case, [latents.realistic_tile(rng, 0, 8)])
    case.finish_frames()
    case.check_counters()


def one_beat_after_full():
    case = start_case("one_beat_after_full")
    one_beat_after_full_steps(case, case_rng("one_beat_after_full"))
    write_top_case(case)


def disabled_before_frame():
    case = start_case("disabled_before_frame")
    disabled_before_frame_steps(case, case_rng("disabled_before_frame"))
    write_top_case(case)


TOP_CASES = (workload, short_tiles, frames, framing, errors, all_bypass, core_reset, axil_reset, tables,
             one_beat_after_full, disabled_before_frame)


def main():
    began = time.time()
    print("gen_cases: NUM_STATES %d, writing %s" % (NUM_STATES, ROOT), flush=True)
    lane_cases()
    for build in TOP_CASES:
        build()
    print("gen_cases: done in %.1f s" % (time.time() - began), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
