// Descriptor fetch on a miss, descriptor checks and node-row allocation.
module fill_unit #(
  parameter int LEVELS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [63:11] desc_base,

  // miss to fetch, and the engine state that allows it
  input  logic         start,
  input  logic [15:0]  start_handle,
  input  logic         engine_idle,

  // invalidation of the handle in flight, or of all handles
  input  logic         cancel,
  input  logic         flush_all,

  // descriptor read master
  output logic [63:0]  rd_araddr,
  output logic [7:0]   rd_arlen,
  output logic         rd_arvalid,
  input  logic         rd_arready,
  input  logic [255:0] rd_rdata,
  input  logic [1:0]   rd_rresp,
  input  logic         rd_rlast,
  input  logic         rd_rvalid,
  output logic         rd_rready,

  // node-fill bus, from the check station
  output logic         node_valid,
  output logic [1:0]   node_level,
  output logic [7:0]   node_row,
  output logic [127:0] node_sums,
  output logic [127:0] node_entries,

  // handle entry
  output logic         install_request,
  input  logic         install_grant,
  output logic [15:0]  install_handle,
  output logic [7:0]   install_root,
  output logic [15:0]  install_stride,
  output logic [31:0]  install_recip,

  // outcome
  output logic         flush_cache,
  output logic         busy,
  output logic         done,
  output logic         failed,
  output logic         ev_fill,
  output logic         ev_read_error,
  output logic         ev_desc_error
);

  typedef enum logic [3:0] {
    IDLE,
    ADDRESS_LOW,
    ADDRESS_HIGH,
    WAIT_IDLE,
    HEADER_ADDRESS,
    HEADER_DATA,
    NODE_ADDRESS,
    NODE_DATA,
    RESTART,
    LOOKUP,
    INSTALL,
    FAIL_READ,
    FAIL_DESC,
    FINISH
  } state_t;

  state_t state;

  function automatic logic [1:0] level_of(input logic [3:0] depth);
    level_of = 2'(int'(depth) % LEVELS);
  endfunction

  // READ DATA STATION
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [1:0]   beat_resp;
  logic         beat_last;
  logic         outstanding;
  logic         beat_take;
  logic         beat_clk;

  assign beat_take = rd_rvalid & rd_rready;
  assign rd_rready = outstanding;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= rd_rdata;
    beat_resp <= rd_rresp;
    beat_last <= rd_rlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_take;
    end
  end

  // HEADER
  logic [15:0] handle;
  logic [31:0] recip;
  logic [15:0] stride;
  logic [5:0]  nodes;
  logic [7:0]  list;
  logic [63:0] header_address;  // kept for the node burst and a restart
  logic        header_carry;


  // RESIDENT LISTS AND ROW POINTERS
  logic [255:0] resident_valid;
  logic [7:0]   resident_row [256];
  logic [8:0]   pointer [4];  // one for each level in use
  logic         flush_now;
  logic         resident_write;
  logic [7:0]   root_row;

  assign flush_now      = flush_all | (state == RESTART);
  // The table is written in the cycle after the install, from the list and root registers that hold until the next fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resident_write <= 1'b0;
    end else begin
      resident_write <= ev_fill & ~resident_valid[list];
    end
  end

  for (genvar i = 0; i < 256; i++) begin : g_resident
    logic resident_clk;
    logic [7:0] row_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (resident_write & (list == 8'(i))),
      .test_enable (scan_en),
      .gated_clk   (resident_clk)
    );

    always_ff @(posedge resident_clk) begin
      row_q <= root_row;
    end

    assign resident_row[i] = row_q;
  end

  // NODE MAP
  logic [7:0]  map_row [63];
  logic [3:0]  map_depth [63];
  logic [15:0] map_total [63];
  logic [5:0]  node_index;
  logic        node_write;

  // CHECK STATION
  // map read, then checks and node write
  logic        check_valid;
  logic        check_last;
  logic        check_resp_bad;
  logic        check_early_bad;  // checks without the map
  logic        check_bad;
  logic        check_root;
  logic [5:0]  check_index;
  logic [3:0]  check_depth;
  logic [1:0]  check_level;
  logic [15:0] check_total;
  logic        check_child [4];  // slot points to a child
  logic [15:0] check_length [4];
  logic [3:0]  check_child_depth [4];
  logic [15:0] check_child_total [4];

  // NODE CHECKS
  logic [15:0] sum [4];
  logic [15:0] sum_before [4];
  logic [15:0] slot_disp [4];
  logic [5:0]  slot_child [4];
  logic        slot_leaf [4];
  logic [3:0]  depth;
  logic [1:0]  level;
  logic        level_full;
  logic        node_bad;
  logic        is_root;
  logic [127:0] entries_word;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum[k]        = beat_data[32*k +: 16];
      sum_before[k] = (k == 0) ? 16'd0 : beat_data[32*(k-1) +: 16];
      slot_disp[k]  = beat_data[128+32*k +: 16];
      slot_child[k] = beat_data[128+32*k+16 +: 6];
      slot_leaf[k]  = beat_data[128+32*k+31];
    end
  end

  assign depth      = beat_data[19:16];
  assign level      = level_of(depth);
  assign level_full = pointer[check_level][8];
  assign is_root    = node_index == nodes - 6'd1;

  // Map read as a one-hot select of every entry. Child 63 does not exist, and the index check below
  // rejects it. It reads entry 0, whose select takes it beside its own index, so the test for 63 is
  // not in series with the read.
  logic [62:0] map_select [4];
  logic [7:0]  read_row [4];
  logic [3:0]  read_depth [4];
  logic [15:0] read_total [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_row[k]   = 8'd0;
      read_depth[k] = 4'd0;
      read_total[k] = 16'd0;
      for (int i = 0; i < 63; i++) begin
        map_select[k][i] = (slot_child[k] == 6'(i)) | ((i == 0) & (slot_child[k] == 6'd63));
        read_row[k]      = read_row[k] | (map_row[i] & {8{map_select[k][i]}});
        read_depth[k]    = read_depth[k] | (map_depth[i] & {4{map_select[k][i]}});
        read_total[k]    = read_total[k] | (map_total[i] & {16{map_select[k][i]}});
      end
    end
  end

  // bypass for a child in the check station
  logic       child_bypass [4];
  logic [7:0] child_row [4];
  logic [3:0] child_depth [4];
  logic [15:0] child_total [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      child_bypass[k] = check_valid & (slot_child[k] == check_index);
      child_row[k]    = child_bypass[k] ? pointer[check_level][7:0] : read_row[k];
      child_depth[k]  = child_bypass[k] ? check_depth : read_depth[k];
      child_total[k]  = child_bypass[k] ? check_total : read_total[k];
    end
  end

  // Empty slots are never selected, so their entries are not checked
  logic slot_child_used [4];

  always_comb begin
    node_bad = 1'b0;
    for (int k = 0; k < 4; k++) begin
      slot_child_used[k] = !slot_leaf[k] && sum[k] != sum_before[k];
      if (sum[k] < sum_before[k]) begin
        node_bad = 1'b1;
      end
      if (slot_child_used[k] && slot_child[k] >= node_index) begin
        node_bad = 1'b1;
      end
    end
    if (is_root && (depth != 4'd0 || sum[3] == 16'd0)) begin
      node_bad = 1'b1;
    end
  end

  // child depth and length checks
  always_comb begin
    check_bad = check_early_bad;
    for (int k = 0; k < 4; k++) begin
      if (check_child[k]) begin
        if ({1'b0, check_child_depth[k]} != {1'b0, check_depth} + 5'd1) begin
          check_bad = 1'b1;
        end
        if (check_child_total[k] != check_length[k]) begin
          check_bad = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entries_word[32*k +: 16]   = slot_disp[k];
      entries_word[32*k+16 +: 8] = slot_leaf[k] ? 8'd0 : child_row[k];
      entries_word[32*k+24 +: 7] = 7'd0;
      entries_word[32*k+31]      = slot_leaf[k];
    end
  end

  // MAP ENTRIES
  for (genvar i = 0; i < 63; i++) begin : g_map
    logic map_clk;
    logic [7:0]  row_q;
    logic [3:0]  depth_q;
    logic [15:0] total_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (check_valid & (check_index == 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      row_q   <= pointer[check_level][7:0];
      depth_q <= check_depth;
      total_q <= check_total;
    end

    assign map_row[i]   = row_q;
    assign map_depth[i] = depth_q;
    assign map_total[i] = total_q;
  end

  // FETCH SEQUENCE
  logic read_error;
  logic desc_error;
  logic overflow;
  logic cancelled;
  logic node_beat;

  assign node_beat  = (state == NODE_DATA) & beat_valid;
  assign node_write = check_valid & ~read_error & ~desc_error & ~overflow & ~cancelled
                    & ~check_resp_bad & ~check_bad & ~level_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= node_beat;
    end
  end

  always_ff @(posedge clk) begin
    check_last      <= beat_last;
    check_resp_bad  <= beat_resp != 2'b00;
    check_early_bad <= node_bad;
    check_root      <= is_root;
    check_index     <= node_index;
    check_depth     <= depth;
    check_level     <= level;
    check_total     <= sum[3];
    for (int k = 0; k < 4; k++) begin
      check_child[k]       <= slot_child_used[k];
      check_length[k]      <= sum[k] - sum_before[k];
      check_child_depth[k] <= child_depth[k];
      check_child_total[k] <= child_total[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      rd_arvalid  <= 1'b0;
      outstanding <= 1'b0;
      read_error  <= 1'b0;
      desc_error  <= 1'b0;
      overflow    <= 1'b0;
      cancelled   <= 1'b0;
      node_index  <= 6'd0;
    end else begin
      if (rd_arvalid && rd_arready) begin
        rd_arvalid  <= 1'b0;
        outstanding <= 1'b1;
      end
      if (beat_take && rd_rlast) begin
        outstanding <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state     <= ADDRESS_LOW;
            cancelled <= 1'b0;
          end
        end
        ADDRESS_LOW: begin
          state <= ADDRESS_HIGH;
        end
        ADDRESS_HIGH: begin
          state <= WAIT_IDLE;
        end
        WAIT_IDLE: begin
          if (engine_idle) begin
            state      <= HEADER_ADDRESS;
            rd_arvalid <= 1'b1;
          end
        end
        HEADER_ADDRESS: begin
          if (rd_arready) begin
            state <= HEADER_DATA;
          end
        end
        HEADER_DATA: begin
          if (beat_valid) begin
            if (beat_resp != 2'b00) begin
              state <= FAIL_READ;
            end else if (beat_data[53:48] == 6'd0) begin
              state <= FAIL_DESC;
            end else begin
              state <= LOOKUP;
            end
          end
        end
        NODE_ADDRESS: begin
          node_index <= 6'd0;
          read_error <= 1'b0;
          desc_error <= 1'b0;
          overflow   <= 1'b0;
          if (rd_arready) begin
            state <= NODE_DATA;
          end
        end
        NODE_DATA: begin
          if (beat_valid) begin
            node_index <= node_index + 6'd1;
          end
          if (check_valid) begin
            if (check_resp_bad) begin
              read_error <= 1'b1;
            end
            // no checks after an overflow
            if (check_bad && !overflow) begin
              desc_error <= 1'b1;
            end
            if (level_full) begin
              overflow <= 1'b1;
            end
            if (check_last) begin
              if (read_error || check_resp_bad) begin
                state <= FAIL_READ;
              end else if (desc_error || (check_bad && !overflow)) begin
                state <= FAIL_DESC;
              end else if (overflow || level_full) begin
                state <= RESTART;
              end else begin
                state <= INSTALL;
              end
            end
          end
        end
        RESTART: begin
          state      <= HEADER_ADDRESS;
          rd_arvalid <= 1'b1;
        end
        LOOKUP: begin
          if (resident_valid[list]) begin
            state <= INSTALL;
          end else begin
            state      <= NODE_ADDRESS;
            rd_arvalid <= 1'b1;
          end
        end
        INSTALL: begin
          if (!install_request || install_grant) begin
            state <= FINISH;
          end
        end
        FAIL_READ: begin
          state <= FINISH;
        end
        FAIL_DESC: begin
          state <= FINISH;
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (cancel) begin
        cancelled <= 1'b1;
      end
    end
  end

  // Cancelled fills still drain their burst and end normally, so their beats are replayed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed <= 1'b0;
    end else if (state == FAIL_READ || state == FAIL_DESC) begin
      failed <= ~cancelled;
    end else if (state == IDLE) begin
      failed <= 1'b0;
    end
  end

  // HEADER REGISTER
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      handle <= start_handle;
    end
    // The base is sampled once, in the low stage, because a configuration
    // transfer can load a new base before the high stage.
    if (state == ADDRESS_LOW) begin
      {header_carry, header_address[26:11]} <= {1'b0, desc_base[26:11]} + {1'b0, handle};
      header_address[63:27] <= desc_base[63:27];
      header_address[10:0]  <= 11'd0;
    end
    if (state == ADDRESS_HIGH) begin
      header_address[63:27] <= header_address[63:27] + {36'd0, header_carry};
    end
    if (state == HEADER_DATA && beat_valid) begin
      recip  <= beat_data[31:0];
      stride <= beat_data[47:32];
      nodes  <= beat_data[53:48];
      list   <= beat_data[63:56];
    end
  end

  // ADDRESS CHANNEL
  always_ff @(posedge clk) begin
    // nodes at header plus 32
    if (state == WAIT_IDLE || state == RESTART) begin
      rd_araddr <= header_address;
      rd_arlen  <= 8'd0;
    end else if (state == HEADER_DATA) begin
      rd_araddr <= {header_address[63:11], 11'd32};
      rd_arlen  <= {2'd0, beat_data[53:48] - 6'd1};
    end
  end

  // ROWS AND MAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resident_valid <= '0;
      for (int l = 0; l < 4; l++) begin
        pointer[l] <= 9'd0;
      end
    end else if (flush_now) begin
      resident_valid <= '0;
      for (int l = 0; l < 4; l++) begin
        pointer[l] <= 9'd0;
      end
    end else begin
      if (node_write) begin
        pointer[check_level] <= pointer[check_level] + 9'd1;
      end
      if (resident_write) begin
        resident_valid[list] <= 1'b1;
      end
    end
  end

  // The resident table is read from the list register, in the cycle after the header
  always_ff @(posedge clk) begin
    if (node_write && check_root) begin
      root_row <= pointer[check_level][7:0];
    end
    if (state == LOOKUP) begin
      root_row <= resident_row[list];
    end
  end

  // NODE WORDS
  // written from the check station
  always_ff @(posedge clk) begin
    node_sums    <= beat_data[127:0];
    node_entries <= entries_word;
  end

  assign node_valid = node_write;
  assign node_level = check_level;
  assign node_row   = pointer[check_level][7:0];

  // INSTALL AND EVENTS
  // grant waits out invalidations
  assign install_request = (state == INSTALL) & ~cancelled;
  assign install_handle  = handle;
  assign install_root    = root_row;
  assign install_stride  = stride;
  assign install_recip   = recip;

  assign busy          = state != IDLE;
  assign done          = state == FINISH;
  assign flush_cache   = state == RESTART;
  assign ev_fill       = install_request & install_grant;
  assign ev_read_error = (state == FAIL_READ) & ~cancelled;
  assign ev_desc_error = (state == FAIL_DESC) & ~cancelled;

endmodule
