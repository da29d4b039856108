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
  localparam logic [15:0] REG_PHASE_OFFSET   = 16'h0008;
  localparam logic [15:0] REG_HOLDOFF        = 16'h0009;
  localparam logic [15:0] REG_SCRUB_INTERVAL = 16'h000A;
  localparam logic [15:0] REG_LANE_ERRORS    = 16'h0012;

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
  bit    trace = 1'b0;                             // print every output frame and status change

  // PLACEHOLDERS FOR UNMAPPED PATHS
  logic [3:0]  placeholder_reset = '0;
  logic        placeholder_clock = 1'b0;
  logic [15:0] placeholder_write = '0;
  logic [15:0] placeholder_open = '0;
  logic [2:0]  placeholder_page [16];
  logic [5:0]  placeholder_offset = '0;
  logic [1:0]  placeholder_seq = '0;
  logic [5:0]  placeholder_count = '0;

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
  bit allow_mismatch = 1'b0;                       // valid frames may differ (lane resets)
  bit reload_expected = 1'b0;
  bit phase_dropped = 1'b0;
  bit clock_dropped = 1'b0;
  int disturbances = 0;

  always @(negedge status[STATUS_PHASE]) phase_dropped = 1'b1;
  always @(negedge status[STATUS_BX]) clock_dropped = 1'b1;
  always @(status) if (trace) note($sformatf("status %b", status));

  // RECEIVERS
  for (genvar lane = 0; lane < 8; lane++) begin : rx
    tb_lane_receiver #(.LANE(lane), .PPM(23.0 - 7.0 * lane)) receiver (.line(cand_out[lane]));

    always @(receiver.frame_toggle) if (receiver.frames > 0) begin
      check_frame(lane, receiver.data, receiver.code_error | receiver.disparity_error |
                  receiver.control_error, receiver.crc_ok, receiver.start_time,
                  receiver.payload_time);
      receiver.check_spacing = !window && state[lane] == RUNNING;
    end

    always @(window) if (window) receiver.check_spacing = 1'b0;
  end

  // SCOREBOARD
  typedef enum int {WAITING, RUNNING, RESUMING} lane_state_t;

  lane_state_t state [8];
  bit          resumed [8];                        // back to valid output after the disturbance
  int          last_serial [8];
  bit          matched [string];
  int          frames_checked = 0;
  real         last_valid [8];                     // latest valid frame that matched
  real         last_orbit_input [8];               // input time of the latest matched orbit frame

  initial for (int lane = 0; lane < 8; lane++) begin
    state[lane] = WAITING;
    last_valid[lane] = -1.0;
    last_orbit_input[lane] = -1.0;
  end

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
    frame_t expected;
    frame_t mask = output_compare_mask();

    if (line_error || !crc_ok) begin
      if (trace) note($sformatf("lane %0d frame with a line or CRC error", lane));
      // Output lanes are unspecified until the image reports itself ready. The transmit
      // counter is loaded just before that report, so the frame it cuts started earlier.
      if (!window && image_ready && start_time > ready_time)
        fail($sformatf("lane %0d: frame with %s", lane,
                       line_error ? "a line code error" : "a CRC error"));
      return;
    end

    if (!field_valid(data)) begin
      if (trace) note($sformatf("lane %0d invalid BX %0d", lane, field_bx(data)));
      if (field_count(data) != 0 || field_payload(data) != '0)
        fail($sformatf("lane %0d: invalid frame with count %0d and a payload", lane,
                       field_count(data)));
      if (state[lane] == RUNNING) begin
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

    if (state[lane] != RUNNING) begin
      if (item.event_index != 0 && !(state[lane] == RESUMING && window && allow_mismatch))
        fail($sformatf("lane %0d: valid output starts at BX %0d, not at the orbit marker event",
                       lane, item.bx));
      if (state[lane] == RESUMING) resumed[lane] = 1'b1;
      state[lane] = RUNNING;
    end else if (item.serial != last_serial[lane] + 1 && !(window && allow_mismatch)) begin
      fail($sformatf("lane %0d: BX %0d follows frame %0d of the input sequence, not %0d", lane,
                     item.bx, last_serial[lane], item.serial - 1));
    end
    last_serial[lane] = item.serial;

    expected = (item.event_index < 0) ? filler_output(lane, item.bx)
                                      : out_frame[item.event_index * LANES_OUT + lane];
    frames_checked++;
    if (trace)
      note($sformatf("lane %0d pass %0d event %0d BX %0d count %0d/%0d %s", lane, item.pass,
                     item.event_index, item.bx, field_count(data), field_count(expected),
                     ((data & mask) === (expected & mask)) ? "match" : "differs"));
    if ((data & mask) !== (expected & mask)) begin
      if (!(window && allow_mismatch))
        fail($sformatf("lane %0d BX %0d event %0d: frame %h, expected %h", lane, item.bx,
                       item.event_index, data & mask, expected & mask));
    end else begin
      pass();
      last_valid[lane] = $realtime;
      if (item.orbit) last_orbit_input[lane] = item.stub_time;
      if (item.event_index >= 0)
        matched[$sformatf("%0d:%0d:%0d", item.pass, lane, item.event_index)] = 1'b1;
    end

    monitor.check(lane, item.bx, item.stub_time, payload_time, int'(field_stamp(data)));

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
  // The frames that the interface lets a lane reset take. Lane 0, the reference lane, is on
  // the left side.
  typedef struct {
    bit  reference;                                // the reset side holds the reference lane
    real from;                                     // reset asserted
    real back;                                     // every lane aligned again
    real close;                                    // window closed
  } lane_loss_t;

  lane_loss_t lane_losses [$];

  // Frame times come from lane 0's first stub bit and the latency of the first event.
  function automatic bit lost_to_lane_reset(int lane, int number);
    real input_start, output_start, close;
    int  index = -1;

    foreach (sent[i])
      if (sent[i].pass == source.pass_number && sent[i].event_index == number) index = i;
    if (index < 0 || sent[index].stub_time < 0.0 || monitor.first < 0.0) return 1'b0;
    input_start  = sent[index].stub_time - HEADER_NS;
    output_start = sent[index].stub_time + monitor.first - HEADER_NS;

    foreach (lane_losses[i]) begin
      // A window closed by a replay covers nothing past the realignment.
      close = (lane_losses[i].close > 0.0) ? lane_losses[i].close : lane_losses[i].back;

      // Input frames of the reset side are refused until it has realigned. The router
      // reads a mailbox up to one frame after the frame has ended.
      if (input_start + 2 * FRAME_NS > lane_losses[i].from && input_start < lane_losses[i].back)
        return 1'b1;

      // The reset side's own output stops from the frame on the wire.
      if ((lane < 4) == lane_losses[i].reference && output_start + FRAME_NS > lane_losses[i].from
          && output_start < close)
        return 1'b1;

      // The right side loses its reference from the third missing frame, and the forced
      // phase reload at the next orbit marker spoils the events in flight on every lane.
      if (lane_losses[i].reference && output_start > lane_losses[i].from + 2 * FRAME_NS
          && output_start < close)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit orbit_seen_after(real time_ns);
    for (int lane = 0; lane < 8; lane++) if (last_orbit_input[lane] < time_ns) return 1'b0;
    return 1'b1;
  endfunction

  // Every lane must send valid frames again. After a reset of the reference side the phase
  // compare has missed frames, so the window also spans the forced reload, which takes place
  // at the first orbit marker that the realigned lane 0 receives.
  task automatic lane_recover(string name, int loss);
    real limit;
    bit  every_lane = 1'b1;
    if (lane_losses[loss].reference) begin
      limit = $realtime + (ORBIT_BX / BX_PER_EVENT + 20) * FRAME_NS;
      while (!orbit_seen_after(lane_losses[loss].back) && $realtime < limit) #(100.0);
      if (!orbit_seen_after(lane_losses[loss].back))
        fail($sformatf("%s: no valid orbit marker frame on every lane within an orbit", name));
    end else #(5000.0);

    for (int lane = 0; lane < 8; lane++)
      if (last_valid[lane] < lane_losses[loss].back) begin
        fail($sformatf("%s: lane %0d sends no valid frame after the realignment", name, lane));
        every_lane = 1'b0;
      end
    if (every_lane) note("every output lane resumed");
    lane_losses[loss].close = $realtime;
  endtask

  // DISTURBANCES
  task automatic open_window(bit mismatch, bit reload);
    window = 1'b1;
    allow_mismatch = mismatch;
    reload_expected = reload;
    phase_dropped = 1'b0;
    clock_dropped = 1'b0;
    disturbances++;
    for (int lane = 0; lane < 8; lane++) resumed[lane] = 1'b0;
  endtask

  // Replays the case once the image is back, if it has lost its phase.
  task automatic recover(string name, bit reload, int loss = -1);
    wait_ready(name);
    if (loss >= 0) lane_losses[loss].back = $realtime;
    #(2000.0);
    if (reload && !phase_dropped)
      fail($sformatf("%s: phase loaded never dropped", name));
    if (phase_dropped) begin
      reload_expected = 1'b1;
      source.replay();
    end
    source.hold = 1'b0;
    if (!reload_expected) begin
      if (loss >= 0) lane_recover(name, loss);
      else #(5000.0);
      window = 1'b0;
      allow_mismatch = 1'b0;
    end
  endtask

  task automatic clock_outage();
    note($sformatf("bunch clock stopped for %.0f ns", outage_ns));
    open_window(1'b0, 1'b1);
    source.hold = 1'b1;
    source.replay();
    bx_source.stop();
    #(outage_ns);
    bx_source.start();
    if (!clock_dropped) fail("bunch clock present stayed high through the outage");
    recover("clock outage", 1'b1);
  endtask

  task automatic domain_reset(string kind);
    logic [7:0]  status_byte, first;
    logic [15:0] old, value, expected;
    bit reload = (kind == "board" || kind == "processing");
    int loss = -1;

    note($sformatf("%s reset", kind));
    if (!reset_mapped(kind)) begin
      fail($sformatf("%s reset: no path in dut_paths.svh", kind));
      return;
    end
    spi.read_checked(REG_SCRUB_INTERVAL, old);
    // An SPI reset must leave the traffic untouched, so it opens no window.
    if (kind != "spi") open_window(kind == "lane_left" || kind == "lane_right", reload);
    if (reload) begin
      source.hold = 1'b1;
      source.replay();
    end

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
    if (kind == "lane_left" || kind == "lane_right") begin
      loss = lane_losses.size();
      lane_losses.push_back('{reference: kind == "lane_left", from: $realtime, back: 0.0,
                              close: 0.0});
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
    if (kind == "lane_left" || kind == "lane_right" || kind == "board")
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

    recover({kind, " reset"}, reload, loss);
  endtask

  // RUN
  initial begin
    string kinds [$];
    int length;
    int excused = 0;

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
    trace = $test$plusargs("trace");
    note($sformatf("scenario %s, case %s, seed %0d", scenario, case_dir, seed));

    if (load_case(case_dir, 1'b1) != 0) finish_run();
    length = (pass_length > 0 && pass_length < events) ? pass_length : events;
    source.pass_length = length;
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
    end
    source.hold = 1'b0;

    // Wait for output previous checking the status pins against the register
    wait (source.position >= 4);
    #(5000.0);
    check_status_register();

    if (scenario == "stall") begin
      wait (source.position >= length / 2);
      clock_outage();
    end else if (scenario == "resets") begin
      for (int i = 0; i < resets.len(); i++) if (resets[i] == ",") resets[i] = " ";
      split(resets, kinds);
      foreach (kinds[i]) begin
        wait (source.position >= length / 2 && !source.hold && !window);
        domain_reset(kinds[i]);
      end
      // normal traffic after the last window
      #(10 * FRAME_NS);
    end else if (scenario != "nominal" && scenario != "drift") begin
      fail($sformatf("unknown scenario %s", scenario));
      finish_run();
    end

    // Drain the last pass
    wait (source.position >= length + 12 && !source.hold);
    if (window) fail("output did not resume after the last disturbance");
    for (int lane = 0; lane < 8; lane++)
      for (int number = 0; number < length; number++)
        if (!matched.exists($sformatf("%0d:%0d:%0d", source.pass_number, lane, number))) begin
          if (lost_to_lane_reset(lane, number)) excused++;
          else fail($sformatf("lane %0d: event %0d of the last pass never matched", lane, number));
        end
    if (excused > 0)
      note($sformatf("%0d frames of the last pass lost to lane resets as the interface allows",
                     excused));
    note($sformatf("%0d output frames compared, %0d disturbances", frames_checked, disturbances));
    monitor.summary();
    page_margin_summary();
    finish_run();
  end

  initial begin
    #(timeout_us * 1000.0);
    fail($sformatf("timeout after %.0f us", timeout_us));
    finish_run();
  end

endmodule
