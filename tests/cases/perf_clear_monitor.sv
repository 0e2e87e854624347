// Watches stepping B's sequencer for a clear of PERF_DECISION in the cycle of a symbol end with a slip.
module perf_clear_monitor;

  logic met = 1'b0;
  int   meetings = 0;

  // SAMPLE BETWEEN EDGES
  // The sequencer's terms are read at the falling edge, where they are settled for the next
  // rising edge, and the outcome of a meeting one cycle later.
  always @(negedge sdd_tb.dut.u_seq.clk) begin
    if (met) begin
      meetings++;
      $display("perf clear monitor: clear met a slip at the symbol end (%0d), after it SLIP_SEEN %b, figure %0d",
               meetings, sdd_tb.dut.u_seq.slip_seen, sdd_tb.dut.u_seq.perf_decision);
    end
    met = sdd_tb.dut.u_seq.clear_perf_decision && sdd_tb.dut.u_seq.decide_done
       && sdd_tb.dut.u_seq.dec_slip != 8'd0;
  end

endmodule
