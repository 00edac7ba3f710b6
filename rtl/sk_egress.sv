// Output frames, status words and the east registers.
// Every phase 3 frame of the output timer starts an output frame that runs on its own slot
// counters to the end, whatever the west port does meanwhile. Its slot j leaves the east
// registers 8 cycles after slot 0 of its input frame plus j, with the integral, flag and
// replacement from the mask unit in slots 0 to 511 and the status words sampled in slot 512.
module sk_egress #(
  parameter int NUM_SCALES = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // stage 2
  input  logic [9:0]       slot,
  input  logic             running,
  input  logic [5:0]       frame,
  input  logic [1:0]       spans,
  input  logic             span_parity,
  input  logic [15:0]      header,
  input  logic             output_start,
  input  logic             output_integrals,

  // output shift of the last two spans
  input  logic [1:0]       shift_even,
  input  logic [1:0]       shift_odd,
  input  logic             replace_even,
  input  logic             replace_odd,

  // status
  input  logic [4:0][15:0] flag_count,
  input  logic [15:0]      framing_errors,
  input  logic [15:0]      dropped_reads,
  input  logic             reply_valid,
  input  logic [7:0]       reply_address,
  input  logic [15:0]      reply_data,
  output logic             status_sample,

  // integral reads and their results
  output logic             frame_active,
  output logic [9:0]       frame_slot,
  output logic             read_enable,
  output logic [8:0]       read_channel,
  output logic [3:0]       read_position,
  output logic [2:0]       flag_bit,
  output logic [1:0]       integral_shift,
  output logic             integral_replace_off,
  input  logic             mask_flag,
  input  logic [15:0]      mask_value,

  // east port
  output logic             east_valid,
  output logic             east_sof,
  output logic             east_flag,
  output logic [15:0]      east_data
);

  // Read side slot counter
  // frame_slot is j in cycle T + j + 3. It runs on until the last clean mean update of
  // channel 511 has its address.
  localparam logic [9:0] SAMPLE_SLOT = 10'd511;
  localparam logic [9:0] EAST_LOAD = 10'd3;
  localparam logic [9:0] LAST_SLOT = 10'(sk_pkg::MASK_WRITE_SLOT + 507);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_slot <= '0;
    end else if (output_start) begin
      frame_active <= 1'b1;
      frame_slot <= '0;
    end else if (frame_active) begin
      frame_active <= frame_slot != LAST_SLOT;
      frame_slot <= frame_slot + 10'd1;
    end
  end

  // East side slot counter
  // east_slot is j in cycle T + j + 7, when slot j is loaded into the east registers. It has
  // its own counter because a setting of the output timer can start the next frame while
  // the status words of this one are still leaving.
  localparam logic [9:0] EAST_CLEAR = 10'd528;

  logic       east_active;
  logic [9:0] east_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_active <= 1'b0;
      east_slot <= '0;
    end else if (frame_active && frame_slot == EAST_LOAD) begin
      east_active <= 1'b1;
      east_slot <= '0;
    end else if (east_active) begin
      east_active <= east_slot != EAST_CLEAR;
      east_slot <= east_slot + 10'd1;
    end
  end

  // Status bank strobes
  // Both are decoded a slot early, because each drives the 256 status flops.
  logic status_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sample <= 1'b0;
      status_shift <= 1'b0;
    end else begin
      status_sample <= frame_active && frame_slot == SAMPLE_SLOT - 10'd1;
      status_shift <= east_active && east_slot >= 10'd511 && east_slot < 10'd526;
    end
  end

  // Output registers
  logic output_clk;

  sk_clock_gate u_gate_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (frame_active || east_active || output_start),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  // Frame parameters
  // The output frame of integral k is stream frame 4k + 67, so k mod 16 is frame bits 5:2,
  // the flag bit is k / 4 mod 8, and the integrals belong to the span before the current one.
  logic        integrals;
  logic [31:0] number;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrals <= 1'b0;
      read_position <= '0;
      flag_bit <= '0;
      integral_shift <= '0;
      integral_replace_off <= 1'b0;
      number <= '0;
    end else if (output_start) begin
      integrals <= output_integrals;
      read_position <= frame[5:2];
      flag_bit <= {!span_parity, frame[5:4]};
      if (output_integrals) begin
        integral_shift <= span_parity ? shift_even : shift_odd;
        integral_replace_off <= span_parity ? replace_even : replace_odd;
        number <= (spans == 2'd1 && frame == 6'd3) ? 32'd0 : number + 32'd1;
      end else begin
        integral_shift <= '0;
        integral_replace_off <= 1'b0;
      end
    end
  end

  assign read_enable = frame_active && integrals && !frame_slot[9];
  assign read_channel = frame_slot[8:0];

  // Timestamp history
  // One 64-bit timestamp per p = 0 frame, kept for the 17 such frames from integral k's
  // first frame to its output frame.
  localparam int HISTORY = 17;

  logic        timestamp_word;
  logic        timestamp_last;
  logic        word_clk;
  logic        history_clk;
  logic [15:0] timestamp_low [3];
  logic [63:0] timestamp_history [HISTORY];

  assign timestamp_word = running && frame[1:0] == 2'd0 && slot[9:2] == 8'd128;
  assign timestamp_last = timestamp_word && slot[1:0] == 2'd3;

  sk_clock_gate u_gate_timestamp_word (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (timestamp_word && !timestamp_last),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  sk_clock_gate u_gate_timestamp_history (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (timestamp_last),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        timestamp_low[i] <= '0;
      end
    end else begin
      timestamp_low[slot[1:0]] <= header;
    end
  end

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < HISTORY; i++) begin
        timestamp_history[i] <= '0;
      end
    end else begin
      timestamp_history[0] <= {header, timestamp_low[2], timestamp_low[1], timestamp_low[0]};
      for (int i = 1; i < HISTORY; i++) begin
        timestamp_history[i] <= timestamp_history[i-1];
      end
    end
  end

  // Status words
  // The stream state at the sample is the one after the west port's slot 511, one cycle
  // older than the stage 2 register.
  logic        running_sample;
  logic [15:0] status [16];
  logic [63:0] timestamp;
  logic [15:0] final_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_sample <= 1'b0;
    end else begin
      running_sample <= running;
    end
  end

  assign timestamp = integrals ? timestamp_history[HISTORY-1] : 64'd0;
  assign final_word = {8'd0, integral_replace_off, 3'(NUM_SCALES), running_sample, integral_shift, integrals};

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        status[i] <= '0;
      end
    end else if (status_sample) begin
      status[0] <= timestamp[15:0];
      status[1] <= timestamp[31:16];
      status[2] <= timestamp[47:32];
      status[3] <= timestamp[63:48];
      status[4] <= integrals ? number[15:0] : 16'd0;
      status[5] <= integrals ? number[31:16] : 16'd0;
      for (int i = 0; i < 5; i++) begin
        status[6 + i] <= flag_count[i];
      end
      status[11] <= framing_errors;
      status[12] <= dropped_reads;
      status[13] <= reply_valid ? {8'h80, reply_address} : 16'd0;
      status[14] <= reply_valid ? reply_data : 16'd0;
      status[15] <= final_word;
    end else if (status_shift) begin
      for (int i = 0; i < 15; i++) begin
        status[i] <= status[i+1];
      end
    end
  end

  // East registers
  logic integral_slot;
  logic status_slot;

  assign integral_slot = east_active && integrals && !east_slot[9];
  assign status_slot = east_active && east_slot[9] && east_slot != EAST_CLEAR;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_sof <= 1'b0;
      east_flag <= 1'b0;
      east_data <= '0;
    end else begin
      east_valid <= integral_slot || status_slot;
      east_sof <= east_active && east_slot == 10'd0;
      east_flag <= integral_slot && mask_flag;
      if (integral_slot) begin
        east_data <= mask_value;
      end else if (status_slot) begin
        east_data <= status[0];
      end else begin
        east_data <= '0;
      end
    end
  end

endmodule
