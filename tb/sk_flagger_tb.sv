// Top-level testbench of sk_flagger, replaying the generated cases in tests/cases
`timescale 1ns/1ps

module sk_flagger_tb;

  localparam int SLOTS = 528;
  localparam int CHANNELS = 512;

  // status word slots, less 512
  localparam int STATUS_SEQUENCE_LOW = 4;
  localparam int STATUS_SEQUENCE_HIGH = 5;
  localparam int STATUS_FLAG_COUNTS = 6;
  localparam int STATUS_FRAMING_ERRORS = 11;
  localparam int STATUS_DROPPED_READS = 12;
  localparam int STATUS_REPLY = 13;
  localparam int STATUS_INFO = 15;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        west_sof = 1'b0;
  logic [15:0] west_data = 16'h0000;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic        east_valid;
  logic        east_sof;
  logic        east_flag;
  logic [15:0] east_data;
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

  // run options
  string test_name = "";
  int    num_scales = 5;
  real   period_ns = 8.658;
  bit    measure_figures = 1'b0;

  // vectors
  bit [19:0] stimulus [$];
  bit [19:0] expected [$];
  bit [19:0] expected_mask [$];

  // input side, as the framing rules see it
  bit        reset_seen = 1'b0;
  bit        reset_low = 1'b0;
  int        accept_from = 0;
  bit        stream_running = 1'b0;
  int        stream_slot = 0;
  int        stream_starts [$];
  int        framing_errors_driven = 0;

  // output side
  int        out_slot = -1;
  int        out_frame_start = 0;
  int        frame_integrals = 0;
  bit [15:0] status_words [16];

  // totals
  int        output_frames = 0;
  int        integral_frames = 0;
  int        status_only_frames = 0;
  int        integrals_checked = 0;
  int        integrals_flagged = 0;
  int        replies_seen = 0;
  bit [15:0] last_status [16];
  int        latency = -1;
  int        measured_stream = -1;
  longint    first_integral = -1;
  longint    last_integral = -1;
  longint    integral_count = 0;

  // mismatch reporting
  int        expected_slot = -1;
  int        mismatch_cycles = 0;
  int        first_mismatch = -1;

  bit        bench_failed = 1'b0;

  // Simulation goes on to the end of the time step after $finish, so callers return too.
  function automatic void fail(string message);
    if (bench_failed) return;
    bench_failed = 1'b1;
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish(0);
  endfunction

  function automatic int hex_digit(byte c);
    if (c >= "0" && c <= "9") return int'(c) - int'("0");
    if (c >= "a" && c <= "f") return int'(c) - int'("a") + 10;
    if (c >= "A" && c <= "F") return int'(c) - int'("A") + 10;
    if (c == "x" || c == "X") return 16;
    return -1;
  endfunction

  // Reads five hex digits a line up to the F0000 marker. X digits are kept as a zero
  // mask, because $readmemh in a two-state simulator would turn them into zeros.
  function automatic bit load_vectors(string path, bit is_expected);
    int        fd;
    string     word;
    bit        ended;
    bit [19:0] value;
    bit [19:0] mask;
    int        digit;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s (make cases writes it)", path));
      return 1'b0;
    end

    ended = 1'b0;
    while (!ended && $fscanf(fd, "%s", word) == 1) begin
      if (word.len() != 5) begin
        fail($sformatf("%s: malformed line '%s'", path, word));
        return 1'b0;
      end
      if (word.toupper() == "F0000") begin
        ended = 1'b1;
      end else begin
        value = '0;
        mask = '0;
        for (int i = 0; i < 5; i++) begin
          digit = hex_digit(word[i]);
          if (digit < 0 || (digit == 16 && !is_expected)) begin
            fail($sformatf("%s: malformed line '%s'", path, word));
            return 1'b0;
          end
          value = value << 4;
          mask = mask << 4;
          if (digit != 16) begin
            value[3:0] = 4'(digit);
            mask[3:0] = 4'hf;
          end
        end
        if (is_expected) begin
          expected.push_back(value);
          expected_mask.push_back(mask);
        end else begin
          stimulus.push_back(value);
        end
      end
    end
    $fclose(fd);

    if (!ended) begin
      fail($sformatf("%s has no end marker", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string port_text(bit [19:0] word, bit [19:0] mask);
    string valid_text;
    string sof_text;
    string flag_text;
    string data_text;

    valid_text = mask[18] ? $sformatf("%0d", word[18]) : "x";
    sof_text = mask[17] ? $sformatf("%0d", word[17]) : "x";
    flag_text = mask[16] ? $sformatf("%0d", word[16]) : "x";
    data_text = mask[15:0] == 16'hffff ? $sformatf("%04h", word[15:0]) : "xxxx";
    return $sformatf("valid %s sof %s flag %s data %s", valid_text, sof_text, flag_text, data_text);
  endfunction

  // compare one cycle
  function automatic void check_outputs(int cycle);
    bit [19:0] got;
    bit [19:0] want;
    bit [19:0] mask;
    string     where;

    got = {1'b0, east_valid, east_sof, east_flag, east_data};
    want = expected[cycle];
    mask = expected_mask[cycle];

    if (mask[17] && want[17]) expected_slot = 0;
    else if (expected_slot >= 0 && expected_slot < SLOTS - 1) expected_slot++;
    else expected_slot = -1;

    if (((got ^ want) & mask) == 20'h0) return;

    if (first_mismatch < 0) first_mismatch = cycle;
    mismatch_cycles++;
    if (expected_slot >= 0) where = $sformatf("output slot %0d", expected_slot);
    else where = "outside output frames";
    $display("MISMATCH cycle %0d (%s): expected %s, got %s",
             cycle, where, port_text(want, mask), port_text(got, 20'hfffff));
  endfunction

  // framing, from the inputs of one cycle
  function automatic void track_inputs(int cycle, bit reset_in, bit sof_in);
    if (!reset_in) begin
      reset_seen = 1'b1;
      reset_low = 1'b1;
      stream_running = 1'b0;
      return;
    end

    if (reset_low) begin
      reset_low = 1'b0;
      accept_from = cycle + 2;
    end
    if (!reset_seen || cycle < accept_from) return;

    if (stream_running) begin
      stream_slot = (stream_slot + 1) % SLOTS;
      if ((stream_slot == 0) != sof_in) begin
        stream_running = 1'b0;
        framing_errors_driven++;
      end
    end else if (sof_in) begin
      stream_running = 1'b1;
      stream_slot = 0;
      stream_starts.push_back(cycle);
    end
  endfunction

  // An integral of output frame k leaves in slot c at out_frame_start + c, and its last
  // sample entered in slot c of stream frame 4k+3, so every channel of one output frame
  // shows the same latency and the frame is judged as a whole.
  function automatic void close_output_frame();
    longint sequence_number;
    int     stream;
    int     frame_latency;

    output_frames++;
    last_status = status_words;
    if (status_words[STATUS_REPLY][15]) replies_seen++;

    if (!status_words[STATUS_INFO][0]) begin
      status_only_frames++;
      if (frame_integrals != 0)
        fail($sformatf("status-only output frame at cycle %0d carried %0d integrals",
                       out_frame_start, frame_integrals));
      return;
    end

    integral_frames++;
    if (frame_integrals != CHANNELS)
      fail($sformatf("output frame at cycle %0d has %0d of %0d integrals",
                     out_frame_start, frame_integrals, CHANNELS));

    sequence_number = longint'({status_words[STATUS_SEQUENCE_HIGH], status_words[STATUS_SEQUENCE_LOW]});
    stream = -1;
    for (int i = stream_starts.size() - 1; i >= 0 && stream < 0; i--)
      if (stream_starts[i] <= out_frame_start - 8) stream = i;
    if (stream < 0) begin
      fail($sformatf("output frame at cycle %0d carries integral %0d, but no stream was driven",
                     out_frame_start, sequence_number));
      return;
    end

    frame_latency = out_frame_start - stream_starts[stream] - SLOTS * int'(4 * sequence_number + 3);
    if (latency < 0) begin
      latency = frame_latency;
    end else if (frame_latency != latency) begin
      fail($sformatf("integral %0d at cycle %0d left %0d cycles after its last sample, earlier ones %0d",
                     sequence_number, out_frame_start, frame_latency, latency));
    end

    if (measured_stream < 0) measured_stream = stream;
    if (stream == measured_stream) begin
      if (first_integral < 0 || sequence_number < first_integral) first_integral = sequence_number;
      if (sequence_number > last_integral) last_integral = sequence_number;
      integral_count++;
    end else if (measure_figures) begin
      fail("integrals of more than one stream in the measured run");
    end
  endfunction

  // output frames, from the ports of one cycle
  function automatic void track_outputs(int cycle);
    if (!rst_n) begin
      out_slot = -1;
      return;
    end

    if (east_sof) begin
      out_slot = 0;
      out_frame_start = cycle;
      frame_integrals = 0;
    end else if (out_slot >= 0 && out_slot < SLOTS - 1) begin
      out_slot++;
    end else begin
      out_slot = -1;
    end
    if (out_slot < 0) return;

    if (out_slot < CHANNELS) begin
      if (east_valid) begin
        frame_integrals++;
        integrals_checked++;
        if (east_flag) integrals_flagged++;
      end
    end else begin
      status_words[out_slot - CHANNELS] = east_data;
      if (out_slot == SLOTS - 1) close_output_frame();
    end
  endfunction

  // clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) fail("period_ns must be positive");
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // replay
  task automatic run_case();
    string case_name;
    int    cycles;
    real   checked_frames;
    real   window_frames;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("scales=%d", num_scales)) num_scales = 5;
    measure_figures = test_name == "workload";
    if (num_scales == 5) case_name = test_name;
    else case_name = $sformatf("%s_s%0d", test_name, num_scales);

    if (!load_vectors({"tests/cases/", case_name, ".in.hex"}, 1'b0)) return;
    if (!load_vectors({"tests/cases/", case_name, ".out.hex"}, 1'b1)) return;
    cycles = stimulus.size();
    if (cycles == 0 || expected.size() != cycles) begin
      fail($sformatf("case %s has %0d input and %0d output cycles", case_name, cycles, expected.size()));
      return;
    end

    // watchdog
    fork
      begin
        #((cycles + 1000) * period_ns);
        fail($sformatf("watchdog: %0d cycles not done in time", cycles));
      end
    join_none

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = stimulus[cycle][17];
      west_sof = stimulus[cycle][16];
      west_data = stimulus[cycle][15:0];
      track_inputs(cycle, rst_n, west_sof);

      #(period_ns / 2.0);
      check_outputs(cycle);
      if (mismatch_cycles == 0) track_outputs(cycle);
      if (mismatch_cycles >= 4 || (mismatch_cycles > 0 && cycle >= first_mismatch + 16))
        fail($sformatf("outputs differ from the model from cycle %0d", first_mismatch));
      if (bench_failed) return;
    end
    if (mismatch_cycles > 0) begin
      fail($sformatf("outputs differ from the model from cycle %0d", first_mismatch));
      return;
    end

    $display("SUMMARY %s scales %0d: %0d cycles, %0d output frames (%0d with integrals, %0d status-only), %0d integrals checked, %0d flagged, %0d replies, %0d streams, %0d framing errors driven",
             test_name, num_scales, cycles, output_frames, integral_frames, status_only_frames,
             integrals_checked, integrals_flagged, replies_seen, stream_starts.size(), framing_errors_driven);
    $display("SUMMARY %s last status: groups flagged %0d %0d %0d %0d %0d, framing errors %0d, dropped reads %0d, latency %0d",
             test_name, last_status[STATUS_FLAG_COUNTS], last_status[STATUS_FLAG_COUNTS + 1],
             last_status[STATUS_FLAG_COUNTS + 2], last_status[STATUS_FLAG_COUNTS + 3],
             last_status[STATUS_FLAG_COUNTS + 4], last_status[STATUS_FRAMING_ERRORS],
             last_status[STATUS_DROPPED_READS], latency);
    $display("FIGURE cycles %0d", cycles);

    if (measure_figures) begin
      if (integral_count == 0) begin
        fail("no integral left the block in the measured run");
        return;
      end
      checked_frames = 4.0 * real'(integral_count);
      window_frames = 4.0 * real'(last_integral - first_integral + 1);
      $display("FIGURE samples_per_cycle %.4f", checked_frames / window_frames);
      $display("FIGURE latency_cycles %0d", latency);
    end
  endtask

  initial begin
    run_case();
    if (!bench_failed) begin
      $display("BENCH PASS");
      $finish(0);
    end
  end

endmodule
