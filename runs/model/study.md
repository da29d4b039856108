# Efficiency and sizing study

The figures below come from the model of commit a042ab4 (the later change of aec382a only adds the store table, which no generated projection reaches).

```
PYTHONPATH=model python3 -m extender_model.study --events 10000 --seed 7 --json runs/model/study.json
```

10,000 events with two isolated tracks above 2 GeV and Poisson pileup of mean 12 per layer, default registers and the committed tables, two processes, 39 s. The full histograms are in `study.json`.

| Figure | Value |
|---|---|
| Triplet efficiency, all tracks | 0.99960 +- 0.00014 (19,992 of 20,000) |
| pT 2 to 3 GeV | 0.9994 +- 0.0003 (6,774 tracks) |
| pT 3 to 5 GeV | 0.9996 +- 0.0003 (5,330 tracks) |
| pT 5 to 10 GeV | 0.9995 +- 0.0004 (3,918 tracks) |
| pT above 10 GeV | 1.0000 (3,978) |
| Lost: stub dropped upstream (24 per layer) | 4 |
| Lost: layer 2 stub outside the outer margin | 0 |
| Lost: duplicate removal | 2 |
| Lost: seed cut, pair beyond the 40th | 1, 1 |
| Pairs beyond 40 per seed engine | 148 in 23 events (max 60 pairs) |
| Tracklets beyond 40 per projection unit | 0 (max 12 read) |
| Projections to a full store | 10 in 5 events (max 7 per unit and engine, depth 4) |
| Projections beyond floor(40/s) | 0 |
| Results beyond 16 | 0 (max 3 per engine) |
| Results left after the ranking window | 0 |
| List overflow | 0 (max 3 entries) |
| Stubs per page, seed inner, seed outer, match | max 8, 15, 12 of 64 |
| Units reaching one match engine | 2 to 5 over the sample, max 4 in one event |
| Stubs dropped upstream | 226 (0.3 % of layers carry more than 24 stubs) |

The outer margin of the seed engines was raised from 1200 to 1366 kphi after a first run of this study, in which 3 tracks were lost to it at default settings and 95 of 99 below 2 GeV with window set 1. The widest-window comparison below was made with the first margin.

The windows were chosen from single-track residuals before this run. Replacing them with the widest possible windows (255 kphi, 120 kz) in a scratch table set and rerunning the same events shows what they buy:

| Windows | Efficiency | Candidates per event | Duplicates removed | Tracks lost to duplicate removal |
|---|---|---|---|---|
| widest | 0.99925 | 2.076 | 325 | 6 |
| committed defaults | 0.99945 | 2.005 | 12 | 2 |

Wide windows let fake tracklets pick up outer stubs, and a fake that shares two stubs with the true triplet and ranks above it removes it. The committed windows keep 99.5 % of true residuals per layer and bend, so the efficiency stays well above the 95 % target.

Two further runs show where the limits lie (`study_pileup20.json`, `study_low_momentum.json`):

```
PYTHONPATH=model python3 -m extender_model.study --events 2000 --seed 11 --pileup 20 --json runs/model/study_pileup20.json
PYTHONPATH=model python3 -m extender_model.study --events 2000 --seed 12 --qoverpt-max 0.65 --window-set 1 --rinv-max 8191 --json runs/model/study_low_momentum.json
```

- At a pileup mean of 20 the efficiency is 0.944 +- 0.004. 208 of the 224 lost tracks lost a stub to the upstream limit of 24 stubs per layer, and 14 to the 40-pair limit.
- With window set 1, RINV_MAX 8191 and tracks down to 1.54 GeV, the efficiency over all tracks is 0.9938 +- 0.0012. 21 of the 25 lost tracks have their layer 2 stub outside the 1366 kphi outer margin, which covers rinv up to about 6850 at the nominal radii.

Not checked here: multiple scattering, material and inefficient modules are not generated, and tracks are isolated by construction, so the fake rate in dense jets is not measured.

## Window set 1

The run with `study_low_momentum.json` above was made before set 1 had a margin of its own, and it lost 21 tracks to the set 0 outer margin of 1366 kphi. The seed engines cannot read a neighbour's outer memory, so set 1 now widens the margin to 1771 kphi, where the router writes a layer 2 stub into up to four outer memories. It also selects RINV_MAX_SET1 (default 8191) and the set 1 half of the bend table, and the set travels with each event. The threshold is fixed at 1.6 GeV, and the set 1 sample is drawn above it (`--qoverpt-max 0.625`).

```
PYTHONPATH=model python3 -m extender_model.study --events 10000 --seed 7 --window-set 1 --qoverpt-max 0.625 --json runs/model/study_set1.json
efficiency 0.9988 +- 0.0002 (19976/20000), 11.4 s
losses {'pair_truncation': 15, 'seed_cuts': 4, 'upstream_drop': 3, 'duplicate_removal': 2}
```

The margin was checked on the same events with the set 1 margin set back to 1366 in a scratch copy of the model (not committed):

```
efficiency 0.9960 +- 0.0004 (19919/20000), 13.9 s
losses {'seed_margin': 62, 'pair_truncation': 10, 'seed_cuts': 4, 'upstream_drop': 3, 'duplicate_removal': 2}
```

| Set 1, 10,000 events, seed 7, pileup 12 | Margin 1366 | Margin 1771 |
|---|---|---|
| Efficiency, tracks above 1.6 GeV | 0.9960 +- 0.0004 | 0.9988 +- 0.0002 |
| Efficiency, 1.6 to 2 GeV | 0.9838 (3,937 of 4,002) | 0.9993 (3,999 of 4,002) |
| Tracks lost to the outer margin | 62 | 0 |
| Tracks lost beyond the 40th pair | 10 | 15 |
| Pairs beyond 40 | 238 in 33 events | 552 in 58 events |
| Layer 2 stubs in four outer memories | 0 | 63,859 of 140,247 |

The wider margin costs pairs at the seed engines, but far fewer tracks than it saves. Set 0 is unchanged: the set 0 study run again with the set 1 model gives every figure of `study.json` (19,992 of 20,000), and all set 0 cases and tables regenerate byte for byte (`diff -r` against `tests/cases` and `rtl/tables`).

| Run | Set 0 | Set 1 |
|---|---|---|
| Pileup 12, 10,000 events | 0.99960 +- 0.00014 | 0.99880 +- 0.00024 |
| Pileup 20, 10,000 events (`--pileup 20`) | 0.9458 +- 0.0016 | 0.9408 +- 0.0017 |
| Pileup 20, tracks lost upstream, beyond the 40th pair | 978, 97 | 955, 211 |

Pileup 20 misses 95 % in both sets, mostly from stubs dropped upstream, and set 1 loses twice as many tracks to pair truncation there. Set 0 on tracks above 1.6 GeV finds 0.420 of those from 1.6 to 2 GeV (`study_set0_low_momentum.json`), set 1 on tracks above 2 GeV 0.99935 (`study_set1_above_2gev.json`), and set 1 finds 0.703 of the tracks from 1.33 to 1.6 GeV (2,000 events, seed 12, `study_set1_turn_on.json`).

Each new model check was seen to fail on a planted fault, each in a scratch copy of `model/`, `tests/cases` and `rtl/tables` with `python3 -m pytest -q`:

| Planted fault | Failed |
|---|---|
| set 1 margin 1770 | margin against the cut, router at phi 7791 and 12698, four-writes replay, every set 1 regeneration |
| router always with the set 0 margin | router at 5464, 7791, 12698, four-writes replay, regeneration |
| seed engine reads the set 0 bend half | bend table test, `set1_change` replay, regeneration |
| match engine takes the register, not the event's set | event set test, replay of three cases, regeneration |
| seed engine uses RINV_MAX in set 1 | rinv cut test, event set test, all five replays, switch test, regeneration |
| CONTROL write applied one event late | schedule test, `set1_change` regeneration |
| match stub margin 200 instead of 256 | coverage test, and the set 0 case tests |

Not checked: no RTL selects set 1, so the set 1 cases run in the model only. The margin derivation rests on the generator's stagger (16 and 19 kr in layers 1 and 2).

## Both window sets at 1de2ee0 with truncation per stage

We ran the study again on the model of 1de2ee0, the model that the RTL of 0152174 and later matches bit for bit, for both window sets at pileup 12 and 20. The study script now groups the truncation counters by stage, splits the dropped projections into full stores and engines without a store for the unit, and counts stub memory words beyond a 64-word page (the model's memories are unbounded lists). Each run used 10,000 events, seed 7 and two processes (the sample depends on `--jobs`, so it was left at its default of 2). The runs took 13 to 18 s each.

```
PYTHONPATH=model python3 -m extender_model.study --events 10000 --seed 7 --window-set 0 --pileup 12 --qoverpt-max 0.5 --json runs/model/study.json
PYTHONPATH=model python3 -m extender_model.study --events 10000 --seed 7 --window-set 1 --pileup 12 --qoverpt-max 0.625 --json runs/model/study_set1.json
PYTHONPATH=model python3 -m extender_model.study --events 10000 --seed 7 --window-set 0 --pileup 20 --qoverpt-max 0.5 --json runs/model/study_set0_pileup20.json
PYTHONPATH=model python3 -m extender_model.study --events 10000 --seed 7 --window-set 1 --pileup 20 --qoverpt-max 0.625 --json runs/model/study_set1_pileup20.json
```

The set 0 sample has tracks above 2 GeV and the set 1 sample tracks above 1.6 GeV, each with the threshold of its set. The error is binomial. A truncation is given as items in events.

| Figure | Set 0, pileup 12 | Set 1, pileup 12 | Set 0, pileup 20 | Set 1, pileup 20 |
|---|---|---|---|---|
| Efficiency | 0.99960 +- 0.00014 | 0.99880 +- 0.00024 | 0.94585 +- 0.00160 | 0.94085 +- 0.00167 |
| Tracks found of 20,000 | 19,992 | 19,976 | 18,917 | 18,817 |
| Stubs dropped upstream (layers above 24 stubs, of 40,000) | 226 (115) | 224 (122) | 39,473 (11,193) | 39,789 (11,242) |
| Router: lane errors | 0 | 0 | 0 | 0 |
| Router: words beyond a 64-word page | 0 | 0 | 0 | 0 |
| Seed engines: pairs beyond the 40th | 148 in 23 | 552 in 58 | 8,335 in 857 | 18,050 in 1,548 |
| Projection units: tracklets beyond the 40th | 0 | 0 | 0 | 0 |
| Projection units: projections to a full store | 10 in 5 | 6 in 4 | 53 in 41 | 54 in 39 |
| Projection units: projections to an engine without a store for the unit | 0 | 0 | 0 | 0 |
| Match engines: projections beyond `floor(40 / s)` | 0 | 0 | 15 in 9 | 18 in 15 |
| Match engines: results beyond the 16th | 0 | 0 | 0 | 0 |
| Ranker: results left after the window, list overflow, candidates beyond 12 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Largest seed outer page, largest pair count of an engine | 15, 60 | 16, 81 | 16, 90 | 19, 108 |

The lost tracks by the first stage at which their triplet disappeared:

| Cause | Set 0, pileup 12 | Set 1, pileup 12 | Set 0, pileup 20 | Set 1, pileup 20 |
|---|---|---|---|---|
| Stub dropped upstream | 4 | 3 | 978 | 955 |
| Pair beyond the 40th | 1 | 15 | 97 | 211 |
| Seed cut | 1 | 4 | 1 | 3 |
| No passing stub in the outer layers | 0 | 0 | 4 | 4 |
| Duplicate removal | 2 | 2 | 3 | 10 |
| Outer margin, store, match window, ranker | 0 | 0 | 0 | 0 |

Window set 1 meets the 95 % target at the nominal pileup with 0.99880 +- 0.00024, and set 0 keeps the release figure of 0.99960. At pileup 20 both sets miss it. Most of the loss is upstream of the image, and without the tracks that lost a stub there the image finds 0.99448 (set 0) and 0.98803 (set 1) of the rest. Set 1 loses about twice as many tracks as set 0 beyond the 40th pair, because its wider outer margin fills the outer pages.

Nothing changed against the 7018e6e figures. Every efficiency, loss and truncation count is equal to the one in the earlier summaries, and the four JSON files differ from the committed ones only in the run time, the new `truncation_by_stage` entry and, for `study.json` (last written by a042ab4), the outer write histogram and the RINV_MAX_SET1 register. This is expected, because the routing, seeding, projection, matching and ranking code and the generator are the same as at 7018e6e. The later model changes add the window table check, the 128-word bend file (whose set 1 half equals the default that 7018e6e used) and the store overflow case, none of which changes a generated event. No projection went to an engine without a store for its unit, so every dropped projection was a full store, and no page came close to 64 words (largest 19).

The new stage counts were each seen to fail on a planted fault, in a scratch copy of `model/` and `rtl/tables` with `python3 -m pytest -q tests/test_study.py`:

| Planted fault | Failed |
|---|---|
| projection to an engine without a store counted as a full store | unbuilt store test (drop split check) |
| match engine pages left out of the page count | page overflow test |
| page overflow counted from 65 words | page overflow test |
| `results_dropped` left out of the stage list | small study, every counter has a stage |
| drop split check taken out | check refusing a count it cannot place |
| zero items left out of the summary | small study |
| lost track blamed on a full store when its unit has no store | unbuilt store diagnosis |

Not run or not covered:

- The generated events carry no lane errors, so the router's lane error count is zero by construction here. The page count only confirms that no stub memory overflows on these samples.
- No RTL simulation was made on these events. Agreement with the RTL rests on the set 0 and set 1 cases of the top-level testbench.
- The pileup 20 runs are at 10,000 events with seed 7 only. Other seeds and pileup values between 12 and 20 were not run.
- Multiple scattering, material, inefficient modules and dense jets are still not generated.
