// Transmit side logic against a reference revision, tick by tick on every output.
`timescale 1ns/1ps
module tb_tx_equiv #(
  parameter int FIRST_LANE = 0
);

  logic sclk = 1'b0, lane_rst = 1'b1, proc_clk = 1'b0;
  logic [9:0] lane_time = 10'd300;

  always #(25.0 / 6.0) sclk = ~sclk;
  always #6.25 proc_clk = ~proc_clk;
  always @(posedge sclk) lane_time <= lane_time + 10'd1;

  // DESIGN AND REFERENCE
  // The reference reads flip-flop pages loaded in one tick, and the design gets
  // the same pages through its RAM write port in six chunks.
  logic          ref_strobe = 1'b0;
  logic          fb_we = 1'b0;
  logic [3:0]    fb_waddr = '0;
  logic [23:0]   fb_wdata [8];
  logic [63:0]   fb_crc [2];
  logic [31:0]   fb_fields [2];
  logic [1:0]    fb_seq = '0;
  logic [3:0]    out_bits [4], out_bits_ref [4];
  logic          aligned, aligned_ref, mismatch, mismatch_ref;
  logic          peer_mark = 1'b0, peer_loaded = 1'b0, mark, mark_ref;
  logic [9:0]    stamp, stamp_ref;
  logic          toggle, toggle_ref;

  tx_side_core #(.FIRST_LANE(FIRST_LANE), .TX_FRAME_OFFSET(55)) dut (
    .sclk, .lane_rst, .out_bits, .lane_time, .ref_strobe, .ref_orbit(1'b0), .peer_mark, .peer_loaded, .mark,
    .fb_clk(proc_clk), .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields, .fb_seq, .aligned,
    .mismatch_pulse(mismatch), .stamp_held(stamp), .stamp_toggle(toggle));

  tx_side_core_ref #(.FIRST_LANE(FIRST_LANE), .TX_FRAME_OFFSET(55)) reference (
    .sclk, .lane_rst, .out_bits(out_bits_ref), .lane_time, .ref_strobe, .peer_mark, .peer_loaded,
    .mark(mark_ref), .fb_clk(proc_clk), .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields, .fb_seq,
    .aligned(aligned_ref), .mismatch_pulse(mismatch_ref), .stamp_held(stamp_ref), .stamp_toggle(toggle_ref));

  int peer_count = 0, peer_rate = 30000;
  initial if (!$value$plusargs("peer_rate=%d", peer_rate)) peer_rate = 30000;
  always @(posedge sclk) begin
    peer_mark <= 1'b0;
    peer_count <= (peer_count == 59) ? 0 : peer_count + 1;
    if (peer_count == 17 && $urandom % 50 != 0) peer_mark <= 1'b1;
    if ($urandom % peer_rate == 0) peer_loaded <= !peer_loaded;
  end

  // SETTINGS
  int ticks, seed, plant;

  function automatic logic [1151:0] random_page();
    logic [1151:0] value;
    for (int w = 0; w < 36; w++) value[32 * w +: 32] = $urandom;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("ticks=%d", ticks)) ticks = 1000000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("plant=%d", plant)) plant = -1;
    void'($urandom(seed));
    for (int p = 0; p < 2; p++) begin
      fb_crc[p]     = {$urandom, $urandom};
      fb_fields[p]  = $urandom;
    end
    for (int l = 0; l < 8; l++) fb_wdata[l] = '0;
  end

  // STIMULUS
  // The reference strobe comes every 60 ticks, now and then a tick early or late,
  // missing, long delayed or doubled.
  int strobes = 0, page_writes = 0, countdown = 60;

  always @(posedge sclk) begin
    int draw;
    draw = $urandom % 1000;
    ref_strobe <= 1'b0;
    countdown--;
    if (countdown <= 0) begin
      countdown = 60;
      if (draw < 15)       countdown = 59;
      else if (draw < 30)  countdown = 61;
      else if (draw > 985) countdown = 60 + $urandom % 60;
      if (draw < 30 || draw >= 45) begin
        ref_strobe <= 1'b1;
        strobes++;
      end
    end else if (draw == 500) begin
      ref_strobe <= 1'b1;
    end
  end

  // Pages follow the frame builder: a new page every 40 processing ticks or
  // later, now and then after a long pause. The count and fields change with
  // the reference page, the design's chunks are written in the six ticks
  // after it and the payload CRC comes with the last of them.
  //
  // A counter load stretches the frame in flight, which then reads its page
  // for up to 47 more ticks. A rewrite of that page inside the stretched frame
  // reaches the reference at once and the design a few ticks later, and from
  // there on the running disparity differs. The stretched frame is lost at the
  // receiver with either design, so no page is written in the 64 lane ticks
  // after a load.
  int   since_load = 0;
  logic aligned_last = 1'b0;

  always @(posedge sclk) begin
    since_load   <= (aligned_ref && !aligned_last) ? 0 : since_load + 1;
    aligned_last <= aligned_ref;
  end

  initial begin
    logic [1:0] completed;
    logic [1151:0] value;
    logic [63:0] crc;
    int p;
    completed = '0;
    @(negedge lane_rst);
    forever begin
      // the six chunk writes below make up the rest of the 40 ticks
      repeat (34 + (($urandom % 8 == 0) ? $urandom % 400 : $urandom % 20)) @(posedge proc_clk);
      while (since_load < 64) @(posedge proc_clk);
      #1;
      p = int'(completed[0]);
      value = random_page();
      crc = {$urandom, $urandom};
      completed++;
      fb_fields[p] = $urandom;
      fb_seq       = completed ^ (completed >> 1);
      for (int k = 0; k < 6; k++) begin
        fb_we    = 1'b1;
        fb_waddr = {1'(p), 3'(k)};
        for (int l = 0; l < 8; l++) fb_wdata[l] = value[1151 - 144 * l - 24 * k -: 24];
        @(posedge proc_clk);
        #1;
      end
      fb_we     = 1'b0;
      fb_crc[p] = crc;
      page_writes++;
    end
  end

  int resets = 0;

  initial begin
    #30;
    lane_rst = 1'b0;
    forever begin
      #(5000 + $urandom % 2000000);
      #($urandom % 9);
      lane_rst = 1'b1;
      resets++;
      repeat (1 + $urandom % 4) @(posedge sclk);
      #1 lane_rst = 1'b0;
    end
  end

  // COMPARISON
  int errors = 0, compares = 0, tick = 0;

  task automatic compare(input string name, input logic [7:0] value, input logic [7:0] expected);
    compares++;
    if (tick == plant) value[0] = ~value[0];
    if (value !== expected) begin
      errors++;
      if (errors <= 10) $display("%0t %s is %h, reference %h", $realtime, name, value, expected);
    end
  endtask

  always @(posedge sclk) begin
    #0.5;
    tick++;
    for (int l = 0; l < 4; l++) compare($sformatf("out_bits[%0d]", l), 8'(out_bits[l]), 8'(out_bits_ref[l]));
    compare("aligned", 8'(aligned), 8'(aligned_ref));
    compare("mismatch_pulse", 8'(mismatch), 8'(mismatch_ref));
    compare("mark", 8'(mark), 8'(mark_ref));
    compare("stamp_held", 8'(stamp[9:2]), 8'(stamp_ref[9:2]));
    compare("stamp_low", 8'(stamp[1:0]), 8'(stamp_ref[1:0]));
    compare("stamp_toggle", 8'(toggle), 8'(toggle_ref));
  end

  initial begin
    @(negedge lane_rst);
    repeat (ticks) @(posedge sclk);
    #1;
    $display("%s: tb_tx_equiv lanes %0d to %0d seed %0d, %0d ticks, %0d compares, %0d mismatches, %0d strobes, %0d page writes, %0d resets",
             errors == 0 ? "PASS" : "FAIL", FIRST_LANE, FIRST_LANE + 3, seed, ticks, compares, errors, strobes,
             page_writes, resets);
    if (errors != 0) $fatal(1);
    $finish;
  end

endmodule
