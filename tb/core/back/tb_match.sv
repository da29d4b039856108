// Testbench of the 16 match engines against the model's match vectors.
`timescale 1ns/1ps
module tb_match;

  localparam int ENGINES = 16;
  localparam int EVENTS  = 64;
  localparam int UNITS   = 6;
  localparam int BASE    = 10;
  localparam int MATCH_OFFSET = extender_pkg::MATCH_START;
  localparam int PROJ_OFFSET  = extender_pkg::PROJ_START;

  // The ranker registers the page fills in the tick before its strobe, so a result seen here
  // later than two ticks before that strobe is lost.
  localparam int LAST_WRITE   = extender_pkg::RANK_START - extender_pkg::MATCH_START - 2;

  // Projection stores of every engine, engine 0 in the low bits
  localparam logic [95:0] ENGINE_UNITS = {
    6'h38, 6'h3c, 6'h3e, 6'h3f, 6'h3f, 6'h1f, 6'h0f, 6'h07,
    6'h38, 6'h38, 6'h3c, 6'h3e, 6'h1f, 6'h0f, 6'h07, 6'h07};

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  // VECTORS
  int          events;
  int          stub_count [EVENTS][ENGINES];
  logic [42:0] stub_word  [EVENTS][ENGINES][64];
  int          proj_count [EVENTS][ENGINES];
  int          proj_unit  [EVENTS][ENGINES][24];
  int          proj_slot  [EVENTS][ENGINES][24];
  logic [35:0] proj_word  [EVENTS][ENGINES][24];
  int          result_count [EVENTS][ENGINES];
  logic [23:0] result_word  [EVENTS][ENGINES][16];

  string case_dir;
  bit    window_set_of [EVENTS];
  int    stub_page_mod;
  int    require_two_writers;
  int    expect_truncations;
  int    flip_stub;
  int    flip_table;

  task automatic load_vectors(input string path);
    int    file, event_number, engine, unit, slot, index, number, score, code;
    string line, kind;
    logic [35:0] word;
    event_number = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      code = $fgets(line, file);
      if (line.len() == 0 || line.substr(0, 0) == "#" || line == "\n") continue;
      code = $sscanf(line, "%s", kind);
      if (kind == "event") begin
        code = $sscanf(line, "%s %d", kind, event_number);
        if (code != 2 || event_number >= EVENTS) begin
          $display("ERROR bad line: %s", line);
          $display("0 passed, 1 failed");
          $finish;
        end
        for (int e = 0; e < ENGINES; e++) begin
          stub_count[event_number][e] = 0;
          proj_count[event_number][e] = 0;
          result_count[event_number][e] = 0;
        end
        events = event_number + 1;
      end else if (kind == "stub") begin
        code = $sscanf(line, "%s %d %h %h", kind, engine, index, word);
        if (code != 4) begin
          $display("ERROR bad line: %s", line);
          $display("0 passed, 1 failed");
          $finish;
        end
        stub_word[event_number][engine][stub_count[event_number][engine]] = {7'(index), word};
        stub_count[event_number][engine]++;
      end else if (kind == "proj") begin
        code = $sscanf(line, "%s %d %d %d %h", kind, engine, unit, slot, word);
        if (code != 5) begin
          $display("ERROR bad line: %s", line);
          $display("0 passed, 1 failed");
          $finish;
        end
        proj_unit[event_number][engine][proj_count[event_number][engine]] = unit;
        proj_slot[event_number][engine][proj_count[event_number][engine]] = slot;
        proj_word[event_number][engine][proj_count[event_number][engine]] = word;
        proj_count[event_number][engine]++;
      end else if (kind == "result") begin
        code = $sscanf(line, "%s %d %d %d %h %h", kind, engine, unit, number, index, score);
        if (code != 6) begin
          $display("ERROR bad line: %s", line);
          $display("0 passed, 1 failed");
          $finish;
        end
        result_word[event_number][engine][result_count[event_number][engine]] =
          {3'(unit), 6'(number), 7'(index), 8'(score)};
        result_count[event_number][engine]++;
      end else begin
        $display("ERROR unknown record: %s", line);
        $display("0 passed, 1 failed");
        $finish;
      end
    end
    $fclose(file);
  endtask

  // Window set of every event from window_set.txt, all 0 without the file
  task automatic load_window_sets(input string path);
    int    file, number, value, count;
    string line;
    count = 0;
    for (int n = 0; n < EVENTS; n++) window_set_of[n] = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) return;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line.substr(0, 0) == "#" || line == "\n") continue;
      if ($sscanf(line, "%d %d", number, value) != 2 || number != count || number >= EVENTS || value > 1) begin
        $display("ERROR bad line in %s: %s", path, line);
        $display("0 passed, 1 failed");
        $finish;
      end
      window_set_of[number] = value[0];
      count++;
    end
    $fclose(file);
    if (count != events) begin
      $display("ERROR %s lists %0d events of %0d", path, count, events);
      $display("0 passed, 1 failed");
      $finish;
    end
  endtask

  // STIMULUS SIGNALS
  extender_pkg::sched_t sched_a, sched_b, sched_c;

  logic        stub_clear;
  logic [2:0]  stub_page;
  logic [ENGINES-1:0] stub_we;
  logic [42:0] stub_data [ENGINES];
  logic [49:0] stub_code [ENGINES];

  logic [5:0]  pj_clear;
  logic [1:0]  pj_page [6];
  logic [5:0]  pj_we [2];
  logic [2:0]  pj_region_l3 [6], pj_region_l4 [6];
  logic [35:0] pj_word_l3 [6], pj_word_l4 [6];

  logic [ENGINES-1:0] res_clear, res_we, ecc_corrected, ecc_uncorrectable, truncated;
  logic [1:0]  res_page [ENGINES];
  logic [23:0] res_data [ENGINES];
  logic [17:0] tb_rdata [ENGINES];

  logic [49:0] stub_clean [ENGINES];

  logic        table_en;
  logic [9:0]  table_addr;
  logic [17:0] table_word [ENGINES];
  logic [17:0] window_l3 [16];
  logic [17:0] window_l4 [16];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    secded_enc #(.K(43)) encoder (.data(stub_data[e]), .code(stub_clean[e]));

    // One flipped bit per stored stub word, the position moving with the data
    assign stub_code[e] = stub_clean[e] ^ (flip_stub != 0 ? 50'd1 << (stub_data[e][5:0] % 50) : 50'd0);

    if (e < 8) begin : g_l3
      match_engine #(.LAYER(3), .REGION(e), .UNIT_MASK(ENGINE_UNITS[6 * e +: 6])) dut (
        .clk, .rst, .sched_a, .sched_b, .sched_c,
        .stub_clear, .stub_page, .stub_we(stub_we[e]), .stub_code(stub_code[e]),
        .pj_clear, .pj_page, .pj_we(pj_we[0]), .pj_region(pj_region_l3), .pj_word(pj_word_l3),
        .tb_en(table_en), .tb_we(table_en), .tb_addr(table_addr), .tb_wdata(table_word[e]), .tb_rdata(tb_rdata[e]),
        .res_clear(res_clear[e]), .res_we(res_we[e]), .res_page(res_page[e]),
        .res_data(res_data[e]),
        .ecc_corrected(ecc_corrected[e]), .ecc_uncorrectable(ecc_uncorrectable[e]),
        .truncated(truncated[e]));
    end else begin : g_l4
      match_engine #(.LAYER(4), .REGION(e - 8), .UNIT_MASK(ENGINE_UNITS[6 * e +: 6])) dut (
        .clk, .rst, .sched_a, .sched_b, .sched_c,
        .stub_clear, .stub_page, .stub_we(stub_we[e]), .stub_code(stub_code[e]),
        .pj_clear, .pj_page, .pj_we(pj_we[1]), .pj_region(pj_region_l4), .pj_word(pj_word_l4),
        .tb_en(table_en), .tb_we(table_en), .tb_addr(table_addr), .tb_wdata(table_word[e]), .tb_rdata(tb_rdata[e]),
        .res_clear(res_clear[e]), .res_we(res_we[e]), .res_page(res_page[e]),
        .res_data(res_data[e]),
        .ecc_corrected(ecc_corrected[e]), .ecc_uncorrectable(ecc_uncorrectable[e]),
        .truncated(truncated[e]));
    end
  end

  // SCHEDULE
  // Event n follows the real stage offsets, so the pages of events n and n+4
  // are in use at the same time exactly as in the image.
  int tick;
  int total_ticks;
  int two_writer_ticks;

  int          unit_write_count  [2][UNITS];
  int          unit_write_engine [2][UNITS][96];
  logic [35:0] unit_write_word   [2][UNITS][96];

  task automatic build_unit_writes(input int n);
    for (int l = 0; l < 2; l++)
      for (int u = 0; u < UNITS; u++) unit_write_count[l][u] = 0;
    for (int slot = 0; slot < 4; slot++)
      for (int e = 0; e < ENGINES; e++)
        for (int i = 0; i < proj_count[n][e]; i++)
          if (proj_slot[n][e][i] == slot) begin
            int l, u;
            l = e / 8;
            u = proj_unit[n][e][i];
            unit_write_engine[l][u][unit_write_count[l][u]] = e;
            unit_write_word[l][u][unit_write_count[l][u]] = proj_word[n][e][i];
            unit_write_count[l][u]++;
          end
  endtask

  always @(posedge clk) begin
    int rel, n, k, writers [ENGINES];
    tick <= tick + 1;
    sched_a <= '0;
    stub_clear <= 1'b0;
    stub_we <= '0;
    pj_clear <= '0;
    pj_we[0] <= '0;
    pj_we[1] <= '0;

    // Router writes
    rel = tick + 1 - BASE;
    if (rel >= 0 && rel % 40 < 25 && rel / 40 < events) begin
      n = rel / 40;
      k = rel % 40;
      if (k == 0) begin
        stub_clear <= 1'b1;
        stub_page  <= 3'(n % stub_page_mod);
      end else begin
        for (int e = 0; e < ENGINES; e++)
          if (k - 1 < stub_count[n][e]) begin
            logic [42:0] data;
            data = stub_word[n][e][k - 1];
            stub_we[e]   <= 1'b1;
            stub_data[e] <= data;
            stub_page    <= 3'(n % stub_page_mod);
          end
      end
    end

    // Projection writes, every unit from the same tick on
    rel = tick + 1 - BASE - PROJ_OFFSET;
    if (rel >= 0 && rel % 40 < 30 && rel / 40 < events) begin
      n = rel / 40;
      k = rel % 40;
      if (k == 0) begin
        pj_clear <= '1;
        for (int u = 0; u < UNITS; u++) pj_page[u] <= 2'(n % 4);
        build_unit_writes(n);
      end else begin
        for (int e = 0; e < ENGINES; e++) writers[e] = 0;
        for (int l = 0; l < 2; l++)
          for (int u = 0; u < UNITS; u++)
            if (k - 1 < unit_write_count[l][u]) begin
              pj_we[l][u]     <= 1'b1;
              if (l == 0) begin
                pj_region_l3[u] <= 3'(unit_write_engine[l][u][k - 1] % 8);
                pj_word_l3[u]   <= unit_write_word[l][u][k - 1];
              end else begin
                pj_region_l4[u] <= 3'(unit_write_engine[l][u][k - 1] % 8);
                pj_word_l4[u]   <= unit_write_word[l][u][k - 1];
              end
              pj_page[u]      <= 2'(n % 4);
              writers[unit_write_engine[l][u][k - 1]]++;
            end
        for (int e = 0; e < ENGINES; e++)
          if (writers[e] > 1) two_writer_ticks++;
      end
    end

    // Match window strobe
    rel = tick + 1 - BASE - MATCH_OFFSET;
    if (rel >= 0 && rel % 40 == 0 && rel / 40 < events) begin
      sched_a.start        <= 1'b1;
      sched_a.valid        <= 1'b1;
      sched_a.event_number <= 8'(rel / 40);
      sched_a.window_set   <= window_set_of[rel / 40];
    end
  end

  // One copy of the strobe tree carries garbage to exercise the local vote
  always_comb begin
    sched_b = sched_a;
    sched_c = sched_a;
    sched_c.event_number = sched_a.event_number ^ 8'h5a;
    sched_c.start = sched_a.start ^ (tick % 7 == 0);
    sched_c.window_set = !sched_a.window_set;
  end

  // CHECKS
  int passed, failed;
  int latest;
  int truncation_pulses, corrected_pulses, uncorrectable_pulses;

  always @(posedge clk) if (!rst) begin
    truncation_pulses    += $countones(truncated);
    corrected_pulses     += $countones(ecc_corrected);
    uncorrectable_pulses += $countones(ecc_uncorrectable);
  end
  int current [ENGINES];
  int taken [ENGINES];
  int window_start [EVENTS];

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) $display("FAIL t=%0d %s", tick, message);
  endtask

  task automatic close_event(input int e);
    int n;
    n = current[e];
    if (n < 0) return;
    if (taken[e] != result_count[n][e])
      fail($sformatf("event %0d engine %0d: %0d results, expected %0d",
                     n, e, taken[e], result_count[n][e]));
    else
      passed++;
  endtask

  always @(posedge clk) if (!rst) begin
    for (int e = 0; e < ENGINES; e++) begin
      int n;
      if (res_clear[e]) begin
        close_event(e);
        current[e]++;
        taken[e] = 0;
        if (res_page[e] != 2'(current[e] % 4))
          fail($sformatf("engine %0d cleared page %0d for event %0d", e, res_page[e], current[e]));
      end
      if (res_we[e]) begin
        n = current[e];
        if (n < 0 || n >= events) begin
          fail($sformatf("engine %0d wrote a result outside any event", e));
        end else begin
          if (tick - window_start[n] > latest) latest = tick - window_start[n];
          if (tick - window_start[n] > LAST_WRITE)
            fail($sformatf("event %0d engine %0d result %0d ticks after the strobe, after the ranker reads",
                           n, e, tick - window_start[n]));
          if (res_page[e] != 2'(n % 4))
            fail($sformatf("event %0d engine %0d wrote page %0d", n, e, res_page[e]));
          if (taken[e] >= result_count[n][e])
            fail($sformatf("event %0d engine %0d extra result %06h", n, e, res_data[e]));
          else if (res_data[e] !== result_word[n][e][taken[e]])
            fail($sformatf("event %0d engine %0d result %0d: %06h, expected %06h",
                           n, e, taken[e], res_data[e], result_word[n][e][taken[e]]));
          taken[e]++;
        end
      end
    end
  end

  always @(posedge clk)
    if (sched_a.start) window_start[sched_a.event_number] = tick;

  // A stub page must never be written while the engine's window reads it
  for (genvar e = 0; e < ENGINES; e++) begin : g_page_check
    logic written, open;
    logic [2:0] page;
    if (e < 8) begin : g_l3
      assign written = g_engine[e].g_l3.dut.stub_write;
      assign open    = g_engine[e].g_l3.dut.issue_valid;
      assign page    = g_engine[e].g_l3.dut.issue_page;
    end else begin : g_l4
      assign written = g_engine[e].g_l4.dut.stub_write;
      assign open    = g_engine[e].g_l4.dut.issue_valid;
      assign page    = g_engine[e].g_l4.dut.issue_page;
    end
    always @(posedge clk)
      if (!rst && written && open && stub_page == page)
        fail($sformatf("engine %0d: stub page %0d written while its window reads it", e, page));
  end

  initial begin
    events = 0;
    tick = 0;
    passed = 0;
    failed = 0;
    latest = 0;
    two_writer_ticks = 0;
    sched_a = '0;
    stub_clear = 0;
    stub_we = '0;
    pj_clear = '0;
    pj_we[0] = '0;
    pj_we[1] = '0;
    for (int e = 0; e < ENGINES; e++) begin
      current[e] = -1;
      taken[e] = 0;
      stub_data[e] = '0;
    end
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("ERROR no +case= given");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (!$value$plusargs("stub_pages=%d", stub_page_mod)) stub_page_mod = 8;
    if (!$value$plusargs("two_writers=%d", require_two_writers)) require_two_writers = 0;
    if (!$value$plusargs("truncations=%d", expect_truncations)) expect_truncations = -1;
    if (!$value$plusargs("flip_stub=%d", flip_stub)) flip_stub = 0;
    if (!$value$plusargs("flip_table=%d", flip_table)) flip_table = 0;
    truncation_pulses = 0;
    corrected_pulses = 0;
    uncorrectable_pulses = 0;
    table_en = 1'b0;
    table_addr = '0;
    for (int e = 0; e < ENGINES; e++) table_word[e] = '0;
    $readmemh("rtl/tables/window_l3.hex", window_l3);
    $readmemh("rtl/tables/window_l4.hex", window_l4);
    load_vectors({case_dir, "/match.vec"});
    if (events == 0) begin
      $display("ERROR no events in %s", case_dir);
      $display("0 passed, 1 failed");
      $finish;
    end
    load_window_sets({case_dir, "/window_set.txt"});
    total_ticks = BASE + MATCH_OFFSET + 40 * events + 60;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    // One flipped bit in every window entry, written through port B
    if (flip_table != 0)
      for (int a = 0; a < 16; a++) begin
        @(negedge clk);
        table_en   = 1'b1;
        table_addr = 10'(a);
        for (int e = 0; e < ENGINES; e++)
          table_word[e] = (e < 8 ? window_l3[a] : window_l4[a]) ^ (18'd1 << ((a + e) % 18));
        @(negedge clk);
        table_en = 1'b0;
      end
    wait (tick >= total_ticks);
    for (int e = 0; e < ENGINES; e++) begin
      close_event(e);
      if (current[e] != events - 1) fail($sformatf("engine %0d saw %0d events", e, current[e] + 1));
    end
    if (expect_truncations >= 0) begin
      if (truncation_pulses != expect_truncations)
        fail($sformatf("%0d truncation pulses, the model drops items in %0d engine events",
                       truncation_pulses, expect_truncations));
      else
        passed++;
    end
    if (flip_stub != 0 || flip_table != 0) begin
      if (corrected_pulses == 0 || uncorrectable_pulses != 0)
        fail($sformatf("%0d corrected and %0d uncorrectable pulses after single upsets",
                       corrected_pulses, uncorrectable_pulses));
      else
        passed++;
    end
    if (require_two_writers != 0) begin
      if (two_writer_ticks == 0) fail("no tick with two units writing one engine");
      else passed++;
    end
    $display("%s: %0d events, %0d ticks with several units writing one engine, last result %0d ticks after the strobe",
             case_dir, events, two_writer_ticks, latest);
    $display("pulses: %0d truncated, %0d corrected, %0d uncorrectable",
             truncation_pulses, corrected_pulses, uncorrectable_pulses);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
