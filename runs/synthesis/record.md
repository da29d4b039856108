# Whole-image synthesis

Both runs used `flow/synth.sh` (read_slang with the hierarchy kept, `synth_ecp5
-nowidelut`) and `nextpnr-ecp5 --pack-only` with the real LPF on the
LFE5U-85F, CABGA554, speed 8.

## First run: the image does not fit

The first netlist of the whole image, synthesized from a working tree in which
the lanes and the back end were not yet committed (so no single commit
reproduces it), needed 103% of the device's LUT4 sites.

```
Info:     Total LUT4s:     86887/83640   103%
Info:         logic LUTs:  62745/83640    75%
Info:         carry LUTs:  13054/83640    15%
Info:           RAM LUTs:   7392/10455    70%
Info:              DP16KD:     196/    208    94%
Info: 	        TRELLIS_COMB:   93002/  83640   111%
```

Out-of-context figures of the units showed where it went. Every distributed RAM
cell (TRELLIS_DPR16X4) costs six LUT4 sites, and the projection stores, result
buffers and mailboxes used 1,848 of them. The match engines took about 26,100
sites against the estimate of 11,200, the ranker 11,400 against 3,500, and the
receive lanes about 800 per lane against 250. The tables used two DP16KD each,
because Yosys modelled a same-word collision between the two ports.

Fixes that went into the second run:

- tables mapped to one DP16KD each (`no_rw_check`), with the collision outcome
  written into the interface note,
- projection stores built only where a unit can reach an engine (66 of 96),
  with the model dropping a projection to a missing store the same way,
- match engine residual tests on narrow fields, ranker result buffers and
  parameter stores in block RAM,
- triplicated registers that load every tick without the load multiplexer.

## Second run: fits at 83% (netlist of commit f2a7496)

```
Info:     Total LUT4s:     69435/83640    83%
Info:         logic LUTs:  51481/83640    61%
Info:         carry LUTs:  10790/83640    12%
Info:           RAM LUTs:   4776/10455    45%
Info:      Total DFFs:     47719/83640    57%
Info: 	              DP16KD:     172/    208    82%
Info: 	          MULT18X18D:      88/    156    56%
Info: 	        TRELLIS_COMB:   74560/  83640    89%
```

| Figure | First run | Second run | Estimate |
|---|---|---|---|
| LUT4 sites | 86,887 | 69,435 | 50,300 |
| Flip-flops | 49,820 | 47,719 | |
| DP16KD | 196 | 172 | 146 |
| MULT18X18D | 88 | 88 | 92 |
| Synthesis time | 22 min | 19 min | |

The netlist check of the triplication passed on the first netlist (`check_tmr:
PASS 100 triplicated groups ..., 2808 flip-flops in copies`). The image is still
about 19,000 LUT4 sites above the estimate. The largest remaining overruns are
the receive lanes (about 770 sites each against 250), the match engines
(16,700 against 11,200) and the ranker (7,330 against 3,500). Memory inference
takes about a third of the synthesis time.

## Third run: 73% (RTL of commit cf55592)

Three changes went in after the second run, each checked by the unit benches
and `tb/top/run.sh ci` before the whole image was synthesized again.

- The simple dual-port RAMs of the seed engines and projection units carried
  Yosys's read-during-write bypass, a write-data register, an address compare
  and a multiplexer per memory. The pages never collide, so the RAMs are now
  marked `no_rw_check` and read only while their engine runs, and the RAM
  model stops a simulation on a collision. The check fired in the seed bench
  and the stall scenario while the read port was still always enabled.
- The receive lane's mailbox narrowed to 36 bits, its decoder resolves both
  disparities in the first stage, and its aligner lost two comparators
  (`doc/lanes.rst`).
- The match engines read their projection stores two ticks after the issue and
  keep one store each in an EBR, and the ranker ORs its result buffers.

Per-unit figures from `flow/unit_area.py` (LUT4 sites as the packer counts
them):

| Instance | f2a7496 | cf55592 | Estimate |
|---|---|---|---|
| Receive lanes (24) | 17,195 | 11,715 | 6,000 |
| Match engines (16) | 17,065 | 15,884 | 11,200 |
| Seed engines (12) | 13,973 | 11,646 | 14,400 |
| Ranker | 7,274 | 7,074 | 3,500 |
| Projection units (6) | 2,199 | 2,477 | 5,400 |
| Router | 2,104 | 2,587 | 4,000 |
| Frame builder and transmit sides | 5,011 | 4,904 | 1,600 |
| Control | 4,387 | 4,366 | 4,200 |
| Total | 69,435 | 61,082 | 50,300 |

```
Info:     Total LUT4s:     61082/83640    73%
Info:         logic LUTs:  45530/83640    54%
Info:         carry LUTs:   9900/83640    11%
Info:           RAM LUTs:   3768/10455    36%
Info:      Total DFFs:     45428/83640    54%
Info: 	              DP16KD:     188/    208    90%
Info: 	          MULT18X18D:      88/    156    56%
Info: 	        TRELLIS_COMB:   65639/  83640    78%
check_tmr: PASS 100 triplicated groups (clock_monitor_copy 1, sequencer_copy 1, tmr_cell 98), 2808 flip-flops in copies, 3 synchronizer groups, 165 tree nodes, 0 errors
```

Synthesis took 15 minutes (900 s, of which `memory_libmap` 308 s). The router
and the projection units grew by a few hundred sites with no change to their
RTL besides the read enables, which is within the spread that small edits
cause after ABC. The image is still 10,800 sites above the estimate, mostly in
the receive lanes, the match engines and the ranker.

## Fourth run: match engine trimmed (RTL of commit d9e6dff and the change)

The match engine alone was taken apart by removing one piece of logic at a
time from a trial netlist and counting what went with it. Four changes
followed, described in `tb/core/back/README.rst`: the LUT RAM projection
stores feed cleared registers in their own slices so that the store select is
a plain OR, the stub page fills moved into LUT RAM with a written flag per
page, the issue walk keeps slot counts modulo 4, and the z window is tested in
eighths. The engine's outputs are unchanged tick for tick. The unit benches,
`tb/core/back/run.sh selftest` and `tb/top/run.sh ci` pass with the same
counts and logs as before, and `check_tmr` passes on the new netlist.

Both netlists come from `flow/synth.sh extender_top` and were packed with
`nextpnr-ecp5 --pack-only` and the real LPF. LUT4 sites per instance from
`flow/unit_area.py`:

| Instance | d9e6dff | With the change | Estimate |
|---|---|---|---|
| Receive lanes (24) | 11,734 | 11,752 | 6,000 |
| Match engines (16) | 16,099 | 14,784 | 11,200 |
| Seed engines (12) | 11,528 | 11,650 | 14,400 |
| Ranker | 6,993 | 7,070 | 3,500 |
| Projection units (6) | 2,478 | 2,460 | 5,400 |
| Router | 2,592 | 2,572 | 4,000 |
| Frame builder and transmit sides | 4,914 | 4,890 | 1,600 |
| Control | 4,400 | 4,401 | 4,200 |
| Total | 60,934 | 59,775 | 50,300 |

```
d9e6dff
Info:     Total LUT4s:     60934/83640    72%
Info:      Total DFFs:     45428/83640    54%
Info: 	        TRELLIS_COMB:   65483/  83640    78%
with the change
Info:     Total LUT4s:     59775/83640    71%
Info:      Total DFFs:     46330/83640    55%
Info: 	              DP16KD:     188/    208    90%
Info: 	        TRELLIS_COMB:   64206/  83640    76%
```

The engines give up 1,315 sites and take 902 more flip-flops, most of them the
store registers. Out of context every store register is placed in the tile of
its DPR16X4, where the flip-flops were unused. The seed engines and the ranker
moved by about 100 sites with no change to their RTL, which is the spread that
ABC gives. Synthesis took 22 minutes (1,327 s). The whole image was not placed
or routed with the change, so whether the middle of the device routes now is
not known.

## Synthesis time (flow/synth.sh after d9e6dff)

Whole-image synthesis took 15 to 20 minutes and set the CI time. We timed the
old flow with `yosys -d`, which prints the full table at the end, and with
`-t`, which stamps every log line, with synth_ecp5 split at its memory labels
to keep checkpoints. The largest entries were:

```
   24%     1 calls  279.788 sec memory_libmap
   12%    48 calls  142.764 sec opt_clean
   12%    62 calls  138.407 sec opt_expr
   10%   476 calls  118.869 sec abc9_exe
    7%     2 calls   84.037 sec stat
```

Two of these scale badly with the flattened image.

- memory_libmap rebuilds its index of the module after every memory that it
  places in a RAM primitive, and in the flattened image that module is the
  whole design. Each of the 232 RAMs (the `ram_sdp`, `ram_tdp`, `ram_lut` and
  `back_ram` instances) cost about 1.1 s. The 319 memories left to flip-flops
  (`fill_count`, `stage_page`, the seed engine pipelines) trigger no rebuild
  and cost almost nothing, and `memory_map` took 0.3 s.
- The stat of synth_ecp5's check step took 90 s before printing its first
  line, and the stat after `blackbox =A:whitebox` took 2 s on the same
  netlist. At the first one the cell models are still whiteboxes.

`flow/synth.sh` now runs `opt`, `memory -nomap`, `memory_libmap` and the RAM
techmap on the wrapper modules before synth_ecp5 flattens the image, with the
libraries that synth_ecp5 uses. synth_ecp5 then stops before its check step,
and the same check commands follow with a single stat. memory_libmap takes
5 s on the wrappers and 4 s on the flip-flop memories.

| Figure | Before | After |
|---|---|---|
| `make synth`, wall time | 20 min 6 s | 13 min 7 s |
| Yosys time | 1,203 s | 784 s |
| memory_libmap (`-d` runs) | 280 s | 10 s |
| LUT4 | 45,394 | 44,356 |
| TRELLIS_FF | 45,428 | 45,416 |
| CCU2C | 4,944 | 4,916 |
| TRELLIS_DPR16X4 | 942 | 942 |
| DP16KD | 188 | 188 |
| MULT18X18D | 88 | 88 |
| LUT4 sites after packing | 60,934 | 59,840 |

```
Time spent: 29% 1x memory_libmap (371 sec), 11% 62x opt_expr (146 sec), ...
Time spent: 18% 66x opt_expr (154 sec), 17% 53x opt_clean (150 sec), ...
check_tmr: PASS 100 triplicated groups (clock_monitor_copy 1, sequencer_copy 1, tmr_cell 98), 2808 flip-flops in copies, 3 synchronizer groups, 165 tree nodes, 0 errors
```

The machine was shared with other synthesis and place-and-route runs. Three
runs of the old flow took 20 to 22 minutes and two of the new flow 13 minutes.
The old flow gave the same counts with two other `--hash-seed` values. Both
netlists pass `check_tmr` and `make pack`.

Most of the 1,038 fewer LUT4 are in the seed engines (11,528 to 10,499 LUT4
sites). The cell order of the flattened module changes, and `memory_share`
then merges the read ports of the engines' pipeline arrays (`dphi`, `dz`,
`r1`, `z1`) in another order. One seed engine synthesized alone moves the
other way (609 to 615 LUT4), so we treat the gain as the spread of the
heuristics rather than a property of the flow. The wrapper memories no longer
see constant lanes in the parent (bits 48 and 49 of the seed engines' stub
memories), which costs no EBR here.

The remaining time is the opt passes and ABC on the fine-grained netlist,
which were left as they are.

Equivalence of the old and new netlists is not shown. We ran the seed bench
in Verilator on out-of-context netlists of one seed engine from both flows,
with the Yosys cell models and a plain multiplier model. Both failed in the
same way with identical logs (no tracklet written), so the gate-level setup is
at fault and the run says nothing about the flow. `equiv_simple` on the same
two netlists was stopped after 25 minutes with 20,542 unproven cells.

## Fifth run: all reductions (commit 41c0911)

The match engine, the output hand-over through block RAM, the ranker's slot
lookup, the receive lane counts and the new `flow/synth.sh` together. LUT4
sites per instance from `flow/unit_area.py`:

| Instance | d9e6dff | 41c0911 | Estimate |
|---|---|---|---|
| Receive lanes (24) | 11,734 | 10,986 | 6,000 |
| Match engines (16) | 16,099 | 14,493 | 11,200 |
| Seed engines (12) | 11,528 | 10,435 | 14,400 |
| Ranker | 6,993 | 7,678 | 3,500 |
| Projection units (6) | 2,478 | 2,458 | 5,400 |
| Router | 2,592 | 2,541 | 4,000 |
| Frame builder and transmit sides | 4,914 | 2,181 | 1,600 |
| Control | 4,400 | 4,634 | 4,200 |
| Top level | 196 | 190 | |
| Total | 60,934 | 55,596 | 50,300 |

```
Info:     Total LUT4s:     55596/83640    66%
Info:         logic LUTs:  40520/83640    48%
Info:         carry LUTs:   9040/83640    10%
Info:           RAM LUTs:   4024/10455    38%
Info:      Total DFFs:     45167/83640    54%
Info: 	              DP16KD:     194/    208    93%
Info: 	          MULT18X18D:      88/    156    56%
Info: 	        TRELLIS_COMB:   59563/  83640    71%
```

Synthesis took 10 minutes (599 s in `make test`). The ranker row grew because
the netlist is flat and the LUT4 that feed the frame builder's chunk
registers carry the ranker's names. The ranker, frame builder and transmit
sides together went from 11,907 to 9,859 sites. The seed engines lost about
1,000 sites with no change to their RTL, which comes from `memory_share`
merging their pipeline arrays differently once the RAM wrappers are mapped
first. The image is still 5,300 sites above the estimate, mostly in the
receive lanes, the match engines and the ranker.

## Spy buffers (RTL of 72b9949 with the spy buffer)

The spy buffer adds six block RAM columns, its capture and read logic in
`control.spy`, three registers in the register file, and taps of the router's
layer streams, the mailbox reads and the frame builder's page writes. We ran
`make synth`, `scripts/check_tmr.py` with the elaborated netlist and
`make pack`:

```
check_tmr: PASS 107 triplicated groups (clock_monitor_copy 1, sequencer_copy 1, tmr_cell 105), 3174 flip-flops in copies, 5 synchronizer groups, 165 tree nodes, 0 errors
Info:     Total LUT4s:     57757/83640    69%
Info:      Total DFFs:     46793/83640    55%
Info: 	              DP16KD:     200/    208    96%
Info: 	          MULT18X18D:      88/    156    56%
```

| Figure | 72b9949 | With spy buffers | Change |
|---|---|---|---|
| LUT4 sites | 55,809 | 57,757 | +1,948 |
| DP16KD | 194 | 200 | +6 |
| MULT18X18D | 88 | 88 | 0 |
| Triplicated groups | 103 | 107 | +4 |

`flow/unit_area.py` gives `control.spy` 1,409 LUT4 sites and 440 flip-flops.
The rest of the change is spread over the register file and cells that the
flat netlist names after other instances. The first netlist with the spy
buffer had 57,921 sites and 89 MULT18X18D, one of them made from the product
in the spy's read select (finding P5), and the second, with the trigger
compare still in one tick, had 57,771 sites. Synthesis took 10 min 43 s while the
control testbenches ran beside it. Place and route was not run with the spy
buffer.
