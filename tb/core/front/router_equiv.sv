// Router against its reference with the shared group select, every output compared on every tick.
module router_equiv
  import extender_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  sched_t      sched_a,
  input  sched_t      sched_b,
  input  sched_t      sched_c,
  input  cfg_t        cfg,
  input  logic [4:0]  reference_lane,
  input  logic [11:0] event_bx,
  input  logic [1:0]  mb_seq  [24],
  input  logic [51:0] mb_rdata [24]
);

  // PORTS
  typedef struct packed {
    logic [23:0][3:0] mb_raddr;
    logic             stub_clear;
    logic [2:0]       stub_page;
    logic [11:0]      inner_we;
    logic [49:0]      inner_code;
    logic [11:0]      outer_we;
    logic [49:0]      outer_code;
    logic [15:0]      match_we;
    logic [1:0][49:0] match_code;
    logic             ev_we;
    logic [2:0]       ev_page;
    logic [10:0]      ev_rx_time;
    logic [23:0]      lane_usable;
    logic             lane_error_pulse;
  } outputs_t;

  outputs_t router_out, reference_out;
  logic [3:0]  router_raddr [24], reference_raddr [24];
  logic [49:0] router_match [2], reference_match [2];

  router router (
    .clk, .rst, .sched_a, .sched_b, .sched_c, .cfg, .reference_lane, .event_bx,
    .mb_seq, .mb_raddr(router_raddr), .mb_rdata,
    .stub_clear(router_out.stub_clear), .stub_page(router_out.stub_page),
    .inner_we(router_out.inner_we), .inner_code(router_out.inner_code),
    .outer_we(router_out.outer_we), .outer_code(router_out.outer_code),
    .match_we(router_out.match_we), .match_code(router_match),
    .ev_we(router_out.ev_we), .ev_page(router_out.ev_page), .ev_rx_time(router_out.ev_rx_time),
    .lane_usable(router_out.lane_usable), .lane_error_pulse(router_out.lane_error_pulse));

  router_reference reference (
    .clk, .rst, .sched_a, .sched_b, .sched_c, .cfg, .reference_lane, .event_bx,
    .mb_seq, .mb_raddr(reference_raddr), .mb_rdata,
    .stub_clear(reference_out.stub_clear), .stub_page(reference_out.stub_page),
    .inner_we(reference_out.inner_we), .inner_code(reference_out.inner_code),
    .outer_we(reference_out.outer_we), .outer_code(reference_out.outer_code),
    .match_we(reference_out.match_we), .match_code(reference_match),
    .ev_we(reference_out.ev_we), .ev_page(reference_out.ev_page), .ev_rx_time(reference_out.ev_rx_time),
    .lane_usable(reference_out.lane_usable), .lane_error_pulse(reference_out.lane_error_pulse));

  // The reference selects lane 24, which does not exist, for layer 3 in
  // group 6 and so leaves its code undefined in the tick after.
  logic layer3_idle = 1'b0;

  always_ff @(posedge clk) layer3_idle <= reference.stage_group >= 3'd6;

  always_comb begin
    for (int lane = 0; lane < 24; lane++) begin
      router_out.mb_raddr[lane]    = router_raddr[lane];
      reference_out.mb_raddr[lane] = reference_raddr[lane];
    end
    for (int layer = 0; layer < 2; layer++) begin
      router_out.match_code[layer]    = router_match[layer];
      reference_out.match_code[layer] = reference_match[layer];
    end
    if (layer3_idle) begin
      router_out.match_code[1]    = '0;
      reference_out.match_code[1] = '0;
    end
  end

  // INPUT ASSUMPTIONS
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  // Reset in the first tick, and a reference lane that exists, since both
  // routers leave the time stamp undefined for any other.
  always_comb begin
    if (!started) assume (rst);
    assume (reference_lane < 5'd24);
  end

  // EQUIVALENCE
  // Registers without a reset power up alike in both routers, so every
  // comparison is assumed in the first tick and asserted from then on.
`define AGREE(expression) if (started) assert (expression); else assume (expression);

  always_comb begin
    `AGREE(router_out == reference_out)
  end

  // INDUCTION INVARIANTS
  // The registers that both routers share agree, each one-hot copy decodes the
  // reference's group, and the index codes follow the reference's group and
  // slot. The bounds keep the induction out of ticks and groups that never occur.
  logic [49:0] index_code [4];

  for (genvar layer = 0; layer < 4; layer++) begin : g_index
    secded_enc #(.K(INDEX_W + STUB_W)) encode (
      .data({5'(6 * layer) + 5'(reference.stage_group), reference.stage_slot, 36'd0}),
      .code(index_code[layer]));
  end

  always_comb begin
    `AGREE(reference.running ? reference.tick <= 5'd24 : reference.tick <= 5'd25)
    `AGREE(reference.read_group <= 3'd6 && reference.stage_group <= 3'd6)
    `AGREE(router.running == reference.running && router.tick == reference.tick)
    `AGREE(router.read_take == reference.read_take && router.stage_take == reference.stage_take)
    `AGREE(router.read_group == reference.read_group && router.read_slot == reference.read_slot)
    `AGREE(router.stage_slot == reference.stage_slot)
    `AGREE(router.lane_usable == reference.lane_usable && router.error_shift == reference.error_shift)
    `AGREE(router.fresh == reference.fresh && router.pending == reference.pending)
    `AGREE(router.bx_expected == reference.bx_expected && router.page == reference.page)
    `AGREE(router.window_set == reference.window_set)
    for (int lane = 0; lane < 24; lane++) begin
      `AGREE(router.word_q[lane] == reference.word_q[lane])
      `AGREE(router.slot_mask[lane] == reference.slot_mask[lane])
      `AGREE(router.seq_q[lane] == reference.seq_q[lane] && router.seq_last[lane] == reference.seq_last[lane])
    end
    `AGREE(router.g_layer[0].group_hot == 7'(1) << reference.stage_group)
    `AGREE(router.g_layer[1].group_hot == 7'(1) << reference.stage_group)
    `AGREE(router.g_layer[2].group_hot == 7'(1) << reference.stage_group)
    `AGREE(router.g_layer[3].group_hot == 7'(1) << reference.stage_group)
    `AGREE(router.g_layer[0].index_code == index_code[0])
    `AGREE(router.g_layer[1].index_code == index_code[1])
    `AGREE(router.g_layer[2].index_code == index_code[2])
    `AGREE(router.g_layer[3].index_code == index_code[3])
  end

`undef AGREE

endmodule
