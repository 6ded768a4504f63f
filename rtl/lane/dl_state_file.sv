// Interleaved state file

module dl_state_file #(
  parameter int NUM_STATES = 32
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_valid,
  input  logic [5:0]  read_index,
  input  logic        read_first,
  output logic [31:0] state_value,
  input  logic        write_valid,
  input  logic [5:0]  write_index,
  input  logic [31:0] write_value
);

  localparam logic [31:0] LOWER_BOUND = 32'h0001_0000;

  logic [31:0] states [NUM_STATES];
  logic [31:0] stored;
  logic        value_clock;

  // Give every state its own gated clock
  for (genvar s = 0; s < NUM_STATES; s++) begin : g_state
    logic state_clock;

    dl_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (write_valid && write_index == 6'(s)),
      .test_enable (scan_en),
      .gated_clk   (state_clock)
    );

    logic [31:0] value;

    always_ff @(posedge state_clock) begin
      value <= write_value;
    end

    assign states[s] = value;
  end

  // Read by index, L for the first use in a tile
  always_comb begin
    stored = 32'd0;
    for (int s = 0; s < NUM_STATES; s++) begin
      stored = stored | (states[s] & {32{read_index == 6'(s)}});
    end
  end

  dl_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (value_clock)
  );

  always_ff @(posedge value_clock) begin
    state_value <= read_first ? LOWER_BOUND : stored;
  end

endmodule
