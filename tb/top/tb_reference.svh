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

  // SHIFTED REFERENCE LANE
  // Lane 0, the reference, sends whole frames frame_shift characters late, each with a code
  // violation, starting SHIFT_ORBIT_AHEAD frames before an orbit marker event. Its fourth bad
  // frame ends its alignment, and the interface notes give the outcome from the tick in which the
  // compare sees that frame. With the third mismatch counted before the reference moves, the
  // new lane's orbit marker frame reloads the phase and the events in flight go out invalid on
  // every lane. Otherwise two mismatches are counted and nothing reloads.
  localparam int SHIFT_ORBIT_AHEAD = 12;
  localparam int SHIFT_EVENTS_INVALID = 5;         // events in flight at a reload

  // Polled, because a wait on the source's variables is not woken reliably
  task automatic wait_for_orbit(int ahead);
    while (frames_to_orbit() != ahead) #(50.0);
  endtask

  // Ticks from the expected tick at which the compare can see the shifted frames. They are seen
  // within a processing tick of their offset at the pins, and within a lane tick more when the
  // shift is not a whole number of lane ticks. A shift whose ticks give more than one outcome is
  // refused.
  function automatic bit shift_expectation(int lanes [$]);
    real offset = frame_shift * 10 * UI_NS;
    real spread = TICK_NS + ((frame_shift % 2 != 0) ? LANE_TICK_NS : 0.0);
    int low, high, reload = 0, none = 0;
    string outcome;
    if (lanes.size() != 1 || lanes[0] != 0 || frame_shift < 1 || frame_shift > 23) begin
      fail("a shifted lane run takes lane 0 alone and a shift of 1 to 23 characters");
      return 1'b0;
    end
    if (offset > FRAME_NS / 2) offset -= FRAME_NS;
    low = int'($floor((offset - spread) / TICK_NS + 1.0e-6)) + 1;
    high = int'($ceil((offset + spread) / TICK_NS - 1.0e-6)) - 1;
    for (int e = low; e <= high; e++)
      if ((e >= -4 && e <= -2) || e == 2) reload++;
      else if (e >= 3 || e <= -8) none++;
    if (reload == high - low + 1) shift_reload = 1;
    else if (none == high - low + 1) shift_reload = 0;
    else begin
      fail($sformatf("a shift of %0d characters (%.2f ns) is seen %0d to %0d ticks off, where the outcome is open",
                     frame_shift, offset, low, high));
      return 1'b0;
    end
    if (expect_fault == "shift_outcome") shift_reload = 1 - shift_reload;
    outcome = "no reload";
    if (shift_reload == 1) outcome = "reload at the orbit marker";
    note($sformatf("frames %.2f ns off, seen %0d to %0d ticks off: %s expected", offset, low, high,
                   outcome));
    return 1'b1;
  endfunction

  task automatic watch_shift_orbit();
    int orbit_bx = (source.sequence_bx + BX_PER_EVENT * frames_to_orbit()) % ORBIT_BX;
    int index = -1;
    while (source.sequence_bx != orbit_bx) #(50.0);
    foreach (sent[i]) if (sent[i].bx == orbit_bx) index = i;
    if (source.frame_shift[0] == 0) fail("orbit marker event sent after the shift ended");
    note($sformatf("orbit marker event (BX %0d) sent during the shift", orbit_bx));
    if (shift_reload == 1) reload_orbit_index = index;
  endtask

  // An invalid frame after the reload must carry one of the events in flight.
  function automatic bit shift_invalid(int lane, int bx, real start_time);
    int index = find_sent(bx, start_time);
    if (index < reload_orbit_index - SHIFT_EVENTS_INVALID || index >= reload_orbit_index) begin
      fail($sformatf("lane %0d: invalid frame of BX %0d, not one of the %0d events before the orbit marker event",
                     lane, bx, SHIFT_EVENTS_INVALID));
      return 1'b0;
    end
    invalidated[$sformatf("%0d:%0d:%0d", sent[index].pass, lane, sent[index].event_index)] = 1'b1;
    shift_invalid_frames[lane]++;
    return 1'b1;
  endfunction

  function automatic void shift_summary();
    note($sformatf("invalid frames at the reload: %p", shift_invalid_frames));
    if (shift_reload != 1) return;
    for (int lane = 0; lane < 8; lane++)
      if (shift_invalid_frames[lane] != SHIFT_EVENTS_INVALID || state[lane] != RUNNING)
        fail($sformatf("lane %0d: %0d invalid frames at the reload, expected %0d and valid output after them",
                       lane, shift_invalid_frames[lane], SHIFT_EVENTS_INVALID));
      else pass();
  endfunction

  // Each transmit side counts three or four mismatches, and both sides in one tick count once.
  task automatic check_shift_mismatches();
    logic [15:0] phase, frame;
    int expected = (shift_reload == 1) ? 3 : 2;
    spi.read_checked(REG_PHASE_MISMATCH, phase);
    spi.read_checked(REG_FRAME_MISMATCH, frame);
    note($sformatf("PHASE_MISMATCH %0d to %0d, FRAME_COUNTER_MISMATCH %0d to %0d", phase_mismatches,
                   phase, frame_mismatches, frame));
    if (int'(phase) - int'(phase_mismatches) != expected)
      fail($sformatf("PHASE_MISMATCH rose by %0d over the shift, expected %0d",
                     int'(phase) - int'(phase_mismatches), expected));
    else pass();
    if (int'(frame) - int'(frame_mismatches) < 3 || int'(frame) - int'(frame_mismatches) > 8)
      fail($sformatf("FRAME_COUNTER_MISMATCH rose by %0d over the shift, expected 3 to 8",
                     int'(frame) - int'(frame_mismatches)));
    else pass();
  endtask
