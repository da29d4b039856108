// Register file, counters and command execution on the processing clock.
module control_regs
  import extender_pkg::*;
  import control_pkg::*;
#(
  parameter int LANE_ERROR_W     = N_LANES_IN,
  parameter int FRAME_MISMATCH_W = 2,
  parameter int ECC_W            = 1,
  parameter int TRUNCATION_W     = 1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        board_rst,

  // hand-over from the SPI domain
  input  logic [2:0]                  request,
  input  logic                        held_write,
  input  logic [15:0]                 held_address,
  input  logic [15:0]                 held_data,
  output logic [2:0]                  acknowledge,
  output logic                        done,
  output logic [15:0]                 read_data,

  // status
  input  logic                        bx_present,
  input  logic                        use_crystal,
  input  logic                        phase_loaded,
  input  logic                        lanes_aligned,
  output logic                        error_seen,

  // counted pulses
  input  logic                        valid_event,
  input  logic                        phase_mismatch,
  input  logic [LANE_ERROR_W-1:0]     lane_error,
  input  logic [FRAME_MISMATCH_W-1:0] frame_counter_mismatch,
  input  logic [ECC_W-1:0]            ecc_corrected,
  input  logic [ECC_W-1:0]            ecc_uncorrectable,
  input  logic [TRUNCATION_W-1:0]     truncation,
  input  logic                        latency_valid,
  input  logic [9:0]                  latency,

  // configuration
  output cfg_t                        cfg,
  output logic [5:0]                  phase_offset,
  output logic [15:0]                 holdoff,
  output logic [15:0]                 scrub_interval,

  // table port sequencer
  output logic                        table_request,
  output logic                        table_write,
  output logic [2:0]                  table_kind,
  output logic [3:0]                  table_copy,
  output logic [7:0]                  table_address,
  output logic [11:0]                 table_data,
  input  logic                        table_done,
  input  logic [11:0]                 table_read_data,

  // spy buffer
  output logic [15:0]                 spy_trigger,
  output logic                        spy_arm,
  input  logic [15:0]                 spy_status,
  input  logic [11:0]                 spy_event,
  output logic                        spy_request,
  output logic [8:0]                  spy_address,
  input  logic                        spy_done,
  input  logic [11:0]                 spy_word
);

  localparam logic [15:0] IMAGE_ID = 16'h7E58;

  typedef enum logic [1:0] {IDLE, EXECUTE, FINISH} exec_state_t;

  // REQUEST CROSSING
  logic request_sync;

  sync_tmr #(.WIDTH(1)) request_crossing (
    .clk, .rst(board_rst), .in_a(request[0]), .in_b(request[1]), .in_c(request[2]),
    .q(request_sync));

  // ACKNOWLEDGE
  // Loaded from the synchronized request during a processing reset, so a
  // command lost to the reset is neither replayed nor reported as done.
  logic ack, ack_load;
  logic ack_copy [3];
  exec_state_t state;

  assign ack_load = rst || state == FINISH;

  tmr_reg #(.WIDTH(1)) ack_reg (
    .clk, .rst(board_rst), .load(ack_load), .d(request_sync), .q(ack), .q_copy(ack_copy));

  for (genvar i = 0; i < 3; i++) begin : ack_out
    assign acknowledge[i] = ack_copy[i];
  end

  // DECODE
  logic is_register, is_table, is_spy;
  logic [7:0] register_address;

  assign is_register      = held_address[15:8] == 8'h00;
  assign is_table         = held_address[15:12] >= 4'h1 && held_address[15:12] <= 4'h4;
  assign is_spy           = held_address[15:9] == 7'b0101_000 && !held_write;
  assign register_address = held_address[7:0];
  assign spy_address      = held_address[8:0];

  assign table_kind    = held_address[14:12];
  assign table_copy    = held_address[11:8];
  assign table_address = held_address[7:0];
  assign table_data    = held_data[11:0];
  assign table_write   = held_write;

  // EXECUTION STATE
  // Read data lives only until the reply of its own transaction, so it is a
  // plain register and not part of the protected state.
  logic [2:0]  exec_q, exec_d;
  logic [2:0]  exec_copy [3];
  logic [15:0] register_value;
  logic        write_strobe;

  assign {state, done} = exec_q;
  assign table_request = state == EXECUTE && is_table;
  assign spy_request   = state == EXECUTE && is_spy;
  assign write_strobe  = state == EXECUTE && is_register && held_write;

  always_comb begin
    exec_d = exec_q;
    case (state)
      IDLE:
        if (request_sync != ack) exec_d = {EXECUTE, 1'b0};
      EXECUTE:
        if (is_table ? table_done : !is_spy || spy_done) exec_d = {FINISH, 1'b0};
      default:
        exec_d = {IDLE, 1'b1};
    endcase
  end

  tmr_reg #(.WIDTH(3), .ALWAYS_LOAD(1'b1)) exec (
    .clk, .rst, .load(1'b1), .d(exec_d), .q(exec_q), .q_copy(exec_copy));

  always_ff @(posedge clk or posedge rst)
    if (rst)
      read_data <= '0;
    else if (state == EXECUTE)
      if (held_write || !(is_register || is_table || is_spy)) read_data <= '0;
      else if (is_spy)                                         read_data <= {4'd0, spy_word};
      else if (!is_table)                                      read_data <= register_value;
      else if (table_done)                                     read_data <= {4'd0, table_read_data};

  // CONFIGURATION
  // Kept through a processing reset, only the board reset restores defaults.
  logic [15:0] control_q, rinv_max_q, rinv_max_set1_q, tanl_max_q, z0_max_q;
  logic [15:0] lane_low_q, lane_high_q, offset_q, holdoff_q, scrub_q;
  logic        offset_legal;

  // A PHASE_OFFSET write outside 5 to 7 is dropped, so the register keeps the
  // offset in use. Below 5 the sequencer would load an event other than the
  // frame's own, and from 8 the page count reaches the transmit sides after
  // their pick.
  assign offset_legal = held_data >= 16'(PHASE_OFFSET_LOW) && held_data <= 16'(PHASE_OFFSET_HIGH);

  config_register #(.ADDRESS(8'h02), .MASK(16'h0001), .DEFAULT(16'h0000)) control_reg (
    .clk, .rst(board_rst), .strobe(write_strobe), .address(register_address), .data(held_data), .q(control_q));
  config_register #(.ADDRESS(8'h03), .MASK(16'h1FFF), .DEFAULT(16'd6340)) rinv_max_reg (
    .clk, .rst(board_rst), .strobe(write_strobe), .address(register_address), .data(held_data), .q(rinv_max_q));
  config_register #(.ADDRESS(8'h04), .MASK(16'h1FFF), .DEFAULT(16'd4095)) tanl_max_reg (
    .clk, .rst(board_rst), .strobe(write_strobe), .address(register_address), .data(held_data), .q(tanl_max_q));
  config_register #(.ADDRESS(8'h05), .MASK(16'h03FF), .DEFAULT(16'd240)) z0_max_reg (
    .clk, .rst(board_rst), .strobe(write_strobe), .address(register_address), .data(held_data), .q(z0_max_q));
  config_register #(.ADDRESS(8'h06), .MASK(16'hFFFF), .DEFAULT(16'hFFFF)) lane_low_reg (
    .clk, .rst(board_rst), .strobe(write_strobe), .address(register_address), .data(held_data), .q(lane_low_q));
  config_register #(.ADDRESS(8'h07), .MASK(16'h00FF), .DEFAULT(16'h00FF)) lane_high_reg (
    .clk, .rst(board_rst), .strobe(write_strobe), .address(register_address), .data(held_data), .q(lane_high_q));
  config_register #(.ADDRESS(8'h08), .MASK(16'h003F), .DEFAULT(16'd5)) offset_reg (
    .clk, .rst(board_rst), .strobe(write_strobe && offset_legal), .address(register_address), .data(held_data),
    .q(offset_q));
  config_register #(.ADDRESS(8'h09), .MASK(16'hFFFF), .DEFAULT(16'd4000)) holdoff_reg (
    .clk, .rst(board_rst), .strobe(write_strobe), .address(register_address), .data(held_data), .q(holdoff_q));
  config_register #(.ADDRESS(8'h0A), .MASK(16'hFFFF), .DEFAULT(16'd64)) scrub_reg (
    .clk, .rst(board_rst), .strobe(write_strobe), .address(register_address), .data(held_data), .q(scrub_q));
  config_register #(.ADDRESS(8'h0B), .MASK(16'h1FFF), .DEFAULT(16'd8191)) rinv_max_set1_reg (
    .clk, .rst(board_rst), .strobe(write_strobe), .address(register_address), .data(held_data),
    .q(rinv_max_set1_q));
  config_register #(.ADDRESS(8'h20), .MASK(16'hFFFF), .DEFAULT(16'h0000)) spy_trigger_reg (
    .clk, .rst(board_rst), .strobe(write_strobe), .address(register_address), .data(held_data & 16'h8FFF),
    .q(spy_trigger));

  assign spy_arm = write_strobe && register_address == 8'h21;

  assign cfg.rinv_max    = rinv_max_q[12:0];
  assign cfg.rinv_max_set1 = rinv_max_set1_q[12:0];
  assign cfg.tanl_max    = tanl_max_q[12:0];
  assign cfg.z0_max      = z0_max_q[10:0];
  assign cfg.window_set  = control_q[0];
  assign cfg.lane_enable = {lane_high_q[7:0], lane_low_q};
  assign phase_offset    = offset_q[5:0];
  assign holdoff         = holdoff_q;
  assign scrub_interval  = scrub_q;

  // COUNTERS
  logic [15:0] event_count, mismatch_count, lane_error_count, frame_mismatch_count;
  logic [15:0] corrected_count, uncorrectable_count, truncation_count;
  logic [9:0]  latency_q;

  function automatic logic cleared(logic strobe, logic [7:0] address, logic [7:0] target);
    return strobe && address == target;
  endfunction

  // The event count wraps, it is the low half of a running number.
  counter_tmr #(.WIDTH(1), .SATURATE(1'b0)) event_counter (
    .clk, .rst, .pulse(valid_event), .clear(cleared(write_strobe, register_address, 8'h10)), .value(event_count));
  counter_tmr #(.WIDTH(1)) mismatch_counter (
    .clk, .rst, .pulse(phase_mismatch), .clear(cleared(write_strobe, register_address, 8'h11)), .value(mismatch_count));
  counter_tmr #(.WIDTH(LANE_ERROR_W)) lane_error_counter (
    .clk, .rst, .pulse(lane_error), .clear(cleared(write_strobe, register_address, 8'h12)), .value(lane_error_count));
  counter_tmr #(.WIDTH(FRAME_MISMATCH_W)) frame_mismatch_counter (
    .clk, .rst, .pulse(frame_counter_mismatch), .clear(cleared(write_strobe, register_address, 8'h13)),
    .value(frame_mismatch_count));
  counter_tmr #(.WIDTH(ECC_W)) corrected_counter (
    .clk, .rst, .pulse(ecc_corrected), .clear(cleared(write_strobe, register_address, 8'h14)), .value(corrected_count));
  counter_tmr #(.WIDTH(ECC_W)) uncorrectable_counter (
    .clk, .rst, .pulse(ecc_uncorrectable), .clear(cleared(write_strobe, register_address, 8'h15)),
    .value(uncorrectable_count));
  counter_tmr #(.WIDTH(TRUNCATION_W)) truncation_counter (
    .clk, .rst, .pulse(truncation), .clear(cleared(write_strobe, register_address, 8'h16)), .value(truncation_count));

  // The stamp is rewritten every event, so a plain register is enough.
  always_ff @(posedge clk or posedge rst)
    if (rst)                latency_q <= '0;
    else if (latency_valid) latency_q <= latency;

  // READ MULTIPLEXER
  always_comb
    case (register_address)
      8'h00:   register_value = IMAGE_ID;
      8'h01:   register_value = {12'd0, lanes_aligned, phase_loaded, use_crystal, bx_present};
      8'h02:   register_value = control_q;
      8'h03:   register_value = rinv_max_q;
      8'h04:   register_value = tanl_max_q;
      8'h05:   register_value = z0_max_q;
      8'h06:   register_value = lane_low_q;
      8'h07:   register_value = lane_high_q;
      8'h08:   register_value = offset_q;
      8'h09:   register_value = holdoff_q;
      8'h0A:   register_value = scrub_q;
      8'h0B:   register_value = rinv_max_set1_q;
      8'h10:   register_value = event_count;
      8'h11:   register_value = mismatch_count;
      8'h12:   register_value = lane_error_count;
      8'h13:   register_value = frame_mismatch_count;
      8'h14:   register_value = corrected_count;
      8'h15:   register_value = uncorrectable_count;
      8'h16:   register_value = truncation_count;
      8'h17:   register_value = {6'd0, latency_q};
      8'h20:   register_value = spy_trigger;
      8'h21:   register_value = spy_status;
      8'h22:   register_value = {4'd0, spy_event};
      default: register_value = '0;
    endcase

  // STATUS PIN
  always_ff @(posedge clk or posedge rst)
    if (rst) error_seen <= 1'b0;
    else     error_seen <= |{mismatch_count, lane_error_count, frame_mismatch_count, uncorrectable_count};

endmodule
