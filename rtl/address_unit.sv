// Host address of an element: base plus element index times stride.
module address_unit (
  input  logic        clk,

  input  logic        use_index,  // new request: base + index * stride, else base
  input  logic [31:0] index,
  input  logic [15:0] stride,
  input  logic [63:0] base,

  // registered, three cycles after the inputs
  output logic [63:0] element_address
);

  // PARTIAL PRODUCTS
  logic [23:0] part [4];  // index byte k times stride
  logic [63:0] base_1;
  logic        use_index_1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      part[k] <= {16'd0, index[8*k +: 8]} * {8'd0, stride};
    end
    base_1      <= base;
    use_index_1 <= use_index;
  end

  // PRODUCT
  logic [47:0] addend_2;
  logic [63:0] base_2;
  logic [47:0] part_sum;

  assign part_sum = {24'd0, part[0]} + {16'd0, part[1], 8'd0} + {8'd0, part[2], 16'd0} + {part[3], 24'd0};

  always_ff @(posedge clk) begin
    addend_2 <= use_index_1 ? part_sum : 48'd0;
    base_2   <= base_1;
  end

  // ADDRESS ADD
  always_ff @(posedge clk) begin
    element_address <= base_2 + {16'd0, addend_2};
  end

endmodule
