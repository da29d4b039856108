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
  // A bit that changed less than SETUP before its edge is taken at random,
  // which gives the eye search a closed region to find.
  localparam realtime SETUP = 0.12;

  reg at_rise;
  reg bit0, bit1;
  reg [3:0] word;
  realtime changed;

  initial begin
    {Q0, Q1, Q2, Q3} = 4'b0000;
    changed = 0.0;
  end

  // Both edges are named because Verilator takes a plain @(D) block for
  // combinational logic and never runs it again, which removed the setup window.
  always @(posedge D or negedge D) changed <= $realtime;

  function automatic logic sample(input logic value, input realtime age);
    return (age < SETUP) ? 1'($urandom) : value;
  endfunction

  always @(posedge ECLK) at_rise <= sample(D, $realtime - changed);

  always @(negedge ECLK)
    if (SCLK) begin
      bit0 <= at_rise;
      bit1 <= sample(D, $realtime - changed);
    end else begin
      word <= {bit0, bit1, at_rise, sample(D, $realtime - changed)};
    end

  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1, Q2, Q3} <= 4'b0000;
    else     {Q0, Q1, Q2, Q3} <= word;

  always @(posedge SCLK)
    if (ALIGNWD === 1'b1) $error("IDDRX2F model: ALIGNWD is not modelled");

endmodule
