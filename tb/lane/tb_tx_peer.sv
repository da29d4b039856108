// Two transmit sides on one lane clock: missing strobes hold, and a side leaving its reset follows the other.
`timescale 1ns/1ps
module tb_tx_peer;

  string break_mode = "";
  bit    unlinked = 1'b0;
  int    errors = 0;

  initial begin
    void'($value$plusargs("break=%s", break_mode));
    unlinked = break_mode == "peer";
  end

  // CLOCKS AND RESETS
  logic sclk = 1'b0, proc_clk = 1'b0;
  logic left_rst = 1'b1, right_rst = 1'b1;

  always #4.1667 sclk = ~sclk;
  always #6.25 proc_clk = ~proc_clk;

  // REFERENCE STROBE
  // One strobe every 60 ticks at phase 20 + shift from a lane on the left side,
  // STROBE_TICKS deep on both sides as at the top level
  int   phase = 0, shift = 0;
  bit   strobes_on = 1'b1;
  logic strobe = 1'b0;
  logic [lane_pkg::STROBE_TICKS-1:0] delay = '0;
  logic remote_strobe;

  always @(posedge sclk) begin
    phase  <= (phase == 59) ? 0 : phase + 1;
    strobe <= strobes_on && phase == 20 + shift;
    delay  <= {delay[lane_pkg::STROBE_TICKS-2:0], strobe};
  end

  strobe_sync reference_right_crossing (
    .src_clk(sclk), .pulse_in(strobe), .dst_clk(sclk), .dst_rst(right_rst), .pulse_out(remote_strobe));

  // ORBIT MARKER
  // Lane 3 is the reference. Its flag rises with the end of an orbit marker frame,
  // two ticks before the strobe that closes it, and falls with the end of the next
  // frame, as mb_head does. Only the left side's own reference logic sees it.
  bit         orbit_next = 1'b0;
  logic       orbit_flag = 1'b0;
  logic       left_orbit, unused_local, unused_strobe;
  logic [4:0] reference_lane = 5'd3;

  always @(posedge sclk)
    if (phase == 18 + shift) begin
      orbit_flag <= orbit_next;
      orbit_next <= 1'b0;
    end

  side_reference #(.FIRST_LANE(0)) reference_left (
    .clk(sclk), .rst(left_rst), .lane_a(reference_lane), .lane_b(reference_lane), .lane_c(reference_lane),
    .ready(1'b1), .lane_strobe({8'd0, strobe, 3'd0}), .lane_orbit({8'd0, orbit_flag, 3'd0}),
    .remote_strobe(1'b0), .local_strobe(unused_local), .ref_strobe(unused_strobe), .ref_orbit(left_orbit));

  // SIDES
  logic [3:0]  out_left [4], out_right [4];
  logic [23:0] fb_wdata [8];
  logic [63:0] fb_crc [2];
  logic [31:0] fb_fields [2];
  logic [1:0]  mark, peer_mark, peer_loaded, aligned, mismatch;
  logic        loaded_left, loaded_right;

  initial begin
    for (int l = 0; l < 8; l++) fb_wdata[l] = '0;
    for (int p = 0; p < 2; p++) begin
      fb_crc[p]    = '0;
      fb_fields[p] = '0;
    end
  end

  tx_side_core #(.FIRST_LANE(0), .TX_FRAME_OFFSET(55 - lane_pkg::STROBE_TICKS)) left (
    .sclk, .lane_rst(left_rst), .out_bits(out_left), .lane_time(10'd0), .ref_strobe(delay[lane_pkg::STROBE_TICKS-1]),
    .ref_orbit(left_orbit), .peer_mark(peer_mark[0]), .peer_loaded(peer_loaded[0]), .mark(mark[0]),
    .fb_clk(proc_clk), .fb_we(1'b0), .fb_waddr(4'd0), .fb_wdata, .fb_crc, .fb_fields, .fb_seq(2'd0),
    .aligned(aligned[0]), .mismatch_pulse(mismatch[0]));

  tx_side_core #(.FIRST_LANE(4), .TX_FRAME_OFFSET(55 - lane_pkg::STROBE_TICKS)) right (
    .sclk, .lane_rst(right_rst), .out_bits(out_right), .lane_time(10'd0), .ref_strobe(remote_strobe),
    .ref_orbit(1'b0), .peer_mark(peer_mark[1]), .peer_loaded(peer_loaded[1]), .mark(mark[1]),
    .fb_clk(proc_clk), .fb_we(1'b0), .fb_waddr(4'd0), .fb_wdata, .fb_crc, .fb_fields, .fb_seq(2'd0),
    .aligned(aligned[1]), .mismatch_pulse(mismatch[1]));

  strobe_sync mark_to_right (
    .src_clk(sclk), .pulse_in(mark[0]),
    .dst_clk(sclk), .dst_rst(right_rst), .pulse_out(peer_mark[1]));

  strobe_sync mark_to_left (
    .src_clk(sclk), .pulse_in(mark[1]),
    .dst_clk(sclk), .dst_rst(left_rst), .pulse_out(peer_mark[0]));

  always_ff @(posedge sclk or posedge left_rst)
    if (left_rst) loaded_left <= 1'b0;
    else          loaded_left <= aligned[0];

  always_ff @(posedge sclk or posedge right_rst)
    if (right_rst) loaded_right <= 1'b0;
    else           loaded_right <= aligned[1];

  logic [1:0] peer_loaded_sync;

  sync_chain loaded_to_right (.clk(sclk), .rst(right_rst), .d(loaded_left),  .q(peer_loaded_sync[1]));
  sync_chain loaded_to_left  (.clk(sclk), .rst(left_rst),  .d(loaded_right), .q(peer_loaded_sync[0]));

  // +break=peer cuts the link, so a side leaving its reset has no timing to follow
  assign peer_loaded = unlinked ? 2'b00 : peer_loaded_sync;

  // MONITOR
  int mismatches = 0;
  int loads [2] = '{0, 0};

  always @(posedge sclk) if (mismatch != '0) mismatches <= mismatches + 1;
  always @(posedge aligned[0]) loads[0]++;
  always @(posedge aligned[1]) loads[1]++;

  // A reload leaves the loaded flag set, so reloads are counted from the load tick
  int reloads [2] = '{0, 0};

  always @(posedge sclk) begin
    if (left.loading && aligned[0]) reloads[0]++;
    if (right.loading && aligned[1]) reloads[1]++;
  end

  // LINE AFTER A RESET
  // A side leaving its own reset while the other side is loaded keeps its lanes low until
  // the first frame of its loaded count, and that frame opens with the first four bits of
  // K28.5. +break=line holds the lanes on.
  bit quiet [2] = '{1'b0, 1'b0};
  int quiet_ticks [2] = '{0, 0};
  int openings [2] = '{0, 0};
  int line_errors = 0;

  initial if ($test$plusargs("break=line")) begin
    force left.line_enable = 1'b1;
    force right.line_enable = 1'b1;
  end

  function automatic void watch_line(int side, logic rst, logic other_loaded, logic loaded, logic [5:0] count,
                                     logic [15:0] bits);
    if (rst) quiet[side] = other_loaded;
    if (!quiet[side]) return;
    quiet_ticks[side]++;
    if (!rst && loaded && count == 6'd0) begin
      quiet[side] = 1'b0;
      openings[side]++;
      for (int l = 0; l < 4; l++)
        if (bits[4 * l +: 4] != 4'b0011 && bits[4 * l +: 4] != 4'b1100) begin
          if (line_errors < 5)
            $display("FAIL %0t: side %0d lane %0d opens with %b, not K28.5", $time, side, l, bits[4 * l +: 4]);
          line_errors++;
        end
    end else
      for (int l = 0; l < 4; l++)
        if (bits[4 * l +: 4] != 4'b0000) begin
          if (line_errors < 5)
            $display("FAIL %0t: side %0d lane %0d sends %b before its first frame (count %0d, loaded %0d)",
                     $time, side, l, bits[4 * l +: 4], count, loaded);
          line_errors++;
        end
  endfunction

  always @(negedge sclk) begin
    watch_line(0, left_rst, aligned[1], aligned[0], left.count,
               {out_left[3], out_left[2], out_left[1], out_left[0]});
    watch_line(1, right_rst, aligned[0], aligned[1], right.count,
               {out_right[3], out_right[2], out_right[1], out_right[0]});
  end

  task automatic ticks(int count);
    repeat (count) @(posedge sclk);
    #1;
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("FAIL %0t: %s", $time, message);
      errors++;
    end
  endtask

  // The delayed strobe is high at phase 24 + shift, where the count must be 8
  function automatic bit on_strobe_timing(logic [5:0] count);
    return count == 6'((phase + 120 - 16 - shift) % 60);
  endfunction

  // SCENARIO
  initial begin
    ticks(5);
    left_rst  = 1'b0;
    right_rst = 1'b0;
    ticks(200);
    check(aligned == 2'b11, "sides not loaded from the reference strobe");
    check(left.count == right.count, "sides loaded on different counts");
    check(on_strobe_timing(left.count), $sformatf("count %0d off the strobe timing", left.count));

    // Ten frame periods without a strobe hold both counters. With +break=hold the
    // strobes come three ticks late instead.
    strobes_on = (break_mode == "hold");
    if (break_mode == "hold") shift = 3;
    ticks(600);
    shift = 0;
    strobes_on = 1'b1;
    ticks(200);
    check(mismatches == 0, $sformatf("%0d mismatches without strobes", mismatches));
    check(aligned == 2'b11 && loads[0] == 1 && loads[1] == 1, "a side reloaded without strobes");
    check(on_strobe_timing(left.count) && left.count == right.count, "frame timing moved without strobes");

    // Left reset while the reference is silent: the left side must load from the
    // right side's mark, on the right side's count. Nothing of the reset may
    // reach the right side as a strobe.
    strobes_on = 1'b0;
    ticks(30);
    left_rst = 1'b1;
    // +break=clear sends one strobe with the source reset, as a reset toggle did
    if (break_mode == "clear") begin
      force strobe = 1'b1;
      ticks(1);
      release strobe;
    end
    ticks(100);
    left_rst = 1'b0;
    ticks(150);
    check(aligned[0] && loads[0] == 2, "left side not loaded from the right side after its reset");
    check(left.count == right.count, $sformatf("left count %0d after its reset, right %0d", left.count, right.count));
    check(aligned[1] && loads[1] == 1 && mismatches == 0, "right side disturbed by the left reset");

    // Right reset with the reference back one tick late, which the left side
    // accepts: the right side must take the left side's count, not the strobe's.
    strobes_on = 1'b1;
    shift = 1;
    ticks(10);
    right_rst = 1'b1;
    ticks(100);
    right_rst = 1'b0;
    ticks(150);
    check(aligned[1] && loads[1] == 2, "right side not loaded after its reset");
    check(left.count == right.count, $sformatf("right count %0d after its reset, left %0d", right.count, left.count));
    shift = 0;
    ticks(300);
    check(mismatches == 0, $sformatf("%0d mismatches in the reset steps", mismatches));

    // The reference moves 5 ticks later. Both sides count a mismatch in every frame
    // period and keep their counts. The left side reloads on the strobe that ends
    // the orbit marker frame, and the right side takes the new count from the left
    // side's mark one frame later.
    shift = 5;
    ticks(400);
    check(mismatches >= 5, $sformatf("%0d mismatches after the reference moved", mismatches));
    check(reloads[0] == 0 && reloads[1] == 0 && loads[0] == 2 && loads[1] == 2,
          "a side reloaded before the orbit marker frame");
    check(left.count == right.count && on_strobe_timing(6'((left.count + 55) % 60)),
          "frame timing moved before the orbit marker frame");
    while (phase != 40) ticks(1);
    orbit_next = 1'b1;
    ticks(60);
    check(reloads[0] == 1 && reloads[1] == 0, $sformatf("reloads %0d/%0d after the orbit marker strobe",
                                                        reloads[0], reloads[1]));
    check(on_strobe_timing(left.count), $sformatf("left count %0d off the moved strobe", left.count));
    ticks(60);
    check(reloads[0] == 1 && reloads[1] == 1, $sformatf("reloads %0d/%0d one frame after the orbit marker strobe",
                                                        reloads[0], reloads[1]));
    check(left.count == right.count, $sformatf("right count %0d after the reload, left %0d", right.count,
                                               left.count));
    begin
      int settled;
      settled = mismatches;
      ticks(600);
      check(mismatches == settled && reloads[0] == 1 && reloads[1] == 1,
            $sformatf("%0d mismatches and reloads %0d/%0d after the reload", mismatches - settled, reloads[0],
                      reloads[1]));
    end

    check(line_errors == 0, $sformatf("%0d lane ticks wrong before the first frame after a reset", line_errors));
    check(openings[0] == 1 && openings[1] == 1 && !quiet[0] && !quiet[1],
          $sformatf("first frames after a reset %0d/%0d, expected 1/1", openings[0], openings[1]));
    $display("%s: tb_tx_peer, loads %0d/%0d, reloads %0d/%0d, mismatches %0d, lanes low for %0d/%0d ticks after a reset",
             errors == 0 ? "PASS" : "FAIL", loads[0], loads[1], reloads[0], reloads[1], mismatches,
             quiet_ticks[0], quiet_ticks[1]);
    if (errors != 0) $fatal(1);
    $finish;
  end

endmodule
