# Track-trigger extender image

SystemVerilog image for one LFE5U-85F (speed 8, CABGA554) on the track-trigger
extender board, with a bit-exact Python model of its integer arithmetic. The
image takes 96 stubs per event on 24 LVDS lanes, forms tracklets from the two
inner layers, projects them into the two outer layers, matches stubs there,
ranks the candidates and sends at most twelve per event on 8 LVDS lanes, one
event every 500 ns at fixed latency. Control state is triplicated, the tables
and stub memories carry SECDED codes, tables load over SPI, and spy buffers
keep one event's input and output frames for the host. The loss of one input
lane costs no output frame.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, fixed-point arithmetic, schedule, latency, clocks, resets, protection, fault campaign |
| `doc/interface.rst` | ports, frame formats, SPI protocol, register and table maps, spy buffers, request outcomes |
| `doc/interface_timing.rst` | timing budgets of the lanes, clocks, SPI and status pins, with the assumed figures marked |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/pin_plan.rst`, `doc/clock_reset.rst`, `doc/floorplan.rst` | pins and banks, clock and reset plan, crossings, copy regions |
| `doc/model.rst`, `doc/lanes.rst`, `doc/control.rst`, `doc/verification.rst` | model, lanes, control and testbench notes |
| `runs/` | records of the runs that decided something |

## Test command

```
make test
```

`.ci/run` installs the Python packages of `model/requirements.txt` and calls
`make test`, which runs 18 checks in seven groups side by side
(`scripts/run_checks.sh`) and ends with a line `checks: N passed, N failed`:
Verilator lint of the whole image with the check of testbench drives on the
sampling edge, the model's pytest suite, the pin plan check
of the LPF, the report check of the place-and-route summary, the unit
testbenches of every block, the top-level testbench
against the model's vectors (nominal, lane errors, drifting clocks, a clock
outage, every reset, lane loss, a reference change onto a late lane, stray commas and shifted frames on the reference lane, table
loads over SPI, spy buffers, register reads, window set 1) with the four-state run in Icarus, synthesis of the whole image with the
triplication netlist check, packing for the device, the lane divider check on
a pins-only design, the planted-fault check (`tests/faults/table.tsv`, drawn by
`scripts/plant_faults.py` before it was first run), the short form of the
fault campaign, the copy region flow on a small design, and the planted
benches of the drive check in both simulators.

Full-size runs are `make pnr` (one place and route, timing-driven, seed 1, no
allow-fail option; `SEED`, `PLACER` (static or heap), `REGIONS` (how the copy
regions are met: `constrained` by default, `moved`, `blocks` for the block
floorplan alone, `none`, or a pre-place script), `ROUTER` (router1 or
router2), `PNR_OPTIONS` (extra nextpnr options) and `RUN` (the folder under
`build/pnr`) choose the run), `make pnr-seeds` (seeds 1 to 4 side by side,
failing unless seed 1 and one other meet every clock and pass the placement
check), `make coverage` (line coverage of every RTL file, at least 90%),
`make smoke` (the top-level testbench on the synthesized netlist),
`make campaign` (the whole fault campaign, RTL and netlist forms),
`make lane-eye` (sampling margin of every receive lane) and `make release`
(all of them from one command, after `make test`). `make unit-timing` times
every unit alone. `make cases` regenerates the test vectors and default tables
from the model.

## Release 1.0

Release 1.0 is commit 0b1f0c2. Its figures come from
one `make release` of commit f2bbfff in a fresh clone with an empty
environment (PATH only, empty HOME), started at 23:12 on 2026-12-21
(`runs/release/record.md`), unless a row below names another commit. The
commits after f2bbfff change the fault injector's write of a flip that meets
its register's clock edge (22aba42), the region of the strobe crossings'
copies (5fc7230), documents and run records. The RTL and the synthesized
netlist are those of the release run.

The release run took 2 h 48 min and ended with a failure. Synthesis took 5.4
min, `make test` passed 16 of 16 checks, and the long simulations, the lane
eye check, coverage and the smoke test passed. Both forms of the fault
campaign failed on one flip each that the injector wrote in the time step of
its register's clock edge. With the injector of 22aba42 both forms passed on
the same RTL and netlist, run by hand. The four place-and-route seeds placed
every copy in its region and routed, with the placement check passing, but no
seed meets the lane clocks, and only seed 3 meets the processing clock.

- Met: bit-exact agreement on every top-level and unit run, the latency and
  its stamp, the triplication check, coverage, the smoke test, the fault
  campaign with every datapath flip judged (22aba42), the copies inside
  their regions on every routed seed, every synchronizer input within its
  limit, no hold violation.
- Not met: the lane clocks with the regions (known issue 1), the processing
  clock on seeds 1, 2 and 4 (77.83 to 79.74 MHz, known issue 3), the
  customer's LUT estimate.

The next two releases are not made. The image of 1c88f51, which holds window
set 1, is closed with its copy regions: `make pnr-seeds` in a clean clone met
every clock on the committed seed 1 and on seed 3, hold too, with every copy
inside its region and every crossing inside its bound (`runs/pnr/record.md`).
The other steps of `make release` passed on the same commit in a second clean
clone (`runs/release/record.md`). `make release` has not run on it as one
command, so no commit is named release 1.1 yet, and release 2.0 is measured
against that release (known issue 1).

## What is met and what is open

Figures name the commit whose files produced them. A commit named here may be
older than the files around it; the run records in `runs/` say what was run.

| Target | Status | Figure | Commit |
|---|---|---|---|
| At least 95% of isolated tracks above 2 GeV found as triplets | met in the model | 0.9996 +- 0.0001 on 10,000 events with pileup 12 per layer (`runs/model/study.md`) | a042ab4 |
| Window set 1: at least 95% of isolated tracks above its 1.6 GeV threshold | met in the model; the RTL matches the model on the five set 1 cases (0152174), the image of 1c88f51 is closed with it, release 2.0 is not made (known issue 13) | 0.99880 +- 0.00024 on 10,000 events with pileup 12, set 0 0.99960 +- 0.00014 on the same study; at pileup 20 set 0 finds 0.94585 and set 1 0.94085 (known issue 11); the truncation of every stage is in `runs/model/study.md` | dff7eb0 (model of 1de2ee0), the same figures as 7018e6e |
| Bit-exact agreement of RTL and model | met on the top-level testbench for every vector case, the set 1 cases, full match windows of 39, 40 and more ticks, drifting clocks, clock outages, every reset with the case sent again after it, loss of one input lane (stopped, disabled, stray commas, whole frames shifted on the reference lane), a reference change onto a lane 250 ns late up to its reload, tables loaded over SPI, PHASE_OFFSET 5 and 7 and input lanes up to 22 ns late, and on the unit benches, and in the long simulations of eff4c54 | `make test` in a clean clone of 1c88f51 (the ranker's truncation flags) with an empty environment: 18 of 18 checks in 16 min, beside eight place-and-route runs; `make test` in a clean clone of 29bf5b2 (the table port, reference select and reference choice changes merged): 18 of 18 checks in 772 s; `.ci/run` in a fresh clone of f1198a0 with an empty environment (PATH only, empty HOME): 18 of 18 checks in 791 s on an idle machine; of 727534d: 18 of 18 checks in 1,352 s beside four place-and-route runs and three out-of-context or proof jobs; `make test` on 7b2c8f8 (the transmit frame copies, the router, projection and ranker changes and the lane core rule): 18 of 18 checks; `.ci/run` in a fresh clone of a75cda0 with an empty environment (PATH only): 18 of 18 checks in 1,455 s beside three place-and-route runs; `make test` on 9dc1130 (the kept framer): 18 of 18 checks; on 0241759 (the lane status chains, the table port registered ahead and its proof): 18 of 18 checks, beside seven place-and-route runs; `.ci/run` in a fresh clone of cf9f864 with an empty environment (PATH only): 18 of 18 checks in 1,223 s; on e7679f4 18 of 18 in 1,231 s (top-level simulations 1,202 s beside place and route and the fault campaign); 17 of 17 on eff4c54 in 1,272 s; the image failed 32 checks of `window_40` before ee4de41 | 1c88f51, 29bf5b2, 727534d, 7b2c8f8, a75cda0, 9dc1130, 0241759, cf9f864, e7679f4, eff4c54 |
| Latency at most 3.6 us, constant to one bunch clock | met in simulation | 427 lane ticks (3,558.33 ns) plus the reference lane's input phase against the lane clock, 3,552.1 to 3,563.6 ns (`doc/specification.rst`, Latency); after a change of reference lane within one lane tick, the latency from the new reference lane moves by the skew between the two lanes, 3,543.8 to 3,571.9 ns (known issue 5); 3,553.92 to 3,562.26 ns over input lane delays of 0 to 8.25 ns on 243ae3e (`runs/simulation/record.md`); 3,561.42 to 3,561.68 ns over two whole orbits of back-to-back events with `max_occupancy` mixed in (363 events, `tb/top/run.sh release`) on eff4c54, and 3,561.36 to 3,561.64 ns on the window set 1 RTL of 8a63506 before the PLL model fix; 3,561.40 to 3,561.64 ns on the nominal case since the transmit frame starts one lane tick later (6c76067), unchanged by the reference register (5b91184); before that 3,553.03 to 3,553.31 ns over two orbits (f2bbfff) | 243ae3e, eff4c54, 8a63506, 6c76067, 5b91184 |
| Latency stamp on every event | met in simulation, within one lane tick of the pin measurement, and read back in LATENCY | | f2bbfff |
| Every single upset in protected state masked | met in simulation: whole-image campaign with flips timed at the strobe ticks and crossing pulses, netlist sample, and the datapath rule on every judged flip | `make campaign` on 1c88f51, both forms passing: 10,887 protected flips, 546 datapath flips judged with 16 spoiling one event and none more, netlist form 240 and 6 flips with one datapath flip spoiling one event (`runs/release/record.md`); on 6f4f4ab, with the transmit frame period flags in the copies, both forms passing: 10,674 protected flips, 547 datapath flips judged with 22 spoiling one event and none more, netlist form 240 and 6 flips unchanged, every plant caught (`runs/campaign/record.md`); the flags in mismatch frames flipped by `tb_tx_frame_flip`, 112 of 112 within the rule; on 96cbe84: 10,644 protected flips (every copy and synchronizer flip-flop with the seed engines' cut copies, 4,864 table words of both window sets, every stub word of 320 pages) with unchanged outputs and every table word repaired; 1,359 sequencer copy, set history and tree flips at their strobe ticks and 135 crossing flips unchanged; 592 datapath flips all judged, 21 spoiling one event, none more; 817 of 1,609 events in set 1 with a set change every 24 events; netlist form 240 of 240 kept-copy flips and 6 array flips unchanged, in set 1; planted voter bypass, SECDED-off and double flip caught; the same on ee4de41, and a set bit taken from one copy caught on 3f912a7 | 1c88f51, 6f4f4ab, 96cbe84, ee4de41 |
| Planted faults caught by the checks | met | 3 of 3 run (two RTL lines, one constraint line); a fourth drawn fault is listed as equivalent with its reason | f2bbfff |
| Triplication survives synthesis | met | `check_tmr: PASS 133 triplicated groups (clock_monitor_copy 1, sequencer_copy 1, tmr_cell 131), 5409 flip-flops in copies, 17 synchronizer groups, 171 tree nodes`, with the table port's registered enables; 5256 flip-flops in copies on 96cbe84 | 0241759, 96cbe84 |
| Every port has its pin and I/O standard | met | 43 pins, LPF generated from the pin plan and checked against the device database | bde52a9 |
| Fits the device | met, placed and routed with the copy regions | 1c88f51 after packing with the copy buffers: 69,214 LUT4 of 83,640 (83%), 50,332 flip-flops, 200 of 208 DP16KD, 88 MULT18X18D; f2bbfff: 58,904 LUT4 sites after synthesis, 47,622 flip-flops, 200 of 208 DP16KD, 88 MULT18X18D; after packing with the copy buffers 65,192 of 83,640 logic cells (78%) | 1c88f51, f2bbfff |
| About 50,000 LUTs (customer estimate) | not met | 58,904 LUT4 sites (table below); the mapping moves by up to 3.5% between commits of equal logic (46,173 and 47,807 LUT4 cells on 7b6602b and 130931f, `runs/pnr/record.md`), so LUT figures compare only on one commit | f2bbfff, 7b6602b, 130931f |
| Each unit out of context a third faster than its clock | not met by the ranker (known issue 4) | `make unit-timing`, seed 1: ranker 102.32 MHz against 107; control 117.05, match engine 116.05, router 121.18, seed engine 154.77, projection unit 159.59, frame builder 222.12 MHz on 52d7764, and on a73c305 ranker 102.32, control 113.19, match engine 111.56 and seed engine 153.75 MHz; receive lane core 177.09 and 181.46 MHz in the lane columns, transmit side 178.03 and 165.07 MHz against 160, the transmit side failing only the report's crossing rule; transmit side 168.32 MHz alone and 146.95 MHz in the lane columns against 160 with the frame period flags in its copies (6841ec3), and with each copy's next state in its kept hierarchy and the count modulo 5 in the copies 180.64 and 171.61 MHz alone and 176.87 and 177.27 MHz in the lane columns on seeds 1 and 2 (4b1c227), ranker 105.63 and 98.70 MHz on seeds 1 and 2 of f044cea (`runs/units/record.md`); control 111.53 MHz with the table port's enables registered ahead, against 113.19 MHz before on 7b6602b (`doc/control.rst`) | 52d7764, a73c305, 6841ec3, 4b1c227, f044cea, c71f441 |
| Copies placed in three separate regions | met on every routed seed | `flow/placement_check.py` (copies present with equal flip-flop counts, every copy cell inside its region) on seeds 1 to 4 of 1c88f51 and 243ae3e, on seeds 1 to 4 of the window set 1 netlist (543 to 608 cells moved back before routing, 3.5 to 3.8 tiles on average); on seeds 1 to 4 of the release run of f2bbfff | 1c88f51, 243ae3e, 52d7764, f2bbfff |
| Closed at 80 MHz, hold too, on the committed seed and one of three others, without allow-fail | met on 1c88f51 by `make pnr-seeds`; `make release` not yet run on it as one command (known issue 1) | 1c88f51 (`runs/pnr/record.md`): every clock met on seeds 1 and 3, processing 81.09 and 82.28 MHz, left lane 127.08 and 140.45 MHz, right lane 136.91 and 139.39 MHz; seeds 2 and 4 processing 79.62 and 79.74 MHz, lanes met; no hold violation, placement check and all 63 crossing checks passing on all four; 243ae3e (the same RTL but the ranker's truncation flags): both lane clocks met on all four seeds (left 128.80 to 140.33 MHz, right 125.69 to 131.94 MHz), processing 79.57, 79.00, 79.92 and 81.32 MHz, every clock met on seed 4 only; f48f0a9 with the transmit frame copies and the router, projection and ranker changes (`runs/pnr/record.md`): processing 75.86, 72.70, 75.63 and 73.77 MHz, left lane 112.37, 110.83, 106.69 and 109.65 MHz, right lane 124.41, 130.04, 123.53 and 127.62 MHz on seeds 1 to 4, no hold violation, placement and crossing checks passing; fe97bf5 with the kept framer and the table port's enables registered ahead (`runs/pnr/record.md`): processing 68.99, 73.75, 69.71 and 73.02 MHz, left lane 101.41, 118.54, 113.38 and 112.37 MHz, right lane 120.32, 127.39, 127.11 and 117.08 MHz on seeds 1 to 4; 2ca1cef with each whole lane core on its side: processing 76.80, 72.13, 75.49 and 75.96 MHz, left lane 111.94, 118.68, 107.63 and 113.29 MHz, right lane 119.46, 119.69, 115.81 and 120.90 MHz; no hold violation, placement check and all crossing checks passing on all eight; 7b6602b with the lane status chains beside their lanes and the rank leaf among the ranker (`runs/pnr/record.md`): processing 77.24, 79.88, 74.50 and 78.62 MHz, left lane 107.68, 95.98, 110.52 and 111.30 MHz, right lane 104.30, 102.34, 103.01 and 110.16 MHz on seeds 1 to 4; the same netlist with the receive lane cells kept on their side (4421040): processing 79.99 and 81.83 MHz, left lane 111.56 and 108.13 MHz, right lane 77.17 and 76.18 MHz on seeds 1 and 2; no hold violation and placement check passing on all six; netlist of 03dadad with the seed engines' cut copies: processing 76.70 and 74.33 MHz, left lane 101.73 and 99.82 MHz, right lane 101.55 and 99.98 MHz on seeds 1 and 2, and 77.40, 101.63 and 114.36 MHz on seed 3 and 76.48, 102.35 and 112.89 MHz on seed 4, no hold violation, placement check passing, the lane status crossing outside its window on seeds 1 and 3 (4.961 and 4.226 ns against 4.167 ns); window set 1 netlist of 1de2ee0 with the lane ranges of 3dee9d4 (`runs/pnr/record.md`): processing 73.92, 72.87, 73.13 and 72.36 MHz, left lane 106.58, 106.84, 101.06 and 102.94 MHz, right lane 108.62, 113.46, 103.30 and 111.99 MHz on seeds 1 to 4, no hold violation, all 61 crossing inputs inside their windows, placement check passing; 5b91184 with the same flow: processing 80.55 and 80.78 MHz, left lane 98.93 and 104.35 MHz, right lane 114.19 and 114.88 MHz on seeds 2 and 3; 17219d5: processing 82.04, 81.78, 78.47 and 79.04 MHz, left lane 108.20, 101.28, 101.40 and 91.33 MHz, right lane 112.31, 117.34, 121.57 and 123.89 MHz; release run of f2bbfff: processing 77.83 to 80.51 MHz, lanes 77.51 to 104.05 MHz | 1c88f51, 243ae3e, f48f0a9, fe97bf5, 2ca1cef, 7b6602b, 4421040, 03dadad, 52d7764 (RTL of 1de2ee0), 3dee9d4 with 5b91184, 17219d5, f2bbfff |
| Every clock crossing synchronized and bounded in the routed delays | met on all routed seeds of 1c88f51, 243ae3e, f48f0a9, fe97bf5 and 2ca1cef (63 checks each) and on the six of 7b6602b and 4421040, where the lane status chains arrive at 0.96 to 2.52 ns against 4.167 ns; met on the release run; not met on seeds 1 and 3 of 03dadad, where the single lane status chain arrived at 4.961 and 4.226 ns | synchronizer inputs on the lane clocks at most 3.68 ns against 4.17 ns and the others at most 3.71 ns against 6.25 ns, clock pairs at most 14.02 ns against 25 ns, on seeds 1 to 4 of the release run | 1c88f51, 243ae3e, fe97bf5, 2ca1cef, 7b6602b, 4421040, f2bbfff |
| Each external interface has a timing budget | met in `doc/interface_timing.rst`, with assumed figures marked (known issue 21) | input lanes keep ±250 ps, MISO 3.2 ns at 20 MHz | 43acbeb |
| No unknown control output after reset (four-state run) | met | 5 passed, 0 failed, 6 us after reset; 40 us in the release | f2bbfff |
| 90% line coverage of the RTL | met on every file but the four packages | 97.9% of 2,616 lines in 58 files on 1c88f51 (`runs/release/record.md`); 97.8% of 2,552 lines in 55 files (`make coverage`: lines in processes, continuous assignments and signals of wiring files, from the top-level ci runs and every unit bench built in Verilator), both in the release run of 1de2ee0 and with the set 1 cases added to its list on the RTL of 1de2ee0; 95.9% of 2,502 lines on f2bbfff | 1c88f51, 1de2ee0 |
| Smoke test on the synthesized netlist | met on two cases | `make smoke` on the netlist of 1c88f51: `rank_limits` 155 passed and `set1_four_writes` 162 passed, 0 failed; on the netlist of 96cbe84: `rank_limits` 155 passed and the window set 1 case `set1_four_writes` 162 passed, 0 failed, stub page guard off, as on ee4de41; `rank_limits` alone on f2bbfff | 1c88f51, 96cbe84, ee4de41, f2bbfff |
| Long simulations at the stated rates (`tb/top/run.sh release`) | met | `make sim-long` in a clean clone of 1c88f51 with an empty environment ended `release: every run passed` in 3,799 s, two whole orbits at 3,561.42 to 3,561.68 ns; `RELEASE_JOBS=6 tb/top/run.sh release` in a clean clone of 5d94a05 (before the lane timer change) ended `release: every run passed` in 69 min, with the spy, shifted-frame and planted runs added since eff4c54; on eff4c54, three at a time in 67 min beside place and route: 133 of 133 runs as expected, among them two whole orbits of back-to-back events with `max_occupancy` mixed in (363 events, latency 3,561.42 to 3,561.68 ns), the full load of 128 bend words (20,904 passed), every case, drift, outages, every reset alone and the lane resets at four more phases of the frame, lane loss with stray commas, offsets, the set 1 cases and every planted fault (`runs/simulation/record.md`); 3 of 116 failed on 8a63506 | 1c88f51, 5d94a05, eff4c54, 8a63506 |
| Bitstream packs | met | `ecppack` of every routed seed of 1c88f51 and of the release run | 1c88f51, f2bbfff |

## Resources at release 1.0

From the synthesized netlist of f2bbfff (`flow/unit_area.py`), against the
customer's estimate. The estimate is not a target. The window tables and match
engines are the base against which the next release's growth is measured.

| Unit | Count | LUT4 sites | Flip-flops | DP16KD | MULT18X18D | Estimate (LUTs, RAMs, Mult) |
|---|---|---|---|---|---|---|
| Receive lanes | 24 | 11,586 | 7,953 | 0 | 0 | 6,000, 0, 0 |
| Router | 1 | 2,229 | 1,785 | 0 | 0 | 4,000, 64, 0 |
| Seed engines with their stub and tracklet memories | 12 | 10,513 | 11,297 | 72 | 48 | 14,400, 24, 48 |
| Projection units | 6 | 2,460 | 3,025 | 24 | 24 | 5,400, 12, 24 |
| Match engines with their stub memories, projection stores and window tables | 16 | 14,461 | 12,892 | 64 (16 window tables) | 16 | 11,200, 32, 16 |
| Ranker | 1 | 7,733 | 2,600 | 28 | 0 | 3,500, 4, 4 |
| Frame builder and transmit sides | 1 and 2 | 2,253 | 2,542 | 6 | 0 | 1,600, 2, 0 |
| Control, SPI, scrubber, spy buffer | 1 | 6,929 | 4,989 | 6 | 0 | 4,200, 8, 0 |
| Top level (reference lane choice, filtered lane flags, lane timers, resets, crossings, clocking) | | 740 | 539 | 0 | 0 | |
| Total | | 58,904 | 47,622 | 200 | 88 | 50,300, 146, 92 |

The customer's estimate puts the stub memories with the router; here every
memory between two stages belongs to its reader, so the seed and match engines
hold them. Copy buffers of the region flow (`flow/copy_buffers.py`) add 2,277
LUT4 at placement, and packing counts 65,192 logic cells (78%) with them.

## Window set 1 against release 1.0

Window set 1 is in the RTL since 0152174 and matches the model bit for bit on
the cases `set1_threshold`, `set1_four_writes`, `set1_window_edge`,
`set1_max_occupancy` and `set1_change` (the last with SPI edge 40 1 ns inside
both ends of the write window), while every set 0 case passes unchanged. The
growth below is from `flow/unit_area.py` on two syntheses made before the
merge: 7ccc6dd, and 7ccc6dd with the window set change. The merged commit
adds the reference register and the transmit counter change of release 1.1
work, which are not in these figures.

| Unit | LUT4 sites before, after | Flip-flops before, after | DP16KD |
|---|---|---|---|
| Match engines with their stub memories, projection stores and window tables | 14,462, 14,158 (-2.1%) | 12,892, 13,020 (+1.0%) | 64, 64 |
| Router | 2,180, 2,520 (+15.6%, the set 1 margin comparators) | 1,785, 1,786 | 0 |
| Seed engines | 10,470, 10,507 (+0.4%) | 11,296, 11,393 (+0.9%) | 72, 72 |
| Control registers | 1,693, 1,759 | 701, 739 | 0 |
| Sequencer | 1,305, 1,374 | 2,250, 2,437 | 0 |
| Total | 59,149, 59,295 | 47,809, 48,259 | 200, 200 |

The window tables and match engines stay under a tenth, and the 8 free DP16KD
are untouched.

The table below sets every unit of the current RTL against the release 1.0
netlist, from `flow/unit_area.py` on the synthesis of 03dadad (the netlist of
the last place-and-route run) and the release 1.0 table above. Both netlists
hold 200 DP16KD and 88 MULT18X18D.

| Unit | LUT4 sites, f2bbfff and 03dadad | Flip-flops, f2bbfff and 03dadad |
|---|---|---|
| Match engines with their stub memories, projection stores and window tables | 14,461, 14,028 (-3.0%) | 12,892, 12,648 (-1.9%) |
| Seed engines with their memories | 10,513, 12,306 (+17.1%, the cut copies of 96cbe84 and the set 1 cuts) | 11,297, 13,191 (+16.8%) |
| Receive lanes | 11,586, 12,293 (+6.1%) | 7,953, 8,148 (+2.5%) |
| Router | 2,229, 2,507 (+12.5%, the set 1 margin comparators) | 1,785, 1,786 |
| Projection units | 2,460, 2,467 | 3,025, 3,027 |
| Ranker | 7,733, 7,721 | 2,600, 2,600 |
| Frame builder and transmit sides | 2,253, 2,420 (+7.4%) | 2,542, 2,549 |
| Control, SPI, scrubber, spy buffer | 6,929, 6,628 (-4.3%) | 4,989, 5,285 (+5.9%) |
| Top level | 740, 813 | 539, 596 |
| Total | 58,904, 61,183 (+3.9%) | 47,622, 49,830 (+4.6%) |

The seed engines grew most. The cut copies of 96cbe84 add 50 bits in three
copies to each of the 12 engines, and every copy keeps its own voter (12,266
LUT4 sites on 96cbe84 against 10,592 on 1de2ee0). The fault campaign runs with set 1 traffic and set changes
since 3f912a7 (known issue 6). The pin latency over two orbits of the set 1
RTL (8a63506) is 3,561.36 to 3,561.64 ns, within one lane tick of the
3,561.40 to 3,561.64 ns of 5b91184, but release 1.1 is not made, so there is
no released figure to hold it against. The closed image of 1c88f51 holds the
set 1 RTL, and release 2.0 waits for release 1.1 (known issue 1).

## Known issues

Each item is a missed target, a failing test, a part not built or a weakness
found by a check or by reasoning, with its reason.

1. **Closed image without its release run, and a thin processing margin.**
   `make pnr-seeds` passed on 1c88f51 in a clean clone: seeds 1 and 3 meet
   both lane clocks at 120 MHz and the processing clock at 80 MHz (81.09 and
   82.28 MHz), hold too, with every copy inside its region and all 63
   crossing checks passing (`runs/pnr/record.md`). The other steps of `make
   release` passed on the same commit in a second clean clone, but `make
   release` has not run on it as one command, so release 1.1 is not named,
   and release 2.0, which is measured against it, waits too. The processing
   clock has little margin. Seeds 2 and 4 of 1c88f51 miss by 0.060 and 0.040
   ns, and 243ae3e, whose RTL differs only in the ranker's truncation flags,
   met every clock on seed 4 alone, missing by 0.013 to 0.159 ns on seeds 1
   to 3. The limiting paths move with the placement: the voted rank strobe
   into the ranker's pick of the next take (finding G16) on 243ae3e, and the
   projection units into the match engines' overflow flags and the router's
   page into a seed engine's stub memory on 1c88f51. A change of RTL or flow
   can therefore lose the closure on the committed seed. The lane clocks met
   on all eight seeds (left 127.08 to 140.45 MHz, right 125.69 to 139.39 MHz)
   once the table port copies (G13), the one-hot reference strobe select
   (G14) and the reference choice copies (G15) were routed. Earlier attempts
   and their figures are in `runs/pnr/record.md`. Two finer lane rules
   stalled the placer's legaliser (U8). Router1 took 126 to 193 minutes per
   seed on the last two runs.
2. **LUT use above the estimate.** 58,904 LUT4 sites against 50,300 (commit
   f2bbfff, table above). The receive lanes, the match engines, the ranker
   with the frame builder and transmit sides, and the control block with the
   spy buffer are above their estimates; the seed engines, projection units
   and router below. The buffers of `flow/copy_buffers.py` add 2,277 LUT4 at
   placement.
3. **Reference lane rule limits.** A reference change onto a lane more than
   one lane tick away at the pins forces a phase reload at the next orbit
   marker frame (finding L9). The `reference` scenario runs it with lane 1
   250 ns late, and every frame stays exact up to the reload since c627701.
   The transmit side without the reference lane reloads one frame (500 ns)
   after the other, and no check judges its frames in that frame. Its orbit
   flag (`side_reference.ref_orbit`) is a single register that matters only
   while a reload is due. A failing reference lane is run with stray commas
   that complete no frame (`lane_loss` with `+loss=commas`) and with whole
   frames at a wrong position (`+loss=frames`, 44a555d). There the outcome
   depends on the tick in which the compare sees the frames, because the
   change of reference reaches it 5 or 6 processing ticks after the frame
   count (`doc/interface.rst`). Frames 41.7 ns early reload at the new
   reference's orbit marker frame with the five events in flight invalid, and
   frames 83.3 ns late count two mismatches and keep the phase. The ticks -7
   to -5, where the outcome is open, are not run. After such a lane both
   transmit sides have a reload due. The side that holds the new reference
   reloads onto its own count, and the other side keeps its reload due until
   its own lane reset, so a later mark outside its window would reload it
   without three mismatches. FRAME_COUNTER_MISMATCH is checked only within 3
   to 8 there. The top-level testbench takes the return of a lost lane from
   the aligned status pin, and only single-lane and single-side losses have
   model expectations.
4. **Ranker below the one-third margin.** `make unit-timing` on 52d7764
   gave the ranker 102.32 MHz against an aim of 107 MHz (seed 1), on RTL
   unchanged since 275d2ee, which reached 107.04 MHz on f1e66f4 and 96 to 107
   MHz on other seeds. Its worst path runs from the merge flag into the share
   matrix (9.77 ns, 7.76 ns of routing). A copy of the merge flag per share
   row took the flag off that path but reached only 103.12 to 105.70 MHz on
   the seeds that placed, within the seed spread, for 237 more LUT4 sites,
   and was not merged (`runs/units/record.md`). With the count through a
   variable of f044cea the ranker reached 105.63 MHz on seed 1 and 98.70 MHz
   on seed 2, with the same worst path. About half of the ranker's
   runs stall in the static placer's block RAM legalisation. `make
   unit-timing` is not part of `make test`.
5. **Latency above the design budget.** The pin latency is 427 lane ticks
   (3,558.33 ns) plus the reference lane's input phase against the lane clock,
   which puts it between 3,552.1 and 3,563.6 ns against the budget of 3.51 us
   (`doc/specification.rst`, Latency). The phase can change when the bunch
   clock returns after an outage. After a change of reference lane within one
   lane tick the transmit frame counters keep the old lane's timing, so the
   latency from the new reference lane moves by the skew between the two
   lanes, up to one lane tick either way (3,543.8 to 3,571.9 ns). The
   top-level testbench measured 3,553.92 to 3,562.26 ns with every input lane
   delayed by 0 to 8.25 ns on 243ae3e. No recorded run measures the latency
   from a new reference lane. The derived range is inside the limit of 3.6 us
   with 28.1 ns to spare, and a reference change moves the latency by less
   than one bunch clock.
6. **Timed flips on the RTL only.** Both forms of `make campaign` pass on
   ee4de41. Before the match engine fix of that commit the full form's
   fault-free run failed 4 checks on event 1310, where a match engine's
   40-tick window was full (3f912a7). The sequencer copies are flipped at
   their strobe ticks and the crossings at their pulses in the RTL form only;
   the netlist form flips 240 kept-copy flip-flops (two set history bits among
   them, no RINV_MAX_SET1 copy) and 6 of one flattened array. The short form
   flips its table words in a set 0 span, so only the full form requires
   every set 1 group. The planted double flip is caught because its later
   timed flips are never applied, not by a frame difference.
7. **Spy buffer cases of finding P1 partly tested.** The capture that
   completes after eight frame-builder starts without its event runs in the
   `reference` scenario. Arming during a capture runs in the `spy` scenario,
   and leaving the arming write out (`+spy_fault=rearm_missing`) fails its
   check. Two SPI reads of the `spy` scenario are timed into the tick of a
   capture write of their word and of their row, and the testbench checks
   through the spy's ports that they met, with the planted faults `read_late`
   and `no_wait` failing (95e005c). No read meets an output-phase write, at the
   top level or in `tb_spy`. The one-tick wait is seen only inside the image,
   `no_wait` is caught only because the block RAM model returns the old word,
   and the read ticks are fixed in the testbench, so a change of the layout
   or the clock phase fails the check instead of moving it. These checks do
   not run on the netlist.
8. **Coverage and smoke test narrow.** The four packages are outside the
   coverage figure (`runs/simulation/coverage.md`). The smoke test runs two
   cases in the nominal scenario (`rank_limits` and the window set 1 case
   `set1_four_writes`), zero-delay and two-state, with the stub page guard
   off, on the project's own DP16KD and MULT18X18D models. No window set
   change is run on the netlist. The register
   reads of LANE_EN_LO, PHASE_MISMATCH, LANE_ERRORS and ECC_CORRECTED, the
   back-end SECDED decoder's double-error path (`tb_secded`) and a match
   engine's store overflow (`store_overflow`) are run since 65aad4e and are
   in the coverage figure of 1de2ee0.
9. **Clocking assumptions not confirmed on a device.** The processing-clock
   select (DCSC) is wired one-hot from a measurement published for the
   primitive, not from a vendor truth table. Each side divides the bridged
   edge clock with its own CLKDIVF (X0/Y46/CLKDIV1 and X126/Y46/CLKDIV1); the
   packer of nextpnr-ecp5 0.11.1 would put both on the right site, so
   `flow/divider_sites.py` places the left one, and `make check-dividers`
   fails if a later nextpnr behaves differently. nextpnr has no timing arc
   through CLKDIVF and gives the edge and primary clock networks zero delay,
   so the skew between each side's edge clock and lane clock at its IOLOGIC
   is not analysed. The 240 MHz edge clock and the LVDS pin timing are not
   timed. The resets now leave their voted synchronizers through a LUT before
   their DCCA; that the vote cannot glitch is argued, not shown on a device.
10. **Hold slack is only seen when violated.** nextpnr prints hold results
    only for failing paths, so `flow/report.py` fails on a violation but
    cannot give a worst hold slack. It gives the shortest arrival at a
    register input from its own clock instead.
11. **Efficiency at higher pileup.** At a pileup mean of 20 stubs per layer the
    model finds 0.94585 of the tracks with set 0 and 0.94085 with set 1 (10,000
    events, dff7eb0), below the 95% target, because the upstream limit of 24
    stubs per layer drops stubs (978 and 955 of the lost tracks). Of the tracks
    that kept their stubs the image finds 0.99448 and 0.98803. The target is
    met at the nominal pileup of 12. The study's sample depends on its job
    count, so figures are comparable only at the same `--jobs`.
12. **CI time measured on this machine only.** `.ci/run` of f1198a0 in a
    fresh clone with an empty environment (PATH only, empty HOME) passed 18
    of 18 checks in 791 s on an otherwise idle machine, within the aim of
    twenty minutes. The top-level simulations are the longest group (764 s).
    Beside place-and-route runs it took 1,352 s on 727534d and 1,455 s on
    a75cda0, above the aim. The figure on the CI machine itself is not known
    here.
13. **Window set 1 without its release.** The RTL of
    0152174 runs the set 1 cases bit-exact and the campaign runs with set 1
    traffic (3f912a7), and the closed image of 1c88f51 holds it, but release
    2.0 is not made, because release 1.1 is not (known issue 1).
    The full table load of `tb/top/run.sh release`, which writes and reads
    back all 128 bend words and ends at 16.07 ms, failed 545 checks on
    8a63506, because the behavioural EHXPLLL (`sim/ecp5/ehxplll.sv`) rounded
    the half period of each output to 1 fs, so the edge and lane clocks ran
    160 ppb fast against the bunch clock and the sampling edge walked
    through the eye. The model now places every edge from the start of its
    period (910abdd), and the full load passes alone on 910abdd (20,904
    passed, 0 failed, latency 3,561.42 to 3,561.68 ns over 490 events,
    `runs/simulation/long_runs.md`). Every
    sequencer copy takes CONTROL through copy a's voter, as it takes
    PHASE_OFFSET. The image accepts window widths above the 152 and 168 kphi
    that the match stub margin allows; only the model refuses them (D8).
    TRUNCATIONS counts ticks, so two engines reporting in one tick count once,
    and a store overflow in an event whose match window never starts is not
    reported. No case sends a projection to an engine without a store for its
    unit.
14. **Repeated code.** The projection unit and seed engine share their vote
    and tracklet-memory boilerplate, the front-end benches repeat their vector
    readers, the two lane equivalence benches share the shape of their
    comparison loop, and the aligner and framer define three LFSR step and
    preset function pairs of one shape; the testbench's 8b/10b tables repeat
    the RTL's on purpose, so that the two are written independently. The
    netlist DP16KD model repeats its port process for the two ports, and the
    transmit flip bench repeats the frame builder bench's declarations, and
    the frame state flip bench (`tb_tx_frame_flip`) repeats the transmit flip
    bench's event driver and the image's wiring of the side crossings.
    `tb/lane/run.sh eye` repeats the top-level file list, and
    `tb/control/table_port_reference.sv` keeps the table port of 7b6602b as the
    reference of its equivalence proof, and `tb/core/front/router_reference.sv`
    and `tb/core/back/ranker_reference.sv` keep the router and the ranker of
    fe97bf5 for theirs (the ranker's with the truncation pulses of 1c88f51, so
    that the rest of the two rankers is the same), `tb/lane/tx_side_core_reference.sv` keeps the
    transmit side of fe97bf5 for the transmit side proof,
    `tb/lane/side_reference_reference.sv` keeps the side reference of 9d99495,
    and `tb/control/reference_select_reference.sv` keeps the reference choice
    of 609523e for its proof. `flow/ooc_timing.sh` has two options that hold a
    unit's copies in the control bands (`--control-bands` and `--regions`), and
    `flow/control_bands.py` repeats the setup of `flow/lane_columns.py`. The
    spy RAM and the
    control benches' declarations were merged in ad49f28, and the region
    scripts of `flow/` take their module loader from `flow/flow_modules.py`.
15. **PHASE_OFFSET 8 is refused on a derived case only.** Since the
    reference choice got its register (5b91184) the register accepts 5 to 7.
    The margin run (`tb/top/run.sh margin`) gives a least page count margin
    of 58.30 ns at offset 5 and 33.30 ns at offset 7 over the six alignments,
    and offsets 4 and 9 forced into the sequencer fail. Offset 8 still passes
    in simulation (20.8 ns); it is refused because the device can take the
    reference lane's Gray count one processing tick later than the
    simulation, which the clock notes derive (`doc/control.rst`).
16. **A mismatch toggle upset counts a false mismatch.** One upset of a
    transmit side's mismatch toggle or of its synchronizer stage counts one
    false transmit frame mismatch and sets status bit 3, which the rule for
    datapath upsets allows but a host may read as an error. The aligned flags
    beside them count only after two equal samples since 3e96d2c.
17. **Transmit frame period flags were single registers.** `tb_tx_frame_flip`
    flips every bit of every copy of each transmit side's frame state at 14
    points of a reload cycle and whole copies at the loads after a lane reset,
    against an undisturbed twin, and catches the same bit flipped in two
    copies and a voter bypass. On 88f8201 one upset of the single flags
    `seen`, `heard`, `window` or `window_end` in one of the three mismatch
    frames after a reference move of more than one tick made a side count its
    third mismatch one to three frames late (27 of 112 runs of `tb/lane/run.sh
    flags` failed), so the side with the reference lane could keep the old
    frame timing for up to an orbit. The flags are now in the triplicated
    frame state (6841ec3), all 1,188 flips of the 14-bit state are masked, and
    the flag check passes 112 of 112 in `make test`. The change is not in the
    routed netlist of 03dadad, and the unit timing of the new state is in
    `runs/units/record.md`. The bench runs one clock phase and strobe moves to
    earlier ticks only, and the first load at power-up is not a flip point.
18. **Eye search run split guarded only with a narrowed window, and one frame
    exempt at ready.** The IDDRX2F model uses the database window of 382 ps,
    which always leaves a bad tap at a bit edge at steps of 100 and 200 ps, so
    the run split of `rx_align` is reached only by `rx_step8_phase533_jitter0`,
    which narrows the window to 120 ps. The top-level testbench does not
    judge line and CRC errors in the one frame that straddles the ready
    report.
19. **Verilator scheduling.** Verilator 5.046 applies a non-blocking
    assignment made right after `@(posedge clk)` in an initial process, or in a
    task or fork that one starts, on that same edge, while it orders always
    processes as Icarus does. Every unit bench therefore drives such inputs 1 ns
    after the edge or on the falling edge (`runs/simulation/bench_scheduling.md`).
    `make lint` runs `scripts/check_bench_drives.py`, which fails on such a
    drive in any bench, and `make check-bench-order` shows in both simulators
    that each planted drive moves by one edge in Verilator and each legal
    pattern does not. The check does not judge blocking assignments into design
    inputs right after an edge, which race in both simulators, nor falling-edge
    drives into logic that samples on that edge. A `wait` on a variable of the
    stub source was once seen not to wake in Verilator, so the `reference`
    scenario polls. With a 1 ns poll beside each of the 21 waits of the
    top-level testbench and the fault injector, every wait woke on time in ten
    scenarios and the short campaign, so the failure was not reproduced.
    Verilator also runs an edge-free `always @(x)` block once at time zero,
    which Icarus does not. The campaign's flip writers start their selectors at
    -1 for this reason, and nothing in `make test` would catch a repeat
    (`runs/campaign/time_zero.md`).
20. **IDDRX2F falling edge assumed.** The timing database gives the IDDRX2F
    window for the rising edge of ECLK only, and the model uses it for both
    edges.
21. **Interface timing rests on assumed figures.** Board and cable skew,
    jitter and the slow-control chip's timing are assumptions in
    `doc/interface_timing.rst`. MISO keeps 3.2 ns at 20 MHz under an assumed
    host setup of 8 ns, so a host that needs more than 11.2 ns fails; the
    input lanes keep ±250 ps; the lane skew allowance of 37.5 ns is read from
    the RTL and simulated only up to 10 ns.
22. **Count functions in Icarus.** Icarus 13 counts stale scratch bits above
    an expression narrower than 32 bits that a procedure passes to
    `$countones`, `$onehot`, `$onehot0` or `$isunknown` (steveicarus/iverilog
    issue 1411, fixed after 13.0). An unrelated `$write` in `tb_rank` made 24
    checks of the nominal case fail this way, because the ranker's output ranks
    came out too high and both outputs of every event read slot 0. The ranker
    now counts through a variable (f044cea, 4,497 to 4,512 LUT4 out of context),
    and a Yosys proof shows the two forms equal. `tb/core/back/run.sh` fails any
    Icarus build of its benches with such a call, and its self-test plants the
    old count. The other benches are not checked, and
    `tb/core/front/xcheck_tb.sv` passes such concatenations to `$isunknown`, so
    it can report a false unknown but never miss one
    (`runs/simulation/bench_scheduling.md`).
23. **Transmit line after a load.** A side that leaves its own lane reset
    while the other side is loaded now keeps its lanes low until its first
    frame on the other side's timing (eff4c54), because the splice of its
    load put a K28.5 off the frame boundary and a far-end receiver missed
    the first valid frame (the lane side resets alone failed 4 checks each
    from 6c76067 on). For about two lane ticks after the release the
    synchronized loaded flag of the other side still reads 0, and the lanes
    stay low then only because the lane registers restart from zero, which
    `tb_tx_peer` checks. With neither side loaded (power-up, board reset,
    clock switch) the load still splices the stream, and the testbench's
    windows around those events would hide a false lock. No check shows that
    invalid frames are sent during a clock outage. A stall run was traced
    by hand against 96cbe84.
