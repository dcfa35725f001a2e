module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_NS = 0.4545;  // core_clk, 909 ps

  logic         clk = 1'b0;
  logic         axi_aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic         tile_ready;
  logic         pix_valid;
  logic         pix_sync;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic         axi_arready;
  logic         axi_rvalid;
  logic         irq;

  // Data and scan inputs stay unknown throughout: no control output may depend on them while
  // every valid is low.
  ramus_fru dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aclk    (axi_aclk),
    .axi_aresetn (axi_aresetn),
    .tile_valid  (1'b0),
    .tile_ready  (tile_ready),
    .tile_data   ('x),
    .pix_valid   (pix_valid),
    .pix_ready   (1'b1),
    .pix_data    (),
    .pix_sync    (pix_sync),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  ('x),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   ('x),
    .axi_wstrb   ('x),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  ('x),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (),
    .axi_rresp   (),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('x),
    .scan_out    ()
  );

  // CLOCKS
  // axi_aclk rises with every other clk edge. Both change in one process, so that no flop sees
  // one edge without the other.
  int unsigned core_edges = 0;
  int unsigned axi_edges = 0;

  always begin
    #(HALF_NS * 1ns);
    clk = 1'b1;
    core_edges++;
    axi_aclk = (core_edges % 2 == 1);
    if (axi_aclk)
      axi_edges++;
    #(HALF_NS * 1ns);
    clk = 1'b0;
  end

  // RESETS
  // Both resets are held for exactly their minimum lengths and released on a falling edge.
  int unsigned core_reset_cycles = 4;
  int unsigned axi_reset_cycles = 2;
  int unsigned idle_cycles = 2000;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
  end

  initial begin
    #0;
    if (core_reset_cycles != 0) begin
      wait (core_edges == core_reset_cycles);
      @(negedge clk);
    end
    rst_n = 1'b1;
  end

  initial begin
    #0;
    if (axi_reset_cycles != 0) begin
      wait (axi_edges == axi_reset_cycles);
      @(negedge clk);
    end
    axi_aresetn = 1'b1;
  end

  // CHECKS
  // Core outputs are judged from the second clk edge of the reset on, AXI outputs from the second
  // axi_aclk edge, and both until the idle cycles after the release have passed. Each output is
  // reported once, at its first unknown value.
  localparam int OUTPUTS = 9;

  string       names [OUTPUTS] = '{"tile_ready", "pix_valid", "pix_sync", "axi_awready", "axi_wready",
                                   "axi_bvalid", "axi_arready", "axi_rvalid", "irq"};
  bit          core_domain [OUTPUTS] = '{1, 1, 1, 0, 0, 0, 0, 0, 0};
  bit          reported [OUTPUTS];
  int unsigned failures = 0;
  int unsigned checked = 0;

  initial begin
    logic [OUTPUTS-1:0] values;
    int unsigned release_edge;
    release_edge = core_reset_cycles > 2 * axi_reset_cycles ? core_reset_cycles : 2 * axi_reset_cycles;
    while (core_edges < release_edge + idle_cycles) begin
      @(negedge clk);
      values = {irq, axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready, pix_sync, pix_valid,
                tile_ready};
      for (int k = 0; k < OUTPUTS; k++) begin
        if (core_domain[k] ? core_edges < 2 : axi_edges < 2)
          continue;
        checked++;
        if (!$isunknown(values[k]) || reported[k])
          continue;
        reported[k] = 1;
        failures++;
        $display("FAIL %s is %b at clk edge %0d", names[k], values[k], core_edges);
      end
    end

    if (failures != 0) begin
      $error("BENCH FAIL: %0d of %0d control outputs unknown", failures, OUTPUTS);
    end else begin
      $display("%0d samples of %0d control outputs known, %0d idle cycles after reset", checked, OUTPUTS,
               idle_cycles);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
