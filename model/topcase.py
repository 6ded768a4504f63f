# Top testbench case builder

import os
from contextlib import contextmanager
from dataclasses import dataclass

from . import frame as fr
from .rans import TABLE_SIZE, check_round_trip, encode_tile

# Script opcodes
OP_END = 0x00
OP_BEAT = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_WAIT_FRAMES = 0x04
OP_IDLE = 0x05
OP_CORE_RESET = 0x06
OP_AXIL_RESET = 0x07
OP_WAIT_IDLE = 0x08
OP_MARK = 0x09
OP_WAIT_IRQ = 0x0A
OP_BOTH_RESET = 0x0B
OP_CHECK_MEMORY = 0x0C
OP_STALL = 0x0D
OP_RESUME = 0x0E
OP_TABLE_RESET = 0x0F
OP_BACKGROUND = 0x10
OP_WAIT_CORE = 0x11

# Register offsets
ID = 0x000
CTRL = 0x004
STATUS = 0x008
IRQ_STATUS = 0x00C
IRQ_ENABLE = 0x010
NEXT_BASE_LO = 0x020
NEXT_BASE_HI = 0x024
NEXT_STRIDE = 0x028
NEXT_TILES = 0x02C
COMMIT = 0x030
TBL_ADDR = 0x034
TBL_DATA_LO = 0x038
TBL_DATA_HI = 0x03C
FRAMES_DONE = 0x040
TILES_DONE = 0x044
DROPPED = 0x048
WRITE_ERRORS = 0x04C
LANE_SYMBOLS = 0x100
LANE_BYTES = 0x104
LANE_STEP = 8
ID_VALUE = 0x44544543

IRQ_FRAME_DONE = 1
IRQ_WRITE_ERROR = 2
IRQ_FRAMING = 4

STATUS_CORE_RESET = 1
STATUS_IDLE = 2
STATUS_DISABLE_ACK = 4
STATUS_FRAMES_IN_FLIGHT = 0x70

OKAY = 0
SLVERR = 2
WORD_MASK = 0xFFFFFFFF

# Wait after a commit before the next tuser beat, in clk cycles
COMMIT_SETTLE = 8

# Marks a frame line of frames.hex; header lines hold an address below 2^40
FRAME_LINE = 1 << 47


@dataclass
class Record:
    tile: object
    image: object
    epoch: int
    optional: bool = False
    before: bool = False


class TopCase:
    def __init__(self, name, table_words, num_states):
        self.name = name
        self.num_states = num_states
        self.initial_table = list(table_words)
        self.table = list(table_words)
        self.commands = []
        self.intake = fr.Intake()
        self.error_blocks = set()
        self.records = []
        self.epoch = 0
        self.taken = 0
        self.frames_done_earlier = 0
        self.earlier_frames = []
        self.finished_frames = set()
        self.next_base = 0
        self.next_stride = 0
        self.next_tiles = 0
        self.table_address = 0
        self.irq_marks = {IRQ_FRAME_DONE: 0, IRQ_WRITE_ERROR: 0, IRQ_FRAMING: 0}
        self.symbols_sent = 0

    # Script commands

    def command(self, opcode, arg=0, data=0):
        self.commands.append((opcode << 152) | (arg << 128) | data)

    def write(self, address, value, resp=OKAY, strobe=0):
        self.command(OP_WRITE, address, (value & WORD_MASK) | (strobe << 32) | (resp << 40))

    def read(self, address, expected, mask=WORD_MASK):
        self.command(OP_READ, address, (expected & mask) | (mask << 32))

    def idle(self, cycles):
        self.command(OP_IDLE, cycles)

    def mark(self, marker):
        self.command(OP_MARK, 0, marker)

    def wait_idle(self, timeout=0):
        self.command(OP_WAIT_IDLE, 0, timeout << 32)

    def wait_core(self, expected, mask=WORD_MASK):
        # Poll STATUS until CORE_RESET is 0, and compare that read
        self.command(OP_WAIT_CORE, 0, (expected & mask) | (mask << 32))

    def wait_irq(self, level, timeout=0):
        self.command(OP_WAIT_IRQ, 0, (timeout << 32) | level)

    def wait_frames(self, count, timeout=0):
        self.command(OP_WAIT_FRAMES, 0, (timeout << 32) | count)

    def stall(self, address=None, data=None):
        # Percent of cycles with AWREADY and WREADY low; no values return to the run's +stall
        if address is None:
            self.command(OP_STALL)
        else:
            self.command(OP_STALL, 0, 1 << 16 | data << 8 | address)

    def resume(self, timeout=0):
        # The testbench waits in the background for STATUS.IDLE and sets CTRL.ENABLE, while the script goes on
        self.command(OP_RESUME, 0, timeout << 32)

    def end(self):
        self.command(OP_END)

    @contextmanager
    def background(self):
        # The testbench runs the register commands written here beside the script, which goes on at once
        start = len(self.commands)
        self.command(OP_BACKGROUND)
        yield
        lines = self.commands[start + 1:]
        if not lines or any(line >> 152 not in (OP_IDLE, OP_WRITE, OP_READ, OP_AXIL_RESET) for line in lines):
            raise ValueError("%s: only IDLE, WRITE, READ and AXIL_RESET run in the background" % self.name)
        self.commands[start] |= len(lines) << 128

    # Reset sequences

    def both_reset(self, cycles=16):
        # Only both resets together clear the committed set
        self.command(OP_BOTH_RESET, cycles)
        self._core_reset_model()
        self._axil_reset_model()
        self.intake.committed = fr.FrameSettings(0, 0, 0)

    def core_reset(self, cycles=16):
        self.command(OP_CORE_RESET, cycles)
        self._core_reset_model()

    def axil_reset(self, cycles=4):
        self.command(OP_AXIL_RESET, cycles)
        self._axil_reset_model()

    def _core_reset_model(self):
        # Frames whose tiles were all checked before the reset, or that the script waited for, have completed
        for frame in self.intake.frames:
            records = [r for r in self.records if r.epoch == self.epoch and r.tile.frame is frame]
            checked = records and all(r.before for r in records)
            if frame.closed and (checked or id(frame) in self.finished_frames):
                self.frames_done_earlier += 1
        for record in self.records:
            if record.epoch == self.epoch and not record.before and id(record.tile.frame) not in self.finished_frames:
                record.optional = True
        self.earlier_frames.extend((self.epoch, frame) for frame in self.intake.frames)
        self.intake.reset()
        self.taken = 0
        self.epoch += 1

    def _axil_reset_model(self):
        self.next_base = 0
        self.next_stride = 0
        self.next_tiles = 0
        self.table_address = 0
        for bit in self.irq_marks:
            self.irq_marks[bit] = self._irq_total(bit)

    # Registers

    def set_next(self, base=None, stride=None, tiles=None):
        if base is not None:
            self.write(NEXT_BASE_LO, base & 0xFFFFFF00)
            self.write(NEXT_BASE_HI, (base >> 32) & 0xFF)
            self.next_base = base & 0xFFFFFFFF00
        if stride is not None:
            self.write(NEXT_STRIDE, stride)
            self.next_stride = stride & 0xFFFF00
        if tiles is not None:
            self.write(NEXT_TILES, tiles)
            self.next_tiles = tiles & 0xFFFF

    def commit(self, settle=COMMIT_SETTLE):
        settings = fr.FrameSettings(self.next_base, self.next_stride, self.next_tiles)
        accepted = self.intake.commit(settings)
        self.write(COMMIT, 1, OKAY if accepted else SLVERR)
        if accepted and settle:
            self.idle(settle)
        return accepted

    def frame_settings(self, base, stride, tiles):
        self.set_next(base, stride, tiles)
        if not self.commit():
            raise ValueError("frame settings refused")

    def enable(self, on=True):
        self.write(CTRL, 1 if on else 0)

    def irq_enable(self, bits):
        self.write(IRQ_ENABLE, bits)

    def clear_irq(self, bits):
        self.write(IRQ_STATUS, bits)
        for bit in self.irq_marks:
            if bits & bit:
                self.irq_marks[bit] = self._irq_total(bit)

    def table_window(self, address, word):
        # Load the address and low half; the write of the high half writes the entry
        if address != self.table_address:
            self.write(TBL_ADDR, address)
            self.table_address = address
        self.write(TBL_DATA_LO, word & WORD_MASK)

    def table_entry(self, word, accepted=True):
        self.write(TBL_DATA_HI, word >> 32, OKAY if accepted else SLVERR)
        if accepted:
            self.table[self.table_address] = word
            self.table_address = (self.table_address + 1) % TABLE_SIZE

    def table_entry_in_reset(self, word, lead, accepted, cycles=16):
        # rst_n is first sampled low lead edges after the edge that takes the write of the high half
        resp = OKAY if accepted else SLVERR
        self.command(OP_TABLE_RESET, (lead << 8) | cycles, (word >> 32) | (resp << 40))
        self._core_reset_model()
        if accepted:
            self.table[self.table_address] = word
            self.table_address = (self.table_address + 1) % TABLE_SIZE

    def table_write(self, address, word, accepted=True):
        self.table_window(address, word)
        self.table_entry(word, accepted)

    def program_tables(self, words):
        self.write(TBL_ADDR, 0)
        self.table_address = 0
        for address, word in enumerate(words):
            self.table_write(address, word)
        self.read(TBL_ADDR, self.table_address, 0x3FF)

    # Latent stream

    def beat(self, data, last=False, user=False, idle=0):
        self.command(OP_BEAT, (idle << 8) | (int(user) << 1) | int(last), data)
        self.intake.beat(data, last, user)
        self._take_tiles()

        # A frame with a tile count of 0 reaches its count at its tuser beat, so it closes there
        if user and self.intake.frame.settings.tiles == 0:
            self.intake.frame.closed = True

    def send_tile(self, symbols, user=False, length=fr.BEATS_PER_TILE, last=True, first=0, idle=0):
        beats = fr.beats_from_symbols(symbols)
        for b in range(first, length):
            self.beat(beats[b], last=last and b == length - 1, user=user and b == 0, idle=idle if b == first else 0)

    def send_beats(self, beats, last_at=None, idle=0):
        for b, data in enumerate(beats):
            self.beat(data, last=(b == last_at), idle=idle if b == 0 else 0)

    def _take_tiles(self):
        while self.taken < len(self.intake.tiles):
            tile = self.intake.tiles[self.taken]
            self.taken += 1
            symbols = tile.symbols
            coded = encode_tile(symbols, self.table, self.num_states)
            check_round_trip(symbols, coded, self.table)
            image = fr.tile_image(tile, coded, self.error_blocks)
            self.records.append(Record(tile, image, self.epoch))
            self.symbols_sent += len(symbols)

    # Expected values

    def _irq_total(self, bit):
        if bit == IRQ_FRAME_DONE:
            return self.frames_done_earlier + sum(1 for f in self.intake.frames if f.closed)
        if bit == IRQ_WRITE_ERROR:
            return sum(r.image.error_responses for r in self.records if not r.optional)
        return self.intake.framing_events

    def irq_status(self):
        return sum(bit for bit, mark in self.irq_marks.items() if self._irq_total(bit) > mark)

    def epoch_records(self):
        return [r for r in self.records if r.epoch == self.epoch]

    def frames_done(self):
        return sum(1 for f in self.intake.frames if f.closed)

    def check_counters(self, irq=True):
        records = self.epoch_records()
        self.read(FRAMES_DONE, self.frames_done())
        self.read(TILES_DONE, sum(1 for r in records if not r.image.header_error))
        self.read(DROPPED, self.intake.dropped)
        self.read(WRITE_ERRORS, sum(r.image.error_responses for r in records))
        self.read(STATUS, 0, STATUS_CORE_RESET | STATUS_FRAMES_IN_FLIGHT)
        if irq:
            self.read(IRQ_STATUS, self.irq_status())

    def finish_frames(self):
        self.wait_frames(self.frames_done())
        self.finished_frames.update(id(frame) for frame in self.intake.frames if frame.closed)

    def check_memory(self):
        for record in self.records:
            if not record.optional:
                record.before = True
        self.command(OP_CHECK_MEMORY)

    def add_error_block(self, address):
        self.error_blocks.add(address & ~(fr.BLOCK_BYTES - 1))

    # Output

    def expect_lines(self):
        lines = []
        for record in self.records:
            for burst in record.image.bursts:
                for address, data, strobe in fr.burst_lines(burst):
                    lines.append((address, data, strobe, record.optional, record.before))
        lines.sort()
        addresses = [line[0] for line in lines]
        if len(set(addresses)) != len(addresses):
            raise ValueError("%s: two expected beats share an address" % self.name)
        return lines

    def frame_lines(self):
        # One line for each frame, then one for each of its headers
        frames = self.earlier_frames + [(self.epoch, frame) for frame in self.intake.frames]
        lines = []
        for epoch, frame in frames:
            headers = [record.tile.address for record in self.records if record.tile.frame is frame]
            lines.append(FRAME_LINE | (epoch & 0xFF) << 16 | len(headers))
            lines.extend(sorted(headers))
        return lines

    def check_regions(self):
        regions = []
        for record in self.records:
            settings = record.tile.frame.settings
            regions.append((record.tile.frame, settings.base, settings.base + record.tile.frame.accepted * settings.stride))
        spans = sorted({(start, end) for frame, start, end in regions})
        for (start_a, end_a), (start_b, end_b) in zip(spans, spans[1:]):
            if start_b < end_a:
                raise ValueError("%s: frame buffers overlap at %#x" % (self.name, start_b))
        for frame, start, end in regions:
            if end > 1 << 40:
                raise ValueError("%s: frame buffer beyond 40 bits" % self.name)

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.check_regions()
        lines = self.expect_lines()
        blocks = sorted(self.error_blocks)
        if self.commands[-1] >> 152 != OP_END:
            self.end()

        with open(os.path.join(folder, "tables.hex"), "w") as out:
            out.writelines("%016x\n" % word for word in self.initial_table)
        with open(os.path.join(folder, "script.hex"), "w") as out:
            out.writelines("%040x\n" % word for word in self.commands)
        with open(os.path.join(folder, "expect.hex"), "w") as out:
            for address, data, strobe, optional, before in lines:
                value = data | (strobe << 128) | (address << 144) | (int(optional) << 184) | (int(before) << 186)
                out.write("%048x\n" % value)
        with open(os.path.join(folder, "errors.hex"), "w") as out:
            out.writelines("%010x\n" % block for block in blocks)
        frame_lines = self.frame_lines()
        with open(os.path.join(folder, "frames.hex"), "w") as out:
            out.writelines("%012x\n" % line for line in frame_lines)
        with open(os.path.join(folder, "info.hex"), "w") as out:
            for value in (len(lines), len(blocks), len(self.commands), self.num_states, len(frame_lines)):
                out.write("%08x\n" % value)
        return len(lines), len(self.commands)
