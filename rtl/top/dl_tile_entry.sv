// One entry of a lane's tile queue

module dl_tile_entry (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_slot,
  input  logic [15:0] push_index,
  input  logic [1:0]  push_context,
  input  logic        push_short,
  input  logic        words_write,
  input  logic [12:0] words_in,
  input  logic        ready_full,
  input  logic        ready_partial,
  input  logic [4:0]  ready_count,
  input  logic        grant_word,
  input  logic        grant_data,
  input  logic        grant_cut,
  input  logic        response_data,
  input  logic        response_error,
  output logic [31:0] slot,
  output logic [15:0] index,
  output logic [1:0]  frame_context,
  output logic        short_tile,
  output logic [12:0] words,
  output logic        cut,
  output logic        error,
  output logic [4:0]  outstanding,
  output logic [5:0]  full_groups,
  output logic        partial_group,
  output logic [4:0]  partial_count,
  output logic        state_group
);

  // Tile fields from its record
  dl_gated_register #(
    .WIDTH (51)
  ) u_record (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (push),
    .d       ({push_slot, push_index, push_context, push_short}),
    .q       ({slot, index, frame_context, short_tile})
  );

  dl_gated_register #(
    .WIDTH (13)
  ) u_words (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (words_write),
    .d       (words_in),
    .q       (words)
  );

  // Complete groups not yet granted. A tile's groups complete in a fixed
  // order: full word groups, at most one partial word group, the state group.
  always_ff @(posedge clk) begin
    if (push) begin
      full_groups <= 6'd0;
      partial_group <= 1'b0;
      state_group <= 1'b0;
    end else begin
      if (ready_full && !(grant_word && full_groups != 6'd0)) begin
        full_groups <= full_groups + 6'd1;
      end else if (grant_word && full_groups != 6'd0 && !ready_full) begin
        full_groups <= full_groups - 6'd1;
      end
      if (ready_partial) begin
        partial_group <= 1'b1;
      end else if (grant_word && full_groups == 6'd0) begin
        partial_group <= 1'b0;
      end
      if (words_write) begin
        state_group <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready_partial) begin
      partial_count <= ready_count;
    end
  end

  // Progress of the tile's data bursts
  always_ff @(posedge clk) begin
    if (push) begin
      cut <= 1'b0;
      error <= 1'b0;
      outstanding <= 5'd0;
    end else begin
      if (grant_cut) begin
        cut <= 1'b1;
      end
      if (response_data && response_error) begin
        error <= 1'b1;
      end
      if (grant_data && !response_data) begin
        outstanding <= outstanding + 5'd1;
      end else if (response_data && !grant_data) begin
        outstanding <= outstanding - 5'd1;
      end
    end
  end

endmodule
