// Behavioural DP16KD for netlist simulation, in the x18 and x36 forms that synthesis maps to.
`timescale 1ps / 1fs
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off PROCASSINIT */
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter string REGMODE_A           = "NOREG",
  parameter string REGMODE_B           = "NOREG",
  parameter string RESETMODE           = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A          = "0b000",
  parameter string CSDECODE_B          = "0b000",
  parameter string WRITEMODE_A         = "NORMAL",
  parameter string WRITEMODE_B         = "NORMAL",
  parameter string CLKAMUX             = "CLKA",
  parameter string CLKBMUX             = "CLKB",
  parameter string GSR                 = "ENABLED",
  parameter string INIT_DATA           = "STATIC",
  parameter logic [319:0] INITVAL_00 = '0,
  parameter logic [319:0] INITVAL_01 = '0,
  parameter logic [319:0] INITVAL_02 = '0,
  parameter logic [319:0] INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0,
  parameter logic [319:0] INITVAL_05 = '0,
  parameter logic [319:0] INITVAL_06 = '0,
  parameter logic [319:0] INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0,
  parameter logic [319:0] INITVAL_09 = '0,
  parameter logic [319:0] INITVAL_0A = '0,
  parameter logic [319:0] INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0,
  parameter logic [319:0] INITVAL_0D = '0,
  parameter logic [319:0] INITVAL_0E = '0,
  parameter logic [319:0] INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0,
  parameter logic [319:0] INITVAL_11 = '0,
  parameter logic [319:0] INITVAL_12 = '0,
  parameter logic [319:0] INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0,
  parameter logic [319:0] INITVAL_15 = '0,
  parameter logic [319:0] INITVAL_16 = '0,
  parameter logic [319:0] INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0,
  parameter logic [319:0] INITVAL_19 = '0,
  parameter logic [319:0] INITVAL_1A = '0,
  parameter logic [319:0] INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0,
  parameter logic [319:0] INITVAL_1D = '0,
  parameter logic [319:0] INITVAL_1E = '0,
  parameter logic [319:0] INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0,
  parameter logic [319:0] INITVAL_21 = '0,
  parameter logic [319:0] INITVAL_22 = '0,
  parameter logic [319:0] INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0,
  parameter logic [319:0] INITVAL_25 = '0,
  parameter logic [319:0] INITVAL_26 = '0,
  parameter logic [319:0] INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0,
  parameter logic [319:0] INITVAL_29 = '0,
  parameter logic [319:0] INITVAL_2A = '0,
  parameter logic [319:0] INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0,
  parameter logic [319:0] INITVAL_2D = '0,
  parameter logic [319:0] INITVAL_2E = '0,
  parameter logic [319:0] INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0,
  parameter logic [319:0] INITVAL_31 = '0,
  parameter logic [319:0] INITVAL_32 = '0,
  parameter logic [319:0] INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0,
  parameter logic [319:0] INITVAL_35 = '0,
  parameter logic [319:0] INITVAL_36 = '0,
  parameter logic [319:0] INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0,
  parameter logic [319:0] INITVAL_39 = '0,
  parameter logic [319:0] INITVAL_3A = '0,
  parameter logic [319:0] INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0,
  parameter logic [319:0] INITVAL_3D = '0,
  parameter logic [319:0] INITVAL_3E = '0,
  parameter logic [319:0] INITVAL_3F = '0,
  parameter int    WID                 = 0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // SUPPORTED FORMS
  // Both ports x18 (true dual port), or x36 written on port A and read on port B. Output
  // registers, other widths and inverted clocks stop the run instead of simulating wrongly.
  localparam bit WIDE = (DATA_WIDTH_A == 36);

  initial begin
    if (!((DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) || (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)))
      $fatal(1, "DP16KD model: widths %0d and %0d are not modelled (%m)", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD model: output registers are not modelled (%m)");
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD model: clock inversion is not modelled (%m)");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD model: reset mode %s (%m)", RESETMODE);
  end

  // PORTS
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3,
                           ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3,
                           ADB2, ADB1, ADB0};
  wire        select_a  = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire        select_b  = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

  logic [17:0] out_a = '0;
  logic [17:0] out_b = '0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  function automatic logic [2:0] decode(string text);
    return {text[2] == "1", text[3] == "1", text[4] == "1"};
  endfunction

  // CONTENTS
  // Word k of the x18 view sits in bits 20*(k%16) upwards of INITVAL k/16, and an x36 word w
  // is the x18 words 2w (low half) and 2w+1.
  localparam logic [319:0] INITVAL [64] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F
  };

  logic [17:0] memory [1024];

  initial
    for (int k = 0; k < 1024; k++) memory[k] = INITVAL[k / 16][20 * (k % 16) +: 18];

  function automatic logic [17:0] merge(logic [17:0] old, logic [17:0] data, logic [1:0] enable);
    return {enable[1] ? data[17:9] : old[17:9], enable[0] ? data[8:0] : old[8:0]};
  endfunction

  // Reads see the contents before the writes of the same edge, on either port.
  task automatic access(input logic [9:0] word, input logic write, input logic [1:0] enable,
                        input logic [17:0] data, input string mode, inout logic [17:0] out);
    if (write) begin
      memory[word] <= merge(memory[word], data, enable);
      if (mode == "WRITETHROUGH") out = merge(memory[word], data, enable);
      else if (mode == "READBEFOREWRITE") out = memory[word];
    end else begin
      out = memory[word];
    end
  endtask

  wire reset_a = (RESETMODE == "ASYNC") && RSTA;
  wire reset_b = (RESETMODE == "ASYNC") && RSTB;

  // PORT A
  if (WIDE) begin : g_wide
    always @(posedge CLKA)
      if (select_a && CEA && WEA) begin
        if (address_a[0]) memory[{address_a[13:5], 1'b0}][8:0]  <= data_in_a[8:0];
        if (address_a[1]) memory[{address_a[13:5], 1'b0}][17:9] <= data_in_a[17:9];
        if (address_a[2]) memory[{address_a[13:5], 1'b1}][8:0]  <= data_in_b[8:0];
        if (address_a[3]) memory[{address_a[13:5], 1'b1}][17:9] <= data_in_b[17:9];
      end

    always @(posedge CLKB or posedge reset_b)
      if (reset_b) {out_b, out_a} <= '0;
      else if (select_b) begin
        if (RESETMODE == "SYNC" && RSTB) {out_b, out_a} <= '0;
        else if (CEB) {out_b, out_a} <= {memory[{address_b[13:5], 1'b1}], memory[{address_b[13:5], 1'b0}]};
      end

    always @(posedge CLKB)
      if (select_b && CEB && WEB === 1'b1)
        $error("DP16KD model: write on the read port of an x36 block (%m)");
  end else begin : g_narrow
    always @(posedge CLKA or posedge reset_a)
      if (reset_a) out_a <= '0;
      else if (select_a) begin
        logic [17:0] value;
        value = out_a;
        if (RESETMODE == "SYNC" && RSTA) value = '0;
        else if (CEA) access(address_a[13:4], WEA, address_a[1:0], data_in_a, WRITEMODE_A, value);
        out_a <= value;
      end

    always @(posedge CLKB or posedge reset_b)
      if (reset_b) out_b <= '0;
      else if (select_b) begin
        logic [17:0] value;
        value = out_b;
        if (RESETMODE == "SYNC" && RSTB) value = '0;
        else if (CEB) access(address_b[13:4], WEB, address_b[1:0], data_in_b, WRITEMODE_B, value);
        out_b <= value;
      end
  end

endmodule
