// Events waiting for their counter's turn at the shared adder

module dl_event_accumulator #(
  parameter int WIDTH      = 5,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STEP_WIDTH-1:0] step,
  input  logic                  flush,
  output logic [WIDTH-1:0]      pending
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (flush) begin
      pending <= WIDTH'(step);
    end else begin
      pending <= pending + WIDTH'(step);
    end
  end

endmodule
