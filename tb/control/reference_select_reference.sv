// Reference lane choice of commit 609523e, next state from the vote of copy a, kept as the reference of the equivalence proof.
module reference_select_reference
  import extender_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [N_LANES_IN-1:0] lane_enable,
  input  logic [N_LANES_IN-1:0] lane_aligned,     // synchronized into this domain
  input  logic                  phase_loaded,
  input  logic [1:0]            mb_seq  [N_LANES_IN],
  input  logic [13:0]           mb_head [N_LANES_IN],
  output logic [1:0]            ref_seq,
  output logic [13:0]           ref_head,
  output logic                  ref_switch,       // the mux shows another lane than last tick
  output logic [4:0]            ref_lane,
  output logic [4:0]            ref_lane_copy [3],
  output logic                  ref_ready         // the transmit sides may load from the lane
);

  localparam int GROUP  = 4;
  localparam int GROUPS = N_LANES_IN / GROUP;

  logic [N_LANES_IN-1:0] usable;
  logic [GROUPS-1:0]     group_usable, group_first;
  logic [1:0]            group_lowest [GROUPS];
  logic [4:0]            lowest, lane_next;
  logic                  any_usable, lost, lost_next;

  assign usable     = lane_enable & lane_aligned;
  assign any_usable = |group_usable;

  // LOWEST USABLE LANE
  // Groups of four lanes, then a priority over the six groups and an AND-OR of
  // their indices. A priority chain over 24 lanes took nine LUT levels behind the
  // voted flags.
  always_comb begin
    logic earlier;
    for (int g = 0; g < GROUPS; g++) begin
      group_usable[g] = |usable[GROUP * g +: GROUP];
      group_lowest[g] = usable[GROUP * g]     ? 2'd0
                      : usable[GROUP * g + 1] ? 2'd1
                      : usable[GROUP * g + 2] ? 2'd2
                      :                         2'd3;
    end

    earlier = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_usable[g] && !earlier;
      earlier |= group_usable[g];
    end

    lowest = '0;
    for (int g = 0; g < GROUPS; g++)
      lowest |= {5{group_first[g]}} & {3'(g), group_lowest[g]};
  end

  // CHOICE
  // A lane must be unusable on two ticks in a row before it is replaced, so an
  // upset in its aligned flag or synchronizer never moves the reference.
  always_comb begin
    lost_next = !usable[ref_lane];
    lane_next = ref_lane;
    if (any_usable && (!phase_loaded || (lost && lost_next))) lane_next = lowest;
  end

  logic [5:0] choice_copy [3];

  tmr_reg #(.WIDTH(6), .ALWAYS_LOAD(1'b1)) choice (
    .clk, .rst, .load(1'b1), .d({lane_next, lost_next}), .q({ref_lane, lost}),
    .q_copy(choice_copy));

  for (genvar c = 0; c < 3; c++) begin : copy
    assign ref_lane_copy[c] = choice_copy[c][5:1];
  end

  // LOAD PERMISSION
  // Lanes align in no fixed order, so the transmit sides wait until every enabled
  // lane is aligned, or the phase is loaded, before their first load. Both then
  // take the same lane as the phase. The flag is registered for its synchronizers.
  always_ff @(posedge clk or posedge rst)
    if (rst) ref_ready <= 1'b0;
    else     ref_ready <= &(lane_aligned | ~lane_enable) || phase_loaded;

  // LANE MUX
  // The select is a registered one-hot word, so the mux is an AND-OR of two
  // LUT levels in front of the sequencer copies. It follows the choice one tick
  // later. ref_switch is high in every tick in which the select differs from the
  // tick before, which covers a change of lane and both ticks of an upset in the
  // select.
  logic [N_LANES_IN-1:0] select, select_last, select_next;

  always_comb begin
    select_next = '0;
    select_next[ref_lane] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      select      <= N_LANES_IN'(1);
      select_last <= N_LANES_IN'(1);
    end else begin
      select      <= select_next;
      select_last <= select;
    end

  assign ref_switch = select != select_last;

  always_comb begin
    ref_seq  = '0;
    ref_head = '0;
    for (int l = 0; l < N_LANES_IN; l++) begin
      ref_seq  |= {2{select[l]}} & mb_seq[l];
      ref_head |= {14{select[l]}} & mb_head[l];
    end
  end

endmodule
