// Next grant of one lane

module dl_grant_candidate (
  input  logic        clk,
  input  logic        rst_n,

  // Oldest complete group of the lane and its tile
  input  logic        group_valid,
  input  logic        group_state,
  input  logic [5:0]  group_count,
  input  logic [1:0]  tile_context,
  input  logic [5:0]  group_index,
  input  logic [27:0] group_limits,
  input  logic        fragment_last,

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
  output logic        head_odd,
  output logic [4:0]  beats,
  output logic        cut,
  output logic        idle
);

  logic       busy;
  logic       pending;
  logic [6:0] group_limit;
  logic [4:0] group_beats;
  logic       fits_0;
  logic       fits_1;

  // One grant at a time, until the group's last fragment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (grant) begin
      busy <= 1'b1;
    end else if (fragment_last) begin
      busy <= 1'b0;
    end
  end

  // Prepare the next grant a cycle ahead. The lane stays busy for longer
  // than that after a grant, so the prepared values are never stale.
  assign group_limit = group_limits[7 * tile_context +: 7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= group_valid && !grant;
    end
    head_state <= group_state;
    head_odd <= group_count[0];
    beats <= group_beats;
    cut <= !group_state && {1'b0, group_index} >= group_limit;
    fits_0 <= buffer_free_0 >= group_beats;
    fits_1 <= buffer_free_1 >= group_beats;
  end

  // A buffer's free count only grows while the buffer is idle, so a count
  // from the cycle before is safe
  assign group_beats = 5'((group_count + 6'd1) >> 1);
  assign eligible = pending && !busy && (cut || (burst_room && ((buffer_idle_0 && fits_0) || (buffer_idle_1 && fits_1))));
  assign use_buffer_1 = !(buffer_idle_0 && fits_0);
  assign idle = !busy;

endmodule
