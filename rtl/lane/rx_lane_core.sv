// Receive lane logic behind the input gearing: word alignment, decode and framing.
// The hierarchy is kept so that every cell named after a lane is that lane's own:
// the placement keeps each lane's logic beside its copies (flow/regions.py), and
// after flattening, synthesis had named two LUTs of the right transmit side after
// a left framer's net.
(* keep_hierarchy *)
module rx_lane_core #(
  parameter int TAP_STEP    = 4,
  parameter int DWELL_CHARS = 48
) (
  input  logic        sclk,
  input  logic        lane_rst,
  input  logic [3:0]  bits,          // bit 3 is the earliest on the line
  input  logic [9:0]  lane_time,
  input  logic        proc_clk,
  input  logic        proc_rst,
  output logic [1:0]  mb_seq,
  output logic [13:0] mb_head,
  input  logic [3:0]  mb_raddr,
  output logic [51:0] mb_rdata,
  output logic        aligned,
  output logic        frame_strobe,
  output logic        error_pulse,
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction
);

  // Pin to framer, in lane ticks: input gearing 1, history 1, character 1, two decode
  // stages, plus 2 for the age of the first bit inside the history (3 when char_early is set).
  localparam int RX_DEPTH = 7;

  logic       hunt;
  logic       char_valid, char_early;
  logic [9:0] char_code;
  logic       locked_now, comma_plus, comma_slip;
  logic [1:0] lock_offset;
  logic       comma_decoded, frame_good, frame_bad;

  rx_gearbox gearbox (
    .clk(sclk), .rst(lane_rst), .bits, .hunt, .char_valid, .char_code, .char_early,
    .locked_now, .lock_offset, .comma_plus, .comma_slip);

  // DECODE
  // The first stage decodes the character and its validity at both disparities, so
  // the second stage only picks by the running disparity.
  logic [13:0] code_info, info;
  logic        info_valid, info_early, info_locked, info_plus;
  logic [1:0]  info_offset;
  logic        disparity;
  logic [7:0]  code_data;
  logic        code_k, code_comma, code_err, disp_err, disparity_next;
  logic        dec_valid, dec_k, dec_comma, dec_error, dec_early;
  logic [7:0]  dec_data;

  dec_8b10b_table lookup (.code(char_code), .info(code_info));

  always_ff @(posedge sclk or posedge lane_rst)
    if (lane_rst) begin
      info_valid  <= 1'b0;
      info_locked <= 1'b0;
    end else begin
      info_valid  <= char_valid;
      info_locked <= locked_now;
    end

  // Decoder data is only read with its valid flag, so it carries no reset
  always_ff @(posedge sclk) begin
    info        <= code_info;
    info_early  <= char_early;
    info_plus   <= comma_plus;
    info_offset <= lock_offset;
  end

  dec_8b10b_resolve resolve (
    .info, .rd_in(disparity), .data(code_data), .k(code_k), .comma(code_comma), .code_err, .disp_err,
    .rd_out(disparity_next));

  // The disparity is taken from the comma at word lock
  always_ff @(posedge sclk or posedge lane_rst)
    if (lane_rst) begin
      disparity <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= info_valid;
      if (info_locked)     disparity <= info_plus;
      else if (info_valid) disparity <= disparity_next;
    end

  // A wrong-disparity K28.5 is not an error because either version marks the frame start
  always_ff @(posedge sclk)
    if (info_valid) begin
      dec_data  <= code_data;
      dec_k     <= code_k;
      dec_comma <= code_comma;
      dec_error <= code_err || (disp_err && !code_comma);
      dec_early <= info_early;
    end

  rx_align #(.TAP_STEP(TAP_STEP), .DWELL_CHARS(DWELL_CHARS)) align (
    .clk(sclk), .rst(lane_rst), .locked_now(info_locked), .lock_offset(info_offset),
    .char_valid(dec_valid), .char_error(dec_error),
    .comma_slip, .comma_decoded, .frame_good, .frame_bad, .hunt, .locked(aligned),
    .delay_loadn, .delay_move, .delay_direction);

  // The framer sees the lock one tick late, which keeps the voter off its paths. Only
  // the registered advance takes the voted lock in the tick before.
  logic framer_locked;

  always_ff @(posedge sclk or posedge lane_rst)
    if (lane_rst) framer_locked <= 1'b0;
    else          framer_locked <= aligned;

  rx_framer #(.RX_DEPTH(RX_DEPTH)) framer (
    .clk(sclk), .rst(lane_rst), .locked(framer_locked), .locked_next(aligned), .dec_valid, .dec_data, .dec_k,
    .dec_comma, .dec_error, .dec_early, .dec_valid_next(info_valid), .dec_comma_next(code_comma), .lane_time,
    .proc_clk, .proc_rst, .mb_seq, .mb_head, .mb_raddr, .mb_rdata, .frame_strobe, .error_pulse, .comma_decoded,
    .frame_good, .frame_bad);

endmodule
