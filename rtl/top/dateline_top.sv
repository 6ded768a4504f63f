// Dateline-EC top level

module dateline_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,

  // Latent stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  // Bitstream
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  // Registers
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Reset ports
  logic core_rst_n;
  logic stream_stop;
  logic axil_rst_n;
  logic intake_rst_n;
  logic core_ready;

  // Latent stream skid buffer and intake
  logic         head_valid;
  logic [129:0] head;
  logic         head_pop;
  logic         intake_accept;

  // Register levels
  logic        enable;
  logic [63:0] next_settings;
  logic        commit_toggle;
  logic        table_toggle;
  logic [9:0]  table_addr;
  logic [63:0] table_data;
  logic        commit_seen;
  logic        commit_gen;
  logic        commit_echo;
  logic        disable_ack;
  logic        idle_core;

  // Channel ends
  logic        east_tbl_valid;
  logic [9:0]  east_tbl_addr_n;
  logic [63:0] east_tbl_data_n;
  logic [16:0] east_commit;
  logic [1:0]  east_enable;
  logic [9:0]  east_pulse;
  logic [30:0] east_record;
  logic [17:0] east_stat;

  // Frame contexts and tile records
  logic        open_gen;
  logic [47:0] open_settings;
  logic        tile_valid;
  logic [2:0]  tile_lane;
  logic [1:0]  tile_context;
  logic [15:0] tile_index;
  logic        tile_short;
  logic [31:0] tile_slot;
  logic [63:0] strides;
  logic [27:0] group_limits;
  logic [63:0] numbers;
  logic [3:0]  freed;
  logic        frame_done;
  logic        dropped_event;
  logic        framing_event;
  logic [2:0]  in_flight;

  // Tile queues
  logic [5:0]   queue_push;
  logic [11:0]  queue_grant_slot;
  logic [11:0]  queue_grant_context;
  logic [35:0]  queue_group_index;
  logic [5:0]   queue_group_valid;
  logic [5:0]   queue_group_state;
  logic [35:0]  queue_group_count;
  logic [5:0]   queue_header_ready;
  logic [11:0]  queue_header_slot;
  logic [5:0]   queue_response;
  logic [5:0]   queue_popped;
  logic [11:0]  queue_popped_context;
  logic [575:0] queue_slots;
  logic [287:0] queue_indexes;
  logic [35:0]  queue_contexts;
  logic [17:0]  queue_shorts;
  logic [233:0] queue_words;
  logic [17:0]  queue_cuts;
  logic [17:0]  queue_errors;
  logic [5:0]   queue_empty;

  // Fragment links at the east end
  logic [5:0]   link_ready;
  logic [5:0]   link_ready_state;
  logic [35:0]  link_ready_count;
  logic [77:0]  link_ready_words;
  logic [5:0]   link_valid;
  logic [383:0] link_data;
  logic [5:0]   link_last;
  logic [5:0]   link_grant;

  // Crossbar and write master
  logic [5:0]   grant_select;
  logic         grant_state;
  logic         grant_cut;
  logic [5:0]   header_pick;
  logic         burst_retire;
  logic         create_valid;
  logic         create_header;
  logic         create_buffer;
  logic [2:0]   create_lane;
  logic [1:0]   create_slot;
  logic [35:0]  create_addr;
  logic [3:0]   create_len;
  logic         create_odd;
  logic [1:0]   buffer_advance;
  logic [255:0] buffer_data;
  logic [9:0]   buffer_available;
  logic [4:0]   state_beats;
  logic         merge_empty;
  logic         response;
  logic [2:0]   response_lane;
  logic [1:0]   response_slot;
  logic         response_header;
  logic         response_error;
  logic         writer_empty;

  // Counters
  logic [31:0]  frames_done;
  logic [31:0]  tiles_done;
  logic [31:0]  dropped;
  logic [31:0]  write_errors;
  logic [1:0]   frame_events;
  logic [1:0]   error_events;
  logic [1:0]   framing_events;
  logic [191:0] lane_symbols;
  logic [191:0] lane_bytes;

  // Lane 0
  logic         lane0_in_valid;
  logic [2:0]   lane0_stat;
  logic         lane0_release;

  // Lane 1
  logic         lane1_in_valid;
  logic [2:0]   lane1_stat;
  logic         lane1_release;

  // Lane 2
  logic         lane2_in_valid;
  logic [2:0]   lane2_stat;
  logic         lane2_release;

  // Lane 3
  logic         lane3_in_valid;
  logic [2:0]   lane3_stat;
  logic         lane3_release;

  // Lane 4
  logic         lane4_in_valid;
  logic [2:0]   lane4_stat;
  logic         lane4_release;

  // Lane 5
  logic         lane5_in_valid;
  logic [2:0]   lane5_stat;
  logic         lane5_release;

  // The crossbar knows a group's kind from its report, and chains are
  // stitched by scan insertion, so these lane outputs are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]        lane_frag_state;
  logic [5:0][3:0]   lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // North channel, eastward from the intake and westward from the east end.
  // The beat data at index 6 and the table entry at index 6 are complements.

  // The bus leaves the last stage only as lane 5's data and last bit
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]        beat_valid;
  logic [6:0][2:0]   beat_lane;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]        beat_last;
  logic [6:0][127:0] beat_data;
  logic [6:0][30:0]  record;
  logic [6:0][17:0]  stat;
  logic [6:0]        west_reset_n;
  logic [6:0]        west_tbl_valid;
  logic [6:0][9:0]   west_tbl_addr;
  logic [6:0][63:0]  west_tbl_data;
  logic [6:0][16:0]  west_commit;
  logic [6:0][1:0]   west_enable;
  logic [6:0][9:0]   west_pulse;
  logic [6:0][5:0]   west_release;

  logic [3:0][86:0] link0_east;
  logic [3:0]       link0_grant;
  logic [3:0][86:0] link1_east;
  logic [3:0]       link1_grant;
  logic [2:0][86:0] link2_east;
  logic [2:0]       link2_grant;
  logic [2:0][86:0] link3_east;
  logic [2:0]       link3_grant;
  logic [1:0][86:0] link4_east;
  logic [1:0]       link4_grant;
  logic [1:0][86:0] link5_east;
  logic [1:0]       link5_grant;

  // Register the resets at the block edge
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // The skid buffer at the west end stops on a copy of the port register,
  // so that its one-cycle path along the die does not hang off the east
  // units' reset tree. The copy holds the complement, so it is not merged.
  always_ff @(posedge clk) begin
    stream_stop <= !rst_n;
  end

  // The register file takes its reset from the port itself, so its ready
  // signals drop at the first edge of the reset. This copy tells the core side.
  always_ff @(posedge s_axil_aclk) begin
    axil_rst_n <= s_axil_aresetn;
  end

  // The intake leaves reset together with the last lane flip-flop
  always_ff @(posedge clk) begin
    intake_rst_n <= west_reset_n[0];
  end

  // Latent stream. The copy of the rst_n port register stops the skid buffer
  // at once, because the intake itself enters reset eight cycles later.
  dl_skid_buffer #(
    .WIDTH (130)
  ) u_stream (
    .clk       (clk),
    .rst_n     (intake_rst_n),
    .scan_en   (scan_en),
    .accept    (intake_accept && !stream_stop),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({s_axis_tuser, s_axis_tlast, s_axis_tdata}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head)
  );

  dl_intake u_intake (
    .clk             (clk),
    .rst_n           (intake_rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head[127:0]),
    .head_last       (head[128]),
    .head_user       (head[129]),
    .head_pop        (head_pop),
    .accept          (intake_accept),
    .enable          (west_enable[0][0]),
    .enable_gen      (west_enable[0][1]),
    .committed_gen   (west_commit[0][16]),
    .committed_tiles (west_commit[0][15:0]),
    .context_freed   (west_pulse[0][3:0]),
    .queue_credit    (west_pulse[0][9:4]),
    .buffer_release  (west_release[0]),
    .beat_valid      (beat_valid[6]),
    .beat_lane       (beat_lane[6]),
    .beat_last       (beat_last[6]),
    .beat_data_n     (beat_data[6]),
    .record          (record[6])
  );

  assign stat[6] = 18'd0;

  // North channel stages, one at each lane. Index 6 is the intake side of
  // the eastward bus and the east side of the westward bus.

  dl_channel_stage #(
    .LANE          (3'd0),
    .BEAT_INVERTED (1'b1)
  ) u_stage0 (
    .clk            (clk),
    .reset_in_n     (west_reset_n[1]),
    .reset_out_n    (west_reset_n[0]),
    .beat_valid_in  (beat_valid[6]),
    .beat_lane_in   (beat_lane[6]),
    .beat_last_in   (beat_last[6]),
    .beat_data_in   (beat_data[6]),
    .beat_valid_out (beat_valid[0]),
    .beat_lane_out  (beat_lane[0]),
    .beat_last_out  (beat_last[0]),
    .beat_data_out  (beat_data[0]),
    .lane_valid     (lane0_in_valid),
    .record_in      (record[6]),
    .record_out     (record[0]),
    .stat_in        (stat[6]),
    .stat_out       (stat[0]),
    .lane_stat      (lane0_stat),
    .tbl_valid_in   (west_tbl_valid[1]),
    .tbl_addr_in    (west_tbl_addr[1]),
    .tbl_data_in    (west_tbl_data[1]),
    .tbl_valid_out  (west_tbl_valid[0]),
    .tbl_addr_out   (west_tbl_addr[0]),
    .tbl_data_out   (west_tbl_data[0]),
    .commit_in      (west_commit[1]),
    .commit_out     (west_commit[0]),
    .enable_in      (west_enable[1]),
    .enable_out     (west_enable[0]),
    .pulse_in       (west_pulse[1]),
    .pulse_out      (west_pulse[0]),
    .release_in     (west_release[1]),
    .release_out    (west_release[0]),
    .lane_release   (lane0_release)
  );

  dl_channel_stage #(
    .LANE (3'd1)
  ) u_stage1 (
    .clk            (clk),
    .reset_in_n     (west_reset_n[2]),
    .reset_out_n    (west_reset_n[1]),
    .beat_valid_in  (beat_valid[0]),
    .beat_lane_in   (beat_lane[0]),
    .beat_last_in   (beat_last[0]),
    .beat_data_in   (beat_data[0]),
    .beat_valid_out (beat_valid[1]),
    .beat_lane_out  (beat_lane[1]),
    .beat_last_out  (beat_last[1]),
    .beat_data_out  (beat_data[1]),
    .lane_valid     (lane1_in_valid),
    .record_in      (record[0]),
    .record_out     (record[1]),
    .stat_in        (stat[0]),
    .stat_out       (stat[1]),
    .lane_stat      (lane1_stat),
    .tbl_valid_in   (west_tbl_valid[2]),
    .tbl_addr_in    (west_tbl_addr[2]),
    .tbl_data_in    (west_tbl_data[2]),
    .tbl_valid_out  (west_tbl_valid[1]),
    .tbl_addr_out   (west_tbl_addr[1]),
    .tbl_data_out   (west_tbl_data[1]),
    .commit_in      (west_commit[2]),
    .commit_out     (west_commit[1]),
    .enable_in      (west_enable[2]),
    .enable_out     (west_enable[1]),
    .pulse_in       (west_pulse[2]),
    .pulse_out      (west_pulse[1]),
    .release_in     (west_release[2]),
    .release_out    (west_release[1]),
    .lane_release   (lane1_release)
  );

  dl_channel_stage #(
    .LANE (3'd2)
  ) u_stage2 (
    .clk            (clk),
    .reset_in_n     (west_reset_n[3]),
    .reset_out_n    (west_reset_n[2]),
    .beat_valid_in  (beat_valid[1]),
    .beat_lane_in   (beat_lane[1]),
    .beat_last_in   (beat_last[1]),
    .beat_data_in   (beat_data[1]),
    .beat_valid_out (beat_valid[2]),
    .beat_lane_out  (beat_lane[2]),
    .beat_last_out  (beat_last[2]),
    .beat_data_out  (beat_data[2]),
    .lane_valid     (lane2_in_valid),
    .record_in      (record[1]),
    .record_out     (record[2]),
    .stat_in        (stat[1]),
    .stat_out       (stat[2]),
    .lane_stat      (lane2_stat),
    .tbl_valid_in   (west_tbl_valid[3]),
    .tbl_addr_in    (west_tbl_addr[3]),
    .tbl_data_in    (west_tbl_data[3]),
    .tbl_valid_out  (west_tbl_valid[2]),
    .tbl_addr_out   (west_tbl_addr[2]),
    .tbl_data_out   (west_tbl_data[2]),
    .commit_in      (west_commit[3]),
    .commit_out     (west_commit[2]),
    .enable_in      (west_enable[3]),
    .enable_out     (west_enable[2]),
    .pulse_in       (west_pulse[3]),
    .pulse_out      (west_pulse[2]),
    .release_in     (west_release[3]),
    .release_out    (west_release[2]),
    .lane_release   (lane2_release)
  );

  dl_channel_stage #(
    .LANE (3'd3)
  ) u_stage3 (
    .clk            (clk),
    .reset_in_n     (west_reset_n[4]),
    .reset_out_n    (west_reset_n[3]),
    .beat_valid_in  (beat_valid[2]),
    .beat_lane_in   (beat_lane[2]),
    .beat_last_in   (beat_last[2]),
    .beat_data_in   (beat_data[2]),
    .beat_valid_out (beat_valid[3]),
    .beat_lane_out  (beat_lane[3]),
    .beat_last_out  (beat_last[3]),
    .beat_data_out  (beat_data[3]),
    .lane_valid     (lane3_in_valid),
    .record_in      (record[2]),
    .record_out     (record[3]),
    .stat_in        (stat[2]),
    .stat_out       (stat[3]),
    .lane_stat      (lane3_stat),
    .tbl_valid_in   (west_tbl_valid[4]),
    .tbl_addr_in    (west_tbl_addr[4]),
    .tbl_data_in    (west_tbl_data[4]),
    .tbl_valid_out  (west_tbl_valid[3]),
    .tbl_addr_out   (west_tbl_addr[3]),
    .tbl_data_out   (west_tbl_data[3]),
    .commit_in      (west_commit[4]),
    .commit_out     (west_commit[3]),
    .enable_in      (west_enable[4]),
    .enable_out     (west_enable[3]),
    .pulse_in       (west_pulse[4]),
    .pulse_out      (west_pulse[3]),
    .release_in     (west_release[4]),
    .release_out    (west_release[3]),
    .lane_release   (lane3_release)
  );

  dl_channel_stage #(
    .LANE (3'd4)
  ) u_stage4 (
    .clk            (clk),
    .reset_in_n     (west_reset_n[5]),
    .reset_out_n    (west_reset_n[4]),
    .beat_valid_in  (beat_valid[3]),
    .beat_lane_in   (beat_lane[3]),
    .beat_last_in   (beat_last[3]),
    .beat_data_in   (beat_data[3]),
    .beat_valid_out (beat_valid[4]),
    .beat_lane_out  (beat_lane[4]),
    .beat_last_out  (beat_last[4]),
    .beat_data_out  (beat_data[4]),
    .lane_valid     (lane4_in_valid),
    .record_in      (record[3]),
    .record_out     (record[4]),
    .stat_in        (stat[3]),
    .stat_out       (stat[4]),
    .lane_stat      (lane4_stat),
    .tbl_valid_in   (west_tbl_valid[5]),
    .tbl_addr_in    (west_tbl_addr[5]),
    .tbl_data_in    (west_tbl_data[5]),
    .tbl_valid_out  (west_tbl_valid[4]),
    .tbl_addr_out   (west_tbl_addr[4]),
    .tbl_data_out   (west_tbl_data[4]),
    .commit_in      (west_commit[5]),
    .commit_out     (west_commit[4]),
    .enable_in      (west_enable[5]),
    .enable_out     (west_enable[4]),
    .pulse_in       (west_pulse[5]),
    .pulse_out      (west_pulse[4]),
    .release_in     (west_release[5]),
    .release_out    (west_release[4]),
    .lane_release   (lane4_release)
  );

  dl_channel_stage #(
    .LANE           (3'd5),
    .TABLE_INVERTED (1'b1)
  ) u_stage5 (
    .clk            (clk),
    .reset_in_n     (west_reset_n[6]),
    .reset_out_n    (west_reset_n[5]),
    .beat_valid_in  (beat_valid[4]),
    .beat_lane_in   (beat_lane[4]),
    .beat_last_in   (beat_last[4]),
    .beat_data_in   (beat_data[4]),
    .beat_valid_out (beat_valid[5]),
    .beat_lane_out  (beat_lane[5]),
    .beat_last_out  (beat_last[5]),
    .beat_data_out  (beat_data[5]),
    .lane_valid     (lane5_in_valid),
    .record_in      (record[4]),
    .record_out     (record[5]),
    .stat_in        (stat[4]),
    .stat_out       (stat[5]),
    .lane_stat      (lane5_stat),
    .tbl_valid_in   (west_tbl_valid[6]),
    .tbl_addr_in    (west_tbl_addr[6]),
    .tbl_data_in    (west_tbl_data[6]),
    .tbl_valid_out  (west_tbl_valid[5]),
    .tbl_addr_out   (west_tbl_addr[5]),
    .tbl_data_out   (west_tbl_data[5]),
    .commit_in      (west_commit[6]),
    .commit_out     (west_commit[5]),
    .enable_in      (west_enable[6]),
    .enable_out     (west_enable[5]),
    .pulse_in       (west_pulse[6]),
    .pulse_out      (west_pulse[5]),
    .release_in     (west_release[6]),
    .release_out    (west_release[5]),
    .lane_release   (lane5_release)
  );

  assign west_reset_n[6] = core_rst_n;
  assign west_tbl_valid[6] = east_tbl_valid;
  assign west_tbl_addr[6] = east_tbl_addr_n;
  assign west_tbl_data[6] = east_tbl_data_n;
  assign west_commit[6] = east_commit;
  assign west_enable[6] = east_enable;
  assign west_pulse[6] = east_pulse;
  assign west_release[6] = 6'd0;
  assign east_record = record[5];
  assign east_stat = stat[5];

  // Lanes

  dateline_lane u_lane0 (
    .clk              (clk),
    .rst_n            (west_reset_n[0]),
    .in_valid         (lane0_in_valid),
    .in_data          (beat_data[0]),
    .in_last          (beat_last[0]),
    .tbl_valid        (west_tbl_valid[0]),
    .tbl_addr         (west_tbl_addr[0]),
    .tbl_data         (west_tbl_data[0]),
    .stat_sym_read    (lane0_stat[0]),
    .stat_frag_word   (lane0_stat[1]),
    .stat_frag_state  (lane0_stat[2]),
    .stat_release     (lane0_release),
    .frag_ready       (link0_east[0][86]),
    .frag_ready_state (link0_east[0][85]),
    .frag_ready_count (link0_east[0][84:79]),
    .frag_ready_words (link0_east[0][78:66]),
    .frag_grant       (link0_grant[0]),
    .frag_valid       (link0_east[0][65]),
    .frag_data        (link0_east[0][64:1]),
    .frag_last        (link0_east[0][0]),
    .frag_state       (lane_frag_state[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (lane_scan_out[0])
  );

  dateline_lane u_lane1 (
    .clk              (clk),
    .rst_n            (west_reset_n[1]),
    .in_valid         (lane1_in_valid),
    .in_data          (beat_data[1]),
    .in_last          (beat_last[1]),
    .tbl_valid        (west_tbl_valid[1]),
    .tbl_addr         (west_tbl_addr[1]),
    .tbl_data         (west_tbl_data[1]),
    .stat_sym_read    (lane1_stat[0]),
    .stat_frag_word   (lane1_stat[1]),
    .stat_frag_state  (lane1_stat[2]),
    .stat_release     (lane1_release),
    .frag_ready       (link1_east[0][86]),
    .frag_ready_state (link1_east[0][85]),
    .frag_ready_count (link1_east[0][84:79]),
    .frag_ready_words (link1_east[0][78:66]),
    .frag_grant       (link1_grant[0]),
    .frag_valid       (link1_east[0][65]),
    .frag_data        (link1_east[0][64:1]),
    .frag_last        (link1_east[0][0]),
    .frag_state       (lane_frag_state[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (lane_scan_out[1])
  );

  dateline_lane u_lane2 (
    .clk              (clk),
    .rst_n            (west_reset_n[2]),
    .in_valid         (lane2_in_valid),
    .in_data          (beat_data[2]),
    .in_last          (beat_last[2]),
    .tbl_valid        (west_tbl_valid[2]),
    .tbl_addr         (west_tbl_addr[2]),
    .tbl_data         (west_tbl_data[2]),
    .stat_sym_read    (lane2_stat[0]),
    .stat_frag_word   (lane2_stat[1]),
    .stat_frag_state  (lane2_stat[2]),
    .stat_release     (lane2_release),
    .frag_ready       (link2_east[0][86]),
    .frag_ready_state (link2_east[0][85]),
    .frag_ready_count (link2_east[0][84:79]),
    .frag_ready_words (link2_east[0][78:66]),
    .frag_grant       (link2_grant[0]),
    .frag_valid       (link2_east[0][65]),
    .frag_data        (link2_east[0][64:1]),
    .frag_last        (link2_east[0][0]),
    .frag_state       (lane_frag_state[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (lane_scan_out[2])
  );

  dateline_lane u_lane3 (
    .clk              (clk),
    .rst_n            (west_reset_n[3]),
    .in_valid         (lane3_in_valid),
    .in_data          (beat_data[3]),
    .in_last          (beat_last[3]),
    .tbl_valid        (west_tbl_valid[3]),
    .tbl_addr         (west_tbl_addr[3]),
    .tbl_data         (west_tbl_data[3]),
    .stat_sym_read    (lane3_stat[0]),
    .stat_frag_word   (lane3_stat[1]),
    .stat_frag_state  (lane3_stat[2]),
    .stat_release     (lane3_release),
    .frag_ready       (link3_east[0][86]),
    .frag_ready_state (link3_east[0][85]),
    .frag_ready_count (link3_east[0][84:79]),
    .frag_ready_words (link3_east[0][78:66]),
    .frag_grant       (link3_grant[0]),
    .frag_valid       (link3_east[0][65]),
    .frag_data        (link3_east[0][64:1]),
    .frag_last        (link3_east[0][0]),
    .frag_state       (lane_frag_state[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (lane_scan_out[3])
  );

  dateline_lane u_lane4 (
    .clk              (clk),
    .rst_n            (west_reset_n[4]),
    .in_valid         (lane4_in_valid),
    .in_data          (beat_data[4]),
    .in_last          (beat_last[4]),
    .tbl_valid        (west_tbl_valid[4]),
    .tbl_addr         (west_tbl_addr[4]),
    .tbl_data         (west_tbl_data[4]),
    .stat_sym_read    (lane4_stat[0]),
    .stat_frag_word   (lane4_stat[1]),
    .stat_frag_state  (lane4_stat[2]),
    .stat_release     (lane4_release),
    .frag_ready       (link4_east[0][86]),
    .frag_ready_state (link4_east[0][85]),
    .frag_ready_count (link4_east[0][84:79]),
    .frag_ready_words (link4_east[0][78:66]),
    .frag_grant       (link4_grant[0]),
    .frag_valid       (link4_east[0][65]),
    .frag_data        (link4_east[0][64:1]),
    .frag_last        (link4_east[0][0]),
    .frag_state       (lane_frag_state[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (lane_scan_out[4])
  );

  dateline_lane u_lane5 (
    .clk              (clk),
    .rst_n            (west_reset_n[5]),
    .in_valid         (lane5_in_valid),
    .in_data          (beat_data[5]),
    .in_last          (beat_last[5]),
    .tbl_valid        (west_tbl_valid[5]),
    .tbl_addr         (west_tbl_addr[5]),
    .tbl_data         (west_tbl_data[5]),
    .stat_sym_read    (lane5_stat[0]),
    .stat_frag_word   (lane5_stat[1]),
    .stat_frag_state  (lane5_stat[2]),
    .stat_release     (lane5_release),
    .frag_ready       (link5_east[0][86]),
    .frag_ready_state (link5_east[0][85]),
    .frag_ready_count (link5_east[0][84:79]),
    .frag_ready_words (link5_east[0][78:66]),
    .frag_grant       (link5_grant[0]),
    .frag_valid       (link5_east[0][65]),
    .frag_data        (link5_east[0][64:1]),
    .frag_last        (link5_east[0][0]),
    .frag_state       (lane_frag_state[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (lane_scan_out[5])
  );

  // Fragment links, a register stage about every 300 um of the south channel.
  // Every stage after the first stores the complement of its input, so the
  // links of lanes 2 and 3 arrive inverted at the east end.

  dl_link_stage #(
    .INVERT (1'b0)
  ) u_link0_stage0 (
    .clk       (clk),
    .east_in   (link0_east[0]),
    .east_out  (link0_east[1]),
    .grant_in  (link0_grant[1]),
    .grant_out (link0_grant[0])
  );

  dl_link_stage #(
    .INVERT (1'b1)
  ) u_link0_stage1 (
    .clk       (clk),
    .east_in   (link0_east[1]),
    .east_out  (link0_east[2]),
    .grant_in  (link0_grant[2]),
    .grant_out (link0_grant[1])
  );

  dl_link_stage #(
    .INVERT (1'b1)
  ) u_link0_stage2 (
    .clk       (clk),
    .east_in   (link0_east[2]),
    .east_out  (link0_east[3]),
    .grant_in  (link0_grant[3]),
    .grant_out (link0_grant[2])
  );

  dl_link_stage #(
    .INVERT (1'b0)
  ) u_link1_stage0 (
    .clk       (clk),
    .east_in   (link1_east[0]),
    .east_out  (link1_east[1]),
    .grant_in  (link1_grant[1]),
    .grant_out (link1_grant[0])
  );

  dl_link_stage #(
    .INVERT (1'b1)
  ) u_link1_stage1 (
    .clk       (clk),
    .east_in   (link1_east[1]),
    .east_out  (link1_east[2]),
    .grant_in  (link1_grant[2]),
    .grant_out (link1_grant[1])
  );

  dl_link_stage #(
    .INVERT (1'b1)
  ) u_link1_stage2 (
    .clk       (clk),
    .east_in   (link1_east[2]),
    .east_out  (link1_east[3]),
    .grant_in  (link1_grant[3]),
    .grant_out (link1_grant[2])
  );

  dl_link_stage #(
    .INVERT (1'b0)
  ) u_link2_stage0 (
    .clk       (clk),
    .east_in   (link2_east[0]),
    .east_out  (link2_east[1]),
    .grant_in  (link2_grant[1]),
    .grant_out (link2_grant[0])
  );

  dl_link_stage #(
    .INVERT (1'b1)
  ) u_link2_stage1 (
    .clk       (clk),
    .east_in   (link2_east[1]),
    .east_out  (link2_east[2]),
    .grant_in  (link2_grant[2]),
    .grant_out (link2_grant[1])
  );

  dl_link_stage #(
    .INVERT (1'b0)
  ) u_link3_stage0 (
    .clk       (clk),
    .east_in   (link3_east[0]),
    .east_out  (link3_east[1]),
    .grant_in  (link3_grant[1]),
    .grant_out (link3_grant[0])
  );

  dl_link_stage #(
    .INVERT (1'b1)
  ) u_link3_stage1 (
    .clk       (clk),
    .east_in   (link3_east[1]),
    .east_out  (link3_east[2]),
    .grant_in  (link3_grant[2]),
    .grant_out (link3_grant[1])
  );

  dl_link_stage #(
    .INVERT (1'b0)
  ) u_link4_stage0 (
    .clk       (clk),
    .east_in   (link4_east[0]),
    .east_out  (link4_east[1]),
    .grant_in  (link4_grant[1]),
    .grant_out (link4_grant[0])
  );

  dl_link_stage #(
    .INVERT (1'b0)
  ) u_link5_stage0 (
    .clk       (clk),
    .east_in   (link5_east[0]),
    .east_out  (link5_east[1]),
    .grant_in  (link5_grant[1]),
    .grant_out (link5_grant[0])
  );

  assign link_ready[0] = link0_east[3][86];
  assign link_ready_state[0] = link0_east[3][85];
  assign link_ready_count[5:0] = link0_east[3][84:79];
  assign link_ready_words[12:0] = link0_east[3][78:66];
  assign link_valid[0] = link0_east[3][65];
  assign link_data[63:0] = link0_east[3][64:1];
  assign link_last[0] = link0_east[3][0];
  assign link0_grant[3] = link_grant[0];

  assign link_ready[1] = link1_east[3][86];
  assign link_ready_state[1] = link1_east[3][85];
  assign link_ready_count[11:6] = link1_east[3][84:79];
  assign link_ready_words[25:13] = link1_east[3][78:66];
  assign link_valid[1] = link1_east[3][65];
  assign link_data[127:64] = link1_east[3][64:1];
  assign link_last[1] = link1_east[3][0];
  assign link1_grant[3] = link_grant[1];

  assign link_ready[2] = ~link2_east[2][86];
  assign link_ready_state[2] = ~link2_east[2][85];
  assign link_ready_count[17:12] = ~link2_east[2][84:79];
  assign link_ready_words[38:26] = ~link2_east[2][78:66];
  assign link_valid[2] = ~link2_east[2][65];
  assign link_data[191:128] = ~link2_east[2][64:1];
  assign link_last[2] = ~link2_east[2][0];
  assign link2_grant[2] = link_grant[2];

  assign link_ready[3] = ~link3_east[2][86];
  assign link_ready_state[3] = ~link3_east[2][85];
  assign link_ready_count[23:18] = ~link3_east[2][84:79];
  assign link_ready_words[51:39] = ~link3_east[2][78:66];
  assign link_valid[3] = ~link3_east[2][65];
  assign link_data[255:192] = ~link3_east[2][64:1];
  assign link_last[3] = ~link3_east[2][0];
  assign link3_grant[2] = link_grant[3];

  assign link_ready[4] = link4_east[1][86];
  assign link_ready_state[4] = link4_east[1][85];
  assign link_ready_count[29:24] = link4_east[1][84:79];
  assign link_ready_words[64:52] = link4_east[1][78:66];
  assign link_valid[4] = link4_east[1][65];
  assign link_data[319:256] = link4_east[1][64:1];
  assign link_last[4] = link4_east[1][0];
  assign link4_grant[1] = link_grant[4];

  assign link_ready[5] = link5_east[1][86];
  assign link_ready_state[5] = link5_east[1][85];
  assign link_ready_count[35:30] = link5_east[1][84:79];
  assign link_ready_words[77:65] = link5_east[1][78:66];
  assign link_valid[5] = link5_east[1][65];
  assign link_data[383:320] = link5_east[1][64:1];
  assign link_last[5] = link5_east[1][0];
  assign link5_grant[1] = link_grant[5];

  // Core-side control at the east end
  dl_control u_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .lane_reset_n   (west_reset_n[5]),
    .axil_reset_n   (axil_rst_n),
    .enable         (enable),
    .next_settings  (next_settings),
    .commit_toggle  (commit_toggle),
    .table_toggle   (table_toggle),
    .table_addr     (table_addr),
    .table_data     (table_data),
    .commit_seen    (commit_seen),
    .commit_gen     (commit_gen),
    .commit_echo    (commit_echo),
    .tbl_valid      (east_tbl_valid),
    .tbl_addr_n     (east_tbl_addr_n),
    .tbl_data_n     (east_tbl_data_n),
    .commit_level   (east_commit),
    .enable_level   (east_enable),
    .pulse_in       ({queue_popped, freed}),
    .pulse_level    (east_pulse),
    .echo_in        (east_record[27]),
    .disable_ack_in (east_record[29]),
    .disable_ack_gen (east_record[30]),
    .disable_ack    (disable_ack),
    .open_gen       (open_gen),
    .open_settings  (open_settings),
    .east_empty     (&queue_empty && merge_empty && writer_empty),
    .idle           (idle_core)
  );

  // Frame contexts
  dl_frame_table u_frame_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .record         (east_record[28:0]),
    .open_gen       (open_gen),
    .open_settings  (open_settings),
    .tile_valid     (tile_valid),
    .tile_lane      (tile_lane),
    .tile_context   (tile_context),
    .tile_index     (tile_index),
    .tile_short     (tile_short),
    .tile_slot      (tile_slot),
    .header_done    (|queue_popped),
    .header_context (queue_popped_context[2 * response_lane +: 2]),
    .strides        (strides),
    .group_limits   (group_limits),
    .numbers        (numbers),
    .freed          (freed),
    .frame_done     (frame_done),
    .dropped        (dropped_event),
    .framing        (framing_event),
    .in_flight      (in_flight)
  );

  // Tile queues, one for each lane
  assign queue_push = {5'd0, tile_valid} << tile_lane;
  assign queue_response = {5'd0, response} << response_lane;

  dl_tile_queue u_tile_queue [5:0] (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .push            (queue_push),
    .push_slot       (tile_slot),
    .push_index      (tile_index),
    .push_context    (tile_context),
    .push_short      (tile_short),
    .ready           (link_ready),
    .ready_state     (link_ready_state),
    .ready_count     (link_ready_count),
    .ready_words     (link_ready_words),
    .grant           (grant_select),
    .grant_state     (grant_state),
    .grant_cut       (grant_cut),
    .grant_slot      (queue_grant_slot),
    .grant_context   (queue_grant_context),
    .group_index     (queue_group_index),
    .group_valid     (queue_group_valid),
    .group_state     (queue_group_state),
    .group_count     (queue_group_count),
    .header_pick     (header_pick),
    .header_ready    (queue_header_ready),
    .header_slot     (queue_header_slot),
    .response        (queue_response),
    .response_slot   (response_slot),
    .response_header (response_header),
    .response_error  (response_error),
    .popped          (queue_popped),
    .popped_context  (queue_popped_context),
    .slots           (queue_slots),
    .indexes         (queue_indexes),
    .contexts        (queue_contexts),
    .shorts          (queue_shorts),
    .word_counts     (queue_words),
    .cuts            (queue_cuts),
    .errors          (queue_errors),
    .empty           (queue_empty)
  );

  // Merge crossbar
  dl_merge u_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .link_valid       (link_valid),
    .link_data        (link_data),
    .link_last        (link_last),
    .link_grant       (link_grant),
    .group_valid      (queue_group_valid),
    .group_state      (queue_group_state),
    .group_count      (queue_group_count),
    .tile_slot        (queue_grant_slot),
    .tile_context     (queue_grant_context),
    .group_index      (queue_group_index),
    .header_ready     (queue_header_ready),
    .header_slot      (queue_header_slot),
    .tile_slots       (queue_slots),
    .grant_select     (grant_select),
    .grant_state      (grant_state),
    .grant_cut        (grant_cut),
    .header_pick      (header_pick),
    .strides          (strides),
    .group_limits     (group_limits),
    .burst_retire     (burst_retire),
    .create_valid     (create_valid),
    .create_header    (create_header),
    .create_buffer    (create_buffer),
    .create_lane      (create_lane),
    .create_slot      (create_slot),
    .create_addr      (create_addr),
    .create_len       (create_len),
    .create_odd       (create_odd),
    .buffer_advance   (buffer_advance),
    .buffer_data      (buffer_data),
    .buffer_available (buffer_available),
    .state_beats      (state_beats),
    .empty            (merge_empty)
  );

  // Write master
  dl_write_master u_write_master (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .create_valid     (create_valid),
    .create_header    (create_header),
    .create_buffer    (create_buffer),
    .create_lane      (create_lane),
    .create_slot      (create_slot),
    .create_addr      (create_addr),
    .create_len       (create_len),
    .create_odd       (create_odd),
    .burst_retire     (burst_retire),
    .buffer_data      (buffer_data),
    .buffer_available (buffer_available),
    .buffer_advance   (buffer_advance),
    .tile_indexes     (queue_indexes),
    .tile_words       (queue_words),
    .tile_shorts      (queue_shorts),
    .tile_cuts        (queue_cuts),
    .tile_errors      (queue_errors),
    .tile_contexts    (queue_contexts),
    .numbers          (numbers),
    .state_beats      (state_beats),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_bresp      (m_axi_bresp),
    .response         (response),
    .response_lane    (response_lane),
    .response_slot    (response_slot),
    .response_header  (response_header),
    .response_error   (response_error),
    .empty            (writer_empty)
  );

  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;

  // Event counters
  dl_counters u_counters (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lane_stat      (east_stat),
    .frame_done     (frame_done),
    .tile_done      (response && response_header && !response_error),
    .write_error    (response && response_error),
    .dropped_event  (dropped_event),
    .framing_event  (framing_event),
    .frames_done    (frames_done),
    .tiles_done     (tiles_done),
    .dropped        (dropped),
    .write_errors   (write_errors),
    .lane_symbols   (lane_symbols),
    .lane_bytes     (lane_bytes),
    .frame_events   (frame_events),
    .error_events   (error_events),
    .framing_events (framing_events)
  );

  // Registers
  dl_registers u_registers (
    .clk            (s_axil_aclk),
    .rst_n          (s_axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .enable         (enable),
    .next_settings  (next_settings),
    .commit_toggle  (commit_toggle),
    .table_toggle   (table_toggle),
    .table_addr     (table_addr),
    .table_data     (table_data),
    .core_ready     (core_ready),
    .idle_core      (idle_core),
    .disable_ack    (disable_ack),
    .in_flight      (in_flight),
    .commit_seen    (commit_seen),
    .commit_gen     (commit_gen),
    .commit_echo    (commit_echo),
    .frames_done    (frames_done),
    .tiles_done     (tiles_done),
    .dropped        (dropped),
    .write_errors   (write_errors),
    .lane_symbols   (lane_symbols),
    .lane_bytes     (lane_bytes),
    .frame_events   (frame_events),
    .error_events   (error_events),
    .framing_events (framing_events)
  );

  // Chains are stitched by scan insertion
  assign scan_out = 8'd0;

endmodule
