// Merge crossbar

module dl_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Fragment links at the east end
  input  logic [5:0]   link_ready,
  input  logic [5:0]   link_ready_state,
  input  logic [35:0]  link_ready_count,
  input  logic [5:0]   link_valid,
  input  logic [383:0] link_data,
  input  logic [5:0]   link_last,
  output logic [5:0]   link_grant,

  // Tile queues
  input  logic [5:0]   tile_valid,
  input  logic [11:0]  tile_slot,
  input  logic [11:0]  tile_context,
  input  logic [35:0]  group_index,
  input  logic [5:0]   header_ready,
  input  logic [11:0]  header_slot,
  input  logic [575:0] tile_slots,
  output logic [5:0]   grant_select,
  output logic         grant_state,
  output logic         grant_cut,
  output logic [5:0]   header_pick,

  // Frame contexts
  input  logic [63:0]  strides,
  input  logic [27:0]  group_limits,

  // Burst creation
  input  logic [3:0]   burst_free,
  output logic         create_valid,
  output logic         create_header,
  output logic         create_buffer,
  output logic [2:0]   create_lane,
  output logic [1:0]   create_slot,
  output logic [35:0]  create_addr,
  output logic [3:0]   create_len,
  output logic         create_odd,

  // Beats to the write master
  input  logic [1:0]   buffer_advance,
  output logic [255:0] buffer_data,
  output logic [9:0]   buffer_available,

  output logic [7:0]   num_states,
  output logic         empty
);

  logic [5:0]   eligible;
  logic [5:0]   use_buffer_1;
  logic [5:0]   head_state;
  logic [35:0]  head_count;
  logic [29:0]  beats;
  logic [5:0]   cut;
  logic [5:0]   queue_empty;
  logic [5:0]   fragment_last;

  logic         burst_room;
  logic         header_valid;
  logic [2:0]   header_choice;
  logic [2:0]   header_last;
  logic         grant_valid;
  logic [2:0]   grant_choice;
  logic [2:0]   grant_last;
  logic         do_header;
  logic         do_grant;
  logic [2:0]   lane;

  logic         chosen_state;
  logic [5:0]   chosen_count;
  logic [4:0]   chosen_beats;
  logic         chosen_cut;
  logic         chosen_buffer;
  logic         chosen_odd;

  logic [1:0]   fill_busy;
  logic [2:0]   bound_lane_0;
  logic [2:0]   bound_lane_1;
  logic [1:0]   start;
  logic [1:0]   stage_valid;
  logic [1:0]   stage_last;
  logic [63:0]  stage_data_0;
  logic [63:0]  stage_data_1;
  logic [4:0]   free_0;
  logic [4:0]   free_1;
  logic [1:0]   buffer_empty;

  logic         pick_valid;
  logic         pick_header;
  logic         pick_state;
  logic [2:0]   pick_lane;
  logic [1:0]   pick_slot;
  logic [4:0]   pick_beats;
  logic [15:0]  pick_stride;
  logic [5:0]   pick_group;
  logic         pick_buffer;
  logic         pick_odd;
  logic [4:0]   pick_entry;
  logic [31:0]  pick_tile_slot;
  logic [31:0]  block_offset;
  logic [3:0]   beat_offset;

  assign fragment_last = link_valid & link_last;

  // Groups waiting in each lane
  dl_group_queue u_group_queue [5:0] (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ready         (link_ready),
    .ready_state   (link_ready_state),
    .ready_count   (link_ready_count),
    .fragment_last (fragment_last),
    .tile_valid    (tile_valid),
    .tile_context  (tile_context),
    .group_index   (group_index),
    .group_limits  (group_limits),
    .buffer_idle_0 (!fill_busy[0]),
    .buffer_idle_1 (!fill_busy[1]),
    .buffer_free_0 (free_0),
    .buffer_free_1 (free_1),
    .burst_room    (burst_room),
    .grant         (grant_select),
    .eligible      (eligible),
    .use_buffer_1  (use_buffer_1),
    .head_state    (head_state),
    .head_count    (head_count),
    .beats         (beats),
    .cut           (cut),
    .empty         (queue_empty)
  );

  // Headers go first, then grants, one a cycle. Two creations can be in
  // the pipeline, so three free burst entries are needed.
  assign burst_room = burst_free >= 4'd3;

  dl_round_robin u_header_pick (
    .request (header_ready & {6{burst_room}}),
    .last    (header_last),
    .valid   (header_valid),
    .choice  (header_choice)
  );

  dl_round_robin u_grant_pick (
    .request (eligible),
    .last    (grant_last),
    .valid   (grant_valid),
    .choice  (grant_choice)
  );

  assign do_header = header_valid;
  assign do_grant = !header_valid && grant_valid;
  assign lane = do_header ? header_choice : grant_choice;

  assign chosen_state = head_state[lane];
  assign chosen_count = head_count[6 * lane +: 6];
  assign chosen_beats = beats[5 * lane +: 5];
  assign chosen_cut = cut[lane];
  assign chosen_buffer = use_buffer_1[lane];
  assign chosen_odd = !chosen_state && chosen_count[0];

  assign grant_select = {5'd0, do_grant} << lane;
  assign header_pick = {5'd0, do_header} << lane;
  assign grant_state = chosen_state;
  assign grant_cut = chosen_cut;
  assign link_grant = grant_select;
  assign start[0] = do_grant && !chosen_cut && !chosen_buffer;
  assign start[1] = do_grant && !chosen_cut && chosen_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_last <= 3'd5;
      grant_last <= 3'd5;
      num_states <= 8'd0;
    end else begin
      if (do_header) begin
        header_last <= header_choice;
      end
      if (do_grant) begin
        grant_last <= grant_choice;
      end
      if (do_grant && chosen_state) begin
        num_states <= {1'b0, chosen_count, 1'b0};
      end
    end
  end

  // Steer each granted link into its buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 2'b00;
      stage_valid <= 2'b00;
    end else begin
      if (start[0]) begin
        fill_busy[0] <= 1'b1;
      end else if (stage_valid[0] && stage_last[0]) begin
        fill_busy[0] <= 1'b0;
      end
      if (start[1]) begin
        fill_busy[1] <= 1'b1;
      end else if (stage_valid[1] && stage_last[1]) begin
        fill_busy[1] <= 1'b0;
      end
      stage_valid[0] <= fill_busy[0] && link_valid[bound_lane_0];
      stage_valid[1] <= fill_busy[1] && link_valid[bound_lane_1];
    end
    if (start[0]) begin
      bound_lane_0 <= lane;
    end
    if (start[1]) begin
      bound_lane_1 <= lane;
    end
    stage_last[0] <= link_last[bound_lane_0];
    stage_last[1] <= link_last[bound_lane_1];
    stage_data_0 <= link_data[64 * bound_lane_0 +: 64];
    stage_data_1 <= link_data[64 * bound_lane_1 +: 64];
  end

  dl_burst_buffer u_buffer_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start[0]),
    .start_beats (chosen_beats),
    .start_odd   (chosen_odd),
    .write       (stage_valid[0]),
    .write_data  (stage_data_0),
    .advance     (buffer_advance[0]),
    .read_data   (buffer_data[127:0]),
    .available   (buffer_available[4:0]),
    .free        (free_0),
    .empty       (buffer_empty[0])
  );

  dl_burst_buffer u_buffer_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start[1]),
    .start_beats (chosen_beats),
    .start_odd   (chosen_odd),
    .write       (stage_valid[1]),
    .write_data  (stage_data_1),
    .advance     (buffer_advance[1]),
    .read_data   (buffer_data[255:128]),
    .available   (buffer_available[9:5]),
    .free        (free_1),
    .empty       (buffer_empty[1])
  );

  // Pick stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= do_header || (do_grant && !chosen_cut);
    end
    pick_header <= do_header;
    pick_state <= chosen_state;
    pick_lane <= lane;
    pick_slot <= do_header ? header_slot[2 * lane +: 2] : tile_slot[2 * lane +: 2];
    pick_beats <= chosen_beats;
    pick_stride <= strides[16 * tile_context[2 * lane +: 2] +: 16];
    pick_group <= group_index[6 * lane +: 6];
    pick_buffer <= chosen_buffer;
    pick_odd <= chosen_odd;
  end

  // Address stage: word group g lies in block stride/256 - 1 - g of the
  // slot, the state group at offset 16 and the header at offset 0. The
  // block is stride + ~g, because ~g is -g - 1.
  assign pick_entry = 5'(3 * pick_lane) + {3'd0, pick_slot};
  assign pick_tile_slot = tile_slots[32 * pick_entry +: 32];
  assign block_offset = (pick_header || pick_state) ? 32'd0 : {16'd0, pick_stride} + {26'h3ffffff, ~pick_group};
  assign beat_offset = pick_header ? 4'd0 : (pick_state ? 4'd1 : 4'(5'd16 - pick_beats));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      create_valid <= 1'b0;
    end else begin
      create_valid <= pick_valid;
    end
    create_header <= pick_header;
    create_buffer <= pick_buffer;
    create_lane <= pick_lane;
    create_slot <= pick_slot;
    create_addr <= {pick_tile_slot + block_offset, beat_offset};
    create_len <= pick_header ? 4'd0 : 4'(pick_beats - 5'd1);
    create_odd <= pick_odd && !pick_header;
  end

  assign empty = &queue_empty && &buffer_empty && fill_busy == 2'b00 && !pick_valid && !create_valid;

endmodule
