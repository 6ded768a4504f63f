// 256-byte burst buffer

module dl_burst_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Reservation at the grant
  input  logic         start,
  input  logic [4:0]   start_beats,
  input  logic         start_odd,

  // Fragments from the link
  input  logic         write,
  input  logic [63:0]  write_data,

  // Beats to the write data channel
  input  logic         advance,
  output logic [127:0] read_data,
  output logic [4:0]   available,
  output logic [4:0]   free,
  output logic         empty
);

  logic [4:0]          write_beat;
  logic                write_upper;
  logic [4:0]          read_beat;
  logic [4:0]          reserved;
  logic [31:0]         write_select;
  logic [31:0][63:0]   halves;
  logic [15:0][127:0]  beats;
  logic [15:0]         read_select;

  // Ring of 16 beats. A group starts in the upper half when it has an odd
  // number of fragments, so every group ends on a beat boundary.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_beat <= 5'd0;
      write_upper <= 1'b0;
      read_beat <= 5'd0;
      reserved <= 5'd0;
    end else begin
      if (start) begin
        reserved <= reserved + start_beats;
        write_upper <= start_odd;
      end else if (write) begin
        write_upper <= !write_upper;
      end
      if (write && write_upper) begin
        write_beat <= write_beat + 5'd1;
      end
      if (advance) begin
        read_beat <= read_beat + 5'd1;
      end
    end
  end

  // One-hot copy of the read pointer, so the read is an AND-OR of 16 beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 16'd1;
    end else if (advance) begin
      read_select <= {read_select[14:0], read_select[15]};
    end
  end

  assign write_select = {31'd0, write} << {write_beat[3:0], write_upper};

  // The halves hold the complement of the data, because the kit's
  // flip-flop has only an inverted output. The one-hot read restores it.
  dl_gated_register #(
    .WIDTH (64)
  ) u_half [31:0] (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write_select),
    .d       (~write_data),
    .q       (halves)
  );

  assign beats = halves;
  assign read_data = ~(
      (beats[0] & {128{read_select[0]}}) |
      (beats[1] & {128{read_select[1]}}) |
      (beats[2] & {128{read_select[2]}}) |
      (beats[3] & {128{read_select[3]}}) |
      (beats[4] & {128{read_select[4]}}) |
      (beats[5] & {128{read_select[5]}}) |
      (beats[6] & {128{read_select[6]}}) |
      (beats[7] & {128{read_select[7]}}) |
      (beats[8] & {128{read_select[8]}}) |
      (beats[9] & {128{read_select[9]}}) |
      (beats[10] & {128{read_select[10]}}) |
      (beats[11] & {128{read_select[11]}}) |
      (beats[12] & {128{read_select[12]}}) |
      (beats[13] & {128{read_select[13]}}) |
      (beats[14] & {128{read_select[14]}}) |
      (beats[15] & {128{read_select[15]}})
  );
  assign available = write_beat - read_beat;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= 5'd16;
    end else begin
      free <= 5'd16 - (reserved - read_beat);
    end
  end
  assign empty = reserved == read_beat;

endmodule
