// Fragment FIFO banks and write holds

module dl_fragment_fifo (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [7:0]  word_entry,
  input  logic [63:0] word_data,
  input  logic        state_valid,
  input  logic [7:0]  state_entry,
  input  logic [63:0] state_data,
  input  logic        read_request,
  input  logic [7:0]  read_entry,
  output logic        read_accept,
  output logic [63:0] read_data,
  output logic        word_written,
  output logic        state_written
);

  logic        word_hold_valid;
  logic [7:0]  word_hold_entry;
  logic [63:0] word_hold_data;
  logic        state_hold_valid;
  logic [7:0]  state_hold_entry;
  logic [63:0] state_hold_data;

  logic        word_hold_write;
  logic        word_hold_stuck;
  logic        word_direct;
  logic        word_hold_load;
  logic        state_hold_write;
  logic        state_direct;
  logic        state_hold_load;

  logic [1:0]  state_hold_on;
  logic [1:0]  word_hold_on;
  logic [1:0]  read_on;
  logic [1:0]  state_on;
  logic [1:0]  word_on;
  logic [1:0]  use_state_hold;
  logic [1:0]  use_word_hold;
  logic [1:0]  use_state;
  logic [1:0]  use_word;
  logic [1:0]  use_read;
  logic [4:0]  users [2];
  logic [6:0]  bank_address [2];
  logic [63:0] bank_write_data [2];
  logic [63:0] bank_data [2];
  logic        read_bank;
  logic        word_hold_clock;
  logic        state_hold_clock;

  // Requests by bank, all from registers
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_hold_on[b] = state_hold_valid && state_hold_entry[0] == 1'(b);
      word_hold_on[b] = word_hold_valid && word_hold_entry[0] == 1'(b);
      read_on[b] = read_request && read_entry[0] == 1'(b);
      state_on[b] = state_valid && state_entry[0] == 1'(b);
      word_on[b] = word_valid && word_entry[0] == 1'(b);
    end
  end

  // The word hold waits only behind the state hold on the same bank
  assign word_hold_stuck = |(state_hold_on & word_hold_on);

  // Grant each bank in the order: state hold, word hold, a new word behind a stuck hold, read, new state, new word.
  // The terms are written out flat, because a chain of priority stages is too slow in front of the macro inputs.
  // A new state never meets a valid state hold, and a new word behind a stuck hold is always on the other bank.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      use_state_hold[b] = state_hold_on[b];
      use_word_hold[b] = word_hold_on[b] && !state_hold_on[b];
      use_read[b] = read_on[b] && !state_hold_on[b] && !word_hold_on[b] && !(word_on[b] && word_hold_stuck);
      use_state[b] = state_on[b] && !state_hold_valid && !word_hold_on[b] && !read_on[b];
      use_word[b] = word_on[b] && (word_hold_stuck
                    || (!word_hold_valid && !state_hold_on[b] && !read_on[b] && !(state_on[b] && !state_hold_valid)));
    end
  end

  assign read_accept = |use_read;
  assign state_hold_write = state_hold_valid;
  assign word_hold_write = |use_word_hold;
  assign state_direct = |use_state;
  assign word_direct = |use_word;
  assign state_hold_load = state_valid && !state_direct;
  assign word_hold_load = word_valid && !word_direct;
  assign word_written = word_hold_write || word_direct;
  assign state_written = state_hold_write || state_direct;

  // Hold registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_hold_valid <= 1'b0;
      state_hold_valid <= 1'b0;
    end else begin
      word_hold_valid <= word_hold_load || word_hold_stuck;
      state_hold_valid <= state_hold_load;
    end
  end

  dl_clock_gate u_word_hold_gate (
    .clk         (clk),
    .enable      (word_hold_load),
    .test_enable (scan_en),
    .gated_clk   (word_hold_clock)
  );

  always_ff @(posedge word_hold_clock) begin
    word_hold_entry <= word_entry;
    word_hold_data <= word_data;
  end

  dl_clock_gate u_state_hold_gate (
    .clk         (clk),
    .enable      (state_hold_load),
    .test_enable (scan_en),
    .gated_clk   (state_hold_clock)
  );

  always_ff @(posedge state_hold_clock) begin
    state_hold_entry <= state_entry;
    state_hold_data <= state_data;
  end

  // Even and odd banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    // Select the writer by priority, so the wide data select waits on no read decision
    always_comb begin
      if (use_state_hold[b]) begin
        bank_address[b] = state_hold_entry[7:1];
        bank_write_data[b] = state_hold_data;
      end else if (use_word_hold[b]) begin
        bank_address[b] = word_hold_entry[7:1];
        bank_write_data[b] = word_hold_data;
      end else if (use_state[b]) begin
        bank_address[b] = state_entry[7:1];
        bank_write_data[b] = state_data;
      end else if (use_word[b]) begin
        bank_address[b] = word_entry[7:1];
        bank_write_data[b] = word_data;
      end else begin
        bank_address[b] = read_entry[7:1];
        bank_write_data[b] = word_data;
      end
    end

    dl_sram_128x64 u_bank (
      .clk        (clk),
      .enable     (use_state_hold[b] || use_word_hold[b] || use_state[b] || use_word[b] || use_read[b]),
      .write      (!use_read[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_data[b])
    );

    assign users[b] = {use_state_hold[b], use_word_hold[b], use_state[b], use_word[b], use_read[b]};

    always @(posedge clk) begin
      if (reset_n) begin
        assert ((users[b] & (users[b] - 5'd1)) == 5'd0)
          else $error("fragment FIFO bank %0d has two users in one cycle", b);
      end
    end
  end

  // Read data in the cycle after the accept
  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_bank <= read_entry[0];
    end
  end

  assign read_data = read_bank ? bank_data[1] : bank_data[0];

  // No write is lost
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(word_hold_load && word_hold_stuck))
        else $error("word hold register overwritten while full");
      assert (!(state_hold_load && state_hold_valid && !state_hold_write))
        else $error("state hold register overwritten while full");
      assert (!(word_valid && word_hold_stuck && state_hold_entry[0] == word_entry[0]))
        else $error("new word behind a stuck hold meets the state hold on one bank");
      assert (!(state_valid && state_hold_valid))
        else $error("new state fragment meets the state hold");
      assert (!(word_hold_write && word_direct))
        else $error("two word writes in one cycle");
    end
  end

endmodule
