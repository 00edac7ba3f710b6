// Multi-scale spectral kurtosis RFI flagger
module sk_flagger #(
  parameter int NUM_SCALES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        west_sof,
  input  logic [15:0] west_data,
  output logic        east_valid,
  output logic        east_sof,
  output logic [15:0] east_data,
  output logic        east_flag,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Reset
  logic reset_n;

  sk_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reset_n)
  );

  // Ingress
  logic [9:0]  slot;
  logic        running;
  logic [5:0]  frame;
  logic [1:0]  spans;
  logic        span_parity;
  logic [15:0] header;
  logic        framing_error;
  logic        restart_integral;
  logic        restart_block;
  logic        integral_done;
  logic        block_done;
  logic        row_work;
  logic        span_work;
  logic [2:0]  ended_block;
  logic [3:0]  position;
  logic        output_start;
  logic        output_integrals;
  logic        statistics_enable;
  logic [15:0] power;
  logic [30:0] power_square;

  sk_ingress u_ingress (
    .clk               (clk),
    .rst_n             (reset_n),
    .west_sof          (west_sof),
    .west_data         (west_data),
    .slot              (slot),
    .running           (running),
    .frame             (frame),
    .spans             (spans),
    .span_parity       (span_parity),
    .header            (header),
    .framing_error     (framing_error),
    .restart_integral  (restart_integral),
    .restart_block     (restart_block),
    .integral_done     (integral_done),
    .block_done        (block_done),
    .row_work          (row_work),
    .span_work         (span_work),
    .ended_block       (ended_block),
    .position          (position),
    .output_start      (output_start),
    .output_integrals  (output_integrals),
    .statistics_enable (statistics_enable),
    .power             (power),
    .power_square      (power_square)
  );

  // Accumulators
  logic        finished_integral_valid;
  logic        finished_block_valid;
  logic [8:0]  finished_channel;
  logic [17:0] finished_integral;
  logic [19:0] finished_s1;
  logic [34:0] finished_s2;
  logic [3:0]  finished_position;
  logic [1:0]  finished_block;

  sk_accumulate u_accumulate (
    .clk                     (clk),
    .rst_n                   (reset_n),
    .scan_en                 (scan_en),
    .slot                    (slot),
    .running                 (running),
    .framing_error           (framing_error),
    .restart_integral        (restart_integral),
    .restart_block           (restart_block),
    .integral_done           (integral_done),
    .block_done              (block_done),
    .ended_block             (ended_block[1:0]),
    .position                (position),
    .power                   (power),
    .power_square            (power_square),
    .finished_integral_valid (finished_integral_valid),
    .finished_block_valid    (finished_block_valid),
    .finished_channel        (finished_channel),
    .finished_integral       (finished_integral),
    .finished_s1             (finished_s1),
    .finished_s2             (finished_s2),
    .finished_position       (finished_position),
    .finished_block          (finished_block)
  );

  // Configuration
  logic              status_sample;
  logic [4:0]        scale_enable;
  logic [1:0]        shift;
  logic [1:0]        shift_even;
  logic [1:0]        shift_odd;
  logic              replace_even;
  logic              replace_odd;
  logic [4:0][11:0]  threshold_low;
  logic [4:0][11:0]  threshold_high;
  logic [15:0]       framing_errors;
  logic [15:0]       dropped_reads;
  logic              reply_valid;
  logic [7:0]        reply_address;
  logic [15:0]       reply_data;

  sk_config #(
    .NUM_SCALES (NUM_SCALES)
  ) u_config (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .slot           (slot),
    .running        (running),
    .frame          (frame),
    .span_parity    (span_parity),
    .header         (header),
    .framing_error  (framing_error),
    .status_sample  (status_sample),
    .scale_enable   (scale_enable),
    .shift          (shift),
    .shift_even     (shift_even),
    .shift_odd      (shift_odd),
    .replace_even   (replace_even),
    .replace_odd    (replace_odd),
    .threshold_low  (threshold_low),
    .threshold_high (threshold_high),
    .framing_errors (framing_errors),
    .dropped_reads  (dropped_reads),
    .reply_valid    (reply_valid),
    .reply_address  (reply_address),
    .reply_data     (reply_data)
  );

  // Pyramid and evaluator, clocked in frames 16b to 16b + 2 only
  logic statistics_clk;

  sk_clock_gate u_gate_statistics (
    .clk         (clk),
    .rst_n       (reset_n),
    .enable      (statistics_enable),
    .test_enable (scan_en),
    .gclk        (statistics_clk)
  );

  logic        eval_valid;
  logic [2:0]  eval_scale;
  logic [25:0] eval_s1;
  logic [40:0] eval_s2;
  logic [11:0] eval_t_lo;
  logic [11:0] eval_t_hi;
  logic [15:0] eval_tag;

  sk_pyramid #(
    .NUM_SCALES (NUM_SCALES)
  ) u_pyramid (
    .clk                  (clk),
    .gated_clk            (statistics_clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .finished_block_valid (finished_block_valid),
    .finished_channel     (finished_channel),
    .finished_s1          (finished_s1),
    .finished_s2          (finished_s2),
    .finished_block       (finished_block),
    .slot                 (slot),
    .running              (running),
    .row_work             (row_work),
    .span_work            (span_work),
    .odd_block            (ended_block[0]),
    .threshold_low        (threshold_low),
    .threshold_high       (threshold_high),
    .eval_valid           (eval_valid),
    .eval_scale           (eval_scale),
    .eval_s1              (eval_s1),
    .eval_s2              (eval_s2),
    .eval_t_lo            (eval_t_lo),
    .eval_t_hi            (eval_t_hi),
    .eval_tag             (eval_tag)
  );

  logic        result_valid;
  logic        result_flag;
  logic [15:0] result_tag;

  sk_evaluator u_evaluator (
    .clk       (statistics_clk),
    .rst_n     (reset_n),
    .in_valid  (eval_valid),
    .in_scale  (eval_scale),
    .in_s1     (eval_s1),
    .in_s2     (eval_s2),
    .in_t_lo   (eval_t_lo),
    .in_t_hi   (eval_t_hi),
    .in_tag    (eval_tag),
    .out_valid (result_valid),
    .out_flag  (result_flag),
    .out_tag   (result_tag)
  );

  // Output frame
  logic             frame_active;
  logic [9:0]       frame_slot;
  logic             read_enable;
  logic [8:0]       read_channel;
  logic [3:0]       read_position;
  logic [2:0]       flag_bit;
  logic [1:0]       integral_shift;
  logic             integral_replace_off;
  logic             mask_flag;
  logic [15:0]      mask_value;
  logic [15:0]      delay_value;
  logic [4:0][15:0] flag_count;

  sk_delay u_delay (
    .clk                     (clk),
    .rst_n                   (reset_n),
    .scan_en                 (scan_en),
    .finished_integral_valid (finished_integral_valid),
    .finished_channel        (finished_channel),
    .finished_integral       (finished_integral),
    .finished_position       (finished_position),
    .shift                   (shift),
    .read_enable             (read_enable),
    .read_channel            (read_channel),
    .read_position           (read_position),
    .read_value              (delay_value)
  );

  sk_mask #(
    .NUM_SCALES (NUM_SCALES)
  ) u_mask_unit (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result_flag    (result_flag),
    .result_tag     (result_tag),
    .scale_enable   (scale_enable),
    .slot           (slot),
    .running        (running),
    .framing_error  (framing_error),
    .block_done     (block_done),
    .row_work       (row_work),
    .span_work      (span_work),
    .ended_block    (ended_block),
    .frame_active   (frame_active),
    .frame_slot     (frame_slot),
    .read_enable    (read_enable),
    .read_channel   (read_channel),
    .flag_bit       (flag_bit),
    .integral_shift       (integral_shift),
    .integral_replace_off (integral_replace_off),
    .integral_value (delay_value),
    .out_flag       (mask_flag),
    .out_value      (mask_value),
    .flag_count     (flag_count)
  );

  sk_egress #(
    .NUM_SCALES (NUM_SCALES)
  ) u_egress (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .slot             (slot),
    .running          (running),
    .frame            (frame),
    .spans            (spans),
    .span_parity      (span_parity),
    .header           (header),
    .output_start     (output_start),
    .output_integrals (output_integrals),
    .shift_even       (shift_even),
    .shift_odd        (shift_odd),
    .replace_even     (replace_even),
    .replace_odd      (replace_odd),
    .flag_count       (flag_count),
    .framing_errors   (framing_errors),
    .dropped_reads    (dropped_reads),
    .reply_valid      (reply_valid),
    .reply_address    (reply_address),
    .reply_data       (reply_data),
    .status_sample    (status_sample),
    .frame_active     (frame_active),
    .frame_slot       (frame_slot),
    .read_enable      (read_enable),
    .read_channel     (read_channel),
    .read_position    (read_position),
    .flag_bit         (flag_bit),
    .integral_shift   (integral_shift),
    .integral_replace_off (integral_replace_off),
    .mask_flag        (mask_flag),
    .mask_value       (mask_value),
    .east_valid       (east_valid),
    .east_sof         (east_sof),
    .east_flag        (east_flag),
    .east_data        (east_data)
  );

endmodule
