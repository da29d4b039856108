# Release runs

## Release-form checks of 1c88f51

1c88f51 changes the ranker's truncation pulses to one per event (finding
T10), so the image was checked again with the steps of `make release`, split
over two fresh clones of the commit because its place and route had to start
first. One clone ran `make pnr-seeds` from 15:23 on 2026-12-24
(`runs/pnr/record.md`). The other ran `make test` and then
`scripts/run_checks.sh sim-long,lane-eye coverage smoke,campaign`, the same
targets that `make release` runs, in an empty environment (`env -i
PATH=$PATH HOME=<empty folder>`) at a lower priority than the place-and-route
seeds of this commit and of 243ae3e beside it.

| Step | Result | Time |
|---|---|---|
| `make test` | 18 passed, 0 failed | 16 min |
| `tb/top/run.sh release` (`make sim-long`) | `release: every run passed`, among them two whole orbits (363 events, latency 3,561.42 to 3,561.68 ns) and the `rank_truncation` register check | 3,799 s |
| `make lane-eye` | 24 lanes at five delays, least setup slack 674 ps and hold slack 710 ps; the off-centre planted run caught | 384 s |
| `make coverage` | 97.9% of 2,616 lines in 58 files, the four packages outside | 1,286 s |
| `make smoke` | `rank_limits` 155 passed and `set1_four_writes` 162 passed, 0 failed, on the netlist | 867 s |
| `make campaign`, full form | passes: 10,887 protected flips (20,358 corrections, 4,864 table words repaired), datapath_0 to datapath_3 (546 flips, 530 without change, 16 spoiling one event), datapath_top 24 flips without change; every plant and self-check caught | 910 s |
| `make campaign`, netlist form | passes: 240 of 240 kept-copy flips and 6 of 6 array flips applied, outputs unchanged but for one datapath flip spoiling one event | 705 s |
| `make pnr-seeds`, copy regions (other clone) | passed: every clock met on seeds 1 and 3 (processing 81.09 and 82.28 MHz, left lane 127.08 and 140.45 MHz, right lane 136.91 and 139.39 MHz), seeds 2 and 4 miss the processing clock by 0.060 and 0.040 ns; every copy cell inside its region, no hold violation and all 63 crossing checks passing on all four; every seed wrote its bitstream | 160 to 193 min of router1 |

The steps passed, but they ran in two clones and `make release` itself has
not run on 1c88f51 as one command.

```
coverage: 97.9% of 2616 lines in 58 files of rtl/ (2159 in processes, 380 assignments, 77 signals of wiring files)
protected       10887 pass          138s  corrected 20358, tables_repaired 4864, tables_flipped 4864
fault_campaign: PASS full
fault_campaign: PASS netlist
```

## Release run of 1de2ee0 (failed, stopped)

`make release` ran once from a fresh clone of commit 1de2ee0 in an empty
environment (`env -i PATH=$PATH HOME=<empty folder>`), after the Python
packages of `model/requirements.txt` were installed, started at 23:26 on
2026-12-22. This is the RTL of window set 1 (0152174) with the reference
register (5b91184), the transmit counter reload (c627701) and the side fabric
columns of 1de2ee0 in the region flow.

| Step | Result | Time |
|---|---|---|
| synthesis | 59,465 LUT4 sites, 48,363 flip-flops, 200 DP16KD, 88 MULT18X18D (`flow/unit_area.py`); `check_tmr: PASS 121 triplicated groups`, 3,456 flip-flops in copies | about 6 min |
| `make test` | 17 passed, 0 failed (top-level simulations 1,243 s with the seeds placing) | about 28 min |
| `tb/top/run.sh release` | failed to build: the port shell build has no RTL and the window set scenario reads `control_pkg::TREE_DEPTH` | 129 s |
| `make lane-eye` | not run, its group stopped at the long simulations | |
| `make coverage` | 97.8% of 2,552 lines in 55 files, the four packages outside; both planted inputs caught | 864 s |
| `make smoke` | failed to build, for the same reason as the long simulations (netlist build) | 32 s |
| `make campaign` | not run, its group stopped at the smoke test | |
| `make pnr-seeds` | every seed stopped in the annealer's refinement (below), killed after 52 minutes without progress | |

```
Info: Strict legalising 74436 cells...
Info: HPWL after legalise: 746516.000000 (delta: 174837.562500)
Info: Running simulated annealing placer for refinement.
Info:   at iteration #1: temp = 0.000000, timing cost = 3045, wirelen = 745073
```

All four seeds wrote this line about 5 minutes after they started and
nothing more for 52 minutes, while each process kept one core busy. On the
same netlist the flow of 3dee9d4 (without the side fabric columns) reached
iteration 15 of the refinement within 2 minutes. A variant in which whole
packed groups follow their transmit cells into the side fabric (76 more cells)
stopped at the same line, and opening the side rows of the lane columns to all
logic failed the strict legaliser ("Unable to find legal placement for all
cells"). The cause inside the annealer was not found, because the nextpnr
binary has no symbols. The side fabric columns were taken out again (52d7764).

The build failure of the shell and netlist testbenches is fixed in 78cf371.
`make test` did not catch it, because neither build is part of it. The
placement picture step of `make pnr` also failed on this commit, because the
picture script did not unpack the cell type that the placement check returns
since 1de2ee0 (fixed in 59b4082), and `make pnr-seeds` judged the seeds by
timing alone, without the placement check (also 59b4082).

## Release run of f2bbfff

`make release` ran once from a fresh clone of commit f2bbfff in an empty
environment (`env -i PATH=$PATH HOME=<empty folder>`), after the Python
packages of `model/requirements.txt` were installed, started at 23:12 on
2026-12-21. It synthesized in 5.4 min, started the four place-and-route
seeds, ran `make test`, and then the long simulations with the lane eye
check, coverage, and the smoke test with the fault campaign side by side.
Everything but place and route had finished after 64 min.

| Step | Result | Time |
|---|---|---|
| synthesis | 58,904 LUT4 sites, 47,622 flip-flops, 200 DP16KD, 88 MULT18X18D | 5.4 min |
| `make test` | 16 passed, 0 failed | about 21 min with the seeds running |
| `tb/top/run.sh release` | 97 runs, each as expected: two whole orbits (363 events, 2,904 frames, 6,523 passed, latency 3,553.03 to 3,553.31 ns), every case, drift, outages, every reset alone, lane loss, full table load (17,885 passed), full spy readback, offsets, the four-state run, every planted fault caught | 2,773 s |
| `make lane-eye` | 24 lanes at five delays, least setup slack 661 ps and hold slack 718 ps; the off-centre planted run caught | 365 s |
| `make coverage` | 95.9% of 2,502 lines in 56 files, the four packages outside; both planted inputs caught | 695 s |
| `make smoke` | `rank_limits` on the netlist, 155 passed, 0 failed | 702 s |
| `make campaign`, full form | fails on one flip: protected 7,935 flips with flip 2277 never applied; datapath_0 to datapath_3 pass (565 flips, 549 without change, 16 spoiling one event), datapath_top passes (24 flips, no change); both planted faults and the four self-checks caught | 648 s |
| `make campaign`, netlist form | fails on one flip: 239 of 240 flips applied (flip 12 never applied), outputs unchanged | 723 s |
| `make pnr-seeds`, copy regions (static placer, router1, seeds 1 to 4 side by side) | every seed routed, every copy cell inside its region, no hold violation, every synchronizer input within its limit (lane clocks at most 3.68 ns against 4.17 ns); the lane clocks fail on every seed and the processing clock on seeds 1, 2 and 4 (below), so `make pnr-seeds` failed | 108 to 150 min of router1 |

| Seed | processing (80 MHz) | left lane (120 MHz) | right lane (120 MHz) | router1 |
|---|---|---|---|---|
| 1 | 77.83 MHz | 90.60 MHz | 81.12 MHz | 114 min |
| 2 | 79.74 MHz | 94.29 MHz | 77.51 MHz | 150 min |
| 3 | 80.51 MHz | 83.90 MHz | 81.08 MHz | 108 min |
| 4 | 79.19 MHz | 104.05 MHz | 81.26 MHz | 114 min |

`make release` ended with status 2 after 10,076 s (2 h 48 min), 64 min of it
for everything but place and route. The worst lane paths run into or out of
the strobe crossings' copies, which sat in the control bands at the top edge,
and the worst processing paths are the reference choice into the sequencer
(seeds 1, 3 and 4, 12.42 to 12.85 ns) and the filtered lane flags into it
(seed 2, 12.54 ns). The paths and the next attempt are in `runs/pnr/record.md`.

```
check_tmr: PASS 119 triplicated groups (clock_monitor_copy 1, sequencer_copy 1, tmr_cell 117), 3315 flip-flops in copies, 17 synchronizer groups, 165 tree nodes, 0 errors
coverage: 95.9% of 2502 lines in 56 files of rtl/ (2084 in processes, 328 assignments, 90 signals of wiring files)
protected        7935 FAIL          138s  flip 2277 never applied; flip 2277 reported as not applied corrected 13482, tables_repaired 4096, tables_flipped 4096
datapath_top       24 pass          142s  no change 24
netlist runs: golden 271 s, faulted 272 s, 239 of 240 flips applied
fault_campaign: FAIL netlist flip 12 never applied
```

### Campaign failures

Both failures are flips written in the time step of their register's clock
edge, which the edge's update overwrote before the injector read the flip
back (`runs/campaign/record.md`). The injector writes such a flip again 1 ps
later since 22aba42. With it, the full form passed on the same RTL (7,935
protected flips, flip 2277 applied at the second write) and the netlist form
passed on the same netlist (240 of 240 flips applied, outputs unchanged,
731 s). Those two runs were made by hand on 22aba42, not by `make release`.

## Release run of 5af4b1f (stopped)

`make release` ran once from a fresh clone of commit 5af4b1f in an empty
environment (`env -i PATH=$PATH HOME=<empty folder>`), after the Python
packages of `model/requirements.txt` were installed, on the shared 15-core
machine. It synthesizes once, starts the four place-and-route seeds, runs
`make test`, and then runs the long simulations with the lane eye check, the
coverage build, and the smoke test with the fault campaign side by side.

### Results

| Step | Result | Time |
|---|---|---|
| synthesis | 58,784 LUT4 sites, 47,518 flip-flops, 200 DP16KD, 88 MULT18X18D | about 11 min |
| `make test` | 15 passed, 1 failed: `check-dividers` failed to synthesize its pins-only harness, because `reset_sync` had become three voted chains after the check was written (fixed in 7b3ee3a, where `make check-dividers` passes in 12 s) | about 14 min |
| `make coverage` | 95.9% of 2,497 lines in 56 files, the four packages outside; both planted inputs caught | 907 s |
| `make smoke` | `rank_limits` on the netlist, 155 passed, 0 failed | 855 s |
| `make campaign`, full form | protected 7,857 flips pass; datapath runs 2 and 3 pass; datapath 0, 1 and top fail (below); both planted faults and the three self-checks caught | 827 s |
| `make campaign`, netlist form | 240 of 240 flips applied, outputs unchanged | 794 s |
| `tb/top/run.sh release` | 95 runs, each as expected: two whole orbits (360 events, 2,904 frames, 6,523 passed), every case, drift, outages, every reset alone, lane loss, full table load (17,885 passed), full spy readback (37,433 passed), offsets, four-state run of 40 us, every planted fault caught | 3,289 s |
| `make lane-eye` | 24 lanes at five delays, least setup slack 661 ps and hold slack 718 ps; the off-centre planted run caught | 322 s |
| `make pnr-seeds`, copy regions | still routing at the stop: seed 1 62,580 arcs after 74 min, seed 2 74,925 arcs after 72 min, seed 3 67,097 arcs after 73 min, seed 4 70,043 arcs after 72 min of router1 | stopped |
| `make pnr REGIONS=blocks`, seeds 1 and 4, started 30 min later by hand | still routing at the stop: seed 1 64,375 arcs after 54 min, seed 4 75,493 arcs after 54 min | stopped |

```
check_tmr: PASS 118 triplicated groups (clock_monitor_copy 1, sequencer_copy 1, tmr_cell 116), 3237 flip-flops in copies, 17 synchronizer groups, 165 tree nodes, 0 errors
coverage: 95.9% of 2497 lines in 56 files of rtl/ (2081 in processes, 326 assignments, 90 signals of wiring files)
protected        7857 pass          219s  corrected 13317, tables_repaired 4096, tables_flipped 4096
datapath_0        142 FAIL          204s  flip 1 (tx_left.core.lane[0].encoder.six_minus_q bit 0) spoils 9 events up to 4.0 us after it; 140 later flips not judged
datapath_1        142 FAIL          193s  flip 117 (tx_left.core.lane[3].encoder.even_code bit 8) spoils 9 events up to 4.0 us after it; 24 later flips not judged
datapath_2        142 pass          201s  no change 138, one event 4
datapath_3        139 pass          195s  no change 133, one event 6
datapath_top       24 FAIL          190s  status pins 2:0 differ
netlist runs: golden 303 s, faulted 288 s, 240 of 240 flips applied
```

### Campaign failures

The two encoder flips are the pattern of finding F1: one wrong character on
the line, which the top-level receiver turns into a realignment and the
campaign's frame pairing into nine spoiled events. The lane bench
`tb_tx_flip` shows the image itself sends one wrong character with the
disparity unchanged. The `datapath_top` failure is new: a flip of one bit of
`aligned_right`, the registered aligned flags of the right lanes, drops the
all-aligned level for one processing tick, and status pin 2 follows it:

```
> S 186047.750 0011
> S 186060.250 0111
```

A datapath flip must leave status pins 2 to 0 unchanged, so this is a miss.
Two equal samples before the pin changes, or a triplicated flag, would mask
it; neither is built.

### Left for the next run

- The place and route of the release netlist with the copy regions has not
  finished on any seed. The first thing to try is a bound on the mover's
  distance, so that a copy cell is swapped with a partner near its own
  position, and the lane regions for the copies of the top-level strobe
  crossings.
- `make release` then needs one full run from a clean checkout, with its run
  time; this one stopped at about 97 minutes with everything but place
  and route done.
