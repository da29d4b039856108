// Port B sequencer of the 40 tables, shared by SPI table access and the scrubber.
module table_port
  import extender_pkg::*;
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

  typedef enum logic [2:0] {IDLE, SPI_WRITE, READ, HOLD, CHECK, WRITE_BACK, GATHER} port_state_t;

  // TABLE GEOMETRY
  function automatic logic [7:0] last_word(logic [5:0] table_index);
    if (table_index < 6'd12)      return 8'd127;
    else if (table_index < 6'd24) return 8'd255;
    else                          return 8'd15;
  endfunction

  function automatic logic [N_TABLES-1:0] table_select(logic [5:0] table_index);
    logic [N_TABLES-1:0] one_hot;
    for (int i = 0; i < N_TABLES; i++) one_hot[i] = table_index == 6'(i);
    return one_hot;
  endfunction

  // PROTECTED STATE
  typedef struct packed {
    logic [N_TABLES-1:0] enable;          // port B enables of this tick
    logic        write;                   // port B write of this tick
    port_state_t state;
    logic        scrub_op;                // current read belongs to the scrubber
    logic [5:0]  op_table;                // table of the current access
    logic        op_valid;                // access names an existing word
    logic [5:0]  scrub_table;
    logic [7:0]  scrub_word;
    logic [7:0]  address;                 // word of the current access
    logic [17:0] code;                    // codeword to write
    logic [16:0] elapsed;                 // ticks since the last scrub, plus one
    logic [17:0] held;                    // codeword as read
  } port_t;

  localparam int PORT_W = $bits(port_t);

  port_t now, next;
  logic [PORT_W-1:0] now_q;
  logic [PORT_W-1:0] now_copy [3];

  assign now = port_t'(now_q);

  // The elapsed count sits just above the held word, so this reset value sets
  // it to 1 and clears the rest of the state.
  tmr_reg #(.WIDTH(PORT_W), .RESET_VALUE(PORT_W'(1) << 18), .ALWAYS_LOAD(1'b1)) port_state (
    .clk, .rst, .load(1'b1), .d(next), .q(now_q), .q_copy(now_copy));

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

  // CODE
  logic [TABLE_W-1:0] spi_code, corrected_code;
  logic [11:0]        held_data;
  logic               single_error, double_error;
  logic [4:0]         syndrome;
  logic               correctable;

  secded_enc #(.K(12)) encoder (.code(spi_code), .data(request_data));

  secded_dec #(.K(12)) decoder (
    .code(now.held), .data(held_data), .corrected_code, .single_error, .double_error, .syndrome);

  // A parity error whose syndrome points past the word is three or more flips.
  assign correctable = single_error && int'(syndrome) < TABLE_W;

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
  logic [TABLE_W-1:0]               gathered;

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

  // SEQUENCE
  // An SPI access is taken only in IDLE, so it never falls between the read
  // and the write-back of a scrub.
  // The request and the scrub-due compare arrive late, so the next state of
  // each outcome of IDLE is built without them and they pick one at the end.
  // The timer is kept as elapsed ticks plus one, which leaves the compare
  // without an increment in front of it.
  port_t stay_next, access_next, scrub_next;
  logic  idle, scrub_due, scrub_last;

  assign idle       = now.state == IDLE;
  assign scrub_due  = now.elapsed >= {1'b0, scrub_interval};
  assign scrub_last = now.scrub_word == last_word(now.scrub_table);

  // every state but a taken IDLE
  always_comb begin
    stay_next           = now;
    request_done        = 1'b0;
    request_read_data   = '0;
    scrub_corrected     = 1'b0;
    scrub_uncorrectable = 1'b0;

    if (!now.elapsed[16]) stay_next.elapsed = now.elapsed + 17'd1;

    case (now.state)
      IDLE: ;
      SPI_WRITE: begin
        request_done    = 1'b1;
        stay_next.state = IDLE;
      end
      READ:
        stay_next.state = GATHER;
      GATHER:
        stay_next.state = HOLD;
      HOLD: begin
        stay_next.held  = gathered;
        stay_next.state = CHECK;
      end
      CHECK:
        if (!now.scrub_op) begin
          request_done      = 1'b1;
          request_read_data = now.op_valid ? held_data : '0;
          stay_next.state   = IDLE;
        end else begin
          scrub_corrected     = correctable;
          scrub_uncorrectable = double_error || (single_error && !correctable);
          stay_next.code      = corrected_code;
          if (correctable) stay_next.state = WRITE_BACK;
          else             stay_next.state = IDLE;
        end
      WRITE_BACK:
        stay_next.state = IDLE;
      default:
        stay_next.state = IDLE;
    endcase

    // step to the next word after every finished scrub
    if (now.scrub_op && (now.state == WRITE_BACK || now.state == CHECK && !correctable)) begin
      stay_next.scrub_word = scrub_last ? 8'd0 : now.scrub_word + 8'd1;
      if (scrub_last) stay_next.scrub_table = (now.scrub_table == 6'(N_TABLES - 1)) ? 6'd0 : now.scrub_table + 6'd1;
    end

  end

  // SPI access taken
  always_comb begin
    access_next          = stay_next;
    if (request_write) access_next.state = SPI_WRITE;
    else               access_next.state = READ;
    access_next.address  = request_address;
    access_next.code     = spi_code;
    access_next.scrub_op = 1'b0;
    access_next.op_table = spi_table;
    access_next.op_valid = spi_valid;
  end

  // scrub read taken
  always_comb begin
    scrub_next          = stay_next;
    scrub_next.state    = READ;
    scrub_next.address  = now.scrub_word;
    scrub_next.scrub_op = 1'b1;
    scrub_next.op_table = now.scrub_table;
    scrub_next.op_valid = 1'b1;
    scrub_next.elapsed  = 17'd1;
  end

  // PORT B OF THE NEXT TICK
  // An SPI write takes its mask from the request of the IDLE tick. The
  // request fields are held until the command is done, so the mask is the
  // one that the write tick itself would give.
  logic [N_TABLES-1:0] access_enable, scrub_enable, write_back_select;

  assign access_enable     = !spi_valid ? '0 : request_write ? spi_mask : table_select(spi_table);
  assign scrub_enable      = table_select(now.scrub_table);
  assign write_back_select = (now.state == CHECK && now.scrub_op) ? table_select(now.op_table) : '0;

  always_comb begin
    if (idle && request)        next = access_next;
    else if (idle && scrub_due) next = scrub_next;
    else                        next = stay_next;

    if (!idle)          next.enable = correctable ? write_back_select : '0;
    else if (request)   next.enable = access_enable;
    else if (scrub_due) next.enable = scrub_enable;
    else                next.enable = '0;
    next.write = idle ? request && request_write : correctable && now.state == CHECK && now.scrub_op;
  end

endmodule
