// One frame context

module dl_frame_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open,
  input  logic [31:0] open_base,
  input  logic [15:0] open_stride,
  input  logic [15:0] open_number,
  input  logic        tile,
  input  logic [31:0] tile_next_slot,
  input  logic        close,
  input  logic        header_done,
  input  logic        release_context,
  output logic        in_use,
  output logic        finished,
  output logic [15:0] stride,
  output logic [6:0]  group_limit,
  output logic [15:0] number,
  output logic [31:0] next_slot
);

  logic        closed;
  logic [4:0]  pending;

  // Life of the context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= 1'b0;
      closed <= 1'b0;
    end else begin
      if (open) begin
        in_use <= 1'b1;
      end else if (release_context) begin
        in_use <= 1'b0;
      end
      if (open) begin
        closed <= 1'b0;
      end else if (close) begin
        closed <= 1'b1;
      end
    end
  end

  // Accepted tiles whose header response has not returned. They all sit in
  // the tile queues, which hold 18 tiles.
  always_ff @(posedge clk) begin
    if (open) begin
      pending <= 5'd0;
    end else if (tile && !header_done) begin
      pending <= pending + 5'd1;
    end else if (header_done && !tile) begin
      pending <= pending - 5'd1;
    end
  end

  assign finished = in_use && closed && pending == 5'd0;

  // Settings. The group limit is the number of word groups that fit in a
  // slot, stride/256 - 1, held at 64 when more fit than a tile can have.
  dl_gated_register #(
    .WIDTH (39)
  ) u_settings (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (open),
    .d       ({open_stride, open_number, (open_stride > 16'd64) ? 7'd64 : 7'(open_stride - 16'd1)}),
    .q       ({stride, number, group_limit})
  );

  // Running slot address, in 256-byte units
  dl_gated_register #(
    .WIDTH (32)
  ) u_next_slot (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (open || tile),
    .d       (open ? open_base : tile_next_slot),
    .q       (next_slot)
  );

endmodule
