// Input lane drivers, 12 line bits per bunch-clock period on every lane.
`timescale 1ns/1fs
module tb_stub_source (
  input  logic        bx_clk,
  output logic [23:0] lines
);
  import tb_codec_pkg::*;
  import tb_case_pkg::*;
  import tb_report_pkg::*;

  real phase_ns [LANES_IN];                        // delay of each lane after the bunch-clock edge
  bit  inject_violations = 1'b1;                   // honour flagged lines of the case
  bit  hold = 1'b1;                                // send hold fillers until released
  int  countdown = 2;                              // fillers between a hold and event 0
  int  pass_length = 0;                            // case events per pass, 0 for the whole case
  int  passes = 1;                                 // passes sent back to back after each start
  bit  stopped [LANES_IN];                         // line held low, no transitions
  bit  stray_commas [LANES_IN];                    // failing line, see stray_comma_line
  int  frame_shift [LANES_IN];                     // characters of delay on a failing line, 0 for none
  real stray_from [LANES_IN];                      // start of the first such frame, -1 before

  // Line faults placed in one frame of the first pass, for the receiver checks of the loopback
  typedef struct {
    int    lane;
    int    event_index;
    string kind;                                   // comma or disparity
  } spoil_t;

  spoil_t spoils [$];

  // FRAME SEQUENCE
  int  position = -1;                              // negative while counting down to event 0
  int  pass_number = -1;
  int  serial = 0;
  int  hold_bx = 1000;
  int  sequence_bx = 0;                            // BX of the latest frame outside a hold
  int  passes_left = 0;
  bit  restart_pending = 1'b1;
  bit  in_sequence = 1'b0;                         // the pending start keeps the BX running

  line_frame_t line_bits [LANES_IN];
  logic        disparity [LANES_IN];
  int          bit_in_frame = 0;
  real         last_edge = -1.0;
  real         period = BX_PERIOD_NS;
  int          current_sent = -1;

  initial begin
    lines = '0;
    for (int lane = 0; lane < LANES_IN; lane++) begin
      phase_ns[lane] = 0.0;
      disparity[lane] = 1'b0;
      stopped[lane] = 1'b0;
      stray_commas[lane] = 1'b0;
      frame_shift[lane] = 0;
      stray_from[lane] = -1.0;
    end
  end

  // Replay from event 0 after the countdown, from the next frame start on.
  function automatic void replay();
    restart_pending = 1'b1;
    in_sequence = 1'b0;
    position = -1000;
  endfunction

  // Case again from event 0 at the next frame, with the BX running on, so no phase load is needed.
  function automatic void replay_in_sequence();
    restart_pending = 1'b1;
    in_sequence = 1'b1;
    position = -1000;
  endfunction

  function automatic int length();
    return (pass_length > 0 && pass_length < events) ? pass_length : events;
  endfunction

  // A comma puts K28.5 five bits off the boundary of characters 10 and 11. A disparity fault
  // inverts the last payload sub-block that is not balanced, so the receiver's running disparity
  // stays the opposite of the line's up to the next K28.5.
  function automatic line_frame_t spoil_line(line_frame_t line, string kind);
    int low;
    if (kind == "comma") begin
      line[FRAME_BITS-1-100 -: 20] = {5'b10101, K28_5_MINUS, 5'b10101};
      return line;
    end
    for (int number = FRAME_BYTES; number >= PAYLOAD_CHAR; number--) begin
      low = FRAME_BITS - 10 - 10 * number;
      if (ones({6'b0, line[low +: 4]}, 4) != 2) begin
        line[low +: 4] = ~line[low +: 4];
        break;
      end
      if (ones({4'b0, line[low + 4 +: 6]}, 6) != 3) begin
        line[low + 4 +: 6] = ~line[low + 4 +: 6];
        break;
      end
    end
    return line;
  endfunction

  // A failing lane sends K28.5 on the character boundary at character 12 as well as at the frame
  // start, so the receive lane cuts every frame short and completes none, and a code violation at
  // character 18, so the lane fails the alignment check until the line is good again.
  localparam int STRAY_CHAR = 12;
  localparam int VIOLATION_CHAR = 18;

  function automatic line_frame_t stray_comma_line(line_frame_t line);
    line[FRAME_BITS-1-10*STRAY_CHAR -: 10] = K28_5_MINUS;
    line[FRAME_BITS-1-10*VIOLATION_CHAR -: 10] = 10'b1111001010;
    return line;
  endfunction

  // A shifted lane sends every frame whole, with the same code violation, a number of characters
  // late. The first shifted slot repeats the tail of the frame before, so the expected comma at
  // the frame boundary is missing and the receiver counts that as a bad frame too.
  line_frame_t unshifted [LANES_IN];

  function automatic line_frame_t shifted_line(int lane, line_frame_t line);
    int tail = 10 * frame_shift[lane];
    line_frame_t shifted;
    line[FRAME_BITS-1-10*VIOLATION_CHAR -: 10] = 10'b1111001010;
    for (int b = 0; b < FRAME_BITS; b++)
      shifted[b] = (b >= FRAME_BITS - tail) ? unshifted[lane][b - (FRAME_BITS - tail)] : line[b + tail];
    unshifted[lane] = line;
    return shifted;
  endfunction

  function automatic void next_frame();
    int bx, event_index;
    frame_t frame;
    encoded_frame_t encoded;

    if (restart_pending && !hold) begin
      restart_pending = 1'b0;
      position = in_sequence ? 0 : -countdown;
      pass_number++;
      passes_left = passes;
    end

    // A pass that ends starts the next one at once while passes are left.
    if (!hold && !restart_pending && position == length() && passes_left > 1) begin
      passes_left--;
      position = 0;
      pass_number++;
    end

    if (hold || restart_pending) begin
      event_index = -1;
      bx = hold_bx;
      hold_bx = (hold_bx >= 3000) ? 1000 : hold_bx + BX_PER_EVENT;
    end else if (position < 0) begin
      event_index = -1;
      bx = ORBIT_BX + BX_PER_EVENT * position;
      sequence_bx = bx;
      position++;
    end else begin
      event_index = (position < length()) ? position : -1;
      bx = (sequence_bx + BX_PER_EVENT) % ORBIT_BX;
      sequence_bx = bx;
      position++;
    end

    for (int lane = 0; lane < LANES_IN; lane++) begin
      frame = (event_index < 0) ? filler_frame(lane, bx) : input_at(event_index, lane, bx);
      encoded = encode_frame(frame, event_index >= 0 && inject_violations &&
                                    in_flag[event_index * LANES_IN + lane], disparity[lane]);
      line_bits[lane] = encoded.line;
      disparity[lane] = encoded.disparity;
      foreach (spoils[i])
        if (spoils[i].lane == lane && spoils[i].event_index == event_index && event_index >= 0 &&
            pass_number == 0)
          line_bits[lane] = spoil_line(line_bits[lane], spoils[i].kind);
      if (stray_commas[lane]) begin
        line_bits[lane] = stray_comma_line(line_bits[lane]);
        if (stray_from[lane] < 0.0) stray_from[lane] = $realtime;
      end else if (frame_shift[lane] > 0) begin
        line_bits[lane] = shifted_line(lane, line_bits[lane]);
        if (stray_from[lane] < 0.0) stray_from[lane] = $realtime;
      end else
        unshifted[lane] = line_bits[lane];
      if (!encoded.placed) fail($sformatf("lane %0d event %0d: no place for the code violation", lane,
                                  event_index));
    end

    sent.push_back('{serial: serial, pass: pass_number, event_index: event_index, bx: bx,
                     orbit: (bx < BX_PER_EVENT), stub_time: -1.0});
    current_sent = sent.size() - 1;
    serial++;
  endfunction

  task automatic drive_lane(int lane, logic [11:0] bits, real unit, int record);
    #(phase_ns[lane]);
    for (int k = 0; k < 12; k++) begin
      lines[lane] = stopped[lane] ? 1'b0 : bits[11 - k];
      if (record >= 0 && k == 0) sent[record].stub_time = $realtime;
      #(unit);
    end
  endtask

  // BIT SCHEDULE
  // A gap in the bunch clock drops the frame in progress, so the line restarts on a frame boundary.
  always @(posedge bx_clk) begin
    real now;
    now = $realtime;
    if (last_edge >= 0.0 && now - last_edge < 1.5 * BX_PERIOD_NS) period = now - last_edge;
    else begin
      period = BX_PERIOD_NS;
      bit_in_frame = 0;
    end
    last_edge = now;

    if (bit_in_frame == 0) next_frame();

    for (int lane = 0; lane < LANES_IN; lane++) begin
      automatic int          index = lane;
      automatic logic [11:0] bits = line_bits[lane][FRAME_BITS - 1 - bit_in_frame -: 12];
      automatic int          record = (lane == 0 && bit_in_frame == 10 * PAYLOAD_CHAR) ?
                                      current_sent : -1;
      automatic real         unit = period / 12.0;
      fork
        drive_lane(index, bits, unit, record);
      join_none
    end

    bit_in_frame = (bit_in_frame + 12) % FRAME_BITS;
  end

endmodule
