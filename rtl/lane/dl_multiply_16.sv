// 32 x 16 carry-save multiplier

module dl_multiply_16 (
  input  logic [31:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic [48:0] addend,
  output logic [48:0] product [3]
);

  logic [48:0] rows [17];
  logic [48:0] level1 [12];
  logic [48:0] level2 [8];
  logic [48:0] level3 [6];
  logic [48:0] level4 [4];

  function automatic logic [48:0] majority(input logic [48:0] a, input logic [48:0] b, input logic [48:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Form the partial products and the addend row
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rows[i] = ({17'd0, multiplicand} & {49{multiplier[i]}}) << i;
    end
    rows[16] = addend;
  end

  // Reduce 17 rows to 12
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      level1[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      level1[2 * g + 1] = majority(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]) << 1;
    end
    level1[10] = rows[15];
    level1[11] = rows[16];
  end

  // Reduce 12 rows to 8
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level2[2 * g] = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
      level2[2 * g + 1] = majority(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]) << 1;
    end
  end

  // Reduce 8 rows to 6
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      level3[2 * g] = level2[3 * g] ^ level2[3 * g + 1] ^ level2[3 * g + 2];
      level3[2 * g + 1] = majority(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]) << 1;
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
  end

  // Reduce 6 rows to 4
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      level4[2 * g] = level3[3 * g] ^ level3[3 * g + 1] ^ level3[3 * g + 2];
      level4[2 * g + 1] = majority(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]) << 1;
    end
  end

  // Reduce 4 rows to 3
  assign product[0] = level4[0] ^ level4[1] ^ level4[2];
  assign product[1] = majority(level4[0], level4[1], level4[2]) << 1;
  assign product[2] = level4[3];

endmodule
