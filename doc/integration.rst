Integration notes
=================

Dateline-EC is delivered as one hardened block, ``dateline_top``, which contains six placements of the hardened lane ``dateline_lane``.
This page tells you what the SoC must provide around the block and how the lane is arranged inside it.
The ports and registers are in :doc:`interface`, and the behaviour behind them in :doc:`spec`.

Clocks and resets
-----------------

You must deliver ``s_axil_aclk`` as ``clk`` divided by two, with rising edges aligned.
The two clock ports may arrive at most 20 ps apart, and the block's constraints already count that skew between the clocks.
No synchronizer sits between the two domains, so a clock that is not derived from ``clk`` cannot be used.

============================  ===============================  ==========================================
Reset                         Minimum length                   Note
============================  ===============================  ==========================================
``rst_n``                     16 ``clk`` cycles                also resets the NPU stream and NoC ports
``s_axil_aresetn``            4 ``s_axil_aclk`` cycles         registers and interrupt only
============================  ===============================  ==========================================

Both resets are synchronous and active low.
Drive the NPU stream's and the NoC port's ARESETn from the same ``rst_n``, because the block abandons a burst in progress when it is reset.
``STATUS.CORE_RESET`` tells software when the core has left reset.

Programming
-----------

A typical start sequence is:

1. Wait for ``STATUS.CORE_RESET`` to read 0 and ``STATUS.IDLE`` to read 1.
2. Write ``TBL_ADDR`` once, then the 1,024 entries as ``TBL_DATA_LO`` and ``TBL_DATA_HI`` pairs.
   The address advances after each accepted entry.
3. Write ``NEXT_BASE_LO``, ``NEXT_BASE_HI``, ``NEXT_STRIDE`` and ``NEXT_TILES``, then ``COMMIT``.
4. Set ``IRQ_ENABLE`` and then ``CTRL.ENABLE``.
5. For the next frame, write the next-frame registers and ``COMMIT`` at any time after the current frame's first beat has been accepted.

To change the tables, clear ``CTRL.ENABLE``, wait for ``STATUS.IDLE``, write the entries and set the enable again.
A table write at any other time is answered with SLVERR and changes nothing.

Size the stride for the worst tile you expect.
A slot of stride ``S`` holds ``S - 256`` bytes of words, and a tile that needs more is cut and flagged.
Realistic latents need a few bits a symbol, about 1 KB a tile at 4 bits.
The largest tile that the coder can produce, all escapes at the narrowest table, needs 3,568 words at 48 states, so a stride of 7,424 bytes never cuts.

Floorplan and pins
------------------

The block is about 1,005 um by 162 um.
Its long edges face the NPU cluster and the ISP and hold no pins.
The latent stream pins are on the west edge.
On the east edge, from north to south, you find the clocks, resets and scan pins, then the AXI4-Lite pins and ``irq``, then the write master.
Signals use layers up to M7, and M8 and M9 carry the block's power straps.

Lane arrangement
~~~~~~~~~~~~~~~~

The six lanes stand in one row, ``u_lane0`` at the west end next to the intake and ``u_lane5`` at the east end next to the crossbar.
Lane 0 is therefore the farthest from the write master and has three link stages, and lane 5 has one.

Inside a lane the data flows from north to south.

=======================  ===============================================  =====================
Macro                    Place                                            Orientation
=======================  ===============================================  =====================
Symbol buffer half 0     west edge, flush with the north edge of the core  MY, pins east
Symbol buffer half 1     east edge, flush with the north edge              R0, pins west
Table banks 0 to 3       west column of the centre, north to south         MY, pins east
Table banks 4 to 7       east column of the centre, north to south         R0, pins west
FIFO banks 0 and 1       flush with the south edge, under the columns      MY and R0, pins facing
=======================  ===============================================  =====================

Bank ``k`` holds scale tables ``4k`` to ``4k + 3`` (table address bits 9:7).
The two table columns face each other across a 19.4 um channel that holds the eight-way mux and the entry register, so no bank output runs farther than about 45 um.
The state file, multiplier and packer lie between the columns and the FIFO banks.

Lane pin order
~~~~~~~~~~~~~~

The lane's pins are on M5, on its north and south edges only.

=======  ===========================================================================================
Edge     Order, west to east
=======  ===========================================================================================
North    ``scan_en``, ``scan_in[3:0]``, ``in_valid``, ``in_last``, ``in_data[0..127]``, ``rst_n``,
         ``clk``, ``tbl_valid``, ``tbl_addr[0..9]``, ``tbl_data[0..63]``, ``stat_sym_read``,
         ``stat_frag_word``, ``stat_frag_state``, ``stat_release``, ``scan_out[3:0]``
South    ``frag_grant``, ``frag_ready``, ``frag_ready_state``, ``frag_ready_count``,
         ``frag_ready_words``, ``frag_valid``, ``frag_last``, ``frag_state``, ``frag_data[0..63]``,
         centred under the FIFO banks
=======  ===========================================================================================

The intake bus and table broadcast enter from the north channel, and the fragment link leaves into the south channel, so neither crosses the lane.

Power
-----

The lane has M1 and M2 rails and M5 and M6 straps, with its supply pins on the M6 straps.
The top adds M7, M8 and M9 straps, joins the lanes from above and brings its supply pins out on M9.
The static IR-drop limit of 3% per rail is shared as 1% inside a lane and 2% at the top.

Hand-off views
--------------

``make`` builds the views of both levels under ``build/``.
At present the flow reaches placement, so the views are the synthesized netlists, the placed databases, the constraints by mode and the lane abstract (LEF and one Liberty model per corner from the placed lane).
GDS, routed netlists and parasitics follow once the clock tree and routing stages exist.
