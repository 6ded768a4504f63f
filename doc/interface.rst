Dateline-EC interface
=====================

This page gives every port of both levels and every register, with what you see at them.
The coding rules, bitstream format and framing rules that the values follow are in :doc:`spec`.

Top ports
---------

Every functional port is registered at the block edge.
The scan ports are not registered.

Clocks and resets
~~~~~~~~~~~~~~~~~

==================  =====  =====  ==============================================
Port                Dir    Bits   Description
==================  =====  =====  ==============================================
``clk``             in     1      core clock, 1,066.7 MHz
``rst_n``           in     1      core reset, active low, synchronous to ``clk``
``s_axil_aclk``     in     1      register clock, ``clk`` divided by two
``s_axil_aresetn``  in     1      register reset, active low, synchronous to ``s_axil_aclk``
==================  =====  =====  ==============================================

Latent stream (AXI4-Stream slave, ``clk``, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====  ==============================================
Port                Dir    Bits   Description
==================  =====  =====  ==============================================
``s_axis_tvalid``   in     1      beat valid
``s_axis_tready``   out    1      beat accepted when both are high; from a register
``s_axis_tdata``    in     128    eight symbols, symbol 0 in bits 15:0
``s_axis_tlast``    in     1      last beat of a tile
``s_axis_tuser``    in     1      first beat of a frame
==================  =====  =====  ==============================================

``s_axis_tready`` is low in these cases:

- while the core is in reset
- while ``CTRL.ENABLE`` is 0, after the current tile and except for the beats before the first frame, which are always taken and discarded
- while no lane can take the next tile
- while the intake fills a short tile with zero beats (256 - n cycles for a tile of n beats)
- for up to two cycles at a ``tuser`` beat, while the intake closes the frame or discard run before it
- while a ``tuser`` beat waits for a frame context

Beats are otherwise taken at one a cycle.

Bitstream (AXI4 write master, ``clk``, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====  ==============================================
Port                Dir    Bits   Description
==================  =====  =====  ==============================================
``m_axi_awvalid``   out    1
``m_axi_awready``   in     1
``m_axi_awaddr``    out    40     multiple of 16
``m_axi_awlen``     out    8      beats minus one, at most 15
``m_axi_awsize``    out    3      always 4 (16 bytes)
``m_axi_awburst``   out    2      always 1 (INCR)
``m_axi_awcache``   out    4      always 4'b0011 (bufferable, modifiable)
``m_axi_awprot``    out    3      always 3'b000
``m_axi_wvalid``    out    1
``m_axi_wready``    in     1
``m_axi_wdata``     out    128
``m_axi_wstrb``     out    16     0xFFFF, or 0xFF00 on the first beat of an odd group
``m_axi_wlast``     out    1
``m_axi_bvalid``    in     1
``m_axi_bready``    out    1
``m_axi_bresp``     in     2      OKAY (0) or any error, which sets the tile's error flag
==================  =====  =====  ==============================================

The write master uses one ID, so it has no ID ports and responses return in order.
At most eight bursts are outstanding.
Write data of a burst may come before, with or after its address, in the same order as the addresses.
The order of bursts between tiles is free, and within a tile every data burst comes before the header.

Registers (AXI4-Lite slave, ``axil_clk``, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ==============================================
Port                   Dir    Bits   Description
=====================  =====  =====  ==============================================
``s_axil_awvalid``     in     1
``s_axil_awready``     out    1
``s_axil_awaddr``      in     12     byte address, bits 1:0 ignored
``s_axil_wvalid``      in     1
``s_axil_wready``      out    1
``s_axil_wdata``       in     32
``s_axil_wstrb``       in     4      byte enables of the RW and RW1C registers; a ``COMMIT`` write ignores them
``s_axil_bvalid``      out    1
``s_axil_bready``      in     1
``s_axil_bresp``       out    2      OKAY (0) or SLVERR (2)
``s_axil_arvalid``     in     1
``s_axil_arready``     out    1
``s_axil_araddr``      in     12
``s_axil_rvalid``      out    1
``s_axil_rready``      in     1
``s_axil_rdata``       out    32
``s_axil_rresp``       out    2      always OKAY; unmapped addresses read 0
``irq``                out    1      level, ``IRQ_STATUS & IRQ_ENABLE`` not zero; ``axil_clk``
=====================  =====  =====  ==============================================

The slave takes one write and one read at a time.
A write needs both its address and its data, which may come in either order or together.
Its response follows at least one cycle after both have been taken.
A read and a write in flight at once are independent, and a read of a register in the cycle that a write to it is answered returns either value.
While ``s_axil_aresetn`` is low, ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low.
An access in the first cycle after the reset ends is served normally.
A write to a read-only or unmapped address is answered OKAY and has no effect.

Scan
~~~~

==================  =====  =====  ==============================================
Port                Dir    Bits   Description
==================  =====  =====  ==============================================
``scan_en``         in     1      shift enable, held at 0 in functional mode
``scan_in``         in     8      chain inputs
``scan_out``        out    8      chain outputs; 0 before scan insertion
==================  =====  =====  ==============================================

Registers
---------

=======  ==================  =======  ==================================================================
Offset   Name                Access   Fields
=======  ==================  =======  ==================================================================
0x000    ``ID``              RO       0x4454_4543
0x004    ``CTRL``            RW       bit 0 ``ENABLE``
0x008    ``STATUS``          RO       bit 0 ``CORE_RESET``, bit 1 ``IDLE``, bit 2 ``DISABLE_ACK``,
                                      bits 6:4 frames in flight.
                                      ``DISABLE_ACK`` is 1 once the intake has stopped after the last
                                      clear of ``CTRL.ENABLE`` (by a write of 0 or by ``s_axil_aresetn``),
                                      and 0 from a write of ``ENABLE`` = 1 until then.
                                      An acknowledge that left the intake before it saw the last write
                                      of ``ENABLE`` = 1 does not count.
0x00C    ``IRQ_STATUS``      RW1C     bit 0 ``FRAME_DONE``, bit 1 ``WRITE_ERROR``, bit 2 ``FRAMING``
0x010    ``IRQ_ENABLE``      RW       bits 2:0, as ``IRQ_STATUS``
0x020    ``NEXT_BASE_LO``    RW       bits 31:8 base bits 31:8; bits 7:0 read 0
0x024    ``NEXT_BASE_HI``    RW       bits 7:0 base bits 39:32
0x028    ``NEXT_STRIDE``     RW       bits 23:8 stride in bytes, bits 23:8; other bits read 0
0x02C    ``NEXT_TILES``      RW       bits 15:0 tiles per frame
0x030    ``COMMIT``          WO       write with bit 0 set: commit the next-frame set; reads 0
0x034    ``TBL_ADDR``        RW       bits 9:0 table address; adds one after each accepted table write
0x038    ``TBL_DATA_LO``     RW       entry bits 31:0
0x03C    ``TBL_DATA_HI``     RW       entry bits 63:32; a write also writes the table entry
0x040    ``FRAMES_DONE``     RO       frames done since ``rst_n``
0x044    ``TILES_DONE``      RO       tile headers written with an OKAY response
0x048    ``DROPPED``         RO       discarded tiles and discard runs
0x04C    ``WRITE_ERRORS``    RO       write responses that were not OKAY
0x100    ``LANE_SYMBOLS0``   RO       symbols read by lane 0; lane ``i`` at 0x100 + 8i
0x104    ``LANE_BYTES0``     RO       fragment bytes written into the FIFO of lane 0; lane ``i`` at 0x104 + 8i
=======  ==================  =======  ==================================================================

All registers reset to 0.
Counters are 32 bits, wrap at 2^32, live in the ``clk`` domain and reset with ``rst_n``.
You read them as levels.
The counters share one adder that serves each of them every 16 cycles, so a count can be up to 18 ``clk`` cycles behind its events.
The interrupt is not delayed.
A ``COMMIT`` write is answered once the intake holds the new set, about 22 ``clk`` cycles after the write is taken.

Requests that meet
~~~~~~~~~~~~~~~~~~

=====================================================================  =================================================================
Case                                                                   Outcome
=====================================================================  =================================================================
``COMMIT`` and a ``tuser`` beat in one cycle                           The beat latches the set committed before; the new set waits for the next ``tuser`` beat.
Next-frame register write, no commit                                   No effect on any frame until ``COMMIT``.
Commit with stride below 512 or tile count 0                           SLVERR; the committed set is unchanged.
Table write while idle                                                 OKAY; the entry reaches all six lanes before any later tile.
Table write while ``STATUS.IDLE`` is 0                                 SLVERR; no lane is written and ``TBL_ADDR`` does not change.
Table write while the core is in reset                                 SLVERR, as above, from the second ``clk`` edge that samples ``rst_n`` low.
Idle table write at the first ``clk`` edge that samples ``rst_n`` low  OKAY; the entry is held and reaches all six lanes when the core leaves reset, before any tile. It is dropped if both resets are low at the same time before then.
``CTRL.ENABLE`` cleared while a tile arrives                           The tile completes and is encoded; ``DISABLE_ACK`` follows it.
``IRQ_STATUS`` write and a new event at once                           The event wins and its bit stays set.
Frame-done event while ``s_axil_aresetn`` low                          Lost to the interrupt; ``FRAMES_DONE`` still counts it.
``rst_n`` during a burst                                               The burst is abandoned; the NoC port resets with ``rst_n``.
``s_axil_aresetn`` during a frame                                      Tiles in flight complete with their own settings.
Access in the first cycle after either reset                           Served normally.
Packer or state writer meets a FIFO group read                         The write waits one cycle in a register; the read yields.
=====================================================================  =================================================================

Lane ports
----------

All functional inputs are registered inside the lane and all outputs come from registers.
The top drives each lane's inputs from a channel register stage.

=====================  =====  =====  ======  ==============================================
Port                   Dir    Bits   Edge    Description
=====================  =====  =====  ======  ==============================================
``clk``                in     1      north   core clock
``rst_n``              in     1      north   reset from the top's reset pipeline
``in_valid``           in     1      north   beat for this lane
``in_data``            in     128    north   beat, eight symbols
``in_last``            in     1      north   beat 255 of a tile
``tbl_valid``          in     1      north   table write
``tbl_addr``           in     10     north   table address
``tbl_data``           in     64     north   table entry
``stat_sym_read``      out    1      north   pulse for each symbol-buffer read
``stat_frag_word``     out    1      north   pulse for each word fragment written into the FIFO
``stat_frag_state``    out    1      north   pulse for each state fragment written into the FIFO
``stat_release``       out    1      north   pulse when a symbol-buffer half is released
``frag_ready``         out    1      south   pulse for each complete group
``frag_ready_state``   out    1      south   with ``frag_ready``: the group is a state group
``frag_ready_count``   out    6      south   with ``frag_ready``: fragments in the group, 1 to 32
``frag_ready_words``   out    13     south   with ``frag_ready`` of a state group: words of the tile, 0 to 4,096
``frag_grant``         in     1      south   pulse: send the oldest complete group not yet sent
``frag_valid``         out    1      south   fragment valid
``frag_data``          out    64     south   fragment
``frag_last``          out    1      south   last fragment of the group
``frag_state``         out    1      south   fragment belongs to a state group
``scan_en``            in     1      north   shift enable
``scan_in``            in     4      north   chain inputs
``scan_out``           out    4      north   chain outputs; 0 before scan insertion
=====================  =====  =====  ======  ==============================================

A lane takes a beat in every cycle in which ``in_valid`` is high.
The intake sends the 256 beats of a tile in order, with ``in_last`` on beat 255, and starts a tile only when the lane has a free half.
After reset both halves are free.
Each ``stat_release`` pulse frees one half.

The event outputs have a fixed delay from the events they mark, the same for the read and the fragment writes.
``stat_sym_read`` pulses for every symbol read, 2,048 per tile, and ``stat_frag_word`` and ``stat_frag_state`` for every fragment written.

While the lane is in reset all its outputs are 0, and it ignores ``in_valid``, ``tbl_valid`` and ``frag_grant``.
