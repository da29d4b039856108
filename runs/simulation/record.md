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
wrong frames at lane delays of 2.0 and 2.6 ns (known issue 18).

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
