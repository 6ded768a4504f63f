// Four-state reset check

`timescale 1ns/1ps

module dateline_reset_xcheck;

  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;

  wire         s_axis_tready;
  wire         m_axi_awvalid;
  wire         m_axi_wvalid;
  wire         m_axi_wlast;
  wire         m_axi_bready;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire         s_axil_rvalid;
  wire         irq;
  wire [7:0]   scan_out;
  wire [1:0]   s_axil_bresp;
  wire [1:0]   s_axil_rresp;

  int errors = 0;
  int checked = 0;
  int core_cycles = 16;
  int axil_cycles = 4;

  dateline_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (128'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_awcache  (),
    .m_axi_awprot   (),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (2'b00),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Core clock and the register clock divided from it
  always #0.46875 clk = ~clk;

  always @(posedge clk) begin
    s_axil_aclk <= ~s_axil_aclk;
  end

  wire [13:0] controls = {s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready,
                          s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                          irq, s_axil_bresp, ^scan_out};

  // Hold both resets for their minimum lengths, then watch the control outputs
  initial begin
    if ($test$plusargs("no_reset")) begin
      core_cycles = 0;
      axil_cycles = 0;
      $display("xcheck: no reset applied, the check must fail");
    end
    rst_n = core_cycles == 0;
    s_axil_aresetn = axil_cycles == 0;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (axil_cycles) @(posedge s_axil_aclk);
        @(negedge clk);
        s_axil_aresetn = 1'b1;
      end
    join
    $display("xcheck: resets released at %0t ps", $time);
    repeat (400) begin
      @(negedge clk);
      checked++;
      if ($isunknown(controls)) begin
        errors++;
        if (errors <= 4) begin
          $display("xcheck: unknown control output at %0t ps: %b", $time, controls);
        end
      end
    end
    if (errors != 0) begin
      $display("XCHECK FAIL: %0d of %0d cycles with an unknown control output", errors, checked);
    end else begin
      $display("XCHECK PASS: %0d cycles, every control output known", checked);
    end
    $finish;
  end

endmodule
