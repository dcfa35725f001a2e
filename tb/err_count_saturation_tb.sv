module err_count_saturation_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERR_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_GAZE       = 12'h020;
  localparam logic [11:0] ADDR_RADII      = 12'h024;
  localparam logic [11:0] ADDR_STRIP      = 12'h028;
  localparam logic [11:0] ADDR_FLAT       = 12'h02C;
  localparam logic [11:0] ADDR_COMMIT     = 12'h030;
  localparam logic [1:0]  OKAY            = 2'd0;
  localparam int          LIMIT           = 16'hFFFF;
  localparam int          SETTLE_CYCLES   = 20;

  logic         clk = 1'b0;
  logic         axi_aclk = 1'b0;
  logic         rst_n;
  logic         axi_aresetn;
  logic         tile_valid;
  logic         tile_ready;
  logic [127:0] tile_data;
  logic         pix_valid;
  logic         pix_sync;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         irq;

  ramus_fru dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aclk    (axi_aclk),
    .axi_aresetn (axi_aresetn),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready),
    .tile_data   (tile_data),
    .pix_valid   (pix_valid),
    .pix_ready   (1'b1),
    .pix_data    (),
    .pix_sync    (pix_sync),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    ()
  );

  // CLOCKS
  // axi_aclk rises with every other clk edge, in the same process.
  real period_ns = 0.8;
  int  cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1'b1;
      axi_aclk = cycle % 2 == 1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // RESULT
  int failures = 0;

  task automatic fail(string message);
    $display("FAIL %s (cycle %0d)", message, cycle);
    failures++;
  endtask

  // AXI MASTER
  // Every handshake is judged at the falling clk edge before the AXI edge, where the port's
  // flopped outputs are settled.
  task automatic axi_slot();
    do @(negedge clk); while (axi_aclk);
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    bit accepted;
    axi_slot();
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobes;
    do begin
      accepted = axi_awready && axi_wready;
      axi_slot();
    end while (!accepted);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (axi_bvalid !== 1'b1) axi_slot();
    if (axi_bresp !== OKAY) fail($sformatf("write to %03h returned %0d", address, axi_bresp));
    axi_slot();
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    bit accepted;
    axi_slot();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      accepted = axi_arready;
      axi_slot();
    end while (!accepted);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) axi_slot();
    data = axi_rdata;
    if (axi_rresp !== OKAY) fail($sformatf("read of %03h returned %0d", address, axi_rresp));
    axi_slot();
  endtask

  task automatic check_reg(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %08h, expected %08h", what, data, expected));
  endtask

  task automatic check_count(int expected, string what);
    repeat (SETTLE_CYCLES) @(negedge clk);
    check_reg(ADDR_ERR_COUNT, 32'(expected), {"ERR_COUNT ", what});
  endtask

  // STRAY TILES
  // Between passes every beat that starts a tile is a stray tile and counts one error, and
  // ingest takes one in every cycle.
  int errors_sent = 0;
  int stray_cycles = 0;                 // cycles with a stray tile offered

  task automatic send_strays(int count);
    int taken;
    int waited;
    bit ready;
    taken = 0;
    waited = 0;
    @(negedge clk);
    while (taken < count) begin
      tile_valid = 1'b1;
      tile_data = {8'b0100_0011, {3{$urandom()}}, 24'($urandom())};
      ready = tile_ready;
      @(negedge clk);
      stray_cycles++;
      if (ready === 1'b1) begin
        taken++;
        waited = 0;
      end else if (++waited > 10_000) begin
        fail("tile_ready low for 10000 cycles");
        break;
      end
    end
    tile_valid = 1'b0;
    errors_sent += taken;
  endtask

  // STRIP SET
  task automatic start_strip();
    write_reg(ADDR_GAZE, 32'h0000_0014);
    write_reg(ADDR_RADII, 32'h0000_0301);
    write_reg(ADDR_STRIP, 32'h0000_0000);
    write_reg(ADDR_FLAT, 32'h0000_0040);
    write_reg(ADDR_COMMIT, 32'd1);
    write_reg(ADDR_CTRL, 32'd1);
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    tile_valid = 1'b0;
    tile_data = '0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    repeat (8) @(negedge clk);
    axi_slot();
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (8) @(negedge clk);

    check_count(0, "after reset");
    start_strip();

    // up to the limit
    send_strays(LIMIT - 1);
    check_count(LIMIT - 1, "one below the limit");
    check_reg(ADDR_IRQ_STATUS, 32'd1, "IRQ_STATUS below the limit");
    send_strays(1);
    check_count(LIMIT, "at the limit");

    // past the limit, with tile_error cleared first
    write_reg(ADDR_IRQ_STATUS, 32'd1);
    check_reg(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after its clear");
    send_strays(1);
    check_count(LIMIT, "after error 65536");
    check_reg(ADDR_IRQ_STATUS, 32'd1, "IRQ_STATUS after an error at the limit");
    write_reg(ADDR_IRQ_STATUS, 32'd1);
    send_strays(4096);
    check_count(LIMIT, "4096 errors past the limit");
    check_reg(ADDR_IRQ_STATUS, 32'd1, "IRQ_STATUS after errors at the limit");

    // clear with no strobes, count again, clear with all strobes
    write_reg(ADDR_ERR_COUNT, 32'h0000_0000, 4'b0000);
    check_count(0, "after a write with no strobes");
    send_strays(3);
    check_count(3, "three errors after the clear");
    write_reg(ADDR_ERR_COUNT, 32'hFFFF_FFFF);
    check_count(0, "after a write of all ones");
    check_reg(ADDR_IRQ_STATUS, 32'd1, "IRQ_STATUS after the clears");

    $display("%0d stray tiles taken in %0d cycles offered, %0.3f errors a cycle", errors_sent,
             stray_cycles, real'(errors_sent) / real'(stray_cycles));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d ERR_COUNT checks failed", failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200us);
    $display("FAIL watchdog: run still going at 200 us");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
