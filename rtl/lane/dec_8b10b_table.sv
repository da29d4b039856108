// 8b/10b decoder first stage: the decoded character and its validity at each disparity.
module dec_8b10b_table (
  input  logic [9:0]  code,   // bit 9 (bit a) received first
  output logic [13:0] info    // {data, k, comma, valid and disparity after at each disparity}
);

  logic a, b, c, d, e, i, f, g, h, j;

  assign {a, b, c, d, e, i, f, g, h, j} = code;

  // 6-BIT BLOCK
  // Every function of abcdei is written as a 4-input function of two kept parts,
  // each a function of four of the bits, and of the other two bits, so every piece
  // is one LUT. Synthesis from the code tables took about three times as many. The
  // split was found by a search over the 5B/6B table with the unused codes left
  // free, and tb_codec checks the decoder on all 2048 inputs.
  logic [4:0] x;                          // EDCBA, 28 for K28
  logic       six_minus_ok, six_plus_ok;  // data or K28 block valid at each disparity
  logic       unbalanced, k28;
  logic       a7_minus, a7_plus, kx7;     // D.x.7 needs A7 after a negative or positive block
  (* keep *) logic [1:0] part0, part1, part2, part3, part4, part5, part6, part7;

  assign part0[0] = (d && c && b && !a) || (d && c && a && !b) || (d && b && a && !c) ||
                    (c && b && a && !d) || (c && !d && !b && !a) || (b && !d && !c && !a) ||
                    (a && !d && !c && !b);
  assign part0[1] = (d && c && !a) || (d && b && !c) || (d && a && !b) || (c && b && !d) ||
                    (c && a && !b) || (b && a && !c);
  assign six_minus_ok = (i && part0[1] && !part0[0]) || (e && part0[1] && !i) ||
                        (part0[0] && part0[1] && !e) || (i && e && part0[0] && !part0[1]);
  assign unbalanced = (i && e && part0[1]) || (!i && !part0[1]) || (!e && !part0[1]) ||
                      (i && part0[0] && !e) || (e && part0[0] && !i) || (!i && !e && !part0[0]);
  assign a7_minus = i && e && part0[0];
  assign kx7 = (e && part0[0] && part0[1]) || (!e && !part0[1]);

  assign part1[0] = (d && c && b && !a) || (d && c && a && !b) || (d && b && a && !c) ||
                    (d && !c && !b && !a) || (c && !d && !b && !a) || (b && !d && !c && !a) ||
                    (a && !d && !c && !b);
  assign part1[1] = (d && c && !a) || (d && b && !a) || (d && a && !b) || (c && b && !a) ||
                    (c && a && !b) || (b && a && !c);
  assign six_plus_ok = (i && part1[0] && !part1[1]) || (e && part1[0] && !part1[1]) ||
                       (part1[1] && !i && !e) || (part1[1] && !i && !part1[0]) ||
                       (part1[1] && !e && !part1[0]);
  assign a7_plus = part1[0] && !i && !e;

  assign part2[0] = d && c && !b && !a;
  assign part2[1] = b && a && !d && !c;
  assign k28 = (i && e && part2[0]) || (part2[1] && !i && !e);

  assign part3[0] = (e && d && c) || (i && c && !d) || (i && !e && !c) || (d && !i && !e) ||
                    (c && !e && !d);
  assign part3[1] = (c && !i && !e) || (c && !i && !d) || (c && !e && !d) || (i && e && !d && !c) ||
                    (i && d && !e && !c) || (e && d && !i && !c);
  assign x[4] = (b && a && !part3[0]) || (b && part3[1] && !part3[0]) ||
                (a && part3[1] && !part3[0]) || (part3[0] && !b && !a) ||
                (part3[0] && !b && !part3[1]) || (part3[0] && !a && !part3[1]);

  assign part4[0] = (i && e && d && !c) || (i && d && c && !e) || (i && !e && !d && !c) ||
                    (d && !i && !e && !c);
  assign part4[1] = (e && c) || (d && c) || (e && !i) || (c && !i);
  assign x[0] = (b && part4[0]) || (a && part4[1] && !part4[0]) || (!b && !a && !part4[1]) ||
                (!b && !part4[0] && !part4[1]);

  assign part5[0] = (i && e && c) || (i && d && c) || (i && !e && !d && !c) ||
                    (c && !i && !e && !d);
  assign part5[1] = (e && !i) || (d && !i);
  assign x[1] = (b && part5[1]) || (a && part5[0]) || (!a && !part5[0] && !part5[1]);

  assign part6[0] = (i && e && d) || (i && d && a) || (i && !e && !d && !a) || (d && !i && !e && !a) ||
                    (a && !i && !e && !d);
  assign part6[1] = (e && !i) || (a && !i) || (e && d && !a) || (e && a && !d);
  assign x[2] = (c && part6[1]) || (b && part6[0]) || (part6[0] && part6[1]) ||
                (!b && !part6[0] && !part6[1]);

  assign part7[0] = (i && a && !e) || (e && !i && !d) || (e && !d && !a);
  assign part7[1] = (i && a && !e) || (e && d && !i) || (d && !i && !a);
  assign x[3] = (c && b && part7[1]) || (c && !b && !part7[0]) || (b && !c && !part7[0]) ||
                (part7[1] && !c && !b);

  // 4-BIT BLOCK
  // y is 7 for both .7 codes. K28.y uses the codes of D.x.y, with y complemented where
  // the code is balanced and the block before it is 110000.
  logic [2:0] y;
  logic       primary_minus, primary_plus;   // code other than .7 valid after each disparity
  logic       seven_minus, seven_plus;       // primary .7 code
  logic       alternate_minus, alternate_plus;
  logic       swap, four_heavy, four_unbalanced;

  always_comb begin
    {y, primary_minus, primary_plus, swap} = {3'd7, 3'b000};
    case ({f, g, h, j})
      4'b1011: {y, primary_minus} = {3'd0, 1'b1};
      4'b0100: {y, primary_plus}  = {3'd0, 1'b1};
      4'b1001: {y, primary_minus, primary_plus, swap} = {3'd1, 3'b111};
      4'b0101: {y, primary_minus, primary_plus, swap} = {3'd2, 3'b111};
      4'b1100: {y, primary_minus} = {3'd3, 1'b1};
      4'b0011: {y, primary_plus}  = {3'd3, 1'b1};
      4'b1101: {y, primary_minus} = {3'd4, 1'b1};
      4'b0010: {y, primary_plus}  = {3'd4, 1'b1};
      4'b1010: {y, primary_minus, primary_plus, swap} = {3'd5, 3'b111};
      4'b0110: {y, primary_minus, primary_plus, swap} = {3'd6, 3'b111};
      default: ;
    endcase
  end

  assign seven_minus     = {f, g, h, j} == 4'b1110;
  assign seven_plus      = {f, g, h, j} == 4'b0001;
  assign alternate_minus = {f, g, h, j} == 4'b0111;
  assign alternate_plus  = {f, g, h, j} == 4'b1000;
  assign four_heavy      = (3'(f) + 3'(g) + 3'(h) + 3'(j)) > 3'd2;
  assign four_unbalanced = (3'(f) + 3'(g) + 3'(h) + 3'(j)) != 3'd2;

  // WHOLE CODE AT EACH DISPARITY
  // A valid 6-bit block flips the disparity exactly when it is unbalanced, so mid,
  // the disparity after it, is the disparity before it xor unbalanced.
  function automatic logic four_valid(input logic mid, input logic [6:0] flags);
    logic primary, seven, alternate, needs_alternate, k28_code, kx7_code, a7_minus_code, a7_plus_code;
    {k28_code, kx7_code, a7_minus_code, a7_plus_code, primary, seven, alternate} = flags;
    needs_alternate = mid ? a7_plus_code : a7_minus_code;
    return primary || (seven && !k28_code && !needs_alternate)
        || (alternate && (k28_code || needs_alternate || kx7_code));
  endfunction

  logic valid_minus, valid_plus, after_minus, after_plus;
  logic mid_minus, mid_plus;

  assign mid_minus   = unbalanced;
  assign mid_plus    = !unbalanced;
  assign valid_minus = six_minus_ok && four_valid(mid_minus, {k28, kx7, a7_minus, a7_plus,
                         mid_minus ? primary_plus : primary_minus, mid_minus ? seven_plus : seven_minus,
                         mid_minus ? alternate_plus : alternate_minus});
  assign valid_plus  = six_plus_ok && four_valid(mid_plus, {k28, kx7, a7_minus, a7_plus,
                         mid_plus ? primary_plus : primary_minus, mid_plus ? seven_plus : seven_minus,
                         mid_plus ? alternate_plus : alternate_minus});
  assign after_minus = four_unbalanced ? four_heavy : mid_minus;
  assign after_plus  = four_unbalanced ? four_heavy : mid_plus;

  // DECODED CHARACTER
  // A code valid at one disparity only decodes to the same character at either.
  logic [7:0] data;
  logic       k, comma;

  assign data  = {(k28 && a && swap) ? ~y : y, x};
  assign k     = k28 || ((alternate_minus || alternate_plus) && kx7);
  assign comma = k28 && data[7:5] == 3'd5;

  assign info = {data, k, comma, valid_minus, valid_plus, after_minus, after_plus};

endmodule
