`timescale 1ns / 1ps

module rx_dte_scan_shift_tb;

  // Chain count, longest chain and expected shift cycles and polarity from the netlist trace
  `include "chains.svh"

  localparam int PATTERN = LONGEST + 256;
  localparam int TOTAL = 2 * LONGEST + PATTERN;

  // TEST PINS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // FUNCTIONAL INPUTS
  logic         apb_penable;
  logic         apb_psel;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic         m_axi_rd_arready;
  logic         m_axi_rd_rlast;
  logic         m_axi_rd_rvalid;
  logic [255:0] m_axi_rd_rdata;
  logic [1:0]   m_axi_rd_rresp;
  logic         m_axi_wr_awready;
  logic         m_axi_wr_bvalid;
  logic [1:0]   m_axi_wr_bresp;
  logic         m_axi_wr_wready;
  logic         presetn;
  logic         rst_n;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic [111:0] s_axis_tuser;

  // FUNCTIONAL OUTPUTS
  wire         apb_pready;
  wire         apb_pslverr;
  wire [31:0]  apb_prdata;
  wire         irq;
  wire         m_axi_rd_arvalid;
  wire         m_axi_rd_rready;
  wire [63:0]  m_axi_rd_araddr;
  wire [1:0]   m_axi_rd_arburst;
  wire [3:0]   m_axi_rd_arcache;
  wire [7:0]   m_axi_rd_arlen;
  wire [2:0]   m_axi_rd_arprot;
  wire [2:0]   m_axi_rd_arsize;
  wire         m_axi_wr_awvalid;
  wire         m_axi_wr_bready;
  wire         m_axi_wr_wlast;
  wire         m_axi_wr_wvalid;
  wire [63:0]  m_axi_wr_awaddr;
  wire [1:0]   m_axi_wr_awburst;
  wire [3:0]   m_axi_wr_awcache;
  wire [7:0]   m_axi_wr_awlen;
  wire [2:0]   m_axi_wr_awprot;
  wire [2:0]   m_axi_wr_awsize;
  wire [511:0] m_axi_wr_wdata;
  wire [63:0]  m_axi_wr_wstrb;
  wire         s_axis_tready;

  rx_dte dut (.*);

  // Every other input, resets included, takes a new random value each cycle,
  // because nothing but the test pins and clocks may reach a chain in shift mode.
  task automatic drive_noise();
    {apb_penable, apb_psel, apb_pwrite, m_axi_rd_arready, m_axi_rd_rlast, m_axi_rd_rvalid} = 6'($urandom);
    {m_axi_wr_awready, m_axi_wr_bvalid, m_axi_wr_wready, presetn, rst_n} = 5'($urandom);
    {s_axis_tlast, s_axis_tvalid, m_axi_rd_rresp, m_axi_wr_bresp} = 6'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    for (int word = 0; word < 8; word++)
      m_axi_rd_rdata[32 * word +: 32] = $urandom;
    for (int word = 0; word < 16; word++)
      s_axis_tdata[32 * word +: 32] = $urandom;
    s_axis_tkeep = {$urandom, $urandom};
    s_axis_tuser = {$urandom, $urandom, $urandom, 16'($urandom)};
  endtask

  logic [15:0] pattern [TOTAL];
  logic [15:0] observed [TOTAL];

  // Mismatches of one chain against the pattern at a given delay and polarity, from the first
  // cycle in which the chain holds pattern bits only
  function automatic int mismatches(int chain, int delay, bit inverted, bit first_only);
    int count = 0;
    for (int cycle = delay; cycle < delay + PATTERN; cycle++) begin
      if (observed[cycle][chain] != (pattern[cycle - delay][chain] ^ inverted)) begin
        count++;
        if (first_only)
          return count;
      end
    end
    return count;
  endfunction

  // SHIFT
  // Inputs change and scan_out is sampled a quarter period after each rising edge,
  // so a chain of n rising-edge flops shows the bit of cycle k in cycle k + n.
  initial begin
    for (int cycle = 0; cycle < TOTAL; cycle++)
      pattern[cycle] = 16'($urandom);
    drive_noise();
    for (int cycle = 0; cycle < TOTAL; cycle++) begin
      clk = 1'b1;
      pclk = 1'b1;
      #2.5;
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
      drive_noise();
      #2.5;
      clk = 1'b0;
      pclk = 1'b0;
      #5;
    end

    // CHECK
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int expected;
      int errors;
      int measured;
      int polarity;
      expected = EXPECTED_CYCLES[chain];
      errors = PATTERN;
      measured = -1;
      polarity = -1;
      if (expected >= 0)
        errors = mismatches(chain, expected, EXPECTED_INVERTED[chain], 1'b0);
      if (errors == 0) begin
        measured = expected;
        polarity = int'(EXPECTED_INVERTED[chain]);
      end else begin
        for (int delay = 0; delay <= TOTAL - PATTERN && measured < 0; delay++)
          for (int inverted = 0; inverted < 2 && measured < 0; inverted++)
            if (mismatches(chain, delay, inverted[0], 1'b1) == 0) begin
              measured = delay;
              polarity = inverted;
            end
      end
      $display("SHIFT chain %0d expected %0d %0d measured %0d %0d mismatches %0d", chain, expected,
               EXPECTED_INVERTED[chain], measured, polarity, errors);
    end
    $display("SHIFT done after %0d cycles", TOTAL);
    $finish;
  end

endmodule
