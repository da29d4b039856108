// Helpers shared by the front-end testbenches.
package front_tb_pkg;

  localparam int MAX_EVENTS = 256;

  // Extended Hamming code written from the code definition, independent of the RTL encoder.
  function automatic logic [63:0] secded_encode(input logic [63:0] data, input int k);
    logic [63:0] word;
    int n, r, d, syndrome;
    r = 0;
    while ((1 << r) < k + r + 1) r++;
    n = k + r + 1;
    word = '0;
    d = 0;
    for (int pos = 1; pos < n; pos++)
      if ((pos & (pos - 1)) != 0) begin
        word[pos] = data[d];
        d++;
      end
    syndrome = 0;
    for (int pos = 1; pos < n; pos++)
      if (word[pos]) syndrome ^= pos;
    for (int j = 0; (1 << j) < n; j++)
      if (((syndrome >> j) & 1) != 0) word[1 << j] = 1'b1;
    word[0] = ^word;
    return word;
  endfunction

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
    return value;
  endfunction

  // Frame bytes 1 to 23 are data[183:0], byte 1 first.
  function automatic logic frame_crc_ok(input logic [183:0] data);
    logic [7:0] crc;
    crc = 8'd0;
    for (int b = 1; b <= 23; b++)
      if (b != 5) crc = crc8_byte(crc, data[191 - 8 * b -: 8]);
    return crc == data[151:144];
  endfunction

  function automatic string trim(input string line);
    int last;
    last = line.len() - 1;
    while (last >= 0 && (line[last] == "\n" || line[last] == "\r" || line[last] == " "))
      last--;
    return line.substr(0, last);
  endfunction

  function automatic string first_word(input string line);
    int space;
    space = 0;
    while (space < line.len() && line[space] != " ") space++;
    return line.substr(0, space - 1);
  endfunction

  // Window set of every event from window_set.txt, all 0 when the case has no such file.
  // Returns the number of events listed, or -1 for a line out of order.
  bit window_set_of [MAX_EVENTS];

  function automatic int read_window_sets(input string directory);
    int    file, number, value, count;
    string line;
    count = 0;
    for (int n = 0; n < MAX_EVENTS; n++) window_set_of[n] = 1'b0;
    file = $fopen({directory, "/window_set.txt"}, "r");
    if (file == 0) return 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      if ($sscanf(line, "%d %d", number, value) != 2 || number != count || number >= MAX_EVENTS
          || value > 1) begin
        $fclose(file);
        return -1;
      end
      window_set_of[number] = value[0];
      count++;
    end
    $fclose(file);
    return count;
  endfunction

endpackage
