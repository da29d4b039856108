// Receive 4-to-10 gearbox with comma search at every bit position.
module rx_gearbox
  import lane_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] bits,          // bit 3 is the earliest on the line
  input  logic       hunt,          // take the word boundary from the next comma
  output logic       char_valid,
  output logic [9:0] char_code,
  output logic       char_early,    // first bit of the character arrived one tick earlier
  output logic       locked_now,    // boundary taken from a comma this tick
  output logic [1:0] lock_offset,   // bit position of that comma in the history
  output logic       comma_plus,    // that comma left the disparity positive
  output logic       comma_slip     // a comma was seen off the word boundary
);

  logic [12:0] history;             // bit 0 is the newest
  logic [3:0]  comma_found;
  logic [3:0]  phase, phase_next;   // bits newer than the last boundary
  logic [3:0]  filled;
  logic [1:0]  hunt_offset;
  logic        emit;
  logic [1:0]  emit_offset;
  logic [11:0] emit_window;
  logic [3:0]  comma_now;

  always_ff @(posedge clk or posedge rst)
    if (rst) history <= '0;
    else     history <= {history[8:0], bits};

  // COMMA SEARCH
  // The two commas are complements, so a window holds one when its ten bits all
  // agree or all disagree with COMMA_MINUS. Three kept pieces of four bits make that
  // check in one LUT each, and they overlap in bits 3 and 6 to chain the result.
  (* keep *) logic [3:0] agree_low, agree_mid, agree_high;
  logic [9:0] window_xor [4];

  always_comb
    for (int k = 0; k < 4; k++) begin
      window_xor[k] = history[k +: 10] ^ COMMA_MINUS;
      agree_low[k]  = window_xor[k][3:0] == '0 || window_xor[k][3:0] == '1;
      agree_mid[k]  = window_xor[k][6:3] == '0 || window_xor[k][6:3] == '1;
      agree_high[k] = window_xor[k][9:6] == '0 || window_xor[k][9:6] == '1;
      comma_now[k]  = agree_low[k] && agree_mid[k] && agree_high[k];
    end

  always_comb begin
    hunt_offset = 2'd0;
    for (int k = 3; k >= 0; k--)
      if (comma_found[k]) hunt_offset = 2'(k);
  end

  // WORD PHASE
  assign filled = phase + 4'd4;

  always_comb begin
    if (hunt && comma_found != 4'b0000) begin
      emit       = 1'b0;
      phase_next = {2'b01, hunt_offset};
    end else if (filled >= 4'd10) begin
      emit       = 1'b1;
      phase_next = filled - 4'd10;
    end else begin
      emit       = 1'b0;
      phase_next = filled;
    end
  end

  assign emit_offset = 2'(filled - 4'd10);

  // The offset is odd or even for a whole run between word locks, so the
  // character select is two 2:1 steps instead of one 4:1 step.
  assign emit_window = emit_offset[0] ? history[12:1] : history[11:0];

  // Copy outputs are left open because the phase feeds one local tree
  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg #(.WIDTH(4), .ALWAYS_LOAD(1'b1)) word_phase (
    .clk, .rst, .load(1'b1), .d(phase_next), .q(phase), .q_copy());
  /* verilator lint_on PINCONNECTEMPTY */

  // OUTPUT REGISTERS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      comma_found   <= '0;
      char_valid    <= 1'b0;
      char_code     <= '0;
      char_early    <= 1'b0;
      locked_now    <= 1'b0;
      lock_offset   <= '0;
      comma_plus    <= 1'b0;
      comma_slip    <= 1'b0;
    end else begin
      comma_found <= comma_now;
      char_valid  <= emit;
      if (emit) begin
        char_code  <= emit_offset[1] ? emit_window[11:2] : emit_window[9:0];
        char_early <= emit_offset == 2'd3;
      end
      locked_now  <= hunt && comma_found != 4'b0000;
      lock_offset <= hunt_offset;
      // The two commas differ in their last bit, which has moved up four places since
      // the search. The polarity is only used in a tick that takes a boundary.
      comma_plus  <= !history[4 + 32'(hunt_offset)];
      comma_slip  <= comma_now != 4'b0000 && !(emit && comma_now[emit_offset]);
    end

endmodule
