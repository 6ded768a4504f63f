// Dateline top testbench

`timescale 1ns/1ps

`include "dl_tb_axi_memory.sv"
`include "dl_tb_axil_master.sv"
`include "dl_tb_stream_source.sv"

module dateline_top_tb;

  localparam int MAX_SCRIPT = 65536;
  localparam int DEFAULT_TIMEOUT = 400000;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 4;
  localparam int PROBE_OFFSETS = 24;
  localparam int WATCH_INTERVAL = 24;
  localparam real WORKLOAD_RATE_FRACTION = 0.97;

  // Register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] REG_NEXT_BASE_LO = 12'h020;
  localparam logic [11:0] REG_NEXT_BASE_HI = 12'h024;
  localparam logic [11:0] REG_NEXT_STRIDE  = 12'h028;
  localparam logic [11:0] REG_NEXT_TILES   = 12'h02C;
  localparam logic [11:0] REG_COMMIT       = 12'h030;
  localparam logic [11:0] REG_TBL_ADDR     = 12'h034;
  localparam logic [11:0] REG_TBL_DATA_LO  = 12'h038;
  localparam logic [11:0] REG_TBL_DATA_HI  = 12'h03C;
  localparam logic [11:0] REG_FRAMES_DONE  = 12'h040;
  localparam logic [11:0] REG_TILES_DONE   = 12'h044;
  localparam logic [11:0] REG_DROPPED      = 12'h048;
  localparam logic [11:0] REG_WRITE_ERRORS = 12'h04C;
  localparam logic [11:0] REG_LANE_SYMBOLS = 12'h100;
  localparam logic [11:0] REG_LANE_BYTES   = 12'h104;
  localparam logic [31:0] ID_VALUE         = 32'h4454_4543;

  // Script opcodes
  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_BEAT         = 8'h01;
  localparam logic [7:0] OP_WRITE        = 8'h02;
  localparam logic [7:0] OP_READ         = 8'h03;
  localparam logic [7:0] OP_WAIT_FRAMES  = 8'h04;
  localparam logic [7:0] OP_IDLE         = 8'h05;
  localparam logic [7:0] OP_CORE_RESET   = 8'h06;
  localparam logic [7:0] OP_AXIL_RESET   = 8'h07;
  localparam logic [7:0] OP_WAIT_IDLE    = 8'h08;
  localparam logic [7:0] OP_MARK         = 8'h09;
  localparam logic [7:0] OP_WAIT_IRQ     = 8'h0A;
  localparam logic [7:0] OP_BOTH_RESET   = 8'h0B;
  localparam logic [7:0] OP_CHECK_MEMORY = 8'h0C;
  localparam logic [7:0] OP_STALL        = 8'h0D;
  localparam logic [7:0] OP_RESUME       = 8'h0E;
  localparam logic [7:0] OP_TABLE_RESET  = 8'h0F;
  localparam logic [7:0] OP_BACKGROUND   = 8'h10;
  localparam logic [7:0] OP_WAIT_CORE    = 8'h11;

  typedef enum int {RESET_CORE, RESET_AXIL, RESET_BOTH} reset_kind_t;
  typedef enum int {ACCESS_WRITE, ACCESS_COMMIT, ACCESS_TABLE} access_kind_t;

  // Clocks and resets
  logic    clk = 1'b0;
  logic    s_axil_aclk = 1'b0;
  logic    rst_n = 1'b0;
  logic    s_axil_aresetn = 1'b0;
  bit      core_hold = 1'b1;
  bit      axil_hold = 1'b1;
  realtime period_ns = 0.9375;
  longint  clk_cycles = 0;

  // Latent stream
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tlast;
  logic         s_axis_tuser;

  // Write master
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp;

  // Register port
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;

  // Scan, held off
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // Run settings
  string   case_name = "";
  string   case_root = "tests/cases/top";
  string   case_folder;
  string   probe = "";
  string   start = "";
  string   test = "";
  int      stall_percent = 0;
  int      reset_phase = 0;
  int      seed = 1;
  bit      check_lines = 1'b1;
  bit      random_mode = 1'b0;

  // Case files
  logic [31:0]  info [8];
  logic [159:0] script [MAX_SCRIPT];
  logic [63:0]  table_file [1024];
  int           script_total;
  int           expect_total;
  int           error_total;
  int           frame_lines;
  int           num_states;

  // Register shadows, as software wrote them
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_irq_enable;
  logic [31:0] shadow_base_lo;
  logic [31:0] shadow_base_hi;
  logic [31:0] shadow_stride;
  logic [31:0] shadow_tiles;
  logic [31:0] shadow_tbl_addr;
  logic [31:0] shadow_tbl_lo;
  logic [31:0] shadow_tbl_hi;
  logic [31:0] committed_base_lo;
  logic [31:0] committed_base_hi;
  logic [31:0] committed_stride;
  logic [31:0] committed_tiles;
  logic [63:0] table_shadow [1024];

  // Progress
  int      commands_done = 0;
  int      tiles_sent = 0;
  int      frames_started = 0;
  int      reads_checked = 0;
  int      writes_checked = 0;
  int      resets_applied = 0;
  int      probe_scenarios = 0;
  bit      probe_done = 1'b0;
  bit      irq_must_be_low = 1'b0;
  logic [1:0] last_resp;

  // Background enable after a disable, and background register commands
  bit      resume_busy = 1'b0;
  bit      background_busy = 1'b0;

  // Frame-done watch
  int      script_epoch = 0;
  bit      watch_on = 1'b0;
  bit      watch_hold = 1'b0;
  bit      read_busy = 1'b0;
  longint  frames_done_reads = 0;
  logic [31:0] frames_done_seen = '0;

  // Throughput window
  realtime mark_time [2];
  longint  mark_symbols [2];
  longint  mark_beats [2];
  bit      mark_seen [2];

  dateline_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axil_aclk     (s_axil_aclk),
    .s_axil_aresetn  (s_axil_aresetn),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awcache   (m_axi_awcache),
    .m_axi_awprot    (m_axi_awprot),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bresp     (m_axi_bresp),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .irq             (irq),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  dl_tb_axi_memory u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .check_lines   (check_lines),
    .stall_percent (stall_percent),
    .awvalid       (m_axi_awvalid),
    .awready       (m_axi_awready),
    .awaddr        (m_axi_awaddr),
    .awlen         (m_axi_awlen),
    .awsize        (m_axi_awsize),
    .awburst       (m_axi_awburst),
    .awcache       (m_axi_awcache),
    .awprot        (m_axi_awprot),
    .wvalid        (m_axi_wvalid),
    .wready        (m_axi_wready),
    .wdata         (m_axi_wdata),
    .wstrb         (m_axi_wstrb),
    .wlast         (m_axi_wlast),
    .bvalid        (m_axi_bvalid),
    .bready        (m_axi_bready),
    .bresp         (m_axi_bresp)
  );

  dl_tb_axil_master u_master (
    .clk           (clk),
    .aclk          (s_axil_aclk),
    .aresetn       (s_axil_aresetn),
    .stall_percent (stall_percent),
    .awvalid       (s_axil_awvalid),
    .awready       (s_axil_awready),
    .awaddr        (s_axil_awaddr),
    .wvalid        (s_axil_wvalid),
    .wready        (s_axil_wready),
    .wdata         (s_axil_wdata),
    .wstrb         (s_axil_wstrb),
    .bvalid        (s_axil_bvalid),
    .bready        (s_axil_bready),
    .bresp         (s_axil_bresp),
    .arvalid       (s_axil_arvalid),
    .arready       (s_axil_arready),
    .araddr        (s_axil_araddr),
    .rvalid        (s_axil_rvalid),
    .rready        (s_axil_rready),
    .rdata         (s_axil_rdata),
    .rresp         (s_axil_rresp),
    .irq           (irq)
  );

  dl_tb_stream_source u_stream (
    .clk         (clk),
    .rst_n       (rst_n),
    .random_mode (random_mode),
    .tvalid      (s_axis_tvalid),
    .tready      (s_axis_tready),
    .tdata       (s_axis_tdata),
    .tlast       (s_axis_tlast),
    .tuser       (s_axis_tuser)
  );

  // Stop at once, because Verilator lets a process run on after $finish
  task automatic fail(input string reason);
    $display("BENCH FAIL %s at %0.1f ns", reason, $realtime);
    $fatal(1, "bench stopped");
  endtask

  function automatic string now();
    return $sformatf("[%0.1f ns]", $realtime);
  endfunction

  // Generate both clocks from one process
  // Resets change just before the falling clk edge, so every bench process
  // sees the level that the next rising edge will sample.
  initial begin
    realtime half;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    forever begin
      #(half);
      clk_cycles++;
      s_axil_aclk = ~s_axil_aclk;
      clk = 1'b1;
      #(half);
      rst_n = !core_hold;
      s_axil_aresetn = !axil_hold;
      clk = 1'b0;
    end
  end

  // Stop a run that hangs
  initial begin
    int limit;
    limit = WATCHDOG_CYCLES;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    wait (clk_cycles >= longint'(limit));
    fail($sformatf("watchdog after %0d clk cycles, script at command %0d", limit, commands_done));
  end

  // Watch the interrupt while no event may raise it
  always @(negedge clk) begin
    if (irq_must_be_low && !s_axil_aclk && irq) begin
      fail("interrupt without a cause");
    end
  end

  // Reset requests take effect at the next falling edge
  task automatic set_core_reset(input bit asserted);
    core_hold = asserted;
    @(negedge clk);
  endtask

  task automatic set_axil_reset(input bit asserted);
    axil_hold = asserted;
    @(negedge clk);
  endtask

  // Wait until a request lands on the chosen clk cycle of the register cycle
  task automatic align_reset_phase();
    do begin
      @(negedge clk);
    end while (s_axil_aclk != (reset_phase == 0));
  endtask

  // Read the case folder
  // Every array is filled with ones first, a value that no line of these files can hold,
  // because Verilator leaves a short or missing file unseen.
  task automatic load_case();
    case_folder = {case_root, "/", case_name};
    for (int i = 0; i < 8; i++) begin
      info[i] = '1;
    end
    $readmemh({case_folder, "/info.hex"}, info, 0, 4);
    for (int i = 0; i < 5; i++) begin
      if (info[i] == '1) begin
        fail($sformatf("%s/info.hex line %0d missing", case_folder, i));
      end
    end
    expect_total = int'(info[0]);
    error_total = int'(info[1]);
    script_total = int'(info[2]);
    num_states = int'(info[3]);
    frame_lines = int'(info[4]);
    if (script_total == 0 || script_total > MAX_SCRIPT) begin
      fail($sformatf("script of %0d lines", script_total));
    end

    for (int i = 0; i < script_total; i++) begin
      script[i] = '1;
    end
    $readmemh({case_folder, "/script.hex"}, script, 0, script_total - 1);
    for (int i = 0; i < script_total; i++) begin
      if (script[i] == '1) begin
        fail($sformatf("script.hex line %0d missing", i));
      end
    end

    for (int i = 0; i < 1024; i++) begin
      table_file[i] = '1;
    end
    $readmemh({case_folder, "/tables.hex"}, table_file);
    for (int i = 0; i < 1024; i++) begin
      if (table_file[i] == '1) begin
        fail($sformatf("tables.hex line %0d missing", i));
      end
      table_shadow[i] = table_file[i];
    end

    u_memory.load(case_folder, expect_total, error_total);
    u_memory.load_frames(case_folder, frame_lines);
    $display("%s case %s: %0d commands, %0d expected lines, %0d error blocks, %0d frames, NUM_STATES %0d",
             now(), case_name, script_total, expect_total, error_total, u_memory.frame_total, num_states);
  endtask

  // Track what software has written
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] value, input logic [3:0] strobe);
    logic [31:0] result;
    result = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        result[8*b +: 8] = value[8*b +: 8];
      end
    end
    return result;
  endfunction

  task automatic clear_register_shadows();
    shadow_ctrl = '0;
    shadow_irq_enable = '0;
    shadow_base_lo = '0;
    shadow_base_hi = '0;
    shadow_stride = '0;
    shadow_tiles = '0;
    shadow_tbl_addr = '0;
    shadow_tbl_lo = '0;
    shadow_tbl_hi = '0;
  endtask

  task automatic note_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] resp);
    case (address)
      REG_CTRL:         shadow_ctrl = merge(shadow_ctrl, data, strobe);
      REG_IRQ_ENABLE:   shadow_irq_enable = merge(shadow_irq_enable, data, strobe);
      REG_NEXT_BASE_LO: shadow_base_lo = merge(shadow_base_lo, data, strobe);
      REG_NEXT_BASE_HI: shadow_base_hi = merge(shadow_base_hi, data, strobe);
      REG_NEXT_STRIDE:  shadow_stride = merge(shadow_stride, data, strobe);
      REG_NEXT_TILES:   shadow_tiles = merge(shadow_tiles, data, strobe);
      REG_TBL_ADDR:     shadow_tbl_addr = merge(shadow_tbl_addr, data, strobe) & 32'h3FF;
      REG_TBL_DATA_LO:  shadow_tbl_lo = merge(shadow_tbl_lo, data, strobe);
      REG_TBL_DATA_HI: begin
        shadow_tbl_hi = merge(shadow_tbl_hi, data, strobe);
        if (resp == 2'b00) begin
          table_shadow[shadow_tbl_addr[9:0]] = {shadow_tbl_hi, shadow_tbl_lo};
          shadow_tbl_addr = (shadow_tbl_addr + 1) & 32'h3FF;
        end
      end
      REG_COMMIT: begin
        if (resp == 2'b00 && data[0] && strobe[0]) begin
          committed_base_lo = shadow_base_lo;
          committed_base_hi = shadow_base_hi;
          committed_stride = shadow_stride;
          committed_tiles = shadow_tiles;
        end
      end
      default: ;
    endcase
  endtask

  // Register accesses that must not meet a reset
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int expected);
    bit aborted;
    u_master.write(address, data, strobe, last_resp, aborted);
    if (aborted) begin
      fail($sformatf("write to %h cut by a reset", address));
    end
    if (expected >= 0 && last_resp != expected[1:0]) begin
      fail($sformatf("write of %h to %h answered %0d, expected %0d", data, address, last_resp, expected));
    end
    note_write(address, data, strobe, last_resp);
    writes_checked++;
  endtask

  // The frame-done watch shares the read channel, so every read takes it in turn
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit aborted;
    while (read_busy) begin
      @(negedge clk);
    end
    read_busy = 1'b1;
    u_master.read(address, data, aborted);
    read_busy = 1'b0;
    if (aborted) begin
      fail($sformatf("read of %h cut by a reset", address));
    end
    if (address == REG_FRAMES_DONE) begin
      check_frames_done(data);
    end
  endtask

  // FRAMES_DONE never counts a frame before all its headers are written
  task automatic check_frames_done(input logic [31:0] value);
    int complete;
    complete = u_memory.frames_complete(script_epoch);
    frames_done_reads++;
    if (value > 32'(complete)) begin
      fail($sformatf("FRAMES_DONE reads %0d while %0d frames have all their headers written", value, complete));
    end
    if (value != frames_done_seen) begin
      $display("%s FRAMES_DONE %0d, %0d frames complete in memory", now(), value, complete);
      frames_done_seen = value;
    end
  endtask

  task automatic pause_watch();
    watch_on = 1'b0;
    while (read_busy) begin
      @(negedge clk);
    end
  endtask

  // Poll FRAMES_DONE while the script streams and waits
  initial begin
    logic [31:0] data;
    forever begin
      wait (watch_on);
      wait_cycles(WATCH_INTERVAL);
      if (watch_on && !watch_hold && !read_busy) begin
        reg_read(REG_FRAMES_DONE, data);
      end
    end
  end

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, data, address, expected, mask));
    end
    reads_checked++;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Poll a register until a condition holds
  task automatic poll_at_least(input logic [11:0] address, input logic [31:0] target, input longint timeout, input string what);
    logic [31:0] data;
    longint start_cycle;
    start_cycle = clk_cycles;
    forever begin
      reg_read(address, data);
      if (data >= target) begin
        break;
      end
      if (clk_cycles - start_cycle > timeout) begin
        fail($sformatf("%s: %h reads %0d after %0d cycles, waiting for %0d", what, address, data, timeout, target));
      end
      wait_cycles(8);
    end
  endtask

  task automatic poll_status(input logic [31:0] expected, input logic [31:0] mask, input longint timeout, input string what);
    logic [31:0] data;
    longint start_cycle;
    start_cycle = clk_cycles;
    forever begin
      reg_read(REG_STATUS, data);
      if ((data & mask) == (expected & mask)) begin
        break;
      end
      if (clk_cycles - start_cycle > timeout) begin
        fail($sformatf("%s: STATUS reads %h after %0d cycles", what, data, timeout));
      end
      wait_cycles(8);
    end
  endtask

  // Read STATUS back to back until the core has left reset, and check that first read
  task automatic wait_core(input logic [31:0] expected, input logic [31:0] mask, input longint timeout, input string what);
    logic [31:0] data;
    longint start_cycle;
    start_cycle = clk_cycles;
    forever begin
      reg_read(REG_STATUS, data);
      if (!data[0]) begin
        break;
      end
      if (clk_cycles - start_cycle > timeout) begin
        fail($sformatf("%s: STATUS reads %h after %0d cycles", what, data, timeout));
      end
    end
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: first STATUS read out of core reset %h, expected %h under mask %h", what, data, expected, mask));
    end
    reads_checked++;
  endtask

  // Reset commands of the script
  task automatic core_reset(input int cycles);
    script_epoch++;
    frames_done_seen = '0;
    align_reset_phase();
    set_core_reset(1'b1);
    wait_cycles(cycles - 1);
    set_core_reset(1'b0);
    resets_applied++;
  endtask

  task automatic axil_reset(input int cycles);
    align_reset_phase();
    set_axil_reset(1'b1);
    wait_cycles(2 * cycles - 1);
    set_axil_reset(1'b0);
    clear_register_shadows();
    resets_applied++;
  endtask

  task automatic both_reset(input int cycles);
    script_epoch++;
    frames_done_seen = '0;
    align_reset_phase();
    core_hold = 1'b1;
    set_axil_reset(1'b1);
    wait_cycles(cycles - 1);
    core_hold = 1'b0;
    set_axil_reset(1'b0);
    clear_register_shadows();
    resets_applied++;
  endtask

  // Wait for the stopped intake to go idle, then enable it again
  // This runs beside the script, so beats can wait at the port while the intake is stopped.
  task automatic resume(input longint timeout, input string what);
    poll_status(32'h6, 32'h6, timeout, what);
    reg_write(REG_CTRL, 32'h1, 4'hF, 0);
    $display("%s idle with the intake stopped, enabled again", now());
    resume_busy = 1'b0;
  endtask

  // Write TBL_DATA_HI and pull rst_n low so that its first low edge comes lead edges after the
  // edge that takes the write. The write executes one register cycle after it is taken, so a
  // lead of 2 puts it on the first edge that samples rst_n low and a lead of 1 on the second.
  task automatic table_write_in_reset(input logic [31:0] value, input int lead, input int cycles, input int expected);
    longint writes_before;
    longint low_edge;
    if (lead != 1 && lead != 2) begin
      fail($sformatf("table write %0d edges before the reset", lead));
    end
    script_epoch++;
    frames_done_seen = '0;
    writes_before = u_master.writes_taken;
    fork
      begin
        reg_write(REG_TBL_DATA_HI, value, 4'hF, -1);
      end
      begin
        wait (u_master.writes_taken != writes_before);
        if (lead == 2) begin
          @(negedge clk);
        end
        set_core_reset(1'b1);
        low_edge = clk_cycles + 1;
        wait_cycles(cycles - 1);
        set_core_reset(1'b0);
      end
    join
    resets_applied++;

    // Check that the reset met the write where it was meant to, then the response
    if (low_edge - u_master.write_taken_edge != longint'(lead)) begin
      fail($sformatf("table write taken at edge %0d, rst_n first sampled low at edge %0d", u_master.write_taken_edge, low_edge));
    end
    $display("%s table write taken at edge T, rst_n low from T+%0d for %0d cycles, answered %0d at T+%0d",
             now(), lead, cycles, last_resp, u_master.write_response_edge - u_master.write_taken_edge);
    if (last_resp != expected[1:0]) begin
      fail($sformatf("table write taken at edge T with rst_n first sampled low at T+%0d: answered %0d, expected %0d",
                     lead, last_resp, expected));
    end
  endtask

  // Run register commands beside the script and report their edges from the first write (E)
  // The frame-done watch is held off, so every read is taken as soon as it is issued.
  task automatic run_background(input int first, input int count);
    logic [159:0] line;
    logic [31:0] data;
    longint start_edge;
    watch_hold = 1'b1;
    while (read_busy) begin
      @(negedge clk);
    end
    start_edge = -1;
    for (int n = first; n < first + count; n++) begin
      line = script[n];
      case (line[159:152])
        OP_IDLE: begin
          wait_cycles(int'(line[151:128]));
        end

        OP_AXIL_RESET: begin
          axil_reset(int'(line[151:128]));
          $display("%s background register reset for %0d cycles", now(), line[151:128]);
        end

        OP_WRITE: begin
          reg_write(line[139:128], line[31:0], line[35:32] == 0 ? 4'hF : line[35:32], -1);
          if (start_edge < 0) begin
            start_edge = u_master.write_taken_edge;
          end
          $display("%s background write of %h to %h taken at E+%0d, answered %0d at E+%0d", now(), line[31:0], line[139:128],
                   u_master.write_taken_edge - start_edge, last_resp, u_master.write_response_edge - start_edge);
          if (last_resp != line[41:40]) begin
            fail($sformatf("script line %0d: write of %h to %h taken at E+%0d answered %0d, expected %0d",
                           n, line[31:0], line[139:128], u_master.write_taken_edge - start_edge, last_resp, line[41:40]));
          end
        end

        OP_READ: begin
          reg_read(line[139:128], data);
          reads_checked++;
          if (start_edge < 0) begin
            $display("%s background read of %h: %h", now(), line[139:128], data);
          end else begin
            $display("%s background read of %h taken at E+%0d: %h", now(), line[139:128], u_master.read_taken_edge - start_edge, data);
          end
          if ((data & line[63:32]) != (line[31:0] & line[63:32])) begin
            fail($sformatf("script line %0d: read %h from %h, expected %h under mask %h", n, data, line[139:128], line[31:0], line[63:32]));
          end
        end

        default: begin
          fail($sformatf("script line %0d: opcode %h cannot run in the background", n, line[159:152]));
        end
      endcase
      commands_done++;
    end
    watch_hold = 1'b0;
    background_busy = 1'b0;
  endtask

  // Read the six symbol counters for the throughput window
  task automatic mark(input int marker);
    logic [31:0] data;
    longint total;
    int slot;
    bit watching;
    if (marker != 1 && marker != 2) begin
      $display("%s mark %0d", now(), marker);
      return;
    end
    slot = marker - 1;
    watching = watch_on;
    pause_watch();
    u_master.align();
    mark_time[slot] = $realtime;
    mark_beats[slot] = u_stream.beats_accepted;
    total = 0;
    for (int lane = 0; lane < 6; lane++) begin
      reg_read(REG_LANE_SYMBOLS + 12'(8 * lane), data);
      total += longint'(data);
    end
    mark_symbols[slot] = total;
    mark_seen[slot] = 1'b1;
    watch_on = watching;
    $display("%s mark %0d: %0d symbols read by the lanes, %0d beats taken", now(), marker, total, mark_beats[slot]);
    if (marker == 2 && mark_seen[0]) begin
      report_throughput();
    end
  endtask

  task automatic report_throughput();
    realtime window;
    real lane_rate;
    real stream_rate;
    window = mark_time[1] - mark_time[0];
    if (window <= 0.0) begin
      fail("throughput window is empty");
    end
    lane_rate = real'(mark_symbols[1] - mark_symbols[0]) / window;
    stream_rate = real'(8 * (mark_beats[1] - mark_beats[0])) / window;
    $display("FIGURE gsymbols_per_s %0.4f", lane_rate);
    $display("FIGURE window_start_ns %0.1f", mark_time[0]);
    $display("FIGURE window_end_ns %0.1f", mark_time[1]);
    $display("%s stream side over the same window: %0.4f G symbols/s (%0d beats in %0.1f ns)",
             now(), stream_rate, mark_beats[1] - mark_beats[0], window);

    // Six lanes take one symbol a cycle each while the stream keeps up
    if (test == "workload" && lane_rate < WORKLOAD_RATE_FRACTION * 6.0 / period_ns) begin
      fail($sformatf("%0.4f G symbols/s, below %0.0f%% of six symbols a cycle", lane_rate, 100.0 * WORKLOAD_RATE_FRACTION));
    end
  endtask

  // Find the table entry that the case uses most
  function automatic int busiest_entry();
    int counts [1024];
    int best;
    logic [15:0] symbol;
    logic signed [7:0] value;
    int index;
    for (int i = 0; i < 1024; i++) begin
      counts[i] = 0;
    end
    for (int n = 0; n < script_total; n++) begin
      if (script[n][159:152] == OP_BEAT) begin
        for (int s = 0; s < 8; s++) begin
          symbol = script[n][16*s +: 16];
          value = signed'(symbol[7:0]);
          index = (value >= -15 && value <= 15) ? int'(value) + 15 : 31;
          counts[32 * int'(symbol[12:8]) + index]++;
        end
      end
    end
    best = 0;
    for (int i = 1; i < 1024; i++) begin
      if (counts[i] > counts[best]) begin
        best = i;
      end
    end
    return best;
  endfunction

  // Apply one reset at minimum length and make the first access after it
  task automatic probe_reset(input reset_kind_t kind, input int offset);
    logic [31:0] data;
    wait_cycles(offset);
    case (kind)
      RESET_AXIL: begin
        set_axil_reset(1'b1);
        wait_cycles(2 * AXIL_RESET_CYCLES - 1);
        set_axil_reset(1'b0);
        @(posedge s_axil_aclk);
        reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first read after the register reset");
      end
      RESET_CORE: begin
        set_core_reset(1'b1);
        fork
          begin
            wait_cycles(5);
            reg_check(REG_STATUS, 32'h1, 32'h1, "core reset status during the core reset");
          end
          begin
            wait_cycles(CORE_RESET_CYCLES - 1);
            set_core_reset(1'b0);
          end
        join
        reg_read(REG_STATUS, data);
      end
      default: begin
        core_hold = 1'b1;
        set_axil_reset(1'b1);
        fork
          begin
            wait_cycles(2 * AXIL_RESET_CYCLES - 1);
            set_axil_reset(1'b0);
            @(posedge s_axil_aclk);
            reg_check(REG_STATUS, 32'h1, 32'h1, "core reset status after the register reset");
          end
          begin
            wait_cycles(CORE_RESET_CYCLES - 1);
            set_core_reset(1'b0);
          end
        join
        reg_read(REG_STATUS, data);
      end
    endcase
  endtask

  task automatic run_probe();
    reset_kind_t kinds [$];
    access_kind_t accesses [3];
    int entry;
    logic [63:0] entry_value;
    logic [31:0] poison;
    logic [31:0] decoy_base;
    logic [1:0] access_resp;
    bit access_aborted;
    string kind_name;
    string access_name;

    case (probe)
      "core": kinds = '{RESET_CORE};
      "axil": kinds = '{RESET_AXIL};
      "both": kinds = '{RESET_BOTH};
      "all":  kinds = '{RESET_BOTH, RESET_AXIL, RESET_CORE};
      default: fail($sformatf("unknown probe %s", probe));
    endcase
    accesses = '{ACCESS_COMMIT, ACCESS_WRITE, ACCESS_TABLE};

    // Poison the busiest entry in the table window, so a phantom table write shows in the bitstream
    entry = busiest_entry();
    entry_value = table_shadow[entry];
    poison = entry_value[31:0] ^ 32'h0010_0000;
    decoy_base = committed_base_lo ^ 32'h8000_0000;
    $display("%s probe %s: resets at minimum length in each of %0d clk cycles of a register write, a commit and a table write, entry %0d",
             now(), probe, PROBE_OFFSETS, entry);

    // Stop the intake and clear old events
    reg_write(REG_CTRL, 32'h0, 4'hF, 0);
    poll_status(32'h6, 32'h6, 20000, "idle before the probe");
    reg_write(REG_IRQ_STATUS, 32'h7, 4'hF, 0);
    reg_write(REG_IRQ_ENABLE, 32'h7, 4'hF, 0);
    irq_must_be_low = 1'b1;

    foreach (kinds[k]) begin
      kind_name = kinds[k] == RESET_CORE ? "core" : kinds[k] == RESET_AXIL ? "register" : "both";
      foreach (accesses[a]) begin
        access_name = accesses[a] == ACCESS_WRITE ? "register write" : accesses[a] == ACCESS_COMMIT ? "commit" : "table write";
        for (int j = 0; j < PROBE_OFFSETS; j++) begin
          // Prepare the register window
          reg_write(REG_IRQ_ENABLE, 32'h7, 4'hF, 0);
          reg_write(REG_TBL_ADDR, 32'(entry), 4'hF, 0);
          if (accesses[a] == ACCESS_TABLE) begin
            reg_write(REG_TBL_DATA_LO, entry_value[31:0], 4'hF, 0);
          end else begin
            reg_write(REG_TBL_DATA_LO, poison, 4'hF, 0);
          end
          if (accesses[a] == ACCESS_COMMIT) begin
            reg_write(REG_NEXT_BASE_LO, committed_base_lo, 4'hF, 0);
            reg_write(REG_NEXT_BASE_HI, committed_base_hi, 4'hF, 0);
            reg_write(REG_NEXT_STRIDE, committed_stride, 4'hF, 0);
            reg_write(REG_NEXT_TILES, committed_tiles, 4'hF, 0);
          end else begin
            reg_write(REG_NEXT_BASE_LO, decoy_base, 4'hF, 0);
          end

          // Start the access and the reset on one register cycle
          u_master.align();
          access_aborted = 1'b0;
          access_resp = 2'b00;
          fork
            begin
              case (accesses[a])
                ACCESS_WRITE:  u_master.write(REG_IRQ_ENABLE, 32'h7, 4'hF, access_resp, access_aborted);
                ACCESS_COMMIT: u_master.write(REG_COMMIT, 32'h1, 4'hF, access_resp, access_aborted);
                default:       u_master.write(REG_TBL_DATA_HI, entry_value[63:32], 4'hF, access_resp, access_aborted);
              endcase
            end
            begin
              probe_reset(kinds[k], j);
            end
          join
          resets_applied++;
          probe_scenarios++;

          // Check the access against the reset it met
          if (kinds[k] == RESET_CORE) begin
            if (access_aborted) begin
              fail("register access cut by a core reset");
            end
            if (accesses[a] != ACCESS_TABLE && access_resp != 2'b00) begin
              fail($sformatf("%s reset %0d cycles into a %s: answered %0d", kind_name, j, access_name, access_resp));
            end
          end

          // Let the core settle and check that nothing happened
          poll_status(32'h6, 32'h77, 4000, $sformatf("%s reset %0d cycles into a %s, idle after it", kind_name, j, access_name));
          if (kinds[k] == RESET_CORE && accesses[a] == ACCESS_TABLE) begin
            reg_check(REG_TBL_ADDR, access_resp == 2'b00 ? 32'(entry + 1) : 32'(entry), 32'h3FF,
                      $sformatf("%s reset %0d cycles into a %s, table address after a table write answered %0d", kind_name, j, access_name, access_resp));
          end else if (kinds[k] == RESET_CORE) begin
            reg_check(REG_TBL_ADDR, 32'(entry), 32'h3FF, $sformatf("%s reset %0d cycles into a %s, table address", kind_name, j, access_name));
          end else begin
            reg_check(REG_TBL_ADDR, 32'h0, 32'h3FF, $sformatf("%s reset %0d cycles into a %s, table address", kind_name, j, access_name));
          end
          reg_check(REG_IRQ_STATUS, 32'h0, 32'h7, $sformatf("%s reset %0d cycles into a %s, interrupt status", kind_name, j, access_name));
          reg_check(REG_FRAMES_DONE, 32'h0, 32'hFFFF_FFFF, $sformatf("%s reset %0d cycles into a %s, frames done", kind_name, j, access_name));
          reg_check(REG_TILES_DONE, 32'h0, 32'hFFFF_FFFF, $sformatf("%s reset %0d cycles into a %s, tiles done", kind_name, j, access_name));
          reg_check(REG_DROPPED, 32'h0, 32'hFFFF_FFFF, $sformatf("%s reset %0d cycles into a %s, dropped", kind_name, j, access_name));
          reg_check(REG_WRITE_ERRORS, 32'h0, 32'hFFFF_FFFF, $sformatf("%s reset %0d cycles into a %s, write errors", kind_name, j, access_name));
          for (int lane = 0; lane < 6; lane++) begin
            reg_check(REG_LANE_SYMBOLS + 12'(8 * lane), 32'h0, 32'hFFFF_FFFF, $sformatf("%s reset %0d cycles into a %s, lane %0d symbols", kind_name, j, access_name, lane));
            reg_check(REG_LANE_BYTES + 12'(8 * lane), 32'h0, 32'hFFFF_FFFF, $sformatf("%s reset %0d cycles into a %s, lane %0d bytes", kind_name, j, access_name, lane));
          end
        end
      end
      $display("%s probe %s reset: %0d resets, no interrupt, status, count or table address change", now(), kind_name, 3 * PROBE_OFFSETS);

      // Commit the frame settings again where a later reset could lose them
      if (kinds[k] == RESET_BOTH || (kinds[k] == RESET_AXIL && k < kinds.size() - 1)) begin
        reg_write(REG_NEXT_BASE_LO, committed_base_lo, 4'hF, 0);
        reg_write(REG_NEXT_BASE_HI, committed_base_hi, 4'hF, 0);
        reg_write(REG_NEXT_STRIDE, committed_stride, 4'hF, 0);
        reg_write(REG_NEXT_TILES, committed_tiles, 4'hF, 0);
        reg_write(REG_COMMIT, 32'h1, 4'hF, 0);
      end
    end
    irq_must_be_low = 1'b0;
  endtask

  // Put back every register the probe touched
  task automatic restore_after_probe(
    input logic [31:0] ctrl, input logic [31:0] irq_enable,
    input logic [31:0] base_lo, input logic [31:0] base_hi, input logic [31:0] stride, input logic [31:0] tiles,
    input logic [31:0] tbl_addr, input logic [31:0] tbl_lo);
    reg_write(REG_NEXT_BASE_LO, base_lo, 4'hF, 0);
    reg_write(REG_NEXT_BASE_HI, base_hi, 4'hF, 0);
    reg_write(REG_NEXT_STRIDE, stride, 4'hF, 0);
    reg_write(REG_NEXT_TILES, tiles, 4'hF, 0);
    reg_write(REG_TBL_ADDR, tbl_addr, 4'hF, 0);
    reg_write(REG_TBL_DATA_LO, tbl_lo, 4'hF, 0);
    reg_write(REG_IRQ_ENABLE, irq_enable, 4'hF, 0);
    reg_write(REG_CTRL, ctrl, 4'hF, 0);
  endtask

  task automatic probe_before_stream();
    logic [31:0] ctrl;
    logic [31:0] irq_enable;
    logic [31:0] base_lo;
    logic [31:0] base_hi;
    logic [31:0] stride;
    logic [31:0] tiles;
    logic [31:0] tbl_addr;
    logic [31:0] tbl_lo;
    ctrl = shadow_ctrl;
    irq_enable = shadow_irq_enable;
    base_lo = shadow_base_lo;
    base_hi = shadow_base_hi;
    stride = shadow_stride;
    tiles = shadow_tiles;
    tbl_addr = shadow_tbl_addr;
    tbl_lo = shadow_tbl_lo;
    run_probe();
    restore_after_probe(ctrl, irq_enable, base_lo, base_hi, stride, tiles, tbl_addr, tbl_lo);
    probe_done = 1'b1;
    $display("%s probe done: %0d resets, registers restored, stream starts", now(), probe_scenarios);
  endtask

  // Drive the ports at random, with resets alone and then together
  bit random_stop = 1'b0;
  bit random_busy = 1'b0;

  task automatic random_registers();
    logic [1:0] resp;
    logic [31:0] data;
    bit aborted;
    logic [11:0] writable [11];
    writable = '{REG_CTRL, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_NEXT_BASE_LO, REG_NEXT_BASE_HI,
                 REG_NEXT_STRIDE, REG_NEXT_TILES, REG_COMMIT, REG_TBL_ADDR, REG_TBL_DATA_LO, REG_TBL_DATA_HI};
    while (!random_stop) begin
      if ($urandom_range(3) == 0) begin
        u_master.read(12'(4 * $urandom_range(19)), data, aborted);
      end else begin
        case ($urandom_range(3))
          0: data = 32'h1;
          1: data = 32'(256 * $urandom_range(2, 16));
          2: data = 32'($urandom_range(1, 8));
          default: data = $urandom;
        endcase
        u_master.write(writable[$urandom_range(10)], data, 4'hF, resp, aborted);
      end
    end
    random_busy = 1'b0;
  endtask

  task automatic random_start();
    check_lines = 1'b0;
    random_mode = 1'b1;
    $display("%s random start: ports driven from power-up without reset", now());
    wait_cycles(200 + $urandom_range(63));

    align_reset_phase();
    set_core_reset(1'b1);
    wait_cycles(CORE_RESET_CYCLES - 1);
    set_core_reset(1'b0);
    $asserton;
    $display("%s random start: core reset alone", now());
    wait_cycles(100 + $urandom_range(63));

    set_axil_reset(1'b1);
    wait_cycles(2 * AXIL_RESET_CYCLES - 1);
    set_axil_reset(1'b0);
    $display("%s random start: register reset alone, random register traffic", now());

    random_stop = 1'b0;
    random_busy = 1'b1;
    fork
      random_registers();
    join_none
    wait_cycles(1500 + $urandom_range(255));

    // Reset both at minimum length and start checking
    random_stop = 1'b1;
    align_reset_phase();
    core_hold = 1'b1;
    set_axil_reset(1'b1);
    random_mode = 1'b0;
    check_lines = 1'b1;
    wait_cycles(2 * AXIL_RESET_CYCLES - 1);
    set_axil_reset(1'b0);
    wait_cycles(CORE_RESET_CYCLES - 2 * AXIL_RESET_CYCLES - 1);
    set_core_reset(1'b0);
    wait (!random_busy);
    $display("%s random start: both resets together, case starts", now());
  endtask

  task automatic power_on_reset();
    // Both resets are low from time 0; release each after its minimum length
    wait_cycles(2 * AXIL_RESET_CYCLES - 1);
    axil_hold = 1'b0;
    wait_cycles(CORE_RESET_CYCLES - 2 * AXIL_RESET_CYCLES);
    core_hold = 1'b0;
    @(negedge clk);
    $asserton;
    $display("%s resets released, core after %0d cycles, registers after %0d", now(), CORE_RESET_CYCLES, AXIL_RESET_CYCLES);
  endtask

  // Drain the write master and check the image
  task automatic finish_case();
    longint start_cycle;
    int required;
    int optional_written;
    int optional_missing;
    wait_cycles(200);
    start_cycle = clk_cycles;
    while (!u_memory.quiet()) begin
      if (clk_cycles - start_cycle > 4000) begin
        fail("write master still busy at the end");
      end
      @(negedge clk);
    end
    pause_watch();
    u_memory.check_end(required, optional_written, optional_missing);
    $display("%s end: %0d commands, %0d tiles sent, %0d resets, %0d register reads and %0d writes checked",
             now(), commands_done, tiles_sent, resets_applied, reads_checked, writes_checked);
    $display("%s end: %0d bursts, %0d beats, %0d responses (%0d errors); %0d required lines written once, %0d optional written, %0d optional missing",
             now(), u_memory.bursts_taken, u_memory.beats_written, u_memory.responses_given,
             u_memory.error_responses, required, optional_written, optional_missing);
    $display("%s end: %0d frames in the case, %0d complete in memory since the last core reset, %0d finished before an earlier frame, FRAMES_DONE read %0d times",
             now(), u_memory.frame_total, u_memory.frames_complete(script_epoch), u_memory.frames_out_of_order, frames_done_reads);
    $display("BENCH PASS");
    $finish;
  endtask

  // Execute the case script
  task automatic run_script();
    logic [159:0] line;
    logic [7:0] opcode;
    logic [23:0] argument;
    logic [127:0] data;
    logic [31:0] value;
    longint timeout;
    longint start_cycle;
    int checked;
    bit ended;

    ended = 1'b0;
    for (int n = 0; n < script_total; n++) begin
      line = script[n];
      opcode = line[159:152];
      argument = line[151:128];
      data = line[127:0];
      timeout = data[63:32] == 0 ? DEFAULT_TIMEOUT : longint'(data[63:32]);

      if (opcode == OP_BEAT && probe != "" && !probe_done) begin
        probe_before_stream();
      end
      if (opcode == OP_BEAT) begin
        watch_on = 1'b1;
      end
      if (opcode != OP_BEAT && opcode != OP_IDLE) begin
        wait (!resume_busy && !background_busy);
      end
      if (opcode == OP_CORE_RESET || opcode == OP_AXIL_RESET || opcode == OP_BOTH_RESET || opcode == OP_TABLE_RESET) begin
        pause_watch();
      end

      case (opcode)
        OP_END: begin
          ended = 1'b1;
        end

        OP_BEAT: begin
          if (argument[1]) begin
            frames_started++;
          end
          u_stream.send(data, argument[0], argument[1], int'(argument[23:8]));
          if (argument[0]) begin
            tiles_sent++;
            $display("%s tile %0d sent (%0d beats taken, frame starts %0d)", now(), tiles_sent, u_stream.beats_accepted, frames_started);
          end
        end

        OP_WRITE: begin
          reg_write(argument[11:0], data[31:0], data[35:32] == 0 ? 4'hF : data[35:32], int'(data[41:40]));
        end

        OP_READ: begin
          reg_check(argument[11:0], data[31:0], data[63:32], $sformatf("script line %0d", n));
        end

        OP_WAIT_FRAMES: begin
          poll_at_least(REG_FRAMES_DONE, data[31:0], timeout, $sformatf("script line %0d", n));
          $display("%s frames done: %0d", now(), data[31:0]);
        end

        OP_IDLE: begin
          wait_cycles(int'(argument));
        end

        OP_CORE_RESET: begin
          core_reset(int'(argument));
          $display("%s core reset for %0d cycles, phase %0d", now(), argument, reset_phase);
        end

        OP_AXIL_RESET: begin
          axil_reset(int'(argument));
          $display("%s register reset for %0d cycles, phase %0d", now(), argument, reset_phase);
        end

        OP_BOTH_RESET: begin
          both_reset(int'(argument));
          $display("%s both resets for %0d cycles, phase %0d", now(), argument, reset_phase);
        end

        OP_WAIT_IDLE: begin
          poll_status(32'h2, 32'h2, timeout, $sformatf("script line %0d", n));
          $display("%s idle", now());
        end

        OP_MARK: begin
          mark(int'(data[31:0]));
        end

        OP_WAIT_IRQ: begin
          start_cycle = clk_cycles;
          u_master.align();
          while (irq != data[0]) begin
            if (clk_cycles - start_cycle > timeout) begin
              fail($sformatf("script line %0d: irq not %0d after %0d cycles", n, data[0], timeout));
            end
            u_master.tick();
          end
          $display("%s irq is %0d", now(), data[0]);
        end

        OP_CHECK_MEMORY: begin
          u_memory.check_before(checked);
          $display("%s memory checkpoint: %0d lines written", now(), checked);
        end

        OP_STALL: begin
          if (data[16]) begin
            u_memory.set_stalls(int'(data[7:0]), int'(data[15:8]));
            $display("%s memory stalls: address %0d%%, data %0d%%", now(), data[7:0], data[15:8]);
          end else begin
            u_memory.set_stalls(-1, -1);
            $display("%s memory stalls: %0d%% on both channels", now(), stall_percent);
          end
        end

        OP_RESUME: begin
          resume_busy = 1'b1;
          fork
            automatic longint resume_timeout = timeout;
            automatic string resume_what = $sformatf("script line %0d", n);
            resume(resume_timeout, resume_what);
          join_none
        end

        OP_TABLE_RESET: begin
          table_write_in_reset(data[31:0], int'(argument[15:8]), int'(argument[7:0]), int'(data[41:40]));
        end

        OP_WAIT_CORE: begin
          wait_core(data[31:0], data[63:32], 4000, $sformatf("script line %0d", n));
          $display("%s core out of reset", now());
        end

        OP_BACKGROUND: begin
          if (argument == 0 || n + int'(argument) >= script_total) begin
            fail($sformatf("script line %0d: background of %0d lines", n, argument));
          end
          background_busy = 1'b1;
          fork
            automatic int background_first = n + 1;
            automatic int background_count = int'(argument);
            run_background(background_first, background_count);
          join_none
          n += int'(argument);
        end

        default: begin
          fail($sformatf("script line %0d: unknown opcode %h", n, opcode));
        end
      endcase
      if (ended) begin
        break;
      end
      commands_done++;
    end
    if (!ended) begin
      fail("script has no END");
    end
    finish_case();
  endtask

  initial begin
    // Hold assertions off until the first core reset, because from a random power-up
    // a lane's registered reset can read as released while its state is still random
    $assertoff;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("probe=%s", probe));
    void'($value$plusargs("start=%s", start));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("reset_phase=%d", reset_phase));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    if (case_name == "") begin
      fail("no +case given");
    end
    if (reset_phase != 0 && reset_phase != 1) begin
      fail($sformatf("reset phase %0d", reset_phase));
    end
    void'($urandom(seed));
    clear_register_shadows();
    committed_base_lo = '0;
    committed_base_hi = '0;
    committed_stride = '0;
    committed_tiles = '0;
    for (int i = 0; i < 2; i++) begin
      mark_seen[i] = 1'b0;
      mark_time[i] = 0.0;
      mark_symbols[i] = 0;
      mark_beats[i] = 0;
    end
    if (start == "random") begin
      core_hold = 1'b0;
      axil_hold = 1'b0;
      rst_n = 1'b1;
      s_axil_aresetn = 1'b1;
    end

    load_case();
    $display("%s run: clk %0.4f ns, stall %0d%%, reset phase %0d, probe %s, start %s, seed %0d",
             now(), period_ns, stall_percent, reset_phase, probe == "" ? "none" : probe, start == "" ? "reset" : start, seed);

    if (start == "random") begin
      random_start();
    end else begin
      power_on_reset();
    end
    run_script();
  end

endmodule
