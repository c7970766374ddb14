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
  // Four byte-wide products, so the first stage holds an 8-row multiply and the second a four-input sum
  logic [39:0] product [4];
  logic [16:0] offset_1;

  // eight shifted rows per product
  logic [39:0] rows [4][8];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        rows[k][i] = {8'd0, offset & {32{recip[8*k+i]}}} << i;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product[k] <= ((rows[k][0] + rows[k][1]) + (rows[k][2] + rows[k][3]))
                  + ((rows[k][4] + rows[k][5]) + (rows[k][6] + rows[k][7]));
    end
    offset_1 <= offset[16:0];
  end

  logic [31:0] estimate_2;
  logic [16:0] offset_2;

  always_ff @(posedge clk) begin
    estimate_2 <= 32'(({24'd0, product[0]} + {16'd0, product[1], 8'd0}
                     + {8'd0, product[2], 16'd0} + {product[3], 24'd0}) >> 32);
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
