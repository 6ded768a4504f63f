// Tile queue of one lane

module dl_tile_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Tile record
  input  logic         push,
  input  logic [31:0]  push_slot,
  input  logic [15:0]  push_index,
  input  logic [1:0]   push_context,
  input  logic         push_short,

  // Complete groups reported by the lane
  input  logic         ready,
  input  logic         ready_state,
  input  logic [5:0]   ready_count,
  input  logic [12:0]  ready_words,

  // Group grants
  input  logic         grant,
  input  logic         grant_state,
  input  logic         grant_cut,
  output logic [1:0]   grant_slot,
  output logic [1:0]   grant_context,
  output logic [5:0]   group_index,
  output logic         group_valid,
  output logic         group_state,
  output logic [5:0]   group_count,

  // Headers
  input  logic         header_pick,
  output logic         header_ready,
  output logic [1:0]   header_slot,

  // Write responses
  input  logic         response,
  input  logic [1:0]   response_slot,
  input  logic         response_header,
  input  logic         response_error,
  output logic         popped,
  output logic [1:0]   popped_context,

  // Entry fields
  output logic [95:0]  slots,
  output logic [47:0]  indexes,
  output logic [5:0]   contexts,
  output logic [2:0]   shorts,
  output logic [38:0]  word_counts,
  output logic [2:0]   cuts,
  output logic [2:0]   errors,
  output logic         empty
);

  logic [2:0]  tail;
  logic [1:0]  ready_pointer;
  logic [2:0]  granted;
  logic [2:0]  header;
  logic [2:0]  head;
  logic [14:0] outstanding;
  logic        grant_valid;
  logic        words_write;
  logic        ready_full;
  logic        ready_partial;
  logic [2:0]  ready_full_select;
  logic [2:0]  ready_partial_select;
  logic [2:0]  grant_word_select;
  logic [17:0] full_groups;
  logic [2:0]  partial_groups;
  logic [14:0] partial_counts;
  logic [2:0]  state_groups;
  logic [5:0]  state_count;
  logic [5:0]  head_full;
  logic        head_partial;
  logic [4:0]  head_partial_count;
  logic        head_state;
  logic [2:0]  push_select;
  logic [2:0]  words_select;
  logic [2:0]  grant_data_select;
  logic [2:0]  grant_cut_select;
  logic [2:0]  response_select;

  assign push_select = {2'd0, push} << tail[1:0];
  assign words_write = ready && ready_state;
  assign ready_full = ready && !ready_state && ready_count == 6'd32;
  assign ready_partial = ready && !ready_state && ready_count != 6'd32;
  assign words_select = {2'd0, words_write} << ready_pointer;
  assign ready_full_select = {2'd0, ready_full} << ready_pointer;
  assign ready_partial_select = {2'd0, ready_partial} << ready_pointer;
  assign grant_word_select = {2'd0, grant && !grant_state} << granted[1:0];
  assign grant_data_select = {2'd0, grant && !grant_cut} << granted[1:0];
  assign grant_cut_select = {2'd0, grant && grant_cut} << granted[1:0];
  assign response_select = {2'd0, response && !response_header} << response_slot;

  dl_tile_entry u_entry [2:0] (
    .clk            (clk),
    .scan_en        (scan_en),
    .push           (push_select),
    .push_slot      (push_slot),
    .push_index     (push_index),
    .push_context   (push_context),
    .push_short     (push_short),
    .words_write    (words_select),
    .words_in       (ready_words),
    .ready_full     (ready_full_select),
    .ready_partial  (ready_partial_select),
    .ready_count    (ready_count[4:0]),
    .grant_word     (grant_word_select),
    .grant_data     (grant_data_select),
    .grant_cut      (grant_cut_select),
    .response_data  (response_select),
    .response_error (response_error),
    .slot           (slots),
    .index          (indexes),
    .frame_context  (contexts),
    .short_tile     (shorts),
    .words          (word_counts),
    .cut            (cuts),
    .error          (errors),
    .outstanding    (outstanding),
    .full_groups    (full_groups),
    .partial_group  (partial_groups),
    .partial_count  (partial_counts),
    .state_group    (state_groups)
  );

  // Three entries. A pointer is an entry number and a wrap bit. The ready
  // pointer is never compared, so it has no wrap bit.
  function automatic logic [2:0] next_pointer(input logic [2:0] pointer);
    return (pointer[1:0] == 2'd2) ? {!pointer[2], 2'd0} : pointer + 3'd1;
  endfunction

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  // Pointers: tail, ready groups, grant, header and head, in that order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 3'd0;
      ready_pointer <= 2'd0;
      granted <= 3'd0;
      header <= 3'd0;
      head <= 3'd0;
      group_index <= 6'd0;
    end else begin
      if (push) begin
        tail <= next_pointer(tail);
      end
      if (words_write) begin
        ready_pointer <= next_entry(ready_pointer);
        state_count <= ready_count;
      end
      if (grant && grant_state) begin
        granted <= next_pointer(granted);
        group_index <= 6'd0;
      end else if (grant) begin
        group_index <= group_index + 6'd1;
      end
      if (header_pick) begin
        header <= next_pointer(header);
      end
      if (response && response_header) begin
        head <= next_pointer(head);
      end
    end
  end

  // Oldest complete group that has not been granted
  assign head_full = full_groups[6 * granted[1:0] +: 6];
  assign head_partial = partial_groups[granted[1:0]];
  assign head_partial_count = partial_counts[5 * granted[1:0] +: 5];
  assign head_state = state_groups[granted[1:0]];
  assign group_valid = grant_valid && (head_full != 6'd0 || head_partial || head_state);
  assign group_state = head_full == 6'd0 && !head_partial;
  assign group_count = (head_full != 6'd0) ? 6'd32 : (head_partial ? {1'b0, head_partial_count} : state_count);

  assign grant_valid = granted != tail;
  assign grant_slot = granted[1:0];
  assign grant_context = contexts[2 * granted[1:0] +: 2];
  assign header_slot = header[1:0];
  assign header_ready = header != granted && outstanding[5 * header[1:0] +: 5] == 5'd0;
  assign popped = response && response_header;
  assign popped_context = contexts[2 * head[1:0] +: 2];
  assign empty = head == tail;

endmodule
