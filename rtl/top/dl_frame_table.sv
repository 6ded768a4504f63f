// Frame contexts

module dl_frame_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Records from the intake
  input  logic [28:0] record,
  output logic        open_gen,
  input  logic [47:0] open_settings,

  // Tile records to the tile queues
  output logic        tile_valid,
  output logic [2:0]  tile_lane,
  output logic [1:0]  tile_context,
  output logic [15:0] tile_index,
  output logic        tile_short,
  output logic [31:0] tile_slot,

  // Header responses
  input  logic        header_done,
  input  logic [1:0]  header_context,

  // Context fields for the crossbar and the write master
  output logic [63:0] strides,
  output logic [27:0] group_limits,
  output logic [63:0] numbers,

  // Events and status
  output logic [3:0]  freed,
  output logic        frame_done,
  output logic        dropped,
  output logic        framing,
  output logic [2:0]  in_flight
);

  logic        open_valid;
  logic [1:0]  open_context;
  logic [3:0]  open_select;
  logic [3:0]  tile_select;
  logic [3:0]  close_select;
  logic [3:0]  done_select;
  logic [3:0]  in_use;
  logic [3:0]  finished;
  logic [3:0]  release_select;
  logic [15:0] frame_number;
  logic        close_valid;
  logic [127:0] next_slots;
  logic [31:0]  tile_next_slot;
  logic [15:0]  tile_stride;
  logic         early_tile;
  logic         early_close;
  logic [2:0]   early_lane;
  logic [1:0]   early_context;
  logic [15:0]  early_index;
  logic         early_short;
  logic         done_valid;
  logic [1:0]   done_context;

  assign open_valid = record[24];
  assign open_context = record[26:25];
  assign open_gen = record[27];
  assign dropped = record[28];
  assign framing = record[28] || (record[0] && record[22]);

  // Opens take effect two cycles before the tile and close fields of the
  // same record, so a one-tile frame opens, counts and closes in order. The
  // slot is read in the cycle between. A one-beat tile can follow a full tile
  // in the next cycle, before the first tile's slot is written back, so the
  // read takes the sum being written when both tiles are of one context. The
  // record's context field also names the context that a close applies to.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_tile <= 1'b0;
      early_close <= 1'b0;
      tile_valid <= 1'b0;
      close_valid <= 1'b0;
      frame_number <= 16'd0;
    end else begin
      early_tile <= record[0];
      early_close <= record[23];
      tile_valid <= early_tile;
      close_valid <= early_close;
      if (open_valid) begin
        frame_number <= frame_number + 16'd1;
      end
    end
    early_lane <= record[3:1];
    early_context <= record[5:4];
    early_index <= record[21:6];
    early_short <= record[22];
    tile_lane <= early_lane;
    tile_context <= early_context;
    tile_index <= early_index;
    tile_short <= early_short;
    if (tile_valid && tile_context == early_context) begin
      tile_slot <= tile_next_slot;
    end else begin
      tile_slot <= next_slots[32 * early_context +: 32];
    end
    tile_stride <= strides[16 * early_context +: 16];
  end

  assign open_select = {3'd0, open_valid} << open_context;
  assign tile_select = {3'd0, tile_valid} << tile_context;
  assign close_select = {3'd0, close_valid} << tile_context;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= header_done;
    end
    done_context <= header_context;
  end

  assign done_select = {3'd0, done_valid} << done_context;

  dl_frame_context u_context [3:0] (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .open            (open_select),
    .open_base       (open_settings[47:16]),
    .open_stride     (open_settings[15:0]),
    .open_number     (frame_number),
    .tile            (tile_select),
    .tile_next_slot  (tile_next_slot),
    .close           (close_select),
    .header_done     (done_select),
    .release_context (release_select),
    .in_use          (in_use),
    .finished        (finished),
    .stride          (strides),
    .group_limit     (group_limits),
    .number          (numbers),
    .next_slot       (next_slots)
  );

  // One adder serves every context, since one tile arrives at a time
  assign tile_next_slot = tile_slot + {16'd0, tile_stride};

  // Report one finished frame a cycle
  always_comb begin
    casez (finished)
      4'b???1: release_select = 4'b0001;
      4'b??10: release_select = 4'b0010;
      4'b?100: release_select = 4'b0100;
      4'b1000: release_select = 4'b1000;
      default: release_select = 4'b0000;
    endcase
  end

  assign freed = release_select;
  assign frame_done = |finished;
  assign in_flight = 3'(in_use[0]) + 3'(in_use[1]) + 3'(in_use[2]) + 3'(in_use[3]);

endmodule
