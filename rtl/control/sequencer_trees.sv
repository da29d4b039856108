// Distribution trees of one sequencer copy to every engine of every stage.
module sequencer_trees
  import extender_pkg::*;
  import control_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  sched_t                router,
  input  sched_t                seed,
  input  sched_t                projection,
  input  sched_t                match,
  input  sched_t                rank,
  input  sched_t                frame,
  output sched_t                router_leaf,
  output sched_t [N_SEED-1:0]   seed_leaf,
  output sched_t [N_PROJ-1:0]   projection_leaf,
  output sched_t [N_MATCH-1:0]  match_leaf,
  output sched_t                rank_leaf,
  output sched_t                frame_leaf
);

  sched_t rank_chain [RANK_EXTRA + 1];

  strobe_tree #(.LEAVES(1),       .BRANCHES(1)) router_tree     (.clk, .rst, .d(router),     .q(router_leaf));
  strobe_tree #(.LEAVES(N_SEED),  .BRANCHES(3)) seed_tree       (.clk, .rst, .d(seed),       .q(seed_leaf));
  strobe_tree #(.LEAVES(N_PROJ),  .BRANCHES(2)) projection_tree (.clk, .rst, .d(projection), .q(projection_leaf));
  strobe_tree #(.LEAVES(N_MATCH), .BRANCHES(4)) match_tree      (.clk, .rst, .d(match),      .q(match_leaf));
  strobe_tree #(.LEAVES(1),       .BRANCHES(1)) rank_tree       (.clk, .rst, .d(rank),       .q(rank_chain[0]));
  strobe_tree #(.LEAVES(1),       .BRANCHES(1)) frame_tree      (.clk, .rst, .d(frame),      .q(frame_leaf));

  // RANK LEAF
  // The voted rank strobe fans out across the ranker, and the path from its leaf
  // was among the longest of the routed image. Its tree has RANK_EXTRA more nodes,
  // and the sequencer issues the strobe that much earlier.
  for (genvar s = 0; s < RANK_EXTRA; s++) begin : rank_extra
    tree_node node (.clk, .rst, .d(rank_chain[s]), .q(rank_chain[s + 1]));
  end

  assign rank_leaf = rank_chain[RANK_EXTRA];

endmodule
