// Output lane receiver with oversampling clock recovery, comma alignment and frame checks.
`timescale 1ns/1fs
module tb_lane_receiver #(
  parameter int  LANE = 0,
  parameter real PPM  = 0.0                        // offset of the receiver's own sampling clock
) (
  input logic line
);
  import tb_codec_pkg::*;
  import tb_report_pkg::*;

  localparam int OVERSAMPLE = 8;

  bit  check_spacing = 1'b0;                       // the 240-bit rule is enforced while set
  bit  enabled = 1'b1;

  // RECEIVED FRAME
  frame_t data;
  bit     code_error;
  bit     disparity_error;
  bit     control_error;
  bit     crc_ok;
  real    start_time;                              // first line bit of the K28.5
  real    payload_time;                            // first line bit of character 6
  int     spacing;                                 // line bits since the previous comma, 0 if unknown
  bit     frame_toggle = 1'b0;

  int     frames = 0;
  int     realignments = 0;
  int     spacing_errors = 0;

  // CLOCK AND DATA RECOVERY
  // The phase accumulator counts samples within a unit interval. An edge should fall at phase 0,
  // and the bit is taken at the sample nearest phase 4.
  real    sample_ns = UI_NS / OVERSAMPLE / (1.0 + PPM * 1.0e-6);
  real    phase = 0.0;
  logic   previous_sample = 1'b0;

  initial begin
    logic sample;
    real  error;
    forever begin
      #(sample_ns);
      sample = line;
      phase = phase + 1.0;
      if (phase >= OVERSAMPLE) phase = phase - OVERSAMPLE;
      if (phase >= OVERSAMPLE / 2 && phase < OVERSAMPLE / 2 + 1.0 && enabled)
        take_bit(sample, $realtime - (OVERSAMPLE / 2) * sample_ns);
      if (sample !== previous_sample) begin
        error = phase - 0.5;
        if (error >= OVERSAMPLE / 2) error = error - OVERSAMPLE;
        phase = phase - 0.25 * error;
        if (phase < 0.0) phase = phase + OVERSAMPLE;
      end
      previous_sample = sample;
    end
  end

  // ALIGNMENT AND DECODING
  // The receiver behaves as the far end's 8b/10b receiver would once it is in sync. A K28.5 off
  // the current character boundary never moves the alignment. A frame boundary without a K28.5
  // drops the frame that should start there, and only two such boundaries in a row drop the
  // alignment, after which the next K28.5 is taken. One wrong character therefore costs the
  // frame it falls in and no other.
  localparam int LOSS_LIMIT = 2;

  bit         plant_realign = 1'b0;                // realign on any K28.5, as a naive receiver does

  logic [9:0] window = '0;
  real        bit_times [10];
  bit         locked = 1'b0;
  int         bit_count = 0;                       // line bits since the frame boundary
  int         character = 0;
  logic       disparity;
  int         missed = 0;                          // boundaries in a row without a K28.5
  bit         dropping = 1'b0;                     // frame without its K28.5, not reported
  bit         last_clean = 1'b0;                   // frame before the boundary had no error
  real        last_comma_time = -1.0;
  int         bits_since_comma = 0;

  initial plant_realign = $test$plusargs("plant_realign");

  task automatic take_bit(logic value, real time_ns);
    decoded_t decoded;

    window = {window[8:0], (value === 1'b1)};
    for (int i = 9; i > 0; i--) bit_times[i] = bit_times[i - 1];
    bit_times[0] = time_ns;
    bits_since_comma++;

    if (!locked) begin
      if (is_comma(window)) begin
        locked = 1'b1;
        missed = 0;
        last_clean = 1'b0;
        start_frame();
      end
      return;
    end

    bit_count++;
    if (bit_count % 10 != 0) begin
      if (plant_realign && is_comma(window)) begin
        realignments++;
        last_clean = 1'b0;
        start_frame();
      end
      return;
    end

    // Frame boundary
    if (bit_count == FRAME_BITS) begin
      if (is_comma(window)) begin
        missed = 0;
        start_frame();
      end else begin
        if (check_spacing) begin
          fail($sformatf("lane %0d: no K28.5 240 bits after the previous one", LANE));
          spacing_errors++;
        end
        missed++;
        last_clean = 1'b0;
        if (missed >= LOSS_LIMIT) begin
          realignments++;
          locked = 1'b0;
        end else begin
          start_frame();
          dropping = 1'b1;
        end
      end
      return;
    end

    decoded = decode(window, disparity);
    disparity = decoded.disparity;
    character = bit_count / 10;
    data[(FRAME_BYTES - character) * 8 +: 8] = decoded.value;
    code_error |= decoded.code_error;
    disparity_error |= decoded.disparity_error;
    control_error |= decoded.control;
    if (character == PAYLOAD_CHAR) payload_time = bit_times[9];
    if (character == FRAME_BYTES && !dropping) finish_frame();
  endtask

  // The frame boundary has just been completed in the window, with or without a K28.5. A K28.5
  // sets the running disparity again. Its form counts as a disparity error of the new frame only
  // after a clean frame, because after a frame with an error the mismatch is that error's.
  task automatic start_frame();
    logic wrong_form;
    decoded_t decoded;
    if (is_comma(window)) begin
      spacing = (last_comma_time < 0.0) ? 0 : bits_since_comma;
      if (check_spacing && spacing != 0 && spacing != FRAME_BITS) begin
        fail($sformatf("lane %0d: K28.5 %0d bits after the previous one", LANE, spacing));
        spacing_errors++;
      end
      wrong_form = last_clean && (spacing == FRAME_BITS) && ((window == K28_5_PLUS) != disparity);
      decoded = decode(window, window == K28_5_PLUS);
      last_comma_time = bit_times[9];
      bits_since_comma = 0;
    end else begin
      wrong_form = 1'b0;
      decoded = decode(window, disparity);
    end
    disparity = decoded.disparity;
    start_time = bit_times[9];
    bit_count = 0;
    dropping = 1'b0;
    code_error = 1'b0;
    disparity_error = wrong_form;
    control_error = 1'b0;
    data = '0;
  endtask

  task automatic finish_frame();
    crc_ok = (frame_crc(data) == frame_byte(data, 5));
    last_clean = crc_ok && !code_error && !disparity_error && !control_error;
    frames++;
    frame_toggle = !frame_toggle;
  endtask

endmodule
