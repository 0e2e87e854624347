// Correlator lane: adds its sample to the two correlations of a word and writes the word back.
module sdd_lane (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // READ STAGE
  input  logic        read_enable,
  input  logic [7:0]  read_slot,

  // ADD STAGE
  input  logic        clock_enable,      // one cycle ahead of the datapath clock
  input  logic [1:0]  chips,             // bit 0 on time, bit 1 late, 1 for -1
  input  logic [7:0]  sample,
  input  logic        overwrite,

  // WRITE STAGE
  input  logic        write_enable,
  input  logic [7:0]  write_slot,
  input  logic        output_enable,
  input  logic        output_old,        // output takes the word read, not the sum

  output logic [31:0] out_data
);

  // CONTROL REGISTERS
  logic       read_en_q;
  logic [7:0] read_addr_q;
  logic       write_en_q;
  logic [7:0] write_addr_q;
  logic       output_en_q;
  logic       output_old_q;
  logic       active_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_en_q <= 1'b0;
      read_addr_q <= '0;
      write_en_q <= 1'b0;
      write_addr_q <= '0;
      output_en_q <= 1'b0;
      output_old_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      read_en_q <= read_enable;
      read_addr_q <= read_slot;
      write_en_q <= write_enable;
      write_addr_q <= write_slot;
      output_en_q <= output_enable;
      output_old_q <= output_old;
      active_q <= clock_enable;
    end
  end

  // CORRELATION MEMORY
  logic [31:0] read_data;
  logic [31:0] sum_q;

  sdd_sram_256x32 u_sram (
    .clk     (clk),
    .wr_en   (write_en_q),
    .wr_mask (4'b1111),
    .wr_addr (write_addr_q),
    .wr_data (sum_q),
    .rd_en   (read_en_q),
    .rd_addr (read_addr_q),
    .rd_data (read_data)
  );

  // DATAPATH CLOCK
  logic datapath_clk;

  sdd_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (active_q),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // CAPTURE AND ADD
  // The read data leaves the macro after the falling edge, so the capture register takes it with no logic.
  logic [31:0] capture_q;
  logic [31:0] held_q;
  logic [1:0]  chips_q;
  logic [7:0]  sample_q;
  logic        overwrite_q;

  always_ff @(posedge datapath_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overwrite_q <= 1'b0;
    end else begin
      overwrite_q <= overwrite;
    end
  end

  logic [15:0] sample_wide;
  logic [15:0] ontime_term;
  logic [15:0] late_term;
  logic [15:0] ontime_base;
  logic [15:0] late_base;

  assign sample_wide = {{8{sample_q[7]}}, sample_q};
  assign ontime_term = chips_q[0] ? ~sample_wide : sample_wide;
  assign late_term = chips_q[1] ? ~sample_wide : sample_wide;
  assign ontime_base = overwrite_q ? 16'd0 : capture_q[15:0];
  assign late_base = overwrite_q ? 16'd0 : capture_q[31:16];

  always_ff @(posedge datapath_clk) begin
    capture_q <= read_data;
    chips_q <= chips;
    sample_q <= sample;
    held_q <= capture_q;
    sum_q[15:0] <= ontime_base + ontime_term + 16'(chips_q[0]);
    sum_q[31:16] <= late_base + late_term + 16'(chips_q[1]);
  end

  // OUTPUT REGISTER
  logic output_clk;

  sdd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_en_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= output_old_q ? held_q : sum_q;
  end

  // CHECKS
  // The macro returns unknown data for a read of the word written in the same cycle.
  read_meets_write: assert property (
    @(posedge clk) disable iff (!core_rst_n)
    !(read_en_q && write_en_q && read_addr_q == write_addr_q)
  );

endmodule
