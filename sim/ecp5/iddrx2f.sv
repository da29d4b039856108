// Behavioural model of the ECP5 IDDRX2F 1:4 input gearing, for testbenches only.
`timescale 1ns/1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q0,    // earliest bit of the word
  output reg  Q1,
  output reg  Q2,
  output reg  Q3
);

  // The SCLK rising edge coincides with an ECLK rising edge. SCLK is sampled on
  // the falling ECLK edges only, where it is stable whatever delta the divider adds.
  // A bit that changed from setup before its edge to hold after it is taken at
  // random, which gives the eye search a closed region to find. The defaults are
  // the DI to ECLK setup and hold of IDDRX2F in the speed 8 timing database, and
  // the falling edge is given the same window. A lane bench narrows the window
  // with +iddrx2f_setup_ps and +iddrx2f_hold_ps to reach a bit edge that falls
  // between two sweep taps.
  realtime setup = 0.284;
  realtime hold  = 0.098;

  reg at_rise;
  reg bit0, bit1;
  reg [3:0] word;
  realtime changed;

  initial begin
    real ps;
    {Q0, Q1, Q2, Q3} = 4'b0000;
    changed = 0.0;
    if ($value$plusargs("iddrx2f_setup_ps=%f", ps)) setup = ps / 1000.0;
    if ($value$plusargs("iddrx2f_hold_ps=%f", ps)) hold = ps / 1000.0;
  end

  // Both edges are named because Verilator takes a plain @(D) block for
  // combinational logic and never runs it again, which removed the setup window.
  always @(posedge D or negedge D) changed <= $realtime;

  // Each edge is judged hold after it, when a change inside its window is known.
  // The value of D is then still the one at the edge, unless the bit is random anyway.
  function automatic logic sample(input logic value, input realtime age);
    return (age < setup + hold) ? 1'($urandom) : value;
  endfunction

  /* verilator lint_off BLKSEQ */
  /* verilator lint_off ZERODLY */
  always @(posedge ECLK) begin
    #(hold);
    at_rise = sample(D, $realtime - changed);
  end

  always @(negedge ECLK) begin
    #(hold);
    if (SCLK) begin
      bit0 = at_rise;
      bit1 = sample(D, $realtime - changed);
    end else begin
      word = {bit0, bit1, at_rise, sample(D, $realtime - changed)};
    end
  end
  /* verilator lint_on ZERODLY */
  /* verilator lint_on BLKSEQ */

  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1, Q2, Q3} <= 4'b0000;
    else     {Q0, Q1, Q2, Q3} <= word;

  always @(posedge SCLK)
    if (ALIGNWD === 1'b1) $error("IDDRX2F model: ALIGNWD is not modelled");

endmodule
