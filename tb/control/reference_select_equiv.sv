// Reference lane choice against its single next-state reference, every output compared on every tick.
module reference_select_equiv
  import extender_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [N_LANES_IN-1:0]         lane_enable,
  input  logic [N_LANES_IN-1:0]         lane_aligned,
  input  logic                          phase_loaded,
  input  logic [N_LANES_IN-1:0][1:0]    seq_in,
  input  logic [N_LANES_IN-1:0][13:0]   head_in
);

  // PORTS
  typedef struct packed {
    logic [1:0]  ref_seq;
    logic [13:0] ref_head;
    logic        ref_switch;
    logic [4:0]  ref_lane;
    logic [4:0]  ref_lane_a;
    logic [4:0]  ref_lane_b;
    logic [4:0]  ref_lane_c;
    logic        ref_ready;
  } outputs_t;

  outputs_t select_out, reference_out;

  logic [1:0]            mb_seq  [N_LANES_IN];
  logic [13:0]           mb_head [N_LANES_IN];
  logic [N_LANES_IN-1:0] aligned_copy [3];
  logic [4:0]            select_lanes [3], reference_lanes [3];

  always_comb
    for (int l = 0; l < N_LANES_IN; l++) begin
      mb_seq[l]  = seq_in[l];
      mb_head[l] = head_in[l];
    end

  // The flags of the three control bands are voted from one register, so they
  // are equal on every tick.
  assign aligned_copy = '{lane_aligned, lane_aligned, lane_aligned};

  reference_select select (
    .clk, .rst, .lane_enable, .lane_aligned(aligned_copy), .phase_loaded, .mb_seq, .mb_head,
    .ref_seq(select_out.ref_seq), .ref_head(select_out.ref_head), .ref_switch(select_out.ref_switch),
    .ref_lane(select_out.ref_lane), .ref_lane_copy(select_lanes), .ref_ready(select_out.ref_ready));

  reference_select_reference reference (
    .clk, .rst, .lane_enable, .lane_aligned, .phase_loaded, .mb_seq, .mb_head,
    .ref_seq(reference_out.ref_seq), .ref_head(reference_out.ref_head),
    .ref_switch(reference_out.ref_switch), .ref_lane(reference_out.ref_lane),
    .ref_lane_copy(reference_lanes), .ref_ready(reference_out.ref_ready));

  assign {select_out.ref_lane_a, select_out.ref_lane_b, select_out.ref_lane_c}
       = {select_lanes[0], select_lanes[1], select_lanes[2]};
  assign {reference_out.ref_lane_a, reference_out.ref_lane_b, reference_out.ref_lane_c}
       = {reference_lanes[0], reference_lanes[1], reference_lanes[2]};

  // INPUT ASSUMPTIONS
  // Reset in the first tick only.
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb if (!started) assume (rst);

  // EQUIVALENCE
  always_comb assert (select_out == reference_out);

  // INDUCTION INVARIANTS
  // Every copy holds the reference's lane and loss flag, its one-hot word
  // decodes that lane, and the lane is one of the 24. The mux registers and the
  // load permission agree.
  logic [5:0] choice_a, choice_b, choice_c;

  assign choice_a = reference.choice.copy_a.q;
  assign choice_b = reference.choice.copy_b.q;
  assign choice_c = reference.choice.copy_c.q;

  always_comb
    if (started) begin
      assert (choice_a == choice_b && choice_a == choice_c);
      assert (choice_a[5:1] < 5'(N_LANES_IN));
      assert (select.copy_a.q == {N_LANES_IN'(1) << choice_a[5:1], choice_a});
      assert (select.copy_b.q == {N_LANES_IN'(1) << choice_b[5:1], choice_b});
      assert (select.copy_c.q == {N_LANES_IN'(1) << choice_c[5:1], choice_c});
      assert (select.select == reference.select && select.select_last == reference.select_last);
      assert (select.ref_ready == reference.ref_ready);
    end

endmodule
