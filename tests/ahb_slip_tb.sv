// Host interface alone: core accesses right after the resets, checking that no answer lands on the next access.
`timescale 1ns/1ps

module ahb_slip_tb;

  // CLOCKS
  // The core clock restarts at a new phase for each case; +core_period_ns gives its period.
  real core_period_ns = 12.82;
  real fabric_period_ns = 20.833;
  real core_phase_ns;
  logic hclk = 1'b0;
  logic clk = 1'b0;
  bit core_clock_on = 1'b0;

  always #(fabric_period_ns / 2) hclk = ~hclk;

  always begin
    wait (core_clock_on);
    #(core_phase_ns);
    while (core_clock_on) begin
      #(core_period_ns / 2) clk = ~clk;
    end
  end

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
  logic        acc_request;
  logic        acc_write;
  logic [9:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  sdd_ahb dut (
    .hclk (hclk), .hresetn (hresetn), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
    .hsize (3'd2), .hready (1'b1), .hwdata (hwdata), .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp),
    .irq (), .clk (clk), .core_rst_n (core_rst_n), .scan_en (1'b0), .cfg_request (), .cfg_hold_enable (),
    .cfg_hold_threshold (), .cfg_hold_wshift (), .cfg_disable_waiting (), .cfg_taken (1'b0),
    .acc_request (acc_request), .acc_write (acc_write), .acc_addr (acc_addr), .acc_wdata (acc_wdata),
    .acc_mask (), .acc_done (acc_done), .acc_rdata (acc_rdata), .acc_error (1'b0),
    .ev_set_dropped (1'b0), .ev_symbol_lost (1'b0), .ev_report_dropped (1'b0), .ev_symbol_done (1'b0)
  );

  // CORE
  // Answers one cycle after each access, as the sequencer does, with read data made from the
  // address, and counts the writes that it performs.
  function automatic logic [31:0] word_of(logic [9:0] address);
    return {12'hA5C, address, address};
  endfunction

  int writes_done;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_done <= 1'b0;
      acc_rdata <= '0;
    end else begin
      acc_done <= acc_request;
      acc_rdata <= (acc_request && !acc_write) ? word_of(acc_addr) : '0;
      if (acc_request && acc_write) begin
        writes_done++;
      end
    end
  end

  // TRANSFERS
  // A transfer starts in the current cycle, and the task returns in the last cycle of its data
  // phase, so that the next transfer follows back to back.
  task automatic transfer(input bit write, input logic [11:0] address, output logic [31:0] data, output bit error);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = word_of(address[11:2]);
    do begin
      @(posedge hclk);
      #1;
    end while (!hreadyout && !hresp);
    error = hresp;
    if (hresp) begin
      @(posedge hclk);
      #1;
    end
    data = hrdata;
  endtask

  // CASES
  // Both resets low, the fabric released, and the core released offset_ns later, in step with
  // clk as the reset synchronizer releases it. A read of a core register starts in the first
  // cycle after the fabric reset, followed back to back by a write and a read.
  int cases;
  int slips;
  int misses;
  int failed_reads;
  int written_after_error;

  task automatic run_case(input real offset_ns, input real phase_ns);
    logic [31:0] data;
    bit          error;
    bit          write_error;
    int          writes_before;

    core_clock_on = 1'b0;
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    #(2 * core_period_ns);
    core_phase_ns = phase_ns;
    core_clock_on = 1'b1;
    repeat (4) @(posedge hclk);
    repeat (4) @(posedge clk);
    @(posedge hclk);
    #1 hresetn = 1'b1;
    fork
      begin
        #(offset_ns);
        @(posedge clk);
        #1 core_rst_n = 1'b1;
      end
    join_none
    writes_before = writes_done;
    cases++;

    transfer(1'b0, 12'h420, data, error);
    if (!error && data !== word_of(10'h108)) begin
      misses++;
    end
    transfer(1'b1, 12'h424, data, error);
    write_error = error;
    transfer(1'b0, 12'h428, data, error);
    if (error) begin
      failed_reads++;
    end else if (data !== word_of(10'h10A)) begin
      slips++;
      $display("BENCH FAIL offset %0.1f ns, phase %0.2f ns: the read after the write returned %h, not %h",
               offset_ns, phase_ns, data, word_of(10'h10A));
    end
    repeat (8) @(posedge hclk);
    if (write_error && writes_done != writes_before) begin
      written_after_error++;
      $display("BENCH FAIL offset %0.1f ns, phase %0.2f ns: the write was answered ERROR and still performed",
               offset_ns, phase_ns);
    end
    disable fork;
  endtask

  initial begin
    real offset_ns;
    real phase_ns;
    real offset_last_ns = 100.0;

    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    for (offset_ns = 0.0; offset_ns <= offset_last_ns; offset_ns += 1.0) begin
      for (phase_ns = 0.0; phase_ns < core_period_ns; phase_ns += core_period_ns / 16) begin
        run_case(offset_ns, phase_ns);
      end
    end
    $display("slip probe: core period %0.2f ns, %0d cases, %0d slips, %0d first reads with wrong data, %0d writes performed after ERROR, %0d last reads answered ERROR",
             core_period_ns, cases, slips, misses, written_after_error, failed_reads);
    if (slips == 0 && misses == 0 && written_after_error == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("slip probe: %0d answers landed on another access", slips + misses + written_after_error);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("slip probe: watchdog");
    $finish;
  end

endmodule
