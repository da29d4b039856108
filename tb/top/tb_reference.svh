  // REFERENCE CHANGE ONTO A DISTANT LANE
  // Lane 0 is disabled while lane 1 reaches the pins far behind the others, so the new reference
  // breaks the one lane tick rule. Its frames then miss the compare window, three mismatches make
  // the phase reload at its next orbit marker frame, and the events in flight go out invalid on
  // every lane. Until then every event stays valid and exact. Lanes 0 and 1 carry no stubs in
  // the case, so neither the disabled lane nor the late one changes an output frame.
  //
  // The spy is armed for the event five periods before the orbit marker event, whose output page
  // would start in the period of the reload. The reload moves the event phase forward past that
  // start, so the capture must end with the output missed bit after eight further starts, and
  // keep the output words of the capture before it.
  localparam int MISMATCHES_TO_RELOAD = 3;
  localparam int FRAMES_BEFORE_ORBIT = 50;         // the spy, the change and two reads before it

  function automatic int frames_to_orbit();
    for (int k = 1; k <= ORBIT_BX / BX_PER_EVENT + 1; k++)
      if ((source.sequence_bx + BX_PER_EVENT * k) % ORBIT_BX < BX_PER_EVENT) return k;
    return -1;
  endfunction

  function automatic frame_t sent_input(int index, int lane);
    return (sent[index].event_index < 0) ? filler_frame(lane, sent[index].bx)
           : input_at(sent[index].event_index, lane, sent[index].bx);
  endfunction

  task automatic reference_far(int length);
    logic [15:0] phase_before, frame_before, value;
    logic [7:0]  first, status_byte;
    logic [11:0] kept_word, word;
    int k, orbit_bx, capture_bx, orbit_index = -1, capture_index = -1, pass_at_change;
    real orbit_start;
    real handover;

    // A first capture, whose output words the missed capture must keep
    spi.write_checked(REG_SPY_TRIGGER, 16'h0000);
    spi.write_checked(REG_SPY_STATUS, 16'h0000);
    #(8 * FRAME_NS);
    expect_spy_register(REG_SPY_STATUS, "SPY_STATUS of the first capture", 16'h0003);
    spy_read(LANES_IN, 1, kept_word, handover);

    spi.read_checked(REG_PHASE_MISMATCH, phase_before);
    spi.read_checked(REG_FRAME_MISMATCH, frame_before);

    // Far enough ahead of the next orbit marker for three mismatches
    k = frames_to_orbit();
    while (k > FRAMES_BEFORE_ORBIT || k < FRAMES_BEFORE_ORBIT - 4) begin
      #(100.0);
      k = frames_to_orbit();
    end
    orbit_bx = (source.sequence_bx + BX_PER_EVENT * k) % ORBIT_BX;
    capture_bx = (orbit_bx + ORBIT_BX - 5 * BX_PER_EVENT) % ORBIT_BX;
    note($sformatf("spy armed for BX %0d, five events before the orbit marker event (BX %0d)",
                   capture_bx, orbit_bx));
    spi.write_checked(REG_SPY_TRIGGER, 16'h8000 | 16'((capture_bx + 7) % ORBIT_BX));
    spi.write_checked(REG_SPY_STATUS, 16'h0000);

    note($sformatf("input lane 0 disabled, the reference moves to lane 1 %.1f ns behind",
                   reference_lag_ns));
    begin_disturbance();
    pass_at_change = source.pass_number;
    monitor.stamp_hold_until = 1.0e18;
    spi.write(REG_LANE_EN_LO, 16'hFFFE, first);
    spi.wait_done(status_byte, 8);
    if (!status_byte[7]) fail($sformatf("LANE_EN_LO write not done, status %02h", status_byte));

    #(3 * FRAME_NS);
    spi.read_checked(REG_PHASE_MISMATCH, value);
    if (int'(value) < int'(phase_before) + MISMATCHES_TO_RELOAD)
      fail($sformatf("PHASE_MISMATCH %0d to %0d after the change onto a distant lane",
                     phase_before, value));
    else pass();
    spi.read_checked(REG_FRAME_MISMATCH, value);
    if (int'(value) < int'(frame_before) + MISMATCHES_TO_RELOAD)
      fail($sformatf("FRAME_COUNTER_MISMATCH %0d to %0d after the change onto a distant lane",
                     frame_before, value));
    else pass();
    if (source.sequence_bx == orbit_bx || frames_to_orbit() > FRAMES_BEFORE_ORBIT)
      fail("reference change: the orbit marker event passed during the register accesses");

    // Frames stay exact up to the orbit marker event, and are not judged after it.
    // Polled, because a wait on the source's variables is not woken reliably
    while (source.sequence_bx != orbit_bx) #(50.0);
    foreach (sent[i]) if (sent[i].bx == orbit_bx) orbit_index = i;
    foreach (sent[i]) if (sent[i].bx == capture_bx) capture_index = i;
    while (sent[orbit_index].stub_time < 0.0) #(10.0);
    orbit_start = sent[orbit_index].stub_time - HEADER_NS;
    note($sformatf("orbit marker event sent at %.1f ns, output frames no longer judged", orbit_start));
    window = 1'b1;
    frames_unchecked = 1'b1;
    #(8000.0);

    for (int lane = 0; lane < 8; lane++)
      if (invalid_unchecked[lane] == 0)
        fail($sformatf("lane %0d: no invalid frame after the reload at the orbit marker", lane));
      else pass();
    note($sformatf("invalid frames after the orbit marker: %p", invalid_unchecked));
    if (!status[STATUS_PHASE]) fail("phase not loaded after the reload");

    // The capture's input words are the event's, its output words the first capture's.
    spi.read_checked(REG_SPY_STATUS, value);
    if (value !== 16'h0007)
      fail($sformatf("SPY_STATUS reads %04h after the reload, expected 0007 (complete, output missed)",
                     value));
    else pass();
    expect_spy_register(REG_SPY_EVENT, "SPY_EVENT of the missed capture", 16'(capture_bx));
    spy_read(LANES_IN, 1, word, handover);
    if (word !== kept_word)
      fail($sformatf("spy output word after the missed capture reads %03h, previous word %03h",
                     word, kept_word));
    else pass();
    spy_read(7, 1, word, handover);
    if (capture_index < 0) fail($sformatf("no event with BX %0d was sent", capture_bx));
    else if (word !== spy_word({8'hC0, sent_input(capture_index, 7)}, 1))
      fail($sformatf("spy input word of the missed capture reads %03h, expected %03h", word,
                     spy_word({8'hC0, sent_input(capture_index, 7)}, 1)));
    else pass();

    // Every pass sent before the change matched on every lane.
    for (int p = clean_pass; p < pass_at_change; p++)
      check_pass(p, length, $sformatf("pass %0d", p));
    note($sformatf("%0d output frames compared, %0d passes before the change", frames_checked,
                   pass_at_change));
    monitor.summary();
    finish_run();
  endtask

  // REFERENCE LANE OF A LOST LANE
  // The lane that the image holds as its reference must be the one that the rule gives, while a
  // lane is lost and after it has returned, since a returning lane never takes over.
  task automatic check_reference_lane(string name);
    int held;
    if (!`DUT_REFERENCE_MAPPED) begin
      fail("reference lane: no path in dut_paths.svh");
      return;
    end
    held = int'(`DUT_REFERENCE_LANE);
    if (held != reference_input)
      fail($sformatf("reference lane %0d %s, expected %0d", held, name, reference_input));
    else pass();
  endtask

  // LANE_ERRORS over one lost lane: one refused frame per event for the lost lane from two frames
  // after the loss to two frames before the return, and at most one from two frames before the
  // loss to two frames after the return, beside the frames that the router refuses anyway. The
  // router window of an event starts 42 ticks after its first stub bit, and a read is handed over
  // 1225 ns after its start. A window within 400 ns of a hand-over may count or not.
  task automatic check_lane_errors(int lost_lane, int episode, real before_time,
                                   logic [15:0] count_before);
    logic [15:0] after;
    real after_time, from, to;
    int low = 0, high = 0;
    from = before_time + 1225.0;
    after_time = $realtime;
    spi.read_checked(REG_LANE_ERRORS, after);
    to = after_time + 1225.0;
    foreach (sent[i]) begin
      real window_start = sent[i].stub_time + 42 * TICK_NS;
      real frame_start = sent[i].stub_time - HEADER_NS;
      int surely = 0, maybe = 0;
      if (sent[i].stub_time < 0.0) continue;
      for (int lane = 0; lane < LANES_IN; lane++) begin
        frame_t frame = (sent[i].event_index < 0) ? filler_frame(lane, sent[i].bx)
                        : input_at(sent[i].event_index, lane, sent[i].bx);
        bit refused = (sent[i].event_index >= 0 && in_flag[sent[i].event_index * LANES_IN + lane])
                      || frame_crc(frame) != frame_byte(frame, 5) || !field_valid(frame);
        surely += refused || (lane == lost_lane &&
                              frame_start >= episodes[episode].from + LOSS_MARGIN_NS &&
                              frame_start < episodes[episode].back - LOSS_MARGIN_NS);
        maybe += refused || (lane == lost_lane &&
                             frame_start >= episodes[episode].from - LOSS_MARGIN_NS &&
                             frame_start < episodes[episode].back + LOSS_MARGIN_NS);
      end
      if (window_start - 400.0 > from && window_start + 400.0 <= to) low += surely;
      if (window_start + 400.0 > from && window_start - 400.0 <= to) high += maybe;
    end
    note($sformatf("LANE_ERRORS %0d to %0d over the loss, %0d to %0d expected", count_before,
                   after, low, high));
    if (int'(after) - int'(count_before) < low || int'(after) - int'(count_before) > high)
      fail($sformatf("LANE_ERRORS rose by %0d over the loss, expected %0d to %0d",
                     int'(after) - int'(count_before), low, high));
    else pass();
  endtask
