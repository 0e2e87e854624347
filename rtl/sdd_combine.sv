// Combining array: weighted sums of the last pass's correlations into the 32 metrics.
module sdd_combine #(
  parameter int LANES = 8,
  parameter int EPL = (96 + LANES - 1) / LANES
) (
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // READOUT
  input  logic                   readout_valid,
  input  logic [7:0]             readout_slot,
  input  logic                   readout_overwrite,
  input  logic [LANES*32-1:0]    readout_data,

  // WEIGHTS, ALIGNED WITH THE READOUT REGISTER
  input  logic [LANES*6-1:0]     weights,

  // METRICS
  output logic [32*28-1:0]       metrics,
  output logic                   metrics_valid
);

  localparam logic [7:0] LAST_SLOT = 8'(16 * EPL - 1);

  logic take;

  logic readout_stage_valid;
  logic partial_stage_valid;
  logic product_stage_valid;
  logic tree_stage_valid;

  logic readout_stage_first;
  logic partial_stage_first;
  logic product_stage_first;
  logic tree_stage_first;

  logic readout_stage_last;
  logic partial_stage_last;
  logic product_stage_last;
  logic tree_stage_last;

  logic readout_clk;
  logic partial_clk;
  logic product_clk;
  logic tree_clk;
  logic accumulate_clk;

  logic        [LANES*32-1:0] readout_register;
  logic signed [18:0]         partial_low [LANES][2];     // correlation x weight bits 2:0
  logic signed [18:0]         partial_high [LANES][2];    // correlation x weight bits 5:3
  logic signed [21:0]         product [LANES][2];
  logic signed [24:0]         tree_sum [2];
  logic signed [24:0]         tree [2];
  logic        [27:0]         accumulator [16][2];        // rotates by one pair a slot

  // STAGE CONTROL
  // Electrode 0 of a pass starts every pair afresh, which clears the accumulators.
  assign take = readout_valid & ~readout_overwrite;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      readout_stage_valid <= 1'b0;
      partial_stage_valid <= 1'b0;
      product_stage_valid <= 1'b0;
      tree_stage_valid <= 1'b0;
      readout_stage_first <= 1'b0;
      partial_stage_first <= 1'b0;
      product_stage_first <= 1'b0;
      tree_stage_first <= 1'b0;
      readout_stage_last <= 1'b0;
      partial_stage_last <= 1'b0;
      product_stage_last <= 1'b0;
      tree_stage_last <= 1'b0;
      metrics_valid <= 1'b0;
    end else begin
      readout_stage_valid <= take;
      partial_stage_valid <= readout_stage_valid;
      product_stage_valid <= partial_stage_valid;
      tree_stage_valid <= product_stage_valid;
      readout_stage_first <= readout_slot[7:4] == 4'd0;
      partial_stage_first <= readout_stage_first;
      product_stage_first <= partial_stage_first;
      tree_stage_first <= product_stage_first;
      readout_stage_last <= readout_slot == LAST_SLOT;
      partial_stage_last <= readout_stage_last;
      product_stage_last <= partial_stage_last;
      tree_stage_last <= product_stage_last;
      metrics_valid <= tree_stage_valid & tree_stage_last;
    end
  end

  // CLOCK GATES
  sdd_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  sdd_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (readout_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  sdd_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  sdd_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (product_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  sdd_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (tree_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // READOUT REGISTER
  always_ff @(posedge readout_clk) begin
    readout_register <= readout_data;
  end

  // MULTIPLY, FIRST STAGE
  // The 6-bit weight is split in two 3-bit halves so that each stage adds only three rows.
  always_ff @(posedge partial_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int half = 0; half < 2; half++) begin
        partial_low[lane][half] <= 19'(signed'(readout_register[32*lane+16*half +: 16]))
                                   * signed'({16'd0, weights[6*lane +: 3]});
        partial_high[lane][half] <= 19'(signed'(readout_register[32*lane+16*half +: 16]))
                                    * signed'({16'd0, weights[6*lane+3 +: 3]});
      end
    end
  end

  // MULTIPLY, SECOND STAGE
  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int half = 0; half < 2; half++) begin
        product[lane][half] <= 22'(partial_low[lane][half]) + (22'(partial_high[lane][half]) <<< 3);
      end
    end
  end

  // ADDER TREES
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      tree_sum[half] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        tree_sum[half] = tree_sum[half] + 25'(product[lane][half]);
      end
    end
  end

  always_ff @(posedge tree_clk) begin
    tree <= tree_sum;
  end

  // ACCUMULATORS
  // Slots come in pair order, so the head of the ring always holds the pair of the incoming sum.
  always_ff @(posedge accumulate_clk) begin
    for (int pair = 0; pair < 15; pair++) begin
      accumulator[pair] <= accumulator[pair + 1];
    end
    for (int half = 0; half < 2; half++) begin
      accumulator[15][half] <= (tree_stage_first ? 28'd0 : accumulator[0][half]) + 28'(tree[half]);
    end
  end

  // METRICS
  always_comb begin
    for (int pair = 0; pair < 16; pair++) begin
      for (int half = 0; half < 2; half++) begin
        metrics[28*(2*pair+half) +: 28] = accumulator[pair][half];
      end
    end
  end

  // CHECKS
  // The ring stays aligned only if every last pass streams its slots in order from slot 0.
  readout_in_order: assert property (@(posedge clk) disable iff (!core_rst_n)
    take && readout_slot != 8'd0 |-> $past(take) && readout_slot == $past(readout_slot) + 8'd1);

  readout_whole_pass: assert property (@(posedge clk) disable iff (!core_rst_n)
    $past(take) && $past(readout_slot) != LAST_SLOT |-> take);

endmodule
