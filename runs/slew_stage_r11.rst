Run R11: a slew stage after the ECO, on run R10's build
=======================================================

.. image:: pictures/top_r11.png
   :alt: Routed top of run R11, six lanes in a row

Run R11 continues run R10's build with the slew stage (``flow/top/slew.tcl``) between the ECO and the trim stages, from a checkout whose RTL, bench and flow files are those of commit ``aa9d468``.
Make redid only the stages whose inputs changed: the slew stage, its extraction, the two trim stages, the finish and the top's views.
The lane's stages and the top's stages up to the ECO are R10's, byte for byte, since their stamps did not change.
The sign-off of both levels and the own checks then ran side by side, with the commands of ``make signoff``, and ``check-levels``, ``check-ir-levels`` and ``block-figures`` after them.

The slew stage reads the ECO's extracted wires at SS, TT and FF and reads the same slews as R10's sign-off::

   slew: 5 nets over 300 ps at SS, TT, FF
   slew: net15647: 368.7 ps, 123 loads from place15648 (BUFx24_ASAP7_75t_L), 8 BUFx12f_ASAP7_75t_L
   slew: net19234: 352.9 ps, 1 loads from wire19235 (BUFx16f_ASAP7_75t_R), 1 BUFx6f_ASAP7_75t_L
   slew: scan_en_net_455: 333.2 ps, 1 loads from scan_en_tree_455 (BUFx12f_ASAP7_75t_L), 1 BUFx6f_ASAP7_75t_L
   slew: net16006: 328.8 ps, 2 loads from place16007 (BUFx6f_ASAP7_75t_L), 1 BUFx6f_ASAP7_75t_L
   slew: net17695: 302.9 ps, 1 loads from place17696 (BUFx3_ASAP7_75t_L), 1 BUFx6f_ASAP7_75t_L
   slew: buffers added: 12, nets to route again: 17
   slew: wires cleared for detailed routing: 50275 nets
   slew: 0 markers left
   trim: before: setup -2.5 ps, hold -0.3 ps, goals 5 and 5 ps, corners SS TT FF
   trim: after: 5 cells swapped, setup 7.2 ps, hold -0.3 ps

The first two tries kept the other nets' wires and routed only the changed nets in detail.
Both stopped after 7 minutes with DRT-1231 on ``u_counters.u_count[1].q[2]``'s scan enable pin, on a net that the stage had not changed (``scan_en_net_305``), also once the new buffers had two sites of padding.
The stage therefore clears every signal wire and routes in detail again, as the ECO does; that took 79 minutes beside a continuous-integration run, and the whole stage 87.
The trim's last hold reading, -0.3 ps, is on lane 5's output into ``u_link5_stage0.east_out[60]``, which the trim reads with the lanes' clock-to-output 15% early.

Sign-off (``build/signoff_dateline_lane.log``, ``build/signoff_dateline_top.log``)::

   SIGNOFF PASS dateline_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  electrical   13 of 13 items passed, 364 s
   PASS  slack        30 of 30 items passed, 371 s
   PASS  drc          3 of 3 items passed, 2145 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail dateline_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 19, recorded as 425.44 (within 8.51)
   SIGNOFF FAIL dateline_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
   figures: ... power_mw=19 ... setup_slack_ns=0.00814 hold_slack_ns=0.005822 timed_endpoints=63900 ...

The slew stage closed the slew misses, and slack, DRC, LVS, routing and every check of the design passed.
The two failures come from the order of the runs, not from the layout.
The top's run started together with the lane's, and a run empties its folder first, so the top found no lane report: it took the lanes at 0 mW (19 mW for the block in place of about 425 mW), and its power, IR and levels items, and the drop that ``check-levels`` read from it, are void.
``block-figures`` caught it::

   FAIL block-figures dateline_top: the drop check takes u_lane0 (dateline_lane) at 0.000000 mW, not 0.000000 + 67.751222 mW

A run of those checks alone after the lane's (``--only power,ir,levels,record`` with its own ``--out``) passed, with the lanes at their 67.75 mW and the block at 425.51 mW, the top's drop 1.44% on the worse rail::

   PASS  power        4 of 4 items passed, 224 s
   PASS  ir           2 of 2 items passed, 584 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       2 of 2 items passed, 0 s
   SIGNOFF PARTIAL dateline_top (not signed off): 4 passed; not run: ...

It is a partial run, so it does not sign the top off.

Own checks on R11::

   PASS check-scan-shift lane 4 chains 3571 flip-flops (icarus, 1 run), top 8 chains 33520 flip-flops (verilator, 2 runs), 256 bits a chain
   PASS check-flat-timing func SS setup +8.1 ps, hold +14.2 ps; func FF setup +207.5 ps, hold +5.8 ps; func TT setup +137.2 ps, hold +10.2 ps;
        shift SS setup +2853.0 ps, hold +14.2 ps; shift FF setup +3750.6 ps, hold +5.8 ps; shift TT setup +3403.4 ps, hold +10.2 ps
   PASS check-targets SS SLVT lane 0.6% top 2.2%, axil_clk -3.9 ps from clk, channel registers within 26.9 ps of their lane, mean clk latency 694.5 ps;
        FF ... axil_clk -5.7 ps from clk, channel registers within 26.5 ps of their lane, mean clk latency 483.3 ps;
        TT ... axil_clk -3.7 ps from clk, channel registers within 26.3 ps of their lane, mean clk latency 558.0 ps
   PASS check-rtl-merges whole top, 25831 points proven in 271 s, with each of the 12094 RTL register bits on a flip-flop of its own name
   PASS check-ir-levels VDD top 0.977 % sum 1.390 %, VSS top 1.019 % sum 1.347 %
   PASS check-lane-abstract 12 figures within 10 ps of flat timing
   PASS check-pin-order lane and top pins in their planned order and regions
   PASS check-levels VDD 0.950 %, VSS 0.863 % (void: it reads the top's drop with the lanes at 0 mW)

The hand-off SDC check (``make views``) passed with all 24 differences at 0.00 ps, the top's func setup at SS +8.14 ps and hold at FF +5.82 ps.

Against R10:

============================================  ===========  ===========
Figure (top, sign-off)                        R10          R11
============================================  ===========  ===========
Slew                                          4 nets over  passes
Setup at SS, func                             +2.2 ps      +8.1 ps
Hold at FF, func                              +5.5 ps      +5.8 ps
Mean ``clk`` latency at SS                    695.1 ps     694.5 ps
Router markers after the last route           0            0
Placed cells                                  50,462       50,474
============================================  ===========  ===========

What was not run here: a top sign-off run after the lane's, ``signoff run --release``, and ``block-figures`` on a valid power report.
All three ran later on this build, for release 1.2, and passed (``runs/release_1_2.rst``).
