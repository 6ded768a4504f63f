// Core event counters

module dl_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [17:0]  lane_stat,
  input  logic         frame_done,
  input  logic         tile_done,
  input  logic         write_error,
  input  logic         dropped_event,
  input  logic         framing_event,
  output logic [31:0]  frames_done,
  output logic [31:0]  tiles_done,
  output logic [31:0]  dropped,
  output logic [31:0]  write_errors,
  output logic [191:0] lane_symbols,
  output logic [191:0] lane_bytes,
  output logic [1:0]   frame_events,
  output logic [1:0]   error_events,
  output logic [1:0]   framing_events
);

  logic [5:0]        symbol_steps;
  logic [11:0]       byte_steps;
  logic [3:0]        global_steps;
  logic [15:0]       flush;
  logic [29:0]       symbol_pending;
  logic [35:0]       byte_pending;
  logic [19:0]       global_pending;
  logic [15:0][8:0]  pending;
  logic [15:0][31:0] counts;
  logic [31:0]       sum;
  logic [31:0]       turn_count;
  logic [8:0]        turn_pending;
  logic [31:0]       turn_count_q;
  logic [8:0]        turn_pending_q;
  logic [1:0]        wrap_turn;
  logic [15:0]       write_turn;
  logic [16:0]       lower_sum;
  logic [15:0]       upper_count;

  // Split the lane events: symbol read, word fragment, state fragment. Bytes
  // are counted in 8-byte fragments until they reach the adder.
  assign symbol_steps = {lane_stat[15], lane_stat[12], lane_stat[9], lane_stat[6], lane_stat[3], lane_stat[0]};
  assign byte_steps[1:0] = {lane_stat[1] && lane_stat[2], lane_stat[1] ^ lane_stat[2]};
  assign byte_steps[3:2] = {lane_stat[4] && lane_stat[5], lane_stat[4] ^ lane_stat[5]};
  assign byte_steps[5:4] = {lane_stat[7] && lane_stat[8], lane_stat[7] ^ lane_stat[8]};
  assign byte_steps[7:6] = {lane_stat[10] && lane_stat[11], lane_stat[10] ^ lane_stat[11]};
  assign byte_steps[9:8] = {lane_stat[13] && lane_stat[14], lane_stat[13] ^ lane_stat[14]};
  assign byte_steps[11:10] = {lane_stat[16] && lane_stat[17], lane_stat[16] ^ lane_stat[17]};
  assign global_steps = {write_error, dropped_event, tile_done, frame_done};

  // Each counter takes its turn at one shared adder every 16 cycles, so a
  // count reads up to 18 cycles late. The events meanwhile wait in small
  // accumulators: at most 16 symbols, 256 bytes or 16 global events.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 16'd1;
    end else begin
      flush <= {flush[14:0], flush[15]};
    end
  end

  dl_event_accumulator #(
    .WIDTH      (5),
    .STEP_WIDTH (1)
  ) u_symbol_pending [5:0] (
    .clk     (clk),
    .rst_n   (rst_n),
    .step    (symbol_steps),
    .flush   (flush[5:0]),
    .pending (symbol_pending)
  );

  dl_event_accumulator #(
    .WIDTH      (6),
    .STEP_WIDTH (2)
  ) u_byte_pending [5:0] (
    .clk     (clk),
    .rst_n   (rst_n),
    .step    (byte_steps),
    .flush   (flush[11:6]),
    .pending (byte_pending)
  );

  dl_event_accumulator #(
    .WIDTH      (5),
    .STEP_WIDTH (1)
  ) u_global_pending [3:0] (
    .clk     (clk),
    .rst_n   (rst_n),
    .step    (global_steps),
    .flush   (flush[15:12]),
    .pending (global_pending)
  );

  assign pending[0] = {4'd0, symbol_pending[4:0]};
  assign pending[1] = {4'd0, symbol_pending[9:5]};
  assign pending[2] = {4'd0, symbol_pending[14:10]};
  assign pending[3] = {4'd0, symbol_pending[19:15]};
  assign pending[4] = {4'd0, symbol_pending[24:20]};
  assign pending[5] = {4'd0, symbol_pending[29:25]};
  assign pending[6] = {byte_pending[5:0], 3'd0};
  assign pending[7] = {byte_pending[11:6], 3'd0};
  assign pending[8] = {byte_pending[17:12], 3'd0};
  assign pending[9] = {byte_pending[23:18], 3'd0};
  assign pending[10] = {byte_pending[29:24], 3'd0};
  assign pending[11] = {byte_pending[35:30], 3'd0};
  assign pending[12] = {4'd0, global_pending[4:0]};
  assign pending[13] = {4'd0, global_pending[9:5]};
  assign pending[14] = {4'd0, global_pending[14:10]};
  assign pending[15] = {4'd0, global_pending[19:15]};

  assign turn_count =
    (counts[0] & {32{flush[0]}}) |
    (counts[1] & {32{flush[1]}}) |
    (counts[2] & {32{flush[2]}}) |
    (counts[3] & {32{flush[3]}}) |
    (counts[4] & {32{flush[4]}}) |
    (counts[5] & {32{flush[5]}}) |
    (counts[6] & {32{flush[6]}}) |
    (counts[7] & {32{flush[7]}}) |
    (counts[8] & {32{flush[8]}}) |
    (counts[9] & {32{flush[9]}}) |
    (counts[10] & {32{flush[10]}}) |
    (counts[11] & {32{flush[11]}}) |
    (counts[12] & {32{flush[12]}}) |
    (counts[13] & {32{flush[13]}}) |
    (counts[14] & {32{flush[14]}}) |
    (counts[15] & {32{flush[15]}});

  assign turn_pending =
    (pending[0] & {9{flush[0]}}) |
    (pending[1] & {9{flush[1]}}) |
    (pending[2] & {9{flush[2]}}) |
    (pending[3] & {9{flush[3]}}) |
    (pending[4] & {9{flush[4]}}) |
    (pending[5] & {9{flush[5]}}) |
    (pending[6] & {9{flush[6]}}) |
    (pending[7] & {9{flush[7]}}) |
    (pending[8] & {9{flush[8]}}) |
    (pending[9] & {9{flush[9]}}) |
    (pending[10] & {9{flush[10]}}) |
    (pending[11] & {9{flush[11]}}) |
    (pending[12] & {9{flush[12]}}) |
    (pending[13] & {9{flush[13]}}) |
    (pending[14] & {9{flush[14]}}) |
    (pending[15] & {9{flush[15]}});

  // Read the counter whose turn it is, add the lower half a cycle later and
  // the upper half a cycle after that, then write both halves together. A
  // counter's next turn is 16 cycles away, so the write always lands first.
  // The write turn is the flush ring two cycles late, which the ring itself
  // holds. Counters 14 and 15 would take flush bits 0 and 1, which differ in
  // the cycles after reset, so their write turns have registers of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrap_turn <= 2'd0;
    end else begin
      wrap_turn <= {wrap_turn[0], flush[15]};
    end
    turn_count_q <= turn_count;
    turn_pending_q <= turn_pending;
    lower_sum <= {1'b0, turn_count_q[15:0]} + {8'd0, turn_pending_q};
    upper_count <= turn_count_q[31:16];
  end

  assign write_turn = {wrap_turn, flush[15:2]};

  assign sum = {upper_count + {15'd0, lower_sum[16]}, lower_sum[15:0]};

  // Counter storage; reset writes zero into every counter at once
  dl_gated_register #(
    .WIDTH (32)
  ) u_count [15:0] (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst_n ? write_turn : 16'hffff),
    .d       (rst_n ? sum : 32'd0),
    .q       (counts)
  );

  assign lane_symbols = {counts[5], counts[4], counts[3], counts[2], counts[1], counts[0]};
  assign lane_bytes = {counts[11], counts[10], counts[9], counts[8], counts[7], counts[6]};
  assign frames_done = counts[12];
  assign tiles_done = counts[13];
  assign dropped = counts[14];
  assign write_errors = counts[15];

  // Event counts for the interrupt, exact in every cycle
  dl_event_counter #(
    .WIDTH      (2),
    .STEP_WIDTH (1)
  ) u_irq_events [2:0] (
    .clk   (clk),
    .rst_n (rst_n),
    .step  ({framing_event, write_error, frame_done}),
    .count ({framing_events, error_events, frame_events})
  );

endmodule
