`timescale 1ns/1ps

module rx_dte_four_state_tb;

  // CLOCKS
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  always begin
    #0.471 clk = 1'b1;
    #0.470 clk = 1'b0;
  end

  initial begin
    #3.373;
    forever begin
      pclk = 1'b1;
      #5.0 pclk = 1'b0;
      #5.0;
    end
  end

  // IDLE INPUTS
  reg           apb_psel = 1'b0;
  reg           apb_penable = 1'b0;
  reg           apb_pwrite = 1'b0;
  reg  [11:0]   apb_paddr = 12'h0;
  reg  [31:0]   apb_pwdata = 32'h0;

  wire          s_axis_tready;
  wire [63:0]   m_axi_rd_araddr;
  wire [7:0]    m_axi_rd_arlen;
  wire [2:0]    m_axi_rd_arsize;
  wire [1:0]    m_axi_rd_arburst;
  wire [3:0]    m_axi_rd_arcache;
  wire [2:0]    m_axi_rd_arprot;
  wire          m_axi_rd_arvalid;
  wire          m_axi_rd_rready;
  wire [63:0]   m_axi_wr_awaddr;
  wire [7:0]    m_axi_wr_awlen;
  wire [2:0]    m_axi_wr_awsize;
  wire [1:0]    m_axi_wr_awburst;
  wire [3:0]    m_axi_wr_awcache;
  wire [2:0]    m_axi_wr_awprot;
  wire          m_axi_wr_awvalid;
  wire [511:0]  m_axi_wr_wdata;
  wire [63:0]   m_axi_wr_wstrb;
  wire          m_axi_wr_wlast;
  wire          m_axi_wr_wvalid;
  wire          m_axi_wr_bready;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  wire [15:0]   scan_out;

  rx_dte dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (512'h0),
    .s_axis_tkeep     (64'h0),
    .s_axis_tlast     (1'b0),
    .s_axis_tuser     (112'h0),
    .m_axi_rd_araddr  (m_axi_rd_araddr),
    .m_axi_rd_arlen   (m_axi_rd_arlen),
    .m_axi_rd_arsize  (m_axi_rd_arsize),
    .m_axi_rd_arburst (m_axi_rd_arburst),
    .m_axi_rd_arcache (m_axi_rd_arcache),
    .m_axi_rd_arprot  (m_axi_rd_arprot),
    .m_axi_rd_arvalid (m_axi_rd_arvalid),
    .m_axi_rd_arready (1'b0),
    .m_axi_rd_rdata   (256'h0),
    .m_axi_rd_rresp   (2'b00),
    .m_axi_rd_rlast   (1'b0),
    .m_axi_rd_rvalid  (1'b0),
    .m_axi_rd_rready  (m_axi_rd_rready),
    .m_axi_wr_awaddr  (m_axi_wr_awaddr),
    .m_axi_wr_awlen   (m_axi_wr_awlen),
    .m_axi_wr_awsize  (m_axi_wr_awsize),
    .m_axi_wr_awburst (m_axi_wr_awburst),
    .m_axi_wr_awcache (m_axi_wr_awcache),
    .m_axi_wr_awprot  (m_axi_wr_awprot),
    .m_axi_wr_awvalid (m_axi_wr_awvalid),
    .m_axi_wr_awready (1'b0),
    .m_axi_wr_wdata   (m_axi_wr_wdata),
    .m_axi_wr_wstrb   (m_axi_wr_wstrb),
    .m_axi_wr_wlast   (m_axi_wr_wlast),
    .m_axi_wr_wvalid  (m_axi_wr_wvalid),
    .m_axi_wr_wready  (1'b0),
    .m_axi_wr_bresp   (2'b00),
    .m_axi_wr_bvalid  (1'b0),
    .m_axi_wr_bready  (m_axi_wr_bready),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out)
  );

  // CONTROL OUTPUTS
  wire [8:0] control = {s_axis_tready, m_axi_rd_arvalid, m_axi_rd_rready, m_axi_wr_awvalid, m_axi_wr_wvalid,
                        m_axi_wr_bready, apb_pready, apb_pslverr, irq};

  reg checking = 1'b0;
  integer checks = 0;

  task report_unknown;
    begin
      $display("FOUR_STATE FAIL at %0t: tready %b arvalid %b rready %b awvalid %b wvalid %b bready %b pready %b pslverr %b irq %b",
               $time, s_axis_tready, m_axi_rd_arvalid, m_axi_rd_rready, m_axi_wr_awvalid, m_axi_wr_wvalid,
               m_axi_wr_bready, apb_pready, apb_pslverr, irq);
      $fatal(1, "control output unknown after both resets");
    end
  endtask

  // Every edge of both clocks and every change of an output is checked once the resets are done.
  always @(posedge clk or negedge clk or posedge pclk or negedge pclk or control)
    if (checking) begin
      checks = checks + 1;
      if (^control === 1'bx)
        report_unknown;
    end

  // APB ACCESS
  task apb_access(input write, input [11:0] address, input [31:0] data);
    begin
      @(posedge pclk);
      #1.0;
      apb_psel = 1'b1;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge pclk);
      #1.0;
      apb_penable = 1'b1;
      @(posedge pclk);
      $display("%0t: %s %h data %h pready %b pslverr %b", $time, write ? "write" : "read", address,
               write ? data : apb_prdata, apb_pready, apb_pslverr);
      #1.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  // SEQUENCE
  // +skip_rst_n or +skip_presetn leaves that reset unapplied, which must make the run fail.
  integer skip_rst_n;
  integer skip_presetn;

  initial begin
    skip_rst_n = $test$plusargs("skip_rst_n");
    skip_presetn = $test$plusargs("skip_presetn");
    if (skip_rst_n)
      rst_n = 1'b1;
    if (skip_presetn)
      presetn = 1'b1;
    fork
      begin
        repeat (48)
          @(posedge clk);
        #0.05 rst_n = 1'b1;
      end
      begin
        repeat (4)
          @(posedge pclk);
        #0.5 presetn = 1'b1;
      end
    join
    checking = 1'b1;
    repeat (100)
      @(posedge clk);
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h008, 32'h0);
    apb_access(1'b0, 12'h004, 32'h0);
    apb_access(1'b1, 12'h034, 32'h0000_000F);
    apb_access(1'b0, 12'h030, 32'h0);
    apb_access(1'b0, 12'h0C0, 32'h0);
    apb_access(1'b0, 12'h080, 32'h0);
    repeat (300)
      @(posedge clk);
    $display("%0d checks", checks);
    $display("FOUR_STATE PASS");
    $finish;
  end

endmodule
