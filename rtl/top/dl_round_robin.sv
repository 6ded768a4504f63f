// Six-way round-robin pick

module dl_round_robin (
  input  logic [5:0] request,
  input  logic [5:1] priority_mask,
  output logic       valid,
  output logic [5:0] grant,
  output logic [2:0] choice,
  output logic [5:1] next_mask
);

  logic [5:0] masked;
  logic [5:0] candidates;

  // Lanes after the last pick come first, then the others from lane 0
  assign masked = request & {priority_mask, 1'b0};
  assign candidates = (masked != 6'd0) ? masked : request;

  always_comb begin
    casez (candidates)
      6'b?????1: grant = 6'b000001;
      6'b????10: grant = 6'b000010;
      6'b???100: grant = 6'b000100;
      6'b??1000: grant = 6'b001000;
      6'b?10000: grant = 6'b010000;
      6'b100000: grant = 6'b100000;
      default:   grant = 6'b000000;
    endcase
  end

  assign valid = |request;
  assign choice = {grant[4] | grant[5], grant[2] | grant[3], grant[1] | grant[3] | grant[5]};

  // Mask of the lanes after the one picked now. Lane 0 never follows
  // another lane, so the mask has no bit for it.
  assign next_mask = {
    |grant[4:0],
    |grant[3:0],
    |grant[2:0],
    |grant[1:0],
    grant[0]
  };

endmodule
