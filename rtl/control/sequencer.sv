// Triplicated event sequencer with phase load, phase compare and strobe trees.
module sequencer
  import extender_pkg::*;
  import control_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           ref_seq,
  input  logic [13:0]          ref_head,
  input  logic                 ref_switch,
  input  logic [5:0]           phase_offset,
  input  logic                 bunch_ok,
  input  logic                 window_set,

  output sched_t               router_sched_a,
  output sched_t               router_sched_b,
  output sched_t               router_sched_c,
  output sched_t [N_SEED-1:0]  seed_sched_a,
  output sched_t [N_SEED-1:0]  seed_sched_b,
  output sched_t [N_SEED-1:0]  seed_sched_c,
  output sched_t [N_PROJ-1:0]  projection_sched_a,
  output sched_t [N_PROJ-1:0]  projection_sched_b,
  output sched_t [N_PROJ-1:0]  projection_sched_c,
  output sched_t [N_MATCH-1:0] match_sched_a,
  output sched_t [N_MATCH-1:0] match_sched_b,
  output sched_t [N_MATCH-1:0] match_sched_c,
  output sched_t               rank_sched_a,
  output sched_t               rank_sched_b,
  output sched_t               rank_sched_c,
  output sched_t               frame_sched_a,
  output sched_t               frame_sched_b,
  output sched_t               frame_sched_c,

  output logic [11:0]          router_bx,
  output logic [11:0]          frame_bx,
  output logic                 frame_orbit,
  output logic                 phase_loaded,
  output logic                 phase_mismatch,
  output logic                 valid_event
);

  // COPIES
  logic [SEQUENCER_STATE_W-1:0] state_a, state_b, state_c;
  sched_t router_a, seed_a, projection_a, match_a, rank_a, frame_a;
  sched_t router_b, seed_b, projection_b, match_b, rank_b, frame_b;
  sched_t router_c, seed_c, projection_c, match_c, rank_c, frame_c;
  logic [2:0] mismatch;

  sequencer_copy copy_a (
    .clk, .rst, .ref_seq, .ref_head, .ref_switch, .phase_offset, .bunch_ok, .window_set,
    .peer_1(state_b), .peer_2(state_c), .q(state_a),
    .router(router_a), .seed(seed_a), .projection(projection_a), .match(match_a),
    .rank(rank_a), .frame(frame_a), .mismatch(mismatch[0]));

  sequencer_copy copy_b (
    .clk, .rst, .ref_seq, .ref_head, .ref_switch, .phase_offset, .bunch_ok, .window_set,
    .peer_1(state_c), .peer_2(state_a), .q(state_b),
    .router(router_b), .seed(seed_b), .projection(projection_b), .match(match_b),
    .rank(rank_b), .frame(frame_b), .mismatch(mismatch[1]));

  sequencer_copy copy_c (
    .clk, .rst, .ref_seq, .ref_head, .ref_switch, .phase_offset, .bunch_ok, .window_set,
    .peer_1(state_a), .peer_2(state_b), .q(state_c),
    .router(router_c), .seed(seed_c), .projection(projection_c), .match(match_c),
    .rank(rank_c), .frame(frame_c), .mismatch(mismatch[2]));

  // TREES
  sequencer_trees trees_a (
    .clk, .rst, .router(router_a), .seed(seed_a), .projection(projection_a),
    .match(match_a), .rank(rank_a), .frame(frame_a),
    .router_leaf(router_sched_a), .seed_leaf(seed_sched_a), .projection_leaf(projection_sched_a),
    .match_leaf(match_sched_a), .rank_leaf(rank_sched_a), .frame_leaf(frame_sched_a));

  sequencer_trees trees_b (
    .clk, .rst, .router(router_b), .seed(seed_b), .projection(projection_b),
    .match(match_b), .rank(rank_b), .frame(frame_b),
    .router_leaf(router_sched_b), .seed_leaf(seed_sched_b), .projection_leaf(projection_sched_b),
    .match_leaf(match_sched_b), .rank_leaf(rank_sched_b), .frame_leaf(frame_sched_b));

  sequencer_trees trees_c (
    .clk, .rst, .router(router_c), .seed(seed_c), .projection(projection_c),
    .match(match_c), .rank(rank_c), .frame(frame_c),
    .router_leaf(router_sched_c), .seed_leaf(seed_sched_c), .projection_leaf(projection_sched_c),
    .match_leaf(match_sched_c), .rank_leaf(rank_sched_c), .frame_leaf(frame_sched_c));

  // SINGLE-NET OUTPUTS
  // Computed once from a vote of the three states. The BX values are delayed
  // by the tree depth so that they change together with the leaf strobes.
  sequencer_state_t state;
  logic [11:0]      router_bx_now, frame_bx_now;
  logic [11:0]      router_bx_pipe [TREE_DEPTH];
  logic [11:0]      frame_bx_pipe [TREE_DEPTH];

  assign state = sequencer_state_t'((state_a & state_b) | (state_a & state_c) | (state_b & state_c));

  function automatic logic [11:0] bx_minus(logic [11:0] bx, logic [11:0] step);
    return (bx < step) ? bx + (12'(ORBIT_BX) - step) : bx - step;
  endfunction

  // bx_next is one event ahead of the router, and the frame stage is five or
  // six events behind it depending on the phase.
  assign router_bx_now = bx_minus(state.bx_next, 12'(EVENT_BX));
  assign frame_bx_now  = (state.phase < 6'(FRAME_READY % EVENT_TICKS))
                       ? bx_minus(state.bx_next, 12'(EVENT_BX * (FRAME_READY / EVENT_TICKS + 2)))
                       : bx_minus(state.bx_next, 12'(EVENT_BX * (FRAME_READY / EVENT_TICKS + 1)));

  always_ff @(posedge clk or posedge rst)
    if (rst)
      for (int i = 0; i < TREE_DEPTH; i++) begin
        router_bx_pipe[i] <= '0;
        frame_bx_pipe[i]  <= '0;
      end
    else begin
      router_bx_pipe[0] <= router_bx_now;
      frame_bx_pipe[0]  <= frame_bx_now;
      for (int i = 1; i < TREE_DEPTH; i++) begin
        router_bx_pipe[i] <= router_bx_pipe[i-1];
        frame_bx_pipe[i]  <= frame_bx_pipe[i-1];
      end
    end

  assign router_bx      = router_bx_pipe[TREE_DEPTH-1];
  assign frame_bx       = frame_bx_pipe[TREE_DEPTH-1];
  assign frame_orbit    = frame_bx < 12'(EVENT_BX);
  assign phase_loaded   = state.loaded;
  assign valid_event    = state.phase == 6'd0 && state.valid_history[0];
  assign phase_mismatch = (mismatch[0] & mismatch[1]) | (mismatch[0] & mismatch[2]) | (mismatch[1] & mismatch[2]);

endmodule
