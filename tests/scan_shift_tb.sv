`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int  CHAINS         = 16;
  localparam real SCAN_PERIOD    = 50.0;
  localparam int  WALK_GAP       = 3;      // extra zeros before the walking one, times the chain index
  localparam int  RANDOM_BITS    = 64;
  localparam int  REPORT_LIMIT   = 5;      // mismatches printed a chain

  // SCAN CLOCK
  logic scan_clk = 1'b0;

  initial begin
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // DESIGN PORTS
  logic         rst_n     = 1'b1;
  logic         hresetn   = 1'b1;
  logic         smp_valid = 1'b0;
  logic         smp_first = 1'b0;
  logic         smp_sym   = 1'b0;
  logic [127:0] smp_data  = '0;
  logic         hsel      = 1'b0;
  logic [11:0]  haddr     = '0;
  logic [1:0]   htrans    = 2'b00;
  logic         hwrite    = 1'b0;
  logic [2:0]   hsize     = 3'd0;
  logic         hready    = 1'b1;
  logic [31:0]  hwdata    = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         rpt_valid;
  logic         rpt_ready = 1'b0;
  logic [63:0]  rpt_data;
  logic         irq;
  logic         test_mode = 1'b1;
  logic         scan_en   = 1'b1;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  // Both clock ports take the scan clock while shifting.
  sdd dut (
    .clk       (scan_clk),
    .hclk      (scan_clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_first (smp_first),
    .smp_sym   (smp_sym),
    .smp_data  (smp_data),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hready    (hready),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAIN LENGTHS
  int chain_length [CHAINS];
  int longest = 0;

  initial begin
    int count;
    if (!$value$plusargs("chain_count=%d", count) || count != CHAINS) begin
      $fatal(1, "scan shift: +chain_count missing or not %0d", CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])
          || chain_length[chain] <= 0) begin
        $fatal(1, "scan shift: +chain_length_%0d missing or not positive", chain);
      end
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
  end

  // PATTERNS
  // Each chain gets an alternating run as long as the longest chain, a single one in zeros
  // that walks the whole chain, and random bits of its own. The walking one sits at a
  // different place in each chain, so two crossed chains of equal length still mismatch.
  bit pattern [CHAINS][$];

  function automatic void build_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state = 32'h1 + chain * 32'h9E37;
      pattern[chain] = {};
      for (int bit_index = 0; bit_index < longest; bit_index++) begin
        pattern[chain].push_back(bit'((bit_index + chain) % 2));
      end
      repeat (WALK_GAP * chain + 1) pattern[chain].push_back(1'b0);
      pattern[chain].push_back(1'b1);
      repeat (longest) pattern[chain].push_back(1'b0);
      repeat (RANDOM_BITS) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain].push_back(state[0]);
      end
    end
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes on the falling edge and scan_out is sampled there too. Bit j of a pattern
  // is taken by rising edge j, so after m rising edges chain c shows bit m - chain_length[c].
  int compared   [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int edges;
    int failed_chains;

    #1;
    build_patterns();
    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] + pattern[chain].size() - 1 > edges) begin
        edges = chain_length[chain] + pattern[chain].size() - 1;
      end
      scan_in[chain] = pattern[chain][0];
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, edges);

    for (int done = 1; done <= edges; done++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = done - chain_length[chain];
        if (position >= 0 && position < pattern[chain].size()) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][position]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("scan shift: chain %0d after %0d edges, bit %0d: scan_out %b, expected %b",
                       chain, done, position, scan_out[chain], pattern[chain][position]);
            end
          end
        end
        scan_in[chain] <= done < pattern[chain].size() ? pattern[chain][done] : 1'b0;
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit good = mismatches[chain] == 0 && compared[chain] == pattern[chain].size();
      $display("scan shift: chain %0d length %0d: %0d bits compared, %0d mismatches, %s",
               chain, chain_length[chain], compared[chain], mismatches[chain], good ? "pass" : "FAIL");
      if (!good) failed_chains++;
    end
    $display("chains: %0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
    if (failed_chains != 0) $error("scan shift: %0d of %0d chains failed", failed_chains, CHAINS);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(SCAN_PERIOD * 10000.0);
    $fatal(1, "scan shift: watchdog expired");
  end

endmodule
