// Self-test of the testbench components without the image.
`timescale 1ns/1fs
module tb_loopback;
  import tb_codec_pkg::*;
  import tb_case_pkg::*;
  import tb_report_pkg::*;

  string case_dir = "tests/cases/nominal";
  string fault = "none";
  real   delay_ns = 3400.0;                        // stands in for the image latency
  int    stamp_offset = 0;

  // CLOCK AND LANES
  localparam int LOOPED [8] = '{0, 5, 8, 11, 13, 16, 18, 23};  // input lanes sent to the receivers

  logic        bx_clk;
  logic [23:0] lines;
  logic [7:0]  looped;
  real         lane_delay [8];
  int          drop_transition [8];                // transitions to leave out

  tb_clock_source #(.PERIOD_NS(25.0), .START_NS(3.0)) bx_source (.clk(bx_clk));
  tb_stub_source source (.bx_clk(bx_clk), .lines(lines));
  tb_latency_monitor monitor ();

  for (genvar lane = 0; lane < 8; lane++) begin : loop
    always @(lines[LOOPED[lane]]) begin
      automatic logic value = lines[LOOPED[lane]];
      automatic real  wait_ns = lane_delay[lane];
      fork
        begin
          #(wait_ns);
          if (drop_transition[lane] > 0) drop_transition[lane]--;
          else looped[lane] = value;
        end
      join_none
    end
  end

  // RECEIVERS
  int matched [8];
  int first_seen [8];
  int spoiled_seen [8];
  int spoiled_sent [8];

  for (genvar lane = 0; lane < 8; lane++) begin : rx
    tb_lane_receiver #(.LANE(lane), .PPM(37.0 - 11.0 * lane)) receiver (.line(looped[lane]));

    always @(receiver.frame_toggle) if (receiver.frames > 0) begin
      check_frame(lane, receiver.data, receiver.code_error, receiver.disparity_error,
                  receiver.crc_ok, receiver.payload_time);
      receiver.check_spacing = 1'b1;
    end
  end

  function automatic void check_frame(int lane, frame_t data, bit code_error, bit disparity_error,
                                      bit crc_ok, real payload_time);
    int index = find_sent(int'(field_bx(data)), payload_time);
    frame_t expected;
    bit flagged;
    if (index < 0 || sent[index].stub_time < 0.0) begin
      fail($sformatf("loop lane %0d: BX %0d was not sent", lane, field_bx(data)));
      return;
    end
    if (sent[index].event_index < 0) begin
      expected = filler_frame(LOOPED[lane], sent[index].bx);
      flagged = 1'b0;
    end else begin
      expected = in_frame[sent[index].event_index * LANES_IN + LOOPED[lane]];
      flagged = in_flag[sent[index].event_index * LANES_IN + LOOPED[lane]];
      if (flagged) note($sformatf("loop lane %0d event %0d: code violation seen", LOOPED[lane],
                                  sent[index].event_index));
    end

    // A spoiled line frame must arrive, flagged, and cost no other frame.
    if (spoiled(LOOPED[lane], sent[index].event_index, sent[index].pass)) begin
      spoiled_seen[lane]++;
      if (code_error || disparity_error || !crc_ok) pass();
      else fail($sformatf("loop lane %0d BX %0d: spoiled frame received without an error", lane,
                          sent[index].bx));
      return;
    end

    if (code_error != flagged)
      fail($sformatf("loop lane %0d BX %0d: code error %0d, flag %0d", lane, sent[index].bx,
                     code_error, flagged));
    else if (disparity_error)
      fail($sformatf("loop lane %0d BX %0d: disparity error", lane, sent[index].bx));
    else if (!flagged && data !== expected)
      fail($sformatf("loop lane %0d BX %0d: frame %h, sent %h", lane, sent[index].bx, data,
                     expected));
    else if (!flagged && crc_ok != (frame_crc(expected) == frame_byte(expected, 5)))
      fail($sformatf("loop lane %0d BX %0d: CRC check %0d", lane, sent[index].bx, crc_ok));
    else begin
      pass();
      if (sent[index].event_index >= 0 && sent[index].pass == 0) matched[lane]++;
    end

    monitor.check(lane, sent[index].bx, sent[index].stub_time, payload_time,
                  $rtoi((payload_time - sent[index].stub_time) / LANE_TICK_NS + 0.5) + stamp_offset);
  endfunction

  function automatic bit spoiled(int input_lane, int event_index, int pass_index);
    foreach (source.spoils[i])
      if (source.spoils[i].lane == input_lane && source.spoils[i].event_index == event_index &&
          event_index >= 0 && pass_index == 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // SPI
  wire spi_sclk, spi_cs_n, spi_mosi, spi_miso;
  tb_spi_master spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));
  tb_spi_slave  slave (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // A write must read as done exactly when it was executed.
  task automatic write_and_verify(logic [15:0] address, logic [15:0] data, logic [15:0] old,
                                  string name);
    logic [7:0] status;
    logic [15:0] value;
    spi.write(address, data, status);
    spi.wait_done(status, 4);
    spi.read_checked(address, value);
    if (status[7] && value != data)
      fail($sformatf("SPI %s: done but %04h reads %04h", name, address, value));
    else if (!status[7] && value != old)
      fail($sformatf("SPI %s: not done but %04h changed to %04h", name, address, value));
    else pass();
  endtask

  task automatic spi_sequence();
    logic [7:0] status;
    logic [15:0] value;

    spi.status_command(status);
    spi.read_checked(16'h0000, value);
    if (value != 16'h7E58) fail($sformatf("SPI ID reads %04h", value));
    write_and_verify(16'h0003, 16'd1234, 16'd6340, "write");
    if (!status[4] || !status[3]) fail($sformatf("SPI status %02h without clock or phase", status));

    // Refused during a processing reset
    slave.processing_reset = 1'b1;
    #(100.0);
    spi.write(16'h0005, 16'd77, status);
    if (!status[6]) fail($sformatf("SPI status %02h during reset without in-reset", status));
    spi.status_command(status);
    if (!status[5] || status[7]) fail($sformatf("SPI status %02h after a refused write", status));
    else pass();

    // First cycle after the reset ends
    slave.processing_reset = 1'b0;
    write_and_verify(16'h0005, 16'd99, 16'd240, "write after reset");
    spi.read_checked(16'h0005, value);
    if (value != 16'd99) fail($sformatf("SPI Z0_MAX reads %0d after reset", value));

    // Command dropped by a reset at its hand-over
    fork
      spi.write(16'h0004, 16'd555, status);
      begin
        @(spi.last_bit);
        #(1.0);
        slave.processing_reset = 1'b1;
      end
    join
    #(100.0);
    slave.processing_reset = 1'b0;
    spi.status_command(status);
    spi.read_checked(16'h0004, value);
    if (status[7] || value != 16'd4095)
      fail($sformatf("SPI write dropped by a reset: status %02h, TANL_MAX %0d", status, value));
    else pass();
  endtask

  // RUN
  initial begin
    real stop_ns;
    int expected_frames;

    $timeformat(-9, 2, " ns", 12);
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("fault=%s", fault));
    note($sformatf("loopback case %s fault %s", case_dir, fault));

    if (fault == "latency") delay_ns = 3700.0;
    if (fault == "stamp") stamp_offset = 2;
    if (fault == "spi_done") slave.fault = 1;
    if (fault == "spi_status") slave.fault = 2;
    if (fault == "spi_data") slave.fault = 3;
    if (fault == "noviolation") source.inject_violations = 1'b0;
    if (fault == "character") begin
      source.spoils.push_back('{lane: 5, event_index: 3, kind: "disparity"});
      source.spoils.push_back('{lane: 11, event_index: 5, kind: "comma"});
    end
    for (int lane = 0; lane < 8; lane++) begin
      lane_delay[lane] = delay_ns + 0.7 * lane;
      drop_transition[lane] = 0;
      matched[lane] = 0;
      spoiled_seen[lane] = 0;
      spoiled_sent[lane] = 0;
      foreach (source.spoils[i]) if (source.spoils[i].lane == LOOPED[lane]) spoiled_sent[lane]++;
    end
    for (int lane = 0; lane < LANES_IN; lane++) source.phase_ns[lane] = 0.35 * lane;
    bx_source.ppm = 40.0;
    bx_source.drift_ppm_per_us = 2.0;

    if (load_case(case_dir, 1'b0) != 0) finish_run();

    #(1500.0);
    source.hold = 1'b0;

    fork
      spi_sequence();
      begin
        #(6000.0);
        if (fault == "bitflip") drop_transition[3] = 1;
        if (fault == "slip") lane_delay[5] = lane_delay[5] + UI_NS;
        if (fault == "wander") lane_delay[0] = lane_delay[0] + 30.0;
      end
    join

    stop_ns = 1500.0 + (events + 4) * 500.0 + delay_ns + 1000.0;
    wait ($realtime > stop_ns);

    expected_frames = events;
    for (int lane = 0; lane < 8; lane++) begin
      if (matched[lane] != expected_frames - spoiled_sent[lane])
        fail($sformatf("loop lane %0d: %0d of %0d events matched", lane, matched[lane],
                       expected_frames - spoiled_sent[lane]));
      if (spoiled_seen[lane] != spoiled_sent[lane])
        fail($sformatf("loop lane %0d: %0d of %0d spoiled frames received", lane,
                       spoiled_seen[lane], spoiled_sent[lane]));
    end
    monitor.summary();
    finish_run();
  end

endmodule
