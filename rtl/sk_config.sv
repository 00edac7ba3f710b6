// Configuration registers, readback and status counters.
// Header packets of a running stream write shadow settings and read registers. The shadow
// set is staged at the end of frame 2 of every span and put in force at the end of frame 3,
// together with the span's output shift and replacement-off bit, which are kept for two
// spans by span parity.
module sk_config #(
  parameter int NUM_SCALES = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // stage 2
  input  logic [9:0]        slot,
  input  logic              running,
  input  logic [5:0]        frame,
  input  logic              span_parity,
  input  logic [15:0]       header,
  input  logic              framing_error,

  // status sample of the output frame
  input  logic              status_sample,

  // settings in force
  output logic [4:0]        scale_enable,
  output logic [1:0]        shift,
  output logic [1:0]        shift_even,
  output logic [1:0]        shift_odd,
  output logic              replace_even,
  output logic              replace_odd,
  output logic [4:0][11:0]  threshold_low,
  output logic [4:0][11:0]  threshold_high,

  // status
  output logic [15:0]       framing_errors,
  output logic [15:0]       dropped_reads,
  output logic              reply_valid,
  output logic [7:0]        reply_address,
  output logic [15:0]       reply_data
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_FRAMING_ERRORS = 8'h02;
  localparam logic [7:0] ADDRESS_DROPPED_READS = 8'h03;
  localparam logic [7:0] ADDRESS_THRESHOLDS = 8'h10;
  localparam logic [15:0] IDENTITY = 16'h5C00 + 16'(NUM_SCALES);
  localparam logic [11:0] RESET_LOW = 12'h0C0;
  localparam logic [11:0] RESET_HIGH = 12'h400;

  localparam logic [4:0] BUILT = (NUM_SCALES == 3) ? 5'b01011 : (NUM_SCALES == 4) ? 5'b01111 : 5'b11111;

  // Packets
  // The command word comes in an even header slot and the packet acts on its data word in
  // the odd slot after it.
  logic        header_slot;
  logic        command_valid;
  logic        command_write;
  logic [7:0]  address;
  logic        packet;
  logic        packet_write;
  logic        packet_read;

  assign header_slot = running && slot >= 10'd516 && slot <= 10'd527;
  assign packet = header_slot && slot[0] && command_valid;
  assign packet_write = packet && command_write;
  assign packet_read = packet && !command_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      address <= '0;
    end else if (header_slot && !slot[0]) begin
      command_valid <= header[15];
      command_write <= header[14];
      address <= header[7:0];
    end
  end

  // Threshold address decode
  logic       threshold_address;
  logic [2:0] threshold_scale;
  logic       threshold_built;

  assign threshold_address = address >= ADDRESS_THRESHOLDS && address < ADDRESS_THRESHOLDS + 8'd10;
  assign threshold_scale = 3'((address - ADDRESS_THRESHOLDS) >> 1);
  assign threshold_built = threshold_address && BUILT[threshold_scale];

  // Span boundaries
  logic stage_load;
  logic force_load;
  logic force_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_load <= 1'b0;
      force_load <= 1'b0;
      force_parity <= 1'b0;
    end else begin
      stage_load <= running && slot == 10'd527 && frame == 6'd2;
      force_load <= running && slot == 10'd527 && frame == 6'd3;
      force_parity <= span_parity;
    end
  end

  // Settings registers
  // Shadow, staged and in-force sets each have their own clock gate, so none of them needs
  // a hold multiplexer.
  logic              shadow_clk;
  logic              staged_clk;
  logic              force_clk;
  logic [4:0]        shadow_enable;
  logic [1:0]        shadow_shift;
  logic              shadow_replace_off;
  logic [4:0][11:0]  shadow_low;
  logic [4:0][11:0]  shadow_high;
  logic [4:0]        staged_enable;
  logic [1:0]        staged_shift;
  logic              staged_replace_off;
  logic [4:0][11:0]  staged_low;
  logic [4:0][11:0]  staged_high;

  sk_clock_gate u_gate_shadow (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (packet_write),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  sk_clock_gate u_gate_staged (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gclk        (staged_clk)
  );

  sk_clock_gate u_gate_force (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (force_load),
    .test_enable (scan_en),
    .gclk        (force_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_enable <= BUILT;
      shadow_shift <= '0;
      shadow_replace_off <= 1'b0;
      shadow_low <= {5{RESET_LOW}};
      shadow_high <= {5{RESET_HIGH}};
    end else begin
      if (address == ADDRESS_CONTROL) begin
        shadow_enable <= header[4:0] & BUILT;
        shadow_shift <= (header[9:8] == 2'd3) ? 2'd2 : header[9:8];
        shadow_replace_off <= header[10];
      end
      if (threshold_built && !address[0]) begin
        shadow_low[threshold_scale] <= header[11:0];
      end
      if (threshold_built && address[0]) begin
        shadow_high[threshold_scale] <= header[11:0];
      end
    end
  end

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_enable <= BUILT;
      staged_shift <= '0;
      staged_replace_off <= 1'b0;
      staged_low <= {5{RESET_LOW}};
      staged_high <= {5{RESET_HIGH}};
    end else begin
      staged_enable <= shadow_enable;
      staged_shift <= shadow_shift;
      staged_replace_off <= shadow_replace_off;
      staged_low <= shadow_low;
      staged_high <= shadow_high;
    end
  end

  always_ff @(posedge force_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_enable <= BUILT;
      shift <= '0;
      shift_even <= '0;
      shift_odd <= '0;
      replace_even <= 1'b0;
      replace_odd <= 1'b0;
      threshold_low <= {5{RESET_LOW}};
      threshold_high <= {5{RESET_HIGH}};
    end else begin
      scale_enable <= staged_enable;
      shift <= staged_shift;
      threshold_low <= staged_low;
      threshold_high <= staged_high;
      if (force_parity) begin
        shift_odd <= staged_shift;
        replace_odd <= staged_replace_off;
      end else begin
        shift_even <= staged_shift;
        replace_even <= staged_replace_off;
      end
    end
  end

  // Register read
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (address == ADDRESS_ID) begin
      read_value = IDENTITY;
    end else if (address == ADDRESS_CONTROL) begin
      read_value = {5'd0, shadow_replace_off, shadow_shift, 3'd0, shadow_enable};
    end else if (address == ADDRESS_FRAMING_ERRORS) begin
      read_value = framing_errors;
    end else if (address == ADDRESS_DROPPED_READS) begin
      read_value = dropped_reads;
    end else if (threshold_built && !address[0]) begin
      read_value = {4'd0, shadow_low[threshold_scale]};
    end else if (threshold_built) begin
      read_value = {4'd0, shadow_high[threshold_scale]};
    end
  end

  // Pending reply and counters
  // The sample takes the pending reply before a read of the same cycle, so that read is
  // left pending for the next output frame and drops nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      reply_address <= '0;
      reply_data <= '0;
      dropped_reads <= '0;
      framing_errors <= '0;
    end else begin
      if (packet_read) begin
        reply_valid <= 1'b1;
        reply_address <= address;
        reply_data <= read_value;
      end else if (status_sample) begin
        reply_valid <= 1'b0;
      end
      if (packet_read && reply_valid && !status_sample && dropped_reads != 16'hFFFF) begin
        dropped_reads <= dropped_reads + 16'd1;
      end
      if (framing_error && framing_errors != 16'hFFFF) begin
        framing_errors <= framing_errors + 16'd1;
      end
    end
  end

endmodule
