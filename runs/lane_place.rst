Lane placement
==============

Runs L1 and L2 took the lane from synthesis through floorplan, grid, global placement (timing-driven), repair and detailed placement, with every flip-flop swapped to its scan twin and the four chains stitched by location.
Timing is at SS with 5% OCV on cells and nets, 10% on the macros and 28 ps of setup uncertainty, with ideal clocks.

.. image:: pictures/lane_place_48.png
   :width: 400

L1, 32 states
-------------

The first placement of an earlier RTL missed by 485 ps because the final adder of the state update was mapped as a ripple chain.
The synthesis script now maps carry trees on every pass, and the multiplier was re-pipelined in the RTL after a later version missed by 64 ps in its cycle 5 stage.
The run then met setup with 8.4 ps to spare, at 54.1% utilization on a core of 135.2 x 127.4 um.

The trial synthesis gave 15,097 cells at 32 states, against the planned 24,000.
The state file is the only part that grows with ``NUM_STATES`` (14,268 cells at 16 states, 15,908 at 48), so the setting was raised to 48, the nearest to the plan.
The rest of the gap comes from the table, symbol buffer and FIFO being macros.

L2, 48 states
-------------

From ``build/dateline_lane/reports/place.txt``::

   worst setup slack      11.0 ps
   total negative          0.0 ps
   worst hold slack        9.0 ps
   core                17249.7 um2
   utilization            53.8 %
   cells                 17179 (taps 2895, macros 12 apart)
     LVT                 16913   98.5 %
     RVT                   266    1.5 %
     SLVT                    0    0.0 %
   scan flip-flops        3571

The worst path runs from the update's carry-save rows (``u_update.sum_rows[34]``) through the final 32-bit add into a state-file register, 18 cells.
Hold at FF misses by 15.8 ps at the symbol buffers' ``wd_in`` pins, which is left to hold repair after the clock tree.

=====================  =========  =========
Figure                 L1         L2
=====================  =========  =========
States                 32         48
Cells after synthesis  15,085     15,896
Flip-flops             3,057      3,571
Utilization, placed    54.1%      53.8%
WNS at SS              +8.4 ps    +11.0 ps
=====================  =========  =========

Not checked in these runs: the clock tree, routing, congestion, IR drop and hold after repair.
The macro figures rest on their typical-only views and are estimates.
