Top placement
=============

Runs T1 to T3 placed the top with the six lanes as macros from the lane's abstract, on a die of about 935 x 152 um (6.1 to 1).
Timing is at SS with OCV and ideal clocks.

.. image:: pictures/top_place_1.png
   :width: 900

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
