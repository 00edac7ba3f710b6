// Delay buffer of 16 output integrals per channel in four single-port macros.
// Integral k is written in its p = 0 frame to macro (k mod 16) / 4, lane k mod 4, already
// shifted and saturated, and read back for the output frame 64 frames later.
module sk_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // finished integrals, stage 5
  input  logic        finished_integral_valid,
  input  logic [8:0]  finished_channel,
  input  logic [17:0] finished_integral,
  input  logic [3:0]  finished_position,
  input  logic [1:0]  shift,

  // output frame reads
  input  logic        read_enable,
  input  logic [8:0]  read_channel,
  input  logic [3:0]  read_position,
  output logic [15:0] read_value
);

  // Output value
  logic [17:0] shifted;
  logic [15:0] saturated;

  assign shifted = finished_integral >> shift;
  assign saturated = (shifted[17:16] != 2'd0) ? 16'hFFFF : shifted[15:0];

  // Write registers
  logic        write_gate_enable;
  logic        write_clk;
  logic        write_enable;
  logic [8:0]  write_channel;
  logic [3:0]  write_position;
  logic [15:0] write_value;

  assign write_gate_enable = finished_integral_valid || write_enable;

  sk_clock_gate u_gate_write (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_gate_enable),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_channel <= '0;
      write_position <= '0;
      write_value <= '0;
    end else begin
      write_enable <= finished_integral_valid;
      write_channel <= finished_channel;
      write_position <= finished_position;
      write_value <= saturated;
    end
  end

  // Delay macros
  logic [63:0] write_mask;
  logic [8:0]  address;
  logic [3:0]  macro_write;
  logic [3:0]  macro_enable;
  logic [63:0] macro_data [4];

  assign write_mask = {{16{write_position[1:0] == 2'd3}},
                       {16{write_position[1:0] == 2'd2}},
                       {16{write_position[1:0] == 2'd1}},
                       {16{write_position[1:0] == 2'd0}}};
  assign address = write_enable ? write_channel : read_channel;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_write[m] = write_enable && write_position[3:2] == 2'(m);
      macro_enable[m] = macro_write[m] || (read_enable && read_position[3:2] == 2'(m));
    end
  end

  sk_sram_1p_512x64 u_dly0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (macro_enable[0]),
    .write   (macro_write[0]),
    .addr    (address),
    .wdata   ({4{write_value}}),
    .wmask   (write_mask),
    .rdata   (macro_data[0])
  );

  sk_sram_1p_512x64 u_dly1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (macro_enable[1]),
    .write   (macro_write[1]),
    .addr    (address),
    .wdata   ({4{write_value}}),
    .wmask   (write_mask),
    .rdata   (macro_data[1])
  );

  sk_sram_1p_512x64 u_dly2 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (macro_enable[2]),
    .write   (macro_write[2]),
    .addr    (address),
    .wdata   ({4{write_value}}),
    .wmask   (write_mask),
    .rdata   (macro_data[2])
  );

  sk_sram_1p_512x64 u_dly3 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (macro_enable[3]),
    .write   (macro_write[3]),
    .addr    (address),
    .wdata   ({4{write_value}}),
    .wmask   (write_mask),
    .rdata   (macro_data[3])
  );

  // Lane select
  // The read position is held for the whole output frame, so it needs no pipeline.
  logic [63:0] word;
  logic [15:0] lane;

  assign word = macro_data[read_position[3:2]];
  assign lane = word[16 * read_position[1:0] +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_value <= '0;
    end else begin
      read_value <= lane;
    end
  end

  // The write and read phases never meet on a macro.
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (!(write_enable && read_enable))
        else $error("delay buffer read and write in one cycle");
    end
  end

endmodule
