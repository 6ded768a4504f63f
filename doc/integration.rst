Integration notes
=================

Dateline-EC is delivered as one hardened block, ``dateline_top``, which contains six placements of the hardened lane ``dateline_lane``.
The block is 935.1 um by 152.3 um in run R11, with its pins on the two short edges only.
The ports and registers are specified in :doc:`interface`, and the behaviour behind them in :doc:`spec`.
The figures below come from run R11, which continued run R10's clean build of commit ``e550358`` from the ECO with the slew stage of commit ``aa9d468`` (``runs/slew_stage_r11.rst``).

Clocks
------

==================  ================  =============  ==================================================
Port                SDC clock         Period         Relation
==================  ================  =============  ==================================================
``clk``             ``clk``           0.9375 ns      core clock, 1,066.7 MHz
``s_axil_aclk``     ``axil_clk``      1.875 ns       ``clk`` divided by two, rising edges aligned
==================  ================  =============  ==================================================

You must deliver ``s_axil_aclk`` as ``clk`` divided by two in the SoC's clock controller, with rising edges aligned.
The constraints declare ``axil_clk`` as a generated clock of ``clk`` and time every path between the two clocks as a synchronous path, because no synchronizer sits between the domains.
A clock that is not derived from ``clk`` therefore cannot be used.

The two clock ports may arrive at most 20 ps apart.
The functional constraints count that skew by adding 20 ps to the uncertainty of every path between the clocks, which gives 76 ps for setup and 30 ps for hold in both directions, against 28 ps and 10 ps within ``clk`` and 56 ps and 10 ps within ``axil_clk``.

The block's clock trees start at its ports.
In run R11 the ``clk`` registers have a mean clock latency of 694.5 ps at SS and 483.3 ps at FF (``make check-targets``).
The ``axil_clk`` registers are balanced to the ``clk`` registers that exchange data with them, within 5.7 ps at every corner in run R11.
The block's timing models (see "Hand-off views") count this latency in every arc from a clock pin, so the clock-to-output of ``s_axis_tready`` is 851 ps rising and 848 ps falling at SS at the smallest load (1.44 fF) in run R11's model, and the SoC can time the block from its model with the clock at its ports.

Resets
------

==================  ==========================  ==========================================================
Reset               Minimum length              Clears
==================  ==========================  ==========================================================
``rst_n``           16 ``clk`` cycles           intake, lanes, crossbar, write master, counters, and the
                                                latent stream and write master interfaces
``s_axil_aresetn``  4 ``s_axil_aclk`` cycles    registers, AXI4-Lite slave and interrupt
==================  ==========================  ==========================================================

Both resets are synchronous to their clocks and active low.
The ``rst_n`` length covers the eight register stages from the port to the westernmost lane and eight more cycles in which the NPU and NoC ports drop their own valid signals.
Drive the ARESETn of the NPU stream and of the NoC port from the same ``rst_n``, because the block abandons a burst in progress when it is reset.
``STATUS.CORE_RESET`` tells software when the core has left reset, 8 ``clk`` cycles after ``rst_n`` rises.

Port budgets and loads
----------------------

Every functional port is registered at the block edge.
The constraints take an external delay at each port, relative to the clock at the block's registers, and a driver and load as listed below.

========================  ===================================  ============  ==============  ===========  ======
Interface                 Ports                                Clock         External delay  Output load  Edge
========================  ===================================  ============  ==============  ===========  ======
Latent stream             ``s_axis_*``                         ``clk``       420 ps          5 fF         west
Write master              ``m_axi_*``                          ``clk``       470 ps          10 fF        east
AXI4-Lite slave           ``s_axil_*``                         ``axil_clk``  750 ps          5 fF         east
Interrupt                 ``irq``                              ``axil_clk``  750 ps          5 fF         east
Core reset                ``rst_n``                            ``clk``       470 ps                       east
Scan                      ``scan_en``, ``scan_in``,            ``clk``       470 ps          10 fF        east
                          ``scan_out``
========================  ===================================  ============  ==============  ===========  ======

The external delay is the maximum.
The minimum is 0 on every port, so each port register is checked for hold against an arrival at the clock edge itself.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` in the constraints.
Each budget is the part of the cycle that belongs to the SoC, counted from the mean clock arrival at the block's registers and not from the clock port, so your side must be timed against the block's clock latency given above.
The hand-off constraints name the register clock pin that stands for that arrival (see "Hand-off constraints").

Pins
----

The north and south edges face the NPU cluster and the ISP and hold no pins.
The latent stream is on the west edge.
On the east edge you find, from north to south, the clocks, resets and scan ports in the top 16 um, then the AXI4-Lite slave and ``irq`` in the next 36 um, then the write master below them.
The pins are on M4 and M6, signals are routed up to M7, and M8 and M9 carry the block's power straps only.
The table below gives each port's span along its edge in run R11 (see "Bank arrangement and pin order" for how it is generated).

.. list-table:: Top ports on the short edges, north to south, heights above the south edge (build/dateline_top/final.odb, die 935.1 x 152.3 um)
   :header-rows: 1

   * - Edge
     - Port
     - Bits
     - From (um)
     - To (um)
   * - West
     - ``s_axis_tdata``
     - 128
     - 87.4
     - 74.8
   * - West
     - ``s_axis_tvalid``
     - 1
     - 87.3
     - 87.3
   * - West
     - ``s_axis_tuser``
     - 1
     - 87.2
     - 87.2
   * - West
     - ``s_axis_tready``
     - 1
     - 87.1
     - 87.1
   * - West
     - ``s_axis_tlast``
     - 1
     - 87.0
     - 87.0
   * - East
     - ``scan_in``
     - 8
     - 140.6
     - 139.9
   * - East
     - ``scan_en``
     - 1
     - 137.5
     - 137.5
   * - East
     - ``clk``
     - 1
     - 137.4
     - 137.4
   * - East
     - ``rst_n``
     - 1
     - 137.3
     - 137.3
   * - East
     - ``scan_out``
     - 8
     - 137.2
     - 136.3
   * - East
     - ``s_axil_aclk``
     - 1
     - 136.8
     - 136.8
   * - East
     - ``s_axil_aresetn``
     - 1
     - 136.4
     - 136.4
   * - East
     - ``s_axil_awaddr``
     - 12
     - 110.5
     - 102.6
   * - East
     - ``s_axil_araddr``
     - 12
     - 110.3
     - 101.3
   * - East
     - ``irq``
     - 1
     - 110.1
     - 110.1
   * - East
     - ``s_axil_wdata``
     - 32
     - 110.0
     - 100.3
   * - East
     - ``s_axil_rdata``
     - 32
     - 109.9
     - 101.2
   * - East
     - ``s_axil_bready``
     - 1
     - 108.8
     - 108.8
   * - East
     - ``s_axil_arready``
     - 1
     - 108.5
     - 108.5
   * - East
     - ``s_axil_wstrb``
     - 4
     - 108.1
     - 102.1
   * - East
     - ``s_axil_rvalid``
     - 1
     - 107.2
     - 107.2
   * - East
     - ``s_axil_rready``
     - 1
     - 107.1
     - 107.1
   * - East
     - ``s_axil_bvalid``
     - 1
     - 106.1
     - 106.1
   * - East
     - ``s_axil_rresp``
     - 2
     - 105.2
     - 103.3
   * - East
     - ``s_axil_wready``
     - 1
     - 104.9
     - 104.9
   * - East
     - ``s_axil_bresp``
     - 2
     - 104.1
     - 101.6
   * - East
     - ``s_axil_wvalid``
     - 1
     - 103.2
     - 103.2
   * - East
     - ``s_axil_awready``
     - 1
     - 101.9
     - 101.9
   * - East
     - ``s_axil_arvalid``
     - 1
     - 101.8
     - 101.8
   * - East
     - ``s_axil_awvalid``
     - 1
     - 100.6
     - 100.6
   * - East
     - ``m_axi_wstrb``
     - 16
     - 78.7
     - 75.5
   * - East
     - ``m_axi_wready``
     - 1
     - 78.3
     - 78.3
   * - East
     - ``m_axi_wlast``
     - 1
     - 78.3
     - 78.3
   * - East
     - ``m_axi_wdata``
     - 128
     - 78.2
     - 66.0
   * - East
     - ``m_axi_wvalid``
     - 1
     - 75.4
     - 75.4
   * - East
     - ``m_axi_bvalid``
     - 1
     - 65.9
     - 65.9
   * - East
     - ``m_axi_bresp``
     - 2
     - 65.8
     - 65.7
   * - East
     - ``m_axi_bready``
     - 1
     - 65.6
     - 65.6
   * - East
     - ``m_axi_awvalid``
     - 1
     - 65.5
     - 65.5
   * - East
     - ``m_axi_awsize``
     - 3
     - 65.4
     - 65.2
   * - East
     - ``m_axi_awready``
     - 1
     - 65.1
     - 65.1
   * - East
     - ``m_axi_awprot``
     - 3
     - 65.0
     - 64.8
   * - East
     - ``m_axi_awlen``
     - 8
     - 64.7
     - 64.0
   * - East
     - ``m_axi_awcache``
     - 4
     - 63.9
     - 63.7
   * - East
     - ``m_axi_awburst``
     - 2
     - 63.6
     - 63.5
   * - East
     - ``m_axi_awaddr``
     - 40
     - 63.4
     - 59.6

Supply
------

The block has one supply, VDD and VSS, brought out as straps on M9.
You connect your grid to 43 VDD and 43 VSS straps, each 2.0 um wide (the layer's largest width) and running the whole height of the block, one pair every 21.6 um from the west edge (strap centres at x = 7.08 um for the first VSS strap and x = 10.28 um for the first VDD strap).
Below them the top has M8 straps of 2.0 um at a 5.4 um pitch and M7 straps of 0.544 um at a 3.6 um pitch over the whole die, and M1, M2, M5 and M6 in the channels and end regions.
Each lane has its own M1 and M2 rails and M5 and M6 straps, with its supply pins on the M6 straps, and the top drops its M7 straps onto them through via stacks on each net of each lane.

The drop analysis assumes that the SoC feeds the block through one 16 um bump on each M9 strap, in two rows at a quarter and three quarters of the block's height (y = 38.1 um and 114.2 um), 86 bumps on each net.
Such a bump map can't be built, because the VDD and VSS straps of a pair lie 3.2 um apart, so read it as feed points from the SoC's grid above the block at those places.
``scripts/power_sources.py`` writes these feed points from the top's grid into ``signoff/dateline_top.power.toml``.
If your bumps or your grid feed the straps elsewhere, the top's figures below no longer apply.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Power in the drop checks
     - Drop limit
     - Drop measured, VDD / VSS
   * - Lane
     - 67.75 mW each (R11)
     - 1%
     - 0.41% / 0.33% (R11)
   * - Top
     - 19.00 mW of its own cells (R11)
     - 2%
     - 1.40% / 1.44% (R11)
   * - Block
     - 425.51 mW with the six lanes (R11)
     - 3%
     - 1.81% / 1.77%, the two levels added (R11)

The power figures come from the sign-off command's power check in run R11, at TT (0.7 V) on each level's workload run.
The lane's figures come from its own testbench's workload run, and the top counts each of its six lanes at the lane's figure.
Glitch power is left out, because the activity comes from a simulation without cell delays.
``make block-figures`` sums the check's power of each instance by group and writes the tables below into ``build/block_figures.rst``.
Power is in mW, and the top's columns hold its own cells.

===========================  ==========  =====  =========  =====  ========================
Group                        Lane cells  Lane   Top cells  Top    Block, top and six lanes
===========================  ==========  =====  =========  =====  ========================
SRAM macros, Liberty models  12          35.98  none       none   215.88
Clock tree                   1,178       3.36   3,212      11.27  31.43
Registers                    3,571       2.49   12,102     6.60   21.52
Logic                        13,463      2.67   22,385     1.04   17.04
Hold cells                   8,034       0.26   12,775     0.09   1.65
Total                        26,258      44.75  50,474     19.00  287.51
===========================  ==========  =====  =========  =====  ========================

The clock tree holds every cell that drives a clock, clock gates included, as the power check groups it.
The registers are the flip-flops and, at the top, eight lock-up latches.
The hold cells are the buffers and delay cells that hold repair inserts, named ``hold<N>``, and logic is every other standard cell.
Every figure that includes the SRAMs rests on their typical-only models and is an estimate.

To size your supply, take the specification's SRAM power in place of the models', which gives 209.6 mW for the block, 299.5 mA at 0.7 V.

==================================================  ========  =========  ==============
Power of                                            Lane      Block      Block at 0.7 V
==================================================  ========  =========  ==============
Standard cells and SRAM models                      44.75 mW  287.51 mW  410.7 mA
Drop checks                                         67.75 mW  425.51 mW  607.9 mA
Standard cells and the specification's SRAM power   31.77 mW  209.63 mW  299.5 mA
==================================================  ========  =========  ==============

The drop checks take each lane at 67.75 mW, which counts every SRAM twice.
The SRAMs' Liberty models give 3.00 mW for each macro of either shape (35.98 mW a lane), 2.87 mW of it on the clock pin whether the macro is read or not.
The lane's limits give the specification's SRAM power for the drop analysis (4 mW for each 256 x 128 and 1.5 mW for each 128 x 64 macro, 23.0 mW a lane), and the sign-off command adds it to each macro on top of its model's power rather than in its place.
The top's drop check and ``make check-ir-levels`` take each lane at that figure of the lane's sign-off run.
Every cell and macro draws at least as much current in the drop checks as in the other two rows, so their drop figures are conservative.
The sign-off command feeds each lane's whole current into the top's grid at one node, where the layout has 1,090 via stacks on each net of each lane (R11), so the top's figure at that node overstates the drop that a lane sees.
``make check-ir-levels`` spreads each lane's current over its via stacks instead, which gives 0.98% on VDD and 1.02% on VSS at the top level in run R11.
The block's figure adds the lane's drop to the top's on each rail (``make check-levels``).

Cell counts
-----------

In run R11 the block holds 207,950 standard cells with its six lanes, against the specification's estimate of about 160,000 placed cells, and 72 SRAM macros.
The table gives each level's standard cells after synthesis and in the final database, and counts the fill, tap and decap cells apart.
``make block-figures`` counts them from each level's synthesis statistics and final DEF.
The tap cells include those at the row ends.
The lane's ECO database holds the same counts of standard and tap cells as its final one, and the top's holds the same tap cells and 12 standard cells fewer, the buffers that the slew stage adds after the ECO.

========================  =========  =======  =======  ======  =======  ====
Level                     Synthesis  Final    Fill     Tap     Decap    SRAM
========================  =========  =======  =======  ======  =======  ====
Lane, each                15,896     26,246   14,434   2,895   22,594   12
Top, own cells            28,582     50,474   26,014   4,016   77,606   none
Block, top and six lanes  123,958    207,950  112,618  21,386  213,170  72
========================  =========  =======  =======  ======  =======  ====

Hold cells are 60,979 of the block's final standard cells, 8,034 in each lane and 12,775 at the top.
By the count in each stage's database, the lane's hold cells all come from its global route stage, and the top's from the port hold stages (602), the global route stage (9,819) and the ECO (2,354).
The flow's final report counts the fill and decap cells with the standard cells (154,094 at the top in run R11), so its figure is not a count of standard cells.

Scan
----

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``, of 4,187 to 4,191 flip-flops each in run R11.
Each chain takes every eighth top register along the channels and the east and intake regions, and three of the 24 lane chains, which have 892 or 893 flip-flops each (run R11).
Every flip-flop is a scan flip-flop.
``scan_en`` drives a buffer tree from its port and is not registered, because a registered scan enable would itself shift chain data.
In functional mode it must be held at 0.

In shift mode the tester drives both clock ports with one 100 MHz clock.
The shift constraints declare two shift clocks.

=================  ================  ==========  ====================================================
SDC clock          Port              Period      Note
=================  ================  ==========  ====================================================
``scan_clk``       ``clk``           10 ns       every core port is timed against it
``scan_axil_clk``  ``s_axil_aclk``   10 ns       generated from ``scan_clk`` undivided; the
                                                 AXI4-Lite ports and ``irq`` are timed against it
=================  ================  ==========  ====================================================

Each shift clock has 28 ps of setup and 10 ps of hold uncertainty.
The two ports may again arrive 20 ps apart, so paths between the two shift clocks take 48 ps for setup and 30 ps for hold.
Every port is 4 ns from the tester, with a ``BUFx4_ASAP7_75t_L`` on every input and 10 fF on every output.

A chain that passes from ``clk`` flip-flops to ``s_axil_aclk`` flip-flops does so through a lock-up latch, so shift keeps its hold margin across the two trees.
Each chain ends with its 31 or 32 ``s_axil_aclk`` flip-flops behind one latch, eight latches in all (``scan_lock_up_latch_0`` to ``scan_lock_up_latch_7`` in run R11's netlist).

SRAM set
--------

=====================  =====  ====  =====  ====================================================
Macro                  Words  Bits  Total  Use in each lane
=====================  =====  ====  =====  ====================================================
``fakeram7_128x64``    128    64    60     eight scale table banks and two fragment FIFO banks
``fakeram_256x128``    256    128   12     two symbol buffer halves, one tile each
=====================  =====  ====  =====  ====================================================

The SRAM release in use withdrew the 256 x 64 single-port macro, which the first architecture used for the scale table and the fragment FIFO.
Each table is therefore eight 128 x 64 banks and each FIFO two, at the specified latency.
The set-up script (``flow/common/kit.py``) builds the flow's macro set from the installed kit without that shape.
``scripts/check_withdrawn_macro.py`` shows that it is absent.
It reads every netlist, DEF, LEF, Liberty file and macro list under the folders it is given, lists the masters of every database through OpenROAD, and fails if ``fakeram_256x64`` appears.
``make check-withdrawn-macro`` runs it on the build folder, which in run R11 holds the databases of every stage of both levels, the sign-off command's copies of the final ones, the hand-off views and the macro set.
On run R11's build folder it searched 176 files and databases and found none.
It does not read GDS or SPEF, so ``make views`` also searches every hand-off view, the GDS included, for the name, and found it in none of the 30 views written from run R11's databases.

The macros have typical views only.
Timing derates them by 10%, and the following figures rest on those views and are estimates:

- every setup and hold figure on a path through a macro pin, at every corner, in particular the table read below;
- the lane's timing models at SS and FF, whose internal paths include the macros;
- the power of each lane (the SRAM models give 35.98 of the lane's 44.75 mW in run R11, see "Supply") and the static IR drop of both levels.


Bank arrangement and pin order
------------------------------

Inside a lane the data flows from north to south: the intake beats arrive at the north edge, the symbols are read from the symbol buffers, looked up in the table and encoded, and the fragments leave the FIFO at the south edge.
The macros are placed for that flow, as the table below gives them in run R11 (lane outline 138.7 um by 128.5 um).

- The two symbol buffer halves stand upright against the west and east edges, flush with the north edge of the core.
  Half 0 is mirrored (MY) and half 1 is not turned (R0), so both have their pins facing inward.
- The eight 128 x 64 table banks form two facing columns of four in the middle of the lane.
  Banks 0 to 3 are the west column, north to south, mirrored so that their pins face east.
  Banks 4 to 7 are the east column, in R0 with their pins facing west.
  Bank ``k`` holds scale tables ``4k`` to ``4k + 3`` (table address bits 9:7).
- The two FIFO banks stand at the south edge under the two columns, bank 0 mirrored and bank 1 in R0, so their pins face each other above the fragment pins.

The columns face each other across 19.5 um, which holds the eight-way mux and the 64-bit entry register.
This keeps the table read within one cycle, from the symbol register to the registered entry, as the specification requires.
The banks take the table address on the edge that loads the symbol register.
In the next cycle each bank output runs along its column to the mux, at most about 45 um by the floorplan's design, and the mux output loads the entry register.

The table below gives the worst slack at the table's endpoints in the lane's sign-off timing of run R11, whatever register each path starts from.

==============================================  ==============  ==============  ==============  ==============
Endpoints                                       Setup at SS     Setup at FF     Hold at SS      Hold at FF
==============================================  ==============  ==============  ==============  ==============
Bank address pins (symbol stage)                +40.2 ps        +413.0 ps       +86.4 ps        +15.1 ps
Entry registers (entry stage)                   +389.9 ps       +530.8 ps       +49.7 ps        +18.9 ps
Whole lane                                      +19.8 ps        +262.0 ps       +2.8 ps         +3.2 ps
==============================================  ==============  ==============  ==============  ==============

The lane's worst setup path is in the state update (``u_update.sum_rows`` into the state file), not in the table.
Run R11 is recorded in ``runs/slew_stage_r11.rst``.
Its lane was built in run R10 (``runs/table_writes_r10.rst``) and signed off with the figures of run R9 that ``runs/signoff.csv`` holds.
Every figure through a bank rests on the macros' typical view with 10% derate and is an estimate.

.. list-table:: Lane macros, north to south, corners from the lane origin (build/dateline_lane/final.odb)
   :header-rows: 1

   * - Instance
     - Macro
     - West, south (um)
     - East, north (um)
     - Orientation
   * - ``u_symbol_buffer.g_half[0].u_half.u_macro``
     - ``fakeram_256x128``
     - 1.1, 43.4
     - 17.8, 127.4
     - MY
   * - ``u_symbol_buffer.g_half[1].u_half.u_macro``
     - ``fakeram_256x128``
     - 120.9, 43.4
     - 137.6, 127.4
     - R0
   * - ``u_table.g_bank[0].u_bank.u_macro``
     - ``fakeram7_128x64``
     - 42.9, 100.4
     - 59.6, 122.0
     - MY
   * - ``u_table.g_bank[4].u_bank.u_macro``
     - ``fakeram7_128x64``
     - 79.1, 100.4
     - 95.8, 122.0
     - R0
   * - ``u_table.g_bank[1].u_bank.u_macro``
     - ``fakeram7_128x64``
     - 42.9, 76.7
     - 59.6, 98.3
     - MY
   * - ``u_table.g_bank[5].u_bank.u_macro``
     - ``fakeram7_128x64``
     - 79.1, 76.7
     - 95.8, 98.3
     - R0
   * - ``u_table.g_bank[2].u_bank.u_macro``
     - ``fakeram7_128x64``
     - 42.9, 52.9
     - 59.6, 74.5
     - MY
   * - ``u_table.g_bank[6].u_bank.u_macro``
     - ``fakeram7_128x64``
     - 79.1, 52.9
     - 95.8, 74.5
     - R0
   * - ``u_table.g_bank[3].u_bank.u_macro``
     - ``fakeram7_128x64``
     - 42.9, 29.1
     - 59.6, 50.7
     - MY
   * - ``u_table.g_bank[7].u_bank.u_macro``
     - ``fakeram7_128x64``
     - 79.1, 29.1
     - 95.8, 50.7
     - R0
   * - ``u_fragment_fifo.g_bank[0].u_bank.u_macro``
     - ``fakeram7_128x64``
     - 42.9, 1.1
     - 59.6, 22.7
     - MY
   * - ``u_fragment_fifo.g_bank[1].u_bank.u_macro``
     - ``fakeram7_128x64``
     - 79.1, 1.1
     - 95.8, 22.7
     - R0

The lane's pins are on M5, on its north and south edges only.
The intake beats, table writes, reset, clock, events and scan enter or leave on the north edge from the north channel, and the fragment link on the south edge into the south channel, centred under the FIFO banks, so no top signal crosses a lane.
Each bus is placed in bit order, lowest bit to the west.

.. list-table:: Lane pins, west to east, spans from the west edge (build/dateline_lane/final.odb, die 138.7 x 128.5 um)
   :header-rows: 1
   :widths: 10 70 10 10

   * - Edge
     - Order
     - Pins
     - Span (um)
   * - North
     - ``scan_en``, ``scan_in[0..3]``, ``in_valid``, ``in_last``, ``in_data[0..127]``, ``rst_n``, ``clk``, ``tbl_valid``, ``tbl_addr[0..9]``, ``tbl_data[0..63]``, ``stat_sym_read``, ``stat_frag_word``, ``stat_frag_state``, ``stat_release``, ``scan_out[0..3]``
     - 220
     - 2.0 to 136.7
   * - South
     - ``frag_grant``, ``frag_ready``, ``frag_ready_state``, ``frag_ready_count[0..5]``, ``frag_ready_words[0..12]``, ``frag_valid``, ``frag_last``, ``frag_state``, ``frag_data[0..63]``
     - 89
     - 44.0 to 94.7

The tables in this section and under "Pins" are written by ``scripts/pin_order.py`` from the final databases of run R11.
``make check-pin-order`` writes them into ``build/pin_order.rst`` and holds the databases to the plan: the lane's order on each edge to the port lists of ``flow/lane/floorplan.tcl``, the top's ports to the edge regions of ``flow/top/floorplan.tcl``, and both levels' pin sides to ``flow/floorplan_targets.json``.
It passes on run R11.
The order within each of the top's regions is the pin placer's.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases into ``build/views/dateline_lane`` and ``build/views/dateline_top``, and builds a level first when its final database is out of date.
To write them from databases kept elsewhere, give the level folders as ``VIEWS_LANE`` and ``VIEWS_TOP``.
Nothing there is committed.
The writer lists every view with its size and corner, and fails if a view is missing or empty, if a Liberty file is not at its corner's voltage and temperature, if the clock-to-output of the three corners is not slower at SS than at TT and FF, or if any view names the withdrawn macro.

.. list-table::
   :header-rows: 1

   * - View
     - Lane (R11)
     - Top (R11)
     - Written from
   * - GDS
     - 35.5 MB
     - 125.6 MB
     - ``final.gds``, the top's with the lane's layout merged
   * - LEF abstract
     - 50.9 kB
     - 136.7 kB
     - the final database, every used layer blocked over the outline
   * - Liberty at SS, TT and FF
     - 697 to 698 kB
     - 377 to 378 kB
     - the final database and its parasitics, one corner a session
   * - Verilog netlist
     - 3.1 MB
     - 6.8 MB
     - ``final.v``, without taps, fillers and decaps
   * - SPEF at SS, TT and FF
     - 38.8 MB each
     - 102.3 MB each
     - the finish stage's extraction
   * - SDC, ``func`` and ``shift`` at SS, TT and FF
     - 136 to 144 kB
     - 205 to 225 kB
     - the flow's constraints as read on the final database at each corner (see "Hand-off constraints")

Each Liberty view is written in a session with only its corner loaded, because with several corners loaded every view gets the slow clock-to-output.
It is written from constraints without driving cells, because ``write_timing_model`` adds the driver's delay to every arc (about 25 ps on ASAP7).
The lane's constraints leave their drivers out for views, and ``flow/top/views.tcl`` reads the top's constraints with ``set_driving_cell`` turned off.
The top's timing model is written on the lane's Liberty view of the same corner.
The lane's Liberty views come from the corrected writer described under "Lane abstract", and in run R11 they are byte for byte the views on which the top was built and signed off.

The platform's extraction rules hold one process corner, so the parasitics of all three corners are one extraction.
Apart from its date line, it is the same as the sign-off command's extraction of each corner at both levels in run R11.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off SDC (``LEVEL.MODE.CORNER.sdc``, such as ``dateline_top.func.SS.sdc``) hold standard SDC commands only, and your timer reads them without any file of this flow.
Read the file of the mode and corner that you time, with the views' netlist, parasitics and Liberty of the same corner.
The clocks are propagated, times are in ps and loads in fF, and every port is listed by name.

The flow's constraints (``flow/sdc``) count each port budget from the mean clock arrival at the block's registers.
They take it from the register clock pin nearest that mean, which the sign-off command's ``at_mean_arrival`` picks when they are read, so they need that command's ``sdc.tcl`` and a built clock tree.
``scripts/handoff_sdc.tcl`` reads them as the sign-off command does, on the final database with one corner loaded and the clocks propagated, and writes them back with ``write_sdc``.
``scripts/handoff_sdc.py`` then puts the version, units and the chosen pins ahead of them.
Each port budget therefore names its reference point as ``-reference_pin`` on a register clock pin, and the file's header gives that pin for each clock.

The reference pin is written per corner because the pin nearest the mean differs from corner to corner, and the timer takes the pin's early or late arrival as each check needs, which differ from pin to pin.
One pin for all three corners does not match the flow's constraints within 0.5 ps.
On run R9's lane in functional mode, the pin whose early and late arrivals came nearest those of the chosen pins at all three corners was still 0.9 ps away, and it moved the worst hold slack at SS by 0.9 ps.
A latency written as a number would need a file per corner as well, and it would not follow the clock tree when you time the netlist.

``make views`` checks the hand-off SDC with ``make check-handoff-sdc``.
It times each level's views in OpenSTA with the hand-off SDC alone, for each mode and corner, and compares the worst setup and hold slack with those of the flow's constraints on the final database.
It fails when any of them differ by more than 0.5 ps, or when a session reports a warning while it reads the SDC.
``HANDOFF_SDC_FAULT=budget`` moves the latent stream's input budget in the top's functional constraints from 420 ps to 421 ps, and the check must then fail.

On run R11's final databases all 24 worst slacks, both levels in both modes at SS, TT and FF, are the same on both sides to 0.01 ps, and they are the sign-off command's figures of run R11.
The functional mode gives:

=============  ======  ===========  ==========
Level          Corner  Setup        Hold
=============  ======  ===========  ==========
Lane           SS      +19.79 ps    +2.79 ps
Lane           TT      +207.40 ps   +4.41 ps
Lane           FF      +261.98 ps   +3.21 ps
Top            SS      +8.14 ps     +14.15 ps
Top            TT      +137.19 ps   +10.20 ps
Top            FF      +207.51 ps   +5.82 ps
=============  ======  ===========  ==========

With the fault of ``HANDOFF_SDC_FAULT=budget`` planted and the check's steps run on run R11's views, the check failed on the top's setup at SS, which moved from +8.14 ps to +7.14 ps, and at TT, which moved from +137.19 ps to +136.19 ps.

Lane abstract
~~~~~~~~~~~~~

The top's sign-off timing reads each lane from its Liberty view, and ``make check-lane-abstract`` compares that with the flat timing of both levels on the lane-to-channel paths: from the lanes' outputs into the top's channel registers, and from the channel registers into the lanes' inputs.
It times both in functional mode at each corner, reports the worst slack of each kind and the difference, and fails when they differ by more than 10 ps.
In run R11 it passes, with every difference within 6.4 ps:

======  ================  ======  =========  ===========  ==========
Corner  Paths             Check   Flat       Abstract     Difference
======  ================  ======  =========  ===========  ==========
SS      lane to channel   setup   +402.1 ps  +398.2 ps    -3.9 ps
SS      lane to channel   hold    +48.7 ps   +55.0 ps     +6.3 ps
SS      channel to lane   setup   +289.6 ps  +296.0 ps    +6.4 ps
SS      channel to lane   hold    +137.4 ps  +132.0 ps    -5.4 ps
TT      lane to channel   setup   +543.6 ps  +541.8 ps    -1.8 ps
TT      lane to channel   hold    +35.4 ps   +37.1 ps     +1.7 ps
TT      channel to lane   setup   +471.9 ps  +476.3 ps    +4.4 ps
TT      channel to lane   hold    +75.2 ps   +71.6 ps     -3.6 ps
FF      lane to channel   setup   +605.2 ps  +604.3 ps    -0.9 ps
FF      lane to channel   hold    +20.5 ps   +20.7 ps     +0.2 ps
FF      channel to lane   setup   +568.8 ps  +572.7 ps    +3.9 ps
FF      channel to lane   hold    +37.1 ps   +34.1 ps     -3.0 ps
======  ================  ======  =========  ===========  ==========

The largest difference is on the setup of lane 4's ``frag_grant`` input at SS, where the abstract reads 6.4 ps more slack than flat timing.
The lane-to-channel hold path with the least slack runs from lane 5's ``u_link.frag_data[59]`` register into its channel stage (``u_link5_stage0.east_out[60]``) at TT and FF, at +20.5 ps flat at FF.
At SS it runs from lane 0's ``stat_frag_word`` register into ``u_stage0.stat_held[1]``, at +48.7 ps flat.

The lane's Liberty views are written by the corrected writer of ``flow/lane/views.tcl`` (``LANE_VIEW_WRITER=corrected``, the flow's setting).
It starts from the model of ``write_timing_model`` and corrects four faults of that model:

- The constraints' 10 fF output load is cleared before the parasitics are read, so the clock-to-output tables count only the load that the top adds.
- Every output gets an early clock-to-output arc beside the late one, so that hold is not timed on the latest arrival.
- The setup and hold requirements of the data inputs are timed with the lane's own derates.
- These requirements are given at clock slews of 0, 40 and 80 ps and data slews of 0 to 320 ps, not at 0 ps slew alone.

The two clock-to-output arcs of an output belong to the cell mode ``arrival`` (values ``late`` and ``early``).
Set no mode, so that the timer keeps both arcs and takes the later for setup and the earlier for hold.
Neither the check nor the top's sign-off timing sets one, and in run R11 the check's hold path at FF takes 199.1 ps from lane 5's ``clk`` pin to ``frag_data[59]`` on the early arc (the falling tables of the FF view start at 198.9 ps on the early arc and 210.0 ps on the late arc).
