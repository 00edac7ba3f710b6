// Mask memory: cell flags, last clean means and replacement.
// Evaluator results land in small flag buffers indexed by channel, and a write cursor that
// trails the frame by MASK_WRITE_SLOT slots merges the flags of each channel into its one
// port B write. Output frames read flags and last clean means on port A, replace flagged
// integrals unless replacement is off for them, and write the new last clean means back at
// the same slot offset.
module sk_mask
  import sk_pkg::*;
#(
  parameter int NUM_SCALES = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // evaluator results
  input  logic             result_valid,
  input  logic             result_flag,
  input  logic [15:0]      result_tag,
  input  logic [4:0]       scale_enable,

  // stage 2
  input  logic [9:0]       slot,
  input  logic             running,
  input  logic             framing_error,
  input  logic             block_done,
  input  logic             row_work,
  input  logic             span_work,
  input  logic [2:0]       ended_block,

  // output frame
  input  logic             frame_active,
  input  logic [9:0]       frame_slot,
  input  logic             read_enable,
  input  logic [8:0]       read_channel,
  input  logic [2:0]       flag_bit,
  input  logic [1:0]       integral_shift,
  input  logic             integral_replace_off,
  input  logic [15:0]      integral_value,
  output logic             out_flag,
  output logic [15:0]      out_value,

  output logic [4:0][15:0] flag_count
);

  localparam bit PAIRS = NUM_SCALES >= 4;
  localparam bit WIDE = NUM_SCALES == 5;

  // Enabled results
  logic [2:0] result_scale;
  logic [8:0] result_channel;
  logic       flagged;

  assign result_scale = result_tag[11:9];
  assign result_channel = result_tag[8:0];
  assign flagged = result_valid && result_flag && scale_enable[result_scale];

  // Flag counters
  // A frame's groups are counted at its end, and not at all when the frame has a framing
  // error, so they collect in frame counts first. Every result of a frame arrives before the
  // stage 2 timer reaches its last slot, and results still in flight after an error are
  // dropped until then.
  localparam logic [9:0] LAST_SLOT = 10'd527;

  logic            frame_end;
  logic            discard;
  logic [4:0][9:0] frame_count;

  assign frame_end = slot == LAST_SLOT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
      frame_count <= '0;
    end else if (framing_error) begin
      discard <= 1'b1;
      frame_count <= '0;
    end else if (frame_end) begin
      discard <= 1'b0;
      frame_count <= '0;
    end else if (flagged && !discard) begin
      frame_count[result_scale] <= frame_count[result_scale] + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_count <= '0;
    end else if (frame_end && running) begin
      for (int i = 0; i < 5; i++) begin
        flag_count[i] <= flag_count[i] + 16'(frame_count[i]);
      end
    end
  end

  // Flag buffers
  // Each buffer holds enough groups that a result arrives after the last write of the group
  // it replaces and before the first write of its own.
  logic [31:0] cell_flags;
  logic [7:0]  quad_flags;
  logic [15:0] pair_flags;
  logic [1:0]  wide_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_flags <= '0;
      quad_flags <= '0;
      pair_flags <= '0;
      wide_flags <= '0;
    end else if (result_valid) begin
      case (result_scale)
        SCALE_1X1: cell_flags[result_channel[4:0]] <= flagged;
        SCALE_1X4: quad_flags[result_channel[4:2]] <= flagged;
        SCALE_2X2: pair_flags[result_channel[4:1]] <= flagged;
        SCALE_4X4: quad_flags[result_channel[4:2]] <= flagged;
        default: wide_flags[result_channel[4]] <= flagged;
      endcase
    end
  end

  // Frame kind, latched at the frame start
  logic       kind_cell;
  logic       kind_row;
  logic       kind_span;
  logic [2:0] kind_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_cell <= 1'b0;
      kind_row <= 1'b0;
      kind_span <= 1'b0;
      kind_block <= '0;
    end else if (slot == 10'd0) begin
      kind_cell <= running && block_done;
      kind_row <= running && row_work;
      kind_span <= running && span_work;
      kind_block <= ended_block;
    end
  end

  // Write cursor
  // Channel c is merged in slot c + MASK_WRITE_SLOT - 1 of the frame and written one slot
  // later. The stage 2 timer runs two slots behind the west port.
  localparam logic [9:0] CURSOR_START = 10'(MASK_WRITE_SLOT - 4);

  logic       cursor_active;
  logic [8:0] cursor;
  logic       cursor_cell;
  logic       cursor_row;
  logic       cursor_span;
  logic [2:0] cursor_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor_active <= 1'b0;
      cursor <= '0;
      cursor_cell <= 1'b0;
      cursor_row <= 1'b0;
      cursor_span <= 1'b0;
      cursor_block <= '0;
    end else if (slot == CURSOR_START && (kind_cell || kind_row || kind_span)) begin
      cursor_active <= 1'b1;
      cursor <= '0;
      cursor_cell <= kind_cell;
      cursor_row <= kind_row;
      cursor_span <= kind_span;
      cursor_block <= kind_block;
    end else if (cursor_active) begin
      cursor_active <= cursor != 9'd511;
      cursor <= cursor + 9'd1;
    end
  end

  // Flag merge
  logic       cell_flag;
  logic       quad_flag;
  logic       pair_flag;
  logic       wide_flag;
  logic [7:0] block_bit;
  logic [7:0] pair_bits;
  logic [7:0] span_bits;
  logic       flag_write;
  logic [7:0] flag_data;
  logic [7:0] flag_mask;

  assign cell_flag = cell_flags[cursor[4:0]];
  assign quad_flag = quad_flags[cursor[4:2]];
  assign pair_flag = PAIRS && cursor_block[0] && pair_flags[cursor[4:1]];
  assign wide_flag = WIDE && wide_flags[cursor[4]];
  assign block_bit = 8'd1 << cursor_block;
  assign pair_bits = block_bit | (block_bit >> 1);
  assign span_bits = cursor_block[2] ? 8'hF0 : 8'h0F;

  always_comb begin
    flag_write = 1'b0;
    flag_data = '1;
    flag_mask = '0;
    if (cursor_active && cursor_cell) begin
      flag_write = 1'b1;
      flag_data = cell_flag ? 8'hFF : 8'h00;
      flag_mask = block_bit;
    end else if (cursor_active && cursor_row) begin
      flag_write = quad_flag || pair_flag;
      flag_mask = (pair_flag ? pair_bits : 8'h00) | (quad_flag ? block_bit : 8'h00);
    end else if (cursor_active && cursor_span) begin
      flag_write = quad_flag || wide_flag;
      flag_mask = span_bits;
    end
  end

  // Start-up sweep
  logic       sweep_active;
  logic [8:0] sweep_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_active <= sweep_address != 9'd511;
      sweep_address <= sweep_address + 9'd1;
    end
  end

  // Output frame read
  logic        read_valid_4;
  logic        read_valid_5;
  logic        read_valid_6;
  logic [31:0] mask_word;
  logic        flag_6;
  logic [15:0] clean_value_6;
  logic [1:0]  clean_shift_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_4 <= 1'b0;
      read_valid_5 <= 1'b0;
      read_valid_6 <= 1'b0;
      flag_6 <= 1'b0;
      clean_value_6 <= '0;
      clean_shift_6 <= '0;
    end else begin
      read_valid_4 <= read_enable;
      read_valid_5 <= read_valid_4;
      read_valid_6 <= read_valid_5;
      flag_6 <= mask_word[5'(flag_bit)];
      clean_value_6 <= mask_word[23:8];
      clean_shift_6 <= mask_word[25:24];
    end
  end

  // Replacement
  // The last clean mean is rescaled from its own shift to the outgoing integral's.
  logic [17:0] raised;
  logic [15:0] rescaled;

  assign raised = {2'd0, clean_value_6} << (clean_shift_6 - integral_shift);

  always_comb begin
    if (clean_shift_6 <= integral_shift) begin
      rescaled = clean_value_6 >> (integral_shift - clean_shift_6);
    end else if (raised[17:16] != 2'd0) begin
      rescaled = 16'hFFFF;
    end else begin
      rescaled = raised[15:0];
    end
  end

  logic out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_flag <= 1'b0;
      out_value <= '0;
    end else begin
      out_valid <= read_valid_6;
      out_flag <= read_valid_6 && flag_6;
      out_value <= (flag_6 && !integral_replace_off) ? rescaled : integral_value;
    end
  end

  // Last clean mean update
  // The update of channel c waits here until slot c + MASK_WRITE_SLOT, the one slot of
  // channel c on port B in every frame.
  localparam int CLEAN_DELAY = MASK_WRITE_SLOT - 8;

  logic        clean_clk;
  logic        clean_pipe_valid [CLEAN_DELAY];
  logic [15:0] clean_pipe_value [CLEAN_DELAY];

  sk_clock_gate u_gate_clean (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (frame_active),
    .test_enable (scan_en),
    .gclk        (clean_clk)
  );

  always_ff @(posedge clean_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CLEAN_DELAY; i++) begin
        clean_pipe_valid[i] <= 1'b0;
        clean_pipe_value[i] <= '0;
      end
    end else begin
      clean_pipe_valid[0] <= out_valid && !out_flag;
      clean_pipe_value[0] <= out_value;
      for (int i = 1; i < CLEAN_DELAY; i++) begin
        clean_pipe_valid[i] <= clean_pipe_valid[i-1];
        clean_pipe_value[i] <= clean_pipe_value[i-1];
      end
    end
  end

  logic       clean_write;
  logic [8:0] clean_address;

  assign clean_write = clean_pipe_valid[CLEAN_DELAY-1];
  assign clean_address = 9'(frame_slot - 10'(MASK_WRITE_SLOT - 4));

  // Port B
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] write_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_mask <= '0;
    end else begin
      write_enable <= sweep_active || flag_write || clean_write;
      if (sweep_active) begin
        write_address <= sweep_address;
        write_data <= '0;
        write_mask <= '1;
      end else if (clean_write) begin
        write_address <= clean_address;
        write_data <= {6'd0, integral_shift, clean_pipe_value[CLEAN_DELAY-1], 8'd0};
        write_mask <= 32'h03FF_FF00;
      end else begin
        write_address <= cursor;
        write_data <= {24'd0, flag_data};
        write_mask <= {24'd0, flag_mask};
      end
    end
  end

  sk_sram_2p_512x32 u_mask (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (read_enable),
    .rd_addr (read_channel),
    .rd_data (mask_word),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (write_data),
    .wr_mask (write_mask)
  );

  // One writer on port B
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (32'(sweep_active) + 32'(flag_write) + 32'(clean_write) <= 32'd1)
        else $error("mask port B has more than one writer");
    end
  end

endmodule
