// Track-trigger extender image: clocking, lanes, processing chain and control.
module extender_top
  import extender_pkg::*;
(
  input  logic [23:0] stub_in,
  output logic [7:0]  cand_out,
  input  logic        bx_clk,
  input  logic        xo_clk,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        board_rst_n,
  output logic [3:0]  status
);

  // CLOCKS
  logic proc_clk, eclk_left, sclk_left, eclk_right, sclk_right;
  logic xo_clk_buffered, bx_clk_buffered;
  logic pll_bx_lock, pll_xo_lock, edge_on_crystal, edge_switching;
  logic use_crystal, lane_realign;
  logic xo_rst;

  clock_generation clocks (
    .bx_clk, .xo_clk, .xo_rst, .use_crystal,
    .proc_clk, .eclk_left, .sclk_left, .eclk_right, .sclk_right,
    .xo_clk_buffered, .bx_clk_buffered, .pll_bx_lock, .pll_xo_lock,
    .edge_on_crystal, .edge_switching);

  // RESETS
  // The lanes stay in reset while the edge clock is switched and when the
  // monitor asks for realignment after the bunch clock returns.
  logic board_rst, proc_rst, proc_board_rst, left_rst, right_rst, spi_rst, spi_board_rst;
  logic proc_rst_request, left_rst_request, right_rst_request, spi_rst_request;
  logic proc_sync, proc_board_sync, left_sync, right_sync;

  assign board_rst         = !board_rst_n;
  assign proc_rst_request  = board_rst;
  assign left_rst_request  = board_rst || edge_switching || lane_realign;
  assign right_rst_request = board_rst || edge_switching || lane_realign;
  assign spi_rst_request   = board_rst;

  reset_sync xo_reset          (.clk(xo_clk_buffered), .async_rst(board_rst),         .rst(xo_rst));
  reset_sync proc_reset        (.clk(proc_clk),        .async_rst(proc_rst_request),  .rst(proc_sync));
  reset_sync proc_board_reset  (.clk(proc_clk),        .async_rst(board_rst),         .rst(proc_board_sync));
  reset_sync left_reset        (.clk(sclk_left),       .async_rst(left_rst_request),  .rst(left_sync));
  reset_sync right_reset       (.clk(sclk_right),      .async_rst(right_rst_request), .rst(right_sync));

  // Every reset of the processing and lane domains goes out on a global
  // network, because in the fabric their trees take routing that the engines
  // need: the processing reset has about 6,800 loads and the board reset of
  // that domain about 10,500 with it, the lane resets about 3,400 together.
  // Each synchronizer has its own buffer, because synthesis merges
  // synchronizers with the same clock and request, and a buffer on only one
  // of them would then leave the merged net in the fabric.
  DCCA proc_reset_buffer       (.CLKI(proc_sync),       .CE(1'b1), .CLKO(proc_rst));
  DCCA proc_board_reset_buffer (.CLKI(proc_board_sync), .CE(1'b1), .CLKO(proc_board_rst));
  DCCA left_reset_buffer       (.CLKI(left_sync),       .CE(1'b1), .CLKO(left_rst));
  DCCA right_reset_buffer      (.CLKI(right_sync),      .CE(1'b1), .CLKO(right_rst));

  // SPI RESETS
  // SCLK runs only inside a transaction, so a synchronizer on it would eat the
  // first edges of the next one. The SPI domain leaves reset at the falling
  // edge of CS_N instead, before the first SCLK edge of that transaction.
  always_ff @(negedge spi_cs_n or posedge spi_rst_request)
    if (spi_rst_request) spi_rst <= 1'b1;
    else                 spi_rst <= 1'b0;

  always_ff @(negedge spi_cs_n or posedge board_rst)
    if (board_rst) spi_board_rst <= 1'b1;
    else           spi_board_rst <= 1'b0;

  // LANE TIMERS
  logic [9:0] time_left, time_right;
  logic       mark_left, mark_right_sync;

  lane_timer #(.FOLLOWER(1'b0)) timer_left (
    .clk(sclk_left), .rst(left_rst), .mark_in(1'b0),
    .lane_time(time_left), .mark_out(mark_left), .locked());

  strobe_sync mark_crossing (
    .src_clk(sclk_left), .pulse_in(mark_left),
    .dst_clk(sclk_right), .dst_rst(right_rst), .pulse_out(mark_right_sync));

  // The follower loads the count that the leader has one tick after the mark arrives.
  lane_timer #(.FOLLOWER(1'b1), .SYNC_TICKS(lane_pkg::STROBE_TICKS + 1)) timer_right (
    .clk(sclk_right), .rst(right_rst), .mark_in(mark_right_sync),
    .lane_time(time_right), .mark_out(), .locked());

  // RECEIVE LANES
  logic [1:0]  mb_seq   [N_LANES_IN];
  logic [13:0] mb_head  [N_LANES_IN];
  logic [3:0]  mb_raddr [N_LANES_IN];
  logic [51:0] mb_rdata [N_LANES_IN];
  logic [N_LANES_IN-1:0] lane_aligned, lane_strobe, lane_orbit, lane_error_line;

  for (genvar lane = 0; lane < N_LANES_IN; lane++) begin : rx
    localparam bit LEFT = lane < N_LANES_IN / 2;

    rx_lane #(.LANE(lane)) lane_receiver (
      .eclk(LEFT ? eclk_left : eclk_right),
      .sclk(LEFT ? sclk_left : sclk_right),
      .lane_rst(LEFT ? left_rst : right_rst),
      .serial_in(stub_in[lane]),
      .lane_time(LEFT ? time_left : time_right),
      .proc_clk, .proc_rst,
      .mb_seq(mb_seq[lane]), .mb_head(mb_head[lane]),
      .mb_raddr(mb_raddr[lane]), .mb_rdata(mb_rdata[lane]),
      .aligned(lane_aligned[lane]), .frame_strobe(lane_strobe[lane]),
      .error_pulse(lane_error_line[lane]));

    // orbit marker and frame_ok of the lane's last frame, as the sequencer loads on them
    assign lane_orbit[lane] = mb_head[lane][13] && mb_head[lane][12];
  end

  // TRANSMIT SIDES
  logic          fb_we;
  logic [3:0]    fb_waddr;
  logic [23:0]   fb_wdata [8];
  logic [63:0]   fb_crc [2];
  logic [31:0]   fb_fields [2];
  logic [1:0]    fb_seq;
  logic [4:0]    reference_lane, reference_lane_copy [3];
  logic          reference_ready;
  logic [1:0]    tx_aligned, tx_mismatch, tx_mark, peer_mark, peer_loaded;
  logic [1:0]    local_reference, remote_reference, ref_strobe, ref_orbit;
  logic          tx_loaded_left, tx_loaded_right;

  side_reference #(.FIRST_LANE(0)) reference_left (
    .clk(sclk_left), .rst(left_rst),
    .lane_a(reference_lane_copy[0]), .lane_b(reference_lane_copy[1]), .lane_c(reference_lane_copy[2]),
    .ready(reference_ready), .lane_strobe(lane_strobe[N_LANES_IN/2-1:0]),
    .lane_orbit(lane_orbit[N_LANES_IN/2-1:0]), .remote_strobe(remote_reference[0]),
    .local_strobe(local_reference[0]), .ref_strobe(ref_strobe[0]), .ref_orbit(ref_orbit[0]));

  side_reference #(.FIRST_LANE(N_LANES_IN/2)) reference_right (
    .clk(sclk_right), .rst(right_rst),
    .lane_a(reference_lane_copy[0]), .lane_b(reference_lane_copy[1]), .lane_c(reference_lane_copy[2]),
    .ready(reference_ready), .lane_strobe(lane_strobe[N_LANES_IN-1:N_LANES_IN/2]),
    .lane_orbit(lane_orbit[N_LANES_IN-1:N_LANES_IN/2]), .remote_strobe(remote_reference[1]),
    .local_strobe(local_reference[1]), .ref_strobe(ref_strobe[1]), .ref_orbit(ref_orbit[1]));

  strobe_sync reference_right_crossing (
    .src_clk(sclk_left), .pulse_in(local_reference[0]),
    .dst_clk(sclk_right), .dst_rst(right_rst), .pulse_out(remote_reference[1]));

  strobe_sync reference_left_crossing (
    .src_clk(sclk_right), .pulse_in(local_reference[1]),
    .dst_clk(sclk_left), .dst_rst(left_rst), .pulse_out(remote_reference[0]));

  // Each side hands its frame count to the other, so that a side leaving its own
  // reset continues the other side's frame timing.
  strobe_sync mark_right_crossing (
    .src_clk(sclk_left), .pulse_in(tx_mark[0]),
    .dst_clk(sclk_right), .dst_rst(right_rst), .pulse_out(peer_mark[1]));

  strobe_sync mark_left_crossing (
    .src_clk(sclk_right), .pulse_in(tx_mark[1]),
    .dst_clk(sclk_left), .dst_rst(left_rst), .pulse_out(peer_mark[0]));

  always_ff @(posedge sclk_left or posedge left_rst)
    if (left_rst) tx_loaded_left <= 1'b0;
    else          tx_loaded_left <= tx_aligned[0];

  always_ff @(posedge sclk_right or posedge right_rst)
    if (right_rst) tx_loaded_right <= 1'b0;
    else           tx_loaded_right <= tx_aligned[1];

  sync_chain loaded_right_crossing (.clk(sclk_right), .rst(right_rst), .d(tx_loaded_left), .q(peer_loaded[1]));
  sync_chain loaded_left_crossing  (.clk(sclk_left),  .rst(left_rst),  .d(tx_loaded_right), .q(peer_loaded[0]));

  logic [9:0] stamp_left;
  logic       stamp_toggle_left;

  // Both reference strobes arrive STROBE_TICKS lane ticks after the reference lane's own.
  tx_side #(.FIRST_LANE(0), .TX_FRAME_OFFSET(56 - lane_pkg::STROBE_TICKS)) tx_left (
    .eclk(eclk_left), .sclk(sclk_left), .lane_rst(left_rst),
    .serial_out(cand_out[3:0]), .lane_time(time_left), .ref_strobe(ref_strobe[0]),
    .ref_orbit(ref_orbit[0]), .peer_mark(peer_mark[0]), .peer_loaded(peer_loaded[0]), .mark(tx_mark[0]),
    .fb_clk(proc_clk), .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields, .fb_seq,
    .aligned(tx_aligned[0]), .mismatch_pulse(tx_mismatch[0]),
    .stamp_held(stamp_left), .stamp_toggle(stamp_toggle_left));

  tx_side #(.FIRST_LANE(4), .TX_FRAME_OFFSET(56 - lane_pkg::STROBE_TICKS)) tx_right (
    .eclk(eclk_right), .sclk(sclk_right), .lane_rst(right_rst),
    .serial_out(cand_out[7:4]), .lane_time(time_right), .ref_strobe(ref_strobe[1]),
    .ref_orbit(ref_orbit[1]), .peer_mark(peer_mark[1]), .peer_loaded(peer_loaded[1]), .mark(tx_mark[1]),
    .fb_clk(proc_clk), .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields, .fb_seq,
    .aligned(tx_aligned[1]), .mismatch_pulse(tx_mismatch[1]),
    .stamp_held(), .stamp_toggle());

  // LANE STATUS INTO THE PROCESSING DOMAIN
  logic [N_LANES_IN/2-1:0] aligned_left, aligned_right;
  logic [N_LANES_IN-1:0]   lane_aligned_proc;
  logic [1:0]              tx_loaded_proc;
  logic                    lanes_aligned;
  logic                    mismatch_toggle_left, mismatch_toggle_right;
  logic [1:0]              mismatch_proc, mismatch_last, mismatch_seen;

  // The flags are registered on their own lane clock, so that no glitch of the
  // voters reaches the synchronizer.
  always_ff @(posedge sclk_left or posedge left_rst)
    if (left_rst) aligned_left <= '0;
    else          aligned_left <= lane_aligned[N_LANES_IN/2-1:0];

  always_ff @(posedge sclk_right or posedge right_rst)
    if (right_rst) aligned_right <= '0;
    else           aligned_right <= lane_aligned[N_LANES_IN-1:N_LANES_IN/2];

  always_ff @(posedge sclk_left or posedge left_rst)
    if (left_rst) mismatch_toggle_left <= 1'b0;
    else          mismatch_toggle_left <= mismatch_toggle_left ^ tx_mismatch[0];

  always_ff @(posedge sclk_right or posedge right_rst)
    if (right_rst) mismatch_toggle_right <= 1'b0;
    else           mismatch_toggle_right <= mismatch_toggle_right ^ tx_mismatch[1];

  logic [N_LANES_IN+1:0] flags_sample, flags_last, flags_agreed, flags_held;
  logic [N_LANES_IN+1:0] flags_copy [3];
  logic [N_LANES_IN-1:0] lane_aligned_copy [3];    // voted in each control band
  logic [N_LANES_IN-1:0] aligned_sample;
  logic [1:0]            loaded_sample;

  // Each lane's flag has a chain of its own, so that the floorplan can keep the
  // chain beside the lane that drives it and bound the synchronizer input.
  for (genvar lane = 0; lane < N_LANES_IN; lane++) begin : status_lane
    logic flag, sample;

    assign flag = lane < N_LANES_IN / 2 ? aligned_left[lane % (N_LANES_IN / 2)]
                                        : aligned_right[lane % (N_LANES_IN / 2)];
    assign aligned_sample[lane] = sample;

    sync_chain crossing (.clk(proc_clk), .rst(proc_rst), .d(flag), .q(sample));
  end

  sync_chain #(.WIDTH(2)) status_left_crossing (
    .clk(proc_clk), .rst(proc_rst), .d({tx_loaded_left, mismatch_toggle_left}),
    .q({loaded_sample[0], mismatch_proc[0]}));

  sync_chain #(.WIDTH(2)) status_right_crossing (
    .clk(proc_clk), .rst(proc_rst), .d({tx_loaded_right, mismatch_toggle_right}),
    .q({loaded_sample[1], mismatch_proc[1]}));

  assign flags_sample = {aligned_sample, loaded_sample};

  // A flag counts once it reads the same on two processing ticks, and the counted
  // flags are triplicated. One upset of a flag register or of a synchronizer stage
  // changes one sample only, so it neither moves status bit 2 nor the reference
  // lane. A real change counts one processing tick later.
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) flags_last <= '0;
    else          flags_last <= flags_sample;

  assign flags_agreed = (flags_sample & ~(flags_sample ^ flags_last))
                      | (flags_held & (flags_sample ^ flags_last));

  tmr_reg #(.WIDTH(N_LANES_IN + 2), .ALWAYS_LOAD(1'b1)) flags_state (
    .clk(proc_clk), .rst(proc_rst), .load(1'b1), .d(flags_agreed), .q(flags_held), .q_copy(flags_copy));

  assign {lane_aligned_proc, tx_loaded_proc} = flags_held;

  for (genvar c = 0; c < 3; c++) begin : flags_vote
    assign lane_aligned_copy[c] = flags_copy[c][N_LANES_IN+1:2];
  end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) mismatch_last <= '0;
    else          mismatch_last <= mismatch_proc;

  assign mismatch_seen = mismatch_proc ^ mismatch_last;

  // PROCESSING CHAIN
  sched_t                           router_sched_a, router_sched_b, router_sched_c;
  sched_t [N_SEED-1:0]              seed_sched_a, seed_sched_b, seed_sched_c;
  sched_t [N_PROJ-1:0]              projection_sched_a, projection_sched_b, projection_sched_c;
  sched_t [N_MATCH-1:0]             match_sched_a, match_sched_b, match_sched_c;
  sched_t                           rank_sched_a, rank_sched_b, rank_sched_c;
  sched_t                           frame_sched_a, frame_sched_b, frame_sched_c;
  logic [11:0]                      router_bx, frame_bx;
  logic                             frame_orbit;
  cfg_t                             cfg;
  logic [N_TABLES-1:0]              tb_en;
  logic                             tb_we;
  logic [9:0]                       tb_addr;
  logic [TABLE_W-1:0]               tb_wdata;
  logic [N_TABLES-1:0][TABLE_W-1:0] tb_rdata;
  logic                             lane_error;
  logic [N_SEED+N_MATCH-1:0]        ecc_corrected, ecc_uncorrectable;
  logic [N_SEED+N_PROJ+N_MATCH:0]   truncation;
  logic [49:0]                      layer_code [4];
  logic [41:0]                      mailbox_status [N_LANES_IN];

  extender_core core (
    .clk(proc_clk), .rst(proc_rst), .board_rst(proc_board_rst),
    .mb_seq, .mb_raddr, .mb_rdata,
    .router_sched_a, .router_sched_b, .router_sched_c,
    .seed_sched_a, .seed_sched_b, .seed_sched_c,
    .projection_sched_a, .projection_sched_b, .projection_sched_c,
    .match_sched_a, .match_sched_b, .match_sched_c,
    .rank_sched_a, .rank_sched_b, .rank_sched_c,
    .frame_sched_a, .frame_sched_b, .frame_sched_c,
    .router_bx, .frame_bx, .frame_orbit, .cfg, .reference_lane,
    .tb_en, .tb_we, .tb_addr, .tb_wdata, .tb_rdata,
    .lane_error, .ecc_corrected, .ecc_uncorrectable, .truncation, .layer_code,
    .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields, .fb_seq);

  // The spy buffer takes each lane's status word, {crc_ok, code_ok, header},
  // from the mailbox reads of the router.
  for (genvar lane = 0; lane < N_LANES_IN; lane++) begin : spy_tap
    assign mailbox_status[lane] = mb_rdata[lane][51:10];
  end

  // LATENCY REPORT
  // The stamp of lanes 0 to 3 is a held word, stable for a frame after its toggle.
  logic latency_toggle, latency_toggle_last, latency_valid;

  sync_chain latency_crossing (
    .clk(proc_clk), .rst(proc_rst), .d(stamp_toggle_left), .q(latency_toggle));

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) latency_toggle_last <= 1'b0;
    else          latency_toggle_last <= latency_toggle;

  assign latency_valid = latency_toggle ^ latency_toggle_last;

  // CONTROL
  logic spi_miso_out, spi_miso_oe;
  logic bx_present, phase_loaded;
  logic [1:0]  ref_seq;
  logic [13:0] ref_head;
  logic        ref_switch;

  reference_select reference (
    .clk(proc_clk), .rst(proc_rst), .lane_enable(cfg.lane_enable), .lane_aligned(lane_aligned_copy),
    .phase_loaded, .mb_seq, .mb_head, .ref_seq, .ref_head, .ref_switch,
    .ref_lane(reference_lane), .ref_lane_copy(reference_lane_copy), .ref_ready(reference_ready));

  assign lanes_aligned = &(lane_aligned_proc | ~cfg.lane_enable) && &tx_loaded_proc;

  control #(
    .LANE_ERROR_W(1), .FRAME_MISMATCH_W(2),
    .ECC_W(N_SEED + N_MATCH), .TRUNCATION_W(N_SEED + N_PROJ + N_MATCH + 1)
  ) control (
    .proc_clk, .proc_rst, .proc_board_rst,
    .ref_seq, .ref_head, .ref_switch,
    .router_sched_a, .router_sched_b, .router_sched_c,
    .seed_sched_a, .seed_sched_b, .seed_sched_c,
    .projection_sched_a, .projection_sched_b, .projection_sched_c,
    .match_sched_a, .match_sched_b, .match_sched_c,
    .rank_sched_a, .rank_sched_b, .rank_sched_c,
    .frame_sched_a, .frame_sched_b, .frame_sched_c,
    .router_bx, .frame_bx, .frame_orbit,
    .cfg, .bx_present, .phase_loaded, .lanes_aligned, .status,
    .lane_error, .frame_counter_mismatch(mismatch_seen),
    .ecc_corrected, .ecc_uncorrectable, .truncation,
    .latency_valid, .latency(stamp_left),
    .tb_en, .tb_we, .tb_addr, .tb_wdata, .tb_rdata,
    .mailbox_status, .layer_code, .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields,
    .xo_clk(xo_clk_buffered), .xo_rst, .bx_clk(bx_clk_buffered), .pll_bx_lock,
    .use_crystal, .lane_realign,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso(spi_miso_out), .spi_miso_oe,
    .spi_rst, .spi_board_rst);

  assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;

endmodule
