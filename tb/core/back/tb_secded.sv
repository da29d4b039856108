// Back-end SECDED decoder against every single and double error of its two widths.
`timescale 1ns/1ps
module tb_secded;

  localparam int TABLE_K = 12;
  localparam int STUB_K  = 43;
  localparam int TABLE_N = secded_pkg::codeword_width(TABLE_K);
  localparam int STUB_N  = secded_pkg::codeword_width(STUB_K);
  localparam int WORDS   = 6;                      // data words per width

  int passed = 0;
  int failed = 0;
  string plant = "";                               // planted fault in the expectation

  function automatic void check(bit ok, string message);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 10) $display("FAIL %s", message);
    end
  endfunction

  // ENCODER OF THE SPECIFICATION
  // Data bits fill the positions that are not powers of two, check bit 2^j covers the positions
  // with bit j set, and bit 0 makes the whole word even.
  function automatic logic [63:0] encode(logic [63:0] data, int k, int n);
    logic [63:0] word = '0;
    int bit_index = 0;
    int syndrome = 0;
    for (int position = 1; position < n; position++)
      if ((position & (position - 1)) != 0) begin
        word[position] = data[bit_index];
        bit_index++;
      end
    for (int position = 1; position < n; position++) if (word[position]) syndrome ^= position;
    for (int j = 0; (1 << j) < n; j++) if (syndrome[j]) word[1 << j] = 1'b1;
    word[0] = ^word;
    return word;
  endfunction

  // Data bits as read, without correction
  function automatic logic [63:0] raw_data(logic [63:0] word, int n);
    logic [63:0] data = '0;
    int bit_index = 0;
    for (int position = 1; position < n; position++)
      if ((position & (position - 1)) != 0) begin
        data[bit_index] = word[position];
        bit_index++;
      end
    return data;
  endfunction

  // DECODERS UNDER TEST
  logic [TABLE_N-1:0] table_code;
  logic [TABLE_K-1:0] table_data;
  logic               table_single, table_double;
  logic [STUB_N-1:0]  stub_code;
  logic [STUB_K-1:0]  stub_data;
  logic               stub_single, stub_double;

  back_secded #(.K(TABLE_K)) table_decoder (
    .code(table_code), .data(table_data), .single_error(table_single),
    .double_error(table_double));

  back_secded #(.K(STUB_K)) stub_decoder (
    .code(stub_code), .data(stub_data), .single_error(stub_single), .double_error(stub_double));

  // Applies one codeword and returns the decoder's outputs
  task automatic apply(int k, logic [63:0] code, output logic [63:0] data, output bit single,
                       output bit double);
    if (k == TABLE_K) table_code = code[TABLE_N-1:0];
    else stub_code = code[STUB_N-1:0];
    #1;
    data = (k == TABLE_K) ? 64'(table_data) : 64'(stub_data);
    single = (k == TABLE_K) ? table_single : stub_single;
    double = (k == TABLE_K) ? table_double : stub_double;
  endtask

  // CLEAN, SINGLE AND DOUBLE ERRORS
  // A single error is corrected and flagged. A double error is flagged as uncorrectable and not
  // as single, and its data is used as read.
  task automatic run_width(int k, int n);
    logic [63:0] data, code, flipped, out, expected;
    bit single, double;
    int doubles = 0;
    for (int w = 0; w < WORDS; w++) begin
      case (w)
        0: data = '0;
        1: data = '1;
        default: data = {$urandom, $urandom};
      endcase
      data &= (64'd1 << k) - 1;
      code = encode(data, k, n);

      apply(k, code, out, single, double);
      check(out == data && !single && !double,
            $sformatf("K %0d data %h clean: %h single %0b double %0b", k, data, out, single, double));

      for (int position = 0; position < n; position++) begin
        flipped = code ^ (64'd1 << position);
        apply(k, flipped, out, single, double);
        check(out == data && single && !double,
              $sformatf("K %0d data %h bit %0d: %h single %0b double %0b", k, data, position, out,
                        single, double));
      end

      for (int first = 0; first < n; first++)
        for (int second = first + 1; second < n; second++) begin
          flipped = code ^ (64'd1 << first) ^ (64'd1 << second);
          expected = raw_data(flipped, n);
          if (plant == "corrected") expected = data;
          apply(k, flipped, out, single, double);
          doubles++;
          check(out == expected && !single && double,
                $sformatf("K %0d data %h bits %0d and %0d: %h, expected %h, single %0b double %0b",
                          k, data, first, second, out, expected, single, double));
        end
    end
    $display("K %0d: %0d data words, %0d single and %0d double errors", k, WORDS, WORDS * n,
             doubles);
  endtask

  initial begin
    void'($value$plusargs("plant=%s", plant));
    if (plant != "") $display("planted fault: %s", plant);
    table_code = '0;
    stub_code = '0;
    run_width(TABLE_K, TABLE_N);
    run_width(STUB_K, STUB_N);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
