Runs
====

Each row is one run of the flow that decided something.
WNS, TNS and hold are at SS (hold also at FF where given) with OCV; clocks are ideal up to placement and propagated from the clock tree on.
Overflow is global route's, and DRC counts the detailed router's markers.
Area is the core area of the level.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Core area (um2)
     - Record
   * - L1
     - lane, 32 states
     - RTL 29e0e8f, flow not yet committed
     - placement
     - +8.4
     - 0
     - +9.0
     - not routed
     - not routed
     - 16,669
     - :doc:`lane_place`
   * - L2
     - lane, 48 states
     - 2dd451e
     - placement
     - +11.0
     - 0
     - +9.0 (FF -15.8)
     - not routed
     - not routed
     - 17,250
     - :doc:`lane_place`
   * - T1
     - top, stand-in lane view
     - RTL and flow not yet committed
     - placement
     - -487.9
     - -285,094
     - -169.8
     - not routed
     - not routed
     - not recorded
     - :doc:`top_place`
   * - T2
     - top, lane view L2
     - RTL 8e6a2c2, flow not yet committed
     - placement
     - -419.1
     - -151,135
     - +10.1
     - not routed
     - not routed
     - 140,048
     - :doc:`top_place`
   * - T3
     - top, lane view L2
     - 2dd451e
     - placement
     - -339.1
     - -3,065
     - +9.8 (FF -1.7)
     - not routed
     - not routed
     - 140,048
     - :doc:`top_place`
   * - T4
     - top, lane view L2
     - 19e4010
     - placement
     - +4.8
     - 0
     - +11.3 (FF -0.9)
     - not routed
     - not routed
     - 140,048
     - :doc:`top_place`
   * - L3
     - lane, stock tree
     - f504819 (flow not yet final)
     - clock tree, hold repair stopped
     - -30.4
     - -1,497.5
     - -90.3 before repair
     - not routed
     - not routed
     - 17,250
     - :doc:`lane_route`
   * - L4
     - lane, SRAMs on the register tree
     - f504819
     - global route
     - +7.8
     - 0
     - +3.9 (SS and FF)
     - 0
     - not routed
     - 17,250
     - :doc:`lane_route`
   * - L5
     - lane
     - 00e5904
     - detailed route, ECO, fill, GDS
     - +6.2
     - 0
     - FF -97.7 after the ECO
     - 0
     - 596
     - 17,250
     - :doc:`lane_route`
   * - T5
     - top, early lane views from L4
     - e1b157f
     - placement
     - +11.2
     - 0
     - +11.2
     - not routed
     - not routed
     - 140,048
     - :doc:`top_place`
   * - L6
     - lane, SRAMs behind own buffers
     - not committed
     - detailed route, fill, GDS
     - +24.0
     - 0
     - -2.5 (FF -0.4)
     - 0
     - 0
     - 17,250
     - :doc:`lane_route`
   * - L7
     - lane, hold margin 15 ps
     - not committed
     - detailed route, fill, GDS
     - +19.6
     - 0
     - +2.1 (FF +3.8)
     - 0
     - 0
     - 17,250
     - :doc:`lane_route`
   * - L8
     - lane
     - 2b4a794
     - detailed route, ECO, fill, GDS, SIGNOFF PASS
     - +19.8
     - 0
     - +2.8 (FF +3.2)
     - 0
     - 0
     - 17,250
     - :doc:`lane_route`
   * - T6
     - top, lane views of L5
     - 3d8e776
     - clock trees, three-round global route
     - +46.0 placed
     - 0
     - +11.4 placed
     - 9,260 after three rounds
     - not routed
     - 140,056
     - :doc:`top_place`
   * - T7
     - top, lanes off the row grid, lane views of L8
     - ce374b0
     - detailed route, extraction
     - -19.4 extracted
     - not recorded
     - -44.7 extracted
     - 0
     - 0
     - 140,056
     - :doc:`top_route`
   * - T8
     - top, clock on M4 to M7, gaps between lanes closed
     - 7e69572, 7b5a48e
     - hold ECO, fill, GDS, sign-off run
     - -3.4 (signoff)
     - -3.4 (signoff)
     - -21.3 at FF, -40.6 in shift (signoff)
     - 0
     - 0
     - 140,056
     - :doc:`top_route`
   * - T9
     - top, grid rows joined, denser M8, side edges closed, shift hold allowance
     - 5ca4459, bcaaa54
     - hold ECO, fill, GDS, sign-off run
     - -26.4 (signoff)
     - -174.3 (signoff)
     - -17.0 at FF, -37.5 in shift (signoff)
     - 0
     - 2
     - 140,056
     - :doc:`top_route`
   * - T10
     - T9's routing, ECO with setup guard and blockages at the lanes' side edges
     - 338a9c8
     - ECO, fill
     - -29.9 (final report)
     - -73.8 (final report)
     - -22.7 (final report)
     - 0
     - 325
     - 140,056
     - :doc:`top_route`
   * - T11
     - T9's routing, ECO with 25 ps setup margin and blockages between lanes
     - ff2734c
     - ECO, fill, GDS, sign-off run
     - -28.0 (signoff)
     - -96.5 (signoff)
     - -22.1 at FF, -43.4 in shift (signoff)
     - 0
     - 2
     - 140,056
     - :doc:`top_route`
   * - T12
     - blockages beside the lanes from the clock tree stage, slew repair and a 90 ps rule in the ECO
     - 02b0444
     - ECO detailed route; the stage stopped before its database was written
     - -13.3 (global route)
     - -30.7 (global route)
     - -20.7 (global route)
     - 0
     - 0
     - 140,056
     - :doc:`top_route`
   * - T13
     - T12's changes, the lane's latency read without input drivers, a BUFx2 mend cell
     - d192b54
     - ECO, fill, GDS, sign-off run
     - -16.2 (signoff)
     - -290.0 (signoff)
     - -23.0 at FF, -43.1 in shift (signoff)
     - 0
     - 0
     - 140,056
     - :doc:`top_route`
   * - T14
     - ECO on T13's routing: clock pads on the extracted tree, hold cells swapped by trial, slew by spacing and buffers
     - scripts not committed
     - ECO, fill, GDS; 12 router markers
     - -83.2 (flow)
     - -941.7 (flow)
     - -23.7 (flow)
     - 0
     - 12
     - 140,056
     - :doc:`top_route`
   * - T15
     - T14's changes with swaps planned from a table, buffers at the lanes' pins, new cells clear of the lane-edge blockages
     - ab1465f
     - ECO, fill, GDS, sign-off run
     - -35.0 (signoff)
     - -184.2 (signoff)
     - -20.7 at FF, -39.8 in shift (signoff)
     - 0
     - 0
     - 140,056
     - :doc:`top_route`
   * - T18
     - top from T17's placement: upper clock tree on M6 (routed at minimum width, its rule not found), port hold before routing
     - clock tree and port-hold stages of 2b638b7, on T17's placement
     - detailed route, extraction; ECO stopped
     - +7.7 (global route), -50.5 (extracted, before the ECO)
     - 0 (global route)
     - +4.8 (global route)
     - 0
     - 0
     - 140,056
     - :doc:`top_closure`
   * - T19
     - top from synthesis: RTL without copies or constants, M7 straps at 3.6 um, upper tree at twice the width with 100 um stages, port hold, two shift clocks, repeatable sorts
     - 97ab8b8
     - ECO, fill, GDS, sign-off run
     - met (signoff)
     - 0 (signoff)
     - -2.4 at FF, -0.9 at TT, func and shift, 4 scan paths (signoff)
     - 0
     - 2 (ECO's router), routing and LVS clean in signoff
     - 140,056
     - :doc:`top_closure`
   * - R1
     - both levels from a clean clone with ``make signoff`` (release 1.0): clock trunk at three times the width, two 2.0 um M9 straps a net every 43.2 um, BUFx24 slew fix, ECO hold margin 12 ps
     - 3e433aa
     - lane and top to GDS, views, both sign-off runs, own checks, ``--release`` on each level
     - lane +19.8; top -32.5 on 3 ``clk`` to ``axil_clk`` paths (signoff)
     - top -58.0 (signoff)
     - lane +2.8; top -2.1 at FF, -0.45 at TT, 2 scan paths (signoff)
     - 0
     - 0 (signoff DRC, both levels)
     - 140,056
     - :doc:`release_1_0`
   * - R2
     - top: balance stage and ECO again on R1's routed database, with the register clock's pads taken out when read late (reverted after this run)
     - 7088595
     - ECO, fill, final reports; no sign-off run
     - +10.7 (flow report)
     - 0 (flow report)
     - -2.2 at FF (flow report)
     - 0
     - 4 (ECO's router)
     - 140,056
     - :doc:`release_1_0`
   * - R3
     - top: trim stages after the ECO (register clock pads and the last setup and hold misses, by threshold voltage), ``make signoff`` on a copy of R1's build
     - 313e1f2
     - trim, fill, GDS, views, both sign-off runs, own checks
     - +15.0 (signoff)
     - 0 (signoff)
     - +7.3 at FF, +13.0 at TT (signoff)
     - 0
     - 0 (signoff DRC)
     - 140,056
     - :doc:`top_trim`
   * - R4
     - both levels from a clean clone with ``make signoff``: the flow of R3 (trim stages after the top's ECO)
     - 7aaab77
     - lane and top to GDS, views, both sign-off runs (SIGNOFF PASS at each), own checks, ``--release`` on each level
     - lane +19.8; top +15.0 (signoff)
     - 0 (signoff)
     - lane +2.8; top +7.3 at FF, +13.0 at TT (signoff)
     - 0
     - 0 (signoff DRC, both levels)
     - 140,056
     - :doc:`top_trim`
   * - R5
     - both levels from a clean clone with ``make signoff LANE_VIEW_WRITER=corrected`` (the corrected lane views)
     - 7f28daa
     - top ECO: stopped in its incremental global route (GRT-0183 on a slew-repaired net)
     - +6.6 at global route; -9.5 when the ECO began (flow reports)
     - not read
     - +3.6 at global route; -20.9 when the ECO began (flow reports)
     - 0
     - not routed after the ECO
     - 140,056
     - :doc:`lane_views`
   * - R5c
     - top: R5 continued from its ECO, whose retry after GRT-0183 keeps the stopped net at the default spacing (``make signoff LANE_VIEW_WRITER=corrected`` on R5's build)
     - afeea1c
     - ECO (second try), trim, GDS, views, both sign-off runs (lane SIGNOFF PASS, top SIGNOFF FAIL on electrical), own checks (all pass)
     - +8.4 (signoff)
     - 0 (signoff)
     - +1.2 at FF (signoff)
     - 0
     - 0 (signoff DRC)
     - 140,056
     - :doc:`lane_views`
   * - R6
     - both levels from a clean clone with ``make signoff``: SLVT upper tree and the east units' node midway (E1, E2), corrected lane views
     - 5105617
     - top ECO: stopped in its detailed route to give its cores to R7
     - +6.5 at global route (flow report)
     - not read
     - +7.7 at global route (flow report)
     - 0
     - not routed after the ECO
     - 140,056
     - :doc:`clock_latency`
   * - R7
     - both levels from a clean clone with ``make signoff``: the short tree (E1 to E3), corrected lane views
     - 3f4d48e
     - lane and top to GDS, views, both sign-off runs (lane SIGNOFF PASS, top SIGNOFF FAIL on slack and electrical), own checks
     - top -143.4 (signoff), on two paths over staircase wires of the ECO's global route
     - -270.9 (signoff, 2 endpoints)
     - +3.4 at FF (signoff)
     - 0
     - 0 (signoff DRC)
     - 140,056
     - :doc:`clock_latency`
   * - R8
     - top: R7 continued from its ECO with ``TOP_ECO_GLOBAL_ROUTE=full`` (with ``TOP_TREE=short``, corrected lane views; stages before the ECO R7's)
     - 881701e
     - ECO, trim, GDS, views, both sign-off runs (SIGNOFF PASS at each), own checks (all pass)
     - lane +19.8; top +1.8 (signoff)
     - 0 (signoff)
     - lane +2.8; top +3.9 at FF, +12.9 at TT (signoff, flat)
     - 0
     - 0 (signoff DRC)
     - 140,056
     - :doc:`clock_latency`
   * - R9
     - both levels from a clean clone with ``make signoff SIGNOFF_FLAGS=--record``: the defaults of R8 (short tree, corrected lane views, full global route in the ECO) in one run
     - 590f837
     - lane and top to GDS, views, both sign-off runs (SIGNOFF PASS at each), own checks (all pass), ``--release`` on each level (SIGNOFF PASS at each)
     - lane +19.8; top +1.8 (signoff)
     - 0 (signoff)
     - lane +2.8; top +3.9 at FF, +12.9 at TT (signoff, flat)
     - 0
     - 0 (signoff DRC)
     - 140,056
     - :doc:`clean_build_r9`
   * - Release 1.1
     - both levels from a clean clone with ``make signoff``, then ``signoff run --release`` on each level: the design and flow of R9 with the hand-off SDC check, the block figures and the longer ``core_reset`` case
     - 49cf65c
     - lane and top to GDS, views with the hand-off SDC check (passes), both sign-off runs (SIGNOFF PASS at each, ``record`` against R9), own checks and block figures (all pass), ``--release`` on each level (SIGNOFF PASS at each)
     - lane +19.8; top +1.8 (signoff)
     - 0 (signoff)
     - lane +2.8; top +3.9 at FF, +12.9 at TT (signoff, flat)
     - 0
     - 0 (signoff DRC)
     - 140,056
     - :doc:`release_1_1`
   * - R10
     - both levels from a clean clone with ``make signoff``: the table-write repair, signed off with the bench of ``5c86c70``
     - e550358
     - lane and top to GDS, views with the hand-off SDC check (passes), sign-off (lane SIGNOFF PASS; top SIGNOFF FAIL on slew at 4 nets, every other check passes), own checks and block figures (all pass)
     - lane +19.8; top +2.2 (signoff)
     - 0 (signoff)
     - lane +2.8; top +5.5 at FF, +9.6 at TT (signoff, flat)
     - 0
     - 0 (signoff DRC and ECO router)
     - 140,056
     - :doc:`table_writes_r10`
   * - R11
     - top: R10's build continued with the slew stage after the ECO, the trim, the finish and the views
     - aa9d468
     - slew stage (5 nets buffered, every net routed again in detail, 0 markers), trim, finish, views with the hand-off SDC check (passes), lane SIGNOFF PASS; top run beside the lane's: every layout and design check passes, slew included, and ``levels`` and ``record`` fail on the lanes read at 0 mW; own checks pass
     - lane +19.8; top +8.1 (signoff)
     - 0 (signoff)
     - lane +2.8; top +5.8 at FF, +10.2 at TT (signoff, flat)
     - 0
     - 0 (signoff DRC and router)
     - 140,056
     - :doc:`slew_stage_r11`
   * - Release 1.2
     - both levels: run R11's build at commit ``85878cc``
     - 85878cc
     - ``signoff run --release`` on the lane and then the top (SIGNOFF PASS at each, ``record`` against R9), own checks and block figures (all pass)
     - lane +19.8; top +8.1 (signoff)
     - 0 (signoff)
     - lane +2.8; top +5.8 at FF, +10.2 at TT (signoff, flat)
     - 0
     - 0 (signoff DRC and router)
     - 140,056
     - :doc:`release_1_2`
   * - R12
     - both levels from a clean clone of release 1.2 with ``make signoff``, to compare with R11's build
     - 85878cc
     - lane to GDS and views, top to its final database, compared with R11 (every database, netlist and view the same, GDS and SPEF apart from dates); the top's GDS, views and sign-off not compared
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - 140,056
     - :doc:`clean_build_r12`
