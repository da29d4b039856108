  // SPY BUFFER
  localparam logic [15:0] REG_SPY_TRIGGER = 16'h0020;
  localparam logic [15:0] REG_SPY_STATUS  = 16'h0021;
  localparam logic [15:0] REG_SPY_EVENT   = 16'h0022;
  localparam logic [15:0] SPY_BASE        = 16'h5000;
  localparam int SPY_BLOCKS = 32;                  // input lanes 0 to 23, output lanes 0 to 7
  localparam int SPY_FIRST_EVENT = 3;
  localparam int SPY_SECOND_EVENT = 48;

  bit    spy_done = 1'b0;
  string spy_blocks = "short";                     // short or full readback
  string spy_fault = "";

  // Blocks of the short readback: both ends of the input lanes, one lane of layer 3 and both ends
  // of the output lanes.
  int spy_short_blocks [5] = '{0, 13, 23, 24, 31};

  typedef logic [191:0] spy_block_t;

  function automatic logic [7:0] payload_crc(frame_t frame);
    logic [7:0] crc = '0;
    for (int number = 6; number <= 23; number++) crc = crc8_byte(crc, frame_byte(frame, number));
    return crc;
  endfunction

  function automatic spy_block_t spy_expected(int number, int block);
    frame_t frame;
    if (block < LANES_IN) return {8'hC0, in_frame[number * LANES_IN + block]};
    frame = out_frame[number * LANES_OUT + block - LANES_IN];
    return {payload_crc(frame), frame};
  endfunction

  function automatic logic [11:0] spy_word(spy_block_t value, int word);
    return value[191 - 12 * word -: 12];
  endfunction

  function automatic logic [15:0] spy_address(int block, int word);
    return SPY_BASE + 16'(16 * block + word);
  endfunction

  task automatic spy_read(int block, int word, output logic [11:0] value, output real handover);
    logic [7:0]  first, reply;
    logic [15:0] data;
    fork
      spi.read(spy_address(block, word), first, reply, data);
      begin
        @(spi.last_bit);
        handover = $realtime - 32 * 2.0 * spi.half_ns;
      end
    join
    if (!reply[7] || data[15:12] != 4'b0)
      fail($sformatf("spy word %04h: reply status %02h, data %04h", spy_address(block, word), reply,
                     data));
    value = data[11:0];
  endtask

  task automatic expect_spy_register(logic [15:0] address, string name, logic [15:0] expected);
    logic [15:0] value;
    spi.read_checked(address, value);
    if (value !== expected) fail($sformatf("%s reads %04h, expected %04h", name, value, expected));
    else pass();
  endtask

  function automatic real router_start(int number);
    foreach (sent[i])
      if (sent[i].pass == source.pass_number && sent[i].event_index == number &&
          sent[i].stub_time >= 0.0)
        return sent[i].stub_time + 42 * TICK_NS;
    return -1.0;
  endfunction

  // A BX inside the event's 20 crossings selects it
  function automatic logic [15:0] spy_trigger_for(int number);
    return 16'h8000 | 16'((event_bx(number) + 7) % ORBIT_BX);
  endfunction

  // BEFORE TRAFFIC
  task automatic spy_before_traffic();
    void'($value$plusargs("spy_blocks=%s", spy_blocks));
    void'($value$plusargs("spy_fault=%s", spy_fault));
    if (events <= SPY_SECOND_EVENT) begin
      fail($sformatf("spy: the case has %0d events, %0d needed", events, SPY_SECOND_EVENT + 1));
      finish_run();
    end
    note($sformatf("spy armed for the event with BX %0d", event_bx(SPY_FIRST_EVENT)));
    expect_spy_register(REG_SPY_STATUS, "SPY_STATUS after reset", 16'h0000);
    expect_spy_register(REG_SPY_EVENT, "SPY_EVENT after reset", 16'h0000);
    spi.write_checked(REG_SPY_TRIGGER, spy_trigger_for(SPY_FIRST_EVENT));
    expect_spy_register(REG_SPY_TRIGGER, "SPY_TRIGGER", spy_trigger_for(SPY_FIRST_EVENT));
    spi.write_checked(REG_SPY_STATUS, 16'h0000);
    expect_spy_register(REG_SPY_STATUS, "SPY_STATUS armed", 16'h0001);
    fork
      spy_captures();
    join_none
  endtask

  // IN TRAFFIC
  // The first capture completes about 3 us after its router window. The trigger of the second
  // is written while the first is under way, since a triggered spy no longer compares it, and
  // the second is armed once the first is complete. A read of an output word of the second
  // capture between its router window and its output copy must return the first capture's word.
  task automatic spy_captures();
    real first_start, second_start, handover;
    logic [11:0] value;
    spy_block_t  old_output, new_output;

    wait (router_start(SPY_FIRST_EVENT) > 0.0);
    first_start = router_start(SPY_FIRST_EVENT);
    if ($realtime < first_start + 100.0) #(first_start + 100.0 - $realtime);
    spi.write_checked(REG_SPY_TRIGGER, spy_trigger_for(SPY_SECOND_EVENT));
    if ($realtime < first_start + 3500.0) #(first_start + 3500.0 - $realtime);
    expect_spy_register(REG_SPY_STATUS, "SPY_STATUS after the first capture", 16'h0003);
    expect_spy_register(REG_SPY_EVENT, "SPY_EVENT of the first capture",
                        16'(event_bx(SPY_FIRST_EVENT)));
    if (spy_fault != "unarmed") spi.write_checked(REG_SPY_STATUS, 16'h0000);
    else note("planted fault: second capture not armed");

    // One output word read while the second capture has its input and not yet its output
    wait (router_start(SPY_SECOND_EVENT) > 0.0);
    second_start = router_start(SPY_SECOND_EVENT);
    if ($realtime < second_start + 1000.0 - 1225.0) #(second_start + 1000.0 - 1225.0 - $realtime);
    spy_read(LANES_IN, 5, value, handover);
    old_output = spy_expected(SPY_FIRST_EVENT, LANES_IN);
    new_output = spy_expected(SPY_SECOND_EVENT, LANES_IN);
    if (handover < second_start + 400.0 || handover > second_start + 2400.0)
      fail($sformatf("spy read during the capture handed over at %.1f ns, window %.1f to %.1f ns",
                     handover, second_start + 400.0, second_start + 2400.0));
    else if (spy_word(old_output, 5) == spy_word(new_output, 5))
      fail("spy read during the capture: both captures hold the same word");
    else if (value !== spy_word(old_output, 5))
      fail($sformatf("spy read during the capture returned %03h, previous word %03h", value,
                     spy_word(old_output, 5)));
    else pass();

    if ($realtime < second_start + 3500.0) #(second_start + 3500.0 - $realtime);
    expect_spy_register(REG_SPY_STATUS, "SPY_STATUS after the second capture", 16'h0003);
    expect_spy_register(REG_SPY_EVENT, "SPY_EVENT of the second capture",
                        16'(event_bx(SPY_SECOND_EVENT)));
    spy_readback(SPY_SECOND_EVENT);

    // Spy words are read only, and the addresses above them read 0
    spi.write_checked(spy_address(0, 3), 16'h0ABC);
    spy_read(0, 3, value, handover);
    if (value !== spy_word(spy_expected(SPY_SECOND_EVENT, 0), 3))
      fail($sformatf("spy word 0 3 reads %03h after a write", value));
    else pass();
    expect_spy_register(16'h5200, "spy address 5200", 16'h0000);
    expect_spy_register(16'h5FFF, "spy address 5FFF", 16'h0000);
    spy_abandoned();
    spy_read_meets_write(1'b1);
    spy_read_meets_write(1'b0);
    spy_done = 1'b1;
  endtask

  // ARMING DURING A CAPTURE
  // A capture of a trailing filler is abandoned by an arming write between its input copy and
  // its output copy. The spy is then armed again with the same trigger, which selects one event
  // per orbit, so it stays armed. Its input words stay as the abandoned capture wrote them, and
  // its output words as the second capture left them.
  function automatic int latest_sent();
    for (int i = sent.size() - 1; i >= 0; i--) if (sent[i].stub_time >= 0.0) return i;
    return -1;
  endfunction

  task automatic spy_abandoned();
    int latest = latest_sent();
    int ahead = 16;
    int bx, index;
    real start, handover;
    logic [7:0]  first;
    logic [11:0] value;
    logic [15:0] trigger;
    logic [15:0] address = REG_SPY_STATUS;
    logic [15:0] data = 16'h0000;
    spy_block_t  input_block, output_block;

    if (latest < 0) begin
      fail("spy arming during a capture: nothing sent");
      return;
    end
    bx = (sent[latest].bx + BX_PER_EVENT * ahead) % ORBIT_BX;
    trigger = 16'h8000 | 16'((bx + 7) % ORBIT_BX);
    note($sformatf("spy armed for the filler with BX %0d, then armed again during its capture", bx));
    spi.write_checked(REG_SPY_TRIGGER, trigger);
    spi.write_checked(REG_SPY_STATUS, 16'h0000);

    // The planted fault writes SPY_TRIGGER with its own value in place of the arming write, so
    // the bus timing stays and the capture completes.
    if (spy_fault == "rearm_missing") begin
      note("planted fault: no arming write during the filler's capture");
      address = REG_SPY_TRIGGER;
      data = trigger;
    end

    // The arming write is handed over about 400 ns into the filler's router window.
    while (sent.size() <= latest + ahead - 2 || sent[latest + ahead - 2].stub_time < 0.0) #(10.0);
    start = sent[latest + ahead - 2].stub_time + 2 * FRAME_NS + 42 * TICK_NS;
    if ($realtime < start + 400.0 - 1975.0) #(start + 400.0 - 1975.0 - $realtime);
    fork
      spi.write(address, data, first);
      begin
        @(spi.last_bit);
        handover = $realtime;
      end
    join
    index = latest + ahead;
    if (sent.size() <= index || sent[index].bx != bx) begin
      fail($sformatf("spy arming during a capture: the filler with BX %0d was not sent", bx));
      return;
    end
    start = sent[index].stub_time + 42 * TICK_NS;
    if (handover < start + 350.0 || handover > start + 2000.0) begin
      fail($sformatf("spy arming during a capture: handed over at %.1f ns, window %.1f to %.1f ns",
                     handover, start + 350.0, start + 2000.0));
      return;
    end

    expect_spy_register(REG_SPY_STATUS, "SPY_STATUS after arming during a capture", 16'h0001);
    expect_spy_register(REG_SPY_EVENT, "SPY_EVENT after arming during a capture", 16'(bx));
    input_block = {8'hC0, filler_frame(5, bx)};
    spy_input_bx = bx;
    output_block = spy_expected(SPY_SECOND_EVENT, LANES_IN);
    // Word 1 holds the low BX bits of both blocks, so it differs between the captures.
    spy_read(5, 1, value, handover);
    if (value !== spy_word(input_block, 1))
      fail($sformatf("spy input word of the abandoned capture reads %03h, expected %03h", value,
                     spy_word(input_block, 1)));
    else pass();
    spy_read(LANES_IN, 1, value, handover);
    if (value !== spy_word(output_block, 1))
      fail($sformatf("spy output word after the abandoned capture reads %03h, previous word %03h",
                     value, spy_word(output_block, 1)));
    else pass();

    // The output page of the abandoned capture starts meanwhile and must not complete it.
    #(4 * FRAME_NS);
    expect_spy_register(REG_SPY_STATUS, "SPY_STATUS after the abandoned capture's output", 16'h0001);
  endtask

  // READ IN THE TICK OF A CAPTURE WRITE
  // Word 1 of input block 13 is unit 13 of row 6, in column 4. The capture writes the header
  // columns (4 and 5) of row 6 in tick 14 of its router window and the stub columns (0 to 3) in
  // tick 10. A read issued in tick 14 meets the write of its own word and must return the new
  // word. A read issued in tick 10 meets a write of its row but not of its word, and must return
  // the previous capture's word, because its header is written 4 ticks later. Each read has a
  // capture of its own, of a trailing filler, whose header words hold its BX.
  localparam int  SPY_MEET_BLOCK = 13;
  localparam int  SPY_MEET_WORD = 1;
  localparam int  SPY_HEADER_TICK = 14;
  localparam int  SPY_STUB_TICK = 10;
  localparam real SPY_PHASE_NS = 3.0;              // SCLK edges after the processing clock edge

  int spy_input_bx = -1;                           // filler whose input words the spy holds

  typedef struct {
    real        time_ns;                           // processing clock edge that begins the tick
    logic [5:0] row;
    logic [4:0] unit;
    logic [5:0] written;                           // columns that write the row of the read
    logic       enable;
  } spy_issue_t;

  spy_issue_t spy_issues [$];
  real        spy_window_start [int];              // router start by BX
  bit         spy_watching = 1'b0;
  real        spy_edge;

  // Every tick in which the read sequence issues a block RAM read, with the same tick's writes
  always @(posedge `DUT_PROC_CLK) if (spy_watching) begin
    spy_edge = $realtime;
    #(0.1);
    if (`DUT_ROUTER_START === 1'b1) spy_window_start[int'(`DUT_ROUTER_BX)] = spy_edge;
    if (`DUT_SPY.phase_q == 2'd1) begin
      spy_issue_t issue;
      issue.time_ns = spy_edge;
      issue.row = `DUT_SPY.read_row;
      issue.unit = `DUT_SPY.read_unit;
      for (int column = 0; column < 6; column++)
        issue.written[column] = `DUT_SPY.write_enable[column] &&
                                `DUT_SPY.write_row[column] == `DUT_SPY.read_row;
      issue.enable = `DUT_SPY.read_enable;
      spy_issues.push_back(issue);
    end
  end

  function automatic bit near(real time_ns, real planned);
    return time_ns > planned - 1.0 && time_ns < planned + 1.0;
  endfunction

  // Ticks from the start of an SPI read, SPY_PHASE_NS after a clock edge, to its first issue
  task automatic spy_issue_delay(output int ticks, output logic [11:0] value);
    real start, handover;
    @(posedge `DUT_PROC_CLK);
    start = $realtime;
    #(SPY_PHASE_NS);
    spy_issues.delete();
    spy_read(SPY_MEET_BLOCK, SPY_MEET_WORD, value, handover);
    ticks = (spy_issues.size() > 0) ? $rtoi((spy_issues[0].time_ns - start) / TICK_NS + 0.5) : -1;
  endtask

  task automatic spy_read_meets_write(bit own_word);
    string name = own_word ? "spy read meeting the write of its word"
                           : "spy read meeting a write of its row";
    int latest = latest_sent();
    int ahead = 24;
    int lead = 4;
    string target = own_word ? "the word" : "another word of the row";
    string kind = own_word ? "new" : "previous";
    int bx, lead_bx, delay, tick, column;
    real deadline, lead_start, window_start, issue_time, call_time, handover;
    logic [11:0] value, old_word, new_word, expected;

    if (!`DUT_SPY_MAPPED) begin
      fail({name, ": no spy buffer paths in dut_paths.svh"});
      return;
    end
    if (latest < 0 || spy_input_bx < 0) begin
      fail({name, ": no filler sent or no previous filler capture"});
      return;
    end
    bx = (sent[latest].bx + BX_PER_EVENT * ahead) % ORBIT_BX;
    lead_bx = (sent[latest].bx + BX_PER_EVENT * (ahead - lead)) % ORBIT_BX;
    tick = own_word ? SPY_HEADER_TICK : SPY_STUB_TICK;
    old_word = spy_word({8'hC0, filler_frame(SPY_MEET_BLOCK, spy_input_bx)}, SPY_MEET_WORD);
    new_word = spy_word({8'hC0, filler_frame(SPY_MEET_BLOCK, bx)}, SPY_MEET_WORD);
    expected = own_word ? new_word : old_word;
    note($sformatf("%s: filler with BX %0d, read in tick %0d of its router window", name, bx,
                   tick));
    spi.write_checked(REG_SPY_TRIGGER, 16'h8000 | 16'((bx + 7) % ORBIT_BX));
    spi.write_checked(REG_SPY_STATUS, 16'h0000);
    spy_window_start.delete();
    spy_watching = 1'b1;
    spy_issue_delay(delay, value);
    if (delay < 0) begin
      fail({name, ": the read sequence issued no read"});
      spy_watching = 1'b0;
      return;
    end
    if (value !== old_word)
      fail($sformatf("%s: word reads %03h before the capture, previous filler %03h", name, value,
                     old_word));
    else pass();

    // Router windows follow each other by 40 ticks, so the capture's window starts 160 ticks
    // after the one four events earlier.
    deadline = sent[latest].stub_time + (ahead - lead + 2) * FRAME_NS;
    while (!spy_window_start.exists(lead_bx) && $realtime < deadline) #(TICK_NS);
    if (!spy_window_start.exists(lead_bx)) begin
      fail($sformatf("%s: no router window for BX %0d", name, lead_bx));
      spy_watching = 1'b0;
      return;
    end
    lead_start = spy_window_start[lead_bx];
    window_start = lead_start + lead * 40 * TICK_NS;
    call_time = window_start + (tick - delay) * TICK_NS + SPY_PHASE_NS;
    if (spy_fault == "read_late") begin
      note("planted fault: spy read one tick after the capture write");
      call_time += TICK_NS;
    end
    if (call_time < $realtime) begin
      fail($sformatf("%s: read due at %.1f ns, %.1f ns too late", name, call_time,
                     $realtime - call_time));
      spy_watching = 1'b0;
      return;
    end
    #(call_time - $realtime);
    if (spy_fault == "no_wait") begin
      note("planted fault: spy reads without waiting for the capture write");
      force `DUT_SPY.collision = 1'b0;
    end
    spy_issues.delete();
    spy_read(SPY_MEET_BLOCK, SPY_MEET_WORD, value, handover);
    if (spy_fault == "no_wait") release `DUT_SPY.collision;
    spy_watching = 1'b0;

    // The capture and the read met in one tick, and the read was taken in the next
    issue_time = window_start + tick * TICK_NS;
    if (!spy_window_start.exists(bx) || !near(spy_window_start[bx], window_start))
      fail($sformatf("%s: router window of BX %0d not at %.1f ns", name, bx, window_start));
    else if (spy_issues.size() == 0)
      fail({name, ": no issue tick seen"});
    else begin
      column = int'(spy_issues[0].unit) / 3;
      note($sformatf("%s: issued at %.1f ns (SPI read %0d ticks before), row %0d unit %0d, %s %b",
                     name, spy_issues[0].time_ns, delay, spy_issues[0].row, spy_issues[0].unit,
                     "columns writing the row", spy_issues[0].written));
      note($sformatf("%s: %0d issue ticks, read enable %b", name, spy_issues.size(),
                     spy_issues.size() > 1 ? {spy_issues[0].enable, spy_issues[1].enable}
                                           : {spy_issues[0].enable, 1'b0}));
      if (!near(spy_issues[0].time_ns, issue_time) || spy_issues[0].written[column] !== own_word ||
          spy_issues[0].written == '0)
        fail($sformatf("%s: no write of %s in the issue tick at %.1f ns, planned %.1f ns", name,
                       target, spy_issues[0].time_ns, issue_time));
      else pass();
      if (spy_issues.size() != 2 || spy_issues[0].enable || !spy_issues[1].enable ||
          spy_issues[1].written != '0)
        fail({name, ": the read was not taken exactly one tick later"});
      else pass();
    end

    // Outcome
    if (old_word == new_word)
      fail($sformatf("%s: both fillers hold %03h", name, old_word));
    else if (value !== expected)
      fail($sformatf("%s: read %03h, expected the %s word %03h", name, value, kind, expected));
    else pass();

    // The capture completes with the new filler's word.
    if ($realtime < window_start + 3500.0) #(window_start + 3500.0 - $realtime);
    expect_spy_register(REG_SPY_STATUS, {"SPY_STATUS after the ", name}, 16'h0003);
    spy_read(SPY_MEET_BLOCK, SPY_MEET_WORD, value, handover);
    if (value !== new_word)
      fail($sformatf("%s: word reads %03h after the capture, expected %03h", name, value,
                     new_word));
    else pass();
    spy_input_bx = bx;
  endtask

  task automatic spy_readback(int number);
    int compared = 0;
    real handover;
    note($sformatf("spy %s readback of event %0d", spy_blocks, number));
    for (int block = 0; block < SPY_BLOCKS; block++) begin
      spy_block_t expected = spy_expected(number, block);
      spy_block_t value = '0;
      bit listed = 1'b0;
      foreach (spy_short_blocks[i]) if (spy_short_blocks[i] == block) listed = 1'b1;
      if (spy_blocks != "full" && !listed) continue;
      for (int word = 0; word < 16; word++) begin
        logic [11:0] data;
        spy_read(block, word, data, handover);
        value[191 - 12 * word -: 12] = data;
      end
      compared++;
      if (value !== expected)
        fail($sformatf("spy block %0d of event %0d: %h, expected %h", block, number, value,
                       expected));
      else pass();
    end
    note($sformatf("spy: %0d blocks compared", compared));
  endtask

  task automatic spy_in_traffic();
    wait (spy_done);
  endtask
