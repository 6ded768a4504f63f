// Control registers and AXI4-Lite slave

module dl_registers (
  input  logic         clk,
  input  logic         rst_n,

  // AXI4-Lite slave
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  // Bits 1:0 of both byte addresses are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  // Levels and toggles to the core
  output logic         enable,
  output logic [63:0]  next_settings,
  output logic         commit_toggle,
  output logic         table_toggle,
  output logic [9:0]   table_addr,
  output logic [63:0]  table_data,

  // Core status, read as levels
  input  logic         core_ready,
  input  logic         idle_core,
  input  logic         disable_ack,
  input  logic [2:0]   in_flight,
  input  logic         commit_seen,
  input  logic         commit_gen,
  input  logic         commit_echo,
  input  logic [31:0]  frames_done,
  input  logic [31:0]  tiles_done,
  input  logic [31:0]  dropped,
  input  logic [31:0]  write_errors,
  input  logic [191:0] lane_symbols,
  input  logic [191:0] lane_bytes,
  input  logic [1:0]   frame_events,
  input  logic [1:0]   error_events,
  input  logic [1:0]   framing_events
);

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS   = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h004;
  localparam logic [9:0] ADDR_NEXT_BASE_LO = 10'h008;
  localparam logic [9:0] ADDR_NEXT_BASE_HI = 10'h009;
  localparam logic [9:0] ADDR_NEXT_STRIDE  = 10'h00a;
  localparam logic [9:0] ADDR_NEXT_TILES   = 10'h00b;
  localparam logic [9:0] ADDR_COMMIT       = 10'h00c;
  localparam logic [9:0] ADDR_TBL_ADDR     = 10'h00d;
  localparam logic [9:0] ADDR_TBL_DATA_LO  = 10'h00e;
  localparam logic [9:0] ADDR_TBL_DATA_HI  = 10'h00f;
  localparam logic [9:0] ADDR_FRAMES_DONE  = 10'h010;
  localparam logic [9:0] ADDR_TILES_DONE   = 10'h011;
  localparam logic [9:0] ADDR_DROPPED      = 10'h012;
  localparam logic [9:0] ADDR_WRITE_ERRORS = 10'h013;

  logic        write_address_held;
  logic        write_data_held;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        commit_wait;
  logic        write_refused;
  logic        table_bump;
  logic        execute;
  logic        commit_done;
  logic        commit_request;
  logic        commit_refused;
  logic        table_request;
  logic        table_allowed;
  logic [31:0] strobe_mask;

  logic [31:0] base;
  logic [15:0] stride;
  logic [15:0] tiles;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_event;
  logic [2:0]  irq_clear;
  logic [1:0]  frames_copy;
  logic [1:0]  errors_copy;
  logic [1:0]  framing_copy;

  logic        read_pending;
  logic [9:0]  read_address;
  logic [31:0] read_value;
  logic        status_idle;

  assign next_settings = {base, stride, tiles};
  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // A commit is answered once the intake holds the new set
  assign commit_done = commit_seen == commit_toggle && commit_gen == commit_echo;
  assign status_idle = core_ready && idle_core && !enable;
  assign table_allowed = status_idle;

  assign execute = write_address_held && write_data_held && !s_axil_bvalid && !commit_wait;
  assign commit_request = execute && write_address == ADDR_COMMIT && write_data[0];
  assign commit_refused = stride < 16'd2 || tiles == 16'd0;
  assign table_request = execute && write_address == ADDR_TBL_DATA_HI;

  // Write handshakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      write_refused <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      commit_wait <= 1'b0;
    end else begin
      if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
        s_axil_awready <= 1'b1;
        s_axil_wready <= 1'b1;
      end else begin
        if (s_axil_awvalid && s_axil_awready) begin
          write_address_held <= 1'b1;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          write_data_held <= 1'b1;
        end
        s_axil_awready <= !write_address_held && !(s_axil_awvalid && s_axil_awready);
        s_axil_wready <= !write_data_held && !(s_axil_wvalid && s_axil_wready);
      end
      if (commit_request && !commit_refused) begin
        commit_wait <= 1'b1;
      end else if (commit_wait && commit_done) begin
        commit_wait <= 1'b0;
      end
      if (execute && !(commit_request && !commit_refused)) begin
        s_axil_bvalid <= 1'b1;
        write_refused <= (commit_request && commit_refused) || (table_request && !table_allowed);
      end else if (commit_wait && commit_done) begin
        s_axil_bvalid <= 1'b1;
        write_refused <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // Read-write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      irq_enable <= 3'd0;
      base <= 32'd0;
      stride <= 16'd0;
      tiles <= 16'd0;
      table_addr <= 10'd0;
      table_data <= 64'd0;
      commit_toggle <= 1'b0;
      table_toggle <= 1'b0;
      table_bump <= 1'b0;
    end else begin
      if (execute && write_address == ADDR_CTRL && write_strobe[0]) begin
        enable <= write_data[0];
      end
      if (execute && write_address == ADDR_IRQ_ENABLE && write_strobe[0]) begin
        irq_enable <= write_data[2:0];
      end
      if (execute && write_address == ADDR_NEXT_BASE_LO) begin
        base[23:0] <= (base[23:0] & ~strobe_mask[31:8]) | (write_data[31:8] & strobe_mask[31:8]);
      end
      if (execute && write_address == ADDR_NEXT_BASE_HI && write_strobe[0]) begin
        base[31:24] <= write_data[7:0];
      end
      if (execute && write_address == ADDR_NEXT_STRIDE) begin
        stride <= (stride & ~strobe_mask[23:8]) | (write_data[23:8] & strobe_mask[23:8]);
      end
      if (execute && write_address == ADDR_NEXT_TILES) begin
        tiles <= (tiles & ~strobe_mask[15:0]) | (write_data[15:0] & strobe_mask[15:0]);
      end
      if (commit_request && !commit_refused) begin
        commit_toggle <= !commit_toggle;
      end

      // The address steps one cycle after the toggle, after the core
      // has taken the entry
      if (table_bump) begin
        table_addr <= table_addr + 10'd1;
      end else if (execute && write_address == ADDR_TBL_ADDR) begin
        table_addr <= (table_addr & ~strobe_mask[9:0]) | (write_data[9:0] & strobe_mask[9:0]);
      end
      if (execute && write_address == ADDR_TBL_DATA_LO) begin
        table_data[31:0] <= (table_data[31:0] & ~strobe_mask) | (write_data & strobe_mask);
      end
      if (table_request && table_allowed) begin
        table_data[63:32] <= (table_data[63:32] & ~strobe_mask) | (write_data & strobe_mask);
        table_toggle <= !table_toggle;
      end
      table_bump <= table_request && table_allowed;
    end
  end

  // Interrupt. Each copy follows its count at all times, and a change is an
  // event only while both domains are out of reset.
  always_ff @(posedge clk) begin
    frames_copy <= frame_events;
    errors_copy <= error_events;
    framing_copy <= framing_events;
  end

  assign irq_event[0] = frames_copy != frame_events;
  assign irq_event[1] = errors_copy != error_events;
  assign irq_event[2] = framing_copy != framing_events;
  assign irq_clear = (execute && write_address == ADDR_IRQ_STATUS && write_strobe[0]) ? write_data[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | (irq_event & {3{core_ready}});
      irq <= |(irq_status & irq_enable);
    end
  end

  // Read data
  always_comb begin
    case (read_address)
      ADDR_ID:           read_value = 32'h4454_4543;
      ADDR_CTRL:         read_value = {31'd0, enable};
      ADDR_STATUS:       read_value = {25'd0, in_flight, 1'b0, disable_ack && !enable, status_idle, !core_ready};
      ADDR_IRQ_STATUS:   read_value = {29'd0, irq_status};
      ADDR_IRQ_ENABLE:   read_value = {29'd0, irq_enable};
      ADDR_NEXT_BASE_LO: read_value = {base[23:0], 8'd0};
      ADDR_NEXT_BASE_HI: read_value = {24'd0, base[31:24]};
      ADDR_NEXT_STRIDE:  read_value = {8'd0, stride, 8'd0};
      ADDR_NEXT_TILES:   read_value = {16'd0, tiles};
      ADDR_TBL_ADDR:     read_value = {22'd0, table_addr};
      ADDR_TBL_DATA_LO:  read_value = table_data[31:0];
      ADDR_TBL_DATA_HI:  read_value = table_data[63:32];
      ADDR_FRAMES_DONE:  read_value = frames_done;
      ADDR_TILES_DONE:   read_value = tiles_done;
      ADDR_DROPPED:      read_value = dropped;
      ADDR_WRITE_ERRORS: read_value = write_errors;
      10'h040:           read_value = lane_symbols[31:0];
      10'h041:           read_value = lane_bytes[31:0];
      10'h042:           read_value = lane_symbols[63:32];
      10'h043:           read_value = lane_bytes[63:32];
      10'h044:           read_value = lane_symbols[95:64];
      10'h045:           read_value = lane_bytes[95:64];
      10'h046:           read_value = lane_symbols[127:96];
      10'h047:           read_value = lane_bytes[127:96];
      10'h048:           read_value = lane_symbols[159:128];
      10'h049:           read_value = lane_bytes[159:128];
      10'h04a:           read_value = lane_symbols[191:160];
      10'h04b:           read_value = lane_bytes[191:160];
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (s_axil_rvalid && s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
        s_axil_arready <= 1'b1;
      end else if (read_pending) begin
        s_axil_rvalid <= 1'b1;
        read_pending <= 1'b0;
      end else if (s_axil_arvalid && s_axil_arready) begin
        read_pending <= 1'b1;
        s_axil_arready <= 1'b0;
      end else if (!s_axil_rvalid) begin
        s_axil_arready <= 1'b1;
      end
    end
    if (s_axil_arvalid && s_axil_arready) begin
      read_address <= s_axil_araddr[11:2];
    end
    if (read_pending) begin
      s_axil_rdata <= read_value;
    end
  end

  // Writes answer OKAY or SLVERR, reads always OKAY
  assign s_axil_bresp = {write_refused, 1'b0};
  assign s_axil_rresp = 2'b00;

endmodule
