Lane clock tree and routing
===========================

Runs L3 to L5 took the lane from its placed database (run L2) through the clock tree, timing repair, global and detailed routing, fill and the final files.
Timing is at SS for setup and at SS and FF for hold, with 5% OCV, 10% on the macros and propagated clocks.

L3, stock tree with the SRAMs on it
-----------------------------------

The tree builder gave the twelve SRAMs a tree of their own and balanced the register tree against it with seven delay buffers at its root.
Register clock pins then spread from about 230 ps to 360 ps, and setup skew reached 234 ps::

   343.3 source latency u_renormalize.renorm_valid$_SDFF_PN0_/CLK ^
  -137.0 target latency u_update.u_product_gate.u_icg/CLK ^
   28.0 clock uncertainty
  234.2 setup skew

Hold repair stopped after 4,152 buffers on 3,154 failing endpoints (``RSZ-0060 Max buffer count reached``).
Most of them were scan inputs (2,414) whose chain crossed from one gated branch to another.

L4, SRAMs hung on the register tree
-----------------------------------

The tree stage now takes the SRAM clock pins off the net while the tree is built, and then hangs each SRAM on the input of the nearest leaf buffer, one level above the registers.
Dummy loads were left out while two corners were loaded (``CTS-0118``), so the tree is built with SS alone and repair follows with both corners.
From ``reports/cts/clock_latency.txt``::

   register and clock-gate clock pins 3654, latency at SS: min 135.9, 5% 268.5, median 290.0, 95% 322.5, max 364.5 ps

The SRAMs came out at 261 to 321 ps.
Setup repair took the tree's -30.4 ps to +10.4 ps before global route, and hold repair needed 4,846 buffers there and 984 more on the routed estimates.
Global route had no overflow (M2 28.8%, M3 29.9% of the resources used), and the stage ended at +7.8 ps setup and +3.9 ps hold, at 57.4% utilization.

An early sign-off run of the logic checks on this database found a fault of the tree stage::

   fail macros: 7 of 1018 macro inputs differ from the synthesised netlist: u_table.g_bank[7].u_bank.u_macro/clk, ...
   fail final/case=basic,test=workload: ... BENCH FAIL word fragment 0 of tile 0 written before the read at step 463

The leaves were chosen by a buffer name ending in ``_clk``, which gated branches such as ``u_renormalize.u_update_gate.gated_clk`` share, so seven SRAMs ran on gated clocks.
The ECO stage (``flow/lane/eco.tcl``) walks the tree from the port through buffers alone and moves every SRAM that is off it to the nearest free leaf, on the routed database.
The tree stage itself was left as it was for L5, so that make rebuilt the same database. From L6 on the tree stage clocks the SRAMs correctly, and the ECO stage has another job (below).

L5, detailed route
------------------

The first detailed route ran for 3 hours 25 minutes and had not ended: 7,437 markers after the first pass, then 1,589, 1,168, 361, 225, 174, 136, 124, 105, 86 and 88, with the eleventh pass at 37 markers after 37 minutes.
It was stopped, and the router now ends after its third pass, leaving what it has not fixed to sign-off's routing check.

The capped route ended at 361 markers (7,437, then 1,589, then 361), after 69 minutes on 6 threads.
The ECO then moved the seven SRAM clocks (``reports/eco/eco.txt``) and routed the changed nets in two router passes, which ended at 596 markers, because its first pass ripped up more than the changed nets::

   394 Metal        (spacing on the routing layers)
    85 Lef58EolKeepOut
    67 Short
    35 Lef58CutSpacingTable
    10 Lef58SpacingEndOfLine
     5 Cut

From ``reports/final/final.txt``, timed by the flow on its own extracted wires (OpenRCX)::

   worst setup slack       6.2 ps
   total negative          0.0 ps
   worst hold slack      -97.7 ps

The hold miss is new with the ECO.
The two FIFO banks had run on a gated branch about 100 ps later than their new free leaf, so the data from the FIFO's hold registers now reaches their ``wd_in`` pins too early at FF.
The ECO must repair hold after it moves a clock pin, and it does not yet.
The utilization line counts the filler and decoupling cells, which the finish stage adds.

.. image:: pictures/lane_route.png
   :width: 400

==============================  ==========  ==========  ==========
Figure                          L3          L4          L5
==============================  ==========  ==========  ==========
Setup WNS at SS                 -30.4 ps    +7.8 ps     +6.2 ps
Hold WNS, worst of SS and FF    -90.3 ps    +3.9 ps     -97.7 ps
Hold buffers                    4,152       5,830       5,830
Global-route overflow           not run     0           0
Router markers                  not run     not run     596
==============================  ==========  ==========  ==========

Sign-off, in three partial runs on the final database (``--only`` logic and layout checks, timing, decks), passed gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, corners, parasitics, sdc, constrained and exceptions.
The ECO is what made gatesim, equiv and rtl pass; on the globally routed database before it, every gate-level run had failed.
Its misses::

   fail hold/func/FF: -0.097661 ns (at least 0), u_fragment_fifo.word_hold_data[49]$_DFF_P_/QN to u_fragment_fifo.g_bank[1].u_bank.u_macro/wd_in[49]; 344 of 8231 endpoints miss
   fail hold/shift/SS: -0.10395 ns (at least 0), scan_en to beat_data[4]$_DFF_P_/SE; 245 of 11885 endpoints miss
   fail port_skew/func/SS/clk: 0.054094 ns (at most 0.046875), u_link.frag_valid$_SDFF_PN0_/CLK at 0.3224, mean 0.2683
   fail slew/func/TT: 121.69 ps (at most 60), u_table.entry_value[4]$_DFF_P_/CLK; 32 of 3571 pins over
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   fail drop/VDD: 1.8089 % (at most 1), 12.7 mV at clkbuf_3_7_0_clk_regs (76.302, 120.69)
   fail shorts: 25 shorts: VDD to _01749_ to _01936_ to _04763_, ...

The router's markers all lie in one patch, about x 64 to 76 um and y 28 to 38 um, among the state-file clock branches, which explains why its later passes were slow: they kept ripping up the same crowded tiles.
The shift-mode hold misses come from the scan enable, which the flow leaves unconstrained (a false path in the flow's sessions) and sign-off times from the port.
Not checked: a whole sign-off run in one go, and the record check, which needs one.

L6 to L8, closing the lane
--------------------------

Runs L6 to L8 took the misses of L5 back to their stages.
L8 is the lane's database from commit 2b4a794, and its whole sign-off run (``signoff run signoff/dateline_lane.toml --record``) ends in::

   SIGNOFF PASS dateline_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - L5
     - L6
     - L7
     - L8
   * - Setup, func SS
     - +6.2 ps
     - +24.0 ps
     - +19.6 ps
     - +19.8 ps
   * - Hold, func SS / FF
     - FF -97.7 ps
     - -2.5 / -0.4 ps
     - +2.1 / +3.8 ps
     - +2.8 / +3.2 ps
   * - Hold, shift SS / FF
     - -104 ps
     - -2.5 / -0.4 ps
     - +2.1 / +3.8 ps
     - +2.8 / +3.2 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 121.7 ps
     - 60.6 ps
     - 75.7 ps
     - 54.9 ps
   * - Port-register skew (limit 46.9 ps)
     - 54.1 ps
     - 21.6 ps
     - 23.8 ps
     - 23.7 ps
   * - Static drop VDD / VSS (limit 1%)
     - 1.81 / 1.56%
     - 0.41 / 0.34%
     - 0.41 / 0.33%
     - 0.41 / 0.33%
   * - Router markers
     - 596
     - 0
     - 0
     - 0
   * - Detailed route
     - 69 min, 3 passes
     - 5 min 41 s
     - 7 min 50 s
     - 7 min 50 s, ECO 3 min 37 s

SRAM clocks and port skew
   The tree stage now finds the free tree by walking from the clock port through buffers alone, and drives each SRAM through a BUFx12f of its own beside the nearest free leaf.
   Hung on a leaf's input net directly, the SRAM's 25 fF pin and its wire slowed every leaf below it. That was also the cause of the two late port registers of L5 (``u_link.frag_valid``), whose parent net carried the FIFO banks' pins after the old ECO.

Clock-pin slew
   The tree builder moves branch buffers out of crowded tiles when it legalizes them, and some leaves ended 80 to 100 um from their sinks.
   After legalization the tree stage buffers every clock pin over 40 ps at SS (159 buffers in L8).
   One state-file leaf still read 80 ps once routed and extracted, against 34 ps on placement estimates, so the ECO stage now extracts the routed wires in a session of its own and buffers every clock pin over 50 ps at TT (35 pins in L8, four router passes to 0 markers).

Router hot spot
   The tree builder moves each clock gate to the middle of its sinks, and every state's 32 flip-flops span the whole state file, so all 48 state clock gates, their root buffers and 190 hold buffers ended in one 12 x 10 um tile at 100 to 104% density.
   Building the tree without the default double-spaced rule on root nets, and legalizing with two free sites beside every clock gate and clock buffer, took the router's first pass from 8,478 markers in 10 min 40 s to 5,727 in under two minutes, and L8 went 5,870, 857, 535, 27, 2, 2, 0.
   The router now runs up to 12 passes for the lane.

Scan enable
   ``buffer_ports`` skips ``scan_en`` because the constraints hold it by case analysis, so global placement inserts its buffer by hand.
   Shift mode checks hold on ``scan_en`` from the same clock port with the same arrival and uncertainty as a functional session that leaves it free, so global route now cuts only its setup paths and repairs its hold at SS and FF.
   The hold margin there went from 8 to 15 ps, because L6 read up to 11 ps less on extracted wires; that cost about 2,200 cells.

Power grid
   The drop of L5 sat at the ends of row segments beside the macros, fed from one side through 18 nm rails, where legalization puts clock buffers (``clkbuf_3_7_0_clk_regs`` dropped 12.7 mV).
   An M5 strap pair just inside each row segment's end (six pairs) took it to 0.41% on VDD and 0.33% on VSS. A denser M5 pitch of 3.6 um on top gained almost nothing.
   The M6 straps and pins are unchanged.

Own check
   The scan shift simulation passes on L8's final netlist: 4 chains, 3,571 flip-flops, 256 bits compared on each (Icarus, 25 s).

Not checked on L8: the drc deck ran on 37 of the die's 182 windows, as it does by default.
Hold at both corners is met by under 4 ps at one endpoint each, and the hold margin of 15 ps costs cells that a post-route hold repair would not.

.. image:: pictures/lane_route_l8.png
   :alt: Routed lane L8
