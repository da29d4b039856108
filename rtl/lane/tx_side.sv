// Transmit side of four lanes with their output gearing.
module tx_side #(
  parameter int FIRST_LANE      = 0,
  parameter int TX_FRAME_OFFSET = 56
) (
  input  logic            eclk,
  input  logic            sclk,
  input  logic            lane_rst,
  output logic [3:0]      serial_out,
  input  logic [9:0]      lane_time,
  input  logic            ref_strobe,
  input  logic            ref_orbit,
  input  logic            peer_mark,
  input  logic            peer_loaded,
  output logic            mark,
  input  logic            fb_clk,
  input  logic            fb_we,
  input  logic [3:0]      fb_waddr,
  input  logic [23:0]     fb_wdata [8],
  input  logic [63:0]     fb_crc [2],
  input  logic [31:0]     fb_fields [2],
  input  logic [1:0]      fb_seq,
  output logic            aligned,
  output logic            mismatch_pulse,
  output logic [9:0]      stamp_held,
  output logic            stamp_toggle
);

  logic [3:0] out_bits [4];

  tx_side_core #(.FIRST_LANE(FIRST_LANE), .TX_FRAME_OFFSET(TX_FRAME_OFFSET)) core (
    .sclk, .lane_rst, .out_bits, .lane_time, .ref_strobe, .ref_orbit, .peer_mark, .peer_loaded, .mark, .fb_clk, .fb_we, .fb_waddr, .fb_wdata,
    .fb_crc, .fb_fields, .fb_seq, .aligned, .mismatch_pulse, .stamp_held, .stamp_toggle);

  // OUTPUT GEARING
  for (genvar l = 0; l < 4; l++) begin : lane
    ODDRX2F output_gearing (
      .D0(out_bits[l][3]), .D1(out_bits[l][2]), .D2(out_bits[l][1]), .D3(out_bits[l][0]),
      .SCLK(sclk), .ECLK(eclk), .RST(lane_rst), .Q(serial_out[l]));
  end

endmodule
