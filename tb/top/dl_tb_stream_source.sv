// Latent stream source

module dl_tb_stream_source (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         random_mode,

  output logic         tvalid,
  input  logic         tready,
  output logic [127:0] tdata,
  output logic         tlast,
  output logic         tuser
);

  localparam int TIMEOUT_CYCLES = 200000;
  localparam int READY_DELAY_AFTER_RESET = 6;

  longint beats_accepted = 0;
  int     reset_low_edges = 0;
  int     reset_high_edges = 0;
  bit     reset_seen = 1'b0;
  bit     random_busy = 1'b0;
  bit     random_fire = 1'b0;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
    tuser = 1'b0;
  end

  // Stop at once, because Verilator lets a process run on after $finish
  task automatic fail(input string reason);
    $display("BENCH FAIL stream: %s at %0.1f ns", reason, $realtime);
    $fatal(1, "bench stopped");
  endtask

  // Send one beat after some idle cycles; returns when it is taken
  task automatic send(input logic [127:0] data, input bit last, input bit user, input int idle);
    bit fire;
    int waited;
    tvalid = 1'b0;
    repeat (idle) @(negedge clk);
    tdata = data;
    tlast = last;
    tuser = user;
    waited = 0;
    forever begin
      tvalid = rst_n;
      fire = tvalid && tready;
      @(negedge clk);
      if (fire) begin
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) fail($sformatf("beat %0d not taken in %0d cycles", beats_accepted, TIMEOUT_CYCLES));
    end
    tvalid = 1'b0;
    beats_accepted++;
  endtask

  // Count the reset edges that the design has seen
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_edges <= reset_low_edges + 1;
      reset_high_edges <= 0;
      reset_seen <= 1'b1;
    end else begin
      reset_low_edges <= 0;
      reset_high_edges <= reset_high_edges + 1;
    end
  end

  // Check that no beat is taken while the core is in reset
  always @(negedge clk) begin
    if (reset_low_edges >= 2 && tready) begin
      fail($sformatf("TREADY high %0d cycles into reset", reset_low_edges));
    end
    if (reset_seen && reset_low_edges == 0 && reset_high_edges <= READY_DELAY_AFTER_RESET && tready) begin
      fail($sformatf("TREADY high %0d cycles after reset, before the core has left it", reset_high_edges));
    end
  end

  // Drive random beats before the start
  always @(negedge clk) begin
    if (random_mode) begin
      random_busy = 1'b1;
      if (!rst_n) begin
        tvalid = 1'b0;
      end else if (!tvalid || random_fire) begin
        tvalid = $urandom_range(3) != 0;
        tdata = {$urandom, $urandom, $urandom, $urandom};
        tlast = $urandom_range(63) == 0;
        tuser = $urandom_range(255) == 0;
      end
      random_fire = tvalid && tready;
    end else if (random_busy) begin
      random_busy = 1'b0;
      tvalid = 1'b0;
    end
  end

endmodule
