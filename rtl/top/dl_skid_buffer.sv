// Two-entry skid buffer

module dl_skid_buffer #(
  parameter int WIDTH   = 8,
  parameter int CLEARED = 0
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
  logic             head_load;
  logic             spare_load;
  logic             spare_valid_next;
  logic [WIDTH-1:0] head_next;

  assign take = in_valid && in_ready;
  assign head_free = !out_valid || out_ready;
  assign head_load = head_free && (spare_valid || take);
  assign spare_load = !head_free && take;
  assign spare_valid_next = !head_free && (spare_valid || take);
  assign head_next = spare_valid ? spare_data : in_data;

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

  // Head and spare entries above the cleared bits, each loaded through its clock gate
  logic [WIDTH-CLEARED-1:0] head_upper;
  logic [WIDTH-CLEARED-1:0] spare_upper;

  dl_gated_register #(
    .WIDTH (WIDTH - CLEARED)
  ) u_head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_load),
    .d       (head_next[WIDTH-1:CLEARED]),
    .q       (head_upper)
  );

  dl_gated_register #(
    .WIDTH (WIDTH - CLEARED)
  ) u_spare (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (spare_load),
    .d       (in_data[WIDTH-1:CLEARED]),
    .q       (spare_upper)
  );

  // Low bits that must never be unknown at the outputs are cleared by the
  // reset, such as the last flag of a write channel
  if (CLEARED > 0) begin : g_cleared
    logic [CLEARED-1:0] head_lower;
    logic [CLEARED-1:0] spare_lower;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_lower <= '0;
        spare_lower <= '0;
      end else begin
        if (head_load) begin
          head_lower <= head_next[CLEARED-1:0];
        end
        if (spare_load) begin
          spare_lower <= in_data[CLEARED-1:0];
        end
      end
    end

    assign out_data = {head_upper, head_lower};
    assign spare_data = {spare_upper, spare_lower};
  end else begin : g_plain
    assign out_data = head_upper;
    assign spare_data = spare_upper;
  end

endmodule
