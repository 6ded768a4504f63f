Top clock latency
=================

The specification (Top clock tree) sets at most 700 ps of mean register latency at SS.
Run R4 met every sign-off check with 760.1 ps over the top's own registers and 774.6 ps over every ``clk`` register of the flat design, the lanes' included.
This record finds where the latency goes in R4, gives the two changes to the tree that the clock tree stage judged on R4's placement, and the run that built them.

Where R4's latency goes
-----------------------

Read on R4's final database with its SS parasitics (an OpenROAD session of its own, clock arrivals midway between early and late at each buffer's output)::

   stage                         lane 0     lane 5     east units
   clock_root                      31.1       31.1       31.1
   clock_trunk_1 .. _4            200.0      200.0      200.0
   clock_trunk_5 (split, BUFx24)  256.8      256.8      256.8
   clock_arm_*_1, _2              359.1      355.7      355.7
   clock_branch_*                 399.8      395.6      395.6
   clock_node_*                   450.1      449.3      467.6
   pads, lane tap (lane pin)      528.2      527.8
   clock_tap_east, _east_east                             502.2
   wire buffer, leaf                                      555.3
   three tree levels, one pad                             679.5 (a clock gate's input)
   registers, mean                 780.1      779.6      754.6

Every family lies behind the same ten stages of the upper tree, 450 ps at SS, and is padded with BUFx4 cells up to the latest family.
The latest family is the east units (9,033 registers, 139 clock gates): their node drives 187 um of wire from lane 5's branch at x = 741 um to the east units' tap at x = 928 um and takes 72 ps against 50 ps for lane 5's node, and below the node they pass a family tap, a region tap, a buffer that the 70 um wire limit adds, a leaf and the tree builder's three levels before their clock gates.
So each lane's clock pin carries two BUFx4 pads, 51 ps at SS, to meet them.

``make check-targets`` now measures the mean latency too, over every ``clk`` register of the flat design (the lanes' included) with the same measurement as its other figures, and fails above 700 ps at SS.
On R4's final netlists and parasitics it read::

   check_targets: SS: mean clk latency 774.6 ps over 33330 registers (the top's own 11832: 760.2 ps), at most 700 ps at SS
   check_targets: FF: mean clk latency 517.2 ps over 33330 registers (the top's own 11832: 506.2 ps)
   FAIL check-targets SS ...: mean clk latency 774.6 ps over 700 ps

Changes judged at the clock tree stage
--------------------------------------

Each change was run as the clock tree stage alone on R4's placed database (``place.odb``), with R4's lane views and lane latency, and judged by the stage's own estimate on placement wires (the report ``clock_balance_SS.txt`` and, in a session of its own, ``clock_balance_FF.txt``).
The estimate reads later than the routed and extracted tree: R4's stage read 827.0 ps at SS where the final database reads 760.1 ps.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean, top's registers, SS (ps)
     - FF (ps)
     - Latest family
     - Lane pin pads
   * - R4 as built: upper tree in LVT (BUFx16f, split BUFx24), east node at the east units' tap
     - 827.0
     - 558.9
     - east units
     - 2 or 3
   * - E1: upper tree in SLVT
     - 759.0
     - 534.2
     - east units
     - 2 or 3
   * - E2: E1, and the east node midway between lane 5's branch and the east units' tap
     - 740.5
     - 516.8
     - east units
     - 1 or 2
   * - E3: E2, and each leaf that drives only the tree builder's root buffer taken out
     - 724.5
     - not read
     - east units
     - 0 or 1

E1 swaps the upper tree's repeaters, root, trunk, split, arms, branches and nodes, to their SLVT twins (``TOP_TREE_VT``, default SL), in both the core clock's tree and the register clock's copy.
Every register of both clocks lies behind that tree, so it moves every family alike: the skew of each region against its reference stayed within the pads' rounding of R4's at SS and FF (the one exception, lane 5's channel registers at -17.1 ps at SS and -25.5 ps at FF against +7.7 and -11.1 ps, is one pad fewer from rounding, and E2 put them back at +7.7 and -11.1 ps).
The taps and pads below the nodes stay LVT, like the lane's own tree, because they set the balance between families across corners.
E2 moves the east units' node, in both trees, to the middle of its 187 um wire, so that the node and the tap each drive about half of it.

E3 takes out the leaf buffer in front of the tree builder's root buffer wherever the leaf drives nothing else (16 leaves), so that the region tap drives the root buffer, which also takes the leaf's pads.
It saves one stage below the east units' node; the lanes then need at most one pad, and the 26 ps step of a pad shows: lane 4's pin read 492.1 ps against its aim of 480.9 ps and the other lanes 466.7 to 474.1 ps, so the lanes' channel registers read -8.3 to +23.0 ps from their lane's reference at SS (R4's stage: +3.5 to +15.1 ps), and the register clock -10.6 ps from ``clk`` before the routed balance stage.

E1 and E2 are in commit ``5105617`` and E3 in ``3f4d48e``.
The flow holds all three behind one setting, ``TOP_TREE=short``, the default from the commit after run R8; ``TOP_TREE=lvt`` builds the tree as R4 did (on R4's placement its clock tree stage wrote the same reports and placement, byte for byte, as R4's).

Runs R6 and R7
--------------

Both are ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty ``build/``, with the corrected lane views, which those commits made the default.

* R6, commit ``5105617`` (E1 and E2): the clock tree stage aimed every register at 738.1 ps at SS; global route read setup +6.5 ps and hold +7.7 ps. The route stage's extraction put the lanes' registers at 689.2 to 724.8 ps at SS. It was stopped in the ECO's detailed route to give its cores to R7, and recorded no other figure.
* R7, commit ``3f4d48e`` (E1 to E3): the clock tree stage aimed every register at 721.9 ps; global route read setup +10.5 ps and hold +6.9 ps; the route stage's extraction put the lanes' registers at 676.1 to 690.1 ps.

On R7's final netlists and parasitics, ``make check-targets`` read::

   check_targets: SS: mean clk latency 682.3 ps over 33330 registers (the top's own 11832: 680.8 ps), at most 700 ps at SS
   TARGETS PASS SS SLVT lane 0.6% top 2.3%, axil_clk +4.0 ps from clk, channel registers within 24.6 ps of their lane, mean clk latency 682.3 ps
   check_targets: FF: mean clk latency 476.1 ps over 33330 registers (the top's own 11832: 470.8 ps)

With a planted fault, 100 ps of source latency on ``clk`` (``TARGETS_FAULT=insertion``), the same check on the same files failed::

   check_targets: SS: mean clk latency 782.3 ps over 33330 registers (the top's own 11832: 780.8 ps), at most 700 ps at SS
   FAIL check-targets SS ...: axil_clk -96.0 ps from clk, mean clk latency 782.3 ps over 700 ps

So the short tree meets the target at SS, 92.3 ps below R4, with the register clock within 4.0 ps of ``clk`` and the channel registers within 24.6 ps of their lane.
The FF figure, 476.1 ps, is above the 450 ps that the specification derives from an assumed ratio of corners.

R7's top did not close: its ECO left setup at -229.2 ps at SS on the ECO's own wires, and the trim took it to -143.4 ps on ``u_stage5.tbl_addr_out[6]`` and ``u_stage5.tbl_data_out[25]``.
Each path runs from a table entry register in the registers block through a hold cell that the ECO added (HB4xp67) to the stage register of lane 5's table channel, 21 to 40 um away::

   trim:   setup u_stage5.tbl_addr_out[6]$_DFF_P_/D: -143.4 ps by the plan, through u_control.u_table_entry.q[70]$_DFF_P_ (SDFHx1_ASAP7_75t_L, 444.4 ps), hold30752 (HB4xp67_ASAP7_75t_SL, 357.8 ps)

The delay is in the wires, not the cells: the register's net ``_00750_`` (two loads within 20 um) read 10.7 fF and 2,004 ohm on the route stage's wires and 65.5 fF and 14,030 ohm, 172 resistors in series, on the ECO's.
The ECO's incremental global route gave it 236 guide boxes, a staircase of M2 and M3 steps one grid cell long along the north channel, where the route stage had given it 10 (one straight run of M2); the hold cell's own 21 um net got 43.
It is the same kind of wire as ``net17671`` in run R5c (8,367 ohm over 88 um).
The ECO's global route runs without the global route stage's layer adjustments and without its closing of the gaps between lanes, and routes only the changed nets over the others' guides.

R7's sign-off: the lane ends in SIGNOFF PASS (28 passed); the top in SIGNOFF FAIL on ``slack`` and ``electrical``, 27 checks passed, DRC among them::

   fail setup/func/SS: -0.14344 ns (at least 0), u_control.u_table_entry.q[70]$_DFF_P_/QN to u_stage5.tbl_addr_out[6]$_DFF_P_/D; 2 of 25572 endpoints miss, by 0.2709 ns in all
   fail slew/func/SS: 8 pins over; worst hold30752/A 1.607 ns (at most 0.32), u_stage5.tbl_data_out[25]$_DFF_P_/D 1.605 ns (at most 0.32)
   fail capacitance/func/SS: 3 pins over; worst hold32202/Y 62.36 fF (at most 23.04), hold30238/Y 57.57 fF (at most 23.04)

Hold was met (+3.4 ps at FF), and every pin over a limit lies on the staircase nets.

R7's own checks: scan shift, levels (VDD 1.812%, VSS 1.769%), targets (as above), RTL merges, IR levels (0.977% and 1.019% at the top), pin order and the lane abstract (12 figures within 6.4 ps of flat timing, on the corrected views) pass; flat timing fails on the same two setup paths (func SS setup -143.4 ps; hold +3.4 ps at FF, +12.4 ps at TT, +22.5 ps at SS; shift setup +2,914.8 ps).

The ECO's global route
----------------------

The ECO's global route of the changes was run three ways on R7's database, each time the ECO alone up to its global route, then counting the guide boxes of the 4,913 changed nets:

* as in R7 (incremental): 49,189 boxes; ``_00750_`` 236, the hold cells' nets ``net30751`` 43 and ``net32201`` 167;
* incremental, with the global route stage's layer adjustments and lane gaps set just before it: the same 49,189, since the incremental route keeps the grid that it started with;
* full (``global_route -congestion_iterations 50`` over every net, with the stage's adjustments and lane gaps): 44,603 boxes; ``_00750_`` 16, ``net30751`` 10, ``net32201`` 9.

The full route on R5's database also ran through without GRT-0183, with ``net17671`` at twice the spacing, where R5's incremental route had stopped.
The flow holds it behind ``TOP_ECO_GLOBAL_ROUTE=full``, the default from the commit after run R8; ``incremental`` routes as in R4.
Some nets keep staircases in both ways (``net15634``: 514 and 450 boxes), and they had them on the route stage's wires too (10,950 ohm); none of them lies on a path near its limit in R7.

Run R8: R7 continued with the full global route in the ECO
----------------------------------------------------------

.. image:: pictures/top_r8.png
   :alt: Routed top of run R8, six lanes in a row

Run R8 is ``make signoff TOP_TREE=short LANE_VIEW_WRITER=corrected TOP_ECO_GLOBAL_ROUTE=full -o build/dateline_top/stamps/cts`` on a clone of commit ``881701e`` with ``build/`` a copy of R7's build folder after R7's flow stages.
The ``-o`` keeps R7's clock tree stage, whose stamp names the setting by its new name; run again with ``TOP_TREE=short`` on R7's placement, the stage wrote the same reports and placement as R7's, byte for byte.
Every other stage before the ECO had the same inputs as in R7 and was not redone; the ECO and everything after it ran, both sign-off runs and the own checks.
So R8's stages up to the route are R7's clean build of commit ``3f4d48e``, and from the ECO on R8's own; no clean build of the settings as one run has been made yet.
The commit after R8 makes these three settings the defaults, and changes no stage script.

The ECO, with the full global route (3,847 s, beside no other run)::

   eco: before: setup -22.7 ps, hold -23.4 ps
   eco: hold buffers added: 2451, cells resized: 12
   eco: gaps between the lanes closed below M7: 5
   eco: every net routed again globally, 4913 of them changed
   eco: 2 markers left
   trim_balance: after: 1 pads swapped, axil_clk minus clk +4.4 ps at SS (-4.2 ps)
   trim: before: setup -5.3 ps, hold -6.2 ps, goals 5 and 5 ps, corners SS TT FF
   trim: after: 16 cells swapped, setup 5.1 ps, hold -4.5 ps

The trim's last hold readings are on lane 5's outputs into link registers, read with the lanes' clock-to-output 15% early on top of the corrected view's early arc; flat timing reads that path at +14.5 ps at FF.

Sign-off: SIGNOFF PASS on the lane (29 passed) and on the top (30 passed, ``record`` among them, against R4's figures in ``runs/signoff.csv``); top setup +1.8 ps at SS, hold +3.9 ps at FF; DRC 0 on the sampled windows; IR 1.44%.
``signoff run --release`` on R8's build then ended in SIGNOFF PASS on the lane (29 passed) and on the top (30 passed).

Own checks, all pass:

* scan shift through every chain of both levels;
* flat timing: func setup +1.8 ps at SS (+131.0 at TT, +192.0 at FF), hold +3.9 ps at FF, +12.9 at TT, +21.6 at SS; shift setup +2,894.9 ps, hold as in func;
* levels: VDD 1.812%, VSS 1.769%;
* targets: mean ``clk`` latency 686.7 ps at SS over every register (the top's own 688.7 ps; 479.7 ps at FF), AXI4-Lite +4.4 ps from ``clk`` at SS and -3.7 ps at FF, channel registers within 28.0 ps of their lane, SLVT 0.6% lane and 2.3% top;
* RTL merges, IR levels (0.977% and 1.019% at the top, sums 1.390% and 1.347%), pin order;
* lane abstract: 12 figures within 6.4 ps of flat timing.

Clock balance at SS on R8's final database (``reports/final/clock_balance_SS.txt``), the lanes' own latency 242.1 ps::

   family   region   registers   mean_ps  least_ps   most_ps reference_ps  skew_ps
   all      clk          11824     688.6     653.1     715.4
   east     east          9028     688.2     668.7     714.7        688.6     -0.4
   intake   west           539     661.5     653.1     673.3        688.6    -27.2
   lane0    north          277     685.8     683.5     687.8        669.4    +16.3
   lane4    south          211     705.0     702.7     706.8        675.7    +29.3
   lane5    north          283     712.3     709.7     715.4        685.5    +26.8
   ...
   Registers that exchange data between the clocks
   clk                     243     688.6     672.8     708.4
   axil_clk                131     685.5     681.7     689.9        688.6     -3.1

The setup margin, +1.8 ps, is thinner than R4's +15.0 ps, and the lanes' channel registers sit -12.2 to +29.3 ps from their lanes, against -6.0 to +16.0 ps in R4's final database.
