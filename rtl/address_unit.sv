// Host address of an element: base plus element index times stride.
module address_unit (
  input  logic        clk,

  // first product stage: index estimate
  input  logic [31:0] estimate,
  input  logic [15:0] stride,

  // three cycles later: the divider's correction and the low half of the base
  input  logic        use_index,  // new request: base + index * stride, else base
  input  logic        step,       // index is the estimate plus one
  input  logic [15:0] step_stride,
  input  logic [31:0] base_low,

  // one cycle later: high half of the base and the address
  input  logic [31:0] base_high,
  output logic [63:0] element_address
);

  // PRODUCT ROWS
  // The 16 rows of estimate times stride stay in carry-save form for two stages, four rows
  // after the first and two after the second
  localparam int LAYERS = 4;
  localparam int ROWS [LAYERS+1] = '{16, 11, 8, 6, 4};

  logic [47:0] rows [16];

  for (genvar i = 0; i < 16; i++) begin : g_row
    assign rows[i] = {16'd0, estimate & {32{stride[i]}}} << i;
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    localparam int GROUPS = ROWS[l] / 3;

    logic [47:0] prior [16];
    logic [47:0] next [16];

    if (l == 0) begin : g_first
      assign prior = rows;
    end else begin : g_later
      assign prior = g_layer[l-1].next;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [47:0] a;
      logic [47:0] b;
      logic [47:0] c;

      assign a = prior[3*g];
      assign b = prior[3*g+1];
      assign c = prior[3*g+2];
      assign next[2*g]   = a ^ b ^ c;
      assign next[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3*GROUPS; r < ROWS[l]; r++) begin : g_pass
      assign next[r-GROUPS] = prior[r];
    end

    for (genvar r = ROWS[l+1]; r < 16; r++) begin : g_unused
      assign next[r] = '0;
    end
  end

  logic [47:0] partial [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      partial[k] <= g_layer[LAYERS-1].next[k];
    end
  end

  // TWO ROWS
  logic [47:0] merge_sum;
  logic [47:0] merge_carry;
  logic [47:0] pair_sum;
  logic [47:0] pair_carry;

  assign merge_sum   = partial[0] ^ partial[1] ^ partial[2];
  assign merge_carry = ((partial[0] & partial[1]) | (partial[0] & partial[2])
                     | (partial[1] & partial[2])) << 1;

  always_ff @(posedge clk) begin
    pair_sum   <= merge_sum ^ merge_carry ^ partial[3];
    pair_carry <= ((merge_sum & merge_carry) | (merge_sum & partial[3])
                | (merge_carry & partial[3])) << 1;
  end

  // PRODUCT
  logic [47:0] product;

  always_ff @(posedge clk) begin
    product <= pair_sum + pair_carry;
  end

  // LOW HALF
  // Base, product and the stride of a stepped index are added in carry-save form, and only
  // the low 32 bits are propagated here. Their carry of up to two goes to the high half.
  logic [47:0] product_term;
  logic [15:0] stride_term;
  logic [31:0] low_sum;
  logic [32:0] low_carry;

  assign product_term = use_index ? product : 48'd0;
  assign stride_term  = (use_index & step) ? step_stride : 16'd0;
  assign low_sum      = base_low ^ product_term[31:0] ^ {16'd0, stride_term};
  assign low_carry    = {(base_low & product_term[31:0])
                      | (base_low & {16'd0, stride_term})
                      | (product_term[31:0] & {16'd0, stride_term}), 1'b0};

  logic [31:0] address_low;
  logic [1:0]  low_out;
  logic [15:0] product_high;

  always_ff @(posedge clk) begin
    {low_out, address_low} <= {2'd0, low_sum} + {1'd0, low_carry};
    product_high           <= product_term[47:32];
  end

  // HIGH HALF
  logic [31:0] high_sum;
  logic [31:0] high_carry;

  assign high_sum   = base_high ^ {16'd0, product_high} ^ {30'd0, low_out};
  assign high_carry = {(base_high[30:0] & {15'd0, product_high})
                    | (base_high[30:0] & {29'd0, low_out})
                    | ({15'd0, product_high} & {29'd0, low_out}), 1'b0};

  assign element_address = {high_sum + high_carry, address_low};

endmodule
