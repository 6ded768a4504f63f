// Six-way round-robin pick

module dl_round_robin (
  input  logic [5:0] request,
  input  logic [2:0] last,
  output logic       valid,
  output logic [2:0] choice
);

  logic [11:0] doubled;
  logic [5:0]  rotated;
  logic [2:0]  offset;
  logic [3:0]  sum;

  // Rotate so that the lane after the last pick comes first
  assign doubled = {request, request};
  assign rotated = doubled[4'd1 + {1'b0, last} +: 6];

  always_comb begin
    casez (rotated)
      6'b?????1: offset = 3'd0;
      6'b????10: offset = 3'd1;
      6'b???100: offset = 3'd2;
      6'b??1000: offset = 3'd3;
      6'b?10000: offset = 3'd4;
      default:   offset = 3'd5;
    endcase
  end

  assign sum = {1'b0, last} + 4'd1 + {1'b0, offset};
  assign choice = (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
  assign valid = |request;

endmodule
