// Lane testbench

`timescale 1ns / 1ps

module dateline_lane_tb;

  localparam int MAX_TILES = 16;
  localparam int TILE_BEATS = 256;
  localparam int TILE_SYMBOLS = 2048;
  localparam int TABLE_ENTRIES = 1024;
  localparam int GROUP_SIZE = 32;
  localparam int MAX_WORD_FRAGMENTS = 1024;
  localparam int MAX_STATE_FRAGMENTS = 24;
  localparam int MAX_EXPECT = MAX_TILES * (MAX_WORD_FRAGMENTS + MAX_STATE_FRAGMENTS);
  localparam int MAX_GROUPS = MAX_TILES * (MAX_WORD_FRAGMENTS / GROUP_SIZE + 1);
  localparam int LATENCY_LIMIT = 12;
  localparam int RESET_CYCLES = 16;
  localparam int DRAIN_CYCLES = 200;
  localparam int STALL_LIMIT = 6000;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_RESET,
    PHASE_TABLES,
    PHASE_RUN,
    PHASE_DRAIN
  } phase_t;

  typedef enum logic [1:0] {
    GRANT_PROMPT,
    GRANT_RANDOM,
    GRANT_SLOW
  } grant_mode_t;

  // Lane ports
  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_last;
  logic         tbl_valid;
  logic [9:0]   tbl_addr;
  logic [63:0]  tbl_data;
  logic         stat_sym_read;
  logic         stat_frag_word;
  logic         stat_frag_state;
  logic         stat_release;
  logic         frag_ready;
  logic         frag_ready_state;
  logic [5:0]   frag_ready_count;
  logic [12:0]  frag_ready_words;
  logic         frag_grant;
  logic         frag_valid;
  logic [63:0]  frag_data;
  logic         frag_last;
  logic         frag_state;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  dateline_lane dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_last          (in_last),
    .tbl_valid        (tbl_valid),
    .tbl_addr         (tbl_addr),
    .tbl_data         (tbl_data),
    .stat_sym_read    (stat_sym_read),
    .stat_frag_word   (stat_frag_word),
    .stat_frag_state  (stat_frag_state),
    .stat_release     (stat_release),
    .frag_ready       (frag_ready),
    .frag_ready_state (frag_ready_state),
    .frag_ready_count (frag_ready_count),
    .frag_ready_words (frag_ready_words),
    .frag_grant       (frag_grant),
    .frag_valid       (frag_valid),
    .frag_data        (frag_data),
    .frag_last        (frag_last),
    .frag_state       (frag_state),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = 4'd0;

  // Case data
  logic [63:0]  tables [0:TABLE_ENTRIES-1];
  logic [127:0] beats [0:MAX_TILES*TILE_BEATS-1];
  logic [95:0]  expect_lines [0:MAX_EXPECT-1];
  logic [31:0]  info [0:MAX_TILES+2];

  int tiles = 0;
  int num_states = 0;
  int state_fragments = 0;
  int expect_total = 0;
  int word_fragments [0:MAX_TILES-1];
  int words [0:MAX_TILES-1];
  int word_base [0:MAX_TILES-1];
  int state_base [0:MAX_TILES-1];
  int word_fragment_total = 0;

  // Link order
  int link_line [0:MAX_EXPECT-1];
  int group_first [0:MAX_GROUPS-1];
  int group_count [0:MAX_GROUPS-1];
  bit group_is_state [0:MAX_GROUPS-1];
  int group_words [0:MAX_GROUPS-1];
  int group_tile [0:MAX_GROUPS-1];
  int group_total = 0;

  // Run options
  string case_name = "";
  string case_dir = "";
  string test_name = "";
  string grant_name = "prompt";
  grant_mode_t grant_mode = GRANT_PROMPT;
  int seed = 1;
  int reset_mid = 0;
  real period_ns = 0.9375;

  // Control state
  phase_t phase = PHASE_IDLE;
  longint cycle = 0;
  int reset_left = 0;
  bit junk_enable = 1'b0;
  bit junk_final = 1'b0;
  int resets_done = 0;
  int table_index = 0;
  int drain_left = 0;
  longint progress_cycle = 0;
  longint progress_mark = 0;
  longint cycle_limit = 0;
  bit failed = 1'b0;

  // Intake state
  int free_halves = 2;
  int next_tile = 0;
  int feed_tile = 0;
  int feed_beat = 0;
  bit feeding = 1'b0;
  int tiles_loaded = 0;
  longint loaded_cycle [0:MAX_TILES-1];
  logic [31:0] intake_random = 32'h1;
  int intake_wait = 0;

  // Grant state
  int ready_seen = 0;
  int grants_issued = 0;
  bit grant_busy = 1'b0;
  bit hold_armed = 1'b0;
  int hold_left = 0;
  bit hold_for_stall = 1'b0;
  int stall_wanted = 0;
  int cycles_since_read = 0;
  logic [31:0] grant_random = 32'h1;

  // Event monitor state
  int reads = 0;
  int releases = 0;
  int word_pulses = 0;
  int state_pulses = 0;
  int word_tile = 0;
  int word_position = 0;
  longint read_cycle [0:MAX_TILES*TILE_SYMBOLS-1];
  longint last_read_cycle = 0;
  longint stall_cycles = 0;
  int latency_max = 0;
  int latency_histogram [0:LATENCY_LIMIT];

  // Link monitor state
  int groups_ready = 0;
  int grants_seen = 0;
  int link_group = 0;
  int link_position = 0;
  longint link_fragments = 0;

  // Report and stop
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
      $finish;
    end
  endtask

  // Keep the largest latency and a histogram
  task automatic record_latency(input int latency);
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency >= 0 && latency <= LATENCY_LIMIT) begin
      latency_histogram[latency] = latency_histogram[latency] + 1;
    end
  endtask

  function automatic string kind_name(input bit is_state);
    return is_state ? "state" : "word";
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9375;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Read and check the case files, then build the link order
  task automatic load_case(output bit loaded);
    int line;
    int group;
    int tile_groups;
    int count;

    loaded = 1'b0;
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case given");
      return;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("grant=%s", grant_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_mid=%d", reset_mid));
    case (grant_name)
      "prompt": grant_mode = GRANT_PROMPT;
      "random": grant_mode = GRANT_RANDOM;
      "slow": grant_mode = GRANT_SLOW;
      default: begin
        fail($sformatf("unknown +grant=%s", grant_name));
        return;
      end
    endcase
    intake_random = 32'h9E37_79B9 ^ seed;
    grant_random = 32'h85EB_CA6B ^ (seed * 32'd7919);
    case_dir = {"tests/cases/lane/", case_name};

    // Read the files
    foreach (info[i]) info[i] = '1;
    if (!file_exists({case_dir, "/info.hex"})) begin
      fail({"missing ", case_dir, "/info.hex"});
      return;
    end
    $readmemh({case_dir, "/info.hex"}, info, 0, 2);
    tiles = info[0];
    num_states = info[1];
    expect_total = info[2];
    if (tiles < 1 || tiles > MAX_TILES) begin
      fail($sformatf("case has %0d tiles, the bench takes 1 to %0d", tiles, MAX_TILES));
      return;
    end
    if (num_states < 16 || num_states > 2 * MAX_STATE_FRAGMENTS || num_states % 2 != 0) begin
      fail($sformatf("case has NUM_STATES %0d", num_states));
      return;
    end
    if (expect_total < 1 || expect_total > MAX_EXPECT) begin
      fail($sformatf("case has %0d expected fragments", expect_total));
      return;
    end
    $readmemh({case_dir, "/info.hex"}, info, 0, 2 + tiles);
    foreach (tables[i]) tables[i] = '1;
    foreach (expect_lines[i]) expect_lines[i] = '1;
    foreach (beats[i]) beats[i] = '1;
    foreach (loaded_cycle[i]) loaded_cycle[i] = 0;
    foreach (latency_histogram[i]) latency_histogram[i] = 0;
    foreach (read_cycle[i]) read_cycle[i] = 0;
    if (!file_exists({case_dir, "/tables.hex"}) || !file_exists({case_dir, "/beats.hex"})
        || !file_exists({case_dir, "/expect.hex"})) begin
      fail({"missing files in ", case_dir});
      return;
    end
    $readmemh({case_dir, "/tables.hex"}, tables);
    $readmemh({case_dir, "/beats.hex"}, beats, 0, tiles * TILE_BEATS - 1);
    $readmemh({case_dir, "/expect.hex"}, expect_lines, 0, expect_total - 1);
    if (&tables[TABLE_ENTRIES-1] || &beats[tiles*TILE_BEATS-1] || &expect_lines[expect_total-1]) begin
      fail({"short files in ", case_dir});
      return;
    end

    // Check the expected lines against the tile counts
    state_fragments = num_states / 2;
    line = 0;
    word_fragment_total = 0;
    for (int t = 0; t < tiles; t++) begin
      word_fragments[t] = info[3+t][31:16];
      words[t] = info[3+t][15:0];
      if (word_fragments[t] != (words[t] + 3) / 4 || word_fragments[t] > MAX_WORD_FRAGMENTS) begin
        fail($sformatf("tile %0d has %0d words in %0d fragments", t, words[t], word_fragments[t]));
        return;
      end
      word_base[t] = line;
      state_base[t] = line + word_fragments[t];
      for (int i = 0; i < word_fragments[t] + state_fragments; i++) begin
        bit is_state;
        bit is_last;
        is_state = (i >= word_fragments[t]);
        is_last = (i == word_fragments[t] - 1) || (i == word_fragments[t] + state_fragments - 1);
        if (expect_lines[line+i][95:80] != t || expect_lines[line+i][76] != is_state
            || expect_lines[line+i][77] != is_last || expect_lines[line+i][79:78] != 0) begin
          fail($sformatf("expect.hex line %0d does not fit tile %0d", line + i, t));
          return;
        end
      end
      line += word_fragments[t] + state_fragments;
      word_fragment_total += word_fragments[t];
    end
    if (line != expect_total) begin
      fail($sformatf("expect.hex has %0d lines, the tiles need %0d", expect_total, line));
      return;
    end

    // Build the link order
    line = 0;
    group = 0;
    for (int t = 0; t < tiles; t++) begin
      tile_groups = (word_fragments[t] + GROUP_SIZE - 1) / GROUP_SIZE;
      for (int g = 0; g < tile_groups; g++) begin
        count = word_fragments[t] - GROUP_SIZE * g;
        if (count > GROUP_SIZE) begin
          count = GROUP_SIZE;
        end
        group_first[group] = line;
        group_count[group] = count;
        group_is_state[group] = 1'b0;
        group_words[group] = words[t];
        group_tile[group] = t;
        for (int j = 0; j < count; j++) begin
          link_line[line] = word_base[t] + GROUP_SIZE * g + count - 1 - j;
          line++;
        end
        group++;
      end
      group_first[group] = line;
      group_count[group] = state_fragments;
      group_is_state[group] = 1'b1;
      group_words[group] = words[t];
      group_tile[group] = t;
      for (int j = 0; j < state_fragments; j++) begin
        link_line[line] = state_base[t] + state_fragments - 1 - j;
        line++;
      end
      group++;
    end
    group_total = group;

    case (grant_mode)
      GRANT_PROMPT: cycle_limit = 8000 + tiles * 3000;
      GRANT_RANDOM: cycle_limit = 8000 + tiles * 16000;
      default: cycle_limit = 8000 + tiles * 30000;
    endcase
    cycle_limit = (1 + reset_mid) * cycle_limit;

    $display("case %s: %0d tiles, NUM_STATES %0d, %0d word fragments, %0d groups, grants %s, seed %0d",
             case_name, tiles, num_states, word_fragment_total, group_total, grant_name, seed);
    if (test_name != "") begin
      $display("test %s", test_name);
    end
    if (reset_mid != 0) begin
      $display("%0d resets in mid-tile before the full run", reset_mid);
    end
    loaded = 1'b1;
  endtask

  // Start from reset
  initial begin
    bit loaded;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    tbl_valid = 1'b0;
    tbl_addr = '0;
    tbl_data = '0;
    frag_grant = 1'b0;
    load_case(loaded);
    if (loaded) begin
      phase = PHASE_RESET;
      reset_left = RESET_CYCLES;
    end
  end

  // Place each reset in a different state of the lane
  function automatic bit reset_due(input int index);
    case (index)
      0: return reads >= TILE_SYMBOLS + 150;
      1: return reads >= TILE_SYMBOLS - 3;
      2: return reads >= 100;
      3: return reads >= TILE_SYMBOLS && frag_valid && frag_state;
      default: return reads >= TILE_SYMBOLS + 1200;
    endcase
  endfunction

  // Sequence reset, tables, run and drain
  always @(posedge clk) begin
    longint progress;

    cycle <= cycle + 1;

    // Watch for progress
    progress = reads + releases + word_pulses + state_pulses + link_fragments + groups_ready + table_index;
    if (progress != progress_mark) begin
      progress_mark <= progress;
      progress_cycle <= cycle;
    end else if (phase != PHASE_IDLE && cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d reads, %0d releases, %0d word and %0d state fragments written, %0d of %0d groups ready, %0d sent",
                     STALL_LIMIT, reads, releases, word_pulses, state_pulses, groups_ready, group_total, link_group));
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog after %0d cycles", cycle_limit));
    end

    case (phase)
      PHASE_RESET: begin
        rst_n <= 1'b0;
        tbl_valid <= 1'b0;
        junk_enable <= resets_done != 0 && reset_left > 1;
        junk_final <= resets_done != 0 && reset_left == 2;
        if (reset_left == 1) begin
          rst_n <= 1'b1;
          phase <= PHASE_TABLES;
          table_index <= 0;
          $display("reset released at cycle %0d", cycle);
        end
        reset_left <= reset_left - 1;
      end

      PHASE_TABLES: begin
        if (table_index < TABLE_ENTRIES) begin
          tbl_valid <= 1'b1;
          tbl_addr <= table_index[9:0];
          tbl_data <= tables[table_index];
          table_index <= table_index + 1;
        end else begin
          tbl_valid <= 1'b0;
          phase <= PHASE_RUN;
          $display("tables written at cycle %0d", cycle);
        end
      end

      PHASE_RUN: begin
        if (resets_done < reset_mid && reset_due(resets_done)) begin
          $display("reset asserted at cycle %0d after %0d symbol reads, %0d fragments sent",
                   cycle, reads, link_fragments);
          resets_done <= resets_done + 1;
          phase <= PHASE_RESET;
          reset_left <= RESET_CYCLES;
          rst_n <= 1'b0;
          junk_enable <= 1'b1;
        end else if (link_group == group_total && reads == tiles * TILE_SYMBOLS && releases == tiles
                     && word_pulses == word_fragment_total && state_pulses == tiles * state_fragments) begin
          phase <= PHASE_DRAIN;
          drain_left <= DRAIN_CYCLES;
        end
      end

      PHASE_DRAIN: begin
        drain_left <= drain_left - 1;
        if (drain_left == 0) begin
          if (grant_mode != GRANT_PROMPT && stall_cycles == 0) begin
            fail("no back-pressure seen with held grants");
          end else begin
            finish_pass();
          end
        end
      end

      default: begin
      end
    endcase
  end

  // Report the run and stop
  task automatic finish_pass();
    $display("run complete at cycle %0d: %0d tiles, %0d symbols, %0d fragments sent, %0d read stall cycles",
             cycle, tiles, reads, link_fragments, stall_cycles);
    $write("latency histogram:");
    for (int i = 0; i <= LATENCY_LIMIT; i++) begin
      if (latency_histogram[i] != 0) begin
        $write(" %0d:%0d", i, latency_histogram[i]);
      end
    end
    $write("\n");
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("BENCH PASS");
    $finish;
  endtask

  // Drive tiles into free halves
  always @(posedge clk) begin
    int free_now;

    if (phase == PHASE_IDLE || phase == PHASE_RESET || phase == PHASE_TABLES) begin
      free_halves <= 2;
      next_tile <= 0;
      feed_tile <= 0;
      feed_beat <= 0;
      feeding <= 1'b0;
      tiles_loaded <= 0;
      intake_random <= xorshift(intake_random);

      intake_wait <= 0;

      // Offer beats during reset, which the lane must ignore
      in_valid <= junk_enable && (intake_random[0] || junk_final);
      in_last <= junk_enable && intake_random[1];
      in_data <= junk_enable ? {4{intake_random}} : '0;
    end else begin
      free_now = free_halves + (stat_release ? 1 : 0);
      if (free_now > 2) begin
        fail("more than two symbol-buffer halves released");
      end
      in_valid <= 1'b0;
      in_last <= 1'b0;
      intake_random <= xorshift(intake_random);
      if (intake_wait > 0) begin
        intake_wait <= intake_wait - 1;
      end else if (feeding && grant_mode == GRANT_RANDOM && intake_random[3:0] == 4'd0) begin
        intake_wait <= int'(intake_random[5:4]);
      end else if (feeding) begin
        in_valid <= 1'b1;
        in_data <= beats[feed_tile*TILE_BEATS+feed_beat];
        in_last <= (feed_beat == TILE_BEATS - 1);
        if (feed_beat == TILE_BEATS - 1) begin
          feeding <= 1'b0;
          tiles_loaded <= tiles_loaded + 1;
          loaded_cycle[feed_tile] <= cycle;
        end
        feed_beat <= feed_beat + 1;
      end else if (free_now > 0 && next_tile < tiles && grant_mode == GRANT_RANDOM
                   && intake_random[2:0] == 3'd0 && intake_random[31]) begin
        intake_wait <= int'(intake_random[15:4]) % 2500;
      end else if (free_now > 0 && next_tile < tiles) begin
        in_valid <= 1'b1;
        in_data <= beats[next_tile*TILE_BEATS];
        free_now = free_now - 1;
        feeding <= 1'b1;
        feed_tile <= next_tile;
        feed_beat <= 1;
        next_tile <= next_tile + 1;
      end
      free_halves <= free_now;
    end
  end

  // Draw the wait before the next grant
  function automatic int grant_wait(input logic [31:0] value, output bit wait_for_stall, output int stall_length);
    wait_for_stall = 1'b0;
    stall_length = 0;
    case (grant_mode)
      GRANT_PROMPT: return 0;
      GRANT_SLOW: return 240;
      default: begin
        case (value[3:0])
          4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6: return 0;
          4'd7, 4'd8, 4'd9, 4'd10, 4'd11: return int'(value[6:4]) + 1;
          4'd12, 4'd13, 4'd14: return int'(value[11:4]);
          default: begin
            wait_for_stall = 1'b1;
            stall_length = int'(value[10:4]) + 1;
            return 3000;
          end
        endcase
      end
    endcase
  endfunction

  // Grant complete groups
  always @(posedge clk) begin
    int ready_now;
    bit busy_now;
    bit stall_hold;
    int stall_length;
    int wait_cycles;

    grant_random <= xorshift(grant_random);
    if (phase == PHASE_IDLE || phase == PHASE_RESET || phase == PHASE_TABLES) begin
      ready_seen <= 0;
      grants_issued <= 0;
      grant_busy <= 1'b0;
      hold_armed <= 1'b0;
      hold_left <= 0;
      hold_for_stall <= 1'b0;
      cycles_since_read <= 0;

      // Offer grants during reset, which the lane must ignore
      frag_grant <= junk_enable && (grant_random[5] || junk_final);
    end else begin
      ready_now = ready_seen + (frag_ready ? 1 : 0);
      busy_now = grant_busy && !(frag_valid && frag_last);
      ready_seen <= ready_now;
      frag_grant <= 1'b0;
      cycles_since_read <= stat_sym_read ? 0 : cycles_since_read + 1;

      if (!busy_now && ready_now > grants_issued) begin
        wait_cycles = hold_left;
        stall_hold = hold_for_stall;
        if (!hold_armed) begin
          wait_cycles = grant_wait(grant_random, stall_hold, stall_length);
          stall_wanted <= stall_length;
          hold_armed <= 1'b1;
        end
        if (stall_hold && cycles_since_read >= stall_wanted && stall_wanted != 0 && hold_armed) begin
          wait_cycles = 0;
        end
        if (wait_cycles == 0) begin
          frag_grant <= 1'b1;
          grants_issued <= grants_issued + 1;
          hold_armed <= 1'b0;
          hold_for_stall <= 1'b0;
          busy_now = 1'b1;
        end else begin
          hold_left <= wait_cycles - 1;
          hold_for_stall <= stall_hold;
        end
      end
      grant_busy <= busy_now;
    end
  end

  // Check reset values
  always @(posedge clk) begin
    if (phase == PHASE_RESET && reset_left <= RESET_CYCLES - 4) begin
      if (stat_sym_read || stat_frag_word || stat_frag_state || stat_release || frag_ready
          || frag_ready_state || frag_ready_count != 0 || frag_ready_words != 0 || frag_valid
          || frag_data != 0 || frag_last || frag_state) begin
        fail("lane output not 0 in reset");
      end
    end
  end

  // Check events and measure latency
  always @(posedge clk) begin
    int tile;
    int step;
    int index;
    int latency;
    int line;

    if (phase == PHASE_IDLE || phase == PHASE_RESET) begin
      reads <= 0;
      releases <= 0;
      word_pulses <= 0;
      state_pulses <= 0;
      word_tile <= 0;
      word_position <= 0;
      stall_cycles <= 0;
    end else begin

      // Symbol reads
      if (stat_sym_read) begin
        tile = reads / TILE_SYMBOLS;
        step = reads % TILE_SYMBOLS;
        if (reads >= tiles * TILE_SYMBOLS) begin
          fail("symbol read beyond the last tile");
        end
        if (tile >= tiles_loaded) begin
          fail($sformatf("symbol read from tile %0d before its last beat", tile));
        end
        read_cycle[reads] <= cycle;
        if (reads != 0 && cycle - last_read_cycle > 1) begin
          if (step != 0 || loaded_cycle[tile] + 8 < last_read_cycle) begin
            stall_cycles <= stall_cycles + (cycle - last_read_cycle - 1);
            if (grant_mode == GRANT_PROMPT) begin
              fail($sformatf("symbol reads of tile %0d paused for %0d cycles at step %0d with prompt grants",
                             tile, cycle - last_read_cycle - 1, step));
            end
          end
        end
        last_read_cycle <= cycle;
        reads <= reads + 1;
      end

      // Buffer releases
      if (stat_release) begin
        if (releases >= tiles) begin
          fail("release beyond the last tile");
        end
        if (reads <= releases * TILE_SYMBOLS) begin
          fail($sformatf("release of tile %0d before its first symbol read", releases));
        end
        releases <= releases + 1;
      end

      // Word fragment writes
      if (stat_frag_word) begin
        tile = word_tile;
        while (tile < tiles && word_fragments[tile] == 0) begin
          tile++;
        end
        if (tile >= tiles) begin
          fail("word fragment beyond the last expected");
        end
        line = word_base[tile] + (tile == word_tile ? word_position : 0);
        step = expect_lines[line][75:64];
        index = tile * TILE_SYMBOLS + step;
        if (index >= reads) begin
          fail($sformatf("word fragment %0d of tile %0d written before the read at step %0d",
                         line - word_base[tile], tile, step));
        end
        latency = int'(cycle - read_cycle[index]);
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("word fragment %0d of tile %0d took %0d cycles from the read at step %0d",
                         line - word_base[tile], tile, latency, step));
        end else begin
          record_latency(latency);
        end
        if (line - word_base[tile] + 1 == word_fragments[tile]) begin
          word_tile <= tile + 1;
          word_position <= 0;
        end else begin
          word_tile <= tile;
          word_position <= line - word_base[tile] + 1;
        end
        word_pulses <= word_pulses + 1;
      end

      // State fragment writes
      if (stat_frag_state) begin
        tile = state_pulses / state_fragments;
        if (tile >= tiles) begin
          fail("state fragment beyond the last expected");
        end
        line = state_base[tile] + state_pulses % state_fragments;
        step = expect_lines[line][75:64];
        index = tile * TILE_SYMBOLS + step;
        if (index >= reads) begin
          fail($sformatf("state fragment %0d of tile %0d written before the read at step %0d",
                         state_fragments - 1 - state_pulses % state_fragments, tile, step));
        end
        latency = int'(cycle - read_cycle[index]);
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("state fragment %0d of tile %0d took %0d cycles from the read at step %0d",
                         state_fragments - 1 - state_pulses % state_fragments, tile, latency, step));
        end else begin
          record_latency(latency);
        end
        state_pulses <= state_pulses + 1;
      end
    end
  end

  // Check groups and fragments on the link
  always @(posedge clk) begin
    int group;
    int line;
    logic [63:0] expected;

    if (phase == PHASE_IDLE || phase == PHASE_RESET) begin
      groups_ready <= 0;
      grants_seen <= 0;
      link_group <= 0;
      link_position <= 0;
      link_fragments <= 0;
    end else begin

      // Group reports
      if (frag_ready) begin
        group = groups_ready;
        if (group >= group_total) begin
          fail("group reported beyond the last expected");
        end
        if (frag_ready_state != group_is_state[group] || frag_ready_count != group_count[group]) begin
          fail($sformatf("group %0d of tile %0d reported as %s of %0d, expected %s of %0d",
                         group, group_tile[group], kind_name(frag_ready_state), frag_ready_count,
                         kind_name(group_is_state[group]), group_count[group]));
        end
        if (group_is_state[group] && frag_ready_words != group_words[group]) begin
          fail($sformatf("state group of tile %0d reports %0d words, expected %0d",
                         group_tile[group], frag_ready_words, group_words[group]));
        end
        groups_ready <= groups_ready + 1;
      end

      // Fragments
      if (frag_valid) begin
        group = link_group;
        if (group >= grants_seen) begin
          fail("fragment on the link without a grant");
        end
        line = link_line[group_first[group] + link_position];
        expected = expect_lines[line][63:0];
        if (frag_data != expected) begin
          fail($sformatf("tile %0d %s fragment %0d is %016h, expected %016h",
                         group_tile[group], kind_name(group_is_state[group]),
                         group_is_state[group] ? line - state_base[group_tile[group]]
                                               : line - word_base[group_tile[group]],
                         frag_data, expected));
        end
        if (frag_state != group_is_state[group]) begin
          fail($sformatf("frag_state is %0d in group %0d of tile %0d", frag_state, group, group_tile[group]));
        end
        if (frag_last != (link_position == group_count[group] - 1)) begin
          fail($sformatf("frag_last is %0d at fragment %0d of %0d in group %0d of tile %0d",
                         frag_last, link_position + 1, group_count[group], group, group_tile[group]));
        end
        link_fragments <= link_fragments + 1;
        if (frag_last) begin
          link_group <= group + 1;
          link_position <= 0;
          if (group_is_state[group]) begin
            $display("tile %0d sent at cycle %0d: %0d words, %0d word and %0d state fragments, latency max so far %0d",
                     group_tile[group], cycle, words[group_tile[group]], word_fragments[group_tile[group]],
                     state_fragments, latency_max);
          end
        end else begin
          link_position <= link_position + 1;
        end
      end

      // Grants as the lane samples them
      if (frag_grant) begin
        grants_seen <= grants_seen + 1;
      end
    end
  end

endmodule
