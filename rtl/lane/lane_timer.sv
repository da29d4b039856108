// Free-running lane tick counter of one side, the right side following the left.
module lane_timer #(
  parameter bit FOLLOWER   = 1'b0,
  parameter int SYNC_TICKS = 3     // follower count loaded on the synchronized mark
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       mark_in,      // leader mark through strobe_sync, follower only
  output logic [9:0] lane_time,
  output logic       mark_out,     // one tick when lane_time is 0, leader only
  output logic       locked        // follower has taken the leader's count
);

  logic [9:0] time_next;
  logic       locked_next;
  logic [1:0] misses, misses_next;
  logic       on_time;

  // The synchronized mark arrives while the leader shows SYNC_TICKS - 1, and the
  // follower loads SYNC_TICKS for the next tick, so it equals the leader. A mark
  // one tick early or late is still taken as on time.
  assign on_time = lane_time >= 10'(SYNC_TICKS - 2) && lane_time <= 10'(SYNC_TICKS);

  always_comb begin
    time_next   = lane_time + 10'd1;
    locked_next = locked;
    misses_next = misses;
    if (FOLLOWER && mark_in) begin
      if (!locked) begin
        time_next   = 10'(SYNC_TICKS);
        locked_next = 1'b1;
        misses_next = 2'd0;
      end else if (on_time) begin
        misses_next = 2'd0;
      end else begin
        // A mark off by more than one tick comes from a restarted leader, so the
        // follower takes the new count at once instead of stamping with the old one.
        time_next   = 10'(SYNC_TICKS);
        misses_next = 2'd0;
      end
    end
    if (!FOLLOWER) begin
      locked_next = 1'b1;
      misses_next = 2'd0;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg #(.WIDTH(13), .ALWAYS_LOAD(1'b1)) count (
    .clk, .rst, .load(1'b1), .d({time_next, locked_next, misses_next}),
    .q({lane_time, locked, misses}), .q_copy());
  /* verilator lint_on PINCONNECTEMPTY */

  assign mark_out = !FOLLOWER && lane_time == 10'd0;

endmodule
