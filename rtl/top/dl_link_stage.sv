// South channel register stage of one fragment link

module dl_link_stage #(
  parameter bit INVERT = 1'b0
) (
  input  logic        clk,
  input  logic [86:0] east_in,
  output logic [86:0] east_out,
  input  logic        grant_in,
  output logic        grant_out
);

  // A stage fed by another stage stores the complement, because the kit's
  // flip-flop has only an inverted output and no inverter is then needed
  // between the two.
  always_ff @(posedge clk) begin
    east_out <= INVERT ? ~east_in : east_in;
    grant_out <= grant_in;
  end

endmodule
