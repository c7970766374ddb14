module axi_channel_check #(
  parameter string NAME = "channel",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] payload
);

  int errors = 0;
  logic waiting = 1'b0;
  logic [WIDTH-1:0] held;

  // VALID HELD, PAYLOAD STABLE
  always @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end
    else begin
      if (waiting && !valid) begin
        errors <= errors + 1;
        $display("ERROR %0t %s: valid dropped before ready", $time, NAME);
      end
      else if (waiting && payload != held) begin
        errors <= errors + 1;
        $display("ERROR %0t %s: payload changed while valid and not ready", $time, NAME);
      end
      if (valid && $isunknown(payload)) begin
        errors <= errors + 1;
        $display("ERROR %0t %s: unknown payload while valid", $time, NAME);
      end
      waiting <= valid && !ready;
      held <= payload;
    end
  end

endmodule
