Run R9: a clean build of the default flow in one run
====================================================

.. image:: pictures/top_r9.png
   :alt: Routed top of run R9, six lanes in a row

Run R9 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``590f837`` with ``build/`` empty, on a machine with 15 cores, beside one run of the continuous-integration script and, after the top's sign-off run, the two ``--release`` runs.
It builds both levels from RTL to GDS and hand-off views with the defaults of that commit (the short tree, the corrected lane views and the full global route in the ECO), runs the sign-off of each level and then every own check, and took 3 h 46 min.
The commit's flow, constraints and RTL are those of run R8; R8's stages before the ECO came from R7's build of an earlier commit, and R9 is the first build of these defaults in one run.

Every stage output and figure that R8's records give, R9 gave again: the picture above is byte for byte R8's ``final.png``, and the ECO, trim, sign-off and own-check figures below are R8's to the last digit.
An earlier start of R9, stopped at the top's global route when its machine was replaced, had given the lane's ``final.def``, the lane's boxes and the top's placement and clock tree boxes with the same checksums as R8's build.

Stage times (s)::

   level          synth  floorplan  pdn/grid  global_place  place  cts  global_route  route  eco   finish
   dateline_lane     11          7        21            38     18   34           247    414   212      40
   dateline_top      21          5       123           121     40   91           669   2186  3996      93

The top's other stages: lane latencies 14 to 15 s each, ``cts_FF`` 17, port hold 43 and 23, extraction 23 and 26, balance 30, trim balance 69, trim 165, final timing 38 to 39 per corner.
The lane's views took 98 to 109 s per corner.

Flow reports of the top (``logs/global_route.log``, ``logs/eco.log``, ``logs/trim.log``, ``logs/trim_balance.log``)::

   report: worst setup slack      10.5 ps
   worst hold slack        6.9 ps
   eco: before: setup -22.7 ps, hold -23.4 ps
   eco: after setup swaps and sizing, wires read again: setup 1.3 ps, hold -23.4 ps
   eco: hold buffers added: 2451, cells resized: 12
   eco: after placement: setup 1.3 ps, hold 12.0 ps (on the old wires)
   eco: gaps between the lanes closed below M7: 5
   eco: every net routed again globally, 4913 of them changed
   eco: 2 markers left
   trim_balance: after: 1 pads swapped, axil_clk minus clk +4.4 ps at SS (-4.2 ps)
   trim: before: setup -5.3 ps, hold -6.2 ps, goals 5 and 5 ps, corners SS TT FF
   trim: after: 16 cells swapped, setup 5.1 ps, hold -4.5 ps

The ECO's global route ran through without GRT-0183, so its retry was not needed.
The trim's last hold readings are on lane 5's outputs into link registers (``u_link5_stage0.east_out[32]`` -4.5 ps), read with the lanes' clock-to-output 15% early on top of the corrected view's early arc; flat timing reads that path at +14.5 ps at FF.

Sign-off (``build/signoff_dateline_lane.log``, ``build/signoff_dateline_top.log``)::

   SIGNOFF PASS dateline_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.019792 hold_slack_ns=0.002791 timed_endpoints=20308 ...
   SIGNOFF PASS dateline_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_gsymbols_per_s=6.3966 ... die_area_um2=1.424e+05 ... power_mw=425.44 ... setup_slack_ns=0.001835 hold_slack_ns=0.003928 timed_endpoints=63820 ...

``record`` is not applicable in these runs because ``--record`` writes the figures to ``runs/signoff.csv`` in place of comparing them; the commit after R9 holds R9's figures there (before it, R4's).

``signoff run --release`` on R9's build, each level with its own ``--out`` (``build/signoff/release_lane``, ``build/signoff/release_top``), compared the figures with those that R9 wrote::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dateline_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dateline_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks (``make own-checks`` inside ``make signoff``), all pass::

   PASS check-scan-shift lane 4 chains 3571 flip-flops (icarus, 1 run), top 8 chains 33504 flip-flops (verilator, 2 runs), 256 bits a chain
   PASS check-flat-timing func SS setup +1.8 ps, hold +21.6 ps; func FF setup +192.0 ps, hold +3.9 ps; func TT setup +131.0 ps, hold +12.9 ps;
        shift SS setup +2894.9 ps, hold +21.6 ps; shift FF setup +3804.2 ps, hold +3.9 ps; shift TT setup +3460.2 ps, hold +12.9 ps
   PASS check-levels VDD 1.812 %, VSS 1.769 % (at most 3 % per rail)
   PASS check-targets SS SLVT lane 0.6% top 2.3%, axil_clk +4.4 ps from clk, channel registers within 28.0 ps of their lane, mean clk latency 686.7 ps;
        FF ... axil_clk -3.7 ps from clk, channel registers within 26.9 ps of their lane, mean clk latency 479.7 ps;
        TT ... axil_clk +0.3 ps from clk, channel registers within 26.9 ps of their lane, mean clk latency 552.9 ps
   PASS check-rtl-merges whole top, 25799 points proven in 178 s, with each of the 12078 RTL register bits on a flip-flop of its own name
   PASS check-ir-levels VDD top 0.977 % sum 1.390 %, VSS top 1.019 % sum 1.347 %
   PASS check-lane-abstract 12 figures within 10 ps of flat timing
   PASS check-pin-order lane and top pins in their planned order and regions

The lane abstract against flat timing, the largest difference 6.4 ps (lane-in setup at SS)::

   corner paths    check     flat_ps  abstract_ps  difference
   SS     lane-out setup      +451.3       +448.0        -3.3
   SS     lane-out hold        +44.7        +49.0        +4.3
   SS     lane-in  setup      +275.2       +281.6        +6.4
   SS     lane-in  hold       +145.9       +140.5        -5.4
   TT     lane-out setup      +575.7       +575.6        -0.1
   TT     lane-out hold        +28.6        +31.1        +2.5
   TT     lane-in  setup      +452.0       +456.5        +4.5
   TT     lane-in  hold        +85.2        +81.7        -3.5
   FF     lane-out setup      +629.0       +627.8        -1.2
   FF     lane-out hold        +14.5        +16.0        +1.5
   FF     lane-in  setup      +547.3       +551.4        +4.1
   FF     lane-in  hold        +47.7        +44.8        -2.9

What R9 leaves as it was in R8: the setup margin is +1.8 ps at SS (against +15.0 ps in R4), on the input-port path from ``s_axis_tdata[39]`` to the head register of the latent stream's skid buffer (``u_stream.u_head.q[39]``) (flat timing, ``build/scratch_checks/flat/func.SS.log``); the ECO adds 2,451 hold cells decided on the route stage's wires and then routes every net again; the ECO's router leaves 2 markers, not read one by one, which sign-off DRC does not find.
