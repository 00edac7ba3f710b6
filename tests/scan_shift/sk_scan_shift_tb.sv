// Scan shift bench: a random stream through every chain of the sk_flagger netlist
`timescale 1ns/1ps

module sk_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  logic       clk = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic       east_valid;
  logic       east_sof;
  logic       east_flag;
  logic [15:0] east_data;

  // Shift mode with the reset inactive
  sk_flagger dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .west_sof   (1'b0),
    .west_data  (16'h0000),
    .east_valid (east_valid),
    .east_sof   (east_sof),
    .east_data  (east_data),
    .east_flag  (east_flag),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int length [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  bit stream [CHAINS][$];

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int longest = 0;
    int cycles;
    int failures = 0;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN-SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN-SHIFT FAIL: cannot read %s", path);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) length[k] = 0;
    while ($fscanf(file, "%d %d", chain, flops) == 2) begin
      if (chain >= 0 && chain < CHAINS) length[chain] = flops;
    end
    $fclose(file);
    $display("read %s", path);
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > longest) longest = length[k];
      compared[k] = 0;
      wrong[k] = 0;
      first_wrong[k] = -1;
    end

    // Long enough to flush the longest chain twice
    cycles = 2 * longest + 64;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        // scan_out shows the bit that entered length[k] rising edges ago
        if (length[k] > 0 && cycle >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== stream[k][cycle - length[k]]) begin
            wrong[k]++;
            if (first_wrong[k] < 0) first_wrong[k] = cycle;
          end
        end
        stream[k].push_back(1'($urandom));
        scan_in[k] = stream[k][cycle];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d bits compared at scan_out[%0d], %0d wrong%s", k, length[k],
               compared[k], k, wrong[k],
               first_wrong[k] < 0 ? "" : $sformatf(", first in cycle %0d", first_wrong[k]));
      if (length[k] == 0 || compared[k] < length[k] || wrong[k] > 0) failures++;
    end
    $display("shift cycles: %0d at %0.1f ns", cycles, PERIOD_NS);
    if (failures == 0) $display("SCAN-SHIFT PASS");
    else $display("SCAN-SHIFT FAIL: %0d chains", failures);
    $finish;
  end

endmodule
