// Constants shared by the flagger units
package sk_pkg;

  // Evaluator register stages from in_* to out_*, set by its pipeline
  localparam int EVAL_DEPTH = 6;

  // Scale codes on the evaluator's in_scale
  localparam logic [2:0] SCALE_1X1 = 3'd0;
  localparam logic [2:0] SCALE_1X4 = 3'd1;
  localparam logic [2:0] SCALE_2X2 = 3'd2;
  localparam logic [2:0] SCALE_4X4 = 3'd3;
  localparam logic [2:0] SCALE_4X16 = 3'd4;

  // Every mask port B write of channel c lands in slot c + MASK_WRITE_SLOT of its frame. The
  // 4x16 flags set the offset, as the evaluator depth plus the 16 slots a group gathers over
  // and the pyramid's read and issue stages.
  localparam int MASK_WRITE_SLOT = EVAL_DEPTH + 24;

endpackage
