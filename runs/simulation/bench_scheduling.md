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
