// North channel register stage at one lane

module dl_channel_stage #(
  parameter logic [2:0] LANE           = 3'd0,
  parameter bit         BEAT_INVERTED  = 1'b0,
  parameter bit         TABLE_INVERTED = 1'b0
) (
  input  logic         clk,

  // Reset, westward
  input  logic         reset_in_n,
  output logic         reset_out_n,

  // Intake bus, eastward
  input  logic         beat_valid_in,
  input  logic [2:0]   beat_lane_in,
  input  logic         beat_last_in,
  input  logic [127:0] beat_data_in,
  output logic         beat_valid_out,
  output logic [2:0]   beat_lane_out,
  output logic         beat_last_out,
  output logic [127:0] beat_data_out,
  output logic         lane_valid,

  // Tile records, eastward
  input  logic [30:0]  record_in,
  output logic [30:0]  record_out,

  // Lane events, eastward. Slots east of the stage arrive as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  stat_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  stat_out,
  input  logic [2:0]   lane_stat,

  // Table broadcast, westward
  input  logic         tbl_valid_in,
  input  logic [9:0]   tbl_addr_in,
  input  logic [63:0]  tbl_data_in,
  output logic         tbl_valid_out,
  output logic [9:0]   tbl_addr_out,
  output logic [63:0]  tbl_data_out,

  // Settings levels and credit pulses, westward
  input  logic [16:0]  commit_in,
  output logic [16:0]  commit_out,
  input  logic [1:0]   enable_in,
  output logic [1:0]   enable_out,
  input  logic [9:0]   pulse_in,
  output logic [9:0]   pulse_out,
  // Release flags, westward. Slots west of the stage arrive as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   release_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   release_out,
  input  logic         lane_release
);

  // The stage carries the events of its own lane and the lanes west of it,
  // and the release flags of its own lane and those east of it. The other
  // slots are always zero and take no register.
  localparam int STAT_BITS = 3 * int'(LANE) + 3;
  localparam int RELEASE_BITS = 6 - int'(LANE);

  logic [STAT_BITS-1:0]    stat_held;
  logic [RELEASE_BITS-1:0] release_held;
  logic [STAT_BITS-1:0]    stat_own;

  // Place this lane's events in its own slots
  assign stat_own = STAT_BITS'(lane_stat) << (3 * LANE);

  // No valid bit here has a reset. The stages flush within the minimum
  // reset length, because both ends of every path are held in reset longer.
  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
    beat_valid_out <= beat_valid_in;
    beat_lane_out <= beat_lane_in;
    beat_last_out <= beat_last_in;
    beat_data_out <= BEAT_INVERTED ? ~beat_data_in : beat_data_in;
    lane_valid <= beat_valid_in && (beat_lane_in == LANE);
    stat_held <= stat_in[STAT_BITS-1:0] | stat_own;
    tbl_valid_out <= tbl_valid_in;
    tbl_addr_out <= TABLE_INVERTED ? ~tbl_addr_in : tbl_addr_in;
    tbl_data_out <= TABLE_INVERTED ? ~tbl_data_in : tbl_data_in;
    release_held <= release_in[5:LANE] | RELEASE_BITS'(lane_release);
  end

  assign stat_out = 18'(stat_held);
  assign release_out = 6'(release_held) << LANE;

  // Fields that no lane reads are stored as their complement, because the
  // kit's flip-flop has only an inverted output. Six stages restore them.
  always_ff @(posedge clk) begin
    record_out <= ~record_in;
    commit_out <= ~commit_in;
    enable_out <= ~enable_in;
    pulse_out <= ~pulse_in;
  end

endmodule
