// Triplicated control of the image: sequencer, clock monitor, SPI registers and table port.
module control
  import extender_pkg::*;
#(
  parameter int LANE_ERROR_W     = N_LANES_IN,
  parameter int FRAME_MISMATCH_W = 2,
  parameter int ECC_W            = 1,
  parameter int TRUNCATION_W     = 1
) (
  // PROCESSING DOMAIN
  input  logic                              proc_clk,
  input  logic                              proc_rst,
  input  logic                              proc_board_rst,     // board reset, released on proc_clk

  input  logic [1:0]                        ref_seq,
  input  logic [13:0]                       ref_head,
  input  logic                              ref_switch,

  output sched_t                            router_sched_a,
  output sched_t                            router_sched_b,
  output sched_t                            router_sched_c,
  output sched_t [N_SEED-1:0]               seed_sched_a,
  output sched_t [N_SEED-1:0]               seed_sched_b,
  output sched_t [N_SEED-1:0]               seed_sched_c,
  output sched_t [N_PROJ-1:0]               projection_sched_a,
  output sched_t [N_PROJ-1:0]               projection_sched_b,
  output sched_t [N_PROJ-1:0]               projection_sched_c,
  output sched_t [N_MATCH-1:0]              match_sched_a,
  output sched_t [N_MATCH-1:0]              match_sched_b,
  output sched_t [N_MATCH-1:0]              match_sched_c,
  output sched_t                            rank_sched_a,
  output sched_t                            rank_sched_b,
  output sched_t                            rank_sched_c,
  output sched_t                            frame_sched_a,
  output sched_t                            frame_sched_b,
  output sched_t                            frame_sched_c,
  output logic [11:0]                       router_bx,
  output logic [11:0]                       frame_bx,
  output logic                              frame_orbit,

  output cfg_t                              cfg,
  output logic                              bx_present,
  output logic                              phase_loaded,
  input  logic                              lanes_aligned,
  output logic [3:0]                        status,

  input  logic [LANE_ERROR_W-1:0]           lane_error,
  input  logic [FRAME_MISMATCH_W-1:0]       frame_counter_mismatch,
  input  logic [ECC_W-1:0]                  ecc_corrected,
  input  logic [ECC_W-1:0]                  ecc_uncorrectable,
  input  logic [TRUNCATION_W-1:0]           truncation,
  input  logic                              latency_valid,
  input  logic [9:0]                        latency,

  output logic [N_TABLES-1:0]               tb_en,
  output logic                              tb_we,
  output logic [9:0]                        tb_addr,
  output logic [TABLE_W-1:0]                tb_wdata,
  input  logic [N_TABLES-1:0][TABLE_W-1:0]  tb_rdata,

  input  logic [41:0]                       mailbox_status [N_LANES_IN],
  input  logic [49:0]                       layer_code [4],
  input  logic                              fb_we,
  input  logic [3:0]                        fb_waddr,
  input  logic [23:0]                       fb_wdata [8],
  input  logic [63:0]                       fb_crc [2],
  input  logic [31:0]                       fb_fields [2],

  // CRYSTAL DOMAIN
  input  logic                              xo_clk,
  input  logic                              xo_rst,
  input  logic                              bx_clk,
  input  logic                              pll_bx_lock,
  output logic                              use_crystal,
  output logic                              lane_realign,

  // SPI DOMAIN
  input  logic                              spi_sclk,
  input  logic                              spi_cs_n,
  input  logic                              spi_mosi,
  output logic                              spi_miso,
  output logic                              spi_miso_oe,
  input  logic                              spi_rst,
  input  logic                              spi_board_rst
);

  // CLOCK MONITOR
  logic [15:0] holdoff;
  logic [2:0]  use_crystal_copy, present_copy;
  logic        crystal_selected, bunch_ok;

  clock_monitor monitor (
    .xo_clk, .xo_rst, .bx_clk, .pll_bx_lock, .holdoff,
    .use_crystal_copy, .present_copy, .use_crystal, .lane_realign);

  sync_tmr #(.WIDTH(2)) monitor_crossing (
    .clk(proc_clk), .rst(proc_board_rst),
    .in_a({use_crystal_copy[0], present_copy[0]}),
    .in_b({use_crystal_copy[1], present_copy[1]}),
    .in_c({use_crystal_copy[2], present_copy[2]}),
    .q({crystal_selected, bx_present}));

  assign bunch_ok = bx_present && !crystal_selected;

  // SEQUENCER
  logic [5:0] phase_offset;
  logic       phase_mismatch, valid_event;

  sequencer sequencer (
    .clk(proc_clk), .rst(proc_rst), .ref_seq, .ref_head, .ref_switch, .phase_offset, .bunch_ok,
    .window_set(cfg.window_set),
    .router_sched_a, .router_sched_b, .router_sched_c,
    .seed_sched_a, .seed_sched_b, .seed_sched_c,
    .projection_sched_a, .projection_sched_b, .projection_sched_c,
    .match_sched_a, .match_sched_b, .match_sched_c,
    .rank_sched_a, .rank_sched_b, .rank_sched_c,
    .frame_sched_a, .frame_sched_b, .frame_sched_c,
    .router_bx, .frame_bx, .frame_orbit, .phase_loaded, .phase_mismatch, .valid_event);

  // SPI
  logic [2:0]  request, acknowledge;
  logic        held_write, done;
  logic [15:0] held_address, held_data, read_data;

  spi_slave spi (
    .sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso), .miso_oe(spi_miso_oe),
    .rst(spi_rst), .board_rst(spi_board_rst),
    .request, .held_write, .held_address, .held_data, .acknowledge,
    .proc_in_reset(proc_rst), .proc_done(done), .proc_read_data(read_data),
    .bx_present, .phase_loaded);

  // REGISTERS
  logic        table_request, table_write, table_done;
  logic [2:0]  table_kind;
  logic [3:0]  table_copy;
  logic [7:0]  table_address;
  logic [11:0] table_data, table_read_data;
  logic [15:0] scrub_interval;
  logic        scrub_corrected, scrub_uncorrectable, error_seen;
  logic [15:0] spy_trigger, spy_status;
  logic [11:0] spy_event, spy_word;
  logic [8:0]  spy_address;
  logic        spy_arm, spy_request, spy_done;

  control_regs #(
    .LANE_ERROR_W(LANE_ERROR_W), .FRAME_MISMATCH_W(FRAME_MISMATCH_W),
    .ECC_W(ECC_W + 1), .TRUNCATION_W(TRUNCATION_W)
  ) registers (
    .clk(proc_clk), .rst(proc_rst), .board_rst(proc_board_rst),
    .request, .held_write, .held_address, .held_data, .acknowledge, .done, .read_data,
    .bx_present, .use_crystal(crystal_selected), .phase_loaded, .lanes_aligned, .error_seen,
    .valid_event, .phase_mismatch, .lane_error, .frame_counter_mismatch,
    .ecc_corrected({ecc_corrected, scrub_corrected}),
    .ecc_uncorrectable({ecc_uncorrectable, scrub_uncorrectable}),
    .truncation, .latency_valid, .latency,
    .cfg, .phase_offset, .holdoff, .scrub_interval,
    .table_request, .table_write, .table_kind, .table_copy, .table_address, .table_data,
    .table_done, .table_read_data,
    .spy_trigger, .spy_arm, .spy_status, .spy_event, .spy_request, .spy_address, .spy_done, .spy_word);

  // TABLE PORT
  table_port tables (
    .clk(proc_clk), .rst(proc_rst), .scrub_interval,
    .request(table_request), .request_write(table_write), .request_kind(table_kind),
    .request_copy(table_copy), .request_address(table_address), .request_data(table_data),
    .request_done(table_done), .request_read_data(table_read_data),
    .tb_en, .tb_we, .tb_addr, .tb_wdata, .tb_rdata,
    .scrub_corrected, .scrub_uncorrectable);

  // SPY BUFFER
  spy_buffer spy (
    .clk(proc_clk), .rst(proc_rst),
    .trigger(spy_trigger), .arm(spy_arm), .status(spy_status), .event_bx(spy_event),
    .read_request(spy_request), .read_address(spy_address), .read_done(spy_done), .read_word(spy_word),
    .router_sched_a, .router_sched_b, .router_sched_c,
    .frame_sched_a, .frame_sched_b, .frame_sched_c, .router_bx,
    .mailbox_status, .layer_code,
    .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields);

  // STATUS PINS
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) status <= '0;
    else          status <= {error_seen, lanes_aligned, phase_loaded, bunch_ok};

endmodule
