// Behavioural model of the ECP5 DELAYF input delay line, for testbenches only.
`timescale 1ns/1ps
/* verilator lint_off DECLFILENAME */
module DELAYF #(
  parameter string  DEL_MODE  = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output reg  CFLAG
);

  localparam realtime TAP = 0.025;  // ns per tap

  logic [6:0] tap;
  logic       direction_held;

  initial begin
    tap = 7'(DEL_VALUE);
    direction_held = 1'b0;
    Z = 1'b0;
    CFLAG = 1'b0;
    if (DEL_MODE != "USER_DEFINED")
      $error("DELAYF model: only DEL_MODE USER_DEFINED is modelled");
  end

  // A step is taken on the falling edge of MOVE, up when DIRECTION is 0
  always @(MOVE or LOADN) begin
    if (!LOADN) begin
      tap = 7'(DEL_VALUE);
    end else if (MOVE) begin
      direction_held = DIRECTION;
    end else if (!CFLAG) begin
      if (!direction_held) tap = tap + 7'd1;
      else                 tap = tap - 7'd1;
    end
    CFLAG = direction_held ? (tap == 7'd0) : (tap == 7'd127);
  end

  // Every edge is queued with its own due time, so that edges closer than the delay
  // are all passed on as in the delay line. Verilator drops them from an
  // intra-assignment delay, which made every tap above one unit interval unusable.
  realtime due [$];
  logic    level [$];
  event    queued;

  always @(posedge A or negedge A) begin
    due.push_back($realtime + TAP * tap);
    level.push_back(A);
    -> queued;
  end

  /* verilator lint_off ZERODLY */
  always begin
    if (due.size() == 0) @(queued);
    if (due[0] > $realtime) #(due[0] - $realtime);
    Z <= level.pop_front();
    void'(due.pop_front());
  end
  /* verilator lint_on ZERODLY */

endmodule
