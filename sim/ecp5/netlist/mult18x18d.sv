// Behavioural MULT18X18D for netlist simulation, unregistered form only.
`timescale 1ps / 1fs
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module MULT18X18D #(
  parameter string REG_INPUTA_CLK   = "NONE",
  parameter string REG_INPUTB_CLK   = "NONE",
  parameter string REG_INPUTC_CLK   = "NONE",
  parameter string REG_PIPELINE_CLK = "NONE",
  parameter string REG_OUTPUT_CLK   = "NONE",
  parameter string SOURCEB_MODE     = "B_SHIFT",
  parameter string MULT_BYPASS      = "DISABLED",
  parameter string CAS_MATCH_REG    = "FALSE",
  parameter string RESETMODE        = "SYNC",
  parameter string GSR              = "ENABLED"
) (
  input  logic A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  logic B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  logic C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  logic SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  logic CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  output logic P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
  output logic P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
  output logic P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output logic SIGNEDP
);

  // Synthesis maps a multiply to this form only. Any register, cascade or bypass
  // setting stops the run, because the model would silently compute the wrong value.
  initial
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE" ||
        REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D model: only the unregistered multiplier is modelled (%m)");

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  wire signed [18:0] a_extended = {SIGNEDA & a[17], a};
  wire signed [18:0] b_extended = {SIGNEDB & b[17], b};
  wire signed [37:0] product = a_extended * b_extended;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
          P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
          P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
  assign SIGNEDP = SIGNEDA | SIGNEDB;

  always @(SOURCEA or SOURCEB)
    if (SOURCEA === 1'b1 || SOURCEB === 1'b1)
      $error("MULT18X18D model: the shift inputs are not modelled (%m)");

endmodule
