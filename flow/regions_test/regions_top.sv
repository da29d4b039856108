// Triplicated registers in every region group, for the region scripts and their check.
module regions_top (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [15:0] d,
  output logic [15:0] q
);

  logic [15:0] control_q, left_q, right_q;
  logic [15:0] control_copies [3], left_copies [3], right_copies [3];

  tmr_reg #(.WIDTH(16)) sequencer (
    .clk, .rst, .load, .d, .q(control_q), .q_copy(control_copies));

  // Each copy loads the voted value of copy a, so the packer pairs copy a's
  // voter with a flip-flop of another copy unless the buffers separate them.
  logic [15:0] shift_q;
  logic [15:0] shift_copies [3];

  tmr_reg #(.WIDTH(16), .ALWAYS_LOAD(1'b1)) shifter (
    .clk, .rst, .load(1'b1), .d({shift_q[14:0], d[0]}), .q(shift_q), .q_copy(shift_copies));

  for (genvar lane = 3; lane < 20; lane += 13) begin : rx
    logic [15:0] lane_q;
    logic [15:0] lane_copies [3];

    tmr_reg #(.WIDTH(16)) alignment (
      .clk, .rst, .load, .d(d ^ control_q), .q(lane_q), .q_copy(lane_copies));
  end

  assign left_q  = rx[3].lane_q;
  assign right_q = rx[16].lane_q;

  always_ff @(posedge clk)
    q <= control_q ^ left_q ^ right_q ^ shift_q;

endmodule
