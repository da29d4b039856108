# Place and route of the whole image

Every run uses `nextpnr-ecp5 --85k --package CABGA554 --speed 8` with
`constraints/extender.lpf` and no allow-unconstrained option. Runs before the
first routed image used no allow-fail option either, the runs from then on
to af44f29 passed `--timing-allow-fail` so that a timing miss still wrote the
bitstream, and the runs from e0a75a5 on use no allow-fail option again.
nextpnr is version 0.11.1. The first runs take the netlist of commit f2a7496
(69,435 LUT4 sites, 89% of the TRELLIS_COMB sites after packing), the later ones
the netlist of commit 05dcf8c (RTL of cf55592, 61,082 LUT4 sites, 78%).

## Netlist of f2a7496: placed, never routed

### Static placer with the copy regions

`flow/pnr.sh` ran `--placer static` with `--pre-place flow/regions.py`. The
spreading stalled with about 13% of the logic cells still overlapping, and the
placer then stayed in strict legalisation of all 79,833 cells for more than 40
minutes on two seeds.

```
Info: overlap: COMB=13.2%, FF=4.2%, RAM=0.0%, MUL=0.0%         (iteration 697)
Info: Strict legalising 79833 cells...
```

### Analytical placer with the copy regions

Both seeds stopped within five minutes:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_2487$CCU2_COMB0' of type
'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.
```

The cell belongs to a carry chain of a triplicated counter. The cause is in the
strict legaliser of the analytical placer (`legalise_placement_strict` in
`common/place/placer_heap.cc`). It searches random sites in a window centred
on the position that the spreader chose, and for a cell with a region the
window is at most half the region wide. The spreader moves cells without
regard to their regions, so a copy cell pushed more than half a region away
from its rectangle can never be legalised. With the attempt limit switched off
(`--placer-heap-cell-placement-timeout 0`) the run did not finish its first
placer iteration in 20 minutes and was stopped.

### Copy cells bound before placement

To avoid the legalisers, `flow/regions.py` was changed to bind every copy cell
to a site of its rectangle before placement, carry chains first (slices A to D
of a tile, then the tile to the right), then LUT and flip-flop pairs, then the
rest. Four runs tried it.

| Run | Placer | Outcome |
|---|---|---|
| copy cells outside chains bound, chains constrained | static | overlap stalled at 11.3%, stopped |
| every copy cell bound, regions kept | static | strict legalisation not finished after 70 minutes |
| every copy cell bound, regions dropped | static | placed in 25 minutes, then `Assertion failure: bel != BelId()` when routing the global nets |
| every copy cell bound | analytical | `dict::at()` before the first placer iteration, three variants |

Both crashes fit a packed cluster with one cell bound and another left free.
The packer forms clusters that the Python API does not show, so a pre-place
script cannot bind them whole. The binding was dropped, and `flow/regions.py`
is back to the plain region constraints.

### Without regions

| Run | Placement | Estimate after placement | Routing |
|---|---|---|---|
| analytical placer, router1 | 31 min | proc_clk 62.85 MHz, sclk 65.33 MHz | about 260,000 arcs left after 167,000 iterations, stopped |
| analytical placer, router2 | 35 min | as above | overuse 144,472, 93,595, 72,406 in the first three iterations, stopped |
| static placer, router2 | 23 min | proc_clk 52.33 MHz, sclk 74.68 MHz | overuse fell to 46,871 in six iterations and then rose to 54,206 by the ninth, stopped after 80 minutes |

```
Info:     iter=1 wires=1392676 overused=111435 overuse=134109 archfail=NA
Info:     iter=6 wires=1520480 overused=45331 overuse=46871 archfail=NA
Info:     iter=9 wires=1559083 overused=52484 overuse=54206 archfail=NA
```

At 89% of the logic sites the router could not resolve the congestion, so the
image had to shrink before a full run could finish (`runs/synthesis/record.md`,
third run). A simulated-annealing run with the regions was also started and
stopped after 15 iterations, with 12.2 million units of wire against about
760,000 for the analytical placers.

## Netlist of 05dcf8c

The netlist needs 73% of the LUT4 sites and 78% of the TRELLIS_COMB sites
after packing (`runs/synthesis/record.md`, third run). Four runs started
together with `make pnr SEED=1 RUN=... PLACER=... REGIONS=...`, router2 in
each, and two more followed with direct nextpnr commands.

| Run | Placement | Estimate after placement (proc_clk, sclk) | Routing |
|---|---|---|---|
| static placer, copy regions (`make pnr SEED=1`) | strict legalisation not finished after 42 minutes, stopped | | |
| analytical placer, copy regions | failed in its first placer iterations: "Unable to find legal placement" for a carry cell of a copy | | |
| static placer, no regions | 23 min | 55.44 MHz, 76.09 MHz | overuse 117,962 in the first iteration, lowest 23,762 in the eighth, 27,782 by the eleventh, stopped |
| analytical placer, no regions | 25 min | 54.83 MHz, 58.89 MHz | overuse 128,516, then 43,525 by the sixth iteration, stopped |
| analytical placer, no regions, `--placer-heap-beta 0.75` and router2 heat maps | identical to the run above, so the option has no effect here | | heat maps of five iterations |
| static placer, no regions, router1 | 23 min | as the static run above | 288,762 arcs after 1,000 iterations, lowest 218,497 after 156,000, then rising with 30 to 65 s per 1,000 iterations |

```
Info:     iter=1 wires=1259075 overused=96654 overuse=117962 archfail=NA
Info:     iter=8 wires=1380340 overused=23387 overuse=23762 archfail=NA
Info:     iter=11 wires=1405175 overused=27243 overuse=27782 archfail=NA
Info:     175000 |    37917     137082 |  393   607 |    220168|      65.00    1032.21|
```

The router2 heat maps show no single hot spot. Overuse is spread over the
middle of the device and lies mostly on the span-2 vertical and span-6
horizontal wires (10,031 and 8,143 units of overuse in the fifth iteration).
By net, the seed engines hold the most congested nets (24,431), then the match
engines (19,283), the ranker (10,063) and the projection units (5,082). The
placement estimate misses both fabric clocks by a wide margin as well, about
55 MHz for the 80 MHz processing clock.

## Where this leaves the image

- No run has routed the image. Both routers stall with a fifth to a third of
  the first iteration's overuse left, so the image must shrink further or its
  wiring must be brought closer together before a full run can finish. The
  engines' own logic is the place to look, because they hold most of the
  congested nets.
- The copy regions cannot be honoured by nextpnr 0.11 as written. The static
  placer does not finish legalising, the analytical placer's legaliser cannot
  return a spread copy cell to its region, and binding the copies in the
  pre-place script breaks packed clusters that the script cannot see.
- No routed Fmax, hold figure or routed crossing delay exists.
- The placement picture (`runs/pnr/placement_static_seed1.png`) is drawn
  from a placement-only run (`--no-route --write`) of the static placer with
  seed 1, which places exactly as the routed static runs (same wire length at
  every refinement iteration). Copy cells are red, green and blue, the regions
  yellow. Without the regions the three control copies mix in the top right
  corner, and `flow/placement_check.py` fails on that placement as it must:

```
placement: control_copy_a: 0 of 1603 cells inside
placement: control_copy_c: 283 of 1603 cells inside
placement: right_lanes_copy_c: 10 of 408 cells inside
placement: FAILED with 6468 errors
```

## Resets on global networks (RTL of commit bd37cce)

The two largest fabric nets were resets, `proc_board_rst` with 10,558 loads
and `left_rst` with 3,355, both routed in the fabric because nextpnr promotes
only clocks. Each now leaves its synchronizer through a DCCA, and nextpnr
routes both on global networks:

```
Info:     promoting clock net proc_board_rst to global network
Info:     promoting clock net left_rst to global network
```

The netlist needs 60,934 LUT4 sites. It did not help router2. With the
static placer and seed 1, router2 started from about the same overuse and
fell more slowly:

| Iteration | overuse, resets in the fabric (05dcf8c) | overuse, resets on globals (bd37cce) |
|---|---|---|
| 1 | 117,962 | 123,087 |
| 2 | 67,388 | 71,852 |
| 3 | 44,179 | 50,119 |
| 4 | 33,454 | 40,468 |
| 6 | 25,026 | 34,334 |

router1 on the same placement did better than before. It went from 287,204
arcs to 134,510 after 422,000 iterations (the earlier run stalled at 218,497),
still falling by about 1,400 arcs a minute after 39 minutes of routing. It was
stopped soon after, so whether it would have finished is not known.

```
Info:     422000 |   116244     305073 |  285   708 |    134510|       8.04    2318.96|
```

The placement estimate is 53.08 MHz for the processing clock and 78.41 MHz for
the lane clock. The change stays in the image, because a reset with 10,000
loads belongs on a global network. It is not what stops router2, and router1
may finish with it given a few more hours, so `flow/pnr.sh` uses router1 again
by default (`ROUTER=router2` selects the other).

## Router1 for three hours (netlist of bd37cce)

The static placer with seed 1 and no regions, then router1, was left to run
on the same netlist as above. The unrouted arcs fell steadily for two hours and
then stopped falling at about 73,000, where each thousand iterations took 60
to 90 seconds:

| Routing time | Unrouted arcs |
|---|---|
| 10 min | 212,308 |
| 36 min | 149,158 |
| 72 min | 119,682 |
| 111 min | 101,306 |
| 142 min | 75,117 |
| 167 min | 73,850 |
| 168 min | 73,703 |

```
Info:     800000 |   264197     533060 |  397   603 |     73850|      64.69   10016.31|
Info:     801000 |   264580     533677 |  383   617 |     73703|      83.32   10099.63|
```

It was stopped after 168 minutes of routing. A second static run with seed 2
spent its first 24 minutes between 265,418 and 264,729 arcs and was stopped,
and the analytical placer with seed 1 fell to 112,201 arcs in 144 minutes
before it was stopped. The lesson is that router1 does not finish at 78% of
the logic sites on this device either, so the netlist had to shrink.

## Netlist of 41c0911: 71% of the logic sites

The reductions recorded in `runs/synthesis/record.md` (fifth run) bring the
image to 55,596 LUT4 sites, 59,563 of 83,640 logic cells (71%) and 194
DP16KD. Every run below is `flow/pnr.sh` with no regions.

| Run | Placement estimate proc_clk / lane clock | Router | Result |
|---|---|---|---|
| static, seed 1 | 53.29 / 63.78 MHz | router1 | stuck between 218,601 and 211,177 arcs for 27 min, stopped |
| static, seed 2 | 48.31 / 72.69 MHz | router1 | fell to 43,281 arcs, then rose to 45,112, stopped after 124 min |
| analytical, seed 1 | 51.17 / 55.64 MHz | router1 | stuck at about 228,000 arcs for 17 min, stopped |
| static, seed 2 | as above | router2 | overuse 89,096 falling to 19,813 at iteration 8, then rising to 22,282 at iteration 12, stopped |
| static, seeds 3 and 4 | 48.34 / 62.06 and 52.45 / 67.24 MHz | router1 | 125,940 and 128,404 arcs after 36 min, barely falling, stopped |

router1 on seed 2 fell faster than on the larger netlist and stopped falling
lower, at about 43,000 arcs instead of 73,000. Times are the router's own:

| Routing time | Unrouted arcs, 41c0911 seed 2 | Unrouted arcs, bd37cce seed 1 |
|---|---|---|
| 15 min | 162,372 | 196,149 |
| 30 min | 123,466 | 160,622 |
| 60 min | 84,668 | 125,874 |
| 90 min | 55,298 | 104,023 |
| 107 min | 45,735 | 96,331 |
| 124 min | 45,112 | 83,576 |

```
Info:     694000 |   188094     502249 |  360   624 |     43281|      10.40    6550.55|
Info:     702000 |   191679     506663 |  422   578 |     45112|      76.76    7463.93|
```

router2 stalls as before, at 20,000 instead of 34,000 overused wires. Its
congestion heatmap at iteration 7 (the same command with `--router2-heatmap`
added) puts the overuse in
the middle of the device, X 32 to 95 and Y 13 to 90, and by net family:

| Nets | Share of the overuse |
|---|---|
| seed engines | 23.3% |
| match engines | 20.1% |
| projection units | 12.2% |
| receive lanes | 7.3% |
| projection words, match codes and parameter data between units | 6.6% |
| router stub code, its word registers and the parameter pages | 5.2% |

The projection units hold 4% of the logic and 12% of the overuse, and the
single nets with most overuse are broadcast buses: the router's stub code,
the parameter and stub page numbers, and the write address of the seed
engines' stub memories, which synthesis merges into one driver with 608
loads. The next step is therefore to register these buses once per group of
engines near their loads, so that each device-wide net becomes a few short
ones, and to look at the projection units' write ports into the sixteen match
engines. The placement picture of seed 2 is
`runs/pnr/placement_static_seed2_41c0911.png` (drawn from a placement-only run
with `--no-route`, which places exactly as the routed run). The placement
check still fails, because no region is honoured.

## First routed image (netlist of a9d45e2, block floorplan)

Two changes made the image route, both found by reading the placed netlist
of 41c0911 rather than by trying settings.

The processing reset was in the fabric again. Synthesis merged the
processing reset synchronizer with the board reset synchronizer of the same
domain, which has the same clock and request, so the DCCA on the board reset
served six loads and the processing reset reached 5,881 reset pins and 480
logic and clock-enable pins through the fabric. In the router2 congestion map
of 41c0911 it carried more overuse than any other net. Commit a9d45e2 gives
every synchronizer its own DCCA. The image then packs to 55,668 LUT4 sites,
59,625 of 83,640 logic cells (71%), 45,194 flip-flops, 194 DP16KD, 88
MULT18X18D and 10 DCCA.

The larger cause was the block RAM placement. With 194 of 208 DP16KD in use,
every block RAM row fills from end to end and each unit's block RAMs land
wherever a site is left. On the seed 2 placement of 41c0911 the nets that
touch a block RAM were 9,568 of 121,000 nets (8%) but 38% of the placed wire
length, with an average span of 25 tiles against 3.4 for logic nets, and the
ranker had cells in 10 of the 13 ten-column strips of the device.
`flow/block_floorplan.py` now binds every block RAM and multiplier before
placement, each unit's together and in the order of the data flow
(`doc/floorplan.rst`). The static placer's legaliser had also roughly
doubled the wire length of its own spread solution, and with the blocks fixed
the final wire length falls by a quarter:

| Placement of a9d45e2, static, no timing-driven placement | Wire length | Block RAM nets, average span |
|---|---|---|
| seed 4, no floorplan | 611,230 | |
| seed 2, placement only, no floorplan (41c0911, timing-driven) | 640,671 | 25.2 tiles |
| seed 2, block floorplan | 462,007 | 15.0 tiles |

Timing-driven placement was switched off (`--no-tmdriv`) first, on 41c0911,
because the overuse was spread over 19,500 nets and total wire demand was the
problem. It cut the wire length by 5 to 8% and helped both routers
(router1 at 122,000 to 134,000 arcs after 19 minutes against 162,000 after
15 minutes before, router2 at 11,808 overused wires at iteration 10 against
19,813 at best before), but no run finished. With the floorplan, router1
finished on both seeds tried first:

| Routing time | Unrouted arcs, floorplan, seed 2 | floorplan, seed 1 | no floorplan, seed 4 |
|---|---|---|---|
| 5 min | 186,193 | 203,290 | 178,933 |
| 10 min | 109,654 | 136,430 | 136,341 |
| 15 min | 64,065 | 83,194 | 106,785 |
| 20 min | 41,784 | 55,562 | 94,401 |
| 25 min | 25,123 | 34,604 | 81,379 |
| 30 min | 3,298 | 18,519 | 72,724 |
| done | 30.5 min | 34.5 min | 62,549 at 35 min, stopped |

```
Info: Routing complete.
Info: Router1 time 1830.35s
```

Seeds 3 and 4 routed as well, in 30.0 and 27.3 minutes of router1, so all
four seeds tried finish. router2 on the seed 2 placement fell to 1,564
overused wires at iteration 20 and then rose again to 6,362 at iteration 33,
when it was stopped. Each router1 run took about 40 minutes from the netlist
to the routed design (about 10 minutes of placement). `ecppack` writes a 2.4 MB bitstream from either.
The same floorplan with timing-driven placement (seed 1) still had 133,769
arcs after 23 minutes of routing, so `make pnr` places with `--no-tmdriv`
(`PNR_OPTIONS` in the Makefile), and `flow/pnr.sh` passes
`--timing-allow-fail` so that a timing miss still writes the bitstream and
`flow/report.py` judges the timing.

### Seed 2 result

| Resource | Used | Available | Estimate |
|---|---|---|---|
| LUT4 sites (logic cells) | 55,668 (59,625) | 83,640 | 50,300 |
| Flip-flops | 45,194 | 83,640 | |
| DP16KD | 194 | 208 | 146 |
| MULT18X18D | 88 | 156 | 92 |

| Clock | Target | Fmax seed 2 | Slack | Fmax seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| processing (`proc_clk`) | 80 MHz | 57.13 MHz | -5.003 ns | 57.78 MHz | 57.42 MHz | 57.10 MHz |
| lane (`sclk_left`, both sides) | 120 MHz | 98.49 MHz | -1.820 ns | 98.77 MHz | 102.07 MHz | 99.51 MHz |
| SPI | 20 MHz | 190.69 MHz | 44.756 ns | 194.59 MHz | | |
| bunch clock | 40 MHz | 816.33 MHz | 23.775 ns | 931.10 MHz | | |
| crystal | 40 MHz | 124.78 MHz | 16.986 ns | 132.24 MHz | | |

No hold violation was reported on either seed (nextpnr lists only violating
paths, known issue 10). The slack histogram of seed 2 puts fewer than 2,040
endpoints below 0.43 ns of slack. The critical paths, from `flow/report.py`:

```
proc_clk: 17.50 ns (2.19 logic, 15.31 routing)
  from control.tables.port_state.copy_a.q_TRELLIS_FF_Q_51.Q
  to   control.tables.port_state.copy_b.q_TRELLIS_FF_Q_12.M
$glbnet$sclk_left: 10.15 ns (2.02 logic, 8.14 routing)
  from tx_left.core.lane[0].encoder.pair_LUT4_Z_11_D_TRELLIS_FF_Q.Q
  to   tx_left.core.lane[0].encoder...TRELLIS_FF_Q.DI
```

The processing clock path is the table port: the voted table number selects
one of the 40 tables' read words, gathered from every block RAM row to the
control block and back into the triplicated port state, in one tick across
the device. On seed 1 the worst path is the same port's write data into a
window table (seed 4 too), through the SECDED decoder of the scrubber's
write-back. On seed 3 it is a router path from its stage group register to the
match code register, 15.22 ns of it routing, because without timing-driven
placement nothing keeps the two ends of a register-to-register path together.
The table port must drive port B from registers and gather the read words
through registers, with the port waiting for them. The
lane clock path is a transmit encoder that the wire-length-only placement put
in the middle of the device, 46 columns from its output gearing. Every unit
met a third above its clock alone, so the remaining misses are placement and
distance.

The routed crossing delays exceed the 4.17 ns rule of `doc/clock_reset.rst`
on three clock pairs: lane to processing 10.58 ns (a receive mailbox head
word into the sequencer), SPI to processing 15.01 ns (the held SPI command
into a table address) and processing to lane 5.15 ns (the fields word into a
transmit encoder). The first two are held words that the protocol keeps
stable for many destination ticks, but nextpnr gives only the maximum per
clock pair, so the Gray count paths are not separated from them.

The placement check still fails (6,369 copy cells outside their regions),
because the copy regions are not used. The picture is
`runs/pnr/placement_floorplan_seed2_a9d45e2.png`: seed engines in orange,
projection units in magenta, match engines in blue, ranker in red, router in
cyan, receive lanes in green, transmit sides and frame builder in yellow and
control in violet. The left receive lanes were pushed into the top left
corner, away from their bank at rows 47 to 74, and the right ones spread up
the right edge.

## Table port from registers (netlist of af44f29)

The table port now drives port B from its triplicated state and gathers the
40 read words through registers cleared by triplicated read strobes, so
neither direction crosses the device through logic in one tick. The netlist
packs to 55,585 LUT4 sites, 59,536 logic cells (71%) and 46,088 flip-flops
(the read registers add 894). With the block floorplan and without
timing-driven placement both seeds tried routed, in 27.3 and 29.7 minutes of
router1:

| Clock | Target | a9d45e2 seed 1 | af44f29 seed 1 | af44f29 seed 2 |
|---|---|---|---|---|
| processing | 80 MHz | 57.78 MHz | 60.96 MHz | 62.48 MHz |
| lane | 120 MHz | 98.77 MHz | 100.73 MHz | 98.61 MHz |

The table port no longer appears among the critical paths. On both seeds
the processing clock is now limited by the router, from its stage group
register through the lane select and the SECDED encoder to the match code
register (16.40 ns, 14.21 ns of it routing, seed 1), and the lane clock by
the byte select of the right transmit side, where synthesis shares the
header terms of the four lanes (9.93 ns, 8.99 ns routing). Both are
placement: every unit met a third above its clock alone, and without
timing-driven placement nothing keeps the ends of a register-to-register
path together. The crossing maxima are 8.33 and 8.91 ns from lane to
processing clock and 14.55 and 14.40 ns from SPI to processing clock, still
above the 4.17 ns rule.

### Timing-driven placement on af44f29: closed at 80 MHz

With the table port fixed, timing-driven placement routes as well. Three
static placements with the block floorplan, seeds 1 to 3, all finished
router1, in 59.8, 54.0 and 56.7 minutes of routing (about 70 minutes from the
netlist, of which 16 are placement). Two of them meet every clock:

| Clock | Target | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|
| processing | 80 MHz | 84.93 MHz (+0.726 ns) | 81.72 MHz (+0.263 ns) | 78.48 MHz (-0.242 ns) |
| lane | 120 MHz | 125.47 MHz (+0.363 ns) | 131.98 MHz (+0.756 ns) | 127.65 MHz (+0.499 ns) |
| SPI | 20 MHz | 186.01 MHz | 180.47 MHz | 179.40 MHz |
| bunch clock | 40 MHz | 931.10 MHz | 931.10 MHz | 984.25 MHz |
| crystal | 40 MHz | 136.74 MHz | 139.76 MHz | 139.86 MHz |

```
Info: Max frequency for clock                       'proc_clk': 84.93 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock              '$glbnet$sclk_left': 125.47 MHz (PASS at 120.00 MHz)
```

No hold violation was reported on any of the three (nextpnr lists only
violating paths). The placement estimates were 59.8 to 60.5 MHz for the
processing clock; routing made it a third faster. router1 needed twice as
long as without timing-driven placement but fell steadily:

| Routing time | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| 15 min | 170,999 | 158,294 | 174,610 |
| 30 min | 78,666 | 72,249 | 80,254 |
| 45 min | 34,491 | 26,849 | 29,177 |

The worst processing path on seeds 1 and 3 is now the table port address
into a window table at the far corner (11.77 ns on seed 1, of which 10.31 ns
routing, and 12.74 ns on seed 3), which still passes through one LUT, the
select between the SPI and scrub addresses. The worst lane path on seeds 1
and 3 is a receive framer's position count into its nibble enables (7.97 ns),
and on seed 2 the ranker takes the voted schedule from its tree leaf
(12.24 ns). The crossing maxima are 6.33 to 7.25 ns from lane to processing
clock, 13.39 to 14.36 ns from SPI to processing clock and 4.06 to 4.42 ns
from processing to lane clock, so the lane to processing and SPI paths are
still above the 4.17 ns rule of `doc/clock_reset.rst`, and seed 3 is above it
from processing to lane too.

`make pnr` therefore places timing-driven again (`PNR_OPTIONS` empty), with
seed 1 as the committed seed and seed 2 as the second seed that closes.

The placement check fails on seed 1 with 6,764 copy cells outside their
regions, as the copy regions are not used. The picture of seed 1 is
`runs/pnr/placement_timing_seed1_af44f29.png`, in the colours of the first
routed image. The layout follows the block rows as before, and the receive
lanes now sit along both edges in the upper half, above their banks.

### Four seeds on e0a75a5 without allow-fail (RTL of f1e66f4)

The table port address now comes from the port state register (f1e66f4).
`flow/pnr.sh` no longer passes `--timing-allow-fail`, so a seed that misses a
clock ends with status 1 after nextpnr has written its outputs, and
`make pnr-seeds` fails unless seed 1 and one other seed meet every clock. The
runs also write `--detailed-timing-report` for the crossing check below.
Four static placements with the block floorplan ran side by side. Each took
7 to 10 minutes of annealing and 40 to 46 minutes of router1, about 57
minutes from the netlist.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| processing | 80 MHz | 83.77 MHz (+0.563 ns) | 83.65 MHz (+0.545 ns) | 81.37 MHz (+0.211 ns) | 79.97 MHz (-0.005 ns) |
| lane | 120 MHz | 125.85 MHz (+0.387 ns) | 123.30 MHz (+0.223 ns) | 122.87 MHz (+0.194 ns) | 126.55 MHz (+0.431 ns) |
| SPI | 20 MHz | 174.06 MHz | 161.21 MHz | 166.31 MHz | 166.03 MHz |
| router1 | | 43.1 min | 46.0 min | 43.9 min | 39.5 min |

Seeds 1 to 3 meet every clock and seed 4 misses the processing clock by 5 ps.
No hold violation is reported on any of them. The worst processing path is
now the held table port address into a window table at the far corner
(10.3 to 10.9 ns of routing on seeds 2 to 4), and on seed 1 a seed engine's
parameter check from the RINV_MAX register (11.94 ns). The worst lane path
is a receive framer's position count into its nibble enables or the right
lane timer into a frame time stamp (7.90 to 8.14 ns).

`flow/report.py` now splits the crossings (`doc/clock_reset.rst`). Every
synchronizer input met half a period of the faster clock except one, and
every clock pair stayed below two destination periods (seed 1):

```
  $glbnet$sclk_left -> proc_clk: lane_status_crossing.stage (4 bits) 6.03 ns, limit 4.17 ns ABOVE
  $glbnet$sclk_left -> proc_clk: rx[*].lane_receiver.core.framer.gray_meta (48 bits) 1.85 ns, limit 4.17 ns ok
  proc_clk -> $glbnet$sclk_left: tx_left.core.seq_crossing.sync_a.stage (2 bits) 3.47 ns, limit 4.17 ns ok
  posedge $glbnet$sclk_left -> posedge proc_clk: 6.78 ns, limit 25.00 ns ok
  posedge $glbnet$spi_sclk$TRELLIS_IO_IN -> posedge proc_clk: 13.42 ns, limit 25.00 ns ok
```

The status synchronizer took the AND of twelve aligned flags straight from
the lanes, 6.03 to 6.51 ns on the four seeds, so a glitch of the AND could be
captured. Commit dd4cff1 registers each side's AND on its lane clock. The
same commit constrains `spi_cs_n`, which clocks the release of the SPI resets
and had no constraint. The placement check still fails (copy regions not
used). The picture of seed 1 is `runs/pnr/placement_timing_seed1_e0a75a5.png`.

### Four seeds on dd4cff1: every crossing within its limit

The netlist of dd4cff1 (status AND registered, `spi_cs_n` constrained) ran
on the same four seeds, judged by `flow/report.py` of 5e7fb8c. Placement took
5 to 7 minutes of annealing and router1 37 to 38 minutes, about 50 minutes
from the netlist. `make pnr-seeds` passed (`timing met on seeds: 1 2 4`).

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| processing | 80 MHz | 81.02 MHz (+0.158 ns) | 84.45 MHz (+0.658 ns) | 80.48 MHz (+0.074 ns) | 80.46 MHz (+0.072 ns) |
| lane | 120 MHz | 123.47 MHz (+0.234 ns) | 125.47 MHz (+0.363 ns) | 117.97 MHz (-0.144 ns) | 126.68 MHz (+0.439 ns) |
| SPI | 20 MHz | 198.26 MHz | 183.96 MHz | 203.46 MHz | 182.18 MHz |
| router1 | | 37.8 min | 37.5 min | 37.1 min | 38.2 min |

Seed 3 misses the lane clock by 0.144 ns on the right lane timer into a
frame time stamp (8.48 ns). No hold violation is reported, and the shortest
arrival at a register input from its own clock is 0.41 ns on the processing
clock (a block RAM input) and 0.60 ns on the lane clock. The worst
processing path on seeds 1, 3 and 4 is the table port state into the
uncorrectable-error counter (12.34 to 12.43 ns, 10.3 to 10.4 ns of it
routing), on seed 2 the table port address into a far window table.

The status synchronizer input fell from 6.03 to 6.51 ns to 1.67 to 2.33 ns,
and every synchronizer input and clock pair is within its limit on all four
seeds (seed 1):

```
  $glbnet$sclk_left -> proc_clk: lane_status_crossing.stage (4 bits) 2.33 ns, limit 4.17 ns ok
  $glbnet$sclk_left -> proc_clk: rx[*].lane_receiver.core.framer.gray_meta (48 bits) 1.55 ns, limit 4.17 ns ok
  proc_clk -> $glbnet$sclk_left: tx_left.core.seq_crossing.sync_a.stage (2 bits) 2.76 ns, limit 4.17 ns ok
  posedge $glbnet$sclk_left -> posedge proc_clk: 6.71 ns, limit 25.00 ns ok
  posedge $glbnet$spi_sclk$TRELLIS_IO_IN -> posedge proc_clk: 13.39 ns, limit 25.00 ns ok
```

| Seed | Status synchronizer input, e0a75a5 | dd4cff1 |
|---|---|---|
| 1 | 6.03 ns | 2.33 ns |
| 2 | 6.51 ns | 2.11 ns |
| 3 | 6.45 ns | 2.06 ns |
| 4 | 6.09 ns | 1.67 ns |

Utilisation is 59,697 logic cells (71%), 46,114 flip-flops, 194 DP16KD and
88 MULT18X18D. The placement check fails with 6,670 copy cells outside their
regions on seed 1. The picture of seed 1 is
`runs/pnr/placement_timing_seed1_dd4cff1.png`.

### Four seeds on 72b9949 (eye search run split)

The netlist of 72b9949 adds the comma position compare to each receive lane
(55,809 LUT4 sites after synthesis, 59,768 logic cells and 46,258 flip-flops
after packing). The same four seeds ran side by side, 5 to 7 minutes of
annealing and 35 to 43 minutes of router1. `make pnr-seeds` passed
(`timing met on seeds: 1 4`).

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| processing | 80 MHz | 81.91 MHz (+0.291 ns) | 86.50 MHz (+0.939 ns) | 79.54 MHz (-0.072 ns) | 81.69 MHz (+0.259 ns) |
| lane | 120 MHz | 123.56 MHz (+0.240 ns) | 118.55 MHz (-0.102 ns) | 117.50 MHz (-0.178 ns) | 123.17 MHz (+0.214 ns) |
| SPI | 20 MHz | 178.48 MHz | 184.64 MHz | 185.22 MHz | 163.16 MHz |
| router1 | | 35.0 min | 43.4 min | 34.9 min | 35.7 min |

Seeds 2 and 3 miss the lane clock on a left transmit encoder's byte into its
running disparity (8.44 and 8.51 ns, about 6.1 ns of routing), a path that
met on the earlier netlists, and seed 3 also misses the processing clock on
the table port address into a far window table (12.57 ns, 10.92 ns routing).
The receive lane core itself timed at 196.50 MHz alone
(`runs/units/record.md`), so the misses are placement. No hold violation is
reported, and the shortest same-clock arrivals are 0.41 ns (processing) and
0.60 ns (lane). Every synchronizer input stays within its limit (at most
3.32 ns against 4.17 ns, the status synchronizer on seed 1), and every clock
pair within two destination periods (at most 14.87 ns from SPI to processing
clock against 25 ns). The placement check fails with 6,778 copy cells outside
their regions on seed 1. The picture of seed 1 is
`runs/pnr/placement_timing_seed1_72b9949.png`.

## Copy regions on 72b9949

Every run above places the copies freely. The runs in this section place the
three copies of every protected register in separate regions, on the netlist
of 72b9949 (59,768 logic cells) unless noted, with the block floorplan, the
static placer, router1 and no allow-fail option. They ran side by side with
up to six other runs of the team, so router1 took longer than in the sections
above.

The regions were redrawn first. On seed 1 without regions the control copies
lie along the top edge from X 18 to 124, nine tenths of them above row 15, and
the lane copies along both edges, the three copies of a register side by
side. The control regions are now three bands across the top (X 20 to 106,
five logic rows each, one row apart) and the lane regions three columns of
five tiles at each edge over the full height. The lane timer and transmit side
copies, which run on the lane clock, moved from the control regions to the
lane regions of their side. A control copy fills a third of the LUT sites of
its band and a lane copy under a tenth of its column (`doc/floorplan.rst`).

### Attempt 1: region constraints with the block floorplan

`flow/region_floorplan.py` binds the block RAMs and multipliers and then
constrains every copy cell by name, so both floorplans reach nextpnr in one
pre-place script. The first regions were a T of large rectangles at the top
centre (two of 43 by 14 tiles above one of 87 by 8), which a copy filled to a
quarter.

| Run | Result |
|---|---|
| static placer, T regions | strict legalisation of 68,724 cells not finished after 7 min, stopped |
| analytical placer, T regions | `Unable to find legal placement for cell '$nextpnr_CCU2C_1914$CCU2_COMB0'` in its first iteration |
| static placer, T regions, carry feed cells constrained | strict legalisation not finished after 16 min, stopped |
| analytical placer, same | the same error on `$nextpnr_CCU2C_254$CCU2_COMB0` |
| analytical placer, same, `--placer-heap-cell-placement-timeout 0` | first iteration not finished after 22 min, stopped |

The failing cell is a feed-out cell that the packer adds to a carry chain of a
sequencer or clock monitor copy. Its name is the packer's own, so it had no
region while the rest of its chain had one. Constraining those cells (264 of
them) did not help, and a probe of the packed netlist showed why: the packer
puts a flip-flop into the slice of the LUT that drives its DI pin. 1,891
packed groups hold a copy cell, 882 of them together with a cell that has no
region, and in 34 the LUT is a voter of another copy (`control.spi.transaction`,
copy a's voter with copy c's flip-flop). For those 34 no legal placement
exists, whatever the placer, so the earlier failures of both legalisers
(above) follow from the netlist and not only from the placers.

### Attempt 2: copies moved into their regions before routing

`flow/region_mover.py` runs as the pre-route script of a placement made with
the block floorplan alone (`REGIONS=moved`). It moves every copy cell outside
its region to the nearest free site of its type inside it, moves carry chains
whole, and where a region has no free site it moves plain logic out of the
way. A flip-flop that leaves the LUT driving its DI pin (or whose LUT leaves)
is switched to its M input, because DI is wired to the LUT of the same slice
position only. Seed 1 places exactly as the run of 72b9949 above (same
placement estimate), and the script then moved 5,988 cells, 16.4 tiles on
average and 103 at most, and switched 1,638 flip-flops to M.

The first version left the flip-flops on DI, and router1 stopped at once
(`Failed to find a route for arc 2 of net control.spi.address_next[1]`). The
early trials reloaded the placement from its JSON with `--no-pack --no-place`,
and such a reload fails in router1 on `core.par_page[4]` even without the
mover, so every figure here comes from one nextpnr process that places and
routes.

router1 on this placement fell from 260,316 arcs to 2,784 in 90 minutes of
routing and had not finished when this record was written, so attempt 2 has
no routed timing yet. Its placement estimate is that of the run without
regions (55.69 MHz processing, 94.94 MHz lane clock), because the mover acts
after the timing-driven placement, and the 5,988 moved cells are not in that
estimate.

### Attempt 3: copy flip-flops kept out of foreign slices

The probe of attempt 1 shows that the copies cannot be constrained while the
packer ties them to other logic. `flow/copy_buffers.py` runs before packing
(`REGIONS=constrained`) and puts a LUT (Z = A) in front of every copy
flip-flop whose D input comes from anything other than a LUT of its own
region, 2,014 flip-flops on this netlist, so each pairs with its own buffer.
`flow/regions.py` then constrains, besides the copy cells, every cell packed
with one (2,610 cells: the buffers, the carry feed cells and the plain cells
that share a slice with a copy cell), and fails if a packed group spans two
regions. A variant also maps the adders of the copies to LUTs in synthesis
(`techmap` of `$alu` and the comparisons in the copy modules before
`map_gates`), which left 16 of 87 carry cells in each control copy.

| Run | Strict legalisation | Placement estimate proc_clk / lane clock |
|---|---|---|
| static, seed 1, carry mapped to LUTs | 69,678 cells, done (HPWL 567,331) | 62.61 / 85.84 MHz |
| analytical, seed 1, carry mapped to LUTs | legal in every iteration, 12 iterations in 437 s | 62.11 / 89.21 MHz |
| static, seed 1, netlist of 72b9949 | 69,370 cells, done (HPWL 569,143) | 59.81 / 84.05 MHz |
| no regions, seed 1 (attempt 2 before the mover) | 68,724 cells (HPWL 527,206) | 55.69 / 94.94 MHz |

Both placers legalise the image with the regions once the packed groups are
whole, and the carry mapping is not needed for it. The analytical run was
stopped while routing to free its core for the seeds below.

Routed, seed 1 (router1 68 min on the netlist of 72b9949, 80 min on the
variant, both while the machine ran about 24 jobs on 15 cores):

| Clock | Target | 72b9949 | carry mapped to LUTs | no regions, 72b9949 (above) |
|---|---|---|---|---|
| processing | 80 MHz | 84.03 MHz (+0.599 ns) | 82.49 MHz (+0.378 ns) | 81.91 MHz (+0.291 ns) |
| lane | 120 MHz | 119.56 MHz (-0.031 ns) | 114.93 MHz (-0.368 ns) | 123.56 MHz (+0.240 ns) |
| SPI | 20 MHz | 182.35 MHz | 183.76 MHz | 178.48 MHz |

```
Info: Max frequency for clock                       'proc_clk': 84.03 MHz (PASS at 80.00 MHz)
ERROR: Max frequency for clock              '$glbnet$sclk_left': 119.56 MHz (FAIL at 120.00 MHz)
placement: FAILED with 898 errors
```

No hold violation is reported. The worst processing path is now a voted
strobe, the rank tree leaf of copy b into the ranker (11.90 ns, 9.71 ns of it
routing), and the worst lane path lies inside a lane copy, the lock state of
receive lane 4 in copy c (8.36 ns, 6.17 ns routing), which reads its peers two
columns away. On the variant the lane path is a receive framer's position into
its nibble enables (8.70 ns) and the processing path the table port into a far
window table (12.12 ns). The right transmit side's sequencer synchronizer input
takes 4.49 to 4.54 ns against the 4.17 ns rule (4.30 to 4.40 ns on the
variant), where it took at most 3.32 ns without the regions. Its cause was
not traced.

The placement check still fails, with 898 copy cells outside their regions
(856 on the variant), every one of them a LUT one or two tiles beyond its
region edge, most of them inside a neighbouring copy's region. The strict
legaliser tests the region of every cell it binds. The simulated-annealing
refinement that follows it (`try_swap_position` in `common/place/placer1.cc`)
picks the new site of the moving cell inside that cell's region, but the cell
it displaces goes to the old site without a region test. This cause is read
from the code; the placement after legalisation was not written out to
confirm it. Running
`flow/region_mover.py` before routing in this mode as well would return those
cells a tile or two, and was not run for lack of time. The picture of this run
is `runs/pnr/placement_regions_seed1_72b9949.png` (copies a, b and c in red,
green and blue, regions outlined).

Seeds 2 to 4 of the same flow (netlist of 72b9949) finished as well:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| processing | 80 MHz | 84.03 MHz (+0.599 ns) | 83.02 MHz (+0.454 ns) | 80.52 MHz (+0.080 ns) | 81.05 MHz (+0.162 ns) |
| lane | 120 MHz | 119.56 MHz (-0.031 ns) | 113.52 MHz (-0.476 ns) | 121.23 MHz (+0.084 ns) | 116.80 MHz (-0.229 ns) |
| right transmit synchronizer input (limit 4.17 ns) | | 4.54 ns | 4.25 ns | 4.59 ns | 4.43 ns |
| copy cells outside their regions | | 898 | 904 | 882 | 887 |
| router1 | | 68.2 min | 59.8 min | 56.9 min | 61.6 min |

Only seed 3 meets both fabric clocks, and no seed passes the crossing rule or
the placement check, so `flow/report.py` and `flow/placement_check.py` fail on
all four. No hold violation is reported on any seed. The worst lane paths on
seeds 2 to 4 are receive framers on the right (lanes 12 and 13, position into
nibble enables, 8.25 to 8.81 ns), and the worst processing paths the rank tree
leaf of copy b into the ranker (seeds 2 and 3) or the table port into a far
window table (seed 4).

### Where the three attempts leave the regions

- Attempt 1 cannot work as written, because the packer ties 34 copy
  flip-flops to another copy's voter, and it ties 882 packed groups of copy
  cells to cells without a region.
- Attempt 3 removes both causes, and the static placer legalises the image
  with the regions. The refinement then swaps about 900
  LUTs a tile or two out, which `make pnr` now returns with the mover before
  routing (`REGIONS=constrained`, the default). That combination has only run
  on the small test design.
- Attempt 3 meets the processing clock on all four seeds (0.080 to 0.599 ns
  to spare) and the lane clock on seed 3 only (-0.476 to +0.084 ns). The lane
  misses are the right receive framers and, on seed 1, a lane copy's own
  voter path, so the lane columns should be narrower and closer together.
  The right transmit side's synchronizer input is above the 4.17 ns rule on
  every seed, for a reason not yet traced. The rank tree leaf into the ranker is the
  worst processing path on three seeds, so the rank tree needs a stage near
  the ranker. None of these changes was made.
- Nothing was changed in the RTL, so the simulated latency (3.553 us) stands.

### Buffers, constraints and the mover at full size (netlist of 6aa64b2)

The first full-size run of `REGIONS=constrained` with the mover added before
routing used the netlist of 6aa64b2 (lane loss, spy buffers, one lane clock
per side), seed 1, while the release simulations shared the machine.

```
Info: copy_buffers: 2134 copy flip-flops take their input through a LUT of their own region
Info: region_mover: moved 964 cells into their regions, mean 8.2 tiles, longest 81 tiles, 73 flip-flops moved from DI to M
Info:     574000 |   163398     408400 |  479   521 |     89451|      12.58    4141.93|
```

The mover ran without error and the placement was legal for the router, but
router1 still had 89,451 arcs to route after 70 minutes, against none left
after 57 to 68 minutes on the netlist of 72b9949 without the mover. The run
was stopped to free its core for the release runs. A cell moved 81 tiles
leaves long nets behind it, so the mover needs a bound on the distance or a
swap partner near the cell's own position.

### Release run of 5af4b1f

`make release` started `make pnr-seeds` with the default flow
(`REGIONS=constrained`: copy buffers, block floorplan with the region
constraints, the mover before routing) on the netlist of 5af4b1f, seeds 1 to
4 side by side, beside the release simulations. Packing counts 64,960 of
83,640 logic cells (77%) with 2,179 copy buffers. Annealing took 7 to 10
minutes, and the mover moved 1,061 to 1,107 cells per seed (mean 6.9 to 7.5
tiles, longest 65 to 74 tiles).

| Seed | Arcs left when stopped |
|---|---|
| 1 | 62,580 after 74 min |
| 2 | 74,925 after 72 min |
| 3 | 67,097 after 73 min |
| 4 | 70,043 after 72 min |

The runs were still routing when they had to stop for the landing, so the
release netlist has no routed figure with the regions, and no placement
picture was drawn (the picture needs the routed netlist). Two runs of the
same netlist with the block floorplan alone (`REGIONS=blocks`, seeds 1 and 4)
were started 30 minutes later to get a routed figure without the regions:
they too were still routing at the stop, with 64,375 arcs left on seed 1 after 54 minutes and 75,493 arcs left on seed 4 after 54 minutes.

## Copy regions on the release netlist (3e96d2c to 5fc7230)

The runs in this section use the netlist of 3e96d2c, which adds the filtered
aligned flags to the netlist of 5af4b1f (58,784 LUT4 sites after synthesis,
65,192 of 83,640 logic cells after packing with 2,277 copy buffers), the
static placer, router1, `REGIONS=constrained` and no allow-fail option. The
netlists of `make synth` in the work tree and in the fresh clone of the
release run are the same file (same MD5), and router1 repeats its iteration
counts exactly, so a seed of the release run and the same seed run by hand
are one result.

### Reference runs on the netlist of 5af4b1f

Three runs of the 5af4b1f netlist ran to the end on a lightly loaded
machine, to see whether the release seeds that were stopped would have
finished at all.

| Run | router1 | processing | left lane | right lane | worst lane path |
|---|---|---|---|---|---|
| block floorplan only (`REGIONS=blocks`), seed 1 | 103 min | 81.26 MHz | 112.88 MHz | 105.42 MHz | right transmit frame state, copy a into copy b (9.49 ns, 7.65 routing) |
| regions of 946478d with its mover, seed 1 | 155 min | 81.56 MHz | 97.06 MHz | 90.99 MHz | lane 15 lock state copy b into copy a (10.99 ns); left lane timer into `mark_crossing` (10.30 ns) |

So the release netlist misses the lane clocks even without the regions, on the
receive framer (position into the nibble enables) and on a transmit voter
path. The 946478d mover moved cells up to 65 tiles, and lane voters then
read their peers across 16 columns.

### Attempt 4: narrow lane columns, sequence crossing beside its voter, mover near the nets

Three changes went into 3e96d2c and 0b8cf67, each from a routed path:

- The lane regions are columns of two tiles, one apart (X 2-3, 5-6, 8-9 and
  117-118, 120-121, 123-124), so a lane voter reads its peers at most seven
  tiles away instead of 16.
- The three synchronizer chains of each transmit side's page-sequence
  crossing go to the control regions beside the voter of the page counter
  that feeds them. On 72b9949 they sat near the right edge and their input
  took 4.25 to 4.59 ns against the 4.17 ns rule.
- The mover searches outward from the median tile of a copy cell's nets and
  takes, tile by tile, a free site or one whose plain logic can move aside.
  With the narrow columns the first version sent 167 cells more than 10 tiles
  (83 at most), because the lane rows of the columns were full. The new one
  moves the same 1,308 cells 3.0 tiles on average and 26 at most.

```
Info: region_mover: moved 1308 cells into their regions, mean 3.0 tiles, longest 26 tiles, 833 flip-flops moved from DI to M
Info: region_mover: 22 single cells moved more than 10 tiles
```

Seed 3, routed in 113 min of router1 beside the release simulations:

```
Info: Max frequency for clock                       'proc_clk': 80.51 MHz (PASS at 80.00 MHz)
ERROR: Max frequency for clock              '$glbnet$sclk_left': 83.90 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock             '$glbnet$sclk_right': 81.08 MHz (FAIL at 120.00 MHz)
placement: every copy cell is inside its region
```

This is the first routed image with every copy cell inside its region. No
hold violation is reported, and every synchronizer input is within its limit
(at most 3.58 ns, the left reference lane crossing; the page-sequence
crossings 1.84 to 3.28 ns). The lane clocks fail on the strobe crossings at
the top level: the left worst path runs from `reference_left_crossing`'s
level copy c to the left transmit frame state (11.92 ns, 10.26 routing), the
right one from the right transmit frame state to `mark_left_crossing`'s
source copy c (12.33 ns, 11.04 routing). Both copies sit in the control
bands at the top edge, about 80 rows and 60 columns from their lane logic.
The worst processing path is the reference choice into the sequencer
(12.42 ns). The picture is `runs/pnr/placement_regions_seed3_0b8cf67.png`
(copies a, b and c in red, green and blue).

Seeds 1 to 4 of the release run of f2bbfff (the same netlist and flow, so
seed 3 is the run above):

| Seed | processing | left lane | right lane | copies outside | router1 |
|---|---|---|---|---|---|
| 1 | 77.83 MHz | 90.60 MHz | 81.12 MHz | 0 | 114 min |
| 2 | 79.74 MHz | 94.29 MHz | 77.51 MHz | 0 | 150 min |
| 3 | 80.51 MHz | 83.90 MHz | 81.08 MHz | 0 | 108 min |
| 4 | 79.19 MHz | 104.05 MHz | 81.26 MHz | 0 | 114 min |

No hold violation is reported, the lane-clock synchronizer inputs stay at
or below 3.68 ns and the clock pairs at or below 14.02 ns. On every seed the
worst lane paths touch the strobe crossings: the left one leaves
`reference_left_crossing` (its level copy or its synchronizer) for the left
transmit frame state, and the right one runs from the right transmit frame
state through the crossings' logic back into the frame state or into
`mark_left_crossing`, with 8.0 to 11.4 ns of routing. The processing clock
misses on seeds 1, 2 and 4 by 0.04 to 0.35 ns, on the reference choice into
the sequencer (seeds 1 and 4) and on the filtered lane flags into it (seed 2).

### Attempt 5: strobe crossings' copies in the middle of the device (5fc7230)

The copies of the five strobe crossings between the two lane clocks (30
cells per copy) take three columns of two tiles in the middle of the device
(X 58-59, 61-62 and 64-65, Y 20 to 93), so that the path on each lane clock
crosses half the device and the synchronizer chains sit beside the copies.
Seeds 1 to 4 ran on the same netlist from 00:40, beside the end of the
release run. The mover moved 1,312 to 1,375 cells, 3.0 to 3.1 tiles on
average and 30 at most. The placement estimates of the lane clocks are lower
than those of the release seeds (left 57.85 to 61.40 MHz and right 50.91 to
57.04 MHz, against 75.44 and 60.01 MHz on release seed 1), but these
estimates were below the routed figures by 15 to 28 MHz on the earlier
runs of this netlist and of 5af4b1f, so they decide nothing.

| Seed | Arcs left when this record was written | Minutes of router1 |
|---|---|---|
| 1 | 26,066 | 110 |
| 2 | 19,306 | 110 |
| 3 | 36,317 | 111 |
| 4 | 26,623 | 111 |

The runs had to stop unrouted for the landing, so attempt 5 has no routed
figure and the lane clocks stay open with the figures of the release run.

A later run of a clean checkout of 14370e4 (the same netlist and regions)
routed seed 2 after 154 minutes of router1, with every copy inside its region
and every synchronizer input within 4.17 ns. Seeds 1, 3 and 4 of that run still
had 15,963 to 24,974 arcs after about 155 minutes and were stopped. Its logs are
not kept here.

| Seed 2 of 14370e4 | processing | left lane | right lane |
|---|---|---|---|
| Fmax | 79.99 MHz (slack -0.002 ns) | 76.98 MHz | 72.76 MHz |

The worst left lane path leaves the left transmit frame state at X 3, reaches
the logic of `mark_left_crossing` at X 56, returns to the left edge and ends
in the frame state again (12.99 ns, 11.52 ns of routing). The right one has
the same shape (13.74 ns). With the whole crossing in the middle, every
one-tick path between a side's logic and a crossing crosses half the device
twice, so the middle columns are worse for the lane clocks than the top
bands were. The processing path is the filtered flags into the reference
choice.

## Lane logic registered ahead, strobe chains on the destination side (17219d5)

A clean checkout of 17219d5 (strobe relays in the middle columns with source
copies and chains on the lane columns of their sides, the receive framer's
enables and the transmit frame state registered per copy, transmit frame one
lane tick later) was synthesized and placed and routed on seeds 1 to 4 with
`make pnr-seeds`. Every seed routed in about 100 minutes in all, router1
included, against 103 to 155 minutes of router1 alone on the release netlist.

| Seed | processing | left lane | right lane |
|---|---|---|---|
| 1 | 82.04 MHz | 108.20 MHz | 112.31 MHz |
| 2 | 81.78 MHz | 101.28 MHz | 117.34 MHz |
| 3 | 78.47 MHz | 101.40 MHz | 121.57 MHz |
| 4 | 79.04 MHz | 91.33 MHz | 123.89 MHz |

No hold violation was reported and every synchronizer input lay inside its
window (strobe inputs 2.9 to 4.0 ns against 1.23 to 7.33 ns, loaded flag 5.5
to 6.0 ns against 16.67 ns). The right lane clock met 120 MHz on seeds 3 and
4 and the processing clock met 80 MHz on seeds 1 and 2, but no seed met all
three. `flow/placement_check.py` failed on all four seeds with every cell
inside its region, because the loaded-flag crossing is a single chain counted
with copy a (`left_lanes: copies are unequal or missing ([497, 497, 499])`).
The check now compares only triplicated regions (b75b15f).

```
Info: Max frequency for clock '$glbnet$sclk_left': 108.20 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source rx[0].lane_receiver.core.align.tap_select.copy_c.q_TRELLIS_FF_Q.Q
Info:    routing  2.96  3.35 Net rx[0].lane_receiver.core.align.tap_select.reg_c[2] (8,7) -> (2,56)
```

The worst left lane path starts in a copy of rx[0]'s tap select on every
seed (Y 4 to 7, while the lane's input pins are on row 47) and runs to the voter of another copy
at Y 48 to 64, because the lane columns span the full device height and the
placer spreads one lane's copies along them. The processing paths start in
the reference select (`reference.select` into the sequencer copies) and the
table registers. The next region change (b75b15f) keeps each receive lane's
copies in a band of 13 rows around its pin rows and the transmit sides, timers
and crossing chains from Y 40 down. It was not placed before this record was
written. The picture is seed 1 (`placement_regions_seed1_17219d5.png`).

## Lane bands stop the static placer's legaliser (b75b15f)

The per-lane bands of b75b15f (each receive lane's copies in 13 rows around
its pin rows, lanes 0 to 7 in rows 41 to 62) never left strict legalisation.
`make pnr-seeds` of 26092d9 (RTL of 17219d5) sat in `Strict legalising 73398
cells...` on all four seeds, seeds 3 and 4 for 58 minutes and seeds 1 and 2 for 110 minutes, and was stopped. Two variants,
each on one seed, stalled the same way:

| Run | Lane copy regions | Strict legalisation |
|---|---|---|
| seeds 1 to 4, 26092d9 | one band of 13 rows per lane (LANE_BAND 6), overlapping | not finished after 58 and 110 min |
| seed 4, band of 25 rows | LANE_BAND 12, overlapping | not finished after 40 min |
| seed 1, band of 19 rows, other logic kept out | LANE_BAND 9, overlapping, every cell without a region kept out of the lane columns from Y 38 | not finished after 19 min |
| seed 3, analytical placer | LANE_BAND 6 | stopped at once: the placer binds the left divider that `flow/divider_sites.py` has already bound |
| seed 1, full-height lane columns of 17219d5 | one region per copy column | done within 20 min of the start, synthesis included |

The probe of the packed netlist gives 34 LUTs and 17 to 23 flip-flops per lane
copy, so a band of 13 rows held lanes 0 to 7 at about 85% of its LUTs, but the
band of 25 rows (about 55%) stalled as well. The legaliser
(`legalise_placement_strict` of the static placer) places packed pairs and
carry chains only on sites whose cells are not packed themselves, and it loops
without a limit when no such site is left in a cell's region. Bands that
overlap each other let the copies of neighbouring lanes fill a band's only
rows, which one full-height region per column never does. This cause is read
from the code and not confirmed by a trace.

The next run keeps four lanes in each of three row ranges that do not overlap
(Y 36 to 51, 52 to 66 and 67 to 81), puts the transmit sides, timers and
crossing chains in Y 83 to 93, and keeps all other logic out of the lane
columns from Y 36 down.

## Lane groups in disjoint ranges, reference choice registered (flow of 3dee9d4, RTL of 5b91184)

`make pnr-seeds` on a worktree of 5b91184 with the regions of 3dee9d4 (four
lanes per disjoint row range, side logic in Y 83 to 93, other logic kept out
of the lane columns from Y 36 down). Synthesis took 378 s. Strict legalisation
of 73,606 cells finished within two minutes on every seed (HPWL 725,343 to
729,720 after legalisation, against 670,247 for the full-height columns on
26092d9), so the legaliser stall of the bands is gone.

| Seed | Placement estimate left / right / processing | Router1 |
|---|---|---|
| 1 | 74.87 / 92.28 / 62.35 MHz | 14,349 arcs left after 179 min, stopped at the landing |
| 2 | 69.99 / 86.98 / 59.36 MHz | routed in about 178 min: left 98.93, right 114.19, processing 80.55 MHz |
| 3 | 72.84 / 90.56 / 60.05 MHz | routed in about 172 min: left 104.35, right 114.88, processing 80.78 MHz |
| 4 | 73.84 / 79.42 / 60.03 MHz | 17,290 arcs left after 179 min, stopped at the landing |

The same flow on the full-height columns (seed 1 of 26092d9, regions of
17219d5) estimated 87.18 / 89.39 / 61.82 MHz and routed to the figures of
17219d5's seed 1 to the hundredth (108.20, 112.31 and 82.04 MHz), in 155
minutes instead of about 100, while this run shared the machine. Keeping other
logic out of the lane columns pushes the receive lanes' own logic a few
columns inward, which the left estimate shows.

Seeds 2 and 3 routed with no hold violation and all 61 synchronizer inputs
inside their windows. The processing clock now meets 80 MHz on both (80.55
and 80.78 MHz, against 81.78 and 78.47 MHz on the same seeds of 17219d5), and
its worst path is no longer the reference choice but the filtered flags into
it (`flags_state.copy_c` into `reference.choice.copy_c`). The lane clocks
still miss: left 98.93 and 104.35 MHz, right 114.19 and 114.88 MHz. The worst
left path on both seeds is the transmit encoder of output lane 1
(`tx_left.core.lane[1].encoder`, 9.58 ns on seed 3, 7.21 ns of it routing),
which is not a copy: with the side logic's copies in Y 83 to 93 and every
other cell kept out of the lane columns there, the encoder was placed around
X 7 to 13 beside them. The receive lane copies no longer appear on the worst
paths. The next change is to keep other logic out of the receive ranges only,
or to give the transmit encoders room in the side range.

```
  $glbnet$sclk_left                        120.00    104.35    -1.250
  $glbnet$sclk_right                       120.00    114.88    -0.372
  proc_clk                                  80.00     80.78     0.121
placement: control: copies are unequal or missing ([1849, 1847, 1847])
```

`flow/placement_check.py` fails on both routed seeds. Every cell is inside its
region, but the control copy a holds two cells more than copies b and c on the
netlist of 5b91184, which was not traced before the landing. Seeds 1 and 4
were still routing when the work was landed, and that stop ends them. Router1
took about 175 minutes per seed against about 100 for 17219d5, on a machine
that also ran simulations and the fault campaign. The picture is seed 3
(`placement_regions_seed3_5b91184.png`).

### Control copy count and the transmit encoders (1de2ee0)

The two extra cells of control copy a are LUT4s of the sequencer. The three
sequencer copies are one elaborated module each, equal to the cell in the
elaborated netlist of 5b91184 (181 cells each), and technology mapping gave
169, 167 and 167 LUT4 with 70 CCU2C and 83 flip-flops each. The copies are
therefore present and complete, and the mapping of two equal modules differs.
`flow/placement_check.py` now requires every copy of a group to be present
with the same number of flip-flops, and prints the cell counts beside them. On
seed 3 of 5b91184 it passes (control cells 1849, 1847 and 1847, flip-flops 649
each). With one flip-flop of sequencer copy b deleted from that routed netlist
it fails:

```
placement: control: copies are missing or hold unequal flip-flops (cells [1849, 1846, 1847], flip-flops [649, 648, 649])
placement: FAILED with 1 errors
```

The transmit logic of each side (2,738 cells in all, of which the four
encoders) now keeps the fabric columns beside its lane columns from Y 82 down
(X 10 to 18 on the left, X 108 to 116 on the right), and no other logic may
use them. The side logic may still use any other fabric site. On seed 3 of
5b91184 these columns held 646 transmit cells and 231 cells of the
processing core, and the encoders of the right side were spread from X 66 to
122. With these columns the annealer's refinement made no progress past its first
iteration on any seed of the release run of 1de2ee0 (`runs/release/record.md`),
and they were taken out again (52d7764).

## Router time

We read the router logs of the four seeds of 5b91184 (flow of 3dee9d4) and of
the control run on the full-height columns, and counted the used wires of the
routed netlists of seeds 2 and 3 per tile against the number of driver muxes
of each tile type in the device database. Nothing was placed or routed for
this.

- router1 needs about 4.2 arc routes per arc (about 1.18 million iterations
  for 278,830 arcs) and rips up from the start. The last 20,000 arcs take 15 to
  18% of the time, so the whole run is bound by congestion, not by a tail.
- The iteration counts repeat exactly between runs of one flow, while the
  control run took 157 minutes against about 100 when it was first made. The
  machine's load accounts for a factor of about 1.5.
- The regions of 3dee9d4 cost 3 to 4% more iterations than the full-height
  columns. Keeping other logic out of the lane columns costs 3.5% more x2 and x6
  wires, placed in X 8 to 23 and X 104 to 119 at 56 to 77% use.
- The copy buffers (2,451 in this netlist) drive 0.16% of the used wires. The
  lane columns are the least used logic of the device (47%).
- The area X 48 to 95, Y 16 to 47 (13% of the tiles) uses 87 to 93% of its x2
  and x6 drivers against a device median of 67%, and holds two thirds of the
  tiles at 90% or more. Its wires belong to the receive framers (28%), the
  router and its buses (about 25%), the seed engines (16%), the spy buffer's
  tap of 24 x 42 mailbox status bits (about 10%) and control (about 8%).
- The largest nets (`control.spy.frame[9]` with 1,175 loads, a router code
  carry net with 608) hold 11% of the wires there. No single net dominates.

Router1's work is therefore set by the demand in the middle of the device,
which has grown with the netlist since 72b9949 (35 to 43 minutes without
regions) and 5af4b1f (103 minutes, after the lane loss logic, the spy buffer
and one lane clock per side). The one candidate outside the datapath is the
spy buffer's tap, whose effect has not been measured. The seeds are best run
without competing jobs. `doc/floorplan.rst` places the alignment, decode and
mailbox logic in the first 20 columns, but the framers sit around X 49 and X 93
on these runs.

## Window set 1 netlist with the lane ranges of 3dee9d4 (52d7764)

`make pnr-seeds` ran once on a worktree of 52d7764, whose RTL is that of
1de2ee0 (window set 1 of 0152174 with the reference register of 5b91184 and
the transmit counter reload of c627701), with the region flow of 3dee9d4 and
the netlist synthesized in the release run of 1de2ee0 (59,465 LUT4 sites,
48,363 flip-flops, 65,831 of 83,640 logic cells after packing). The four
seeds ran side by side from 00:38 on 2026-12-23, with simulations and the
fault campaign on the machine for most of the time.

| Seed | left lane (120 MHz) | right lane (120 MHz) | processing (80 MHz) | router1 |
|---|---|---|---|---|
| 1 | 106.58 MHz | 108.62 MHz | 73.92 MHz | 179 min |
| 2 | 106.84 MHz | 113.46 MHz | 72.87 MHz | 157 min |
| 3 | 101.06 MHz | 103.30 MHz | 73.13 MHz | 158 min |
| 4 | 102.94 MHz | 111.99 MHz | 72.36 MHz | 182 min |

Every seed routed with every copy cell inside its region (the placement check
of 59b4082 passing), no hold violation reported and all 61 synchronizer
inputs inside their windows, so `make pnr-seeds` fails on timing alone.

```
  proc_clk: 13.53 ns (2.91 logic, 10.61 routing)
    from control.registers.rinv_max_set1_reg.value.copy_c.q_TRELLIS_FF_Q_12.Q
    to   core.seed[1].engine.rinv_ok_TRELLIS_FF_Q.DI
  $glbnet$sclk_left: 9.38 ns (1.48 logic, 7.91 routing)
    from rx[8].lane_receiver.core.dec_early_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
    to   reference_right_crossing.source_state.copy_a.q_TRELLIS_FF_Q_1.DI
```

The processing clock lost about 7 MHz against 5b91184 (80.55 and 80.78 MHz on
seeds 2 and 3). Its worst path on seeds 1, 2 and 4 runs from a copy of the new
RINV_MAX_SET1 register in the control bands to the momentum cut of a seed
engine, with 10.6 to 10.9 ns of routing; on seed 3 it runs from the rank tree's
extra node to the ranker. The register is static, so each seed engine can
register the three copies before its vote. That change was not made in this
session.

The lane clocks no longer end at the transmit encoders. On every seed the worst
lane path runs from the decoder of the lane that carries the reference marks
(rx[8] on the left, rx[20] on the right) into the source copy a of the strobe
crossing to the other side, with 7.5 to 8.4 ns of routing: that lane's
decoder sits in group 2 (Y 67 to 81) while the source copies sit in the side
rows (Y 83 to 93), and the decoder's own logic outside the copies is kept out
of the lane columns. Left 101.06 to 106.84 MHz and right 103.30 to 113.46 MHz
are within the range of the earlier attempts. The picture is seed 1
(`placement_regions_seed1_1de2ee0.png`).

Since this run the match engine issues one tick earlier (ee4de41), which the
unit timing shows at 111.56 MHz against 116.05 MHz, so the routed figures
above are not those of the current RTL.

## Seed engine cut copies and a second rank tree node (03dadad)

Two runs were made of the cut copies of 96cbe84. The first, `make pnr-seeds` of
96cbe84 from 05:37 on 2026-12-23, was lost with its machine at about 09:05,
after about 190 minutes of router1, while its seeds still had 14,600 to 29,400
arcs left. Its placement estimates were 67.93 to 78.13 MHz for the left lane
clock, 91.70 to 105.50 MHz for the right and 59.15 to 62.59 MHz for processing.
The second ran on a clean checkout of 03dadad from 09:10, which adds the held
transmit line of eff4c54 and otherwise only documents. Its synthesis gave
61,183 LUT4 sites, 49,830 flip-flops, 200 DP16KD and 88 MULT18X18D. Router1
had 286,746 arcs against 278,830 on 5b91184, and the seeds routed in 162 to
237 minutes, with the machine running simulations, the fault campaign and CI
checks beside them.

| Seed | left lane (120 MHz) | right lane (120 MHz) | processing (80 MHz) | router1 |
|---|---|---|---|---|
| 1 | 101.73 MHz | 101.55 MHz | 76.70 MHz | 173 min |
| 2 | 99.82 MHz | 99.98 MHz | 74.33 MHz | 162 min |
| 3 | 101.63 MHz | 114.36 MHz | 77.40 MHz | 237 min |
| 4 | 102.35 MHz | 112.89 MHz | 76.48 MHz | 206 min |

Every seed kept every copy cell inside its region, and the placement check
passed. No hold violation was reported. On seeds 2 and 4 all 61 synchronizer
inputs lay inside their windows. On seeds 1 and 3 the lane status crossing
from the left lane clock into the processing clock reached 4.961 and 4.226 ns
against its window of 4.167 ns, so those seeds also fail the crossing rule.
These flags are single registers of the top level with no region. No seed met
any of the three clocks, and `make pnr-seeds` reported `timing met on seeds:`
with none.

```
  proc_clk: 13.04 ns (1.65 logic, 11.39 routing), seed 1
    from control.tables.port_state.copy_c.q_TRELLIS_FF_Q_82.Q
    to   core.layers[4].match[7].engine.window_table.mem.0.0.ADB0
  $glbnet$sclk_left: 9.83 ns (1.58 logic, 8.25 routing), seed 1
    from timer_left.count.copy_c.q_TRELLIS_FF_Q_5.Q
    to   timer_left.count.copy_a.q_TRELLIS_FF_Q_6.DI
```

The momentum cut is gone from the worst processing paths. On seed 1 the worst
path runs from the table port in the control bands (X 109, Y 8) to the write
address of a window table at X 19, Y 81, with one net of 5.21 ns, and on seeds
2 to 4 from the rank tree's extra node into the ranker (10.10 to 10.72 ns of
routing). Every seed misses 80 MHz by more than 5b91184 did (80.55 and 80.78
MHz), and gains 1 to 4 MHz on 52d7764.

The worst left lane path on every seed is the lane timer itself. The count is
triplicated in the lane columns, but its increment is one carry chain from the
voted count, which the placer put at X 63, Y 71 among the 12 lanes that read
`time_left`, so every copy's next count crosses half the device and back. Each
copy computing its own increment from its own voter, as the transmit frame
state does, would keep that loop in the lane columns. On seeds 1 and 2 the
worst right lane path runs from lane 13's decoded word in the lane column (X 116, Y 79) to its
framer's CRC logic at X 88, Y 32 and back into the lane column (X 114, Y 66),
because the framers sit beside the mailboxes and the router. On seeds 3 and 4
it runs from the reference strobe crossing into the `started` bit of the right
transmit side's frame state (8.74 and 8.86 ns), the bit whose logic 626cd82
shortens. The timer change was made after this run (below).

The lane clocks are a little below the runs of 5b91184 and 52d7764 (98.93 to
106.84 MHz on the left, 103.30 to 114.88 MHz on the right). The held transmit
line adds one bit to the frame state, and with it the unit in the lane columns
fell from 165.07 to 153.94 MHz (`runs/units/record.md`), and on seeds 3 and 4
the right side's worst path ends in that bit.

After this run the lane timer got one increment per copy (cf9f864). Its next
state equals the old one for every state and mark (16,384 inputs for each of
four parameter sets, in a throwaway Icarus bench that reported one difference
with a planted change), and `tb/lane/run.sh sim` passed. It has not been
placed. The transmit and ranker changes made after
03dadad (626cd82, 6841ec3, f044cea) are not in this netlist. The picture is
seed 1 (`placement_regions_seed1_03dadad.png`).

## Lane status chains and the rank leaf (7b6602b), receive lane logic kept on its side (4421040)

Three runs shared the machine from 15:30. The first is 68c4d77, the first
placement of the lane timer's per-copy increment (cf9f864), the `started` bit
of 626cd82, the frame period flags of 6841ec3 and the ranker count of f044cea.
The second is 7b6602b, which adds one synchronizer chain per lane status flag
in fabric columns beside its lane group (finding G8) and a column among the
ranker for the last rank tree node of each copy (G11). The third, 4421040,
places the netlist of 7b6602b on seeds 1 and 2 with every other receive lane
cell kept on its side of the device (X 10 to 36 and 90 to 116). The synthesis
of 7b6602b has 46,173 LUT4, 49,846 flip-flops, 200 DP16KD and 88 MULT18X18D,
and 67,714 LUT4 sites after packing.

`make pnr-seeds` of 7b6602b started its four seeds as four sub-makes, each of
which wrote the synthesis input list while the others hashed it. Three of them
saw a changed list, deleted the stage stamp and started the synthesis again
beside seed 4, which was already placing. They were stopped before writing,
the stamp was restored from the first synthesis, and seeds 1 to 3 were started
again at 16:00 one after another. The seeds now start at `pnr-only` after one
synthesis, and the list is written by rename (68294fa, finding U6).

| Netlist | Seed | left lane (120 MHz) | right lane (120 MHz) | processing (80 MHz) | router1 |
|---|---|---|---|---|---|
| 7b6602b | 1 | 107.68 MHz | 104.30 MHz | 77.24 MHz | 259 min |
| 7b6602b | 2 | 95.98 MHz | 102.34 MHz | 79.88 MHz | 159 min |
| 7b6602b | 3 | 110.52 MHz | 103.01 MHz | 74.50 MHz | 157 min |
| 7b6602b | 4 | 111.30 MHz | 110.16 MHz | 78.62 MHz | 217 min |
| 4421040 | 1 | 111.56 MHz | 77.17 MHz | 79.99 MHz | 183 min |
| 4421040 | 2 | 108.13 MHz | 76.18 MHz | 81.83 MHz | 165 min |

Seed 1 of 68c4d77 still had 22,714 arcs to route when it was stopped at
20:35 after seed 1 of 7b6602b had finished. Seeds 2 to 4 of 68c4d77 were stopped
at 18:16 with 55,024 to 62,318 arcs, to leave the memory bandwidth to the
others. No seed met all three clocks. On the six routed seeds every copy cell
was inside its region, no hold violation was reported, and every synchronizer
input was inside its window. The lane status chains took 0.96 to 2.52 ns
against the level window of 4.167 ns, where the free chain of 03dadad took up
to 4.961 ns.

```
  proc_clk: 12.52 ns (2.82 logic, 9.69 routing), 7b6602b seed 2
    from core.ranker.left_TRELLIS_FF_Q.Q
    to   core.ranker.g_buffer[13].buffer.mem.0.0.RSTB
  proc_clk: 13.42 ns (2.56 logic, 10.87 routing), 7b6602b seed 3
    from core.router.stage_group_TRELLIS_FF_Q_1.Q
    to   core.router.outer_code_TRELLIS_FF_Q.DI
  $glbnet$sclk_left: 10.42 ns (1.64 logic, 8.78 routing), 7b6602b seed 2
    from timer_left.count.copy_c.q_TRELLIS_FF_Q_2.Q
    to   timer_left.count.copy_a.q_TRELLIS_FF_Q_6.DI
  $glbnet$sclk_right: 9.77 ns (1.29 logic, 8.48 routing), 7b6602b seed 2
    from rx[12].lane_receiver.core.dec_early_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
    to   tx_right.core.frame_next_LUT4_Z_13_D_LUT4_Z_C_LUT4_Z_D_LUT4_Z_A_TRELLIS_FF_Q.DI
```

The rank tree's leaf has left the worst processing paths, and the worst
paths now lie inside the ranker and the router, and on seed 4 between a
projection unit and a match engine (12.72 ns). The processing clock missed by
0.019 ns on seed 2. Seed 4 is the closest of all runs to the target on every
clock at once (111.30, 110.16 and 78.62 MHz). Its worst lane paths lie inside
one unit each, lane 3's aligner into its lock state copy (8.98 ns, 6.97 ns of
routing) and a right transmit encoder (9.08 ns, 6.70 ns of routing).

The left lane timer is still the worst left path on seed 2, although each copy
now steps from its own voter. Synthesis merged the increment of copy a with the
lane time arithmetic of the twelve left framers (`lane_time - RX_DEPTH -
dec_early`) into one carry chain, whose inputs are copy a's voters and whose
outputs feed copy a's next count and all twelve framers. The placer put it
among the framers at X 62, Y 65, so the path leaves the lane column for 3.84 ns
and comes back in 2.11 ns. The framer is now a kept hierarchy (9dc1130). In its
synthesis `time_left` feeds the twelve framer instances, 30 LUTs and the ten
carry cells of the increment, and nothing else. On seed 3 the worst left path
is inside a transmit encoder (9.05 ns, 2.38 ns of logic).

On both seeds of 7b6602b the worst right path runs from a register in the right
lane columns (X 119, Y 80) through two LUTs at X 86 and 87, Y 35 to 37, into the
right transmit side's next frame state at X 105, Y 83. Synthesis named those
LUTs after a net of the framer of lane 9, a left lane. Their inputs come from
the right reference lane number and from strobe crossing logic, and which
source lines they implement was not established.

With the receive lane cells kept on their side (4421040), the left lane
reached its best figure so far (111.56 MHz, with lane 11's own decoder into its
framer as the worst path at 8.96 ns), and the processing clock met 80 MHz on
seed 2 (81.83 MHz) and missed by 0.002 ns on seed 1. The right lane fell to 77
MHz, because the two LUTs above carried a left lane's name and were kept on
the left (X 32 and 33), so the right transmit path crossed the device twice
(12.96 and 13.13 ns). A rule that takes cells by name after flattening can
therefore misplace logic that synthesis shared or renamed. The rule now takes
only the framers, whose kept hierarchy makes every cell under their name
their own (3b4271c). Neither that rule, nor the kept framer, nor the table
port's registered enables (c71f441) has been routed.

The synthesis figures move with changes that leave the logic alone. 7b6602b
gave 46,173 LUT4 and 4,512 CCU2C. 130931f, whose only RTL change connects each
status chain through two wires of its generate block, gave 47,807 LUT4 and
4,553 CCU2C, mostly in the seed engines (7,347 against 8,843 LUT4 at the top
level), and a second synthesis of 130931f gave the same count. Yosys is
therefore repeatable for one input but its mapping depends on names and
order, so a LUT figure is only comparable on one commit. The pictures are
seed 1 of 7b6602b (`placement_regions_seed1_7b6602b.png`) and seed 1 of
4421040 (`placement_regions_seed1_4421040.png`).

A placement without routing of 9dc1130 with the framer rule of 3b4271c (seed
1, `PNR_OPTIONS=--no-route`) kept 9,384 framer cells on their sides, passed
the legaliser and ended the annealer normally. Its estimates against those of
the routed runs above, which the router has so far beaten by 20 to 40 MHz:

| Placement | left lane | right lane | processing |
|---|---|---|---|
| 7b6602b, seeds 1 to 3 | 65.98 to 79.89 MHz | 75.06 to 77.18 MHz | 56.85 to 58.93 MHz |
| 4421040, seeds 1 and 2 | 81.55 and 87.76 MHz | 53.25 and 53.96 MHz | 60.27 and 63.33 MHz |
| 9dc1130 with 3b4271c, seed 1 | 81.55 MHz | 99.57 MHz | 54.36 MHz |

The right lane estimate has recovered, but the processing estimate is the
lowest of the three, so the next routed run must show whether the framer
rule still helps the processing clock as it did on 4421040.

## Kept framer with the table port registered ahead (fe97bf5), whole lane cores on their side (2ca1cef)

Three place-and-route runs shared the machine from 21:20 on 2026-12-23, with
the CI checks and out-of-context unit runs beside them. The first is
`make pnr-seeds` on fe97bf5, which places for the first time the kept receive
framer (9dc1130), the side rule that takes only framer cells (3b4271c) and the
table port's enables registered in its port state (c71f441). The second,
2ca1cef, keeps the whole receive lane core as a hierarchy and takes every cell
under `rx[n].lane_receiver.core.` to its side (X 10 to 36 or 90 to 116), which
is the rule of 4421040 without the cells that synthesis had named after a
framer. Both place the same netlist apart from that hierarchy: 68,102 and
68,182 LUT4 sites after packing, 50,017 and 50,041 flip-flops.

| Netlist | Seed | left lane (120 MHz) | right lane (120 MHz) | processing (80 MHz) | router1 |
|---|---|---|---|---|---|
| fe97bf5 | 1 | 101.41 MHz | 120.32 MHz | 68.99 MHz | 106 min |
| fe97bf5 | 2 | 118.54 MHz | 127.39 MHz | 73.75 MHz | 119 min |
| fe97bf5 | 3 | 113.38 MHz | 127.11 MHz | 69.71 MHz | 124 min |
| fe97bf5 | 4 | 112.37 MHz | 117.08 MHz | 73.02 MHz | 113 min |
| 2ca1cef | 1 | 111.94 MHz | 119.46 MHz | 76.80 MHz | 103 min |
| 2ca1cef | 2 | 118.68 MHz | 119.69 MHz | 72.13 MHz | 95 min |
| 2ca1cef | 3 | 107.63 MHz | 115.81 MHz | 75.49 MHz | 118 min |
| 2ca1cef | 4 | 113.29 MHz | 120.90 MHz | 75.96 MHz | 110 min |

On all eight seeds every copy cell was inside its region, no hold violation
was reported and all 63 crossing checks of `flow/report.py` passed. The right
lane met 120 MHz for the first time with the regions, on seeds 1 to 3 of
fe97bf5 and seed 4 of 2ca1cef, and the left lane came within 1.5 MHz on seed 2
of both. No seed met all three clocks. The processing clock is worse than on
7b6602b (74.50 to 79.88 MHz), most of all on fe97bf5, where the placement
estimates had already fallen to 51.58 to 55.18 MHz against 60.57 to 63.18 MHz
for 2ca1cef.

```
  proc_clk: 14.49 ns (3.61 logic, 10.89 routing), fe97bf5 seed 1
    from control.tables.port_state.copy_c.q_TRELLIS_FF_Q_48.Q
    to   control.tables.port_state.copy_c.q_TRELLIS_FF_Q_123.M
  proc_clk: 14.35 ns (2.56 logic, 11.79 routing), fe97bf5 seed 3
    from core.projection[0].unit.par_page_TRELLIS_FF_Q_1.Q
    to   core.layers[4].match[3].engine.overflow_page_TRELLIS_FF_Q_2.DI
  proc_clk: 13.86 ns (2.56 logic, 11.31 routing), 2ca1cef seed 2
    from reference.choice.copy_b.q_TRELLIS_FF_Q_5.Q
    to   reference.choice.copy_c.q_TRELLIS_FF_Q_2.M
  $glbnet$sclk_left: 9.86 ns (1.48 logic, 8.39 routing), fe97bf5 seed 1
    from reference_left_crossing.level_last_LUT4_C_Z_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_1.Q
    to   reference_right_crossing.source_state.copy_a.q_TRELLIS_FF_Q_1.DI
  $glbnet$sclk_right: 8.64 ns (2.19 logic, 6.44 routing), 2ca1cef seed 3
    from reference_right_crossing.level_state.copy_c.q_TRELLIS_FF_Q.Q
    to   tx_right.core.frame_state.copy_c.q_TRELLIS_FF_Q_1.DI
```

The registered table port enables (finding G10) made the port's own loop the
worst processing path on seeds 1 and 4 of fe97bf5 and seed 3 of 2ca1cef (13.25
to 14.49 ns). Copy c's bit reaches copy a's voter in the top band, the scrub
timer's carry chain (`scrub_due`), the IDLE branch of the state, the table
select decoded from the next table number and the enable of copy c, eight LUT
levels and a carry chain spread over X 84 to 108, before a buffer LUT in copy
c's band. Decoding the enables one tick ahead moved the decode behind the
next-state logic instead of taking it off the path. The other processing paths
are the projection unit's page into the match engines' overflow flags (13.16 to
14.35 ns) and the reference choice, whose voted lane number selects among the
24 lanes' flags around Y 29 and returns to the control bands (13.02 and 13.86
ns).

The worst left lane path is the same on seven of the eight seeds. The
reference lane number of `side_reference` (a register beside the transmit side
at X 7, Y 83, named by synthesis after a crossing net) selects one of the
twelve lanes' frame strobes, which come from rows 38 to 81, and the selected
strobe returns to the source copies of the right-going reference crossing in
the lane columns at Y 84 (8.43 to 9.86 ns, about 7.4 ns of routing). The
right lane paths are the aligner's lock state between its copies (7.85 to 8.54
ns on fe97bf5) and the strobe crossings into the transmit frame state (8.27 to
8.64 ns on 2ca1cef).

Two forms of a finer rule for the lane cores did not place. With each lane's
core kept in X 10 to 36 and the rows of its lane group (e5f78b0), and again
with X 10 to 28 and 98 to 116 kept for the lane cores alone (ca9e347), the
static placer's strict legaliser ran for 13 and 15 minutes on every seed
without a line of output and was stopped. The side columns of 2ca1cef
legalised normally. Why the boxes of 16 rows stall the legaliser was not
traced, because the nextpnr build carries no symbols.

The routed figures lead to three changes, none of them routed yet: each
transmit frame state copy steps inside its own kept hierarchy (07fac3f,
4b1c227), the router, projection unit and ranker paths of 7b6602b are
registered ahead or kept apart (e084868, 75ed467, cab490c), and 2ca1cef's lane
rule is merged. Router1 took 95 to 124 minutes per seed, against 157 to 259 on
the last runs, with at most ten place-and-route processes on the machine. The
pictures are seed 1 of each netlist (`placement_regions_seed1_fe97bf5.png` and
`placement_regions_seed1_2ca1cef.png`).

## Transmit frame copies, router, projection and ranker changes (f48f0a9)

f48f0a9 merges 2ca1cef's lane core rule with the transmit frame state copies
that step inside their own hierarchy (07fac3f, 4b1c227) and the router,
projection unit and ranker changes of e084868, 75ed467 and cab490c. It was
placed on seeds 1 and 2 from 23:20 and on seeds 3 and 4 from 00:00, beside the
last seeds of fe97bf5 and 2ca1cef and the CI checks. After packing it holds 68,370 LUT4 sites
and 50,260 flip-flops.

| Seed | left lane (120 MHz) | right lane (120 MHz) | processing (80 MHz) | router1 |
|---|---|---|---|---|
| 1 | 112.37 MHz | 124.41 MHz | 75.86 MHz | 154 min |
| 2 | 110.83 MHz | 130.04 MHz | 72.70 MHz | 171 min |
| 3 | 106.69 MHz | 123.53 MHz | 75.63 MHz | 133 min |
| 4 | 109.65 MHz | 127.62 MHz | 73.77 MHz | 140 min |

```
  proc_clk: 13.18 ns (3.61 logic, 9.58 routing), seed 1
    from control.tables.port_state.copy_c.q_TRELLIS_FF_Q_49.Q
    to   control.tables.port_state.copy_c.q_TRELLIS_FF_Q_88.M
  $glbnet$sclk_left: 8.90 ns (1.48 logic, 7.42 routing), seed 1
    from rx[2].lane_receiver.frame_strobe_LUT4_D_Z_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q
    to   reference_right_crossing.source_state.copy_a.q_TRELLIS_FF_Q_1.DI
  $glbnet$sclk_right: 8.04 ns (1.29 logic, 6.74 routing), seed 1
    from reference_right_crossing.level_last_LUT4_C_Z_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_1.Q
    to   reference_left_crossing.source_state.copy_a.q_TRELLIS_FF_Q_1.DI
```

On all four seeds every copy cell was inside its region, no hold violation
was reported and all 63 crossing checks passed. The right lane met 120 MHz on
all four (123.53 to 130.04 MHz). The router, the projection pages and the
ranker's pick are on no seed's worst path. A transmit encoder, from its next
byte into its disparity carry, is the worst right lane path of seed 3 (8.10
ns) and the worst left lane path of seed 4 (9.12 ns, 6.74 ns of routing). The worst processing path is again the table
port's loop (G13) and the worst lane paths are again the binary reference lane
select of each side into the other side's reference crossing (G14), on the
right lane too, where it meets 120 MHz. Both are changed on the merged main
branch (f37c8ee and 3cedb2d), as is the reference choice (G15, b39d00a), and
none of the three has been placed and routed. The picture is seed 1
(`placement_regions_seed1_f48f0a9.png`).

## Table port copies, one-hot reference select and reference choice copies (243ae3e)

243ae3e holds the three changes that f48f0a9 had not routed: the table port
copies that each step from their own voter (G13, f37c8ee), the one-hot
reference strobe select of each transmit side (G14, 3cedb2d) and the
reference choice copies (G15, b39d00a). A clean clone ran `make pnr-seeds`
from 14:33 on 2026-12-24, beside the seeds of 1c88f51 and the release-form
checks. Synthesis took 4 minutes and placement about 13, and after packing the
image holds 69,226 LUT4 sites and 50,346 flip-flops.

| Seed | left lane (120 MHz) | right lane (120 MHz) | processing (80 MHz) | router1 |
|---|---|---|---|---|
| 1 | 135.37 MHz | 126.45 MHz | 79.57 MHz (-0.068 ns) | 138 min |
| 2 | 140.33 MHz | 125.69 MHz | 79.00 MHz (-0.159 ns) | 126 min |
| 3 | 128.80 MHz | 131.94 MHz | 79.92 MHz (-0.013 ns) | 142 min |
| 4 | 138.54 MHz | 130.77 MHz | 81.32 MHz | 136 min |

```
  proc_clk: 12.57 ns (2.91 logic, 9.65 routing), seed 1
    from control.sequencer.trees_a.rank_extra[1].node.q_TRELLIS_FF_Q_10.Q
    to   core.ranker.pick_high_TRELLIS_FF_Q.DI
  proc_clk: 12.66 ns (2.82 logic, 9.84 routing), seed 2
    from control.sequencer.trees_c.rank_extra[1].node.q_TRELLIS_FF_Q_10.Q
    to   core.ranker.g_buffer[11].buffer.mem.0.0.RSTB
  proc_clk: 12.30 ns (2.91 logic, 9.38 routing), seed 4
    from core.projection[2].unit.pj3_region_TRELLIS_FF_Q.Q
    to   core.layers[3].match[5].engine.overflow_page_TRELLIS_FF_Q_2.DI
  $glbnet$sclk_right: 7.96 ns (2.38 logic, 5.58 routing), seed 2
    from tx_right.core.lane[2].encoder.byte_next_TRELLIS_FF_DI.Q
    to   tx_right.core.lane[2].encoder.six_minus_q_..._TRELLIS_FF_DI.DI
```

Both lane clocks meet 120 MHz on all four seeds, with
the left lane at 128.80 to 140.33 MHz against 106.69 to 112.37 MHz on
f48f0a9. The reference select (G14) is on no seed's worst path. Seed 4
meets every clock. On seeds 1 to 3 the processing clock misses by 0.013 to
0.159 ns, and on each the worst path starts at the last rank tree node of one
sequencer copy and runs through the voted rank strobe into the ranker's pick
of the next take, to `pick_high` or to the reset of a result buffer's read
port (finding G16). The table port loop (G13) and the reference choice (G15)
are on no seed's worst path. The worst lane paths are 7.13 to 7.96 ns: a
transmit encoder's next byte into its 6-bit block, the aligner's lock state
between its copies and the reference crossing into a payload RAM address.
On every seed every copy cell was inside its region, no hold violation was
reported and all 63 crossing checks passed. `make pnr-seeds` failed, since
seed 1 misses. The picture is seed 1 (`placement_regions_seed1_243ae3e.png`).

## Ranker truncation flags (1c88f51): closed on seeds 1 and 3

1c88f51 is 243ae3e with the ranker's truncation pulses made one per event
(finding T10), which replaces a 6-bit sum and its pulse counter by four flags.
A clean clone ran `make pnr-seeds` from 15:23 on 2026-12-24, beside the seeds
of 243ae3e and the release-form checks (`runs/release/record.md`). After
packing it holds 69,214 LUT4 sites and 50,332 flip-flops.

| Seed | left lane (120 MHz) | right lane (120 MHz) | processing (80 MHz) | router1 |
|---|---|---|---|---|
| 1 | 127.08 MHz | 136.91 MHz | 81.09 MHz | 177 min |
| 2 | 134.55 MHz | 125.82 MHz | 79.62 MHz (-0.060 ns) | 175 min |
| 3 | 140.45 MHz | 139.39 MHz | 82.28 MHz | 160 min |
| 4 | 131.48 MHz | 127.78 MHz | 79.74 MHz (-0.040 ns) | 193 min |

```
  proc_clk: 12.33 ns (2.38 logic, 9.96 routing), seed 1
    from core.projection[1].unit.mark_TRELLIS_FF_DI.Q
    to   core.layers[4].match[6].engine.overflow_page_TRELLIS_FF_Q_1.DI
  proc_clk: 12.56 ns (1.98 logic, 10.58 routing), seed 2
    from core.router.page_TRELLIS_FF_Q_2.Q
    to   core.seed[8].engine.inner_memory.waddr_..._TRELLIS_FF_Q.M
  proc_clk: 12.54 ns (2.56 logic, 9.98 routing), seed 4
    from core.projection[0].unit.pj4_region_TRELLIS_FF_Q_2.Q
    to   core.layers[4].match[1].engine.overflow_page_TRELLIS_FF_Q_1.DI
  $glbnet$sclk_left: 7.87 ns (1.29 logic, 6.57 routing), seed 1
    from rx[11].lane_receiver.core.framer.frame_strobe_TRELLIS_FF_Q.Q
    to   reference_right_crossing.source_state.copy_c.q_TRELLIS_FF_Q_1.DI
timing met on seeds: 1 3
```

Seeds 1 and 3 meet every clock, so `make pnr-seeds` passed: the committed
seed and one of the three others, with no allow-fail or allow-unconstrained
option. On all four seeds every copy cell was inside its region, no hold
violation was reported and all 63 crossing checks passed, and each seed
wrote its bitstream. Seeds 2 and 4 miss the processing clock by 0.060 and
0.040 ns, on the router's page into a seed engine's stub memory write address
and on a projection unit's region into a match engine's overflow flag. The
rank strobe path of G16, the worst on three seeds of 243ae3e, is on no
seed's worst path here, although the two netlists differ only in the ranker's
truncation flags, so the processing clock sits within about 0.2 ns of its
period on either netlist and which paths limit it moves with the placement.
The worst lane paths are 7.12 to 7.95 ns: a lane's frame strobe into the
other side's reference crossing, the aligner's lock state between its copies
and the left lane timer into a transmit encoder's byte select. Router1 took
longer than on 243ae3e (160 to 193 minutes against 126 to 142), while eight
seeds and the release-form checks shared the machine. The picture is seed 1
(`placement_regions_seed1_1c88f51.png`).
