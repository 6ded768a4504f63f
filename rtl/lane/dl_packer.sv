// Word packer and word group allocation

module dl_packer #(
  parameter int NUM_STATES = 32
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        renorm_valid,
  input  logic        renorm_end,
  input  logic [1:0]  renorm_words,
  input  logic [15:0] renorm_word_first,
  input  logic [15:0] renorm_word_second,
  input  logic [8:0]  word_free,
  output logic        almost_full,
  output logic        packed_valid,
  output logic [7:0]  packed_entry,
  output logic [63:0] packed_data,
  output logic        close_valid,
  output logic [5:0]  close_count,
  output logic [12:0] tile_words
);

  // Word groups use the FIFO entries below the two state slots
  localparam int WORD_ENTRIES = 256 - NUM_STATES;
  localparam logic [7:0] WORD_TOP = 8'(WORD_ENTRIES - 1);

  // Stop reads with room left for the fragments of the symbols in flight
  localparam int IN_FLIGHT = 6;
  localparam logic [8:0] FULL_LEVEL = 9'(WORD_ENTRIES - IN_FLIGHT);

  logic [1:0]  fill;
  logic [47:0] partial;
  logic [12:0] words_in_tile;
  logic [2:0]  count;
  logic [2:0]  total;
  logic [47:0] kept;
  logic [31:0] arriving;
  logic [79:0] stream;
  logic        complete;
  logic [63:0] fragment;
  logic [47:0] leftover;
  logic [1:0]  leftover_fill;
  logic        flush;
  logic [63:0] flushed;
  logic        partial_clock;

  logic        pack_valid;
  logic        pack_last;
  logic        pack_close;
  logic [63:0] pack_data;
  logic        pending_valid;
  logic [63:0] pending_data;
  logic        pack_load;
  logic        pack_clock;
  logic        pending_clock;

  logic [7:0]  write_pointer;
  logic [5:0]  group_count;
  logic        group_close;
  logic [5:0]  group_size;
  logic [8:0]  occupancy;
  logic [8:0]  occupancy_next;
  logic        out_clock;
  logic [2:0]  close_delay;
  logic [5:0]  close_delay_count [3];

  // Cycle 5: append up to two words behind the partial fragment
  assign count = renorm_valid ? {1'b0, renorm_words} : 3'd0;
  assign total = {1'b0, fill} + count;
  assign arriving = {renorm_word_first & {16{count != 3'd0}}, renorm_word_second & {16{count == 3'd2}}};
  assign kept = partial & ~(48'hffff_ffff_ffff >> {fill, 4'b0000});
  assign stream = {kept, 32'd0} | ({arriving, 48'd0} >> {fill, 4'b0000});
  assign complete = total >= 3'd4;
  assign fragment = stream[79:16];
  assign leftover = complete ? {stream[15:0], 32'd0} : stream[79:32];
  assign leftover_fill = complete ? 2'(total - 3'd4) : total[1:0];
  assign flush = renorm_valid && renorm_end && leftover_fill != 2'd0;
  assign flushed = {leftover, 16'd0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill <= 2'd0;
    end else if (renorm_valid) begin
      fill <= renorm_end ? 2'd0 : leftover_fill;
    end
  end

  dl_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (renorm_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  // Slots at and above the fill are masked, so the register needs no reset
  always_ff @(posedge partial_clock) begin
    partial <= leftover;
  end

  // Count the words of the tile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      words_in_tile <= 13'd0;
      tile_words <= 13'd0;
    end else if (renorm_valid) begin
      if (renorm_end) begin
        words_in_tile <= 13'd0;
        tile_words <= words_in_tile + 13'(count);
      end else begin
        words_in_tile <= words_in_tile + 13'(count);
      end
    end
  end

  // A complete fragment and a flushed one in the same cycle go out one after the other
  assign pack_load = pending_valid || complete || flush;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pack_valid <= 1'b0;
      pack_last <= 1'b0;
      pack_close <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      pack_valid <= pack_load;
      pack_last <= pending_valid || (renorm_valid && renorm_end && !(complete && flush));
      pack_close <= renorm_valid && renorm_end && !complete && !flush;
      pending_valid <= complete && flush;
    end
  end

  dl_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (pack_load),
    .test_enable (scan_en),
    .gated_clk   (pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    if (pending_valid) begin
      pack_data <= pending_data;
    end else if (complete) begin
      pack_data <= fragment;
    end else begin
      pack_data <= flushed;
    end
  end

  dl_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (complete && flush),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_data <= flushed;
  end

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(pending_valid && (complete || flush)))
        else $error("packer produced a fragment behind a pending flush");
    end
  end

  // Cycle 6: place the fragment in the word ring
  assign group_size = group_count + 6'd1;
  assign group_close = (pack_valid && (pack_last || group_size == 6'd32)) || (pack_close && group_count != 6'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 8'd0;
      group_count <= 6'd0;
      packed_valid <= 1'b0;
    end else begin
      packed_valid <= pack_valid;
      if (pack_valid) begin
        write_pointer <= write_pointer == WORD_TOP ? 8'd0 : write_pointer + 8'd1;
      end
      if (group_close) begin
        group_count <= 6'd0;
      end else if (pack_valid) begin
        group_count <= group_size;
      end
    end
  end

  dl_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pack_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    packed_entry <= write_pointer;
    packed_data <= pack_data;
  end

  // Report a closed group three cycles later, after its last fragment has waited at most twice
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_delay <= 3'b000;
    end else begin
      close_delay <= {close_delay[1:0], group_close};
    end
  end

  always_ff @(posedge clk) begin
    close_delay_count[0] <= pack_valid ? group_size : group_count;
    close_delay_count[1] <= close_delay_count[0];
    close_delay_count[2] <= close_delay_count[1];
  end

  assign close_valid = close_delay[2];
  assign close_count = close_delay_count[2];

  // Word ring occupancy and the registered almost-full flag
  assign occupancy_next = occupancy + 9'(pack_valid) - word_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy <= 9'd0;
      almost_full <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      almost_full <= occupancy >= FULL_LEVEL;
    end
  end

  always @(posedge clk) begin
    if (reset_n) begin
      assert (occupancy <= 9'(WORD_ENTRIES))
        else $error("word ring overflow, %0d entries", occupancy);
    end
  end

endmodule
