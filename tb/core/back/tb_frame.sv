// Testbench of the frame builder against the model's output frames.
`timescale 1ns/1ps
module tb_frame;

  localparam int EVENTS = 64;
  localparam int BASE   = 10;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  // VECTORS
  int           events;
  int           count_value [EVENTS + 1];
  logic [95:0]  cand_word   [EVENTS + 1][12];
  logic [183:0] frame_word  [EVENTS + 1][8];
  int           frame_seen  [EVENTS + 1];
  logic [9:0]   rx_value    [EVENTS + 1];

  string case_dir;

  task automatic bad_vectors(input string message);
    $display("ERROR %s", message);
    $display("0 passed, 1 failed");
    $finish;
  endtask

  task automatic load_rank(input string path);
    int    file, n, position, code;
    string line, kind;
    logic [95:0] word96;
    n = -1;
    file = $fopen(path, "r");
    if (file == 0) bad_vectors({"cannot open ", path});
    while (!$feof(file)) begin
      line = "";
      code = $fgets(line, file);
      if (line.len() == 0 || line.substr(0, 0) == "#" || line == "\n") continue;
      code = $sscanf(line, "%s", kind);
      if (kind == "event") begin
        code = $sscanf(line, "%s %d", kind, n);
        if (code != 2 || n >= EVENTS) bad_vectors({"bad line: ", line});
        count_value[n] = 0;
        for (int c = 0; c < 12; c++) cand_word[n][c] = '0;
        events = n + 1;
      end else if (kind == "cand") begin
        code = $sscanf(line, "%s %d %h", kind, position, word96);
        if (code != 3 || n < 0 || position > 11) bad_vectors({"bad line: ", line});
        cand_word[n][position] = word96;
      end else if (kind == "count") begin
        code = $sscanf(line, "%s %d", kind, count_value[n]);
        if (code != 2 || n < 0) bad_vectors({"bad line: ", line});
      end else if (kind != "result" && kind != "param") begin
        bad_vectors({"unknown record: ", line});
      end
    end
    $fclose(file);
  endtask

  task automatic load_frames(input string path);
    int    file, n, lane, code;
    string line;
    logic [183:0] word;
    file = $fopen(path, "r");
    if (file == 0) bad_vectors({"cannot open ", path});
    while (!$feof(file)) begin
      line = "";
      code = $fgets(line, file);
      if (line.len() == 0 || line.substr(0, 0) == "#" || line == "\n") continue;
      code = $sscanf(line, "%d %d %h", n, lane, word);
      if (code != 3 || n >= EVENTS || lane > 7) bad_vectors({"bad line: ", line});
      frame_word[n][lane] = word;
      frame_seen[n]++;
    end
    $fclose(file);
  endtask

  // CRC REFERENCE
  function automatic logic [7:0] crc_byte(input logic [7:0] crc, input logic [7:0] data);
    crc = crc ^ data;
    for (int i = 0; i < 8; i++) crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    return crc;
  endfunction

  function automatic logic [7:0] crc_zero_bits(input logic [7:0] crc, input int bits);
    for (int i = 0; i < bits; i++) crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    return crc;
  endfunction

  // DUT
  extender_pkg::sched_t sched_a, sched_b, sched_c;
  logic [11:0]   frame_bx;
  logic          frame_orbit;
  logic          ev_we;
  logic [2:0]    ev_page;
  logic [9:0]    ev_rx_time;
  logic [95:0]   cand [12];
  logic [3:0]    cand_count;
  logic          fb_we;
  logic [3:0]    fb_waddr;
  logic [23:0]   fb_wdata [8];
  logic [63:0]   fb_crc [2];
  logic [31:0]   fb_fields [2];
  logic [1:0]    fb_seq;

  frame_builder dut (
    .clk, .rst, .sched_a, .sched_b, .sched_c, .frame_bx, .frame_orbit,
    .ev_we, .ev_page, .ev_rx_time, .cand, .cand_count,
    .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields, .fb_seq);

  always_comb begin
    sched_b = sched_a;
    sched_c = sched_a;
  end

  // PAGE WRITES
  // Chunks as the transmit sides' RAMs would hold them, chunk k of lane l at
  // bits 24 (8 k + l) and up
  logic [1151:0] written [2];
  int          writes;

  always @(posedge clk)
    if (fb_we) begin
      if (fb_waddr[2:0] > 3'd5) fail($sformatf("write to chunk %0d of page %0d", fb_waddr[2:0], fb_waddr[3]));
      else for (int l = 0; l < 8; l++) written[fb_waddr[3]][24 * (8 * fb_waddr[2:0] + l) +: 24] = fb_wdata[l];
      writes++;
    end

  // CHECKS
  int passed, failed;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) $display("FAIL %s", message);
  endtask

  function automatic logic [1:0] binary_of(input logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  task automatic check_page(input int n, input logic expect_valid);
    logic [1:0]   before_seq;
    logic [1151:0] other_written;
    logic [63:0]  other_crc;
    logic [31:0]  other_fields;
    logic         page;
    logic [143:0] lane_payload;
    logic [39:0]  header;
    logic [7:0]   payload_crc, whole_crc, composed_crc;
    int           count, errors, before_writes;

    logic [1:0]   before_binary;
    before_seq = fb_seq;
    before_binary = binary_of(before_seq);
    page = before_binary[0];
    other_written = written[!page];
    other_crc = fb_crc[!page];
    other_fields = fb_fields[!page];
    before_writes = writes;
    @(posedge clk);
    #1;
    sched_a.start = 1'b0;
    errors = 0;
    if (binary_of(fb_seq) != before_binary + 2'd1) begin
      fail($sformatf("event %0d: sequence %b after %b", n, fb_seq, before_seq));
      errors++;
    end

    count = expect_valid ? count_value[n] : 0;
    if (fb_fields[page] !== {frame_word[n][0][183:170], 4'(count), rx_value[n], 4'b0000}
        && expect_valid) begin
      fail($sformatf("event %0d: fields %08h", n, fb_fields[page]));
      errors++;
    end
    if (!expect_valid && fb_fields[page][18:14] !== 5'b00000) begin
      fail($sformatf("invalid event: fields %08h", fb_fields[page]));
      errors++;
    end

    // The payload follows in six chunks and the CRC with the last of them
    repeat (6) @(posedge clk);
    #1;
    if (writes != before_writes + 6) begin
      fail($sformatf("event %0d: %0d page writes, expected 6", n, writes - before_writes));
      errors++;
    end
    if (written[!page] !== other_written || fb_crc[!page] !== other_crc
        || fb_fields[!page] !== other_fields) begin
      fail($sformatf("event %0d: the page not being loaded changed", n));
      errors++;
    end

    for (int lane = 0; lane < 8; lane++) begin
      for (int k = 0; k < 6; k++)
        lane_payload[143 - 24 * k -: 24] = written[page][24 * (8 * k + lane) +: 24];
      if (expect_valid && lane_payload !== frame_word[n][lane][143:0]) begin
        fail($sformatf("event %0d lane %0d: payload %036h, expected %036h",
                       n, lane, lane_payload, frame_word[n][lane][143:0]));
        errors++;
      end
      if (!expect_valid && lane_payload !== '0) begin
        fail($sformatf("invalid event lane %0d: payload not zero", lane));
        errors++;
      end

      payload_crc = '0;
      for (int b = 17; b >= 0; b--) payload_crc = crc_byte(payload_crc, lane_payload[8 * b +: 8]);
      if (fb_crc[page][8 * lane +: 8] !== payload_crc) begin
        fail($sformatf("event %0d lane %0d: payload CRC %02h, expected %02h",
                       n, lane, fb_crc[page][8 * lane +: 8], payload_crc));
        errors++;
      end

      // Transmit-side composition with the header bytes 1 to 4
      header = frame_word[n][lane][183:144];
      whole_crc = '0;
      for (int b = 4; b >= 1; b--) whole_crc = crc_byte(whole_crc, header[8 * b +: 8]);
      composed_crc = crc_zero_bits(whole_crc, 144) ^ fb_crc[page][8 * lane +: 8];
      for (int b = 17; b >= 0; b--) whole_crc = crc_byte(whole_crc, lane_payload[8 * b +: 8]);
      if (composed_crc !== whole_crc) begin
        fail($sformatf("event %0d lane %0d: composed CRC %02h, frame CRC %02h",
                       n, lane, composed_crc, whole_crc));
        errors++;
      end
    end
    if (errors == 0) passed++;
  endtask

  // SCHEDULE
  // Inputs change on the falling edge, so both simulators see them settled
  task automatic drive_event(input int n, input logic valid);
    logic [39:0] header;
    header = frame_word[n][0][183:144];
    rx_value[n] = 10'($urandom);
    @(negedge clk);
    ev_we      = 1'b1;
    ev_page    = 3'(n % 8);
    ev_rx_time = rx_value[n];
    @(negedge clk);
    ev_we = 1'b0;
    repeat (20) @(negedge clk);

    // Slots past the count carry whatever the ranker left there
    for (int c = 0; c < 12; c++)
      cand[c] = c < count_value[n] ? cand_word[n][c] : {$urandom, $urandom, $urandom};
    cand_count  = valid ? 4'(count_value[n]) : 4'($urandom_range(1, 12));
    frame_bx    = header[39:28];
    frame_orbit = header[27];
    repeat (16) @(negedge clk);
    sched_a.start        = 1'b1;
    sched_a.valid        = valid && header[26];
    sched_a.event_number = 8'(n);
    check_page(n, valid && header[26]);
  endtask

  initial begin
    events = 0;
    passed = 0;
    failed = 0;
    writes = 0;
    sched_a = '0;
    ev_we = 1'b0;
    for (int n = 0; n <= EVENTS; n++) frame_seen[n] = 0;
    if (!$value$plusargs("case=%s", case_dir)) bad_vectors("no +case= given");
    load_rank({case_dir, "/rank.vec"});
    load_frames({case_dir, "/frames_out.txt"});
    if (events == 0) bad_vectors({"no events in ", case_dir});
    for (int n = 0; n < events; n++)
      if (frame_seen[n] != 8) bad_vectors($sformatf("event %0d has %0d frames", n, frame_seen[n]));
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    for (int n = 0; n < events; n++) drive_event(n, 1'b1);

    // Invalid event with stale candidates on the inputs
    drive_event(0, 1'b0);

    $display("%s: %0d events and one invalid event", case_dir, events);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
