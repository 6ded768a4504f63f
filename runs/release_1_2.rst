Release 1.2: the sign-off of run R11's build at commit 85878cc
==============================================================

.. image:: pictures/top_r11.png
   :alt: Routed top of release 1.2, the picture of run R11

Release 1.2 is commit ``85878cc``.
It holds the table-write repair of commit ``e550358``, the bench of commit ``5c86c70`` and the top flow with the slew stage of commit ``aa9d468``; the later commits change records and the README only.
Its build is run R11's (``runs/slew_stage_r11.rst``): run R10's clean build of ``e550358`` continued from the top's ECO by the slew stage, the trim stages, the finish and the views.
The checkout of R11 was moved to ``85878cc`` before the run, which changes no flow, constraint, RTL or bench file, so make found every stage up to date.

The release run is ``signoff run --release`` on the lane and then on the top, one after the other in their default folders, followed by ``make own-checks`` and ``make block-figures``, on a machine with 15 cores, beside the flow of another build.
The lane took 4 minutes and the top 34, of which DRC took 2,028 s.

Sign-off (``build/signoff_release_lane.log``, ``build/signoff_release_top.log``)::

   SIGNOFF PASS dateline_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  electrical   13 of 13 items passed, 157 s
   PASS  slack        30 of 30 items passed, 162 s
   PASS  power        4 of 4 items passed, 507 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  drc          3 of 3 items passed, 2028 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dateline_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_gsymbols_per_s=6.3966 ... power_mw=425.51 period_ns=0.9375 setup_slack_ns=0.00814 hold_slack_ns=0.005822 timed_endpoints=63900 exceptions=1 excepted_endpoints=0

``record`` compares the figures with ``runs/signoff.csv`` (run R9's), and every one lies within 2%, so the file is kept.
The top's drop is 1.44% on the worse rail (10.1 mV) and the lane's 0.41%.

Own checks::

   PASS check-scan-shift lane 4 chains 3571 flip-flops (icarus, 1 run), top 8 chains 33520 flip-flops (verilator, 2 runs), 256 bits a chain
   PASS check-flat-timing func SS setup +8.1 ps, hold +14.2 ps; func FF setup +207.5 ps, hold +5.8 ps; func TT setup +137.2 ps, hold +10.2 ps;
        shift SS setup +2853.0 ps, hold +14.2 ps; shift FF setup +3750.6 ps, hold +5.8 ps; shift TT setup +3403.4 ps, hold +10.2 ps
   PASS check-levels VDD 1.813 %, VSS 1.769 % (at most 3 % per rail)
   PASS check-targets SS SLVT lane 0.6% top 2.2%, axil_clk -3.9 ps from clk, channel registers within 26.9 ps of their lane, mean clk latency 694.5 ps;
        FF ... axil_clk -5.7 ps from clk, channel registers within 26.5 ps of their lane, mean clk latency 483.3 ps;
        TT ... axil_clk -3.7 ps from clk, channel registers within 26.3 ps of their lane, mean clk latency 558.0 ps
   PASS check-rtl-merges whole top, 25831 points proven in 195 s, with each of the 12094 RTL register bits on a flip-flop of its own name
   PASS check-ir-levels VDD top 0.977 % sum 1.390 %, VSS top 1.019 % sum 1.347 %
   PASS check-lane-abstract 12 figures within 10 ps of flat timing
   PASS check-pin-order lane and top pins in their planned order and regions
   PASS block-figures lane 67.75 mW in the drop checks, 31.77 mW with the specification's SRAM power; block 425.51 mW and 209.63 mW (299.5 mA at 0.7 V)

Block figures (``build/block_figures.rst``):

=============================  =========================  =====================  =======  ======  =======  ===========
Level                          Standard cells, synthesis  Standard cells, final  Fill     Tap     Decap    SRAM macros
=============================  =========================  =====================  =======  ======  =======  ===========
Lane (dateline_lane), each     15,896                     26,246                 14,434   2,895   22,594   12
Top (dateline_top), own cells  28,582                     50,474                 26,014   4,016   77,606   0
Block, top and 6 lanes         123,958                    207,950                112,618  21,386  213,170  72
=============================  =========================  =====================  =======  ======  =======  ===========

Against release 1.1:

============================================  ===========  ===========
Figure                                        1.1 (R9)     1.2 (R11)
============================================  ===========  ===========
Top setup at SS, func                         +1.8 ps      +8.1 ps
Top hold at FF, func                          +3.9 ps      +5.8 ps
Mean ``clk`` latency at SS                    686.7 ps     694.5 ps
Block power at TT, sign-off figure            425.44 mW    425.51 mW
Drop of both levels added, worse rail         1.812%       1.813%
Top cells after synthesis                     28,595       28,582
Top timed endpoints                           63,820       63,900
RTL register bits at the top                  12,078       12,094
============================================  ===========  ===========

What was not run: the build was not made from an empty folder in one run, since R11 continued R10's from the top's ECO on.
The lane's stages are R10's, and every lane sign-off figure of R10 was R9's to the last digit.
A clean build of ``85878cc`` later gave the same final databases, netlists and extraction of both levels byte for byte (run R12, ``runs/clean_build_r12.rst``).
