// Stylus downlink decoder: top level.
module sdd #(
  parameter int LANES = 8
) (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // SAMPLE BUS
  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic         smp_sym,
  input  logic [127:0] smp_data,

  // FABRIC CLOCK AND RESET
  input  logic         hclk,
  input  logic         hresetn,

  // AHB-LITE SLAVE
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // REPORTS
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,

  // INTERRUPT
  output logic         irq,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int EPL = (96 + LANES - 1) / LANES;

  // CORE RESET
  (* keep *) logic core_rst_n;          // kept for the respin, which taps it

  sdd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // INTERCONNECT
  logic                 accept;
  logic [1:0]           half_release;
  logic                 read_valid;
  logic                 read_half;
  logic [3:0]           read_electrode;
  logic                 set_start;
  logic                 set_start_half;
  logic                 set_commit;
  logic                 set_commit_half;
  logic [6:0]           set_commit_index;
  logic                 symbol_start;
  logic [1:0]           drop_count;
  logic                 drop_last;
  logic [LANES*8-1:0]   lane_sample;

  logic [6:0]           code_index;
  logic                 code_load;
  logic [31:0]          chips;
  logic [27:0]          timings;

  logic                 lane_read;
  logic [7:0]           lane_read_slot;
  logic                 lane_clock;
  logic [1:0]           lane_chips;
  logic                 lane_overwrite;
  logic                 lane_write;
  logic [7:0]           lane_write_slot;
  logic                 lane_output;
  logic                 lane_output_old;

  logic                 pass_start;
  logic                 pass_overwrite;
  logic                 pass_last;
  logic                 wpos_run;
  logic                 readout_valid;
  logic [7:0]           readout_slot;
  logic                 readout_overwrite;
  logic [LANES*32-1:0]  readout_data;

  logic                 cfg_request;
  logic                 cfg_hold_enable;
  logic [31:0]          cfg_hold_threshold;
  logic [15:0]          cfg_hold_wshift;
  logic                 cfg_disable_waiting;
  logic                 cfg_taken;
  logic                 cfg_enable;
  logic [31:0]          cfg_threshold;
  logic [15:0]          cfg_wshift;
  logic                 enable_load;
  logic                 load_done;
  logic                 run_active;
  logic                 timing_load;
  logic [27:0]          timing_load_value;

  logic [LANES*6-1:0]   combine_weights;
  logic [32*28-1:0]     metrics;
  logic                 metrics_valid;

  logic [15:0]          ws;
  logic                 factor_load;
  logic [143:0]         factors;
  logic                 factors_ready;
  logic                 timing_write;
  logic [1:0]           timing_pen;
  logic [6:0]           timing_value;
  logic                 decide_done;
  logic [7:0]           dec_shift;
  logic [3:0]           dec_late;
  logic [3:0]           dec_present;
  logic [7:0]           dec_slip;
  logic [111:0]         dec_metric;

  logic                 centroids_valid;
  logic [39:0]          centroid_row;
  logic [39:0]          centroid_col;
  logic                 reports_discard;

  logic                 ev_set_dropped;
  logic                 ev_symbol_lost;
  logic                 ev_report_dropped;
  logic                 ev_symbol_done;

  // SAMPLE INGRESS
  sdd_ingress #(
    .LANES (LANES),
    .EPL   (EPL)
  ) u_ingress (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .smp_first        (smp_first),
    .smp_sym          (smp_sym),
    .smp_data         (smp_data),
    .accept           (accept),
    .half_release     (half_release),
    .read_valid       (read_valid),
    .read_half        (read_half),
    .read_electrode   (read_electrode),
    .set_start        (set_start),
    .set_start_half   (set_start_half),
    .set_commit       (set_commit),
    .set_commit_half  (set_commit_half),
    .set_commit_index (set_commit_index),
    .symbol_start     (symbol_start),
    .drop_count       (drop_count),
    .drop_last        (drop_last),
    .lane_sample      (lane_sample)
  );

  // HOST ACCESS ROUTING
  // The SRAM 9 window (0x400 to 0x7FC) goes to the weight and position unit, core registers to the sequencer.
  logic        acc_request;
  logic        acc_write;
  logic [9:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [3:0]  acc_mask;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_error;
  logic        acc_window;
  logic        seq_acc_done;
  logic [31:0] seq_acc_rdata;
  logic        wpos_acc_done;
  logic [31:0] wpos_acc_rdata;
  logic        wpos_acc_error;

  assign acc_window = acc_addr[9:8] == 2'b01;
  assign acc_done = seq_acc_done | wpos_acc_done;
  assign acc_rdata = seq_acc_rdata | wpos_acc_rdata;
  assign acc_error = wpos_acc_error;

  // SEQUENCER
  sdd_seq #(
    .LANES (LANES),
    .EPL   (EPL)
  ) u_seq (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .accept             (accept),
    .half_release       (half_release),
    .read_valid         (read_valid),
    .read_half          (read_half),
    .read_electrode     (read_electrode),
    .set_start          (set_start),
    .set_start_half     (set_start_half),
    .set_commit         (set_commit),
    .set_commit_half    (set_commit_half),
    .set_commit_index   (set_commit_index),
    .symbol_start       (symbol_start),
    .drop_count         (drop_count),
    .drop_last          (drop_last),
    .code_index         (code_index),
    .code_load          (code_load),
    .chips              (chips),
    .lane_read          (lane_read),
    .lane_read_slot     (lane_read_slot),
    .lane_clock         (lane_clock),
    .lane_chips         (lane_chips),
    .lane_overwrite     (lane_overwrite),
    .lane_write         (lane_write),
    .lane_write_slot    (lane_write_slot),
    .lane_output        (lane_output),
    .lane_output_old    (lane_output_old),
    .pass_start         (pass_start),
    .pass_overwrite     (pass_overwrite),
    .pass_last          (pass_last),
    .wpos_run           (wpos_run),
    .readout_valid      (readout_valid),
    .readout_slot       (readout_slot),
    .readout_overwrite  (readout_overwrite),
    .decide_done        (decide_done),
    .run_active         (run_active),
    .reports_discard    (reports_discard),
    .cfg_request        (cfg_request),
    .cfg_hold_enable    (cfg_hold_enable),
    .cfg_hold_threshold (cfg_hold_threshold),
    .cfg_hold_wshift    (cfg_hold_wshift),
    .cfg_disable_waiting (cfg_disable_waiting),
    .cfg_taken          (cfg_taken),
    .cfg_enable         (cfg_enable),
    .cfg_threshold      (cfg_threshold),
    .cfg_wshift         (cfg_wshift),
    .enable_load        (enable_load),
    .load_done          (load_done),
    .ev_report_dropped  (ev_report_dropped),
    .ev_set_dropped     (ev_set_dropped),
    .ev_symbol_lost     (ev_symbol_lost),
    .ev_symbol_done     (ev_symbol_done),
    .acc_request        (acc_request & ~acc_window),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_mask           (acc_mask),
    .acc_done           (seq_acc_done),
    .acc_rdata          (seq_acc_rdata)
  );

  // CODE GENERATORS
  for (genvar a = 0; a < 4; a++) begin : g_codegen
    sdd_codegen #(
      .PEN (a)
    ) u_codegen (
      .clk               (clk),
      .core_rst_n        (core_rst_n),
      .code_index        (code_index),
      .code_load         (code_load),
      .timing_write      (timing_write),
      .timing_pen        (timing_pen),
      .timing_value      (timing_value),
      .timing_load       (timing_load),
      .timing_load_value (timing_load_value[7*a +: 7]),
      .timing            (timings[7*a +: 7]),
      .chips             (chips[8*a +: 8])
    );
  end

  // CORRELATOR LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sdd_lane u_lane (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .read_enable   (lane_read),
      .read_slot     (lane_read_slot),
      .clock_enable  (lane_clock),
      .chips         (lane_chips),
      .sample        (lane_sample[8*lane +: 8]),
      .overwrite     (lane_overwrite),
      .write_enable  (lane_write),
      .write_slot    (lane_write_slot),
      .output_enable (lane_output),
      .output_old    (lane_output_old),
      .out_data      (readout_data[32*lane +: 32])
    );
  end

  // COMBINING ARRAY
  sdd_combine #(
    .LANES (LANES),
    .EPL   (EPL)
  ) u_combine (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .readout_valid     (readout_valid),
    .readout_slot      (readout_slot),
    .readout_overwrite (readout_overwrite),
    .readout_data      (readout_data),
    .weights           (combine_weights),
    .metrics           (metrics),
    .metrics_valid     (metrics_valid)
  );

  // DECISION UNIT
  sdd_decide u_decide (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .start         (metrics_valid),
    .metrics       (metrics),
    .timings       (timings),
    .ws            (ws),
    .threshold     (cfg_threshold),
    .factor_load   (factor_load),
    .factors       (factors),
    .factors_ready (factors_ready),
    .timing_write  (timing_write),
    .timing_pen    (timing_pen),
    .timing_value  (timing_value),
    .done          (decide_done),
    .dec_shift     (dec_shift),
    .dec_late      (dec_late),
    .dec_present   (dec_present),
    .dec_slip      (dec_slip),
    .dec_metric    (dec_metric)
  );

  // WEIGHT AND POSITION UNIT
  sdd_wpos #(
    .LANES (LANES),
    .EPL   (EPL)
  ) u_wpos (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_overwrite    (pass_overwrite),
    .pass_last         (pass_last),
    .wpos_run          (wpos_run),
    .cfg_enable        (cfg_enable),
    .cfg_wshift        (cfg_wshift),
    .enable_load       (enable_load),
    .load_done         (load_done),
    .run_active        (run_active),
    .timing_load       (timing_load),
    .timing_load_value (timing_load_value),
    .readout_valid     (readout_valid),
    .readout_slot      (readout_slot),
    .readout_overwrite (readout_overwrite),
    .readout_data      (readout_data),
    .combine_weights   (combine_weights),
    .dec_shift         (dec_shift),
    .dec_late          (dec_late),
    .timing_write      (timing_write),
    .timing_pen        (timing_pen),
    .timing_value      (timing_value),
    .decide_done       (decide_done),
    .ws                (ws),
    .factor_load       (factor_load),
    .factors           (factors),
    .factors_ready     (factors_ready),
    .centroids_valid   (centroids_valid),
    .centroid_row      (centroid_row),
    .centroid_col      (centroid_col),
    .acc_request       (acc_request & acc_window),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_mask          (acc_mask),
    .acc_done          (wpos_acc_done),
    .acc_rdata         (wpos_acc_rdata),
    .acc_error         (wpos_acc_error)
  );

  // REPORT UNIT
  sdd_report u_report (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .cfg_enable        (cfg_enable),
    .decide_done       (decide_done),
    .ev_symbol_lost    (ev_symbol_lost),
    .dec_shift         (dec_shift),
    .dec_late          (dec_late),
    .dec_present       (dec_present),
    .dec_slip          (dec_slip),
    .dec_metric        (dec_metric),
    .ws                (ws),
    .centroids_valid   (centroids_valid),
    .centroid_row      (centroid_row),
    .centroid_col      (centroid_col),
    .reports_discard   (reports_discard),
    .rpt_valid         (rpt_valid),
    .rpt_ready         (rpt_ready),
    .rpt_data          (rpt_data),
    .ev_report_dropped (ev_report_dropped)
  );

  // HOST INTERFACE
  sdd_ahb #(
    .LANES (LANES)
  ) u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hready             (hready),
    .hwdata             (hwdata),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .irq                (irq),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .cfg_request        (cfg_request),
    .cfg_hold_enable    (cfg_hold_enable),
    .cfg_hold_threshold (cfg_hold_threshold),
    .cfg_hold_wshift    (cfg_hold_wshift),
    .cfg_disable_waiting (cfg_disable_waiting),
    .cfg_taken          (cfg_taken),
    .acc_request        (acc_request),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_mask           (acc_mask),
    .acc_done           (acc_done),
    .acc_rdata          (acc_rdata),
    .acc_error          (acc_error),
    .ev_set_dropped     (ev_set_dropped),
    .ev_symbol_lost     (ev_symbol_lost),
    .ev_report_dropped  (ev_report_dropped),
    .ev_symbol_done     (ev_symbol_done)
  );

endmodule
