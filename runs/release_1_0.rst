Release 1.0, run R1
===================

Run R1 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``3e433aa`` with an empty ``build/``, followed by ``signoff run --release`` on each level.
Commit ``3e433aa`` holds the flow and RTL of commit ``9a1f7e8`` and a change to the integration notes.
It rebuilt both levels from RTL, wrote their views, ran the whole sign-off of each level and then the own checks.
The lane took 20 minutes to GDS and views, the top 2 hours 45 minutes (its ECO 89 minutes), and the top's sign-off run about 50 minutes.

.. image:: pictures/top_release_r1.png
   :alt: Routed top of run R1, six lanes in a row

What changed against T19
------------------------

Four changes went in after run T19, each at the cause of one of T19's rows in ``signoff/pending``.

* The upper clock tree's non-default rule is three times the minimum width and twice the spacing on M6 and M7. T19's rule of twice the width made short cross-direction pieces an even multiple of the minimum width, which the deck forbids (M6.W.3 and M7.W.3, 10 markers).
* Two M9 straps of 2.0 um a net every 43.2 um (43 a net), with a feed point on each strap in the two bump rows (86 a net), in place of one strap of 1.6 um. T19 read 2.07% on VSS.
* The ECO replaces a plain buffer that drives more than 8 loads over the slew finding level by a BUFx24, in place of buffering behind it. In T19 one BUFx10 drove 107 loads in the intake's head and all of its 30 slew pins at SS.
* The ECO holds 12 ps of hold margin in place of 5 ps, because T19's four scan paths lost 7.4 ps between the ECO's reading and sign-off.

Results
-------

The lane rebuilt to the same DEF, LEF and Liberty as run L8, and its release run ended::

   SIGNOFF PASS dateline_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's global route read setup +4.7 ps and hold +7.6 ps with no overflow, and the detailed route ended with 0 markers after 45 minutes.
Its sign-off run (``make signoff``) ended::

   FAIL  electrical   13 of 14 items passed, 239 s
         fail pending/*: nothing fails under the pending row dateline_top:electrical: remove the row
   OPEN  slack        25 of 30 items passed, 243 s
         fail setup/func/SS: -0.032455 ns (at least 0), u_counters.u_count[7].q[26]$_DFF_P_/QN to u_registers.s_axil_rdata[26]$_SDFFCE_PN0P_/D; 3 of 25572 endpoints miss, by 0.05799 ns in all
         fail hold/func/FF: -0.002105 ns (at least 0), u_link1_stage0.east_out[2]$_DFF_P_/QN to u_link0_stage0.east_out[82]$_DFF_P_/SI; 2 of 25572 endpoints miss, by 0.003347 ns in all
   FAIL  ir           2 of 3 items passed, 1041 s
         fail pending/*: nothing fails under the pending row dateline_top:ir: remove the row
   FAIL  drc          3 of 4 items passed, 2859 s
         fail pending/*: nothing fails under the pending row dateline_top:drc: remove the row
   SIGNOFF FAIL dateline_top (not signed off): 25 passed; failed: ir, drc, electrical; open: slack

The three FAIL rows are the pending rows of T19 that R1 closed, which the sign-off command refuses to keep, and they are now removed.
``signoff run --release`` on the top, which takes a listed miss as a failure, ended::

   SIGNOFF FAIL dateline_top (not signed off): 26 passed; failed: ir, drc, slack, electrical

=====================================  ==================================  ==================================
Figure                                 T19 (97ab8b8)                       R1 (3e433aa)
=====================================  ==================================  ==================================
DRC markers                            10 (M6.W.3, M7.W.3)                 0
Slew pins over 320 ps                  30 at SS, 60 at FF                  0
IR drop at the top, VDD / VSS          within 2% / 2.07%                   1.40% / 1.44%
Setup at SS, func                      +0.8 ps                             -32.5 ps on 3 endpoints
Hold at FF                             -2.4 ps on 4 endpoints              -2.1 ps on 2 endpoints
ECO hold buffers                       177                                 2,285
Placed cells (flow report)             150,497                             154,078
Mean register latency, SS / FF         763 / 509 ps                        760 / 506 ps
AXI4-Lite against ``clk``, SS          +16.5 ps                            +16.1 ps
=====================================  ==================================  ==================================

The own checks read:

=========================  ======  ===============================================================================
Check                      Result  R1 figure
=========================  ======  ===============================================================================
``check-scan-shift``       PASS    lane 4 chains (3,571 flip-flops), top 8 chains (33,504 flip-flops), 256 bits a chain
``check-flat-timing``      FAIL    setup -32.5 ps at SS in func, hold -2.1 ps at FF and -0.5 ps at TT, func and shift
``check-levels``           PASS    VDD 1.812%, VSS 1.769% (at most 3% a rail)
``check-targets``          FAIL    SLVT lane 0.6%, top 2.1%; channel registers within 32.7 ps; AXI4-Lite +23.1 ps
``check-rtl-merges``       PASS    12,078 register bits, each on a flip-flop of its own name
``check-ir-levels``        PASS    top VDD 0.977%, VSS 1.019%; with the lane 1.390% and 1.347%
``check-lane-abstract``    FAIL    up to 39.9 ps off flat at SS (outputs hold), 10 ps allowed
``check-pin-order``        PASS    lane and top pins in their planned order and regions
=========================  ======  ===============================================================================

Flat timing reads the same misses as the sign-off run.
Run again on R1's final database with the change of commit ``a83cfbe``, which counts the port budgets from the top's own registers as sign-off does, the worst stream input at SS in func reads +15.1 ps in place of +3.3 ps, and the worst path is the same.
``make signoff`` took 4 hours 40 minutes and ended with exit status 2, from the three failing own checks.

What R1 shows
-------------

The width, grid and slew changes did what they were for: DRC, slew and IR drop pass.
The hold margin of 12 ps did not.
Before its repair, the ECO read hold at -29.0 ps on 46 paths from ``clk`` registers into AXI4-Lite registers at FF (T19: -10.7 ps on scan paths), added 2,285 hold buffers against T19's 177, and routed 45,832 nets again.
The worst setup path afterwards runs through five HB4xp67 hold cells (about 430 ps at SS) from ``u_counters`` into ``u_registers.s_axil_rdata[26]``::

   1901.5 v hold30399/Y (HB4xp67_ASAP7_75t_L)
   2028.2 v hold30400/Y (HB4xp67_ASAP7_75t_L)
   2207.4 v hold30401/Y (HB4xp67_ASAP7_75t_L)
   2327.9 v hold30402/Y (HB4xp67_ASAP7_75t_L)
   2453.3 v hold30403/Y (HB4xp67_ASAP7_75t_L)
   2491.4   data required time
   2523.8   data arrival time
    -32.5   slack (VIOLATED)

Those paths most likely needed no buffers.
The clock balance stage, on the route stage's extraction, read the 132 AXI4-Lite registers that exchange data with ``clk`` at 804.6 ps against 763.9 ps for their ``clk`` partners at SS (+40.7 ps), and the final extraction of the same tree reads +16.1 ps.
Timed on each database, one stage of the register clock's tree differs: ``clock_axil_node_east``, which drives the long wire to the tree's pads, takes 105.1 ps at SS on the route stage's extraction and 76.0 ps on the final one, with the same cell and the same 0.44 fF pin load.
Its net was routed again in the ECO, and why the two routes of it differ by 29 ps was not found.
The hold misses on the link stages' scan paths also came back after the reroute (-2.1 ps), as in T19, which points at the ECO's reading of the routed database more than at its margin.

Run R2
------

R2 tested that reading.
It ran the balance stage and the ECO again on R1's routed and extracted database, with the ECO changed (commit ``7088595``) to take pads out in front of the register clock's tap when the balance stage reads it late, and stopped at the flow's final reports, with no sign-off run.
The balance stage asked for two pads out, and the ECO read::

   eco: before: setup 11.4 ps, hold -29.0 ps
   eco: clock: 2 pads taken out in front of clock_tap_axil
   eco: after clock pads: setup 11.4 ps, hold 0.9 ps
   eco: hold buffers added: 2173, cells resized: 2
   eco: 4 markers left

=====================================  ====================  ====================
Final report                           R1                    R2
=====================================  ====================  ====================
Setup at SS                            -32.5 ps              +10.7 ps
Hold                                   -2.1 ps               -2.2 ps
AXI4-Lite against ``clk``, SS          +16.1 ps              -35.8 ps
AXI4-Lite against ``clk``, TT / FF     +13.3 / +9.4 ps       -25.2 / -21.2 ps
Hold buffers                           2,285                 2,173
=====================================  ====================  ====================

Setup is met without the hold cells on the ``clk`` to ``axil_clk`` paths, but the final extraction puts the register clock 35.8 ps before ``clk``, about the two pads' 52 ps from where R1 had it, and a new hold path misses by 1.9 ps (``axil_rst_n`` into ``u_control.commit_gen``).
The route stage's reading of that tree is what is wrong, so the change is reverted, and the fix belongs where the two extractions part.
Nearly all of the hold buffers come from the 12 ps margin, not from the register clock: R2 added 2,173 of R1's 2,285 with the ``clk`` to ``axil_clk`` paths at +0.9 ps.

What went unchecked
-------------------

The figures of the register clock's balance before the ECO rest on the route stage's extraction, which reads one clock net of the register clock 29 ps slower than the final extraction (see above); the cause of that difference was not found.
The lane's Liberty faults were measured on R1's lane alone; the top was not timed with corrected lane views.
R1's top is the first build with the three times width rule and the 2.0 um M9 straps, so their effect on the clock latency and on routing was read only in this run.
