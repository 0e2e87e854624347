// Code generator of one pen: holds its code timing and gives the eight hypothesis chips of a set.
module sdd_codegen #(
  parameter int PEN = 0
) (
  input  logic       clk,
  input  logic       core_rst_n,

  // SET OF THE NEXT PASS
  input  logic [6:0] code_index,
  input  logic       code_load,        // chips follow code_index, else held for the pass

  // TIMING UPDATES
  input  logic       timing_write,
  input  logic [1:0] timing_pen,
  input  logic [6:0] timing_value,
  input  logic       timing_load,
  input  logic [6:0] timing_load_value,

  output logic [6:0] timing,
  output logic [7:0] chips              // bit 2k+l: chip of shift k, lateness l, 1 for -1
);

  // CODE
  // Output bits of the 6-bit Fibonacci register from state 000001, chip i in bit i.
  localparam logic [62:0] CODE = 63'h7D59BB49C5E51841;

  // Index 63 is reached only from a timing above 125 and reads 0.
  function automatic logic [63:0] rotated_code(input int shift);
    logic [63:0] result;
    result = '0;
    for (int i = 0; i < 63; i++) begin
      result[i] = CODE[(i + shift) % 63];
    end
    return result;
  endfunction

  localparam logic [63:0] CODE_SHIFT0 = rotated_code(0);
  localparam logic [63:0] CODE_SHIFT1 = rotated_code(16);
  localparam logic [63:0] CODE_SHIFT2 = rotated_code(32);
  localparam logic [63:0] CODE_SHIFT3 = rotated_code(48);

  // TIMING
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timing <= '0;
    end else if (timing_load) begin
      timing <= timing_load_value;
    end else if (timing_write && timing_pen == 2'(PEN)) begin
      timing <= timing_value;
    end
  end

  // SAMPLE PHASE
  // base = (n - t) mod 126, and n - t + 126 equals n - t - 2 in seven bits.
  logic [7:0] difference;
  logic [6:0] base;
  logic [6:0] base_q;

  assign difference = {1'b0, code_index} - {1'b0, timing};
  assign base = difference[7] ? difference[6:0] - 7'd2 : difference[6:0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      base_q <= '0;
    end else begin
      base_q <= base;
    end
  end

  // CHIPS
  // The late chip index is (base - 1) mod 126 halved, the on-time one's predecessor for an even base.
  logic [5:0] ontime_index;
  logic [5:0] late_index;

  assign ontime_index = base_q[6:1];
  assign late_index = base_q[0] ? ontime_index : (ontime_index == 6'd0 ? 6'd62 : ontime_index - 6'd1);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      chips <= '0;
    end else if (code_load) begin
      chips[0] <= CODE_SHIFT0[ontime_index];
      chips[1] <= CODE_SHIFT0[late_index];
      chips[2] <= CODE_SHIFT1[ontime_index];
      chips[3] <= CODE_SHIFT1[late_index];
      chips[4] <= CODE_SHIFT2[ontime_index];
      chips[5] <= CODE_SHIFT2[late_index];
      chips[6] <= CODE_SHIFT3[ontime_index];
      chips[7] <= CODE_SHIFT3[late_index];
    end
  end

endmodule
