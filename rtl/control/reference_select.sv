// Choice of the reference input lane and its frame count and header for the sequencer.
module reference_select
  import extender_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [N_LANES_IN-1:0] lane_enable,
  input  logic [N_LANES_IN-1:0] lane_aligned [3], // synchronized, voted once per copy
  input  logic                  phase_loaded,
  input  logic [1:0]            mb_seq  [N_LANES_IN],
  input  logic [13:0]           mb_head [N_LANES_IN],
  output logic [1:0]            ref_seq,
  output logic [13:0]           ref_head,
  output logic                  ref_switch,       // the mux shows another lane than last tick
  output logic [4:0]            ref_lane,
  output logic [4:0]            ref_lane_copy [3],
  output logic                  ref_ready         // the transmit sides may load from the lane
);

  // CHOICE
  // Each copy steps from its own vote, so its next-state logic is placed in its
  // own band with the lane flags voted there.
  logic [N_LANES_IN+5:0] state_a, state_b, state_c;
  logic [N_LANES_IN-1:0] select_next;

  reference_copy copy_a (
    .clk, .rst, .lane_enable, .lane_aligned(lane_aligned[0]), .phase_loaded,
    .peer_1(state_b), .peer_2(state_c), .q(state_a), .select(select_next), .lane(ref_lane_copy[0]));

  /* verilator lint_off PINCONNECTEMPTY */
  reference_copy copy_b (
    .clk, .rst, .lane_enable, .lane_aligned(lane_aligned[1]), .phase_loaded,
    .peer_1(state_c), .peer_2(state_a), .q(state_b), .select(), .lane(ref_lane_copy[1]));

  reference_copy copy_c (
    .clk, .rst, .lane_enable, .lane_aligned(lane_aligned[2]), .phase_loaded,
    .peer_1(state_a), .peer_2(state_b), .q(state_c), .select(), .lane(ref_lane_copy[2]));
  /* verilator lint_on PINCONNECTEMPTY */

  assign ref_lane = ref_lane_copy[0];

  // LOAD PERMISSION
  // Lanes align in no fixed order, so the transmit sides wait until every enabled
  // lane is aligned, or the phase is loaded, before their first load. Both then
  // take the same lane as the phase. The flag is registered for its synchronizers.
  always_ff @(posedge clk or posedge rst)
    if (rst) ref_ready <= 1'b0;
    else     ref_ready <= &(lane_aligned[0] | ~lane_enable) || phase_loaded;

  // LANE MUX
  // The select is the one-hot choice of copy a, registered, so the mux is an
  // AND-OR of two LUT levels in front of the sequencer copies. It follows the
  // choice one tick later. ref_switch is high in every tick in which the select
  // differs from the tick before, which covers a change of lane and both ticks
  // of an upset in the select.
  logic [N_LANES_IN-1:0] select, select_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      select      <= N_LANES_IN'(1);
      select_last <= N_LANES_IN'(1);
    end else begin
      select      <= select_next;
      select_last <= select;
    end

  assign ref_switch = select != select_last;

  always_comb begin
    ref_seq  = '0;
    ref_head = '0;
    for (int l = 0; l < N_LANES_IN; l++) begin
      ref_seq  |= {2{select[l]}} & mb_seq[l];
      ref_head |= {14{select[l]}} & mb_head[l];
    end
  end

endmodule
