// Single upsets of the transmit frame state, compared with an undisturbed twin.
`timescale 1ns/1fs
module tb_tx_frame_flip;

  localparam realtime LANE_PERIOD = 1000.0 / 120.0;
  localparam int      PICK_COUNT  = 55;
  localparam int      START_COUNT = 50;     // left count in the tick before the start
  localparam int      STEP        = 5;      // strobe move of one reload cycle, ticks earlier
  localparam int      STATE_BITS  = 17;     // bits of one frame state copy
  localparam int      ENTRIES     = 3 * STATE_BITS;
  localparam int      FLAGS       = 4;      // seen, heard, window, window_end in copy a

  // CLOCKS
  logic left_sclk = 1'b0, right_sclk = 1'b0, proc_clk = 1'b0;
  logic left_rst = 1'b1, right_rst = 1'b1, proc_rst = 1'b1;

  initial
    fork
      forever #(LANE_PERIOD / 2) left_sclk = ~left_sclk;
      begin
        #1.3;
        forever #(LANE_PERIOD / 2) right_sclk = ~right_sclk;
      end
    join

  always #6.25 proc_clk = ~proc_clk;

  logic [9:0] left_time = '0, right_time = '0;

  always @(posedge left_sclk) left_time <= left_time + 10'd1;
  always @(posedge right_sclk) right_time <= right_time + 10'd1;

  // REFERENCE STROBE
  // The reference lane is on the left. Its strobe reaches the left side through the
  // side's own delay and the right side through strobe_sync, as in the image. A
  // reload cycle moves it STEP ticks earlier, and the fourth strobe after the move
  // closes an orbit marker frame.
  int   strobe_phase = 0, strobe_at = 20;
  bit   orbit_next = 1'b0;
  logic local_strobe = 1'b0, local_orbit = 1'b0;
  logic [lane_pkg::STROBE_TICKS-1:0] strobe_delay = '0, orbit_delay = '0;
  logic left_strobe, left_orbit;

  always @(posedge left_sclk) begin
    strobe_phase <= (strobe_phase == 59) ? 0 : strobe_phase + 1;
    local_strobe <= strobe_phase == strobe_at;
    local_orbit  <= strobe_phase == strobe_at && orbit_next;
    strobe_delay <= {strobe_delay[lane_pkg::STROBE_TICKS-2:0], local_strobe};
    orbit_delay  <= {orbit_delay[lane_pkg::STROBE_TICKS-2:0], local_orbit};
  end

  assign left_strobe = strobe_delay[lane_pkg::STROBE_TICKS-1];
  assign left_orbit  = orbit_delay[lane_pkg::STROBE_TICKS-1];

  // DESIGN AND TWIN
  extender_pkg::sched_t sched = '0;
  logic [11:0] frame_bx = '0;
  logic        frame_orbit = 1'b0;
  logic        ev_we = 1'b0;
  logic [2:0]  ev_page = '0;
  logic [10:0] ev_rx_time = '0;
  logic [95:0] cand [12];
  logic [3:0]  cand_count = '0;

  `define INSTANCE(NAME) \
    tx_frame_path NAME ( \
      .proc_clk, .proc_rst, .left_sclk, .right_sclk, .left_rst, .right_rst, .sched, .frame_bx, \
      .frame_orbit, .ev_we, .ev_page, .ev_rx_time, .cand, .cand_count, .left_time, .right_time, \
      .local_strobe, .left_strobe, .left_orbit);

  `INSTANCE(dut)
  `INSTANCE(twin)

  // MODES
  // +double=N flips bit N of a second copy with every flip of it, and +plant_voter
  // makes copy a of the left side vote its own value, so both must fail. A planted
  // run with a difference before its first flip prints no FAIL, so that run.sh
  // counts the plant as not caught. +flags flips one frame period flag in copy a
  // (+flag) of one side (+side) once, at one point of the cycle (+slot, in the
  // order of the flips), and judges it by the datapath rule.
  int  double_bit = -1, flag_only = -1, side_only = -1, slot_only = -1;
  bit  plant_voter, flag_mode, planted;
  time first_flip = 0;

  initial begin
    void'($value$plusargs("double=%d", double_bit));
    plant_voter = $test$plusargs("plant_voter");
    flag_mode   = $test$plusargs("flags");
    planted     = plant_voter || double_bit >= 0;
    void'($value$plusargs("flag=%d", flag_only));
    void'($value$plusargs("side=%d", side_only));
    void'($value$plusargs("slot=%d", slot_only));
    if (flag_mode && (flag_only < 0 || flag_only >= FLAGS || side_only < 0 || side_only > 1 || slot_only < 0
                      || slot_only > 13)) begin
      $display("FAIL: +flags needs +flag=0..3, +side=0..1 and +slot=0..13");
      $fatal(1);
    end
    if (plant_voter) force dut.left.frame_state.copy_a.voted = dut.left.frame_state.copy_a.q;
  end

  function automatic string verdict();
    return first_flip == 0 && planted ? "EARLY" : "FAIL";
  endfunction

  // OUTPUT COMPARE
  // Every lane bit, the aligned and mismatch outputs, the stamp report and the
  // mark to the other side are compared on every lane tick.
  int      lane_differences = 0, state_differences = 0;
  int      cycle_lane [2] = '{0, 0}, cycle_mismatch [2] = '{0, 0};
  realtime cycle_first [2], cycle_last [2];
  time     first_difference = 0;

  function automatic void lane_compare(int side, logic [29:0] observed, logic [29:0] expected);
    if (observed === expected) return;
    lane_differences++;
    if (cycle_lane[side] == 0) cycle_first[side] = $realtime;
    cycle_last[side] = $realtime;
    cycle_lane[side]++;
    if ((observed ^ expected) == 30'(1 << 12)) cycle_mismatch[side]++;
    if (first_difference == 0) first_difference = $time;
    if (lane_differences <= 5 && !flag_mode)
      $display("%s: side %0d outputs %h, twin %h at %0t", verdict(), side, observed, expected, $realtime);
  endfunction

  always @(negedge left_sclk) lane_compare(0, dut.left_view, twin.left_view);
  always @(negedge right_sclk) lane_compare(1, dut.right_view, twin.right_view);

  // The three copies are compared 1 ns after every edge, when a flipped copy
  // must have been repaired.
  function automatic void state_compare(int side, logic [ENTRIES-1:0] observed, logic [ENTRIES-1:0] expected);
    if (observed === expected) return;
    state_differences++;
    if (first_difference == 0) first_difference = $time;
    if (state_differences <= 5 && !flag_mode)
      $display("%s: side %0d frame state %h, twin %h at %0t", verdict(), side, observed, expected, $realtime);
  endfunction

  always @(posedge left_sclk) begin
    #1;
    state_compare(0, {dut.left.frame_state.reg_a, dut.left.frame_state.reg_b, dut.left.frame_state.reg_c},
                  {twin.left.frame_state.reg_a, twin.left.frame_state.reg_b, twin.left.frame_state.reg_c});
  end

  always @(posedge right_sclk) begin
    #1;
    state_compare(1, {dut.right.frame_state.reg_a, dut.right.frame_state.reg_b, dut.right.frame_state.reg_c},
                  {twin.right.frame_state.reg_a, twin.right.frame_state.reg_b, twin.right.frame_state.reg_c});
  end

  // Loads, reloads and picks of the twin, so that a run without them cannot pass
  int loads [2] = '{0, 0}, reloads [2] = '{0, 0}, usable [2] = '{0, 0}, unusable [2] = '{0, 0};

  always @(negedge left_sclk) begin
    if (twin.left.loading && !twin.left.loaded) loads[0]++;
    if (twin.left.reload) reloads[0]++;
    if (twin.left.picking) if (twin.left.usable) usable[0]++; else unusable[0]++;
  end

  always @(negedge right_sclk) begin
    if (twin.right.loading && !twin.right.loaded) loads[1]++;
    if (twin.right.reload) reloads[1]++;
    if (twin.right.picking) if (twin.right.usable) usable[1]++; else unusable[1]++;
  end

  // EVENTS
  // As in tb_tx_flip, the start is taken five lane ticks before the left side's
  // pick. Every eleventh event has no start and every ninth is invalid.
  int events = 0, bx = 3400;

  initial begin
    for (int c = 0; c < 12; c++) cand[c] = '0;
    #100;
    left_rst  = 1'b0;
    right_rst = 1'b0;
    proc_rst  = 1'b0;
    forever begin
      do @(negedge left_sclk); while (!twin.left.loaded || twin.left.count != 6'(START_COUNT - 20));
      @(negedge proc_clk);
      ev_we      = 1'b1;
      ev_page    = 3'(events);
      ev_rx_time = {$urandom % 8 == 0, 10'($urandom)};
      @(negedge proc_clk);
      ev_we = 1'b0;
      for (int c = 0; c < 12; c++) cand[c] = {$urandom, $urandom, $urandom};
      cand_count  = 4'($urandom % 14);
      frame_bx    = 12'(bx);
      frame_orbit = bx < 20;

      do @(negedge left_sclk); while (twin.left.count != 6'(START_COUNT));
      @(negedge proc_clk);
      if (events % 11 != 10) begin
        sched.start        = 1'b1;
        sched.valid        = events % 9 != 8;
        sched.event_number = 8'(events);
      end
      @(negedge proc_clk);
      sched.start = 1'b0;
      bx = (bx + 20) % 3564;
      events++;
    end
  end

  // FLIPS
  // Cycle e flips bit bit_order[e % STATE_BITS] of copy e / STATE_BITS, so the count bits come
  // first. A flip is written on the falling edge of its side's clock in the tick
  // of its point.
  typedef enum int {
    AT_ZERO, AT_MARK, AT_STROBE, AT_WINDOW_END, AT_PICK, AT_BOUNDARY,
    AT_MOVED_STROBE, AT_MISMATCH, AT_RELOAD, AT_AFTER_RELOAD, AT_LOAD, AT_START, POINTS
  } point_t;

  string point_names [POINTS] = '{
    "count 0", "mark", "strobe", "window end", "pick", "count 59",
    "moved strobe", "mismatch", "reload", "after reload", "load", "started"};
  int    bit_order [STATE_BITS] = '{3, 4, 5, 6, 7, 8, 2, 9, 0, 1, 10, 11, 12, 13, 14, 15, 16};
  int    flag_bits [FLAGS] = '{11, 10, 13, 12};
  string flag_names [FLAGS] = '{"seen", "heard", "window", "window_end"};

  int         entry = 0;
  bit         whole_copy = 1'b0;    // all bits of the copy at once
  logic [STATE_BITS-1:0] flip_value;
  int         flips = 0, missed = 0, flip_side = 0;
  point_t     flip_point;
  int         point_flips [POINTS];

  initial for (int p = 0; p < POINTS; p++) point_flips[p] = 0;

  `define FLIP_COPY(PATH, MASK) \
    begin \
      flip_value = dut.PATH.q ^ (MASK); \
      force dut.PATH.q = flip_value; \
      release dut.PATH.q; \
      if (dut.PATH.q === twin.PATH.q) missed++; \
    end

  task automatic flip_copy(int side, int copy, logic [STATE_BITS-1:0] mask);
    case (3 * side + copy)
      0: `FLIP_COPY(left.frame_state.copy_a, mask)
      1: `FLIP_COPY(left.frame_state.copy_b, mask)
      2: `FLIP_COPY(left.frame_state.copy_c, mask)
      3: `FLIP_COPY(right.frame_state.copy_a, mask)
      4: `FLIP_COPY(right.frame_state.copy_b, mask)
      default: `FLIP_COPY(right.frame_state.copy_c, mask)
    endcase
  endtask

  task automatic flip_flag(int side, int flag);
    flip_copy(side, 0, STATE_BITS'(1 << flag_bits[flag]));
  endtask

  int slot [2] = '{0, 0};
  int offered = 0;

  task automatic flip(int side, point_t point);
    int bit_number, copy, number;
    number     = slot[side];
    slot[side] = number + 1;
    offered++;
    if (flag_mode && (side != side_only || number != slot_only)) return;
    flip_side  = side;
    flip_point = point;
    bit_number = bit_order[entry % STATE_BITS];
    copy       = entry / STATE_BITS;
    if (flag_mode)
      flip_flag(side, entry);
    else if (whole_copy)
      flip_copy(side, copy, '1);
    else begin
      flip_copy(side, copy, STATE_BITS'(1 << bit_number));
      if (bit_number == double_bit) flip_copy(side, (copy + 1) % 3, STATE_BITS'(1 << bit_number));
    end
    if (first_flip == 0) first_flip = $time;
    flips++;
    point_flips[point]++;
  endtask

  // MOMENTS
  `define AT(CLOCK, CONDITION) \
    do @(negedge CLOCK); while (!(CONDITION));

  // With the strobe on time: count 0, the mark, the strobe in its window, the
  // window end, the pick and the last tick of the frame
  `define STEADY_FLIPS(SIDE, S, CLOCK) \
    begin \
      `AT(CLOCK, twin.SIDE.count == 6'd0) flip(S, AT_ZERO); \
      `AT(CLOCK, twin.SIDE.mark) flip(S, AT_MARK); \
      `AT(CLOCK, twin.SIDE.strobe && twin.SIDE.window) flip(S, AT_STROBE); \
      `AT(CLOCK, twin.SIDE.window_end) flip(S, AT_WINDOW_END); \
      `AT(CLOCK, twin.SIDE.count == 6'(PICK_COUNT)) flip(S, AT_PICK); \
      `AT(CLOCK, twin.SIDE.count == 6'd59) flip(S, AT_BOUNDARY); \
    end

  // After the move: the moved strobe and the mismatch of each of the three frames
  // that make the reload due, then the reload tick and the tick after it
  `define RELOAD_FLIPS(SIDE, S, CLOCK) \
    begin \
      repeat (3) begin \
        `AT(CLOCK, twin.SIDE.strobe && !twin.SIDE.window) flip(S, AT_MOVED_STROBE); \
        `AT(CLOCK, twin.SIDE.mismatch) flip(S, AT_MISMATCH); \
      end \
      `AT(CLOCK, twin.SIDE.reload) flip(S, AT_RELOAD); \
      @(negedge CLOCK); \
      flip(S, AT_AFTER_RELOAD); \
    end

  // A lane reset of one side, which then loads from the other side's mark. The
  // whole copy is flipped in the load tick and in the tick that sets started.
  `define RESET_FLIPS(SIDE, S, CLOCK, RESET) \
    begin \
      `AT(CLOCK, twin.SIDE.count == 6'd20) \
      RESET = 1'b1; \
      repeat (10) @(negedge CLOCK); \
      RESET = 1'b0; \
      `AT(CLOCK, twin.SIDE.loading && !twin.SIDE.loaded) flip(S, AT_LOAD); \
      `AT(CLOCK, twin.SIDE.loaded && !twin.SIDE.started && twin.SIDE.count == 6'd58) flip(S, AT_START); \
      repeat (70) @(negedge CLOCK); \
    end

  task automatic move_reference();
    do @(negedge left_sclk); while (!local_strobe);
    strobe_at = (strobe_at + 60 - STEP) % 60;
    repeat (3) begin
      do @(negedge left_sclk); while (!local_strobe);
    end
    orbit_next = 1'b1;
    do @(negedge left_sclk); while (!local_strobe);
    orbit_next = 1'b0;
  endtask

  int cycles_done = 0;

  task automatic close_cycle();
    repeat (2) @(negedge left_sclk);
    cycles_done++;
    if (flag_mode) return;
    cycle_lane     = '{0, 0};
    cycle_mismatch = '{0, 0};
  endtask

  // A double flip run starts with the doubled bit, because it stops at its first
  // difference. A flag run has one cycle.
  int first_entry = 0;

  function automatic int last_entry();
    return flag_mode ? flag_only + 1 : ENTRIES;
  endfunction

  initial begin
    for (int e = 0; e < STATE_BITS; e++) if (bit_order[e] == double_bit) first_entry = e;
    if (flag_mode) first_entry = flag_only;
    wait (events == 4);

    for (entry = first_entry; entry < last_entry(); entry++) begin
      slot = '{0, 0};
      fork
        `STEADY_FLIPS(left, 0, left_sclk)
        `STEADY_FLIPS(right, 1, right_sclk)
      join
      fork
        move_reference();
        `RELOAD_FLIPS(left, 0, left_sclk)
        `RELOAD_FLIPS(right, 1, right_sclk)
      join
      close_cycle();
    end

    if (!flag_mode) begin
      whole_copy = 1'b1;
      for (entry = 0; entry < ENTRIES; entry += STATE_BITS) begin
        `RESET_FLIPS(right, 1, right_sclk, right_rst)
        `RESET_FLIPS(left, 0, left_sclk, left_rst)
      end
    end

    repeat (120) @(negedge left_sclk);
    finish_run();
  end

  // A failing run stops two frames after its first difference
  initial begin
    wait (!flag_mode && lane_differences != 0);
    repeat (120) @(negedge left_sclk);
    finish_run();
  end

  // With +flags the run holds one flip. The frame state must equal the twin's at
  // the end, and each side's outputs may differ within one frame only.
  function automatic int span(int side);
    return cycle_lane[side] == 0 ? 0 : int'((cycle_last[side] - cycle_first[side]) / LANE_PERIOD) + 1;
  endfunction

  task automatic finish_run();
    bit    good, counted, changed;
    int    cycles;
    string mode, outcome;
    cycles  = last_entry() - first_entry;
    counted = cycles_done == cycles && reloads[0] == cycles && reloads[1] == cycles
           && usable[0] >= cycles && usable[1] >= cycles && unusable[0] >= 1 && unusable[1] >= 1
           && loads[0] == (flag_mode ? 1 : 4) && loads[1] == (flag_mode ? 1 : 4)
           && offered == 2 * 14 * cycles + (flag_mode ? 0 : 12)
           && flips == (flag_mode ? 1 : offered);
    if (flag_mode) begin
      changed = {dut.left.frame_state.reg_a, dut.right.frame_state.reg_a}
            !== {twin.left.frame_state.reg_a, twin.right.frame_state.reg_a};
      good    = counted && missed == 0 && !changed && span(0) <= 60 && span(1) <= 60;
      outcome = changed ? "changed" : "equal";
      $display("%s: %s side %0d at %s (slot %0d), frame state %s at the end, lanes differ in %0d/%0d ticks over %0d/%0d, mismatch output alone %0d/%0d",
               good ? "PASS" : "FAIL", flag_names[flag_only], side_only, point_names[flip_point], slot_only, outcome,
               cycle_lane[0], cycle_lane[1], span(0), span(1), cycle_mismatch[0], cycle_mismatch[1]);
    end else
      good = counted && missed == 0 && lane_differences == 0 && state_differences == 0;

    if (flag_mode)            mode = "flags";
    else if (double_bit >= 0) mode = $sformatf("double bit %0d", double_bit);
    else if (plant_voter)     mode = "voter bypass";
    else                      mode = "one copy";
    if (planted && first_difference != 0 && (first_flip == 0 || first_difference < first_flip)) begin
      $display("EARLY: tb_tx_frame_flip %s not judged, first difference at %0t before the first flip at %0t",
               mode, first_difference, first_flip);
      $fatal(1);
    end
    $display("%s: tb_tx_frame_flip %s, %0d flips in %0d cycles over %0d events, %0d lane and %0d frame state differences, %0d missed",
             good ? "PASS" : "FAIL", mode, flips, cycles_done, events, lane_differences, state_differences, missed);
    $display("%s: loads %0d/%0d, reloads %0d/%0d, usable picks %0d/%0d, unusable %0d/%0d",
             good ? "PASS" : "FAIL", loads[0], loads[1], reloads[0], reloads[1], usable[0], usable[1], unusable[0],
             unusable[1]);
    for (int p = 0; p < POINTS; p++)
      if (point_flips[p] != 0) $display("  %-13s %0d flips", point_names[p], point_flips[p]);
    if (!good) $fatal(1);
    $finish;
  endtask

  initial begin
    #400us;
    $display("FAIL: tb_tx_frame_flip time-out after %0d flips in %0d cycles", flips, cycles_done);
    $fatal(1);
  end

endmodule

// Frame builder feeding both transmit sides, linked by their marks and loaded flags as in the image.
module tx_frame_path (
  input  logic                 proc_clk,
  input  logic                 proc_rst,
  input  logic                 left_sclk,
  input  logic                 right_sclk,
  input  logic                 left_rst,
  input  logic                 right_rst,
  input  extender_pkg::sched_t sched,
  input  logic [11:0]          frame_bx,
  input  logic                 frame_orbit,
  input  logic                 ev_we,
  input  logic [2:0]           ev_page,
  input  logic [10:0]          ev_rx_time,
  input  logic [95:0]          cand [12],
  input  logic [3:0]           cand_count,
  input  logic [9:0]           left_time,
  input  logic [9:0]           right_time,
  input  logic                 local_strobe,   // reference lane strobe on the left
  input  logic                 left_strobe,    // the same, STROBE_TICKS later
  input  logic                 left_orbit
);

  logic        fb_we;
  logic [3:0]  fb_waddr;
  logic [23:0] fb_wdata [8];
  logic [63:0] fb_crc [2];
  logic [31:0] fb_fields [2];
  logic [1:0]  fb_seq;

  frame_builder builder (
    .clk(proc_clk), .rst(proc_rst), .sched_a(sched), .sched_b(sched), .sched_c(sched), .frame_bx,
    .frame_orbit, .ev_we, .ev_page, .ev_rx_time, .cand, .cand_count, .fb_we, .fb_waddr, .fb_wdata,
    .fb_crc, .fb_fields, .fb_seq);

  // LINKS
  logic       right_strobe;
  logic [1:0] mark, peer_mark, peer_loaded, aligned, mismatch, toggle;
  logic       loaded_left, loaded_right;

  strobe_sync reference_right_crossing (
    .src_clk(left_sclk), .pulse_in(local_strobe), .dst_clk(right_sclk), .dst_rst(right_rst),
    .pulse_out(right_strobe));

  strobe_sync mark_right_crossing (
    .src_clk(left_sclk), .pulse_in(mark[0]), .dst_clk(right_sclk), .dst_rst(right_rst),
    .pulse_out(peer_mark[1]));

  strobe_sync mark_left_crossing (
    .src_clk(right_sclk), .pulse_in(mark[1]), .dst_clk(left_sclk), .dst_rst(left_rst),
    .pulse_out(peer_mark[0]));

  always_ff @(posedge left_sclk or posedge left_rst)
    if (left_rst) loaded_left <= 1'b0;
    else          loaded_left <= aligned[0];

  always_ff @(posedge right_sclk or posedge right_rst)
    if (right_rst) loaded_right <= 1'b0;
    else           loaded_right <= aligned[1];

  sync_chain loaded_right_crossing (.clk(right_sclk), .rst(right_rst), .d(loaded_left), .q(peer_loaded[1]));
  sync_chain loaded_left_crossing  (.clk(left_sclk),  .rst(left_rst),  .d(loaded_right), .q(peer_loaded[0]));

  // SIDES
  logic [3:0]  left_out [4], right_out [4];
  logic [9:0]  left_stamp, right_stamp;
  logic [29:0] left_view, right_view;

  tx_side_core #(.FIRST_LANE(0), .TX_FRAME_OFFSET(56 - lane_pkg::STROBE_TICKS)) left (
    .sclk(left_sclk), .lane_rst(left_rst), .out_bits(left_out), .lane_time(left_time),
    .ref_strobe(left_strobe), .ref_orbit(left_orbit), .peer_mark(peer_mark[0]), .peer_loaded(peer_loaded[0]),
    .mark(mark[0]), .fb_clk(proc_clk), .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields, .fb_seq,
    .aligned(aligned[0]), .mismatch_pulse(mismatch[0]), .stamp_held(left_stamp), .stamp_toggle(toggle[0]));

  tx_side_core #(.FIRST_LANE(4), .TX_FRAME_OFFSET(56 - lane_pkg::STROBE_TICKS)) right (
    .sclk(right_sclk), .lane_rst(right_rst), .out_bits(right_out), .lane_time(right_time),
    .ref_strobe(right_strobe), .ref_orbit(1'b0), .peer_mark(peer_mark[1]), .peer_loaded(peer_loaded[1]),
    .mark(mark[1]), .fb_clk(proc_clk), .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields, .fb_seq,
    .aligned(aligned[1]), .mismatch_pulse(mismatch[1]), .stamp_held(right_stamp), .stamp_toggle(toggle[1]));

  // {lanes, aligned, mismatch, mark, stamp toggle, stamp}, the mismatch at bit 12
  assign left_view  = {left_out[0], left_out[1], left_out[2], left_out[3], aligned[0], mismatch[0], mark[0],
                       toggle[0], left_stamp};
  assign right_view = {right_out[0], right_out[1], right_out[2], right_out[3], aligned[1], mismatch[1], mark[1],
                       toggle[1], right_stamp};

endmodule
