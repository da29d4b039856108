# Coverage of every RTL file (RTL of 18c6ca3)

Verilator places line points in processes only, so `make coverage` counted 40
of the 56 files of `rtl/files.f`, and the units that only the Icarus benches
exercise added nothing. We now build the control, lane and clocking benches in
Verilator as well, turn on toggle coverage, and count continuous assignments
and the signals of wiring files by the rules in `doc/verification.rst` (Line
coverage). The figure covers 52 files, and the four packages are listed
outside it with their reason.

```
rtl/core/back_secded.sv                   4/12       5/6         -    50.0
rtl/core/frame_builder.sv                28/52     13/14         -    62.1
rtl/lane/dec_8b10b.sv                        -         -       7/8    87.5
assignments counted as missed, no toggle point for their target: rtl/core/frame_builder.sv 1, rtl/core/ranker.sv 1
coverage: 97.5% of 2255 lines in 52 files of rtl/ (1891 in processes, 279 assignments, 85 signals of wiring files)
bad input missing_file caught: coverage: no line data for rtl/lane/rx_align.sv
bad input zero_counts caught: coverage: below the threshold of 90.0%
```

| | Before | After |
|---|---|---|
| Files in the figure | 40 of 56 | 52 of 56 |
| Lines in processes, hit | 94.7% of 1,891 | 1,842 of 1,891 (97.4%) |
| Continuous assignments, hit | not counted | 273 of 279 |
| Signals of wiring files, hit | not counted | 84 of 85 |
| Figure | 94.7% of 1,891 | 97.5% of 2,255 |
| `make coverage` from an empty build folder | 8 min 13 s | 13 min 9 s |

Both runs were made on the same RTL on the shared machine, at a load of 8 to
15 for the first and 17 to 28 for the second. Most of the new process hits come from the control benches,
in `table_port` (57 to 95 of 100) and `control_regs` (29 to 42 of 46).
`scripts/coverage.sh report` alone takes 12 s.

## Outside the figure

| File | Reason |
|---|---|
| `rtl/common/extender_pkg.sv`, `rtl/control/control_pkg.sv` | types and constants only |
| `rtl/common/secded_pkg.sv`, `rtl/lane/lane_pkg.sv` | functions, which Verilator inlines into the lines that call them |

The benches `tb_tx_side` and `tb_ram_crossing` are not in the run. Built in
Verilator, `tb_ram_crossing` reports 16 wrong words at a gap of 3 and
`tb_tx_side` fails CRC and payload of most frames at all three phases, while
both pass in Icarus. For `tb_ram_crossing` the cause is the bench. It reads
the RAM output in the tick of the edge that clears it, which Icarus resolves
before the update and Verilator after it. A copy of the bench that samples
1 ns after the loading edge passes in Verilator at a gap of 3 and still
stops at a gap of 2. The `tb_tx_side` failure was not analysed. The transmit
side and `ram_dual_clock` are covered by the top-level runs instead.

## What is missed

* Process lines: reads of LANE_EN_LO, PHASE_MISMATCH, LANE_ERRORS and
  ECC_CORRECTED in `control_regs`, the default branches of the port state in
  `table_port` and of the edge clock switch in `clocking`, the third wrap of
  the target tick in `sequencer_copy`, and the elaboration-time functions of
  `back_secded`, `frame_builder`, `table_port` and `rx_align`.
* Assignments that never toggled: `double_error` in `back_secded`,
  `store_overflow` in `match_engine` (two lines) and `bend_spare` in
  `seed_engine`. The targets `word` of `frame_builder` and `cand` of `ranker`
  are wider than 256 bits and have no toggle points, so they count as missed.
* Signals: `rd_in` of the `dec_8b10b` wrapper, which only the codec bench
  uses, rises once and never falls.

## Open

The top-level build needs `--coverage-toggle` in the `coverage` entry of
`tb/top/run.sh`. The figures above were taken with that flag added to the
entry. Without it the count stops with
`no toggle data for rtl/core/extender_core.sv` and the same for
`extender_top`, `lane_timer`, `reset_sync` and `tx_side`, which we checked on
the merged data with the top-level toggle points removed. With the flag the
top-level nominal run took 40 s instead of 30 s.

## Release run of 1de2ee0

`make coverage` ran in the release run of 1de2ee0 (window set 1 RTL, the
register reads, `tb_secded` and `store_overflow` of 65aad4e, but not yet the
set 1 cases, which its list took up later and which gave the same 97.8%), in 864 s with the place-and-route seeds on the
machine. The files below 95%:

```
rtl/core/back_secded.sv                   4/12       6/6         -    55.6
rtl/core/frame_builder.sv                28/52     13/14         -    62.1
rtl/common/ram_sdp.sv                      7/8         -         -    87.5
coverage: 97.8% of 2552 lines in 55 files of rtl/ (2131 in processes, 344 assignments, 77 signals of wiring files)
bad input missing_file caught: coverage: no line data for rtl/lane/rx_align.sv
bad input zero_counts caught: coverage: below the threshold of 90.0%
```

`back_secded.sv` and `frame_builder.sv` stay low for the reasons above. The
line missed in `ram_sdp.sv` was not traced.
