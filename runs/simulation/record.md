# Top-level simulation of the image

The top-level testbench (`tb/top`, Verilator 5.046 with `--timing`) drives the
24 input lanes at bit level from the model's vectors and compares every output
frame with the model, masking only the latency stamp and the CRC, which it
checks itself. The image builds in about 4 minutes (2 threads) and simulates
about 5 us of traffic per second of wall time. Power-up takes about 170 us of
simulated time, because the clock monitor waits the default hold-off of 4000
crystal periods before it switches to the bunch clock and the lanes then run
their eye search.

## First runs: the orbit-marker event was cut (RTL of commit aec382a)

Events 1 to 23 of the nominal case matched bit for bit on the first run, but
the orbit-marker event that loads the phase came out with fewer candidates
than the model. Prints of the router showed four lanes refused as stale and a
router window restarted six ticks after the previous one.

```
173585.25 ns DEBUG router start event 90 valid 0
173660.25 ns DEBUG router start event 91 valid 1
173685.25 ns DEBUG router page 3 bx 0 usable afffbb
```

The phase load moved tick 0, so every stage restarted a window that the
previous, invalid event still had open, and the router had frozen its mailbox
page for the old window. The fix starts no window for an invalid event, makes
the router follow the newest page on every tick and keeps a completed frame
pending until a window takes it (commits f2a7496 and 22bdd32). The right
transmit side also sent its frames three lane ticks after the left side, with
stamps 1.4 ticks off, which the frame offset and follower timer now correct.

## Resets scenario (RTL of commit 88b8af5)

The first resets run found three faults, each fixed in commit 88b8af5:

| Finding | Before | After |
|---|---|---|
| first SPI access after a reset | shifted and lost (reset released by SCLK) | released at CS_N |
| processing reset in traffic | an old page resent as valid, 4049 ns latency | invalid frames until new events |
| left lane reset | right-side stamps wrong until three timer marks | right timer relocks at once |

## Stamps after a lane reset (RTL of the following commit)

After the fixes above the resets run still failed on latency stamps, off by
200 to 260 lane ticks on every lane after a left lane reset. Prints of the
router and frame builder showed that processing stays valid while the left
lanes realign, so the router took the reference start time from lane 0's
stale status word, which was counted in the timer from before the reset. The
router now flags an event whose reference lane frame it refused, and such an
event carries stamp 0. The run went from 3,970 passed and 52 failed to 2,566
passed and 4 failed; the 4 left are the last event of the final pass missing
on the left output lanes.

## Lane resets in traffic (RTL of commit 2c01e7a)

With the stamps fixed, the resets run still ended with 2,566 passed and 4
failed, all of them "event 7 of the last pass never matched" on output lanes 0
to 3. Each reset alone showed the same pattern: board, processing and SPI
passed, while lane_left and lane_right failed on the events in flight at the
reset. A frame trace (`+trace`, new in the testbench) of the 8-event run gave
the cause.

```
283576.06 ns lane_left reset asserted
284050.85 ns lane 0 frame with a line or CRC error
284050.93 ns lane 4 pass 2 event 7 BX 140 count 2/2   match
337484.32 ns lane 0 frame with a line or CRC error
341622.75 ns status 1111
367550.86 ns lane 0 invalid BX 3480
```

The left transmit side was reset while it was sending event 7, so that frame
was cut on the wire. The left lanes sent nothing valid again until lane 0 had
finished its eye search 54 us later, and the specification requires exactly
this of a lane-domain reset. The image followed the specification and the
testbench did not. It opened a window for the lane reset but still required every event of the
last pass at the end, and no replay follows a lane reset. Alone, with 24-event
passes, the resets hit more events. The right side also went invalid from the
third missing reference frame, because its frame counter follows lane 0. A
forced phase reload at the next orbit marker then marked five events invalid
on every lane (BX 3480 to 3560 above). In the full run that reload fell inside
the following lane_right window, and in the single run the simulation ended
before it, so neither had been checked.

Both effects follow from the three-mismatch rule of the specification, whose
reset table does not mention them. The interface now lists the frames that a
lane reset takes. The testbench excuses exactly those frames in the last-pass
check and reports how many. After a lane reset it now waits until every lane
sends valid frames again. For a left reset it also waits for the orbit marker
that carries the reload. Ten frames of normal traffic then follow the last
reset. Two planted faults in the behavioural image prove the new checks
(`lane_silent` and `lane_other` in the self-test).

| Run | Before | After |
|---|---|---|
| resets, all five, 8-event passes | 2,566 passed, 4 failed | 3,110 passed, 0 failed |
| resets=board | 816 passed, 0 failed | 816 passed, 0 failed |
| resets=processing | 904 passed, 0 failed | 904 passed, 0 failed |
| resets=lane_left | 559 passed, 36 failed | 959 passed, 0 failed (36 frames lost as allowed) |
| resets=lane_right | 1,589 passed, 24 failed | 1,689 passed, 0 failed (24 frames lost as allowed) |
| resets=spi | 766 passed, 0 failed | 866 passed, 0 failed |

No case event reaches the image after a lane reset has realigned, because a
lane reset does not replay the case. Routing from realigned lanes is therefore
seen only in filler frames at the top level.

## Loss of one input lane (working tree on 18c6ca3)

The phase compare of the sequencer and both transmit frame counters followed
lane 0 alone, and every missing reference frame was a mismatch. We moved the
reference to the lowest-numbered enabled and aligned lane, made a frame period
without any reference frame hold, and let a transmit side that leaves its own
reset take the other side's frame count (`specification.rst`, reference lane).

The first ci run of the change passed every run but one. The run with the
sequencer forced to `PHASE_OFFSET` 8, which must fail, passed with 482 checks.
The transmit sides had loaded from the first lane to align, a lane one lane
tick later than lane 0 at that delay, while the phase loaded from lane 0, so
the pick moved 8.3 ns away from the page count. The transmit sides now receive
no reference strobe until every enabled lane is aligned or the phase is
loaded, and the run fails again as it must.

```
182571.81 ns ERROR latency BX 0: 4047.86 ns over the limit of 3600 ns
```

With the fix, a left lane reset alone (8-event passes, `+trace`) gives one
invalid frame on lanes 0 to 3 about 1.1 us after the release and nothing on
lanes 4 to 7.

```
182053.00 ns lane_left reset asserted
182453.00 ns lane_left reset released
183555.12 ns lane 0 invalid BX 0
268153.00 ns latency over 187 events: 3553.05 to 3553.31 ns (426.4 to 426.4 lane ticks)
268153.00 ns page count before the pick: left 58.29 to 58.31 ns, right 58.29 to 58.31 ns
```

The same runs on the image of 18c6ca3, with the testbench of that commit:

| Run, 8-event passes, `+trace` | 18c6ca3 | With the change |
|---|---|---|
| resets=lane_left | 909 passed, 0 failed, latency over 81 events | 1,969 passed, 0 failed, latency over 187 events |
| invalid frames after the left reset | 106 on each of the eight lanes | 1 on each of lanes 0 to 3 |
| resets=lane_right | 1,525 passed, 0 failed | 1,555 passed, 0 failed |
| invalid frames after the right reset | 1 on each of lanes 4 to 7 | 1 on each of lanes 4 to 7 |
| ci set of `tb/top/run.sh` | 11 of 11 as expected | 11 of 11 as expected |

The testbench still checks the losses of the old rule only as an allowance, so
these runs pass with either image. No run here stops or disables a lane, and
none checks the FRAME_COUNTER_MISMATCH or PHASE_MISMATCH counters.

## Results

The table is from an earlier commit. The `make sim` runs of af44f29 give 475
passed for nominal and 187 for `lane_errors`, with 0 failed, because the runs
now hold fewer checks.

| Run | Result | Latency on lane 0 |
|---|---|---|
| nominal, 24 events | 499 passed, 0 failed | 3553.06 to 3553.31 ns |
| lane_errors, 8 events | 211 passed, 0 failed | 3553.20 to 3553.31 ns |
| drift, bunch clock +60 ppm drifting 4 ppm/us, crystal -45 ppm | 499 passed, 0 failed | 3546.26 to 3546.63 ns |
| resets, all five, 8-event passes | 3,110 passed, 0 failed | 3548.85 to 3553.31 ns |
| four-state run in Icarus, 6 us after reset | 5 passed, 0 failed | |

The latency is 426.4 lane ticks against the specification's limit of 432
(3.6 us), constant to 0.4 ns, and every latency stamp is within one lane tick
of the pin measurement. The drift run's latency is 7 ns shorter because the
bunch clock runs fast.

Not run here: the longer release set of `tb/top/run.sh release` (every case,
four drift seeds, five outage lengths).

## PHASE_OFFSET 4 to 8 and the page pick (RTL of commit 9955dd8)

The register accepts 4 to 7, and no top-level run had written it. The
testbench now writes it with `+phase_offset=N` before the first event, moves
every input lane with `+lane_delay_ns=X` and reports, per transmit side, the
time from the change of the completed-page count to each pick. The nominal
case ran at offset 7 with lane delays from 0 to 24 ns in 2 ns steps. The
delays fall into six bands, one for each alignment of the reference lane with
the lane and processing clocks, and the table gives one delay per band.
Offsets 8 and 9, which the register drops, were reached with `+offset_force`,
which forces the sequencer's input. Blank cells were not run.

| Lane delay | Offset 4 | Offset 5 | Offset 6 | Offset 7 | Offset 8 (forced) |
|---|---|---|---|---|---|
| 0 ns | 70.80 ns | 58.30 ns | 45.80 ns | 33.30 ns | 20.80 ns |
| 6 ns | | | | 33.30 ns | 20.80 ns |
| 10 ns | | | | 41.63 ns | 29.13 ns |
| 14 ns | | | | 29.13 ns | 16.63 ns, 26 failed |
| 18 ns | | | | 37.47 ns | 24.97 ns |
| 22 ns | 62.47 ns | 49.97 ns | 37.47 ns | 24.97 ns | 512.47 ns, 26 failed |

Every run without a failure ended with 482 passed, 0 failed, and its latency
was the same at every offset for one delay (3553.06 to 3553.31 ns at 0 ns,
3547.73 to 3547.98 ns at 22 ns), so neither the frames nor the stamps depend
on the offset while the pick gets the page. The failing runs at 8 ended with
446 passed, 26 failed, every frame one event late (delay 22 ns):

```
186571.72 ns ERROR latency BX 0: 4047.77 ns over the limit of 3600 ns
199503.00 ns latency over 26 events: 4047.73 to 4047.98 ns (485.7 to 485.8 lane ticks)
```

Offset 9 forced at 0 ns failed the same way (439 passed, 26 failed, 4053 ns).
A margin of 20.80 ns still works and 16.63 ns does not, as two lane ticks of
the count synchronizer plus the 4.17 ns grid of the two clocks predict. The
value of 512.47 ns means that the count changed 12.47 ns before the pick, too
late for the report's sampling, which sees a change one processing edge later.

Offset 7 is therefore kept. Its least simulated margin is 25.0 ns, but in the
alignments at 6 and 10 ns the reference lane's Gray count changes on a lane
edge that coincides with a processing edge (30 ps apart in the clock models),
and the simulation takes it on that edge. On the device the synchronizer may
take it a processing tick later, which would leave 20.8 ns at offset 7, the
least that works. `doc/control.rst` derives this, and known issue 15 keeps it
open.

A bound probe module, not kept, printed the times of lane 0's Gray count, its
first synchronizer stage and the frame strobe, which give the bands and the
alignment columns of the table in `doc/control.rst`. The sweeps also found
wrong frames at lane delays of 2.0 and 2.6 ns, traced in the next section.

| Run in `tb/top/run.sh` | Result |
|---|---|
| ci: offset 7, lane delay 22 ns | 482 passed, 0 failed, page count 24.97 ns before the pick |
| ci: offset 4 | 482 passed, 0 failed, page count 70.80 ns before the pick |
| ci: offset 7 written, 8 forced, lane delay 22 ns (must fail) | 446 passed, 26 failed |
| release: offset 8 written (must fail) | 481 passed, 1 failed (`PHASE_OFFSET: write of 0008, status 90, register reads 0005`) |
| release: offset 7 at six delays, 4 at two | as in the table above |

The three ci runs take about 85 s together. The release set was not run as a
whole; its new runs were run one by one on the same build with the same
plusargs. On the behavioural image, `+offset_force=8` ends the run at once
with `offset force: no path in dut_paths.svh` and 0 passed, 1 failed.

## Eye search across a bit edge (RTL of c70254e with this change)

With every input lane delayed 2.0 ns beyond the nominal phases, input lane 14
(at 6.2 ns) delivered no frame to the router in any event, and the nominal case
ended with 462 passed, 26 failed. A bound probe, not kept, printed the search
state of lane 14 and the age of the data at every IDDRX2F sampling edge, that
is the time since the last data edge. On the bunch clock the search found every
tap from 0 to 80 good and none from 84 up, and the comma moved to another bit
position between taps 40 and 44. The run of 0 to 80 was kept, and the lane
locked at its centre, tap 40, which sampled 6 ps after a data edge.

```
119131.06 ns iddr lane 14 tap 40: min age 0.005947 ns over 401 samples
120639.40 ns iddr lane 14 tap 44: min age 1.989036 ns over 398 samples
154597.73 ns lane 14 state 5 -> 7 tap 40 phase 0
156564.39 ns lane 14 frame 82 crc_ok 0 code_ok 1 tap 40 phase 4
159864.39 ns lane 14 state 7 -> 0 tap 40 phase 8
```

The edge clock of the PLL model gains 0.16 ps per us on the bunch clock,
because its half periods are rounded down to 1 fs, so the sampling edge
crossed the data edge 2 us after the lock. The next frame failed its CRC, four
bad frames restarted the search, and the lane was still searching when the
case ended. At 2.2 ns the same run was found with the bit edge between taps 32
and 36, and tap 40 sampled 0.17 ns before the next data edge, which held to
the end.

Three faults meet here.

- The eye search counts a tap as good when 48 characters decode after a new
  word boundary. A run of good taps can therefore span a bit edge when no
  checked tap lands in the unreliable region around it, which happens when
  that region is narrower than a sweep step (100 ps at `TAP_STEP` 4, 200 ps
  at 8). The centre of such a run can fall on the edge. This is a weakness of
  the receive lane.
- The IDDRX2F model never applied its 0.12 ns setup window in Verilator. Its
  `always @(D)` block, which records the time of the data edge, is taken for
  combinational logic and did not run after time 0, so every sample was clean
  and the simulated eye had no closed region.
- The DELAYF model lost data edges in Verilator whenever the delay exceeded
  their spacing, because Verilator holds the process for an intra-assignment
  delay. Every tap from 84 (2.1 ns, above the 2.083 ns unit interval) decoded
  badly, so only 2.0 ns of the 3.175 ns range could be used.

The lane benches run in Icarus, where neither model fault appears.

The fix:

- `rx_gearbox` passes on the bit position of the comma that set the boundary,
  and `rx_align` ends the open run and starts a new one when that position
  differs from the run's. This adds six flip-flops and a 2-bit compare.
- IDDRX2F records the data edge in an edge-triggered block, and DELAYF queues
  every edge with its own due time. A small bench of the delay line gave the
  same output in Verilator and Icarus at 2.525 ns with edges 1 ns apart.
- The testbench judges line and CRC errors only on frames that started after
  the image reported itself ready. With the repaired models the lanes finish
  their search closer together, and at 11 delays of the sweep the last lanes
  aligned less than one frame after the reference lane. The transmit counter,
  loaded at the reference lane's first frame strobe, was then loaded just
  before the ready report, and the frame it cut, as the frame counter rules
  allow, reached the receivers after it (475 passed, 8 failed, one frame per
  output lane).

New checks: `rx_step8_phase533_jitter0` in `tb/lane/run.sh sim` runs the lane
at `TAP_STEP` 8 without jitter at a phase where the bit edge falls between
taps 56 and 64 and the centre of the whole sweep, tap 60, samples 50 ps after
it. On c70254e it fails (aligned only at 82 us, 5 frames checked), with the
change it passes at tap 28. `tb/top/run.sh ci` adds nominal at 2 ns (33 s),
and `release` adds nominal at 0.2, 2.0, 2.6, 3.8 and 5.6 ns.

Sweep of the nominal case from 0 to 8.4 ns in 0.2 ns steps, 43 runs each:

| Lane delay | c70254e | RTL change only | models and testbench only | this change |
|---|---|---|---|---|
| 0.2 ns | 466 passed, 18 failed | 475, 0 | 475, 0 | 475, 0 |
| 0.8 ns | 453 passed, 44 failed | 475, 0 | 475, 0 | 475, 0 |
| 2.0 ns | 462 passed, 26 failed | 475, 0 | 475, 0 | 475, 0 |
| 2.6 ns | 452 passed, 46 failed | 475, 0 | 475, 0 | 475, 0 |
| 3.8 ns | 379 passed, 192 failed | 475, 0 | 475, 0 | 475, 0 |
| 4.4 ns | 347 passed, 256 failed | 475, 0 | 475, 0 | 475, 0 |
| 5.0 ns | 459 passed, 32 failed | 475, 0 | 475, 0 | 475, 0 |
| 5.6 ns | 451 passed, 48 failed | 475, 0 | 475, 0 | 475, 0 |
| the other 35 | 475, 0 | 475, 0 | 475, 0 | 475, 0 |

With the models repaired, the old eye search passes every delay at the top
level, because the 0.12 ns window is wider than the 100 ps step and always
marks a bad tap at the edge. The top-level runs therefore guard the models,
and only the lane bench guards the run split.

The repaired models also move the reference lane's taps. The alignment with
the 41.6 ns margin now spans lane delays of 7.8 to 9.6 ns instead of 8.4 to
10.0 ns or more, and 10 ns now gives the 29.1 ns alignment, so the release runs
offset 7 at 9 ns instead of 10 and `doc/control.rst` lists 9 ns. The margins
of the six alignments changed by 0.01 ns at most:

| Lane delay | Offset 7 | Offset 4 | Latency |
|---|---|---|---|
| 0 ns | 33.30 ns | 70.80 ns | 3553.06 to 3553.31 ns |
| 6 ns | 33.30 ns | | 3547.06 to 3547.31 ns |
| 9 ns | 41.64 ns | | 3552.39 to 3552.64 ns |
| 14 ns | 29.14 ns | | 3547.39 to 3547.64 ns |
| 18 ns | 37.47 ns | | 3551.73 to 3551.98 ns |
| 22 ns | 24.97 ns | 62.47 ns | 3547.73 to 3547.98 ns |

Every one of these runs ended with 482 passed, 0 failed. Offset 8 forced at
22 ns still fails with 446 passed, 26 failed, and a write of 8 with 481
passed, 1 failed.

| Command | Result |
|---|---|
| `make lint` | passed (the first try flagged a blocking assignment and a delay in the new model code, both changed) |
| `make unit-lane` | all lane checks passed (6 lint runs, 11 simulations, 6 bad-input checks) |
| `make sim` | nominal 475, `lane_errors` 187, drift 475, stall 475, four-state 5, resets 3,069, delay 2 ns 475, offset 7 at 22 ns 482, offset 4 482 passed with 0 failed, offset 8 forced failed as required, 8 min 51 s |

Not run: `make release` as a whole (its new runs were run one by one with the
same build and plusargs), `make coverage`, `make smoke`, the unit timing of
`rx_lane_core` and `tb/lane/run.sh equiv`. The equivalence run compares with
`HEAD`, whose search picks another tap wherever a run of good taps spans a bit
edge, so it is expected to show differences there. The DELAYF model still
takes a step on the rising edge of LOADN when the last move went up, so in the
first search after power-up its delay is one tap (25 ps) above the fabric
count. That was left as it is.

## Netlist smoke test (netlist of a9d45e2)

`tb/top/run.sh netlist` converts the netlist of `make synth` to Verilog with
Yosys and runs the top-level testbench on it in Verilator. The first builds
stopped in Verilator on two parts of the netlist. The EHXPLLL instances carry
every parameter of the primitive, which the PLL model did not declare, and
the MISO tristate buffer is left as an internal Yosys cell.

```
%Error: build/tb_top/netlist/extender_top.v:1007277:13: Can't resolve module reference: '$_TBUF_'
%Error-PINNOTFOUND: build/tb_top/netlist/extender_top.v:48177:6: Parameter not found: 'SYNC_ENABLE'
%Error: Exiting due to 34 error(s)
```

The PLL model now accepts those parameters without modelling them, and the
buffer is mapped to an assignment with `techmap -map +/simcells.v`. The
installed `cells_sim.v` declares DP16KD only as an empty black box and has no
MULT18X18D, so both got project models in `sim/ecp5/netlist`, read ahead of
`cells_sim.v`.

The next build compiled the generated C++ at Verilator's default -Os. Two of
the four compile units took over 40 minutes each, so the script now passes
`OPT_FAST=-O0`.

| Netlist testbench build | -Os | -O0 |
|---|---|---|
| Verilator to C++ | 450 s | 419 s |
| C++ compile on four cores | 2,992 s | 185 s |
| `rank_limits`, 183 us simulated | 100 s | 419 s |
| Result | 155 passed, 0 failed | 155 passed, 0 failed |

The stub page guard is off in the netlist run, because the engine signals it
watches are optimized away. The resets, stall and drift scenarios were not run
on the netlist.

## Set 1 bend words, stray commas and a set 1 case on the netlist (RTL of 1de2ee0)

We ran the top-level testbench on the RTL of 1de2ee0 with the testbench and
case changes of this record, on three cores shared with other work, so wall
times are long. The scratch copies named below were made for one run each and
are not in the repository.

The `table_load` case now lists all 128 bend words, with 0x42 and 0x7D set
to 1 in the set 1 half. Its expected frames are unchanged, because the case
runs in window set 0. The short load and the full load were both run with the
64-word limits of `table_port` put back in a scratch copy.

```
320950.00 ns ERROR table load: table 1 copy 0 word 42 reads 0000 status 90, expected 001
3680950.00 ns ERROR table load: table 1 copy 0 word 40 reads 0000 status 90, expected 001
```

The full load of the release form fails on the RTL as it stands. Its 416
writes and 4864 reads end at 16.07 ms, and the frames of events 0 to 36 after
it carry too few candidates, then every frame matches again. The 64-word case
of 1de2ee0 ends its load at 13.56 ms and passes on the same binary. A trace
of the 128-word run shows status pin 2 dropping and coming back about every
50 us from 4.95 ms on, so input lanes lose their alignment and search again
while the load runs. A scratch copy that waits 15.3 ms after the short load
before the traffic fails in the same way (5,816 passed, 272 failed), with the
same flapping of pin 2 from about 5 ms, so the failure follows the time since
power-up and not the SPI traffic. The pin latency falls with the run length,
which points at a drift between the behavioural PLL outputs and the bunch
clock. The drift itself was not measured, and the models were not changed.

| Load ends | Latency | Page count before the pick |
|---|---|---|
| 0.8 ms (short load) | 3561.24 to 3561.54 ns | 66.49 to 66.54 ns |
| 13.56 ms (64 bend words) | 3559.21 to 3559.50 ns | 64.46 to 64.49 ns |
| 16.07 ms (128 bend words) | 3558.81 to 3559.10 ns | 64.05 to 64.09 ns |

The stray comma run (`lane_loss`, `+loss=commas`, lane 0) passed. Three
scratch copies showed that its new checks fail. With the reference choice held
after the phase load the reference check failed (`reference lane 0 while the
lane is lost, expected 1`). With lane 0's errors left out of the router's count
LANE_ERRORS rose by 0 against 105 to 113. With the frame-start comma also
replaced by data, so that the lane completes frames 250 ns late, the run
counted PHASE_MISMATCH 0 to 2 and FRAME_COUNTER_MISMATCH 0 to 3 and failed
there, while every frame stayed exact. That is the case whose outcome the
documents leave open, and it is not part of any run set.

| Run | Result | Wall |
|---|---|---|
| `tables`, short load | 6,961 passed, 0 failed (13 writes, 190 reads) | |
| `nominal`, full load, 128 bend words | 20,631 passed, 545 failed | about 60 min |
| `nominal`, full load, 64 bend words (case of 1de2ee0) | 18,472 passed, 0 failed | 37 min |
| full load, 64-word limits in `table_port` | 20,343 passed, 833 failed (288 read-backs and the 545 above) | |
| short load of 8 events, 64-word limits | 5,207 passed, 25 failed (24 read-backs, TRUNCATIONS) | |
| `lane_loss`, stray commas on lane 0 | 5,139 passed, 0 failed, LANE_ERRORS 109 against 105 to 113 | 50 s |
| `make smoke` | `rank_limits` 155 passed, `set1_four_writes` 162 passed, 0 failed | 18 min 51 s |
| `make coverage` | 97.8% of 2,552 lines in 55 files, every run passed | 27 min 17 s |
| `make sim` | every run as expected | 21 min 49 s |
| `make model-test` | 136 passed | 28 s |
| `tb/top/run.sh selftest` | 36 runs, each as expected (28 must fail) | 10 min 14 s |

The TRUNCATIONS failure of the 8-event run comes from the register check,
which expects the truncations of the whole case. The `tables` run first upset
the set 1 half of the bend tables as well, and its attempts then ran past the
end of the case, with one write-back meeting an engine read and the LATENCY
read landing on the first filler frame. The upsets stop at the set 0 half
again.

Before the `DUT_TREE_DEPTH` change, the netlist, behavioural image and port
list builds stopped on `control_pkg::TREE_DEPTH`, so `make smoke` and
`run.sh selftest` could not run on 1de2ee0.

Not run: `tb/top/run.sh release` as a whole, `make test`, the campaign.

## Long simulations on 8a63506

`tb/top/run.sh release` ran once on a clean worktree of 8a63506 (window set 1
RTL, before the match engine change of ee4de41), three runs at a time, in
4,227 s beside four place-and-route seeds. Of its 116 runs 113 ended as
expected and three failed:

| Run | Result |
|---|---|
| two whole orbits with `max_occupancy` mixed in | 6,523 passed, 0 failed, latency 3,561.36 to 3,561.64 ns over 363 events |
| every case, drift, outages, lane loss with stray commas, offsets, set 1 cases, planted faults | as expected |
| tables, short load | 6,961 passed, 0 failed |
| tables, full load of 128 bend words | 20,631 passed, 545 failed, past about 14 ms of simulated time |
| `+resets=lane_left` alone | 3,874 passed, 4 failed |
| `+resets=lane_right` alone | 3,874 passed, 4 failed |

```
251503.00 ns case replayed as pass 2 after the lane_right reset
280053.00 ns ERROR lane 4: event 7 of pass 1 never matched
280053.00 ns 16 frames lost to lane resets as the interface allows
```

In both lane side resets the output lanes 4 to 7 never send event 7 of the
first pass, one frame beyond what the interface allows a lane reset to lose.
The ci form, which runs every reset in one simulation, passes, and the two
runs passed in the release run of f2bbfff, so a change between f2bbfff and
8a63506 broke them. It was not traced. The full table load is the failure of
the section above. The match engine change of ee4de41 came after this run.

## Lane side resets alone (RTL of 96cbe84 with this change)

Both runs fail on 96cbe84 as they did on 8a63506. The left run misses event 7
of pass 1 on its own output lanes 0 to 3 and the right run on lanes 4 to 7, so
the section above is wrong to give lanes 4 to 7 for both. We built both runs
from archives of seven commits. f2bbfff, 68252ef, eaa520d and ad49f28 pass,
while 6c76067, 772939c and c627701 fail. The transmit counter reload of
c627701 is therefore not the cause, because its parent fails already. The
first failing commit is 6c76067, which sends the transmit frame one lane tick
later (`TX_FRAME_OFFSET` 56) and changes nothing in the resets.

A scratch copy of the testbench printed the right transmit counter and the
receiver of output lane 4 in the right run. The reset is released at
196,903 ns. The counter runs unloaded from 0 and loads from the left side's
mark at 197,122.75 ns (count 26 to 9), which splices the character stream.
The receiver had dropped its alignment at 197,084 ns, at the second frame
boundary without a K28.5 since the reset, and it took a K28.5 that the splice
put on the line at 197,145.80 ns, 39 bits off the frame boundary.

```
197084.34 ns PROBE rx lane 4 locked 0
197122.75 ns PROBE R count 26 loaded 0 misses 0 peer_loaded 1 peer_mark 1
197165.59 ns PROBE rx lane 4 comma at 197145.80
198165.60 ns PROBE rx lane 4 locked 0
198584.35 ns PROBE rx lane 4 comma at 198564.56
```

The receiver needs two frame boundaries without a K28.5 to leave a false
alignment, so it was still on it when event 7 started at 198,064 ns, 1.16 us
after the release. The image had picked that frame as usable and sent it
valid. The testbench excuses frames that start up to 1 us (plus 10 ns of lane
skew) after the release, which is what the interface allows, so the allowance
was right. The fault is in the image, whose line after the reset carried a
comma that cost a frame the interface calls valid. Whether a run hits it
depends on where the load falls against the receiver's loss of alignment,
which is why the one-tick move of 6c76067 exposed it and the ci form passes.

The fix is in `tx_side_core`. A fourth field `started` joins the triplicated
`frame_state`, set in the tick before the first count 0 after a load. While
it is clear and the other side is loaded, the gearbox registers of the four
lanes load zero, so a side leaving its own reset keeps its lanes low until its
first frame on the other side's timing. With neither side loaded (power-up,
board reset, clock switch) the lanes still carry the invalid frames of the
free-running count. The stall run (`+scenario=stall +events=12`) with a trace
shows the same frames as on 96cbe84 during the outage, and at power-up one
frame before the image is ready is now cut instead of invalid.

`tb_tx_peer` now checks that a side leaving its reset keeps its lanes low until
its first frame and that this frame opens with K28.5. It failed on the 96cbe84
RTL (`side 0 lane 0 sends 1001 before its first frame (count 5, loaded 0)`,
528 lane ticks) and fails with `+break=line`, which is now in
`tb/lane/run.sh bad`. The top-level testbench takes `+reset_delay_ns=N` to
place a lane reset later in the frame. With the 96cbe84 RTL it fails at 0 and
200 ns and passes at 100, 300 and 400 ns, so the release list now runs 100 to
400 ns beside the run at 0.

| Run | 96cbe84 | With the change |
|---|---|---|
| `+scenario=resets +resets=lane_left +case=tests/cases/nominal` | 3,882 passed, 4 failed | 3,892 passed, 0 failed, 16 frames excused |
| `+scenario=resets +resets=lane_right +case=tests/cases/nominal` | 3,910 passed, 4 failed | 3,918 passed, 0 failed, 16 frames excused |
| left and right, `+reset_delay_ns=200` | 3,882 and 3,928 passed, 4 failed each (event 8) | 3,902 and 3,944 passed, 0 failed |
| left and right, `+reset_delay_ns` 25 to 475 in steps of 25 | run at 100 to 400 in steps of 100 only, 200 fails | 38 runs, 0 failed, 12 or 16 frames excused |
| `+resets=lane_right +wrong_pass=1 +wrong_event=7` (must fail) | | 3,917 passed, 2 failed (the frame and `event 7 of pass 1 never matched`) |
| `+resets=lane_left +wrong_pass=2 +wrong_event=13` (must fail) | | 3,891 passed, 2 failed |
| `+resets=` board, processing, spi | | 1,222, 1,328 and 2,549 passed, 0 failed |
| `+resets=lane_left +events=8`, and with `+strobe_late +quiet_after=200` (must fail) | | 3,222 passed, 0 failed, and 664 failed with the late crossing shown |
| `tb/top/run.sh ci` | `ci_resets` 8,835 passed | 31 runs as expected, `ci_resets` 8,835 passed, 18 min 44 s |
| `tb/top/run.sh selftest` | | 36 runs as expected, 10 min 18 s |
| `tb/lane/run.sh lint`, `sim`, `bad` | | 7, 12 and 11 passed |
| `tx_side_core` out of context, seed 1 | 166.33 MHz, 900 LUT4, 532 flip-flops | 167.67 MHz, 924 LUT4, 535 flip-flops |

Not run: `tb/top/run.sh release` as a whole, `make test`, synthesis of the
image with `check_tmr` (run only on the unit netlist of `tx_side_core`, 2
groups with 39 flip-flops in copies against 36), the fault campaign, coverage,
the netlist smoke test, `tb/lane/run.sh equiv` and place and route.

## Long simulations on 5f4ff8f and eff4c54

`tb/top/run.sh release` ran in clean clones with `RELEASE_JOBS=3` and an
empty HOME, beside four place-and-route seeds: once on 5f4ff8f (PLL model fix,
seed engine cut copies, second rank tree node) and once on eff4c54, which adds
the held transmit line of the section above and the lane resets at 100 to
400 ns.

| Run | 8a63506 | 5f4ff8f | eff4c54 |
|---|---|---|---|
| runs as expected | 113 of 116 | 123 of 125 | 133 of 133, 67 min |
| two whole orbits, `max_occupancy` mixed in | 6,523 passed, 3,561.36 to 3,561.64 ns | 6,523 passed, 0 failed, 3,561.42 to 3,561.68 ns over 363 events | 6,523 passed, 0 failed, 3,561.42 to 3,561.68 ns over 363 events |
| full table load, 128 bend words | 545 failed | 20,904 passed, 0 failed | 20,904 passed, 0 failed, 3,561.42 to 3,561.68 ns over 490 events |
| `+resets=lane_left`, `+resets=lane_right` alone | 4 failed each | 4 failed each | 3,892 and 3,918 passed, 0 failed |
| lane resets at 100, 200, 300 and 400 ns, both sides | not run | not run | 8 runs, 0 failed |
| least page count margin over six alignments, offset 5 and 7 | 58.30 and 33.30 ns | 58.33 and 33.33 ns | 58.33 and 33.33 ns |

The offsets forced to 4 and 9 fail as before (602 and 26 failed checks), and
the register refuses 4 and 8. The latency moved by 0.04 ns against 8a63506,
which is the PLL model's edge placement, not the RTL. Not run on these
commits: coverage and the lane eye check.

## Reference lane sending whole frames at a wrong position (testbench of 0d41a78)

The documents left open whether a reference lane that sends whole frames at a
wrong position, each with a code error, reloads the phase. Its fourth bad frame
carries the third mismatch and also ends its alignment, so the question is
whether the frame count or the change of reference reaches the compare first.
We counted both paths from the RTL (`doc/control.rst`, Reference loss against
the third mismatch) and then traced them in two runs with a probe module bound
into a separate build, which is not committed. The lines are copy a of the
sequencer (phase, target 39, frame seen, mismatch run, reload pending), the
synchronized aligned flag of lane 0 (`al0`, then `held0` after the filter) and
the reference lane, select and staged switch, trimmed to those fields.

Frames 22 characters late (41.7 ns early), third whole frame:

```
261060.25 ns ph=35 al0=0 held0=1 ref=0 sel=1 swst=0 seen=1 run=2 pend=0
261110.25 ns ph=39 al0=0 held0=0 ref=1 sel=1 swst=0 seen=0 run=2 pend=0
261135.25 ns ph=1  al0=0 held0=0 ref=1 sel=2 swst=1 seen=0 run=2 pend=0
261147.75 ns ph=2  al0=0 held0=0 ref=1 sel=2 swst=0 seen=0 run=3 pend=1
```

Frames 4 characters late (83.3 ns):

```
260685.25 ns ph=5  al0=0 held0=1 ref=0 sel=1 swst=0 seen=1 run=2 pend=0
260760.25 ns ph=11 al0=0 held0=0 ref=1 sel=2 swst=1 seen=0 run=2 pend=0
261110.25 ns ph=39 al0=0 held0=0 ref=1 sel=2 swst=0 seen=1 run=2 pend=0
```

In both the compare saw the switch 6 ticks after the frame. Early by 4 ticks,
the verdict at phase 1 came in the switch tick, lane 1's frame at phase 39 had
been taken into the new sample without being seen, and the third mismatch set
the reload. Late by 6 ticks, lane 1's next frame was a hit 34 ticks after the
switch and cleared the run. The transmit counters of both sides reached three
mismatches in both runs, because they take the strobe at the comma. The left
side reloaded on lane 1's orbit marker strobe onto the same count, and the right
side still had its reload due at the end of the trace.

| Run (`lane_loss`, lane 0) | Result | PHASE_MISMATCH | FRAME_COUNTER_MISMATCH | Invalid frames per lane | Wall time |
|---|---|---|---|---|---|
| `+frame_shift=22` | 7378 passed, 0 failed | 0 to 3 | 0 to 4 | 5, resuming at the orbit marker event (BX 16) | 56 to 69 s |
| `+frame_shift=4` | 7476 passed, 0 failed | 0 to 2 | 0 to 3 | 0 | 58 to 62 s |
| `+frame_shift=22 +expect_fault=shift_outcome` | 7369 passed, 57 failed | | | | 59 s |
| `+frame_shift=21` (open) | 0 passed, 1 failed, refused at time 0 | | | | |

The latency stayed at 3,561.42 to 3,561.68 ns in both passing runs, with the
five invalidated events excused and every other frame compared. The wrong
expectation with a 4-character shift also fails (7475 passed, 9 failed, on
PHASE_MISMATCH and the missing invalid frames). Not run: the open ticks -7 to
-5, a switch seen after 5 ticks (where `E0` comes 8.33 ns after the lane edge),
odd shifts other than the refused one, a reference lane on the right side, and
the whole `tb/top/run.sh ci` and `release` sets with these runs in them.
With the same build, `+loss=commas +lost_lanes=0` still gives 4827 passed, 0
failed, as before the change, and `+loss=stopped +lost_lanes=0,12` 7922
passed, 0 failed.

## Pin latency over input lane delays and outages (RTL of 243ae3e)

The `nominal` case ran with every input lane delayed by 0 to 8.25 ns in steps
of 0.25 ns (`+lane_delay_ns`). The pin latency was 3,553.92 to 3,562.26 ns. It
fell with the delay and jumped back by one lane tick between 7.50 and 7.75 ns,
which is the derived window of the simulation models (3,553.7 to 3,562.0 ns,
`doc/specification.rst`, Latency) to within the 0.26 ns sampling step of the
testbench's receiver. In outage runs of 1 to 20 us with the bunch clock at
+50 ppm it was 3,556.08 ns before the outage and 3,553.58 to 3,562.07 ns after
it. Every figure is inside the limit of 3.6 us. Not run here: the latency from
a new reference lane after a change of reference, which the derivation bounds
at 3,543.8 to 3,571.9 ns.
