// Two-entry skid buffer

module dl_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             accept,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             head_free;
  logic             spare_valid_next;

  assign take = in_valid && in_ready;
  assign head_free = !out_valid || out_ready;
  assign spare_valid_next = !head_free && (spare_valid || take);

  // Occupancy and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= spare_valid || take;
      end
      spare_valid <= spare_valid_next;
      in_ready <= accept && !spare_valid_next;
    end
  end

  // Head and spare entries, each loaded through its clock gate
  dl_gated_register #(
    .WIDTH (WIDTH)
  ) u_head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_free && (spare_valid || take)),
    .d       (spare_valid ? spare_data : in_data),
    .q       (out_data)
  );

  dl_gated_register #(
    .WIDTH (WIDTH)
  ) u_spare (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (!head_free && take),
    .d       (in_data),
    .q       (spare_data)
  );

endmodule
