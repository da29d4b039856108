// One transmit lane: character byte select, 8b/10b encoder and 10-to-4 gearbox.
module tx_lane
  import lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   payload [3],       // byte of each page RAM, zero unless read
  input  logic [7:0]   payload_crc [2],
  input  logic [31:0]  header,            // bytes 1 to 4 with the lane number field at 0
  input  logic [3:0]   sel_header,
  input  logic         sel_crc,
  input  logic         sel_k,
  input  logic [7:0]   header_crc,        // header CRC advanced over the payload bits
  input  logic         crc_page,
  input  logic         crc_usable,
  input  logic         enc_now,
  input  logic         enc_even,
  input  logic [4:0]   gear,              // one-hot position in the five-tick pattern
  input  logic         line_enable,       // low holds the line low
  output logic [3:0]   out_bits           // bit 3 is sent first
);

  localparam logic [31:0] LANE_FIELD = 32'(LANE) << 1;
  localparam logic [7:0]  LANE_CRC   = crc8_zeros(crc8_word(LANE_FIELD), 144);

  logic [7:0] crc;
  logic [7:0] byte_next, byte_q;
  logic       k_q;
  logic       disparity;
  logic [9:0] code_minus, code_plus, even_code, odd_code;
  logic       after_minus, after_plus;

  // LANE CRC
  always_ff @(posedge clk or posedge rst)
    if (rst) crc <= '0;
    else     crc <= header_crc ^ LANE_CRC ^ (crc_usable ? payload_crc[crc_page] : 8'h00);

  // BYTE SELECT
  // The header, CRC and comma terms go in pairs of two per LUT. The payload RAMs
  // give zero when they are not read, so their words are only ORed in.
  (* keep *) logic [7:0] pair [3];

  always_comb begin
    for (int h = 0; h < 2; h++)
      pair[h] = ({8{sel_header[2 * h]}} & (header[31 - 16 * h -: 8] | LANE_FIELD[31 - 16 * h -: 8]))
              | ({8{sel_header[2 * h + 1]}} & (header[23 - 16 * h -: 8] | LANE_FIELD[23 - 16 * h -: 8]));
    pair[2] = ({8{sel_crc}} & crc) | (sel_k ? K28_5 : 8'h00);
    byte_next = pair[0] | pair[1] | pair[2];
    for (int r = 0; r < 3; r++) byte_next |= payload[r];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      byte_q <= '0;
      k_q    <= 1'b0;
    end else begin
      byte_q <= byte_next;
      k_q    <= sel_k;
    end

  // ENCODE
  // Both disparity versions are encoded in two registered steps, the 6-bit block and
  // then the 4-bit block, so the disparity loop is a single multiplexer. K28.5 is the
  // only control character sent, which makes the K28 block D.28 with bit i set and
  // its 4-bit block 0101 or 1010. The disparity after the 6-bit block is always the
  // opposite for the two versions.
  logic [5:0] six_minus_q;
  logic       alternates_q, mid_minus_q;
  logic [2:0] y_q;
  logic       k_block_q, a7_after_minus_q, a7_after_plus_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      six_minus_q      <= '0;
      alternates_q     <= 1'b0;
      mid_minus_q      <= 1'b0;
      y_q              <= '0;
      k_block_q        <= 1'b0;
      a7_after_minus_q <= 1'b0;
      a7_after_plus_q  <= 1'b0;
    end else begin
      six_minus_q      <= six_code(byte_q[4:0], 1'b0) | {5'd0, k_q};
      alternates_q     <= six_alternates(byte_q[4:0]) || k_q;
      mid_minus_q      <= after_six(six_code(byte_q[4:0], 1'b0), 1'b0) || k_q;
      y_q              <= byte_q[7:5];
      k_block_q        <= k_q;
      a7_after_minus_q <= byte_q[7:5] == 3'd7 && needs_a7(byte_q[4:0], 1'b0);
      a7_after_plus_q  <= byte_q[7:5] == 3'd7 && needs_a7(byte_q[4:0], 1'b1);
    end

  function automatic logic [3:0] four_block(input logic [2:0] y, input logic k, input logic mid,
                                            input logic a7_minus, input logic a7_plus);
    if (k)                             return mid ? 4'b1010 : 4'b0101;
    if (mid ? a7_plus : a7_minus)      return mid ? ~A7_MINUS : A7_MINUS;
    return four_code(y, mid);
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      code_minus  <= '0;
      code_plus   <= '0;
      after_minus <= 1'b0;
      after_plus  <= 1'b0;
    end else begin
      logic [3:0] four_m, four_p;
      four_m = four_block(y_q, k_block_q, mid_minus_q, a7_after_minus_q, a7_after_plus_q);
      four_p = four_block(y_q, k_block_q, !mid_minus_q, a7_after_minus_q, a7_after_plus_q);
      code_minus  <= {six_minus_q, four_m};
      code_plus   <= {six_minus_q ^ {6{alternates_q}}, four_p};
      after_minus <= after_four(four_m, mid_minus_q);
      after_plus  <= after_four(four_p, !mid_minus_q);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      disparity <= 1'b0;
      even_code <= '0;
      odd_code  <= '0;
    end else if (enc_now) begin
      disparity <= disparity ? after_plus : after_minus;
      if (enc_even) even_code <= disparity ? code_plus : code_minus;
      else          odd_code  <= disparity ? code_plus : code_minus;
    end

  // GEARBOX
  always_ff @(posedge clk or posedge rst)
    if (rst) out_bits <= '0;
    else
      out_bits <= {4{line_enable}}
                & (({4{gear[0]}} & even_code[9:6])
                 | ({4{gear[1]}} & even_code[5:2])
                 | ({4{gear[2]}} & {even_code[1:0], odd_code[9:8]})
                 | ({4{gear[3]}} & odd_code[7:4])
                 | ({4{gear[4]}} & odd_code[3:0]));

endmodule
