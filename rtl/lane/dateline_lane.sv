// Dateline-EC lane

module dateline_lane #(
  parameter int NUM_STATES = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic         tbl_valid,
  input  logic [9:0]   tbl_addr,
  input  logic [63:0]  tbl_data,
  output logic         stat_sym_read,
  output logic         stat_frag_word,
  output logic         stat_frag_state,
  output logic         stat_release,
  output logic         frag_ready,
  output logic         frag_ready_state,
  output logic [5:0]   frag_ready_count,
  output logic [12:0]  frag_ready_words,
  input  logic         frag_grant,
  output logic         frag_valid,
  output logic [63:0]  frag_data,
  output logic         frag_last,
  output logic         frag_state,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched by scan insertion on the placed database
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic reset_n;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         table_valid;
  logic [9:0]   table_address;
  logic [63:0]  table_data;
  logic         grant;

  logic         almost_full;
  logic         slot_release;
  logic         read_event;
  logic         release_event;
  logic         word_valid;
  logic [127:0] word;
  logic [2:0]   word_lane;
  logic [5:0]   word_index;
  logic         word_first;
  logic         word_last;
  logic         word_end;

  logic         symbol_valid;
  logic [5:0]   symbol_index;
  logic         symbol_first;
  logic         entry_valid;
  logic [63:0]  entry;
  logic         entry_escape;
  logic [7:0]   entry_value;
  logic [5:0]   entry_index;
  logic         entry_last;
  logic         entry_end;
  logic [31:0]  state_value;

  logic         renorm_valid;
  logic [31:0]  renorm_state;
  logic [31:0]  renorm_reciprocal;
  logic [11:0]  renorm_cumulative;
  logic [11:0]  renorm_complement;
  logic [3:0]   renorm_shift;
  logic [5:0]   renorm_index;
  logic         renorm_last;
  logic         renorm_end;
  logic [1:0]   renorm_words;
  logic [15:0]  renorm_word_first;
  logic [15:0]  renorm_word_second;

  logic         update_valid;
  logic [5:0]   update_index;
  logic         update_last;
  logic [31:0]  update_value;

  logic         packed_valid;
  logic [7:0]   packed_entry;
  logic [63:0]  packed_data;
  logic         close_valid;
  logic [5:0]   close_count;
  logic [12:0]  tile_words;
  logic [8:0]   word_free;

  logic         final_valid;
  logic [7:0]   final_entry;
  logic [63:0]  final_data;
  logic         state_done;

  logic         read_request;
  logic [7:0]   read_entry;
  logic         read_accept;
  logic [63:0]  read_data;
  logic         word_written;
  logic         state_written;

  // Register the reset once
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      table_valid <= 1'b0;
      grant <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_last <= in_valid & in_last;
      table_valid <= tbl_valid;
      grant <= frag_grant;
    end
  end

  // Load the data ports every cycle, so no gate enable comes straight from a port
  always_ff @(posedge clk) begin
    beat_data <= in_data;
    table_address <= tbl_addr;
    table_data <= tbl_data;
  end

  // Symbol buffer, cycles 0 and 1
  dl_symbol_buffer #(
    .NUM_STATES (NUM_STATES)
  ) u_symbol_buffer (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .almost_full     (almost_full),
    .slot_release  (slot_release),
    .read_event    (read_event),
    .release_event (release_event),
    .word_valid    (word_valid),
    .word          (word),
    .word_lane     (word_lane),
    .word_index    (word_index),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_end      (word_end)
  );

  // Scale tables, cycles 2 and 3
  dl_table u_table (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .table_valid   (table_valid),
    .table_address (table_address),
    .table_data    (table_data),
    .word_valid    (word_valid),
    .word          (word),
    .word_lane     (word_lane),
    .word_index    (word_index),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_end      (word_end),
    .symbol_valid  (symbol_valid),
    .symbol_index  (symbol_index),
    .symbol_first  (symbol_first),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .entry_escape  (entry_escape),
    .entry_value   (entry_value),
    .entry_index   (entry_index),
    .entry_last    (entry_last),
    .entry_end     (entry_end)
  );

  // State file, read in cycle 3 and written in cycle 9
  dl_state_file #(
    .NUM_STATES (NUM_STATES)
  ) u_state_file (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_valid   (symbol_valid),
    .read_index   (symbol_index),
    .read_first   (symbol_first),
    .state_value  (state_value),
    .write_valid  (update_valid),
    .write_index  (update_index),
    .write_value  (update_value)
  );

  // Renormalization, cycle 4
  dl_renormalize u_renormalize (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .entry_valid        (entry_valid),
    .entry              (entry),
    .entry_escape       (entry_escape),
    .entry_value        (entry_value),
    .entry_index        (entry_index),
    .entry_last         (entry_last),
    .entry_end          (entry_end),
    .state_value        (state_value),
    .renorm_valid       (renorm_valid),
    .renorm_state       (renorm_state),
    .renorm_reciprocal  (renorm_reciprocal),
    .renorm_cumulative  (renorm_cumulative),
    .renorm_complement  (renorm_complement),
    .renorm_shift       (renorm_shift),
    .renorm_index       (renorm_index),
    .renorm_last        (renorm_last),
    .renorm_end         (renorm_end),
    .renorm_words       (renorm_words),
    .renorm_word_first  (renorm_word_first),
    .renorm_word_second (renorm_word_second)
  );

  // State update, cycles 5 to 9
  dl_update u_update (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .renorm_valid       (renorm_valid),
    .renorm_state       (renorm_state),
    .renorm_reciprocal  (renorm_reciprocal),
    .renorm_cumulative  (renorm_cumulative),
    .renorm_complement  (renorm_complement),
    .renorm_shift       (renorm_shift),
    .renorm_index       (renorm_index),
    .renorm_last        (renorm_last),
    .update_valid       (update_valid),
    .update_index       (update_index),
    .update_last        (update_last),
    .update_value       (update_value)
  );

  // Word packer, cycles 5 and 6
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
    .almost_full          (almost_full),
    .packed_valid       (packed_valid),
    .packed_entry       (packed_entry),
    .packed_data        (packed_data),
    .close_valid        (close_valid),
    .close_count        (close_count),
    .tile_words         (tile_words)
  );

  // Final states, cycle 10
  dl_state_writer #(
    .NUM_STATES (NUM_STATES)
  ) u_state_writer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .update_valid (update_valid),
    .update_index (update_index),
    .update_last  (update_last),
    .update_value (update_value),
    .final_valid  (final_valid),
    .final_entry  (final_entry),
    .final_data   (final_data),
    .state_done   (state_done)
  );

  // Fragment FIFO banks
  dl_fragment_fifo u_fragment_fifo (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .word_valid    (packed_valid),
    .word_entry    (packed_entry),
    .word_data     (packed_data),
    .state_valid   (final_valid),
    .state_entry   (final_entry),
    .state_data    (final_data),
    .read_request  (read_request),
    .read_entry    (read_entry),
    .read_accept   (read_accept),
    .read_data     (read_data),
    .word_written  (word_written),
    .state_written (state_written)
  );

  // Group queue and fragment link
  dl_link #(
    .NUM_STATES (NUM_STATES)
  ) u_link (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .grant            (grant),
    .close_valid      (close_valid),
    .close_count      (close_count),
    .state_done       (state_done),
    .tile_words       (tile_words),
    .read_request     (read_request),
    .read_entry       (read_entry),
    .read_accept      (read_accept),
    .read_data        (read_data),
    .word_free        (word_free),
    .slot_release     (slot_release),
    .frag_ready       (frag_ready),
    .frag_ready_state (frag_ready_state),
    .frag_ready_count (frag_ready_count),
    .frag_ready_words (frag_ready_words),
    .frag_valid       (frag_valid),
    .frag_data        (frag_data),
    .frag_last        (frag_last),
    .frag_state       (frag_state)
  );

  // Register the events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_sym_read <= 1'b0;
      stat_frag_word <= 1'b0;
      stat_frag_state <= 1'b0;
      stat_release <= 1'b0;
    end else begin
      stat_sym_read <= read_event;
      stat_frag_word <= word_written;
      stat_frag_state <= state_written;
      stat_release <= release_event;
    end
  end

  assign scan_out = 4'b0000;

endmodule
