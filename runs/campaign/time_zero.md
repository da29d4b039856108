# Fault-free campaign build against the model (RTL of 5fd2142)

## Cause

The disagreement comes from the simulator, not from the RTL or the models in `sim/ecp5/`.
Verilator 5.046 runs an `always @(x)` block that has no edge once at time zero, after the
initial blocks, although `x` never changes. The generated target file has two such
writers, `always @(register_strobe)` and `always @(table_strobe)`, and their selectors
`register_target` and `table_target` started at 0. At time zero the table writer therefore
stored `table_value`, which is still 0, into word 0 of table target 0, which is
`core.layers[3].match[0].engine.window_table`. The register writer flipped bit 0 of
register target 0 (`aligned_right`), which its next clock edge reloads.

Word 0 of that table is the window for window set 0 and bend code 0 of layer 3, 0e27b in
`rtl/tables/window_l3.hex`. The all-zero word is a valid SECDED codeword, so the decoder
reports nothing and the scrubber leaves it in place (the fault-free trace ends with a
corrected-error count of 0). The table is addressed by the window set and the bend code of
the stub read from the engine's stub memory, so with the default window set every stub of
bend code 0 in layer 3, region 0, meets an empty window and is never matched. Its candidate
loses that stub, its quality drops and the ranker reorders the frame. Event 162 is the
first event of the case in which this changes an output frame.

We reproduced the behaviour with three writers that are never strobed, built with
`verilator --binary --timing` and with `iverilog -g2012`.

```systemverilog
module repro;
  logic [17:0] word_zero, word_parked, word_edge;
  int          target = 0, parked = -1;
  bit          strobe = 1'b0;

  initial {word_zero, word_parked, word_edge} = {3{18'h0e27b}};

  always @(strobe) if (target == 0) word_zero = '0;
  always @(strobe) if (parked == 0) word_parked = '0;
  always @(posedge strobe or negedge strobe) if (target == 0) word_edge = '0;

  initial #10 $display("%h %h %h", word_zero, word_parked, word_edge);
endmodule
```

| Writer | Icarus 13 | Verilator 5.046 |
|---|---|---|
| `always @(strobe)`, selector at 0 | 0e27b | 00000 |
| `always @(strobe)`, selector at -1 | 0e27b | 0e27b |
| `always @(posedge strobe or negedge strobe)`, selector at 0 | 0e27b | 0e27b |

Changing the selector or the value later without a strobe does not run the block again,
and a strobe runs all three writers in both simulators. The same time-zero run is visible
in every campaign trace, which starts with one frame line per lane and one status line at
0.000 ns from the recorder's edge-free blocks. Those lines are equal in every run, so the
comparisons are not affected.

## Fix

The generator in `scripts/fault_campaign.py` now starts both selectors at -1, so the
time-zero run takes the default branch. Nothing else in the target file changes, so the
process schedule of the flip writes stays as it was.

The Verilator maintainers treat an edge-free `always @(x)` block like a logic gate that may
be evaluated at any time (Verilator issue 2145, closed as "won't fix"), and they advise
`always @(posedge x or negedge x)` for a block that must run on a change only. We saw no
run other than the one at time zero, but a later spurious run would flip the last target
once more. The edge form was tried in the reproducer only, because it changes the process
schedule of the writers and would need the campaign's speed and results measured again.

## Results

All runs use the 164-event case of the campaign generator (window 66 us, scrub interval 6)
and the fault-free schedule with `+campaign_dry`, each on one core.

| Build | Selectors | Result |
|---|---|---|
| binary of the full-form run in `record.md` | start at 0 | 3,037 passed, 4 failed, event 162 |
| target file from the RTL of 5fd2142, unchanged generator | start at 0 | 3,037 passed, 4 failed, event 162 |
| the same target file with a readout of word 0 | start at 0 | word 0 reads 00000 at 1 ns, 3,037 passed, 4 failed |
| target file from the fixed generator | start at -1 | 3,039 passed, 0 failed |

On the 1,444-event case of the full form, the binary of the fixed generator passes with
26,503 passed and 0 failed in 192 s, where the earlier campaign build failed 136 checks.

The short form (`make campaign-ci`) passed with the fixed generator in 313 s, its build of
192 s held to three cores. Its 112 events end before event 162, so it passed before the fix
as well and cannot show the fault.

The full form of the script (`python3 scripts/fault_campaign.py full`, without the netlist
form) then drew 3,324 protected flip-flops from the RTL of 5fd2142 and ran on a case of 1,464
events in 739 s. Its fault-free run passed with 26,869 passed and 0 failed, and both planted
faults were caught against a fault-free run with 0 failed checks. The campaign still fails on
two datapath flips that spoil more than one event, which are findings of the kind listed in
`record.md`.

| Run | Flips | Result |
|---|---|---|
| protected | 7,740 | pass, 4,096 of 4,096 table words repaired |
| datapath_0, datapath_2, datapath_3 | 142, 142, 139 | pass |
| datapath_1 | 142 | `tx_left.core.lane[0].encoder.six_minus_q` bit 0 spoils 9 events, 23 flips not judged |
| datapath_top | 24 | `proc_reset.chain` bit 1 spoils 8 events, 18 flips not judged |

## The plain build

The plain top-level build has no target file. Its edge-free blocks are few, and each does
nothing at time zero.

| Block | State at time zero |
|---|---|
| `always @(MOVE or LOADN)` in the DELAYF model | `LOADN` comes from a flip-flop that Verilator starts at 0, so the block reloads `DEL_VALUE`, which the initial block has already set |
| `always @(status)` in `tb_extender` | writes a trace note only |
| `always @(receiver.frame_toggle)` in `tb_extender` | guarded by `receiver.frames > 0` |
| `always @(window)` and `always @(side_reset[...])` in `tb_extender` | guarded by the signal, which starts at 0 |

A search of `rtl/`, `sim/ecp5/` and `tb/top/` for `always @(` without an edge or `*` found
no other block. The RTL uses `always_ff`, `always_comb` and edge-triggered `always` blocks
only, and an `always_comb` block runs at time zero under IEEE 1800 as well.

## Not checked

The record of the first campaign runs lists a build with nonblocking writes from the strobe
processes that failed 122 checks on 1,344 events. Its writers had the same selectors at 0,
so it most likely failed for the same reason, but that build was not rerun. The netlist form
was not rerun with the fixed generator. Its register writer flipped bit 0 of a kept copy at
time zero in every run. The vote masks a single copy, and that fault-free run passed.
