module rx_dte_tb;
  import rx_dte_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_DESC_BASE_LO = 12'h010;
  localparam bit [11:0] ADDR_DESC_BASE_HI = 12'h014;
  localparam bit [11:0] ADDR_INVAL = 12'h020;
  localparam bit [11:0] ADDR_ERR_STATUS = 12'h030;
  localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h034;
  localparam bit [11:0] ADDR_SNAP = 12'h040;
  localparam bit [11:0] ADDR_COUNT = 12'h080;

  // LEVELS in bits 3:0 is 3 in this build and may be 2 to 4, so those bits follow the ID read at start-up
  localparam bit [31:0] ID_VALUE = 32'hD7E0_1003;

  localparam bit [31:0] STATUS_IDLE = 32'h1;
  localparam bit [31:0] STATUS_CONFIG_BUSY = 32'h2;
  localparam bit [31:0] STATUS_INVAL_BUSY = 32'h4;
  localparam bit [31:0] STATUS_SNAP_BUSY = 32'h8;
  localparam bit [31:0] STATUS_CLK_RESET = 32'h10;

  localparam bit [31:0] ERR_TKEEP = 32'h1;
  localparam bit [31:0] ERR_READ = 32'h2;
  localparam bit [31:0] ERR_DESC = 32'h4;
  localparam bit [31:0] ERR_WRITE = 32'h8;

  localparam int COUNT_BEATS = 0;
  localparam int COUNT_PACKETS = 1;
  localparam int COUNT_HITS = 2;
  localparam int COUNT_MISSES = 3;
  localparam int COUNT_FILLS = 4;
  localparam int COUNT_WRITES = 5;
  localparam int COUNT_DISCARDS = 6;
  localparam int COUNT_FLUSHES = 7;

  // Minimum reset lengths in edges
  localparam int RST_N_EDGES = 48;
  localparam int PRESETN_EDGES = 4;

  localparam int ROWS = 256;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  bit resets_started = 1'b0;

  // A falling edge of each reset, so that flops starting from any state are cleared at once
  initial begin
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    resets_started = 1'b1;
  end

  // RTL ASSERTIONS AT START
  // From a random start each unit's reset copy is random until the first clk edge after rst_n falls, so
  // the RTL assertions that it disables are held off until both resets have been released. The units
  // leave reset at the third clk edge after the release of rst_n (two in u_reset_clk, one in the copy).
  localparam int UNIT_RELEASE_EDGES = 3;

  bit assertions_on = 1'b0;

  initial begin : assertions_after_start
    $assertoff;
    wait (resets_started);
    wait (rst_n && presetn);
    repeat (UNIT_RELEASE_EDGES)
      @(posedge clk);
    $asserton;
    assertions_on = 1'b1;
  end

  real period_ns = 0.941;
  realtime clk_high = 0.470;
  realtime clk_low = 0.471;
  realtime drive = 0.1;
  realtime release_delay = 0.05;

  // Asynchronous pclk phase
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime PCLK_PHASE = 3.373;
  localparam realtime PDRIVE = 1.0;
  localparam realtime PRELEASE = 0.5;

  longint unsigned cycle = 0;
  longint unsigned pcycle = 0;

  // PORTS
  logic           s_axis_tvalid = 1'b0;
  logic           s_axis_tready;
  logic [511:0]   s_axis_tdata = '0;
  logic [63:0]    s_axis_tkeep = '0;
  logic           s_axis_tlast = 1'b0;
  logic [111:0]   s_axis_tuser = '0;

  logic [63:0]    m_axi_rd_araddr;
  logic [7:0]     m_axi_rd_arlen;
  logic [2:0]     m_axi_rd_arsize;
  logic [1:0]     m_axi_rd_arburst;
  logic [3:0]     m_axi_rd_arcache;
  logic [2:0]     m_axi_rd_arprot;
  logic           m_axi_rd_arvalid;
  logic           m_axi_rd_arready = 1'b0;
  logic [255:0]   m_axi_rd_rdata = '0;
  logic [1:0]     m_axi_rd_rresp = '0;
  logic           m_axi_rd_rlast = 1'b0;
  logic           m_axi_rd_rvalid = 1'b0;
  logic           m_axi_rd_rready;

  logic [63:0]    m_axi_wr_awaddr;
  logic [7:0]     m_axi_wr_awlen;
  logic [2:0]     m_axi_wr_awsize;
  logic [1:0]     m_axi_wr_awburst;
  logic [3:0]     m_axi_wr_awcache;
  logic [2:0]     m_axi_wr_awprot;
  logic           m_axi_wr_awvalid;
  logic           m_axi_wr_awready = 1'b0;
  logic [511:0]   m_axi_wr_wdata;
  logic [63:0]    m_axi_wr_wstrb;
  logic           m_axi_wr_wlast;
  logic           m_axi_wr_wvalid;
  logic           m_axi_wr_wready = 1'b0;
  logic [1:0]     m_axi_wr_bresp = '0;
  logic           m_axi_wr_bvalid = 1'b0;
  logic           m_axi_wr_bready;

  logic           apb_psel = 1'b0;
  logic           apb_penable = 1'b0;
  logic           apb_pwrite = 1'b0;
  logic [11:0]    apb_paddr = '0;
  logic [31:0]    apb_pwdata = '0;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;
  logic           irq;

  logic           scan_en = 1'b0;
  logic           test_mode = 1'b0;
  logic [15:0]    scan_in = '0;
  logic [15:0]    scan_out;

  rx_dte dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .m_axi_rd_araddr  (m_axi_rd_araddr),
    .m_axi_rd_arlen   (m_axi_rd_arlen),
    .m_axi_rd_arsize  (m_axi_rd_arsize),
    .m_axi_rd_arburst (m_axi_rd_arburst),
    .m_axi_rd_arcache (m_axi_rd_arcache),
    .m_axi_rd_arprot  (m_axi_rd_arprot),
    .m_axi_rd_arvalid (m_axi_rd_arvalid),
    .m_axi_rd_arready (m_axi_rd_arready),
    .m_axi_rd_rdata   (m_axi_rd_rdata),
    .m_axi_rd_rresp   (m_axi_rd_rresp),
    .m_axi_rd_rlast   (m_axi_rd_rlast),
    .m_axi_rd_rvalid  (m_axi_rd_rvalid),
    .m_axi_rd_rready  (m_axi_rd_rready),
    .m_axi_wr_awaddr  (m_axi_wr_awaddr),
    .m_axi_wr_awlen   (m_axi_wr_awlen),
    .m_axi_wr_awsize  (m_axi_wr_awsize),
    .m_axi_wr_awburst (m_axi_wr_awburst),
    .m_axi_wr_awcache (m_axi_wr_awcache),
    .m_axi_wr_awprot  (m_axi_wr_awprot),
    .m_axi_wr_awvalid (m_axi_wr_awvalid),
    .m_axi_wr_awready (m_axi_wr_awready),
    .m_axi_wr_wdata   (m_axi_wr_wdata),
    .m_axi_wr_wstrb   (m_axi_wr_wstrb),
    .m_axi_wr_wlast   (m_axi_wr_wlast),
    .m_axi_wr_wvalid  (m_axi_wr_wvalid),
    .m_axi_wr_wready  (m_axi_wr_wready),
    .m_axi_wr_bresp   (m_axi_wr_bresp),
    .m_axi_wr_bvalid  (m_axi_wr_bvalid),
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
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ERRORS
  int errors = 0;
  bit verbose = 1'b0;
  string test_name = "registers";
  int unsigned seed = 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("%0t cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return $urandom_range(high, low);
  endfunction

  // CLOCK GENERATION
  initial begin
    longint period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = longint'(period_ns * 1000.0);
    clk_high = realtime'(period_ps / 2) / 1000.0;
    clk_low = realtime'(period_ps - period_ps / 2) / 1000.0;
    drive = realtime'(period_ps / 8) / 1000.0;
    release_delay = realtime'(period_ps / 16) / 1000.0;
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pcycle <= pcycle + 1;

  // PROTOCOL CHECKERS
  axi_channel_check #(.NAME("s_axis"), .WIDTH(689)) u_check_stream (
    .clk(clk), .rst_n(rst_n), .valid(s_axis_tvalid), .ready(s_axis_tready),
    .payload({s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser}));

  axi_channel_check #(.NAME("ar"), .WIDTH(84)) u_check_ar (
    .clk(clk), .rst_n(rst_n), .valid(m_axi_rd_arvalid), .ready(m_axi_rd_arready),
    .payload({m_axi_rd_araddr, m_axi_rd_arlen, m_axi_rd_arsize, m_axi_rd_arburst, m_axi_rd_arcache,
              m_axi_rd_arprot}));

  axi_channel_check #(.NAME("r"), .WIDTH(259)) u_check_r (
    .clk(clk), .rst_n(rst_n), .valid(m_axi_rd_rvalid), .ready(m_axi_rd_rready),
    .payload({m_axi_rd_rdata, m_axi_rd_rresp, m_axi_rd_rlast}));

  axi_channel_check #(.NAME("aw"), .WIDTH(84)) u_check_aw (
    .clk(clk), .rst_n(rst_n), .valid(m_axi_wr_awvalid), .ready(m_axi_wr_awready),
    .payload({m_axi_wr_awaddr, m_axi_wr_awlen, m_axi_wr_awsize, m_axi_wr_awburst, m_axi_wr_awcache,
              m_axi_wr_awprot}));

  axi_channel_check #(.NAME("w"), .WIDTH(577)) u_check_w (
    .clk(clk), .rst_n(rst_n), .valid(m_axi_wr_wvalid), .ready(m_axi_wr_wready),
    .payload({m_axi_wr_wdata, m_axi_wr_wstrb, m_axi_wr_wlast}));

  axi_channel_check #(.NAME("b"), .WIDTH(2)) u_check_b (
    .clk(clk), .rst_n(rst_n), .valid(m_axi_wr_bvalid), .ready(m_axi_wr_bready),
    .payload(m_axi_wr_bresp));

  function automatic int checker_errors();
    return u_check_stream.errors + u_check_ar.errors + u_check_r.errors + u_check_aw.errors +
           u_check_w.errors + u_check_b.errors;
  endfunction

  // HANDSHAKES IN RESET
  // The outputs must fall with the reset itself, so they are checked 1 ps after each reset edge too.
  wire clk_handshakes = s_axis_tready | m_axi_rd_arvalid | m_axi_rd_rready | m_axi_wr_awvalid |
                        m_axi_wr_wvalid | m_axi_wr_bready;
  wire pclk_handshakes = apb_pready | irq;

  always @(negedge rst_n or posedge clk_handshakes) begin
    #0.001;
    if (resets_started && !rst_n && clk_handshakes !== 1'b0)
      fail($sformatf("clk handshake output high while rst_n is low (tready %b arvalid %b rready %b awvalid %b wvalid %b bready %b)",
                     s_axis_tready, m_axi_rd_arvalid, m_axi_rd_rready, m_axi_wr_awvalid, m_axi_wr_wvalid,
                     m_axi_wr_bready));
  end

  always @(negedge presetn or posedge pclk_handshakes) begin
    #0.001;
    if (resets_started && !presetn && pclk_handshakes !== 1'b0)
      fail($sformatf("pready %b or irq %b high while presetn is low", apb_pready, irq));
  end

  always @(posedge clk or negedge clk)
    if (resets_started && !rst_n && clk_handshakes !== 1'b0)
      fail("clk handshake output high at a clock edge while rst_n is low");

  always @(posedge pclk or negedge pclk)
    if (resets_started && !presetn && pclk_handshakes !== 1'b0)
      fail("pready or irq high at a pclk edge while presetn is low");

  // RELEASE OF EACH RESET
  // A release passes a two-flop synchronizer, and the write master leaves reset one cycle after it, so
  // m_axi_wr_bready cannot rise before the third rising clk edge after rst_n rises. Nothing changes
  // between edges at a release.
  localparam int BREADY_EDGES_MAX = 8;

  initial begin : rst_n_release
    forever begin
      @(posedge rst_n);
      #0.001;
      if (resets_started && (clk_handshakes !== 1'b0 || m_axi_wr_bready !== 1'b0))
        fail("clk handshake output high at the release of rst_n, between clk edges");
      for (int edges = 1; edges <= BREADY_EDGES_MAX && resets_started; edges++) begin
        @(posedge clk);
        #0.001;
        if (!rst_n)
          break;
        if (edges <= 2 && m_axi_wr_bready !== 1'b0)
          fail($sformatf("bready high at rising edge %0d after rst_n rose, before the reset synchronizer", edges));
        if (edges == BREADY_EDGES_MAX && m_axi_wr_bready !== 1'b1)
          fail($sformatf("bready still low %0d edges after rst_n rose", edges));
      end
    end
  end

  initial begin : presetn_release
    forever begin
      @(posedge presetn);
      #0.001;
      if (resets_started && pclk_handshakes !== 1'b0)
        fail("pready or irq high at the release of presetn, between pclk edges");
      @(posedge pclk);
      #0.001;
      if (resets_started && presetn && apb_pready !== 1'b0)
        fail("pready high at the first pclk edge after presetn rose, before the reset synchronizer");
    end
  end

  // ENABLE AFTER RST_N
  // The register file holds its half of the configuration crossing cleared until it sees the clk domain
  // out of reset, which is at a pclk edge after the release, so ENABLE is sent at the second pclk edge
  // at the earliest. The clk domain takes it one cycle after its synchronizer shows it and sets tready
  // for the cycle after that, so a beat offered at the release waits at least until the third clk edge
  // after that pclk edge.
  initial begin : ready_after_release
    forever begin
      longint unsigned release_pcycle;
      int edges;
      @(posedge rst_n);
      release_pcycle = pcycle;
      edges = 0;
      while (rst_n && edges < 3) begin
        @(posedge clk);
        if (pcycle >= release_pcycle + 2)
          edges++;
        if (rst_n && s_axis_tready)
          fail($sformatf("tready high %0d pclk edges after rst_n rose, before ENABLE can have been sent again",
                         pcycle - release_pcycle));
      end
    end
  end

  // NO UNKNOWN CONTROL OUTPUTS
  int clk_up_cycles = 0;
  int pclk_up_cycles = 0;

  always @(posedge clk) begin
    clk_up_cycles <= rst_n ? clk_up_cycles + 1 : 0;
    if (rst_n && clk_up_cycles > 4 &&
        $isunknown({s_axis_tready, m_axi_rd_arvalid, m_axi_rd_rready, m_axi_wr_awvalid, m_axi_wr_wvalid,
                    m_axi_wr_bready}))
      fail("unknown clk control output");
  end

  always @(posedge pclk) begin
    pclk_up_cycles <= presetn ? pclk_up_cycles + 1 : 0;
    if (presetn && pclk_up_cycles > 2 && $isunknown({apb_pready, apb_pslverr, irq}))
      fail("unknown pclk control output");
  end

  // HOST MEMORY AND DESCRIPTORS
  host_memory memory = new();
  host_memory stale = new();
  longint unsigned desc_base = 64'h0000_0040_0000_0000;
  longint unsigned mirror_bases [$];   // further bases that hold the same tables
  descriptor desc_of [int];
  int levels = 3;

  function automatic bit [31:0] id_expected();
    return {ID_VALUE[31:4], 4'(levels)};
  endfunction

  function automatic void take_levels(bit [31:0] id);
    if (id[31:4] != ID_VALUE[31:4])
      fail($sformatf("ID %h, expected %h with LEVELS in bits 3:0", id, ID_VALUE[31:4]));
    levels = int'(id[3:0]);
    if (levels < 2 || levels > 4) begin
      fail($sformatf("LEVELS %0d outside 2 to 4", levels));
      levels = 3;
    end
  endfunction

  function automatic void store(int handle, descriptor item);
    descriptor_view view;
    string problem;
    item.store(memory, desc_base, handle);
    desc_of[handle] = item;
    view = new(memory, desc_base, handle);
    problem = view.inconsistent();
    if (view.malformed() != 0 || problem != "")
      fail($sformatf("bench: descriptor of handle %0d breaks rule %0d %s", handle, view.malformed(), problem));
  endfunction

  // SCOREBOARD
  typedef struct {
    byte unsigned    value;
    longint unsigned block;
    int              packet;
    int              beat;
    bit [31:0]       offset;
    longint          order;
    bit              counted;
  } expect_t;

  expect_t expected [longint unsigned][$];
  longint pending_bytes = 0;
  longint next_order = 0;              // message order of expected bytes
  longint oldest_order = 0;            // oldest byte not yet written
  bit written_order [longint];
  bit drop_on_clk_reset = 1'b1;

  // Blocks completed, for bytes expected while block_count_on is set
  // A block is one packet's run of host bytes at one block start, so it is complete when its last byte is
  // written, however many write beats carry it.
  bit block_count_on = 1'b0;
  int block_bytes_left [int][longint unsigned];
  longint unsigned block_log [$];      // cycle of every completed block

  // Counts since the last rst_n
  longint unsigned count_beats = 0;
  longint unsigned count_packets = 0;
  longint unsigned count_writes = 0;
  longint unsigned count_discards = 0;

  function automatic void expect_byte(host_byte_t item, int packet, int beat, bit [31:0] offset);
    expect_t entry;
    entry.value = item.value;
    entry.block = item.block;
    entry.packet = packet;
    entry.beat = beat;
    entry.offset = offset;
    entry.order = next_order++;
    entry.counted = block_count_on;
    if (block_count_on) begin
      if (block_bytes_left.exists(packet) && block_bytes_left[packet].exists(item.block))
        block_bytes_left[packet][item.block]++;
      else
        block_bytes_left[packet][item.block] = 1;
    end
    expected[item.address].push_back(entry);
    pending_bytes++;
  endfunction

  function automatic void drop_expectations();
    expected.delete();
    block_bytes_left.delete();
    pending_bytes = 0;
    written_order.delete();
    oldest_order = next_order;
  endfunction

  // STREAM SOURCE
  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [111:0] user;
    int           packet;
    int           index;
  } beat_t;

  typedef struct {
    int unsigned     handle;
    bit [31:0]       offset;
    longint unsigned base;
    int              beats;
    int              discard_from;
    int              accepted;
    longint unsigned first_cycle;
  } packet_t;

  beat_t stream_queue [$];
  packet_t packets [int];
  descriptor_view packet_view [int];
  int packet_count = 0;

  bit source_valid = 1'b0;
  beat_t source_beat;
  int source_gap = 0;
  int stream_gap_percent = 0;
  int stream_gap_max = 3;
  bit stream_hold = 1'b0;
  longint unsigned last_accept_cycle = 0;
  longint unsigned accept_log [$];     // cycle of every accepted beat
  int open_packet = -1;               // packet with beats accepted but not its last

  function automatic int keep_bytes(logic [63:0] keep);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++)
      count += int'(keep[i]);
    return count;
  endfunction

  // First beat breaking the tkeep rule
  function automatic int keep_violation(logic [63:0] keeps [$]);
    for (int b = 0; b < keeps.size(); b++) begin
      if (b < keeps.size() - 1) begin
        if (keeps[b] != '1)
          return b;
      end
      else begin
        int count;
        count = keep_bytes(keeps[b]);
        if (count == 0 || keeps[b] != (65'h1 << count) - 65'h1)
          return b;
      end
    end
    return -1;
  endfunction

  // Packet with explicit keeps
  function automatic int send_keeps(int unsigned handle, bit [31:0] offset, longint unsigned base,
                                    logic [63:0] keeps [$], int discard_from = -1);
    packet_t record;
    int id;
    int violation;
    id = packet_count++;
    record.handle = handle;
    record.offset = offset;
    record.base = base;
    record.beats = keeps.size();
    violation = keep_violation(keeps);
    if (violation >= 0 && (discard_from < 0 || violation < discard_from))
      discard_from = violation;
    record.discard_from = discard_from;
    record.accepted = 0;
    record.first_cycle = 0;
    packets[id] = record;
    for (int b = 0; b < keeps.size(); b++) begin
      beat_t item;
      for (int w = 0; w < 16; w++)
        item.data[32*w +: 32] = $urandom;
      item.keep = keeps[b];
      item.last = (b == keeps.size() - 1);
      item.user = {base, offset, handle[15:0]};
      if (b > 0)
        item.user = {$urandom, $urandom, $urandom, 16'($urandom)};
      item.packet = id;
      item.index = b;
      stream_queue.push_back(item);
    end
    return id;
  endfunction

  function automatic int send(int unsigned handle, bit [31:0] offset, longint unsigned base, int bytes,
                              int discard_from = -1);
    logic [63:0] keeps [$];
    int beats;
    beats = (bytes + 63) / 64;
    for (int b = 0; b < beats; b++) begin
      int count;
      count = (b < beats - 1) ? 64 : bytes - 64 * (beats - 1);
      keeps.push_back(64'((65'h1 << count) - 65'h1));
    end
    return send_keeps(handle, offset, base, keeps, discard_from);
  endfunction

  function automatic void accept_beat(beat_t item);
    packet_t record;
    record = packets[item.packet];
    count_beats++;
    if (item.last)
      count_packets++;
    last_accept_cycle = cycle;
    accept_log.push_back(cycle);
    open_packet = item.last ? -1 : item.packet;
    if (item.index == 0) begin
      packet_view[item.packet] = new(memory, desc_base, record.handle);
      packets[item.packet].first_cycle = cycle;
    end
    packets[item.packet].accepted++;
    if (record.discard_from >= 0 && item.index >= record.discard_from) begin
      count_discards++;
      return;
    end
    if (!packet_view.exists(item.packet)) begin
      fail($sformatf("bench: packet %0d accepted without its first beat", item.packet));
      return;
    end
    if (packet_view[item.packet].malformed() != 0) begin
      fail($sformatf("bench: packet %0d of handle %0d has a malformed descriptor but is not marked", item.packet,
                     record.handle));
      return;
    end
    begin
      byte unsigned data [$];
      host_byte_t writes [$];
      int count;
      count = keep_bytes(item.keep);
      for (int i = 0; i < count; i++)
        data.push_back(item.data[8*i +: 8]);
      packet_view[item.packet].place(record.offset + 32'(64 * item.index), record.base, data, writes);
      if (writes.size() != count)
        fail("bench: model placed fewer bytes than the beat holds");
      foreach (writes[i])
        expect_byte(writes[i], item.packet, item.index, record.offset + 32'(64 * item.index + i));
    end
  endfunction

  // rst_n drops the packet in progress
  function automatic void abandon_stream();
    source_gap = 0;
    if (source_valid && (source_beat.packet == open_packet || source_beat.index != 0))
      source_valid = 1'b0;
    while (stream_queue.size() > 0 && stream_queue[0].packet == open_packet)
      void'(stream_queue.pop_front());
    open_packet = -1;
  endfunction

  initial begin : stream_source
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        if (source_valid || open_packet >= 0 || source_gap > 0)
          abandon_stream();
      end
      else if (s_axis_tvalid && s_axis_tready) begin
        accept_beat(source_beat);
        source_valid = 1'b0;
        if (stream_gap_percent > 0 && chance(stream_gap_percent))
          source_gap = pick(1, stream_gap_max);
      end
      #(drive);
      if (rst_n && !source_valid) begin
        if (source_gap > 0)
          source_gap--;
        else if (!stream_hold && stream_queue.size() > 0) begin
          source_beat = stream_queue.pop_front();
          source_valid = 1'b1;
        end
      end
      s_axis_tvalid = source_valid && rst_n;
      if (source_valid) begin
        s_axis_tdata = source_beat.data;
        s_axis_tkeep = source_beat.keep;
        s_axis_tlast = source_beat.last;
        s_axis_tuser = source_beat.user;
      end
    end
  end

  function automatic bit stream_idle();
    return stream_queue.size() == 0 && !source_valid;
  endfunction

  // READ SLAVE
  typedef struct {
    logic [255:0] data;
    logic [1:0]   response;
    logic         last;
  } read_beat_t;

  typedef struct {
    int           handle;
    bit           header;
    int           beats;
    bit           failed;
    logic [255:0] data [$];
  } read_burst_t;

  read_beat_t read_queue [$];
  read_burst_t read_current;
  bit read_valid = 1'b0;
  read_beat_t read_beat;
  int reads_outstanding = 0;
  int arready_percent = 100;
  int rvalid_percent = 100;
  bit read_hold = 1'b0;
  int read_hold_after = -1;       // beats served before the hold
  int header_reads [int];
  int node_reads [int];
  int reads_total = 0;
  int read_error_beat [int];      // descriptor beat, 0 for the header
  int read_error_response [int];
  int stale_reads [int];          // reads served from the stale copy
  logic [255:0] last_header [int];
  longint unsigned last_read_cycle = 0;
  longint unsigned read_log [$];       // address of every descriptor read

  // Fill predictor, checked while strict is set
  bit strict = 1'b0;
  bit list_resident [int];
  bit handle_cached [int];
  int level_used [4];
  int predicted_fills = 0;
  int predicted_flushes = 0;

  function automatic void predictor_flush();
    list_resident.delete();
    handle_cached.delete();
    for (int l = 0; l < 4; l++)
      level_used[l] = 0;
  endfunction

  function automatic void read_complete(read_burst_t burst);
    logic [255:0] header;
    int unsigned count;
    bit [7:0] list;
    if (burst.failed)
      return;
    if (burst.header) begin
      header = burst.data[0];
      last_header[burst.handle] = header;
      count = int'(header[53:48]);
      list = header[63:56];
      if (count != 0 && list_resident.exists(int'(list))) begin
        handle_cached[burst.handle] = 1'b1;
        predicted_fills++;
      end
      return;
    end
    header = last_header[burst.handle];
    list = header[63:56];
    begin
      host_memory copy;
      descriptor_view view;
      int rows [$];
      bit fits;
      copy = new();
      copy.write_beat(0, header);
      foreach (burst.data[i])
        copy.write_beat(longint'(32 * (i + 1)), burst.data[i]);
      view = new(copy, 0, 0);
      if (view.malformed() != 0)
        return;
      view.level_rows(levels, rows);
      fits = 1'b1;
      for (int l = 0; l < levels; l++)
        if (level_used[l] + rows[l] > ROWS)
          fits = 1'b0;
      if (verbose)
        note($sformatf("nodes of handle %0d list %0d: rows %p, used %p%s", burst.handle, list, rows, level_used,
                       fits ? "" : ", flush"));
      if (!fits) begin
        predictor_flush();
        predicted_flushes++;
        return;
      end
      for (int l = 0; l < levels; l++)
        level_used[l] += rows[l];
      list_resident[int'(list)] = 1'b1;
      handle_cached[burst.handle] = 1'b1;
      predicted_fills++;
    end
  endfunction

  function automatic void read_request(logic [63:0] address, logic [7:0] length);
    longint unsigned relative;
    int handle;
    int first;
    host_memory source;
    if (m_axi_rd_arsize != 3'd5 || m_axi_rd_arburst != 2'd1 || m_axi_rd_arcache != 4'b0011 ||
        m_axi_rd_arprot != 3'b000)
      fail($sformatf("read attributes size %0d burst %0d cache %b prot %b", m_axi_rd_arsize, m_axi_rd_arburst,
                     m_axi_rd_arcache, m_axi_rd_arprot));
    if (address[4:0] != 0)
      fail($sformatf("read address %h not 32-byte aligned", address));
    if (reads_outstanding > 0)
      fail("second descriptor read issued while one is outstanding");
    relative = address - desc_base;
    foreach (mirror_bases[i])
      if (relative >= 64'd65536 * HANDLE_BYTES && address >= mirror_bases[i])
        relative = address - mirror_bases[i];
    handle = int'(relative / HANDLE_BYTES);
    first = int'((relative % HANDLE_BYTES) / BEAT_BYTES);
    read_current.handle = handle;
    read_current.failed = 1'b0;
    read_current.data.delete();
    reads_total++;
    last_read_cycle = cycle;
    read_log.push_back(address);
    if (verbose)
      note($sformatf("read %h length %0d", address, length));
    if (relative >= 64'd65536 * HANDLE_BYTES) begin
      fail($sformatf("read at %h outside the descriptor table at %h", address, desc_base));
      read_current.header = 1'b0;
    end
    else if (first == 0) begin
      read_current.header = 1'b1;
      if (length != 0)
        fail($sformatf("header read of handle %0d with arlen %0d", handle, length));
      if (strict && handle_cached.exists(handle))
        fail($sformatf("header read of handle %0d, which is cached", handle));
      header_reads[handle] = header_reads.exists(handle) ? header_reads[handle] + 1 : 1;
    end
    else if (first == 1) begin
      read_current.header = 1'b0;
      if (!last_header.exists(handle))
        fail($sformatf("node read of handle %0d before its header", handle));
      else begin
        if (int'(length) + 1 != int'(last_header[handle][53:48]))
          fail($sformatf("node read of handle %0d with arlen %0d for %0d nodes", handle, length,
                         last_header[handle][53:48]));
        if (strict && list_resident.exists(int'(last_header[handle][63:56])))
          fail($sformatf("node read of handle %0d for list %0d, which is resident", handle,
                         last_header[handle][63:56]));
      end
      node_reads[handle] = node_reads.exists(handle) ? node_reads[handle] + 1 : 1;
    end
    else begin
      fail($sformatf("read of handle %0d at beat %0d", handle, first));
      read_current.header = 1'b0;
    end
    source = memory;
    if (stale_reads.exists(handle) && stale_reads[handle] > 0) begin
      source = stale;
      stale_reads[handle]--;
    end
    read_current.beats = int'(length) + 1;
    for (int i = 0; i <= int'(length); i++) begin
      read_beat_t item;
      item.data = source.read_beat(address + longint'(32 * i));
      item.response = 2'b00;
      if (read_error_beat.exists(handle) && read_error_beat[handle] == first + i) begin
        item.response = 2'(read_error_response[handle]);
        read_error_beat.delete(handle);
      end
      item.last = (i == int'(length));
      read_queue.push_back(item);
    end
    reads_outstanding++;
  endfunction

  initial begin : read_slave
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        read_queue.delete();
        read_valid = 1'b0;
        reads_outstanding = 0;
      end
      else begin
        if (reads_outstanding > 0 && !m_axi_rd_rready && !(m_axi_rd_arvalid && m_axi_rd_arready))
          fail("rready low while a read is outstanding");
        if (m_axi_rd_rvalid && m_axi_rd_rready) begin
          read_valid = 1'b0;
          read_current.data.push_back(read_beat.data);
          if (read_beat.response != 2'b00)
            read_current.failed = 1'b1;
          if (read_beat.last) begin
            reads_outstanding--;
            read_complete(read_current);
          end
        end
        if (m_axi_rd_arvalid && m_axi_rd_arready)
          read_request(m_axi_rd_araddr, m_axi_rd_arlen);
      end
      #(drive);
      m_axi_rd_arready = rst_n && chance(arready_percent);
      if (rst_n && !read_valid && read_queue.size() > 0 && chance(rvalid_percent) &&
          !(read_hold && read_hold_after == 0)) begin
        read_beat = read_queue.pop_front();
        read_valid = 1'b1;
        if (read_hold && read_hold_after > 0)
          read_hold_after--;
      end
      m_axi_rd_rvalid = read_valid && rst_n;
      m_axi_rd_rdata = read_beat.data;
      m_axi_rd_rresp = read_beat.response;
      m_axi_rd_rlast = read_beat.last;
    end
  end

  // WRITE SLAVE
  typedef struct {
    longint unsigned address;
    int              length;
    int              beat;
  } burst_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strobe;
    logic         last;
  } write_beat_t;

  typedef struct {
    longint unsigned due;
    logic [1:0]      response;
  } response_t;

  burst_t address_queue [$];
  write_beat_t data_queue [$];
  response_t response_queue [$];
  bit response_valid = 1'b0;
  response_t response_current;
  int bursts_outstanding = 0;
  int awready_percent = 100;
  int wready_percent = 100;
  bit wready_low = 1'b0;
  int bresp_delay_min = 0;
  int bresp_delay_max = 2;
  int write_error_bursts = 0;
  longint unsigned wvalid_cycle = 0;
  longint unsigned w_accept_cycle = 0;
  longint unsigned write_log [$];      // cycle of every write beat
  bit wvalid_seen = 1'b0;

  function automatic void write_address(logic [63:0] address, logic [7:0] length);
    if (m_axi_wr_awsize != 3'd6 || m_axi_wr_awburst != 2'd1 || m_axi_wr_awcache != 4'b0011 ||
        m_axi_wr_awprot != 3'b000)
      fail($sformatf("write attributes size %0d burst %0d cache %b prot %b", m_axi_wr_awsize, m_axi_wr_awburst,
                     m_axi_wr_awcache, m_axi_wr_awprot));
    if (address[5:0] != 0)
      fail($sformatf("write address %h not 64-byte aligned", address));
    if (length > 15)
      fail($sformatf("write burst of %0d beats", int'(length) + 1));
    if (int'(address[11:0]) + 64 * (int'(length) + 1) > 4096)
      fail($sformatf("write burst at %h of %0d beats crosses 4 KiB", address, int'(length) + 1));
    if (bursts_outstanding >= 16)
      fail("more than 16 write bursts outstanding");
    bursts_outstanding++;
    address_queue.push_back('{address: address, length: int'(length), beat: 0});
  endfunction

  function automatic void complete_block_byte(expect_t entry);
    if (!block_bytes_left.exists(entry.packet) || !block_bytes_left[entry.packet].exists(entry.block)) begin
      fail($sformatf("bench: no byte left to count in the block at %h of packet %0d", entry.block, entry.packet));
      return;
    end
    block_bytes_left[entry.packet][entry.block]--;
    if (block_bytes_left[entry.packet][entry.block] == 0) begin
      block_bytes_left[entry.packet].delete(entry.block);
      if (block_bytes_left[entry.packet].size() == 0)
        block_bytes_left.delete(entry.packet);
      block_log.push_back(cycle);
    end
  endfunction

  function automatic void write_data(write_beat_t item, longint unsigned line);
    longint unsigned block;
    bit first;
    longint earliest;
    int earliest_packet;
    if (item.strobe == '0)
      fail($sformatf("write beat to line %h without strobes", line));
    first = 1'b1;
    block = 0;
    earliest = -1;
    for (int i = 0; i < 64; i++) begin
      longint unsigned address;
      expect_t entry;
      if (!item.strobe[i])
        continue;
      address = line + longint'(i);
      if (!expected.exists(address) || expected[address].size() == 0) begin
        fail($sformatf("unexpected write of %h at %h", item.data[8*i +: 8], address));
        continue;
      end
      entry = expected[address].pop_front();
      if (expected[address].size() == 0)
        expected.delete(address);
      pending_bytes--;
      if (entry.value != item.data[8*i +: 8])
        fail($sformatf("write at %h: %h, expected %h of packet %0d (handle %0d)", address, item.data[8*i +: 8],
                       entry.value, entry.packet, packets[entry.packet].handle));
      if (first)
        block = entry.block;
      else if (entry.block != block)
        fail($sformatf("write beat to line %h holds bytes of blocks at %h and %h", line, block, entry.block));
      first = 1'b0;
      if (earliest < 0 || entry.order < earliest) begin
        earliest = entry.order;
        earliest_packet = entry.packet;
      end
      written_order[entry.order] = 1'b1;
      if (entry.counted)
        complete_block_byte(entry);
    end

    // Writes leave in the order in which their beats were accepted
    if (earliest >= 0 && earliest != oldest_order)
      fail($sformatf("write beat to line %h for packet %0d leaves %0d older bytes unwritten", line, earliest_packet,
                     earliest - oldest_order));
    while (written_order.exists(oldest_order)) begin
      written_order.delete(oldest_order);
      oldest_order++;
    end
  endfunction

  function automatic void match_writes();
    while (address_queue.size() > 0 && data_queue.size() > 0) begin
      write_beat_t item;
      longint unsigned line;
      item = data_queue.pop_front();
      line = address_queue[0].address + longint'(64 * address_queue[0].beat);
      write_data(item, line);
      if (address_queue[0].beat == address_queue[0].length) begin
        response_t response;
        if (!item.last)
          fail($sformatf("wlast low on the last beat of the burst at %h", address_queue[0].address));
        response.due = cycle + longint'(pick(bresp_delay_min, bresp_delay_max));
        response.response = 2'b00;
        if (write_error_bursts > 0) begin
          response.response = 2'b10;
          write_error_bursts--;
        end
        response_queue.push_back(response);
        void'(address_queue.pop_front());
      end
      else begin
        if (item.last)
          fail($sformatf("wlast high on beat %0d of the burst at %h of %0d beats", address_queue[0].beat,
                         address_queue[0].address, address_queue[0].length + 1));
        address_queue[0].beat++;
      end
    end
  endfunction

  initial begin : write_slave
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        address_queue.delete();
        data_queue.delete();
        response_queue.delete();
        response_valid = 1'b0;
        bursts_outstanding = 0;
        wvalid_seen = 1'b0;
      end
      else begin
        if (m_axi_wr_wvalid && !wvalid_seen)
          wvalid_cycle = cycle;
        wvalid_seen = m_axi_wr_wvalid;
        if (m_axi_wr_awvalid && m_axi_wr_awready)
          write_address(m_axi_wr_awaddr, m_axi_wr_awlen);
        if (m_axi_wr_wvalid && m_axi_wr_wready) begin
          data_queue.push_back('{data: m_axi_wr_wdata, strobe: m_axi_wr_wstrb, last: m_axi_wr_wlast});
          count_writes++;
          w_accept_cycle = cycle;
          write_log.push_back(cycle);
        end
        match_writes();
        if (m_axi_wr_bvalid && m_axi_wr_bready) begin
          response_valid = 1'b0;
          bursts_outstanding--;
        end
        if (clk_up_cycles > 8 && !m_axi_wr_bready)
          fail("bready low outside reset");
      end
      #(drive);
      m_axi_wr_awready = rst_n && chance(awready_percent);
      m_axi_wr_wready = rst_n && !wready_low && chance(wready_percent);
      if (rst_n && !response_valid && response_queue.size() > 0 && response_queue[0].due <= cycle) begin
        response_current = response_queue.pop_front();
        response_valid = 1'b1;
      end
      m_axi_wr_bvalid = response_valid && rst_n;
      m_axi_wr_bresp = response_current.response;
    end
  end

  function automatic bit host_idle();
    return address_queue.size() == 0 && data_queue.size() == 0 && bursts_outstanding == 0 &&
           reads_outstanding == 0;
  endfunction

  // CLK RESET EVENTS
  int reads_at_clk_reset [int];        // header reads of each handle when rst_n last fell

  always @(negedge rst_n) begin
    reads_at_clk_reset = header_reads;
    if (drop_on_clk_reset)
      drop_expectations();
    else if (pending_bytes != 0)
      fail($sformatf("rst_n asserted with %0d bytes still to be written", pending_bytes));
    count_beats = 0;
    count_packets = 0;
    count_writes = 0;
    count_discards = 0;
    predictor_flush();
    predicted_fills = 0;
    predicted_flushes = 0;
  end

  // APB MASTER
  // One process drives the bus, and tasks queue their accesses to it.
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit        aligned;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int apb_issued = 0;
  int apb_completed = 0;
  bit [31:0] apb_result_data;
  bit apb_result_error;
  int apb_waits_allowed = 0;
  event apb_request_event;
  event apb_done_event;

  initial begin : apb_master
    forever begin
      apb_request_t request;
      int waits;
      while (apb_requests.size() == 0)
        @(apb_request_event);
      request = apb_requests.pop_front();
      if (request.aligned) begin
        @(posedge pclk);
        #(PDRIVE);
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.wdata;
      @(posedge pclk);
      #(PDRIVE);
      apb_penable = 1'b1;
      waits = 0;
      apb_result_data = '0;
      apb_result_error = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn)
          break;
        if (apb_pready) begin
          apb_result_data = apb_prdata;
          apb_result_error = apb_pslverr;
          break;
        end
        waits++;
        if (waits > 16) begin
          fail($sformatf("APB access to %h never completes", request.address));
          break;
        end
      end
      if (presetn && waits > apb_waits_allowed)
        fail($sformatf("APB access to %h took %0d wait states", request.address, waits));
      #(PDRIVE);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_completed++;
      ->apb_done_event;
    end
  end

  // Unaligned access starts at once
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, input bit aligned = 1'b1);
    int id;
    id = apb_issued++;
    apb_requests.push_back('{write: write, address: address, wdata: wdata, aligned: aligned});
    ->apb_request_event;
    while (apb_completed <= id)
      @(apb_done_event);
    rdata = apb_result_data;
    error = apb_result_error;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error && presetn)
      fail($sformatf("pslverr on a write to %h", address));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error && presetn)
      fail($sformatf("pslverr on a read of %h", address));
  endtask

  task automatic read_status(output bit [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  task automatic wait_status(input bit [31:0] mask, input bit [31:0] value, input int limit, input string what);
    bit [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if ((status & mask) == value)
        return;
    end
    fail($sformatf("STATUS never showed %s (last %h)", what, status));
  endtask

  // IDLE AGAINST QUEUED WORK
  // A quiesce runs from a write of CTRL with ENABLE clear to the next write of CTRL or a reset. A read
  // returns STATUS as it stood at its setup edge, and IDLE lags the clk domain by up to three pclk
  // cycles, so a read whose setup edge is the third pclk edge after the clk domain settled must show it.
  // bvalid goes into a flop and the outstanding count follows that flop, so the clk domain registers
  // its idle state two clk cycles after the last response, and one after it takes ENABLE clear.
  localparam int IDLE_LAG_EDGES = 3;
  localparam int HANDSHAKE_SETTLE_CYCLES = 2;
  localparam int ENABLE_SETTLE_CYCLES = 1;
  localparam longint PCLK_PERIOD_PS = 10000;

  bit quiesce_open = 1'b0;
  bit quiesce_taken = 1'b0;            // CONFIG_BUSY read clear in this quiesce
  bit quiesce_idle = 1'b0;             // IDLE read 1 in this quiesce
  bit quiesce_late = 1'b0;             // request after IDLE already reported
  longint taken_ps = 0;
  longint handshake_ps = 0;            // last clk edge with a handshake on any AXI port
  longint request_ps = 0;              // last clk edge with a master valid high
  longint accept_ps = 0;
  int idle_edges = 0;                  // at the first read of IDLE in this quiesce
  int idle_reads = 0;                  // STATUS reads judged in a quiesce
  int idle_due_reads = 0;              // of which IDLE was owed

  // Setup edge of the access in progress
  longint setup_ps = 0;
  bit setup_drained = 1'b0;
  int setup_edges = 0;
  longint setup_bytes = 0;
  int setup_data = 0;
  int setup_bursts = 0;
  int setup_reads = 0;

  // Through a variable, because Verilator rounds $realtime to the time unit inside a cast
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // pclk edges after the clk domain's idle register, up to the edge at edge_ps
  function automatic int edges_after_idle(longint edge_ps);
    longint period;
    longint settled;
    longint enable_settled;
    period = longint'(period_ns * 1000.0);
    settled = handshake_ps + HANDSHAKE_SETTLE_CYCLES * period;
    enable_settled = taken_ps + ENABLE_SETTLE_CYCLES * period;
    if (enable_settled > settled)
      settled = enable_settled;
    if (edge_ps <= settled)
      return 0;
    return int'((edge_ps - settled + PCLK_PERIOD_PS - 1) / PCLK_PERIOD_PS);
  endfunction

  function automatic void close_quiesce();
    quiesce_open = 1'b0;
    quiesce_taken = 1'b0;
    quiesce_idle = 1'b0;
    quiesce_late = 1'b0;
  endfunction

  always @(negedge rst_n or negedge presetn)
    close_quiesce();

  always @(posedge clk) begin
    if (rst_n) begin
      if ((s_axis_tvalid && s_axis_tready) || (m_axi_rd_arvalid && m_axi_rd_arready) ||
          (m_axi_rd_rvalid && m_axi_rd_rready) || (m_axi_wr_awvalid && m_axi_wr_awready) ||
          (m_axi_wr_wvalid && m_axi_wr_wready) || (m_axi_wr_bvalid && m_axi_wr_bready))
        handshake_ps = now_ps();
      if (m_axi_rd_arvalid || m_axi_wr_awvalid || m_axi_wr_wvalid) begin
        request_ps = now_ps();
        if (quiesce_idle && !quiesce_late) begin
          fail($sformatf("arvalid %b awvalid %b wvalid %b after STATUS.IDLE read 1", m_axi_rd_arvalid,
                         m_axi_wr_awvalid, m_axi_wr_wvalid));
          quiesce_late = 1'b1;
        end
      end
      if (s_axis_tvalid && s_axis_tready)
        accept_ps = now_ps();
      if (quiesce_taken && s_axis_tvalid && s_axis_tready)
        fail("beat accepted after CONFIG_BUSY showed ENABLE clear taken");
    end
  end

  function automatic void judge_idle(bit [31:0] status);
    bit due;
    due = quiesce_taken && setup_drained && setup_edges >= IDLE_LAG_EDGES;
    idle_reads++;
    if (due)
      idle_due_reads++;
    if (status & STATUS_IDLE) begin
      if (!setup_drained)
        fail($sformatf("STATUS.IDLE read 1 with %0d bytes unwritten, %0d W beats unaddressed, %0d bursts and %0d reads open",
                       setup_bytes, setup_data, setup_bursts, setup_reads));
      if (request_ps > setup_ps)
        fail("STATUS.IDLE read 1 after a master valid in the same access");
      if (!quiesce_idle)
        idle_edges = setup_edges;
      quiesce_idle = 1'b1;
    end
    else if (due)
      fail($sformatf("STATUS.IDLE read 0 at pclk edge %0d after the engine settled, beyond its lag of %0d",
                     setup_edges, IDLE_LAG_EDGES));
    if (!(status & STATUS_CONFIG_BUSY) && !quiesce_taken) begin
      if (accept_ps > setup_ps)
        fail("beat accepted after the setup edge of the read that showed ENABLE clear taken");
      quiesce_taken = 1'b1;
      taken_ps = setup_ps;
    end
  endfunction

  // Sampled at the edge, judged after any clk edge of the same instant
  always @(posedge pclk) begin
    bit setup;
    bit done;
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    longint edge_ps;
    edge_ps = now_ps();
    setup = presetn && apb_psel && !apb_penable;
    done = presetn && apb_psel && apb_penable && apb_pready;
    write = apb_pwrite;
    address = apb_paddr;
    wdata = apb_pwdata;
    rdata = apb_prdata;
    #0.001;
    if (setup) begin
      setup_ps = edge_ps;
      setup_drained = pending_bytes == 0 && host_idle() && handshake_ps < edge_ps;
      setup_bytes = pending_bytes;
      setup_data = data_queue.size();
      setup_bursts = bursts_outstanding;
      setup_reads = reads_outstanding;
      setup_edges = edges_after_idle(edge_ps);
    end
    if (done && quiesce_open && !write && address[11:2] == ADDR_STATUS[11:2])
      judge_idle(rdata);
    if (done && write && address[11:2] == ADDR_CTRL[11:2]) begin
      close_quiesce();
      quiesce_open = !wdata[0];
    end
  end

  // Back-to-back reads
  task automatic poll_status(input int count);
    bit [31:0] value;
    bit error;
    for (int i = 0; i < count; i++)
      apb_access(1'b0, ADDR_STATUS, 32'h0, value, error, 1'b0);
  endtask

  // RESETS
  // Assertion between edges, release after an edge
  task automatic clk_reset(input int edges = RST_N_EDGES);
    @(posedge clk);
    #(realtime'(pick(150, 850)) * period_ns / 1000.0);
    rst_n = 1'b0;
    if (verbose)
      note($sformatf("rst_n falls for %0d edges", edges));
    repeat (edges)
      @(posedge clk);
    #(release_delay);
    rst_n = 1'b1;
  endtask

  // Assertion at once
  // A fall at the instant of a pclk edge would race the monitors at that edge, so it is moved 0.1 ns on.
  task automatic pclk_reset_now(input int edges = PRESETN_EDGES);
    realtime now;
    realtime phase;
    now = $realtime;
    phase = now - PCLK_PHASE - PCLK_HALF * $floor((now - PCLK_PHASE) / PCLK_HALF);
    if (phase < 0.05 || phase > PCLK_HALF - 0.05)
      #0.1;
    presetn = 1'b0;
    if (verbose)
      note($sformatf("presetn falls for %0d edges", edges));
    repeat (edges)
      @(posedge pclk);
    #(PRELEASE);
    presetn = 1'b1;
  endtask

  task automatic pclk_reset(input int edges = PRESETN_EDGES);
    @(posedge pclk);
    #(realtime'(pick(5, 95)) / 10.0);
    pclk_reset_now(edges);
  endtask

  // Assertion between the clk edges of the next cycle
  task automatic pclk_reset_in_clk_cycle(input int edges = PRESETN_EDGES);
    @(posedge clk);
    #(realtime'(pick(150, 850)) * period_ns / 1000.0);
    pclk_reset_now(edges);
  endtask

  // CONFIGURATION
  task automatic configure(input longint unsigned base, input bit enable);
    apb_write(ADDR_DESC_BASE_LO, base[31:0]);
    apb_write(ADDR_DESC_BASE_HI, base[63:32]);
    apb_write(ADDR_CTRL, {31'h0, enable});
    wait_status(STATUS_CONFIG_BUSY, 0, 50, "CONFIG_BUSY clear");
    desc_base = base;
  endtask

  task automatic set_enable(input bit enable);
    apb_write(ADDR_CTRL, {31'h0, enable});
    wait_status(STATUS_CONFIG_BUSY, 0, 50, "CONFIG_BUSY clear");
  endtask

  task automatic invalidate(input int handle, input bit all = 1'b0);
    apb_write(ADDR_INVAL, {all, 15'h0, 16'(handle)});
    wait_status(STATUS_INVAL_BUSY, 0, 50, "INVAL_BUSY clear");
    if (all) begin
      predictor_flush();
      predicted_flushes++;
    end
    else if (handle_cached.exists(handle))
      handle_cached.delete(handle);
  endtask

  // DESC_BASE IN THE REGISTER FILE
  // DESC_BASE_LO and DESC_BASE_HI keep their values through presetn alone. A reset of both domains sets
  // them to 0: a pclk edge at which presetn is low and rst_n has been low since before the two edges
  // ahead of it. The register file sees each reset through synchronizers, so an overlap that meets the
  // rule only within those stages may or may not clear a register, and either value is then accepted.
  bit [31:0] base_low_written = 0;
  bit [31:0] base_high_written = 0;
  bit base_low_uncertain = 1'b0;       // may also read 0
  bit base_high_uncertain = 1'b0;
  realtime pclk_edge_times [3] = '{-100.0, -100.0, -100.0};   // newest first
  realtime rst_n_fell = 0.0;
  realtime rst_n_rose = -100.0;
  realtime presetn_rose = -100.0;

  always @(negedge rst_n)
    rst_n_fell = $realtime;

  always @(posedge rst_n)
    rst_n_rose = $realtime;

  always @(posedge presetn)
    presetn_rose = $realtime;

  always @(posedge pclk) begin
    realtime now;
    bit cleared;
    bit maybe;
    now = $realtime;

    // Both resets
    cleared = resets_started && !presetn && !rst_n && rst_n_fell < pclk_edge_times[1] - period_ns;
    maybe = resets_started && (!presetn || presetn_rose > pclk_edge_times[1]) &&
            (!rst_n || rst_n_rose > pclk_edge_times[2] - 4.0 * period_ns);
    if (cleared) begin
      base_low_written = 0;
      base_high_written = 0;
      base_low_uncertain = 1'b0;
      base_high_uncertain = 1'b0;
    end
    else if (maybe) begin
      base_low_uncertain |= base_low_written != 0;
      base_high_uncertain |= base_high_written != 0;
    end

    // Writes
    if (presetn && apb_psel && apb_penable && apb_pwrite && apb_pready) begin
      if (apb_paddr[11:2] == ADDR_DESC_BASE_LO[11:2]) begin
        base_low_written = {apb_pwdata[31:11], 11'h0};
        base_low_uncertain = 1'b0;
      end
      if (apb_paddr[11:2] == ADDR_DESC_BASE_HI[11:2]) begin
        base_high_written = apb_pwdata;
        base_high_uncertain = 1'b0;
      end
    end
    pclk_edge_times = '{now, pclk_edge_times[0], pclk_edge_times[1]};
  end

  function automatic longint unsigned written_base();
    return {base_high_written, base_low_written};
  endfunction

  task automatic check_base_registers(input string what);
    bit [31:0] low;
    bit [31:0] high;
    apb_read(ADDR_DESC_BASE_LO, low);
    apb_read(ADDR_DESC_BASE_HI, high);
    if (low != base_low_written && !(base_low_uncertain && low == 0))
      fail($sformatf("%s: DESC_BASE_LO reads %h, expected the last written %h%s", what, low, base_low_written,
                     base_low_uncertain ? " or 0" : ""));
    if (high != base_high_written && !(base_high_uncertain && high == 0))
      fail($sformatf("%s: DESC_BASE_HI reads %h, expected the last written %h%s", what, high, base_high_written,
                     base_high_uncertain ? " or 0" : ""));
  endtask

  // Values of the last snapshot, which presetn clears
  bit [31:0] held_counts [8];

  always @(negedge presetn)
    foreach (held_counts[i])
      held_counts[i] = 0;

  task automatic read_counters(output bit [31:0] counts [8]);
    apb_write(ADDR_SNAP, 32'h1);
    wait_status(STATUS_SNAP_BUSY, 0, 50, "SNAP_BUSY clear");
    for (int i = 0; i < 8; i++)
      apb_read(ADDR_COUNT + 12'(4 * i), counts[i]);
    held_counts = counts;
  endtask

  // COUNT registers against the last snapshot, without taking a new one
  task automatic check_held_counts(input string what);
    bit [31:0] value;
    for (int i = 0; i < 8; i++) begin
      apb_read(ADDR_COUNT + 12'(4 * i), value);
      if (value != held_counts[i])
        fail($sformatf("COUNT_%0d %0d %s, expected the held %0d", i, value, what, held_counts[i]));
    end
  endtask

  // Counters against own counts
  task automatic check_counters(input longint hits = -1, input longint misses = -1, input bit fills = 1'b0);
    bit [31:0] counts [8];
    read_counters(counts);
    if (counts[COUNT_BEATS] != 32'(count_beats))
      fail($sformatf("COUNT BEATS %0d, expected %0d", counts[COUNT_BEATS], count_beats));
    if (counts[COUNT_PACKETS] != 32'(count_packets))
      fail($sformatf("COUNT PACKETS %0d, expected %0d", counts[COUNT_PACKETS], count_packets));
    if (counts[COUNT_WRITES] != 32'(count_writes))
      fail($sformatf("COUNT WRITES %0d, expected %0d", counts[COUNT_WRITES], count_writes));
    if (counts[COUNT_DISCARDS] != 32'(count_discards))
      fail($sformatf("COUNT DISCARDS %0d, expected %0d", counts[COUNT_DISCARDS], count_discards));
    if (hits >= 0 && counts[COUNT_HITS] != 32'(hits))
      fail($sformatf("COUNT HITS %0d, expected %0d", counts[COUNT_HITS], hits));
    if (misses >= 0 && counts[COUNT_MISSES] != 32'(misses))
      fail($sformatf("COUNT MISSES %0d, expected %0d", counts[COUNT_MISSES], misses));
    if (fills && counts[COUNT_FILLS] != 32'(predicted_fills))
      fail($sformatf("COUNT FILLS %0d, expected %0d", counts[COUNT_FILLS], predicted_fills));
    if (fills && counts[COUNT_FLUSHES] != 32'(predicted_flushes))
      fail($sformatf("COUNT FLUSHES %0d, expected %0d", counts[COUNT_FLUSHES], predicted_flushes));
    note($sformatf("counters beats %0d packets %0d hits %0d misses %0d fills %0d writes %0d discards %0d flushes %0d",
                   counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7]));
  endtask

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic void report_drain(string what);
    string missing;
    int shown;
    int oldest;
    expect_t first;
    longint unsigned first_address;
    missing = "";
    shown = 0;
    oldest = -1;
    foreach (expected[address]) begin
      if (shown < 4)
        missing = {missing, $sformatf(" %h", address)};
      shown++;
      if (oldest < 0 || expected[address][0].order < first.order) begin
        first = expected[address][0];
        first_address = address;
        oldest = first.packet;
      end
    end
    if (oldest >= 0)
      note($sformatf("oldest unwritten byte: packet %0d beat %0d, message offset %h, host address %h", first.packet,
                     first.beat, first.offset, first_address));
    if (oldest >= 0) begin
      packet_t record;
      descriptor_view view;
      record = packets[oldest];
      view = packet_view[oldest];
      note($sformatf("oldest unwritten packet %0d: handle %0d offset %h base %h, %0d beats, %0d accepted",
                     oldest, record.handle, record.offset, record.base, record.beats, record.accepted));
      note($sformatf("its descriptor: %0d nodes, extent %0d, stride %0d, list %0d", view.count, view.extent(),
                     view.stride, view.list));
      if (verbose)
        foreach (view.nodes[n])
          note($sformatf("  node %0d depth %0d sums %p disps %p children %p leaves %p", n, view.nodes[n].depth,
                         view.nodes[n].sum, view.nodes[n].disp, view.nodes[n].child, view.nodes[n].leaf));
    end
    note($sformatf("tready %b, last beat accepted in cycle %0d, last write beat in cycle %0d, last read in cycle %0d",
                   s_axis_tready, last_accept_cycle, w_accept_cycle, last_read_cycle));
    fail($sformatf("%s did not drain: %0d beats queued, %0d bytes unwritten (%s), %0d bursts open, %0d reads open",
                   what, stream_queue.size() + int'(source_valid), pending_bytes, missing, bursts_outstanding,
                   reads_outstanding));
  endfunction

  function automatic bit drained();
    return stream_idle() && pending_bytes == 0 && host_idle();
  endfunction

  // Wait for every write and response
  task automatic drain(input int limit = 20000, input string what = "traffic");
    longint unsigned deadline;
    deadline = cycle + longint'(limit);
    while (!drained() && cycle <= deadline)
      @(posedge clk);
    if (!drained())
      report_drain(what);
    wait_cycles(4);
  endtask

  task automatic wait_stream(input int limit = 20000);
    int waited;
    waited = 0;
    while (!stream_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("stream source stuck with %0d beats left", stream_queue.size()));
        return;
      end
    end
  endtask

  // DESCRIPTOR GENERATION
  // Random tree within 64 KiB
  function automatic descriptor random_descriptor(int depth, int length_min, int length_max, int child_percent,
                                                  int gap_max, int align, int list, int stride_mode = 0,
                                                  int unit = 1);
    for (int attempt = 0; attempt < 200; attempt++) begin
      tree_node root;
      int budget;
      longint position;
      descriptor item;
      int stride;
      budget = MAX_NODES;
      root = tree_node::random(depth, length_min, length_max, child_percent, budget, 1'b1, unit);
      if (root.size() > MAX_NODES || root.total() > 65535 || root.total() == 0)
        continue;
      position = 0;
      root.lay_out(position, gap_max, align);
      if (position > 65535)
        continue;
      case (stride_mode)
        0: stride = int'(position) + ((align > 1) ? 0 : pick(0, 40));
        1: stride = 0;
        2: stride = pick(0, 65535);
        default: stride = int'(position) / 2;
      endcase
      if (align > 1)
        stride = ((stride + align - 1) / align) * align;
      if (stride > 65535)
        stride = 65535 / align * align;
      item = new();
      item.build(root, 16'(stride), 8'(list));
      return item;
    end
    $fatal(1, "bench: no descriptor fits the limits");
    return null;
  endfunction

  // Tree of a block list
  function automatic descriptor block_descriptor(int unsigned lengths [$], int gap_max, int align, int fanout,
                                                 int list, int stride_extra = 0);
    tree_node root;
    longint position;
    descriptor item;
    longint positions [$];
    foreach (lengths[i])
      positions.push_back(0);
    root = tree_of_blocks(lengths, positions, fanout);
    position = 0;
    root.lay_out(position, gap_max, align);
    item = new();
    item.build(root, 16'(position + stride_extra), 8'(list));
    return item;
  endfunction

  function automatic bit [31:0] random_offset(int handle, int bytes, int far_percent = 10);
    longint extent;
    longint limit;
    extent = desc_of[handle].extent();
    limit = 64'h1_0000_0000 - bytes;
    if (chance(far_percent))
      return 32'(longint'({$urandom} % limit));
    return 32'(pick(0, int'((extent * 6 < limit) ? extent * 6 : limit)));
  endfunction

  function automatic longint unsigned random_base(int align = 1);
    longint unsigned base;
    base = {$urandom, $urandom};
    if (chance(10))
      base = 64'hFFFF_FFFF_FFFF_0000 + {$urandom} % 65536;
    if (align > 1)
      base = base / align * align;
    return base;
  endfunction

  // BRING-UP
  // Exact keeps both resets at their minimum lengths
  task automatic start_up(input longint unsigned base = 64'h0000_0040_0000_0000, input bit exact = 1'b0);
    bit [31:0] value;
    while (!resets_started)
      #0.1;
    fork
      begin
        int extra;
        extra = pick(0, 20);
        repeat (RST_N_EDGES + (exact ? 0 : extra))
          @(posedge clk);
        #(release_delay);
        rst_n = 1'b1;
      end
      begin
        int extra;
        extra = pick(0, 2);
        repeat (PRESETN_EDGES + (exact ? 0 : extra))
          @(posedge pclk);
        #(PRELEASE);
        presetn = 1'b1;
      end
    join
    apb_read(ADDR_ID, value);
    take_levels(value);
    configure(base, 1'b1);
  endtask

  // One-beat packet per handle
  task automatic warm(input int handles [$]);
    foreach (handles[i]) begin
      void'(send(handles[i], 0, random_base(), 16));
      drain(20000, "warm-up");
    end
  endtask

  // TESTS
  `include "rx_dte_tb_tests.svh"

  // WATCHDOG
  longint unsigned watchdog_cycles = 400000;

  initial begin
    wait (cycle >= watchdog_cycles);
    report_drain("traffic at the watchdog");
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  // Each test has a process of its own, which keeps Verilator's code for each one small.
  bit started = 1'b0;

  task automatic finish_run();
    drain(40000, "final traffic");
    errors += checker_errors();
    if (!assertions_on)
      fail("RTL assertions still off at the end of the run");
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    note($sformatf("test %s seed %0d", test_name, seed));
    if (!(test_name inside {"workload", "latency", "miss", "deep", "small", "inval", "errors", "backpressure",
                            "registers", "resets", "capacity", "boundaries"})) begin
      fail($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    started = 1'b1;
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "miss") begin
      test_miss();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "deep") begin
      test_deep();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "small") begin
      test_small();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "inval") begin
      test_inval();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "capacity") begin
      test_capacity();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "boundaries") begin
      test_boundaries();
      finish_run();
    end
  end

  // Early stop
  always @(posedge clk)
    if (errors + checker_errors() > 40) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end

endmodule
