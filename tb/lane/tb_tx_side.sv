// Both transmit sides at different clock phases, strobe rules, stale pages and a loopback lane.
`timescale 1ns/1fs
module tb_tx_side;

  localparam realtime ECLK_PERIOD = 1000.0 / 240.0;
  localparam int      LEFT_OFFSET = 54;

  real     right_phase_ps;
  realtime end_time;

  // CLOCKS
  logic left_eclk = 1'b0, left_sclk = 1'b0, right_eclk = 1'b0, right_sclk = 1'b0;
  logic proc_clk = 1'b0;
  logic left_rst = 1'b1, right_rst = 1'b1, proc_rst = 1'b1;

  initial begin
    if (!$value$plusargs("right_phase_ps=%f", right_phase_ps)) right_phase_ps = 1300.0;
    fork
      forever #(ECLK_PERIOD / 2) left_eclk = ~left_eclk;
      begin
        #(right_phase_ps / 1000.0);
        forever #(ECLK_PERIOD / 2) right_eclk = ~right_eclk;
      end
    join
  end
  always @(posedge left_eclk) left_sclk <= ~left_sclk;
  always @(posedge right_eclk) right_sclk <= ~right_sclk;
  always #6.25 proc_clk = ~proc_clk;

  // LANE TIMERS
  logic [9:0] left_time, right_time;
  logic       left_mark, right_mark, right_locked, unused_mark, unused_locked;

  lane_timer leader (
    .clk(left_sclk), .rst(left_rst), .mark_in(1'b0), .lane_time(left_time), .mark_out(left_mark),
    .locked(unused_locked));
  strobe_sync mark_sync (
    .src_clk(left_sclk), .pulse_in(left_mark), .dst_clk(right_sclk),
    .dst_rst(right_rst), .pulse_out(right_mark));
  lane_timer #(.FOLLOWER(1'b1), .SYNC_TICKS(lane_pkg::STROBE_TICKS + 1)) follower (
    .clk(right_sclk), .rst(right_rst), .mark_in(right_mark), .lane_time(right_time),
    .mark_out(unused_mark), .locked(right_locked));

  // REFERENCE STROBE
  // One strobe every 60 left ticks, with a tick of offset where the scenario asks.
  // The strobe after an orbit marker frame reaches both sides here, through a
  // second crossing for the right one, so that each side reloads on its own.
  int strobe_shift = 0, strobe_phase = 0;
  bit orbit_next = 1'b0;
  logic left_strobe = 1'b0, right_strobe, left_orbit = 1'b0, right_orbit;

  always @(posedge left_sclk) begin
    strobe_phase <= (strobe_phase == 59) ? 0 : strobe_phase + 1;
    left_strobe  <= strobe_phase == 20 + strobe_shift;
    left_orbit   <= strobe_phase == 20 + strobe_shift && orbit_next;
    if (strobe_phase == 20 + strobe_shift) orbit_next <= 1'b0;
  end

  strobe_sync ref_sync (
    .src_clk(left_sclk), .pulse_in(left_strobe), .dst_clk(right_sclk),
    .dst_rst(right_rst), .pulse_out(right_strobe));

  strobe_sync orbit_sync (
    .src_clk(left_sclk), .pulse_in(left_orbit), .dst_clk(right_sclk),
    .dst_rst(right_rst), .pulse_out(right_orbit));

  // OUTPUT PAGES
  logic [1151:0] payload [2];
  logic [63:0]   page_crc [2];
  logic [31:0]   fields [2];
  logic [1:0]    seq = '0;
  logic          page_we = 1'b0;
  logic [3:0]    page_waddr = '0;
  logic [23:0]   page_wdata [8];
  bit            stall = 0;
  int            events = 0;

  // Pages by BX, for the checkers
  logic [1151:0] sent_payload [3564];
  logic [3:0]    sent_count [3564];
  logic [9:0]    sent_rx_time [3564];
  bit            sent [3564];

  function automatic logic [7:0] crc_bytes(input logic [7:0] crc, input logic [7:0] data);
    for (int i = 7; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  task automatic hand_over(input logic p, input logic [63:0] crc);
    for (int k = 0; k < 6; k++) begin
      page_we    = 1'b1;
      page_waddr = {p, 3'(k)};
      for (int l = 0; l < 8; l++) page_wdata[l] = payload[p][1151 - 144 * l - 24 * k -: 24];
      @(posedge proc_clk);
      #1;
    end
    page_we     = 1'b0;
    page_crc[p] = crc;
  endtask

  initial begin
    for (int p = 0; p < 2; p++) begin
      payload[p] = '0;
      page_crc[p] = '0;
      fields[p] = '0;
    end
    for (int l = 0; l < 8; l++) page_wdata[l] = '0;
    #100;
    left_rst = 1'b0;
    right_rst = 1'b0;
    proc_rst = 1'b0;
    forever begin
      repeat (40) @(posedge proc_clk);
      if (!stall) begin
        int bx;
        logic [3:0] number;
        logic [63:0] page_crc_next;
        logic p;
        bx = (events * 20) % 3564;
        number = 4'($urandom_range(12));
        p = events[0];
        for (int w = 0; w < 36; w++) payload[p][32 * w +: 32] = $urandom;
        for (int c = 0; c < 12; c++) if (c >= number) payload[p][1151 - 96 * c -: 96] = '0;
        for (int l = 0; l < 8; l++) begin
          logic [7:0] crc;
          crc = 8'h00;
          for (int b = 0; b < 18; b++) crc = crc_bytes(crc, payload[p][1151 - 144 * l - 8 * b -: 8]);
          page_crc_next[8 * l +: 8] = crc;
        end
        // a wrong payload CRC in one page must be caught by the frame checkers
        if ($test$plusargs("bad_crc") && events == 50) page_crc_next = page_crc_next ^ 64'h01;
        fields[p] = {12'(bx), bx < 20, 1'b1, number, left_time, 4'd0};
        sent_payload[bx] = payload[p];
        sent_count[bx] = number;
        sent_rx_time[bx] = left_time;
        sent[bx] = 1'b1;

        // The count moves first, and the payload follows in six chunks with
        // its CRC on the last, as the frame builder hands them over. Both change
        // 1 ns after the processing edge, because Verilator lets the page RAM
        // see a non-blocking assignment made right after @(posedge) on that same
        // edge, which loses the first chunk. No lane clock edge of the three
        // phases falls within 1 ns after a processing edge.
        @(posedge proc_clk);
        #1;
        seq = seq ^ ((seq == 2'b00 || seq == 2'b11) ? 2'b01 : 2'b10);
        fork
          hand_over(p, page_crc_next);
        join_none
        events++;
      end
    end
  end

  // DEVICES UNDER TEST
  logic [3:0] left_serial, right_serial;
  logic       left_aligned, right_aligned, left_mismatch, right_mismatch;

  tx_side #(.FIRST_LANE(0), .TX_FRAME_OFFSET(LEFT_OFFSET)) left (
    .eclk(left_eclk), .sclk(left_sclk), .lane_rst(left_rst), .serial_out(left_serial),
    .lane_time(left_time), .ref_strobe(left_strobe), .ref_orbit(left_orbit), .peer_mark(1'b0), .peer_loaded(1'b0), .mark(),
    .fb_clk(proc_clk), .fb_we(page_we),
    .fb_waddr(page_waddr), .fb_wdata(page_wdata), .fb_crc(page_crc),
    .fb_fields(fields), .fb_seq(seq), .aligned(left_aligned), .mismatch_pulse(left_mismatch));

  tx_side #(.FIRST_LANE(4), .TX_FRAME_OFFSET(LEFT_OFFSET + 1 - lane_pkg::STROBE_TICKS)) right (
    .eclk(right_eclk), .sclk(right_sclk), .lane_rst(right_rst), .serial_out(right_serial),
    .lane_time(right_time), .ref_strobe(right_strobe), .ref_orbit(right_orbit), .peer_mark(1'b0), .peer_loaded(1'b0), .mark(),
    .fb_clk(proc_clk), .fb_we(page_we),
    .fb_waddr(page_waddr), .fb_wdata(page_wdata), .fb_crc(page_crc),
    .fb_fields(fields), .fb_seq(seq), .aligned(right_aligned), .mismatch_pulse(right_mismatch));

  // LOOPBACK RECEIVER ON LANE 0
  logic [1:0]  loop_seq;
  logic [13:0] loop_head;
  logic [3:0]  loop_raddr = '0;
  logic [51:0] loop_rdata;
  logic        loop_aligned, loop_strobe, loop_error;

  rx_lane #(.LANE(0), .TAP_STEP(8)) loopback (
    .eclk(right_eclk), .sclk(right_sclk), .lane_rst(right_rst), .serial_in(left_serial[0]),
    .lane_time(right_time), .proc_clk, .proc_rst, .mb_seq(loop_seq), .mb_head(loop_head),
    .mb_raddr(loop_raddr), .mb_rdata(loop_rdata), .aligned(loop_aligned),
    .frame_strobe(loop_strobe), .error_pulse(loop_error));

  // SCENARIO
  int errors = 0;
  int mismatches [2] = '{0, 0};
  int mismatches_after [2];
  int loads [2] = '{0, 0};
  realtime last_load [2];

  always @(posedge left_sclk) if (left_mismatch) mismatches[0]++;
  always @(posedge right_sclk) if (right_mismatch) mismatches[1]++;
  // A reload leaves the loaded flag set, so loads are taken from the load tick itself
  always @(posedge left_sclk) if (left.core.loading) begin loads[0]++; last_load[0] = $realtime; end
  always @(posedge right_sclk) if (right.core.loading) begin loads[1]++; last_load[1] = $realtime; end

  task automatic wait_phase();
    do @(posedge left_sclk); while (strobe_phase != 40);
  endtask

  initial begin
    if (!$value$plusargs("end_us=%f", end_time)) end_time = 80.0;
    end_time = end_time * 1000.0;

    // The phase moves by 5 ticks. Every frame period counts a mismatch, and the
    // counters keep their timing and every frame stays exact until the strobe
    // that ends an orbit marker frame, which reloads both sides.
    #15000;
    strobe_shift = 5;
    #3000;
    if (mismatches[0] < 5 || mismatches[1] < 5 || loads[0] != 1 || loads[1] != 1) begin
      $display("FAIL: phase step gave mismatches %0d/%0d and loads %0d/%0d before the orbit marker, expected at least 5/5 and 1/1",
               mismatches[0], mismatches[1], loads[0], loads[1]);
      errors++;
    end
    wait_phase();
    orbit_next = 1'b1;
    #1000;
    if (loads[0] != 2 || loads[1] != 2) begin
      $display("FAIL: orbit marker strobe gave loads %0d/%0d, expected 2/2", loads[0], loads[1]);
      errors++;
    end
    mismatches_after = '{mismatches[0], mismatches[1]};

    // one tick either way is accepted
    repeat (20) begin
      wait_phase();
      strobe_shift = 5 + $urandom_range(2) - 1;
    end
    wait_phase();
    strobe_shift = 5;
    #1000;
    if (mismatches[0] != mismatches_after[0] || mismatches[1] != mismatches_after[1]) begin
      $display("FAIL: one-tick strobe jitter gave mismatches %0d/%0d", mismatches[0] - mismatches_after[0],
               mismatches[1] - mismatches_after[1]);
      errors++;
    end

    // A single strobe two ticks early is counted but changes nothing. One two ticks
    // late falls after the verdict and counts as a missing strobe, which holds.
    wait_phase();
    strobe_shift = 3;
    wait_phase();
    strobe_shift = 5;
    #1000;
    if (mismatches[0] != mismatches_after[0] + 1 || mismatches[1] != mismatches_after[1] + 1
        || loads[0] != 2 || loads[1] != 2) begin
      $display("FAIL: one early strobe gave mismatches %0d/%0d and loads %0d/%0d",
               mismatches[0] - mismatches_after[0], mismatches[1] - mismatches_after[1], loads[0], loads[1]);
      errors++;
    end

    // three events without a new page
    #3000;
    stall = 1;
    #1500;
    stall = 0;

    if (end_time > $realtime) #(end_time - $realtime);
    finish_run();
  end

  // LANE CHECKERS
  int frames [8], stale [8], spacing_errors [8], stamp_errors [8];
  realtime right_lag_max = 0.0;

  for (genvar l = 0; l < 8; l++) begin : check
    logic        eclk_l;
    logic        line;
    longint      bit_index = 0, last_comma = -1;
    logic [9:0]  shift = '0;
    int          position = -1;       // character in the frame, -1 while hunting
    logic [7:0]  bytes [24];
    logic        disparity = 1'b0;
    logic [9:0]  code;
    logic [7:0]  data;
    logic        k, code_err, disp_err, disparity_next;
    logic [9:0]  payload_time;

    assign eclk_l = (l < 4) ? left_eclk : right_eclk;
    assign line   = (l < 4) ? left_serial[l] : right_serial[l - 4];

    dec_8b10b decoder (.code, .rd_in(disparity), .data, .k, .code_err, .disp_err, .rd_out(disparity_next));

    // ODDRX2F changes its output on every edge, so the line is read 1 ns later
    always @(eclk_l) begin
      #1;
      shift = {shift[8:0], line};
      bit_index++;
      if (shift == 10'b0011111010 || shift == 10'b1100000101) begin
        if (last_comma >= 0 && bit_index - last_comma != 240) begin
          if ($realtime - last_load[l / 4] > 1000.0) begin
            $display("FAIL: lane %0d commas %0d bits apart at %0t", l, bit_index - last_comma, $realtime);
            errors++;
          end
          spacing_errors[l]++;
        end
        last_comma = bit_index;
        position = 0;
        disparity = shift == 10'b0011111010;
      end else if (position >= 0 && (bit_index - last_comma) % 10 == 0) begin
        code = shift;
        #0.001;
        if ((code_err || disp_err) && $realtime - last_load[l / 4] > 1000.0) begin
          $display("FAIL: lane %0d character error at %0t", l, $realtime);
          errors++;
        end
        disparity = disparity_next;
        position++;
        bytes[position] = data;
        // a load cuts or stretches the frame in flight
        if (position == 23 && $realtime - last_load[l / 4] > 1000.0) begin
          check_frame();
          position = -1;
        end
      end
      // first payload bit on the pin, in left lane ticks
      if (position == 5 && (bit_index - last_comma) == 51) payload_time = left_time;
    end

    task automatic check_frame();
      logic [39:0]  header;
      logic [143:0] body;
      logic [7:0]   crc;
      int           bx;
      logic [9:0]   expected_stamp, lag;
      header = {bytes[1], bytes[2], bytes[3], bytes[4], bytes[5]};
      for (int b = 0; b < 18; b++) body[143 - 8 * b -: 8] = bytes[6 + b];
      crc = 8'h00;
      for (int b = 1; b < 24; b++) if (b != 5) crc = crc_bytes(crc, bytes[b]);
      if (crc != header[7:0] || header[11:9] != 3'(l) || header[8]) begin
        $display("FAIL: lane %0d frame header %010x, CRC should be %02x", l, header, crc);
        errors++;
      end
      bx = int'(header[39:28]);
      if (!header[26]) begin
        if (header[39:12] != '0 || body != '0) begin
          $display("FAIL: lane %0d invalid frame not empty: %010x", l, header);
          errors++;
        end
        stale[l]++;
      end else if (!sent[bx]) begin
        $display("FAIL: lane %0d frame with BX %0d that was never written", l, bx);
        errors++;
      end else begin
        if (body != sent_payload[bx][1151 - 144 * l -: 144] || header[25:22] != sent_count[bx]
            || header[27] != (bx < 20)) begin
          $display("FAIL: lane %0d frame BX %0d payload or count differs", l, bx);
          errors++;
        end
        expected_stamp = payload_time - sent_rx_time[bx];
        lag = header[21:12] - expected_stamp;
        if (lag != 10'd0 && lag != 10'd1 && lag != 10'h3FF) begin
          $display("FAIL: lane %0d stamp %0d, pin measurement %0d", l, header[21:12], expected_stamp);
          stamp_errors[l]++;
          errors++;
        end
      end
      frames[l]++;
    endtask
  end

  // LOOPBACK CHECK
  int loop_frames = 0;
  logic [1:0] loop_last = '0;

  always @(posedge proc_clk)
    if (loop_seq != loop_last) begin
      logic [51:0] words [5];
      logic [1:0]  count;
      int          bx;
      loop_last = loop_seq;
      count = {loop_seq[1], loop_seq[1] ^ loop_seq[0]};
      for (int w = 0; w < 5; w++) begin
        loop_raddr = {~count[0], 3'(w)};
        #1;
        words[w] = loop_rdata;
      end
      bx = int'(words[4][49:38]);
      if (!words[4][51] || !words[4][50]) begin
        $display("FAIL: loopback frame BX %0d refused, crc_ok %0d code_ok %0d", bx, words[4][51], words[4][50]);
        errors++;
      end else if (words[4][36] && sent[bx]) begin
        for (int s = 0; s < 4; s++)
          if (words[s][35:0] != sent_payload[bx][1151 - 36 * s -: 36]) begin
            $display("FAIL: loopback frame BX %0d stub %0d differs", bx, s);
            errors++;
          end
      end
      loop_frames++;
    end

  // TIMER ALIGNMENT
  always @(posedge right_sclk)
    if (right_locked) begin
      logic [9:0] lag;
      lag = left_time - right_time;
      if (lag > 10'd1) begin
        $display("FAIL: right lane time %0d, left %0d", right_time, left_time);
        errors++;
      end
    end

  task automatic finish_run();
    int total_frames, total_stale;
    total_frames = 0;
    total_stale = 0;
    for (int l = 0; l < 8; l++) begin
      total_frames += frames[l];
      total_stale += stale[l];
      if (frames[l] < 100 || stale[l] < 3) begin
        $display("FAIL: lane %0d decoded %0d frames, %0d invalid", l, frames[l], stale[l]);
        errors++;
      end
    end
    if (loop_frames < 20) begin
      $display("FAIL: loopback lane completed %0d frames", loop_frames);
      errors++;
    end
    $display("%s: tb_tx_side right phase %0.0f ps, %0d frames on 8 lanes (%0d invalid), mismatches %0d/%0d, loads %0d/%0d, loopback %0d frames",
             errors == 0 ? "PASS" : "FAIL", right_phase_ps, total_frames, total_stale, mismatches[0],
             mismatches[1], loads[0], loads[1], loop_frames);
    if (errors != 0) $fatal(1);
    $finish;
  endtask

endmodule
