Design review
=============

The plan was reviewed before any design work against the requirements alone, by working concrete cases through it.
A second review of the plan added cases R2-1 to R2-5, and a review of the top's closure at commit ``d53f8f6`` added R3-1 to R3-8.
Each finding below has its failing case, its severity, the fix now in :doc:`spec`, and the test or run that covers it.
Bench runs are named by their plusargs, for the lane bench (``tb/lane``) and the top bench (``tb/top``).

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - One buffer read per eight symbols: a fragment completed by the eighth symbol of a word reaches the FIFO 14 cycles after the read.
     - serious
     - One buffer read for each symbol, latency 7 cycles, 8 with a bank wait.
     - Lane bench, latency over every fragment in every run, and ``+case=all_bypass``.
   * - DR-02
     - Final states drained through the packer stall the next tile's symbols, latency 7 + N - D, possible deadlock.
     - serious
     - State file read by index, L at each state's first use, final states into the tile's own state group.
     - Lane bench ``+case=bypass_edges``, tiles back to back; top workload throughput.
   * - DR-03
     - Groups counted only at 32 fragments: a tile's last partial group, and a lane's last tile, are never written.
     - serious
     - Every tile starts a group, each complete group is reported, partial groups are granted.
     - Top bench ``+case=short_tiles``, one short tile to each lane then the stream stops.
   * - DR-04
     - A packer write of an even fragment meets a group read on the even bank and has no port.
     - serious
     - The write waits in a one-entry register and the read yields.
     - Lane bench ``+grant=random`` runs; RTL assertions that no held write is overwritten.
   * - DR-05
     - A registered scan enable is itself on a chain and loads chain data in shift.
     - serious
     - Scan ports are not registered, ``scan_en`` is a buffer tree held at 0 in func.
     - Scan shift simulation through every chain (not written yet).
   * - DR-06
     - ``rst_n`` in mid-burst: the NoC, not reset, completes the old burst with the next burst's beats.
     - serious
     - ``rst_n`` is the ARESETn of the stream and write master interfaces.
     - Top bench ``+case=core_reset``.
   * - DR-07
     - Frame base read live: back-to-back frames or a register reset move tiles in flight.
     - serious
     - Settings committed as a set, latched at ``tuser``, carried by each tile.
     - Top bench ``+case=frames`` and ``+case=axil_reset``.
   * - DR-08
     - ``tlast`` on beat 254 makes every later tile straddle two stream tiles.
     - serious
     - A tile ends at ``tlast`` or beat 255, short tiles are filled, discard through the next ``tlast``.
     - Top bench ``+case=framing``.
   * - DR-09
     - A one-sided reset leaves a toggle copy unequal to its sender, giving a phantom interrupt or table write.
     - serious
     - Receiving copies follow their senders while either domain is in reset.
     - Top bench ``+case=axil_reset`` and the reset-phase runs.
   * - DR-10
     - One lane streamed at a time gives 8 bytes a cycle, 2.4 G symbols/s on all-bypass content.
     - serious
     - Two lanes at once into two burst buffers, cut-through from the grant.
     - Top bench ``+case=workload`` figure and ``+case=all_bypass``.
   * - DR-11
     - A separate ``axil_clk`` tree arrives about 210 ps before the late east ``clk`` leaves, failing hold on every register path.
     - serious
     - ``axil_clk`` tree balanced to the ``clk`` latency at the exchanging registers.
     - Own clock-balance check (``make check-targets``, limit 20 ps) and sign-off hold between the clocks. In run T13 the AXI4-Lite clock was 22.0 ps from ``clk`` at SS at the registers that exchange data. Run T15 pads its tap on the extracted tree: the check passes at 17.8 ps (SS), 16.1 ps (FF) and 19.9 ps (TT), and sign-off's func hold, which covers the paths between the clocks, misses only at input-port paths; in shift the AXI4-Lite inputs miss hold by up to 22.4 ps at FF. Release run R1 read +23.1 ps at SS, after the ECO routed the register clock's branch again; the trim after the ECO swaps the register clock's pads to a faster threshold on the ECO's own wires, and run R3 reads +4.4 ps (SS), +9.2 ps (FF) and +8.1 ps (TT), with sign-off hold met in func and shift; run R8, on the short tree, reads +4.4 ps (SS), -3.7 ps (FF) and +0.3 ps (TT).
   * - DR-12
     - The kit's 256 x 128 model ORs writes, corrupting a reused buffer half.
     - minor
     - Own models of both macro shapes.
     - Every bench run longer than two tiles a lane.
   * - DR-13
     - A per-symbol toggle flips twice in one ``axil_clk`` cycle and is lost.
     - minor
     - Events counted in the ``clk`` domain and read as levels.
     - Top bench counter reads in every case.
   * - DR-14
     - An error response returns after the tile's header was written as good.
     - minor
     - Header written after all the tile's responses, with the error flag.
     - Top bench ``+case=errors``.
   * - DR-15
     - Outline sized without scan flip-flops and growth lands at 57 to 61%.
     - minor
     - Utilization defined on the placed database with scan flip-flops, outline sized for it.
     - Floorplan check in CI on the placed lane.
   * - R2-1
     - A base of 40 bits takes two writes, and a ``tuser`` beat between them latches a half-written base.
     - serious
     - Next-frame registers take effect only through ``COMMIT``, as one set.
     - Top bench ``+case=frames`` (base written without commit before a ``tuser`` beat).
   * - R2-2
     - Tiles of consecutive frames finish out of order, so a shared header count reports a frame done early.
     - serious
     - Frame contexts count their own headers, a frame closes at its count or the next ``tuser``.
     - Top bench monitor in every run: ``FRAMES_DONE`` never exceeds the frames whose headers are all written. ``+case=frames`` finishes frame 18 before frame 17.
   * - R2-3
     - A missing ``tlast`` at a frame's end discards the next ``tuser`` beat and shifts the next frame.
     - serious
     - A ``tuser`` beat ends a discard and starts its frame, tiles beyond the count are dropped.
     - Top bench ``+case=framing``.
   * - R2-4
     - Skew between the two clock ports is seen by no block-level check, and chains mix both ports without lock-up latches.
     - serious
     - 20 ps of port skew added to the uncertainty between the clocks, lock-up latches where a chain changes port.
     - Top func SDC (76 ps setup and 30 ps hold uncertainty between the clocks) and shift SDC (48 ps setup and 30 ps hold between ``scan_clk`` and ``scan_axil_clk``, R3-3); lock-up latches in the top's chain stitching, checked by the floorplan check; the scan shift simulation through every chain passes on run T13's netlist (``make check-scan-shift``).
   * - R2-5
     - Enable and lane status take several channel stages, so a table write can be accepted after a tile has started.
     - serious
     - The intake acknowledges the disable behind its last tile record, and table writes wait for it.
     - Top bench ``+case=tables``.
   * - R3-1
     - The top's registers sit at about 1 ns of clock latency at SS, so the derates take about 140 ps of setup at SS and 90 ps of hold at FF from every port path, and the write master's inputs and ``scan_in`` keep only 11 to 21 ps of setup and hold together.
     - serious
     - Port-path window and latency target derived in the specification; upper tree of equal branches on M6 and M7 at three times the width (twice the width in T19 left even multiples of the minimum width, which the deck forbids), repeaters about 100 um apart. The short tree (``TOP_TREE=short``, the default from run R8: SLVT upper tree, the east units' node midway along its wire, no leaf in front of the tree builder's root buffers).
     - Runs T18, T19 and R1, latency and skew per family at SS, TT and FF (``runs/top_closure.rst``, ``runs/release_1_0.rst``). ``make check-targets`` holds the mean ``clk`` register latency to 700 ps at SS and fails with a planted 100 ps of source latency: R4 774.6 ps with the LVT tree, R7 682.3 ps and R8 686.7 ps with the short tree, R8 signed off at both levels (``runs/clock_latency.rst``); R9, a clean build of the defaults in one run, 686.7 ps and SIGNOFF PASS at both levels (``runs/clean_build_r9.rst``).
   * - R3-2
     - Port-path hold mended after routing is read too hopefully: a replaced cell loses its extracted wires, new cells have none, and a two-corner session misreads the generated clock.
     - serious
     - Input-port hold placed on the built tree before routing, the AXI4-Lite inputs with FF alone; the ECO mends only what is left. The ECO routes every net again, the clock tree too, so a trim after it reads its own wires, extracted in a session of their own, and changes only cells' threshold voltage, which keeps every wire and the extraction valid (``runs/top_trim.rst``). The ECO routes every net again globally too, with the global route stage's adjustments: its incremental route of the changed nets alone gave one of them a staircase of one-cell steps in run R7 (``runs/clock_latency.rst``).
     - Port-hold stage report of T19; T19 sign-off slack; trim stage reports and sign-off slack of R3, R4, R8 and R9.
   * - R3-3
     - In shift, the 20 ps port skew counts on every port path, and the AXI4-Lite inputs count from the core tree's mean.
     - serious
     - Two shift clocks, ``scan_clk`` and ``scan_axil_clk``, with the skew in the uncertainty between them.
     - Sign-off slack on T17's database (shift FF hold -41.9 ps on 287 endpoints before, -20.4 ps on 19 after, the func figures); crossings and the scan shift simulation pass; T19 sign-off.
   * - R3-4
     - The RTL comparison leaves 1,108 registers unmatched because synthesis merges copies, removes constants and recodes state machines.
     - serious
     - Every copy written as one register and every constant as a constant, state registers kept.
     - ``make check-rtl-merges`` (fails when synthesis merges, removes or recodes a register); T19 sign-off rtl check.
   * - R3-5
     - The top's drop over the lanes exceeds 2%, and the pending row blames the check.
     - serious
     - The check was right; M7 straps at 3.6 um in place of 10.8 um, and two M9 straps of 2.0 um a net every 43.2 um in place of one of 1.6 um.
     - ``make check-ir-levels`` (each lane's current spread over its via stacks), sign-off ir of T19 (VSS 2.07%) and R1 (VDD 1.40%, VSS 1.44%).
   * - R3-6
     - Global placement at the top does not repeat, and the record check holds a rebuild to 2%.
     - serious
     - Hand-placed registers sorted by name, not by handle.
     - Two runs of each stage from the same inputs compared (``runs/top_repeatability.rst``). Run R9, a clean build of R8's flow in one run, gave every ECO, trim, sign-off and own-check figure that R8's record gives and the same final picture byte for byte (``runs/clean_build_r9.rst``). The release 1.1 build of commit 49cf65c gave R9's final DEF and netlist checksums and every figure again (``runs/release_1_1.rst``).
   * - R3-7
     - A stuck multiplier bit in lane 3 and a link base that wraps at 210 survive the mutant check.
     - minor
     - A directed table entry that puts products just below a carry; a proof for the link.
     - Top bench ``+case=tables``; ``make formal-link``.
   * - R3-8
     - Flat timing and the sum of both levels' drop were last run on an older database than the sign-off run judged.
     - minor
     - Every own check runs on the database that the sign-off run judges.
     - ``make own-checks`` on T19's final database; in R9, ``make signoff`` runs the own checks on the database that its sign-off runs judged (``runs/clean_build_r9.rst``).
