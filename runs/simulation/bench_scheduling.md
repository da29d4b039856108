# Bench drives and waits under Verilator (RTL of 1de2ee0)

## Drives on the clock edge

Verilator 5.046 lets a non-blocking assignment made by an initial process right
after `@(posedge clk)` reach the flip-flops of that same edge
(`lane_benches.md`). We read every event control in the initial processes and
tasks of `tb/control`, `tb/core/front`, `tb/core/back`, `tb/lane`, `tb/top` and
`sim/ecp5/tests/clocking_tb.sv`, with the statement after it. Eight drives in
five benches still landed on the edge that samples them.

| Bench | Drive | Runs in |
|---|---|---|
| `tb_match`, `tb_rank` | reset release | Icarus (`make test`), Verilator (coverage) |
| `tb_rx_lane` | lane reset in traffic, set and released | Icarus, Verilator (coverage) |
| `tb_rx_equiv` | lane and processing reset releases | Verilator |
| `tb_tx_equiv` | lane reset release, the six page writes of each frame | Verilator |

Each now drives with blocking assignments 1 ns after the edge, as the lane and
control benches already did. A flip-flop that registers the inverted reset in a
copy of `tb_rank` shows the effect on the nominal case.

| First edge that samples the reset low | Icarus 13 | Verilator 5.046 |
|---|---|---|
| before | 56.25 ns | 43.75 ns |
| after | 56.25 ns | 56.25 ns |

The rest needed no change. The control benches drive 1 ns after the rising edge
or on the falling edge, and their SPI pins reach only flip-flops on SCLK. The
front-end benches and `xcheck_tb` drive from `always @(posedge clk)`, which both
simulators order alike, and `tb_frame` drives on the falling edge. In
`clocking_tb` the select changes at bunch-clock times and is sampled on the
crystal clock. The top-level testbench makes no non-blocking assignment in a
procedure. Its four loops on the processing edge only read the port log, and
the single-bit table upsets that follow are corrected by SECDED whichever port
reads the word first.

## Drive check

`scripts/check_bench_drives.py`, run by `make lint`, now looks for such drives
in every source under `tb/` and `sim/ecp5/tests/`. It follows each initial
process through its blocks, loops, forks, task calls and named events, and
fails on a non-blocking assignment that can run in the time step of the rising
edge that woke it, and on any line that it cannot read. The benches of 03dadad
pass with no waiver. Only the two time-zero clears of `router_tb` are left as
non-blocking assignments in initial processes, beside 163 in always processes.
On the benches of the parent of 59b4082 the check flags exactly the 14
assignments that 59b4082 changed. On the parent of ca59d61 it flags 28, among
them the seven drives of `tb_ram_crossing` and the six of `tb_tx_side`, five of
which are in the forked `hand_over` task.

Small benches were run first to find which processes Verilator takes early.
Each makes one non-blocking assignment right after `@(posedge clk)` and reads
it from a clocked process.

| Assignment made | Icarus 13 | Verilator 5.046 |
|---|---|---|
| in an initial process, in a task it calls or in a fork it starts | next edge | same edge |
| into a testbench variable read by `always @(posedge clk)` | next edge | same edge |
| after a named event triggered right after the edge | next edge | same edge |
| in `always @(posedge clk)` after an inner `@(posedge clk)`, or after `#1` and one | next edge | next edge |
| in `always begin @(posedge clk); ... end` | next edge | next edge |
| in a task or fork started by an always process | next edge | next edge |

The check therefore judges initial processes and what they start, whatever
the target, and never an always process. These cases are kept in
`tests/cases/bench_drives`. `make check-bench-order` builds them in both
simulators, so that a simulator that orders them otherwise fails there.

| Case | Icarus 13 | Verilator 5.046 | Check |
|---|---|---|---|
| `drive_on_edge` | count 3 after 4 edges | count 4 after 4 edges | flagged |
| `drive_in_loop` | taken 3 | taken 4 | flagged |
| `drive_in_task` | writes 1 | writes 2 | flagged |
| `drive_in_fork` | seen 2 | seen 3 | flagged |
| `drive_after_event` | started on edge 3 | started on edge 2 | flagged |
| `drive_testbench_variable` | seen at count 3 | seen at count 2 | flagged |
| `legal_drives` | count 16 shadow 2 value 8 edges 3 | the same | passes |
| `legal_always_processes` | sampled 00000 then 11111 | the same | passes |
| `unreadable_randcase` | not built | not built | stops at line 13 |

Some of the check's rules can only add findings. Every rising edge counts as a
clock edge, any change of a signal that is not a named event counts as one
too, and a `wait` may pass at once. A `for` or `while` loop may run zero
times, and a call through a hierarchical name takes every task of that name.
Blocking assignments are not judged. In the tree 140 of them in initial
processes and their tasks may run right after an edge. Most write testbench
variables, and a few write design inputs (`fields` in `tb_tx_side`, the SPI
pins after a `wait` in `tb_spi_master` and `control_bench.svh`). Such a write
races with the clocked processes in both simulators, and these were not
examined. A drive on the falling edge is never flagged, also where the design
samples on that edge. Each name tested by `` `ifdef `` is read alone, so code
that needs two of them defined at once is reported as unread. The
include that the campaign writes is read in the form that
`scripts/fault_campaign.py` writes for a made-up target list.

| Command | Result |
|---|---|
| `make lint` | no warning, `bench drives: 42 files read, 2 non-blocking assignments in initial processes and the tasks and forks that they start, 163 in always processes, 0 on a sampling edge, 0 waived`, `bench drive self-test: 9 of 9 cases as expected` |
| `make check-bench-order` | `bench drive order: 8 of 8 cases as expected`, about 70 s on one core |
| `drive_on_edge` changed to `#1 rst = 1'b0` | self-test 8 of 9 and order 7 of 8 cases as expected, both failed |
| a waiver that matches nothing, a missing include, a missing bench folder, a branch that needs two names | each failed with its message |

`make test` as a whole was not run with the check.

## Waits on testbench variables

A `wait` on a variable of the stub source was once seen not to wake, and the
`reference` scenario polls for that reason. In a copy of `tb/top` every
`wait` on a testbench variable (21 places, the fault injector included) got a
second process beside it that polls the condition every 1 ns and reports the
wait as late when it wakes after the poll has seen the condition, or as stuck
when it has not woken 2 us later. The two polls of the `reference` scenario
were turned into such waits. That copy is not in the repository. In a small
module the same check reported a wait planted one step (500 ns) late as late
and a wait that never wakes as stuck.

| Run | Checks, each with 0 failed | Waits woken |
|---|---|---|
| nominal, drift, stall, resets | 475, 475, 475 and 8,853 passed | 100 on time |
| lane loss, disabled and stopped | 1,583 and 7,956 passed | 40 on time |
| tables, spy, reference | 6,859, 11,529 and 2,842 passed | 587 on time |
| `set1_change`, early edge | 5,089 passed | 134 on time |
| `python3 scripts/fault_campaign.py ci` | PASS ci | 203 on time in 7 runs |

No wait woke late and none stuck, so the failure was not reproduced. Every one
of the 23 places was reached at least once. The `reference` scenario keeps its
polls.

## Ranker bench in Icarus

Adding an unrelated process that prints to `tb_rank` can make Icarus fail the
nominal case. With `initial #1 $write("abcd");` it reports 24 failed checks,
with candidates 0 and 1 of event 0 swapped, and a `$display` at the reset
release gave 36 failed checks before the reset change as well. With
`$write("xx")` it passes, and Verilator passes with `$write("abcd")` (26
passed). The cause was not found.

## Runs after the change

| Command | Result |
|---|---|
| `tb/core/back/run.sh all`, Icarus and `SIM=verilator` | 53 passed, 0 failed in each |
| `tb/core/back/run.sh selftest`, Icarus and `SIM=verilator` | 6 of 6 planted faults caught in each |
| `tb/lane/run.sh sim` and `bad` (Icarus) | 12 runs passed, 10 bad inputs caught |
| `tb/lane/run.sh coverage` (Verilator) | 9 runs passed, 2 bad inputs caught |
| `tb/lane/run.sh equiv` against `HEAD` (Verilator) | 5 runs of a million ticks with 0 mismatches, 2 planted mismatches caught |
| `make lint` | no warning |

The lane reset run of `tb_rx_lane` gives the same line in Icarus as the
release build of 1de2ee0 (aligned at 28,694 ns, tap 24, 50 frames checked).
The equivalence run was made with a copy of `tb/lane/run.sh` that builds with
one make job instead of four.

## Not checked

The netlist smoke build and the campaign's full and netlist forms were not run
with the wait check. The lane equivalence benches were run against `HEAD` only.

# Cause of the ranker bench failure in Icarus (f044cea)

## Cause

The failure is a fault of Icarus 13, not a race in the bench or the ranker.
The output selection of the ranker ranks each of the first eight list
entries by the kept entries before it, with
`$countones(kept_q & ((16'd1 << i) - 16'd1))` in an `always_comb`. Icarus
evaluates that expression on its thread stack and hands it to `$countones`
in a scratch buffer that every VPI value read shares. The getter writes only
the 16 bits of the expression, while `$countones` counts the whole 32-bit
word, so bits 16 to 31 left by an earlier read are counted too. The format
string of `$write("abcd")` is such a read, and it left ones in the upper
half that stayed there for the whole run, because every later count
rewrote only the lower half. Every rank came out too high, no low entry
reached an output position, and both outputs of every event read slot 0.
One of the two candidates of each event is then right by chance, which is
the single failing candidate per event seen in all 24 events (not a swap).

A string of two characters ends in its terminator at bits 16 to 23, which
is why `$write("xx")` passed. The result depends on the buffer contents
and not on the order of processes, so Verilator, which does not use VPI for
this, always passed.

The fault is reported upstream as steveicarus/iverilog issue 1411 and fixed
by pull request 1412 after the 13.0 release. The installed Icarus is
13.0 (v13_0), whose `__vpiVThrVec4Stack::vpi_get_value_vector_` has no
clear of the word.

## How it was found

A VCD dump could not be compared, because `$dumpvars` alone made the
planted run pass. We printed the output selection state from the existing
negative-edge check instead, which kept the failure. At the first check of
event 0 (tick 233) `kept_q`, `valid_q`, `slot_q`, `kept_high` and
`low_count` were equal in both runs, and `low_hit_q` differed.

| Run | `low_hit_q` at tick 233 | `out_slot[0]`, `out_slot[1]` |
|---|---|---|
| without `$write` | bits 0 and 9 (ranks 0 and 1) | 1, 0 |
| with `$write("abcd")` | bits 72 and 81 (ranks 9 and 10) | 0, 0 |

We did not compare every signal at every tick before that check.

The reduced case below gives 10 and 11 for ranks 0 and 1 without the
`$write`, from whatever the buffer held at time zero, and 7 and 8 with it.

```systemverilog
module countones_stale;
  logic [15:0] value;
  int counted [8];

  always_comb
    for (int i = 0; i < 8; i++)
      counted[i] = $countones(value & ((16'd1 << i) - 16'd1));

  initial #1 $write("abcd");

  initial begin
    value = 16'h0000;
    #10 value = 16'h0003;
    #10 for (int i = 0; i < 8; i++) $display("%0d %0d", i, counted[i]);
    $finish;
  end
endmodule
```

With a value of 1 and the buffer filled by `$write("abcd")` before each
call, the argument forms give these results in Icarus 13.

| Argument | Compiled as | Result |
|---|---|---|
| `value`, `value[7:0]`, `words[index]` | signal or part-select handle | right |
| `value & 16'h00ff` | 16-bit stack value | 8 instead of 1 |
| `{value[3:0], value[3:0]}` | 8-bit stack value | 12 instead of 2 |
| 6-bit function result | 6-bit stack value | 12 instead of 1 |
| `32'(value & 16'h00ff)` | 32-bit stack value | right |
| `$countbits(value & 16'h00ff, 1'b1)` | 16-bit stack value | right, counted bit by bit |
| `$onehot(value & 16'h00ff)` | 16-bit stack value | 0 instead of 1 |
| continuous `assign` with `$countones` of an expression | net | right |

`$isunknown` reads the `bval` half of the same word, so stale bits there
can only add a false unknown.

## Fix

The ranker now assigns the masked vector to a variable (`earlier_kept`)
and counts that, which Icarus passes as a signal handle. A `sat -prove` in
Yosys on a module holding the old and the new expression shows the 96
`low_hit` bits equal for every `kept_q`, and fails on a planted wrong mask.
The synthesized netlist changes.

| Yosys step of `synth_unit.sh` | LUT4 | CCU2C | TRELLIS_FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|
| ranker out of context, before | 4,497 | 217 | 2,648 | 28 | 308 |
| ranker out of context, after | 4,512 | 217 | 2,648 | 28 | 308 |

In `flow/synth.sh` of the image the ranker goes from 7,721 to 7,717 LUT4
sites and the image from 61,183 to 61,199, with 49,830 flip-flops both
times. Other units moved by up to 420 sites and 27 flip-flops with it. A second run of the old
RTL gave the same table exactly, so the shift follows from the change and is
not noise between runs. `check_tmr` passes on both netlists (133 groups,
5,262 flip-flops in copies).

`tb/core/back/run.sh` now reads every Icarus build it makes and fails it
when `$countones`, `$onehot`, `$onehot0` or `$isunknown` gets a stack value
whose width is not a multiple of 32, naming the file and line. The
self-test restores the old count in a copy of the ranker and requires the
build to fail on it.

## Runs

| Command | Result |
|---|---|
| copy of `tb_rank` with `initial #1 $write("abcd")`, nominal, old ranker | 2 passed, 24 failed |
| the same, new ranker | 26 passed, 0 failed |
| `$write` of "abc", "abcdefgh" and `$display("abcd")`, old and new ranker | 24, 36 and 24 failed; 26 passed each |
| `always @(negedge clk)` with `$sformatf("abcdefgh")`, every rank case | old ranker 20 of 20 cases fail, new 20 of 20 pass |
| `tb/core/back/run.sh rank` with the `$write("abcd")` in the bench itself | 20 passed, 0 failed |
| `tb/core/back/run.sh all`, Icarus and `SIM=verilator` | 62 passed, 0 failed in each |
| `tb/core/back/run.sh selftest`, Icarus and `SIM=verilator` | 7 of 7 planted faults caught in each |
| `tb/core/back/lint.sh` | 4 passed, 0 failed |

The planted copies of the bench are not in the repository.

## Other uses in the repository

We compiled every Icarus bench and the four-state image run and read the
same calls. Only `tb/core/front/xcheck_tb.sv` lines 100 to 104 pass narrow
expressions (`$isunknown` of concatenations of 67, 12, 5, 5 and 5 bits), so
that bench can report a false unknown but never miss one. The image run
gives `$isunknown` a 32-bit concatenation. The counts through a variable in
`rtl/lane/lane_pkg.sv` and `tb/control/control_bench.svh` work around the
same fault, which their comments ascribe to function results and functions.
`tb/core/back/run.sh` is the only script that runs the check.

## Not checked

The ranker out of context timing (`make unit-timing`) and place and route
were not run on the new netlist, so the effect on known issue 4 is unknown.
The top-level testbench, the fault campaign and coverage were not run on the
new RTL. The `%u` and `%z` formats of `$display` may show the same stale
bits with a narrow expression, which we did not test.
