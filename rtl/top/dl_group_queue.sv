// Complete groups of one lane waiting for a grant

module dl_group_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Link events
  input  logic        ready,
  input  logic        ready_state,
  input  logic [5:0]  ready_count,
  input  logic        fragment_last,

  // Tile at the grant pointer
  input  logic        tile_valid,
  input  logic [1:0]  tile_context,
  input  logic [5:0]  group_index,
  input  logic [27:0] group_limits,

  // Burst buffers
  input  logic        buffer_idle_0,
  input  logic        buffer_idle_1,
  input  logic [4:0]  buffer_free_0,
  input  logic [4:0]  buffer_free_1,
  input  logic        burst_room,

  // Grant
  input  logic        grant,
  output logic        eligible,
  output logic        use_buffer_1,
  output logic        head_state,
  output logic [5:0]  head_count,
  output logic [4:0]  beats,
  output logic        cut,
  output logic        empty
);

  logic [15:0][6:0] entries;
  logic [15:0] write_select;
  logic [15:0] read_select;
  logic [4:0]  tail;
  logic [4:0]  head;
  logic        busy;
  logic        pending;
  logic [6:0]  head_entry;
  logic [6:0]  group_limit;
  logic        fits_0;
  logic        fits_1;

  // Group FIFO. Three tiles in flight per lane and the FIFO size of the
  // lane bound the groups that wait here to 13.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 5'd0;
      head <= 5'd0;
      busy <= 1'b0;
    end else begin
      if (ready) begin
        tail <= tail + 5'd1;
      end
      if (grant) begin
        head <= head + 5'd1;
      end
      if (grant) begin
        busy <= 1'b1;
      end else if (fragment_last) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 16'd1;
    end else if (grant) begin
      read_select <= {read_select[14:0], read_select[15]};
    end
  end

  assign write_select = {15'd0, ready} << tail[3:0];

  dl_gated_register #(
    .WIDTH (7)
  ) u_entry [15:0] (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write_select),
    .d       ({ready_state, ready_count}),
    .q       (entries)
  );

  // Prepare the next grant a cycle ahead. The lane stays busy for longer
  // than that after a grant, so the prepared values are never stale.
  assign head_entry =
    (entries[0] & {7{read_select[0]}}) |
    (entries[1] & {7{read_select[1]}}) |
    (entries[2] & {7{read_select[2]}}) |
    (entries[3] & {7{read_select[3]}}) |
    (entries[4] & {7{read_select[4]}}) |
    (entries[5] & {7{read_select[5]}}) |
    (entries[6] & {7{read_select[6]}}) |
    (entries[7] & {7{read_select[7]}}) |
    (entries[8] & {7{read_select[8]}}) |
    (entries[9] & {7{read_select[9]}}) |
    (entries[10] & {7{read_select[10]}}) |
    (entries[11] & {7{read_select[11]}}) |
    (entries[12] & {7{read_select[12]}}) |
    (entries[13] & {7{read_select[13]}}) |
    (entries[14] & {7{read_select[14]}}) |
    (entries[15] & {7{read_select[15]}});
  assign group_limit = group_limits[7 * tile_context +: 7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= tail != head && !grant && tile_valid;
    end
    head_state <= head_entry[6];
    head_count <= head_entry[5:0];
    beats <= 5'((head_entry[5:0] + 6'd1) >> 1);
    cut <= !head_entry[6] && {1'b0, group_index} >= group_limit;
  end

  assign fits_0 = buffer_idle_0 && buffer_free_0 >= beats;
  assign fits_1 = buffer_idle_1 && buffer_free_1 >= beats;
  assign eligible = pending && !busy && (cut || (burst_room && (fits_0 || fits_1)));
  assign use_buffer_1 = !fits_0;
  assign empty = tail == head && !busy;

endmodule
