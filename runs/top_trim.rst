Top trim on the ECO's own wires, runs R3 and R4
===============================================

Release run R1 missed setup at the top by 32.5 ps at SS on three ``clk`` to ``axil_clk`` paths, and hold by 2.1 ps at FF on two scan paths between link stages, and put the AXI4-Lite registers 23.1 ps after their ``clk`` partners at SS against the 20 ps target.
This record finds the cause in R1's databases, describes the stage that answers it, and gives two runs of it: R3 on a copy of R1's build, and R4 from a clean clone, whose sign-off runs end in SIGNOFF PASS at both levels.

.. image:: pictures/top_trim_r4.png
   :alt: Routed top of run R4, six lanes in a row

Cause
-----

The clock balance stage and the ECO read the route stage's extraction (``route.spef``), and the ECO then routes every net again in detail, the clock tree included.
The register clock's branch net ``clock_axil_branch_5_net`` (52 um, mostly M6 at the clock rule's width) came out of the two detailed routes with the same layers but a different shape.
On the route stage's wires it steps down from M6 to M4 and back about every 4 um; its extracted network has 97 resistors in series from driver to load, 59 of them vias of about 49 ohm, 4,961 ohm in all, and an Elmore delay of 82.8 ps.
On the ECO's wires it has 38 resistors, 16 of them vias, 3,320 ohm, and 49.9 ps.
The stage that the net drives (``clock_axil_node_east``) read 105.1 ps at SS on the first and 76.0 ps on the second, and 98.0 against 68.5 ps at FF; the core clock's matching stage moved by 6.5 ps at SS.

So the ECO, reading the route stage's wires, saw the register clock about 30 ps later than the final wires have it: hold at FF read -29.0 ps on 46 ``clk`` to ``axil_clk`` paths, and the ECO put hold cells on them, five HB4xp67 on each of the three paths that then missed setup at SS.
On the final wires, one of the 46 (into ``u_registers.write_refused``) reads +79.6 ps of hold at FF with its ECO cell in place; the others were not read one by one.

A session with SS and FF loaded read the same FF hold on these paths as a session with FF alone, on both the route stage's and the final database (``u_registers.write_refused``: -29.0 ps and +79.6 ps), so the generated clock's corner mixing named in ``signoff help closing`` is not the cause here.

The ECO's last reading, on the route stage's wires, put every hold path at 12.0 ps or more; the two link-stage scan paths read -2.1 ps on the final wires, and their wires were not compared.

The stage
---------

Two stages now run between the ECO and the finish, on the ECO's own wires, extracted in a session of their own (``eco.spef``).
Both change only the threshold voltage of cells: the low, regular and super-low threshold twins of an ASAP7 cell share one footprint and one set of pins, so no wire changes, the extraction stays valid, and the finish stage's extraction reads the same wires.

* ``flow/top/trim_balance.tcl``, at SS alone: measures the AXI4-Lite registers against their ``clk`` partners as ``make check-targets`` does (the registers on either side of the paths between the clocks, each at its latency midway between early and late), and swaps the register clock's pads (BUFx4, 24.5 ps at SS in LVT, 21.0 ps in SLVT) one at a time to the super-low threshold while the register clock reads more than 6 ps late, or to the regular one while it reads more than 6 ps early.
* ``flow/top/trim.tcl``, at SS, TT and FF together, with the ECO's view of shift (``scan_en`` free): for each path short of 5 ps of setup, it swaps cells on the path one step faster, hold cells first and never a register, while the hold slack through each cell stays 7 ps above zero by a share of its delay; for each path short of 5 ps of hold, it swaps cells one step slower, the launching register last, while the setup slack through each cell stays 10 ps above zero. After each round it reads the wires again, since ``replace_cell`` drops the extracted wires of a cell's nets in the session; it stops when no path is short or no cell is left.

Run R3
------

Run R3 is ``make signoff`` on a clone of commit ``313e1f2`` with ``build/`` a copy of R1's build folder.
Every stage up to the ECO had the same inputs as in R1 and was not redone (the stamps hash contents); the lane's GDS and picture were written again because their rules follow file dates, and the rest of the top from ``eco.spef`` on, both sign-off runs and the own checks ran.
The extraction took 29 s, ``trim_balance`` 133 s and ``trim`` 156 s.

``trim_balance`` read the register clock 23.1 ps late at SS over 195 AXI4-Lite and 741 ``clk`` registers, the figure that ``make check-targets`` gave on R1, and swapped five of the eight pads::

   before: axil_clk minus clk +23.1 ps at SS over 195 and 741 registers, goal 6.0
   clock_pad_axil_200 from BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL: +18.9 ps
   ...
   after: 5 pads swapped, axil_clk minus clk +4.4 ps at SS (-18.7 ps)

``trim`` then found ten paths short of its goals and closed them in one round of 22 swaps: 11 HB4xp67 hold cells to SLVT on the ``clk`` to ``axil_clk`` setup paths, and on the five link-stage scan paths the ECO's slew buffer (BUFx6f) and the launching register (SDFHx1) each to RVT::

   before: setup -50.0 ps, hold -2.1 ps, goals 5 and 5 ps, corners SS TT FF
   round 1: 10 paths short of the goals, 22 cells swapped (2 paths short by the plan); wires read again: setup 14.5 ps, hold 7.3 ps
   round 2: no path short of the goals

The setup of -50.0 ps is R1's -32.5 ps with the register clock 18.7 ps earlier.
The trim's hold reading takes the lanes' clock-to-output 15% early, as the ECO does, so it is lower than the sign-off run's.

R3's sign-off run on the top passed every timing item; its one failing item was the pending row for slack, which the sign-off command refuses to keep once nothing fails under it::

   FAIL  slack        30 of 31 items passed, 249 s
         fail pending/*: nothing fails under the pending row dateline_top:slack: remove the row

=====================  ============  ============  ============
Worst slack (ps)       SS            TT            FF
=====================  ============  ============  ============
setup, func            +15.0         +141.8        +209.5
hold, func             +16.3         +13.0         +7.3
setup, shift           +4,678.9      +4,743.5      +4,776.4
hold, shift            +16.3         +13.0         +7.3
=====================  ============  ============  ============

The figures are the least slack over every endpoint in the sign-off run's timing tables (``timing/MODE/CORNER/sta.tsv``).
The worst setup path at SS is ``u_counters.u_count[12].q[30]`` into ``u_registers.s_axil_rdata[30]``, still through four low threshold HB4xp67 that the trim did not need to swap, and the worst hold path at FF is the scan path into ``u_link3_stage1.east_out[2]``.

The finish stage's clock report reads the register clock -2.7 ps (SS), +2.8 ps (TT) and +4.8 ps (FF) from its reference over its 132 registers.
R3's sign-off run of the top ended::

   PASS  drc          3 of 3 items passed, 1960 s
   FAIL  record       16 of 17 items passed, 0 s
         fail setup_slack_ns: 0.015038, recorded as -0.032455 (within 0.0187)
   SIGNOFF FAIL dateline_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

Both failures are records of R1, not misses: the pending slack row, and ``runs/signoff.csv``, which held R1's setup figure.
With the pending row removed (commit ``7aaab77``), ``signoff run --only slack`` on R3's database ended ``PASS slack 30 of 30 items passed``.
The lane's sign-off run ended in SIGNOFF PASS with 29 checks passed, as in R1.

The own checks of ``make signoff`` on R3's databases:

=========================  ======  ============================================================================
Check                      Result  Figure
=========================  ======  ============================================================================
``check-scan-shift``       pass    lane 4 chains, top 8 chains, 33,504 flip-flops
``check-flat-timing``      pass    setup +15.0 ps at SS in func; hold +7.3 ps at FF, +13.0 ps at TT, +14.9 ps at SS
``check-levels``           pass    VDD 1.812%, VSS 1.769% for both levels added
``check-targets``          pass    AXI4-Lite +4.4 ps (SS), +8.1 ps (TT), +9.2 ps (FF); channel registers within
                                   32.7 ps of their lane; SLVT lane 0.6%, top 2.1%
``check-rtl-merges``       pass    25,799 points proven, 12,078 RTL register bits each on a flip-flop of its name
``check-ir-levels``        pass    top VDD 0.977%, VSS 1.019%; with the lane 1.390% and 1.347%
``check-lane-abstract``    fail    up to 39.9 ps off flat timing at SS (10 ps allowed), R1's figures, since the
                                   lane and its views are unchanged
``check-pin-order``        pass    lane and top pins in their planned order and regions
=========================  ======  ============================================================================

What went unchecked in R3: the trim's shares of delay are a plan, not a reading, and the readings after each round decide; the trim times shift with the func constraints and ``scan_en`` free, as the ECO does, and the sign-off run's shift mode was read only afterwards; the ECO's 2,285 hold cells were not revisited, and no cell was taken out.

Run R4
------

Run R4 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty ``build/``, started on commit ``313e1f2``.
Before its sign-off runs began, the clone moved to commit ``7aaab77``, which changes only ``signoff/pending`` (the rows that R3 closed taken out), the design review table and this record, none of them an input of a flow stage; R4 is so a clean build of ``7aaab77``.
It took 3 hours 24 minutes to the end of both sign-off runs: the lane 29 minutes to GDS and views, the top's detailed route 43 minutes and its ECO 68 minutes, and the top's sign-off run 21 minutes.

Every stage repeated R1 and R3: the route stage's extraction equals R1's but for its date line, and the final DEF and extraction equal R3's, so the trim read and did the same (5 pads; 22 cells in one round; setup +14.5 ps, hold +7.3 ps on its reading).

Both sign-off runs passed::

   SIGNOFF PASS dateline_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  slack        30 of 30 items passed, 128 s
   PASS  drc          3 of 3 items passed, 1242 s
   SIGNOFF PASS dateline_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ``record`` check is not applicable in a ``--record`` run, which writes ``runs/signoff.csv`` instead of comparing with it; R4's figures are the ones committed there (top setup +15.038 ps, hold +7.326 ps, 425.5 mW).
The worst slack per mode and corner is that of R3's table above.

``signoff run --release`` on each level, with its own output folder, then ended::

   SIGNOFF PASS dateline_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dateline_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Here the ``record`` check compared each level with the figures that R4 had just written, so it holds the run to itself, not to an earlier run.

The own checks of ``make signoff`` on R4 gave the same results and figures as on R3 (table above): every one passes but ``check-lane-abstract``, which reads up to 39.9 ps off flat timing at SS with the stock lane views, so ``make signoff`` ended with exit status 2.
``make check-lane-abstract`` passed on R3's databases with the corrected lane views (``runs/lane_views.rst``); the flow does not use them by default yet.

What R4 leaves open: the lane abstract, above; the top's mean clock latency of 760.1 ps at SS against 700 ps; and the ECO's 2,285 hold cells, most of them decided on the route stage's wires.
