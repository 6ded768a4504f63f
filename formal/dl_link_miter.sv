// Fragment link against its changed copy

module dl_link_miter #(
  parameter int NUM_STATES = 48
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        renorm_valid,
  input  logic        renorm_end,
  input  logic [1:0]  renorm_words,
  input  logic [15:0] renorm_word_first,
  input  logic [15:0] renorm_word_second,
  input  logic [8:0]  word_free,
  input  logic        grant,
  input  logic        state_done,
  input  logic        read_accept,
  input  logic [63:0] read_data
);

  logic        scan_en;
  logic        close_valid;
  logic [5:0]  close_count;
  logic [12:0] tile_words;
  logic [106:0] original_outputs;
  logic [106:0] changed_outputs;

  // Hold scan_en at 0 as in func mode, because shift loads every gated register on each edge
  assign scan_en = 1'b0;

  // The packer's inputs are free, so its group counts cover every lane
  dl_packer #(
    .NUM_STATES (NUM_STATES)
  ) u_packer (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .renorm_valid       (renorm_valid),
    .renorm_end         (renorm_end),
    .renorm_words       (renorm_words),
    .renorm_word_first  (renorm_word_first),
    .renorm_word_second (renorm_word_second),
    .word_free          (word_free),
    .almost_full        (),
    .packed_valid       (),
    .packed_entry       (),
    .packed_data        (),
    .close_valid        (close_valid),
    .close_count        (close_count),
    .tile_words         (tile_words)
  );

  dl_link #(
    .NUM_STATES (NUM_STATES)
  ) u_original (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .grant            (grant),
    .close_valid      (close_valid),
    .close_count      (close_count),
    .state_done       (state_done),
    .tile_words       (tile_words),
    .read_request     (original_outputs[0]),
    .read_entry       (original_outputs[8:1]),
    .read_accept      (read_accept),
    .read_data        (read_data),
    .word_free        (original_outputs[17:9]),
    .slot_release     (original_outputs[18]),
    .frag_ready       (original_outputs[19]),
    .frag_ready_state (original_outputs[20]),
    .frag_ready_count (original_outputs[26:21]),
    .frag_ready_words (original_outputs[39:27]),
    .frag_valid       (original_outputs[40]),
    .frag_data        (original_outputs[104:41]),
    .frag_last        (original_outputs[105]),
    .frag_state       (original_outputs[106])
  );

  dl_link_changed #(
    .NUM_STATES (NUM_STATES)
  ) u_changed (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .grant            (grant),
    .close_valid      (close_valid),
    .close_count      (close_count),
    .state_done       (state_done),
    .tile_words       (tile_words),
    .read_request     (changed_outputs[0]),
    .read_entry       (changed_outputs[8:1]),
    .read_accept      (read_accept),
    .read_data        (read_data),
    .word_free        (changed_outputs[17:9]),
    .slot_release     (changed_outputs[18]),
    .frag_ready       (changed_outputs[19]),
    .frag_ready_state (changed_outputs[20]),
    .frag_ready_count (changed_outputs[26:21]),
    .frag_ready_words (changed_outputs[39:27]),
    .frag_valid       (changed_outputs[40]),
    .frag_data        (changed_outputs[104:41]),
    .frag_last        (changed_outputs[105]),
    .frag_state       (changed_outputs[106])
  );

  // Compare every output at every step
  always_comb begin
    assert (changed_outputs == original_outputs);
  end

  // Check that each changed word base equals the original or lies 208 above it, so that the comparison is inductive
  always_comb begin
    assert (u_original.word_base < 8'd208);
    assert (u_changed.word_base == u_original.word_base
            || {1'b0, u_changed.word_base} == {1'b0, u_original.word_base} + 9'd208);
  end

  // Check that no word group of the packer or of the queue has a count of 0
  always_comb begin
    assert (u_packer.group_count < 6'd32);
    for (int i = 0; i < 3; i++) begin
      assert (!u_packer.close_delay[i] || u_packer.close_delay_count[i] != 6'd0);
    end
    assert (((u_original.tail - u_original.head) & 4'hf) == u_original.queued[3:0]);
    for (int e = 0; e < 16; e++) begin
      assert (u_original.queue_state[e] || u_original.queue_count[e] != 6'd0
              || 5'((4'(e) - u_original.head) & 4'hf) >= u_original.queued);
    end
    assert (!u_original.starting || (u_original.busy && !u_original.reading));
    assert (!u_original.reading || u_original.busy);
    assert (!u_original.busy || u_original.group_state || u_original.group_count != 6'd0);
  end

endmodule
