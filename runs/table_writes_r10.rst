Run R10: the table-write repair, built from a clean clone
==========================================================

.. image:: pictures/top_r10.png
   :alt: Routed top of run R10, six lanes in a row

Run R10 is ``make signoff`` on a clean clone of commit ``e550358`` (the table-write repair in ``dl_control``, ``dl_registers``, ``dl_intake``, ``dl_channel_stage`` and ``dateline_top``) with ``build/`` empty, on a machine with 15 cores, beside one run of the continuous-integration script.
Before the sign-off step the clone was moved to commit ``5c86c70``, which adds the specification, interface, model and bench changes and no file that a flow stage reads, so the sign-off ran the new ``core_reset`` and ``tables`` cases on R10's netlists.
The lane's stages read the same files as in run R9 and gave R9's lane: every lane sign-off figure is R9's to the last digit and ``record`` passes.

Stage times (s)::

   level          synth  floorplan  pdn/grid  global_place  place  cts  global_route  route  eco   finish
   dateline_lane     13          6        29            45     18   33           225    477   274      54
   dateline_top      27          8       163           157     53  114          1640   2519  4702     126

The top's global route took 2.7 times R9's, beside the continuous-integration run.
Global route had no overflow on any layer.

Flow reports of the top (``logs/global_route.log``, ``logs/eco.log``, ``logs/trim.log``)::

   report: worst setup slack       6.9 ps
   worst hold slack        2.6 ps
   eco: before: setup -2.3 ps, hold -22.2 ps
   eco: slew: net15647 from place15648 (BUFx10_ASAP7_75t_L), 123 loads, driver now BUFx24_ASAP7_75t_L, and spacing
   eco: slew: 68 nets over 270 ps at SS, 65 buffers, 133 nets at twice the spacing
   eco: hold buffers added: 2423, cells resized: 2
   eco: every net routed again globally, 4820 of them changed
   eco: 0 markers left
   trim: before: setup -27.8 ps, hold 0.8 ps, goals 5 and 5 ps, corners SS TT FF
   trim: after: 11 cells swapped, setup 5.4 ps, hold 0.8 ps

Sign-off (``build/signoff_dateline_lane.log``, ``build/signoff_dateline_top.log``)::

   SIGNOFF PASS dateline_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  electrical   7 of 13 items passed, 178 s
           fail slew/func/SS: 38 pins over; worst wire19234/A 0.3529 ns (at most 0.32), wire19491/A 0.3332 ns (at most 0.32)
           fail slew/func/FF: 100 pins over; worst _26234_/A1 0.3688 ns (at most 0.32), _26245_/A 0.3687 ns (at most 0.32)
   SIGNOFF FAIL dateline_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_gsymbols_per_s=6.3966 ... power_mw=425.51 ... setup_slack_ns=0.002195 hold_slack_ns=0.005473 timed_endpoints=63900 ...

Every other check of the top passed, the bench's new cases and the throughput goal of 6.39 G symbols/s among them, and ``record`` passed against R9's figures.

The slew misses are on four nets, each read the same by the flow's timing of the ECO's extracted wires:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Worst slew
   * - ``net15647`` (latent stream's head)
     - BUFx24 (``place15648``), upsized by the ECO
     - 123
     - 368.7 ps at FF
   * - ``net19234``
     - BUFx16f (``wire19235``), 183 um to its load
     - 1
     - 352.9 ps at SS
   * - ``scan_en_net_455``
     - BUFx12f (``scan_en_tree_455``), 151 um along the south channel
     - 1
     - 333.2 ps at SS
   * - ``net16006``
     - BUFx6f (``place16007``)
     - 2
     - 328.8 ps

The cause is the ECO's order of work.
It decides its slew repair on the route stage's wires, where these nets were under its finding level of 270 ps or, for the head's net, had only the larger driver to get, and it then routes every net again.
In run T19 the same driver had 107 loads and passed once it was a BUFx24 (``flow/top/eco_slew.tcl``); in R10 it has 123.
The fix is a stage after the ECO that reads the ECO's own wires at every corner and buffers the nets that are still over (run R11).

Own checks (``make own-checks`` inside ``make signoff``), all pass::

   PASS check-scan-shift lane 4 chains 3571 flip-flops (icarus, 1 run), top 8 chains 33520 flip-flops (verilator, 2 runs), 256 bits a chain
   PASS check-flat-timing func SS setup +2.2 ps, hold +13.3 ps; func FF setup +205.3 ps, hold +5.5 ps; func TT setup +138.2 ps, hold +9.6 ps;
        shift SS setup +2850.6 ps, hold +13.3 ps; shift FF setup +3750.5 ps, hold +5.5 ps; shift TT setup +3406.8 ps, hold +9.6 ps
   PASS check-levels VDD 1.813 %, VSS 1.769 % (at most 3 % per rail)
   PASS check-targets SS SLVT lane 0.6% top 2.2%, axil_clk +1.8 ps from clk, channel registers within 27.3 ps of their lane, mean clk latency 695.1 ps;
        FF ... axil_clk -5.5 ps from clk, channel registers within 26.9 ps of their lane, mean clk latency 483.8 ps;
        TT ... axil_clk -1.5 ps from clk, channel registers within 26.8 ps of their lane, mean clk latency 558.5 ps
   PASS check-rtl-merges whole top, 25831 points proven in 178 s, with each of the 12094 RTL register bits on a flip-flop of its own name
   PASS check-ir-levels VDD top 0.977 % sum 1.390 %, VSS top 1.019 % sum 1.347 %
   PASS check-lane-abstract 12 figures within 10 ps of flat timing
   PASS check-pin-order lane and top pins in their planned order and regions
   PASS block-figures lane 67.75 mW in the drop checks, 31.77 mW with the specification's SRAM power; block 425.51 mW and 209.63 mW (299.5 mA at 0.7 V)

The hand-off SDC check (``make views``) passed with all 24 differences at 0.00 ps, the top's func setup at SS +2.19 ps and hold at FF +5.47 ps.
``make check-withdrawn-macro`` on R10's build folder found no withdrawn macro in 158 files and databases.
The lane abstract's largest difference is 6.4 ps (lane-in setup at SS), as in R9.

Against R9, with the same lane:

============================================  ===========  ===========
Figure (top)                                  R9           R10
============================================  ===========  ===========
Cells after synthesis                         28,595       28,582
Cells in the final database (hold cells)      50,369       50,462
                                              (12,654)     (12,775)
Setup at SS, func (sign-off)                  +1.8 ps      +2.2 ps
Hold at FF, func (sign-off)                   +3.9 ps      +5.5 ps
Mean ``clk`` latency at SS                    686.7 ps     695.1 ps
ECO hold buffers                              2,451        2,423
ECO router markers                            2            0
Slew (sign-off)                               passes       fails, 4 nets
============================================  ===========  ===========

``make signoff`` took 4 h 25 min and exited with 2, from the top's sign-off alone.
