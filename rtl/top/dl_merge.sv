// Merge crossbar

module dl_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Fragment links at the east end
  input  logic [5:0]   link_valid,
  input  logic [383:0] link_data,
  input  logic [5:0]   link_last,
  output logic [5:0]   link_grant,

  // Tile queues
  input  logic [5:0]   group_valid,
  input  logic [5:0]   group_state,
  input  logic [35:0]  group_count,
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
  input  logic         burst_retire,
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

  output logic [4:0]   state_beats,
  output logic         empty
);

  logic [5:0]   eligible;
  logic [5:0]   use_buffer_1;
  logic [5:0]   head_state;
  logic [5:0]   head_odd;
  logic [29:0]  beats;
  logic [5:0]   cut;
  logic [5:0]   lane_idle;
  logic [5:0]   fragment_last;

  logic         burst_room;
  logic [5:0]   header_waiting;
  logic [5:0]   header_picked;
  logic         header_valid;
  logic [2:0]   header_choice;
  logic [5:1]   header_mask;
  logic [5:0]   header_grant;
  logic [5:1]   header_next_mask;
  logic         grant_valid;
  logic [2:0]   grant_choice;
  logic [5:1]   grant_mask;
  logic [5:0]   grant_grant;
  logic [5:1]   grant_next_mask;
  logic [5:0]   pick_lanes;
  logic [1:0]   chosen_header_slot;
  logic [1:0]   chosen_tile_slot;
  logic [1:0]   chosen_context;
  logic [5:0]   chosen_group;
  logic         do_header;
  logic         do_grant;
  logic [2:0]   lane;

  logic         chosen_state;
  logic [4:0]   chosen_beats;
  logic         chosen_cut;
  logic         chosen_buffer;
  logic         chosen_odd;

  logic [1:0]   fill_busy;
  logic [5:0]   bound_lane_0;
  logic [5:0]   bound_lane_1;
  logic [63:0]  link_data_0;
  logic [63:0]  link_data_1;
  logic [1:0]   start;
  logic [1:0]   pick_start;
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
  logic [1:0]   pick_context;
  logic [5:0]   pick_onehot;
  logic [15:0]  pick_stride;
  logic [191:0] lane_slots;
  logic [31:0]  picked_slot;
  logic [5:0]   pick_group;
  logic         pick_buffer;
  logic         pick_odd;
  logic         pick_burst;
  logic [3:0]   bursts_in_use;
  logic         place_valid;
  logic         place_header;
  logic         place_buffer;
  logic [2:0]   place_lane;
  logic [1:0]   place_slot;
  logic [31:0]  place_tile_slot;
  logic [15:0]  place_block;
  logic [3:0]   place_beat;
  logic [3:0]   place_len;
  logic         place_odd;

  assign fragment_last = link_valid & link_last;

  // Next grant of each lane
  dl_grant_candidate u_candidate [5:0] (
    .clk           (clk),
    .rst_n         (rst_n),
    .group_valid   (group_valid),
    .group_state   (group_state),
    .group_count   (group_count),
    .tile_context  (tile_context),
    .group_index   (group_index),
    .group_limits  (group_limits),
    .fragment_last (fragment_last),
    .buffer_idle_0 (!fill_busy[0]),
    .buffer_idle_1 (!fill_busy[1]),
    .buffer_free_0 (free_0),
    .buffer_free_1 (free_1),
    .burst_room    (burst_room),
    .grant         (link_grant),
    .eligible      (eligible),
    .use_buffer_1  (use_buffer_1),
    .head_state    (head_state),
    .head_odd      (head_odd),
    .beats         (beats),
    .cut           (cut),
    .idle          (lane_idle)
  );

  // Headers go first, then grants, one a cycle
  assign burst_room = bursts_in_use != 4'd8;

  // Header readiness is registered. A lane whose header was picked in the
  // cycle before is held out, because its register has not caught up yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_waiting <= 6'd0;
      header_picked <= 6'd0;
    end else begin
      header_waiting <= header_ready;
      header_picked <= header_pick;
    end
  end

  dl_round_robin u_header_pick (
    .request       (header_waiting & ~header_picked & {6{burst_room}}),
    .priority_mask (header_mask),
    .valid         (header_valid),
    .grant         (header_grant),
    .choice        (header_choice),
    .next_mask     (header_next_mask)
  );

  dl_round_robin u_grant_pick (
    .request       (eligible),
    .priority_mask (grant_mask),
    .valid         (grant_valid),
    .grant         (grant_grant),
    .choice        (grant_choice),
    .next_mask     (grant_next_mask)
  );

  assign do_header = header_valid;
  assign do_grant = !header_valid && grant_valid;
  assign lane = do_header ? header_choice : grant_choice;
  assign pick_lanes = do_header ? header_grant : grant_grant;

  // Fields of the picked lane, selected with its one-hot grant
  assign chosen_state = |(head_state & pick_lanes);
  assign chosen_cut = |(cut & pick_lanes);
  assign chosen_buffer = |(use_buffer_1 & pick_lanes);
  assign chosen_odd = !chosen_state && |(head_odd & pick_lanes);

  assign chosen_header_slot =
    (header_slot[1:0] & {2{pick_lanes[0]}}) |
    (header_slot[3:2] & {2{pick_lanes[1]}}) |
    (header_slot[5:4] & {2{pick_lanes[2]}}) |
    (header_slot[7:6] & {2{pick_lanes[3]}}) |
    (header_slot[9:8] & {2{pick_lanes[4]}}) |
    (header_slot[11:10] & {2{pick_lanes[5]}});

  assign chosen_tile_slot =
    (tile_slot[1:0] & {2{pick_lanes[0]}}) |
    (tile_slot[3:2] & {2{pick_lanes[1]}}) |
    (tile_slot[5:4] & {2{pick_lanes[2]}}) |
    (tile_slot[7:6] & {2{pick_lanes[3]}}) |
    (tile_slot[9:8] & {2{pick_lanes[4]}}) |
    (tile_slot[11:10] & {2{pick_lanes[5]}});

  assign chosen_context =
    (tile_context[1:0] & {2{pick_lanes[0]}}) |
    (tile_context[3:2] & {2{pick_lanes[1]}}) |
    (tile_context[5:4] & {2{pick_lanes[2]}}) |
    (tile_context[7:6] & {2{pick_lanes[3]}}) |
    (tile_context[9:8] & {2{pick_lanes[4]}}) |
    (tile_context[11:10] & {2{pick_lanes[5]}});

  assign chosen_group =
    (group_index[5:0] & {6{pick_lanes[0]}}) |
    (group_index[11:6] & {6{pick_lanes[1]}}) |
    (group_index[17:12] & {6{pick_lanes[2]}}) |
    (group_index[23:18] & {6{pick_lanes[3]}}) |
    (group_index[29:24] & {6{pick_lanes[4]}}) |
    (group_index[35:30] & {6{pick_lanes[5]}});

  assign chosen_beats =
    (beats[4:0] & {5{pick_lanes[0]}}) |
    (beats[9:5] & {5{pick_lanes[1]}}) |
    (beats[14:10] & {5{pick_lanes[2]}}) |
    (beats[19:15] & {5{pick_lanes[3]}}) |
    (beats[24:20] & {5{pick_lanes[4]}}) |
    (beats[29:25] & {5{pick_lanes[5]}});

  // The pick sets the busy flags at once. The tile queue and the buffer
  // take the grant a cycle later, while the flags keep the lane and buffer out.
  assign link_grant = grant_grant & {6{do_grant}};
  assign header_pick = header_grant & {6{do_header}};
  assign start[0] = do_grant && !chosen_cut && !chosen_buffer;
  assign start[1] = do_grant && !chosen_cut && chosen_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_select <= 6'd0;
      pick_start <= 2'b00;
    end else begin
      grant_select <= link_grant;
      pick_start <= start;
    end
    grant_cut <= chosen_cut;
  end

  // The tile queue takes the kind of the granted group from the pick stage
  assign grant_state = pick_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_mask <= 5'd0;
      grant_mask <= 5'd0;
      state_beats <= 5'd0;
    end else begin
      if (do_header) begin
        header_mask <= header_next_mask;
      end
      if (do_grant) begin
        grant_mask <= grant_next_mask;
      end
      if (pick_start != 2'b00 && pick_state) begin
        state_beats <= pick_beats;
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
      stage_valid[0] <= fill_busy[0] && |(link_valid & bound_lane_0);
      stage_valid[1] <= fill_busy[1] && |(link_valid & bound_lane_1);
    end
    if (start[0]) begin
      bound_lane_0 <= link_grant;
    end
    if (start[1]) begin
      bound_lane_1 <= link_grant;
    end
    stage_last[0] <= |(link_last & bound_lane_0);
    stage_last[1] <= |(link_last & bound_lane_1);
    stage_data_0 <= link_data_0;
    stage_data_1 <= link_data_1;
  end

  // Select the bound link with its one-hot lane
  assign link_data_0 =
    (link_data[63:0] & {64{bound_lane_0[0]}}) |
    (link_data[127:64] & {64{bound_lane_0[1]}}) |
    (link_data[191:128] & {64{bound_lane_0[2]}}) |
    (link_data[255:192] & {64{bound_lane_0[3]}}) |
    (link_data[319:256] & {64{bound_lane_0[4]}}) |
    (link_data[383:320] & {64{bound_lane_0[5]}});

  assign link_data_1 =
    (link_data[63:0] & {64{bound_lane_1[0]}}) |
    (link_data[127:64] & {64{bound_lane_1[1]}}) |
    (link_data[191:128] & {64{bound_lane_1[2]}}) |
    (link_data[255:192] & {64{bound_lane_1[3]}}) |
    (link_data[319:256] & {64{bound_lane_1[4]}}) |
    (link_data[383:320] & {64{bound_lane_1[5]}});

  dl_burst_buffer u_buffer_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (pick_start[0]),
    .start_beats (pick_beats),
    .start_odd   (pick_odd),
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
    .start       (pick_start[1]),
    .start_beats (pick_beats),
    .start_odd   (pick_odd),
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
      pick_valid <= pick_burst;
    end
    pick_header <= do_header;
    pick_state <= chosen_state;
    pick_lane <= lane;
    pick_slot <= do_header ? chosen_header_slot : chosen_tile_slot;
    pick_beats <= chosen_beats;
    pick_context <= chosen_context;
    pick_onehot <= pick_lanes;
    pick_group <= chosen_group;
    pick_buffer <= chosen_buffer;
    pick_odd <= chosen_odd;
  end

  // Address stages: word group g lies in block stride/256 - 1 - g of the
  // slot, the state group at offset 16 and the header at offset 0. The
  // block is stride + ~g, because ~g is -g - 1.
  assign pick_stride = strides[16 * pick_context +: 16];

  // Slot address of the picked tile: its entry in each lane, then the lane
  assign lane_slots = {
    tile_slots[480 + 32 * pick_slot +: 32],
    tile_slots[384 + 32 * pick_slot +: 32],
    tile_slots[288 + 32 * pick_slot +: 32],
    tile_slots[192 + 32 * pick_slot +: 32],
    tile_slots[96 + 32 * pick_slot +: 32],
    tile_slots[0 + 32 * pick_slot +: 32]
  };

  assign picked_slot =
    (lane_slots[31:0] & {32{pick_onehot[0]}}) |
    (lane_slots[63:32] & {32{pick_onehot[1]}}) |
    (lane_slots[95:64] & {32{pick_onehot[2]}}) |
    (lane_slots[127:96] & {32{pick_onehot[3]}}) |
    (lane_slots[159:128] & {32{pick_onehot[4]}}) |
    (lane_slots[191:160] & {32{pick_onehot[5]}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= pick_valid;
    end
    place_header <= pick_header;
    place_buffer <= pick_buffer;
    place_lane <= pick_lane;
    place_slot <= pick_slot;
    place_tile_slot <= picked_slot;
    place_block <= (pick_header || pick_state) ? 16'd0 : pick_stride + {10'h3ff, ~pick_group};
    place_beat <= pick_header ? 4'd0 : (pick_state ? 4'd1 : 4'(5'd16 - pick_beats));
    place_len <= pick_header ? 4'd0 : 4'(pick_beats - 5'd1);
    place_odd <= pick_odd && !pick_header;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      create_valid <= 1'b0;
    end else begin
      create_valid <= place_valid;
    end
    create_header <= place_header;
    create_buffer <= place_buffer;
    create_lane <= place_lane;
    create_slot <= place_slot;
    create_addr <= {place_tile_slot + {16'd0, place_block}, place_beat};
    create_len <= place_len;
    create_odd <= place_odd;
  end

  // Burst queue entries in use, counted from the pick to the last beat of
  // the burst's data, so a pick never finds the queue full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursts_in_use <= 4'd0;
    end else if (pick_burst && !burst_retire) begin
      bursts_in_use <= bursts_in_use + 4'd1;
    end else if (burst_retire && !pick_burst) begin
      bursts_in_use <= bursts_in_use - 4'd1;
    end
  end

  assign pick_burst = do_header || (do_grant && !chosen_cut);

  assign empty = &lane_idle && &buffer_empty && fill_busy == 2'b00 && bursts_in_use == 4'd0 && grant_select == 6'd0;

endmodule
