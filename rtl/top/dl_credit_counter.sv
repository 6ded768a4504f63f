// Credit counter

module dl_credit_counter #(
  parameter int               WIDTH   = 3,
  parameter logic [WIDTH-1:0] INITIAL = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic take,
  input  logic give,
  output logic available
);

  logic [WIDTH-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= INITIAL;
    end else if (take && !give) begin
      count <= count - 1'b1;
    end else if (give && !take) begin
      count <= count + 1'b1;
    end
  end

  assign available = count != '0;

endmodule
