`timescale 1ns / 1ps

module event_rate_tb;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam int          REPORT_DROPPED = 2;

  // CLOCKS
  // clk is stopped low and restarted before each burst, with its first rising edge at the
  // chosen phase after a rising edge of hclk, so that the bursts sweep one whole hclk period.
  real hclk_period_ns = 20.833;
  real clk_period_ns  = 12.82;
  logic clk  = 1'b0;
  logic hclk = 1'b0;
  bit   clk_run = 1'b0;

  initial begin
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  always begin
    wait (clk_run);
    clk = 1'b1;
    #(clk_period_ns / 2.0);
    clk = 1'b0;
    #(clk_period_ns / 2.0);
  end

  task automatic restart_clk(input real phase_ns);
    clk_run = 1'b0;
    #(clk_period_ns);
    @(posedge hclk);
    #(phase_ns);
    clk_run = 1'b1;
  endtask

  // DUT
  logic        hresetn = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        cfg_request;
  logic        report_dropped = 1'b0;

  sdd_ahb dut (
    .hclk (hclk), .hresetn (hresetn), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
    .hsize (3'd2), .hready (1'b1), .hwdata (hwdata), .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp),
    .irq (), .clk (clk), .core_rst_n (core_rst_n), .scan_en (1'b0), .cfg_request (cfg_request),
    .cfg_hold_enable (), .cfg_hold_threshold (), .cfg_hold_wshift (), .cfg_disable_waiting (),
    .cfg_taken (cfg_request), .acc_request (), .acc_write (), .acc_addr (), .acc_wdata (), .acc_mask (),
    .acc_done (1'b0), .acc_rdata (32'd0), .acc_error (1'b0),
    .ev_set_dropped (1'b0), .ev_symbol_lost (1'b0), .ev_report_dropped (report_dropped),
    .ev_symbol_done (1'b0)
  );

  // HOST BUS
  // Register accesses have no wait states, and read data is taken in the data phase.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = wdata;
    while (hreadyout !== 1'b1) begin
      @(posedge hclk);
      #1;
    end
    rdata = hrdata;
  endtask

  // BURSTS
  // Patterns 0 to 2 hold the event for 2 to 4 consecutive clk cycles, patterns 3 to 6 give
  // two one-cycle events 3 to 6 cycles apart.
  localparam int PATTERNS = 7;

  function automatic string pattern_name(int pattern);
    if (pattern < 3) return $sformatf("%0d cycles in a row", pattern + 2);
    return $sformatf("pair %0d cycles apart", pattern);
  endfunction

  task automatic drive_burst(int pattern);
    if (pattern < 3) begin
      report_dropped <= 1'b1;
      repeat (pattern + 2) @(posedge clk);
      report_dropped <= 1'b0;
    end else begin
      report_dropped <= 1'b1;
      @(posedge clk);
      report_dropped <= 1'b0;
      repeat (pattern - 1) @(posedge clk);
      report_dropped <= 1'b1;
      @(posedge clk);
      report_dropped <= 1'b0;
    end
  endtask

  // CASES
  int cases = 0;
  int missed = 0;
  int failed = 0;
  int missed_by_pattern [PATTERNS];

  task automatic fail(input string message);
    failed++;
    $display("BENCH FAIL %s", message);
  endtask

  task automatic run_case(input real phase_ns, input int pattern);
    logic [31:0] status;
    string label;
    cases++;
    label = $sformatf("phase %0.3f ns, %s", phase_ns, pattern_name(pattern));

    transfer(1'b0, ADDR_STATUS, '0, status);
    if (status[REPORT_DROPPED] !== 1'b0) fail({label, ": REPORT_DROPPED set before the burst"});

    restart_clk(phase_ns);
    repeat (8) @(posedge clk);
    drive_burst(pattern);
    repeat (12) @(posedge hclk);

    transfer(1'b0, ADDR_STATUS, '0, status);
    if (status[REPORT_DROPPED] !== 1'b1) begin
      missed++;
      missed_by_pattern[pattern]++;
      fail({label, ": REPORT_DROPPED not set after the burst"});
    end

    // Write 1 to clear, then the bit must read 0.
    transfer(1'b1, ADDR_STATUS, 32'd1 << REPORT_DROPPED, status);
    transfer(1'b0, ADDR_STATUS, '0, status);
    if (status[REPORT_DROPPED] !== 1'b0) fail({label, ": REPORT_DROPPED still set after its clear"});
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] status;
    real phase_ns;
    automatic real step_ns = 0.25;

    void'($value$plusargs("step_ns=%f", step_ns));
    #0;

    clk_run = 1'b1;
    repeat (4) @(posedge hclk);
    hresetn = 1'b1;
    @(posedge clk);
    #1 core_rst_n = 1'b1;
    repeat (20) @(posedge hclk);
    transfer(1'b1, ADDR_STATUS, 32'h1F, status);
    transfer(1'b0, ADDR_STATUS, '0, status);
    if (status[4:0] !== 5'd0) fail($sformatf("start-up: STATUS reads %h after its clear", status));

    for (int step = 0; step * step_ns < hclk_period_ns; step++) begin
      phase_ns = step * step_ns;
      for (int pattern = 0; pattern < PATTERNS; pattern++) run_case(phase_ns, pattern);
    end

    // RESULTS
    sdd_sync_late_pkg::report();
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      $display("events: %s, %0d of %0d bursts missed", pattern_name(pattern), missed_by_pattern[pattern],
               cases / PATTERNS);
    end
    $display("events: hclk %0.3f ns, %0d cases, %0d failed, %0d bursts missed", hclk_period_ns, cases, failed, missed);
    if (failed != 0) begin
      $error("events: %0d checks failed", failed);
    end else if (sdd_sync_late_pkg::in_window == 0) begin
      $error("events: no first stage sampled inside its window, so the sweep did not reach the synchronizers' windows");
    end else begin
      $display("events: every burst set REPORT_DROPPED");
    end
    $finish;
  end

  initial begin
    #1s;
    $fatal(1, "events: watchdog expired");
  end

endmodule
