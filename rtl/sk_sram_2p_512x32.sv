// Two-port 512x32 SRAM: port A reads, port B writes
module sk_sram_2p_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask
);

  logic [31:0] macro_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en & ~scan_en),
    .A_WEN       (1'b0),
    .A_REN       (rd_en),
    .A_ADDR      (rd_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (wr_en & ~scan_en),
    .B_WEN       (wr_en),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (wr_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read data capture
  // DOUT holds between reads, so rd_data keeps the last read until the next one lands.
  always_ff @(posedge clk) begin
    rd_data <= macro_dout;
  end

  // The macro has no collision handling, so a read and a write of one word in a cycle
  // is an error. The check needs both enables known high, which keeps it quiet while
  // the callers' registers are in reset, and it is off during scan shift.
  always_ff @(posedge clk) begin
    if (!scan_en && rd_en && wr_en) begin
      assert (rd_addr != wr_addr)
        else $error("read and write of address %0d in one cycle", rd_addr);
    end
  end

endmodule
