// Router testbench, replays the frames of a case and compares every stub memory write.
`timescale 1ns / 1ps
module router_tb;
  import extender_pkg::*;
  import front_tb_pkg::*;

  localparam int FIRST_START = 20;          // router start of event 0
  localparam int DELIVERY    = 6;           // frame delivery before the router start
  localparam int LAST_WRITE  = ROUTER_TICKS + 1;
  localparam int REASONS     = 7;

  // REFUSAL REASONS OF THE DIRECTED RUN
  localparam int STALE = 0, BAD_CRC = 1, CODE_ERROR = 2, NOT_VALID = 3, WRONG_LANE = 4,
                 WRONG_BX = 5, DISABLED = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  // DEVICE UNDER TEST
  sched_t      sched_a, sched_b, sched_c;
  cfg_t        cfg;
  logic [11:0] event_bx;
  logic [1:0]  mb_seq     [24];
  logic [3:0]  mb_raddr   [24];
  logic [51:0] mb_rdata   [24];
  logic        stub_clear;
  logic [2:0]  stub_page;
  logic [11:0] inner_we;
  logic [49:0] inner_code;
  logic [11:0] outer_we;
  logic [49:0] outer_code;
  logic [15:0] match_we;
  logic [49:0] match_code [2];
  logic        ev_we;
  logic [2:0]  ev_page;
  logic [9:0]  ev_rx_time;
  logic [4:0]  reference_lane = 5'd0;
  logic [23:0] lane_usable;
  logic        lane_error_pulse;

  router dut (.*);

  // VECTORS
  typedef struct packed {
    logic [15:0] number;
    logic [1:0]  kind;                      // 0 seed inner, 1 seed outer, 2 match
    logic [4:0]  id;
    logic [6:0]  addr;
    logic [6:0]  index;
    logic [35:0] stub;
  } write_t;

  string       case_dir;
  int          events;
  int          errors;
  int          compared;
  logic [11:0] bx         [MAX_EVENTS];
  logic [23:0] usable_exp [MAX_EVENTS];
  logic [3:0]  mask_exp   [MAX_EVENTS][24];
  logic [35:0] lane_stub  [MAX_EVENTS][24][4];
  logic [183:0] frame     [MAX_EVENTS][24];
  int          flags      [MAX_EVENTS][24];
  logic        frame_seen [MAX_EVENTS][24];
  write_t      expected   [$];
  logic [23:0] lane_enable;
  int          refuse_lane   [MAX_EVENTS];
  int          refuse_reason [MAX_EVENTS];
  int          reason_count  [REASONS];

  task automatic error(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %s", message);
  endtask

  function automatic string kind_name(input logic [1:0] kind);
    return kind == 2'd0 ? "si" : kind == 2'd1 ? "so" : "me";
  endfunction

  task automatic load_router(input string path);
    int fd, r, number, lane, usable, id, addr;
    string line, word, kind;
    logic [11:0] event_bx_value;
    logic [3:0]  mask;
    logic [35:0] s0, s1, s2, s3, stub;
    logic [6:0]  index;
    write_t      entry;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    number = -1;
    while ($fgets(line, fd) != 0) begin
      line = trim(line);
      if (line.len() == 0 || line[0] == "#") continue;
      word = first_word(line);
      if (word == "event") begin
        r = $sscanf(line, "event %d %h", number, event_bx_value);
        if (r != 2 || number != events || number >= MAX_EVENTS) error({"bad line: ", line});
        else begin
          bx[number] = event_bx_value;
          usable_exp[number] = '0;
          events++;
        end
      end else if (word == "lane" && number >= 0) begin
        r = $sscanf(line, "lane %d %d %h %h %h %h %h", lane, usable, mask, s0, s1, s2, s3);
        if (r != 7 || lane < 0 || lane > 23) error({"bad line: ", line});
        else begin
          usable_exp[number][lane] = usable[0];
          mask_exp[number][lane] = mask;
          lane_stub[number][lane][0] = s0;
          lane_stub[number][lane][1] = s1;
          lane_stub[number][lane][2] = s2;
          lane_stub[number][lane][3] = s3;
        end
      end else if (word == "write" && number >= 0) begin
        r = $sscanf(line, "write %s %d %d %h %h", kind, id, addr, index, stub);
        if (r != 5 || !(kind == "si" || kind == "so" || kind == "me")) error({"bad line: ", line});
        else begin
          entry.number = 16'(number);
          entry.kind   = kind == "si" ? 2'd0 : kind == "so" ? 2'd1 : 2'd2;
          entry.id     = 5'(id);
          entry.addr   = 7'(addr);
          entry.index  = index;
          entry.stub   = stub;
          expected.push_back(entry);
        end
      end else begin
        error({"unparsed line: ", line});
      end
    end
    $fclose(fd);
  endtask

  task automatic load_frames(input string path);
    int fd, r, number, lane, flag;
    string line;
    logic [183:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      line = trim(line);
      if (line.len() == 0 || line[0] == "#") continue;
      r = $sscanf(line, "%d %d %d %h", number, lane, flag, data);
      if (r != 4 || number < 0 || number >= MAX_EVENTS || lane < 0 || lane > 23)
        error({"unparsed line: ", line});
      else begin
        frame[number][lane] = data;
        flags[number][lane] = flag;
        frame_seen[number][lane] = 1'b1;
      end
    end
    $fclose(fd);
  endtask

  // Addresses are positions within each memory page; directed refusals renumber them.
  task automatic number_writes(input logic check);
    int position [3][16];
    int last;
    last = -1;
    for (int w = 0; w < expected.size(); w++) begin
      if (int'(expected[w].number) != last) begin
        last = int'(expected[w].number);
        foreach (position[kind, id]) position[kind][id] = 0;
      end
      if (check && int'(expected[w].addr) != position[expected[w].kind][expected[w].id])
        error($sformatf("event %0d: vector address %0d of %s %0d is not its position %0d",
                        last, expected[w].addr, kind_name(expected[w].kind), expected[w].id,
                        position[expected[w].kind][expected[w].id]));
      expected[w].addr = 7'(position[expected[w].kind][expected[w].id]);
      position[expected[w].kind][expected[w].id]++;
    end
  endtask

  task automatic choose_refusals();
    for (int number = 0; number < events; number++) begin
      refuse_lane[number] = -1;
      for (int step = 0; step < 24; step++) begin
        int lane;
        lane = (5 * number + 1 + step) % 24;
        if (usable_exp[number][lane] && mask_exp[number][lane] != 4'd0 && lane_enable[lane]) begin
          refuse_lane[number] = lane;
          break;
        end
      end
      if (refuse_lane[number] < 0) continue;
      refuse_reason[number] = number % REASONS;
      reason_count[number % REASONS]++;
      usable_exp[number][refuse_lane[number]] = 1'b0;
      for (int w = expected.size() - 1; w >= 0; w--)
        if (int'(expected[w].number) == number && int'(expected[w].index[6:2]) == refuse_lane[number])
          expected.delete(w);
    end
    number_writes(1'b0);
  endtask

  // STIMULUS
  logic [51:0] mailbox   [24][16];
  int          delivered [24];

  always_comb
    for (int lane = 0; lane < 24; lane++) mb_rdata[lane] = mailbox[lane][mb_raddr[lane]];

  task automatic deliver(input int number);
    for (int lane = 0; lane < 24; lane++) begin
      logic [183:0] data;
      logic [39:0]  header;
      logic         crc_ok, code_ok, stale;
      int           page;
      data    = frame[number][lane];
      header  = data[183:144];
      crc_ok  = frame_crc_ok(data);
      code_ok = flags[number][lane] == 0;
      stale   = 1'b0;
      if (refuse_lane[number] == lane)
        case (refuse_reason[number])
          STALE:      stale = 1'b1;
          BAD_CRC:    crc_ok = 1'b0;
          CODE_ERROR: code_ok = 1'b0;
          NOT_VALID:  header[26] = 1'b0;
          WRONG_LANE: header[21:17] = header[21:17] ^ 5'd1;
          WRONG_BX:   header[39:28] = header[39:28] + 12'd1;
          default: ;
        endcase
      // A stale frame is rewritten into the newest page without a new sequence count.
      page = stale ? (delivered[lane] + 1) % 2 : delivered[lane] % 2;
      for (int slot = 0; slot < 4; slot++)
        mailbox[lane][8 * page + slot] <= 52'(data[143 - 36 * slot -: 36]);
      mailbox[lane][8 * page + 4] <= {crc_ok, code_ok, header, 10'((37 * number + 5 * lane) % 1024)};
      if (!stale) begin
        delivered[lane]++;
        mb_seq[lane] <= 2'((delivered[lane] % 4) ^ ((delivered[lane] % 4) >> 1));
      end
    end
  endtask

  // CHECKS
  int          cycle;
  int          writes_seen [3][16];
  int          clear_seen  [MAX_EVENTS];
  int          ev_seen     [MAX_EVENTS];
  int          pulses      [MAX_EVENTS];

  task automatic observe(input logic [1:0] kind, input int id, input logic [49:0] code,
                         input int number);
    int found;
    logic [49:0] want;
    found = -1;
    for (int w = 0; w < expected.size(); w++)
      if (int'(expected[w].number) == number && expected[w].kind == kind && int'(expected[w].id) == id) begin
        found = w;
        break;
      end
    if (found < 0) begin
      error($sformatf("event %0d: unexpected write %s %0d code %h", number, kind_name(kind), id, code));
      return;
    end
    want = 50'(secded_encode(64'({expected[found].index, expected[found].stub}), 43));
    if (code !== want || int'(expected[found].addr) != writes_seen[kind][id])
      error($sformatf("event %0d: write %s %0d addr %0d code %h, expected addr %0d index %h stub %h code %h",
                      number, kind_name(kind), id, writes_seen[kind][id], code,
                      expected[found].addr, expected[found].index, expected[found].stub, want));
    writes_seen[kind][id]++;
    compared++;
    expected.delete(found);
  endtask

  task automatic close_event(input int number);
    int missing, refused;
    missing = 0;
    for (int w = 0; w < expected.size(); w++)
      if (int'(expected[w].number) == number) begin
        missing++;
        error($sformatf("event %0d: missing write %s %0d addr %0d index %h stub %h", number,
                        kind_name(expected[w].kind), expected[w].id, expected[w].addr,
                        expected[w].index, expected[w].stub));
      end
    refused = 24 - $countones(usable_exp[number]);
    if (lane_usable !== usable_exp[number])
      error($sformatf("event %0d: lane_usable %h, expected %h", number, lane_usable, usable_exp[number]));
    if (pulses[number] != refused)
      error($sformatf("event %0d: %0d lane error pulses, expected %0d", number, pulses[number], refused));
    if (clear_seen[number] != 1)
      error($sformatf("event %0d: %0d stub clears", number, clear_seen[number]));
    if (ev_seen[number] != 1)
      error($sformatf("event %0d: %0d event time writes", number, ev_seen[number]));
  endtask

  always @(posedge clk) begin
    int number, tick;
    number = cycle >= FIRST_START ? (cycle - FIRST_START) / EVENT_TICKS : -1;
    tick   = cycle >= FIRST_START ? (cycle - FIRST_START) % EVENT_TICKS : -1;

    // outputs of the cycle that ends at this edge
    if (!rst) begin
      logic any_write;
      any_write = inner_we != 0 || outer_we != 0 || match_we != 0;
      if ((any_write || stub_clear || ev_we || lane_error_pulse)
          && (number < 0 || number >= events || tick > LAST_WRITE))
        error($sformatf("cycle %0d: output activity outside a router window", cycle));
      else if (number >= 0 && number < events) begin
        if (stub_clear) begin
          clear_seen[number]++;
          foreach (writes_seen[kind, id]) writes_seen[kind][id] = 0;
          if (int'(stub_page) != number % PAGES)
            error($sformatf("event %0d: clear of page %0d", number, stub_page));
        end
        if (any_write) begin
          if (clear_seen[number] == 0) error($sformatf("event %0d: write before the clear", number));
          if (int'(stub_page) != number % PAGES)
            error($sformatf("event %0d: write to page %0d", number, stub_page));
        end
        for (int k = 0; k < N_SEED; k++) begin
          if (inner_we[k]) observe(2'd0, k, inner_code, number);
          if (outer_we[k]) observe(2'd1, k, outer_code, number);
        end
        for (int m = 0; m < N_MATCH; m++)
          if (match_we[m]) observe(2'd2, m, match_code[m / 8], number);
        if (lane_error_pulse) pulses[number]++;
        if (ev_we) begin
          ev_seen[number]++;
          if (int'(ev_page) != number % PAGES || ev_rx_time != 10'((37 * number) % 1024))
            error($sformatf("event %0d: event time page %0d time %0d", number, ev_page, ev_rx_time));
        end
        if (tick == LAST_WRITE) close_event(number);
      end
    end

    // inputs of the next cycle
    begin
      int next, next_number, next_tick;
      logic start, set;
      next        = cycle + 1;
      next_number = next >= FIRST_START ? (next - FIRST_START) / EVENT_TICKS : -1;
      next_tick   = next >= FIRST_START ? (next - FIRST_START) % EVENT_TICKS : -1;
      if (next == 5) rst <= 1'b0;
      if (next + DELIVERY >= FIRST_START && (next + DELIVERY - FIRST_START) % EVENT_TICKS == 0
          && (next + DELIVERY - FIRST_START) / EVENT_TICKS < events)
        deliver((next + DELIVERY - FIRST_START) / EVENT_TICKS);
      start = next_tick == 0 && next_number < events;
      if (next_number >= 0 && next_number < events) begin
        event_bx <= bx[next_number];
        cfg.lane_enable <= lane_enable
          & ~((refuse_lane[next_number] >= 0 && refuse_reason[next_number] == DISABLED)
              ? 24'(1) << refuse_lane[next_number] : 24'd0);
      end
      set = next_number >= 0 && next_number < events && window_set_of[next_number];
      sched_a <= {set, start, 1'b1, 8'(next_number)};
      // One copy of the schedule is always wrong, so the local vote is exercised.
      sched_b <= {set, start, 1'b1, 8'(next_number)};
      sched_c <= {!set, start ^ (next_tick == 13), 1'b1, 8'(next_number) ^ 8'd1};
    end
    cycle <= cycle + 1;
  end

  // RUN
  initial begin
    int directed, sets;
    errors = 0;
    events = 0;
    cycle  = 0;
    compared = 0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("ERROR no +case");
      $display("RESULT none FAIL");
      $finish;
    end
    if (!$value$plusargs("lane_enable=%h", lane_enable)) lane_enable = 24'hffffff;
    if (!$value$plusargs("directed=%d", directed)) directed = 0;
    cfg = '0;
    cfg.lane_enable = lane_enable;
    sched_a = '0;
    sched_b = '0;
    sched_c = '0;
    event_bx = '0;
    for (int lane = 0; lane < 24; lane++) begin
      mb_seq[lane] <= '0;
      delivered[lane] = 0;
      for (int word = 0; word < 16; word++) mailbox[lane][word] <= '0;
    end
    for (int number = 0; number < MAX_EVENTS; number++) begin
      refuse_lane[number] = -1;
      clear_seen[number] = 0;
      ev_seen[number] = 0;
      pulses[number] = 0;
      for (int lane = 0; lane < 24; lane++) frame_seen[number][lane] = 1'b0;
    end

    load_router({case_dir, "/router.vec"});
    load_frames({case_dir, "/frames_in.txt"});
    number_writes(1'b1);
    if (events == 0) error("no events");
    sets = read_window_sets(case_dir);
    if (sets != 0 && sets != events) error($sformatf("window_set.txt lists %0d events of %0d", sets, events));
    for (int number = 0; number < events; number++)
      for (int lane = 0; lane < 24; lane++) begin
        if (!frame_seen[number][lane])
          error($sformatf("event %0d lane %0d: no input frame", number, lane));
        else if (flags[number][lane] == 0 && frame[number][lane][143:0] !==
                 {lane_stub[number][lane][0], lane_stub[number][lane][1],
                  lane_stub[number][lane][2], lane_stub[number][lane][3]})
          error($sformatf("event %0d lane %0d: frame and router vector disagree", number, lane));
      end
    if (directed != 0) choose_refusals();

    wait (cycle == FIRST_START + EVENT_TICKS * events + 10);
    if (directed != 0)
      for (int reason = 0; reason < REASONS; reason++) begin
        $display("refusal reason %0d exercised %0d times", reason, reason_count[reason]);
        if (reason_count[reason] == 0) error($sformatf("refusal reason %0d not exercised", reason));
      end
    if (expected.size() != 0) error($sformatf("%0d expected writes never seen", expected.size()));
    $display("RESULT %s %s events=%0d compared=%0d errors=%0d", case_dir,
             errors == 0 ? "PASS" : "FAIL", events, compared, errors);
    $finish;
  end

endmodule
