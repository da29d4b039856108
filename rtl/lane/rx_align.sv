// Receive lane alignment: delay-tap eye search, word lock and loss-of-lock watch.
module rx_align #(
  parameter int TAP_STEP      = 4,    // taps between eye samples, 25 ps each
  parameter int SETTLE_TICKS  = 16,
  parameter int HUNT_TICKS    = 150,  // longer than two frames
  parameter int DWELL_CHARS   = 48,   // characters checked at each tap
  parameter int BAD_FRAMES    = 4,    // consecutive bad frames that force a new search
  parameter int COMMA_TIMEOUT = 150   // ticks without a comma counted as a bad frame
) (
  input  logic clk,
  input  logic rst,
  input  logic locked_now,       // gearbox took a boundary
  input  logic [1:0] lock_offset, // bit position of the comma it was taken from
  input  logic char_valid,       // decoded character
  input  logic char_error,
  input  logic comma_slip,
  input  logic comma_decoded,
  input  logic frame_good,
  input  logic frame_bad,
  output logic hunt,
  output logic locked,
  output logic delay_loadn,
  output logic delay_move,
  output logic delay_direction
);

  localparam logic [2:0] LOAD   = 3'd0;
  localparam logic [2:0] MOVE   = 3'd1;
  localparam logic [2:0] SETTLE = 3'd2;
  localparam logic [2:0] HUNT   = 3'd3;
  localparam logic [2:0] COUNT  = 3'd4;
  localparam logic [2:0] EVAL   = 3'd5;
  localparam logic [2:0] DECIDE = 3'd6;
  localparam logic [2:0] LOCKED = 3'd7;

  localparam int STEP_BITS = $clog2(TAP_STEP);

  // Sweep steps start on multiples of TAP_STEP, and runs and character counts must
  // stay within the 63 states of a 6-bit LFSR.
  if (TAP_STEP < 4 || TAP_STEP != 1 << STEP_BITS) begin : step_check
    $error("TAP_STEP must be a power of two from 4");
  end
  if (DWELL_CHARS > 61) begin : dwell_check
    $error("DWELL_CHARS must be at most 61");
  end

  // PROTECTED STATE
  logic [2:0] state, state_next;
  logic       centred, centred_next;      // moving to or checking the chosen tap
  logic [1:0] bad, bad_next;
  logic [6:0] tap, tap_next;

  // Copy outputs are left open because the state feeds one local tree
  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg #(.WIDTH(6), .ALWAYS_LOAD(1'b1)) lock_state (
    .clk, .rst, .load(1'b1), .d({state_next, centred_next, bad_next}),
    .q({state, centred, bad}), .q_copy());

  tmr_reg #(.WIDTH(7), .ALWAYS_LOAD(1'b1)) tap_select (
    .clk, .rst, .load(1'b1), .d(tap_next), .q(tap), .q_copy());
  /* verilator lint_on PINCONNECTEMPTY */

  // SEARCH BOOKKEEPING
  // The tick timer is a 9-bit LFSR and the character and run counts are 6-bit
  // LFSRs, which need no carry chain. Their first 511 and 63 states are all
  // different, and the counts are only compared for equality.
  function automatic logic [8:0] timer_step(input logic [8:0] value);
    return {value[7:0], !(value[8] ^ value[4])};
  endfunction

  function automatic logic [8:0] timer_at(input int ticks);
    logic [8:0] value;
    value = '0;
    for (int n = 0; n < ticks; n++) value = timer_step(value);
    return value;
  endfunction

  function automatic logic [5:0] count_step(input logic [5:0] value);
    return {value[4:0], !(value[5] ^ value[4])};
  endfunction

  function automatic logic [5:0] count_at(input int count);
    logic [5:0] value;
    value = '0;
    for (int n = 0; n < count; n++) value = count_step(value);
    return value;
  endfunction

  localparam logic [5:0] COUNT_DWELL = count_at(DWELL_CHARS);

  logic [8:0]           timer;
  logic [5:0]           chars;
  logic                 error_seen, tap_good;
  logic [6:STEP_BITS]   run_start;
  logic [6:0]           best_centre;
  logic [5:0]           run_length, best_length;  // the best run is never shorter than the current one
  logic                 best_empty;   // best_length is 0
  logic [1:0]           run_offset;   // comma bit position in the open run
  logic                 slipped;
  logic [7:0]           run_span;
  logic                 move_high, down;
  logic [1:0]           move_phase;   // 0 check, 1 pulse high, 2 wait for the compare
  logic                 at_target;
  logic                 sweep_on;     // another step fits below the top tap
  logic                 timer_load, timer_settle, timer_hunt, timer_full, timer_comma;
  logic                 leave, missed;

  assign timer_load   = timer == timer_at(3);
  assign timer_settle = timer == timer_at(SETTLE_TICKS);
  assign timer_hunt   = timer == timer_at(HUNT_TICKS);
  assign timer_full   = timer == timer_at(255);
  assign timer_comma  = timer == timer_at(COMMA_TIMEOUT);
  assign missed       = frame_bad || timer_comma;
  assign slipped      = locked_now && lock_offset != run_offset;

  always_comb begin
    state_next   = state;
    centred_next = centred;
    bad_next     = bad;
    tap_next     = tap;
    leave        = 1'b0;

    case (state)
      LOAD:
        if (timer_load) begin
          state_next   = SETTLE;
          centred_next = 1'b0;
          tap_next     = 7'd0;
          leave        = 1'b1;
        end
      MOVE:
        if (move_phase == 2'd1) begin
          tap_next = tap + {{6{down}}, 1'b1};
        end else if (move_phase == 2'd0 && at_target) begin
          state_next = SETTLE;
          leave      = 1'b1;
        end
      SETTLE:
        if (timer_settle) begin
          state_next = HUNT;
          leave      = 1'b1;
        end
      HUNT:
        if (locked_now || timer_hunt) begin
          state_next = locked_now ? COUNT : EVAL;
          leave      = 1'b1;
        end
      COUNT:
        if (chars == COUNT_DWELL || timer_full) begin
          state_next = EVAL;
          leave      = 1'b1;
        end
      EVAL: begin
        leave = 1'b1;
        if (centred) begin
          state_next = tap_good ? LOCKED : LOAD;
          bad_next   = 2'd0;
        end else begin
          state_next = DECIDE;
        end
      end
      DECIDE: begin
        leave = 1'b1;
        if (sweep_on)        state_next = MOVE;
        else if (best_empty) state_next = LOAD;
        else begin
          state_next   = MOVE;
          centred_next = 1'b1;
        end
      end
      default:  // LOCKED
        if (missed) begin
          if (bad == 2'(BAD_FRAMES - 1)) begin
            state_next = LOAD;
            bad_next   = 2'd0;
            leave      = 1'b1;
          end else begin
            bad_next = bad + 2'd1;
          end
        end else if (frame_good) begin
          bad_next = 2'd0;
        end
    endcase
  end

  // Timer cleared on every state change
  always_ff @(posedge clk or posedge rst)
    if (rst)                                                      timer <= '0;
    else if (leave || (locked && (comma_decoded || timer_comma))) timer <= '0;
    else                                                          timer <= timer_step(timer);

  // The sweep only steps up and the move to the centre only steps down, so the
  // direction is the centred flag.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      move_high  <= 1'b0;
      move_phase <= 2'd2;
      down       <= 1'b0;
    end else begin
      case (state)
        MOVE:
          case (move_phase)
            2'd0:
              if (!at_target) begin
                move_high  <= 1'b1;
                move_phase <= 2'd1;
                down       <= centred;
              end
            2'd1: begin
              move_high  <= 1'b0;
              move_phase <= 2'd2;
            end
            default: move_phase <= 2'd0;
          endcase
        SETTLE: move_phase <= 2'd2;
        default: ;
      endcase
    end

  // The search registers are loaded in the search before they are read, so they
  // carry no reset. The target compare is registered to keep it off the 160 MHz
  // path, so each step takes three ticks and ends with a tick in which it settles.
  // A sweep step starts on a multiple of TAP_STEP, so it has reached its target
  // when a move has just been made (delay_move) and the tap is on the next multiple.
  logic step_done;

  assign step_done = delay_move && tap[STEP_BITS-1:0] == '0;
  assign run_span = 8'(run_start) + 8'(tap[6:STEP_BITS]);

  // DECIDE only follows EVAL, which moves no tap, so the top tap test is taken from
  // the tap of the tick before. It and the empty flag of the best run are registered
  // to keep the tap compare and the run length compare out of the lock state loop.
  always_ff @(posedge clk) begin
    at_target <= centred ? tap == best_centre : step_done;
    sweep_on  <= tap[6:STEP_BITS] != '1;

    if (state == HUNT) begin
      chars      <= '0;
      error_seen <= 1'b0;
      tap_good   <= 1'b0;
    end else if (state == COUNT) begin
      if (char_valid) chars <= count_step(chars);
      if ((char_valid && char_error) || comma_slip) error_seen <= 1'b1;
      tap_good <= chars == COUNT_DWELL && !error_seen;
    end

    // RUNS OF GOOD TAPS
    // A run starts at the tap being checked whenever no run is open, and the centre
    // of the best run is kept instead of its start. The tap being checked ends the
    // run, so the centre is half the sum of both ends, which are multiples of TAP_STEP.
    // A comma found at another bit position than in the open run means that the
    // sampling point crossed a bit edge between two checked taps, so a new run starts
    // there even when no tap near that edge decoded badly.
    if (state == HUNT && (run_length == '0 || slipped)) run_start <= tap[6:STEP_BITS];
    if (state == HUNT && locked_now)                     run_offset <= lock_offset;

    if (state == LOAD) begin
      run_length  <= '0;
      best_length <= '0;
      best_empty  <= 1'b1;
    end else if (state == HUNT && slipped) begin
      run_length <= '0;
    end else if (state == EVAL) begin
      if (!tap_good) begin
        run_length <= '0;
      end else begin
        run_length <= count_step(run_length);
        if (run_length == best_length) begin
          best_length <= count_step(run_length);
          best_empty  <= 1'b0;
          best_centre <= 7'(run_span << (STEP_BITS - 1));
        end
      end
    end
  end

  // DELAY LINE CONTROL
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      delay_loadn     <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
    end else begin
      delay_loadn     <= state != LOAD;
      delay_move      <= move_high;
      delay_direction <= down;
    end

  assign hunt   = state == HUNT;
  assign locked = state == LOCKED;

endmodule
