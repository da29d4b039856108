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
`make test`, which runs these checks in five groups side by side
(`scripts/run_checks.sh`) and ends with a line `checks: N passed, N failed`:
Verilator lint of the whole image, the model's pytest suite, the pin plan check
of the LPF, the unit testbenches of every block, the top-level testbench
against the model's vectors with the four-state run in Icarus, synthesis of the
whole image with the triplication netlist check, packing for the device, and
the planted-fault check (`tests/faults/table.tsv`, drawn by
`scripts/plant_faults.py` before it was first run). Full-size runs are `make pnr`
(one place and route; `SEED`, `PLACER` (static or heap), `REGIONS` (the
pre-place script, or none), `ROUTER` (router1 or router2) and `RUN` (the
folder under `build/pnr`) choose the run), `make pnr-seeds` (four seeds) and `make release` (everything, plus the
long simulations). `make unit-timing` times every unit alone.
`make cases` regenerates the test vectors and default tables from the model.

## What is met and what is open

Figures name the commit whose files produced them. A commit named here may be
older than the files around it; the run records in `runs/` say what was run.

| Target | Status | Figure | Commit |
|---|---|---|---|
| At least 95% of isolated tracks above 2 GeV found as triplets | met in the model | 0.9996 +- 0.0001 on 10,000 events with pileup 12 per layer (`runs/model/study.md`) | a042ab4 |
| Bit-exact agreement of RTL and model | met on the top-level testbench for `nominal`, `lane_errors`, drifting clocks, a 3 us bunch-clock outage and resets in traffic, and on the unit benches for all seven vector cases | 475 passed, 0 failed (nominal); resets 3,110 passed, 0 failed | cf55592 |
| Latency at most 3.6 us, constant to one bunch clock | met in simulation | 3.553 us on every event, spread 0.25 ns | cf55592 |
| Latency stamp on every event | met in simulation, within one lane tick of the pin measurement; stamps in the 8.5 us after a lane reset are not measurements (`doc/interface.rst`) | | cf55592 |
| Every single upset in protected state masked | partly shown: netlist check, control campaign, table and stub-memory flips in the unit benches | see known issue 6 | b43d3f1 |
| Planted faults caught by the checks | met | 3 of 3 run (two RTL lines, one constraint line); a fourth drawn fault is listed as equivalent with its reason | 466ec82 |
| Triplication survives synthesis | met | `check_tmr: PASS 100 triplicated groups, 2808 flip-flops in copies` | cf55592 |
| Every port has its pin and I/O standard | met | 43 pins, LPF generated from the pin plan and checked against the device database | bde52a9 |
| Fits the device | met in packing, at 72% of LUT4 sites (routing open, known issue 1) | 60,934 LUT4 sites, 45,428 flip-flops, 188 DP16KD, 88 MULT18X18D | bd37cce |
| About 50,000 LUTs (customer estimate) | not met | 60,934 LUT4 sites | bd37cce |
| Each unit out of context a third faster than its clock | met, the ranker by 0.12 ns | ranker 108.4 MHz against 107 after its slot lookup; the others 116.6 to 180.8 MHz at 05dcf8c (`runs/units/record.md`) | |
| Copies placed in three separate regions | open, see known issue 1 | | 05dcf8c |
| Closed at 80 MHz, hold too, on the committed seed and one of three others | open: placed, not routed | estimate after placement 53.1 MHz (proc_clk) and 78.4 MHz (lane clock); router2 stalls above 20,000 overused wires, router1 was still converging when stopped (`runs/pnr/record.md`) | bd37cce |
| Fault campaign of the whole image with unchanged outputs | open (only the control block's own campaign exists) | 410 flips, no output change | b43d3f1 |
| No unknown control output after reset (four-state run) | met | 5 passed, 0 failed, 6 us after reset | cf55592 |
| 90% line coverage, netlist smoke test | open | | |

## Known issues

Each item is a missed target, a failing test, a part not built or a weakness
found by a check or by reasoning, with its reason.

1. **Whole image placed but not routed, and the copy regions not honoured.**
   The netlist of commit 05dcf8c places in about 25 minutes with either placer
   when the copy regions are left out, but neither router finishes. router2's
   overuse falls from 117,962 to 23,762 wires in eight iterations and then
   rises again; router1 stalls at about 218,000 unrouted arcs. The overuse is
   spread over the middle of the device, on span-2 and span-6 wires, and most
   of the congested nets belong to the seed and match engines and the ranker.
   Moving the two largest resets to global networks (commit bd37cce) did not
   help router2, but router1 then kept converging, from 287,204 to 134,510
   unrouted arcs in 39 minutes, and was stopped while still falling. `make pnr`
   therefore uses router1 again, and the next full-size run (`make pnr
   REGIONS=none`) should be given several hours. The placement estimate is 53
   to 55 MHz for the 80 MHz processing clock and 76 to 78 MHz for the 120 MHz
   lane clock. With `flow/regions.py` the static placer does not finish
   legalising and the analytical placer fails on a copy's carry cell, because
   its legaliser searches only around the spread position; binding the copies
   before placement stalled or crashed the placers, which fits packed clusters
   that a pre-place script cannot see. The routing attempts (router1 and
   router2 at 89% of the logic sites, both at 78%, and with the resets on
   globals) and the region attempts are recorded in `runs/pnr/record.md`. No
   routed Fmax, hold or crossing delay exists, so the crossing bounds and the
   80 MHz closure are open.
2. **LUT use above the estimate.** 60,934 LUT4 sites against 50,300 (commit
   bd37cce). The match engines (trimmed to 14,784 sites) and the frame
   builder's hand-over through six EBRs each bring the image down by 1,100 to
   1,700 sites, measured one at a time (`runs/synthesis/record.md`,
   `runs/units/record.md`). The receive lanes take about 11,700 against 6,000
   and the ranker 7,000 against 3,500; the seed engines, projection units and
   router are below their estimates.
3. **A left lane reset costs five events on every lane.** The right transmit
   side and the sequencer's phase compare follow lane 0, so while the left side
   realigns the right side's frames go invalid, and the missing reference
   frames force a phase reload at the next orbit marker that marks five events
   invalid on all eight lanes (`doc/interface.rst`, output after a lane reset).
   The testbench checks exactly these losses. No case event reaches the image
   after a lane reset has realigned, because the testbench does not replay the
   case then, so routing from realigned lanes is seen only in filler frames.
4. **Ranker barely above the one-third margin.** Out of context the ranker
   now reaches 108.4 MHz against an aim of 107 MHz on seed 1, after its merge
   lookup moved to slot-indexed copies of the list fields. The output
   selection limits it, and the round robin and the insertion are within a few
   percent. Other seeds and nearby netlists gave 96 to 107 MHz, or stalled in
   the static placer's EBR spreading (`runs/units/record.md`). Every other unit
   meets its aim, the receive lane at 180.8 MHz and the transmit side at 165.4
   MHz against 160. The unit timing (`make unit-timing`) is not part of `make
   test`.
5. **Latency three ticks above the design budget.** The testbench measures
   3.553 us against the budget of 3.51 us; the limit of 3.6 us is met with 47 ns
   to spare.
6. **Fault campaign not built.** The specification defines it; only the
   control block's own campaign exists (410 flips of one copy of every
   triplicated bit, no output change). Table and stub-memory flips are covered
   by the unit benches of the seed and match engines.
7. **Spy buffers not built** (8 EBR in the estimate).
8. **Coverage and netlist smoke test not run.** The 90% line coverage of the
   RTL and the smoke test on the synthesized netlist are release checks that
   were not set up.
9. **Clocking assumptions not confirmed on a device.** The processing-clock
   select (DCSC) is wired one-hot from a measurement published for the
   primitive, not from a vendor truth table. Both sides share one edge clock
   and one lane clock divided on the right side, and the skew of that lane
   clock to the left banks' gearing is not analysed by nextpnr. The 240 MHz
   edge clock and the LVDS pin timing are not timed.
10. **Hold slack is only seen when violated.** nextpnr prints hold results only
    for failing paths, so `flow/report.py` fails on a violation but cannot give
    a worst hold slack.
11. **Efficiency at higher pileup.** At a pileup mean of 20 stubs per layer the
    model finds 0.944 of the tracks, below the 95% target, because the upstream
    limit of 24 stubs per layer drops stubs. The target is met at the nominal
    pileup of 12.
12. **CI time close to the aim.** `.ci/run` on a fresh clone with an empty
    HOME passed all 13 checks in 19 minutes 30 seconds on commit 1d24c45 (18
    minutes 23 seconds on 6affd8f). Whole-image synthesis sets the time (19
    minutes in that run, 15 in another), so a slower machine can pass 20
    minutes. Mapping the RAM wrappers before the image is flattened brought
    `make synth` from 20 to 13 minutes on a shared machine
    (`runs/synthesis/record.md`), and `.ci/run` has not been timed since.
13. **Window set 1 is not exercised** by any vector case, and no case sends a
    projection to an engine without a store for its unit.
14. **Repeated code.** The projection unit and seed engine share their vote
    and tracklet-memory boilerplate, and the front-end benches repeat their
    vector readers, and the two lane equivalence benches share the shape of
    their comparison loop; the testbench's 8b/10b tables repeat the RTL's on
    purpose, so that the two are written independently.
