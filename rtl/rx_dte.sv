// Receive datatype engine top with its two clock domains.
module rx_dte #(
  parameter int LEVELS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [111:0] s_axis_tuser,

  output logic [63:0]  m_axi_rd_araddr,
  output logic [7:0]   m_axi_rd_arlen,
  output logic [2:0]   m_axi_rd_arsize,
  output logic [1:0]   m_axi_rd_arburst,
  output logic [3:0]   m_axi_rd_arcache,
  output logic [2:0]   m_axi_rd_arprot,
  output logic         m_axi_rd_arvalid,
  input  logic         m_axi_rd_arready,
  input  logic [255:0] m_axi_rd_rdata,
  input  logic [1:0]   m_axi_rd_rresp,
  input  logic         m_axi_rd_rlast,
  input  logic         m_axi_rd_rvalid,
  output logic         m_axi_rd_rready,

  output logic [63:0]  m_axi_wr_awaddr,
  output logic [7:0]   m_axi_wr_awlen,
  output logic [2:0]   m_axi_wr_awsize,
  output logic [1:0]   m_axi_wr_awburst,
  output logic [3:0]   m_axi_wr_awcache,
  output logic [2:0]   m_axi_wr_awprot,
  output logic         m_axi_wr_awvalid,
  input  logic         m_axi_wr_awready,
  output logic [511:0] m_axi_wr_wdata,
  output logic [63:0]  m_axi_wr_wstrb,
  output logic         m_axi_wr_wlast,
  output logic         m_axi_wr_wvalid,
  input  logic         m_axi_wr_wready,
  input  logic [1:0]   m_axi_wr_bresp,
  input  logic         m_axi_wr_bvalid,
  output logic         m_axi_wr_bready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS

  logic rst_clk_n;
  logic prst_sync_n;
  logic port_ingress_n;
  logic port_read_n;
  logic port_write_n;

  reset_sync u_reset_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_clk_n)
  );

  reset_sync u_reset_pclk (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (prst_sync_n)
  );

  // Each AXI interface has its own synchronizer, placed beside its ports, to
  // gate the handshake outputs. The units leave reset from u_reset_clk alone.
  // The synchronizers have the same inputs as u_reset_clk, so they keep their
  // hierarchy to stop synthesis from merging them into it.
  (* keep_hierarchy *)
  reset_sync u_reset_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_ingress_n)
  );

  (* keep_hierarchy *)
  reset_sync u_reset_read (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_read_n)
  );

  (* keep_hierarchy *)
  reset_sync u_reset_write (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_write_n)
  );

  // RESET DISTRIBUTION

  // One registered copy of the clk reset for each unit, so that each copy is
  // placed among its own loads. The keep attribute stops synthesis from
  // merging the copies. Every copy has the same delay, so all units leave
  // reset in the same cycle.
  logic rst_sync_n;     // walk engine
  logic rst_ingress_n;
  logic rst_payload_n;
  logic rst_scatter_n;
  logic rst_write_n;
  logic rst_csr_n;
  logic bready_enable;  // m_axi_wr_bready alone

  (* keep *)
  always_ff @(posedge clk) begin
    rst_sync_n <= rst_clk_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_ingress_n <= rst_clk_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_payload_n <= rst_clk_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_scatter_n <= rst_clk_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_write_n <= rst_clk_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_csr_n <= rst_clk_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    bready_enable <= rst_clk_n;
  end

  // CONFIGURATION AND EVENTS

  logic        cfg_enable;
  logic [63:11] cfg_desc_base;
  logic        inval_valid;
  logic        inval_all;
  logic [15:0] inval_handle;
  logic        inval_done;

  logic        walk_empty;
  logic        ev_hit;
  logic        ev_miss;
  logic        ev_fill;
  logic        ev_flush;
  logic        ev_discard;
  logic        ev_read_error;
  logic        ev_desc_error;

  logic        ingress_empty;
  logic        ingress_beat;
  logic        ingress_packet;
  logic        ingress_discard;
  logic        ingress_tkeep_error;
  logic        payload_empty;
  logic        scatter_empty;
  logic        write_idle;
  logic        write_event;
  logic        write_error;

  // INGRESS

  logic         ingress_tready;
  logic         req_valid;
  logic         req_ready;
  logic [15:0]  req_handle;
  logic [31:0]  req_offset;
  logic [63:0]  req_base;
  logic [6:0]   req_bytes;
  logic         req_last;
  logic [8:0]   req_beat;
  logic         req_joined;
  logic         payload_valid;
  logic [8:0]   payload_beat;
  logic [511:0] payload_data;
  logic [1:0]   release_count;

  ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_ingress_n),
    .scan_en        (scan_en),
    .enable         (cfg_enable),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (ingress_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_handle     (req_handle),
    .req_offset     (req_offset),
    .req_base       (req_base),
    .req_bytes      (req_bytes),
    .req_last       (req_last),
    .req_beat       (req_beat),
    .req_joined     (req_joined),
    .payload_valid  (payload_valid),
    .payload_beat   (payload_beat),
    .payload_data   (payload_data),
    .release_count  (release_count),
    .empty          (ingress_empty),
    .event_beat     (ingress_beat),
    .event_packet   (ingress_packet),
    .event_discard  (ingress_discard),
    .error_tkeep    (ingress_tkeep_error)
  );

  // WALK ENGINE

  logic        piece_valid;
  logic        piece_ready;
  logic [57:0] piece_line;
  logic [5:0]  piece_dst;
  logic [6:0]  piece_len;
  logic [8:0]  piece_beat;
  logic [5:0]  piece_src;
  logic [1:0]  piece_release;
  logic        walk_arvalid;
  logic        walk_rready;

  walk_engine #(
    .LEVELS (LEVELS)
  ) u_walk_engine (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .cfg_desc_base (cfg_desc_base),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_handle    (req_handle),
    .req_offset    (req_offset),
    .req_base      (req_base),
    .req_bytes     (req_bytes),
    .req_last      (req_last),
    .req_beat      (req_beat),
    .req_joined    (req_joined),
    .piece_valid   (piece_valid),
    .piece_ready   (piece_ready),
    .piece_line    (piece_line),
    .piece_dst     (piece_dst),
    .piece_len     (piece_len),
    .piece_beat    (piece_beat),
    .piece_src     (piece_src),
    .piece_release (piece_release),
    .rd_araddr     (m_axi_rd_araddr),
    .rd_arlen      (m_axi_rd_arlen),
    .rd_arvalid    (walk_arvalid),
    .rd_arready    (m_axi_rd_arready),
    .rd_rdata      (m_axi_rd_rdata),
    .rd_rresp      (m_axi_rd_rresp),
    .rd_rlast      (m_axi_rd_rlast),
    .rd_rvalid     (m_axi_rd_rvalid),
    .rd_rready     (walk_rready),
    .inval_valid   (inval_valid),
    .inval_all     (inval_all),
    .inval_handle  (inval_handle),
    .inval_done    (inval_done),
    .walk_empty    (walk_empty),
    .ev_hit        (ev_hit),
    .ev_miss       (ev_miss),
    .ev_fill       (ev_fill),
    .ev_flush      (ev_flush),
    .ev_discard    (ev_discard),
    .ev_read_error (ev_read_error),
    .ev_desc_error (ev_desc_error)
  );

  // PAYLOAD BUFFER

  logic         read_valid;
  logic [8:0]   read_beat;
  logic [511:0] read_data;

  payload_buffer u_payload_buffer (
    .clk           (clk),
    .rst_n         (rst_payload_n),
    .scan_en       (scan_en),
    .write_valid   (payload_valid),
    .write_beat    (payload_beat),
    .write_data    (payload_data),
    .read_valid    (read_valid),
    .read_beat     (read_beat),
    .read_data     (read_data),
    .release_count (release_count),
    .empty         (payload_empty)
  );

  // SCATTER

  logic [57:0]  issue_line;
  logic         issue_follows;
  logic         write_room;
  logic         issue;
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [5:0]   beat_dst;
  logic [6:0]   beat_len;

  scatter u_scatter (
    .clk           (clk),
    .rst_n         (rst_scatter_n),
    .scan_en       (scan_en),
    .piece_valid   (piece_valid),
    .piece_ready   (piece_ready),
    .piece_line    (piece_line),
    .piece_dst     (piece_dst),
    .piece_len     (piece_len),
    .piece_beat    (piece_beat),
    .piece_src     (piece_src),
    .piece_release (piece_release),
    .read_valid    (read_valid),
    .read_beat     (read_beat),
    .read_data     (read_data),
    .release_count (release_count),
    .issue_line    (issue_line),
    .issue_follows (issue_follows),
    .write_room    (write_room),
    .issue         (issue),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_dst      (beat_dst),
    .beat_len      (beat_len),
    .empty         (scatter_empty)
  );

  // WRITE MASTER

  logic write_awvalid;
  logic write_wvalid;

  write_master u_write_master (
    .clk           (clk),
    .rst_n         (rst_write_n),
    .scan_en       (scan_en),
    .issue_line    (issue_line),
    .issue_follows (issue_follows),
    .write_room    (write_room),
    .issue         (issue),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_dst      (beat_dst),
    .beat_len      (beat_len),
    .awaddr        (m_axi_wr_awaddr),
    .awlen         (m_axi_wr_awlen),
    .awvalid       (write_awvalid),
    .awready       (m_axi_wr_awready),
    .wdata         (m_axi_wr_wdata),
    .wstrb         (m_axi_wr_wstrb),
    .wlast         (m_axi_wr_wlast),
    .wvalid        (write_wvalid),
    .wready        (m_axi_wr_wready),
    .bresp         (m_axi_wr_bresp),
    .bvalid        (m_axi_wr_bvalid),
    .idle          (write_idle),
    .event_write   (write_event),
    .error_write   (write_error)
  );

  // REGISTER FILE

  logic csr_irq;
  logic engine_idle;

  assign engine_idle = walk_empty & payload_empty & ingress_empty & scatter_empty & write_idle;

  csr #(
    .LEVELS (LEVELS)
  ) u_csr (
    .pclk                  (pclk),
    .presetn               (prst_sync_n),
    .clk                   (clk),
    .rst_n                 (rst_csr_n),
    .scan_en               (scan_en),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pslverr           (apb_pslverr),
    .irq                   (csr_irq),
    .cfg_enable            (cfg_enable),
    .cfg_desc_base         (cfg_desc_base),
    .inval_valid           (inval_valid),
    .inval_all             (inval_all),
    .inval_handle          (inval_handle),
    .inval_done            (inval_done),
    .engine_idle           (engine_idle),
    .event_beat            (ingress_beat),
    .event_packet          (ingress_packet),
    .event_hit             (ev_hit),
    .event_miss            (ev_miss),
    .event_fill            (ev_fill),
    .event_write           (write_event),
    .event_discard_ingress (ingress_discard),
    .event_discard_walk    (ev_discard),
    .event_flush           (ev_flush),
    .error_tkeep           (ingress_tkeep_error),
    .error_read            (ev_read_error),
    .error_desc            (ev_desc_error),
    .error_write           (write_error)
  );

  // HANDSHAKE OUTPUTS

  // Gated by the synchronized resets, which assert without a clock edge
  assign s_axis_tready    = ingress_tready & port_ingress_n;
  assign m_axi_rd_arvalid = walk_arvalid & port_read_n;
  assign m_axi_rd_rready  = walk_rready & port_read_n;
  assign m_axi_wr_awvalid = write_awvalid & port_write_n;
  assign m_axi_wr_wvalid  = write_wvalid & port_write_n;
  assign m_axi_wr_bready  = bready_enable & port_write_n;
  assign apb_pready       = prst_sync_n;
  assign irq              = csr_irq & prst_sync_n;

  // FIXED AXI ATTRIBUTES

  assign m_axi_rd_arsize  = 3'd5;
  assign m_axi_rd_arburst = 2'b01;
  assign m_axi_rd_arcache = 4'b0011;
  assign m_axi_rd_arprot  = 3'b000;
  assign m_axi_wr_awsize  = 3'd6;
  assign m_axi_wr_awburst = 2'b01;
  assign m_axi_wr_awcache = 4'b0011;
  assign m_axi_wr_awprot  = 3'b000;

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
