// State update pipeline

module dl_update (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        renorm_valid,
  input  logic [31:0] renorm_state,
  input  logic [31:0] renorm_reciprocal,
  input  logic [11:0] renorm_cumulative,
  input  logic [11:0] renorm_complement,
  input  logic [3:0]  renorm_shift,
  input  logic [5:0]  renorm_index,
  input  logic        renorm_last,
  output logic        update_valid,
  output logic [5:0]  update_index,
  output logic        update_last,
  output logic [31:0] update_value
);

  logic [48:0] low_rows [3];
  logic [48:0] high_rows [3];

  logic        product_valid;
  logic [48:0] product_low [3];
  logic [48:0] product_high [3];
  logic [19:0] product_upper;
  logic [12:0] product_lower;
  logic [11:0] product_complement;
  logic [3:0]  product_shift;
  logic [5:0]  product_index;
  logic        product_last;
  logic        product_clock;

  logic [64:0] merge [6];
  logic [64:0] merge1 [4];
  logic [64:0] merge2 [3];
  logic [64:0] merge_sum;
  logic [64:0] merge_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the carry out of the lower 32 bits is kept
  logic [31:0] low_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        low_carry;

  logic [19:0] upper_ones;
  logic [19:0] base_upper;

  logic        high_valid;
  logic [32:0] high_sum;
  logic [32:0] high_carry;
  logic        high_carry_in;
  logic [31:0] high_base;
  logic [11:0] high_complement;
  logic [3:0]  high_shift;
  logic [5:0]  high_index;
  logic        high_last;
  logic        high_clock;

  /* verilator lint_off UNUSEDSIGNAL */
  // Bit 0 is the injected carry, and bit 33 of the quotient is always 0 because q <= x
  logic [33:0] scaled_total;
  logic [32:0] scaled;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        quotient_valid;
  logic [31:0] quotient;
  logic [31:0] quotient_base;
  logic [11:0] quotient_complement;
  logic [5:0]  quotient_index;
  logic        quotient_last;
  logic        quotient_clock;

  logic [31:0] rows [13];
  logic [31:0] level1 [9];
  logic [31:0] level2 [6];
  logic [31:0] level3 [4];
  logic [31:0] level4 [3];
  logic [31:0] level5 [2];

  logic        sum_valid;
  logic [31:0] sum_rows [2];
  logic [5:0]  sum_index;
  logic        sum_last;
  logic        sum_clock;

  function automatic logic [64:0] majority65(input logic [64:0] a, input logic [64:0] b, input logic [64:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic [31:0] majority32(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Cycle 5: x * (2^32 + rcp) in two carry-save halves, and the lower 12 bits of x + c
  // The implied top bit of the reciprocal adds x * 2^32, so the sum x + ((x * rcp) >> 32) needs no adder of its own.
  dl_multiply_16 u_multiply_low (
    .multiplicand (renorm_state),
    .multiplier   (renorm_reciprocal[15:0]),
    .addend       (49'd0),
    .product      (low_rows)
  );

  dl_multiply_16 u_multiply_high (
    .multiplicand (renorm_state),
    .multiplier   (renorm_reciprocal[31:16]),
    .addend       ({1'b0, renorm_state, 16'd0}),
    .product      (high_rows)
  );

  dl_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (renorm_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    for (int r = 0; r < 3; r++) begin
      product_low[r] <= low_rows[r];
      product_high[r] <= high_rows[r];
    end
    product_upper <= renorm_state[31:12];
    product_lower <= {1'b0, renorm_state[11:0]} + {1'b0, renorm_cumulative};
    product_complement <= renorm_complement;
    product_shift <= renorm_shift;
  end

  // Cycle 6: merge the halves to two rows, and keep the carry out of the lower 32 bits
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      merge[r] = {16'd0, product_low[r]};
      merge[r + 3] = {product_high[r], 16'd0};
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      merge1[2 * g] = merge[3 * g] ^ merge[3 * g + 1] ^ merge[3 * g + 2];
      merge1[2 * g + 1] = majority65(merge[3 * g], merge[3 * g + 1], merge[3 * g + 2]) << 1;
    end
  end

  always_comb begin
    merge2[0] = merge1[0] ^ merge1[1] ^ merge1[2];
    merge2[1] = majority65(merge1[0], merge1[1], merge1[2]) << 1;
    merge2[2] = merge1[3];
  end

  assign merge_sum = merge2[0] ^ merge2[1] ^ merge2[2];
  assign merge_carry = majority65(merge2[0], merge2[1], merge2[2]) << 1;
  assign {low_carry, low_total} = {1'b0, merge_sum[31:0]} + {1'b0, merge_carry[31:0]};

  // Finish x + c with a carry-select increment of the upper 20 bits
  always_comb begin
    upper_ones[0] = 1'b1;
    for (int i = 1; i < 20; i++) begin
      upper_ones[i] = &(product_upper | (20'hfffff << i));
    end
  end

  assign base_upper = product_upper ^ (upper_ones & {20{product_lower[12]}});

  dl_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge high_clock) begin
    high_sum <= merge_sum[64:32];
    high_carry <= merge_carry[64:32];
    high_carry_in <= low_carry;
    high_base <= {base_upper, product_lower[11:0]};
    high_complement <= product_complement;
    high_shift <= product_shift;
  end

  // Cycle 7: q = (x * (2^32 + rcp)) >> (32 + s), the carry entering through bit 0
  assign scaled_total = {high_sum, 1'b1} + {high_carry, high_carry_in};
  assign scaled = scaled_total[33:1] >> high_shift;

  dl_clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (high_valid),
    .test_enable (scan_en),
    .gated_clk   (quotient_clock)
  );

  always_ff @(posedge quotient_clock) begin
    quotient <= scaled[31:0];
    quotient_base <= high_base;
    quotient_complement <= high_complement;
  end

  // Cycle 8: q * (4096 - f) + (x + c) in carry-save
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      rows[j] = (quotient & {32{quotient_complement[j]}}) << j;
    end
    rows[12] = quotient_base;
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      level1[2 * g + 1] = majority32(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]) << 1;
    end
    level1[8] = rows[12];
  end

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level2[2 * g] = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
      level2[2 * g + 1] = majority32(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]) << 1;
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      level3[2 * g] = level2[3 * g] ^ level2[3 * g + 1] ^ level2[3 * g + 2];
      level3[2 * g + 1] = majority32(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]) << 1;
    end
  end

  always_comb begin
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = majority32(level3[0], level3[1], level3[2]) << 1;
    level4[2] = level3[3];
  end

  assign level5[0] = level4[0] ^ level4[1] ^ level4[2];
  assign level5[1] = majority32(level4[0], level4[1], level4[2]) << 1;

  dl_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (quotient_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_rows[0] <= level5[0];
    sum_rows[1] <= level5[1];
  end

  // Cycle 9: final add, written back at the end of the cycle
  assign update_value = sum_rows[0] + sum_rows[1];
  assign update_valid = sum_valid;
  assign update_index = sum_index;
  assign update_last = sum_last;

  // Stage valids and tags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      high_valid <= 1'b0;
      quotient_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= renorm_valid;
      high_valid <= product_valid;
      quotient_valid <= high_valid;
      sum_valid <= quotient_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_index <= renorm_index;
    product_last <= renorm_last;
    high_index <= product_index;
    high_last <= product_last;
    quotient_index <= high_index;
    quotient_last <= high_last;
    sum_index <= quotient_index;
    sum_last <= quotient_last;
  end

endmodule
