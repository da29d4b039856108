// Testbench of the spy buffer, through SPI in the control block and on its own ports.
`timescale 1ns / 1ps
module tb_spy;

  `include "check.svh"
  `include "control_bench.svh"

  // DUT
  `CONTROL_OUTPUTS()
  `CONTROL(dut, , spi_miso, spi_miso_oe)

  assign tb_rdata = '0;

  // A second spy on the same buses, driven directly, reads on every tick
  // during its capture to meet the write port.
  logic [15:0] direct_trigger = '0;
  logic        direct_arm = 1'b0, direct_request = 1'b0, direct_done;
  logic [8:0]  direct_address = '0;
  logic [15:0] direct_status;
  logic [11:0] direct_event, direct_word;

  spy_buffer direct (
    .clk(proc_clk), .rst(proc_rst),
    .trigger(direct_trigger), .arm(direct_arm), .status(direct_status), .event_bx(direct_event),
    .read_request(direct_request), .read_address(direct_address), .read_done(direct_done),
    .read_word(direct_word),
    .router_sched_a(router_a), .router_sched_b(router_b), .router_sched_c(router_c),
    .frame_sched_a(frame_a), .frame_sched_b(frame_b), .frame_sched_c(frame_c), .router_bx,
    .mailbox_status, .layer_code, .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields);

  // REFERENCE FRAMES
  initial send_reference_frames();

  // EVENT CONTENTS
  // Every word is a hash of the event number, so the expected block of any
  // event can be rebuilt from its number alone.
  function automatic logic [63:0] hash(int number, int lane, int item);
    logic [63:0] x;
    x = 64'(number) * 64'h9E37_79B9_7F4A_7C15 ^ 64'(lane) * 64'hC2B2_AE3D_27D4_EB4F ^ 64'(item) * 64'h1656_67B1_9E37_79F9;
    x = (x ^ (x >> 29)) * 64'hBF58_476D_1CE4_E5B9;
    return x ^ (x >> 32);
  endfunction

  function automatic logic [41:0] status_word(int number, int lane);
    return 42'(hash(number, lane, 9));
  endfunction

  function automatic logic [35:0] stub_word(int number, int lane, int slot);
    return 36'(hash(number, lane, slot));
  endfunction

  function automatic logic [23:0] chunk_word(int number, int lane, int chunk);
    return 24'(hash(number, lane, 16 + chunk));
  endfunction

  function automatic logic [7:0] crc_word(int number, int lane);
    return 8'(hash(number, lane, 30));
  endfunction

  // ROUTER BUSES
  // The router's mailbox reads and layer streams are modelled from the voted
  // router start. With +break=late the layer streams come one tick late.
  sched_t router, frame;
  int     router_tick = 100, router_number = 0;
  int     frame_tick = 100, frame_number = 0;
  logic   write_page = 1'b0;
  logic [11:0] router_bx_of [256];
  logic [42:0] code_data [4];

  assign router = (router_a & router_b) | (router_a & router_c) | (router_b & router_c);
  assign frame  = (frame_a & frame_b) | (frame_a & frame_c) | (frame_b & frame_c);

  for (genvar layer = 0; layer < 4; layer++) begin : encoder
    secded_enc #(.K(43)) code (.data(code_data[layer]), .code(layer_code[layer]));
  end

  // The words of an event are hashed once, when its window starts.
  logic [41:0] event_status [N_LANES_IN];
  logic [35:0] event_stub [N_LANES_IN][4];
  logic [23:0] event_chunk [8][6];
  logic [7:0]  event_crc [8];

  always @(posedge proc_clk) begin
    int t, row, lane, late;
    logic [35:0] stub;
    if (router.start) begin
      router_number = router.event_number;
      router_bx_of[router.event_number] = router_bx;
      for (int n = 0; n < N_LANES_IN; n++) begin
        event_status[n] = status_word(router_number, n);
        for (int slot = 0; slot < 4; slot++) event_stub[n][slot] = stub_word(router_number, n, slot);
      end
    end
    t = router.start ? 1 : router_tick + 1;
    router_tick <= t;

    if (t <= 30)
      for (int n = 0; n < N_LANES_IN; n++) begin
        stub = event_stub[n][(t - 1) % 4];
        if (t >= 1 + 4 * (n % 6) && t <= 4 + 4 * (n % 6))
          mailbox_status[n] <= {16'd0, stub[35:10]};
        else
          mailbox_status[n] <= event_status[n];
      end

    late = (break_mode == "late") ? 1 : 0;
    for (int layer = 0; layer < 4; layer++) begin
      row = t - 3 - late;
      if (row >= 0 && row < 24) begin
        lane = 6 * layer + row / 4;
        code_data[layer] <= {5'(lane), 2'(row % 4), event_stub[lane][row % 4]};
      end else if (t <= 30) begin
        code_data[layer] <= {43{t[0]}} ^ 43'(layer);
      end
    end
  end

  // FRAME BUILDER BUSES
  logic [31:0] fields_of [256];

  always @(posedge proc_clk) begin
    int t;
    if (frame.start) begin
      frame_number = frame.event_number;
      write_page   = !write_page;
      fields_of[frame.event_number] = {frame_bx, frame_orbit, frame.valid, 4'(hash(frame.event_number, 0, 50)),
                                       10'(hash(frame.event_number, 0, 51)), 3'b000, 1'b0};
      fb_fields[write_page] <= fields_of[frame.event_number];
      for (int l = 0; l < 8; l++) begin
        event_crc[l] = crc_word(frame_number, l);
        for (int k = 0; k < 6; k++) event_chunk[l][k] = chunk_word(frame_number, l, k);
      end
    end
    t = frame.start ? 1 : frame_tick + 1;
    frame_tick <= t;
    if (t <= 8) begin
      fb_we    <= t >= 1 && t <= 6;
      fb_waddr <= {write_page, 3'(t - 1)};
      for (int l = 0; l < 8; l++) fb_wdata[l] <= event_chunk[l][(t >= 1 && t <= 6) ? t - 1 : 5];
    end
    if (t == 7)
      for (int l = 0; l < 8; l++) fb_crc[write_page][8 * l +: 8] <= event_crc[l];
  end

  // EXPECTED WORDS
  logic [31:0] fields_taken;

  function automatic logic [11:0] expected_word(int number, int block, int w);
    logic [191:0] value;
    logic [31:0]  fields;
    logic [41:0]  status;
    status = status_word(number, block);
    if (block < N_LANES_IN) begin
      value = {status[41:40], 6'd0, status[39:0],
               stub_word(number, block, 0), stub_word(number, block, 1),
               stub_word(number, block, 2), stub_word(number, block, 3)};
    end else begin
      fields = fields_taken;
      value  = {crc_word(number, block - 24), fields[31:14], 10'd0, 3'(block - 24), 9'd0,
                chunk_word(number, block - 24, 0), chunk_word(number, block - 24, 1),
                chunk_word(number, block - 24, 2), chunk_word(number, block - 24, 3),
                chunk_word(number, block - 24, 4), chunk_word(number, block - 24, 5)};
    end
    return value[191 - 12 * w -: 12];
  endfunction

  function automatic int event_of_bx(logic [11:0] bx_value);
    for (int e = 0; e < 256; e++)
      if (router_bx_of[(router_number - e + 256) % 256] === bx_value) return (router_number - e + 256) % 256;
    return -1;
  endfunction

  // WRITE PORT CHECK
  // Simulator models of the block RAM return undefined data for a read and
  // write of one row in one tick, so none may happen.
  int collisions = 0, delayed_reads = 0;

  always @(posedge proc_clk) begin
    if (direct.phase_q == 2'd1 && direct.collision) delayed_reads++;
    `define COLUMN_CHECK(I, C) \
      if (I.g_column[C].memory.we && I.g_column[C].memory.re \
          && I.g_column[C].memory.waddr == I.g_column[C].memory.raddr) collisions++;
    `COLUMN_CHECK(direct, 0) `COLUMN_CHECK(direct, 1) `COLUMN_CHECK(direct, 2)
    `COLUMN_CHECK(direct, 3) `COLUMN_CHECK(direct, 4) `COLUMN_CHECK(direct, 5)
    `COLUMN_CHECK(dut.spy, 0) `COLUMN_CHECK(dut.spy, 1) `COLUMN_CHECK(dut.spy, 2)
    `COLUMN_CHECK(dut.spy, 3) `COLUMN_CHECK(dut.spy, 4) `COLUMN_CHECK(dut.spy, 5)
    `undef COLUMN_CHECK
  end

  // HOST TASKS
  task automatic read_register(input logic [15:0] address, output logic [15:0] data);
    logic [7:0] reply, opening;
    spi_read(address, reply, data, opening);
    `CHECK(reply[7] && !reply[5], $sformatf("read of %h not done", address))
  endtask

  task automatic write_register(input logic [15:0] address, input logic [15:0] data);
    logic [7:0] status_byte, reply, opening;
    logic [15:0] ignored;
    spi_write(address, data, status_byte);
    spi_read(16'h0000, reply, ignored, opening);
    `CHECK(opening[7] && !opening[5], $sformatf("write of %h not done", address))
  endtask

  task automatic wait_complete(output logic [15:0] value);
    int polls;
    polls = 0;
    do begin
      read_register(16'h0021, value);
      polls++;
    end while (value[1:0] != 2'd3 && polls < 200);
    `CHECK(value == 16'd3, $sformatf("SPY_STATUS %h after %0d polls", value, polls))
  endtask

  task automatic direct_read(input logic [8:0] address, output logic [11:0] word);
    @(posedge proc_clk) #1;
    direct_address = address;
    direct_request = 1'b1;
    do @(posedge proc_clk); while (!direct_done);
    #1;
    word = direct_word;
    direct_request = 1'b0;
  endtask

  function automatic bit sampled(int block);
    return block == 23 || block == 31;
  endfunction

  // Checks every word of a direct capture, or a sample of the blocks over SPI.
  task automatic check_capture(input bit over_spi, input int number, input string name);
    logic [15:0] data;
    logic [11:0] word;
    int wrong;
    wrong = 0;
    fields_taken = fields_of[number];
    for (int block = 0; block < 32; block++) begin
      if (over_spi && !sampled(block)) continue;
      for (int w = 0; w < 16; w++) begin
        if (over_spi) begin
          read_register(16'h5000 + 16'(16 * block + w), data);
          word = data[11:0];
          `CHECK(data[15:12] == 4'd0, "spy word above bit 11")
        end else begin
          direct_read(9'(16 * block + w), word);
        end
        if (word !== expected_word(number, block, w)) begin
          wrong++;
          if (wrong <= 4)
            $display("  %s block %0d word %0d: %h, expected %h", name, block, w, word, expected_word(number, block, w));
        end
      end
    end
    `CHECK(wrong == 0, $sformatf("%s: %0d spy words differ from event %0d", name, wrong, number))
  endtask

  // SEQUENCE
  logic [15:0] value;
  int          expected_event = -1, captured, targeted = 0, targeted_wrong = 0;

  // The next window after the arming write, unless one starts in its tick.
  always @(posedge proc_clk)
    if (dut.spy_arm) expected_event = ((router.start ? router.event_number : router_number) + 1) % 256;

  initial
    if (break_mode == "header") force direct.header_in = 48'd0;
  initial
    if (break_mode == "collision") force direct.collision = 1'b0;

  task automatic spi_capture();
    write_register(16'h0020, 16'h0000);
    write_register(16'h0021, 16'h0000);
    wait_complete(value);
    read_register(16'h0022, value);
    captured = event_of_bx(value[11:0]);
    `CHECK(captured == expected_event,
           $sformatf("captured event %0d (BX %0d), expected the next window %0d", captured, value, expected_event))
    check_capture(1'b1, captured, "next event");

    // a write to the spy addresses changes nothing
    write_register(16'h5003, 16'h0ABC);
    read_register(16'h5003, value);
    `CHECK(value[11:0] == expected_word(captured, 0, 3), "spy word changed by a write")
    read_register(16'h5200, value);
    `CHECK(value == 16'd0, "address 0x5200 is not 0")
  endtask

  // BX trigger on a crossing inside an event, on the direct spy. A read
  // requested at count c of the input phase meets the write of stub row
  // c - 1, which is slot (c - 1) mod 4 of lane (c - 1) / 4.
  task automatic direct_capture();
    @(posedge proc_clk) #1 direct_trigger = 16'h8000 | 16'((router_bx + 20 * 9 + 7) % 3564);
    @(posedge proc_clk) #1 direct_arm = 1'b1;
    @(posedge proc_clk) #1 direct_arm = 1'b0;
    `CHECK(direct_status == 16'd1, "direct spy not armed")
    while (direct_status != 16'd3) begin
      int count, state, block, w;
      @(posedge proc_clk) #1;
      count = int'(direct.now_q[24:20]);
      state = int'(direct.now_q[28:26]);
      block = (count - 1) / 4;
      w     = 4 + 3 * ((count - 1) % 4);
      if (state == 2 && count >= 1 && count <= 24) direct_address = 9'(16 * block + w);
      else                                          direct_address = 9'($urandom % 512);
      direct_request = 1'b1;
      do @(posedge proc_clk); while (!direct_done);
      #1;
      direct_request = 1'b0;
      if (state == 2 && count >= 1 && count <= 24) begin
        targeted++;
        if (direct_word !== expected_word(int'(direct.now_q[19:12]), block, w)) targeted_wrong++;
      end
    end
    `CHECK(targeted > 3 && targeted_wrong == 0,
           $sformatf("%0d of %0d reads during the capture returned an old word", targeted_wrong, targeted))
    captured = event_of_bx(direct_event);
    `CHECK(direct_event == 12'((direct_trigger[11:0] + 3564 - 7) % 3564),
           $sformatf("BX trigger %0d captured BX %0d", direct_trigger[11:0], direct_event))
    check_capture(1'b0, captured, "BX trigger");
    `CHECK(delayed_reads > 0, "no read met a write")
  endtask

  // A processing reset in the middle of a capture leaves the spy idle.
  task automatic reset_capture();
    logic [7:0] status_byte;
    spi_write(16'h0021, 16'h0000, status_byte);
    while (dut.spy.now_q[28:26] != 3'd4) @(posedge proc_clk);
    #1 proc_rst = 1'b1;
    repeat (5) @(posedge proc_clk);
    #1 proc_rst = 1'b0;
    bx = 3500;
    `CHECK(dut.spy.status == 16'd0 && dut.spy.event_bx == 12'd0, "spy not idle after a processing reset")
    wait (phase_loaded);
    repeat (400) @(posedge proc_clk);
    read_register(16'h0021, value);
    `CHECK(value == 16'd0, $sformatf("SPY_STATUS %h after a processing reset", value))
  endtask

  // The break modes run only the capture on the direct spy, which checks
  // every word.
  initial begin
    release_resets();
    #2000;
    write_register(16'h0009, 16'd16);
    wait (phase_loaded);
    repeat (400) @(posedge proc_clk);

    read_register(16'h0021, value);
    `CHECK(value == 16'd0, $sformatf("SPY_STATUS %h after reset", value))
    write_register(16'h0020, 16'hFFFF);
    read_register(16'h0020, value);
    `CHECK(value == 16'h8FFF, $sformatf("SPY_TRIGGER reads %h", value))

    if (break_mode == "") spi_capture();
    direct_capture();
    if (break_mode == "") reset_capture();

    `CHECK(collisions == 0, $sformatf("%0d block RAM rows read and written in one tick", collisions))
    running = 1'b0;
    finish_test("spy");
  end

  initial begin
    #20ms;
    $display("FAIL spy: time-out");
    $fatal(1);
  end

endmodule
