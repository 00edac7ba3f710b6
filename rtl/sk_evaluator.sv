// Spectral kurtosis bound test, one group a cycle, fully pipelined.
// S1 is cut to a 12-bit mantissa a by its exponent e and S2 is shifted by 2e to b, so the
// test compares b << (8 + log2 M) against T * a * a for each threshold without a divider.
// The square and each 12x24 threshold product are split over stages of one 12x12 multiply,
// and the truncation follows the flag rule bit for bit. The scale enable is left to the caller.
module sk_evaluator
  import sk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [2:0]  in_scale,
  input  logic [25:0] in_s1,
  input  logic [40:0] in_s2,
  input  logic [11:0] in_t_lo,
  input  logic [11:0] in_t_hi,
  input  logic [15:0] in_tag,
  output logic        out_valid,
  output logic        out_flag,
  output logic [15:0] out_tag
);

  localparam int DEPTH = EVAL_DEPTH;

  // Valid and tag
  logic [DEPTH-1:0] valid_pipe;
  logic [15:0]      tag_pipe [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        tag_pipe[i] <= '0;
      end
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], in_valid};
      tag_pipe[0] <= in_tag;
      for (int i = 1; i < DEPTH; i++) begin
        tag_pipe[i] <= tag_pipe[i-1];
      end
    end
  end

  assign out_valid = valid_pipe[DEPTH-1];
  assign out_tag = tag_pipe[DEPTH-1];

  // Stage 1: exponent and group size
  // The exponent is max(0, n - 12) for an S1 of bit length n. The group size g gives
  // M = 16 << 2g, and the unused scale codes 5 to 7 take the 4x16 size.
  logic [3:0] exponent;
  logic [1:0] group_size;

  always_comb begin
    exponent = 4'd0;
    for (int i = 12; i < 26; i++) begin
      if (in_s1[i]) begin
        exponent = 4'(i - 11);
      end
    end
  end

  always_comb begin
    case (in_scale)
      SCALE_1X1: group_size = 2'd0;
      SCALE_1X4: group_size = 2'd1;
      SCALE_2X2: group_size = 2'd1;
      SCALE_4X4: group_size = 2'd2;
      SCALE_4X16: group_size = 2'd3;
      default: group_size = 2'd3;
    endcase
  end

  logic [25:0] stage1_s1;
  logic [40:0] stage1_s2;
  logic [3:0]  stage1_exponent;
  logic [1:0]  stage1_group_size;
  logic [11:0] stage1_t_lo;
  logic [11:0] stage1_t_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_s1 <= '0;
      stage1_s2 <= '0;
      stage1_exponent <= '0;
      stage1_group_size <= '0;
      stage1_t_lo <= '0;
      stage1_t_hi <= '0;
    end else begin
      stage1_s1 <= in_s1;
      stage1_s2 <= in_s2;
      stage1_exponent <= exponent;
      stage1_group_size <= group_size;
      stage1_t_lo <= in_t_lo;
      stage1_t_hi <= in_t_hi;
    end
  end

  // Stage 2: normalize
  // We keep 24 bits of b and fold everything above into one overflow bit. Real groups
  // never set it: S2 is a sum of squares of the non-negative powers summed in S1, so
  // S2 <= S1^2 < 2^(2n) and b = S2 >> 2e < 2^(2n - 2e) <= 2^24. Any larger b makes
  // b << (8 + log2 M) at least 2^36, above every T * a * a, so the overflow bit alone
  // decides hi and lo and the result stays exact for any 41-bit S2.
  logic [11:0] mantissa;
  logic [40:0] s2_shifted;

  assign mantissa = 12'(stage1_s1 >> stage1_exponent);
  assign s2_shifted = stage1_s2 >> {stage1_exponent, 1'b0};

  logic [11:0] stage2_mantissa;
  logic [23:0] stage2_s2;
  logic        stage2_overflow;
  logic [1:0]  stage2_group_size;
  logic [11:0] stage2_t_lo;
  logic [11:0] stage2_t_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_mantissa <= '0;
      stage2_s2 <= '0;
      stage2_overflow <= 1'b0;
      stage2_group_size <= '0;
      stage2_t_lo <= '0;
      stage2_t_hi <= '0;
    end else begin
      stage2_mantissa <= mantissa;
      stage2_s2 <= s2_shifted[23:0];
      stage2_overflow <= |s2_shifted[40:24];
      stage2_group_size <= stage1_group_size;
      stage2_t_lo <= stage1_t_lo;
      stage2_t_hi <= stage1_t_hi;
    end
  end

  // Stage 3: square and scaled S2
  // The scaled S2 is saturated to 37 bits because the bounds stay below 2^36.
  logic [23:0] square;
  logic [41:0] s2_scaled;

  assign square = stage2_mantissa * stage2_mantissa;
  assign s2_scaled = {18'd0, stage2_s2} << (12 + 2 * stage2_group_size);

  logic [23:0] stage3_square;
  logic [36:0] stage3_scaled;
  logic [11:0] stage3_t_lo;
  logic [11:0] stage3_t_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_square <= '0;
      stage3_scaled <= '0;
      stage3_t_lo <= '0;
      stage3_t_hi <= '0;
    end else begin
      stage3_square <= square;
      stage3_scaled <= {stage2_overflow | (|s2_scaled[41:36]), s2_scaled[35:0]};
      stage3_t_lo <= stage2_t_lo;
      stage3_t_hi <= stage2_t_hi;
    end
  end

  // Stage 4: threshold partial products
  logic [23:0] stage4_hi_upper;
  logic [23:0] stage4_hi_lower;
  logic [23:0] stage4_lo_upper;
  logic [23:0] stage4_lo_lower;
  logic [36:0] stage4_scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_hi_upper <= '0;
      stage4_hi_lower <= '0;
      stage4_lo_upper <= '0;
      stage4_lo_lower <= '0;
      stage4_scaled <= '0;
    end else begin
      stage4_hi_upper <= stage3_t_hi * stage3_square[23:12];
      stage4_hi_lower <= stage3_t_hi * stage3_square[11:0];
      stage4_lo_upper <= stage3_t_lo * stage3_square[23:12];
      stage4_lo_lower <= stage3_t_lo * stage3_square[11:0];
      stage4_scaled <= stage3_scaled;
    end
  end

  // Stage 5: bounds T * a * a
  logic [35:0] stage5_bound_hi;
  logic [35:0] stage5_bound_lo;
  logic [36:0] stage5_scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_bound_hi <= '0;
      stage5_bound_lo <= '0;
      stage5_scaled <= '0;
    end else begin
      stage5_bound_hi <= {stage4_hi_upper, 12'd0} + {12'd0, stage4_hi_lower};
      stage5_bound_lo <= {stage4_lo_upper, 12'd0} + {12'd0, stage4_lo_lower};
      stage5_scaled <= stage4_scaled;
    end
  end

  // Stage 6: compare
  logic above;
  logic below;

  assign above = stage5_scaled > {1'b0, stage5_bound_hi};
  assign below = stage5_scaled < {1'b0, stage5_bound_lo};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_flag <= 1'b0;
    end else begin
      out_flag <= above | below;
    end
  end

endmodule
