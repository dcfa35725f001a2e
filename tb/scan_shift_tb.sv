module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS  = 16;
  localparam real HALF_NS = 5.0;  // scan_clk and scan_axi_clk, 10 ns

  logic                clk = 1'b0;
  logic                axi_aclk = 1'b0;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;
  logic                tile_valid;
  logic [127:0]        tile_data;
  logic                pix_ready;
  logic                axi_awvalid;
  logic [11:0]         axi_awaddr;
  logic                axi_wvalid;
  logic [31:0]         axi_wdata;
  logic [3:0]          axi_wstrb;
  logic                axi_bready;
  logic                axi_arvalid;
  logic [11:0]         axi_araddr;
  logic                axi_rready;

  ramus_fru dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .axi_aclk    (axi_aclk),
    .axi_aresetn (1'b1),
    .tile_valid  (tile_valid),
    .tile_ready  (),
    .tile_data   (tile_data),
    .pix_valid   (),
    .pix_ready   (pix_ready),
    .pix_data    (),
    .pix_sync    (),
    .axi_awvalid (axi_awvalid),
    .axi_awready (),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (),
    .axi_bready  (axi_bready),
    .axi_bresp   (),
    .axi_arvalid (axi_arvalid),
    .axi_arready (),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (),
    .axi_rready  (axi_rready),
    .axi_rdata   (),
    .axi_rresp   (),
    .irq         (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Both shift clocks rise together, so chain 15 shifts in step with the core chains.
  always #(HALF_NS * 1ns) begin
    clk      = ~clk;
    axi_aclk = ~axi_aclk;
  end

  // EXPECTED CHAINS
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  int unsigned pattern = 512;  // bits checked at each chain's end
  int unsigned longest;
  int unsigned cycles;

  initial begin
    int unsigned chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "+chains=%0d expected", CHAINS);
    void'($value$plusargs("pattern=%d", pattern));
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", k), invert[k]))
        $fatal(1, "no +length_%0d or +invert_%0d", k, k);
      if (length[k] > longest)
        longest = length[k];
    end
    cycles = longest + 16 + pattern;
  end

  // SHIFT
  // Inputs change on the falling edge, and scan_out is read there first, after n rising edges, so
  // a chain of length L shows at sample n what went in at sample n - L. The functional inputs
  // take random values to show that scan_en keeps them out of the chains.
  bit   sent [CHAINS][];
  logic seen [CHAINS][];

  task automatic shift();
    foreach (sent[k]) begin
      sent[k] = new[cycles + 1];
      seen[k] = new[cycles + 1];
    end
    for (int n = 0; n <= cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][n] = scan_out[k];
        sent[k][n] = $urandom_range(1);
        scan_in[k] = sent[k][n];
      end
      tile_valid  = $urandom_range(1);
      tile_data   = {$urandom, $urandom, $urandom, $urandom};
      pix_ready   = $urandom_range(1);
      axi_awvalid = $urandom_range(1);
      axi_awaddr  = $urandom;
      axi_wvalid  = $urandom_range(1);
      axi_wdata   = $urandom;
      axi_wstrb   = $urandom;
      axi_bready  = $urandom_range(1);
      axi_arvalid = $urandom_range(1);
      axi_araddr  = $urandom;
      axi_rready  = $urandom_range(1);
    end
  endtask

  // CHAIN CHECKS
  // A chain is whole when every bit from sample L on equals the bit sent L samples before, taken
  // with the chain's polarity. Failing that, other lengths and the other polarity are tried so that
  // the message says what the chain does.
  function automatic int unsigned mismatches(int k, int unsigned delay, bit flip);
    int unsigned count = 0;
    for (int unsigned n = delay; n <= cycles; n++)
      if (seen[k][n] !== (sent[k][n - delay] ^ flip))
        count++;
    return count;
  endfunction

  int failures = 0;

  task automatic judge(int k);
    int unsigned wrong;
    wrong = mismatches(k, length[k], invert[k]);
    if (wrong == 0) begin
      $display("chain %0d: %0d flops, %0d bits intact%s", k, length[k], cycles + 1 - length[k],
               invert[k] ? ", inverted" : "");
      return;
    end
    failures++;
    for (int unsigned delay = 1; delay <= longest + 16; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        if (mismatches(k, delay, flip) == 0) begin
          if (delay != length[k])
            $display("FAIL chain %0d: length %0d, expected %0d", k, delay, length[k]);
          else
            $display("FAIL chain %0d: polarity %s, expected %s", k, flip ? "inverted" : "true",
                     invert[k] ? "inverted" : "true");
          return;
        end
      end
    end
    $display("FAIL chain %0d: pattern lost, %0d of %0d bits wrong at length %0d", k, wrong,
             cycles + 1 - length[k], length[k]);
  endtask

  initial begin
    scan_in = '0;
    #1ns;
    shift();
    for (int k = 0; k < CHAINS; k++)
      judge(k);
    if (failures != 0) begin
      $error("BENCH FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
