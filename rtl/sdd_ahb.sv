// Host interface: AHB-Lite slave, host registers and the crossings to the core clock domain.
module sdd_ahb #(
  parameter int LANES = 8
) (
  // FABRIC CLOCK AND RESET
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE SLAVE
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

  // CORE CLOCK AND RESET
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // CONFIGURATION TO THE CORE
  output logic        cfg_request,
  output logic        cfg_hold_enable,
  output logic [31:0] cfg_hold_threshold,
  output logic [15:0] cfg_hold_wshift,
  output logic        cfg_disable_waiting,
  input  logic        cfg_taken,

  // ACCESS TO THE CORE
  output logic        acc_request,
  output logic        acc_write,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  output logic [3:0]  acc_mask,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error,

  // CORE EVENTS
  input  logic        ev_set_dropped,
  input  logic        ev_symbol_lost,
  input  logic        ev_report_dropped,
  input  logic        ev_symbol_done
);

  // REGISTER SELECTS
  typedef enum logic [2:0] {
    SEL_NONE,
    SEL_ID,
    SEL_CTRL,
    SEL_THRESHOLD,
    SEL_WSHIFT,
    SEL_STATUS,
    SEL_IRQ_ENABLE,
    SEL_CORE
  } select_t;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WDATA,
    HOST_ARM,
    HOST_WAIT
  } host_state_t;

  localparam logic [31:0] ID_VALUE = {16'h5DD0, 8'h01, 8'(LANES)};

  // FABRIC DOMAIN SIGNALS
  host_state_t host_state;
  select_t     address_select;
  select_t     data_select;
  logic        data_write;
  logic [3:0]  data_mask;
  logic        hreadyout_q;
  logic        hresp_q;

  logic        core_reset_sync;
  logic        core_ready;

  logic        cfg_shadow_enable;
  logic [31:0] cfg_shadow_threshold;
  logic [15:0] cfg_shadow_wshift;
  logic        cfg_dirty;
  logic        cfg_loaded;
  logic        cfg_req;
  logic        cfg_ack_sync;
  logic        cfg_load;
  logic        cfg_hold_clk;

  logic [4:0]  status_events;
  logic [4:0]  irq_enable;
  logic [3:0]  event_sync;
  logic [3:0]  event_sync_late;
  logic [3:0]  event_seen;
  logic [3:0]  event_arm;
  logic [3:0]  event_arrive;

  logic        acc_req;
  logic        acc_hold_write;
  logic [9:0]  acc_hold_addr;
  logic [3:0]  acc_hold_mask;
  logic [31:0] acc_hold_wdata;
  logic [1:0]  acc_ack_sync;
  logic        acc_ack_okay_sync;
  logic        acc_ack_error_sync;
  logic [31:0] read_capture_data;
  logic        acc_hold_clk;
  logic        acc_wdata_clk;
  logic        read_capture_clk;

  // CORE DOMAIN SIGNALS
  logic        cfg_request_sync;
  logic        cfg_enable_sync;
  logic        cfg_ack;
  logic        acc_request_sync;
  logic        acc_busy;
  logic        acc_orphan;
  logic        acc_answered;
  logic        acc_ack_okay;
  logic        acc_ack_error;
  logic        acc_begin;
  logic        acc_answer;
  logic [31:0] read_hold_data;
  logic [3:0]  event_toggle;
  logic [3:0]  event_flip;
  logic [3:0]  event_flipped;
  logic [3:0]  event_flipped_late;
  logic        acc_capture_write;
  logic [9:0]  acc_capture_addr;
  logic [3:0]  acc_capture_mask;
  logic [31:0] acc_capture_wdata;
  logic        acc_capture_clk;
  logic        read_hold_clk;

  // FABRIC DOMAIN

  // ADDRESS PHASE
  logic        take;
  logic        core_space;
  logic [3:0]  lane_mask;
  logic        core_take;
  logic        size_word;

  assign take = hsel & hready & htrans[1];
  assign core_space = (haddr[11:4] == 8'h02) | (haddr[11:10] == 2'b01);
  assign core_take = (host_state == HOST_IDLE) & hreadyout_q & take & core_space & core_ready;

  always_comb begin
    address_select = SEL_NONE;
    if (haddr[11:5] == 7'd0) begin
      case (haddr[4:2])
        3'd0:    address_select = SEL_ID;
        3'd1:    address_select = SEL_CTRL;
        3'd2:    address_select = SEL_THRESHOLD;
        3'd3:    address_select = SEL_WSHIFT;
        3'd4:    address_select = SEL_STATUS;
        3'd5:    address_select = SEL_IRQ_ENABLE;
        default: address_select = SEL_NONE;
      endcase
    end
  end

  // Sizes of a word and wider write every lane.
  assign size_word = hsize[2] | hsize[1];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_mask[lane] = size_word | (hsize[0] & (haddr[1] == lane[1])) | (haddr[1:0] == lane[1:0]);
    end
  end

  // TRANSFER CONTROL
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      host_state <= HOST_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      data_select <= SEL_NONE;
      data_write <= 1'b0;
      data_mask <= 4'd0;
      acc_req <= 1'b0;
    end else begin
      data_select <= SEL_NONE;
      data_write <= 1'b0;
      case (host_state)
        // An ERROR response spends its first cycle here with hreadyout low.
        HOST_IDLE: begin
          hreadyout_q <= 1'b1;
          if (hreadyout_q) begin
            hresp_q <= 1'b0;
            if (take && core_space) begin
              hreadyout_q <= 1'b0;
              if (!core_ready) begin
                hresp_q <= 1'b1;
              end else if (hwrite) begin
                host_state <= HOST_WDATA;
              end else begin
                host_state <= HOST_ARM;
              end
            end else if (take) begin
              data_select <= address_select;
              data_write <= hwrite;
              data_mask <= lane_mask;
            end
          end
        end

        HOST_WDATA: begin
          if (!core_ready) begin
            hresp_q <= 1'b1;
            host_state <= HOST_IDLE;
          end else begin
            host_state <= HOST_ARM;
          end
        end

        // The previous handshake must have returned to zero before a new request.
        HOST_ARM: begin
          if (!core_ready) begin
            hresp_q <= 1'b1;
            host_state <= HOST_IDLE;
          end else if (acc_ack_sync == 2'b00) begin
            acc_req <= 1'b1;
            host_state <= HOST_WAIT;
          end
        end

        // An answer that has already crossed wins over a core reset seen in the same cycle.
        HOST_WAIT: begin
          if (acc_ack_okay_sync) begin
            acc_req <= 1'b0;
            hreadyout_q <= 1'b1;
            data_select <= acc_hold_write ? SEL_NONE : SEL_CORE;
            host_state <= HOST_IDLE;
          end else if (acc_ack_error_sync || !core_ready) begin
            acc_req <= 1'b0;
            hresp_q <= 1'b1;
            host_state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;

  // ACCESS HOLD REGISTERS
  sdd_clock_gate u_acc_hold_gate (
    .clk         (hclk),
    .enable      (core_take),
    .test_enable (scan_en),
    .gated_clk   (acc_hold_clk)
  );

  always_ff @(posedge acc_hold_clk) begin
    acc_hold_write <= hwrite;
    acc_hold_addr <= haddr[11:2];
    acc_hold_mask <= lane_mask;
  end

  sdd_clock_gate u_acc_wdata_gate (
    .clk         (hclk),
    .enable      (host_state == HOST_WDATA),
    .test_enable (scan_en),
    .gated_clk   (acc_wdata_clk)
  );

  always_ff @(posedge acc_wdata_clk) begin
    acc_hold_wdata <= hwdata;
  end

  // READ DATA CAPTURE
  sdd_clock_gate u_read_capture_gate (
    .clk         (hclk),
    .enable      ((host_state == HOST_WAIT) & acc_ack_okay_sync & ~acc_hold_write),
    .test_enable (scan_en),
    .gated_clk   (read_capture_clk)
  );

  always_ff @(posedge read_capture_clk) begin
    read_capture_data <= read_hold_data;
  end

  // CORE READY
  // The synchronizer resets to "ready" so that a fabric reset alone neither blocks the first
  // transfer nor looks like a core leaving reset.
  sdd_sync u_ready_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (~core_rst_n),
    .sync_out (core_reset_sync)
  );

  assign core_ready = ~core_reset_sync;

  // HANDSHAKE SYNCHRONIZERS
  sdd_sync u_cfg_ack_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_sync)
  );

  sdd_sync #(
    .WIDTH (2)
  ) u_acc_ack_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in ({acc_ack_error, acc_ack_okay}),
    .sync_out (acc_ack_sync)
  );

  assign acc_ack_okay_sync = acc_ack_sync[0];
  assign acc_ack_error_sync = acc_ack_sync[1];

  // HOST REGISTER WRITES
  logic write_ctrl;
  logic write_threshold;
  logic write_wshift;
  logic write_status;
  logic write_irq_enable;
  logic config_write;
  logic [4:0] status_clear;
  logic [4:0] status_next;
  logic [4:0] irq_enable_next;

  assign write_ctrl = data_write & (data_select == SEL_CTRL);
  assign write_threshold = data_write & (data_select == SEL_THRESHOLD);
  assign write_wshift = data_write & (data_select == SEL_WSHIFT);
  assign write_status = data_write & (data_select == SEL_STATUS) & data_mask[0];
  assign write_irq_enable = data_write & (data_select == SEL_IRQ_ENABLE) & data_mask[0];
  assign config_write = write_ctrl | write_threshold | write_wshift;

  // CORE_RESET is set in every cycle that the core is not ready, so a clear loses to a reset.
  assign status_clear = write_status ? hwdata[4:0] : 5'd0;
  assign status_next = (status_events & ~status_clear) | {~core_ready, event_arrive};
  assign irq_enable_next = write_irq_enable ? hwdata[4:0] : irq_enable;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_shadow_enable <= 1'b0;
      cfg_shadow_threshold <= 32'd0;
      cfg_shadow_wshift <= 16'd0;
      // The host side cannot see a core reset during its own, so CORE_RESET starts at 1.
      status_events <= 5'b10000;
      irq_enable <= 5'd0;
      irq <= 1'b0;
    end else begin
      // A core reset may tear an SRAM 9 word, so the core must come back disabled.
      if (!core_ready) begin
        cfg_shadow_enable <= 1'b0;
      end else if (write_ctrl && data_mask[0]) begin
        cfg_shadow_enable <= hwdata[0];
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (write_threshold && data_mask[lane]) begin
          cfg_shadow_threshold[8*lane +: 8] <= hwdata[8*lane +: 8];
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (write_wshift && data_mask[lane]) begin
          cfg_shadow_wshift[8*lane +: 8] <= hwdata[8*lane +: 8];
        end
      end
      status_events <= status_next;
      irq_enable <= irq_enable_next;
      irq <= |(status_next & irq_enable_next);
    end
  end

  // CONFIGURATION REQUEST
  // A written shadow, or a core that is not ready, marks the configuration dirty. The hold copy
  // is loaded once the previous handshake has returned to zero, and the request rises a cycle later.
  assign cfg_load = core_ready & cfg_dirty & ~cfg_loaded & ~cfg_req & ~cfg_ack_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_dirty <= 1'b0;
      cfg_loaded <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      cfg_dirty <= (cfg_dirty & ~cfg_load) | config_write | ~core_ready;
      cfg_loaded <= cfg_load;
      cfg_req <= cfg_loaded | (cfg_req & ~cfg_ack_sync);
    end
  end

  sdd_clock_gate u_cfg_hold_gate (
    .clk         (hclk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (cfg_hold_clk)
  );

  always_ff @(posedge cfg_hold_clk) begin
    cfg_hold_enable <= cfg_shadow_enable;
    cfg_hold_threshold <= cfg_shadow_threshold;
    cfg_hold_wshift <= cfg_shadow_wshift;
  end

  // EVENTS
  // The toggles get one synchronizer stage more than the core ready path, so the toggle reset of
  // a core reset can never arrive ahead of CORE_READY falling. event_arm keeps the toggles that a
  // fabric reset finds already set from counting while the chain refills.
  sdd_sync #(
    .WIDTH (4)
  ) u_event_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (event_toggle),
    .sync_out (event_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      event_sync_late <= 4'd0;
      event_seen <= 4'd0;
      event_arm <= 4'd0;
    end else begin
      event_sync_late <= event_sync;
      event_seen <= event_sync_late;
      event_arm <= {event_arm[2:0], 1'b1};
    end
  end

  assign event_arrive = (event_sync_late ^ event_seen) & {4{core_ready & event_arm[3]}};

  // READ MULTIPLEXER
  logic config_pending;

  assign config_pending = cfg_dirty | cfg_loaded | cfg_req | ~core_ready;

  always_comb begin
    case (data_select)
      SEL_ID:         hrdata = ID_VALUE;
      SEL_CTRL:       hrdata = {31'd0, cfg_shadow_enable};
      SEL_THRESHOLD:  hrdata = cfg_shadow_threshold;
      SEL_WSHIFT:     hrdata = {16'd0, cfg_shadow_wshift};
      SEL_STATUS:     hrdata = {22'd0, config_pending, core_ready, 3'd0, status_events};
      SEL_IRQ_ENABLE: hrdata = {27'd0, irq_enable};
      SEL_CORE:       hrdata = read_capture_data;
      default:        hrdata = 32'd0;
    endcase
  end

  // CORE DOMAIN

  // CONFIGURATION HANDSHAKE
  // A core reset leaves the handshake acknowledged, and the core takes nothing until the request
  // has been seen low. A request raised before the reset would otherwise be taken after it, with
  // a hold copy whose ENABLE may still be 1.
  sdd_sync #(
    .RESET_VALUE (1'b1)
  ) u_cfg_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (cfg_req),
    .sync_out (cfg_request_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b1;
    end else begin
      cfg_ack <= (cfg_ack | cfg_taken) & cfg_request_sync;
    end
  end

  assign cfg_request = cfg_request_sync & ~cfg_ack;

  // An update waits for a symbol end, and its hold copy would keep a later disable from the core
  // while the sample bus has stopped. The core therefore also sees the shadow ENABLE, and takes a
  // waiting update as soon as it could take a disable.
  sdd_sync u_enable_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (cfg_shadow_enable),
    .sync_out (cfg_enable_sync)
  );

  assign cfg_disable_waiting = ~cfg_enable_sync;

  // ACCESS HANDSHAKE
  // A read is acknowledged one cycle after its data is held, a write at once. A request that
  // falls before the core has answered (fabric reset) is orphaned: it finishes in the core but
  // is not acknowledged, and the next request starts only after it.
  sdd_sync u_acc_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (acc_req),
    .sync_out (acc_request_sync)
  );

  assign acc_begin = acc_request_sync & ~acc_busy & ~acc_answered & ~acc_ack_okay & ~acc_ack_error;
  assign acc_answer = acc_done & acc_busy & ~acc_orphan & acc_request_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_request <= 1'b0;
      acc_busy <= 1'b0;
      acc_orphan <= 1'b0;
      acc_answered <= 1'b0;
      acc_ack_okay <= 1'b0;
      acc_ack_error <= 1'b0;
    end else begin
      acc_request <= acc_begin;
      acc_busy <= (acc_busy | acc_begin) & ~acc_done;
      acc_orphan <= acc_busy & ~acc_done & (acc_orphan | ~acc_request_sync);
      acc_answered <= acc_answer & ~acc_error & ~acc_write;
      acc_ack_okay <= (acc_ack_okay | acc_answered | (acc_answer & ~acc_error & acc_write)) & acc_request_sync;
      acc_ack_error <= (acc_ack_error | (acc_answer & acc_error)) & acc_request_sync;
    end
  end

  // ACCESS CAPTURE
  sdd_clock_gate u_acc_capture_gate (
    .clk         (clk),
    .enable      (acc_begin),
    .test_enable (scan_en),
    .gated_clk   (acc_capture_clk)
  );

  always_ff @(posedge acc_capture_clk) begin
    acc_capture_write <= acc_hold_write;
    acc_capture_addr <= acc_hold_addr;
    acc_capture_mask <= acc_hold_mask;
    acc_capture_wdata <= acc_hold_wdata;
  end

  assign acc_write = acc_capture_write;
  assign acc_addr = acc_capture_addr;
  assign acc_mask = acc_capture_mask;
  assign acc_wdata = acc_capture_wdata;

  // READ DATA HOLD
  sdd_clock_gate u_read_hold_gate (
    .clk         (clk),
    .enable      (acc_answer & ~acc_write),
    .test_enable (scan_en),
    .gated_clk   (read_hold_clk)
  );

  always_ff @(posedge read_hold_clk) begin
    read_hold_data <= acc_rdata;
  end

  // EVENT TOGGLES
  // Each toggle level is held for at least three core cycles, longer than an hclk period, so the
  // fabric side sees every flip whatever the phase. Four dropped reports in a row would otherwise
  // flip a toggle back before it was sampled. Events of one kind closer than that count once.
  assign event_flip = {ev_symbol_done, ev_report_dropped, ev_symbol_lost, ev_set_dropped}
                    & ~event_flipped & ~event_flipped_late;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_toggle <= 4'd0;
      event_flipped <= 4'd0;
      event_flipped_late <= 4'd0;
    end else begin
      event_toggle <= event_toggle ^ event_flip;
      event_flipped <= event_flip;
      event_flipped_late <= event_flipped;
    end
  end

  // CROSSING CHECKS
  // Held data must have settled before its request or acknowledge rises and stay until it falls.
  acc_hold_stable: assert property (@(posedge hclk) disable iff (!hresetn)
    acc_req |-> $stable({acc_hold_write, acc_hold_addr, acc_hold_mask, acc_hold_wdata}));

  cfg_hold_stable: assert property (@(posedge hclk) disable iff (!hresetn)
    cfg_req |-> $stable({cfg_hold_enable, cfg_hold_threshold, cfg_hold_wshift}));

  read_hold_stable: assert property (@(posedge clk) disable iff (!core_rst_n)
    acc_ack_okay |-> $stable(read_hold_data));

endmodule
