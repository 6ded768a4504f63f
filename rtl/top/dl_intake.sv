// Latent stream intake

module dl_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Head of the skid buffer
  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic         head_last,
  input  logic         head_user,
  output logic         head_pop,
  output logic         accept,

  // Levels and pulses from the east end
  input  logic         enable,
  input  logic         enable_gen,
  input  logic         committed_gen,
  input  logic [15:0]  committed_tiles,
  input  logic [3:0]   context_freed,
  input  logic [5:0]   queue_credit,
  input  logic [5:0]   buffer_release,

  // Intake bus
  output logic         beat_valid,
  output logic [2:0]   beat_lane,
  output logic         beat_last,
  output logic [127:0] beat_data_n,

  // Record to the east end
  output logic [30:0]  record
);

  typedef enum logic [2:0] {
    TILE_BOUNDARY,
    TILE_KEEP,
    TILE_DROP,
    TILE_FILL,
    TILE_RUN_FIRST,
    TILE_RUN,
    TILE_SKIP
  } tile_state_t;

  typedef enum logic [1:0] {
    FRAME_NONE,
    FRAME_OPEN,
    FRAME_FULL
  } frame_state_t;

  // Keep the state codes and register names through synthesis
  (* fsm_encoding = "none" *)
  tile_state_t  tile_state;
  tile_state_t  tile_state_next;
  (* fsm_encoding = "none" *)
  frame_state_t frame_state;
  frame_state_t frame_state_next;

  logic [7:0]  beat_count;
  logic [7:0]  beat_count_next;
  logic        last_beat;
  logic [15:0] tile_index;
  logic [15:0] tiles_left;
  logic        last_tile;
  logic        settings_gen;
  logic [15:0] settings_tiles;
  logic        settings_zero;
  logic        settings_one;
  (* fsm_encoding = "none" *)
  logic [1:0]  frame_context;
  logic [2:0]  tile_lane;
  logic [3:0]  context_free;
  logic [5:1]  lane_mask;
  logic [5:1]  lane_choice_mask;
  logic [2:0]  lane_choice;
  logic        lane_choice_valid;

  logic [5:0]  buffer_available;
  logic [5:0]  queue_available;
  logic [5:0]  lane_start;
  logic        round_robin_valid;
  logic [2:0]  round_robin_choice;
  logic [5:1]  round_robin_mask;
  // The intake keeps the pick as a lane number
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  round_robin_grant;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        context_available;
  logic [1:0]  new_context;
  logic [3:0]  context_taken;

  logic        emit;
  logic        emit_fill;
  logic        open_frame;
  logic        start_tile;
  logic        end_tile;
  logic        tile_short;
  logic        close_frame;
  logic        dropped;

  logic [15:0] index_now;
  logic [1:0]  context_now;
  logic [2:0]  lane_now;
  logic [15:0] index_after;

  logic        record_tile;
  logic [15:0] record_index;
  logic        record_short;
  logic        record_close;
  logic        record_open;
  logic [1:0]  record_new_context;
  logic        record_gen;
  logic        record_dropped;
  logic        record_idle;
  logic        record_idle_gen;

  // Lane credits: two buffer halves and three tile-queue entries each
  dl_credit_counter #(
    .WIDTH   (2),
    .INITIAL (2'd2)
  ) u_buffer_credit [5:0] (
    .clk       (clk),
    .rst_n     (rst_n),
    .take      (lane_start),
    .give      (buffer_release),
    .available (buffer_available)
  );

  dl_credit_counter #(
    .WIDTH   (3),
    .INITIAL (3'd3)
  ) u_queue_credit [5:0] (
    .clk       (clk),
    .rst_n     (rst_n),
    .take      (lane_start),
    .give      (queue_credit),
    .available (queue_available)
  );

  dl_round_robin u_lane_pick (
    .request       (buffer_available & queue_available),
    .priority_mask (lane_mask),
    .valid         (round_robin_valid),
    .grant         (round_robin_grant),
    .choice        (round_robin_choice),
    .next_mask     (round_robin_mask)
  );

  // Pick the lane one cycle ahead. Tile starts are at least 256 cycles
  // apart, so the pick is never stale when it is used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_choice_valid <= 1'b0;
      lane_choice <= 3'd0;
    end else begin
      lane_choice_valid <= round_robin_valid && !start_tile;
      lane_choice <= round_robin_choice;
      lane_choice_mask <= round_robin_mask;
    end
  end

  // Lowest free frame context
  always_comb begin
    casez (context_free)
      4'b???1: new_context = 2'd0;
      4'b??10: new_context = 2'd1;
      4'b?100: new_context = 2'd2;
      default: new_context = 2'd3;
    endcase
  end

  assign context_available = |context_free;
  assign context_taken = {3'd0, open_frame} << new_context;
  assign lane_start = {5'd0, start_tile} << lane_now;

  // Committed settings from the east end, with the compares made ahead
  always_ff @(posedge clk) begin
    settings_gen <= committed_gen;
    settings_tiles <= committed_tiles;
    settings_zero <= committed_tiles == 16'd0;
    settings_one <= committed_tiles == 16'd1;
  end

  // Tiles left in the frame, and whether the next tile is its last
  always_ff @(posedge clk) begin
    if (open_frame) begin
      tiles_left <= settings_tiles - {15'd0, end_tile};
      last_tile <= end_tile ? (settings_tiles == 16'd2) : settings_one;
    end else if (end_tile) begin
      tiles_left <= tiles_left - 16'd1;
      last_tile <= tiles_left == 16'd2;
    end
  end

  // Values of the tile that this cycle works on
  assign index_now = open_frame ? 16'd0 : tile_index;
  assign context_now = open_frame ? new_context : frame_context;
  assign lane_now = start_tile ? lane_choice : tile_lane;
  assign index_after = open_frame ? 16'd1 : tile_index + 16'd1;

  // Framing
  always_comb begin
    head_pop = 1'b0;
    emit = 1'b0;
    emit_fill = 1'b0;
    open_frame = 1'b0;
    start_tile = 1'b0;
    end_tile = 1'b0;
    tile_short = 1'b0;
    close_frame = 1'b0;
    dropped = 1'b0;
    tile_state_next = tile_state;
    frame_state_next = frame_state;
    beat_count_next = beat_count;

    case (tile_state)
      TILE_FILL: begin
        emit = 1'b1;
        emit_fill = 1'b1;
        beat_count_next = beat_count + 8'd1;
        if (last_beat) begin
          tile_state_next = TILE_BOUNDARY;
        end
      end

      TILE_KEEP: begin
        if (head_valid && head_user) begin
          end_tile = 1'b1;
          tile_short = 1'b1;
          tile_state_next = TILE_FILL;
        end else if (head_valid) begin
          head_pop = 1'b1;
          emit = 1'b1;
          beat_count_next = beat_count + 8'd1;
          if (head_last || last_beat) begin
            end_tile = 1'b1;
            tile_short = !last_beat;
          end
          if (head_last && !last_beat) begin
            tile_state_next = TILE_FILL;
          end else if (head_last) begin
            tile_state_next = TILE_BOUNDARY;
          end else if (last_beat) begin
            tile_state_next = TILE_RUN_FIRST;
          end
        end
      end

      TILE_DROP: begin
        if (head_valid && head_user) begin
          tile_state_next = TILE_BOUNDARY;
        end else if (head_valid) begin
          head_pop = 1'b1;
          beat_count_next = beat_count + 8'd1;
          if (head_last) begin
            tile_state_next = TILE_BOUNDARY;
          end else if (last_beat) begin
            tile_state_next = TILE_RUN_FIRST;
          end
        end
      end

      // A discard run counts once, at its first discarded beat
      TILE_RUN_FIRST: begin
        if (head_valid && head_user) begin
          tile_state_next = TILE_BOUNDARY;
        end else if (head_valid) begin
          head_pop = 1'b1;
          dropped = 1'b1;
          if (head_last) begin
            tile_state_next = TILE_BOUNDARY;
          end else begin
            tile_state_next = TILE_RUN;
          end
        end
      end

      TILE_RUN: begin
        if (head_valid && head_user) begin
          tile_state_next = TILE_BOUNDARY;
        end else if (head_valid) begin
          head_pop = 1'b1;
          if (head_last) begin
            tile_state_next = TILE_BOUNDARY;
          end
        end
      end

      // Beats before the first frame after reset are one discard run
      TILE_SKIP: begin
        if (head_valid && head_user) begin
          tile_state_next = TILE_BOUNDARY;
        end else if (head_valid) begin
          head_pop = 1'b1;
        end
      end

      default: begin
        if (head_valid && head_user && frame_state == FRAME_OPEN) begin
          close_frame = 1'b1;
          frame_state_next = FRAME_NONE;
        end else if (head_valid && head_user && frame_state == FRAME_FULL) begin
          frame_state_next = FRAME_NONE;
        end else if (head_valid && head_user) begin
          if (enable && context_available && (settings_zero || lane_choice_valid)) begin
            open_frame = 1'b1;
            head_pop = 1'b1;
            beat_count_next = 8'd1;
            if (settings_zero) begin
              close_frame = 1'b1;
              dropped = 1'b1;
              frame_state_next = FRAME_FULL;
              if (head_last) begin
                tile_state_next = TILE_BOUNDARY;
              end else begin
                tile_state_next = TILE_DROP;
              end
            end else begin
              start_tile = 1'b1;
              emit = 1'b1;
              frame_state_next = FRAME_OPEN;
              if (head_last) begin
                tile_state_next = TILE_FILL;
              end else begin
                tile_state_next = TILE_KEEP;
              end
              end_tile = head_last;
              tile_short = head_last;
            end
          end
        end else if (head_valid && frame_state == FRAME_NONE) begin
          head_pop = 1'b1;
          dropped = 1'b1;
          tile_state_next = TILE_SKIP;
        end else if (head_valid && enable && frame_state == FRAME_FULL) begin
          head_pop = 1'b1;
          dropped = 1'b1;
          beat_count_next = 8'd1;
          if (head_last) begin
            tile_state_next = TILE_BOUNDARY;
          end else begin
            tile_state_next = TILE_DROP;
          end
        end else if (head_valid && enable && lane_choice_valid) begin
          head_pop = 1'b1;
          start_tile = 1'b1;
          emit = 1'b1;
          beat_count_next = 8'd1;
          if (head_last) begin
            tile_state_next = TILE_FILL;
          end else begin
            tile_state_next = TILE_KEEP;
          end
          end_tile = head_last;
          tile_short = head_last;
        end
      end
    endcase

    // Close the frame after its last tile
    if (end_tile && (open_frame ? settings_one : last_tile)) begin
      close_frame = 1'b1;
      frame_state_next = FRAME_FULL;
    end
  end

  // Frame and tile state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_state <= TILE_BOUNDARY;
      frame_state <= FRAME_NONE;
      beat_count <= 8'd0;
      last_beat <= 1'b0;
      context_free <= 4'hf;
      lane_mask <= 5'd0;
      accept <= 1'b0;
    end else begin
      tile_state <= tile_state_next;
      frame_state <= frame_state_next;
      beat_count <= beat_count_next;
      last_beat <= beat_count_next == 8'd255;
      context_free <= (context_free | context_freed) & ~context_taken;
      if (start_tile) begin
        lane_mask <= lane_choice_mask;
      end
      accept <= enable || tile_state_next != TILE_BOUNDARY || frame_state_next == FRAME_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (end_tile) begin
      tile_index <= index_after;
    end else if (open_frame) begin
      tile_index <= 16'd0;
    end
  end

  // The frame's context and the tile's lane are each held in one register,
  // which also forms the record's field. The lane drives the intake bus too.
  always_ff @(posedge clk) begin
    frame_context <= context_now;
    tile_lane <= lane_now;
  end

  // Intake bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= emit;
    end
    beat_last <= !start_tile && last_beat;
  end

  assign beat_lane = tile_lane;

  // Send the complement to the first channel stage, which inverts it back
  // without an inverter between the two registers
  dl_gated_register #(
    .WIDTH (128)
  ) u_beat_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (emit),
    .d       (emit_fill ? {128{1'b1}} : ~head_data),
    .q       (beat_data_n)
  );

  // Record: open, then tile, then close, in this order at the east end. A
  // close applies to the context in the context field, and the settings
  // generation also serves as the commit echo.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_tile <= 1'b0;
      record_close <= 1'b0;
      record_open <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      record_tile <= end_tile;
      record_close <= close_frame;
      record_open <= open_frame;
      record_dropped <= dropped;
    end
    record_index <= index_now;
    record_short <= tile_short;
    record_new_context <= new_context;
    record_gen <= settings_gen;
    record_idle <= !enable && (tile_state == TILE_BOUNDARY || tile_state == TILE_SKIP);
    record_idle_gen <= enable_gen;
  end

  assign record = {
    record_idle_gen,
    record_idle,
    record_dropped,
    record_gen,
    record_new_context,
    record_open,
    record_close,
    record_short,
    record_index,
    frame_context,
    tile_lane,
    record_tile
  };

endmodule
