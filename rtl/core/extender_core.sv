// Processing chain of the image, from the receive mailboxes to the output frame pages.
module extender_core
  import extender_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              board_rst,   // processing clock, board reset only

  // RECEIVE MAILBOXES
  input  logic [1:0]                        mb_seq   [N_LANES_IN],
  output logic [3:0]                        mb_raddr [N_LANES_IN],
  input  logic [51:0]                       mb_rdata [N_LANES_IN],

  // CONTROL
  input  sched_t                            router_sched_a,
  input  sched_t                            router_sched_b,
  input  sched_t                            router_sched_c,
  input  sched_t [N_SEED-1:0]               seed_sched_a,
  input  sched_t [N_SEED-1:0]               seed_sched_b,
  input  sched_t [N_SEED-1:0]               seed_sched_c,
  input  sched_t [N_PROJ-1:0]               projection_sched_a,
  input  sched_t [N_PROJ-1:0]               projection_sched_b,
  input  sched_t [N_PROJ-1:0]               projection_sched_c,
  input  sched_t [N_MATCH-1:0]              match_sched_a,
  input  sched_t [N_MATCH-1:0]              match_sched_b,
  input  sched_t [N_MATCH-1:0]              match_sched_c,
  input  sched_t                            rank_sched_a,
  input  sched_t                            rank_sched_b,
  input  sched_t                            rank_sched_c,
  input  sched_t                            frame_sched_a,
  input  sched_t                            frame_sched_b,
  input  sched_t                            frame_sched_c,
  input  logic [11:0]                       router_bx,
  input  logic [11:0]                       frame_bx,
  input  logic                              frame_orbit,
  input  cfg_t                              cfg,
  input  logic [4:0]                        reference_lane,

  input  logic [N_TABLES-1:0]               tb_en,
  input  logic                              tb_we,
  input  logic [9:0]                        tb_addr,
  input  logic [TABLE_W-1:0]                tb_wdata,
  output logic [N_TABLES-1:0][TABLE_W-1:0]  tb_rdata,

  output logic                              lane_error,
  output logic [N_SEED+N_MATCH-1:0]         ecc_corrected,
  output logic [N_SEED+N_MATCH-1:0]         ecc_uncorrectable,
  output logic [N_SEED+N_PROJ+N_MATCH:0]    truncation,
  output logic [49:0]                       layer_code [4],   // router streams, for the spy buffer

  // OUTPUT FRAME PAGES
  output logic                              fb_we,
  output logic [3:0]                        fb_waddr,
  output logic [23:0]                       fb_wdata [8],
  output logic [63:0]                       fb_crc [2],
  output logic [31:0]                       fb_fields [2],
  output logic [1:0]                        fb_seq
);

  // ROUTER
  logic        stub_clear;
  logic [2:0]  stub_page;
  logic [11:0] inner_we, outer_we;
  logic [49:0] inner_code, outer_code;
  logic [15:0] match_we;
  logic [49:0] match_code [2];
  logic        ev_we;
  logic [2:0]  ev_page;
  logic [10:0] ev_rx_time;
  logic [23:0] lane_usable;

  router router (
    .clk, .rst,
    .sched_a(router_sched_a), .sched_b(router_sched_b), .sched_c(router_sched_c),
    .cfg, .reference_lane, .event_bx(router_bx),
    .mb_seq, .mb_raddr, .mb_rdata,
    .stub_clear, .stub_page,
    .inner_we, .inner_code, .outer_we, .outer_code, .match_we, .match_code,
    .ev_we, .ev_page, .ev_rx_time,
    .lane_usable, .lane_error_pulse(lane_error));

  // SEED ENGINES
  logic [N_SEED-1:0] trk_clear, trk_we;
  logic [2:0]        trk_page [N_SEED];
  logic [71:0]       trk_data [N_SEED];
  logic [N_SEED-1:0] seed_truncated;

  for (genvar k = 0; k < N_SEED; k++) begin : seed
    seed_engine #(.ENGINE(k)) engine (
      .clk, .rst,
      .sched_a(seed_sched_a[k]), .sched_b(seed_sched_b[k]), .sched_c(seed_sched_c[k]),
      .cfg,
      .stub_clear, .stub_page,
      .inner_we(inner_we[k]), .inner_code, .outer_we(outer_we[k]), .outer_code,
      .bend_tb_en(tb_en[k]), .bend_tb_we(tb_we), .bend_tb_addr(tb_addr),
      .bend_tb_wdata(tb_wdata), .bend_tb_rdata(tb_rdata[k]),
      .invdr_tb_en(tb_en[N_SEED+k]), .invdr_tb_we(tb_we), .invdr_tb_addr(tb_addr),
      .invdr_tb_wdata(tb_wdata), .invdr_tb_rdata(tb_rdata[N_SEED+k]),
      .trk_clear(trk_clear[k]), .trk_we(trk_we[k]), .trk_page(trk_page[k]), .trk_data(trk_data[k]),
      .ecc_corrected(ecc_corrected[k]), .ecc_uncorrectable(ecc_uncorrectable[k]),
      .truncated(seed_truncated[k]));
  end

  // PROJECTION UNITS
  logic [N_PROJ-1:0] par_we;
  logic [2:0]        par_page [N_PROJ];
  logic [5:0]        par_number [N_PROJ];
  logic [71:0]       par_data [N_PROJ];
  logic [N_PROJ-1:0] pj_clear [2];            // index 0 layer 3, 1 layer 4
  logic [1:0]        pj_page [2][N_PROJ];
  logic [N_PROJ-1:0] pj_we [2];
  logic [2:0]        pj_region [2][N_PROJ];
  logic [35:0]       pj_word [2][N_PROJ];
  logic [N_PROJ-1:0] projection_truncated;

  for (genvar p = 0; p < N_PROJ; p++) begin : projection
    projection_unit #(.UNIT(p)) unit (
      .clk, .rst,
      .sched_a(projection_sched_a[p]), .sched_b(projection_sched_b[p]),
      .sched_c(projection_sched_c[p]),
      .trk_clear_a(trk_clear[2*p]), .trk_we_a(trk_we[2*p]),
      .trk_page_a(trk_page[2*p]), .trk_data_a(trk_data[2*p]),
      .trk_clear_b(trk_clear[2*p+1]), .trk_we_b(trk_we[2*p+1]),
      .trk_page_b(trk_page[2*p+1]), .trk_data_b(trk_data[2*p+1]),
      .par_we(par_we[p]), .par_page(par_page[p]), .par_number(par_number[p]),
      .par_data(par_data[p]),
      .pj3_clear(pj_clear[0][p]), .pj3_page(pj_page[0][p]),
      .pj3_we(pj_we[0][p]), .pj3_region(pj_region[0][p]), .pj3_word(pj_word[0][p]),
      .pj4_clear(pj_clear[1][p]), .pj4_page(pj_page[1][p]),
      .pj4_we(pj_we[1][p]), .pj4_region(pj_region[1][p]), .pj4_word(pj_word[1][p]),
      .truncated(projection_truncated[p]));
  end

  // MATCH ENGINES
  logic [N_MATCH-1:0] res_clear, res_we;
  logic [1:0]         res_page [N_MATCH];
  logic [23:0]        res_data [N_MATCH];
  logic [N_MATCH-1:0] match_truncated;

  for (genvar layer = 3; layer <= 4; layer++) begin : layers
    // Copied per element because some simulators cannot pass a row of a
    // two-dimensional array to an array port.
    logic [N_PROJ-1:0] layer_clear, layer_we;
    logic [1:0]        layer_page [N_PROJ];
    logic [2:0]        layer_region [N_PROJ];
    logic [35:0]       layer_word [N_PROJ];

    assign layer_clear = pj_clear[layer-3];
    assign layer_we    = pj_we[layer-3];

    for (genvar p = 0; p < N_PROJ; p++) begin : unit
      assign layer_page[p]   = pj_page[layer-3][p];
      assign layer_region[p] = pj_region[layer-3][p];
      assign layer_word[p]   = pj_word[layer-3][p];
    end

    for (genvar region = 0; region < N_REGIONS; region++) begin : match
      localparam int ID = N_REGIONS * (layer - 3) + region;

      match_engine #(.LAYER(layer), .REGION(region),
                     .UNIT_MASK(6'({6'h38, 6'h3c, 6'h3e, 6'h3f, 6'h3f, 6'h1f, 6'h0f, 6'h07,
                                    6'h38, 6'h38, 6'h3c, 6'h3e, 6'h1f, 6'h0f, 6'h07, 6'h07} >> (6 * ID)))) engine (
        .clk, .rst,
        .sched_a(match_sched_a[ID]), .sched_b(match_sched_b[ID]), .sched_c(match_sched_c[ID]),
        .stub_clear, .stub_page, .stub_we(match_we[ID]), .stub_code(match_code[layer-3]),
        .pj_clear(layer_clear), .pj_page(layer_page),
        .pj_we(layer_we), .pj_region(layer_region), .pj_word(layer_word),
        .tb_en(tb_en[2*N_SEED+ID]), .tb_we, .tb_addr, .tb_wdata,
        .tb_rdata(tb_rdata[2*N_SEED+ID]),
        .res_clear(res_clear[ID]), .res_we(res_we[ID]), .res_page(res_page[ID]),
        .res_data(res_data[ID]),
        .ecc_corrected(ecc_corrected[N_SEED+ID]),
        .ecc_uncorrectable(ecc_uncorrectable[N_SEED+ID]),
        .truncated(match_truncated[ID]));
    end
  end

  // RANKER AND FRAME PAGES
  logic [95:0] cand [N_CAND];
  logic [3:0]  cand_count;
  logic        rank_truncated;

  ranker ranker (
    .clk, .rst,
    .sched_a(rank_sched_a), .sched_b(rank_sched_b), .sched_c(rank_sched_c),
    .res_clear, .res_page, .res_we, .res_data,
    .par_we, .par_page, .par_number, .par_data,
    .cand, .cand_count, .truncated(rank_truncated));

  // The output page count is reset by the board reset only, so a processing
  // reset leaves it still and the transmit sides send invalid frames instead
  // of an old page.
  frame_builder frame_builder (
    .clk, .rst(board_rst),
    .sched_a(frame_sched_a), .sched_b(frame_sched_b), .sched_c(frame_sched_c),
    .frame_bx, .frame_orbit,
    .ev_we, .ev_page, .ev_rx_time,
    .cand, .cand_count,
    .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields, .fb_seq);

  assign truncation = {rank_truncated, match_truncated, projection_truncated, seed_truncated};

  assign layer_code[0] = inner_code;
  assign layer_code[1] = outer_code;
  assign layer_code[2] = match_code[0];
  assign layer_code[3] = match_code[1];

endmodule
