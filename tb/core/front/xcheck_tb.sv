// Four-state check of the front-end chain, no unknown control output after reset.
`timescale 1ns / 1ps
module xcheck_tb;
  import extender_pkg::*;

  localparam int EVENTS = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  // CHAIN UNDER TEST
  sched_t      router_sched, seed_sched, proj_sched;
  cfg_t        cfg;
  logic [11:0] event_bx;
  logic [1:0]  mb_seq   [24];
  logic [3:0]  mb_raddr [24];
  logic [51:0] mb_rdata [24];
  logic        stub_clear;
  logic [2:0]  stub_page;
  logic [11:0] inner_we, outer_we;
  logic [49:0] inner_code, outer_code;
  logic [15:0] match_we;
  logic [49:0] match_code [2];
  logic        ev_we;
  logic [2:0]  ev_page;
  logic [9:0]  ev_rx_time;
  logic [23:0] lane_usable;
  logic        lane_error_pulse;

  router router (
    .clk, .rst, .sched_a(router_sched), .sched_b(router_sched), .sched_c(router_sched), .cfg,
    .reference_lane(5'd0),
    .event_bx, .mb_seq, .mb_raddr, .mb_rdata, .stub_clear, .stub_page, .inner_we, .inner_code,
    .outer_we, .outer_code, .match_we, .match_code, .ev_we, .ev_page, .ev_rx_time, .lane_usable,
    .lane_error_pulse);

  logic        trk_clear [2], trk_we [2];
  logic [2:0]  trk_page [2];
  logic [71:0] trk_data [2];
  logic        corrected [2], uncorrectable [2], seed_truncated [2];
  logic [17:0] bend_rdata [2], invdr_rdata [2];

  for (genvar k = 0; k < 2; k++) begin : g_seed
    seed_engine #(.ENGINE(k)) seed (
      .clk, .rst, .sched_a(seed_sched), .sched_b(seed_sched), .sched_c(seed_sched), .cfg,
      .stub_clear, .stub_page, .inner_we(inner_we[k]), .inner_code, .outer_we(outer_we[k]),
      .outer_code, .bend_tb_en(1'b0), .bend_tb_we(1'b0), .bend_tb_addr(10'd0),
      .bend_tb_wdata(18'd0), .bend_tb_rdata(bend_rdata[k]), .invdr_tb_en(1'b0),
      .invdr_tb_we(1'b0), .invdr_tb_addr(10'd0), .invdr_tb_wdata(18'd0),
      .invdr_tb_rdata(invdr_rdata[k]), .trk_clear(trk_clear[k]), .trk_we(trk_we[k]),
      .trk_page(trk_page[k]), .trk_data(trk_data[k]), .ecc_corrected(corrected[k]),
      .ecc_uncorrectable(uncorrectable[k]), .truncated(seed_truncated[k]));
  end

  logic        par_we, pj3_clear, pj4_clear, pj3_we, pj4_we, proj_truncated;
  logic [2:0]  par_page, pj3_region, pj4_region;
  logic [5:0]  par_number;
  logic [71:0] par_data;
  logic [1:0]  pj3_page, pj4_page;
  logic [35:0] pj3_word, pj4_word;

  projection_unit #(.UNIT(0)) projection (
    .clk, .rst, .sched_a(proj_sched), .sched_b(proj_sched), .sched_c(proj_sched),
    .trk_clear_a(trk_clear[0]), .trk_we_a(trk_we[0]), .trk_page_a(trk_page[0]),
    .trk_data_a(trk_data[0]), .trk_clear_b(trk_clear[1]), .trk_we_b(trk_we[1]),
    .trk_page_b(trk_page[1]), .trk_data_b(trk_data[1]), .par_we, .par_page, .par_number,
    .par_data, .pj3_clear, .pj3_page, .pj3_we, .pj3_region, .pj3_word, .pj4_clear, .pj4_page,
    .pj4_we, .pj4_region, .pj4_word, .truncated(proj_truncated));

  // MAILBOXES
  // Every lane sends four stubs near phi 1000 with BX 0, so seed engine 0 pairs them.
  always_comb
    for (int lane = 0; lane < 24; lane++)
      if (mb_raddr[lane][2:0] == 3'd4)
        mb_rdata[lane] = {1'b1, 1'b1, 12'd0, 1'b1, 1'b1, 4'hf, 5'(lane), 9'd0, 8'd0, 10'(lane)};
      else
        mb_rdata[lane] = {16'd0, 7'd0, 12'(8 * lane), 14'(1000 + 3 * lane + mb_raddr[lane][1:0]), 3'd0};

  // RUN
  int cycle;
  int unknown;
  int writes;

  always @(posedge clk) begin
    int tick;
    cycle <= cycle + 1;
    tick = cycle - 20;
    router_sched <= {tick >= 0 && tick % 40 == 39 && tick / 40 < EVENTS, 1'b1, 8'((tick + 1) / 40)};
    seed_sched   <= {tick >= 0 && (tick - SEED_START) % 40 == 39 && tick >= SEED_START - 1, 1'b1,
                     8'((tick + 1 - SEED_START) / 40)};
    proj_sched   <= {tick >= 0 && (tick - PROJ_START) % 40 == 39 && tick >= PROJ_START - 1, 1'b1,
                     8'((tick + 1 - PROJ_START) / 40)};
    // next Gray count, 00 01 11 10
    for (int lane = 0; lane < 24; lane++)
      if (tick >= 0 && tick % 40 == 30)
        mb_seq[lane] <= {mb_seq[lane][0], ~mb_seq[lane][1]};
    if (cycle == 4) rst <= 1'b0;
    if (!rst) begin
      if ($isunknown({stub_clear, inner_we, outer_we, match_we, ev_we, lane_usable, lane_error_pulse})
          || $isunknown({mb_raddr[0], mb_raddr[5], mb_raddr[23]})
          || $isunknown({trk_clear[0], trk_we[0], corrected[0], uncorrectable[0], seed_truncated[0]})
          || $isunknown({trk_clear[1], trk_we[1], corrected[1], uncorrectable[1], seed_truncated[1]})
          || $isunknown({par_we, pj3_clear, pj4_clear, pj3_we, pj4_we, proj_truncated})) begin
        unknown++;
        if (unknown <= 10) $display("ERROR unknown control output in cycle %0d", cycle);
      end
      if (trk_we[0] || par_we) writes++;
    end
  end

  initial begin
    cycle = 0;
    unknown = 0;
    writes = 0;
    cfg = '0;
    cfg.rinv_max = 13'd6340;
    cfg.tanl_max = 13'd4095;
    cfg.z0_max = 11'd240;
    cfg.lane_enable = 24'hffffff;
    event_bx = 12'd0;
    router_sched = '0;
    seed_sched = '0;
    proj_sched = '0;
    for (int lane = 0; lane < 24; lane++) mb_seq[lane] = 2'd0;
    wait (cycle == 20 + 40 * EVENTS + PROJ_START + 60);
    if (writes == 0) begin
      unknown++;
      $display("ERROR no tracklet or parameter written");
    end
    $display("RESULT xcheck %s unknown=%0d writes=%0d", unknown == 0 ? "PASS" : "FAIL", unknown, writes);
    $finish;
  end

endmodule
