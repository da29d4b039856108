// Seed engine testbench, loads the stub memories of a case into twelve engines and compares the tracklets.
`timescale 1ns / 1ps
module seed_tb;
  import extender_pkg::*;
  import front_tb_pkg::*;

  localparam int FIRST_START = 300;         // router start of event 0, after the table writes
  localparam int LAST_WRITE  = WINDOW_TICKS + SEED_PIPE - 1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  // DEVICES UNDER TEST
  sched_t      sched;
  cfg_t        cfg;
  logic        stub_clear;
  logic [2:0]  stub_page;
  logic        inner_we   [N_SEED];
  logic [49:0] inner_code [N_SEED];
  logic        outer_we   [N_SEED];
  logic [49:0] outer_code [N_SEED];
  logic        bend_en    [N_SEED];
  logic        bend_we    [N_SEED];
  logic [9:0]  bend_addr  [N_SEED];
  logic [17:0] bend_wdata [N_SEED];
  logic [17:0] bend_rdata [N_SEED];
  logic        invdr_en    [N_SEED];
  logic        invdr_we    [N_SEED];
  logic [9:0]  invdr_addr  [N_SEED];
  logic [17:0] invdr_wdata [N_SEED];
  logic [17:0] invdr_rdata [N_SEED];
  logic        trk_clear  [N_SEED];
  logic        trk_we     [N_SEED];
  logic [2:0]  trk_page   [N_SEED];
  logic [71:0] trk_data   [N_SEED];
  logic        corrected  [N_SEED];
  logic        uncorrectable [N_SEED];
  logic        truncated  [N_SEED];

  for (genvar k = 0; k < N_SEED; k++) begin : g_engine
    seed_engine #(.ENGINE(k)) dut (
      .clk, .rst, .sched_a(sched), .sched_b(sched), .sched_c(sched), .cfg,
      .stub_clear, .stub_page,
      .inner_we(inner_we[k]), .inner_code(inner_code[k]),
      .outer_we(outer_we[k]), .outer_code(outer_code[k]),
      .bend_tb_en(bend_en[k]), .bend_tb_we(bend_we[k]), .bend_tb_addr(bend_addr[k]),
      .bend_tb_wdata(bend_wdata[k]), .bend_tb_rdata(bend_rdata[k]),
      .invdr_tb_en(invdr_en[k]), .invdr_tb_we(invdr_we[k]), .invdr_tb_addr(invdr_addr[k]),
      .invdr_tb_wdata(invdr_wdata[k]), .invdr_tb_rdata(invdr_rdata[k]),
      .trk_clear(trk_clear[k]), .trk_we(trk_we[k]), .trk_page(trk_page[k]),
      .trk_data(trk_data[k]), .ecc_corrected(corrected[k]),
      .ecc_uncorrectable(uncorrectable[k]), .truncated(truncated[k]));
  end

  // VECTORS
  typedef struct packed {
    logic [15:0] number;
    logic [3:0]  engine;
    logic [71:0] word;
  } tracklet_entry_t;

  typedef struct packed {
    logic [15:0] number;
    logic [3:0]  engine;
    logic        outer;
    logic [49:0] code;
  } stub_entry_t;

  string           case_dir;
  int              events;
  int              errors;
  int              compared;
  stub_entry_t     stubs    [$];
  tracklet_entry_t expected [$];
  int              taken    [MAX_EVENTS][N_SEED];
  int              dropped  [MAX_EVENTS][N_SEED];
  int              inner_n  [MAX_EVENTS][N_SEED];
  int              outer_n  [MAX_EVENTS][N_SEED];
  logic            pairs_seen [MAX_EVENTS][N_SEED];

  task automatic error(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %s", message);
  endtask

  task automatic load_seed(input string path);
    int fd, r, number, k, t, d;
    string line, word;
    logic [6:0]  index;
    logic [35:0] stub;
    logic [71:0] tracklet;
    stub_entry_t s;
    tracklet_entry_t e;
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
        r = $sscanf(line, "event %d", number);
        if (r != 1 || number != events || number >= MAX_EVENTS) error({"bad line: ", line});
        else events++;
      end else if ((word == "inner" || word == "outer") && number >= 0) begin
        if (word == "inner") r = $sscanf(line, "inner %d %h %h", k, index, stub);
        else r = $sscanf(line, "outer %d %h %h", k, index, stub);
        if (r != 3 || k < 0 || k >= N_SEED) error({"bad line: ", line});
        else begin
          s.number = 16'(number);
          s.engine = 4'(k);
          s.outer  = word == "outer";
          s.code   = 50'(secded_encode(64'({index, stub}), 43));
          stubs.push_back(s);
          if (s.outer) outer_n[number][k]++;
          else inner_n[number][k]++;
        end
      end else if (word == "tracklet" && number >= 0) begin
        r = $sscanf(line, "tracklet %d %h", k, tracklet);
        if (r != 2 || k < 0 || k >= N_SEED) error({"bad line: ", line});
        else begin
          e.number = 16'(number);
          e.engine = 4'(k);
          e.word   = tracklet;
          expected.push_back(e);
        end
      end else if (word == "pairs" && number >= 0) begin
        r = $sscanf(line, "pairs %d %d %d", k, t, d);
        if (r != 3 || k < 0 || k >= N_SEED) error({"bad line: ", line});
        else begin
          taken[number][k] = t;
          dropped[number][k] = d;
          pairs_seen[number][k] = 1'b1;
        end
      end else begin
        error({"unparsed line: ", line});
      end
    end
    $fclose(fd);
  endtask

  // UPSETS OF THE INJECTION RUN
  // Engines 3 and 4 get one flipped bit in every invdr or bend table word.
  // Engines 0, 1, 2, 5, 6 and 7 take turns with a single flip in their first
  // inner stub, and 8 to 11 with a double flip in their first outer stub,
  // whose tracklets are then not compared.
  int   inject;
  logic [17:0] invdr_default [256];
  logic [17:0] bend_default  [128];
  int   single_engine [6] = '{0, 1, 2, 5, 6, 7};
  int   double_engine [4] = '{8, 9, 10, 11};
  int   single_target [MAX_EVENTS];
  int   double_target [MAX_EVENTS];

  // STIMULUS
  int cycle;
  int corrected_count [N_SEED];
  int uncorrectable_count [N_SEED];
  int truncated_count [MAX_EVENTS][N_SEED];
  int clear_count     [MAX_EVENTS][N_SEED];
  int written         [MAX_EVENTS][N_SEED];

  task automatic drive_stubs(input int number, input int tick);
    for (int k = 0; k < N_SEED; k++) begin
      int inner_position, outer_position;
      inner_we[k] <= 1'b0;
      outer_we[k] <= 1'b0;
      inner_position = 0;
      outer_position = 0;
      foreach (stubs[w])
        if (int'(stubs[w].number) == number && int'(stubs[w].engine) == k) begin
          logic [49:0] code;
          int position;
          position = stubs[w].outer ? outer_position : inner_position;
          code = stubs[w].code;
          if (inject != 0 && position == 0 && !stubs[w].outer && single_target[number] == k)
            code[(7 * number) % 50] = ~code[(7 * number) % 50];
          if (inject != 0 && position == 0 && stubs[w].outer && double_target[number] == k) begin
            code[(3 * number) % 25] = ~code[(3 * number) % 25];
            code[25 + (3 * number) % 25] = ~code[25 + (3 * number) % 25];
          end
          if (position == tick - 3) begin
            if (stubs[w].outer) begin
              outer_we[k] <= 1'b1;
              outer_code[k] <= code;
            end else begin
              inner_we[k] <= 1'b1;
              inner_code[k] <= code;
            end
          end
          if (stubs[w].outer) outer_position++;
          else inner_position++;
        end
      if (inner_position > 24 || outer_position > 24)
        error($sformatf("event %0d engine %0d: more than 24 stubs", number, k));
    end
  endtask

  task automatic drive_tables(input int step);
    for (int k = 0; k < N_SEED; k++) begin
      invdr_en[k] <= 1'b0;
      invdr_we[k] <= 1'b0;
      bend_en[k]  <= 1'b0;
      bend_we[k]  <= 1'b0;
    end
    if (inject != 0 && step < 256) begin
      invdr_en[3]    <= 1'b1;
      invdr_we[3]    <= 1'b1;
      invdr_addr[3]  <= 10'(step);
      invdr_wdata[3] <= invdr_default[step] ^ (18'd1 << (step % 18));
      if (step < 128) begin
        bend_en[4]    <= 1'b1;
        bend_we[4]    <= 1'b1;
        bend_addr[4]  <= 10'(step);
        bend_wdata[4] <= bend_default[step] ^ (18'd1 << ((step + 5) % 18));
      end
    end
    if (step == 256 || step == 257) begin
      invdr_en[3]   <= 1'b1;
      invdr_addr[3] <= 10'd7;
      bend_en[4]    <= 1'b1;
      bend_addr[4]  <= 10'd7;
    end
  endtask

  task automatic close_event(input int number);
    for (int k = 0; k < N_SEED; k++) begin
      foreach (expected[w])
        if (int'(expected[w].number) == number && int'(expected[w].engine) == k
            && !(inject != 0 && double_target[number] == k)) begin
          error($sformatf("event %0d engine %0d: missing tracklet %h", number, k, expected[w].word));
        end
      if (!pairs_seen[number][k])
        error($sformatf("event %0d engine %0d: no pairs line", number, k));
      else if (taken[number][k] + dropped[number][k] != inner_n[number][k] * outer_n[number][k]
               || taken[number][k] != ((inner_n[number][k] * outer_n[number][k] < MAX_PAIRS)
                                       ? inner_n[number][k] * outer_n[number][k] : MAX_PAIRS))
        error($sformatf("event %0d engine %0d: pairs %0d %0d do not follow from %0d x %0d stubs",
                        number, k, taken[number][k], dropped[number][k], inner_n[number][k],
                        outer_n[number][k]));
      if (truncated_count[number][k] != (dropped[number][k] > 0 ? 1 : 0))
        error($sformatf("event %0d engine %0d: %0d truncation pulses, %0d pairs dropped", number, k,
                        truncated_count[number][k], dropped[number][k]));
      if (clear_count[number][k] != 1)
        error($sformatf("event %0d engine %0d: %0d tracklet clears", number, k, clear_count[number][k]));
    end
    for (int w = expected.size() - 1; w >= 0; w--)
      if (int'(expected[w].number) == number) expected.delete(w);
  endtask

  always @(posedge clk) begin
    // outputs of the cycle that ends at this edge
    if (!rst) begin
      if (cycle == 10 + 257 && inject != 0
          && (invdr_rdata[3] !== (invdr_default[7] ^ (18'd1 << 7))
              || bend_rdata[4] !== (bend_default[7] ^ (18'd1 << 12))))
        error($sformatf("table port B read back %h %h", invdr_rdata[3], bend_rdata[4]));
      for (int k = 0; k < N_SEED; k++) begin
        int number, tick;
        if (corrected[k]) corrected_count[k]++;
        if (uncorrectable[k]) uncorrectable_count[k]++;
        // a truncation pulse belongs to the window that ends within 20 ticks of it
        if (truncated[k]) begin
          tick = cycle - (FIRST_START + SEED_START + WINDOW_TICKS - 20);
          number = tick >= 0 ? tick / EVENT_TICKS : -1;
          if (number < 0 || number >= events)
            error($sformatf("cycle %0d engine %0d: truncation pulse outside a seed window", cycle, k));
          else
            truncated_count[number][k]++;
        end
        if (!(trk_clear[k] || trk_we[k])) continue;
        // the event is the one whose seed window and pipeline hold this cycle
        number = -1;
        for (int n = 0; n < events; n++) begin
          tick = cycle - (FIRST_START + EVENT_TICKS * n + SEED_START);
          if (tick >= 0 && tick <= LAST_WRITE && int'(trk_page[k]) == n % PAGES) number = n;
        end
        if (number < 0) begin
          error($sformatf("cycle %0d engine %0d: output outside a seed window or on a wrong page", cycle, k));
          continue;
        end
        if (trk_clear[k]) begin
          clear_count[number][k]++;
          written[number][k] = 0;
        end
        if (trk_we[k]) begin
          int found;
          if (clear_count[number][k] == 0)
            error($sformatf("event %0d engine %0d: tracklet before the clear", number, k));
          found = -1;
          foreach (expected[w])
            if (found < 0 && int'(expected[w].number) == number && int'(expected[w].engine) == k) found = w;
          if (inject != 0 && double_target[number] == k) begin
            if (found >= 0) expected.delete(found);
          end else if (found < 0)
            error($sformatf("event %0d engine %0d: unexpected tracklet %h", number, k, trk_data[k]));
          else begin
            if (trk_data[k] !== expected[found].word)
              error($sformatf("event %0d engine %0d tracklet %0d: %h, expected %h", number, k,
                              written[number][k], trk_data[k], expected[found].word));
            compared++;
            expected.delete(found);
          end
          written[number][k]++;
        end
      end
      for (int n = 0; n < events; n++)
        if (cycle == FIRST_START + EVENT_TICKS * n + SEED_START + LAST_WRITE) close_event(n);
    end

    // inputs of the next cycle
    begin
      int next, number, tick;
      next   = cycle + 1;
      number = next >= FIRST_START ? (next - FIRST_START) / EVENT_TICKS : -1;
      tick   = next >= FIRST_START ? (next - FIRST_START) % EVENT_TICKS : -1;
      if (next == 5) rst <= 1'b0;
      drive_tables(next - 10);
      stub_clear <= number >= 0 && number < events && tick == 1;
      stub_page  <= 3'(number);
      if (number >= 0 && number < events && tick >= 3 && tick < 3 + 24) drive_stubs(number, tick);
      else
        for (int k = 0; k < N_SEED; k++) begin
          inner_we[k] <= 1'b0;
          outer_we[k] <= 1'b0;
        end
      number = next >= FIRST_START + SEED_START ? (next - FIRST_START - SEED_START) / EVENT_TICKS : -1;
      tick   = next >= FIRST_START + SEED_START ? (next - FIRST_START - SEED_START) % EVENT_TICKS : -1;
      sched <= {number >= 0 && number < events && window_set_of[number],
                number >= 0 && number < events && tick == 0, 1'b1, 8'(number)};
    end
    cycle <= cycle + 1;
  end

  // RUN
  initial begin
    int rinv_max, rinv_max_set1, tanl_max, z0_max, sets;
    errors = 0;
    events = 0;
    cycle  = 0;
    compared = 0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("ERROR no +case");
      $display("RESULT none FAIL");
      $finish;
    end
    if (!$value$plusargs("rinv_max=%d", rinv_max)) rinv_max = 6340;
    if (!$value$plusargs("rinv_max_set1=%d", rinv_max_set1)) rinv_max_set1 = 8191;
    if (!$value$plusargs("tanl_max=%d", tanl_max)) tanl_max = 4095;
    if (!$value$plusargs("z0_max=%d", z0_max)) z0_max = 240;
    if (!$value$plusargs("inject=%d", inject)) inject = 0;
    cfg = '0;
    cfg.rinv_max = 13'(rinv_max);
    cfg.rinv_max_set1 = 13'(rinv_max_set1);
    cfg.tanl_max = 13'(tanl_max);
    cfg.z0_max   = 11'(z0_max);
    sched = '0;
    stub_clear = 1'b0;
    stub_page = '0;
    for (int k = 0; k < N_SEED; k++) begin
      inner_we[k] = 1'b0;
      outer_we[k] = 1'b0;
      inner_code[k] = '0;
      outer_code[k] = '0;
      bend_en[k] = 1'b0;
      bend_we[k] = 1'b0;
      bend_addr[k] = '0;
      bend_wdata[k] = '0;
      invdr_en[k] = 1'b0;
      invdr_we[k] = 1'b0;
      invdr_addr[k] = '0;
      invdr_wdata[k] = '0;
      corrected_count[k] = 0;
      uncorrectable_count[k] = 0;
    end
    for (int n = 0; n < MAX_EVENTS; n++) begin
      single_target[n] = single_engine[n % 6];
      double_target[n] = (n % 4 == 2) ? double_engine[(n / 4) % 4] : -1;
      for (int k = 0; k < N_SEED; k++) begin
        pairs_seen[n][k] = 1'b0;
        inner_n[n][k] = 0;
        outer_n[n][k] = 0;
        truncated_count[n][k] = 0;
        clear_count[n][k] = 0;
      end
    end
    $readmemh("rtl/tables/invdr.hex", invdr_default);
    $readmemh("rtl/tables/bend.hex", bend_default);
    load_seed({case_dir, "/seed.vec"});
    if (events == 0) error("no events");
    sets = read_window_sets(case_dir);
    if (sets != 0 && sets != events) error($sformatf("window_set.txt lists %0d events of %0d", sets, events));

    wait (cycle == FIRST_START + EVENT_TICKS * events + SEED_START + LAST_WRITE + 10);
    begin
      int single_expected [N_SEED];
      int double_expected [N_SEED];
      int table_expected  [N_SEED];
      for (int k = 0; k < N_SEED; k++) begin
        single_expected[k] = 0;
        double_expected[k] = 0;
        table_expected[k] = 0;
      end
      if (inject != 0)
        for (int n = 0; n < events; n++) begin
          if (taken[n][single_target[n]] > 0) single_expected[single_target[n]]++;
          if (double_target[n] >= 0 && taken[n][double_target[n]] > 0) double_expected[double_target[n]]++;
          if (taken[n][3] > 0) table_expected[3]++;
          if (taken[n][4] > 0) table_expected[4]++;
        end
      for (int k = 0; k < N_SEED; k++) begin
        int want;
        want = single_expected[k] + table_expected[k];
        if (want == 0 ? corrected_count[k] != 0 : corrected_count[k] < want)
          error($sformatf("engine %0d: %0d corrected pulses, expected %s%0d", k, corrected_count[k],
                          want == 0 ? "" : "at least ", want));
        if (double_expected[k] == 0 ? uncorrectable_count[k] != 0 : uncorrectable_count[k] < double_expected[k])
          error($sformatf("engine %0d: %0d uncorrectable pulses, expected %0d", k,
                          uncorrectable_count[k], double_expected[k]));
        if (inject != 0)
          $display("engine %0d: %0d corrected and %0d uncorrectable pulses", k, corrected_count[k],
                   uncorrectable_count[k]);
      end
    end
    if (expected.size() != 0) error($sformatf("%0d expected tracklets never seen", expected.size()));
    $display("RESULT %s %s events=%0d compared=%0d errors=%0d", case_dir,
             errors == 0 ? "PASS" : "FAIL", events, compared, errors);
    $finish;
  end

endmodule
