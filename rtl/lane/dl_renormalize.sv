// Renormalization and word output

module dl_renormalize (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        entry_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Entry bits 7:4 are reserved
  input  logic [63:0] entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        entry_escape,
  input  logic [7:0]  entry_value,
  input  logic [5:0]  entry_index,
  input  logic        entry_last,
  input  logic        entry_end,
  input  logic [31:0] state_value,
  output logic        renorm_valid,
  output logic [31:0] renorm_state,
  output logic [31:0] renorm_reciprocal,
  output logic [11:0] renorm_cumulative,
  output logic [11:0] renorm_complement,
  output logic [3:0]  renorm_shift,
  output logic [5:0]  renorm_index,
  output logic        renorm_last,
  output logic        renorm_end,
  output logic [1:0]  renorm_words,
  output logic [15:0] renorm_word_first,
  output logic [15:0] renorm_word_second
);

  logic [11:0] frequency;
  logic        renormalize;
  logic [15:0] bypass_word;
  logic        update_clock;
  logic        word_clock;

  assign frequency = entry[19:8];
  assign bypass_word = {{8{entry_value[7]}}, entry_value};

  // Compare with f * 2^20
  assign renormalize = state_value[31:20] >= frequency;

  dl_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clock)
  );

  always_ff @(posedge update_clock) begin
    renorm_state <= renormalize ? {16'd0, state_value[31:16]} : state_value;
    renorm_reciprocal <= entry[63:32];
    renorm_cumulative <= entry[31:20];
    renorm_complement <= 12'd0 - frequency;
    renorm_shift <= entry[3:0];
  end

  always_ff @(posedge clk) begin
    renorm_index <= entry_index;
    renorm_last <= entry_last;
    renorm_end <= entry_end;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      renorm_valid <= 1'b0;
    end else begin
      renorm_valid <= entry_valid;
    end
  end

  // Bypass word first, then the renormalization word
  always_ff @(posedge clk) begin
    renorm_words <= 2'(entry_escape) + 2'(renormalize);
  end

  dl_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (entry_valid && (entry_escape || renormalize)),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    renorm_word_first <= entry_escape ? bypass_word : state_value[15:0];
    renorm_word_second <= state_value[15:0];
  end

endmodule
