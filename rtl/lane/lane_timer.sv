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

  // Next {time, locked, misses} from one copy's voted value. The synchronized mark
  // arrives while the leader shows SYNC_TICKS - 1, and the follower loads SYNC_TICKS
  // for the next tick, so it equals the leader. A mark one tick early or late is
  // still taken as on time.
  function automatic logic [12:0] timer_step(input logic [12:0] state, input logic mark);
    logic [9:0] time_now, time_next;
    logic       locked_now, locked_next, on_time;
    logic [1:0] misses_next;

    {time_now, locked_now} = state[12:2];
    on_time     = time_now >= 10'(SYNC_TICKS - 2) && time_now <= 10'(SYNC_TICKS);
    time_next   = time_now + 10'd1;
    locked_next = locked_now;
    misses_next = state[1:0];
    if (FOLLOWER && mark) begin
      if (!locked_now) begin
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
    return {time_next, locked_next, misses_next};
  endfunction

  // Each copy steps from its own voter, so the increment of each copy stays beside
  // it in the lane columns. With one increment from the voted count the placer put
  // the carry chain among the lanes that read the time, half the device away.
  logic [12:0] timer_voted [3];

  if (1) begin : count
    logic [12:0] reg_a, reg_b, reg_c;

    tmr_cell #(.WIDTH(13), .ALWAYS_LOAD(1'b1)) copy_a (
      .clk, .rst, .load(1'b1), .d(timer_step(timer_voted[0], mark_in)), .peer_1(reg_b), .peer_2(reg_c),
      .q(reg_a), .voted(timer_voted[0]));
    tmr_cell #(.WIDTH(13), .ALWAYS_LOAD(1'b1)) copy_b (
      .clk, .rst, .load(1'b1), .d(timer_step(timer_voted[1], mark_in)), .peer_1(reg_c), .peer_2(reg_a),
      .q(reg_b), .voted(timer_voted[1]));
    tmr_cell #(.WIDTH(13), .ALWAYS_LOAD(1'b1)) copy_c (
      .clk, .rst, .load(1'b1), .d(timer_step(timer_voted[2], mark_in)), .peer_1(reg_a), .peer_2(reg_b),
      .q(reg_c), .voted(timer_voted[2]));
  end

  assign {lane_time, locked} = timer_voted[0][12:2];
  assign mark_out = !FOLLOWER && lane_time == 10'd0;

endmodule
