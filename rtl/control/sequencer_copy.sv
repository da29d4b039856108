// One copy of the event sequencer with its own voter and next-state logic.
(* keep_hierarchy *)
module sequencer_copy
  import extender_pkg::*;
  import control_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic [1:0]                   ref_seq,
  input  logic [13:0]                  ref_head,      // orbit, frame_ok, bx
  input  logic                         ref_switch,
  input  logic [5:0]                   phase_offset,
  input  logic                         bunch_ok,
  input  logic                         window_set,    // CONTROL bit 0, voted
  input  logic [SEQUENCER_STATE_W-1:0] peer_1,
  input  logic [SEQUENCER_STATE_W-1:0] peer_2,
  output logic [SEQUENCER_STATE_W-1:0] q,
  output sched_t                       router,
  output sched_t                       seed,
  output sched_t                       projection,
  output sched_t                       match,
  output sched_t                       rank,
  output sched_t                       frame,
  output logic                         mismatch
);

  // ARITHMETIC
  function automatic logic [11:0] bx_plus(logic [11:0] bx, logic [11:0] step);
    return (bx >= 12'(ORBIT_BX) - step) ? bx - (12'(ORBIT_BX) - step) : bx + step;
  endfunction

  function automatic logic [5:0] phase_step(logic [5:0] phase, logic [5:0] step);
    return (phase >= 6'(EVENT_TICKS) - step) ? phase - (6'(EVENT_TICKS) - step) : phase + step;
  endfunction

  // VOTE
  sequencer_state_t state, next;
  logic [SEQUENCER_STATE_W-1:0] voted;

  assign voted = (q & peer_1) | (q & peer_2) | (peer_1 & peer_2);
  assign state = sequencer_state_t'(voted);

  // REFERENCE STAGE
  // The mux output is registered in every copy before it meets the next-state
  // logic. The stage has no reset, so the first tick after a reset already
  // samples the lane's own count.
  logic [16:0] reference_pipe [REF_DEPTH];
  logic [1:0]  seq_staged;
  logic [13:0] head_staged;
  logic        switch_staged;

  always_ff @(posedge clk) begin
    reference_pipe[0] <= {ref_switch, ref_head, ref_seq};
    for (int i = 1; i < REF_DEPTH; i++) reference_pipe[i] <= reference_pipe[i-1];
  end

  assign {switch_staged, head_staged, seq_staged} = reference_pipe[REF_DEPTH-1];

  // PHASE TARGETS
  // The staged change of ref_seq is expected on the tick where phase equals
  // target, so that the router leaf sees tick 0 exactly phase_offset ticks
  // after the change left the mux.
  // The targets follow the quasi-static register through one stage of
  // flip-flops of this copy, outside the voted state.
  logic [6:0] offset_sum;
  logic [5:0] target_now;
  logic [5:0] target, window_low, window_high, window_close;

  always_comb begin
    offset_sum = 7'(TREE_DEPTH + REF_DEPTH + 2 * EVENT_TICKS) - {1'b0, phase_offset};
    if (offset_sum >= 7'(2 * EVENT_TICKS))  target_now = 6'(offset_sum - 7'(2 * EVENT_TICKS));
    else if (offset_sum >= 7'(EVENT_TICKS)) target_now = 6'(offset_sum - 7'(EVENT_TICKS));
    else                                    target_now = 6'(offset_sum);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      target       <= '0;
      window_low   <= '0;
      window_high  <= '0;
      window_close <= '0;
    end else begin
      target       <= target_now;
      window_low   <= phase_step(target_now, 6'(EVENT_TICKS - 1));
      window_high  <= phase_step(target_now, 6'd1);
      window_close <= phase_step(target_now, 6'd2);
    end

  // NEXT STATE
  logic        frame_seen, do_load, in_window, advance, loaded_next, mismatch_now;
  logic [5:0]  phase_next;
  logic [11:0] bx_base;
  logic [6:0]  history_base;
  logic [6:0]  set_now;

  // The router strobe leaves in the phase 0 tick with CONTROL as it stands in that tick, and the
  // bit enters the history at the end of the tick. A bit shifted in with the valid flag would be
  // CONTROL of the phase 39 tick, one tick ahead of the write window.
  assign set_now = (state.phase == 6'd0) ? {state.set_history[5:0], window_set} : state.set_history;

  always_comb begin
    next       = state;
    mismatch_now = 1'b0;
    frame_seen = state.armed && !switch_staged && seq_staged != state.seq_last;
    do_load    = bunch_ok && frame_seen && head_staged[13] && head_staged[12]
                 && (!state.loaded || state.reload_pending);
    in_window  = state.phase == window_low || state.phase == target || state.phase == window_high;

    // The first tick after a reset, and the tick in which the reference changes
    // lane, only sample the reference sequence.
    next.armed    = 1'b1;
    next.seq_last = seq_staged;

    phase_next   = do_load ? window_high : phase_step(state.phase, 6'd1);
    bx_base      = do_load ? head_staged[11:0] : state.bx_next;
    history_base = do_load ? '0 : state.valid_history;
    loaded_next  = bunch_ok && (state.loaded || do_load);
    advance      = phase_next == 6'd0;

    next.phase         = phase_next;
    next.loaded        = loaded_next;
    next.event_number  = state.event_number + {7'd0, advance};
    next.bx_next       = advance ? bx_plus(bx_base, 12'(EVENT_BX)) : bx_base;
    next.valid_history = !bunch_ok ? '0
                       : advance   ? {history_base[5:0], loaded_next}
                       :             history_base;
    next.set_history   = set_now;

    // phase compare, one verdict per frame at the close of its window
    // A period without any reference frame keeps the run as it is, so a
    // reference lane that stops or is in reset never forces a reload.
    if (!bunch_ok || !state.loaded && !do_load) begin
      next.window_hit     = 1'b0;
      next.frame_heard    = 1'b0;
      next.mismatch_run   = '0;
      next.reload_pending = 1'b0;
    end else if (do_load) begin
      next.window_hit     = 1'b1;
      next.frame_heard    = 1'b1;
      next.mismatch_run   = '0;
      next.reload_pending = 1'b0;
    end else begin
      if (frame_seen && in_window) next.window_hit = 1'b1;
      if (frame_seen)              next.frame_heard = 1'b1;
      if (state.phase == window_close) begin
        next.window_hit  = 1'b0;
        next.frame_heard = 1'b0;
        if (state.window_hit) next.mismatch_run = '0;
        else if (state.frame_heard || frame_seen) begin
          mismatch_now = 1'b1;
          if (state.mismatch_run != 2'd3) next.mismatch_run = state.mismatch_run + 2'd1;
          if (state.mismatch_run >= 2'd2) next.reload_pending = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      q        <= '0;
      mismatch <= 1'b0;
    end else begin
      q        <= next;
      mismatch <= mismatch_now;
    end

  // STAGE STROBES
  // Each strobe leaves TREE_DEPTH ticks before its stage tick, the rank strobe
  // RANK_EXTRA ticks earlier for its longer tree, and the event
  // number and valid bit name the event that most recently started the stage.
  // Only the frame stage is started for an invalid event, so that a phase load
  // never restarts a window that an earlier event still has open.
  function automatic sched_t stage(logic [5:0] phase, logic [6:0] history, logic [6:0] sets,
                                   logic [7:0] number, int start);
    logic [5:0] issue;
    logic [2:0] lag;
    logic       late;
    sched_t     result;
    issue = 6'(start % EVENT_TICKS);
    lag   = 3'(start / EVENT_TICKS);
    late  = phase < issue;
    result.valid        = history[lag + {2'd0, late}];
    result.window_set   = sets[lag + {2'd0, late}];
    result.start        = phase == issue && (start == FRAME_READY || result.valid);
    result.event_number = number - {5'd0, lag} - {7'd0, late};
    return result;
  endfunction

  assign router     = stage(state.phase, state.valid_history, set_now, state.event_number, ROUTER_START);
  assign seed       = stage(state.phase, state.valid_history, set_now, state.event_number, SEED_START);
  assign projection = stage(state.phase, state.valid_history, set_now, state.event_number, PROJ_START);
  assign match      = stage(state.phase, state.valid_history, set_now, state.event_number, MATCH_START);
  assign rank       = stage(state.phase, state.valid_history, set_now, state.event_number, RANK_START - RANK_EXTRA);
  assign frame      = stage(state.phase, state.valid_history, set_now, state.event_number, FRAME_READY);

endmodule
