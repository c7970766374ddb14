// Walk path: walk queue with replay, handle cache, divider, walker levels, sequencer and fill.
module walk_engine #(
  parameter int LEVELS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_enable,
  input  logic [63:11] cfg_desc_base,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [15:0]  req_handle,
  input  logic [31:0]  req_offset,
  input  logic [63:0]  req_base,
  input  logic [6:0]   req_bytes,
  input  logic         req_last,
  input  logic [8:0]   req_beat,
  input  logic         req_joined,

  output logic         piece_valid,
  input  logic         piece_ready,
  output logic [57:0]  piece_line,
  output logic [5:0]   piece_dst,
  output logic [6:0]   piece_len,
  output logic [8:0]   piece_beat,
  output logic [5:0]   piece_src,
  output logic [1:0]   piece_release,

  output logic [63:0]  rd_araddr,
  output logic [7:0]   rd_arlen,
  output logic         rd_arvalid,
  input  logic         rd_arready,
  input  logic [255:0] rd_rdata,
  input  logic [1:0]   rd_rresp,
  input  logic         rd_rlast,
  input  logic         rd_rvalid,
  output logic         rd_rready,

  input  logic         inval_valid,
  input  logic         inval_all,
  input  logic [15:0]  inval_handle,
  output logic         inval_done,

  output logic         walk_empty,
  output logic         ev_hit,
  output logic         ev_miss,
  output logic         ev_fill,
  output logic         ev_flush,
  output logic         ev_discard,
  output logic         ev_read_error,
  output logic         ev_desc_error
);

  localparam int QUEUE   = 8;
  // A last beat's result arrives one walk after its push and its re-walk's run is prepared one walk after
  // that, so the results queued ahead of it cover two walks, about 6 * LEVELS + 20 cycles, and a few spare
  // (6 * LEVELS + 20 leaves idle write cycles with two 64-byte leaf nodes per element).
  // A re-walk holds its entry for about one walk and a few cycles, and a terminal beat with more than 32
  // bytes after its own run takes two. 2 * LEVELS + 12 keep the write channel busy in the bench's windows
  // at LEVELS 2 to 4; 2 * LEVELS + 10 leave idle cycles with one-beat packets in elements of two 64-byte
  // leaf nodes.
  localparam int RESULTS   = 6 * LEVELS + 24;
  localparam int REWALKS   = 2 * LEVELS + 12;
  localparam int SLOT_BITS = $clog2(RESULTS > REWALKS ? RESULTS : REWALKS);
  localparam int STAGES  = 3 * LEVELS + 6;  // last stage holds the walker output

  typedef enum logic [1:0] {
    K_NEW,
    K_INVAL,
    K_REWALK,
    K_RECIRCULATE
  } kind_t;

  typedef struct packed {
    kind_t       kind;
    logic [SLOT_BITS-1:0] slot;  // result entry, or re-walk buffer entry
    logic        rewalk;       // result goes to the re-walk buffer
    logic [15:0] handle;
    logic [31:0] offset;
    logic [63:0] base;         // request base, element address from the address stage on (new requests only)
    logic [15:0] rem;          // remainder within the level-0 node
    logic [15:0] element_rem;  // element remainder at the walk point
    logic [7:0]  row;          // level-0 row
    logic [7:0]  root;
    logic [15:0] stride;
    logic [15:0] extent;
    logic [31:0] recip;
    logic        step;
    logic [19:0] disp;
  } item_t;

  // The engine takes requests whenever the ingress offers them; cfg_enable only gates the ingress
  logic unused_enable;
  assign unused_enable = cfg_enable;

  // WALK QUEUE
  logic [15:0] queue_handle [QUEUE];
  logic [31:0] queue_offset [QUEUE];
  logic [63:0] queue_base [QUEUE];
  logic [SLOT_BITS-1:0] queue_slot [QUEUE];
  logic        queue_joined [QUEUE];
  logic        queue_last [QUEUE];
  logic [3:0]  queue_head;  // oldest request before its tag compare
  logic [3:0]  queue_read;  // next request to issue
  logic [3:0]  queue_tail;
  logic [3:0]  queue_used;
  logic [3:0]  queue_used_next;
  logic        push;
  logic        push_joined;
  logic [SLOT_BITS-1:0] push_slot;
  logic        results_room;

  assign push        = req_valid & req_ready;
  assign push_joined = req_joined;

  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic queue_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (queue_tail[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    logic [15:0] handle_q;
    logic [31:0] offset_q;
    logic [63:0] base_q;
    logic [SLOT_BITS-1:0] slot_q;
    logic        joined_q;
    logic        last_q;

    always_ff @(posedge queue_clk) begin
      handle_q <= req_handle;
      offset_q <= req_offset;
      base_q   <= req_base;
      slot_q   <= push_slot;
      joined_q <= push_joined;
      last_q   <= req_last;
    end

    assign queue_handle[i] = handle_q;
    assign queue_offset[i] = offset_q;
    assign queue_base[i]   = base_q;
    assign queue_slot[i]   = slot_q;
    assign queue_joined[i] = joined_q;
    assign queue_last[i]   = last_q;
  end

  // PIPELINE REGISTERS
  item_t           stage [1:STAGES];
  logic [STAGES:1] stage_valid;

  // CACHE, FILL AND SEQUENCER SIGNALS
  logic        compare_hit;
  logic [7:0]  compare_root;
  logic [15:0] compare_stride;
  logic [31:0] compare_recip;
  logic        compare_new;
  logic        compare_inval;
  logic        miss_now;
  logic        hit_now;

  logic        fill_busy;
  logic        fill_done;
  logic        fill_failed;
  logic        fill_flush;
  logic        install_request;
  logic        install_grant;
  logic        install_write;  // handle entry written one cycle after the grant
  logic [15:0] install_handle;
  logic [7:0]  install_root;
  logic [15:0] install_stride;
  logic [31:0] install_recip;
  logic        node_valid;
  logic [1:0]  node_level;
  logic [7:0]  node_row;
  logic [127:0] node_sums;
  logic [127:0] node_entries;

  logic        rewalk_valid;
  logic        rewalk_held;
  logic        rewalk_ready;
  logic [$clog2(REWALKS)-1:0] rewalk_slot;
  logic        rewalk_step;
  logic [15:0] rewalk_rem;
  logic [7:0]  rewalk_root;
  logic [15:0] rewalk_stride;
  logic [15:0] rewalk_extent;
  logic        sequencer_idle;
  logic        sequencer_empty;

  logic        miss_pending;
  logic [SLOT_BITS-1:0] miss_slot;
  logic [15:0] miss_handle;
  logic        discard_mode;
  logic        discard_first;
  logic        discard_now;
  logic        inval_pending;
  logic [15:0] inval_target;

  // WALK FRONT
  // Recirculation, then re-walks, then invalidation and new requests
  logic        recirculate;
  item_t       front;
  logic        front_valid;
  logic        front_lookup;
  logic        front_new;
  logic        front_inval;
  logic        lookups_in_flight;
  logic [15:0] last_rem;
  logic [7:0]  last_row;
  logic [19:0] last_disp;
  logic        last_out_valid;
  logic        last_out_done;
  logic [149:0] last_leaf;

  assign recirculate       = last_out_valid & ~last_out_done;
  assign lookups_in_flight = (stage_valid[1] & (stage[1].kind == K_NEW || stage[1].kind == K_INVAL))
                           | (stage_valid[2] & (stage[2].kind == K_NEW || stage[2].kind == K_INVAL));
  assign install_grant     = install_request & ~lookups_in_flight & ~inval_valid;
  assign rewalk_ready      = ~recirculate;

  logic queue_pending;
  assign queue_pending = queue_read != queue_tail;

  logic front_busy;
  assign front_busy  = recirculate | rewalk_valid | install_request | install_write;
  assign front_inval = ~front_busy & inval_pending;
  assign discard_now = ~front_busy & ~inval_pending & discard_mode & queue_pending
                     & (discard_first | queue_joined[queue_read[2:0]]);
  assign front_new   = ~front_busy & ~inval_pending & ~miss_pending & queue_pending
                     & ~(discard_mode & (discard_first | queue_joined[queue_read[2:0]]));
  assign front_lookup = front_new | front_inval;
  assign front_valid  = recirculate | rewalk_valid | front_inval | front_new;

  always_comb begin
    front             = '0;
    front.kind        = K_NEW;
    front.slot        = queue_slot[queue_read[2:0]];
    front.handle      = queue_handle[queue_read[2:0]];
    front.offset      = queue_offset[queue_read[2:0]];
    front.base        = queue_base[queue_read[2:0]];
    if (recirculate) begin
      front             = '0;
      front.kind        = K_RECIRCULATE;
      front.slot        = stage[STAGES].slot;
      front.rewalk      = stage[STAGES].rewalk;
      front.base        = stage[STAGES].base;
      front.step        = stage[STAGES].step;
      front.element_rem = stage[STAGES].element_rem;
      front.root        = stage[STAGES].root;
      front.stride      = stage[STAGES].stride;
      front.extent      = stage[STAGES].extent;
      front.rem         = last_rem;
      front.row         = last_row;
      front.disp        = last_disp;
    end else if (rewalk_valid) begin
      front.kind        = K_REWALK;
      front.slot        = SLOT_BITS'(rewalk_slot);
      front.rewalk      = 1'b1;
      front.step        = rewalk_step;
      front.rem         = rewalk_rem;
      front.element_rem = rewalk_rem;
      front.row         = rewalk_root;
      front.root        = rewalk_root;
      front.stride      = rewalk_stride;
      front.extent      = rewalk_extent;
      front.disp        = 20'd0;
    end else if (front_inval) begin
      front.kind        = K_INVAL;
      front.handle      = inval_target;
    end
  end

  // TAG COMPARE
  assign compare_new   = stage_valid[2] & (stage[2].kind == K_NEW);
  assign compare_inval = stage_valid[2] & (stage[2].kind == K_INVAL);
  assign hit_now       = compare_new & compare_hit;
  assign miss_now      = compare_new & ~compare_hit;

  handle_cache u_handle_cache (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_valid     (front_lookup),
    .read_set       (front.handle[7:0]),
    .early_set      (stage[1].handle[7:0]),
    .compare_lookup (compare_new),
    .compare_inval  (compare_inval),
    .compare_handle (stage[2].handle),
    .compare_hit    (compare_hit),
    .compare_root   (compare_root),
    .compare_stride (compare_stride),
    .compare_recip  (compare_recip),
    .install_valid  (install_write),
    .install_handle (install_handle),
    .install_root   (install_root),
    .install_stride (install_stride),
    .install_recip  (install_recip),
    .flush          (fill_flush | (inval_valid & inval_all))
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_write <= 1'b0;
    end else begin
      install_write <= install_grant;
    end
  end

  // STAGE SHIFT
  logic [15:0] level0_extent;
  logic [31:0] divide_estimate;
  logic        divide_step;
  logic [15:0] divide_rem;
  logic [63:0] element_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[1] <= 1'b0;
    end else begin
      stage_valid[1] <= front_valid & ~(miss_now & front_new);
    end
  end

  always_ff @(posedge clk) begin
    stage[1] <= front;
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    logic keep;

    if (s == 1) begin : g_drop
      assign keep = ~(miss_now & (stage[1].kind == K_NEW));
    end else if (s == 2) begin : g_compare
      assign keep = (stage[2].kind == K_REWALK) | (stage[2].kind == K_RECIRCULATE) | hit_now;
    end else begin : g_pass
      assign keep = 1'b1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[s+1] <= 1'b0;
      end else begin
        stage_valid[s+1] <= stage_valid[s] & keep;
      end
    end

    always_ff @(posedge clk) begin
      stage[s+1] <= stage[s];
      if (s == 2 && stage[2].kind == K_NEW) begin
        stage[s+1].root   <= compare_root;
        stage[s+1].row    <= compare_root;
        stage[s+1].stride <= compare_stride;
        stage[s+1].recip  <= compare_recip;
      end
      if (s == 5 && stage[5].kind == K_NEW) begin
        stage[s+1].extent <= level0_extent;
      end
      if (s == 8) begin
        stage[s+1].rem <= divide_rem;
      end
      if (s == 8 && stage[8].kind == K_NEW) begin
        stage[s+1].element_rem <= divide_rem;
      end
      if (s == 9) begin
        stage[s+1].base <= element_address;
      end
    end
  end

  // DIVIDER AND ADDRESS
  offset_divider u_offset_divider (
    .clk       (clk),
    .offset    (stage[3].offset),
    .recip     (stage[3].recip),
    .extent    (level0_extent),
    .pass      (stage[7].kind != K_NEW),
    .pass_rem  (stage[7].rem),
    .estimate  (divide_estimate),
    .step      (divide_step),
    .remainder (divide_rem)
  );

  address_unit u_address_unit (
    .clk             (clk),
    .estimate        (divide_estimate),
    .stride          (stage[5].stride),
    .use_index       (stage[8].kind == K_NEW),
    .step            (divide_step),
    .step_stride     (stage[8].stride),
    .base_low        (stage[8].base[31:0]),
    .base_high       (stage[9].base[63:32]),
    .element_address (element_address)
  );

  // NODE-FILL STATION
  logic         fill_write;
  logic [1:0]   fill_level;
  logic [7:0]   fill_row;
  logic [127:0] fill_sums;
  logic [127:0] fill_entries;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write <= 1'b0;
    end else begin
      fill_write <= node_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_level   <= node_level;
    fill_row     <= node_row;
    fill_sums    <= node_sums;
    fill_entries <= node_entries;
  end

  // WALKER LEVELS
  logic         level_valid [LEVELS];
  logic         level_done [LEVELS];
  logic [7:0]   level_row [LEVELS];
  logic [15:0]  level_rem [LEVELS];
  logic [19:0]  level_disp [LEVELS];
  logic [149:0] level_leaf [LEVELS];
  logic [15:0]  level_extent [LEVELS];

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    logic         a_read;
    logic [7:0]   a_row;
    logic [15:0]  b_rem;
    logic         c_valid;
    logic         c_done;
    logic [15:0]  c_rem;
    logic [19:0]  c_disp;
    logic [149:0] c_leaf;

    if (l == 0) begin : g_first
      assign a_read = stage_valid[6];
      assign a_row  = stage[6].row;
      assign c_valid = stage_valid[8];
      assign c_done  = 1'b0;
      // remainder passed by the divider
      assign b_rem   = 16'd0;
      assign c_rem   = divide_rem;
      assign c_disp  = stage[8].disp;
      assign c_leaf  = '0;
      assign level0_extent = level_extent[0];
    end else begin : g_next
      logic         hold_valid [2];
      logic         hold_done [2];
      logic [15:0]  hold_rem [2];
      logic [19:0]  hold_disp [2];
      logic [149:0] hold_leaf [2];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          hold_valid[0] <= 1'b0;
          hold_valid[1] <= 1'b0;
        end else begin
          hold_valid[0] <= level_valid[l-1];
          hold_valid[1] <= hold_valid[0];
        end
      end

      always_ff @(posedge clk) begin
        hold_done[0] <= level_done[l-1];
        hold_rem[0]  <= level_rem[l-1];
        hold_disp[0] <= level_disp[l-1];
        hold_leaf[0] <= level_leaf[l-1];
        hold_done[1] <= hold_done[0];
        hold_rem[1]  <= hold_rem[0];
        hold_disp[1] <= hold_disp[0];
        hold_leaf[1] <= hold_leaf[0];
      end

      assign a_read  = level_valid[l-1] & ~level_done[l-1];
      assign a_row   = level_row[l-1];
      assign c_valid = hold_valid[1];
      assign c_done  = hold_done[1];
      assign b_rem   = hold_rem[0];
      assign c_rem   = hold_rem[1];
      assign c_disp  = hold_disp[1];
      assign c_leaf  = hold_leaf[1];
    end

    walk_level #(
      .FIRST (l == 0)
    ) u_walk_level (
      .clk          (clk),
      .rst_n        (rst_n),
      .fill_valid   (fill_write && fill_level == 2'(l)),
      .fill_row     (fill_row),
      .fill_sums    (fill_sums),
      .fill_entries (fill_entries),
      .early_read   (stage_valid[3]),
      .early_row    (stage[3].row),
      .early_extent (level_extent[l]),
      .a_read       (a_read),
      .a_row        (a_row),
      .b_rem        (b_rem),
      .c_valid      (c_valid),
      .c_done       (c_done),
      .c_rem        (c_rem),
      .c_disp       (c_disp),
      .c_leaf       (c_leaf),
      .o_valid      (level_valid[l]),
      .o_done       (level_done[l]),
      .o_row        (level_row[l]),
      .o_rem        (level_rem[l]),
      .o_disp       (level_disp[l]),
      .o_leaf       (level_leaf[l])
    );
  end

  assign last_out_valid = level_valid[LEVELS-1];
  assign last_out_done  = level_done[LEVELS-1];
  assign last_rem       = level_rem[LEVELS-1];
  assign last_row       = level_row[LEVELS-1];
  assign last_disp      = level_disp[LEVELS-1];
  assign last_leaf      = level_leaf[LEVELS-1];

  // SEQUENCER
  block_sequencer #(
    .RESULTS   (RESULTS),
    .REWALKS   (REWALKS),
    .SLOT_BITS (SLOT_BITS)
  ) u_block_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .request_pending    (req_valid),
    .push               (push),
    .push_bytes         (req_bytes),
    .push_last          (req_last),
    .push_beat          (req_beat),
    .push_joined        (push_joined),
    .push_slot          (push_slot),
    .room_next          (results_room),
    .hit_mark           (hit_now),
    .hit_slot           (stage[2].slot),
    .discard_mark       (discard_now),
    .discard_slot       (queue_slot[queue_read[2:0]]),
    .miss_pending       (miss_pending),
    .miss_slot          (miss_slot),
    .result_valid       (last_out_valid & last_out_done),
    .result_rewalk      (stage[STAGES].rewalk),
    .result_slot        (stage[STAGES].slot),
    .result_leaf        (last_leaf),
    .result_disp        (last_disp),
    .result_element     (stage[STAGES].base),
    .result_step        (stage[STAGES].step),
    .result_element_rem (stage[STAGES].element_rem),
    .result_stride      (stage[STAGES].stride),
    .result_root        (stage[STAGES].root),
    .result_extent      (stage[STAGES].extent),
    .rewalk_valid       (rewalk_valid),
    .rewalk_held        (rewalk_held),
    .rewalk_ready       (rewalk_ready),
    .rewalk_slot        (rewalk_slot),
    .rewalk_step        (rewalk_step),
    .rewalk_rem         (rewalk_rem),
    .rewalk_root        (rewalk_root),
    .rewalk_stride      (rewalk_stride),
    .rewalk_extent      (rewalk_extent),
    .piece_valid        (piece_valid),
    .piece_ready        (piece_ready),
    .piece_line         (piece_line),
    .piece_dst          (piece_dst),
    .piece_len          (piece_len),
    .piece_beat         (piece_beat),
    .piece_src          (piece_src),
    .piece_release      (piece_release),
    .idle               (sequencer_idle),
    .empty              (sequencer_empty)
  );

  // FILL
  logic walker_walks;
  logic walker_empty;
  logic fill_cancel;
  logic fill_cancel_busy;
  logic fill_installed;

  always_comb begin
    walker_walks = 1'b0;
    for (int s = 1; s <= STAGES; s++) begin
      if (stage_valid[s] && stage[s].kind != K_INVAL) begin
        walker_walks = 1'b1;
      end
    end
  end

  assign walker_empty = ~walker_walks & ~rewalk_held;
  // A fill in its install step can only be cancelled by the handle it fetches, since no lookup is then in
  // flight, so the install sees only that compare and not the tag compare of this cycle
  assign fill_cancel_busy = inval_valid & fill_busy & (inval_all | inval_handle == miss_handle);
  assign fill_cancel      = fill_cancel_busy
                          | (inval_valid & miss_now & (inval_all | inval_handle == stage[2].handle));

  fill_unit #(
    .LEVELS (LEVELS)
  ) u_fill_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .desc_base       (cfg_desc_base),
    .start           (miss_now),
    .start_handle    (stage[2].handle),
    .engine_idle     (walker_empty & sequencer_idle),
    .cancel          (fill_cancel),
    .flush_all       (inval_valid & inval_all),
    .rd_araddr       (rd_araddr),
    .rd_arlen        (rd_arlen),
    .rd_arvalid      (rd_arvalid),
    .rd_arready      (rd_arready),
    .rd_rdata        (rd_rdata),
    .rd_rresp        (rd_rresp),
    .rd_rlast        (rd_rlast),
    .rd_rvalid       (rd_rvalid),
    .rd_rready       (rd_rready),
    .node_valid      (node_valid),
    .node_level      (node_level),
    .node_row        (node_row),
    .node_sums       (node_sums),
    .node_entries    (node_entries),
    .install_request (install_request),
    .install_grant   (install_grant),
    .install_handle  (install_handle),
    .install_root    (install_root),
    .install_stride  (install_stride),
    .install_recip   (install_recip),
    .flush_cache     (fill_flush),
    .busy            (fill_busy),
    .done            (fill_done),
    .failed          (fill_failed),
    .ev_fill         (fill_installed),
    .ev_read_error   (ev_read_error),
    .ev_desc_error   (ev_desc_error)
  );

  // QUEUE POINTERS AND REPLAY
  logic queue_release;

  logic [3:0] queue_pushed;
  logic       queue_room;

  assign queue_release   = hit_now | discard_now;
  assign queue_pushed    = queue_used + {3'd0, push};
  assign queue_used_next = queue_pushed - {3'd0, queue_release};

  // The release comes late from the walk front, so it selects between bounds formed from the
  // pushed count
  assign queue_room = queue_release ? (queue_pushed != 4'd0) & (queue_pushed <= 4'(QUEUE))
                                    : queue_pushed < 4'(QUEUE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head    <= 4'd0;
      queue_read    <= 4'd0;
      queue_tail    <= 4'd0;
      queue_used    <= 4'd0;
      req_ready     <= 1'b0;
      miss_pending  <= 1'b0;
      miss_slot     <= '0;
      discard_mode  <= 1'b0;
      discard_first <= 1'b0;
    end else begin
      queue_used <= queue_used_next;
      req_ready  <= queue_room & results_room;
      if (push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (queue_release) begin
        queue_head <= queue_head + 4'd1;
      end
      if (miss_now) begin
        queue_read   <= queue_head;
        miss_pending <= 1'b1;
        miss_slot    <= stage[2].slot;
      end else if (front_new || discard_now) begin
        queue_read <= queue_read + 4'd1;
      end
      if (fill_done) begin
        miss_pending  <= 1'b0;
        discard_mode  <= fill_failed;
        discard_first <= fill_failed;
      end
      if (discard_now) begin
        discard_first <= 1'b0;
        if (queue_last[queue_read[2:0]]) begin
          discard_mode <= 1'b0;
        end
      end else if (discard_mode && !discard_first && queue_pending && !queue_joined[queue_read[2:0]]
                   && !front_busy && !inval_pending) begin
        discard_mode <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_now) begin
      miss_handle <= stage[2].handle;
    end
  end

  // INVALIDATION
  logic inval_all_done;
  logic inval_one_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_pending  <= 1'b0;
      inval_all_done <= 1'b0;
      inval_one_done <= 1'b0;
    end else begin
      inval_all_done <= inval_valid & inval_all;
      inval_one_done <= compare_inval;
      if (inval_valid && !inval_all && !inval_pending) begin
        inval_pending <= 1'b1;
      end else if (front_inval) begin
        inval_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inval_valid && !inval_all && !inval_pending) begin
      inval_target <= inval_handle;
    end
  end

  assign inval_done = inval_all_done | inval_one_done;

  // EVENTS AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_hit     <= 1'b0;
      ev_miss    <= 1'b0;
      ev_fill    <= 1'b0;
      ev_flush   <= 1'b0;
      ev_discard <= 1'b0;
      walk_empty <= 1'b1;
    end else begin
      ev_hit     <= hit_now;
      ev_miss    <= miss_now;
      ev_fill    <= fill_installed;
      ev_flush   <= fill_flush | (inval_valid & inval_all);
      ev_discard <= discard_now;
      walk_empty <= (queue_used == 4'd0) & walker_empty & ~(|stage_valid) & sequencer_empty
                  & ~fill_busy & ~inval_pending & ~fill_write;
    end
  end

  // ASSERTIONS
  property rows_written_idle;
    @(posedge clk) disable iff (!rst_n)
      (fill_write || install_grant) |-> (walker_empty && sequencer_idle);
  endproperty

  assert property (rows_written_idle)
    else $error("node row or handle entry written while a walk is in flight");

  property queue_no_overflow;
    @(posedge clk) disable iff (!rst_n)
      push |-> queue_used < 4'(QUEUE);
  endproperty

  assert property (queue_no_overflow)
    else $error("walk queue overflow");

endmodule
