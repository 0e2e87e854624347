`timescale 1ns / 1ps

// Configuration copy across a short core reset: the host writes CTRL.ENABLE = 1, and rst_n falls
// at a swept time around the hold copy's load, for the minimum core reset. The specification's
// rule (Clocks, resets and modes) is that the core comes back from a core reset disabled, so the
// core must not take ENABLE = 1 after the reset until the host writes CTRL again.
module config_race_tb;
  // ADDRESS MAP
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h010;

  localparam int CORE_READY     = 8;
  localparam int CONFIG_PENDING = 9;

  localparam int AHB_WAIT_LIMIT = 400;
  localparam int REPORT_LIMIT   = 20;        // cases printed in detail

  // CLOCKS
  // hclk runs free. clk is stopped low and restarted before each case, with its first rising
  // edge at the chosen phase after a rising edge of hclk.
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

  // DESIGN PORTS
  logic         rst_n     = 1'b0;
  logic         hresetn   = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_first = 1'b0;
  logic         smp_sym   = 1'b0;
  logic [127:0] smp_data  = '0;
  logic         hsel      = 1'b0;
  logic [11:0]  haddr     = '0;
  logic [1:0]   htrans    = 2'b00;
  logic         hwrite    = 1'b0;
  logic [2:0]   hsize     = 3'd2;
  logic         hready;
  logic [31:0]  hwdata    = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         rpt_valid;
  logic         rpt_ready = 1'b1;
  logic [63:0]  rpt_data;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  assign hready = hreadyout !== 1'b0;

  sdd dut (.*);

  // HOST BUS
  int write_waits;
  // address_driven marks the edge after which the address phase is driven. With the host port
  // idle, the next edge takes the address and the one after it ends the data phase.
  event address_driven;

  task automatic transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output bit answered);
    int waits = 0;
    answered = 1'b1;
    @(posedge hclk);
    -> address_driven;
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= addr;
    hwrite <= write;
    do begin
      @(posedge hclk);
      if (++waits > AHB_WAIT_LIMIT) begin
        answered = 1'b0;
        hsel <= 1'b0;
        htrans <= 2'b00;
        return;
      end
    end while (hready !== 1'b1);
    write_waits = waits - 1;
    waits = 0;
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= write ? wdata : 32'h0;
    do begin
      @(posedge hclk);
      if (++waits > AHB_WAIT_LIMIT) begin
        answered = 1'b0;
        break;
      end
    end while (hreadyout !== 1'b1);
    rdata = hrdata;
    error = hresp;
  endtask

  // Waits until STATUS shows the core ready and no configuration pending.
  task automatic wait_settled(output bit settled);
    logic [31:0] status;
    bit error;
    bit answered;
    settled = 1'b0;
    repeat (200) begin
      transfer(ADDR_STATUS, 1'b0, '0, status, error, answered);
      if (answered && status[CORE_READY] === 1'b1 && status[CONFIG_PENDING] === 1'b0) begin
        settled = 1'b1;
        return;
      end
    end
  endtask

  // WATCHERS
  // The core's own ENABLE (sdd_seq), and hold copies loaded while the core is in reset.
  bit      watching = 1'b0;
  bit      reset_over = 1'b0;
  realtime reset_rose_at;
  realtime enabled_at;
  int      enabled_after = 0;
  int      loads_in_reset = 0;

  always @(posedge clk) begin
    if (watching && reset_over && dut.u_seq.cfg_enable === 1'b1 && enabled_after == 0) begin
      enabled_after = 1;
      enabled_at = $realtime;
    end
  end

  always @(posedge hclk) begin
    if (watching && dut.u_ahb.cfg_load === 1'b1 && rst_n === 1'b0) loads_in_reset++;
  end

  // CASES
  int  cases = 0;
  int  failed = 0;             // checks
  int  failed_cases = 0;
  int  cases_loaded_in_reset = 0;
  int  cases_enabled_before = 0;
  bit  stuck = 1'b0;
  real reset_length_ns;

  task automatic fail(input string label, input string message);
    failed++;
    $display("BENCH FAIL %s: %s", label, message);
  endtask

  task automatic run_case(input real phase_ns, input real offset_ns);
    logic [31:0] rdata;
    bit          error;
    bit          answered;
    bit          settled;
    int          case_failures;
    int          loads_before;
    string       label;

    cases++;
    case_failures = failed;
    label = $sformatf("phase %0.3f ns, fall %0.3f ns", phase_ns, offset_ns);

    restart_clk(phase_ns);
    repeat (2) @(posedge hclk);
    enabled_after = 0;
    reset_over = 1'b0;
    loads_before = loads_in_reset;
    watching = 1'b1;

    // ENABLE ACROSS THE RESET
    // rst_n falls offset_ns after the edge that ends the CTRL write's data phase, two edges after
    // address_driven, and stays low for reset_length_ns. The hold copy is loaded one edge after
    // that edge. A transfer that waited would shift the edges, so it fails the case.
    fork
      begin
        @(address_driven);
        #(2.0 * hclk_period_ns + offset_ns);
        rst_n = 1'b0;
        #(reset_length_ns);
        rst_n = 1'b1;
        reset_rose_at = $realtime;
        reset_over = 1'b1;
      end
      transfer(ADDR_CTRL, 1'b1, 32'h1, rdata, error, answered);
    join
    if (!answered || error) fail(label, "the CTRL write was not answered OKAY");
    if (write_waits != 0) fail(label, "the CTRL write's address phase waited");

    // AFTER THE RESET
    // Until the host writes CTRL again, the core must stay disabled and CTRL must read 0.
    wait_settled(settled);
    if (!settled) begin
      fail(label, "STATUS never showed the core ready with no configuration pending");
      stuck = 1'b1;
    end
    repeat (20) @(posedge hclk);
    watching = 1'b0;
    if (loads_in_reset != loads_before) cases_loaded_in_reset++;
    if (dut.u_seq.cfg_enable === 1'b1 || enabled_after != 0) begin
      fail(label, $sformatf("the core took ENABLE 1 after the reset, %0.3f ns after rst_n rose",
                            enabled_at - reset_rose_at));
    end
    transfer(ADDR_CTRL, 1'b0, '0, rdata, error, answered);
    if (!answered || error || rdata !== 32'h0) begin
      fail(label, $sformatf("CTRL reads %h after the reset, not 0", rdata));
    end

    // A failed case leaves the core enabled; the next one starts disabled.
    if (dut.u_seq.cfg_enable !== 1'b0) begin
      transfer(ADDR_CTRL, 1'b1, 32'h0, rdata, error, answered);
      wait_settled(settled);
      if (dut.u_seq.cfg_enable !== 1'b0) begin
        fail(label, "the core could not be disabled again");
        stuck = 1'b1;
      end
    end
    repeat (4) @(posedge hclk);
    if (failed != case_failures) failed_cases++;
    if (failed != case_failures && failed <= REPORT_LIMIT) begin
      $display("config race: %s: failed", label);
    end
  endtask

  // SEQUENCE
  initial begin
    real phase_ns;
    real offset_ns;
    bit  settled;
    automatic real step_ns = 0.25;
    automatic real phase_step_ns = 0.25;
    automatic real fall_first_ns = 0.0;
    automatic real fall_last_ns = 0.0;

    void'($value$plusargs("step_ns=%f", step_ns));
    void'($value$plusargs("phase_step_ns=%f", phase_step_ns));
    #0;
    reset_length_ns = 3.0 * ((hclk_period_ns > clk_period_ns) ? hclk_period_ns : clk_period_ns);
    void'($value$plusargs("reset_length_ns=%f", reset_length_ns));
    // From two hclk periods before the data phase ends to three periods after it. The ready
    // synchronizer shows the reset two or three edges after the fall, so the edge that first
    // sees the core not ready sweeps from the one that writes the shadow to well after the
    // request, and passes the load and the request.
    fall_first_ns = -2.0 * hclk_period_ns;
    fall_last_ns = 3.0 * hclk_period_ns;
    void'($value$plusargs("fall_first_ns=%f", fall_first_ns));
    void'($value$plusargs("fall_last_ns=%f", fall_last_ns));

    // BRING-UP
    clk_run = 1'b1;
    repeat (6) @(posedge hclk);
    hresetn <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    wait_settled(settled);
    if (!settled) $fatal(1, "config race: the core never became ready after the power-up reset");

    for (int phase = 0; phase * phase_step_ns < clk_period_ns; phase++) begin
      phase_ns = phase * phase_step_ns;
      for (int step = 0; fall_first_ns + step * step_ns <= fall_last_ns; step++) begin
        offset_ns = fall_first_ns + step * step_ns;
        if (!stuck) run_case(phase_ns, offset_ns);
      end
    end

    // RESULTS
    sdd_sync_late_pkg::report();
    $display("config race: reset %0.3f ns, %0d cases loaded the hold copy with rst_n low",
             reset_length_ns, cases_loaded_in_reset);
    $display("config race: hclk %0.3f ns, %0d cases, %0d failed, %0d checks failed",
             hclk_period_ns, cases, failed_cases, failed);
    if (failed != 0) begin
      $error("config race: %0d checks failed", failed);
    end else if (cases_loaded_in_reset == 0 || sdd_sync_late_pkg::in_window == 0) begin
      $error("config race: the sweep never loaded the hold copy during a reset or sampled inside a window");
    end else begin
      $display("config race: configuration cases passed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2s;
    $fatal(1, "config race: watchdog expired");
  end

endmodule
