Top closure by class
====================

Runs T14 to T17 mended the top's routed database and moved its misses around without closing them, because the misses came from the clock structure and the constraints.
Runs T18 and T19 fix them where they start: the clock tree's latency, port-path hold before routing, the shift constraints, the RTL's duplicate and constant registers, and the grid over the lanes.
Timing is at SS for setup and at SS and FF for hold, with 5% OCV and propagated clocks, on the lane's final views of run L8.

Clock latency and the port-path window
--------------------------------------

A port path counts from the late clock of the reference register to the early clock of the capture register, with no reconvergence pessimism removal between them, so the derates take about a tenth of the mean register latency from every port path at each corner (see "Top clock tree" in :doc:`../doc/spec`).
T15's registers sat at 913 ps at SS.
Its feed ran on minimum-width M4 (T15's DEF: 63 to 66 um of M4 on each of ``clock_feed_1`` to ``_6``), with a BUFx16f every 70 um, and each stage took 46 to 55 ps at SS::

   1   12.9   17.2   46.1 1016.1 ^ clock_feed_1/Y (BUFx16f_ASAP7_75t_L)
   1   15.9   20.3   45.6 1061.8 ^ clock_feed_2/Y (BUFx16f_ASAP7_75t_L)

The feed then reached the middle of the north channel, and the register root's tree ran back east to the east units, with 9,044 of the 11,835 registers, through ten more buffers.

Chains of six repeaters on placement estimates, with the wire's RC set for each layer, gave these figures at SS (ps per um of wire, BUFx16f):

=================================  ======  ======  ======  ======  ======
Layer                              70 um   100 um  140 um  200 um  280 um
=================================  ======  ======  ======  ======  ======
M4, minimum width                  0.626   0.581   0.577   0.618   0.702
M6, minimum width                  0.530   0.466   0.437   0.438   0.467
M6, twice the width                0.488   0.412   0.365   0.344   0.343
=================================  ======  ======  ======  ======  ======

The new upper tree (``flow/top/cts.tcl``) runs on M6 at twice the width and spacing with a BUFx16f about every 157 um: a trunk from the port to a split between lanes 1 and 4, an arm to each, and two-stage branches to a node over every lane, each node seven stages from the port.
The global route stage keeps non-leaf clock nets on M5 to M7, so the upper tree's horizontal wires can only take M6.

Port-path hold before routing
-----------------------------

A new stage after the clock tree (``flow/top/port_hold.tcl``) repairs hold on the input ports' paths alone, with super-low threshold buffers and hold cells, whose SS delay is 1.63 to 1.75 times their FF delay against 1.89 to 2.10 for regular threshold ones.
The core clock's inputs are repaired with SS and FF loaded and 15 ps of setup kept at SS, and the AXI4-Lite inputs in a session with FF alone, because ``axil_clk`` is generated and takes the SS latency at FF when both corners are loaded.
On T19's built tree::

   port_hold: core clock inputs at SS FF before: hold -114.6 ps, setup 54.5 ps
   port_hold: core clock inputs at SS FF after: hold 6.5 ps, setup -5.9 ps
   port_hold: register clock inputs at FF before: hold -62.8 ps, setup 780.0 ps
   port_hold: register clock inputs at FF after: hold 15.4 ps, setup 673.0 ps

These figures are on placement estimates, which count the upper tree at M5's resistance, so they read the latency and its derates high.

T18, the upper tree without its width
-------------------------------------

T18 ran from T17's placed database (old RTL) with the new clock tree and the port-hold stage.
Its global route had no overflow and read setup +7.7 ps and hold +4.8 ps, and its detailed route ended with 0 markers after 45 minutes.
Routed and extracted, before any ECO, its registers sat at 881 ps at SS and 620 ps at FF, against 1,031 ps and 681 ps on T13's routed database, from which T14 to T17 started.
Setup slack at SS and hold slack at FF on the input paths, and their sum, read:

=======================  ==========================  ==========================
Input group              T13 routed (setup, hold)    T18 routed (setup, hold)
=======================  ==========================  ==========================
``s_axis_*``             -25.8, +9.7 (-16.1)          -50.5, +54.9 (+4.4)
``m_axi_*``              +1.7, -13.9 (-12.2)          +11.0, +11.4 (+22.4)
``scan_in``              -2.5, -16.8 (-19.3)          +66.1, -2.4 (+63.7)
``rst_n``                +11.6, +4.1 (+15.7)          +24.4, +21.7 (+46.1)
=======================  ==========================  ==========================

The latency fell by less than the plan's 700 ps, and lanes 3 to 5 sat about 60 ps after lanes 0 to 2::

   1   38.6   21.7   61.6   96.3 ^ clock_trunk_1/Y (BUFx16f_ASAP7_75t_L)
   1   40.9   26.1  101.2  197.5 ^ clock_trunk_2/Y (BUFx16f_ASAP7_75t_L)
   2  103.5   61.4  112.6  310.1 ^ clock_trunk_3/Y (BUFx16f_ASAP7_75t_L)
   3   38.3   49.2  132.8  442.9 ^ clock_arm_west/Y (BUFx16f_ASAP7_75t_L)
   3   37.3   54.1  193.2  503.3 ^ clock_arm_east/Y (BUFx16f_ASAP7_75t_L)

The routed DEF showed the upper tree on M6, as intended (156 um of M6 on each trunk segment), but at minimum width and with no non-default rule on any of its 27 nets.
``create_ndr`` puts the rule on the block, and the script looked it up on the technology, found none and set none, without an error; the extracted segments read 2.1 kOhm for 157 um (13.5 Ohm/um).
The stage now looks the rule up on the block and stops if it is missing, and the split, which drives both arms (103 fF), is a BUFx24.
T18's ECO was stopped to leave its cores to T19, so T18 has no final database and no sign-off run.

T19, the whole closure from synthesis
-------------------------------------

T19 built the top from synthesis with every change of this closure: the RTL without duplicate or constant registers (12,078 flip-flops, each under its RTL name), the M7 straps at 3.6 um, the hand-placed registers sorted by name, the upper tree on M6 at twice the width with repeaters about 100 um apart, the port-hold stage, the two shift clocks, and an ECO that sorts its endpoints by name and reads the lanes' clock-to-output 15% early for hold.
Its flow scripts and RTL are those of commit ``97ab8b8``; the later commits change records and documents only.
Two earlier starts of T19 were stopped at the detailed route, when T18's extraction showed the missing rule and then the lumped arms.

The global route had no overflow (setup +6.2 ps, hold +1.5 ps on its estimates) and the detailed route ended with 0 markers after 49 minutes.
Routed and extracted before the ECO, the registers sat at 770 ps at SS and 515 ps at FF, the lanes' clock pins within 10 ps of each other, and the inputs' setup at SS plus hold at FF read 34.6 ps (stream), 44.6 ps (write master), 92.4 ps (``scan_in``) and 84.9 ps (``rst_n``).
The ECO read::

   eco: before: setup 6.1 ps, hold -10.7 ps
   eco: clock: 1 pads in front of clock_tap_lane1_south
   eco: hold buffers added: 177, cells resized: 1
   eco: 2 markers left

T15's ECO had added 518 hold buffers.
The two markers are an M6 short and an M6 spacing marker at lane 5's east edge, between the lane's abstract obstruction and two slew buffers' nets; the sign-off routing, DRC and LVS checks read the GDS with the lane's real layout.
The final report read setup +3.5 ps and hold -2.4 ps, 150,497 cells, SLVT 1.1%.

Clock latency and skew per family on the final database (``reports/final/clock_balance_*.txt``, lanes' own latency 242.1, 190.0 and 160.8 ps at SS, TT and FF added to their pins):

======================================  ===========  ===========  ===========
Family                                  SS           TT           FF
======================================  ===========  ===========  ===========
All 11,824 registers, mean              762.9 ps     602.4 ps     509.0 ps
All registers, least to most            739.9-795.8  582.0-626.5  489.4-531.5
Lane clock pins                         524.0-534.7  419.8-427.3  357.8-364.5
East units (9,033), mean                759.0        600.8        509.0
Intake (539), mean                      748.4        588.8        495.3
Channel registers, most off lane        31.2          28.1         27.1
AXI4-Lite against ``clk``, exchanging   +9.4         +6.7         +3.0
======================================  ===========  ===========  ===========

(The channel-register row is ``make check-targets``, limit 50 ps. It measures the AXI4-Lite clock at +16.5, +12.0 and +7.4 ps at SS, TT and FF on its own register set, against the 20 ps target.)
The mean latency at SS is 763 ps against 1,031 ps on T13's routing, from which T14 to T17 started, so the derates now take about 160 ps from every input's window (``0.1 L_SS + 1.7 x 0.1 L_FF``), against about 220 ps; the plan's 700 ps was not reached, because the upper tree's 100 um stages are slower than its 157 um ones, and each lane family waits the lane's own 242 ps behind its node.

Sign-off
--------

A run of the timing checks alone on T19's final database (``--only slack,routing,electrical,clocks``) read::

   OPEN  slack        26 of 30 items passed
         fail hold/func/FF: -0.002383 ns (at least 0), u_link1_stage0.east_out[2]$_DFF_P_/QN to u_link0_stage0.east_out[82]$_DFF_P_/SI; 4 of 25572 endpoints miss
   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 30 pins over; worst _26173_/A 0.3228 ns (at most 0.32)
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed

Setup is met at SS in both modes, and every port path is met in both modes at every corner; T15 missed setup by 35.0 ps and port hold by up to 39.8 ps on 190 endpoints.
The four hold misses are scan paths between two link stages' leaves, and the 30 slew pins lie at most 2.8 ps over the limit.
The whole sign-off run on T19's final database (``signoff run signoff/dateline_top.toml --record -j 10``) ended::

   FAIL  drc          3 of 5 items passed, 2005 s
         fail rule/M6.W.3: 6 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (868.91, 144.59) in dateline_top, ...
         fail rule/M7.W.3: 4 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (868.88, 144.94) in dateline_top, ...
   SIGNOFF FAIL dateline_top (not signed off): 25 passed; failed: drc; open: ir, slack, electrical

Setup reads +0.8 ps at SS, hold -2.4 ps at FF, and the ir check 2.07% on VSS at lane 2's feed node (VDD within 2%).
The RTL comparison passes, for the first time at the top, as do LVS, routing, clocks, crossings, gate-level simulation, equivalence, mutants and the levels check.
The DRC markers sit at the upper clock tree's short cross-direction pieces: its non-default rule doubles the width on M6 and M7, and the deck forbids an even multiple of the minimum width in a layer's cross direction.
Three times the width is an odd multiple; that change needs the top rebuilt from its clock tree, and stands in ``signoff/pending`` until then.
A run of the timing checks just before had set the slack, electrical and ir rows; the DRC markers were not expected, since T15's grid and tree had none, so the verdict is FAIL, not OPEN.

The own checks on T19's final database: scan shift passes (8 chains, 33,504 flip-flops), ``check-rtl-merges`` passes (12,078 register bits, each on a flip-flop of its own name), ``check-targets`` and ``check-pin-order`` pass, and ``check-levels`` sums the sign-off figures to 2.23% on VDD and 2.40% on VSS.
``check-ir-levels`` reads 1.409% on VDD and 1.546% on VSS at the top with each lane's current spread over its via stacks (sums 1.822% and 1.874%); these equal, to the third decimal, the estimate made on T15's cells with the same grid, which was not looked into.
Flat timing fails (setup -7.7 ps on seven stream inputs at SS, hold on the four scan paths), and ``check-lane-abstract`` fails (the lane's Liberty up to 38.4 ps off flat).

Repeatability of the top stages is recorded in :doc:`top_repeatability`.
