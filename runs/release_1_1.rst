Release 1.1: the release build of commit 49cf65c
================================================

.. image:: pictures/top_r9.png
   :alt: Routed top of release 1.1, six lanes in a row, byte for byte the picture of run R9

Release 1.1 is commit ``49cf65c``.
It holds the design, flow and constraints of commit ``590f837`` (run R9), and adds the hand-off SDC of each level, mode and corner with their check in ``make views``, the block's cell and power figures in ``make signoff``, the integration notes brought to R9's build, and the reproductions of two fixed intake defects at the start of the bench's ``core_reset`` case.

The release run is ``make signoff`` on a clean clone of ``49cf65c`` with ``build/`` empty, on a machine with 15 cores, beside one run of the continuous-integration script, followed by ``signoff run --release`` on each level with its own ``--out``.
``make signoff`` took 3 h 40 min and exited with 0.

Every stage output that R9 gave came again: the final DEF and netlist of both levels have R9's checksums, every Liberty, LEF, netlist and SDC view is byte for byte the one written from R9's build, and the top's ``final.png`` is byte for byte R9's picture above.
The report lines of the top's global route, ECO, trim balance and trim stages are R9's line for line, the sign-off reports of both levels hold R9's figures to the last digit (all but the simulators' run time, ``rtl_simulation_s``), and so do the own checks.

Stage times (s)::

   level          synth  floorplan  pdn/grid  global_place  place  cts  global_route  route  eco   finish
   dateline_lane     13          5        26            44     16   34           234    436   238      44
   dateline_top      21          7       134           137     44   95           617   2318  3465      98

The hand-off SDC (``make views``), 24 worst slacks of the flow's constraints on the final databases against those of the hand-off SDC read alone in OpenSTA on the views::

   PASS check-handoff-sdc: 24 worst slacks within 0.5 ps
   dateline_lane  func   SS     setup     +19.79 ps    +19.79 ps    +0.00 ps pass
   dateline_lane  func   SS     hold       +2.79 ps     +2.79 ps    +0.00 ps pass
   dateline_top   func   SS     setup      +1.83 ps     +1.83 ps    +0.00 ps pass
   dateline_top   func   FF     hold       +3.93 ps     +3.93 ps    +0.00 ps pass

Every one of the 24 differences is 0.00 ps.
On R9's build, ``HANDOFF_SDC_FAULT=budget`` (the latent stream's input budget 421 ps in place of 420 ps in the top's functional SDC) made the check fail on the top's setup at SS, +1.83 ps against +0.83 ps.

Sign-off inside ``make signoff`` (``build/signoff_dateline_lane.log``, ``build/signoff_dateline_top.log``), with ``record`` comparing the figures to R9's in ``runs/signoff.csv``::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dateline_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dateline_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... power_mw=425.44 ... setup_slack_ns=0.001835 hold_slack_ns=0.003928 timed_endpoints=63820 ...

``signoff run --release``, each level with its own ``--out`` (``build/signoff/release_lane``, ``build/signoff/release_top``)::

   SIGNOFF PASS dateline_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dateline_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks (``make own-checks`` inside ``make signoff``)::

   PASS check-scan-shift lane 4 chains 3571 flip-flops (icarus, 1 run), top 8 chains 33504 flip-flops (verilator, 2 runs), 256 bits a chain
   PASS check-flat-timing func SS setup +1.8 ps, hold +21.6 ps; func FF setup +192.0 ps, hold +3.9 ps; func TT setup +131.0 ps, hold +12.9 ps;
        shift SS setup +2894.9 ps, hold +21.6 ps; shift FF setup +3804.2 ps, hold +3.9 ps; shift TT setup +3460.2 ps, hold +12.9 ps
   PASS check-levels VDD 1.812 %, VSS 1.769 % (at most 3 % per rail)
   PASS check-targets SS SLVT lane 0.6% top 2.3%, axil_clk +4.4 ps from clk, channel registers within 28.0 ps of their lane, mean clk latency 686.7 ps;
        FF ... axil_clk -3.7 ps from clk, channel registers within 26.9 ps of their lane, mean clk latency 479.7 ps;
        TT ... axil_clk +0.3 ps from clk, channel registers within 26.9 ps of their lane, mean clk latency 552.9 ps
   PASS check-rtl-merges whole top, 25799 points proven in 136 s, with each of the 12078 RTL register bits on a flip-flop of its own name
   PASS check-ir-levels VDD top 0.977 % sum 1.390 %, VSS top 1.019 % sum 1.347 %
   PASS check-lane-abstract 12 figures within 10 ps of flat timing
   PASS check-pin-order lane and top pins in their planned order and regions

The lane abstract's twelve figures are R9's, the largest difference 6.4 ps (lane-in setup at SS).

Block figures (``make block-figures`` inside ``make signoff``)::

   PASS block-figures lane 67.75 mW in the drop checks, 31.77 mW with the specification's SRAM power; block 425.44 mW and 209.56 mW (299.4 mA at 0.7 V)

   Level                          Standard cells, synthesis  Standard cells, final  Fill     Tap     Decap    SRAM macros
   Lane (dateline_lane), each     15,896                     26,246                 14,434   2,895   22,594   12
   Top (dateline_top), own cells  28,595                     50,369                 25,842   4,016   77,756   0
   Block, top and 6 lanes         123,971                    207,845                112,446  21,386  213,320  72

``build/block_figures.rst`` is the same file, byte for byte, as the one that ``make block-figures`` wrote from R9's build, and the integration notes quote it.

Differences from R9: none in any figure of the design; the proof of ``check-rtl-merges`` took 136 s against 178 s.
The bench's two ``core_reset`` runs are longer by the steps of ``disabled_before_frame`` and ``one_beat_after_full`` and pass on the RTL and, in the sign-off command's gate-level runs, on both netlists.

What stays open is what R9 left: the setup margin of +1.8 ps at SS on the input-port path from ``s_axis_tdata[39]`` to ``u_stream.u_head.q[39]``; the ECO and trim reading lane-output hold about 20 ps low; the ECO's 2,451 hold cells and its full reroute with 2 router markers not read one by one; the ECO's slew repair buffer beside its driver when the net's midpoint lies over a lane; the GRT-0183 retry that is not a fix; feed points that are not buildable bumps; and 207,845 standard cells in the block against the estimate of about 160,000.
