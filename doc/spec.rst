Dateline-EC specification
=========================

Dateline-EC is the rANS latent encoder of the camera SoC's learned image codec.
The analysis network delivers quantized latents as 2,048-symbol tiles on a 128-bit AXI4-Stream.
The top level hands each tile to one of six identical lane partitions.
A lane encodes one symbol per cycle with ``NUM_STATES`` interleaved 32-bit rANS states and packs the emitted 16-bit words into 64-bit fragments.
The merge crossbar at the top writes each tile back to front into its slot of the frame bitstream through a 128-bit AXI4 write master.
Six lanes at 1,066.7 MHz give 6.4 G symbols/s, against the 5.0 G symbols/s that 8K120 needs with a 320-channel latent.

The ports and registers are specified in :doc:`interface`.
The review findings and the tests that cover them are listed in :doc:`design_review`.

Levels and names
----------------

=================  =================  ==========================  =========================
Level              Module             Instances                   Planned cells
=================  =================  ==========================  =========================
Lane partition     ``dateline_lane``  ``u_lane0`` to ``u_lane5``  24,000 each (16,000 now)
Top                ``dateline_top``   one                         16,000 own (28,600 now)
=================  =================  ==========================  =========================

``NUM_STATES`` is 48.
The first synthesis gave 14,268 lane cells at 16 states, 15,097 at 32 and 15,908 at 48, so 48 is the setting nearest the planned 24,000 cells.
The lane is still below its plan because the table, symbol buffer and FIFO are macros and the state file is the only part that grows with the setting.

Both levels are hardened.
The lane is hardened once and placed six times.
The modes are ``func`` (functional) and ``shift`` (scan shift).

Planned sizes
~~~~~~~~~~~~~

The first synthesis with ``NUM_STATES`` set corrects the planned sizes to about 16,000 cells for a lane and about 28,600 cells of the top's own logic.

=================  ==============  ===========  ======================================
Level              First estimate  Planned now  Basis
=================  ==============  ===========  ======================================
``dateline_lane``  24,000          16,000       15,896 cells after synthesis, run L2
``dateline_top``   16,000          28,600       28,601 cells after synthesis, run T5
=================  ==============  ===========  ======================================

The lane stays about 8,000 cells below its first estimate because the scale table, the symbol buffer and the fragment FIFO are macros, and the state file, the only part that grows with ``NUM_STATES``, is already at the largest allowed setting.
The top is about 12,600 cells above its first estimate, mainly because the merge crossbar's two 256-byte burst buffers are built from flip-flops and take about 7,000 cells.
The channel register stages and the tile queues take most of the rest.
No logic is added or removed to bring either level nearer its first estimate.

Symbols and tiles
-----------------

A symbol is 16 bits wide.

=======  ============================================
Bits     Field
=======  ============================================
7:0      value, two's complement, -128 to 127
12:8     scale index, 0 to 31
15:13    reserved, ignored by the encoder
=======  ============================================

A beat of the latent stream holds eight symbols, symbol 0 in bits 15:0 and symbol 7 in bits 127:112.
A tile is 256 beats, so symbol ``k`` of a tile is symbol ``k mod 8`` of beat ``k / 8``.

Coding rules
------------

The coder is rANS with 12-bit probabilities (M = 4096), 32-bit states, lower bound L = 2^16 and 16-bit renormalization words.
All arithmetic below is on unsigned integers.

Scale tables
~~~~~~~~~~~~

There are 32 scale tables of 32 entries, 1,024 entries in all.
Entry ``idx`` of table ``scale`` is at table address ``{scale[4:0], idx[4:0]}``.
Entries 0 to 30 hold the values -15 to +15 (``idx = value + 15``).
Entry 31 is the escape entry.
Every entry of a table must have a frequency of at least 1, and the frequencies of a table must add up to exactly 4096.
The encoder does not check either rule, and a table that breaks them gives a bitstream that cannot be decoded.

A table entry is 64 bits.

=======  ================  ===================================================
Bits     Field             Content
=======  ================  ===================================================
63:32    ``rcp``           ``ceil(2^(32+s) / f) - 2^32``
31:20    ``cum``           cumulative frequency ``c``, 0 to 4095
19:8     ``freq``          frequency ``f``, 1 to 4095
7:4      reserved          written as 0, ignored
3:0      ``shift``         ``s``, the smallest integer with ``2^s >= f`` (0 to 12)
=======  ================  ===================================================

For ``f = 1`` and for every power of two, ``rcp`` is 0.
The reciprocal is 33 bits wide with its top bit implied, which makes the quotient below exact for every 32-bit state.
With ``rcp = (2^(32+s) + e) / f`` and ``0 <= e < f <= 2^s``, the error term ``x * e / 2^(32+s)`` stays below 1 for ``x < 2^32``, so it never carries into the quotient.
The encoder uses ``rcp`` as written and does not check it against ``f`` and ``s``.
An entry with another reciprocal gives another quotient wherever the product reaches a carry into bit ``32 + s``, and the bitstream can then not be decoded; the testbench writes such an entry once to reach the multiplier's low bits (``+case=tables``).

Encoding one symbol
~~~~~~~~~~~~~~~~~~~

The entry is looked up in table ``scale``.
A value from -15 to +15 uses entry ``value + 15``.
Any other value uses the escape entry 31 and also emits one bypass word, the value sign-extended to 16 bits.

With state ``x`` and entry ``(f, c, rcp, s)``:

1. If the symbol is an escape, emit the bypass word.
2. If ``x >= f * 2^20``, emit ``x[15:0]`` as the renormalization word and set ``x = x >> 16``.
3. Compute ``q = (x + ((x * rcp) >> 32)) >> s``. The sum is 33 bits wide.
4. Set ``x = x + c + q * (4096 - f)``. The result is below 2^32.

Step 3 gives ``q = floor(x / f)``, so step 4 gives ``floor(x / f) * 4096 + (x mod f) + c``.
A symbol therefore emits at most two words, the bypass word first.

Interleaving and order
~~~~~~~~~~~~~~~~~~~~~~

A tile is encoded in reverse, from symbol 2047 down to symbol 0.
Symbol ``k`` uses state ``k mod NUM_STATES``.
The first use of a state in a tile (``k >= 2048 - NUM_STATES``) starts from ``x = L``.
The state after the last use (``k < NUM_STATES``) is the final state of that state index.
No state value passes from one tile to the next.

The words of a tile are numbered in the order of emission, word 0 first.
Word 0 is stored at the top of the slot and the words grow downward, so a decoder reads the words in ascending address order.

Decoding
~~~~~~~~

The decoder, in the reference model, is the check that a bitstream is usable.
It loads the final states, then decodes symbols 0 to 2047 in order.
For symbol ``k`` it takes state ``x = state[k mod NUM_STATES]``, finds the entry with ``c <= x mod 4096 < c + f``, and sets ``x = f * (x >> 12) + (x mod 4096) - c``.
If ``x < 2^16``, it reads the next word and sets ``x = (x << 16) | word``.
If the entry is the escape entry, it then reads the next word as the bypass value.
After symbol 0 every state must equal L.

Fragments
~~~~~~~~~

Words are packed four to a 64-bit fragment.
Fragment ``i`` holds words ``4i`` to ``4i+3``, word ``4i`` in bits 63:48 and word ``4i+3`` in bits 15:0.
The last fragment of a tile is filled with zero words below its last word.
The final states are paired into state fragments.
State fragment ``m`` holds state ``2m`` in bits 31:0 and state ``2m+1`` in bits 63:32.

Frame bitstream
---------------

A frame is a row of slots, one for each tile.
Tile ``t`` of a frame uses the slot at ``base + t * stride``.
The base is a multiple of 256 bytes.
The stride is a multiple of 256 bytes and at least 512.
Every fragment, state and header is stored little-endian.

=====================  ==========================================================
Slot offset (bytes)    Content
=====================  ==========================================================
0 to 15                header
16 to 16 + 4N - 1      final states, state 0 first (N is ``NUM_STATES``)
stride - 8(i+1)        word fragment ``i``
=====================  ==========================================================

The header is 16 bytes.

=======  =================================================================
Bytes    Field
=======  =================================================================
3:0      tile index within the frame
7:4      word byte count, twice the number of words, padding excluded
11:8     flags: bit 0 short tile, bit 1 cut, bit 2 write error,
         bits 15:8 ``NUM_STATES``, bits 31:16 frame number (modulo 2^16)
15:12    zero
=======  =================================================================

The frame number counts the frames started since ``rst_n``, beginning at 0.

Word fragments are written in groups of 32, each group one 256-byte block of the slot.
Group ``g`` holds fragments ``32g`` to ``32g+31`` and lies in bytes ``stride - 256(g+1)`` to ``stride - 256g - 1``.
The header and the states take block 0, so a group that would fall into block 0 is not written.
Such a tile is cut: the groups that fit are written, the header gets the cut flag and the word byte count stays the full count.
A slot of stride ``S`` holds at most ``S - 256`` bytes of words.

Bursts
~~~~~~

Every burst is INCR, with 16-byte beats (``AWSIZE`` 4), at most 16 beats, and stays inside one 256-byte block.
Every ``AWADDR`` is a multiple of 16.
A group of ``n`` fragments is one burst of ``ceil(n/2)`` beats starting at the lower 16-byte boundary of its lowest fragment.
If ``n`` is odd, the first beat carries one fragment in its upper eight bytes and has ``WSTRB`` 0xFF00.
All other beats have ``WSTRB`` 0xFFFF.
The state group is one burst of ``NUM_STATES / 4`` beats at slot offset 16.
The header is one beat at slot offset 0.

The header of a tile is written after the write responses of all the tile's data bursts have returned.
The error flag is set if any of those responses was not OKAY.
Every byte of a slot is written at most once.

Bandwidth
~~~~~~~~~

Two lanes stream into the two burst buffers at once, each at one fragment a cycle.
A link is idle for ``L`` cycles between groups while the next grant travels out and the first fragment comes back, 5 to 9 cycles by the lane's link stages.
Two links then deliver about ``16 * 32 / (32 + L)`` bytes a cycle, 12 to 14.
A tile of ``b`` bits a symbol needs ``2048 * b / 8`` bytes of words, ``4 * NUM_STATES`` bytes of states and a 16-byte header.
Six lanes at one symbol a cycle need ``6 * b / 8`` bytes a cycle plus about 0.6 bytes a cycle of states and headers.
So 6.4 G symbols/s holds up to about 16 bits a symbol, and 5.0 G symbols/s (4.7 symbols a cycle) up to about 20.
These bounds are estimates from the link timing, and the all-bypass run has not measured them.
Above those rates the lanes slow down by back-pressure and no data is lost.

Tile framing
------------

The intake takes one beat a cycle when ``s_axis_tready`` is high.

- A beat with ``s_axis_tuser`` high starts a frame.
  It latches the committed frame settings (:ref:`frame-settings`), resets the tile index to 0 and starts a tile with this beat.
  A tile in progress ends there as a short tile.
- A tile ends at a beat with ``s_axis_tlast`` high or at its beat 255, whichever comes first.
- A tile that ends before beat 255 is a short tile.
  The intake fills it up to 256 beats with zero symbols, and the header gets the short flag.
- A tile whose beat 255 has no ``tlast`` is kept, and the intake then discards beats up to and including the next ``tlast``.
  A ``tuser`` beat ends the discard and starts its frame normally.
- Beats before the first ``tuser`` beat after reset are discarded.
- A tile whose index reaches the frame's tile count is discarded whole.
- Each discarded tile and each discard run counts once in ``DROPPED`` and sets ``IRQ_STATUS.FRAMING``.
  A short tile also sets ``IRQ_STATUS.FRAMING``.
  The beats before the first ``tuser`` beat form one run.
  A run after a beat 255 without ``tlast`` is counted at its first discarded beat, and a ``tuser`` beat that ends it before any beat was discarded leaves it uncounted.
  A tile beyond the tile count counts once, and a discard run after its beat 255 once more.
- A beat with both ``tuser`` and ``tlast`` is a one-beat short tile.

Tiles are assigned to lanes in turn, starting with lane 0 after ``rst_n``, each to the next lane that has a free symbol-buffer half and room for one more tile in flight.
A lane has at most three tiles in flight, from the intake's record to the header response.
The lane that encodes a tile has no effect on the bitstream.

.. _frame-settings:

Frame settings
--------------

Software writes the base, stride and tile count into the next-frame registers, and then writes ``COMMIT``.
The commit hands the three values to the intake as one set.
A ``tuser`` beat latches the last committed set, so a frame always uses one complete set, old or new.
A commit with a stride below 512 bytes or a tile count of 0 is refused with SLVERR and the committed set stays as it was.
Each tile carries its frame's settings to the write master, so a later commit, a register write and a reset of ``s_axil_aresetn`` alone never move a tile in flight.

The ``COMMIT`` response is held until the intake has taken the new set, so every ``tuser`` beat after the response uses it.
The settings live in a frame context from the frame's ``tuser`` beat until the frame is done.
Up to four frames can be in flight.
A ``tuser`` beat that finds no free context waits, with ``s_axis_tready`` low.

Frame completion
~~~~~~~~~~~~~~~~

A frame is closed when its tile index reaches its tile count or when the next ``tuser`` beat reaches the intake, also while the intake is disabled.
Its tile total is then the number of tiles that it accepted.
A frame is done when it is closed and the write responses of the headers of all its accepted tiles have returned.
Each frame counts its own headers, so tiles of consecutive frames may finish in any order.
Frames are reported done in the order in which they finish.
Each done frame adds one to ``FRAMES_DONE`` and sets ``IRQ_STATUS.FRAME_DONE``.

Lane
----

The lane takes tiles from the intake bus into a ping-pong symbol buffer, encodes them and offers the fragments on its fragment link.
All its functional ports are registered inside it.

Symbol buffer
~~~~~~~~~~~~~

Each half is one 256 x 128 macro and holds one tile, beat ``b`` at address ``b``.
The intake writes a tile's 256 beats into the half that the lane fills next, alternating between halves.
A full half is encoded once the other half is not being encoded.
Each symbol has its own buffer read, from symbol 2047 down to 0.
A half is released, with a pulse on ``stat_release``, in the cycle after its last read.

Pipeline
~~~~~~~~

======  =================  ================================================================
Cycle   Stage              Work
======  =================  ================================================================
0       Buffer read        address and enable of one symbol into the buffer macro
1       Word               128-bit word register
2       Symbol             symbol select, alphabet check, table address into the banks
3       Entry              eight banks, eight-way mux, 64-bit entry register; state read
4       Renormalize        compare with ``f * 2^20``, shift, bypass and renormalization words
5-6     Pack               up to two words a cycle into fragments
7       FIFO write         fragment into the fragment FIFO
5-9     Update             reciprocal multiply, ``x + c + q * (4096 - f)``, write-back
======  =================  ================================================================

The table read takes one cycle, from the symbol register to the registered entry.
The update takes at most six cycles after the entry stage, so the write-back always lands before the next read of the same state (``NUM_STATES`` is at least 16).

Latency
~~~~~~~

The latency of a fragment is the number of cycles from the buffer read of the symbol that completes it to its write into the fragment FIFO.
A word fragment is completed by the symbol that emits its last word, or by symbol 0 of the tile for the last, padded fragment.
A state fragment is completed by the last use of the lower of its two states.
The latency of every fragment is at most 12 cycles, under back-pressure too.
The event outputs ``stat_sym_read``, ``stat_frag_word`` and ``stat_frag_state`` are delayed by the same number of register stages, so the latency can be measured at the lane's ports.

Fragment FIFO
~~~~~~~~~~~~~

The FIFO holds 256 fragments in two 128 x 64 banks, even entries in one bank and odd entries in the other.
Word groups use a ring of ``256 - NUM_STATES`` entries, and two state slots of ``NUM_STATES / 2`` entries each take the rest.
The state group has a slot of its own because its first fragment is written before the tile's last word group is known.
Fragments are stored in groups.
A word group holds up to 32 word fragments of one tile, and every tile starts a new word group.
A state group holds the ``NUM_STATES / 2`` state fragments of one tile.
A group is complete when its last fragment is written.
The lane reports each complete group with one pulse on ``frag_ready``, in the order in which the groups complete.
With the pulse it gives the group's kind, its number of fragments and, for a state group, the number of words of the tile (0 with a word group).
A tile without words has no word group.
The top can therefore issue a burst's address as soon as it grants the group.

The pipeline after the buffer read never stalls.
Buffer reads stop while the word ring holds ``256 - NUM_STATES - 6`` fragments or more, and while both state slots are taken at a tile's symbol ``NUM_STATES - 1``.
The flag is registered from the occupancy, so the symbols read in the last nine cycles can still make at most six fragments (18 words, plus 3 waiting in the packer, with at most one tile end).
A write that meets a read on the same bank waits in a one-entry register and the read yields for that cycle, so no fragment is lost.

Fragment link
~~~~~~~~~~~~~

A pulse on ``frag_grant`` asks the lane for its oldest complete group that has not been sent.
The top sends a grant only while the lane has a complete group that has not been granted, and sends the next grant only after ``frag_last`` of the previous group.
The lane then sends the group's fragments, one in each cycle in which ``frag_valid`` is high, and ``frag_last`` marks the last one.
A group is sent in reverse order of its fragments, so the fragments of a word group arrive in ascending address order.
State fragments also arrive in ascending address order.
``frag_state`` is high for every fragment of a state group.
Word groups of a tile are sent before its state group, and the state group is the last group of the tile.

Tables
~~~~~~

A table write on ``tbl_valid`` writes ``tbl_data`` at ``tbl_addr`` into every lane.
Bank ``tbl_addr[9:7]`` is written at bank address ``tbl_addr[6:0]``.
A symbol with scale index ``scale`` reads bank ``scale[4:2]`` at ``{scale[1:0], idx}``.
Table writes arrive only while every lane is idle (see :doc:`interface`), so a write never meets a read on a bank.

Top
---

================  =======  ======================================================================
Unit              Place    Function
================  =======  ======================================================================
Intake            west     skid buffer, tile framing, frame contexts, lane assignment, tile index
Intake bus        north    128-bit beat and lane select, one register stage per lane
Table broadcast   north    10-bit address, 64-bit entry and write enable, one stage per lane
Fragment links    south    six 64-bit fragment buses with their events, grants westward
Merge crossbar    east     grants whole groups, two lanes at once into two 256-byte burst buffers
Write master      east     addresses, bursts, headers after responses, eight writes outstanding
Registers         east     AXI4-Lite slave, settings, table window, counters, interrupt
================  =======  ======================================================================

Every functional top port is registered at the block edge.
The north channel has one register stage at each lane, so every signal between the intake and the east region passes six stages.
The fragment links have a register stage about every 300 um: 3, 3, 2, 2, 1 and 1 stages for lanes 0 to 5 in each direction, the east register included.
The lane event outputs are on the lanes' north edges, so the events travel on the north channel, releases west to the intake and the other events east to the counters.
The latent stream enters through a two-entry skid buffer, so ``s_axis_tready`` comes from a register.
The intake bus has no back-pressure.
The intake starts a tile only toward a lane that has reported a free symbol-buffer half and has room for one more tile in flight.
A lane accepts one beat in every cycle.
The write master uses one AXI ID and keeps at most eight bursts outstanding.

Clocks
------

=================  ===============  =========  =====  =============================
SDC clock          Port             Period     Mode   Uncertainty setup / hold
=================  ===============  =========  =====  =============================
``clk``            ``clk``          0.9375 ns  func   28 ps / 10 ps
``axil_clk``       ``s_axil_aclk``  1.875 ns   func   56 ps / 10 ps
``scan_clk``       ``clk``          10 ns      shift  28 ps / 10 ps
``scan_axil_clk``  ``s_axil_aclk``  10 ns      shift  28 ps / 10 ps
=================  ===============  =========  =====  =============================

The SoC's clock controller divides ``s_axil_aclk`` by two from the core clock, with rising edges aligned, and delivers both clocks.
The SDC declares ``axil_clk`` as a generated clock of ``clk``.
No crossing is asynchronous and no synchronizer is used, because the two clocks have a fixed phase.
Paths between them are timed as synchronous paths.

The two clock ports come from separate branches of the SoC clock tree.
Their edges must arrive within 20 ps of each other at the block's ports.
The SDC adds these 20 ps to the setup and hold uncertainty of every path between ``clk`` and ``axil_clk``.

Between the clocks:

- Settings and the table window pass from ``axil_clk`` registers to ``clk`` registers as levels.
- A request from the registers to the core (commit, table write) is a toggle.
  A one-cycle ``axil_clk`` pulse would be seen twice by ``clk``.
- Events are counted in the ``clk`` domain and the registers read the counts as levels.
- While either domain is in reset, the receiving copy of each toggle and each count follows its sender, so a reset of one side alone creates no event.

The ``axil_clk`` tree is balanced to the ``clk`` tree's latency at the registers that exchange data.
Inside a lane, every SRAM is clocked from the ungated tree through a buffer of its own beside the nearest leaf, so its clock arrives with the registers, and no clock pin has more than 60 ps of slew at TT.

In shift mode the tester drives both clock ports with one 100 MHz clock.
The shift SDC gives each port a clock of its own, ``scan_axil_clk`` generated undivided from ``scan_clk``, and adds the 20 ps of port skew to the uncertainty between the two, as the functional SDC does.
Each port group counts its budget from its own clock's mean arrival, so the skew acts only on paths between the two trees.
Every flip-flop is on a scan chain.
Where a chain passes from flip-flops of one clock port to those of the other, a lock-up latch is inserted.

Top clock tree
~~~~~~~~~~~~~~

A port path is timed from the late clock of the register that the port budget counts from to the early clock of the capture register, and the timer removes no reconvergence pessimism between the two.
The 5% derates therefore act on the whole clock latency ``L`` at both ends, and a port path loses about ``0.1 L`` at SS in setup and ``0.1 L`` at FF in hold.
Inputs have a minimum delay of 0, so each input path needs ``t_hold + 10 ps + 0.1 L_FF`` of its own delay at FF, and delay added for hold costs ``r`` times as much at SS.
For the super-low threshold buffers and hold cells that the flow uses on port paths, ``r`` is 1.63 to 1.75 (Liberty, 10 ps slew, 5.8 fF).

==============================================  ===================================================
Term                                            Write master input, SS setup and FF hold
==============================================  ===================================================
Period less input delay                         937.5 - 470 = 467.5 ps
Setup uncertainty and setup time (SDFHx1, SS)   28 + 23 = 51 ps
Derates on the latency, setup                   0.1 L_SS
Hold delay needed at FF                         5 + 10 + 0.1 L_FF, less the path's own FF delay
Cost at SS of that hold delay                   r times the hold delay, r = 1.63 to 1.75
==============================================  ===================================================

The window of a port path is its setup slack at SS plus ``r`` times its hold slack at FF, and a path can be closed only while it is positive.
With ``L_FF`` about 0.64 ``L_SS``, every 100 ps of latency at SS takes ``10 + 6.4 r``, about 21 ps, of the window.
Run T15 had ``L_SS`` = 913 ps, so the derates took about 190 ps of every input's window, and the write master's inputs and ``scan_in`` were left with 11 to 21 ps of slack in setup and hold together.

The least latency that the floorplan allows sets the target.
The farthest lane's clock pin lies about 830 um of wire from the clock port, which a repeated M6 wire at twice the width crosses in about 340 ps at SS (0.41 ps/um with BUFx16f repeaters 100 um apart), and the lane adds 242 ps of its own.
The target is therefore at most 700 ps of mean register latency at SS (450 ps at FF), which gives every input about 45 ps more window than run T15.
The mean is taken over every ``clk`` register of the flat design, the lanes' included, each at its latency midway between early and late; ``make check-targets`` measures it and holds it to 700 ps at SS, and prints it at TT and FF without a bound, since the FF figure above follows from an assumed ratio of corners.

The tree is built in two parts.
The upper tree, built by the flow's own script, runs from the clock port on the east edge west along the north channel to a split midway between the middle lanes of the two halves (lanes 1 and 4).
From the split an arm of two stages runs to each of those middle lanes, and from each arm a branch of two stages runs to a node above every lane of its half; the middle lane's branch runs half a lane pitch out and back.
Every lane node is thus the same ten stages and nearly the same wire (the trunk, one 211 um arm and one 141 um lane pitch) from the port, so the nodes agree at every corner without pads between them.
The intake has a node of its own beside lane 0, and the east units one midway between lane 5's branch and their tap, so that the node and the tap each drive about half of that wire.
The upper tree's nets are routed on M6 at three times the width and twice the spacing, with super-low threshold BUFx16f repeaters about 100 um apart; non-leaf clock nets are kept on M5 to M7.
Below the taps, a leaf buffer that drives only the tree builder's root buffer is taken out.
These three points make the short tree (``TOP_TREE=short``, the default); the earlier tree (``TOP_TREE=lvt``, run R4) had low threshold repeaters, the east units' node beside their tap and every leaf buffer.
Every register of both clocks lies behind the same upper tree, or the register clock's copy of it, so its threshold moves every family alike, while the taps and pads below the nodes, which set the balance between families across corners, stay low threshold like the lane's own tree.
Longer runs are faster on paper (0.34 ps/um at 140 to 280 um against 0.41 ps/um at 100 um), but the extraction takes a straight run as one resistor and can lump its capacitance at the far end, which skewed the two 211 um arms of run T18 by 51 ps.

Each lane node drives the lane's clock pin through a tap and the taps of the lane's channel-stage and link-stage registers.
Below each register tap, the tree builder builds one tree for the flip-flops and one for the clock gates of each region.
The register taps are padded with BUFx4 cells until the registers see the clock with the lane's own port registers, the lane pin's arrival plus the lane's own latency (242 ps at SS and 161 ps at FF in run L8), because a pad and the lane's own tree are both made of cells and scale alike across corners.
The AXI4-Lite clock runs a copy of the upper tree from its own port to a node beside the east units' node, so its path has the same stages and wire as the core clock's path to the east units, and it is padded at its tap to the core registers that exchange data with it.
After routing, the balance stage reads the extracted tree at SS and adds the pads that the routed wires call for.

Hold on input-port paths is placed on the built tree before routing, from the super-low threshold cells, next to the capture register.
The core clock's inputs are repaired with SS and FF loaded, so that every delay keeps 15 ps of setup at SS.
The AXI4-Lite inputs are repaired with FF alone, because ``axil_clk`` is a generated clock and, with several corners loaded, its latency at FF takes the SS delays.

Resets
------

===================  ===============  =======================================================================
Reset                Clock            Clears
===================  ===============  =======================================================================
``rst_n``            ``clk``          intake, lanes, crossbar, write master, counters, frame contexts
``s_axil_aresetn``   ``s_axil_aclk``  registers, AXI4-Lite slave, interrupt
===================  ===============  =======================================================================

Both resets are active low and synchronous to their clocks, because ASAP7 has no scan flip-flop with an asynchronous reset.
``rst_n`` is also the ARESETn of the latent stream and of the write master interface, so the NPU port and the NoC port reset with the block and no burst or response is left half done.

The top registers ``rst_n`` once, sends it west along the north channel with one register stage for each lane, and each lane registers it again.
Lane ``k`` is reset through ``8 - k`` registers, its own included, so lane 0 at the west end is the last to enter reset, 8 cycles after ``rst_n`` falls, and the last to leave it, 8 cycles after ``rst_n`` rises.
The intake leaves reset together with lane 0.
The east units and the skid buffer at the west end take their reset from the ``rst_n`` port register, so the ports stop in the second cycle of a reset.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 16 ``clk`` cycles.
The reset pipeline needs one cycle at each stage, and the longest chain from the port to a lane flip-flop has 8 stages.
The other 8 cycles give the NPU and NoC ports, which reset on the same signal, time to drop their own valid signals.

``s_axil_aresetn`` must be low for at least 4 ``axil_clk`` cycles.
The register file resets in one cycle, and the ``clk`` domain needs two ``axil_clk`` cycles to see the reset and let its toggle copies follow.

Behaviour in reset
~~~~~~~~~~~~~~~~~~

From the second ``clk`` edge that samples ``rst_n`` low, and until the whole core has left reset (the core-reset status, 8 cycles after ``rst_n`` rises):

- ``s_axis_tready`` is low.
- ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` are low.
- Table writes are answered with SLVERR.
- ``STATUS.CORE_RESET`` is 1, and counters read 0.

The scale tables keep their contents through either reset.
A table write that executes while idle at the first ``clk`` edge that samples ``rst_n`` low is answered OKAY and held through the core reset.
It reaches all six lanes when the core leaves reset, before any tile.

The register file takes ``s_axil_aresetn`` itself as its synchronous reset.
From the first ``axil_clk`` edge that samples it low, the AXI4-Lite ready and valid outputs are low and ``irq`` is low.

A reset of one domain alone or of both:

- ``rst_n`` alone clears every tile, frame and count in the core.
  The registers keep their values, including the committed settings, which the next frame after reset uses.
  No interrupt is raised by the reset.
- ``s_axil_aresetn`` alone clears the registers and the interrupt state.
  Tiles and frames in flight finish with the settings they started with.
  The committed set in the core is not changed by the reset, but the next commit hands over the reset values of the next-frame registers unless software writes them first.
- Both resets low at the same time, in either order, also clear the committed set and drop a table write held through the core reset.
  A ``tuser`` beat before the next commit finds a tile count of 0, so the whole frame is discarded.
  Such a frame is numbered and done at once and counts in ``FRAMES_DONE``, and each of its tiles counts in ``DROPPED``.
  ``CTRL.ENABLE`` returns to 0, so the intake stops after its current tile.

Disable and table writes
------------------------

Clearing ``CTRL.ENABLE`` stops the intake at the end of its current tile.
The intake acts on a write of ``CTRL.ENABLE`` within 8 ``clk`` cycles of its response, so a tile whose first beat reaches it before then is still started and finished.
While the enable is 0 the intake takes no first beat of a tile, but it finishes a tile in progress and a discard run, and it still takes the beats before the first frame.
A discard run before the first frame counts as acknowledged while it waits for its ``tuser`` beat, so ``STATUS.IDLE`` does not fall while such beats arrive and tables can be written meanwhile.
``s_axis_tready`` then stays high until the skid buffer is full, so up to two more beats can be taken.
The intake then acknowledges the disable.
The acknowledge travels to the registers behind the last tile's record, through at least as many register stages as any lane status.
``STATUS.IDLE`` is 1 when ``CTRL.ENABLE`` is 0, ``STATUS.DISABLE_ACK`` is 1 (the intake has stopped after the last clear of the enable), no tile is in any lane, the crossbar is empty and the write master has no write outstanding.
A table write is accepted only while ``STATUS.IDLE`` is 1 and the core is out of reset.
Otherwise it is answered with SLVERR and nothing is written.

Floorplan
---------

The die is about 990 um by 166 um, an aspect ratio of 6 to 1.
The north and south edges face the NPU cluster and the ISP and hold no pins.
The latent stream pins are on the west edge, and the write master, AXI4-Lite, clock, reset and scan pins on the east edge.

The six lanes stand in one row from west to east, each about 150 um by 138 um, with gaps of at most 12 um.
A 12 um channel north of the lanes carries the intake bus, the table broadcast, the clock trunk and the reset.
A 12 um channel south of them carries the six fragment links.
The intake sits in a 20 um region at the west end, and the crossbar, tile queues, write master and registers in a 70 um region at the east end.
The last stage of every fragment link sits inside the east region, and the first is the shortest segment, because it has only the lane's half-period port budget.
The global router crosses a lane only through the gaps between lanes, because it blocks every layer over a hard block.
Signals use layers up to M7 at the top and up to M6 inside the lanes, and M8 and M9 carry power only.
East-west signals at the top can only use the channels, because M7 is vertical.

Inside a lane, data flows from north to south.
The two symbol buffers stand against the west and east edges in the northern part, pins facing inward.
The eight table banks form two facing columns of four in the middle, with the eight-way mux and entry register between them.
The state file, multiplier and packer lie south of the table, and the two FIFO banks stand near the south edge by the fragment pins.

Utilization is the area of standard cells and macros over the core area, on the placed database before the clock tree, scan flip-flops included.
The lane target is 53%.

Power
-----

The static IR-drop limit of 3% per rail is shared as 1% inside a lane and 2% at the top.
Each 256 x 128 macro is taken at 4 mW and each 128 x 64 macro at 1.5 mW.
The lane's grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.
An extra M5 strap pair stands just inside each end of every row segment that stops at a macro, because rails fed from one side dropped 1.8% at the clock buffers placed there.
The top adds M7, M8 and M9 straps and joins the lanes from above.

Memories
--------

===================  =====================  ========  ======  ==========================================
Use                  Macro                  Per lane  Total   Arrangement
===================  =====================  ========  ======  ==========================================
Symbol buffer        ``fakeram_256x128``    2         12      one tile per macro, ping and pong
Scale tables         ``fakeram7_128x64``    8         48      bank by address bits 9:7
Fragment FIFO        ``fakeram7_128x64``    2         12      even and odd entries
===================  =====================  ========  ======  ==========================================

The release in use has no 256 x 64 macro, and no netlist, database or macro set of this design holds one.
Every macro sits behind a wrapper module.
The macros have typical views only, and timing derates them by 10%.

RTL freeze
----------

The RTL of both levels is frozen at commit ``f3cb12f``, whose last change made the intake take the beats before the first frame while it is disabled.
A later change to ``rtl/`` needs a reason from a report, a review or a failing test, and the commit that makes it names that reason.

The top's RTL was changed after the freeze because of the report of the sign-off RTL comparison on run T15, which left 1,108 of the top's registers, 15 outputs and one lane input differing or unmatched.
The top held registers that always equal another register, which synthesis merged, registers that never change, which synthesis turned into constants, and three state machines in the intake, which synthesis recoded.
Each such value now has one register, read wherever it is needed, a value that never changes is written as a constant, and the intake's state registers keep their codes and names through synthesis.
The function at the ports is unchanged, and the lane's RTL was not touched.
``make check-rtl-merges`` fails when synthesis merges, removes or recodes a register of the top.
