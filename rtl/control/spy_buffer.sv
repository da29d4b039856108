// Spy buffer, a copy of the input and output frames of one event for the host.
module spy_buffer
  import extender_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // HOST
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] trigger,                        // SPY_TRIGGER, bits 14:12 are 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        arm,
  output logic [15:0] status,
  output logic [11:0] event_bx,
  input  logic        read_request,
  input  logic [8:0]  read_address,
  output logic        read_done,
  output logic [11:0] read_word,

  // SCHEDULE
  input  sched_t      router_sched_a,
  input  sched_t      router_sched_b,
  input  sched_t      router_sched_c,
  input  sched_t      frame_sched_a,
  input  sched_t      frame_sched_b,
  input  sched_t      frame_sched_c,
  input  logic [11:0] router_bx,

  // INPUT SIDE
  input  logic [41:0] mailbox_status [N_LANES_IN],   // {crc_ok, code_ok, header}
  // Only the stub bits of the router's layer codewords are copied.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [49:0] layer_code [4],
  /* verilator lint_on UNUSEDSIGNAL */

  // OUTPUT SIDE
  input  logic        fb_we,
  input  logic [3:0]  fb_waddr,
  input  logic [23:0] fb_wdata [8],
  input  logic [63:0] fb_crc [2],
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] fb_fields [2]                   // receive time not copied
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int COLUMNS    = 6;
  localparam int UNITS      = 3 * COLUMNS;            // 12-bit words per row
  localparam int ROWS       = 64;
  localparam int INPUT_LAST = 25;                     // last count of INPUT
  localparam int OUTPUT_ROW = 32;

  typedef enum logic [2:0] {IDLE, ARMED, INPUT, WAIT, OUTPUT, DONE} capture_state_t;

  // SCHEDULE VOTE
  // Valid is not needed, the router opens windows for valid events only.
  /* verilator lint_off UNUSEDSIGNAL */
  sched_t router, frame;
  /* verilator lint_on UNUSEDSIGNAL */

  tmr_vote #(.WIDTH($bits(sched_t))) router_vote (
    .in_a(router_sched_a), .in_b(router_sched_b), .in_c(router_sched_c), .out(router));
  tmr_vote #(.WIDTH($bits(sched_t))) frame_vote (
    .in_a(frame_sched_a), .in_b(frame_sched_b), .in_c(frame_sched_c), .out(frame));

  // TRIGGER
  // The event with BX b holds crossing x when (x - b) mod 3564 is below 20.
  // The verdict is registered and taken in tick 1 of the router window, when
  // router_bx and the event number still name the event, because the compare
  // and the capture state do not fit in one tick with the register file.
  logic [12:0] distance;
  logic        bx_hit, take;
  logic [2:0]  verdict_q;               // {started, selected, armed before the start}
  logic [2:0]  verdict_copy [3];

  assign distance = (trigger[11:0] < router_bx) ? 13'd3564 + {1'b0, trigger[11:0]} - {1'b0, router_bx}
                                                : {1'b0, trigger[11:0]} - {1'b0, router_bx};

  assign bx_hit = distance < 13'd20;

  // CAPTURE STATE
  typedef struct packed {
    capture_state_t state;
    logic           missed;
    logic [4:0]     count;                // ticks in INPUT and OUTPUT, pages in WAIT
    logic [7:0]     event_number;
    logic [11:0]    bx;
  } capture_t;

  localparam int CAPTURE_W = $bits(capture_t);

  capture_t now, next;
  logic [CAPTURE_W-1:0] now_q;

  assign now  = capture_t'(now_q);
  assign take = now.state == ARMED && &verdict_q;

  tmr_reg #(.WIDTH(3), .ALWAYS_LOAD(1'b1)) verdict (
    .clk, .rst, .load(1'b1), .d({router.start, !trigger[15] || bx_hit, now.state == ARMED && !arm}),
    .q(verdict_q), .q_copy(verdict_copy));

  always_comb begin
    next = now;
    case (now.state)
      ARMED:
        if (take) begin
          next.state        = INPUT;
          next.count        = '0;
          next.event_number = router.event_number;
          next.bx           = router_bx;
        end
      INPUT:
        if (now.count == 5'(INPUT_LAST)) begin
          next.state = WAIT;
          next.count = '0;
        end else begin
          next.count = now.count + 5'd1;
        end
      WAIT:
        if (frame.start && frame.event_number == now.event_number) begin
          next.state = OUTPUT;
          next.count = '0;
        end else if (frame.start && now.count == 5'd7) begin
          next.state  = DONE;
          next.missed = 1'b1;
        end else if (frame.start) begin
          next.count = now.count + 5'd1;
        end
      OUTPUT:
        if (now.count == 5'd8) next.state = DONE;
        else                   next.count = now.count + 5'd1;
      default: ;
    endcase

    if (arm) begin
      next.state  = ARMED;
      next.missed = 1'b0;
      next.count  = '0;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg #(.WIDTH(CAPTURE_W), .ALWAYS_LOAD(1'b1)) capture (
    .clk, .rst, .load(1'b1), .d(next), .q(now_q), .q_copy());
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb
    case (now.state)
      IDLE:    status = 16'd0;
      ARMED:   status = 16'd1;
      DONE:    status = {13'd0, now.missed, 2'd3};
      default: status = 16'd2;
    endcase

  assign event_bx = now.bx;

  // STUB BITS
  // Data bit 0 of the codeword sits at position 3 and the data fill every
  // position that is not a power of two, so the stub is bits 42 down to 3
  // without the check bits 32, 16, 8 and 4.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [35:0] stub_of(input logic [49:0] code);
    return {code[42:33], code[31:17], code[15:9], code[7:5], code[3]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // INPUT HEADERS
  // Lane 6 j + g is picked at position 4 ((g + 1) mod 6) + j, while the next
  // group reads its slots and this lane's mailbox shows its status. The 24
  // status words meet in one AND-OR tree per side of the image, each followed
  // by a register.
  logic [N_LANES_IN-1:0] pick, picked;
  logic [41:0]           side_word [2];

  always_ff @(posedge clk or posedge rst)
    if (rst)                      pick <= '0;
    else if (take)                pick <= N_LANES_IN'(1);
    else if (now.state == INPUT)  pick <= pick << 1;
    else                          pick <= '0;

  for (genvar lane = 0; lane < N_LANES_IN; lane++) begin : g_pick
    assign picked[lane] = pick[4 * ((lane % 6 + 1) % 6) + lane / 6];
  end

  always_ff @(posedge clk)
    for (int side = 0; side < 2; side++) begin
      logic [41:0] gathered;
      gathered = '0;
      for (int lane = 12 * side; lane < 12 * side + 12; lane++)
        gathered |= picked[lane] ? mailbox_status[lane] : 42'd0;
      side_word[side] <= gathered;
    end

  // WRITE STAGE
  // Columns 0 to 3 take stubs and columns 4 and 5 headers in INPUT, so the
  // two groups have their own row.
  logic [UNITS*12-1:0]   row_word, stage_word;
  logic [COLUMNS-1:0]    row_we, stage_we, write_enable;
  logic [5:0]            stub_row, header_row, output_row;
  logic [5:0]            stage_low_row, stage_high_row;
  logic                  page;
  logic [47:0]           header_in;
  logic [63:0]           page_crc;
  logic [17:0]           page_fields;            // bx, orbit, valid, count

  assign header_in   = {side_word[0][41:40] | side_word[1][41:40], 6'd0,
                        side_word[0][39:0] | side_word[1][39:0]};
  assign stub_row    = 6'(now.count - 5'd1);
  assign header_row  = (now.count >= 5'd5) ? 6'(now.count - 5'd5) : 6'(now.count + 5'd19);
  assign output_row  = (now.count < 5'd6) ? 6'(OUTPUT_ROW) + {3'd0, fb_waddr[2:0]}
                                          : 6'(OUTPUT_ROW + 6) + 6'(now.count - 5'd6);
  assign page_crc    = fb_crc[page];
  assign page_fields = fb_fields[page][31:14];

  // ROW CONTENTS
  // A row is 18 words of 12 bits, word u in bits 12 u + 11 to 12 u, so
  // column c holds words 3 c to 3 c + 2.
  logic [UNITS*12-1:0] input_word, chunk_word, header_word;
  logic                header_half;              // lanes 4 to 7

  assign header_half = now.count[0];

  for (genvar layer = 0; layer < 4; layer++) begin : g_stub
    logic [35:0] stub;

    assign stub = stub_of(layer_code[layer]);
    assign input_word[36 * layer +: 36] = {stub[11:0], stub[23:12], stub[35:24]};
  end

  assign input_word[UNITS*12-1:144] = {24'd0, header_in[11:0], header_in[23:12], header_in[35:24], header_in[47:36]};

  for (genvar lane = 0; lane < 8; lane++) begin : g_chunk
    assign chunk_word[24 * lane +: 24] = {fb_wdata[lane][11:0], fb_wdata[lane][23:12]};
  end

  assign chunk_word[UNITS*12-1:192] = '0;

  for (genvar k = 0; k < 4; k++) begin : g_header
    logic [47:0] header_out;

    assign header_out = {page_crc[8 * k + 32 * header_half +: 8], page_fields, 10'd0,
                         header_half, 2'(k), 9'd0};
    assign header_word[48 * k +: 48] = {header_out[11:0], header_out[23:12], header_out[35:24], header_out[47:36]};
  end

  assign header_word[UNITS*12-1:192] = '0;

  always_comb begin
    row_we   = '0;
    row_word = input_word;
    if (now.state == INPUT) begin
      row_we[3:0] = {4{now.count >= 5'd1 && now.count <= 5'd24}};
      row_we[5:4] = {2{now.count >= 5'd1 && now.count <= 5'd24}};
    end else if (now.state == OUTPUT && now.count < 5'd6) begin
      row_we   = {COLUMNS{fb_we}};
      row_word = chunk_word;
    end else if (now.state == OUTPUT && now.count < 5'd8) begin
      row_we   = '1;
      row_word = header_word;
    end
  end

  always_ff @(posedge clk)
    if (now.state == OUTPUT && now.count == 5'd0) page <= fb_waddr[3];

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_we <= '0;
    else     stage_we <= row_we;

  always_ff @(posedge clk) begin
    stage_word     <= row_word;
    stage_low_row  <= (now.state == INPUT) ? stub_row : output_row;
    stage_high_row <= (now.state == INPUT) ? header_row : output_row;
  end

  // Only the voted state lets a staged word into the block RAMs, so an
  // upset of the stage registers outside a capture writes nothing.
  assign write_enable = stage_we & {COLUMNS{now.state == INPUT || now.state == OUTPUT}};

  logic [5:0] write_row [COLUMNS];

  always_comb
    for (int c = 0; c < COLUMNS; c++) write_row[c] = (c < 4) ? stage_low_row : stage_high_row;

  // READ SEQUENCE
  typedef enum logic [1:0] {READ_IDLE, READ_ISSUE, READ_SELECT, READ_REPLY} read_phase_t;

  read_phase_t       phase, phase_next;
  logic [1:0]        phase_q;
  logic [5:0]        read_row;
  logic [4:0]        read_unit;
  logic              collision, read_enable;
  logic [UNITS*12-1:0] read_row_word;
  logic [35:0]         read_column [COLUMNS];

  assign phase = read_phase_t'(phase_q);

  // Row and word of a host address. The divisions by 6 and 3 are written as
  // comparisons and the products as shifts, because synthesis would build a
  // divider and place the products in multiplier blocks.
  function automatic logic [10:0] locate(input logic [8:0] address);   // {row, word}
    logic [4:0] block;
    logic [2:0] lane;
    logic [3:0] w, p;
    logic [1:0] j, s;
    logic [2:0] g;
    logic [5:0] row;
    logic [4:0] unit;
    block = address[8:4];
    w     = address[3:0];
    p     = w - 4'd4;
    j     = (block >= 5'd18) ? 2'd3 : (block >= 5'd12) ? 2'd2 : (block >= 5'd6) ? 2'd1 : 2'd0;
    g     = 3'(block - {2'd0, j, 1'b0} - {1'b0, j, 2'd0});
    s     = (p >= 4'd9) ? 2'd3 : (p >= 4'd6) ? 2'd2 : (p >= 4'd3) ? 2'd1 : 2'd0;
    lane  = 3'(block - 5'(N_LANES_IN));
    if (block < 5'(N_LANES_IN)) begin
      if (w < 4'd4) begin
        row  = {1'b0, g, j};
        unit = 5'd12 + {3'd0, w[1:0]};
      end else begin
        row  = {1'b0, g, s};
        unit = {3'd0, j} + {2'd0, j, 1'b0} + {1'b0, p} - {3'd0, s} - {2'd0, s, 1'b0};
      end
    end else if (w < 4'd4) begin
      row  = 6'(OUTPUT_ROW + 6) + {5'd0, lane[2]};
      unit = {1'b0, lane[1:0], w[1:0]};
    end else begin
      row  = 6'(OUTPUT_ROW) + {3'd0, p[3:1]};
      unit = {1'b0, lane[2:0], p[0]};
    end
    return {row, unit};
  endfunction

  always_ff @(posedge clk)
    if (phase == READ_IDLE) {read_row, read_unit} <= locate(read_address);

  // A row written in this tick is read one tick later, because a block RAM
  // read and write of one address in one tick return undefined data.
  logic [COLUMNS-1:0] meets;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_meet
    assign meets[column] = write_enable[column] && write_row[column] == read_row;
  end

  assign collision = |meets;

  assign read_enable = phase == READ_ISSUE && !collision;

  always_comb
    case (phase)
      READ_IDLE:   if (read_request) phase_next = READ_ISSUE;
                   else              phase_next = READ_IDLE;
      READ_ISSUE:  if (collision)    phase_next = READ_ISSUE;
                   else              phase_next = READ_SELECT;
      READ_SELECT: phase_next = READ_REPLY;
      default:     phase_next = READ_IDLE;
    endcase

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg #(.WIDTH(2), .ALWAYS_LOAD(1'b1)) read_sequence (
    .clk, .rst, .load(1'b1), .d(phase_next), .q(phase_q), .q_copy());
  /* verilator lint_on PINCONNECTEMPTY */

  logic [11:0] read_units [UNITS];

  always_comb
    for (int u = 0; u < UNITS; u++) read_units[u] = read_row_word[12 * u +: 12];

  always_ff @(posedge clk)
    if (phase == READ_SELECT) read_word <= read_units[read_unit];

  assign read_done = phase == READ_REPLY;

  // BLOCK RAMS
  // The columns are forced into block RAM. Each is small enough for distributed
  // RAM, which would cost logic sites.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    ram_sdp #(.WIDTH(36), .DEPTH(ROWS), .STYLE("block"), .CLEAR(1'b1)) memory (
      .clk, .we(write_enable[column]), .waddr(write_row[column]),
      .wdata(stage_word[36 * column +: 36]), .re(read_enable), .raddr(read_row), .rdata(read_column[column]));
  end

  always_comb
    for (int c = 0; c < COLUMNS; c++) read_row_word[36 * c +: 36] = read_column[c];

endmodule
