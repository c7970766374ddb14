// Splits a message offset into element index and remainder by the cached reciprocal.
module offset_divider (
  input  logic        clk,

  // first multiply stage
  input  logic [31:0] offset,
  input  logic [31:0] recip,

  // first extent stage, two cycles later
  input  logic [15:0] extent,

  // registered after the correction stage, five cycles after the offset
  output logic [31:0] index,
  output logic [15:0] remainder
);

  // MULTIPLY BY THE RECIPROCAL
  // Four byte-wide products, so the first stage holds an 8-row multiply and the second a four-input sum
  logic [39:0] product [4];
  logic [16:0] offset_1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product[k] <= offset * {24'd0, recip[8*k +: 8]};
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
  logic [16:0] part_low;
  logic [8:0]  part_high;
  logic [31:0] estimate_3;
  logic [16:0] offset_3;
  logic [15:0] extent_3;

  always_ff @(posedge clk) begin
    part_low   <= 17'(estimate_2[7:0] * extent);
    part_high  <= 9'(estimate_2[16:8] * extent[8:0]);
    estimate_3 <= estimate_2;
    offset_3   <= offset_2;
    extent_3   <= extent;
  end

  logic [16:0] estimate_product;
  logic [16:0] remainder_4;
  logic [31:0] estimate_4;
  logic [15:0] extent_4;

  assign estimate_product = part_low + {part_high, 8'd0};

  always_ff @(posedge clk) begin
    remainder_4 <= offset_3 - estimate_product;
    estimate_4  <= estimate_3;
    extent_4    <= extent_3;
  end

  // CORRECTION
  always_ff @(posedge clk) begin
    if (remainder_4 >= {1'b0, extent_4}) begin
      index     <= estimate_4 + 32'd1;
      remainder <= 16'(remainder_4 - {1'b0, extent_4});
    end else begin
      index     <= estimate_4;
      remainder <= remainder_4[15:0];
    end
  end

endmodule
