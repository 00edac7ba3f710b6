// Clock gate on the kit's latch-based gating cell
module sk_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The gate stays open during reset, so that every register behind it sees clock
  // edges while its asynchronous reset is low. Without this, a register whose reset
  // was already low at power-up would keep its power-up value in simulation.
  logic open_gate;

  assign open_gate = enable | ~rst_n;

  sg13g2_slgcp_1 u_gate (
    .GCLK (gclk),
    .GATE (open_gate),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
