// Line code tables, CRC-8 helpers and lane constants shared by the receive and transmit sides.
package lane_pkg;

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [9:0] COMMA_MINUS = 10'b0011111010;  // sent at negative running disparity
  localparam logic [9:0] COMMA_PLUS  = 10'b1100000101;

  // 5B/6B AND 3B/4B TABLES
  // Codes are written abcdei and fghj with bit a first. Each function gives the code
  // for negative running disparity; the positive one is its complement when unbalanced.

  function automatic logic [5:0] six_minus(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;  5'd1:  return 6'b011101;  5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;  5'd4:  return 6'b110101;  5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;  5'd7:  return 6'b111000;  5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;  5'd10: return 6'b010101;  5'd11: return 6'b110100;
      5'd12: return 6'b001101;  5'd13: return 6'b101100;  5'd14: return 6'b011100;
      5'd15: return 6'b010111;  5'd16: return 6'b011011;  5'd17: return 6'b100011;
      5'd18: return 6'b010011;  5'd19: return 6'b110010;  5'd20: return 6'b001011;
      5'd21: return 6'b101010;  5'd22: return 6'b011010;  5'd23: return 6'b111010;
      5'd24: return 6'b110011;  5'd25: return 6'b100110;  5'd26: return 6'b010110;
      5'd27: return 6'b110110;  5'd28: return 6'b001110;  5'd29: return 6'b101110;
      5'd30: return 6'b011110;  default: return 6'b101011;
    endcase
  endfunction

  // Icarus miscounts $countones of a function result, so count through a variable
  function automatic int ones(input logic [5:0] value);
    int n;
    n = 0;
    for (int i = 0; i < 6; i++) n += int'(value[i]);
    return n;
  endfunction

  // D.07 is balanced but still alternates
  function automatic logic six_alternates(input logic [4:0] x);
    return (ones(six_minus(x)) != 3) || (x == 5'd7);
  endfunction

  function automatic logic [5:0] six_code(input logic [4:0] x, input logic rd);
    return (rd && six_alternates(x)) ? ~six_minus(x) : six_minus(x);
  endfunction

  function automatic logic [3:0] four_minus(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;  3'd1: return 4'b1001;  3'd2: return 4'b0101;
      3'd3: return 4'b1100;  3'd4: return 4'b1101;  3'd5: return 4'b1010;
      3'd6: return 4'b0110;  default: return 4'b1110;
    endcase
  endfunction

  function automatic logic [3:0] four_code(input logic [2:0] y, input logic rd);
    return (rd && (ones({2'b00, four_minus(y)}) != 2 || y == 3'd3)) ? ~four_minus(y) : four_minus(y);
  endfunction

  function automatic logic [3:0] k_four_minus(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;  3'd1: return 4'b0110;  3'd2: return 4'b1010;
      3'd3: return 4'b1100;  3'd4: return 4'b1101;  3'd5: return 4'b0101;
      3'd6: return 4'b1001;  default: return 4'b0111;
    endcase
  endfunction

  // LANE CROSSINGS
  // Lane ticks from a pulse into strobe_sync to its output while the two lane clocks are in phase
  localparam int STROBE_TICKS = 4;

  localparam logic [5:0] K28_SIX_MINUS = 6'b001111;
  localparam logic [3:0] A7_MINUS      = 4'b0111;

  // Alternate D.x.7 is used where the primary one would give a run of five
  function automatic logic needs_a7(input logic [4:0] x, input logic rd_after_six);
    return rd_after_six ? (x == 5'd11 || x == 5'd13 || x == 5'd14)
                        : (x == 5'd17 || x == 5'd18 || x == 5'd20);
  endfunction

  // Disparity after a block, spelled out per code so that it maps to a truth table
  function automatic logic after_six(input logic [5:0] six, input logic rd);
    logic result;
    result = rd;
    for (int v = 0; v < 64; v++)
      if (six == 6'(v) && ones(6'(v)) != 3) result = ones(6'(v)) > 3;
    return result;
  endfunction

  function automatic logic after_four(input logic [3:0] four, input logic rd);
    logic result;
    result = rd;
    for (int v = 0; v < 16; v++)
      if (four == 4'(v) && ones(6'(v)) != 2) result = ones(6'(v)) > 2;
    return result;
  endfunction

  // CRC-8, POLYNOMIAL 0x07, MSB FIRST

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--)
      c = {c[6:0], 1'b0} ^ ((c[7] ^ data[i]) ? 8'h07 : 8'h00);
    return c;
  endfunction

  function automatic logic [7:0] crc8_zeros(input logic [7:0] crc, input int bits);
    logic [7:0] c;
    c = crc;
    for (int i = 0; i < bits; i++)
      c = {c[6:0], 1'b0} ^ (c[7] ? 8'h07 : 8'h00);
    return c;
  endfunction

  function automatic logic [7:0] crc8_word(input logic [31:0] word);
    logic [7:0] c;
    c = 8'h00;
    for (int b = 3; b >= 0; b--)
      c = crc8_byte(c, word[8*b +: 8]);
    return c;
  endfunction

endpackage
