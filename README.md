# Track-trigger extender image

SystemVerilog image for one LFE5U-85F (speed 8, CABGA554) on the track-trigger
extender board, with a bit-exact Python model of its integer arithmetic. The
image takes 96 stubs per event on 24 LVDS lanes, forms tracklets from the two
inner layers, projects them into the two outer layers, matches stubs there,
ranks the candidates and sends at most twelve per event on 8 LVDS lanes, one
event every 500 ns at fixed latency. Control state is triplicated and the
tables and stub memories carry SECDED codes.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, fixed-point arithmetic, schedule, latency, clocks, resets, protection |
| `doc/interface.rst` | ports, frame formats, SPI protocol, register and table maps, request outcomes |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/pin_plan.rst`, `doc/clock_reset.rst`, `doc/floorplan.rst` | pins and banks, clock and reset plan, crossings, regions |
| `doc/model.rst`, `doc/lanes.rst`, `doc/control.rst`, `doc/verification.rst` | model, lanes, control and top-level testbench notes |
| `runs/` | records of the runs that decided something |

## Test command

```
make test
```

`.ci/run` installs the Python packages of `model/requirements.txt` and calls
`make test`, which runs these checks in six groups side by side
(`scripts/run_checks.sh`) and ends with a line `checks: N passed, N failed`:
Verilator lint of the whole image, the model's pytest suite, the pin plan check
of the LPF, the unit testbenches of every block, the top-level testbench
against the model's vectors with the four-state run in Icarus, synthesis of the
whole image with the triplication netlist check, packing for the device, the
planted-fault check (`tests/faults/table.tsv`, drawn by
`scripts/plant_faults.py` before it was first run), and the copy region mover
with the placement check on a small design (`make regions-test`, about 40 s). Full-size runs are `make pnr`
(one place and route with the block RAM and multiplier floorplan of
`flow/block_floorplan.py` and the copy regions of `flow/regions.py`,
timing-driven, seed 1, no allow-fail option; `SEED`, `PLACER` (static or
heap), `REGIONS` (how the copy regions are met, `constrained` or `moved`, or
`blocks` for the block floorplan alone, `none`, or a pre-place script),
`ROUTER` (router1 or router2), `PNR_OPTIONS` (extra nextpnr options) and `RUN`
(the folder under `build/pnr`) choose the run), `make pnr-seeds` (seeds 1 to 4
side by side, failing unless seed 1 and one other meet every clock),
`make coverage`
(line coverage of the RTL, at least 90%), `make smoke` (the top-level
testbench on the synthesized netlist) and `make release` (everything, plus the
long simulations). `make unit-timing` times every unit alone.
`make cases` regenerates the test vectors and default tables from the model.

## What is met and what is open

Figures name the commit whose files produced them. A commit named here may be
older than the files around it; the run records in `runs/` say what was run.

| Target | Status | Figure | Commit |
|---|---|---|---|
| At least 95% of isolated tracks above 2 GeV found as triplets | met in the model | 0.9996 +- 0.0001 on 10,000 events with pileup 12 per layer (`runs/model/study.md`) | a042ab4 |
| Bit-exact agreement of RTL and model | met on the top-level testbench for `nominal`, `lane_errors`, drifting clocks, a 3 us bunch-clock outage, resets in traffic, input lanes 2 ns late and PHASE_OFFSET 4 and 7, and on the unit benches for all seven vector cases | 475 passed, 0 failed (nominal); resets 3,069 passed, 0 failed | 72b9949 |
| Latency at most 3.6 us, constant to one bunch clock | met in simulation | 3.553 us on every event, spread 0.25 ns | 72b9949 |
| Latency stamp on every event | met in simulation, within one lane tick of the pin measurement; stamps in the 8.5 us after a lane reset are not measurements (`doc/interface.rst`) | | 72b9949 |
| Every single upset in protected state masked | partly shown: netlist check, control campaign, table and stub-memory flips in the unit benches, output-page state in the lane bench | see known issue 6 | b43d3f1 |
| Planted faults caught by the checks | met | 3 of 3 run (two RTL lines, one constraint line); a fourth drawn fault is listed as equivalent with its reason | 72b9949 |
| Triplication survives synthesis | met | `check_tmr: PASS 103 triplicated groups, 3024 flip-flops in copies, 5 synchronizer groups` | 72b9949 |
| Every port has its pin and I/O standard | met | 43 pins, LPF generated from the pin plan and checked against the device database | bde52a9 |
| Fits the device | met: placed and routed at 71% of the logic cells | 59,768 logic cells, 46,258 flip-flops, 194 DP16KD, 88 MULT18X18D; timing-driven router1 done in 35 to 43 min on seeds 1 to 4 (`runs/pnr/record.md`) | 72b9949 |
| About 50,000 LUTs (customer estimate) | not met | 55,809 LUT4 sites | 72b9949 |
| Each unit out of context a third faster than its clock | met, the ranker by 0.004 ns | ranker 107.04 MHz and control 114.64 MHz against 107; the others 125.9 to 229.9 MHz (`runs/units/record.md`); the receive lane core again at 72b9949, 196.50 MHz against 160 | f1e66f4 |
| Copies placed in three separate regions | open, see known issue 1 | | 05dcf8c |
| Closed at 80 MHz, hold too, on the committed seed and one of three others, without allow-fail | met on seeds 1 and 4, seeds 2 and 3 miss the lane clock by 0.102 and 0.178 ns (known issue 1); hold as "no violation reported" (known issue 10) | processing 81.91, 86.50, 79.54 and 81.69 MHz, lane 123.56, 118.55, 117.50 and 123.17 MHz on seeds 1 to 4; on dd4cff1 seeds 1, 2 and 4 met | 72b9949 |
| Every clock crossing synchronized and bounded in the routed delays | met on seeds 1 to 4 | synchronizer inputs at most 3.32 ns against 4.17 ns (lane and processing clocks), clock pairs at most 14.87 ns against 25 ns (SPI to processing) (`flow/report.py`, `doc/clock_reset.rst`) | 72b9949 |
| Fault campaign of the whole image with unchanged outputs | open (only the control block's own campaign exists) | 410 flips, no output change | b43d3f1 |
| No unknown control output after reset (four-state run) | met | 5 passed, 0 failed, 6 us after reset | 72b9949 |
| 90% line coverage of the RTL | met on the lines that Verilator counts (known issue 8) | 94.6% of 1,879 lines in `rtl/` (`make coverage`: top-level ci runs and the Verilator unit benches) | e0a75a5 |
| Smoke test on the synthesized netlist | met on one case | `rank_limits` on the netlist of `make synth`: 155 passed, 0 failed, stub page guard off (`make smoke`, about 10 minutes) | 72b9949 |
| Long simulations (`tb/top/run.sh release`) | met | every case, four drift seeds, five outage lengths and each reset alone, all with 0 failed | e0a75a5 |

## Known issues

Each item is a missed target, a failing test, a part not built or a weakness
found by a check or by reasoning, with its reason.

1. **Two seeds of four miss a clock, and the copy regions are not
   honoured.** With the block RAM and multiplier floorplan of
   `flow/block_floorplan.py` and timing-driven static placement, the netlist
   of 72b9949 routes on seeds 1 to 4 in 45 to 55 minutes each. Seeds 1 and 4
   meet every clock. Seeds 2 and 3 miss the lane clock by 0.102 and 0.178 ns
   on a left transmit encoder's byte into its running disparity, and seed 3
   also misses the processing clock by 0.072 ns on the table port address
   into a far window table, which crosses the device from the control
   region. On the netlist of dd4cff1 seeds 1, 2 and 4 met and seed 3 missed
   the lane clock by 0.144 ns, and on that of e0a75a5 seeds 1 to 3 met. The
   processing clock keeps 0.07 to 0.94 ns on the seeds that meet. With the
   copy regions of `flow/regions.py` the static placer does not finish
   legalising and the analytical placer fails on a copy's carry cell, so the
   placement check fails with 6,778 copy cells outside their regions on
   seed 1. Every run is in `runs/pnr/record.md`.
2. **LUT use above the estimate.** 55,809 LUT4 sites against 50,300 (commit
   72b9949). Per unit (`runs/synthesis/record.md`, netlist of 41c0911) the
   receive lanes take 10,986 against 6,000, the match engines 14,493 against
   11,200 and the ranker with the frame builder and transmit sides 9,859
   against 5,100. The seed engines, projection units and router are below
   their estimates. The twelve candidate-store copies of the ranker (1,656
   sites) remain because the frame builder takes all twelve candidates in one
   tick, and block RAM for them would need about 36 DP16KD when 14 are free.
3. **A left lane reset costs five events on every lane.** The right transmit
   side and the sequencer's phase compare follow lane 0, so while the left side
   realigns the right side's frames go invalid, and the missing reference
   frames force a phase reload at the next orbit marker that marks five events
   invalid on all eight lanes (`doc/interface.rst`, output after a lane reset).
   The testbench checks exactly these losses. No case event reaches the image
   after a lane reset has realigned, because the testbench does not replay the
   case then, so routing from realigned lanes is seen only in filler frames.
4. **Ranker barely above the one-third margin.** Out of context the ranker
   reaches 107.04 MHz against an aim of 107 MHz on seed 1 (commits 4a3d205
   and f1e66f4), and the control block 114.64 MHz. The ranker's output selection
   limits it, and its round robin and insertion are within a few percent.
   Other seeds and nearby netlists gave 96 to 107 MHz for the ranker, or
   stalled in the static placer's EBR spreading (`runs/units/record.md`). The
   unit timing (`make unit-timing`) is not part of `make test`.
5. **Latency three ticks above the design budget.** The testbench measures
   3.553 us against the budget of 3.51 us; the limit of 3.6 us is met with 47 ns
   to spare.
6. **Fault campaign not built.** The specification defines it; only the
   control block's own campaign exists (410 flips of one copy of every
   triplicated bit, no output change). Table and stub-memory flips are covered
   by the unit benches of the seed and match engines.
7. **Spy buffers not built** (8 EBR in the estimate).
8. **Coverage and netlist smoke test are narrow.** Verilator counts lines in
   processes only, so 16 files of assignments and instances are outside the
   figure, and the Icarus benches (control, clocking, most lane benches) add
   nothing to it. SPI table writes and most register reads are not exercised
   by any counted bench. The smoke test runs one case in the nominal scenario,
   zero-delay and two-state, with the stub page guard off, on the project's
   own DP16KD and MULT18X18D models (the installed cell library has none),
   which are checked only through that run. `rtl/lane/enc_8b10b.sv` is listed
   in `rtl/files.f` but not used by the image.
9. **Clocking assumptions not confirmed on a device.** The processing-clock
   select (DCSC) is wired one-hot from a measurement published for the
   primitive, not from a vendor truth table. Both sides share one edge clock
   and one lane clock divided on the right side, and the skew of that lane
   clock to the left banks' gearing is not analysed by nextpnr. The 240 MHz
   edge clock and the LVDS pin timing are not timed.
10. **Hold slack is only seen when violated.** nextpnr prints hold results only
    for failing paths, so `flow/report.py` fails on a violation but cannot give
    a worst hold slack. It gives the shortest arrival at a register input from
    its own clock instead (0.41 ns on the processing clock and 0.60 ns on the
    lane clock on every seed of 72b9949), which is before the hold time and
    the clock skew.
11. **Efficiency at higher pileup.** At a pileup mean of 20 stubs per layer the
    model finds 0.944 of the tracks, below the 95% target, because the upstream
    limit of 24 stubs per layer drops stubs. The target is met at the nominal
    pileup of 12.
12. **CI time measured on this machine only.** `.ci/run` on a fresh clone
    with an empty environment (PATH only, empty HOME) passed all 13 checks in
    7 minutes 55 seconds on commit 72b9949, while four place-and-route runs
    shared the machine. Whole-image synthesis with its checks (446 s) and the
    top-level simulations (458 s) are the longest groups. The CI figure of a
    landing on the CI machine itself is not known here.
13. **Window set 1 is not exercised** by any vector case, and no case sends a
    projection to an engine without a store for its unit.
14. **Repeated code.** The projection unit and seed engine share their vote
    and tracklet-memory boilerplate, and the front-end benches repeat their
    vector readers, and the two lane equivalence benches share the shape of
    their comparison loop, and the aligner and framer define three LFSR step
    and preset function pairs of one shape; the testbench's 8b/10b tables
    repeat the RTL's on purpose, so that the two are written independently.
    The netlist DP16KD model repeats its port process for the two ports, and
    the transmit flip bench repeats the frame builder bench's declarations.
15. **PHASE_OFFSET 7 has no margin beyond the crossing rule on the device.**
    The top-level testbench runs offset 7 with the reference lane in each of
    its six alignments to the clocks, and every frame matches. The least
    margin from the page count change to the pick is 25.0 ns, 8.3 ns more
    than the two lane ticks of the count synchronizer, and the same run with
    the sequencer forced to 8 fails with latency 4.05 us
    (`runs/simulation/record.md`). In two alignments the reference lane's
    Gray count changes on a lane edge that coincides with a processing edge,
    and the simulation takes it on that edge. If the device takes it one
    processing tick later, offset 7 leaves 20.8 ns, which works only while
    the page count's routed crossing delay stays under 4.17 ns, and a routed
    delay of the reference lane's count above 4.17 ns would make 7 fail in a
    third alignment. On the four routed seeds of 72b9949 the page count and
    the receive Gray counts reach their synchronizers in at most 2.80 ns.
    Offset 6 keeps 12.5 ns more in every alignment. Narrowing the register
    to 4 to 6 is not done, because no run shows 7 failing; this is derived in
    `doc/control.rst`.
16. **Upsets of the output-page state simulated in a unit bench only.** The
    lane testbench `tb_tx_flip` flips one copy of the page count in Gray
    code, the last pick, the primed flag and the count synchronizers, with
    unchanged lane output (findings V2 and V4). The whole-image campaign is
    still open (known issue 6).
17. **State not exercised.** The top-level testbench's
    register model (`tb/top/tb_spi_slave.sv`) applies neither the register
    masks nor the PHASE_OFFSET range; the runs that write PHASE_OFFSET use the
    image. The triplicated frame counter of the transmit side is flipped by no
    testbench.
18. **Eye search fix guarded by one lane run, and one frame exempt at ready.**
    The receive lane now ends a run of good taps where the comma changes its
    bit position (commit 72b9949). With the repaired DELAYF and IDDRX2F
    models the old RTL also passes every top-level lane delay, because the
    0.12 ns setup window is wider than the 100 ps sweep step, so only
    `rx_step8_phase533_jitter0` in `tb/lane/run.sh sim` fails without the
    change, at one phase under the present models. The top-level testbench
    no longer judges line and CRC errors in a frame that started before the
    image reported itself ready, so an error in the one frame that straddles
    the ready report would go unreported.
