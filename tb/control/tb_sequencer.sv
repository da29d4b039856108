// Testbench of the sequencer phase load, compare, reload and strobe trees.
`timescale 1ns / 1ps
module tb_sequencer;
  import extender_pkg::*;

  `include "check.svh"

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   tick = 0;

  always #6.25 clk = ~clk;
  always @(posedge clk) tick <= tick + 1;

  logic [1:0]  ref_seq = '0;
  logic [13:0] ref_head = '0;
  logic        ref_switch = 1'b0;
  logic [5:0]  phase_offset = 6'd5;
  logic        bunch_ok = 1'b1;
  logic        control_set = 1'b0;               // CONTROL bit 0 as the register holds it
  logic        window_set;

  // +break=early hands the sequencer the bit one tick late, so that it samples the register of
  // the tick before the phase 0 tick.
  logic control_late = 1'b0;
  bit   sample_early;

  initial sample_early = $test$plusargs("break=early");
  always @(posedge clk) control_late <= control_set;
  assign window_set = sample_early ? control_late : control_set;

  sched_t router_a, router_b, router_c, rank_a, rank_b, rank_c, frame_a, frame_b, frame_c;
  sched_t [N_SEED-1:0]  seed_a, seed_b, seed_c;
  sched_t [N_PROJ-1:0]  projection_a, projection_b, projection_c;
  sched_t [N_MATCH-1:0] match_a, match_b, match_c;
  logic [11:0] router_bx, frame_bx;
  logic        frame_orbit, phase_loaded, phase_mismatch, valid_event;

  sequencer dut (
    .clk, .rst, .ref_seq, .ref_head, .ref_switch, .phase_offset, .bunch_ok, .window_set,
    .router_sched_a(router_a), .router_sched_b(router_b), .router_sched_c(router_c),
    .seed_sched_a(seed_a), .seed_sched_b(seed_b), .seed_sched_c(seed_c),
    .projection_sched_a(projection_a), .projection_sched_b(projection_b), .projection_sched_c(projection_c),
    .match_sched_a(match_a), .match_sched_b(match_b), .match_sched_c(match_c),
    .rank_sched_a(rank_a), .rank_sched_b(rank_b), .rank_sched_c(rank_c),
    .frame_sched_a(frame_a), .frame_sched_b(frame_b), .frame_sched_c(frame_c),
    .router_bx, .frame_bx, .frame_orbit, .phase_loaded, .phase_mismatch, .valid_event);

  // REFERENCE LANE
  int bx = 0;
  int last_frame_tick = 0;

  function automatic logic [1:0] gray_next(logic [1:0] gray);
    return {gray[0], ~gray[1]};
  endfunction

  // Present a frame on the tick that follows the next rising edge.
  task automatic send_frame(bit ok = 1'b1);
    @(posedge clk);
    #1;
    ref_head = {bx < 20, ok, 12'(bx)};
    ref_seq  = gray_next(ref_seq);
    last_frame_tick = tick;
    bx = (bx + 20) % 3564;
  endtask

  task automatic wait_ticks(int count);
    repeat (count) @(posedge clk);
  endtask

  // Frames run in the background. jitter moves single frames, shift moves
  // every later frame, and skip drops the frames of its count.
  int jitter_pattern = 0;                 // 0 none, 1 one tick, 2 two ticks
  int shift = 0;
  int skip = 0;
  int frames = 0;
  bit running = 1'b0;

  initial begin
    int nominal, offset;
    wait (running);
    nominal = tick + 40;
    forever begin
      while (tick < nominal - 4) @(posedge clk);
      offset = shift;
      if (jitter_pattern == 1) offset += (frames % 3) - 1;
      if (jitter_pattern == 2) offset += (frames % 2) ? 2 : -2;
      while (tick < nominal + offset - 1) @(posedge clk);
      if (skip > 0 && break_mode == "hold") begin
        skip--;
        while (tick < nominal + offset + 2) @(posedge clk);
        send_frame();
      end else if (skip > 0) begin
        skip--;
        @(posedge clk);
        bx = (bx + 20) % 3564;
      end else
        send_frame();
      frames++;
      nominal += 40;
    end
  end

  task automatic wait_frames(int count);
    int target;
    target = frames + count;
    while (frames < target) @(posedge clk);
  endtask

  task automatic wait_orbit_frame();
    while (!(bx < 20)) @(posedge clk);
    wait_frames(1);
  endtask

  // LEAF MONITOR
  // Every leaf of every tree must equal the first leaf of copy a.
  int     start_tick [6][256];
  bit     start_valid [6][256];
  int     mismatches = 0;
  int     router_starts = 0;
  int     last_router_tick = 0;
  logic [11:0] router_bx_of [256];
  bit     router_set_of [256];
  logic [11:0] frame_bx_of [256];
  bit     frame_orbit_of [256];

  function automatic bit same(sched_t x, sched_t y);
    return x === y;
  endfunction

  always @(negedge clk) if (!rst) begin
    bit agree;
    agree = same(router_b, router_a) && same(router_c, router_a)
         && same(rank_b, rank_a) && same(rank_c, rank_a)
         && same(frame_b, frame_a) && same(frame_c, frame_a);
    for (int i = 0; i < N_SEED; i++)
      agree &= same(seed_a[i], seed_a[0]) && same(seed_b[i], seed_a[0]) && same(seed_c[i], seed_a[0]);
    for (int i = 0; i < N_PROJ; i++)
      agree &= same(projection_a[i], projection_a[0]) && same(projection_b[i], projection_a[0])
            && same(projection_c[i], projection_a[0]);
    for (int i = 0; i < N_MATCH; i++)
      agree &= same(match_a[i], match_a[0]) && same(match_b[i], match_a[0]) && same(match_c[i], match_a[0]);
    `CHECK(agree, "leaves of the three trees differ")

    if (router_a.start) begin
      start_tick[0][router_a.event_number] = tick;
      start_valid[0][router_a.event_number] = router_a.valid;
      router_bx_of[router_a.event_number] = router_bx;
      router_set_of[router_a.event_number] = router_a.window_set;
      router_starts++;
      last_router_tick = tick;
    end
    if (seed_a[0].start)       begin start_tick[1][seed_a[0].event_number] = tick;       start_valid[1][seed_a[0].event_number] = seed_a[0].valid;       end
    if (projection_a[0].start) begin start_tick[2][projection_a[0].event_number] = tick; start_valid[2][projection_a[0].event_number] = projection_a[0].valid; end
    if (match_a[0].start)      begin start_tick[3][match_a[0].event_number] = tick;      start_valid[3][match_a[0].event_number] = match_a[0].valid;      end
    if (rank_a.start)          begin start_tick[4][rank_a.event_number] = tick;          start_valid[4][rank_a.event_number] = rank_a.valid;          end
    // Every stage of an event carries the window set of its router strobe.
    if (seed_a[0].start)
      `CHECK(seed_a[0].window_set == router_set_of[seed_a[0].event_number], "seed strobe set differs from its router strobe")
    if (projection_a[0].start)
      `CHECK(projection_a[0].window_set == router_set_of[projection_a[0].event_number], "projection strobe set differs from its router strobe")
    if (match_a[0].start)
      `CHECK(match_a[0].window_set == router_set_of[match_a[0].event_number], "match strobe set differs from its router strobe")
    if (rank_a.start)
      `CHECK(rank_a.window_set == router_set_of[rank_a.event_number], "rank strobe set differs from its router strobe")
    if (frame_a.start && frame_a.valid)
      `CHECK(frame_a.window_set == router_set_of[frame_a.event_number], "frame strobe set differs from its router strobe")
    if (frame_a.start) begin
      start_tick[5][frame_a.event_number] = tick;
      start_valid[5][frame_a.event_number] = frame_a.valid;
      frame_bx_of[frame_a.event_number] = frame_bx;
      frame_orbit_of[frame_a.event_number] = frame_orbit;
    end
  end

  always @(posedge clk) if (!rst && phase_mismatch) mismatches <= mismatches + 1;

  // Wait for the next router start and return its event number.
  task automatic next_router(output int number, output int at, output bit valid);
    @(negedge clk);
    while (!router_a.start) @(negedge clk);
    number = router_a.event_number;
    at     = tick;
    valid  = router_a.valid;
  endtask

  // Stage starts of one event must keep the schedule offsets.
  function automatic int stage_start(int stage);
    case (stage)
      1:       return SEED_START;
      2:       return PROJ_START;
      3:       return MATCH_START;
      4:       return RANK_START;
      5:       return FRAME_READY;
      default: return ROUTER_START;
    endcase
  endfunction

  task automatic wait_for_tick(int target);
    while (tick < target) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic check_schedule(int number);
    for (int s = 1; s < 6; s++) begin
      `CHECK(start_tick[s][number] - start_tick[0][number] == stage_start(s), $sformatf("stage %0d of event %0d off schedule", s, number))
      `CHECK(start_valid[s][number], $sformatf("stage %0d of event %0d not valid", s, number))
    end
    `CHECK(frame_bx_of[number] == router_bx_of[number], $sformatf("frame BX of event %0d", number))
    `CHECK(frame_orbit_of[number] == (router_bx_of[number] < 20), $sformatf("frame orbit flag of event %0d", number))
  endtask

  // SCENARIO
  int number, at, first_event, count, expected_offset;
  bit valid;

  initial begin
    expected_offset = (break_mode == "load") ? 6 : 5;
    bx = 3484;

    // power-up load on the first orbit marker frame
    wait_ticks(10);
    #1 rst = 1'b0;
    wait_ticks(17);
    running = 1'b1;
    wait_frames(4);
    `CHECK(!phase_loaded, "phase loaded before the orbit marker")
    wait_orbit_frame();
    `CHECK(ref_head[13], "stimulus: orbit marker frame")
    next_router(number, at, valid);
    `CHECK(valid && at == last_frame_tick + expected_offset, $sformatf("first valid router start at %0d, frame at %0d", at, last_frame_tick))
    `CHECK(router_bx == 12'd0, "router BX after the load")
    first_event = number;

    // accepted one-tick jitter
    jitter_pattern = (break_mode == "jitter") ? 2 : 1;
    wait_frames(20);
    jitter_pattern = 0;
    wait_frames(1);
    `CHECK(mismatches == 0, $sformatf("%0d mismatches under one-tick jitter", mismatches))
    for (int e = first_event; e < first_event + 12; e++) check_schedule(e % 256);

    // Missing frames hold the phase: five in a row are neither counted nor reloaded,
    // across an orbit marker. With +break=hold they arrive three ticks late instead.
    wait_frames(2);
    skip = 5;
    wait_frames(5);
    wait_orbit_frame();
    next_router(number, at, valid);
    `CHECK(valid && at == last_frame_tick + 5, $sformatf("router at %0d after missing frames, frame at %0d", at, last_frame_tick))
    wait_frames(2);
    `CHECK(mismatches == 0, $sformatf("missing frames gave %0d mismatches", mismatches))
    `CHECK(phase_loaded, "phase lost after missing frames")

    // a lasting shift forces a reload at the next orbit marker only
    mismatches = 0;
    count = (break_mode == "reload") ? 2 : 3;
    bx = 3484;
    shift = 7;
    wait_frames(count);
    if (count < 3) shift = 0;
    wait_frames(4 - count);
    next_router(number, at, valid);
    `CHECK(valid, "valid processing stopped before the orbit marker")
    if (count == 3)
      `CHECK(at - last_frame_tick == 5 - 7 + 40, $sformatf("phase moved before the orbit marker, router %0d, frame %0d", at, last_frame_tick))
    shift = 7;
    wait_frames(1);
    `CHECK(ref_head[13], "stimulus: orbit marker frame after the shift")
    next_router(number, at, valid);
    `CHECK(valid && at == last_frame_tick + 5, $sformatf("reload placed the router at %0d, frame at %0d", at, last_frame_tick))
    `CHECK(mismatches >= 3, "shift not counted")
    wait_frames(1);
    mismatches = 0;
    wait_frames(8);
    `CHECK(mismatches == 0, "mismatches after the reload")

    // processing reset, then load again on the next orbit marker
    @(posedge clk);
    #1 rst = (break_mode != "reset");
    wait_ticks(5);
    #1 rst = 1'b0;
    wait_frames(3);
    `CHECK(!phase_loaded, "phase loaded after a reset without an orbit marker")

    // A change of reference lane shows the new lane's sequence and head on the
    // ref_switch tick, which is not a frame, even with an orbit marker in the
    // head. With +break=switch the flag is left low, and the phase loads there.
    wait_ticks(15);
    @(posedge clk);
    #1;
    ref_seq    = ~ref_seq;
    ref_head   = {1'b1, 1'b1, 12'd0};
    ref_switch = (break_mode != "switch");
    @(posedge clk);
    #1 ref_switch = 1'b0;
    wait_ticks(2);
    `CHECK(!phase_loaded, "phase loaded on a change of reference lane")
    while (!(bx < 20)) begin
      @(negedge clk);
      `CHECK(!(router_a.valid || seed_a[0].valid || frame_a.valid), "valid event after reset before the load")
    end
    wait_frames(1);
    next_router(number, at, valid);
    `CHECK(valid && at == last_frame_tick + 5, "load after the processing reset")
    first_event = number;
    wait_frames(8);
    check_schedule(first_event);

    // loss of the bunch clock invalidates every event in flight, the rank leaf
    // last because its tree is longest
    @(posedge clk);
    #1 bunch_ok = (break_mode == "clock");
    wait_ticks(control_pkg::TREE_DEPTH + control_pkg::RANK_EXTRA + 2);
    `CHECK(!(router_a.valid || seed_a[0].valid || projection_a[0].valid || match_a[0].valid
             || rank_a.valid || frame_a.valid), "valid strobe while the bunch clock is absent")
    wait_ticks(200);
    #1 bunch_ok = 1'b1;
    wait_frames(6);
    `CHECK(!phase_loaded, "phase loaded after the clock returned without an orbit marker")
    wait_orbit_frame();
    next_router(number, at, valid);
    `CHECK(valid && at == last_frame_tick + 5, "load after the bunch clock returned")

    // WINDOW SET OF AN EVENT
    // The phase 0 tick of an event is TREE_DEPTH ticks before its router leaf start. A CONTROL
    // write executed in the phase 39 tick holds the new value from the phase 0 tick and applies
    // to that event, one executed in the phase 0 tick applies to the next event.
    next_router(number, at, valid);
    `CHECK(!router_a.window_set, "set 1 before any CONTROL write")
    wait_for_tick(at + 40 - control_pkg::TREE_DEPTH);
    control_set = 1'b1;
    next_router(number, at, valid);
    `CHECK(valid && router_a.window_set, $sformatf("event %0d: write of the phase 39 tick not taken", number))
    wait_for_tick(at + 40 - control_pkg::TREE_DEPTH + 1);
    control_set = 1'b0;
    next_router(number, at, valid);
    `CHECK(router_a.window_set, $sformatf("event %0d: write of its phase 0 tick taken", number))
    next_router(number, at, valid);
    `CHECK(!router_a.window_set, $sformatf("event %0d: write of the phase 0 tick before not taken", number))
    wait_frames(8);

    `CHECK(router_starts > 0, "no router starts seen")
    if (break_mode == "tree") begin
      force dut.trees_b.match_tree.leaf[7].node.q = '0;
      wait_frames(2);
      release dut.trees_b.match_tree.leaf[7].node.q;
    end
    finish_test("sequencer");
  end

  initial begin
    #30ms;
    $display("FAIL sequencer: time-out");
    $fatal(1);
  end

endmodule
