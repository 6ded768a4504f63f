Top placement
=============

Runs T1 to T3 placed the top with the six lanes as macros from the lane's abstract, on a die of about 935 x 152 um (6.1 to 1).
Timing is at SS with OCV and ideal clocks.

.. image:: pictures/top_place_2.png
   :width: 900

The picture is run T4.
Run T3 looked the same at the ends, with the intake's control logic spread along the north channel (``pictures/top_place_1.png``).

T1, stand-in lane view
----------------------

The first top RTL gave 39,081 cells, and placement missed by 487.9 ps on 1,087 endpoints.
The worst paths ended in the tile queues and the merge crossbar's group queues after 30 levels of logic, and crossed lane 5 three times between the two channels because the placer split the tile-queue logic between them.
The RTL was then cut to 27,926 cells (shared counter adder, one-hot reads, three-deep tile queues, no per-lane group queues) and the queue logic simplified.

T2 and T3, real lane view
-------------------------

T2 still missed by 419.1 ps, now in the skid buffer at the west end.
The whole intake (framing state, frame-context flags, the skid buffer's valid) had been placed 600 um east of its ports, between the north-channel stages, so the skid buffer's spare-entry enable ran out and back along the channel.
T3, after the RTL's later edits, is at -339.1 ps on 30 endpoints.
From ``build/dateline_top/reports/worst_paths.txt``::

   slack_ps depth  wire_um failing  start -> end
     -339.1    10      905       4  scan_in[3] -> u_lane0/scan_in[3]
     -260.0     8      763       4  scan_in[7] -> u_lane1/scan_in[3]
     -138.5     7      624       4  scan_in[3] -> u_lane2/scan_in[3]
      -95.6     7      721       1  s_axis_tvalid -> u_stream.out_valid
      -30.9    12      352       4  m_axi_wready -> u_merge.bursts_in_use[3]

Three causes remain.
The scan inputs run straight from the east edge to the lanes, because the top's chains are not stitched yet, so each lane's chain input should come from a top flip-flop near it.
The intake is still placed far from the west edge.
``m_axi_wready`` and ``m_axi_awready`` feed logic directly, although every functional port must be registered at the edge.

=====================  ===========  ==========  ==========
Figure                 T1           T2          T3
=====================  ===========  ==========  ==========
Top cells, synthesis   39,081       27,926      27,920
WNS at SS              -487.9 ps    -419.1 ps   -339.1 ps
TNS                    -285,094 ps  -151,135    -3,065 ps
Failing endpoints      1,087        not kept    30
=====================  ===========  ==========  ==========

A region fence of the whole intake made global placement diverge (GPL-0307) at densities of 0.6 and 0.8 and is not in the flow.
Three slew violations remain after repair (the worst 477 ps against 320 ps).
Not checked: the clock tree, routing, congestion, hold after repair and IR drop.
Every figure through a lane pin rests on the lane's placed, ideal-clock view and is an estimate.

T4, registers placed by the data flow
-------------------------------------

Each of the three causes of T3 was fixed at its source.

- The top's chains are now stitched on the placed database through the 24 lane chains, so each lane's ``scan_in`` is driven by a top register next to it.
  The eight chains hold 4,187 to 4,191 flip-flops, and each ends with its 31 or 32 ``s_axil_aclk`` flip-flops behind one lock-up latch.
- The intake had not been pulled east by its own logic.
  Six north-channel buses pass through all six stages without touching a lane pin, so global placement gathered every stage's copy into one cluster at x 640 to 880, and the intake's control (about 70 nets into that cluster, five into the skid buffer) followed it.
  A fence of the intake diverged because the flat netlist names no logic cell after its unit, so unfenced logic piled up at the fence edge.
  The flow now places the intake's 546 registers at the stream pins, each stage's registers over its lane and the link stages along the south channel, holds them through global placement and releases them to repair and legalization.
- ``m_axi_awready`` and ``m_axi_wready`` enter register slices on the AW and W channels.

The reset that stops ``s_axis_tready`` in the second cycle of a core reset crosses the die in one cycle, so it now has its own copy of the port register, read only by the skid buffer (+88.7 ps).
Placement repair had built ``scan_en`` as a chain of about 75 buffers, which missed shift setup by 1,861 ps, so a script rebuilds it as a tree by location (560 buffers, shift setup +4,805 ps at SS).

From ``build/dateline_top/reports/place.txt`` and ``worst_paths.txt``::

   worst setup slack       4.8 ps
   total negative          0.0 ps
   worst hold slack       11.3 ps
   utilization            81.1 %
   scan flip-flops       12089

   slack_ps depth  wire_um  start -> end
        4.8    14      475  u_write_master.data_entry[46] -> u_merge.bursts_in_use[1]
        6.2    14      301  u_merge.bursts_in_use[2] -> u_merge.pick_context[1]

=====================  ==========  ==========
Figure                 T3          T4
=====================  ==========  ==========
WNS at SS              -339.1 ps   +4.8 ps
TNS                    -3,065 ps   0
Failing endpoints      30          0
Stream ports, slack    -95.6 ps    +276 ps
Shift setup at SS      not timed   +4,805 ps
=====================  ==========  ==========

Global placement does not repeat exactly with four threads: the last five runs of T4's flow gave +4.8 to +18.2 ps, all with TNS 0.
The worst paths are now in the east units, where the crossbar and tile queues spill into the south channel.
If they fail after the clock tree, a register on the merge's burst-retire and buffer-advance signals frees a burst buffer one cycle later.
Hold was not repaired: with ideal clocks it is -0.9 ps at FF in func and -20.9 ps at FF in shift, behind the stream pins.

T5, frozen RTL on the early lane views
--------------------------------------

T5 is the first top built on the early lane abstract, written from the lane's globally routed database (run L4) with its clock tree propagated, and on the frozen RTL.
Its scan-enable buffers now have nets of their own names; before, each buffer and its output net shared a name, which every simulator and the parasitics reader rejected.
Synthesis gave 28,601 cells, and placement met setup at SS with +11.2 ps (TNS 0) and hold with +11.2 ps, with ideal clocks, at 81.1% utilization of the channels.

.. image:: pictures/top_place_3.png
   :width: 900

Not run yet: the top's clock trees, routing, and any check after placement.

T6, clock trees and the first global routes
-------------------------------------------

T6 took the top through its clock trees to global route, on the lane's final views of L5 (the L8 views, with the same pins and grid, came later).
The clock trees built and balanced: channel registers within -17.9 to +5.4 ps of their lane's registers at SS, and ``axil_clk`` within 2.1 ps of the ``clk`` registers that exchange data with it, on placement estimates.
Global routing did not converge. The first try, after repair at SS and FF, stopped after 50 rounds::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

at an overflow of 45,066. Four causes were found, one after another, each with short global routes of three rounds (``-allow_congestion``) from the clock tree database.

The global router never routes over a lane.
   With every net but four removed, a net from the north channel to the south channel at x 767 um went round through the 4.3 um gap between lanes 4 and 5, even with the lane's obstructions deleted from its master in memory, and went straight over lane 5 on M7 once the lane instance was deleted.
   FastRoute thus blocks every layer over a hard block, M7 included, although the lane's abstract obstructs M1 to M6 only. The CUGR router (``-use_cugr``) does route over the lane on M7, but on the whole top it left 16,064 nets with overflow.
   The top's signals therefore cross a lane only through the gaps, and run east and west only in the channels.

The east units spilled into the channels.
   The placer drew the merge and the tile queues toward the links' last stages, which stood in the south channel up to 260 um west of the east region, and the counters toward the event bits in the north channel.
   Soft blockages over both channels along lanes 3 to 5 pushed them instead into the channels over lanes 0 to 2 (setup -840 ps, overflow 99,237), because the east region was full at the placer's density and padding.

The east region was too small.
   The intake needs less than its 30 um, so the intake region now has 20 um and the east region 70 um, on the same die.

The links ended outside the east region.
   Stage j of a link with n stages now sits (j + 1/2)/(n - 1/2) of the way from its lane's fragment pins to a point 30 um inside the east region.
   The last stage of every link is then in the east region, the east units stay there, and the first segment, which has only the lane's half-period port budget, is the shortest (100 to 240 um).
   The clock tree stage sorts link registers by where they sit, and puts back on its leaf one clock gate of the intake that the tree builder left without a net.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup at SS after placement
     - Overflow after three rounds
   * - Soft blockage in the south channel, east region 60 um
     - +4.0 ps
     - 23,613 (adjustments 0.10 and 0.30)
   * - Soft blockages in both channels, east region 60 um
     - -839.6 ps
     - 99,237 (0.15 and 0.30)
   * - Both blockages, east region 70 um
     - -791.4 ps
     - 550,958 (0.15 and 0.30)
   * - No blockage, links end at the east region's edge
     - +47.7 ps
     - 24,126 (0.15 and 0.30)
   * - No blockage, links end 30 um inside the east region (commit 3d8e776)
     - +46.0 ps
     - 15,868 (0.15 and 0.30), 9,260 (0.05 and 0.20)

The overflow that is left lies in the south channel under lane 5, x 800 to 865 um, where all six links, 88 registers wide each, run side by side into the east region: about 530 nets against about 560 horizontal tracks on M2, M4 and M6 in 11.9 um, less the grid's straps.
The top's global route stage now leaves 5% of M3 to M7 and 20% of M2 for pin access, since the channels hold few cells.
A 50-round route at those settings took 33 minutes and ended at 12,830, worse than after three rounds, so more rounds do not settle it::

   M2             1033612        487785           47.19%             8 /  1 / 5620
   M4             1209982        451628           37.33%            16 /  0 / 1653
   M6              788056        125044           15.87%            14 /  0 / 1017
   Total          6535905       1547094           23.67%            38 / 14 / 12830

A region adjustment of 0 over the south channel under lanes 4 and 5 made it worse (13,288 after three rounds).
With no adjustment on any layer, which leaves nothing for pin access, three rounds still ended at 4,103, so the channel is short of tracks whatever the settings.

The router's blocking of the lanes comes from their master's type.
With the same two-pin test net, the route went straight over lane 5 on M7 once the lane's master was given the type COVER, and still went round through the gap with its power pin shapes deleted or with the type BLOCK_BLACKBOX.
The global route stage therefore takes block masters as COVER while it routes, when OVER_BLOCKS=1 (the top's setting), and gives them back their type before it writes the database, so that the obstructions on M1 to M6 alone count.
Three rounds then ended at 5,739 in place of 9,260, with M7 offering 3.0 million resources in place of 0.77 million, and every overflow left is horizontal, in the south channel and over lane 5 at x 800 to 865 um::

   M6              799987        150835           18.85%             8 /  0 / 4493
   M7             3025702          9833            0.32%             1 /  2 /  5
   Total          8824468       1367988           15.50%            19 / 11 / 5739

That setting was tried only in three-round routes from the clock tree database, and the detailed router has not yet been seen to follow guides over a lane.
Some links must therefore leave the south channel before lane 5.
With the last stages of links 0 to 2 placed at the north end of the east region, those links go up over the lanes on M7 and east along the north channel, and three rounds ended at an overflow of 10, all on M6, with placed setup at +54.4 ps (commit of this record)::

   M6              799987        131681           16.46%             1 /  0 / 10
   M7             3025702         22986            0.76%             0 /  0 /  0
   Total          8824374       1440225           16.32%             1 /  0 / 10

.. image:: pictures/top_place_t6.png
   :width: 900

Not run yet: the top's repair at global route, detailed route, fill, GDS, the final views, and every sign-off check after placement.
The top's global route stage on this placement (commit 9488948, ``make top``) repaired setup at SS and hold at SS and FF (1,151 hold buffers, with some hold endpoints left within the 8 ps margin, RSZ-0064), and its 50-round route ended at 14 overflows::

   Total          8824349       1476264           16.73%             1 /  1 / 14
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Letting that route end with congestion does not help, because the incremental route after it then stops with ``[ERROR GRT-0232] Routing congestion too high``.
The next step is to clear those 14 overflows before the stage's repair, then detailed route, fill and GDS.
