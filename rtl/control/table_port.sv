// Port B sequencer of the 40 tables, shared by SPI table access and the scrubber.
module table_port
  import extender_pkg::*;
  import control_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [15:0]                       scrub_interval,

  // SPI table access
  input  logic                              request,
  input  logic                              request_write,
  input  logic [2:0]                        request_kind,
  input  logic [3:0]                        request_copy,
  input  logic [7:0]                        request_address,
  input  logic [11:0]                       request_data,
  output logic                              request_done,
  output logic [11:0]                       request_read_data,

  // port B of every table
  output logic [N_TABLES-1:0]               tb_en,
  output logic                              tb_we,
  output logic [9:0]                        tb_addr,
  output logic [TABLE_W-1:0]                tb_wdata,
  input  logic [N_TABLES-1:0][TABLE_W-1:0]  tb_rdata,

  output logic                              scrub_corrected,
  output logic                              scrub_uncorrectable
);

  // SPI TARGET
  logic [5:0]          spi_table;
  logic                spi_valid;
  logic [N_TABLES-1:0] spi_mask;

  always_comb begin
    spi_table = '0;
    spi_valid = 1'b0;
    spi_mask  = '0;
    case (request_kind)
      3'd1: begin
        spi_table = 6'(request_copy);
        spi_valid = request_address < 8'd128 && (request_write || request_copy < 4'd12);
        spi_mask  = 40'h00_0000_0FFF;
      end
      3'd2: begin
        spi_table = 6'd12 + 6'(request_copy);
        spi_valid = request_write || request_copy < 4'd12;
        spi_mask  = 40'h00_00FF_F000;
      end
      3'd3: begin
        spi_table = 6'd24 + 6'(request_copy);
        spi_valid = request_address < 8'd16 && (request_write || request_copy < 4'd8);
        spi_mask  = 40'h00_FF00_0000;
      end
      3'd4: begin
        spi_table = 6'd32 + 6'(request_copy);
        spi_valid = request_address < 8'd16 && (request_write || request_copy < 4'd8);
        spi_mask  = 40'hFF_0000_0000;
      end
      default: ;
    endcase
  end

  // An SPI write takes its mask from the request of the IDLE tick. The
  // request fields are held until the command is done, so the mask is the
  // one that the write tick itself would give.
  logic [TABLE_W-1:0]  spi_code;
  logic [N_TABLES-1:0] spi_enable;

  secded_enc #(.K(12)) encoder (.code(spi_code), .data(request_data));

  assign spi_enable = !spi_valid ? '0 : request_write ? spi_mask : table_select(spi_table);

  // PROTECTED STATE
  // Each copy steps from its own vote, so the region rule places the whole
  // step in the copy's band and only the voter inputs cross between bands.
  // The port's outputs come from the vote of copy a.
  logic [TABLE_PORT_W-1:0]   state_a, state_b, state_c, voted_a;
  logic [TABLE_W-1:0]        gathered;

  // The testbenches and the proof read the rest of the vote.
  /* verilator lint_off UNUSEDSIGNAL */
  table_port_t               now;
  /* verilator lint_on UNUSEDSIGNAL */

  table_port_copy copy_a (
    .clk, .rst, .scrub_interval, .request, .request_write, .request_address,
    .request_table(spi_table), .request_valid(spi_valid), .request_code(spi_code), .request_enable(spi_enable),
    .gathered, .peer_1(state_b), .peer_2(state_c), .q(state_a), .voted(voted_a));

  /* verilator lint_off PINCONNECTEMPTY */
  table_port_copy copy_b (
    .clk, .rst, .scrub_interval, .request, .request_write, .request_address,
    .request_table(spi_table), .request_valid(spi_valid), .request_code(spi_code), .request_enable(spi_enable),
    .gathered, .peer_1(state_c), .peer_2(state_a), .q(state_b), .voted());

  table_port_copy copy_c (
    .clk, .rst, .scrub_interval, .request, .request_write, .request_address,
    .request_table(spi_table), .request_valid(spi_valid), .request_code(spi_code), .request_enable(spi_enable),
    .gathered, .peer_1(state_a), .peer_2(state_b), .q(state_c), .voted());
  /* verilator lint_on PINCONNECTEMPTY */

  assign now = table_port_t'(voted_a);

  // RESULTS
  // Decoded from copy a's vote outside the copies. Inside copy a, synthesis
  // merged the read word into the logic of the next codeword, eight LUTs deep.
  logic [11:0] held_data;
  logic        single_error, double_error, correctable, check;
  logic [4:0]  syndrome;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.K(12)) decoder (
    .code(now.held), .data(held_data), .corrected_code(), .single_error, .double_error, .syndrome);
  /* verilator lint_on PINCONNECTEMPTY */

  // A parity error whose syndrome points past the word is three or more flips.
  assign correctable = single_error && int'(syndrome) < TABLE_W;
  assign check       = now.state == PORT_CHECK;

  assign request_done        = now.state == PORT_SPI_WRITE || check && !now.scrub_op;
  assign request_read_data   = check && !now.scrub_op && now.op_valid ? held_data : '0;
  assign scrub_corrected     = check && now.scrub_op && correctable;
  assign scrub_uncorrectable = check && now.scrub_op && (double_error || single_error && !correctable);

  // PORT B
  // Every output comes straight from the voters of the port state, because
  // the tables are spread over the whole device. The enables and the write
  // flag are therefore decoded one tick ahead.
  assign tb_en    = now.enable;
  assign tb_we    = now.write;
  assign tb_addr  = {2'b00, now.address};
  assign tb_wdata = now.code;

  // READ GATHER
  // Every table's read word is registered on its own, cleared unless that
  // table was read, and the 40 words meet in a plain OR one tick later. The
  // read strobes are triplicated, because a strobe raised by an upset during
  // a scrub read would OR a second word into the one being checked, and the
  // scrubber could then write back a wrong codeword.
  logic [N_TABLES-1:0]              read_strobe;
  logic [N_TABLES-1:0][TABLE_W-1:0] read_word;

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg #(.WIDTH(N_TABLES), .ALWAYS_LOAD(1'b1)) read_strobes (
    .clk, .rst, .load(1'b1), .d(tb_we ? '0 : tb_en), .q(read_strobe), .q_copy());
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk)
    for (int i = 0; i < N_TABLES; i++) read_word[i] <= read_strobe[i] ? tb_rdata[i] : '0;

  always_comb begin
    gathered = '0;
    for (int i = 0; i < N_TABLES; i++) gathered |= read_word[i];
  end

endmodule
