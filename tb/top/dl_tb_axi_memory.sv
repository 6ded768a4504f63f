// Bitstream memory model

module dl_tb_axi_memory #(
  parameter int MAX_LINES  = 131072,
  parameter int MAX_ERRORS = 1024,
  parameter int MAX_FRAMES = 4096
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_lines,
  input  int           stall_percent,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp
);

  localparam int MAX_OUTSTANDING = 8;
  localparam int RESPONSE_LATENCY = 6;

  typedef struct {
    logic [39:0] address;
    int          beats;
    bit          error;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    bit           last;
  } beat_t;

  typedef struct {
    logic [1:0]  resp;
    longint      due_cycle;
  } response_t;

  logic [191:0] lines [MAX_LINES];
  logic [39:0]  error_blocks [MAX_ERRORS];
  int           write_count [MAX_LINES];
  int           line_of_address [longint unsigned];
  int           line_total = 0;
  int           error_total = 0;

  // Frames and their header lines, from frames.hex
  logic [47:0]  frame_file [MAX_FRAMES];
  int           frame_total = 0;
  int           frame_epoch [MAX_FRAMES];
  int           frame_headers [MAX_FRAMES];
  int           frame_written [MAX_FRAMES];
  int           frame_of_line [int];
  longint       frames_out_of_order = 0;

  burst_t       address_queue [$];
  beat_t        data_queue [$];
  response_t    response_queue [$];
  int           beat_index = 0;
  int           outstanding = 0;
  longint       cycle = 0;

  // Counts for the progress report
  longint       bursts_taken = 0;
  longint       beats_written = 0;
  longint       responses_given = 0;
  longint       error_responses = 0;

  // Reset history, sampled on the edge that the design sees
  int           reset_low_edges = 0;
  bit           been_reset = 1'b0;

  // Previous channel state for the stability checks
  logic         aw_waiting = 1'b0;
  logic [39:0]  aw_previous_address = '0;
  logic [7:0]   aw_previous_length = '0;
  logic         w_waiting = 1'b0;
  logic [127:0] w_previous_data = '0;
  logic [15:0]  w_previous_strobe = '0;
  logic         w_previous_last = 1'b0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
    for (int i = 0; i < MAX_LINES; i++) begin
      write_count[i] = 0;
    end
  end

  // Judge nothing that the design drove before its first reset
  task automatic rule(input bit ok, input string reason);
    if (been_reset && !ok) begin
      fail(reason);
    end
  endtask

  // Stop at once, because Verilator lets a process run on after $finish
  task automatic fail(input string reason);
    $display("BENCH FAIL memory: %s at %0.1f ns", reason, $realtime);
    $fatal(1, "bench stopped");
  endtask

  // Load the expected image and error blocks
  task automatic load(input string folder, input int lines_expected, input int errors_expected);
    longint unsigned key;
    line_total = lines_expected;
    error_total = errors_expected;
    if (line_total > MAX_LINES) begin
      fail($sformatf("%0d expected lines, more than the model holds", line_total));
    end
    if (error_total > MAX_ERRORS) begin
      fail($sformatf("%0d error blocks, more than the model holds", error_total));
    end
    // Fill with ones, which no line can hold, to see a short file
    for (int i = 0; i < line_total; i++) begin
      lines[i] = '1;
    end
    for (int i = 0; i < error_total; i++) begin
      error_blocks[i] = '1;
    end
    if (line_total > 0) begin
      $readmemh({folder, "/expect.hex"}, lines, 0, line_total - 1);
    end
    if (error_total > 0) begin
      $readmemh({folder, "/errors.hex"}, error_blocks, 0, error_total - 1);
    end
    for (int i = 0; i < line_total; i++) begin
      if (lines[i] == '1) begin
        fail($sformatf("expect.hex line %0d missing", i));
      end
      key = longint'(lines[i][183:148]);
      if (line_of_address.exists(key)) begin
        fail($sformatf("expect.hex lines %0d and %0d share address %h", line_of_address[key], i, lines[i][183:144]));
      end
      line_of_address[key] = i;
    end
    for (int i = 0; i < error_total; i++) begin
      if (error_blocks[i] == '1) begin
        fail($sformatf("errors.hex line %0d missing", i));
      end
    end
  endtask

  // Load the frames and point each header line at its frame
  task automatic load_frames(input string folder, input int file_lines);
    int line;
    int index;
    longint unsigned key;
    if (file_lines > MAX_FRAMES) begin
      fail($sformatf("frames.hex of %0d lines, more than the model holds", file_lines));
    end
    for (int i = 0; i < file_lines; i++) begin
      frame_file[i] = '1;
    end
    if (file_lines > 0) begin
      $readmemh({folder, "/frames.hex"}, frame_file, 0, file_lines - 1);
    end
    line = 0;
    frame_total = 0;
    while (line < file_lines) begin
      if (frame_file[line] == '1 || !frame_file[line][47]) begin
        fail($sformatf("frames.hex line %0d is not a frame line", line));
      end
      frame_epoch[frame_total] = int'(frame_file[line][23:16]);
      frame_headers[frame_total] = int'(frame_file[line][15:0]);
      frame_written[frame_total] = 0;
      line++;
      for (int h = 0; h < frame_headers[frame_total]; h++) begin
        if (line >= file_lines || frame_file[line] == '1 || frame_file[line][47]) begin
          fail($sformatf("frames.hex line %0d is not a header of frame %0d", line, frame_total));
        end
        key = longint'(frame_file[line][39:4]);
        if (!line_of_address.exists(key)) begin
          fail($sformatf("frames.hex header %h of frame %0d has no expected line", frame_file[line][39:0], frame_total));
        end
        index = line_of_address[key];
        if (frame_of_line.exists(index)) begin
          fail($sformatf("frames.hex lists header %h twice", frame_file[line][39:0]));
        end
        frame_of_line[index] = frame_total;
        line++;
      end
      frame_total++;
    end
  endtask

  // Count a header line once, and note a frame that completes before an earlier one
  task automatic note_header(input int index);
    int frame;
    int earlier;
    if (!frame_of_line.exists(index) || write_count[index] != 1) begin
      return;
    end
    frame = frame_of_line[index];
    frame_written[frame]++;
    if (frame_written[frame] != frame_headers[frame]) begin
      return;
    end
    earlier = -1;
    for (int f = 0; f < frame; f++) begin
      if (frame_epoch[f] == frame_epoch[frame] && frame_written[f] < frame_headers[f]) begin
        earlier = f;
        break;
      end
    end
    if (earlier >= 0) begin
      frames_out_of_order++;
      $display("[%0.1f ns] frame %0d has all its headers written before frame %0d", $realtime, frame, earlier);
    end
  endtask

  // Frames of one reset epoch whose header lines have all been written
  function automatic int frames_complete(input int epoch);
    int count;
    count = 0;
    for (int f = 0; f < frame_total; f++) begin
      if (frame_epoch[f] == (epoch & 255) && frame_written[f] == frame_headers[f]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit in_error_block(input logic [39:0] address);
    for (int i = 0; i < error_total; i++) begin
      if (error_blocks[i][39:8] == address[39:8]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Check one beat against the image
  task automatic store_beat(input logic [39:0] address, input beat_t beat);
    longint unsigned key;
    int index;
    logic [191:0] line;
    beats_written++;
    if (!check_lines) begin
      return;
    end
    key = longint'(address[39:4]);
    if (!line_of_address.exists(key)) begin
      fail($sformatf("write to %h, which has no expected line (strobe %h)", address, beat.strobe));
    end
    index = line_of_address[key];
    line = lines[index];
    if (beat.strobe != line[143:128]) begin
      fail($sformatf("write to %h with strobe %h, expected %h", address, beat.strobe, line[143:128]));
    end
    for (int b = 0; b < 16; b++) begin
      if (line[128 + b] && beat.data[8*b +: 8] != line[8*b +: 8]) begin
        fail($sformatf("write to %h: data %h, expected %h under strobe %h", address, beat.data, line[127:0], beat.strobe));
      end
    end
    write_count[index]++;
    if (write_count[index] > 1) begin
      fail($sformatf("line at %h written %0d times", address, write_count[index]));
    end
    note_header(index);
  endtask

  // Judge a strobe by its burst alone, so beats outside the expected image
  // are held to the rule too. Only a word group ends at a 256-byte block
  // boundary (the states end by slot offset 208), and only its first beat
  // can carry a single fragment in its upper half.
  function automatic bit strobe_allowed(input burst_t burst, input int index, input logic [15:0] strobe);
    if (strobe == 16'hFFFF) begin
      return 1'b1;
    end
    return strobe == 16'hFF00 && index == 0 && int'(burst.address[7:0]) + 16 * burst.beats == 256;
  endfunction

  // Pair data beats with addresses in order
  task automatic match_beats();
    burst_t burst;
    beat_t beat;
    logic [39:0] address;
    while (address_queue.size() > 0 && data_queue.size() > 0) begin
      burst = address_queue[0];
      beat = data_queue.pop_front();
      address = burst.address + 40'(16 * beat_index);
      rule(beat.last == (beat_index == burst.beats - 1),
           $sformatf("WLAST %0d on beat %0d of a %0d-beat burst at %h", beat.last, beat_index, burst.beats, burst.address));
      rule(strobe_allowed(burst, beat_index, beat.strobe),
           $sformatf("WSTRB %h on beat %0d of a %0d-beat burst at %h", beat.strobe, beat_index, burst.beats, burst.address));
      store_beat(address, beat);
      beat_index++;
      if (beat_index == burst.beats) begin
        void'(address_queue.pop_front());
        beat_index = 0;
        response_queue.push_back('{resp: burst.error ? 2'b10 : 2'b00,
                                   due_cycle: cycle + RESPONSE_LATENCY + (stall_percent > 0 ? longint'($urandom_range(7)) : 0)});
      end
    end
  endtask

  // Check an address against the burst rules
  task automatic take_address();
    int beats;
    beats = int'(awlen) + 1;
    rule(awsize == 3'd4, $sformatf("AWSIZE %0d at %h", awsize, awaddr));
    rule(awburst == 2'b01, $sformatf("AWBURST %0d at %h", awburst, awaddr));
    rule(awcache == 4'b0011, $sformatf("AWCACHE %b at %h", awcache, awaddr));
    rule(awprot == 3'b000, $sformatf("AWPROT %b at %h", awprot, awaddr));
    rule(awlen <= 8'd15, $sformatf("AWLEN %0d at %h", awlen, awaddr));
    rule(awaddr[3:0] == 4'h0, $sformatf("AWADDR %h not on a 16-byte boundary", awaddr));
    rule(int'(awaddr[7:0]) + 16 * beats <= 256, $sformatf("burst of %0d beats at %h crosses a 256-byte block", beats, awaddr));
    address_queue.push_back('{address: awaddr, beats: beats, error: in_error_block(awaddr)});
    bursts_taken++;
    outstanding++;
    rule(outstanding <= MAX_OUTSTANDING, $sformatf("%0d bursts outstanding", outstanding));
  endtask

  // Stalls of each channel in percent, or -1 to follow +stall
  int           address_stall = -1;
  int           data_stall = -1;

  task automatic set_stalls(input int address_percent, input int data_percent);
    address_stall = address_percent;
    data_stall = data_percent;
  endtask

  function automatic logic random_ready(input int percent);
    if (percent <= 0) begin
      return 1'b1;
    end
    return $urandom_range(99) >= percent;
  endfunction

  // Count the reset edges that the design has seen
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_edges <= reset_low_edges + 1;
      been_reset <= 1'b1;
    end else begin
      reset_low_edges <= 0;
    end
  end

  // Drive and sample between the edges
  always @(negedge clk) begin
    cycle++;

    if (!rst_n) begin
      // Abandon every burst, because the port resets with the design
      address_queue.delete();
      data_queue.delete();
      response_queue.delete();
      beat_index = 0;
      outstanding = 0;
      awready = 1'b0;
      wready = 1'b0;
      bvalid = 1'b0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      if (reset_low_edges >= 2 && (awvalid || wvalid || bready)) begin
        fail($sformatf("write master active %0d cycles into reset (awvalid %b wvalid %b bready %b)", reset_low_edges, awvalid, wvalid, bready));
      end
    end else begin
      // Check that waiting valids hold their payload
      if (aw_waiting && reset_low_edges == 0) begin
        rule(awvalid, $sformatf("AWVALID dropped before AWREADY at %h", aw_previous_address));
        rule(awaddr == aw_previous_address && awlen == aw_previous_length,
             $sformatf("AW payload changed while waiting (%h to %h)", aw_previous_address, awaddr));
      end
      if (w_waiting && reset_low_edges == 0) begin
        rule(wvalid, "WVALID dropped before WREADY");
        rule(wdata == w_previous_data && wstrb == w_previous_strobe && wlast == w_previous_last,
             "W payload changed while waiting");
      end

      // Address channel
      awready = random_ready(address_stall >= 0 ? address_stall : stall_percent);
      aw_waiting = awvalid && !awready;
      aw_previous_address = awaddr;
      aw_previous_length = awlen;
      if (awvalid && awready) begin
        take_address();
      end

      // Data channel
      wready = random_ready(data_stall >= 0 ? data_stall : stall_percent);
      w_waiting = wvalid && !wready;
      w_previous_data = wdata;
      w_previous_strobe = wstrb;
      w_previous_last = wlast;
      if (wvalid && wready) begin
        data_queue.push_back('{data: wdata, strobe: wstrb, last: wlast});
      end
      match_beats();

      // Response channel
      if (response_queue.size() > 0 && response_queue[0].due_cycle <= cycle) begin
        bvalid = 1'b1;
        bresp = response_queue[0].resp;
      end else begin
        bvalid = 1'b0;
        bresp = 2'b00;
      end
      if (bvalid && bready) begin
        void'(response_queue.pop_front());
        outstanding--;
        responses_given++;
        if (bresp != 2'b00) begin
          error_responses++;
        end
      end
    end
  end

  // Check the lines due before a reset
  task automatic check_before(output int checked);
    checked = 0;
    for (int i = 0; i < line_total; i++) begin
      if (lines[i][186]) begin
        checked++;
        if (write_count[i] == 0) begin
          fail($sformatf("line at %h not written before the checkpoint", lines[i][183:144]));
        end
      end
    end
  endtask

  // Check every required line at the end
  task automatic check_end(output int required, output int optional_written, output int optional_missing);
    required = 0;
    optional_written = 0;
    optional_missing = 0;
    for (int i = 0; i < line_total; i++) begin
      if (lines[i][184]) begin
        if (write_count[i] > 0) begin
          optional_written++;
        end else begin
          optional_missing++;
        end
      end else begin
        required++;
        if (write_count[i] != 1) begin
          fail($sformatf("line at %h written %0d times, expected once", lines[i][183:144], write_count[i]));
        end
      end
    end
  endtask

  function automatic bit quiet();
    return address_queue.size() == 0 && data_queue.size() == 0 && response_queue.size() == 0 && outstanding == 0;
  endfunction

endmodule
