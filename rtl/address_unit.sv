// Host address of an element: base plus element index times stride.
module address_unit (
  input  logic        clk,

  input  logic        use_index,  // new request: base + index * stride
  input  logic        step,       // re-walk into the next element: base + stride
  input  logic [31:0] index,
  input  logic [15:0] stride,
  input  logic [63:0] base,

  // registered, three cycles after the inputs
  output logic [63:0] element_address
);

  // PARTIAL PRODUCTS
  logic [31:0] part_low;
  logic [31:0] part_high;
  logic [15:0] stride_1;
  logic [63:0] base_1;
  logic        use_index_1;
  logic        step_1;

  always_ff @(posedge clk) begin
    part_low    <= index[15:0] * stride;
    part_high   <= index[31:16] * stride;
    stride_1    <= stride;
    base_1      <= base;
    use_index_1 <= use_index;
    step_1      <= step;
  end

  // PRODUCT
  logic [47:0] addend_2;
  logic [63:0] base_2;

  always_ff @(posedge clk) begin
    if (use_index_1) begin
      addend_2 <= {16'd0, part_low} + {part_high, 16'd0};
    end else if (step_1) begin
      addend_2 <= {32'd0, stride_1};
    end else begin
      addend_2 <= 48'd0;
    end
    base_2 <= base_1;
  end

  // ADDRESS ADD
  always_ff @(posedge clk) begin
    element_address <= base_2 + {16'd0, addend_2};
  end

endmodule
