// Transmit side against its reference of commit fe97bf5, every output compared on every tick.
module tx_side_equiv #(
  parameter int FIRST_LANE      = 0,
  parameter int TX_FRAME_OFFSET = 52
) (
  input  logic           sclk,
  input  logic           lane_rst,
  input  logic [9:0]     lane_time,
  input  logic           ref_strobe,
  input  logic           ref_orbit,
  input  logic           peer_mark,
  input  logic           peer_loaded,
  input  logic           fb_we,
  input  logic [3:0]     fb_waddr,
  input  logic [191:0]   fb_wdata_bits,
  input  logic [127:0]   fb_crc_bits,
  input  logic [63:0]    fb_fields_bits,
  input  logic [1:0]     fb_seq
);

  logic [23:0] fb_wdata [8];
  logic [63:0] fb_crc [2];
  logic [31:0] fb_fields [2];

  for (genvar i = 0; i < 8; i++) begin : wdata_word
    assign fb_wdata[i] = fb_wdata_bits[24 * i +: 24];
  end

  for (genvar i = 0; i < 2; i++) begin : page_word
    assign fb_crc[i]    = fb_crc_bits[64 * i +: 64];
    assign fb_fields[i] = fb_fields_bits[32 * i +: 32];
  end

  // SIDES
  // The page RAMs are the flip-flop model of tx_side_equiv_ram.sv, written on
  // the lane clock, so that their words can be compared like any register.
  typedef struct packed {
    logic [15:0] out_bits;
    logic        mark;
    logic        aligned;
    logic        mismatch_pulse;
    logic [9:0]  stamp_held;
    logic        stamp_toggle;
  } outputs_t;

  outputs_t   side_out, reference_out;
  logic [3:0] side_bits [4], reference_bits [4];

  tx_side_core #(.FIRST_LANE(FIRST_LANE), .TX_FRAME_OFFSET(TX_FRAME_OFFSET)) side (
    .sclk, .lane_rst, .out_bits(side_bits), .lane_time, .ref_strobe, .ref_orbit, .peer_mark, .peer_loaded,
    .mark(side_out.mark), .fb_clk(sclk), .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields, .fb_seq,
    .aligned(side_out.aligned), .mismatch_pulse(side_out.mismatch_pulse), .stamp_held(side_out.stamp_held),
    .stamp_toggle(side_out.stamp_toggle));

  tx_side_core_reference #(.FIRST_LANE(FIRST_LANE), .TX_FRAME_OFFSET(TX_FRAME_OFFSET)) reference (
    .sclk, .lane_rst, .out_bits(reference_bits), .lane_time, .ref_strobe, .ref_orbit, .peer_mark,
    .peer_loaded, .mark(reference_out.mark), .fb_clk(sclk), .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields,
    .fb_seq, .aligned(reference_out.aligned), .mismatch_pulse(reference_out.mismatch_pulse),
    .stamp_held(reference_out.stamp_held), .stamp_toggle(reference_out.stamp_toggle));

  assign side_out.out_bits      = {side_bits[0], side_bits[1], side_bits[2], side_bits[3]};
  assign reference_out.out_bits = {reference_bits[0], reference_bits[1], reference_bits[2], reference_bits[3]};

  // INPUT ASSUMPTIONS
  // Reset in the first tick, every other input free
  logic started = 1'b0;

  always_ff @(posedge sclk) started <= 1'b1;

  always_comb begin
    if (!started) assume (lane_rst);
  end

  // EQUIVALENCE
  always_comb assert (side_out == reference_out);

  // INDUCTION INVARIANTS
  // Every register of the two sides agrees from the first tick on, and each
  // frame state copy holds the count modulo 5 as its phase, with the count
  // below 60. Together with the outputs this makes the comparison inductive.
  `define SAME(PATH) assert (side.PATH == reference.PATH);
  `define COPY(REG) \
    assert (side.frame_state.REG[13:0] == reference.frame_state.REG); \
    assert (reference.frame_state.REG[8:3] < 6'd60); \
    assert (side.frame_state.REG[16:14] == 3'(reference.frame_state.REG[8:3] % 6'd5));

  always_comb
    if (started) begin
      `COPY(reg_a)
      `COPY(reg_b)
      `COPY(reg_c)
      `SAME(pick_state.reg_a)
      `SAME(pick_state.reg_b)
      `SAME(pick_state.reg_c)
      `SAME(seq_crossing.sync_a.stage[0])
      `SAME(seq_crossing.sync_b.stage[0])
      `SAME(seq_crossing.sync_c.stage[0])
      `SAME(seq_crossing.chain_a)
      `SAME(seq_crossing.chain_b)
      `SAME(seq_crossing.chain_c)
      `SAME(page)
      `SAME(usable)
      `SAME(header_tick)
      `SAME(header)
      `SAME(header_crc)
      `SAME(header_crc_advanced)
      `SAME(enc_now)
      `SAME(enc_even)
      `SAME(gear)
      `SAME(sel_k)
      `SAME(sel_crc)
      `SAME(sel_header)
      `SAME(plan_q)
      `SAME(picking)
      `SAME(payload_ram[0].memory.words)
      `SAME(payload_ram[1].memory.words)
      `SAME(payload_ram[2].memory.words)
      `SAME(payload_ram[0].memory.rdata)
      `SAME(payload_ram[1].memory.rdata)
      `SAME(payload_ram[2].memory.rdata)
      `SAME(page_word[0])
      `SAME(page_word[1])
      `SAME(page_word[2])
    end

  for (genvar l = 0; l < 4; l++) begin : lane
    always_comb
      if (started) begin
        `SAME(lane[l].encoder.crc)
        `SAME(lane[l].encoder.byte_q)
        `SAME(lane[l].encoder.k_q)
        `SAME(lane[l].encoder.six_minus_q)
        `SAME(lane[l].encoder.alternates_q)
        `SAME(lane[l].encoder.mid_minus_q)
        `SAME(lane[l].encoder.y_q)
        `SAME(lane[l].encoder.k_block_q)
        `SAME(lane[l].encoder.a7_after_minus_q)
        `SAME(lane[l].encoder.a7_after_plus_q)
        `SAME(lane[l].encoder.code_minus)
        `SAME(lane[l].encoder.code_plus)
        `SAME(lane[l].encoder.after_minus)
        `SAME(lane[l].encoder.after_plus)
        `SAME(lane[l].encoder.disparity)
        `SAME(lane[l].encoder.even_code)
        `SAME(lane[l].encoder.odd_code)
      end
  end

  `undef SAME
  `undef COPY

endmodule
