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
