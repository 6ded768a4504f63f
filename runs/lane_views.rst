Corrected lane views on run R3's databases
==========================================

``make check-lane-abstract`` compares the lane's Liberty view, as the top reads it, with flat timing of both levels on the paths between each lane and its channel registers.
With the stock writer (``write_timing_model``) it reads up to 39.9 ps off at SS in runs R1 and R3, against 10 ps allowed.
``flow/lane/views.tcl`` now holds a corrected writer beside the stock one (``LANE_VIEW_WRITER=corrected``); its header names the four faults that it corrects.
This record gives the one trial of it so far.
The flow's default stays the stock writer until a top built on the corrected views has been through a run of its own.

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
