// One copy of the transmit frame state with its own voter and next-state logic.
(* keep_hierarchy *)
module tx_frame_copy #(
  parameter int LOAD_COUNT = 5,
  parameter int EXPECTED   = 4,
  parameter int WINDOW_LOW = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ref_strobe,
  input  logic        ref_orbit,
  input  logic        peer_mark,
  input  logic        peer_loaded,
  input  logic [16:0] peer_1,
  input  logic [16:0] peer_2,
  output logic [16:0] q,
  output logic [16:0] voted
);

  // VOTE
  assign voted = (q & peer_1) | (q & peer_2) | (peer_1 & peer_2);

  // NEXT STATE
  // {phase, window, window_end, seen, heard, started, count, loaded, misses}.
  // Misses at 3 hold a due reload while the counter runs on, so the events before
  // it keep their frames. It takes place on ref_orbit, or, on the side without
  // the reference lane, on the other side's mark once that mark has left the
  // window.
  logic [2:0] phase;                // count modulo 5
  logic [5:0] count;
  logic       loaded, started, window, window_end, seen, heard;
  logic [1:0] misses;
  logic       strobe, hit, reload;
  logic [16:0] next;

  assign {phase, window, window_end, seen, heard, started, count, loaded, misses} = voted;
  assign strobe = !loaded && peer_loaded ? peer_mark : ref_strobe;
  assign hit    = seen || strobe;
  assign reload = loaded && misses == 2'd3 && (ref_orbit || (peer_loaded && peer_mark && !window));

  always_comb begin
    next[9:0] = {started, count == 6'd59 ? 6'd0 : count + 6'd1, loaded, misses};
    if (!loaded) begin
      if (strobe) next[8:0] = {6'(LOAD_COUNT), 1'b1, 2'd0};
    end else if (reload) begin
      next[8:0] = {6'(LOAD_COUNT), 1'b1, 2'd0};
    end else if (window_end && !hit && (heard || strobe)) begin
      if (misses != 2'd3) next[1:0] = misses + 2'd1;
    end else if (window_end && hit && misses != 2'd3) begin
      next[1:0] = 2'd0;
    end

    // Window flags from the count of the tick before. Right after a load they stay
    // clear for one tick, which is the loading frame's own window. The loading
    // strobe counts for the window that follows it.
    next[13] = count == 6'((WINDOW_LOW + 59) % 60) || count == 6'(WINDOW_LOW) || count == 6'(EXPECTED);
    next[12] = count == 6'(EXPECTED);
    next[11] = !window_end && (seen || (strobe && (window || !loaded)) || reload);
    next[10] = !window_end && (heard || strobe);

    // Started from the tick before the first count 0 after a load. It is taken from
    // the state before the step, because through the count above it was the longest
    // lane path of the transmit side.
    next[9] = started || (loaded && !reload && count == 6'd58)
              || (LOAD_COUNT == 59 && ((!loaded && strobe) || reload));

    // The character schedule reads the phase instead of decoding the count
    next[16:14] = phase == 3'd4 ? 3'd0 : phase + 3'd1;
    if ((!loaded && strobe) || reload) next[16:14] = 3'(LOAD_COUNT % 5);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) q <= '0;
    else     q <= next;

endmodule
