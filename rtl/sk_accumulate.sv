// Integral, S1 and S2 accumulators.
// Port A reads channel c when the stage 2 timer is at slot c, and port B writes the sum back
// three cycles later. A p = 0 frame starts a new integral and a block start new S1 and S2,
// and the words read then are the finished values, which leave as stage 5 registers.
module sk_accumulate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // stage 2
  input  logic [9:0]  slot,
  input  logic        running,
  input  logic        framing_error,
  input  logic        restart_integral,
  input  logic        restart_block,
  input  logic        integral_done,
  input  logic        block_done,
  input  logic [1:0]  ended_block,
  input  logic [3:0]  position,

  // stage 4
  input  logic [15:0] power,
  input  logic [30:0] power_square,

  // stage 5
  output logic        finished_integral_valid,
  output logic        finished_block_valid,
  output logic [8:0]  finished_channel,
  output logic [17:0] finished_integral,
  output logic [19:0] finished_s1,
  output logic [34:0] finished_s2,
  output logic [3:0]  finished_position,
  output logic [1:0]  finished_block
);

  // Read request
  logic       read_enable;
  logic [8:0] read_address;

  assign read_enable = running && !slot[9];
  assign read_address = slot[8:0];

  // Stages 3 and 4
  // A framing error cancels the writes still in flight, since a new stream may read the
  // same words as soon as two cycles later.
  logic       read_valid_3;
  logic [8:0] channel_3;
  logic       restart_integral_3;
  logic       restart_block_3;
  logic       integral_done_3;
  logic       block_done_3;
  logic [1:0] ended_block_3;
  logic [3:0] position_3;

  logic       read_valid_4;
  logic       write_valid_4;
  logic [8:0] channel_4;
  logic       restart_integral_4;
  logic       restart_block_4;
  logic       integral_done_4;
  logic       block_done_4;
  logic [1:0] ended_block_4;
  logic [3:0] position_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_3 <= 1'b0;
      channel_3 <= '0;
      restart_integral_3 <= 1'b0;
      restart_block_3 <= 1'b0;
      integral_done_3 <= 1'b0;
      block_done_3 <= 1'b0;
      ended_block_3 <= '0;
      position_3 <= '0;
      read_valid_4 <= 1'b0;
      write_valid_4 <= 1'b0;
      channel_4 <= '0;
      restart_integral_4 <= 1'b0;
      restart_block_4 <= 1'b0;
      integral_done_4 <= 1'b0;
      block_done_4 <= 1'b0;
      ended_block_4 <= '0;
      position_4 <= '0;
    end else begin
      read_valid_3 <= read_enable;
      channel_3 <= read_address;
      restart_integral_3 <= restart_integral;
      restart_block_3 <= restart_block;
      integral_done_3 <= integral_done;
      block_done_3 <= block_done;
      ended_block_3 <= ended_block;
      position_3 <= position;
      read_valid_4 <= read_valid_3;
      write_valid_4 <= read_valid_3 && !framing_error;
      channel_4 <= channel_3;
      restart_integral_4 <= restart_integral_3;
      restart_block_4 <= restart_block_3;
      integral_done_4 <= integral_done_3;
      block_done_4 <= block_done_3;
      ended_block_4 <= ended_block_3;
      position_4 <= position_3;
    end
  end

  // Accumulator memories
  logic [31:0] integral_word;
  logic [31:0] s1_word;
  logic [31:0] s2_word;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] integral_write;
  logic [31:0] s1_write;
  logic [31:0] s2_write;

  sk_sram_2p_512x32 u_acc_int (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (integral_word),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (integral_write),
    .wr_mask ('1)
  );

  sk_sram_2p_512x32 u_acc_s1 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (s1_word),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (s1_write),
    .wr_mask ('1)
  );

  sk_sram_2p_512x32 u_acc_s2 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (s2_word),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (s2_write),
    .wr_mask ('1)
  );

  // Read-add-write
  logic [17:0] old_integral;
  logic [19:0] old_s1;
  logic [34:0] old_s2;
  logic [17:0] new_integral;
  logic [19:0] new_s1;
  logic [34:0] new_s2;

  assign old_integral = integral_word[17:0];
  assign old_s1 = s1_word[19:0];
  assign old_s2 = {integral_word[20:18], s2_word};

  // A restart adds to zero instead of the old word, so no multiplexer follows the adder.
  assign new_integral = (restart_integral_4 ? 18'd0 : old_integral) + 18'(power);
  assign new_s1 = (restart_block_4 ? 20'd0 : old_s1) + 20'(power);
  assign new_s2 = (restart_block_4 ? 35'd0 : old_s2) + 35'(power_square);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      integral_write <= '0;
      s1_write <= '0;
      s2_write <= '0;
    end else begin
      write_enable <= write_valid_4 && !framing_error;
      write_address <= channel_4;
      integral_write <= {11'd0, new_s2[34:32], new_integral};
      s1_write <= {12'd0, new_s1};
      s2_write <= new_s2[31:0];
    end
  end

  // Finished values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished_integral_valid <= 1'b0;
      finished_block_valid <= 1'b0;
      finished_channel <= '0;
      finished_integral <= '0;
      finished_s1 <= '0;
      finished_s2 <= '0;
      finished_position <= '0;
      finished_block <= '0;
    end else begin
      finished_integral_valid <= read_valid_4 && integral_done_4;
      finished_block_valid <= read_valid_4 && block_done_4;
      finished_channel <= channel_4;
      finished_integral <= old_integral;
      finished_s1 <= old_s1;
      finished_s2 <= old_s2;
      finished_position <= position_4;
      finished_block <= ended_block_4;
    end
  end

endmodule
