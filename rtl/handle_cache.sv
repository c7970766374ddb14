// Two-way handle cache with valid and replacement bits in flops.
module handle_cache (
  input  logic        clk,
  input  logic        rst_n,

  // read of both ways, front stage
  input  logic        read_valid,
  input  logic [7:0]  read_set,

  // valid bits read one stage before the compare
  input  logic [7:0]  early_set,

  // tag compare, two cycles after the read
  input  logic        compare_lookup,
  input  logic        compare_inval,
  input  logic [15:0] compare_handle,
  output logic        compare_hit,
  output logic [7:0]  compare_root,
  output logic [15:0] compare_stride,
  output logic [31:0] compare_recip,

  // install, written a cycle after its grant
  input  logic        install_valid,
  input  logic [15:0] install_handle,
  input  logic [7:0]  install_root,
  input  logic [15:0] install_stride,
  input  logic [31:0] install_recip,

  // every valid bit cleared
  input  logic        flush
);

  // STATE
  logic [255:0] valid_0;
  logic [255:0] valid_1;
  logic [255:0] recent_1;  // way 1 used last
  logic         valid_q_0;  // valid bits of the set at the compare
  logic         valid_q_1;
  logic [7:0]   miss_tag_0;
  logic [7:0]   miss_tag_1;

  // WAY MEMORIES
  logic [7:0]  install_set;
  logic [7:0]  install_tag;
  logic        install_way;
  logic [63:0] install_word;
  logic [63:0] way_rdata_0;
  logic [63:0] way_rdata_1;

  assign install_set  = install_handle[7:0];
  assign install_tag  = install_handle[15:8];
  assign install_word = {install_tag, install_root, install_stride, install_recip};

  sram_256x64 u_way_0 (
    .clk   (clk),
    .ce    (read_valid | (install_valid & ~install_way)),
    .we    (install_valid & ~install_way),
    .addr  (install_valid ? install_set : read_set),
    .wdata (install_word),
    .rdata (way_rdata_0)
  );

  sram_256x64 u_way_1 (
    .clk   (clk),
    .ce    (read_valid | (install_valid & install_way)),
    .we    (install_valid & install_way),
    .addr  (install_valid ? install_set : read_set),
    .wdata (install_word),
    .rdata (way_rdata_1)
  );

  // READ REGISTERS
  logic [63:0] way_q_0;
  logic [63:0] way_q_1;

  always_ff @(posedge clk) begin
    way_q_0 <= way_rdata_0;
    way_q_1 <= way_rdata_1;
  end

  // TAG COMPARE
  logic [7:0] compare_set;
  logic [7:0] compare_tag;
  logic       match_0;
  logic       match_1;
  logic       compare_any;

  assign compare_set = compare_handle[7:0];
  assign compare_tag = compare_handle[15:8];
  assign match_0     = valid_q_0 & (way_q_0[63:56] == compare_tag);
  assign match_1     = valid_q_1 & (way_q_1[63:56] == compare_tag);
  assign compare_any = compare_lookup | compare_inval;

  assign compare_hit    = match_0 | match_1;
  assign compare_root   = match_0 ? way_q_0[55:48] : way_q_1[55:48];
  assign compare_stride = match_0 ? way_q_0[47:32] : way_q_1[47:32];
  assign compare_recip  = match_0 ? way_q_0[31:0] : way_q_1[31:0];

  // EARLY VALID BITS
  // invalidation and flush bypass
  logic clear_0;
  logic clear_1;
  logic same_set;

  assign same_set = compare_inval & (compare_handle[7:0] == early_set);
  assign clear_0  = flush | (same_set & match_0);
  assign clear_1  = flush | (same_set & match_1);

  always_ff @(posedge clk) begin
    valid_q_0 <= valid_0[early_set] & ~clear_0;
    valid_q_1 <= valid_1[early_set] & ~clear_1;
  end

  // REPLACEMENT
  // A tag still held in a way is rewritten there, so one tag never sits in both ways
  // way chosen a cycle before the write
  logic way_next;

  // The set's bits are read through row and column decodes of the handle, so no handle bit has to
  // drive the select of all 768 bits
  logic [15:0] install_row;
  logic [15:0] install_column;
  logic [15:0] row_valid_0;
  logic [15:0] row_valid_1;
  logic [15:0] row_recent_1;
  logic        set_valid_0;
  logic        set_valid_1;
  logic        set_recent_1;

  assign install_row    = 16'(1) << install_set[7:4];
  assign install_column = 16'(1) << install_set[3:0];

  for (genvar r = 0; r < 16; r++) begin : g_install_row
    assign row_valid_0[r]  = |(valid_0[r*16 +: 16] & install_column);
    assign row_valid_1[r]  = |(valid_1[r*16 +: 16] & install_column);
    assign row_recent_1[r] = |(recent_1[r*16 +: 16] & install_column);
  end

  assign set_valid_0  = |(row_valid_0 & install_row);
  assign set_valid_1  = |(row_valid_1 & install_row);
  assign set_recent_1 = |(row_recent_1 & install_row);

  always_comb begin
    if (miss_tag_0 == install_tag) begin
      way_next = 1'b0;
    end else if (miss_tag_1 == install_tag) begin
      way_next = 1'b1;
    end else if (!set_valid_0) begin
      way_next = 1'b0;
    end else if (!set_valid_1) begin
      way_next = 1'b1;
    end else begin
      way_next = ~set_recent_1;
    end
  end

  always_ff @(posedge clk) begin
    install_way <= way_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_tag_0 <= 8'd0;
      miss_tag_1 <= 8'd0;
    end else if (compare_lookup && !compare_hit) begin
      miss_tag_0 <= way_q_0[63:56];
      miss_tag_1 <= way_q_1[63:56];
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0  <= '0;
      valid_1  <= '0;
      recent_1 <= '0;
    end else begin
      if (compare_lookup && compare_hit) begin
        recent_1[compare_set] <= match_1;
      end
      if (compare_inval && match_0) begin
        valid_0[compare_set] <= 1'b0;
      end
      if (compare_inval && match_1) begin
        valid_1[compare_set] <= 1'b0;
      end
      if (install_valid) begin
        recent_1[install_set] <= install_way;
        if (install_way) begin
          valid_1[install_set] <= 1'b1;
        end else begin
          valid_0[install_set] <= 1'b1;
        end
      end
      if (flush) begin
        valid_0 <= '0;
        valid_1 <= '0;
      end
    end
  end

  // ASSERTIONS
  property one_way_per_tag;
    @(posedge clk) disable iff (!rst_n)
      compare_any |-> !(valid_0[compare_set] && valid_1[compare_set] && way_q_0[63:56] == way_q_1[63:56]);
  endproperty

  assert property (one_way_per_tag)
    else $error("handle cache holds one tag valid in both ways of set %0d", compare_set);

endmodule
