// Coarse partial sums and the evaluator feed.
// At a block start the finished S1 and S2 of the block are summed over four channels into
// 1x4 sums and 4x4 partial sums in PYR_B and over channel pairs into 2x2 partial sums in
// PYR_A. The next frame reads the 1x4 and 2x2 results and the third frame after a span the
// 4x4 results, summing four of them into a 4x16 group on the way. Every group enters the
// evaluator in channel order, in the slot of its last channel.
module sk_pyramid
  import sk_pkg::*;
#(
  parameter int NUM_SCALES = 5
) (
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // finished block, stage 5
  input  logic              finished_block_valid,
  input  logic [8:0]        finished_channel,
  input  logic [19:0]       finished_s1,
  input  logic [34:0]       finished_s2,
  input  logic [1:0]        finished_block,

  // stage 2
  input  logic [9:0]        slot,
  input  logic              running,
  input  logic              row_work,
  input  logic              span_work,
  input  logic              odd_block,

  // thresholds in force
  input  logic [4:0][11:0]  threshold_low,
  input  logic [4:0][11:0]  threshold_high,

  // evaluator feed
  output logic              eval_valid,
  output logic [2:0]        eval_scale,
  output logic [25:0]       eval_s1,
  output logic [40:0]       eval_s2,
  output logic [11:0]       eval_t_lo,
  output logic [11:0]       eval_t_hi,
  output logic [15:0]       eval_tag
);

  localparam bit PAIRS = NUM_SCALES >= 4;
  localparam bit WIDE = NUM_SCALES == 5;

  // Sums over four channels
  logic        quad_first;
  logic        quad_last;
  logic [21:0] quad_s1_partial;
  logic [36:0] quad_s2_partial;
  logic [21:0] quad_s1_base;
  logic [36:0] quad_s2_base;
  logic [21:0] quad_s1_sum;
  logic [36:0] quad_s2_sum;
  logic [21:0] quad_s1;
  logic [36:0] quad_s2;

  assign quad_first = finished_channel[1:0] == 2'd0;
  assign quad_last = finished_channel[1:0] == 2'd3;
  assign quad_s1_base = quad_first ? 22'd0 : quad_s1_partial;
  assign quad_s2_base = quad_first ? 37'd0 : quad_s2_partial;
  assign quad_s1_sum = quad_s1_base + 22'(finished_s1);
  assign quad_s2_sum = quad_s2_base + 37'(finished_s2);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_s1_partial <= '0;
      quad_s2_partial <= '0;
      quad_s1 <= '0;
      quad_s2 <= '0;
    end else if (finished_block_valid) begin
      quad_s1_partial <= quad_s1_sum;
      quad_s2_partial <= quad_s2_sum;
      if (quad_last) begin
        quad_s1 <= quad_s1_sum;
        quad_s2 <= quad_s2_sum;
      end
    end
  end

  // Quad ready strobes
  // A quad's 1x4 sum is written one cycle after it is complete and its 4x4 partial sum one
  // cycle later, when the word read two slots earlier has arrived.
  logic       quad_done_1;
  logic       quad_done_2;
  logic [6:0] quad_index_1;
  logic [6:0] quad_index_2;
  logic       quad_fresh_1;
  logic       quad_fresh_2;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_done_1 <= 1'b0;
      quad_done_2 <= 1'b0;
      quad_index_1 <= '0;
      quad_index_2 <= '0;
      quad_fresh_1 <= 1'b0;
      quad_fresh_2 <= 1'b0;
    end else begin
      quad_done_1 <= finished_block_valid && quad_last;
      quad_done_2 <= quad_done_1;
      quad_index_1 <= finished_channel[8:2];
      quad_index_2 <= quad_index_1;
      quad_fresh_1 <= finished_block[1:0] == 2'd0;
      quad_fresh_2 <= quad_fresh_1;
    end
  end

  // Coarse reads in slot order
  logic coarse_slot;
  logic row_read;
  logic span_read;

  assign coarse_slot = running && !slot[9];
  assign row_read = coarse_slot && row_work && slot[1:0] == 2'd3;
  assign span_read = coarse_slot && span_work && slot[1:0] == 2'd3;

  // PYR_B requests
  // In a block start frame quad q uses the port in slots 4q + 8 (read), 4q + 10 (1x4 write)
  // and 4q + 11 (4x4 write), counted from the frame start at the west port.
  logic        b_rmw_read;
  logic        b_request;
  logic        b_request_write;
  logic [7:0]  b_request_address;
  logic [63:0] b_request_data;
  logic [63:0] b_word;
  logic [23:0] b_base_s1;
  logic [38:0] b_base_s2;
  logic [23:0] b_quad_s1;
  logic [38:0] b_quad_s2;

  assign b_rmw_read = finished_block_valid && finished_channel[1:0] == 2'd2 && finished_block[1:0] != 2'd0;
  assign b_base_s1 = quad_fresh_2 ? 24'd0 : b_word[23:0];
  assign b_base_s2 = quad_fresh_2 ? 39'd0 : b_word[62:24];
  assign b_quad_s1 = b_base_s1 + 24'(quad_s1);
  assign b_quad_s2 = b_base_s2 + 39'(quad_s2);

  // Write data is the 4x4 partial sum or else the 1x4 sum, whatever the request.
  assign b_request_data = quad_done_2 ? {1'b0, b_quad_s2, b_quad_s1} : {5'd0, quad_s2, quad_s1};

  always_comb begin
    b_request = 1'b1;
    b_request_write = 1'b0;
    b_request_address = '0;
    if (quad_done_2) begin
      b_request_write = 1'b1;
      b_request_address = {1'b0, quad_index_2};
    end else if (quad_done_1) begin
      b_request_write = 1'b1;
      b_request_address = {1'b1, quad_index_1};
    end else if (b_rmw_read) begin
      b_request_address = {1'b0, finished_channel[8:2]};
    end else if (row_read) begin
      b_request_address = {1'b1, slot[8:2]};
    end else if (span_read) begin
      b_request_address = {1'b0, slot[8:2]};
    end else begin
      b_request = 1'b0;
    end
  end

  logic        b_enable;
  logic        b_write;
  logic [7:0]  b_address;
  logic [63:0] b_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_enable <= 1'b0;
      b_write <= 1'b0;
      b_address <= '0;
      b_data <= '0;
    end else begin
      b_enable <= b_request;
      b_write <= b_request_write;
      b_address <= b_request_address;
      b_data <= b_request_data;
    end
  end

  sk_sram_1p_256x64 u_pyr_b (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (b_enable),
    .write   (b_write),
    .addr    (b_address),
    .wdata   (b_data),
    .wmask   ('1),
    .rdata   (b_word)
  );

  // PYR_B read data tracking
  logic [2:0] b_row_pipe;
  logic [2:0] b_span_pipe;
  logic [6:0] b_index_pipe [3];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_row_pipe <= '0;
      b_span_pipe <= '0;
      for (int i = 0; i < 3; i++) begin
        b_index_pipe[i] <= '0;
      end
    end else begin
      b_row_pipe <= {b_row_pipe[1:0], row_read};
      b_span_pipe <= {b_span_pipe[1:0], span_read};
      b_index_pipe[0] <= slot[8:2];
      b_index_pipe[1] <= b_index_pipe[0];
      b_index_pipe[2] <= b_index_pipe[1];
    end
  end

  // PYR_A, 2x2 partial sums
  logic        a_ready;
  logic [63:0] a_word;
  logic [7:0]  a_index;

  if (PAIRS) begin : g_pairs
    // After an odd block pair p reads in slot 2p + 6 and writes in slot 2p + 9. Of the two
    // pairs of a quad in the 1x4 read frame, the odd one reads one slot late, so that its
    // group enters the evaluator between the quad's 1x4 and the next even pair.
    logic        pair_last;
    logic [20:0] pair_s1_partial;
    logic [35:0] pair_s2_partial;
    logic [20:0] pair_s1;
    logic [35:0] pair_s2;
    logic        pair_done_1;
    logic        pair_done_2;
    logic [7:0]  pair_index_1;
    logic [7:0]  pair_index_2;
    logic        pair_odd_1;
    logic        pair_odd_2;

    assign pair_last = finished_channel[0];

    // Pair sums of the finished block
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_s1_partial <= '0;
        pair_s2_partial <= '0;
        pair_s1 <= '0;
        pair_s2 <= '0;
      end else if (finished_block_valid && !pair_last) begin
        pair_s1_partial <= 21'(finished_s1);
        pair_s2_partial <= 36'(finished_s2);
      end else if (finished_block_valid) begin
        pair_s1 <= pair_s1_partial + 21'(finished_s1);
        pair_s2 <= pair_s2_partial + 36'(finished_s2);
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_done_1 <= 1'b0;
        pair_done_2 <= 1'b0;
        pair_index_1 <= '0;
        pair_index_2 <= '0;
        pair_odd_1 <= 1'b0;
        pair_odd_2 <= 1'b0;
      end else begin
        pair_done_1 <= finished_block_valid && pair_last;
        pair_done_2 <= pair_done_1;
        pair_index_1 <= finished_channel[8:1];
        pair_index_2 <= pair_index_1;
        pair_odd_1 <= finished_block[0];
        pair_odd_2 <= pair_odd_1;
      end
    end

    // Partial sums in PYR_A
    logic        rmw_read;
    logic        pair_read;
    logic        odd_pending;
    logic [7:0]  odd_index;
    logic        a_request;
    logic        a_request_write;
    logic [7:0]  a_request_address;
    logic [63:0] a_request_data;
    logic [21:0] pair_sum_s1;
    logic [36:0] pair_sum_s2;

    assign rmw_read = finished_block_valid && !finished_channel[0] && finished_block[0];
    assign pair_read = coarse_slot && row_work && odd_block && slot[1:0] == 2'd1;
    assign pair_sum_s1 = a_word[21:0] + 22'(pair_s1);
    assign pair_sum_s2 = a_word[58:22] + 37'(pair_s2);
    assign a_request_data = pair_done_2 ? {5'd0, pair_sum_s2, pair_sum_s1} : {6'd0, pair_s2, 1'b0, pair_s1};

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        odd_pending <= 1'b0;
        odd_index <= '0;
      end else begin
        odd_pending <= coarse_slot && row_work && odd_block && slot[1:0] == 2'd3;
        odd_index <= {slot[8:2], 1'b1};
      end
    end

    always_comb begin
      a_request = 1'b1;
      a_request_write = 1'b0;
      a_request_address = '0;
      if (pair_done_2 && pair_odd_2) begin
        a_request_write = 1'b1;
        a_request_address = pair_index_2;
      end else if (pair_done_1 && !pair_odd_1) begin
        a_request_write = 1'b1;
        a_request_address = pair_index_1;
      end else if (rmw_read) begin
        a_request_address = finished_channel[8:1];
      end else if (pair_read) begin
        a_request_address = {slot[8:2], 1'b0};
      end else if (odd_pending) begin
        a_request_address = odd_index;
      end else begin
        a_request = 1'b0;
      end
    end

    logic        a_enable;
    logic        a_write;
    logic [7:0]  a_address;
    logic [63:0] a_data;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        a_enable <= 1'b0;
        a_write <= 1'b0;
        a_address <= '0;
        a_data <= '0;
      end else begin
        a_enable <= a_request;
        a_write <= a_request_write;
        a_address <= a_request_address;
        a_data <= a_request_data;
      end
    end

    sk_sram_1p_256x64 u_pyr_a (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (a_enable),
      .write   (a_write),
      .addr    (a_address),
      .wdata   (a_data),
      .wmask   ('1),
      .rdata   (a_word)
    );

    // Read data tracking
    logic [1:0] read_pipe;
    logic [7:0] index_pipe [2];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pipe <= '0;
        a_ready <= 1'b0;
        index_pipe[0] <= '0;
        index_pipe[1] <= '0;
        a_index <= '0;
      end else begin
        read_pipe <= {read_pipe[0], pair_read || odd_pending};
        a_ready <= read_pipe[1];
        index_pipe[0] <= odd_pending ? odd_index : {slot[8:2], 1'b0};
        index_pipe[1] <= index_pipe[0];
        a_index <= index_pipe[1];
      end
    end
  end else begin : g_no_pairs
    assign a_ready = 1'b0;
    assign a_word = '0;
    assign a_index = '0;
  end

  // 4x16 sums of four 4x4 results
  logic        wide_ready;
  logic [25:0] wide_s1;
  logic [40:0] wide_s2;
  logic [4:0]  wide_index;

  if (WIDE) begin : g_wide
    logic        wide_first;
    logic [25:0] wide_base_s1;
    logic [40:0] wide_base_s2;

    assign wide_first = b_index_pipe[2][1:0] == 2'd0;
    assign wide_base_s1 = wide_first ? 26'd0 : wide_s1;
    assign wide_base_s2 = wide_first ? 41'd0 : wide_s2;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        wide_ready <= 1'b0;
        wide_s1 <= '0;
        wide_s2 <= '0;
        wide_index <= '0;
      end else begin
        wide_ready <= b_span_pipe[2] && b_index_pipe[2][1:0] == 2'd3;
        if (b_span_pipe[2]) begin
          wide_s1 <= wide_base_s1 + 26'(b_word[23:0]);
          wide_s2 <= wide_base_s2 + 41'(b_word[62:24]);
          wide_index <= b_index_pipe[2][6:2];
        end
      end
    end
  end else begin : g_no_wide
    assign wide_ready = 1'b0;
    assign wide_s1 = '0;
    assign wide_s2 = '0;
    assign wide_index = '0;
  end

  // Evaluator issue
  // At most one source is ready in a cycle: 1x1 in block start frames, 1x4 and 2x2 in the
  // next frame on different slots modulo 4, and 4x4 and 4x16 likewise after a span.
  logic        issue;
  logic [2:0]  issue_scale;
  logic [25:0] issue_s1;
  logic [40:0] issue_s2;
  logic [8:0]  issue_channel;
  logic [11:0] issue_t_lo;
  logic [11:0] issue_t_hi;

  always_comb begin
    issue = 1'b1;
    issue_scale = SCALE_1X1;
    issue_t_lo = threshold_low[0];
    issue_t_hi = threshold_high[0];
    issue_s1 = 26'(finished_s1);
    issue_s2 = 41'(finished_s2);
    issue_channel = finished_channel;
    if (b_row_pipe[2]) begin
      issue_scale = SCALE_1X4;
      issue_t_lo = threshold_low[1];
      issue_t_hi = threshold_high[1];
      issue_s1 = 26'(b_word[21:0]);
      issue_s2 = 41'(b_word[58:22]);
      issue_channel = {b_index_pipe[2], 2'd0};
    end else if (a_ready) begin
      issue_scale = SCALE_2X2;
      issue_t_lo = threshold_low[2];
      issue_t_hi = threshold_high[2];
      issue_s1 = 26'(a_word[21:0]);
      issue_s2 = 41'(a_word[58:22]);
      issue_channel = {a_index, 1'b0};
    end else if (b_span_pipe[2]) begin
      issue_scale = SCALE_4X4;
      issue_t_lo = threshold_low[3];
      issue_t_hi = threshold_high[3];
      issue_s1 = 26'(b_word[23:0]);
      issue_s2 = 41'(b_word[62:24]);
      issue_channel = {b_index_pipe[2], 2'd0};
    end else if (wide_ready) begin
      issue_scale = SCALE_4X16;
      issue_t_lo = threshold_low[4];
      issue_t_hi = threshold_high[4];
      issue_s1 = wide_s1;
      issue_s2 = wide_s2;
      issue_channel = {wide_index, 4'd0};
    end else if (!finished_block_valid) begin
      issue = 1'b0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
      eval_scale <= '0;
      eval_s1 <= '0;
      eval_s2 <= '0;
      eval_t_lo <= '0;
      eval_t_hi <= '0;
      eval_tag <= '0;
    end else begin
      eval_valid <= issue;
      eval_scale <= issue_scale;
      eval_s1 <= issue_s1;
      eval_s2 <= issue_s2;
      eval_t_lo <= issue_t_lo;
      eval_t_hi <= issue_t_hi;
      eval_tag <= {4'd0, issue_scale, issue_channel};
    end
  end

endmodule
