// Two-flop synchronizer whose first stage may resolve late.
module sdd_sync #(
  parameter WIDTH = 1,
  parameter RESET_VALUE = 1'b0
) (
  input                  clk,
  input                  rst_n,
  input      [WIDTH-1:0] async_in,
  output reg [WIDTH-1:0] sync_out
);

  reg  [WIDTH-1:0] stage1;
  reg  [WIDTH-1:0] previous;
  wire [WIDTH-1:0] late;            // left undriven, so free at every step
  wire [WIDTH-1:0] sample;

  // A bit whose input changed in the step before the capturing edge may take the old value.
  always @($global_clock) previous <= async_in;

  assign sample = (late & previous) | (~late & async_in);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= {WIDTH{RESET_VALUE}};
      sync_out <= {WIDTH{RESET_VALUE}};
    end else begin
      stage1 <= sample;
      sync_out <= stage1;
    end
  end

endmodule
