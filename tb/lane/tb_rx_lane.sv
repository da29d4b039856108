// Receive lane at bit level: line phase, drift, injected errors and a lane reset.
`timescale 1ns/1fs
module tb_rx_lane #(
  parameter int TAP_STEP = 4
);

  localparam realtime ECLK_PERIOD = 1000.0 / 240.0;
  localparam realtime UI          = 1000.0 / 480.0;
  localparam int      FRAMES      = 170;
  localparam int      BITS        = 40790;

  // SETTINGS
  real     phase_ps, drift_ppm, jitter_ps;
  int      reset_frame;
  string   dir;

  // CLOCKS
  logic eclk = 1'b0, sclk = 1'b0, proc_clk = 1'b0;
  logic lane_rst = 1'b1, proc_rst = 1'b1;
  logic [9:0] lane_time = '0;

  always #(ECLK_PERIOD / 2) eclk = ~eclk;
  always @(posedge eclk) sclk <= ~sclk;     // divider adds a delta, as CLKDIVF would add delay
  always #6.25 proc_clk = ~proc_clk;

  always @(posedge sclk) lane_time <= lane_time + 10'd1;

  // DEVICE UNDER TEST
  logic        serial = 1'b0;
  logic [1:0]  mb_seq;
  logic [13:0] mb_head;
  logic [3:0]  mb_raddr = '0;
  logic [51:0] mb_rdata;
  logic        aligned, frame_strobe, error_pulse;

  rx_lane #(.LANE(5), .TAP_STEP(TAP_STEP)) dut (
    .eclk, .sclk, .lane_rst, .serial_in(serial), .lane_time, .proc_clk, .proc_rst,
    .mb_seq, .mb_head, .mb_raddr, .mb_rdata, .aligned, .frame_strobe, .error_pulse);

  // STIMULUS
  logic        line_bits [BITS];
  int          frame_start [FRAMES];
  logic [3:0]  present [FRAMES], check_stubs [FRAMES], crc_expect [FRAMES], code_expect [FRAMES];
  logic [39:0] header_expect [FRAMES];
  logic [143:0] stub_expect [FRAMES];   // stub 0 in the top bits
  logic [9:0]  first_stub_time [FRAMES];
  realtime     start;
  int          next_start;

  initial begin
    int file, count;
    logic [35:0] s0, s1, s2, s3;
    if (!$value$plusargs("vectors=%s", dir)) dir = "build/lane/vectors";
    if (!$value$plusargs("phase_ps=%f", phase_ps)) phase_ps = 0.0;
    if (!$value$plusargs("drift_ppm=%f", drift_ppm)) drift_ppm = 0.0;
    if (!$value$plusargs("jitter_ps=%f", jitter_ps)) jitter_ps = 300.0;
    if (!$value$plusargs("reset_frame=%d", reset_frame)) reset_frame = -1;
    line_bits[BITS - 1] = 1'bx;
    $readmemb({dir, "/rx_bits.mem"}, line_bits);
    file = $fopen({dir, "/rx_frames.mem"}, "r");
    if (file == 0 || $isunknown(line_bits[BITS - 1])) begin
      $display("FAIL: cannot read the stream files in %s", dir);
      $fatal(1);
    end
    for (int f = 0; f < FRAMES; f++) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n", frame_start[f], present[f], check_stubs[f], crc_expect[f],
                      code_expect[f], header_expect[f], s0, s1, s2, s3);
      stub_expect[f] = {s0, s1, s2, s3};
      if (count != 10) begin
        $display("FAIL: line %0d of rx_frames.mem does not parse", f + 1);
        $fatal(1);
      end
    end
    $fclose(file);
  end

  // Bit edges are placed on absolute times so that rounding does not accumulate
  initial begin
    realtime ui;
    ui = UI * (1.0 + drift_ppm * 1.0e-6);
    #100;
    lane_rst = 1'b0;
    proc_rst = 1'b0;
    start = $realtime + phase_ps / 1000.0;
    next_start = 0;
    for (int i = 0; i < BITS; i++) begin
      // uniform edge jitter of plus or minus jitter_ps / 2
      #(start + i * ui + (real'($urandom_range(1000)) / 1000.0 - 0.5) * jitter_ps / 1000.0 - $realtime);
      serial = line_bits[i];
      if (next_start < FRAMES && i == frame_start[next_start] + 60) begin
        first_stub_time[next_start] = lane_time;
        next_start++;
      end
    end
    #200;
    finish_run();
  end

  int errors = 0, next_frame = -1;
  bit reset_done = 0;

  // LANE RESET IN TRAFFIC
  initial begin
    wait (reset_frame >= 0);
    #100;
    #(reset_frame * 240 * UI);
    @(posedge sclk);
    #1 lane_rst = 1'b1;
    repeat (3) @(posedge sclk);
    #1 lane_rst = 1'b0;
    @(posedge proc_clk);
    if (aligned || mb_head != 14'd0) begin
      $display("FAIL: lane reset left aligned=%0d head=%04x", aligned, mb_head);
      errors++;
    end
    reset_done = 1;
    next_frame = -1;
  end

  // MAILBOX READER
  int checked = 0, error_pulses = 0;
  int crc_refused = 0, code_refused = 0, lock_time = -1;
  logic [1:0]  last_seq = '0;
  logic [51:0] words [5];

  function automatic int find_frame(input logic [11:0] bx);
    for (int f = 0; f < FRAMES; f++)
      if (header_expect[f][39:28] == bx) return f;
    return -1;
  endfunction

  always @(posedge sclk) if (error_pulse) begin
    error_pulses++;
    if ($test$plusargs("verbose")) $display("%0t error pulse", $realtime);
  end
  always @(posedge sclk) if (aligned && lock_time < 0) lock_time = int'($realtime);

  always @(posedge proc_clk) begin
    if (proc_rst || lane_rst) begin
      last_seq = mb_seq;
    end else if (mb_seq != last_seq) begin
      logic [1:0] count;
      int f;
      last_seq = mb_seq;
      if (!aligned) begin
        $display("FAIL: frame sequence moved while the lane was not aligned");
        errors++;
      end
      count = {mb_seq[1], mb_seq[1] ^ mb_seq[0]};
      for (int w = 0; w < 5; w++) begin
        mb_raddr = {~count[0], 3'(w)};
        #1;
        words[w] = mb_rdata;
      end
      f = find_frame(words[4][49:38]);
      if ($test$plusargs("verbose"))
        $display("%0t frame status %013x stubs %09x %09x %09x %09x", $realtime, words[4], words[0], words[1],
                 words[2], words[3]);
      if (f < 0) begin
        $display("FAIL: completed frame with unknown BX %03x", words[4][49:38]);
        errors++;
      end else begin
        if (next_frame >= 0) begin
          while (next_frame < f && !present[next_frame]) next_frame++;
          if (f != next_frame) begin
            $display("FAIL: frame %0d completed where frame %0d was due", f, next_frame);
            errors++;
          end
        end
        next_frame = f + 1;
        check_frame(f);
      end
    end
  end

  task automatic check_frame(input int f);
    logic [9:0] lag;
    if ((crc_expect[f] != 4'd2 && words[4][51] !== crc_expect[f][0]) || words[4][50] !== code_expect[f][0]) begin
      $display("FAIL: frame %0d status crc_ok=%0d code_ok=%0d, expected %0d %0d", f, words[4][51],
               words[4][50], crc_expect[f][0], code_expect[f][0]);
      errors++;
    end
    if (!words[4][51] && crc_expect[f] != 4'd2) crc_refused++;
    if (!words[4][50]) code_refused++;
    if (check_stubs[f][0]) begin
      if (words[4][49:10] !== header_expect[f]) begin
        $display("FAIL: frame %0d header %010x, expected %010x", f, words[4][49:10], header_expect[f]);
        errors++;
      end
      for (int s = 0; s < 4; s++)
        if (words[s] !== {16'd0, stub_expect[f][143 - 36 * s -: 36]}) begin
          $display("FAIL: frame %0d stub %0d is %013x, expected %09x", f, s, words[s],
                   stub_expect[f][143 - 36 * s -: 36]);
          errors++;
        end
    end
    if (mb_head !== {header_expect[f][27], words[4][51] & words[4][50], header_expect[f][39:28]}) begin
      $display("FAIL: frame %0d head %04x", f, mb_head);
      errors++;
    end
    lag = words[4][9:0] - first_stub_time[f];
    if (lag != 10'd0 && lag != 10'd1 && lag != 10'h3FF) begin
      $display("FAIL: frame %0d rx_time %0d, first stub bit at lane time %0d", f, words[4][9:0],
               first_stub_time[f]);
      errors++;
    end
    checked++;
  endtask

  task automatic finish_run();
    if (lock_time < 0) begin
      $display("FAIL: lane never aligned");
      errors++;
    end
    if (checked < 40) begin
      $display("FAIL: only %0d frames checked", checked);
      errors++;
    end
    if (reset_frame >= 0 && !reset_done) begin
      $display("FAIL: lane reset was not applied");
      errors++;
    end
    if (reset_frame < 0 && (crc_refused != 1 || code_refused != 2 || error_pulses < 4)) begin
      $display("FAIL: injected errors seen as crc %0d, code %0d, pulses %0d", crc_refused, code_refused,
               error_pulses);
      errors++;
    end
    $display("%s: tb_rx_lane phase %0.0f ps drift %0.1f ppm jitter %0.0f ps reset %0d, aligned at %0d ns, tap %0d, %0d frames checked, %0d error pulses",
             errors == 0 ? "PASS" : "FAIL", phase_ps, drift_ppm, jitter_ps, reset_frame, lock_time,
             dut.core.align.tap, checked, error_pulses);
    if (errors != 0) $fatal(1);
    $finish;
  endtask

endmodule
