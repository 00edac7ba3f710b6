// Reset synchronizer with scan bypass
module sk_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic sync_first;
  logic sync_second;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // Scan drives the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : sync_second;

endmodule
