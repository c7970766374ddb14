// Host address of an element: base plus element index times stride.
module address_unit (
  input  logic        clk,

  // first product stage: index estimate
  input  logic [31:0] estimate,
  input  logic [15:0] stride,

  // three cycles later: the divider's correction
  input  logic        use_index,  // new request: base + index * stride, else base
  input  logic        step,       // index is the estimate plus one
  input  logic [15:0] step_stride,

  // one cycle later: base and address
  input  logic [63:0] base,
  output logic [63:0] element_address
);

  // NIBBLE PRODUCTS
  // estimate nibble times stride
  logic [19:0] nibble [8];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      nibble[k] <= ({16'd0, estimate[4*k +: 4]} * {4'd0, stride});
    end
  end

  // HALF PRODUCTS
  // estimate half times stride
  logic [31:0] half [2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      half[j] <= ({12'd0, nibble[4*j]} + {8'd0, nibble[4*j+1], 4'd0})
               + ({4'd0, nibble[4*j+2], 8'd0} + {nibble[4*j+3], 12'd0});
    end
  end

  // PRODUCT
  logic [47:0] product;

  always_ff @(posedge clk) begin
    product <= {16'd0, half[0]} + {half[1], 16'd0};
  end

  // CORRECTION AND SELECT
  logic [47:0] addend;

  always_ff @(posedge clk) begin
    if (use_index) begin
      addend <= product + (step ? {32'd0, step_stride} : 48'd0);
    end else begin
      addend <= 48'd0;
    end
  end

  // ADDRESS ADD
  assign element_address = base + {16'd0, addend};

endmodule
