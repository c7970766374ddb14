// One walker level: node read, compare with the four sums, slot select.
module walk_level #(
  parameter bit FIRST = 1'b0  // sums read three cycles ahead of the entries read
) (
  input  logic         clk,
  input  logic         rst_n,

  // node fill writes
  input  logic         fill_valid,
  input  logic [7:0]   fill_row,
  input  logic [127:0] fill_sums,
  input  logic [127:0] fill_entries,

  // early sums read, first level only
  input  logic         early_read,
  input  logic [7:0]   early_row,
  output logic [15:0]  early_extent,

  // stage A
  input  logic         a_read,
  input  logic [7:0]   a_row,

  // stage B, the remainder that stage C takes in the next cycle (not read by the first level)
  input  logic [15:0]  b_rem,

  // stage C
  input  logic         c_valid,
  input  logic         c_done,
  input  logic [15:0]  c_rem,
  input  logic [19:0]  c_disp,
  input  logic [149:0] c_leaf,

  // registered after stage C
  output logic         o_valid,
  output logic         o_done,
  output logic [7:0]   o_row,
  output logic [15:0]  o_rem,
  output logic [19:0]  o_disp,
  output logic [149:0] o_leaf
);

  // MEMORY PORTS
  logic         sums_ce;
  logic [7:0]   sums_addr;
  logic [127:0] sums_rdata;
  logic         entries_ce;
  logic [7:0]   entries_addr;
  logic [127:0] entries_rdata;
  logic         sums_read;

  assign sums_read    = FIRST ? early_read : a_read;
  assign sums_ce      = fill_valid | sums_read;
  assign sums_addr    = fill_valid ? fill_row : (FIRST ? early_row : a_row);
  assign entries_ce   = fill_valid | a_read;
  assign entries_addr = fill_valid ? fill_row : a_row;

  sram_256x128 u_sums (
    .clk   (clk),
    .ce    (sums_ce),
    .we    (fill_valid),
    .addr  (sums_addr),
    .wdata (fill_sums),
    .rdata (sums_rdata)
  );

  sram_256x128 u_entries (
    .clk   (clk),
    .ce    (entries_ce),
    .we    (fill_valid),
    .addr  (entries_addr),
    .wdata (fill_entries),
    .rdata (entries_rdata)
  );

  // NODE REGISTERS
  logic [63:0] sums_q;     // sum[k] at bits 16k+15:16k
  logic [99:0] entries_q;  // {leaf, row[7:0], disp[15:0]} per slot

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      sums_q[16*k +: 16]    <= sums_rdata[32*k +: 16];
      entries_q[25*k +: 16] <= entries_rdata[32*k +: 16];
      entries_q[25*k+16 +: 8] <= entries_rdata[32*k+16 +: 8];
      entries_q[25*k+24]    <= entries_rdata[32*k+31];
    end
  end

  // Sums of the first level are read with the multiply and held for the compare
  logic [63:0] node_sums;

  if (FIRST) begin : g_hold
    logic [63:0] hold_1;
    logic [63:0] hold_2;
    logic [63:0] hold_3;

    always_ff @(posedge clk) begin
      hold_1 <= sums_q;
      hold_2 <= hold_1;
      hold_3 <= hold_2;
    end

    assign node_sums = hold_3;
  end else begin : g_direct
    assign node_sums = sums_q;
  end

  assign early_extent = sums_q[63:48];

  // COMPARE AND SELECT
  logic [2:0]  below;
  logic [1:0]  slot;
  logic [15:0] slot_rem;
  logic [19:0] slot_disp;
  logic [7:0]  slot_row;
  logic        slot_leaf;
  logic        walk;

  // The compares are trees with their levels kept through synthesis, which otherwise maps them as a
  // ripple of carry cells. A later level knows both operands a cycle ahead, the sums at the memory
  // output and the remainder one stage back, so it compares them there and registers the result, and
  // the compare is then not ahead of the slot select in stage C. The first level compares in stage C.
  logic [15:0] compare_rem;
  logic [47:0] compare_sums;

  if (FIRST) begin : g_operands_c
    assign compare_rem  = c_rem;
    assign compare_sums = node_sums[47:0];
  end else begin : g_operands_b
    assign compare_rem = b_rem;
    for (genvar k = 0; k < 3; k++) begin : g_sum
      assign compare_sums[16*k +: 16] = sums_rdata[32*k +: 16];
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_below
    (* keep *) logic [4:0][15:0] less;
    (* keep *) logic [4:0][15:0] equal;

    always_comb begin
      less[0]  = ~compare_rem & compare_sums[16*k +: 16];
      equal[0] = ~(compare_rem ^ compare_sums[16*k +: 16]);
      for (int level = 1; level < 5; level++) begin
        less[level]  = less[level-1];
        equal[level] = equal[level-1];
        for (int i = 0; i < 16; i = i + (2 << (level - 1))) begin
          less[level][i]  = less[level-1][i+(1 << (level - 1))]
                          | (equal[level-1][i+(1 << (level - 1))] & less[level-1][i]);
          equal[level][i] = equal[level-1][i+(1 << (level - 1))] & equal[level-1][i];
        end
      end
    end

    if (FIRST) begin : g_stage_c
      assign below[k] = less[4][0];
    end else begin : g_stage_b
      always_ff @(posedge clk) begin
        below[k] <= less[4][0];
      end
    end
  end

  always_comb begin
    if (below[0]) begin
      slot = 2'd0;
    end else if (below[1]) begin
      slot = 2'd1;
    end else if (below[2]) begin
      slot = 2'd2;
    end else begin
      slot = 2'd3;
    end
  end

  // The remainder is taken for every slot next to the compares, then selected
  logic [15:0] rem_after [4];

  always_comb begin
    rem_after[0] = c_rem;
    for (int k = 1; k < 4; k++) begin
      rem_after[k] = c_rem - node_sums[16*(k-1) +: 16];
    end
  end

  // Displacement per slot. A leaf slot keeps the path displacement, so the leaf bit is out of the select.
  // Each add is a prefix tree with its levels kept through synthesis, which otherwise maps it as a ripple
  // of 16 carry cells, most of the cycle behind the walk register's wire (r40: -194 ps at placement).
  logic [19:0] disp_after [4];

  for (genvar k = 0; k < 4; k++) begin : g_disp
    (* keep *) logic [5:0][19:0] generated;  // level l: carry out of the group of 2**l bits ending here
    (* keep *) logic [5:0][19:0] propagated;
    logic [19:0] step;

    assign step = {4'd0, entries_q[25*k +: 16]};

    always_comb begin
      generated[0]  = c_disp & step;
      propagated[0] = c_disp ^ step;
      for (int level = 1; level < 6; level++) begin
        for (int i = 0; i < 20; i++) begin
          if ((i >> (level - 1)) % 2 == 1) begin
            generated[level][i]  = generated[level-1][i]
                                 | (propagated[level-1][i] & generated[level-1][((i >> (level - 1)) << (level - 1)) - 1]);
            propagated[level][i] = propagated[level-1][i] & propagated[level-1][((i >> (level - 1)) << (level - 1)) - 1];
          end else begin
            generated[level][i]  = generated[level-1][i];
            propagated[level][i] = propagated[level-1][i];
          end
        end
      end
    end

    assign disp_after[k] = entries_q[25*k+24] ? c_disp : propagated[0] ^ {generated[5][18:0], 1'b0};
  end

  assign slot_rem   = rem_after[slot];
  assign slot_disp  = disp_after[slot];
  assign slot_row   = entries_q[25*slot+16 +: 8];
  assign slot_leaf  = entries_q[25*slot+24];
  assign walk       = c_valid & ~c_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= c_valid;
    end
  end

  logic [149:0] leaf_here;

  always_comb begin
    leaf_here[63:0]    = node_sums;
    for (int k = 0; k < 4; k++) begin
      leaf_here[64+16*k +: 16] = entries_q[25*k +: 16];
      leaf_here[128+k]         = entries_q[25*k+24];
    end
    leaf_here[133:132] = slot;
    leaf_here[149:134] = c_rem;
  end

  // The leaf is read only where o_done is set, and the remainder only where it is not. A walk that is not
  // done takes a new leaf at a later level or recirculates without one, so the leaf is taken from every
  // node that is walked and only c_done selects it. The compare then does not drive the 150-bit select.
  always_ff @(posedge clk) begin
    o_done <= c_done | (walk & slot_leaf);
    o_row  <= slot_row;
    o_rem  <= slot_rem;
    o_disp <= c_done ? c_disp : slot_disp;
    o_leaf <= c_done ? c_leaf : leaf_here;
  end

endmodule
