# Match window filled to its last tick (RTL of 3f912a7)

The full fault campaign on 1de2ee0 failed its fault-free run on event 1310, where match engine
(4, 3) holds 10 stubs and 4 projections and so needs all 40 ticks of its window. The model
matched the last projection to stub 83 and the image did not. The specification completes
`floor(40 / s)` projections, which is 4 here, and the model follows it. The image was wrong.

## Cause

The match engine took two setup ticks after its strobe, so its comparisons ran at ticks 3 to 42
and the result of the 40th comparison left the engine at tick 51. The ranker's strobe comes 52
ticks after the match strobe, and the ranker registers the page fills and reads slot 0 of the
page in the tick before it. A result leaving at tick 51 is written in that same tick, so the
ranker started the event without it. Only a projection whose last comparison falls on tick 40
and which finds a stub is affected, which is why no other case showed it.

The engine bench missed it because it allowed results up to 40 + MATCH_PIPE = 52 ticks after the
strobe. A result already left at tick 51 in event 1 of `rank_limits`, an event that overruns
the ranker's 40 takes, and the top-level run of that case passes, so the lost result changed no
frame.

## Fix

The issue walk now loads straight from the shadow registers in the tick after the strobe. The
total, the first unit and the spare ticks are worked out combinationally from the registers
latched at the strobe, so comparisons run at ticks 2 to 41 and the last result leaves at tick 50.
The engine bench now fails any result later than `RANK_START - MATCH_START - 2` (50) ticks after
the strobe.

Three cases from the model's generator cover the window end.

| Case | Engines filled (stubs x projections) | Ticks used |
|---|---|---|
| `window_39` | 13 x 3 in (4, 3), (3, 4), (4, 2) | 39 |
| `window_40` | 10 x 4 in (4, 3) in two events in a row, 8 x 5 in (3, 2), 20 x 2 in (4, 5), 8 x 5 in (4, 6) | 40 |
| `window_41` | 10 x 5 in (4, 3), 7 x 6 in (3, 5), 21 x 2 in (4, 2), one projection dropped in each | 40, 35, 21 |

No engine can need exactly 41 ticks, because 41 is prime and an engine holds at most 24 stubs
and 24 projections. `window_41` therefore takes the nearest demands past 40, and in each of them
the dropped projection would have found a stub. For the same reason a window rule one tick too
long (`floor(41 / s)`) gives the same count as the specification for every reachable s, so no
case can show it. In `window_40` and in the first event of `window_41` the last completed
projection's hit is in a sent candidate. The three cases run in `tb/top/run.sh ci` (`make sim`)
and, like every case, in the engine bench.

## Results

```
match window_40_truncations_0: 113 passed, 5 failed
FAIL t=226 event 1 engine 11 result 51 ticks after the strobe, after the ranker reads
175063.42 ns ERROR lane 1 BX 20 event 1: frame 0145000200ee0061849ef0033c7617ee240a0469950ed4, expected 0145000200ee0061849ef030fca2f40ccc5e066d9cced8
```

| Run | Before (3f912a7) | After |
|---|---|---|
| engine bench `tb/core/back/run.sh match`, 18 cases | 15 passed, 3 failed (`rank_limits` 1, `window_40` 5, `window_41` 1 late results) | 18 passed, last result 50 ticks after the strobe |
| top level `window_39` | 163 passed, 0 failed | 163 passed, 0 failed |
| top level `window_40` | 163 passed, 32 failed (events 1 to 5) | 179 passed, 0 failed |
| top level `window_41` | 161 passed, 4 failed (event 1) | 163 passed, 0 failed |
| top level, campaign events 1306 to 1315 renumbered (not committed) | 221 passed, 4 failed, the frames of the campaign record | 223 passed, 0 failed |
| top level, the whole campaign case (1,465 events, `+set_lead=16`) | 4 failed (campaign record) | 26,600 passed, 0 failed |
| `make sim` | not run | every run as expected, 18 min 55 s |
| match engine out of context, 107 MHz aimed | 116.05 MHz, 1,228 LUT4, 930 FF | 111.56 MHz, 1,223 LUT4, 903 FF |

`make lint`, `make model-test` (148 passed), `tb/core/back/run.sh all` (62 passed) and
`tb/core/back/run.sh selftest` (6 passed) pass on the fixed files. The worst out-of-context path
is the same in both runs (a store fill into `overflow_page`), so the new one-tick setup is not the
limit there. Its delay in the placed image is not known.

## Not run

The fault campaign, synthesis of the image, place and route, coverage, the smoke test and the
long simulations were not run with the fix. The truncation and ECC pulses of every engine now
come one tick earlier. The register check of `store_overflow` in `make sim` passed with them.
The specification's rule that a unit writes its last output by the end of its pipeline budget
allows tick 51, one tick later than the ranker takes, and is unchanged here.
