`timescale 1ns / 1ps

module reset_race_tb;
  // ADDRESS MAP
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_SRAM   = 12'h400;

  localparam int CORE_READY     = 8;
  localparam int CONFIG_PENDING = 9;

  // A weight word and a free word, the same at every lane count.
  localparam logic [7:0] RACE_WORD      = 8'd5;
  localparam logic [7:0] REFERENCE_WORD = 8'd200;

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

  // SRAM 9 PORTS
  // Port 0 writes and port 1 reads of the race word while a case watches, before or at the
  // reset's fall and after it.
  bit      watching = 1'b0;
  realtime reset_fell_at;
  int      word_writes [2];  // before or at the fall, after it
  int      word_reads [2];
  realtime after_at [2];      // last read, last write after the fall

  always @(posedge clk) begin
    if (watching && dut.u_wpos.u_sram.wr_en === 1'b1 && dut.u_wpos.u_sram.wr_addr === RACE_WORD) begin
      word_writes[$realtime > reset_fell_at]++;
      if ($realtime > reset_fell_at) after_at[1] = $realtime;
    end
    if (watching && dut.u_wpos.u_sram.rd_en === 1'b1 && dut.u_wpos.u_sram.rd_addr === RACE_WORD) begin
      word_reads[$realtime > reset_fell_at]++;
      if ($realtime > reset_fell_at) after_at[0] = $realtime;
    end
  end

  // HOST BUS
  event address_taken;

  task automatic transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output bit answered,
                          input bit at_once = 1'b0);
    int waits = 0;
    answered = 1'b1;
    if (!at_once) @(posedge hclk);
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
    waits = 0;
    -> address_taken;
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

  int setup_failures = 0;

  task automatic setup_write(input logic [7:0] word, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit answered;
    transfer(ADDR_SRAM + 12'(4 * word), 1'b1, data, rdata, error, answered);
    if (error || !answered) setup_failures++;
  endtask

  task automatic wait_core_ready(output bit ready);
    logic [31:0] status;
    bit error;
    bit answered;
    ready = 1'b0;
    repeat (200) begin
      transfer(ADDR_STATUS, 1'b0, '0, status, error, answered);
      if (status[CORE_READY] === 1'b1 && status[CONFIG_PENDING] === 1'b0) begin
        ready = 1'b1;
        return;
      end
    end
  endtask

  // MARGIN
  // The time from the host dropping its request to the first edge at which the core's request
  // synchronizer samples after the reset. Negative when the core sampled the request still high.
  realtime request_dropped_at;
  realtime core_sampled_at;
  realtime request_fell_at = -1.0;

  always @(negedge dut.u_ahb.acc_req) request_fell_at = $realtime;

  task automatic watch_margin();
    request_dropped_at = -1.0;
    @(posedge dut.u_ahb.core_rst_n);
    @(posedge clk);
    core_sampled_at = $realtime;
    if (dut.u_ahb.acc_req === 1'b1) begin
      fork : drop_wait
        begin
          @(negedge dut.u_ahb.acc_req);
          request_dropped_at = $realtime;
        end
        repeat (AHB_WAIT_LIMIT) @(posedge hclk);
      join_any
      disable drop_wait;
    end else if (request_fell_at > reset_fell_at) begin
      request_dropped_at = request_fell_at;
    end
  endtask

  // CASES
  int      cases = 0;
  int      failed = 0;         // checks
  int      failed_cases [2];   // reads, writes
  int      performed_before_reset = 0;
  int      answered_error = 0;
  int      margins = 0;
  int      not_requested = 0;
  bit      request_seen;
  bit      stuck = 1'b0;     // a hung host port ends the sweep
  real     smallest_margin_ns = 1.0e9;
  real     latest_drop_ns = -1.0e9;
  real     earliest_sample_ns = 1.0e9;
  string   smallest_margin_case = "none";
  real     reset_length_ns;
  logic [31:0] race_word_value;

  always @(posedge dut.u_ahb.acc_req) request_seen = 1'b1;

  function automatic logic [31:0] pattern(int index, bit second);
    return {8'hA5 ^ 8'(index), 8'(index >> 8), 8'(index), second ? 8'h3C : 8'hC3};
  endfunction

  task automatic fail(input string label, input string message);
    failed++;
    $display("BENCH FAIL %s: %s", label, message);
  endtask

  task automatic run_case(input real phase_ns, input real offset_ns, input bit write);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] race_rdata;
    logic [31:0] reference;
    bit          error;
    bit          race_error;
    bit          answered;
    bit          ready;
    int          performed_before;
    int          performed_after;
    int          case_failures;
    string       label;

    cases++;
    case_failures = failed;
    label = $sformatf("%s phase %0.3f ns, fall %0.3f ns", write ? "write" : "read", phase_ns, offset_ns);
    old_value = race_word_value;
    new_value = pattern(cases, 1'b1);

    restart_clk(phase_ns);
    repeat (2) @(posedge hclk);
    request_seen = 1'b0;
    reset_fell_at = 1.0e15;
    word_writes = '{0, 0};
    word_reads = '{0, 0};
    watching = 1'b1;

    // ACCESS ACROSS THE RESET
    // The host raises its request at the second hclk edge after the address phase. rst_n falls
    // offset_ns after that edge, from one period before it to after the answer, and stays low
    // for reset_length_ns.
    fork
      begin
        @(address_taken);
        @(posedge hclk);
        #(hclk_period_ns + offset_ns);
        rst_n = 1'b0;
        reset_fell_at = $realtime;
        fork
          watch_margin();
          begin
            #(reset_length_ns);
            rst_n = 1'b1;
          end
        join
      end
      transfer(ADDR_SRAM + 12'(4 * RACE_WORD), write, new_value, race_rdata, error, answered);
    join

    race_error = error;
    if (!request_seen) not_requested++;
    if (!answered) begin
      fail(label, "the access was never answered");
      failed_cases[write]++;
      stuck = 1'b1;
      return;
    end
    if (race_error) answered_error++;

    if (request_dropped_at >= 0.0) begin
      real margin_ns = core_sampled_at - request_dropped_at;
      margins++;
      if (request_dropped_at - reset_fell_at > latest_drop_ns) latest_drop_ns = request_dropped_at - reset_fell_at;
      if (core_sampled_at - reset_fell_at < earliest_sample_ns) earliest_sample_ns = core_sampled_at - reset_fell_at;
      if (margin_ns < smallest_margin_ns) begin
        smallest_margin_ns = margin_ns;
        smallest_margin_case = label;
      end
    end

    // AFTER THE RESET
    // The first access after the reset is taken in the first hclk cycle with CORE_READY at 1, so
    // that an acknowledge still on its way would land on it. Any access that the core started
    // after the reset has been answered before the host's next one is performed.
    fork : core_ready_wait
      wait (dut.u_ahb.core_ready === 1'b1);
      repeat (AHB_WAIT_LIMIT) @(posedge hclk);
    join_any
    disable core_ready_wait;
    if (dut.u_ahb.core_ready !== 1'b1) fail(label, "CORE_READY never returned");
    transfer(ADDR_SRAM + 12'(4 * REFERENCE_WORD), 1'b0, '0, reference, error, answered, 1'b1);
    if (!answered || error || reference !== pattern(0, 1'b0)) begin
      fail(label, $sformatf("the first access after the reset read %h%s, not its own word %h",
                            reference, error ? " with ERROR" : "", pattern(0, 1'b0)));
    end
    watching = 1'b0;
    performed_before = write ? word_writes[0] : word_reads[0];
    performed_after = write ? word_writes[1] : word_reads[1];
    if (write && performed_before != 0) performed_before_reset++;
    transfer(ADDR_SRAM + 12'(4 * RACE_WORD), 1'b0, '0, rdata, error, answered);
    if (!answered || error) fail(label, "the read-back was not answered OKAY");
    wait_core_ready(ready);
    if (!ready) fail(label, "CONFIG_PENDING never returned to 0");

    // OUTCOME
    // The word written or read before the reset fell, or at the clk edge at which it fell, is the
    // access as the core performed it. An answer of ERROR then is the specification's torn case.
    // After the fall the core must not perform the access at all.
    if (performed_after != 0) begin
      fail(label, $sformatf("%s answered %s and performed after the reset, %0.3f ns after the fall",
                            write ? "write" : "read", race_error ? "ERROR" : "OKAY",
                            after_at[write] - reset_fell_at));
    end
    if (!race_error && performed_before == 0) begin
      fail(label, $sformatf("%s answered OKAY but not performed before the reset", write ? "write" : "read"));
    end
    if (write) begin
      if (!race_error && rdata !== new_value) begin
        fail(label, $sformatf("write answered OKAY but the word reads %h, not %h", rdata, new_value));
      end
      if (race_error && performed_before == 0 && performed_after == 0 && rdata !== old_value) begin
        fail(label, $sformatf("write answered ERROR, not written, but the word reads %h, not %h",
                              rdata, old_value));
      end
      race_word_value = rdata;
    end else begin
      if (word_writes[0] + word_writes[1] != 0) fail(label, "the read wrote the word");
      if (!race_error && race_rdata !== old_value) begin
        fail(label, $sformatf("read answered OKAY with %h, not %h", race_rdata, old_value));
      end
      if (rdata !== old_value) fail(label, $sformatf("the word reads %h after the read, not %h", rdata, old_value));
    end

    // Each case leaves the word with its own value.
    repeat (10) @(posedge hclk);
    race_word_value = pattern(cases, 1'b0);
    setup_write(RACE_WORD, race_word_value);
    repeat (10) @(posedge hclk);
    if (failed != case_failures) failed_cases[write]++;
    if (failed != case_failures && failed <= REPORT_LIMIT) begin
      $display("race: %s: %s, request dropped %0.3f ns, core sampled %0.3f ns after the fall", label,
               race_error ? "ERROR" : "OKAY", request_dropped_at - reset_fell_at, core_sampled_at - reset_fell_at);
    end
  endtask

  // SEQUENCE
  initial begin
    real phase_ns;
    real offset_ns;
    bit  ready;
    automatic real step_ns = 0.25;
    automatic real fall_last_ns = 150.0;
    automatic real phase_step_ns = 0.25;
    automatic string accesses = "both";

    void'($value$plusargs("step_ns=%f", step_ns));
    void'($value$plusargs("phase_step_ns=%f", phase_step_ns));
    void'($value$plusargs("fall_last_ns=%f", fall_last_ns));
    void'($value$plusargs("accesses=%s", accesses));
    #0;
    reset_length_ns = 3.0 * ((hclk_period_ns > clk_period_ns) ? hclk_period_ns : clk_period_ns);
    void'($value$plusargs("reset_length_ns=%f", reset_length_ns));

    // BRING-UP
    clk_run = 1'b1;
    repeat (6) @(posedge hclk);
    hresetn <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    wait_core_ready(ready);
    if (!ready) $fatal(1, "race: the core never became ready after the power-up reset");
    setup_write(REFERENCE_WORD, pattern(0, 1'b0));
    race_word_value = pattern(0, 1'b1);
    setup_write(RACE_WORD, race_word_value);
    repeat (10) @(posedge hclk);
    if (setup_failures != 0) $fatal(1, "race: the set-up writes were not answered OKAY");

    for (int phase = 0; phase * phase_step_ns < clk_period_ns; phase++) begin
      phase_ns = phase * phase_step_ns;
      for (int step = 0; step * step_ns - hclk_period_ns <= fall_last_ns; step++) begin
        offset_ns = step * step_ns - hclk_period_ns;
        if (accesses != "read" && !stuck) run_case(phase_ns, offset_ns, 1'b1);
        if (accesses != "write" && !stuck) run_case(phase_ns, offset_ns, 1'b0);
      end
    end

    // RESULTS
    sdd_sync_late_pkg::report();
    $display("race: reset %0.3f ns, %0d answered ERROR, %0d never requested, %0d writes performed before or at the fall, set-up failures %0d",
             reset_length_ns, answered_error, not_requested, performed_before_reset, setup_failures);
    $display("race: smallest margin in %s", smallest_margin_case);
    $display("race: request dropped at most %0.3f ns after the fall, core sampled at least %0.3f ns after it",
             latest_drop_ns, earliest_sample_ns);
    $display("race: %0d checks failed, in %0d writes and %0d reads", failed, failed_cases[1], failed_cases[0]);
    $display("race: hclk %0.3f ns, %0d cases, %0d failed, smallest margin %0.3f ns",
             hclk_period_ns, cases, failed_cases[0] + failed_cases[1], smallest_margin_ns);
    if (failed != 0 || setup_failures != 0) begin
      $error("race: %0d checks failed", failed);
    end else if (margins == 0 || answered_error == 0 || sdd_sync_late_pkg::in_window == 0) begin
      $error("race: the sweep never crossed a reset with the request high, answered ERROR or sampled inside a window");
    end else begin
      $display("race: reset access cases passed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2s;
    $fatal(1, "race: watchdog expired");
  end

endmodule
