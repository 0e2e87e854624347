// Reset of a unit that obeys the specification's rule: held low for at least three cycles of both clocks.
module sdd_reset_rule (
  input  logic clk,
  input  logic hclk,
  input  logic request_n,
  output logic rst_n
);

  logic [1:0] core_edges;
  logic [1:0] fabric_edges;

  // EDGES SINCE RELEASE
  always_ff @(posedge clk or negedge request_n) begin
    if (!request_n) begin
      core_edges <= 2'd0;
    end else if (core_edges != 2'd3) begin
      core_edges <= core_edges + 2'd1;
    end
  end

  always_ff @(posedge hclk or negedge request_n) begin
    if (!request_n) begin
      fabric_edges <= 2'd0;
    end else if (fabric_edges != 2'd3) begin
      fabric_edges <= fabric_edges + 2'd1;
    end
  end

  assign rst_n = request_n & (core_edges == 2'd3) & (fabric_edges == 2'd3);

endmodule
