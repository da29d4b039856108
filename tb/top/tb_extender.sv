// Self-checking top-level testbench of the extender image.
`timescale 1ns/1fs
`include "dut_paths.svh"
module tb_extender;
  import tb_codec_pkg::*;
  import tb_case_pkg::*;
  import tb_report_pkg::*;

  localparam int STATUS_BX      = 0;               // status pins, in the order of the port table
  localparam int STATUS_PHASE   = 1;
  localparam int STATUS_ALIGNED = 2;
  localparam int STATUS_ERROR   = 3;

  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_STATUS         = 16'h0001;
  localparam logic [15:0] REG_LANE_EN_LO     = 16'h0006;
  localparam logic [15:0] REG_LANE_EN_HI     = 16'h0007;
  localparam logic [15:0] REG_PHASE_OFFSET   = 16'h0008;
  localparam logic [15:0] REG_HOLDOFF        = 16'h0009;
  localparam logic [15:0] REG_SCRUB_INTERVAL = 16'h000A;
  localparam logic [15:0] REG_PHASE_MISMATCH = 16'h0011;
  localparam logic [15:0] REG_LANE_ERRORS    = 16'h0012;
  localparam logic [15:0] REG_FRAME_MISMATCH = 16'h0013;

  string case_dir = "tests/cases/nominal";
  string scenario = "nominal";
  string resets = "board,processing,lane_left,lane_right,spi";
  int    seed = 1;
  int    pass_length = 0;
  real   outage_ns = 3000.0;
  real   timeout_us = 1000.0;
  real   ready_us = 400.0;                  // power-up: PLL hold-off, edge switch, eye search
  bit    image_ready = 1'b0;
  real   ready_time = -1.0;
  localparam real STAMP_HOLD_NS = 13000.0;  // latency plus one lane timer period
  localparam real FRAME_NS = FRAME_BITS * UI_NS;
  localparam real HEADER_NS = PAYLOAD_CHAR * 10 * UI_NS;   // frame start to first stub or payload bit
  int    holdoff = 200;                            // crystal periods, shortened for simulation
  int    phase_offset = -1;                        // written before the first event, -1 keeps 5
  int    offset_force = -1;                        // forced on the sequencer past the register
  real   lane_delay_ns = 0.0;                      // added to the phase of every input lane
  real   reference_lag_ns = 250.0;                 // input lane 1 behind the others (reference)
  bit    trace = 1'b0;                             // print every output frame and status change
  string loss = "stopped";                         // lane_loss: stopped, commas, frames or disabled
  int    frame_shift = 22;                         // characters of delay of a lane sending frames
  string lost_lanes = "0,12";
  real   stop_ns = 10000.0;                        // line held without transitions
  string mix_dir = "";                             // second case appended to every pass
  int    passes = 1;
  int    orbits = 0;                               // whole orbits of continuous traffic
  real   latency_ns = -1.0;                        // pin latency to hold from the start
  string expect_fault = "none";
  real   idle_us = 0.0;                            // quiet time after readiness, alignment watched
  int    wrong_pass = -1;                          // expected frame spoiled on lane 0
  int    wrong_event = -1;
  real   reset_delay_ns = 0.0;                     // lane resets placed this much later in the frame

  // PLACEHOLDERS FOR UNMAPPED PATHS
  logic [3:0]  placeholder_reset = '0;
  logic        placeholder_clock = 1'b0;
  logic [15:0] placeholder_write = '0;
  logic [15:0] placeholder_open = '0;
  logic [2:0]  placeholder_page [16];
  logic [5:0]  placeholder_offset = '0;
  logic [1:0]  placeholder_seq = '0;
  logic [5:0]  placeholder_count = '0;
  logic [11:0] placeholder_bx = '0;
  logic [4:0]  placeholder_lane = '0;
  struct packed {
    logic [1:0]      phase_q;
    logic [5:0]      read_row;
    logic [4:0]      read_unit;
    logic            read_enable;
    logic            collision;
    logic [5:0]      write_enable;
    logic [5:0][5:0] write_row;
  } placeholder_spy = '0;

  // CLOCKS AND PINS
  logic        bx_clk;
  logic        xo_clk;
  logic [23:0] stub_in;
  logic [7:0]  cand_out;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic        board_rst_n = 1'b0;
  logic [3:0]  status;

  tb_clock_source #(.PERIOD_NS(25.0), .START_NS(3.0))  bx_source (.clk(bx_clk));
  tb_clock_source #(.PERIOD_NS(25.0), .START_NS(11.7)) xo_source (.clk(xo_clk));
  tb_stub_source source (.bx_clk(bx_clk), .lines(stub_in));
  tb_spi_master spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));
  tb_latency_monitor monitor ();
`ifdef TB_FAULT_CAMPAIGN
  tb_fault_injector injector ();
`endif

  extender_top dut (
    .stub_in     (stub_in),
    .cand_out    (cand_out),
    .bx_clk      (bx_clk),
    .xo_clk      (xo_clk),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .board_rst_n (board_rst_n),
    .status      (status)
  );

  // STUB PAGE GUARD
  for (genvar m = 0; m < 16; m++) begin : page_guard
    tb_page_checker #(.ENGINE(m)) guard (
      .clk        (`DUT_PROC_CLK),
      .write      (`DUT_STUB_WRITE(m)),
      .write_page (`DUT_STUB_WRITE_PAGE(m)),
      .open       (`DUT_STUB_READ_OPEN(m)),
      .read_page  (`DUT_STUB_READ_PAGE(m))
    );
    initial guard.enabled = `DUT_STUB_PAGES_MAPPED;
  end

  // DISTURBANCE STATE
  bit window = 1'b0;                               // invalid or garbled frames are tolerated
  bit allow_mismatch = 1'b0;                       // valid frames may differ (table write)
  bit side_reset [2] = '{1'b0, 1'b0};              // transmit side in lane reset
  bit reload_expected = 1'b0;
  bit phase_dropped = 1'b0;
  bit clock_dropped = 1'b0;
  int disturbances = 0;
  bit frames_unchecked = 1'b0;                     // output undefined after a broken lane rule
  int invalid_unchecked [8] = '{default: 0};

  always @(negedge status[STATUS_PHASE]) phase_dropped = 1'b1;
  always @(negedge status[STATUS_BX]) clock_dropped = 1'b1;

  int  aligned_drops = 0;
  real first_aligned_drop = -1.0;

  always @(negedge status[STATUS_ALIGNED]) if (image_ready) begin
    if (aligned_drops == 0) first_aligned_drop = $realtime;
    aligned_drops++;
  end

  always @(status) if (trace) note($sformatf("status %b", status));

  // RECEIVERS
  for (genvar lane = 0; lane < 8; lane++) begin : rx
    tb_lane_receiver #(.LANE(lane), .PPM(23.0 - 7.0 * lane)) receiver (.line(cand_out[lane]));

    always @(receiver.frame_toggle) if (receiver.frames > 0) begin
      check_frame(lane, receiver.data, receiver.code_error | receiver.disparity_error |
                  receiver.control_error, receiver.crc_ok, receiver.start_time,
                  receiver.payload_time);
      receiver.check_spacing = !window && !side_excused(lane, $realtime) && !excused_gap[lane] &&
                               state[lane] == RUNNING;
    end

    always @(window) if (window) receiver.check_spacing = 1'b0;
    always @(side_reset[lane / 4]) if (side_reset[lane / 4]) receiver.check_spacing = 1'b0;
  end

  // SCOREBOARD
  typedef enum int {WAITING, RUNNING, RESUMING} lane_state_t;

  lane_state_t state [8];
  bit          resumed [8];                        // back to valid output after the disturbance
  bit          excused_gap [8];                    // frames lost to a side's lane reset
  int          last_serial [8];
  bit          matched [string];
  int          frames_checked = 0;

  initial for (int lane = 0; lane < 8; lane++) begin
    state[lane] = WAITING;
    excused_gap[lane] = 1'b0;
  end

  // LANE LOSS EPISODES
  // Input lanes lost from one instant to the next, with the model variant that leaves them out.
  // A stopped lane realigns after its line returns, and a side in lane reset after the release.
  typedef enum int {FULL, DROPPED, EITHER} expectation_t;

  typedef struct {
    string variant;                                // frames_out_without_<variant>.txt
    int    side;                                   // side in lane reset, -1 for one lane
    int    old_reference;
    int    new_reference;
    real   from;                                   // lost, -1e18 from power-up
    real   restore;                                // line back or reset released, 0 before
    real   back;                                   // aligned again, 0 before
  } episode_t;

  localparam real LOSS_MARGIN_NS = 2 * FRAME_NS;   // router reads a mailbox up to a frame late
  localparam real LANE_SKEW_NS = 10.0;             // input lane phases after lane 0
  localparam real SIDE_RETURN_NS = 1000.0;         // reset side's output valid again
  localparam real REFERENCE_MOVE_NS = 7000.0;      // four bad frames, then two ticks

  episode_t episodes [$];
  int       shift_reload = -1;                     // shifted reference lane: 1 reload, 0 none
  int       reload_orbit_index = -1;               // orbit marker event of that reload
  bit       invalidated [string];                  // events sent invalid by it, per lane
  int       shift_invalid_frames [8] = '{default: 0};
  bit       lane_usable [LANES_IN];
  int       reference_input = 0;                   // reference lane that the rule gives
  int       checked_as [3] = '{0, 0, 0};
  int       dropped_seen = 0;                      // frames that matched only without the lanes
  int       orbit_frames = 0;

  initial for (int lane = 0; lane < LANES_IN; lane++) lane_usable[lane] = 1'b1;

  function automatic int lowest_usable();
    for (int lane = 0; lane < LANES_IN; lane++) if (lane_usable[lane]) return lane;
    return reference_input;
  endfunction

  function automatic int start_episode(string variant, int side, int first, int last, real from);
    for (int lane = first; lane <= last; lane++) lane_usable[lane] = 1'b0;
    episodes.push_back('{variant: variant, side: side, old_reference: reference_input,
                         new_reference: reference_input, from: from, restore: 0.0, back: 0.0});
    if (!lane_usable[reference_input]) begin
      reference_input = lowest_usable();
      episodes[$].new_reference = reference_input;
      note($sformatf("reference lane %0d expected to move to %0d", episodes[$].old_reference,
                     reference_input));
    end
    return episodes.size() - 1;
  endfunction

  function automatic void end_episode(int episode, int first, int last);
    for (int lane = first; lane <= last; lane++) lane_usable[lane] = 1'b1;
    episodes[episode].back = $realtime;
    note($sformatf("input lanes %0d to %0d aligned again", first, last));
  endfunction

  // Which output an event must give. Around the loss and the return either is accepted,
  // in between only the output without the lost lanes. No variant leaves out the lanes of two
  // episodes, so an event that two episodes claim fails.
  function automatic expectation_t expectation(sent_t item, output string variant);
    real start = item.stub_time - HEADER_NS;
    real back;
    expectation_t kind = FULL;
    expectation_t own;
    variant = "";
    foreach (episodes[i]) begin
      back = (episodes[i].back > 0.0) ? episodes[i].back : 1.0e18;
      if ((start >= episodes[i].from - LOSS_MARGIN_NS && start < episodes[i].from + LANE_SKEW_NS) ||
          (start >= back - LOSS_MARGIN_NS && start < back + LOSS_MARGIN_NS))
        own = EITHER;
      else if (start >= episodes[i].from && start < back) own = DROPPED;
      else continue;
      if (kind != FULL)
        fail($sformatf("BX %0d: lanes of %s and %s lost in one event", item.bx, variant,
                       episodes[i].variant));
      kind = own;
      variant = episodes[i].variant;
    end
    return kind;
  endfunction

  // Reference lane of the stamp and whether its frame may have been refused (stamp 0).
  function automatic void stamp_reference(sent_t item, output real shift_low,
                                          output real shift_high, output bit zero_allowed);
    real start = item.stub_time - HEADER_NS;
    int  low = (episodes.size() > 0) ? episodes[0].old_reference : reference_input;
    int  high = low;
    zero_allowed = 1'b0;
    foreach (episodes[i]) begin
      if (episodes[i].old_reference == episodes[i].new_reference) continue;
      if (start >= episodes[i].from + REFERENCE_MOVE_NS) begin
        low = episodes[i].new_reference;
        high = low;
      end else if (start >= episodes[i].from - LOSS_MARGIN_NS) begin
        high = episodes[i].new_reference;
        zero_allowed = 1'b1;
      end else break;
    end
    shift_low = source.phase_ns[low] - source.phase_ns[0];
    shift_high = source.phase_ns[high] - source.phase_ns[0];
    if (shift_low > shift_high) begin
      real swap = shift_low;
      shift_low = shift_high;
      shift_high = swap;
    end
  endfunction

  // Output frames of a side in lane reset may be cut or invalid, from the frame on the wire at
  // the reset until 1 us after the release.
  function automatic bit side_excused(int lane, real start_time);
    foreach (episodes[i])
      if (episodes[i].side == lane / 4 && start_time + FRAME_NS > episodes[i].from &&
          (episodes[i].restore == 0.0 ||
           start_time < episodes[i].restore + SIDE_RETURN_NS + LANE_SKEW_NS))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic frame_t filler_output(int lane, int bx);
    frame_t frame = '0;
    frame[FRAME_BYTES*8-1 -: 12] = bx[11:0];
    frame[FRAME_BYTES*8-13] = (bx < BX_PER_EVENT);
    frame[FRAME_BYTES*8-14] = 1'b1;
    frame[155 -: 3] = lane[2:0];
    return frame;
  endfunction

  function automatic void check_frame(int lane, frame_t data, bit line_error, bit crc_ok,
                                      real start_time, real payload_time);
    int index;
    sent_t item;
    frame_t expected, dropped;
    frame_t mask = output_compare_mask();
    bit excused = side_excused(lane, start_time);
    expectation_t kind;
    string variant;
    bit agrees;
    real shift_low, shift_high;
    bit zero_allowed;

    if (frames_unchecked) begin
      if (!line_error && crc_ok && !field_valid(data)) invalid_unchecked[lane]++;
      return;
    end

    if (line_error || !crc_ok) begin
      if (trace) note($sformatf("lane %0d frame with a line or CRC error", lane));
      // Output lanes are unspecified until the image reports itself ready. The transmit
      // counter is loaded just before that report, so the frame it cuts started earlier.
      if (!window && !excused && image_ready && start_time > ready_time)
        fail($sformatf("lane %0d: frame with %s", lane,
                       line_error ? "a line code error" : "a CRC error"));
      if (excused) excused_gap[lane] = 1'b1;
      return;
    end

    if (!field_valid(data)) begin
      if (trace) note($sformatf("lane %0d invalid BX %0d", lane, field_bx(data)));
      if (field_count(data) != 0 || field_payload(data) != '0)
        fail($sformatf("lane %0d: invalid frame with count %0d and a payload", lane,
                       field_count(data)));
      if (state[lane] == RUNNING && excused) excused_gap[lane] = 1'b1;
      else if (reload_orbit_index >= 0) begin
        if (shift_invalid(lane, int'(field_bx(data)), start_time)) state[lane] = RESUMING;
      end else if (state[lane] == RUNNING) begin
        if (!window) fail($sformatf("lane %0d: invalid frame in normal traffic", lane));
        state[lane] = RESUMING;
      end
      return;
    end

    // The frame belongs to the latest event sent with its BX.
    index = find_sent(int'(field_bx(data)), start_time);
    if (index < 0) begin
      fail($sformatf("lane %0d: valid frame with BX %0d that was never sent", lane,
                     field_bx(data)));
      return;
    end
    item = sent[index];

    // After a gap that a lane reset excuses, output resumes at any event.
    if (state[lane] != RUNNING) begin
      if (reload_orbit_index >= 0) begin
        if (index != reload_orbit_index)
          fail($sformatf("lane %0d: valid output resumes at BX %0d after the reload, not at the orbit marker event",
                         lane, item.bx));
      end else if (item.event_index != 0)
        fail($sformatf("lane %0d: valid output starts at BX %0d, not at the orbit marker event",
                       lane, item.bx));
      if (state[lane] == RESUMING) resumed[lane] = 1'b1;
      state[lane] = RUNNING;
    end else if (item.serial != last_serial[lane] + 1 && !excused_gap[lane]) begin
      fail($sformatf("lane %0d: BX %0d follows frame %0d of the input sequence, not %0d", lane,
                     item.bx, last_serial[lane], item.serial - 1));
    end
    excused_gap[lane] = 1'b0;
    last_serial[lane] = item.serial;

    // Full and lane-dropped expectations
    kind = expectation(item, variant);
    expected = (item.event_index < 0) ? filler_output(lane, item.bx)
               : output_at(out_frame[item.event_index * LANES_OUT + lane], item.bx);
    dropped = expected;
    if (item.event_index >= 0 && kind != FULL) begin
      if (variant_frame.exists(variant))
        dropped = output_at(variant_frame[variant][item.event_index * LANES_OUT + lane], item.bx);
      else begin
        fail($sformatf("no expected frames without %s", variant));
        kind = FULL;
      end
    end

    // Planted faults of the expectation
    if (expect_fault == "full_while_off") dropped = expected;
    if (item.pass == wrong_pass && item.event_index == wrong_event && lane == 0) begin
      expected[0] = !expected[0];
      dropped[0] = !dropped[0];
    end

    frames_checked++;
    case (kind)
      FULL:    agrees = (data & mask) === (expected & mask);
      DROPPED: agrees = (data & mask) === (dropped & mask);
      default: agrees = (data & mask) === (expected & mask) || (data & mask) === (dropped & mask);
    endcase
    if (item.event_index >= 0) begin
      checked_as[kind]++;
      if (agrees && (dropped & mask) !== (expected & mask) && (data & mask) === (dropped & mask))
        dropped_seen++;
    end
    if (trace)
      note($sformatf("lane %0d pass %0d event %0d BX %0d count %0d/%0d %s %s", lane, item.pass,
                     item.event_index, item.bx, field_count(data), field_count(expected),
                     kind.name(), agrees ? "match" : "differs"));
    if (!agrees && !(window && allow_mismatch)) begin
      fail($sformatf("lane %0d BX %0d event %0d: frame %h, expected %s%h", lane, item.bx,
                     item.event_index, data & mask,
                     (kind == FULL) ? "" : {"without ", variant, " "},
                     ((kind == FULL) ? expected : dropped) & mask));
    end else if (agrees) begin
      pass();
      if (item.orbit && item.event_index >= 0 && lane == 0) orbit_frames++;
      if (item.event_index >= 0)
        matched[$sformatf("%0d:%0d:%0d", item.pass, lane, item.event_index)] = 1'b1;
    end

    // Filler input frames have the valid flag clear, so the router refuses them.
    stamp_reference(item, shift_low, shift_high, zero_allowed);
    if (item.event_index < 0) zero_allowed = 1'b1;
    monitor.check(lane, item.bx, item.stub_time, payload_time, int'(field_stamp(data)),
                  shift_low, shift_high, zero_allowed);

    if (window && reload_expected && all_resumed()) begin
      window = 1'b0;
      reload_expected = 1'b0;
      note("every output lane resumed");
    end
  endfunction

  function automatic bit all_resumed();
    for (int lane = 0; lane < 8; lane++) if (!resumed[lane]) return 1'b0;
    return 1'b1;
  endfunction

  // OUTPUT PAGE MARGIN
  // Time from the change of the completed-page count to each transmit pick, over the picks of
  // lanes that carry valid frames. The count is sampled before the processing edge's updates,
  // so a change seen at one edge was made by the edge before.
  localparam int PICK_COUNT = 55;

  real        page_change = -1.0;
  real        proc_edge = -1.0;
  logic [1:0] page_count = '0;
  real        pick_low [2] = '{1.0e9, 1.0e9};
  real        pick_high [2] = '{-1.0, -1.0};

  always @(posedge `DUT_PROC_CLK) begin
    if (`DUT_PAGE_COUNT !== page_count) page_change = proc_edge;
    page_count = `DUT_PAGE_COUNT;
    proc_edge = $realtime;
  end

  function automatic void page_pick(int side);
    real margin = $realtime - page_change;
    if (window || page_change < 0.0 || state[4 * side] != RUNNING) return;
    if (margin < pick_low[side]) pick_low[side] = margin;
    if (margin > pick_high[side]) pick_high[side] = margin;
  endfunction

  always @(posedge `DUT_TX_LEFT_CLOCK) if (`DUT_TX_LEFT_COUNT == 6'(PICK_COUNT)) page_pick(0);
  always @(posedge `DUT_TX_RIGHT_CLOCK) if (`DUT_TX_RIGHT_COUNT == 6'(PICK_COUNT)) page_pick(1);

  function automatic void page_margin_summary();
    if (!`DUT_PAGE_PICK_MAPPED || pick_high[0] < 0.0 || pick_high[1] < 0.0) return;
    note($sformatf("page count before the pick: left %.2f to %.2f ns, right %.2f to %.2f ns",
                   pick_low[0], pick_high[0], pick_low[1], pick_high[1]));
  endfunction

  // IMAGE READINESS
  task automatic wait_ready(string name);
    real limit = $realtime + ready_us * 1000.0;
    while (!(status[STATUS_BX] === 1'b1 && status[STATUS_ALIGNED] === 1'b1)) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: status %b, bunch clock or lane alignment missing after %.0f us", name,
                       status, ready_us));
        finish_run();
      end
      #(100.0);
    end
  endtask

  // Status pins and the STATUS register must agree in steady state.
  task automatic check_status_register();
    logic [15:0] value;
    spi.read_checked(REG_STATUS, value);
    if (value[0] !== status[STATUS_BX] || value[2] !== status[STATUS_PHASE] ||
        value[3] !== status[STATUS_ALIGNED])
      fail($sformatf("STATUS register %04h disagrees with the status pins %b", value, status));
    else pass();
  endtask

  // SPI ACCESS AROUND RESETS
  // A write reads as done exactly when it took effect, and a refused write shows in its status.
  task automatic write_and_verify(logic [15:0] address, logic [15:0] data, string name);
    logic [7:0]  first, status_byte;
    logic [15:0] previous, value;
    spi.read(address, first, status_byte, previous);
    spi.write(address, data, first);
    spi.wait_done(status_byte, 8);
    spi.read_checked(address, value);
    if (first[6]) begin
      if (status_byte[7] || !status_byte[5] || value != previous)
        fail($sformatf("%s: write in reset, status %02h, register %04h", name, status_byte, value));
      else pass();
    end else if (!status_byte[7] || value != data)
      fail($sformatf("%s: write of %04h, status %02h, register reads %04h", name, data,
                     status_byte, value));
    else pass();
  endtask

  // Write and read in the first SCLK cycle after a reset ends. Returns the status byte sent
  // during the write's opcode, which describes the command previous it.
  task automatic access_after_reset(string name, logic [15:0] data, output logic [7:0] first);
    logic [7:0]  unused, reply;
    logic [15:0] value;
    logic [7:0]  outcome;
    spi.write(REG_HOLDOFF, data, first);
    spi.status_command(outcome);
    spi.read(REG_HOLDOFF, unused, reply, value);
    if (first[6]) begin
      // The write was started while the processing side was in reset. It is handed
      // over at its last data bit, so it is either refused or executed after the
      // release, and the status byte that follows it must say which.
      if (outcome[5] && value == data)
        fail($sformatf("%s: write refused in reset took effect", name));
      else if (!outcome[5] && outcome[7] && value != data)
        fail($sformatf("%s: write reported done after the reset was lost", name));
      else pass();
      write_and_verify(REG_HOLDOFF, data, name);
    end else if (!reply[7])
      fail($sformatf("%s: first read after the reset is not done, status %02h", name, reply));
    else if (value != data)
      fail($sformatf("%s: first write after the reset lost, HOLDOFF reads %0d", name, value));
    else pass();
  endtask

  task automatic assert_reset(string kind, bit on);
    if (trace) note($sformatf("%s reset %s", kind, on ? "asserted" : "released"));
    case (kind)
      "board": board_rst_n = !on;
      "processing":
        if (on) force `DUT_PROC_RESET = `DUT_PROC_RESET_ACTIVE;
        else release `DUT_PROC_RESET;
      "lane_left":
        if (on) force `DUT_LANE_RESET_LEFT = `DUT_LANE_RESET_LEFT_ACTIVE;
        else release `DUT_LANE_RESET_LEFT;
      "lane_right":
        if (on) force `DUT_LANE_RESET_RIGHT = `DUT_LANE_RESET_RIGHT_ACTIVE;
        else release `DUT_LANE_RESET_RIGHT;
      "spi":
        if (on) force `DUT_SPI_RESET = `DUT_SPI_RESET_ACTIVE;
        else release `DUT_SPI_RESET;
      default: fail($sformatf("unknown reset %s", kind));
    endcase
  endtask

  function automatic bit reset_mapped(string kind);
    case (kind)
      "board":      return 1'b1;
      "processing": return `DUT_PROC_RESET_MAPPED;
      "lane_left":  return `DUT_LANE_RESET_LEFT_MAPPED;
      "lane_right": return `DUT_LANE_RESET_RIGHT_MAPPED;
      "spi":        return `DUT_SPI_RESET_MAPPED;
      default:      return 1'b0;
    endcase
  endfunction

  // LANE RESET LOSSES
  function automatic int sent_index(int pass_index, int number);
    for (int i = sent.size() - 1; i >= 0; i--)
      if (sent[i].pass == pass_index && sent[i].event_index == number) return i;
    return -1;
  endfunction

  // Output frames that a side in lane reset may lose, placed by the latency of the first event.
  function automatic bit lost_to_side_reset(int lane, int index);
    if (sent[index].stub_time < 0.0 || monitor.first < 0.0) return 1'b0;
    return side_excused(lane, sent[index].stub_time + monitor.first - HEADER_NS);
  endfunction

  // PASS CHECKS
  bit pass_checked [int];
  int clean_pass = 0;                              // first pass after the latest phase reload
  int excused_frames = 0;

  // Every event sent in a pass must have matched on every output lane.
  function automatic void check_pass(int pass_index, int length, string label);
    int index;
    if (pass_checked.exists(pass_index)) return;
    pass_checked[pass_index] = 1'b1;
    for (int number = 0; number < length; number++) begin
      index = sent_index(pass_index, number);
      if (index < 0) continue;
      for (int lane = 0; lane < 8; lane++)
        if (!matched.exists($sformatf("%0d:%0d:%0d", pass_index, lane, number))) begin
          if (invalidated.exists($sformatf("%0d:%0d:%0d", pass_index, lane, number))) continue;
          if (lost_to_side_reset(lane, index)) excused_frames++;
          else fail($sformatf("lane %0d: event %0d of %s never matched", lane, number, label));
        end
    end
  endfunction

  // The pass that starts next is sent whole and checked once its last frame is out.
  task automatic replay_and_check(string name, int length, bit in_sequence);
    int pass_index;
    if (in_sequence) source.replay_in_sequence();
    wait (source.position >= 0);
    pass_index = source.pass_number;
    note($sformatf("case replayed as pass %0d after the %s", pass_index, name));
    wait (source.pass_number != pass_index || source.position >= length + 12);
    if (window) fail($sformatf("%s: output did not resume", name));
    check_pass(pass_index, length, $sformatf("the replay after the %s", name));
    if (!in_sequence) clean_pass = pass_index;
  endtask

  // DISTURBANCES
  task automatic begin_disturbance();
    phase_dropped = 1'b0;
    clock_dropped = 1'b0;
    disturbances++;
  endtask

  task automatic open_window(bit reload);
    window = 1'b1;
    reload_expected = reload;
    for (int lane = 0; lane < 8; lane++) resumed[lane] = 1'b0;
  endtask

  // Waits for the image to be back. Only a reload may drop the phase, and it replays the case
  // from the countdown.
  task automatic recover(string name, bit reload);
    wait_ready(name);
    #(2000.0);
    if (reload && !phase_dropped)
      fail($sformatf("%s: phase loaded never dropped", name));
    if (!reload && phase_dropped)
      fail($sformatf("%s: phase loaded dropped", name));
    if (phase_dropped) begin
      reload_expected = 1'b1;
      source.replay();
    end
    source.hold = 1'b0;
    if (!reload_expected) window = 1'b0;
  endtask

  // Ends an episode when every enabled lane is aligned again.
  task automatic watch_return(int episode, int first, int last);
    real limit = $realtime + ready_us * 1000.0;
    while (status[STATUS_ALIGNED] !== 1'b1 && $realtime < limit) #(100.0);
    if (status[STATUS_ALIGNED] !== 1'b1)
      fail($sformatf("input lanes %0d to %0d not aligned %.0f us after their return", first, last,
                     ready_us));
    end_episode(episode, first, last);
  endtask

  task automatic clock_outage(int length);
    note($sformatf("bunch clock stopped for %.0f ns", outage_ns));
    begin_disturbance();
    open_window(1'b1);
    monitor.release_latency();
    source.hold = 1'b1;
    source.replay();
    bx_source.stop();
    #(outage_ns);
    bx_source.start();
    if (!clock_dropped) fail("bunch clock present stayed high through the outage");
    recover("clock outage", 1'b1);
    replay_and_check("clock outage", length, 1'b0);
  endtask

  // The SCRUB_INTERVAL value is read before the reset is placed, so the reset finds case events
  // in flight.
  task automatic domain_reset(string kind, int length, logic [15:0] old);
    logic [7:0]  status_byte, first;
    logic [15:0] value, expected;
    bit reload = (kind == "board" || kind == "processing");
    int side = (kind == "lane_left") ? 0 : (kind == "lane_right") ? 1 : -1;
    int episode = -1;

    note($sformatf("%s reset", kind));
    if (!reset_mapped(kind)) begin
      fail($sformatf("%s reset: no path in dut_paths.svh", kind));
      return;
    end
    if (side >= 0 && reset_delay_ns > 0.0) #(reset_delay_ns);
    begin_disturbance();
    if (reload) begin
      open_window(1'b1);
      monitor.release_latency();
      source.hold = 1'b1;
      source.replay();
    end else monitor.hold_latency();

    // The reset lands on the hand-over of a write, so the command is pending in the image.
    if (kind == "processing" || kind == "spi") begin
      fork
        spi.write(REG_SCRUB_INTERVAL, old + 16'd1, status_byte);
        begin
          @(spi.last_bit);
          #(1.0);
          assert_reset(kind, 1'b1);
        end
      join
    end else assert_reset(kind, 1'b1);
    if (side >= 0) begin
      side_reset[side] = 1'b1;
      episode = start_episode(side ? "right" : "left", side, 12 * side, 12 * side + 11, $realtime);
    end

    // A write lost to a processing reset must not read as done, and new ones are refused.
    if (kind == "processing") begin
      spi.write(REG_SCRUB_INTERVAL, 16'd90, status_byte);
      if (!status_byte[6] || status_byte[7])
        fail($sformatf("status %02h during a processing reset", status_byte));
      else pass();
      spi.status_command(status_byte);
      if (!status_byte[5] || status_byte[7])
        fail($sformatf("status %02h after a write during a processing reset", status_byte));
      else pass();
    end else #(400.0);

    assert_reset(kind, 1'b0);
    if (side >= 0) begin
      side_reset[side] = 1'b0;
      episodes[episode].restore = $realtime;
      fork
        automatic int watched = episode;
        automatic int first_lane = 12 * side;
        watch_return(watched, first_lane, first_lane + 11);
      join_none
    end
    if (side >= 0 || kind == "board")
      monitor.stamp_hold_until = $realtime + STAMP_HOLD_NS;
    access_after_reset({kind, " reset"}, holdoff[15:0] + 16'(disturbances), first);

    // A command handed over previous an SPI reset completes.
    if (kind == "spi" && !first[7])
      fail($sformatf("spi reset: write handed over previous the reset not done, status %02h", first));

    // Configuration survives every reset but the board reset.
    spi.read_checked(REG_SCRUB_INTERVAL, value);
    expected = (kind == "board") ? 16'd64 : (kind == "spi") ? old + 16'd1 : old;
    if (value != expected)
      fail($sformatf("%s reset: SCRUB_INTERVAL reads %0d, expected %0d", kind, value, expected));
    else pass();

    recover({kind, " reset"}, reload);
    if (side >= 0) while (episodes[episode].back == 0.0) #(100.0);
    replay_and_check({kind, " reset"}, length, !reload);
  endtask

  // A lost lane or a lane reset counts no phase or frame counter mismatch.
  logic [15:0] phase_mismatches;
  logic [15:0] frame_mismatches;

  task automatic note_mismatches();
    spi.read_checked(REG_PHASE_MISMATCH, phase_mismatches);
    spi.read_checked(REG_FRAME_MISMATCH, frame_mismatches);
  endtask

  task automatic check_mismatches(string name);
    logic [15:0] phase, frame;
    spi.read_checked(REG_PHASE_MISMATCH, phase);
    spi.read_checked(REG_FRAME_MISMATCH, frame);
    if (phase != phase_mismatches || frame != frame_mismatches)
      fail($sformatf("%s: PHASE_MISMATCH %0d to %0d, FRAME_COUNTER_MISMATCH %0d to %0d", name,
                     phase_mismatches, phase, frame_mismatches, frame));
    else pass();
  endtask

  // LANE LOSS
  function automatic logic [23:0] lane_mask(int lanes [$]);
    logic [23:0] mask = '0;
    foreach (lanes[i]) mask[lanes[i]] = 1'b1;
    return mask;
  endfunction

  // The line is held low, or sends stray commas and code violations from its next frame on, so
  // the lane loses its alignment after four bad frames.
  task automatic stop_lane(int lane);
    int episode;
    real from, errors_time;
    logic [15:0] errors_before;
    errors_time = $realtime;
    spi.read_checked(REG_LANE_ERRORS, errors_before);
    note($sformatf("input lane %0d %s for %.0f ns", lane,
                   (loss == "commas") ? "sends stray commas"
                   : (loss == "frames") ? $sformatf("sends frames %0d characters late", frame_shift)
                   : "stopped", stop_ns));
    begin_disturbance();
    monitor.hold_latency();
    if (loss == "commas" || loss == "frames") begin
      if (loss == "commas") source.stray_commas[lane] = 1'b1;
      else source.frame_shift[lane] = frame_shift;
      while (source.stray_from[lane] < 0.0) #(10.0);
      from = source.stray_from[lane];
    end else begin
      source.stopped[lane] = 1'b1;
      from = $realtime;
    end
    episode = start_episode($sformatf("lane%0d", lane), -1, lane, lane, from);
    if (loss == "frames") begin
      fork
        watch_shift_orbit();
      join_none
    end
    #(stop_ns);
    if ($realtime >= from + REFERENCE_MOVE_NS) check_reference_lane("while the lane is lost");
    source.stopped[lane] = 1'b0;
    source.stray_commas[lane] = 1'b0;
    source.frame_shift[lane] = 0;
    source.stray_from[lane] = -1.0;
    episodes[episode].restore = $realtime;
    note($sformatf("input lane %0d restored", lane));
    watch_return(episode, lane, lane);
    if (phase_dropped) fail($sformatf("lane %0d lost: phase loaded dropped", lane));
    #(2 * LOSS_MARGIN_NS);
    check_reference_lane("after the lane returned");
    check_lane_errors(lane, episode, errors_time, errors_before);
  endtask

  task automatic write_lane_enable(logic [23:0] enable);
    write_and_verify(REG_LANE_EN_LO, enable[15:0], "LANE_EN_LO");
    write_and_verify(REG_LANE_EN_HI, {8'h00, enable[23:16]}, "LANE_EN_HI");
  endtask

  // The write takes effect at its hand-over, so the episode ends there and not after the check.
  task automatic enable_lane(int episode, int lane);
    logic [7:0]  first, status_byte;
    logic [15:0] value;
    logic [15:0] address = (lane < 16) ? REG_LANE_EN_LO : REG_LANE_EN_HI;
    logic [15:0] data = (lane < 16) ? 16'hFFFF : 16'h00FF;
    note($sformatf("input lane %0d enabled again", lane));
    spi.write(address, data, first);
    episodes[episode].restore = $realtime;
    end_episode(episode, lane, lane);
    spi.wait_done(status_byte, 8);
    spi.read_checked(address, value);
    if (!status_byte[7] || value != data)
      fail($sformatf("LANE_EN write of %04h, status %02h, register reads %04h", data, status_byte,
                     value));
    else pass();
  endtask

  // RUN
  initial begin
    string kinds [$];
    int length;
    int lost [$];

    $timeformat(-9, 2, " ns", 12);
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("resets=%s", resets));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("events=%d", pass_length));
    void'($value$plusargs("outage_ns=%f", outage_ns));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("ready_us=%f", ready_us));
    void'($value$plusargs("phase_offset=%d", phase_offset));
    void'($value$plusargs("offset_force=%d", offset_force));
    void'($value$plusargs("lane_delay_ns=%f", lane_delay_ns));
    void'($value$plusargs("reset_delay_ns=%f", reset_delay_ns));
    void'($value$plusargs("loss=%s", loss));
    void'($value$plusargs("frame_shift=%d", frame_shift));
    void'($value$plusargs("lost_lanes=%s", lost_lanes));
    void'($value$plusargs("stop_ns=%f", stop_ns));
    void'($value$plusargs("mix=%s", mix_dir));
    void'($value$plusargs("passes=%d", passes));
    void'($value$plusargs("orbits=%d", orbits));
    void'($value$plusargs("latency_ns=%f", latency_ns));
    void'($value$plusargs("expect_fault=%s", expect_fault));
    void'($value$plusargs("wrong_pass=%d", wrong_pass));
    void'($value$plusargs("wrong_event=%d", wrong_event));
    void'($value$plusargs("quiet_after=%d", quiet_after));
    void'($value$plusargs("idle_us=%f", idle_us));
    trace = $test$plusargs("trace");
    note($sformatf("scenario %s, case %s, seed %0d", scenario, case_dir, seed));

    if (load_case(case_dir, 1'b1) != 0) finish_run();
    if (mix_dir != "" && append_case(mix_dir) != 0) finish_run();
    length = (pass_length > 0 && pass_length < events) ? pass_length : events;
    source.pass_length = length;

    // Expected frames without lost lanes
    for (int i = 0; i < resets.len(); i++) if (resets[i] == ",") resets[i] = " ";
    split(resets, kinds);
    for (int i = 0; i < lost_lanes.len(); i++) if (lost_lanes[i] == ",") lost_lanes[i] = " ";
    begin
      string tokens [$];
      int    lane;
      split(lost_lanes, tokens);
      foreach (tokens[i])
        if (!parse_number(tokens[i], lane) || lane >= LANES_IN) begin
          fail($sformatf("unparsed lane %s", tokens[i]));
          finish_run();
        end else lost.push_back(lane);
    end
    if (scenario == "lane_loss") begin
      if (loss != "stopped" && loss != "commas" && loss != "frames" && loss != "disabled") begin
        fail($sformatf("unknown lane loss %s", loss));
        finish_run();
      end
      if (loss == "frames" && !shift_expectation(lost)) finish_run();
      if (loss == "disabled" && lost.size() != 1) begin
        fail("a disabled lane run takes exactly one lane");
        finish_run();
      end
      foreach (lost[i])
        if (load_variant(case_dir, $sformatf("lane%0d", lost[i])) != 0) finish_run();
      source.passes = 1000000;
    end else if (scenario == "reference") begin
      source.passes = 1000000;
    end else begin
      if (scenario == "resets")
        foreach (kinds[i])
          if ((kinds[i] == "lane_left" || kinds[i] == "lane_right") &&
              load_variant(case_dir, kinds[i] == "lane_left" ? "left" : "right") != 0)
            finish_run();
      source.passes = (orbits > 0) ? (orbits * ORBIT_BX / BX_PER_EVENT) / length + 1 : passes;
    end
    if (source.passes > 1 && scenario != "lane_loss")
      note($sformatf("%0d passes of %0d events back to back", source.passes, length));
`ifdef TB_NETLIST
    note("stub page guard off for the netlist");
`else
    if (!`DUT_STUB_PAGES_MAPPED) fail("stub page guard: no paths in dut_paths.svh");
`endif

    // Lane phases and clock offsets
    void'($urandom(seed));
    for (int lane = 0; lane < LANES_IN; lane++)
      source.phase_ns[lane] = lane_delay_ns + ((scenario == "drift")
                                               ? ($urandom_range(0, 10000) / 1000.0) : 0.3 * lane);
    if (scenario == "reference") begin
      void'($value$plusargs("reference_lag_ns=%f", reference_lag_ns));
      source.phase_ns[1] += reference_lag_ns;
      note($sformatf("input lane 1 %.1f ns after the others", reference_lag_ns));
    end
    if (scenario == "drift") begin
      bx_source.ppm = 60.0;
      bx_source.drift_ppm_per_us = 4.0;
      xo_source.ppm = -45.0;
    end else begin
      xo_source.ppm = -20.0;
    end
    void'($value$plusargs("bx_ppm=%f", bx_source.ppm));
    void'($value$plusargs("xo_ppm=%f", xo_source.ppm));

    // Planted fault, the sequencer takes an offset that the register would drop
    if (offset_force >= 0) begin
      if (!`DUT_PHASE_OFFSET_MAPPED) begin
        fail("offset force: no path in dut_paths.svh");
        finish_run();
      end
      note($sformatf("sequencer offset forced to %0d", offset_force));
      force `DUT_PHASE_OFFSET = 6'(offset_force);
    end

    #(500.0);
    board_rst_n = 1'b1;
    wait_ready("start");
    image_ready = 1'b1;
    ready_time = $realtime;

    // Registers and status
    begin
      logic [15:0] value;
      spi.read_checked(REG_ID, value);
      if (value != 16'h7E58) fail($sformatf("ID reads %04h", value));
      else pass();
      write_and_verify(REG_HOLDOFF, holdoff[15:0], "HOLDOFF");

      // The first orbit marker loads the phase with this offset. A board reset restores 5.
      if (phase_offset >= 0) begin
        note($sformatf("PHASE_OFFSET %0d", phase_offset));
        write_and_verify(REG_PHASE_OFFSET, phase_offset[15:0], "PHASE_OFFSET");
      end

      // A lane disabled before the first event, so another lane loads the phase
      if (scenario == "lane_loss" && loss == "disabled") begin
        note($sformatf("input lane %0d disabled in LANE_EN", lost[0]));
        write_lane_enable(~lane_mask(lost));
        void'(start_episode($sformatf("lane%0d", lost[0]), -1, lost[0], lost[0], -1.0e18));
      end
      if (latency_ns > 0.0) monitor.hold_latency_at(latency_ns);
    end

    // Long quiet time
    // The clock models must keep every lane aligned for the whole of a long run, so a drop of
    // the aligned pin here fails even though the frames after it may still match.
    if (idle_us > 0.0) begin
      note($sformatf("%.0f us without traffic", idle_us));
      #(idle_us * 1000.0);
      if (aligned_drops > 0)
        fail($sformatf("aligned pin dropped %0d times without traffic, first at %.3f us",
                       aligned_drops, first_aligned_drop / 1000.0));
      else pass();
    end

    tables_before_traffic();
    window_sets_before_traffic();
    source.hold = 1'b0;

    // Wait for output previous checking the status pins against the register
    wait (source.position >= 4);
    #(5000.0);
    check_status_register();

    if (scenario == "stall") begin
      wait (source.position >= length / 2);
      clock_outage(length);
    end else if (scenario == "resets") begin
      // Each reset lands in the middle of a pass, and the case is sent again after it.
      foreach (kinds[i]) begin
        logic [15:0] scrub_interval;
        spi.read_checked(REG_SCRUB_INTERVAL, scrub_interval);
        note_mismatches();
        source.replay_in_sequence();
        wait (source.position >= length / 2 && !source.hold && !window);
        domain_reset(kinds[i], length, scrub_interval);
        if (kinds[i] != "board" && kinds[i] != "processing")
          check_mismatches({kinds[i], " reset"});
      end
      // normal traffic after the last window
      #(10 * FRAME_NS);
    end else if (scenario == "lane_loss") begin
      // The case runs in passes back to back, and a full pass follows the last return.
      note_mismatches();
      if (loss == "disabled") begin
        wait (source.pass_number >= 1 && source.position >= length / 2);
        enable_lane(0, lost[0]);
      end else
        foreach (lost[i]) begin
          wait (source.position >= length / 2 && source.position < length);
          if (loss == "frames") wait_for_orbit(SHIFT_ORBIT_AHEAD);
          stop_lane(lost[i]);
        end
      begin
        int last_pass;
        last_pass = source.pass_number;
        wait (source.pass_number >= last_pass + 2);
      end
      if (loss == "frames") check_shift_mismatches();
      else check_mismatches("lane loss");
      source.passes_left = 1;
    end else if (scenario == "reference") begin
      reference_far(length);
    end else if (scenario == "tables" || scenario == "spy") begin
      tables_in_traffic();
    end else if (scenario != "nominal" && scenario != "drift") begin
      fail($sformatf("unknown scenario %s", scenario));
      finish_run();
    end

    // Drain the last pass, then every pass since the latest phase load must be whole
    wait (source.position >= length + 12 && !source.hold && source.passes_left <= 1);
    if (window) fail("output did not resume after the last disturbance");
    for (int p = clean_pass; p <= source.pass_number; p++)
      check_pass(p, length, (p == source.pass_number) ? "the last pass" : $sformatf("pass %0d", p));
    if (excused_frames > 0)
      note($sformatf("%0d frames lost to lane resets as the interface allows", excused_frames));
    if (scenario == "lane_loss" && loss == "frames") shift_summary();
    registers_after_traffic();
    window_sets_after_traffic();
    note($sformatf("%0d output frames compared, %0d disturbances", frames_checked, disturbances));
    note($sformatf("case events checked: %0d full, %0d without lost lanes, %0d either, %0d matched only without them",
                   checked_as[FULL], checked_as[DROPPED], checked_as[EITHER], dropped_seen));
    if (scenario == "lane_loss" && (checked_as[DROPPED] == 0 || dropped_seen == 0))
      fail("no event was checked against the output without the lost lane");
    if (orbits > 0) begin
      note($sformatf("%0d passes, %0d orbit marker events matched on lane 0", source.pass_number + 1,
                     orbit_frames));
      if (orbit_frames < orbits + 1)
        fail($sformatf("%0d orbit marker events for %0d whole orbits", orbit_frames, orbits));
    end
    monitor.summary();
    page_margin_summary();
    finish_run();
  end

  `include "tb_window_sets.svh"
  `include "tb_tables.svh"
  `include "tb_reference.svh"

  initial begin
    #(timeout_us * 1000.0);
    fail($sformatf("timeout after %.0f us", timeout_us));
    finish_run();
  end

endmodule
