// Host interface and core reset synchronizer with the internal signals that the properties watch.
module sdd_ahb_probe (
  // FABRIC SIDE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        core_rst_n,
  output logic        cfg_request,
  output logic        cfg_hold_enable,
  output logic [31:0] cfg_hold_threshold,
  output logic [15:0] cfg_hold_wshift,
  input  logic        cfg_taken,
  output logic        acc_request,
  output logic        acc_write,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  output logic [3:0]  acc_mask,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error,
  input  logic [3:0]  events,

  // PROBES
  output logic        core_take,
  output logic        core_ready,
  output logic        acc_req,
  output logic        acc_hold_write,
  output logic [9:0]  acc_hold_addr,
  output logic [3:0]  acc_hold_mask,
  output logic [31:0] acc_hold_wdata,
  output logic        acc_ack_okay,
  output logic [31:0] read_hold_data,
  output logic        cfg_req,
  output logic        cfg_load,
  output logic [4:0]  status_events,
  output logic [3:0]  event_arm,
  output logic [17:0] inner
);

  logic cfg_disable_waiting;

  sdd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  sdd_ahb u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hready              (hready),
    .hwdata              (hwdata),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .irq                 (irq),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (1'b0),
    .cfg_request         (cfg_request),
    .cfg_hold_enable     (cfg_hold_enable),
    .cfg_hold_threshold  (cfg_hold_threshold),
    .cfg_hold_wshift     (cfg_hold_wshift),
    .cfg_disable_waiting (cfg_disable_waiting),
    .cfg_taken           (cfg_taken),
    .acc_request         (acc_request),
    .acc_write           (acc_write),
    .acc_addr            (acc_addr),
    .acc_wdata           (acc_wdata),
    .acc_mask            (acc_mask),
    .acc_done            (acc_done),
    .acc_rdata           (acc_rdata),
    .acc_error           (acc_error),
    .ev_set_dropped      (events[0]),
    .ev_symbol_lost      (events[1]),
    .ev_report_dropped   (events[2]),
    .ev_symbol_done      (events[3])
  );

  // PROBES
  assign core_take = u_ahb.core_take;
  assign core_ready = u_ahb.core_ready;
  assign acc_req = u_ahb.acc_req;
  assign acc_hold_write = u_ahb.acc_hold_write;
  assign acc_hold_addr = u_ahb.acc_hold_addr;
  assign acc_hold_mask = u_ahb.acc_hold_mask;
  assign acc_hold_wdata = u_ahb.acc_hold_wdata;
  assign acc_ack_okay = u_ahb.acc_ack_okay;
  assign read_hold_data = u_ahb.read_hold_data;
  assign cfg_req = u_ahb.cfg_req;
  assign cfg_load = u_ahb.cfg_load;
  assign status_events = u_ahb.status_events;
  assign event_arm = u_ahb.event_arm;

  // TRACE
  assign inner = {u_ahb.host_state, u_ahb.acc_request_sync, u_ahb.acc_busy, u_ahb.acc_orphan,
                  u_ahb.acc_answered, u_ahb.acc_ack_okay, u_ahb.acc_ack_error, u_ahb.acc_ack_sync,
                  u_ahb.event_toggle[0], u_ahb.event_sync[0], u_ahb.event_sync_late[0],
                  u_ahb.event_seen[0], u_ahb.cfg_request_sync, u_ahb.cfg_ack, u_ahb.cfg_ack_sync,
                  u_ahb.cfg_dirty};

endmodule
