// Sample ingress: frames the sample bus into sets, holds two sets and serves each lane its sample.
module sdd_ingress #(
  parameter int LANES = 8,
  parameter int EPL = (96 + LANES - 1) / LANES
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // SAMPLE BUS
  input  logic                 smp_valid,
  input  logic                 smp_first,
  input  logic                 smp_sym,
  input  logic [127:0]         smp_data,

  // SEQUENCER CONTROL
  input  logic                 accept,           // low discards every set and frees the store
  input  logic [1:0]           half_release,     // pass has read the half
  input  logic                 read_valid,
  input  logic                 read_half,
  input  logic [3:0]           read_electrode,

  // FRAMING EVENTS
  output logic                 set_start,        // first beat taken into a half
  output logic                 set_start_half,
  output logic                 set_commit,
  output logic                 set_commit_half,
  output logic [6:0]           set_commit_index,
  output logic                 symbol_start,
  output logic [1:0]           drop_count,
  output logic                 drop_last,        // a dropped set had index 125

  output logic [LANES*8-1:0]   lane_sample
);

  localparam logic [6:0] LAST_INDEX = 7'd125;
  localparam logic [6:0] BEYOND_INDEX = 7'd126;

  // PIN REGISTERS
  logic         valid_q;
  logic         first_q;
  logic         sym_q;
  logic [127:0] data_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      sym_q <= 1'b0;
    end else begin
      valid_q <= smp_valid;
      first_q <= smp_first;
      sym_q <= smp_sym;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= smp_data;
  end

  // FRAMING STATE
  logic       receiving;         // beats 1 to 5 of a set taken
  logic       complete;          // six beats taken, commit waits one cycle
  logic [2:0] beat;              // next beat of the set
  logic       current_half;
  logic [6:0] current_index;
  logic       symbol_seen;
  logic [6:0] arrival_index;
  logic [1:0] half_busy;

  logic beat_first;
  logic beat_next;
  logic drop_short;
  logic drop_early;
  logic drop_long;
  logic commit;
  logic current_dropped;

  assign beat_first = valid_q & first_q;
  assign beat_next = valid_q & ~first_q;
  assign drop_short = receiving & ~valid_q;
  assign drop_early = receiving & beat_first;
  assign drop_long = complete & beat_next;
  assign commit = complete & ~beat_next;
  assign current_dropped = drop_short | drop_early | drop_long;

  // NEW SET
  logic       new_in_symbol;
  logic [6:0] new_index;
  logic [1:0] half_free;
  logic       new_half;
  logic       new_beyond;
  logic       new_overrun;
  logic       new_taken;
  logic       new_dropped;

  assign new_in_symbol = beat_first & (sym_q | symbol_seen);
  assign new_index = sym_q ? 7'd0 : (arrival_index == BEYOND_INDEX ? BEYOND_INDEX : arrival_index + 7'd1);

  // A half frees at once when the set in it is dropped by this first beat.
  for (genvar h = 0; h < 2; h++) begin : g_free
    assign half_free[h] = ~half_busy[h] | half_release[h] | (drop_early & (current_half == 1'(h)));
  end

  assign new_half = ~half_free[0];
  assign new_beyond = new_index == BEYOND_INDEX;
  assign new_overrun = half_free == 2'b00;
  assign new_taken = new_in_symbol & ~new_beyond & ~new_overrun;
  assign new_dropped = new_in_symbol & (new_beyond | new_overrun);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      receiving <= 1'b0;
      complete <= 1'b0;
      beat <= '0;
      current_half <= 1'b0;
      current_index <= '0;
      symbol_seen <= 1'b0;
      arrival_index <= '0;
      half_busy <= '0;
    end else if (!accept) begin
      receiving <= 1'b0;
      complete <= 1'b0;
      symbol_seen <= 1'b0;
      half_busy <= '0;
    end else begin
      if (new_in_symbol) begin
        symbol_seen <= 1'b1;
        arrival_index <= new_index;
      end

      if (new_taken) begin
        receiving <= 1'b1;
        complete <= 1'b0;
        beat <= 3'd1;
        current_half <= new_half;
        current_index <= new_index;
      end else if (receiving && beat_next) begin
        receiving <= beat != 3'd5;
        complete <= beat == 3'd5;
        beat <= beat + 3'd1;
      end else begin
        receiving <= 1'b0;
        complete <= 1'b0;
      end

      for (int h = 0; h < 2; h++) begin
        if (new_taken && new_half == 1'(h)) begin
          half_busy[h] <= 1'b1;
        end else if (half_release[h] || (current_dropped && current_half == 1'(h))) begin
          half_busy[h] <= 1'b0;
        end
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      set_start <= 1'b0;
      set_start_half <= 1'b0;
      set_commit <= 1'b0;
      set_commit_half <= 1'b0;
      set_commit_index <= '0;
      symbol_start <= 1'b0;
      drop_count <= '0;
      drop_last <= 1'b0;
    end else begin
      set_start <= accept & new_taken;
      set_start_half <= new_half;
      set_commit <= accept & commit;
      set_commit_half <= current_half;
      set_commit_index <= current_index;
      symbol_start <= accept & beat_first & sym_q;
      drop_count <= accept ? 2'(current_dropped) + 2'(new_dropped) : 2'd0;
      drop_last <= accept & ((current_dropped & current_index == LAST_INDEX) | (new_dropped & new_index == LAST_INDEX));
    end
  end

  // SAMPLE STORE
  // Each beat of each half has its own clock, so a beat's write needs no enable.
  logic [1:0][767:0] store;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar b = 0; b < 6; b++) begin : g_beat
      logic         write_enable;
      logic         store_clk;
      logic [127:0] beat_data;

      assign write_enable = (new_taken & new_half == 1'(h) & b == 0)
                          | (receiving & beat_next & current_half == 1'(h) & beat == 3'(b));

      sdd_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
      );

      always_ff @(posedge store_clk) begin
        beat_data <= data_q;
      end

      assign store[h][128*b +: 128] = beat_data;
    end
  end

  // LANE SAMPLES
  logic sample_clk;

  sdd_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  // Electrodes beyond 95 read 0.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0][127:0] row;
    logic [7:0]        pick;

    for (genvar h = 0; h < 2; h++) begin : g_row
      for (genvar e = 0; e < 16; e++) begin : g_electrode
        if (e < EPL && lane * EPL + e < 96) begin : g_sample
          assign row[h][8*e +: 8] = store[h][8*(lane*EPL + e) +: 8];
        end else begin : g_zero
          assign row[h][8*e +: 8] = 8'd0;
        end
      end
    end

    assign pick = row[read_half][8*read_electrode +: 8];

    always_ff @(posedge sample_clk) begin
      lane_sample[8*lane +: 8] <= pick;
    end
  end

endmodule
