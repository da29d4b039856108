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
`make test`, which runs 16 checks in seven groups side by side
(`scripts/run_checks.sh`) and ends with a line `checks: N passed, N failed`:
Verilator lint of the whole image, the model's pytest suite, the pin plan check
of the LPF, the unit testbenches of every block, the top-level testbench
against the model's vectors (nominal, lane errors, drifting clocks, a clock
outage, every reset, lane loss, table loads over SPI, spy buffers, register
reads) with the four-state run in Icarus, synthesis of the whole image with the
triplication netlist check, packing for the device, the lane divider check on
a pins-only design, the planted-fault check (`tests/faults/table.tsv`, drawn by
`scripts/plant_faults.py` before it was first run), the short form of the
fault campaign, and the copy region flow on a small design.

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

Release 1.0 is the commit that carries this README. Its figures come from
one `make release` of commit 5af4b1f in a fresh clone with an empty
environment (PATH only, empty HOME), started at 19:48 on 2026-12-21
(`runs/release/record.md`). The commits after 5af4b1f fix the pins-only
harness of `make check-dividers` (7b3ee3a) and change documents and run
records only.

The release run did not finish. Synthesis, `make test`, the long
simulations, the lane eye check (every lane at least 661 ps setup and 718 ps hold
slack at five delays), coverage, the smoke test and both forms of the fault campaign
finished, and the four place-and-route seeds with the copy regions were still
routing, with 62,580 to 74,925 arcs left after about 72 minutes of router1, when the
run had to stop for this landing. So release 1.0 has no routed
timing figure of its own, and the closure figures below are those of 72b9949
and of the same netlist with one lane clock per side.

- Met on 5af4b1f: bit-exact agreement on every top-level and unit run, the
  latency and its stamp, the triplication check, coverage, the smoke test,
  the protected part of the fault campaign, RTL and netlist.
- Not met or not shown: closure with the copy regions, the datapath rule of
  the fault campaign, the customer's LUT estimate, `check-dividers` in the
  release run itself (fixed after it).

## What is met and what is open

Figures name the commit whose files produced them. A commit named here may be
older than the files around it; the run records in `runs/` say what was run.

| Target | Status | Figure | Commit |
|---|---|---|---|
| At least 95% of isolated tracks above 2 GeV found as triplets | met in the model | 0.9996 +- 0.0001 on 10,000 events with pileup 12 per layer (`runs/model/study.md`) | a042ab4 |
| Bit-exact agreement of RTL and model | met on the top-level testbench for every vector case, drifting clocks, clock outages, every reset with the case sent again after it, loss of one input lane, tables loaded over SPI, PHASE_OFFSET 4 and 7 and input lanes up to 22 ns late, and on the unit benches | ci runs of `make test`: nominal 475 passed, resets 8,871, lane loss 2,279 and 7,964, tables 6,189, spy 10,402, each with 0 failed | 5af4b1f |
| Latency at most 3.6 us, constant to one bunch clock | met in simulation | 3,553.06 to 3,553.31 ns on every event, also over two whole orbits and with lane 0 disabled | 5af4b1f |
| Latency stamp on every event | met in simulation, within one lane tick of the pin measurement, and read back in LATENCY | | 5af4b1f |
| Every single upset in protected state masked | met in simulation: whole-image campaign, netlist sample and netlist check; datapath rule open (known issue 6) | `make campaign`: 7,857 protected flips (3,441 flip-flops of every copy and synchronizer chain, 4,096 table words, every stub word of 320 pages) with unchanged outputs and every table word repaired; 240 of 240 flips in the synthesized netlist unchanged; planted voter bypass and SECDED-off both caught (`runs/release/record.md`) | 5af4b1f |
| Planted faults caught by the checks | met | 3 of 3 run (two RTL lines, one constraint line); a fourth drawn fault is listed as equivalent with its reason | 5af4b1f |
| Triplication survives synthesis | met | `check_tmr: PASS 118 triplicated groups, 3237 flip-flops in copies, 17 synchronizer groups` | 5af4b1f |
| Every port has its pin and I/O standard | met | 43 pins, LPF generated from the pin plan and checked against the device database | bde52a9 |
| Fits the device | placed with the copy regions; routing not finished in the release run | 58,784 LUT4 sites after synthesis, 47,518 flip-flops, 200 of 208 DP16KD, 88 MULT18X18D; after packing with the copy buffers 64,960 of 83,640 logic cells (77%) | 5af4b1f |
| About 50,000 LUTs (customer estimate) | not met | 58,784 LUT4 sites (table below) | 5af4b1f |
| Each unit out of context a third faster than its clock | met, the ranker by 0.004 ns | ranker 107.04 MHz, control block with the spy buffer 120.28 MHz, against 107; the others 125.9 to 229.9 MHz; receive lane core 196.50 MHz against 160 (`runs/units/record.md`) | f1e66f4, 72b9949, c032388 |
| Copies placed in three separate regions | open (known issue 1) | placed with the regions and moved back before routing (1,061 to 1,107 cells moved on seeds 1 to 4); the placement check has not run on a routed image of this flow; on 72b9949 without the mover 882 to 904 copy LUTs stayed outside | 5af4b1f, 72b9949 |
| Closed at 80 MHz, hold too, on the committed seed and one of three others, without allow-fail | open with the regions (known issue 1); met without them | with the regions (72b9949): processing 84.03, 83.02, 80.52 and 81.05 MHz, lane 119.56, 113.52, 121.23 and 116.80 MHz on seeds 1 to 4; without them and one lane clock per side (72b9949 with the split): every clock met on seeds 1 to 4, processing 81.23 to 83.20 MHz, lanes 124.49 to 133.24 MHz; no hold violation reported on any | 72b9949, 6cd5385 |
| Every clock crossing synchronized and bounded in the routed delays | met without the regions; with them the right transmit side's synchronizer input is over its limit | without the regions: synchronizer inputs at most 2.44 ns against 4.17 ns, left-to-right strobes 0.77 to 0.97 ns, clock pairs at most 14.86 ns against 25 ns; with the regions: 4.25 to 4.59 ns against 4.17 ns (`runs/pnr/record.md`) | 6cd5385, 72b9949 |
| Each external interface has a timing budget | met in `doc/interface_timing.rst`, with assumed figures marked (known issue 21) | input lanes keep ±250 ps, MISO 3.2 ns at 20 MHz | 43acbeb |
| No unknown control output after reset (four-state run) | met | 5 passed, 0 failed, 6 us after reset; 40 us in the release | 5af4b1f |
| 90% line coverage of the RTL | met on every file but the four packages | 95.9% of 2,497 lines in 56 files (`make coverage`: lines in processes, continuous assignments and signals of wiring files, from the top-level ci runs and every unit bench built in Verilator) | 5af4b1f |
| Smoke test on the synthesized netlist | met on one case | `rank_limits` on the netlist of `make synth`: 155 passed, 0 failed, stub page guard off (`make smoke`, 14 min) | 5af4b1f |
| Long simulations at the stated rates (`tb/top/run.sh release`) | met | 95 runs, each as expected, in 55 min four at a time: two whole orbits of back-to-back events with `max_occupancy` mixed in (360 events, 2,904 frames compared, latency 3,553.03 to 3,553.31 ns), every case, drift, five outage lengths, every reset alone with the case sent again, lanes 0, 12 and 23 disabled and stopped, the full table load and readback (17,885 passed), the spy readback of every word (37,433 passed), PHASE_OFFSET 4 and 7 at eight lane delays, and every planted fault caught | 5af4b1f |
| Bitstream packs | met on the routed runs of 72b9949 and 6cd5385; none on 5af4b1f | `ecppack` of every routed seed | 72b9949, 6cd5385 |

## Resources at release 1.0

From the synthesized netlist of 5af4b1f (`flow/unit_area.py`), against the
customer's estimate. The estimate is not a target. The window tables and match
engines are the base against which the next release's growth is measured.

| Unit | Count | LUT4 sites | Flip-flops | DP16KD | MULT18X18D | Estimate (LUTs, RAMs, Mult) |
|---|---|---|---|---|---|---|
| Receive lanes | 24 | 11,979 | 7,975 | 0 | 0 | 6,000, 0, 0 |
| Router | 1 | 2,224 | 1,785 | 0 | 0 | 4,000, 64, 0 |
| Seed engines with their stub and tracklet memories | 12 | 10,538 | 11,285 | 72 | 48 | 14,400, 24, 48 |
| Projection units | 6 | 2,456 | 3,025 | 24 | 24 | 5,400, 12, 24 |
| Match engines with their stub memories, projection stores and window tables | 16 | 14,492 | 12,904 | 64 (16 window tables) | 16 | 11,200, 32, 16 |
| Ranker | 1 | 7,704 | 2,600 | 28 | 0 | 3,500, 4, 4 |
| Frame builder and transmit sides | 1 and 2 | 2,250 | 2,538 | 6 | 0 | 1,600, 2, 0 |
| Control, SPI, scrubber, spy buffer | 1 | 6,509 | 4,967 | 6 | 0 | 4,200, 8, 0 |
| Top level (reference lane choice, lane timers, resets, crossings, clocking) | | 632 | 439 | 0 | 0 | |
| Total | | 58,784 | 47,518 | 200 | 88 | 50,300, 146, 92 |

The customer's estimate puts the stub memories with the router; here every
memory between two stages belongs to its reader, so the seed and match engines
hold them. Copy buffers of the region flow (`flow/copy_buffers.py`) add about
2,100 LUT4 at placement, and packing counts 64,960 logic cells (77%) with them.

## Known issues

Each item is a missed target, a failing test, a part not built or a weakness
found by a check or by reasoning, with its reason.

1. **Copy regions and closure.** In the release run of 5af4b1f the four
   seeds with the copy regions were still routing when the run had to stop
   (62,580 to 74,925 arcs left after about 72 minutes of router1), and the
   first full-size run of the same flow on 6aa64b2 still had 89,451 arcs
   after 70 minutes, so no routed figure with the regions exists for the
   release netlist. The placer honours the regions
   only with `flow/copy_buffers.py`, because the packer put 2,014 copy
   flip-flops in the slice of the LUT that drives them, 34 of them another
   copy's voter, so no legal placement existed; the annealer then swaps about
   900 copy LUTs just outside their regions, which `flow/region_mover.py`
   moves back before routing. On the netlist of 72b9949 with the regions but
   without the mover, the processing clock met on seeds 1 to 4 and the lane
   clock on seed 3 only (`runs/pnr/record.md`). Three attempts are recorded
   there (plain constraints, a pre-route mover alone, buffers with
   constraints). The strobe crossings at the top level triplicated in
   c83c2f4 count as control copies and are placed in the control regions,
   far from their lane clock logic. No distribution tree to the engines was
   pipelined further.
2. **LUT use above the estimate.** 58,784 LUT4 sites against 50,300 (commit
   5af4b1f, table above). The receive lanes, the match engines, the ranker
   with the frame builder and transmit sides, and the control block with the
   spy buffer are above their estimates; the seed engines, projection units
   and router below. The buffers of `flow/copy_buffers.py` add about 2,100
   LUT4 at placement.
3. **Reference lane rule limits.** A reference change onto a lane more than
   one lane tick away at the pins, or stray commas on a failing reference lane,
   can still force a phase reload (finding L9, not tested). The top-level
   testbench takes the return of a lost lane from the aligned status pin, and
   only single-lane and single-side losses have model expectations. On the
   netlist of 8fbfbd9 without the regions, the reference choice (LANE_EN into
   the lowest usable lane) was the worst processing path of seed 1 (78.70 MHz);
   it is not pipelined.
4. **Ranker barely above the one-third margin.** Out of context the ranker
   reaches 107.04 MHz against an aim of 107 MHz on seed 1 (commits 4a3d205
   and f1e66f4). Other seeds and nearby netlists gave 96 to 107 MHz
   (`runs/units/record.md`). `make unit-timing` is not part of `make test`,
   and the units were not timed again on the release netlist except the
   control block with the spy buffer.
5. **Latency three ticks above the design budget.** The testbench measures
   3.553 us against the budget of 3.51 us; the limit of 3.6 us is met with 47 ns
   to spare.
6. **Fault campaign: datapath rule not shown in full.** In the release run
   of `make campaign` (commit 5af4b1f) the protected runs, the netlist sample
   and both planted faults pass, and two of four datapath runs pass (281
   flips, 10 spoiling one event). Three runs fail: a flip of a registered
   8b/10b character on the left transmit side (`six_minus_q`, `even_code`)
   counts as 9 spoiled events, which the lane bench traces to the testbench
   receiver and the campaign's frame pairing (known issue 16), after which
   164 later flips of those runs are not judged; and a flip of a lane-aligned
   register at the top level (`aligned_right`) drops status pin 2 for one
   processing tick, which the rule for datapath flips forbids (not fixed). So
   the aim of 500 judged datapath flips is not met. 1,258 datapath bits in
   arrays with two unpacked dimensions are never drawn, and no flip has been
   injected into the voted reset synchronizers and strobe crossings by a
   unit bench.
7. **Spy buffer output-missed path untested.** The capture that completes
   after eight frame-builder starts without its event (finding P1), arming
   during a capture and a spy read in the same tick as a capture write are
   exercised by no testbench.
8. **Coverage and smoke test narrow.** The four packages are outside the
   coverage figure (`runs/simulation/coverage.md`). Register reads of
   LANE_EN_LO, PHASE_MISMATCH, LANE_ERRORS and ECC_CORRECTED, the double-error
   path of the back-end SECDED decoder and the match engines' store overflow
   are not hit. The smoke test runs one case in the nominal scenario,
   zero-delay and two-state, with the stub page guard off, on the project's
   own DP16KD and MULT18X18D models. `rtl/lane/enc_8b10b.sv` is listed in
   `rtl/files.f` but not used by the image.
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
    model finds 0.944 of the tracks, below the 95% target, because the upstream
    limit of 24 stubs per layer drops stubs. The target is met at the nominal
    pileup of 12.
12. **CI time measured on this machine only.** In the release run `make
    test` took about 14 minutes with synthesis already done and four place-and-route
    runs sharing the machine; the top-level simulations (857 s) are the
    longest group, and synthesis alone took about 11 minutes before it. The
    CI figure on the CI machine itself is not known here.
13. **Window set 1 is not exercised** by any vector case; the table load
    writes and reads back its words, and no case selects it. No case sends a
    projection to an engine without a store for its unit.
14. **Repeated code.** The projection unit and seed engine share their vote
    and tracklet-memory boilerplate, the front-end benches repeat their vector
    readers, the two lane equivalence benches share the shape of their
    comparison loop, and the aligner and framer define three LFSR step and
    preset function pairs of one shape; the testbench's 8b/10b tables repeat
    the RTL's on purpose, so that the two are written independently. The
    netlist DP16KD model repeats its port process for the two ports, and the
    transmit flip bench repeats the frame builder bench's declarations.
    `tb/lane/run.sh eye` repeats the top-level file list. Added in this
    release and not merged: the spy bench repeats the control benches'
    clock and instance declarations, `rtl/control/ram_spy.sv` repeats the
    read and write processes of `rtl/common/ram_sdp.sv`, and the three region
    scripts of `flow/` repeat their netlist-reading preamble (`duplicates
    --change --base 18c6ca3`, 26 pairs).
15. **PHASE_OFFSET 7 has no margin beyond the crossing rule on the device.**
    The top-level testbench runs offset 7 with the reference lane in each of
    its six alignments to the clocks, and every frame matches. The least
    margin from the page count change to the pick is 25.0 ns, and the same
    run with the sequencer forced to 8 fails. If the device takes the
    reference lane's Gray count one processing tick later than the
    simulation in two of the alignments, offset 7 leaves 20.8 ns, which works
    only while the routed crossing delays stay under 4.17 ns
    (`doc/control.rst`). Narrowing the register to 4 to 6 is not done,
    because no run shows 7 failing.
16. **Testbench receiver and campaign comparison spread one wrong character.**
    A single wrong output character (a flip of the transmit gearbox count or
    a registered 8b/10b character) reaches the line for at most three lane
    ticks with the disparity unchanged (`tb_tx_flip`), but the top-level
    receiver realigns on a false comma and carries a wrong disparity into the
    next K28.5, and the campaign pairs frames by order, so the campaign
    counts it as 2 to 10 spoiled events.
17. **Transmit frame counter upsets only in the campaign.** The triplicated
    frame counter of the transmit side is flipped by the whole-image campaign
    only, not by a unit bench.
18. **Eye search run split guarded only with a narrowed window, and one frame
    exempt at ready.** The IDDRX2F model uses the database window of 382 ps,
    which always leaves a bad tap at a bit edge at steps of 100 and 200 ps, so
    the run split of `rx_align` is reached only by `rx_step8_phase533_jitter0`,
    which narrows the window to 120 ps. The top-level testbench does not
    judge line and CRC errors in the one frame that straddles the ready
    report.
19. **Verilator scheduling.** Verilator 5.046 applies a non-blocking
    assignment made right after `@(posedge clk)` in an initial process on
    that same edge, so the lane benches drive 1 ns after the edge; the
    control benches were not checked for this pattern. It also runs an
    edge-free `always @(x)` block once at time zero, which Icarus does not;
    the campaign's flip writers start their selectors at -1 for this reason,
    and nothing in `make test` would catch a repeat (`runs/campaign/time_zero.md`).
20. **IDDRX2F falling edge assumed.** The timing database gives the IDDRX2F
    window for the rising edge of ECLK only, and the model uses it for both
    edges.
21. **Interface timing rests on assumed figures.** Board and cable skew,
    jitter and the slow-control chip's timing are assumptions in
    `doc/interface_timing.rst`. MISO keeps 3.2 ns at 20 MHz under an assumed
    host setup of 8 ns, so a host that needs more than 11.2 ns fails; the
    input lanes keep ±250 ps; the lane skew allowance of 37.5 ns is read from
    the RTL and simulated only up to 10 ns.
