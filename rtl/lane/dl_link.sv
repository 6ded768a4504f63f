// Group queue and fragment link

module dl_link #(
  parameter int NUM_STATES = 32
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        grant,
  input  logic        close_valid,
  input  logic [5:0]  close_count,
  input  logic        state_done,
  input  logic [12:0] tile_words,
  output logic        read_request,
  output logic [7:0]  read_entry,
  input  logic        read_accept,
  input  logic [63:0] read_data,
  output logic [8:0]  word_free,
  output logic        slot_release,
  output logic        frag_ready,
  output logic        frag_ready_state,
  output logic [5:0]  frag_ready_count,
  output logic [12:0] frag_ready_words,
  output logic        frag_valid,
  output logic [63:0] frag_data,
  output logic        frag_last,
  output logic        frag_state
);

  localparam int WORD_ENTRIES = 256 - NUM_STATES;
  localparam logic [8:0] WORD_SIZE = 9'(WORD_ENTRIES);
  localparam logic [7:0] WORD_TOP = 8'(WORD_ENTRIES - 1);
  localparam logic [7:0] SLOT_BASE = 8'(256 - NUM_STATES);
  localparam logic [7:0] SLOT_SIZE = 8'(NUM_STATES / 2);
  localparam logic [5:0] STATE_COUNT = 6'(NUM_STATES / 2);

  logic        push;
  logic        push_state;
  logic [5:0]  push_count;
  logic        pop;
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [4:0]  queued;
  logic        queue_state [16];
  logic [5:0]  queue_count [16];
  logic        head_state;
  logic [5:0]  head_count;
  logic        ready_clock;

  logic        busy;
  logic        starting;
  logic        reading;
  logic        group_state;
  logic [5:0]  group_count;
  logic [5:0]  remaining;
  logic [7:0]  word_base;
  logic        read_slot;
  logic [8:0]  word_top_raw;
  logic [7:0]  word_top;
  logic [8:0]  base_raw;
  logic        group_end;

  logic        issued_valid;
  logic        issued_last;
  logic        issued_state;
  logic        data_clock;

  // Queue complete groups in the order they complete
  assign push = close_valid || state_done;
  assign push_state = state_done;
  assign push_count = state_done ? STATE_COUNT : close_count;

  for (genvar e = 0; e < 16; e++) begin : g_queue
    logic       entry_clock;
    logic       kind;
    logic [5:0] count;

    dl_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && tail == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      kind <= push_state;
      count <= push_count;
    end

    assign queue_state[e] = kind;
    assign queue_count[e] = count;
  end

  assign head_state = queue_state[head];
  assign head_count = queue_count[head];
  assign pop = grant && !busy && queued != 5'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      queued <= 5'd0;
    end else begin
      if (push) begin
        tail <= tail + 4'd1;
      end
      if (pop) begin
        head <= head + 4'd1;
      end
      queued <= queued + 5'(push) - 5'(pop);
    end
  end

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(close_valid && state_done))
        else $error("word group and state group complete in one cycle");
      assert (!(push && queued == 5'd16 && !pop))
        else $error("group queue overflow");
      assert (!grant || (!busy && queued != 5'd0))
        else $error("grant without a complete group or during a group");
    end
  end

  // Report each complete group
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frag_ready <= 1'b0;
    end else begin
      frag_ready <= push;
    end
  end

  dl_clock_gate u_ready_gate (
    .clk         (clk),
    .enable      (push || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (ready_clock)
  );

  always_ff @(posedge ready_clock) begin
    if (!reset_n) begin
      frag_ready_state <= 1'b0;
      frag_ready_count <= 6'd0;
      frag_ready_words <= 13'd0;
    end else begin
      frag_ready_state <= push_state;
      frag_ready_count <= push_count;
      frag_ready_words <= push_state ? tile_words : 13'd0;
    end
  end

  // Take the granted group from the queue, then address its first fragment in the next cycle
  assign word_top_raw = {1'b0, word_base} + 9'(group_count) - 9'd1;
  assign word_top = word_top_raw >= WORD_SIZE ? 8'(word_top_raw - WORD_SIZE) : word_top_raw[7:0];
  assign base_raw = {1'b0, word_base} + 9'(group_count);
  assign group_end = reading && read_accept && remaining == 6'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      starting <= 1'b0;
      reading <= 1'b0;
      word_base <= 8'd0;
      read_slot <= 1'b0;
      word_free <= 9'd0;
      slot_release <= 1'b0;
    end else begin
      starting <= pop;
      word_free <= group_end && !group_state ? {3'd0, group_count} : 9'd0;
      slot_release <= group_end && group_state;
      if (pop) begin
        busy <= 1'b1;
      end else if (starting) begin
        reading <= 1'b1;
      end else if (group_end) begin
        busy <= 1'b0;
        reading <= 1'b0;
        if (group_state) begin
          read_slot <= ~read_slot;
        end else begin
          word_base <= base_raw >= WORD_SIZE ? 8'(base_raw - WORD_SIZE) : base_raw[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      group_state <= head_state;
      group_count <= head_count;
      remaining <= head_count;
    end else if (starting) begin
      read_entry <= group_state ? SLOT_BASE + (read_slot ? SLOT_SIZE : 8'd0) : word_top;
    end else if (reading && read_accept) begin
      remaining <= remaining - 6'd1;
      if (group_state) begin
        read_entry <= read_entry + 8'd1;
      end else begin
        read_entry <= read_entry == 8'd0 ? WORD_TOP : read_entry - 8'd1;
      end
    end
  end

  assign read_request = reading;

  // Fragment link outputs, two cycles behind the accepted read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued_valid <= 1'b0;
      issued_last <= 1'b0;
      issued_state <= 1'b0;
      frag_valid <= 1'b0;
      frag_last <= 1'b0;
      frag_state <= 1'b0;
    end else begin
      issued_valid <= reading && read_accept;
      issued_last <= group_end;
      issued_state <= reading && read_accept && group_state;
      frag_valid <= issued_valid;
      frag_last <= issued_last;
      frag_state <= issued_state;
    end
  end

  dl_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (issued_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    frag_data <= reset_n ? read_data : 64'd0;
  end

endmodule
