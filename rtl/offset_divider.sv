// Splits a message offset into element index and remainder by the cached reciprocal.
module offset_divider (
  input  logic        clk,

  // first multiply stage
  input  logic [31:0] offset,
  input  logic [31:0] recip,

  // first extent stage, two cycles later
  input  logic [15:0] extent,

  // carried remainder, correction stage
  input  logic        pass,
  input  logic [15:0] pass_rem,

  // estimate of the index, two cycles after the offset
  output logic [31:0] estimate,

  // registered after the correction stage, five cycles after the offset
  output logic        step,  // index is the estimate plus one
  output logic [15:0] remainder
);

  // MULTIPLY BY THE RECIPROCAL
  // The 32 rows are reduced by carry-save adders to four rows in the first stage. The second
  // stage reduces them to two and makes the only carry-propagate add of the product.
  localparam int LAYERS = 6;
  localparam int ROWS [LAYERS+1] = '{32, 22, 15, 10, 7, 5, 4};

  logic [63:0] rows [32];

  for (genvar i = 0; i < 32; i++) begin : g_row
    assign rows[i] = {32'd0, offset & {32{recip[i]}}} << i;
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    localparam int GROUPS = ROWS[l] / 3;

    logic [63:0] prior [32];
    logic [63:0] next [32];

    if (l == 0) begin : g_first
      assign prior = rows;
    end else begin : g_later
      assign prior = g_layer[l-1].next;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [63:0] a;
      logic [63:0] b;
      logic [63:0] c;

      assign a = prior[3*g];
      assign b = prior[3*g+1];
      assign c = prior[3*g+2];
      assign next[2*g]   = a ^ b ^ c;
      assign next[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3*GROUPS; r < ROWS[l]; r++) begin : g_pass
      assign next[r-GROUPS] = prior[r];
    end

    for (genvar r = ROWS[l+1]; r < 32; r++) begin : g_unused
      assign next[r] = '0;
    end
  end

  logic [63:0] partial [4];
  logic [16:0] offset_1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      partial[k] <= g_layer[LAYERS-1].next[k];
    end
    offset_1 <= offset[16:0];
  end

  // last two carry-save layers
  logic [63:0] merge_sum;
  logic [63:0] merge_carry;
  logic [63:0] final_sum;
  logic [63:0] final_carry;

  assign merge_sum   = partial[0] ^ partial[1] ^ partial[2];
  assign merge_carry = ((partial[0] & partial[1]) | (partial[0] & partial[2])
                     | (partial[1] & partial[2])) << 1;
  assign final_sum   = merge_sum ^ merge_carry ^ partial[3];
  assign final_carry = ((merge_sum & merge_carry) | (merge_sum & partial[3])
                     | (merge_carry & partial[3])) << 1;

  logic [31:0] estimate_2;
  logic [16:0] offset_2;

  always_ff @(posedge clk) begin
    estimate_2 <= 32'((final_sum + final_carry) >> 32);
    offset_2   <= offset_1;
  end

  // INDEX TIMES EXTENT
  // The remainder before correction lies below twice the extent, so 17 bits of the product suffice
  // nibble products up to bit 16
  logic [16:0] part_0;
  logic [12:0] part_1;
  logic [8:0]  part_2;
  logic [4:0]  part_3;
  logic        part_4;
  logic [16:0] offset_3;
  logic [15:0] extent_3;

  assign estimate = estimate_2;

  always_ff @(posedge clk) begin
    part_0   <= 17'(estimate_2[3:0] * extent);
    part_1   <= 13'(estimate_2[7:4] * extent[12:0]);
    part_2   <= 9'(estimate_2[11:8] * extent[8:0]);
    part_3   <= 5'(estimate_2[15:12] * extent[4:0]);
    part_4   <= estimate_2[16] & extent[0];
    offset_3 <= offset_2;
    extent_3 <= extent;
  end

  logic [16:0] estimate_product;
  logic [16:0] remainder_4;
  logic [15:0] extent_4;

  assign estimate_product = (part_0 + {part_1, 4'd0}) + ({part_2, 8'd0} + {part_3, 12'd0})
                          + {part_4, 16'd0};

  always_ff @(posedge clk) begin
    remainder_4 <= offset_3 - estimate_product;
    extent_4    <= extent_3;
  end

  // CORRECTION
  always_ff @(posedge clk) begin
    if (remainder_4 >= {1'b0, extent_4}) begin
      step      <= 1'b1;
      remainder <= 16'(remainder_4 - {1'b0, extent_4});
    end else begin
      step      <= 1'b0;
      remainder <= remainder_4[15:0];
    end
    if (pass) begin
      remainder <= pass_rem;
    end
  end

endmodule
