// Four-state reset bench: no control output of sk_flagger is unknown after a minimum-length reset
`timescale 1ns/1ps

module sk_reset_x_tb;

  localparam int SLOTS = 528;
  localparam real PERIOD_NS = 8.658;

  // Every input but the mode pins starts unknown, and so does every register and memory word.
  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        west_sof = 1'bx;
  logic [15:0] west_data = 16'hxxxx;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'hxx;
  logic        east_valid;
  logic        east_sof;
  logic [15:0] east_data;
  logic        east_flag;
  logic [7:0]  scan_out;

  sk_flagger dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .west_sof   (west_sof),
    .west_data  (west_data),
    .east_valid (east_valid),
    .east_sof   (east_sof),
    .east_data  (east_data),
    .east_flag  (east_flag),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Unknown samples per output
  int unknown_valid = 0;
  int unknown_sof = 0;
  int unknown_flag = 0;
  int unknown_scan = 0;
  int unknown_data = 0;
  int nonzero_in_reset = 0;
  int first_unknown = -1;
  int valid_cycles = 0;
  int sof_count = 0;
  bit data_checked = 1'b0;
  bit checking = 1'b0;
  bit in_reset = 1'b0;
  int cycle = 0;
  int cycles = 40000;
  int seed = 1;

  task automatic note(input string name);
    if (first_unknown < 0) begin
      first_unknown = cycle;
      $display("first unknown: %s in cycle %0d after reset", name, cycle);
    end
  endtask

  // Outputs change on the rising edge and inputs on the falling one, so outputs are
  // sampled a quarter period after the rising edge.
  always @(posedge clk) begin
    #(PERIOD_NS / 4.0);
    if (checking) begin
      if (in_reset && {east_valid, east_sof, east_flag, east_data, scan_out} !== '0) begin
        nonzero_in_reset++;
      end
      if ($isunknown(east_valid)) begin
        unknown_valid++;
        note("east_valid");
      end
      if ($isunknown(east_sof)) begin
        unknown_sof++;
        note("east_sof");
      end
      if ($isunknown(east_flag)) begin
        unknown_flag++;
        note("east_flag");
      end
      if ($isunknown(scan_out)) begin
        unknown_scan++;
        note("scan_out");
      end
      if (east_valid === 1'b1) begin
        data_checked = 1'b1;
        valid_cycles++;
      end
      if (east_sof === 1'b1) sof_count++;
      if (data_checked && $isunknown(east_data)) begin
        unknown_data++;
        note("east_data");
      end
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Power-up with rst_n unknown
    repeat (3) @(negedge clk);

    // Reset low for exactly two rising edges
    rst_n = 1'b0;
    in_reset = 1'b1;
    checking = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;

    // Edges 1 and 2 after the release; the west port is first sampled at edge 3.
    repeat (2) @(negedge clk);

    // Frames of random samples and header words from the first cycle after reset
    for (cycle = 0; cycle < cycles; cycle++) begin
      west_sof = cycle % SLOTS == 0;
      west_data = 16'($urandom);
      scan_in = 8'($urandom);
      @(negedge clk);
    end

    $display("reset length           2 rising edges");
    $display("cycles after reset     %0d", cycles);
    $display("outputs not 0 in reset %0d cycles", nonzero_in_reset);
    $display("east_valid unknown     %0d cycles", unknown_valid);
    $display("east_sof unknown       %0d cycles", unknown_sof);
    $display("east_flag unknown      %0d cycles", unknown_flag);
    $display("scan_out unknown       %0d cycles", unknown_scan);
    $display("east_data unknown      %0d cycles, checked from the first east_valid", unknown_data);
    $display("output frames seen     %0d, %0d valid slots", sof_count, valid_cycles);
    if (nonzero_in_reset == 0 && first_unknown < 0 && sof_count >= (cycles - 3 * SLOTS) / (4 * SLOTS)
        && sof_count > 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL");
    end
    $finish;
  end

endmodule
