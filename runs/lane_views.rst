Corrected lane views on run R3's databases
==========================================

``make check-lane-abstract`` compares the lane's Liberty view, as the top reads it, with flat timing of both levels on the paths between each lane and its channel registers.
With the stock writer (``write_timing_model``) it reads up to 39.9 ps off at SS in runs R1 and R3, against 10 ps allowed.
``flow/lane/views.tcl`` now holds a corrected writer beside the stock one (``LANE_VIEW_WRITER=corrected``); its header names the four faults that it corrects.
This record gives the one trial of it so far.
The corrected writer is the flow's default from the commit after run R8, whose top, built on its views, signed off (runs/clock_latency.rst).

Trial
-----

On a scratch copy of run R3's build, the corrected writer wrote the lane's Liberty at SS, TT and FF from R3's lane (the same lane as R1 and L8), one corner a session, in about 5 minutes a corner.
The top's database, netlist and parasitics stayed those of R3; only the three lane views changed.
Then, in that copy:

* ``make check-lane-abstract`` passed, with every figure within 7.0 ps of flat timing (stock views: 39.9 ps)::

     corner paths    check     flat_ps  abstract_ps  difference
     SS     lane-out setup      +402.4       +399.9        -2.5
     SS     lane-out hold        +14.9        +21.4        +6.5
     SS     lane-in  setup      +280.8       +287.2        +6.4
     SS     lane-in  hold       +134.9       +129.5        -5.4
     TT     lane-out setup      +533.5       +537.7        +4.2
     TT     lane-out hold        +16.3        +19.9        +3.6
     TT     lane-in  setup      +449.4       +453.8        +4.4
     TT     lane-in  hold        +77.6        +74.0        -3.6
     FF     lane-out setup      +600.9       +607.9        +7.0
     FF     lane-out hold        +13.9        +16.7        +2.8
     FF     lane-in  setup      +540.1       +543.9        +3.8
     FF     lane-in  hold        +41.6        +38.6        -3.0
     PASS check-lane-abstract 12 figures within 10 ps of flat timing

* ``signoff run signoff/dateline_top.toml --only slack`` passed, 30 of 30 items, with the same worst slack as R3's own run in every mode and corner (setup +15.0 ps at SS, hold +7.3 ps at FF), so the sign-off command reads the early arc's cell mode and the slew tables, and no top path near its limit runs through a lane pin.
* Yosys read the corrected SS view as a black box library without a message.

In the repository, the stock setting writes views byte for byte the same as before (SS compared with R3's), the corrected setting wrote the FF view byte for byte the same as the trial, and any other setting stops the stage.

What the trial leaves open: the top was not built on the corrected views. They change what the top's synthesis, placement, clock tree and repairs read at the lane pins, so the top has to be rebuilt from synthesis on them, and that run is not recorded yet. The ECO and trim still take the lanes' clock-to-output 15% early for hold, which the corrected early arc makes unneeded.

Run R5: a top built on the corrected views
------------------------------------------

Run R5 is ``make signoff LANE_VIEW_WRITER=corrected SIGNOFF_FLAGS=--record`` on a clean clone of commit ``7f28daa`` with an empty ``build/``, run at low priority beside run R4.
It did not finish: the top's ECO stopped in its incremental global route::

   [ERROR GRT-0183] Net net17671: heap underflow during 3D maze routing.
   Error: eco.tcl, 234 GRT-0183

``net17671`` is one of the nets that the ECO's slew repair had just given a buffer and twice the spacing (``eco: slew: net17671 from place17672 (BUFx3_ASAP7_75t_L), 1 loads, BUFx6f at 828.3 148.1 and spacing``); the global router had disabled the rule on six nets to reduce congestion before it stopped (three in R4, which routed).

Up to there the top on the corrected views read: setup +6.6 ps and hold +3.6 ps at global route (R4: +4.7 and +7.6 ps); setup -9.5 ps and hold -20.9 ps on the route stage's wires when the ECO began, setup +0.8 ps after its threshold swaps and sizing, and 2,306 hold cells (R4: 2,285).
So the corrected views did not change what the top needs in hold repair, and the ECO's 15% early derate on the lanes' clock-to-output, which the corrected early arc makes unneeded, was still in place.
The stop is not read as a fault of the views; the ECO's global route has no answer to GRT-0183 yet, and R5's build was not used for any figure here.

Run R5c: R5 continued from its ECO
----------------------------------

Run R5c is ``make signoff LANE_VIEW_WRITER=corrected`` on a clone of commit ``afeea1c`` with ``build/`` R5's build folder: every stage before the top's ECO had the same inputs as in R5 and was not redone.
Commit ``afeea1c`` runs the ECO again when its incremental global route stops with GRT-0183 on a net, with that net named in ``ECO_PLAIN_NETS``, which keeps it at the default spacing (``flow/top/top.mk``, ``flow/top/eco_slew.tcl``); the stopped try's log is kept as ``logs/eco_try1.log``::

   flow: dateline_top eco: GRT-0183 on net17671, again with ECO_PLAIN_NETS="net17671"
   eco: slew: net17671 keeps the default spacing (ECO_PLAIN_NETS)
   eco: hold buffers added: 2306, cells resized: 13
   eco: 2 markers left
   trim_balance: before: axil_clk minus clk -3.7 ps at SS over 195 and 741 registers, goal 6.0
   trim: after: 17 cells swapped, setup 6.2 ps, hold -10.5 ps

The second try routed; the two tries took 5,623 s together, beside two other runs.
The trim's last hold reading, -10.5 ps on ``u_link5_stage0.east_out[6]/D``, is a path from lane 5's pin straight into a link register with no cell to swap, read with the lanes' clock-to-output taken 15% early, which the ECO and the trim keep on top of the corrected view's early arc.

Sign-off: the lane ends in SIGNOFF PASS (29 passed, the same lane as R4).
The top ends in SIGNOFF FAIL on ``electrical`` alone, 29 checks passed, with setup +8.4 ps and hold +1.2 ps in the slack check::

   fail slew/func/SS: 2 pins over; worst slew_eco30305/A 0.6295 ns (at most 0.32), _32993_/D 0.3805 ns (at most 0.32)

Both pins are on nets of the ECO's slew repair:

* ``net17671`` is the net that the retry left at the default spacing. It runs 88 um from a BUFx3 at x = 740 um along the north channel to its slew buffer, and its final extraction has 91 resistors in series, 8,367 ohm, and 54.4 fF. So the retry's answer to GRT-0183 costs the net the rule that its slew repair counts on, and is not a fix.
* ``_32993_/D`` hangs on the slew buffer of ``net18900``. The net's midpoint lay inside lane 0, so the repair put the buffer beside the driver in the north channel at x = 310 um, and the buffer drives 306 um west and 52 um south to the intake alone. A net whose midpoint lies over a lane has no buffer along its length.

The own checks (commit ``afeea1c``'s, which have no latency target yet) all passed on R5c's final databases, the lane abstract among them, on a top built on the corrected views:

* ``make check-lane-abstract``: 12 figures within 10 ps of flat timing, the largest 6.4 ps (SS, lane inputs, setup); lane outputs' hold +41.9 ps at SS, +24.4 ps at TT and +9.0 ps at FF flat, the last on ``u_link5_stage0.east_out[6]/D``, the path that the trim read at -10.5 ps with its extra early derate.
* ``make check-flat-timing``: func setup +8.4 ps at SS, hold +1.2 ps at FF, +9.3 ps at TT, +19.3 ps at SS; shift setup +2,892.5 ps, hold as in func.
* scan shift, levels (VDD 1.812%, VSS 1.769%), targets (AXI4-Lite -3.7, -8.3 and -5.3 ps from ``clk`` at SS, FF and TT), RTL merges, IR levels (0.977% and 1.019% at the top), pin order: pass.

R5c is not the top of any figure elsewhere; it shows the corrected views through a whole top run, and these two faults of the ECO's slew repair.
