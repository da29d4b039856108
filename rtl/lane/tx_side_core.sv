// Transmit side logic: frame counter, page pick, header and four lane encoders.
module tx_side_core
  import lane_pkg::*;
#(
  parameter int FIRST_LANE = 0,
  // Frame start, in lane ticks after the reference strobe, modulo 60. The strobe
  // comes 9 ticks after the first bit of the input K28.5 at the pin and the first
  // stub bit (processing tick 0) 15 ticks after it, so 6 ticks after the strobe.
  // The page is published by processing tick 269, 403.5 lane ticks later, and is
  // picked 5 ticks before count 0, so count 0 must fall at least 6 + 403.5 + 5 =
  // 414.5 ticks after the strobe, which is 54.5 modulo 60. One tick more is kept
  // for the page count's synchronizer input, which runs from the control regions
  // to the lane columns. The top level takes STROBE_TICKS less, because its strobe
  // paths are that many ticks long.
  parameter int TX_FRAME_OFFSET = 56
) (
  input  logic            sclk,
  input  logic            lane_rst,
  output logic [3:0]      out_bits [4],   // bit 3 is sent first
  input  logic [9:0]      lane_time,
  input  logic            ref_strobe,
  input  logic            ref_orbit,      // ref_strobe after an orbit marker frame, own side's lanes only
  input  logic            peer_mark,      // other side's mark through strobe_sync
  input  logic            peer_loaded,    // other side loaded, synchronized
  output logic            mark,
  input  logic            fb_clk,         // processing clock of the page write port
  input  logic            fb_we,
  input  logic [3:0]      fb_waddr,
  input  logic [23:0]     fb_wdata [8],
  input  logic [63:0]     fb_crc [2],
  input  logic [31:0]     fb_fields [2],
  input  logic [1:0]      fb_seq,
  output logic            aligned,
  output logic            mismatch_pulse,
  output logic [9:0]      stamp_held,     // stamp of the latest valid frame
  output logic            stamp_toggle
);

  // The first payload bit leaves the pin 21 ticks after the tick in which the header
  // is loaded: four ticks to the frame start, 15 ticks to its 4-bit group, one tick
  // into ODDRX2F and one tick more before ODDRX2F drives it.
  localparam int STAMP_LEAD = 21;

  localparam int LOAD_COUNT = (61 - TX_FRAME_OFFSET % 60) % 60;
  localparam int EXPECTED   = (LOAD_COUNT + 59) % 60;       // count in the strobe tick
  localparam int WINDOW_LOW  = (EXPECTED + 59) % 60;
  localparam int WINDOW_HIGH = (EXPECTED + 1) % 60;
  localparam int PICK_COUNT   = 55;
  localparam int HEADER_COUNT = 56;
  // The mark reaches the other side STROBE_TICKS later, at its expected count
  localparam int MARK_COUNT   = (EXPECTED + 60 - STROBE_TICKS) % 60;

  // PROTECTED FRAME COUNTER
  logic [5:0] count;
  logic [2:0] phase;                // count modulo 5, for the character schedule
  logic       loaded;
  logic       started;              // lanes on, from the tick before the first count 0 after a load
  logic       seen, heard, window, window_end, hit, mismatch;
  logic       strobe, reload, loading;

  // An unloaded side follows the other side's counter whenever that one is loaded,
  // so a side coming out of its own reset keeps the frame timing it had.
  assign strobe = !loaded && peer_loaded ? peer_mark : ref_strobe;

  // The frame period flags are kept in the copies, because one upset of a single
  // flag in a mismatch frame delayed a due reload past its orbit marker. Each copy
  // steps from its own voter inside its kept hierarchy, so the region rule keeps
  // its next-state logic in the copy's lane column. Stepped outside the hierarchy,
  // the logic was placed beside the columns and reached each copy through a
  // buffer LUT (6.80 ns in the columns).
  logic [16:0] frame_voted;          // copy a's vote

  /* verilator lint_off PINCONNECTEMPTY */
  if (1) begin : frame_state
    logic [16:0] reg_a, reg_b, reg_c;

    tx_frame_copy #(.LOAD_COUNT(LOAD_COUNT), .EXPECTED(EXPECTED), .WINDOW_LOW(WINDOW_LOW)) copy_a (
      .clk(sclk), .rst(lane_rst), .ref_strobe, .ref_orbit, .peer_mark, .peer_loaded, .peer_1(reg_b),
      .peer_2(reg_c), .q(reg_a), .voted(frame_voted));
    tx_frame_copy #(.LOAD_COUNT(LOAD_COUNT), .EXPECTED(EXPECTED), .WINDOW_LOW(WINDOW_LOW)) copy_b (
      .clk(sclk), .rst(lane_rst), .ref_strobe, .ref_orbit, .peer_mark, .peer_loaded, .peer_1(reg_c),
      .peer_2(reg_a), .q(reg_b), .voted());
    tx_frame_copy #(.LOAD_COUNT(LOAD_COUNT), .EXPECTED(EXPECTED), .WINDOW_LOW(WINDOW_LOW)) copy_c (
      .clk(sclk), .rst(lane_rst), .ref_strobe, .ref_orbit, .peer_mark, .peer_loaded, .peer_1(reg_a),
      .peer_2(reg_b), .q(reg_c), .voted());
  end
  /* verilator lint_on PINCONNECTEMPTY */

  assign {phase, window, window_end, seen, heard, started, count, loaded} = frame_voted[16:2];
  assign reload = loaded && frame_voted[1:0] == 2'd3
                  && (ref_orbit || (peer_loaded && peer_mark && !window));
  assign loading = (!loaded && strobe) || reload;

  // A frame period without any strobe holds the count of misses
  assign hit      = seen || strobe;
  assign mismatch = loaded && window_end && !hit && (heard || strobe);

  always_ff @(posedge sclk or posedge lane_rst)
    if (lane_rst) mismatch_pulse <= 1'b0;
    else          mismatch_pulse <= mismatch;

  // LINE ENABLE
  // A side leaving its own reset while the other side is loaded holds its lanes low, as
  // in the reset, until the first frame on the other side's timing. Its counter runs
  // from the reset value until the load, and the load splices the character stream,
  // which can put a K28.5 off the frame boundary on the line. A far-end receiver that
  // lost its alignment in the reset takes that comma and then misses the next two
  // frames. With neither side loaded (power-up, clock switch) the lanes carry the
  // invalid frames of the free-running count.
  logic line_enable;

  assign line_enable = started || !peer_loaded;

  assign aligned = loaded;
  assign mark    = loaded && count == 6'(MARK_COUNT);

  // PAGE PICK
  // The page count and the count of the last pick carry from one frame to the
  // next, so they are triplicated. page and usable serve the frame in flight.
  logic [1:0] seq_sync, seq_last;
  logic       primed, page, usable;
  logic       picking;              // count at PICK_COUNT, registered a tick ahead

  sync_tmr #(.WIDTH(2)) seq_crossing (
    .clk(sclk), .rst(lane_rst), .in_a(fb_seq), .in_b(fb_seq), .in_c(fb_seq), .q(seq_sync));

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg #(.WIDTH(3)) pick_state (
    .clk(sclk), .rst(lane_rst), .load(count == 6'(PICK_COUNT)), .d({seq_sync, 1'b1}),
    .q({seq_last, primed}), .q_copy());
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge sclk or posedge lane_rst)
    if (lane_rst) begin
      page   <= 1'b0;
      usable <= 1'b0;
    end else if (picking) begin
      usable <= primed && loaded && seq_sync != seq_last;
      page   <= !(seq_sync[1] ^ seq_sync[0]);   // newest completed page
    end

  // HEADER
  logic [27:0] fields;              // fields word without its four zero bits
  logic [31:0] header;
  logic [7:0]  header_crc, header_crc_advanced;
  logic [9:0]  stamp;
  logic        header_tick;         // count at HEADER_COUNT, registered a tick ahead

  assign fields = fb_fields[page][31:4];
  // An event whose reference lane frame was refused has no start time, so it
  // carries stamp 0.
  assign stamp  = fb_fields[page][0] ? 10'd0 : lane_time + 10'(STAMP_LEAD) - fields[9:0];

  // The header and stamp loads take their enable from a register, because it
  // reaches every lane and the voted count should not. It is decoded from the
  // count before the step and the load condition, because through copy a's next
  // count it was among the longest lane paths of the side.
  always_ff @(posedge sclk or posedge lane_rst)
    if (lane_rst) header_tick <= 1'b0;
    else          header_tick <= loading ? LOAD_COUNT == HEADER_COUNT : count == 6'(HEADER_COUNT - 1);

  always_ff @(posedge sclk or posedge lane_rst)
    if (lane_rst) begin
      header              <= '0;
      header_crc          <= '0;
      header_crc_advanced <= '0;
    end else begin
      if (header_tick)
        header <= usable ? {fields[27:10], stamp, 4'd0} : 32'd0;
      header_crc          <= crc8_word(header);
      header_crc_advanced <= crc8_zeros(header_crc, 144);
    end

  // LATENCY REPORT
  // The processing domain takes the held stamp once the toggle has crossed. Neither has a
  // reset, because a cleared toggle would pass a false report.
  initial begin
    stamp_held   = '0;
    stamp_toggle = 1'b0;
  end

  always_ff @(posedge sclk)
    if (header_tick && usable) begin
      stamp_held   <= stamp;
      stamp_toggle <= !stamp_toggle;
    end

  // CHARACTER SCHEDULE
  // Two characters every five ticks: the even one is encoded when count mod 5 is 3
  // and the odd one when it is 0, each four ticks after its byte select.
  function automatic logic [5:0] char_at(input int tick);
    if (tick % 5 == 3) return {1'b1, 5'((2 * (tick / 5) + 2) % 24)};
    if (tick % 5 == 0) return {1'b1, 5'(2 * (tick / 5) + 1)};
    return 6'd0;
  endfunction

  logic [5:0]  upcoming;
  logic        sel_k, sel_crc;
  logic [3:0]  sel_header;
  logic        enc_now, enc_even;
  logic [4:0]  gear;

  // The schedule is spelled out per count value, so it maps to small truth tables.
  // The encoder and gearbox strobes are registered from the count of the tick before,
  // which is wrong for one tick only when the counter is loaded. They depend on the
  // count modulo 5 alone, so they are taken from the phase kept beside the count.
  // Decoded from the voted count, they shared the read plan's LUTs and were the
  // longest lane path of the side (5.93 ns in the columns).
  logic       enc_now_next, enc_even_next;
  logic [4:0] gear_next;

  always_comb begin
    upcoming = 6'd0;
    for (int t = 0; t < 60; t++)
      if (count == 6'(t)) upcoming = char_at((t + 4) % 60);
  end

  always_comb begin
    enc_now_next  = 1'b0;
    enc_even_next = 1'b0;
    gear_next     = 5'd0;
    for (int p = 0; p < 5; p++)
      if (phase == 3'(p)) begin
        enc_now_next  = (p + 1) % 5 == 0 || (p + 1) % 5 == 3;
        enc_even_next = (p + 1) % 5 == 3;
        gear_next     = 5'(1 << ((p + 2) % 5));
      end
  end

  always_ff @(posedge sclk or posedge lane_rst)
    if (lane_rst) begin
      enc_now  <= 1'b0;
      enc_even <= 1'b0;
      gear     <= 5'd0;
    end else begin
      enc_now  <= enc_now_next;
      enc_even <= enc_even_next;
      gear     <= gear_next;
    end

  always_ff @(posedge sclk or posedge lane_rst)
    if (lane_rst) begin
      sel_k       <= 1'b0;
      sel_crc     <= 1'b0;
      sel_header  <= '0;
    end else begin
      sel_k   <= upcoming[5] && upcoming[4:0] == 5'd0;
      sel_crc <= upcoming[5] && upcoming[4:0] == 5'd5;
      for (int h = 0; h < 4; h++)
        sel_header[h] <= upcoming[5] && upcoming[4:0] == 5'(h + 1);
    end

  // PAYLOAD PAGES
  // Block RAM r holds bytes r, r + 3 and so on up to r + 15 of the side's four
  // lanes, one word per chunk at address {page, chunk}, the first lane on top.
  // A RAM that is not read in a tick clears its read register, so a lane takes
  // the OR of the three words. The RAM output is too slow for the OR in the
  // same tick, so the words are registered once more and the read is issued a
  // tick ahead of the other selects. Its RAM and chunk are planned one further
  // tick ahead from the count, and a counter load in between replaces the plan.
  function automatic logic [5:0] read_plan(input int tick);   // {chunk, one-hot RAM}
    logic [5:0] char;
    int         index;
    char  = char_at(tick % 60);
    index = int'(char[4:0]) - 6;
    if (char[5] && index >= 0) return {3'(index / 3), 3'(1 << (index % 3))};
    return 6'd0;
  endfunction

  localparam logic [5:0] LOAD_PLAN = read_plan(LOAD_COUNT + 4);

  logic [5:0] plan, plan_q, read;

  always_comb begin
    plan = read_plan(LOAD_COUNT + 5);
    if (!loading) begin
      plan = '0;
      for (int t = 0; t < 60; t++)
        if (count == 6'(t)) plan = read_plan(t + 6);
    end
  end

  always_ff @(posedge sclk or posedge lane_rst)
    if (lane_rst) begin
      plan_q  <= '0;
      picking <= 1'b0;
    end else begin
      plan_q  <= plan;
      picking <= loading ? LOAD_COUNT == PICK_COUNT : count == 6'(PICK_COUNT - 1);
    end

  // A load in the pick tick finds the side not loaded, so that pick is unusable.
  assign read = !usable || (loading && picking) ? 6'd0 : loading ? LOAD_PLAN : plan_q;

  logic [31:0] ram_word [3];
  logic [31:0] page_word [3];

  for (genvar r = 0; r < 3; r++) begin : payload_ram
    logic [31:0] write_word;

    for (genvar l = 0; l < 4; l++) begin : lane_byte
      assign write_word[31 - 8 * l -: 8] = fb_wdata[FIRST_LANE + l][23 - 8 * r -: 8];
    end

    ram_dual_clock #(.WIDTH(32), .DEPTH(16)) memory (
      .wclk(fb_clk), .we(fb_we), .waddr(fb_waddr), .wdata(write_word),
      .rclk(sclk), .rclear(!read[r]), .raddr({page, read[5:3]}), .rdata(ram_word[r]));

    always_ff @(posedge sclk or posedge lane_rst)
      if (lane_rst) page_word[r] <= '0;
      else          page_word[r] <= ram_word[r];
  end

  // LANES
  for (genvar l = 0; l < 4; l++) begin : lane
    localparam int NUMBER = FIRST_LANE + l;
    logic [7:0] payload [3];
    logic [7:0] payload_crc [2];

    for (genvar r = 0; r < 3; r++) begin : ram_byte
      assign payload[r] = page_word[r][31 - 8 * l -: 8];
    end

    for (genvar p = 0; p < 2; p++) begin : page_crc
      assign payload_crc[p] = fb_crc[p][8 * NUMBER +: 8];
    end

    tx_lane #(.LANE(NUMBER)) encoder (
      .clk(sclk), .rst(lane_rst), .payload, .payload_crc, .header, .sel_header,
      .sel_crc, .sel_k, .header_crc(header_crc_advanced), .crc_page(page), .crc_usable(usable),
      .enc_now, .enc_even, .gear, .line_enable, .out_bits(out_bits[l]));
  end

endmodule
