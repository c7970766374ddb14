// APB register file, clock-domain crossings and event counters.
module csr #(
  parameter int LEVELS = 3
) (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,
  output logic        irq,

  output logic        cfg_enable,
  output logic [63:11] cfg_desc_base,
  output logic        inval_valid,
  output logic        inval_all,
  output logic [15:0] inval_handle,
  input  logic        inval_done,
  input  logic        engine_idle,

  input  logic        event_beat,
  input  logic        event_packet,
  input  logic        event_hit,
  input  logic        event_miss,
  input  logic        event_fill,
  input  logic        event_write,
  input  logic        event_discard_ingress,
  input  logic        event_discard_walk,
  input  logic        event_flush,

  input  logic        error_tkeep,
  input  logic        error_read,
  input  logic        error_desc,
  input  logic        error_write
);

  localparam logic [31:0] ID_VALUE = {16'hD7E0, 8'h10, 4'h0, 4'(LEVELS)};

  // Every receiver acts on a synchronized toggle one cycle after it changes,
  // and only while it sees the sending domain out of reset. A reset clears
  // the sender's toggle at the first edge after it asserts, and the reset's
  // own synchronizer resolves at most one cycle after the toggle's, so a
  // toggle cleared by reset is never taken as a transfer.

  // SYNCHRONIZERS INTO PCLK

  logic clk_running;
  logic config_ack_sync;
  logic inval_ack_sync;
  logic snap_ack_sync;
  logic error_req_sync;
  logic idle_sync;

  logic config_ack;
  logic inval_ack;
  logic snap_ack;
  logic error_req;
  logic idle_level;

  sync_bit u_sync_clk_running (.clk(pclk), .d(rst_n),      .q(clk_running));
  sync_bit u_sync_config_ack  (.clk(pclk), .d(config_ack), .q(config_ack_sync));
  sync_bit u_sync_inval_ack   (.clk(pclk), .d(inval_ack),  .q(inval_ack_sync));
  sync_bit u_sync_snap_ack    (.clk(pclk), .d(snap_ack),   .q(snap_ack_sync));
  sync_bit u_sync_error_req   (.clk(pclk), .d(error_req),  .q(error_req_sync));
  sync_bit u_sync_idle        (.clk(pclk), .d(idle_level), .q(idle_sync));

  // SYNCHRONIZERS INTO CLK

  logic pclk_running;
  logic config_req_sync;
  logic inval_req_sync;
  logic snap_req_sync;
  logic error_ack_sync;

  logic config_req;
  logic inval_req;
  logic snap_req;
  logic error_ack;

  sync_bit u_sync_pclk_running (.clk(clk), .d(presetn),    .q(pclk_running));
  sync_bit u_sync_config_req   (.clk(clk), .d(config_req), .q(config_req_sync));
  sync_bit u_sync_inval_req    (.clk(clk), .d(inval_req),  .q(inval_req_sync));
  sync_bit u_sync_snap_req     (.clk(clk), .d(snap_req),   .q(snap_req_sync));
  sync_bit u_sync_error_ack    (.clk(clk), .d(error_ack),  .q(error_ack_sync));

  // Delayed copies for the one-cycle confirmation
  logic config_ack_delay;
  logic inval_ack_delay;
  logic snap_ack_delay;
  logic error_req_delay;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      config_ack_delay <= 1'b0;
      inval_ack_delay  <= 1'b0;
      snap_ack_delay   <= 1'b0;
      error_req_delay  <= 1'b0;
    end else begin
      config_ack_delay <= config_ack_sync;
      inval_ack_delay  <= inval_ack_sync;
      snap_ack_delay   <= snap_ack_sync;
      error_req_delay  <= error_req_sync;
    end
  end

  logic config_req_delay;
  logic inval_req_delay;
  logic snap_req_delay;
  logic error_ack_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_req_delay <= 1'b0;
      inval_req_delay  <= 1'b0;
      snap_req_delay   <= 1'b0;
      error_ack_delay  <= 1'b0;
    end else begin
      config_req_delay <= config_req_sync;
      inval_req_delay  <= inval_req_sync;
      snap_req_delay   <= snap_req_sync;
      error_ack_delay  <= error_ack_sync;
    end
  end

  // APB DECODE

  logic [9:0] word;
  logic       access;
  logic       write;
  logic       select_id;
  logic       select_ctrl;
  logic       select_status;
  logic       select_base_low;
  logic       select_base_high;
  logic       select_inval;
  logic       select_error;
  logic       select_irq_enable;
  logic       select_snap;
  logic       select_count;
  logic       mapped;

  assign word              = apb_paddr[11:2];
  assign access            = apb_psel & apb_penable;
  assign write             = access & apb_pwrite;
  assign select_id         = word == 10'h000;
  assign select_ctrl       = word == 10'h001;
  assign select_status     = word == 10'h002;
  assign select_base_low   = word == 10'h004;
  assign select_base_high  = word == 10'h005;
  assign select_inval      = word == 10'h008;
  assign select_error      = word == 10'h00c;
  assign select_irq_enable = word == 10'h00d;
  assign select_snap       = word == 10'h010;
  assign select_count      = word[9:3] == 7'h04;
  assign mapped            = select_id
                           | select_ctrl
                           | select_status
                           | select_base_low
                           | select_base_high
                           | select_inval
                           | select_error
                           | select_irq_enable
                           | select_snap
                           | select_count;

  // CONTROL REGISTERS

  logic        ctrl_enable;
  logic [31:11] base_low;
  logic [31:0] base_high;
  logic [3:0]  error_status;
  logic [3:0]  irq_enable;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      ctrl_enable <= 1'b0;
      irq_enable  <= 4'd0;
    end else if (write) begin
      if (select_ctrl) begin
        ctrl_enable <= apb_pwdata[0];
      end
      if (select_irq_enable) begin
        irq_enable <= apb_pwdata[3:0];
      end
    end
  end

  // DESC_BASE keeps its value through presetn alone, as the clk domain keeps
  // the base that it last received, so the two agree after the release and
  // any later transfer carries a base that software wrote. A reset of both
  // domains (presetn low while this domain sees the clk domain in reset)
  // clears it, as rst_n clears the received base.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      if (!clk_running) begin
        base_low  <= 21'd0;
        base_high <= 32'd0;
      end
    end else if (write) begin
      if (select_base_low) begin
        base_low <= apb_pwdata[31:11];
      end
      if (select_base_high) begin
        base_high <= apb_pwdata;
      end
    end
  end

  // CONFIGURATION SENDER

  logic        config_dirty;
  logic        config_busy;
  logic        config_start;
  logic        config_done;
  logic        config_write;
  logic [53:0] config_hold;

  assign config_write = write & (select_ctrl | select_base_low | select_base_high);
  assign config_start = config_dirty & ~config_busy & clk_running;
  assign config_done  = config_busy
                      & (config_ack_sync == config_req)
                      & (config_ack_sync == config_ack_delay)
                      & clk_running;

  // The configuration is sent again after a reset of the clk domain. Reset
  // values are not sent after presetn, so the clk domain keeps its base.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      config_dirty <= 1'b0;
      config_busy  <= 1'b0;
      config_req   <= 1'b0;
    end else if (!clk_running) begin
      config_dirty <= 1'b1;
      config_busy  <= 1'b0;
      config_req   <= 1'b0;
    end else begin
      config_dirty <= (config_dirty & ~config_start) | config_write;
      if (config_start) begin
        config_req  <= ~config_req;
        config_busy <= 1'b1;
      end else if (config_done) begin
        config_busy <= 1'b0;
      end
    end
  end

  logic config_hold_clk;

  clock_gate u_config_hold_gate (
    .clk         (pclk),
    .enable      (config_start),
    .test_enable (scan_en),
    .gated_clk   (config_hold_clk)
  );

  always_ff @(posedge config_hold_clk) begin
    config_hold <= {ctrl_enable, base_high, base_low};
  end

  // INVALIDATION SENDER

  logic        inval_busy;
  logic        inval_start;
  logic        inval_finish;
  logic [16:0] inval_hold;

  assign inval_start  = write & select_inval & ~inval_busy & clk_running;
  assign inval_finish = inval_busy
                      & (inval_ack_sync == inval_req)
                      & (inval_ack_sync == inval_ack_delay)
                      & clk_running;

  always_ff @(posedge pclk) begin
    if (!presetn || !clk_running) begin
      inval_busy <= 1'b0;
      inval_req  <= 1'b0;
    end else if (inval_start) begin
      inval_busy <= 1'b1;
      inval_req  <= ~inval_req;
    end else if (inval_finish) begin
      inval_busy <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (inval_start) begin
      inval_hold <= {apb_pwdata[31], apb_pwdata[15:0]};
    end
  end

  // SNAPSHOT SENDER

  logic snap_busy;
  logic snap_valid;
  logic snap_start;
  logic snap_finish;
  logic count_readable;

  assign snap_start  = write & select_snap & ~snap_busy & clk_running;
  assign snap_finish = snap_busy
                     & (snap_ack_sync == snap_req)
                     & (snap_ack_sync == snap_ack_delay)
                     & clk_running;

  always_ff @(posedge pclk) begin
    if (!presetn || !clk_running) begin
      snap_busy <= 1'b0;
      snap_req  <= 1'b0;
    end else if (snap_start) begin
      snap_busy <= 1'b1;
      snap_req  <= ~snap_req;
    end else if (snap_finish) begin
      snap_busy <= 1'b0;
    end
  end

  // The held values stay readable through a reset of the clk domain
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      snap_valid <= 1'b0;
    end else if (snap_finish) begin
      snap_valid <= 1'b1;
    end
  end

  assign count_readable = snap_valid & ~snap_busy & (snap_ack_sync == snap_req);

  // ERROR RECEIVER

  logic       error_seen;
  logic       error_new;
  logic [3:0] error_hold;
  logic [3:0] error_clear;

  assign error_new   = (error_req_sync != error_seen)
                     & (error_req_sync == error_req_delay)
                     & clk_running;
  assign error_clear = (write & select_error) ? apb_pwdata[3:0] : 4'd0;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      error_seen <= 1'b0;
      error_ack  <= 1'b0;
    end else if (!clk_running) begin
      error_seen <= 1'b0;
      error_ack  <= 1'b0;
    end else if (error_new) begin
      error_seen <= error_req_sync;
      error_ack  <= error_req_sync;
    end
  end

  // A new error wins over a clear in the same cycle
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      error_status <= 4'd0;
    end else begin
      error_status <= (error_status & ~error_clear) | (error_new ? error_hold : 4'd0);
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      irq <= 1'b0;
    end else begin
      irq <= |(error_status & irq_enable);
    end
  end

  // READ DATA

  logic [31:0] status_value;
  logic [31:0] count_value;
  logic [31:0] read_value;
  logic [31:0] snapshot [8];

  assign status_value = {27'd0,
                         ~clk_running,
                         snap_busy,
                         inval_busy,
                         config_dirty | config_busy,
                         idle_sync};
  assign count_value  = count_readable ? snapshot[word[2:0]] : 32'd0;

  always_comb begin
    read_value = 32'd0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_ctrl) begin
      read_value = {31'd0, ctrl_enable};
    end
    if (select_status) begin
      read_value = status_value;
    end
    if (select_base_low) begin
      read_value = {base_low, 11'd0};
    end
    if (select_base_high) begin
      read_value = base_high;
    end
    if (select_error) begin
      read_value = {28'd0, error_status};
    end
    if (select_irq_enable) begin
      read_value = {28'd0, irq_enable};
    end
    if (select_count) begin
      read_value = count_value;
    end
  end

  // Read data is taken in every cycle of an access, also during reset, so
  // that an access waiting for the end of reset returns the reset values.
  always_ff @(posedge pclk) begin
    if (apb_psel) begin
      apb_prdata <= read_value;
    end else if (!presetn) begin
      apb_prdata <= 32'd0;
    end
  end

  // The error flag is registered in the same cycles, from the address alone
  always_ff @(posedge pclk) begin
    if (apb_psel) begin
      apb_pslverr <= ~mapped;
    end else begin
      apb_pslverr <= 1'b0;
    end
  end

  // CONFIGURATION RECEIVER

  logic config_seen;
  logic config_new;
  logic config_clear;

  assign config_clear = ~rst_n | ~pclk_running;
  assign config_new   = (config_req_sync != config_seen)
                      & (config_req_sync == config_req_delay)
                      & pclk_running
                      & rst_n;

  always_ff @(posedge clk) begin
    if (config_clear) begin
      config_seen <= 1'b0;
      config_ack  <= 1'b0;
    end else if (config_new) begin
      config_seen <= config_req_sync;
      config_ack  <= config_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (config_clear) begin
      cfg_enable <= 1'b0;
    end else if (config_new) begin
      cfg_enable <= config_hold[53];
    end
  end

  // The base is kept through presetn
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_new | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_desc_base <= 53'd0;
    end else begin
      cfg_desc_base <= config_hold[52:0];
    end
  end

  // INVALIDATION RECEIVER

  logic inval_seen;
  logic inval_new;
  logic inval_waiting;
  logic inval_clear;

  assign inval_clear = ~rst_n | ~pclk_running;
  assign inval_new   = (inval_req_sync != inval_seen)
                     & (inval_req_sync == inval_req_delay)
                     & pclk_running
                     & rst_n;

  always_ff @(posedge clk) begin
    if (inval_clear) begin
      inval_seen    <= 1'b0;
      inval_ack     <= 1'b0;
      inval_valid   <= 1'b0;
      inval_waiting <= 1'b0;
    end else begin
      inval_valid <= inval_new;
      if (inval_new) begin
        inval_seen    <= inval_req_sync;
        inval_waiting <= 1'b1;
      end else if (inval_waiting && inval_done) begin
        inval_ack     <= inval_seen;
        inval_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inval_new) begin
      inval_all    <= inval_hold[16];
      inval_handle <= inval_hold[15:0];
    end
  end

  // ERROR SENDER

  logic       error_busy;
  logic       error_start;
  logic       error_done;
  logic [3:0] error_pending;
  logic [3:0] error_events;

  assign error_events = {error_write, error_desc, error_read, error_tkeep};
  assign error_start  = (error_pending != 4'd0) & ~error_busy & pclk_running;
  assign error_done   = error_busy
                      & (error_ack_sync == error_req)
                      & (error_ack_sync == error_ack_delay)
                      & pclk_running;

  always_ff @(posedge clk) begin
    if (!rst_n || !pclk_running) begin
      error_pending <= 4'd0;
      error_busy    <= 1'b0;
      error_req     <= 1'b0;
    end else begin
      error_pending <= (error_start ? 4'd0 : error_pending) | error_events;
      if (error_start) begin
        error_busy <= 1'b1;
        error_req  <= ~error_req;
      end else if (error_done) begin
        error_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (error_start) begin
      error_hold <= error_pending;
    end
  end

  // IDLE LEVEL

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_level <= 1'b0;
    end else begin
      idle_level <= engine_idle & ~cfg_enable;
    end
  end

  // EVENT COUNTERS

  logic [7:0]  event_held;
  logic        discard_second;
  logic [31:0] count      [8];
  logic [31:0] count_next [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_held     <= 8'd0;
      discard_second <= 1'b0;
    end else begin
      event_held[0]  <= event_beat;
      event_held[1]  <= event_packet;
      event_held[2]  <= event_hit;
      event_held[3]  <= event_miss;
      event_held[4]  <= event_fill;
      event_held[5]  <= event_write;
      event_held[6]  <= event_discard_ingress | event_discard_walk;
      event_held[7]  <= event_flush;
      discard_second <= event_discard_ingress & event_discard_walk;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      count_next[k] = count[k] + {31'd0, event_held[k]};
    end
    count_next[6] = count[6] + {30'd0, discard_second, event_held[6] & ~discard_second};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        count[k] <= 32'd0;
      end else begin
        count[k] <= count_next[k];
      end
    end
  end

  // SNAPSHOT RECEIVER

  logic snap_seen;
  logic snap_new;
  logic snap_clear;

  assign snap_clear = ~rst_n | ~pclk_running;
  assign snap_new   = (snap_req_sync != snap_seen)
                    & (snap_req_sync == snap_req_delay)
                    & pclk_running
                    & rst_n;

  always_ff @(posedge clk) begin
    if (snap_clear) begin
      snap_seen <= 1'b0;
      snap_ack  <= 1'b0;
    end else if (snap_new) begin
      snap_seen <= snap_req_sync;
      snap_ack  <= snap_req_sync;
    end
  end

  // An event in the copy cycle is in the snapshot
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snap_new),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int k = 0; k < 8; k++) begin
      snapshot[k] <= count_next[k];
    end
  end

endmodule
