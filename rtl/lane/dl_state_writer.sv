// Final state pairing

module dl_state_writer #(
  parameter int NUM_STATES = 32
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        update_valid,
  input  logic [5:0]  update_index,
  input  logic        update_last,
  input  logic [31:0] update_value,
  output logic        final_valid,
  output logic [7:0]  final_entry,
  output logic [63:0] final_data,
  output logic        state_done
);

  // Two state slots of NUM_STATES / 2 entries sit above the word ring
  localparam logic [7:0] SLOT_BASE = 8'(256 - NUM_STATES);
  localparam logic [7:0] SLOT_SIZE = 8'(NUM_STATES / 2);

  logic        final_state;
  logic        upper_load;
  logic        pair_load;
  logic [31:0] upper;
  logic        slot;
  logic        done;
  logic        upper_clock;
  logic        pair_clock;

  assign final_state = update_valid && update_last;
  assign upper_load = final_state && update_index[0];
  assign pair_load = final_state && !update_index[0];

  // Hold the odd state until its even partner arrives
  dl_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_load),
    .test_enable (scan_en),
    .gated_clk   (upper_clock)
  );

  always_ff @(posedge upper_clock) begin
    upper <= update_value;
  end

  dl_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    final_data <= {upper, update_value};
    final_entry <= SLOT_BASE + (slot ? SLOT_SIZE : 8'd0) + 8'(update_index[5:1]);
  end

  // Fragment 0 closes the state group
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      final_valid <= 1'b0;
      slot <= 1'b0;
      done <= 1'b0;
      state_done <= 1'b0;
    end else begin
      final_valid <= pair_load;
      done <= pair_load && update_index == 6'd0;
      state_done <= done;
      if (pair_load && update_index == 6'd0) begin
        slot <= ~slot;
      end
    end
  end

endmodule
