// 8b/10b decoder with running disparity check, flags invalid codes and disparity errors.
module dec_8b10b (
  input  logic [9:0] code,      // bit 9 (bit a) received first
  input  logic       rd_in,
  output logic [7:0] data,
  output logic       k,
  output logic       code_err,  // valid at neither disparity, data is 0
  output logic       disp_err,  // valid only at the other disparity
  output logic       rd_out
);

  logic [13:0] info;

  dec_8b10b_table table_lookup (.code, .info);
  /* verilator lint_off PINCONNECTEMPTY */
  dec_8b10b_resolve resolve (.info, .rd_in, .data, .k, .comma(), .code_err, .disp_err, .rd_out);
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
