// Ping-pong symbol buffer

module dl_symbol_buffer #(
  parameter int NUM_STATES = 32
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic         almost_full,
  input  logic         slot_release,
  output logic         read_event,
  output logic         release_event,
  output logic         word_valid,
  output logic [127:0] word,
  output logic [2:0]   word_lane,
  output logic [5:0]   word_index,
  output logic         word_first,
  output logic         word_last,
  output logic         word_end
);

  localparam logic [10:0] FIRST_USES = 11'(2048 - NUM_STATES);
  localparam logic [10:0] LAST_USES = 11'(NUM_STATES);
  localparam logic [5:0]  START_INDEX = 6'(2047 % NUM_STATES);
  localparam logic [5:0]  TOP_INDEX = 6'(NUM_STATES - 1);

  logic         fill_half;
  logic [7:0]   fill_beat;
  logic [1:0]   half_full;
  logic         read_half;
  logic [10:0]  symbol;
  logic [5:0]   state_index;
  logic [1:0]   slots_used;
  logic         tile_end;
  logic         slot_wait;
  logic         read_go;
  logic         slot_claim;
  logic [1:0]   half_write;
  logic [1:0]   half_read;
  logic [127:0] half_data [2];

  logic         read_valid;
  logic         read_from;
  logic [2:0]   read_lane;
  logic [5:0]   read_index;
  logic         read_first;
  logic         read_last;
  logic         read_end;
  logic         word_clock;

  // Fill one half a beat at a time
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_half <= 1'b0;
      fill_beat <= 8'd0;
    end else if (beat_valid) begin
      fill_beat <= beat_last ? 8'd0 : fill_beat + 8'd1;
      if (beat_last) begin
        fill_half <= ~fill_half;
      end
    end
  end

  // Read one symbol a cycle, symbol 2047 first
  assign tile_end = symbol == 11'd0;
  assign slot_wait = symbol == LAST_USES - 11'd1 && slots_used == 2'd2;
  assign read_go = half_full[read_half] && !almost_full && !slot_wait;
  assign slot_claim = read_go && symbol == LAST_USES - 11'd1;
  assign read_event = read_go;
  assign release_event = read_go && tile_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_half <= 1'b0;
      symbol <= 11'd2047;
      state_index <= START_INDEX;
    end else if (read_go) begin
      symbol <= symbol - 11'd1;
      if (tile_end) begin
        read_half <= ~read_half;
        state_index <= START_INDEX;
      end else if (state_index == 6'd0) begin
        state_index <= TOP_INDEX;
      end else begin
        state_index <= state_index - 6'd1;
      end
    end
  end

  // Track full halves
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_write[h] = beat_valid && fill_half == 1'(h);
    assign half_read[h] = read_go && read_half == 1'(h);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        half_full[h] <= 1'b0;
      end else if (half_write[h] && beat_last) begin
        half_full[h] <= 1'b1;
      end else if (half_read[h] && tile_end) begin
        half_full[h] <= 1'b0;
      end
    end

    dl_sram_256x128 u_half (
      .clk        (clk),
      .enable     (half_write[h] || half_read[h]),
      .write      (half_write[h]),
      .address    (half_write[h] ? fill_beat : symbol[10:3]),
      .write_data (beat_data),
      .read_data  (half_data[h])
    );

    always @(posedge clk) begin
      if (reset_n) begin
        assert (!(half_write[h] && half_read[h]))
          else $error("symbol buffer half %0d written and read in one cycle", h);
        assert (!(half_write[h] && half_full[h]))
          else $error("beat written into full symbol buffer half %0d", h);
      end
    end
  end

  // Claim a state slot at the first last use
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slots_used <= 2'd0;
    end else begin
      slots_used <= slots_used + 2'(slot_claim) - 2'(slot_release);
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    read_from <= read_half;
    read_lane <= symbol[2:0];
    read_index <= state_index;
    read_first <= symbol >= FIRST_USES;
    read_last <= symbol < LAST_USES;
    read_end <= tile_end;
  end

  // Word stage
  dl_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= read_from ? half_data[1] : half_data[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_lane <= read_lane;
    word_index <= read_index;
    word_first <= read_first;
    word_last <= read_last;
    word_end <= read_end;
  end

endmodule
