// Core-side control at the east end

module dl_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        core_ready,
  input  logic        lane_reset_n,

  // Register levels and request toggles
  input  logic        axil_reset_n,
  input  logic        enable,
  input  logic [63:0] next_settings,
  input  logic        commit_toggle,
  input  logic        table_toggle,
  input  logic [9:0]  table_addr,
  input  logic [63:0] table_data,

  // Commit handshake as seen by the registers
  output logic        commit_seen,
  output logic        commit_gen,
  output logic        commit_echo,

  // Sources of the westward channel
  output logic        tbl_valid,
  output logic [9:0]  tbl_addr_n,
  output logic [63:0] tbl_data_n,
  output logic [16:0] commit_level,
  output logic [1:0]  enable_level,
  input  logic [9:0]  pulse_in,
  output logic [9:0]  pulse_level,

  // Levels from the record chain
  input  logic        echo_in,
  input  logic        disable_ack_in,
  input  logic        disable_ack_gen,
  output logic        disable_ack,

  // Settings of a frame that opens
  input  logic        open_gen,
  output logic [47:0] open_settings,

  // Idle status
  input  logic        east_empty,
  output logic        idle
);

  logic [5:0]  ready_delay;
  logic        both_reset;
  logic        commit_event;
  logic        table_take;
  logic        table_send;
  logic        table_held;
  logic        table_seen;
  logic        enable_gen;
  logic [63:0] set_even;
  logic [63:0] set_odd;

  // Core-reset status. The delay matches the eight registers from the port
  // to the last lane flip-flop. It starts at the first channel stage's reset
  // register, which sits at the east end and holds the same value as a first
  // delay register would. The port register clears the status at once, so
  // the register file refuses table writes from the second edge of a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_delay <= 6'd0;
    end else begin
      ready_delay <= {ready_delay[4:0], lane_reset_n};
    end
  end

  assign core_ready = ready_delay[5] && rst_n;

  // Commit toggle. The copy follows the registers at all times, and a
  // difference is a commit only while the registers are out of reset. The
  // committed sets are kept through a core reset and cleared only when both
  // domains are in reset.
  assign both_reset = !rst_n && !axil_reset_n;
  assign commit_event = (commit_seen != commit_toggle) && axil_reset_n;

  always_ff @(posedge clk) begin
    commit_seen <= commit_toggle;
    if (both_reset) begin
      commit_gen <= 1'b0;
    end else if (commit_event) begin
      commit_gen <= !commit_gen;
    end
  end

  dl_gated_register #(
    .WIDTH (64)
  ) u_set_even (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (both_reset || (commit_event && commit_gen)),
    .d       (both_reset ? 64'd0 : next_settings),
    .q       (set_even)
  );

  dl_gated_register #(
    .WIDTH (64)
  ) u_set_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (both_reset || (commit_event && !commit_gen)),
    .d       (both_reset ? 64'd0 : next_settings),
    .q       (set_odd)
  );

  assign open_settings = open_gen ? set_odd[63:16] : set_even[63:16];

  // Enable generation. It steps at each rise of the enable and travels with
  // it, and the intake returns it with its acknowledge, so an acknowledge
  // that left the intake before the last enable is not counted.
  always_ff @(posedge clk) begin
    if (both_reset) begin
      enable_gen <= 1'b0;
    end else if (enable && !enable_level[0]) begin
      enable_gen <= !enable_gen;
    end
  end

  // Levels westward
  always_ff @(posedge clk) begin
    commit_level <= {commit_gen, commit_gen ? set_odd[15:0] : set_even[15:0]};
    enable_level <= {enable_gen, enable};
    commit_echo <= echo_in;
    disable_ack <= disable_ack_in && disable_ack_gen == enable_gen;
    idle <= disable_ack && east_empty;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_level <= 10'd0;
    end else begin
      pulse_level <= pulse_in;
    end
  end

  // Table write toggle. The copy follows the registers at all times, and a
  // difference is a write only while the registers are out of reset. A write
  // taken at the first edge of a core reset is held and sent when the core
  // is ready again. Both resets together drop it.
  assign table_take = (table_seen != table_toggle) && axil_reset_n;
  assign table_send = (table_take || table_held) && core_ready;

  always_ff @(posedge clk) begin
    table_seen <= table_toggle;
    if (both_reset) begin
      table_held <= 1'b0;
    end else begin
      table_held <= (table_take || table_held) && !core_ready;
    end
    if (!rst_n) begin
      tbl_valid <= 1'b0;
    end else begin
      tbl_valid <= table_send;
    end
  end

  // Send the complement to the first channel stage, which inverts it back
  dl_gated_register #(
    .WIDTH (74)
  ) u_table_entry (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (table_take),
    .d       (~{table_addr, table_data}),
    .q       ({tbl_addr_n, tbl_data_n})
  );

endmodule
