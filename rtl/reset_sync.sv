// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_n;
  logic hold_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      hold_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      hold_n <= meta_n;
    end
  end

  // Scan test drives the reset pin directly
  assign rst_sync_n = test_mode ? rst_n : hold_n;

endmodule
