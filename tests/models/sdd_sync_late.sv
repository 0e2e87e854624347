// Two-flop synchronizer whose first stage may resolve late, for crossing races in simulation.
`timescale 1ns / 1ps

package sdd_sync_late_pkg;
  real window_ns = 0.5;
  int  policy = 0;  // 0 late, 1 early, 2 random
  int  in_window = 0;
  int  late = 0;
  bit  configured = 1'b0;

  function automatic void configure();
    string name;
    int seed;
    if (configured) return;
    configured = 1'b1;
    void'($value$plusargs("meta_window_ns=%f", window_ns));
    if ($value$plusargs("meta_policy=%s", name)) begin
      case (name)
        "late":   policy = 0;
        "early":  policy = 1;
        "random": policy = 2;
        default:  $fatal(1, "sdd_sync model: unknown +meta_policy=%s", name);
      endcase
    end
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("sdd_sync model: window %0.3f ns, policy %s", window_ns,
             policy == 0 ? "late" : policy == 1 ? "early" : "random");
  endfunction

  // Returns 1 when a first stage takes the old value.
  function automatic bit resolve_late();
    bit keep_old;
    in_window++;
    case (policy)
      0:       keep_old = 1'b1;
      1:       keep_old = 1'b0;
      default: keep_old = $urandom_range(1, 0);
    endcase
    if (keep_old) late++;
    return keep_old;
  endfunction

  function automatic void report();
    $display("sdd_sync model: %0d first-stage samples inside the window, %0d resolved late",
             in_window, late);
  endfunction
endpackage

module sdd_sync #(
  parameter int   WIDTH = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] previous;  // value before the last change, bit by bit
  realtime          changed_at [WIDTH];

  initial begin
    sdd_sync_late_pkg::configure();
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) changed_at[bit_index] = -1.0e9;
  end

  // CHANGE TIMES
  // A change that lands on the edge's own time step is not counted, because the simulator has
  // then already ordered it against the edge.
  logic [WIDTH-1:0] last_value;

  always @(async_in) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (async_in[bit_index] !== last_value[bit_index]) begin
        if ($realtime - changed_at[bit_index] >= sdd_sync_late_pkg::window_ns) begin
          previous[bit_index] = last_value[bit_index];
        end
        changed_at[bit_index] = $realtime;
      end
    end
    last_value = async_in;
  end

  // STAGES
  // A plain always block, because every instance counts into the package.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= {WIDTH{RESET_VALUE}};
      sync_out <= {WIDTH{RESET_VALUE}};
    end else begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if ($realtime - changed_at[bit_index] > 0.0
            && $realtime - changed_at[bit_index] < sdd_sync_late_pkg::window_ns
            && sdd_sync_late_pkg::resolve_late()) begin
          stage1[bit_index] <= previous[bit_index];
        end else begin
          stage1[bit_index] <= async_in[bit_index];
        end
      end
      sync_out <= stage1;
    end
  end

endmodule
