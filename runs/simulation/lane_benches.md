# Lane benches under Verilator and the IDDRX2F window (RTL of 43acbeb)

## Two benches that failed only in Verilator

Both failures have one cause, and it lies in the benches, not in the RTL.
Verilator 5.046 lets a non-blocking assignment made by a process that has
just resumed from `@(posedge clk)` reach the `always_ff` processes of that
same edge. Under the scheduling semantics of IEEE 1800 (clause 4) the
flip-flops sample the old value and take the new one on the next edge, which
is what Icarus does.
A plain `always @(posedge clk)` driver is not affected. A bench that drives
with `@(posedge clk); x <= ...` therefore runs one clock early under
Verilator. We reproduced this in a short example with a flip-flop loading a
counter when an enable is set.

| Driver of the enable | Icarus 13 | Verilator 5.046 |
|---|---|---|
| `@(posedge clk); en <= 1` in an initial process | taken on the next edge | taken on the same edge |
| `always @(posedge clk) en <= ...` | taken on the next edge | taken on the next edge |

`tb_ram_crossing` sets `rclear` low after one read edge and high after the
next, then checks `rdata` on the edge after that. Under Verilator both
changes reach the RAM one edge early, so the word is loaded one edge early
and cleared on the edge before the check, and all 16 reads see zero. This
happens at every gap (gap 4 also gave 16 wrong words), so it has nothing to do
with the crossing rule.

`tb_tx_side` hands over a page in six chunks from a forked task, with
`page_we`, `page_waddr` and `page_wdata` set right after the processing edge.
Under Verilator chunks 1 to 5 reach the RAM on the edge that issues them,
one edge early, while `page_we` for chunk 0, set in the forked task on the
first edge, arrives only after that edge. By the next edge the address has
moved on to chunk 1, so chunk 0 is never written. Every frame then carries zero in its first three payload
bytes, which the lane checkers report as CRC and payload errors and the
loopback receiver as refused frames.

```
FAIL: lane 3 frame BX 0 payload or count differs
  got 00000096739147558ef77044ab24a1f057af count 11
  exp b4491d96739147558ef77044ab24a1f057af count 11
```

The RTL has no same-edge hazard here. `ram_dual_clock` registers its read
word, the frame builder drives the page port from flip-flops on the
processing clock, and the transmit side reads the page after the count has
crossed through `sync_tmr`, so hardware sees the ordering that Icarus shows.

Both benches now change their inputs 1 ns after the edge with blocking
assignments, and `tb_ram_crossing` checks the word 1 ns after the edge that
loads it. In either bench an edge of the other clock either coincides with
the driving edge (the right lane clock at 2083 ps) or follows it by at least
1.82 ns (the right lane clock at 3900 ps), so the order of events in Icarus
is unchanged. The Icarus results of `tb_tx_side` are identical before and after
the change at all three phases.

| Run | Verilator before | Verilator after | Icarus after |
|---|---|---|---|
| `tb_ram_crossing` gap 3 | 16 wrong words | PASS | PASS |
| `tb_ram_crossing` gap 2 (bad input) | 16 wrong words | crossing assertion | crossing assertion |
| `tb_tx_side` at 1300, 2083 and 3900 ps | 1,316 failed checks at 1300 ps, 94 of them loopback frames refused | PASS, 1,240 frames, 48 invalid, loopback 105, 102 and 103 | PASS, 1,240 frames, 48 invalid |
| `tb_tx_side +bad_crc` (bad input) | | caught | caught |

`tb/lane/run.sh coverage` now builds both benches, runs `tb_tx_side` at the
three phases and `tb_ram_crossing` at a gap of 3 with their coverage files,
and runs the two planted faults on the Verilator builds. `expect_fail` also
accepts a Verilator assertion (`%Error: ... Assertion failed`).
`scripts/coverage.sh` requires coverage data from both. The lane part took
3 min 18 s from an empty lane build folder at a load of about 20, and we did
not time it without the two benches. The merged coverage figure was not
recomputed.

## IDDRX2F window

The speed 8 timing database (`cells.json`, `IOLOGIC:MODE=IDDRX2F`) gives for
DI against the rising edge of ECLK:

```
{"clock": ["posedge", "ECLK"], "hold": [98, 98, 98], "pin": "DI", "setup": [284, 284, 284], "type": "SetupHold"}
```

The window is therefore 382 ps at every corner of the database, against the
120 ps of setup only that the model used. The model now takes a random bit
when the data changed from 284 ps before to 98 ps after the edge. It judges
each edge 98 ps after it, when a change in the hold part is known. The
database has no entry for the falling edge, which IDDRX2F also samples on,
and the model gives it the same window. The window can be narrowed by
plusargs for one lane run (below).

### Lane benches

Every run of `tb/lane/run.sh sim` and `bad` passes in Icarus with the new
window. The taps move by at most 4.

| Run | Tap, 120 ps model | Tap, 382 ps model |
|---|---|---|
| `rx_phase0` | 38 | 38 |
| `rx_phase700_drift3` | 90 | 88 |
| `rx_phase1400_drift-3` | 68 | 68 |
| `rx_reset` (step 8) | 28 | 24 |
| `rx_step8_phase533_jitter0` | 28 | 24, and 28 with the window narrowed as below |

The last run guards the split of a run of good taps where the comma changes
its bit position. It needs a bit edge whose unreliable region falls between
two checked taps, which a 382 ps window can never do at the 200 ps step. With
the database window the eye search of c70254e, which lacks the split, passes
this run (tap 24, 108 frames). The run therefore narrows the window to
120 ps of setup and no hold with `+iddrx2f_setup_ps=120 +iddrx2f_hold_ps=0`,
and with that the search of c70254e fails again (aligned at 82 us, 5 frames
checked) while the present RTL passes. On the device the split is a defence
that no simulated eye at the database window can reach.

### Top-level lane delays

We built the image with `tb/top/run.sh sim` and ran the nominal case at the
release delays. Every run passes, and the latencies and page margins are the
same as with the old model.

| Lane delay | Result | Latency |
|---|---|---|
| 0 ns | 475 passed, 0 failed | 3553.06 to 3553.31 ns |
| 0.2 ns | 475 passed, 0 failed | 3552.86 to 3553.11 ns |
| 2.0 ns | 475 passed, 0 failed | 3551.06 to 3551.31 ns |
| 2.6 ns | 475 passed, 0 failed | 3550.46 to 3550.71 ns |
| 3.8 ns | 475 passed, 0 failed | 3549.26 to 3549.51 ns |
| 5.6 ns | 475 passed, 0 failed | 3547.46 to 3547.71 ns |

The ci runs on the same image also pass: `lane_errors` 187 passed, drift
(seed 3) 475 passed, stall 475 passed and resets 3,039 passed, each with 0
failed, and the four-state run in Icarus 5 passed, 0 failed. The offset runs
of the release list (offset 7 at 0, 6, 9, 14, 18 and 22 ns, offset 4 at 0 and
22 ns) all ended with 482 passed, 0 failed and the page margins of
`record.md` (24.97 to 41.64 ns at offset 7), and offset 8 forced at 22 ns
still fails with 446 passed, 26 failed. The offset runs were made on the
model before its window could be set by plusarg, with the same defaults.

The top-level testbench does not say where a lane samples, so we bind
`tb/lane/eye_margin.sv` into every `rx_lane` (`tb/lane/run.sh eye`). It
measures, over the last aligned stretch of each lane, the least time from a
data change to a sampling edge and from an edge to the next change, less the
database setup and hold. Without jitter the simulated window is 1701 ps, so a
centred lane keeps about 850 ps each side. The search may be off by half a
step and by half of what the end of the 3100 ps sweep cuts from a run wider
than 1017 ps (at most 171 ps), so the check asks for at least 600 ps each
side on all 24 lanes.

| Lane delay | Least setup, hold slack (old model) | Least setup, hold slack (new model) |
|---|---|---|
| 0 ns | 678 ps, 718 ps | 761 ps, 768 ps |
| 0.2 ns | 578 ps, 718 ps (lane 11 below 600) | 661 ps, 852 ps |
| 2.0 ns | 578 ps, 718 ps (lane 5 below 600) | 661 ps, 718 ps |
| 2.6 ns | 578 ps, 718 ps (lane 3 below 600) | 661 ps, 718 ps |
| 3.8 ns | 611 ps, 668 ps | 661 ps, 718 ps |
| 5.6 ns | 611 ps, 668 ps | 661 ps, 718 ps |

Every lane aligns at every delay with both models. With the database window
the search keeps every lane at least 661 ps from either side of it, while the
search on the old model left three lanes within 578 ps, because it saw a
wider eye. The largest difference between the two slacks of one lane is
374 ps, from runs cut by the end of the sweep. The check was seen to fail on
a log with one lane edited to 590 ps of hold slack, which the target runs
itself. `tb/lane/run.sh eye` took 6 min 13 s, of which about 3 min is the
build of the image.

## Not checked

* The falling-edge window is an assumption, and the window is a hard edge
  with no metastable tail.
* Before the bunch clock is selected the lanes align on the crystal clock,
  20 ppm off in the nominal case. The probe then saw the data drift 0.25 ns in
  12.6 us until a change fell 47 ps after an edge, inside the hold part. This
  is the behaviour `doc/interface_timing.rst` describes, and those stretches
  are left out of the figures above.
* The eye check covers the nominal case only, not drift, outages or resets.
* The control benches were not searched for the drive pattern that Verilator
  runs one clock early.
* `tb/top/run.sh release` was not run as a whole.
