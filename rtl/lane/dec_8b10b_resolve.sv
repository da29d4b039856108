// 8b/10b decoder second stage: disparity check against the running disparity.
module dec_8b10b_resolve (
  input  logic [13:0] info,
  input  logic        rd_in,
  output logic [7:0]  data,
  output logic        k,
  output logic        comma,     // K28.5
  output logic        code_err,
  output logic        disp_err,
  output logic        rd_out
);

  logic valid_minus, valid_plus, after_minus, after_plus;

  assign {valid_minus, valid_plus, after_minus, after_plus} = info[3:0];

  // A code valid only at the other disparity is decoded there
  assign code_err = !valid_minus && !valid_plus;
  assign disp_err = rd_in ? !valid_plus && valid_minus : !valid_minus && valid_plus;
  assign data     = code_err ? 8'h00 : info[13:6];
  assign k        = !code_err && info[5];
  assign comma    = !code_err && info[4];

  always_comb
    if (code_err)                 rd_out = rd_in;
    else if (rd_in && valid_plus) rd_out = after_plus;
    else if (rd_in)               rd_out = after_minus;
    else if (valid_minus)         rd_out = after_minus;
    else                          rd_out = after_plus;

endmodule
