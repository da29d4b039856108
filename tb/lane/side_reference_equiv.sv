// Side reference against its reference of commit 9d99495, every output compared on every tick.
module side_reference_equiv #(
  parameter int FIRST_LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  lane_a,
  input  logic [4:0]  lane_b,
  input  logic [4:0]  lane_c,
  input  logic        ready,
  input  logic [11:0] lane_strobe,
  input  logic [11:0] lane_orbit,
  input  logic        remote_strobe
);

  // SIDES
  typedef struct packed {
    logic local_strobe;
    logic ref_strobe;
    logic ref_orbit;
  } outputs_t;

  outputs_t side_out, reference_out;

  side_reference #(.FIRST_LANE(FIRST_LANE)) side (
    .clk, .rst, .lane_a, .lane_b, .lane_c, .ready, .lane_strobe, .lane_orbit, .remote_strobe,
    .local_strobe(side_out.local_strobe), .ref_strobe(side_out.ref_strobe), .ref_orbit(side_out.ref_orbit));

  side_reference_reference #(.FIRST_LANE(FIRST_LANE)) reference (
    .clk, .rst, .lane_a, .lane_b, .lane_c, .ready, .lane_strobe, .lane_orbit, .remote_strobe,
    .local_strobe(reference_out.local_strobe), .ref_strobe(reference_out.ref_strobe),
    .ref_orbit(reference_out.ref_orbit));

  // INPUT ASSUMPTIONS
  // Reset in the first tick, every other input free, resets later included
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (rst);
  end

  // EQUIVALENCE
  always_comb assert (side_out == reference_out);

  // INDUCTION INVARIANTS
  // The one-hot select is the decode of the reference's lane number, and every
  // other register of the two sides agrees.
  logic [4:0]  reference_offset;
  logic [11:0] reference_hot;

  assign reference_offset = reference.lane - 5'(FIRST_LANE);
  assign reference_hot    = reference_offset < 5'd12 ? 12'd1 << reference_offset : 12'd0;

  `define SAME(PATH) assert (side.PATH == reference.PATH);

  always_comb
    if (started) begin
      assert (side.lane_hot == reference_hot);
      `SAME(lane_last)
      `SAME(lane_ready)
      `SAME(delay)
      `SAME(lane_crossing.sync_a.stage[0])
      `SAME(lane_crossing.sync_b.stage[0])
      `SAME(lane_crossing.sync_c.stage[0])
      `SAME(lane_crossing.chain_a)
      `SAME(lane_crossing.chain_b)
      `SAME(lane_crossing.chain_c)
    end

  `undef SAME

endmodule
