// Register port master

module dl_tb_axil_master (
  input  logic        clk,
  input  logic        aclk,
  input  logic        aresetn,
  input  int          stall_percent,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        irq
);

  localparam int TIMEOUT_CYCLES = 2000;

  bit     write_active = 1'b0;
  bit     read_active = 1'b0;
  int     reset_low_edges = 0;
  bit     been_reset = 1'b0;
  longint writes_done = 0;
  longint reads_done = 0;

  // Edges of the last accesses, counted in clk cycles
  longint clk_edges = 0;
  longint write_taken_edge = 0;
  longint write_response_edge = 0;
  longint read_taken_edge = 0;
  longint writes_taken = 0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  // Stop at once, because Verilator lets a process run on after $finish
  task automatic fail(input string reason);
    $display("BENCH FAIL register port: %s at %0.1f ns", reason, $realtime);
    $fatal(1, "bench stopped");
  endtask

  // Wait for the falling clk edge before a rising aclk edge
  task automatic tick();
    do begin
      @(negedge clk);
    end while (aclk);
  endtask

  task automatic align();
    if (clk || aclk) begin
      tick();
    end
  endtask

  function automatic bit random_hold();
    return stall_percent > 0 && $urandom_range(99) < stall_percent;
  endfunction

  // Write one register; aborted when the port enters reset
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] resp, output bit aborted);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    int order;
    int waited;

    align();
    write_active = 1'b1;
    aborted = 1'b0;
    resp = 2'b00;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    order = stall_percent > 0 ? $urandom_range(2) : 0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;

    // Present address and data, either first or together
    forever begin
      if (!aresetn) begin
        aborted = 1'b1;
        break;
      end
      awvalid = !address_done && !(order == 2 && !data_done);
      wvalid = !data_done && !(order == 1 && !address_done);
      address_fire = awvalid && awready;
      data_fire = wvalid && wready;

      // Note the edge that takes the last of address and data
      if ((address_done || address_fire) && (data_done || data_fire)) begin
        write_taken_edge = clk_edges + 1;
        writes_taken++;
      end
      tick();
      address_done |= address_fire;
      data_done |= data_fire;
      if (address_done && data_done) begin
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) fail($sformatf("write to %h not taken", address));
    end
    awvalid = 1'b0;
    wvalid = 1'b0;

    // Take the response
    waited = 0;
    while (!aborted) begin
      if (!aresetn) begin
        aborted = 1'b1;
        break;
      end
      bready = !random_hold();
      response_fire = bready && bvalid;
      resp = bresp;
      write_response_edge = clk_edges + 1;
      tick();
      if (response_fire) begin
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) fail($sformatf("write to %h got no response", address));
    end
    bready = 1'b0;
    write_active = 1'b0;
    if (!aborted) begin
      writes_done++;
    end
  endtask

  // Read one register; aborted when the port enters reset
  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit aborted);
    bit address_fire;
    bit data_fire;
    int waited;

    align();
    read_active = 1'b1;
    aborted = 1'b0;
    data = '0;
    araddr = address;
    waited = 0;

    // Present the address
    forever begin
      if (!aresetn) begin
        aborted = 1'b1;
        break;
      end
      arvalid = 1'b1;
      address_fire = arready;
      read_taken_edge = clk_edges + 1;
      tick();
      if (address_fire) begin
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) fail($sformatf("read of %h not taken", address));
    end
    arvalid = 1'b0;

    // Take the data
    waited = 0;
    while (!aborted) begin
      if (!aresetn) begin
        aborted = 1'b1;
        break;
      end
      rready = !random_hold();
      data_fire = rready && rvalid;
      data = rdata;
      if (data_fire && rresp != 2'b00) begin
        fail($sformatf("read of %h answered %0d", address, rresp));
      end
      tick();
      if (data_fire) begin
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) fail($sformatf("read of %h got no data", address));
    end
    rready = 1'b0;
    read_active = 1'b0;
    if (!aborted) begin
      reads_done++;
    end
  endtask

  // Count clk edges
  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  // Count the reset edges that the registers have seen
  always @(posedge aclk) begin
    if (!aresetn) begin
      reset_low_edges <= reset_low_edges + 1;
      been_reset <= 1'b1;
    end else begin
      reset_low_edges <= 0;
    end
  end

  // Check the port outputs on every register cycle
  always @(negedge clk) begin
    if (!aclk) begin
      if (reset_low_edges >= 2 && (awready || wready || arready || bvalid || rvalid || irq)) begin
        fail($sformatf("outputs active in reset (awready %b wready %b arready %b bvalid %b rvalid %b irq %b)",
                       awready, wready, arready, bvalid, rvalid, irq));
      end
      if (been_reset && aresetn && reset_low_edges == 0 && bvalid && !write_active) begin
        fail("write response without a write");
      end
      if (been_reset && aresetn && reset_low_edges == 0 && rvalid && !read_active) begin
        fail("read data without a read");
      end
    end
  end

endmodule
