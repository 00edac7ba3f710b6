// West port, frame timers, framing check and sample power.
// The stream timer waits for a sof, then follows the stream while every sof lands in slot 0,
// and on a misplaced or missing sof it counts a framing error and waits again. A separate
// output timer runs freely from reset and is set to the stream's p = 3 frames when a stream
// reaches its frame 3. Timer state and the frame's work flags leave as stage 2 registers,
// the power and its square as stage 4 registers.
module sk_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        west_sof,
  input  logic [15:0] west_data,

  // stage 2
  output logic [9:0]  slot,
  output logic        running,
  output logic [5:0]  frame,
  output logic [1:0]  spans,
  output logic        span_parity,
  output logic [15:0] header,
  output logic        framing_error,
  output logic        restart_integral,
  output logic        restart_block,
  output logic        integral_done,
  output logic        block_done,
  output logic        row_work,
  output logic        span_work,
  output logic [2:0]  ended_block,
  output logic [3:0]  position,
  output logic        output_start,
  output logic        output_integrals,
  output logic        statistics_enable,

  // stage 4
  output logic [15:0] power,
  output logic [30:0] power_square
);

  localparam logic [9:0] LAST_SLOT = 10'd527;

  // West registers
  logic        west_sof_q;
  logic [15:0] west_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_sof_q <= 1'b0;
      west_data_q <= '0;
    end else begin
      west_sof_q <= west_sof;
      west_data_q <= west_data;
    end
  end

  // Stream timer of the sample in the west registers
  // Both timers reset to their last slot, so the first sample after reset is slot 0.
  logic [9:0] timer_slot;
  logic [5:0] timer_frame;
  logic [1:0] timer_spans;
  logic       timer_parity;
  logic       timer_running;

  logic       stream_start;
  logic       missing_sof;
  logic       stray_sof;
  logic       error_now;
  logic       running_now;
  logic [9:0] current_slot;
  logic [5:0] current_frame;
  logic [1:0] current_spans;
  logic       current_parity;
  logic       frame_end;
  logic       span_end;
  logic       past_first_span;

  assign stream_start = !timer_running && west_sof_q;
  assign missing_sof = timer_running && timer_slot == 10'd0 && !west_sof_q;
  assign stray_sof = timer_running && timer_slot != 10'd0 && west_sof_q;
  assign error_now = missing_sof || stray_sof;
  assign running_now = stream_start || (timer_running && !error_now);

  assign current_slot = stream_start ? 10'd0 : timer_slot;
  assign current_frame = stream_start ? 6'd0 : timer_frame;
  assign current_spans = stream_start ? 2'd0 : timer_spans;
  assign current_parity = stream_start ? 1'b0 : timer_parity;

  assign frame_end = current_slot == LAST_SLOT;
  assign span_end = frame_end && current_frame == 6'd63;
  assign past_first_span = current_spans != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_slot <= LAST_SLOT;
      timer_frame <= 6'd63;
      timer_spans <= 2'd0;
      timer_parity <= 1'b0;
      timer_running <= 1'b0;
    end else begin
      timer_running <= running_now;
      timer_slot <= frame_end ? 10'd0 : current_slot + 10'd1;
      if (frame_end) begin
        timer_frame <= current_frame + 6'd1;
      end else begin
        timer_frame <= current_frame;
      end
      if (span_end) begin
        timer_spans <= (current_spans == 2'd2) ? 2'd2 : current_spans + 2'd1;
        timer_parity <= !current_parity;
      end else begin
        timer_spans <= current_spans;
        timer_parity <= current_parity;
      end
    end
  end

  // Frame work
  // A stream frame F gives back a finished integral from F = 4, a finished block from
  // F = 16, its 1x4 and 2x2 groups one frame later and a finished span at F = 66.
  logic work_integral;
  logic work_block;
  logic work_row;
  logic work_span;

  assign work_integral = current_frame[1:0] == 2'd0 && (past_first_span || current_frame >= 6'd4);
  assign work_block = current_frame[3:0] == 4'd0 && (past_first_span || current_frame >= 6'd16);
  assign work_row = current_frame[3:0] == 4'd1 && (past_first_span || current_frame >= 6'd17);
  assign work_span = current_frame == 6'd2 && past_first_span;

  // Output timer
  // It is set to slot 0 of phase 3 when a stream reaches slot 0 of its frame 3, also when
  // that sof is missing. A phase 3 frame starts an output frame unless the last one started
  // less than a frame ago, which only a setting of the timer can bring about.
  localparam logic [9:0] START_GUARD = 10'd528;

  logic [9:0] output_slot;
  logic [1:0] output_phase;
  logic [9:0] since_start;
  logic       realign;
  logic [9:0] output_slot_now;
  logic [1:0] output_phase_now;
  logic       start_now;
  logic       integrals_due;

  assign realign = timer_running && timer_slot == 10'd0 && timer_frame == 6'd3 && timer_spans == 2'd0;
  assign output_slot_now = realign ? 10'd0 : output_slot;
  assign output_phase_now = realign ? 2'd3 : output_phase;
  assign start_now = output_slot_now == 10'd0 && output_phase_now == 2'd3 && since_start == START_GUARD;
  assign integrals_due = timer_running && timer_slot == 10'd0 && (timer_spans == 2'd2 || (timer_spans == 2'd1 && timer_frame >= 6'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_slot <= LAST_SLOT;
      output_phase <= 2'd3;
      since_start <= START_GUARD;
    end else begin
      output_slot <= (output_slot_now == LAST_SLOT) ? 10'd0 : output_slot_now + 10'd1;
      output_phase <= (output_slot_now == LAST_SLOT) ? output_phase_now + 2'd1 : output_phase_now;
      if (start_now) begin
        since_start <= 10'd1;
      end else if (since_start != START_GUARD) begin
        since_start <= since_start + 10'd1;
      end
    end
  end

  // Stage 2 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      running <= 1'b0;
      frame <= '0;
      spans <= '0;
      span_parity <= 1'b0;
      header <= '0;
      framing_error <= 1'b0;
      restart_integral <= 1'b0;
      restart_block <= 1'b0;
      integral_done <= 1'b0;
      block_done <= 1'b0;
      row_work <= 1'b0;
      span_work <= 1'b0;
      ended_block <= '0;
      position <= '0;
      output_start <= 1'b0;
      output_integrals <= 1'b0;
      statistics_enable <= 1'b0;
    end else begin
      slot <= current_slot;
      running <= running_now;
      frame <= current_frame;
      spans <= current_spans;
      span_parity <= current_parity;
      header <= west_data_q;
      framing_error <= error_now;
      restart_integral <= current_frame[1:0] == 2'd0;
      restart_block <= current_frame[3:0] == 4'd0;
      integral_done <= work_integral;
      block_done <= work_block;
      row_work <= work_row;
      span_work <= work_span;
      ended_block <= {current_parity, current_frame[5:4]} - 3'd1;
      position <= current_frame[5:2] - 4'd1;
      output_start <= start_now;
      output_integrals <= start_now && integrals_due;
      statistics_enable <= current_frame[3:0] <= 4'd2;
    end
  end

  // Power
  logic signed [7:0]  sample_real;
  logic signed [7:0]  sample_imaginary;
  logic signed [15:0] real_square;
  logic signed [15:0] imaginary_square;
  logic [15:0]        power_2;

  assign sample_real = west_data_q[15:8];
  assign sample_imaginary = west_data_q[7:0];
  assign real_square = sample_real * sample_real;
  assign imaginary_square = sample_imaginary * sample_imaginary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_2 <= '0;
    end else begin
      power_2 <= unsigned'(real_square) + unsigned'(imaginary_square);
    end
  end

  // Square of the power in two stages
  // P^2 = H^2 2^16 + 2 H L 2^8 + L^2 for the bytes H and L of P, and H^2 fits 15 bits
  // because P is at most 32768.
  logic [14:0] high_square;
  logic [15:0] cross_product;
  logic [15:0] low_square;
  logic [15:0] power_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_square <= '0;
      cross_product <= '0;
      low_square <= '0;
      power_3 <= '0;
    end else begin
      high_square <= 15'(power_2[15:8] * power_2[15:8]);
      cross_product <= power_2[15:8] * power_2[7:0];
      low_square <= power_2[7:0] * power_2[7:0];
      power_3 <= power_2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
      power_square <= '0;
    end else begin
      power <= power_3;
      power_square <= {high_square, 16'd0} + {6'd0, cross_product, 9'd0} + {15'd0, low_square};
    end
  end

endmodule
