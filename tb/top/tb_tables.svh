  // TABLE ACCESS
  localparam logic [15:0] REG_CONTROL           = 16'h0002;
  localparam logic [15:0] REG_RINV_MAX          = 16'h0003;
  localparam logic [15:0] REG_TANL_MAX          = 16'h0004;
  localparam logic [15:0] REG_Z0_MAX            = 16'h0005;
  localparam logic [15:0] REG_EVENT_COUNT       = 16'h0010;
  localparam logic [15:0] REG_ECC_CORRECTED     = 16'h0014;
  localparam logic [15:0] REG_ECC_UNCORRECTABLE = 16'h0015;
  localparam logic [15:0] REG_TRUNCATIONS       = 16'h0016;
  localparam logic [15:0] REG_LATENCY           = 16'h0017;
  localparam logic [15:0] REG_RINV_MAX_SET1     = 16'h000B;

  localparam int TABLES = 40;                      // 12 bend, 12 inverse radius, 8 + 8 window
  localparam real TICK_NS = 12.5;

  typedef struct {
    int          kind;                             // address bits 15:12, 1 to 4
    int          address;
    logic [11:0] value;
    logic [11:0] initial_value;
    bit          listed;                           // in tables.txt, so written and read back
  } table_word_t;

  table_word_t table_words [$];
  string       table_load = "";                    // short, full or none
  string       table_fault = "";
  string       register_fault = "";
  bit          check_registers = 1'b0;
  int          table_writes = 0;
  int          table_reads = 0;
  int          ecc_flips = 0;                      // words upset by the testbench
  int          case_truncations = -1;
  int          case_reports = -1;                  // units that drop, once per event
  int          case_report_events = -1;            // events with such a unit
  bit          engine_done = 1'b0;

  function automatic int table_copies(int kind);
    return (kind <= 2) ? 12 : 8;
  endfunction

  function automatic int table_size(int kind);
    case (kind)
      1: return 128;
      2: return 256;
      default: return 16;
    endcase
  endfunction

  function automatic logic [15:0] table_spi_address(int kind, int copy, int address);
    return {4'(kind), 4'(copy), 8'(address)};
  endfunction

  // Table number of the port sequencer: bend 0 to 11, inverse radius 12 to 23, window 24 to 39
  function automatic int table_number(int kind, int copy);
    return (kind <= 2) ? 12 * (kind - 1) + copy : 24 + 8 * (kind - 3) + copy;
  endfunction

  function automatic int table_kind(int number);
    return (number < 24) ? 1 + number / 12 : 3 + (number - 24) / 8;
  endfunction

  function automatic int table_copy(int number);
    return (number < 24) ? number % 12 : (number - 24) % 8;
  endfunction

  function automatic int word_index(int kind, int address);
    int base = 0;
    for (int k = 1; k < kind; k++) base += table_size(k);
    return base + address;
  endfunction

  task automatic table_write(int kind, int address, logic [11:0] value, string name);
    logic [7:0] first, status_byte;
    spi.write(table_spi_address(kind, 0, address), {4'b0, value}, first);
    spi.wait_done(status_byte, 8);
    table_writes++;
    if (!status_byte[7]) fail($sformatf("%s: table %0d word %02h write not done, status %02h",
                                        name, kind, address, status_byte));
  endtask

  task automatic table_read(int kind, int copy, int address, output logic [15:0] value,
                            output logic [7:0] reply);
    logic [7:0] first;
    spi.read(table_spi_address(kind, copy, address), first, reply, value);
    table_reads++;
  endtask

  // Every copy must read the value, done and with the upper bits clear.
  task automatic table_read_copies(int kind, int address, logic [11:0] value, string name);
    logic [15:0] data;
    logic [7:0]  reply;
    for (int copy = 0; copy < table_copies(kind); copy++) begin
      table_read(kind, copy, address, data, reply);
      if (!reply[7] || data !== {4'b0, value})
        fail($sformatf("%s: table %0d copy %0d word %02h reads %04h status %02h, expected %03h",
                       name, kind, copy, address, data, reply, value));
      else pass();
    end
  endtask

  // TABLE FILE
  // Words are listed in address order. A word left out keeps its initial value and is neither
  // written nor read back, so a file can list the set 0 half of the bend table alone, or one word.
  function automatic int load_table_file(string path);
    int handle, kind, address, value, initial_value, count, index, line_number = 0, errors = 0;
    int last = -1;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    table_words.delete();
    for (int table_kind = 1; table_kind <= 4; table_kind++)
      for (int word = 0; word < table_size(table_kind); word++)
        table_words.push_back('{kind: table_kind, address: word, value: '0, initial_value: '0,
                                listed: 1'b0});
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      count = $sscanf(line, "%d %h %h %h", kind, address, value, initial_value);
      if (count != 4 || kind < 1 || kind > 4 || address < 0 || address >= table_size(kind)
          || word_index(kind, address) <= last || value > 'hFFF || initial_value > 'hFFF) begin
        fail($sformatf("%s:%0d: unparsed line: %s", path, line_number, line));
        errors++;
        continue;
      end
      index = word_index(kind, address);
      last = index;
      table_words[index] = '{kind: kind, address: address, value: 12'(value),
                             initial_value: 12'(initial_value), listed: 1'b1};
    end
    $fclose(handle);
    if (last < 0) begin
      fail($sformatf("%s: no table words", path));
      errors++;
    end
    return errors;
  endfunction

  // Expected frames while the late word still holds its default, and the word itself
  frame_t late_before [$];
  frame_t late_after [$];
  int     late_kind = -1;
  int     late_address = -1;

  function automatic int load_late_frames(string path);
    int handle, number, lane, line_number = 0, errors = 0;
    string line, tokens [$];
    frame_t frame;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1;
    end
    while ($fgets(line, handle) > 0) begin
      line_number++;
      split(line, tokens);
      if (tokens.size() == 0 || tokens[0][0] == "#") continue;
      if (tokens[0] == "late" && tokens.size() == 3) begin
        late_kind = tokens[1].atoi();
        late_address = tokens[2].atohex();
        continue;
      end
      if (tokens.size() != 3 || !parse_number(tokens[0], number) ||
          !parse_number(tokens[1], lane) || !parse_hex(tokens[2], frame) ||
          number != late_before.size() / LANES_OUT || lane != late_before.size() % LANES_OUT) begin
        fail($sformatf("%s:%0d: unparsed line: %s", path, line_number, line));
        errors++;
        continue;
      end
      late_before.push_back(frame);
    end
    $fclose(handle);
    if (late_before.size() != out_frame.size() || late_kind < 1 || late_kind > 4 ||
        late_address < 0 || late_address >= table_size(late_kind)) begin
      fail($sformatf("%s: %0d frames, late word %0d %0d", path, late_before.size(), late_kind,
                     late_address));
      errors++;
    end
    return errors;
  endfunction

  // A count on the top level of case.json, or -1 where the case does not give it
  function automatic int load_case_count(string path, string key);
    int handle, value;
    string line, prefix;
    prefix = {" \"", key, "\": "};
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    while ($fgets(line, handle) > 0)
      if (line.len() > prefix.len() && line.substr(0, prefix.len() - 1) == prefix
          && $sscanf(line.substr(prefix.len(), line.len() - 1), "%d", value) == 1) begin
        $fclose(handle);
        return value;
      end
    $fclose(handle);
    return -1;
  endfunction

  // PORT B AND PORT A OF EVERY TABLE
  // Sampled on the processing edge, before its updates. Writes and scrub reads are logged while
  // a collision is set up.
  typedef struct {
    real         time_ns;
    int          number;
    int          address;
    bit          write;
    logic [17:0] data;
    int          engine_address;                   // port A address in the same tick
    bit          request;                          // SPI command waiting at the port sequencer
  } port_access_t;

  port_access_t port_log [$];
  bit           port_logging = 1'b0;
  int           port_a_address [TABLES];
  logic         placeholder_request = 1'b0;

  // Stands in for a table RAM when the paths are not mapped
  struct {
    logic        a_en;
    logic [9:0]  a_addr;
    logic        b_en;
    logic        b_we;
    logic [9:0]  b_addr;
    logic [17:0] b_wdata;
    logic [17:0] mem [1024];
  } placeholder_table;
  logic         request_before = 1'b0;
  real          request_rise = -1.0;               // first tick of the latest SPI table command

  int          poke_number;
  int          poke_address;
  int          poke_bit;
  logic [17:0] peek_value;
  event        poke_now;
  event        peek_now;

  function automatic void port_sample(int number, logic a_en, logic [9:0] a_addr, logic b_en,
                                      logic b_we, logic [9:0] b_addr, logic [17:0] b_wdata);
    port_a_address[number] = a_en ? int'(a_addr) : -1;
    if (port_logging && b_en) begin
      port_access_t entry;
      entry.time_ns = $realtime;
      entry.number = number;
      entry.address = int'(b_addr);
      entry.write = b_we;
      entry.data = b_wdata;
      entry.engine_address = port_a_address[number];
      entry.request = `DUT_TABLE_REQUEST;
      port_log.push_back(entry);
    end
  endfunction

`define TABLE_PORTS(number, ram) \
  always @(posedge `DUT_PROC_CLK) \
    port_sample(number, ram.a_en, 10'(ram.a_addr), ram.b_en, ram.b_we, 10'(ram.b_addr), \
                ram.b_wdata); \
  always @(poke_now) if (poke_number == (number)) \
    ram.mem[poke_address] = ram.mem[poke_address] ^ (18'd1 << poke_bit); \
  always @(peek_now) if (poke_number == (number)) peek_value = ram.mem[poke_address];

  if (`DUT_TABLES_MAPPED) begin : table_ports
    always @(posedge `DUT_PROC_CLK) begin
      if (`DUT_TABLE_REQUEST && !request_before) request_rise = $realtime;
      request_before = `DUT_TABLE_REQUEST;
    end
    for (genvar k = 0; k < 12; k++) begin : seed
      `TABLE_PORTS(k, `DUT_BEND_TABLE(k))
      `TABLE_PORTS(12 + k, `DUT_INVDR_TABLE(k))
    end
    for (genvar m = 0; m < 8; m++) begin : window
      `TABLE_PORTS(24 + m, `DUT_WINDOW_TABLE(3, m))
      `TABLE_PORTS(32 + m, `DUT_WINDOW_TABLE(4, m))
    end
  end

`undef TABLE_PORTS

  task automatic table_upset(int number, int address, int position);
    poke_number = number;
    poke_address = address;
    poke_bit = position;
    -> poke_now;
    #(0.001);
    ecc_flips++;
  endtask

  task automatic table_peek(int number, int address, output logic [17:0] value);
    poke_number = number;
    poke_address = address;
    -> peek_now;
    #(0.001);
    value = peek_value;
  endtask

  function automatic int last_scrub_read(real since);
    for (int i = port_log.size() - 1; i >= 0; i--)
      if (port_log[i].time_ns <= since) return -1;
      else if (!port_log[i].write) return i;
    return -1;
  endfunction

  // Write-back of one word: a write to that table alone, after its scrub read.
  function automatic int find_write_back(int number, int address, real since);
    foreach (port_log[i])
      if (port_log[i].time_ns > since && port_log[i].write && port_log[i].number == number &&
          port_log[i].address == address) begin
        int copies = 0;
        foreach (port_log[j]) if (port_log[j].time_ns == port_log[i].time_ns && port_log[j].write)
          copies++;
        if (copies == 1) return i;
      end
    return -1;
  endfunction

  function automatic int find_port_access(int number, int address, bit write, real since);
    foreach (port_log[i])
      if (port_log[i].time_ns > since && port_log[i].write == write &&
          port_log[i].number == number && port_log[i].address == address) return i;
    return -1;
  endfunction

  // The transmit sides count missing reference frames while the lanes align at power-up, so
  // the mismatch counters are taken as the image reports itself ready and must not move after.
  int phase_mismatch_ready = 0;
  int frame_mismatch_ready = 0;

  task automatic mismatch_baseline();
    logic [15:0] value;
    if (!check_registers) return;
    spi.read_checked(REG_PHASE_MISMATCH, value);
    phase_mismatch_ready = int'(value);
    spi.read_checked(REG_FRAME_MISMATCH, value);
    frame_mismatch_ready = int'(value);
    note($sformatf("before the traffic PHASE_MISMATCH reads %0d, FRAME_COUNTER_MISMATCH %0d",
                   phase_mismatch_ready, frame_mismatch_ready));
  endtask

  // LOAD BEFORE TRAFFIC
  task automatic tables_before_traffic();
    int errors;
    bit late = (scenario == "tables");

    void'($value$plusargs("table_load=%s", table_load));
    void'($value$plusargs("table_fault=%s", table_fault));
    void'($value$plusargs("register_fault=%s", register_fault));
    case_truncations = load_case_count({case_dir, "/case.json"}, "truncations");
    case_reports = load_case_count({case_dir, "/case.json"}, "truncation_reports");
    case_report_events = load_case_count({case_dir, "/case.json"}, "truncation_events");
    if (scenario == "spy") spy_before_traffic();
    errors = load_table_file({case_dir, "/tables.txt"});
    check_registers = $test$plusargs("registers") || (errors >= 0 && table_fault == "");
    if (errors < 0) begin
      if (table_load != "" || late) fail($sformatf("no tables.txt in %s", case_dir));
      mismatch_baseline();
      return;
    end
    if (errors > 0) finish_run();
    if (table_load == "") table_load = "short";
    if (late) begin
      if (load_late_frames({case_dir, "/frames_out_before_late_write.txt"}) != 0) finish_run();
      late_after = out_frame;
      out_frame = late_before;
    end
    if (!`DUT_TABLES_MAPPED && late) begin
      fail("tables: no table paths in dut_paths.svh");
      finish_run();
    end

    // The processing reset restarts the scrubber at the first bend table. It is held there
    // during the load, so that it walks the bend tables back to back while the case runs.
    if (late) begin
      reset_refusal();
      scrub_meets_spi_write();
      spi.write_checked(REG_SCRUB_INTERVAL, 16'hFFFF);
    end
    if (table_load != "none") load_tables(late);
    mismatch_baseline();
    if (late) begin
      spi.write_checked(REG_SCRUB_INTERVAL, 16'd3);
      fork
        begin
          wait (source.position >= 1);
          engine_meets_write_back();
          engine_done = 1'b1;
        end
      join_none
    end
  endtask

  // The short load writes the words that differ from the initial values, which are the first, the
  // last and one drawn word of every table. The full load writes every word. Both read every
  // written word back from every copy.
  task automatic load_tables(bit skip_late);
    int written = 0;
    real start = $realtime;
    note($sformatf("%s table load", table_load));
    foreach (table_words[i]) begin
      table_word_t word = table_words[i];
      bit write = word.listed && (table_load == "full" || word.value != word.initial_value);
      int address = word.address;
      if (!write || (skip_late && word.kind == late_kind && word.address == late_address)) continue;
      if (table_fault == "skip" && word.kind == 2 && word.value != word.initial_value &&
          word.address != 0 && word.address != 255) begin
        note($sformatf("planted fault: table %0d word %02h not written", word.kind, address));
        continue;
      end
      if (table_fault == "address" && word.kind == 1 && address == 0) begin
        note("planted fault: table 1 word 00 written to word 01");
        address = 1;
      end
      table_write(word.kind, address, word.value, "table load");
      written++;
    end

    foreach (table_words[i]) begin
      table_word_t word = table_words[i];
      if (!word.listed || table_load != "full" && word.value == word.initial_value) continue;
      if (skip_late && word.kind == late_kind && word.address == late_address)
        table_read_copies(word.kind, word.address, word.initial_value, "table load");
      else
        table_read_copies(word.kind, word.address, word.value, "table load");
    end

    // One unwritten word per table keeps its initial value
    if (table_load == "short")
      for (int kind = 1; kind <= 4; kind++) begin
        table_word_t word = table_words[word_index(kind, 2)];
        logic [15:0] data;
        logic [7:0]  reply;
        if (!word.listed || word.value != word.initial_value) continue;
        table_read(kind, table_copies(kind) - 1, word.address, data, reply);
        if (!reply[7] || data !== {4'b0, word.initial_value})
          fail($sformatf("table %0d word %02h reads %04h, initial value %03h", kind, word.address,
                         data, word.initial_value));
        else pass();
      end
    note($sformatf("table load: %0d writes, %0d reads in %.1f us", written, table_reads,
                   ($realtime - start) / 1000.0));
  endtask

  // SPI ACCESS DURING A PROCESSING RESET
  // Before traffic the phase is not loaded, so the reset costs no event.
  task automatic reset_refusal();
    logic [7:0]  first, outcome, reply, unused;
    logic [15:0] value;
    table_word_t word = table_words[word_index(3, 0)];
    logic [11:0] refused_value = word.initial_value ^ 12'h3C3;
    logic [11:0] after_value = word.initial_value ^ 12'h0F0;

    note("table write and read during a processing reset");
    assert_reset("processing", 1'b1);
    #(200.0);
    spi.write(table_spi_address(3, 0, 0), {4'b0, refused_value}, first);
    spi.status_command(outcome);
    if (!first[6] || first[7] || !outcome[5] || outcome[7])
      fail($sformatf("table write in reset: status %02h then %02h", first, outcome));
    else pass();
    table_read(3, 5, 0, value, reply);
    if (reply[7] || !reply[5] || !reply[6])
      fail($sformatf("table read in reset: reply status %02h", reply));
    else pass();

    // Write and read in the first SCLK cycle after the release
    assert_reset("processing", 1'b0);
    spi.write(table_spi_address(3, 0, 0), {4'b0, after_value}, first);
    spi.status_command(outcome);
    table_read(3, 7, 0, value, reply);
    if (first[6]) begin
      if (outcome[5] && value == {4'b0, after_value})
        fail("table write refused in reset took effect");
      else if (!outcome[5] && outcome[7] && value != {4'b0, after_value})
        fail("table write reported done after the reset was lost");
      else pass();
    end else if (!reply[7] || value != {4'b0, after_value})
      fail($sformatf("first table write after the reset: status %02h, word reads %04h", reply,
                     value));
    else pass();

    // The refused write left no copy changed
    for (int copy = 0; copy < table_copies(3); copy++) begin
      table_read(3, copy, 0, value, unused);
      if (value == {4'b0, refused_value})
        fail($sformatf("table 3 copy %0d holds the write refused in reset", copy));
      else pass();
    end
    table_write(3, 0, word.initial_value, "restore");
    table_read_copies(3, 0, word.initial_value, "restore");
  endtask

  // SCRUB WRITE-BACK AND SPI WRITE OF ONE WORD
  // The scrubber reads one word every SCRUB_INTERVAL ticks, so the read of a word a few places
  // ahead can be predicted, upset beforehand and met by an SPI write of the same word whose
  // command reaches the port sequencer between that read and its write-back. The hand-over delay
  // is measured on every attempt and used for the next.
  task automatic scrub_meets_spi_write();
    real handover_ns = 40.0;
    bit  reached = 1'b0;
    logic [15:0] scrub_ticks;

    spi.read_checked(REG_SCRUB_INTERVAL, scrub_ticks);
    for (int attempt = 0; attempt < 6 && !reached; attempt++) begin
      int read_index, number, kind, copy, address, position, old_index;
      int scrub_read, write_back, spi_write;
      real read_time, start, last_bit;
      logic [11:0] old_value, new_value;
      logic [17:0] code, other;

      port_log.delete();
      port_logging = 1'b1;
      do begin
        @(posedge `DUT_PROC_CLK);
        read_index = last_scrub_read($realtime - TICK_NS - 1.0);
      end while (read_index < 0 || port_log[read_index].address + 4 >=
                 table_size(table_kind(port_log[read_index].number)) ||
                 !table_words[word_index(table_kind(port_log[read_index].number),
                                         port_log[read_index].address + 3)].listed);
      number   = port_log[read_index].number;
      kind     = table_kind(number);
      copy     = table_copy(number);
      address  = port_log[read_index].address + 3;
      position = (attempt * 7 + 3) % 18;
      read_time = port_log[read_index].time_ns + 3.0 * TICK_NS * real'(scrub_ticks);

      old_index = word_index(kind, address);
      old_value = table_words[old_index].initial_value;
      new_value = old_value ^ 12'hA5A;
      table_upset(number, address, position);

      // last SCLK edge of the write falls 1975 ns after its start
      start = read_time + 2.5 * TICK_NS - handover_ns - 1975.0;
      if (start > $realtime) #(start - $realtime);
      fork
        begin
          logic [7:0] first;
          spi.write(table_spi_address(kind, 0, address), {4'b0, new_value}, first);
        end
        begin
          @(spi.last_bit);
          last_bit = $realtime;
        end
      join
      #(20 * TICK_NS);
      port_logging = 1'b0;

      scrub_read = find_port_access(number, address, 1'b0, read_time - 100.0);
      write_back = -1;
      if (scrub_read >= 0)
        write_back = find_write_back(number, address, port_log[scrub_read].time_ns);
      spi_write = -1;
      foreach (port_log[i])
        if (port_log[i].write && port_log[i].number != number && port_log[i].address == address &&
            table_kind(port_log[i].number) == kind) spi_write = i;
      if (request_rise > last_bit) handover_ns = request_rise - last_bit;
      if (scrub_read < 0 || spi_write < 0)
        fail($sformatf("scrub and SPI write: table %0d word %02h has no scrub read or SPI write",
                       number, address));
      else if (write_back < 0) begin
        if (port_log[spi_write].time_ns < port_log[scrub_read].time_ns)
          note($sformatf("scrub and SPI write, attempt %0d: the SPI write came first", attempt));
        else fail($sformatf("table %0d word %02h: upset not written back", number, address));
      end else begin
        reached = request_rise > port_log[scrub_read].time_ns &&
                  request_rise <= port_log[write_back].time_ns;
        note($sformatf({"scrub and SPI write, attempt %0d: table %0d word %02h, scrub read ",
                        "%.1f ns, command %.1f ns, write-back %.1f ns, SPI write %.1f ns"},
                       attempt, number, address, port_log[scrub_read].time_ns, request_rise,
                       port_log[write_back].time_ns, port_log[spi_write].time_ns));
        if (port_log[spi_write].time_ns <= port_log[write_back].time_ns)
          fail($sformatf("table %0d word %02h: SPI write before the scrub write-back", number,
                         address));
        else pass();
      end

      table_read_copies(kind, address, new_value, "after scrub and SPI write");
      table_peek(number, address, code);
      table_peek(table_number(kind, (copy + 1) % table_copies(kind)), address, other);
      if (code !== other)
        fail($sformatf("table %0d word %02h holds %05h, another copy %05h", number, address, code,
                       other));
      else pass();
      table_write(kind, address, old_value, "restore");
      table_read_copies(kind, address, old_value, "restore");
    end
    if (!reached) fail("scrub and SPI write: no attempt met the scrub read-modify-write");
    else pass();
  endtask

  // IN TRAFFIC
  task automatic tables_in_traffic();
    if (scenario == "spy") begin
      spy_in_traffic();
      return;
    end
    if (late_kind < 0) begin
      fail("tables scenario without a late word");
      return;
    end
    wait (engine_done);
    spi.write_checked(REG_SCRUB_INTERVAL, 16'd64);
    note($sformatf("engine read and write-back: %0d met an engine read, %0d tables upset",
                   engine_met, engine_attempts));
    if (engine_met == 0) fail("engine read and write-back: no write-back met an engine read");
    else pass();
    check_latency_register();
    late_write();
  endtask

  // A scrub write-back in the tick in which the engine reads the same word. The words of the
  // table under scrub that the scrubber has still to reach are upset, so each is written back
  // once while the engine reads the table. A write-back meets the engine read when port A holds
  // its address in that tick. Frames stay exact, because port A corrects the upsets it reads.
  int engine_met = 0;
  int engine_attempts = 0;

  // The upsets stop at the last listed word that a set 0 case reads, the end of the set 0 half in a
  // bend table. Upsets in the set 1 half would make each attempt twice as long without meeting an
  // engine read, and the attempts would run past the case.
  function automatic int last_listed(int kind);
    int last = -1;
    for (int address = 0; address < ((kind == 1) ? 64 : table_size(kind)); address++)
      if (table_words[word_index(kind, address)].listed) last = address;
    return last;
  endfunction

  task automatic engine_meets_write_back();
    while (engine_met < 2 && engine_attempts < 8 && source.position < 30) begin
      int index, number, first, last, written = 0;
      logic [17:0] clean [256];
      port_log.delete();
      port_logging = 1'b1;
      do begin
        @(posedge `DUT_PROC_CLK);
        index = last_scrub_read($realtime - TICK_NS - 1.0);
      end while (index < 0);
      number = port_log[index].number;
      first = port_log[index].address + 2;
      last = last_listed(table_kind(number));
      if (first + 8 > last) continue;
      engine_attempts++;
      note($sformatf("engine read and write-back: table %0d words %02h to %02h upset", number,
                     first, last));
      for (int address = first; address <= last; address++) begin
        table_peek(number, address, clean[address]);
        table_upset(number, address, (address + engine_attempts) % 18);
      end
      #((last - port_log[index].address + 4) * 6 * TICK_NS);
      port_logging = 1'b0;

      for (int address = first; address <= last; address++) begin
        int read = find_port_access(number, address, 1'b0, port_log[index].time_ns);
        int back = (read < 0) ? -1 : find_write_back(number, address, port_log[read].time_ns);
        if (back < 0) continue;
        written++;
        if (port_log[back].data !== clean[address])
          fail($sformatf("table %0d word %02h written back as %05h, clean codeword %05h", number,
                         address, port_log[back].data, clean[address]));
        if (port_log[back].engine_address == address) begin
          engine_met++;
          note($sformatf("engine read and write-back of table %0d word %02h in one tick at %.1f ns",
                         number, address, port_log[back].time_ns));
        end
      end
      if (written != last - first + 1)
        fail($sformatf("engine read and write-back: %0d of %0d upset words of table %0d %s",
                       written, last - first + 1, number, "written back"));
      else pass();
    end
  endtask

  // SPI WRITE IN MID-TRAFFIC
  // The events that the sequencer started before the write may use either value, and at most one
  // of them a spoiled word. Every event sent after the write is done must use the new value.
  int late_switch = -1;                            // first event sent after the write
  int late_first_either = -1;
  int late_spoiled [int];

  task automatic late_write();
    table_word_t word = table_words[word_index(late_kind, late_address)];
    if (table_fault == "late") note("planted fault: mid-traffic write left out");
    wait (source.position >= 32);
    begin_disturbance();
    open_window(1'b0);
    allow_mismatch = 1'b1;
    late_first_either = source.position - 9;
    note($sformatf("table %0d word %02h written in mid-traffic", late_kind, late_address));
    if (table_fault != "late") table_write(late_kind, late_address, word.value, "mid-traffic");
    late_switch = source.position + 1;
    for (int number = late_switch; number < events; number++)
      for (int lane = 0; lane < LANES_OUT; lane++)
        out_frame[number * LANES_OUT + lane] = late_after[number * LANES_OUT + lane];
    wait (source.position >= late_switch + 9);
    window = 1'b0;
    allow_mismatch = 1'b0;
    note($sformatf("mid-traffic write: events %0d to %0d may use either value, %0d spoiled",
                   late_first_either, late_switch - 1, late_spoiled.size()));
    if (late_spoiled.size() > 1) fail("mid-traffic write spoiled more than one event");
    table_read_copies(late_kind, late_address, word.value, "mid-traffic");
  endtask

  // OUTPUT WATCH
  logic [9:0] last_stamp = '0;

  function automatic void table_frame(int lane, frame_t data, real start_time);
    int index, number;
    frame_t mask = output_compare_mask();
    bit old_match, new_match;
    if (!field_valid(data)) return;
    if (lane == 0) last_stamp = field_stamp(data);
    if (late_switch < 0 && late_first_either < 0) return;
    index = find_sent(int'(field_bx(data)), start_time);
    if (index < 0 || sent[index].event_index < 0 || sent[index].pass != source.pass_number) return;
    number = sent[index].event_index;
    if (number < late_first_either) return;
    old_match = (data & mask) === (late_before[number * LANES_OUT + lane] & mask);
    new_match = (data & mask) === (late_after[number * LANES_OUT + lane] & mask);
    if (late_switch >= 0 && number >= late_switch) begin
      if (window && !new_match)
        fail($sformatf("lane %0d event %0d: sent after the mid-traffic write, without its value",
                       lane, number));
      return;
    end
    if (new_match && !old_match)
      matched[$sformatf("%0d:%0d:%0d", sent[index].pass, lane, number)] = 1'b1;
    if (old_match || new_match) pass();
    else late_spoiled[number] = 1'b1;
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : table_watch
    always @(rx[lane].receiver.frame_toggle) if (rx[lane].receiver.frames > 0)
      table_frame(lane, rx[lane].receiver.data, rx[lane].receiver.start_time);
  end

  // REGISTERS AGAINST THE TESTBENCH'S OWN COUNTS
  typedef struct {
    logic [15:0] address;
    string       name;
    logic [15:0] mask;
    logic [15:0] reset_value;
  } config_register_t;

  logic [15:0] illegal_offsets [5] = '{16'd3, 16'd8, 16'hFFFF, 16'h0105, 16'd0};

  config_register_t config_registers [] = '{
    '{REG_CONTROL,        "CONTROL",        16'h0001, 16'h0000},
    '{REG_RINV_MAX,       "RINV_MAX",       16'h1FFF, 16'd6340},
    '{REG_TANL_MAX,       "TANL_MAX",       16'h1FFF, 16'd4095},
    '{REG_Z0_MAX,         "Z0_MAX",         16'h03FF, 16'd240},
    '{REG_LANE_EN_LO,     "LANE_EN_LO",     16'hFFFF, 16'hFFFF},
    '{REG_LANE_EN_HI,     "LANE_EN_HI",     16'h00FF, 16'h00FF},
    '{REG_HOLDOFF,        "HOLDOFF",        16'hFFFF, 16'd4000},
    '{REG_SCRUB_INTERVAL, "SCRUB_INTERVAL", 16'hFFFF, 16'd64},
    '{REG_RINV_MAX_SET1,  "RINV_MAX_SET1",  16'h1FFF, 16'd8191}
  };

  // Sent frames whose router window starts in (from, to], as a range for the frames near either
  // end. The router starts about 42 ticks after the first stub bit, and the interface does not
  // give the tick in which a count moves, so a frame within 400 ns of either end may count or not.
  function automatic void frames_between(real from, real to, output int low, output int high,
                                         output int refused_low, output int refused_high);
    int first = -1;
    low = 0;
    high = 0;
    refused_low = 0;
    refused_high = 0;
    foreach (sent[i]) if (sent[i].pass == source.pass_number && sent[i].event_index == 0) first = i;
    if (first < 0) return;
    for (int i = first; i < sent.size() && sent[i].stub_time >= 0.0; i++) begin
      real start = sent[i].stub_time + 42 * TICK_NS;
      int refused = refused_lanes(i);
      if (start - 400.0 > from && start + 400.0 <= to) begin
        low++;
        refused_low += refused;
      end
      if (start + 400.0 > from && start - 400.0 <= to) begin
        high++;
        refused_high += refused;
      end
    end
  endfunction

  // Lanes whose frame the router must refuse: a filler, a flagged line, a bad CRC, a cleared
  // valid flag, a wrong lane number or a wrong BX.
  function automatic int refused_lanes(int index);
    int count = 0;
    if (sent[index].event_index < 0) return LANES_IN;
    for (int lane = 0; lane < LANES_IN; lane++) begin
      frame_t frame = in_frame[sent[index].event_index * LANES_IN + lane];
      if (in_flag[sent[index].event_index * LANES_IN + lane]
          || frame_crc(frame) != frame_byte(frame, 5)
          || !field_valid(frame) || frame[FRAME_BYTES*8-19 -: 5] != 5'(lane)
          || int'(field_bx(frame)) != sent[index].bx)
        count++;
    end
    return count;
  endfunction

  task automatic expect_register(logic [15:0] address, string name, int low, int high);
    logic [15:0] value;
    spi.read_checked(address, value);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
    else pass();
  endtask

  // The stamp is the same on every event of steady traffic. After the case the fillers are
  // refused, and their frames carry stamp 0.
  task automatic check_latency_register();
    logic [15:0] value;
    spi.read_checked(REG_LATENCY, value);
    if (value !== {6'b0, last_stamp})
      fail($sformatf("LATENCY reads %0d, lane 0 carried stamp %0d", value, last_stamp));
    else pass();
  endtask

  // ECC_CORRECTED from a clear, while only fillers arrive and no engine reads a table. Words
  // just ahead of the scrubber are upset, so each is corrected once, by its scrub read.
  localparam int QUIET_UPSETS = 4;

  task automatic corrections_without_traffic();
    logic [15:0] interval, value;
    logic [17:0] clean [QUIET_UPSETS];
    logic [17:0] now_held;
    int index = -1, number, first, repaired = 0;
    real limit, step_ns;
    if (!`DUT_TABLES_MAPPED) begin
      fail("ECC_CORRECTED count: no table paths in dut_paths.svh");
      return;
    end
    spi.read_checked(REG_SCRUB_INTERVAL, interval);
    step_ns = interval * TICK_NS;
    spi.write_checked(REG_ECC_CORRECTED, 16'h0000);

    port_log.delete();
    port_logging = 1'b1;
    limit = $realtime + 8 * 256 * step_ns;
    do begin
      @(posedge `DUT_PROC_CLK);
      index = last_scrub_read($realtime - TICK_NS - 1.0);
      if (index >= 0 && port_log[index].address + 3 + QUIET_UPSETS >
                        table_size(table_kind(port_log[index].number)))
        index = -1;
    end while (index < 0 && $realtime < limit);
    if (index < 0) begin
      port_logging = 1'b0;
      fail("ECC_CORRECTED count: no scrub read with room ahead of it");
      return;
    end
    number = port_log[index].number;
    first = port_log[index].address + 3;
    for (int i = 0; i < QUIET_UPSETS; i++) begin
      table_peek(number, first + i, clean[i]);
      table_upset(number, first + i, (5 * i + 2) % 18);
    end
    #((QUIET_UPSETS + 5) * step_ns);
    port_logging = 1'b0;

    for (int i = 0; i < QUIET_UPSETS; i++) begin
      table_peek(number, first + i, now_held);
      if (now_held === clean[i]) repaired++;
    end
    spi.read_checked(REG_ECC_CORRECTED, value);
    note($sformatf("table %0d words %02h to %02h upset without traffic, %0d repaired, ECC_CORRECTED %0d",
                   number, first, first + QUIET_UPSETS - 1, repaired, value));
    if (repaired != QUIET_UPSETS)
      fail($sformatf("ECC_CORRECTED count: %0d of %0d upset words written back", repaired,
                     QUIET_UPSETS));
    else if (value != 16'(QUIET_UPSETS + (register_fault == "corrected")))
      fail($sformatf("ECC_CORRECTED reads %0d after a clear and %0d upset words%s", value,
                     QUIET_UPSETS, (register_fault == "corrected") ? ", one more expected" : ""));
    else pass();
  endtask

  task automatic registers_after_traffic();
    logic [15:0] value, offset_in_use;
    int low, high, refused_low, refused_high, events_low, events_high, unused;
    real write_start, start;
    if (!check_registers) return;
    note("register reads against the testbench counts");

    // Counters. A read is handed over 1225 ns after its start and a write 1975 ns after its start.
    start = $realtime;
    spi.read_checked(REG_EVENT_COUNT, value);
    frames_between(-1.0, start + 1225.0, events_low, events_high, refused_low, refused_high);
    if (int'(value) < events_low % 65536 || int'(value) > events_high % 65536)
      fail($sformatf("EVENT_COUNT reads %0d, %0d to %0d events since the orbit marker", value,
                     events_low, events_high));
    else pass();
    expect_register(REG_PHASE_MISMATCH, "PHASE_MISMATCH", phase_mismatch_ready,
                    phase_mismatch_ready);
    expect_register(REG_FRAME_MISMATCH, "FRAME_COUNTER_MISMATCH", frame_mismatch_ready,
                    frame_mismatch_ready);
    expect_register(REG_ECC_CORRECTED, "ECC_CORRECTED", ecc_flips, (ecc_flips == 0) ? 0 : 65535);
    expect_register(REG_ECC_UNCORRECTABLE, "ECC_UNCORRECTABLE", 0, 0);
    // Units of one event may report in one tick, which counts once
    if (case_truncations < 0) fail("no truncation count in case.json");
    else if (case_reports >= 0 && case_report_events >= 0) begin
      if (register_fault == "reports") begin
        note("planted fault: one truncation report more expected");
        case_reports++;
        case_report_events++;
      end
      note($sformatf("TRUNCATIONS expected %0d to %0d, one per reporting unit and event, the model drops %0d items",
                     case_report_events * (source.pass_number + 1), case_reports * (source.pass_number + 1),
                     case_truncations * (source.pass_number + 1)));
      expect_register(REG_TRUNCATIONS, "TRUNCATIONS", case_report_events * (source.pass_number + 1),
                      case_reports * (source.pass_number + 1));
    end else expect_register(REG_TRUNCATIONS, "TRUNCATIONS", (case_truncations > 0) ? 1 : 0,
                             case_truncations * (source.pass_number + 1));
    check_latency_register();
    corrections_without_traffic();
    check_status_register();
    spi.read_checked(REG_STATUS, value);
    if (value[15:4] != 0 || value[1] != 1'b0)
      fail($sformatf("STATUS reads %04h on the bunch clock", value));
    else pass();

    // Lane errors from a clear, one per refused frame, and a clear of EVENT_COUNT
    write_start = $realtime;
    spi.write_checked(REG_LANE_ERRORS, 16'h0000);
    #(6 * FRAME_NS);
    start = $realtime;
    spi.read_checked(REG_LANE_ERRORS, value);
    frames_between(write_start + 1975.0, start + 1225.0, low, high, refused_low, refused_high);
    if (register_fault == "count") begin
      note("planted fault: lane errors expected per event");
      refused_low = low;
      refused_high = high;
    end
    if (int'(value) < refused_low || int'(value) > refused_high)
      fail($sformatf("LANE_ERRORS reads %0d after a clear, refused frames %0d to %0d", value,
                     refused_low, refused_high));
    else pass();

    write_start = $realtime;
    spi.write_checked(REG_EVENT_COUNT, 16'h1234);
    #(4 * FRAME_NS);
    start = $realtime;
    spi.read_checked(REG_EVENT_COUNT, value);
    frames_between(write_start + 1975.0, start + 1225.0, low, high, unused, unused);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("EVENT_COUNT reads %0d after a clear, events %0d to %0d", value, low, high));
    else pass();

    // Configuration registers: value in use, masks, and read-only and undefined addresses
    spi.read_checked(REG_PHASE_OFFSET, offset_in_use);
    if (offset_in_use != ((phase_offset >= 0) ? phase_offset : 5))
      fail($sformatf("PHASE_OFFSET reads %0d", offset_in_use));
    else pass();
    if (register_fault == "mask") note("planted fault: register masks not applied");
    foreach (config_registers[i]) begin
      config_register_t entry = config_registers[i];
      logic [15:0] expected = (entry.address == REG_HOLDOFF) ? 16'(holdoff)
                            : (entry.address == REG_CONTROL) ? 16'(control_final)
                            : entry.reset_value;
      logic [15:0] mask = (register_fault == "mask") ? 16'hFFFF : entry.mask;
      spi.read_checked(entry.address, value);
      if (value != expected) fail($sformatf("%s reads %04h, expected %04h", entry.name, value,
                                            expected));
      else pass();
      spi.write_checked(entry.address, 16'hFFFF);
      spi.read_checked(entry.address, value);
      if (value != mask) fail($sformatf("%s reads %04h after writing FFFF", entry.name, value));
      else pass();
      spi.write_checked(entry.address, expected);
    end

    if (register_fault == "range") note("planted fault: PHASE_OFFSET 8 expected to be taken");
    foreach (illegal_offsets[i]) begin
      logic [15:0] written = illegal_offsets[i];
      spi.write_checked(REG_PHASE_OFFSET, written);
      spi.read_checked(REG_PHASE_OFFSET, value);
      if (value != ((register_fault == "range" && written == 16'd8) ? 16'd8 : offset_in_use))
        fail($sformatf("PHASE_OFFSET reads %0d after a write of %04h", value, written));
      else pass();
    end
    spi.write_checked(REG_PHASE_OFFSET, (offset_in_use == 16'd6) ? 16'd7 : 16'd6);
    spi.read_checked(REG_PHASE_OFFSET, value);
    if (value != ((offset_in_use == 16'd6) ? 16'd7 : 16'd6))
      fail($sformatf("PHASE_OFFSET reads %0d after a legal write", value));
    else pass();
    spi.write_checked(REG_PHASE_OFFSET, offset_in_use);

    spi.write_checked(REG_ID, 16'h0000);
    spi.write_checked(16'h00F0, 16'hFFFF);
    expect_register(REG_ID, "ID after a write", 16'h7E58, 16'h7E58);
    spi.read_checked(REG_CONTROL, value);
    if (value != 16'(control_final)) fail($sformatf("CONTROL reads %04h after a write of 00F0", value));
    else pass();
  endtask

  `include "tb_spy.svh"
