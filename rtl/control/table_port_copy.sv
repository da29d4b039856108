// One copy of the table port state with its own voter and next-state logic.
(* keep_hierarchy *)
module table_port_copy
  import extender_pkg::*;
  import control_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [15:0]               scrub_interval,
  input  logic                      request,
  input  logic                      request_write,
  input  logic [7:0]                request_address,
  input  logic [5:0]                request_table,
  input  logic                      request_valid,   // access names an existing word
  input  logic [TABLE_W-1:0]        request_code,
  input  logic [N_TABLES-1:0]       request_enable,  // port B enables of the access
  input  logic [TABLE_W-1:0]        gathered,
  input  logic [TABLE_PORT_W-1:0]   peer_1,
  input  logic [TABLE_PORT_W-1:0]   peer_2,
  output logic [TABLE_PORT_W-1:0]   q,
  output logic [TABLE_PORT_W-1:0]   voted
);

  // The elapsed count sits just above the held word, so this value sets it to
  // 1 and clears the rest of the state.
  localparam logic [TABLE_PORT_W-1:0] RESET_STATE = TABLE_PORT_W'(1) << TABLE_W;

  // TABLE GEOMETRY
  function automatic logic [7:0] last_word(logic [5:0] table_index);
    if (table_index < 6'd12)      return 8'd127;
    else if (table_index < 6'd24) return 8'd255;
    else                          return 8'd15;
  endfunction

  // VOTE
  table_port_t now, next;

  assign voted = (q & peer_1) | (q & peer_2) | (peer_1 & peer_2);
  assign now   = table_port_t'(voted);

  // CODE
  logic [TABLE_W-1:0] corrected_code;
  logic               single_error;
  logic [4:0]         syndrome;
  logic               correctable;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.K(12)) decoder (
    .code(now.held), .data(), .corrected_code, .single_error, .double_error(), .syndrome);
  /* verilator lint_on PINCONNECTEMPTY */

  // A parity error whose syndrome points past the word is three or more flips.
  assign correctable = single_error && int'(syndrome) < TABLE_W;

  // SEQUENCE
  // An SPI access is taken only in IDLE, so it never falls between the read
  // and the write-back of a scrub.
  // The request and the scrub-due compare arrive late, so the next state of
  // each outcome of IDLE is built without them and they pick one at the end.
  // The timer is kept as elapsed ticks plus one, which leaves the compare
  // without an increment in front of it. It stops at 65,535, where every
  // interval is due.
  table_port_t stay_next, access_next, scrub_next;
  logic        idle, scrub_due, scrub_last;

  assign idle       = now.state == PORT_IDLE;
  assign scrub_due  = now.elapsed >= scrub_interval;
  assign scrub_last = now.scrub_word == last_word(now.scrub_table);

  // every state but a taken IDLE
  always_comb begin
    stay_next = now;

    if (now.elapsed != '1) stay_next.elapsed = now.elapsed + 16'd1;

    case (now.state)
      PORT_IDLE: ;
      PORT_SPI_WRITE:
        stay_next.state = PORT_IDLE;
      PORT_READ:
        stay_next.state = PORT_GATHER;
      PORT_GATHER:
        stay_next.state = PORT_HOLD;
      PORT_HOLD: begin
        stay_next.held  = gathered;
        stay_next.state = PORT_CHECK;
      end
      PORT_CHECK:
        if (!now.scrub_op) begin
          stay_next.state = PORT_IDLE;
        end else begin
          stay_next.code  = corrected_code;
          if (correctable) stay_next.state = PORT_WRITE_BACK;
          else             stay_next.state = PORT_IDLE;
        end
      PORT_WRITE_BACK:
        stay_next.state = PORT_IDLE;
      default:
        stay_next.state = PORT_IDLE;
    endcase

    // step to the next word after every finished scrub
    if (now.scrub_op && (now.state == PORT_WRITE_BACK || now.state == PORT_CHECK && !correctable)) begin
      stay_next.scrub_word = scrub_last ? 8'd0 : now.scrub_word + 8'd1;
      if (scrub_last) stay_next.scrub_table = (now.scrub_table == 6'(N_TABLES - 1)) ? 6'd0 : now.scrub_table + 6'd1;
    end
  end

  // SPI access taken
  always_comb begin
    access_next          = stay_next;
    if (request_write) access_next.state = PORT_SPI_WRITE;
    else               access_next.state = PORT_READ;
    access_next.address  = request_address;
    access_next.code     = request_code;
    access_next.scrub_op = 1'b0;
    access_next.op_table = request_table;
    access_next.op_valid = request_valid;
  end

  // scrub read taken
  always_comb begin
    scrub_next          = stay_next;
    scrub_next.state    = PORT_READ;
    scrub_next.address  = now.scrub_word;
    scrub_next.scrub_op = 1'b1;
    scrub_next.op_table = now.scrub_table;
    scrub_next.op_valid = 1'b1;
    scrub_next.elapsed  = 16'd1;
  end

  // PORT B OF THE NEXT TICK
  logic [N_TABLES-1:0] scrub_enable, write_back_select;

  assign scrub_enable      = table_select(now.scrub_table);
  assign write_back_select = (now.state == PORT_CHECK && now.scrub_op) ? table_select(now.op_table) : '0;

  always_comb begin
    if (idle && request)        next = access_next;
    else if (idle && scrub_due) next = scrub_next;
    else                        next = stay_next;

    if (!idle)          next.enable = correctable ? write_back_select : '0;
    else if (request)   next.enable = request_enable;
    else if (scrub_due) next.enable = scrub_enable;
    else                next.enable = '0;
    next.write = idle ? request && request_write : correctable && now.state == PORT_CHECK && now.scrub_op;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) q <= RESET_STATE;
    else     q <= next;

endmodule
