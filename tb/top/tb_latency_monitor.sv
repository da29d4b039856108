// Pin-to-pin latency of every event and the check of the header's latency stamp.
`timescale 1ns/1fs
module tb_latency_monitor;
  import tb_codec_pkg::*;
  import tb_report_pkg::*;

  real first = -1.0;
  real minimum = 1.0e9;
  real maximum = -1.0e9;
  int  events = 0;
  int  reference_lane = 0;
  real stamp_hold_until = 0.0;                     // stamps not checked before this time
  int  unstamped = 0;

  // Latency of every output lane held to one lane tick while input lanes are lost
  real last_latency [8];
  real baseline [8];                               // negative while no value is held
  int  held_checks = 0;

  initial for (int lane = 0; lane < 8; lane++) begin
    last_latency[lane] = -1.0;
    baseline[lane] = -1.0;
  end

  function automatic void hold_latency();
    for (int lane = 0; lane < 8; lane++) baseline[lane] = last_latency[lane];
  endfunction

  function automatic void hold_latency_at(real latency);
    for (int lane = 0; lane < 8; lane++) baseline[lane] = latency;
  endfunction

  function automatic void release_latency();
    for (int lane = 0; lane < 8; lane++) baseline[lane] = -1.0;
  endfunction

  // Output lane 0 sets the latency. Every lane's stamp is checked against its own first payload
  // bit. The stamp counts from the reference lane's first stub bit, which is shift_low to
  // shift_high after lane 0's while the reference may be changing.
  function automatic void check(int lane, int bx, real stub_time, real payload_time, int stamp,
                                real shift_low = 0.0, real shift_high = 0.0,
                                bit zero_allowed = 1'b0);
    real latency = payload_time - stub_time;
    real ticks_low = (latency - shift_high) / LANE_TICK_NS;
    real ticks_high = (latency - shift_low) / LANE_TICK_NS;

    if (stub_time < 0.0) begin
      fail($sformatf("latency lane %0d BX %0d: no first stub time", lane, bx));
      return;
    end

    // A lane-domain reset restarts the time base that the stamps are counted in,
    // so the stamps of the events in flight and of one timer period after it are
    // not checked.
    // Stamp 0 marks an event whose reference lane frame was refused, which only a lost
    // reference lane explains.
    if ($realtime < stamp_hold_until) unstamped++;
    else if (stamp == 0) begin
      if (zero_allowed) unstamped++;
      else fail($sformatf("latency stamp lane %0d BX %0d: 0 with the reference lane in use", lane,
                          bx));
    end else if (stamp < ticks_low - 1.0 || stamp > ticks_high + 1.0)
      fail($sformatf("latency stamp lane %0d BX %0d: %0d ticks, measured %.2f to %.2f ticks", lane,
                     bx, stamp, ticks_low, ticks_high));
    else pass();

    last_latency[lane] = latency;
    if (baseline[lane] >= 0.0) begin
      held_checks++;
      if (latency - baseline[lane] > LANE_TICK_NS || baseline[lane] - latency > LANE_TICK_NS)
        fail($sformatf("latency lane %0d BX %0d: %.2f ns, %.2f ns before the lanes were lost",
                       lane, bx, latency, baseline[lane]));
      else pass();
    end

    if (lane != reference_lane) return;
    events++;
    if (latency > LATENCY_LIMIT_NS)
      fail($sformatf("latency BX %0d: %.2f ns over the limit of %.0f ns", bx, latency,
                     LATENCY_LIMIT_NS));
    else pass();

    if (first < 0.0) first = latency;
    if (latency < minimum) minimum = latency;
    if (latency > maximum) maximum = latency;
    if (maximum - minimum > BX_PERIOD_NS)
      fail($sformatf("latency BX %0d: %.2f ns, spread %.2f ns exceeds one bunch clock", bx,
                     latency, maximum - minimum));
    else pass();
  endfunction

  function automatic void summary();
    if (events > 0)
      note($sformatf("latency over %0d events: %.2f to %.2f ns (%.1f to %.1f lane ticks)", events,
                     minimum, maximum, minimum / LANE_TICK_NS, maximum / LANE_TICK_NS));
    if (held_checks > 0)
      note($sformatf("%0d frames held to the latency before the lane loss, %0d stamps not checked",
                     held_checks, unstamped));
  endfunction

endmodule
