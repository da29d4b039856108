// One copy of the reference lane choice with its own voter and next-state logic.
(* keep_hierarchy *)
module reference_copy
  import extender_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [N_LANES_IN-1:0]   lane_enable,
  input  logic [N_LANES_IN-1:0]   lane_aligned,   // voted in this copy's band
  input  logic                    phase_loaded,
  input  logic [N_LANES_IN+5:0]   peer_1,
  input  logic [N_LANES_IN+5:0]   peer_2,
  output logic [N_LANES_IN+5:0]   q,
  output logic [N_LANES_IN-1:0]   select,         // voted lane, one bit per lane
  output logic [4:0]              lane            // voted lane number
);

  localparam int GROUP  = 4;
  localparam int GROUPS = N_LANES_IN / GROUP;

  // VOTE
  // {select, lane, lost}. The lane is held twice, as a number for the outputs and
  // one-hot for the loss test, and both are loaded from the same choice.
  logic [N_LANES_IN+5:0] voted;
  logic                  lost;

  assign voted = (q & peer_1) | (q & peer_2) | (peer_1 & peer_2);
  assign {select, lane, lost} = voted;

  // LOWEST USABLE LANE
  // Groups of four lanes, then a priority over the six groups and an AND-OR of
  // their indices. A priority chain over 24 lanes took nine LUT levels behind the
  // voted flags.
  logic [N_LANES_IN-1:0] usable, lowest_select;
  logic [GROUPS-1:0]     group_usable, group_first;
  logic [1:0]            group_lowest [GROUPS];
  logic [4:0]            lowest;
  logic                  any_usable;

  assign usable     = lane_enable & lane_aligned;
  assign any_usable = |group_usable;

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

    for (int l = 0; l < N_LANES_IN; l++)
      lowest_select[l] = group_first[l / GROUP] && group_lowest[l / GROUP] == 2'(l % GROUP);
  end

  // NEXT STATE
  // A lane must be unusable on two ticks in a row before it is replaced, so an
  // upset in its aligned flag or synchronizer never moves the reference. The
  // flag of the chosen lane is an AND-OR with the one-hot copy, because a
  // multiplexer on the voted number sent the vote out to the lane flags and back.
  logic lost_next, take;

  assign lost_next = !(|(usable & select));
  assign take      = any_usable && (!phase_loaded || (lost && lost_next));

  always_ff @(posedge clk or posedge rst)
    if (rst)       q <= {N_LANES_IN'(1), 5'd0, 1'b0};
    else if (take) q <= {lowest_select, lowest, lost_next};
    else           q <= {select, lane, lost_next};

endmodule
