// Pulse synchronizer between two lane clocks of the same frequency.
module strobe_sync (
  input  logic src_clk,
  input  logic pulse_in,    // one tick, at least three ticks apart
  input  logic dst_clk,
  input  logic dst_rst,
  output logic pulse_out    // lane_pkg::STROBE_TICKS destination ticks after pulse_in, clocks in phase
);

  // SOURCE LEVEL
  // The pulse is stretched to a two-tick level that is rebuilt from pulse_in on
  // every tick, so the source keeps no state that a reset or an upset could
  // leave wrong. The level is triplicated all the same, because a single upset
  // would send a false pulse, and a false mark moves the follower's lane time
  // until the next mark. No reset is needed, and none is taken, because a
  // source reset alone must not reach the destination.
  logic       pulse_last;
  logic       level_copy [3];
  logic [1:0] source_copy [3];

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg #(.WIDTH(2), .ALWAYS_LOAD(1'b1)) source_state (
    .clk(src_clk), .rst(1'b0), .load(1'b1), .d({pulse_in, pulse_in || pulse_last}),
    .q(), .q_copy(source_copy));
  /* verilator lint_on PINCONNECTEMPTY */

  assign pulse_last = source_copy[0][1];

  for (genvar i = 0; i < 3; i++) begin : tap
    assign level_copy[i] = source_copy[i][0];
  end

  // RELAY
  // Each copy of the level is registered once more on the source clock in the
  // middle of the device, so that the path from the source logic and the
  // synchronizer input each cross half of it. This adds one tick.
  logic relay_level [3];

  strobe_relay relay_a (.clk(src_clk), .d(level_copy[0]), .q(relay_level[0]));
  strobe_relay relay_b (.clk(src_clk), .d(level_copy[1]), .q(relay_level[1]));
  strobe_relay relay_c (.clk(src_clk), .d(level_copy[2]), .q(relay_level[2]));

  // DESTINATION
  logic       level, level_last;
  logic [2:0] settled;

  sync_tmr #(.STAGES(2)) crossing (
    .clk(dst_clk), .rst(dst_rst),
    .in_a(relay_level[0]), .in_b(relay_level[1]), .in_c(relay_level[2]), .q(level));

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg #(.WIDTH(1), .ALWAYS_LOAD(1'b1)) level_state (
    .clk(dst_clk), .rst(dst_rst), .load(1'b1), .d(level), .q(level_last), .q_copy());
  /* verilator lint_on PINCONNECTEMPTY */

  // A destination reset clears the chains while the level may be high, so the
  // output is held off until the last stage has taken a synchronized value. An
  // upset here can only drop a pulse.
  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) settled <= '0;
    else         settled <= {settled[1:0], 1'b1};

  assign pulse_out = settled[2] && level && !level_last;

endmodule
