# Reference model

The model encodes a tile exactly as a lane does and decodes it again, and it frames a latent stream and lays out the frame bitstream exactly as the top does. It follows the coding rules, tile framing and bitstream sections of the specification. The testbenches read the cases that it writes, so you rerun the generator whenever the coding rules or `NUM_STATES` change.

| Module | Contents |
| --- | --- |
| `config.py` | `NUM_STATES`, the only sizing constant |
| `rans.py` | scale tables, entry packing, tile encoder, fragment packing, decoder |
| `frame.py` | intake framing, frame settings, slot layout, bursts, cut and error flags |
| `latents.py` | synthetic tiles: Laplacian latents, bypass edges, all escapes, no words, reciprocal sweep |
| `topcase.py` | builder of top testbench scripts and expected memory images |
| `gen_cases.py` | the lane and top cases |

## Generating the cases

Run the generator from the project root:

```
python3 -m model.gen_cases
```

It prints one line for each case folder that it writes under `tests/cases/lane/` and `tests/cases/top/`, and takes about five seconds. The output depends only on the fixed seed and `NUM_STATES`, so two runs give identical files. Every tile that it writes is decoded again and compared with its symbols before the files are written.

## Running the tests

```
python3 -m pytest -v tests/test_model.py
```

The tests check the reciprocal against exact division for every frequency, round trips for 16, 32 and 48 states, the framing rules on short beat streams, the cut and error flags, and the burst layout. They also decode every tile of the committed case files from the files alone and check each frame list against its headers, so a case that no longer matches the model fails here before any simulation.

## Scale tables

Table `s` is a Laplacian of width 0.05 · 80^(s/31) values, discretized over -15 to +15 with the mass beyond ±15.5 on the escape entry. Every frequency is at least 1 and the rounding error goes to value 0. Table 0 gives value 0 a frequency of 4065 and every other entry 1, so a tile of zeros at scale 0 emits no word. Table 31 has width 4 and an escape frequency of 85.

An escape in table 0 has frequency 1, so a tile of escapes at scale 0 emits the most words a tile can hold. With 32 states that is 3,584 words: one bypass word for each symbol, and 12 bits a symbol taken out of each state in 16-bit words, except that the first use of a state never renormalizes.

## Lane case files

Each folder under `tests/cases/lane/` holds four files of hex values, one value a line.

| File | Line |
| --- | --- |
| `tables.hex` | table entry, 64 bits, at addresses 0 to 1023 |
| `beats.hex` | beat `b` of tile `t` on line 256t + b, symbol 0 in bits 15:0 |
| `expect.hex` | one fragment, 96 bits, in FIFO write order |
| `info.hex` | tile count, `NUM_STATES`, lines of `expect.hex`, then one line for each tile |

| `expect.hex` bits | Field |
| --- | --- |
| 63:0 | fragment |
| 75:64 | step of the completing symbol (step `j` encodes symbol 2047 - j) |
| 76 | state fragment |
| 77 | last fragment of its kind in the tile |
| 95:80 | tile number in the case |

A tile's word fragments come first in index order, then its state fragments from `NUM_STATES/2 - 1` down to 0. The tile lines of `info.hex` hold the word fragment count in bits 31:16 and the word count in bits 15:0.

| Case | Tiles | Content |
| --- | --- | --- |
| `basic` | 4 | Laplacian latents, scale index walking, a few escapes |
| `bypass_edges` | 3 | escapes in the first and last 48 symbols of each tile |
| `all_bypass` | 2 | every symbol an escape, random scales |
| `zero_words` | 2 | zeros at scale 0, state groups only |
| `mixed` | 6 | the above, a tile of 3,584 words, reserved bits set in some symbols |

## Top case files

Each folder under `tests/cases/top/` holds `tables.hex` (the tables that the script programs first), `script.hex`, `expect.hex`, `errors.hex`, `frames.hex` and `info.hex`.

| `script.hex` opcode | Command | Fields |
| --- | --- | --- |
| 0x00 | END | |
| 0x01 | BEAT | data is `tdata`, arg bit 0 `tlast`, bit 1 `tuser`, bits 23:8 idle cycles before the beat |
| 0x02 | WRITE | arg bits 11:0 address, data bits 31:0 value, bits 35:32 `wstrb` (0 means 0xF), bits 41:40 expected BRESP |
| 0x03 | READ | arg bits 11:0 address, data bits 31:0 expected value, bits 63:32 compare mask |
| 0x04 | WAIT_FRAMES | poll `FRAMES_DONE` until at least data bits 31:0, time-out in data bits 63:32 (0 means 400,000 cycles) |
| 0x05 | IDLE | wait arg `clk` cycles |
| 0x06 | CORE_RESET | `rst_n` low for arg `clk` cycles |
| 0x07 | AXIL_RESET | `s_axil_aresetn` low for arg `s_axil_aclk` cycles |
| 0x08 | WAIT_IDLE | poll `STATUS.IDLE`, time-out as WAIT_FRAMES |
| 0x09 | MARK | marker 1 opens and marker 2 closes the throughput window |
| 0x0A | WAIT_IRQ | wait until `irq` equals data bit 0, time-out as WAIT_FRAMES |
| 0x0B | BOTH_RESET | both resets low for arg cycles |
| 0x0C | CHECK_MEMORY | every line flagged "before" must have been written |
| 0x0D | STALL | data bit 16 set: `awready` low in data bits 7:0 percent of cycles and `wready` low in bits 15:8 percent; bit 16 clear: both back to `+stall` |
| 0x0E | RESUME | in the background, poll `STATUS` until `IDLE` and `DISABLE_ACK` are set (time-out as WAIT_FRAMES), then write 1 to `CTRL`; the script goes on at once, and every later command other than BEAT and IDLE waits for it |
| 0x0F | TABLE_RESET | write `TBL_DATA_HI` as WRITE does and pull `rst_n` low for arg bits 7:0 `clk` cycles, first sampled low arg bits 15:8 (1 or 2) edges after the edge that takes the write |
| 0x10 | BACKGROUND | run the next arg lines (IDLE, WRITE, READ and AXIL_RESET only) beside the script, which goes on at once; the frame-done watch pauses meanwhile, and every later command other than BEAT and IDLE waits for them |
| 0x11 | WAIT_CORE | read `STATUS` back to back until `CORE_RESET` is 0, then compare that read as READ does (time-out 4,000 cycles) |

A line is 160 bits: opcode in bits 159:152, arg in bits 151:128 and data in bits 127:0.

| `expect.hex` bits | Field |
| --- | --- |
| 127:0 | beat data |
| 143:128 | byte strobes that must be written |
| 183:144 | byte address, a multiple of 16 |
| 184 | optional: the tile was in flight at a core reset |
| 186 | before: written by the next CHECK_MEMORY |

`errors.hex` lists 256-byte block addresses, 40 bits each, on which the memory model answers SLVERR. `info.hex` holds the line counts of `expect.hex`, `errors.hex` and `script.hex`, then `NUM_STATES`, then the line count of `frames.hex`.

`frames.hex` lists every frame of the case in the order of its `tuser` beat, each as a frame line followed by one line for each of its accepted tiles, which holds the address of that tile's header. Lines are 48 bits.

| Line | Bits | Field |
| --- | --- | --- |
| frame | 47 | 1 |
| frame | 23:16 | reset epoch: core and combined resets in the script before the frame, modulo 256 |
| frame | 15:0 | number of header lines that follow |
| header | 47 | 0 |
| header | 39:0 | byte address of the tile's header, which is also a line of `expect.hex` |

A frame counts as complete in memory once every one of its header lines has been written. A frame without accepted tiles is complete from the start. The testbench fails when `FRAMES_DONE` reads more than the frames of the current epoch that are complete in memory, and it prints a line when a frame completes while an earlier frame of the same epoch is not yet complete.

| Case | What it drives |
| --- | --- |
| `workload` | 42 tiles of latents in one frame above 4 GB, back to back, markers after tile 12 and before tile 36 |
| `short_tiles` | one short tile to each lane (1 to 255 beats), then the stream stops and the frame-done interrupt is awaited; then three cut tiles for each lane at stride 512, with the per-lane counters and an idle check after each of the two frames |
| `frames` | four back-to-back frames, a base written without commit, two refused commits, a frame closed early by `tuser`, two tiles beyond a frame's count, frames at the top of the 40-bit space and across 4 GB; frames of one to three tiles that open with a one-beat tile, counts of 256, 257 and 511 closed by `tuser`, seven consecutive frames of six tiles (one of a single tile), two rounds of four frames of one heavy tile followed by a one-beat frame that waits for a frame context, and five heavy tiles followed by a light frame that finishes first |
| `framing` | beats before the first `tuser`, early `tlast`, two missing `tlast`, a `tuser` during a discard and in mid-tile, then a frame of 264 short reciprocal-sweep tiles and one tile beyond its count; a one-beat discard run, a `tuser` beat right after a beat 255 without `tlast`, a disable in mid-tile whose discard run completes while disabled, a `tuser` beat that ends a discard run while disabled and waits for RESUME, a disable between tiles; tiles beyond the count that are full without `tlast`, ended by `tuser`, one beat long, or cut by a disable; then both resets together and two frames with a tile count of 0 before the next commit |
| `errors` | every read-write register with four patterns, byte strobes, address bits 1:0 of a write, writes to read-only and unmapped addresses, reads of unmapped addresses, a table write at address 1023; a `COMMIT` write with bit 0 clear; frames in flight in `STATUS`; SLVERR on a word group, on the state and header block, and on a second word group; the interrupt under each `IRQ_ENABLE` bit and the clearing of `IRQ_STATUS` |
| `all_bypass` | twelve tiles of escapes, five frames of six tiles of the most words, each drained before the next, then one tile cut at stride 512 |
| `core_reset` | the steps of `disabled_before_frame` and `one_beat_after_full`, then a checked frame, a table write executed at the first edge of a core reset and another at the second edge, each followed by a frame of six tiles, a core reset in mid-frame, and a frame from the first cycle after reset |
| `axil_reset` | a register reset in mid-tile, the frame completed with its own settings, then one more frame |
| `tables` | beats before the first `tuser` while `CTRL.ENABLE` is still 0 from reset, with one scale table rewritten among them and used by the first frame; table writes refused while encoding and after a disable, then a new table used by the next frame, then 24 tiles of latents back to back with `awready` low in 60% of cycles and `wready` always high; then one entry rewritten with a reciprocal of 4096 and a frame of six tiles that use it near a carry; then `CTRL.ENABLE` set and cleared at once, by a write twice and by a register reset once, while a frame of one tile waits at the port, with a refused table write and a `STATUS` read; then both resets while enabled and a table write as soon as the core is out of reset |
| `one_beat_after_full` | a one-beat tile in the cycle after beat 255 of a full tile, twice (also at the start of `core_reset`) |
| `disabled_before_frame` | three beats before the first `tuser` while `CTRL.ENABLE` is still 0 from reset (also at the start of `core_reset`) |

The reciprocal-sweep tile mixes rare values (5 to 7 in magnitude) with common ones (0 and 1) at random scales. The rare values raise a state, so the common values that follow divide large states, and the entries used hold every reciprocal bit both set and clear. The short cut tiles of `short_tiles` carry escapes at scale 0 in their first 40 beats, which gives about 560 words, more than the 128 that a 512-byte slot holds.

Per-lane counters are checked only where the lanes are taken in turn: in `short_tiles` every lane keeps up with the stream and no lane meets back-pressure, so tile `t` of each frame goes to lane `t mod 6` counting on from the previous frame.

Both resets together clear the committed set, so the model gives every frame after them a tile count of 0 until the next commit. Such a frame reaches its count at its `tuser` beat, so it is closed there, counts in `FRAMES_DONE` and takes a frame number, and each of its tiles is discarded and counted once in `DROPPED`.

A `tuser` beat that waits at the port for a frame context may reach the intake after a later commit, and then latches that set. The cases therefore wait for a frame to finish before they commit the set of the frame after a waiting `tuser` beat.

The run of `tables` opens with the sequence of the disable section of the specification: after reset `CTRL.ENABLE` is 0, and the intake still takes and discards the beats before the first frame. Three such beats come first, `STATUS` must then read `IDLE` and `DISABLE_ACK`, and 16 entries of scale table 9 are written. Each of the other 16 entries is written right after one more beat of the same run, so table writes meet arriving beats. Every write must be answered OKAY, `DROPPED` must read 1 and `IRQ_STATUS` must read `FRAMING`. The first frame then codes with the new table, so a write that was answered but never reached the lanes shows in its bitstream.

The frame of six carry tiles in `tables` checks the reciprocal multiply where a single partial product bit decides the quotient. With the reciprocals of the specification no state can come that close to a carry, because x < f · 2^20 leaves every product at least 2^24 below the next multiple of 2^(32+s). The case therefore rewrites entry 30 of scale table 0 (value +15, frequency 1) with a reciprocal of 4096 in place of 0. That entry only meets states below 2^20, where x · 4096 stays below 2^32, so q = x and the bitstream is the one the standard entry gives. For the 64 states from 2^20 - 64 up, x · 4096 lies less than 2^18 below 2^32, and one more 2^18 (reciprocal bit 6 stuck at 1, state bit 12 set) makes q = x + 1. The generator searches latent tiles for such a state, codes that symbol with the entry, and checks that a quotient with the extra 2^18 differs there. Each of the six tiles carries one such symbol (states 0xFFFE5, 0xFFFC3, 0xFFFCA, 0xFFFD5, 0xFFFF7 and 0xFFFDE), so the case does not depend on which lane takes which tile.

`disabled_before_frame` holds the same beats alone, as a short reproduction of a fixed intake defect that took no beat at all while the enable was 0 before the first frame. The current RTL passes it. Run it with `+case=disabled_before_frame +watchdog_cycles=20000`.

`one_beat_after_full` holds the one-beat tiles after full tiles that `framing` also sends, as a short reproduction of a fixed intake defect. The current RTL passes it.

A register write is taken at an edge of `s_axil_aclk` and executes at the next one, two `clk` edges later. TABLE_RESET therefore places the execution of its write at the first edge that samples `rst_n` low with a lead of 2, and at the second edge with a lead of 1. In `core_reset` the write with a lead of 2 carries the busiest entry of a new table for scale 1, between the writes of the entries before and after it. It must be answered OKAY, step `TBL_ADDR` and reach every lane before the next tile, so the six tiles that follow, one for each lane as `LANE_SYMBOLS` confirms, code with it. The write with a lead of 1 tries to put back the old value of that entry. It must be answered SLVERR and leave `TBL_ADDR` and the entry as they were, and the next six tiles code with the new value. The bench checks that the reset met each write at the intended edge. After each of these resets, the first `STATUS` read that finds the core out of reset must also find `IDLE` and `DISABLE_ACK` set, because `CTRL.ENABLE` is 0 and the core is empty. After the held write, the rest of the table is written from that read on.

The last steps of `tables` set `CTRL.ENABLE` and clear it again at once while a frame of one tile waits at the latent stream, with its first two beats (the first with `tuser`) in the skid buffer. The writes run beside the beats as BACKGROUND lines, with the enable taken at E and the clear at E+8, so the intake starts the tile and finishes it, as for a disable in mid-tile. In the first round a table write follows the clear at once (taken at E+14), and in the second a `STATUS` read taken at E+16 comes first. In the third round `s_axil_aresetn` clears the enable at the edge where the write of 0 would execute, and the read and the table write follow the reset. Each comes before the intake can have acknowledged the clear behind the tile, so the read must find `IDLE` and `DISABLE_ACK` at 0 and the table write must be answered SLVERR. Its entry is the one that the waiting tile uses most, so a write that reached a lane shows in the tile's bitstream. Once the intake has stopped, `STATUS` must read `IDLE` and `DISABLE_ACK` again and `TBL_ADDR` must be unchanged. The case ends with both resets while the intake is enabled, after which the first `STATUS` read that finds the core out of reset must find it idle and a table write must be answered OKAY.

The bench has twelve runs at most, so neither reproduction is a run of its own. `core_reset` opens with both of them, built by the same steps of the generator, before its own frames, and two of the bench's runs (`+case=core_reset`, and `+case=core_reset +reset_phase=1 +probe=core`) take that case.
