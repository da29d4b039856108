// Receive framing, header and CRC check, and the two-page frame mailbox.
// The hierarchy is kept because synthesis otherwise merged the twelve framers'
// arithmetic on the lane time with the lane timer's own increment, and placed
// the shared carry chain among the framers, half the device from the timer.
(* keep_hierarchy *)
module rx_framer
  import lane_pkg::*;
#(
  parameter int RX_DEPTH = 6   // lane ticks from the pin to the framer, see rx_lane
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        locked,
  input  logic        locked_next,     // locked in the next tick
  input  logic        dec_valid,
  input  logic [7:0]  dec_data,
  input  logic        dec_k,
  input  logic        dec_comma,       // K28.5
  input  logic        dec_error,
  input  logic        dec_early,
  input  logic        dec_valid_next,  // dec_valid in the next tick
  input  logic        dec_comma_next,  // dec_comma in the next tick, read with dec_valid_next
  input  logic [9:0]  lane_time,
  input  logic        proc_clk,
  input  logic        proc_rst,
  output logic [1:0]  mb_seq,
  output logic [13:0] mb_head,
  input  logic [3:0]  mb_raddr,
  output logic [51:0] mb_rdata,
  output logic        frame_strobe,
  output logic        error_pulse,
  output logic        comma_decoded,
  output logic        frame_good,
  output logic        frame_bad
);

  // The character position is a 5-bit LFSR, which needs no carry chain. Its first
  // 31 states are all different, and it is only compared for equality.
  function automatic logic [4:0] position_step(input logic [4:0] value);
    return {value[3:0], !(value[4] ^ value[2])};
  endfunction

  function automatic logic [4:0] position_at(input int count);
    logic [4:0] value;
    value = '0;
    for (int n = 0; n < count; n++) value = position_step(value);
    return value;
  endfunction

  logic        comma, restart, advance;
  logic        in_frame, in_frame_next;
  logic [4:0]  position, position_next;  // characters after the comma
  logic        payload, payload_next;    // position 5 or later
  logic        take_payload;             // advance && payload
  logic        take_header;              // advance && !payload
  logic        take_time;                // advance at position 5
  logic        crc_step;                 // advance except at position 4
  logic        nibble_shift;             // take_payload now or in the tick before
  logic [7:0]  crc;
  logic        code_ok;
  logic [39:0] header;
  logic [35:0] nibbles;
  logic [3:0]  low_nibble;
  logic [9:0]  rx_time;
  logic [1:0]  stub;
  // The frame count is not reset, so a lane reset leaves mb_seq still and the
  // router sees no new frame until the lane has realigned.
  /* verilator lint_off PROCASSINIT */
  logic [1:0]  sequence_count = 2'd0;
  logic [1:0]  sequence_gray = 2'd0;
  /* verilator lint_on PROCASSINIT */
  logic        write_stub_now, write_stub_later, write_stub_after;
  logic        write_status;
  logic        publish;
  logic        strobe_late;
  logic        code_error, framing_error;
  logic        crc_ok;

  assign comma   = dec_valid && dec_comma;
  assign restart = locked && comma;
  assign crc_ok  = crc == header[7:0];

  // FRAME STEP ONE TICK AHEAD
  // The advance and the data enables are registered from the next-tick values of
  // their inputs. In the image the framer spreads from its lane columns towards the
  // router, and the enables taken from the position in the same tick crossed that
  // span three times on their way to the nibble and header registers.
  logic advance_next, take_payload_next;

  always_comb begin
    if (!locked)                                       in_frame_next = 1'b0;
    else if (comma)                                    in_frame_next = 1'b1;
    else if (dec_valid && position == position_at(23)) in_frame_next = 1'b0;
    else                                               in_frame_next = in_frame;

    position_next = position;
    payload_next  = payload;
    if (restart) begin
      position_next = position_at(0);
      payload_next  = 1'b0;
    end else if (advance) begin
      position_next = position_step(position);
      if (position == position_at(4)) payload_next = 1'b1;
    end
  end

  assign advance_next = locked_next && dec_valid_next && !dec_comma_next && in_frame_next
                        && position_next != position_at(23);
  assign take_payload_next = advance_next && payload_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      advance      <= 1'b0;
      take_payload <= 1'b0;
      take_header  <= 1'b0;
      take_time    <= 1'b0;
      crc_step     <= 1'b0;
      nibble_shift <= 1'b0;
    end else begin
      advance      <= advance_next;
      take_payload <= take_payload_next;
      take_header  <= advance_next && !payload_next;
      take_time    <= advance_next && position_next == position_at(5);
      crc_step     <= advance_next && position_next != position_at(4);
      nibble_shift <= take_payload_next || take_payload;
    end

  // FRAME CONTROL
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_frame         <= 1'b0;
      write_stub_now   <= 1'b0;
      write_stub_later <= 1'b0;
      write_stub_after <= 1'b0;
      write_status     <= 1'b0;
      publish          <= 1'b0;
      code_error       <= 1'b0;
      framing_error    <= 1'b0;
    end else begin
      in_frame         <= in_frame_next;
      write_stub_now   <= advance && (position == position_at(9) || position == position_at(18));
      write_stub_later <= advance && (position == position_at(13) || position == position_at(22));
      write_stub_after <= write_stub_later;
      write_status     <= advance && position == position_at(22);
      publish          <= write_status;
      code_error       <= advance && (dec_error || dec_k);
      framing_error    <= locked && dec_valid && in_frame && (comma ^ (position == position_at(23)));
    end

  // FRAME DATA
  // These registers are reloaded after every comma before they are used, so they
  // carry no reset.
  always_ff @(posedge clk) begin
    position <= position_next;
    payload  <= payload_next;

    if (restart) begin
      crc     <= '0;
      code_ok <= 1'b1;
      stub    <= '0;
    end else begin
      if (advance && (dec_error || dec_k)) code_ok <= 1'b0;
      if (crc_step)                        crc     <= crc8_byte(crc, dec_data);
      if (write_stub_now || write_stub_after) stub <= stub + 2'd1;
    end

    if (take_header) header <= {header[31:0], dec_data};
    if (take_time)   rx_time <= lane_time - 10'(RX_DEPTH) - {9'd0, dec_early};
    if (take_payload) low_nibble <= dec_data[3:0];
    if (nibble_shift) nibbles <= {nibbles[31:0], take_payload ? dec_data[7:4] : low_nibble};
  end

  // MAILBOX
  // Stubs and the low part of the status word share a 16 x 36 distributed RAM. The
  // upper 16 bits are zero in a stub word, so the status word keeps them in flip-flops.
  logic        we;
  logic [3:0]  waddr;
  logic [35:0] wdata, low_rdata;
  logic [15:0] status_high_even, status_high_odd;

  assign we    = write_stub_now || write_stub_after || write_status;
  assign waddr = {sequence_count[0], write_status ? 3'd4 : {1'b0, stub}};
  assign wdata = write_status ? {header[25:0], rx_time} : nibbles;

  ram_lut #(.WIDTH(36), .DEPTH(16)) mailbox (
    .wclk(clk), .we, .waddr, .wdata, .raddr(mb_raddr), .rdata(low_rdata));

  always_ff @(posedge clk)
    if (write_status) begin
      if (sequence_count[0]) status_high_odd  <= {crc_ok, code_ok, header[39:26]};
      else                   status_high_even <= {crc_ok, code_ok, header[39:26]};
    end

  assign mb_rdata = {mb_raddr[2:0] != 3'd4 ? 16'd0 : mb_raddr[3] ? status_high_odd : status_high_even,
                      low_rdata};

  always_ff @(posedge clk or posedge rst)
    if (rst)               mb_head <= '0;
    else if (write_status) mb_head <= {header[27], crc_ok && code_ok, header[39:28]};

  always_ff @(posedge clk)
    if (publish) begin
      sequence_count <= sequence_count + 2'd1;
      sequence_gray  <= (sequence_count + 2'd1) ^ ((sequence_count + 2'd1) >> 1);
    end

  // SEQUENCE CROSSING
  logic [1:0] gray_meta;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      gray_meta <= '0;
      mb_seq    <= '0;
    end else begin
      gray_meta <= sequence_gray;
      mb_seq    <= gray_meta;
    end

  // STROBE AND ERRORS
  // A comma whose first bit came one tick later is delayed one tick, so the strobe
  // keeps a fixed distance from the pin whatever the word phase.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      strobe_late   <= 1'b0;
      frame_strobe  <= 1'b0;
      error_pulse   <= 1'b0;
      comma_decoded <= 1'b0;
      frame_good    <= 1'b0;
      frame_bad     <= 1'b0;
    end else begin
      strobe_late   <= restart && !dec_early;
      frame_strobe  <= (restart && dec_early) || strobe_late;
      error_pulse   <= locked && (code_error || framing_error || (write_status && !crc_ok));
      comma_decoded <= comma;
      frame_good    <= write_status && code_ok;
      frame_bad     <= (write_status && !code_ok) || framing_error;
    end

endmodule
