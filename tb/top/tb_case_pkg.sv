// Case vectors and the log of events sent on the input lanes.
`timescale 1ns/1fs
package tb_case_pkg;
  import tb_codec_pkg::*;
  import tb_report_pkg::*;

  localparam int LANES_IN  = 24;
  localparam int LANES_OUT = 8;

  int events = 0;
  frame_t in_frame [$];                            // event * 24 + lane
  bit     in_flag  [$];
  frame_t out_frame [$];                           // event * 8 + lane

  // SENT EVENT LOG
  typedef struct {
    int  serial;
    int  pass;                                     // replay number, 0 for the first
    int  event_index;                              // -1 for a filler frame
    int  bx;
    bit  orbit;
    real stub_time;                                // first stub bit of lane 0 on the pin
  } sent_t;

  sent_t sent [$];

  // FILE PARSING
  function automatic bit parse_hex(string text, output frame_t value);
    if (text.len() != 2 * FRAME_BYTES) return 0;
    for (int i = 0; i < text.len(); i++)
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") ||
            (text[i] >= "A" && text[i] <= "F"))) return 0;
    return $sscanf(text, "%h", value) == 1;
  endfunction

  function automatic void split(string line, ref string tokens [$]);
    string token = "";
    tokens.delete();
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (token.len() > 0) tokens.push_back(token);
        token = "";
      end else token = {token, string'(line[i])};
    end
    if (token.len() > 0) tokens.push_back(token);
  endfunction

  function automatic bit parse_number(string text, output int value);
    if (text.len() == 0 || text.len() > 6) return 0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] < "0" || text[i] > "9") return 0;
    value = text.atoi();
    return 1;
  endfunction

  function automatic int load_frames_in(string path);
    int handle, number, lane, flag, errors = 0, line_number = 0;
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
      if (tokens.size() != 4 || !parse_number(tokens[0], number) ||
          !parse_number(tokens[1], lane) || !parse_number(tokens[2], flag) ||
          !parse_hex(tokens[3], frame) || flag > 1 ||
          number != in_frame.size() / LANES_IN || lane != in_frame.size() % LANES_IN) begin
        fail($sformatf("%s:%0d: unparsed line: %s", path, line_number, line));
        errors++;
        continue;
      end
      in_frame.push_back(frame);
      in_flag.push_back(flag[0]);
    end
    $fclose(handle);
    if (in_frame.size() == 0 || in_frame.size() % LANES_IN != 0) begin
      fail($sformatf("%s: %0d frames is not a whole number of events", path, in_frame.size()));
      errors++;
    end
    events = in_frame.size() / LANES_IN;
    return errors;
  endfunction

  function automatic int load_frames_out(string path);
    int handle, number, lane, errors = 0, line_number = 0;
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
      if (tokens.size() != 3 || !parse_number(tokens[0], number) ||
          !parse_number(tokens[1], lane) || !parse_hex(tokens[2], frame) ||
          number != out_frame.size() / LANES_OUT || lane != out_frame.size() % LANES_OUT) begin
        fail($sformatf("%s:%0d: unparsed line: %s", path, line_number, line));
        errors++;
        continue;
      end
      out_frame.push_back(frame);
    end
    $fclose(handle);
    if (out_frame.size() != events * LANES_OUT) begin
      fail($sformatf("%s: %0d frames for %0d events", path, out_frame.size(), events));
      errors++;
    end
    return errors;
  endfunction

  function automatic int load_case(string directory, bit with_outputs);
    int errors = load_frames_in({directory, "/frames_in.txt"});
    if (with_outputs) errors += load_frames_out({directory, "/frames_out.txt"});
    if (errors == 0) note($sformatf("case %s: %0d events", directory, events));
    return errors;
  endfunction

  function automatic int event_bx(int event_index);
    return int'(field_bx(in_frame[event_index * LANES_IN]));
  endfunction

  // MORE EVENTS AND EXPECTATIONS
  // Events of a second case, appended to the loaded one
  function automatic int append_case(string directory);
    frame_t in_saved [$] = in_frame;
    bit     flag_saved [$] = in_flag;
    frame_t out_saved [$] = out_frame;
    int     saved_events = events;
    int     errors;
    in_frame.delete();
    in_flag.delete();
    out_frame.delete();
    errors = load_case(directory, 1'b1);
    in_frame = {in_saved, in_frame};
    in_flag = {flag_saved, in_flag};
    out_frame = {out_saved, out_frame};
    events += saved_events;
    return errors;
  endfunction

  // Output frames of the case without the input lanes that the variant names
  frame_t variant_frame [string][$];

  function automatic int load_variant(string directory, string name);
    frame_t saved [$] = out_frame;
    int     errors;
    out_frame.delete();
    errors = load_frames_out({directory, "/frames_out_without_", name, ".txt"});
    variant_frame[name] = out_frame;
    out_frame = saved;
    return errors;
  endfunction

  // BX SHIFT
  // A case event sent at another BX. Every header BX moves by the same amount, the orbit marker
  // follows it and a bad CRC stays bad, so the model's output moves only in its BX and orbit.
  function automatic frame_t input_at(int event_index, int lane, int bx);
    frame_t frame = in_frame[event_index * LANES_IN + lane];
    frame_t moved = frame;
    int     field = (int'(field_bx(frame)) - event_bx(event_index) + bx + ORBIT_BX) % ORBIT_BX;
    moved[FRAME_BYTES*8-1 -: 12] = field[11:0];
    moved[FRAME_BYTES*8-13] = (field < BX_PER_EVENT);
    moved[144 +: 8] = frame[144 +: 8] ^ frame_crc(frame) ^ frame_crc(moved);
    return moved;
  endfunction

  function automatic frame_t output_at(frame_t frame, int bx);
    frame_t moved = frame;
    moved[FRAME_BYTES*8-1 -: 12] = bx[11:0];
    moved[FRAME_BYTES*8-13] = (bx < BX_PER_EVENT);
    return moved;
  endfunction

  // Latest sent frame with this BX that left before the given time.
  function automatic int find_sent(int bx, real limit);
    for (int i = sent.size() - 1; i >= 0; i--)
      if (sent[i].bx == bx && sent[i].stub_time < limit) return i;
    return -1;
  endfunction

endpackage
