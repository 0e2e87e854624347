`timescale 1ns / 1ps

module reset_x_tb;
  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD     = 12'h008;
  localparam logic [11:0] ADDR_WSHIFT        = 12'h00C;
  localparam logic [11:0] ADDR_STATUS        = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h014;
  localparam logic [11:0] ADDR_PERF_SET      = 12'h020;
  localparam logic [11:0] ADDR_PERF_DECISION = 12'h024;
  localparam logic [11:0] ADDR_SYMBOLS       = 12'h028;
  localparam logic [11:0] ADDR_DROPS         = 12'h02C;
  localparam logic [11:0] ADDR_SRAM          = 12'h400;

  localparam int CORE_READY     = 8;
  localparam int CONFIG_PENDING = 9;

`ifdef SDD_LANES
  localparam int LANES          = `SDD_LANES;
`else
  localparam int LANES          = 8;
`endif
  localparam int WEIGHT_WORDS   = 8 * ((96 + LANES - 1) / LANES);
  localparam int SRAM9_WORDS    = WEIGHT_WORDS + 20;  // weights, timing word, sums and factors
  localparam int SETS           = 126;
  localparam int SET_SPACING    = (LANES == 6) ? 278 : 260;
  localparam int AHB_WAIT_LIMIT = 4000;
  localparam int REPORT_LIMIT   = 5;        // unknown values printed a signal

  // CLOCKS
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial forever #(12.82 / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #(20.833 / 2.0) hclk = ~hclk;
  end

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
  logic         rpt_ready = 1'b0;
  logic [63:0]  rpt_data;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  // hready stays a defined input even while hreadyout is unknown.
  assign hready = hreadyout !== 1'b0;

  sdd dut (.*);

  // Reports are taken on about three cycles in four.
  always @(posedge clk) rpt_ready <= ($urandom % 4) != 0;

  // UNKNOWN VALUE MONITOR
  // Outputs are sampled on the falling edge of their clock, where a master or the core's
  // consumer would see them settled.
  string names [5] = '{"rpt_valid", "hreadyout", "hresp", "irq", "hrdata"};
  int    unknown [5];
  int    sampled [5];
  bit    checking = 1'b0;
  bit    read_phase = 1'b0;
  int    irq_high = 0;
  int    rpt_high = 0;
  int    wait_states = 0;

  function automatic void sample(int index, bit is_unknown, logic [31:0] value);
    sampled[index]++;
    if (is_unknown) begin
      unknown[index]++;
      if (unknown[index] <= REPORT_LIMIT) begin
        $display("reset x: %0.1f ns: %s is %h", $realtime, names[index], value);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      sample(0, $isunknown(rpt_valid), 32'(rpt_valid));
      if (rpt_valid === 1'b1) rpt_high++;
    end
  end

  always @(posedge hclk) begin
    if (hready) read_phase <= hsel && htrans[1] && !hwrite;
  end

  always @(negedge hclk) begin
    if (checking) begin
      sample(1, $isunknown(hreadyout), 32'(hreadyout));
      sample(2, $isunknown(hresp), 32'(hresp));
      sample(3, $isunknown(irq), 32'(irq));
      if (read_phase && hreadyout === 1'b1) sample(4, $isunknown(hrdata), hrdata);
      if (irq === 1'b1) irq_high++;
      if (hreadyout === 1'b0) wait_states++;
    end
  end

  // HOST BUS
  int bus_failures = 0;

  task automatic transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    int waits = 0;
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= addr;
    hwrite <= write;
    hsize <= 3'd2;
    do @(posedge hclk); while (hready !== 1'b1);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= write ? wdata : 32'h0;
    do begin
      @(posedge hclk);
      if (++waits > AHB_WAIT_LIMIT) begin
        $display("reset x: transfer at %h never completed", addr);
        bus_failures++;
        break;
      end
    end while (hreadyout !== 1'b1);
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    transfer(addr, 1'b1, data, rdata, error);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    transfer(addr, 1'b0, '0, data, error);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_reg(ADDR_STATUS, status);
      if (++polls > 400) begin
        $display("reset x: the core never became ready with its configuration taken");
        bus_failures++;
        return;
      end
    end while (status[CORE_READY] !== 1'b1 || status[CONFIG_PENDING] !== 1'b0);
  endtask

  localparam logic [11:0] READ_ADDRESSES [12] = '{
    ADDR_ID, ADDR_CTRL, ADDR_THRESHOLD, ADDR_WSHIFT, ADDR_STATUS, ADDR_IRQ_ENABLE,
    ADDR_PERF_SET, ADDR_PERF_DECISION, ADDR_SYMBOLS, ADDR_DROPS, 12'h040, 12'hFFC
  };

  task automatic read_all_registers();
    logic [31:0] data;
    foreach (READ_ADDRESSES[i]) read_reg(READ_ADDRESSES[i], data);
  endtask

  // SRAM 9 CONTENTS
  // Defined weights, timing word, sums and factors, with the unused bits at zero.
  task automatic load_sram9();
    logic [31:0] data;
    for (int word = 0; word < SRAM9_WORDS; word++) begin
      if (word < WEIGHT_WORDS) data = $urandom & 32'h3F3F3F3F;
      else if (word == WEIGHT_WORDS) data = {8'd90, 8'd61, 8'd33, 8'd4};
      else data = $urandom & 32'h0FFF0FFF;
      write_reg(ADDR_SRAM + 12'(4 * word), data);
    end
    for (int word = 0; word < SRAM9_WORDS; word += 5) begin
      read_reg(ADDR_SRAM + 12'(4 * word), data);
    end
  endtask

  // SAMPLE BUS
  // A short set in the first symbol raises SET_DROPPED, which IRQ_ENABLE passes to irq.
  task automatic send_set(input bit sym, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge clk);
      smp_valid <= 1'b1;
      smp_first <= beat == 0;
      smp_sym <= sym && beat == 0;
      smp_data <= {$urandom, $urandom, $urandom, $urandom};
    end
    @(posedge clk);
    smp_valid <= 1'b0;
    smp_first <= 1'b0;
    smp_sym <= 1'b0;
    smp_data <= '0;
    repeat (SET_SPACING - beats - 1) @(posedge clk);
  endtask

  task automatic send_symbols(input int symbols, input int extra_sets);
    for (int set = 0; set < symbols * SETS + extra_sets; set++) begin
      send_set(set % SETS == 0, set == 7 ? 3 : 6);
    end
  endtask

  // RESETS
  task automatic reset_both();
    rst_n <= 1'b0;
    hresetn <= 1'b0;
    repeat (6) @(posedge hclk);
    hresetn <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic reset_core();
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (6) @(posedge hclk);
    @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic reset_fabric();
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (6) @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  // SEQUENCE
  initial begin
    automatic int symbols = 2;
    automatic int failed = 0;
    logic [31:0] data;
    void'($value$plusargs("symbols=%d", symbols));

    reset_both();
    checking = 1'b1;
    $display("reset x: resets released at %0.1f ns, checking from here", $realtime);

    read_all_registers();
    wait_core_ready();
    read_all_registers();
    write_reg(ADDR_IRQ_ENABLE, 32'hF);
    load_sram9();
    write_reg(ADDR_THRESHOLD, 32'h100);
    write_reg(ADDR_WSHIFT, 32'h3210);
    write_reg(ADDR_CTRL, 32'h1);
    wait_core_ready();

    fork
      send_symbols(symbols, 8);
      repeat (symbols * 4) begin
        repeat (SETS * SET_SPACING / 8) @(posedge hclk);
        read_all_registers();
      end
    join
    read_all_registers();
    write_reg(ADDR_STATUS, 32'hF);

    reset_core();
    wait_core_ready();
    read_all_registers();
    reset_fabric();
    read_all_registers();
    repeat (20) @(posedge hclk);
    checking = 1'b0;

    // RESULTS
    // A run that never saw irq high, a wait state or a completed read has not exercised what
    // it checks, so it fails too.
    for (int index = 0; index < 5; index++) begin
      $display("reset x: %s: %0d samples, %0d unknown", names[index], sampled[index], unknown[index]);
      if (unknown[index] != 0 || sampled[index] == 0) failed++;
    end
    $display("reset x: irq high %0d, rpt_valid high %0d, wait states %0d, bus failures %0d",
             irq_high, rpt_high, wait_states, bus_failures);
    $display("signals: %0d passed, %0d failed", 5 - failed, failed);
    if (irq_high == 0 || wait_states == 0 || bus_failures != 0) begin
      $error("reset x: the run did not exercise irq, wait states and every transfer");
    end
    if (failed != 0) $error("reset x: %0d control outputs unknown or never sampled", failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #50ms;
    $fatal(1, "reset x: watchdog expired");
  end

endmodule
