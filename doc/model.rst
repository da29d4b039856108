Bit-exact model and event generator
===================================

The Python package ``extender_model`` (in ``model/``) computes every stage of
the image on integers, with the widths, processing orders and truncation rules
of the Track-trigger extender specification. It also generates the events,
writes the default tables and the test vectors, and runs the efficiency study.
The RTL must agree with it bit for bit on every vector. Floating point is used
only in the event generator and the study, never in the data path.

Event generator
---------------

We generate one phi slice (2 pi/12) of four barrel layers at the radii of the
specification, in a 3.8 T field. Each event holds two isolated tracks and
pileup stubs.

.. list-table:: Detector description
   :header-rows: 1

   * - Layer
     - Type
     - Module width (cm)
     - Stagger (kr)
     - Strip pitch (um)
     - z measurement
   * - 1
     - PS
     - 5
     - 16
     - 100
     - uniform over a 1.5 mm pixel
   * - 2
     - PS
     - 5
     - 19
     - 100
     - uniform over a 1.5 mm pixel
   * - 3
     - 2S
     - 10
     - 22
     - 90
     - centre of the 5 cm strip
   * - 4
     - 2S
     - 10
     - 26
     - 90
     - centre of the 5 cm strip

Modules are numbered along the arc from the lower slice edge. Even modules sit
outward and odd modules inward by the stagger, and a stub's ``roff`` is that
offset. The stagger values (0.5 to 0.8 cm) are ours.

Tracks are drawn as follows:

* q/pT flat in ``|q/pT| <= 0.5`` per GeV, so every track is above 2 GeV.
* z0 Gaussian with sigma 5 cm, redrawn outside 15 cm, and eta flat in
  ``|eta| < 1``.
* phi0 flat over the range for which the crossings of all four layers, at
  either stagger radius, lie at least 0.2 mrad inside the slice. The two tracks
  of an event are at least 0.02 rad apart in phi0.

A stub is placed at the exact helix crossing of its module radius,
``phi = phi0 - asin(r rho / 2)``, with z taken from the helix path length.
phi is smeared uniformly over one strip pitch divided by r, and every value is
rounded to the nearest LSB. The bend is ``round(3 rho / rho(2 GeV) + u)`` with
``u`` uniform in +-0.5, clamped to -4..3, so 2 GeV gives +-3 and positive rinv
gives a positive bend. Because the noise is one strip wide, the two inner bends
of a track differ by at most one and the default bend table never rejects a
true pair.

Pileup stubs are Poisson per layer (mean 12 by default) with phi and z flat,
z within ``15 cm + r sinh(1)``. Their bends are drawn from the weights below,
which favour large bends as from low-momentum tracks.

.. list-table:: Pileup bend weights
   :header-rows: 1

   * - Bend
     - -4
     - -3
     - -2
     - -1
     - 0
     - 1
     - 2
     - 3
   * - Weight
     - 0.20
     - 0.18
     - 0.10
     - 0.04
     - 0.04
     - 0.10
     - 0.16
     - 0.18

The stubs of each layer are sorted by phi (then z) and packed four per lane,
so lane i of a layer carries stubs 4i to 4i+3. Stubs beyond 24 are dropped and
counted. Empty slots are sent as zero with their mask bit cleared, and every
lane sends a valid frame. Event n has BX ``(first_bx + 20 n) mod 3564``.
The generator uses numpy's PCG64 with a fixed seed, so every case and study is
reproducible.

Model structure
---------------

``model.run_event`` takes the 24 input frames of one event and calls one
function per stage. Each stage reads only what the stage before it wrote,
just as in the image, and the result object keeps every memory, every write in
order and the counters below.

Each event also carries its window set. ``run_event`` takes it from CONTROL
bit 0 of the configuration unless the caller passes the set of the event, as
a case does when CONTROL changes in mid-traffic. The router, the seed engines
and the match engines read the set of the event and never the register, which
is what the specification requires of the image (Low-momentum window set).

.. list-table:: Stages and counters
   :header-rows: 1

   * - Stage
     - Function
     - Counter
     - Counted item
   * - Router
     - ``route``
     - ``lane_errors``
     - lane refused for the event
   * - Seed engine
     - ``seed``
     - ``pairs_dropped``
     - pair beyond the 40th
   * - Projection unit
     - ``projection_units``
     - ``tracklets_dropped``
     - tracklet beyond the 40th read
   * -
     -
     - ``projections_dropped``
     - projection to a full store, or to an engine without a store for its unit (per outer layer)
   * -
     -
     - ``projections_outside``
     - projection outside the slice or the z range (not a truncation)
   * - Match engine
     - ``match_engines``
     - ``matches_dropped``
     - projection beyond ``floor(40 / s)``
   * -
     -
     - ``results_dropped``
     - result beyond the 16th
   * - Ranker
     - ``rank``
     - ``rank_dropped``
     - result left in a buffer after 40 ticks
   * -
     -
     - ``list_dropped``
     - entry pushed out of the 16-entry list
   * -
     -
     - ``duplicates_removed``
     - entry removed as a duplicate (not a truncation)
   * -
     -
     - ``candidates_dropped``
     - kept entry beyond the twelfth

The truncation total of an event (``truncations`` in ``case.json``) is the sum
of the eight truncation counters. Its reports (``reports``) are the units that
drop any of these items: each seed engine with pairs beyond 40, each
projection unit with tracklets beyond 40, each match engine with a full store,
projections beyond its window or results beyond 16, and the ranker. Each of
them reports once in the TRUNCATIONS register.

Where the specification leaves a choice open, the model settles it as follows:

* Router writes are listed tick by tick, layers 1 to 4 within a tick and
  memories in ascending order within a layer. Each memory has one writer, so
  only the order within one memory is binding.
* A match engine with no stubs compares nothing. Its projections are not
  counted as dropped.
* A result whose tracklet entry has already been pushed out of the list starts
  a new entry.
* Two entries share a stub only in a layer that both have. A missing outer
  stub is written as index 0 in the candidate but is never compared.
* An invalid event keeps its BX and orbit marker in the output header. Valid
  flag, count and payload are zero.
* The model writes output frames with a latency stamp of 0.

``secded``, ``crc`` and ``line_code`` hold the extended Hamming code, the
CRC-8 with the transmit-side composition, and an 8b/10b encoder and decoder
with running disparity for the lane testbenches.

Default tables
--------------

``INVDR`` and ``BEND`` follow the specification. The window tables are set
from the residuals of 20,000 single tracks (seed 20261) run through the integer
seed and projection arithmetic. For each outer layer and stub bend we take the
99.5 % quantile of ``|dphi|`` and ``|dz|`` and add 4 LSB, and z is rounded up to
whole units of 8 kz. A bend that never occurs in the sample (-4 in set 0)
takes the window of the nearest bend that does. Set 1, for low momentum, uses
a sample down to 1.54 GeV (``|q/pT| <= 0.65``) and 25 % wider windows. The
quantile is taken per layer, and a triplet needs only one outer stub, so the
window loss on triplets is far below the 0.5 % each layer gives up.

The set 1 half of the bend table (``Config.bend_set1``, words 64 to 127) holds
the set 0 rule. ``bend.hex`` holds both halves, set 0 in words 0 to 63, as the
image addresses the table with ``{set, bend1, bend2}``. ``load_config``
refuses a bend file of another length and a window table whose phi half-width
exceeds 168 kphi in layer 3 or 152 kphi in layer 4, the limits of the match
stub memories (specification, Low-momentum window set).

.. list-table:: Default windows, phi half-width in kphi (z half-width in kz)
   :header-rows: 1

   * - Table
     - Bend -4
     - -3
     - -2
     - -1
     - 0
     - 1
     - 2
     - 3
   * - Layer 3, set 0 (z 56)
     - 25
     - 25
     - 24
     - 23
     - 23
     - 24
     - 25
     - 28
   * - Layer 4, set 0 (z 56)
     - 53
     - 53
     - 47
     - 38
     - 37
     - 39
     - 47
     - 56
   * - Layer 3, set 1 (z 72)
     - 39
     - 35
     - 29
     - 29
     - 29
     - 29
     - 33
     - 40
   * - Layer 4, set 1 (z 72)
     - 101
     - 88
     - 57
     - 47
     - 45
     - 48
     - 60
     - 104

The tables are written as 18-bit SECDED codewords, one per line in
``$readmemh`` format, to ``rtl/tables/bend.hex`` (64 entries),
``invdr.hex`` (256), ``window_l3.hex`` and ``window_l4.hex`` (16 each, address
``{set, bend}``).

Test vectors
------------

Every case is in its own directory under ``tests/cases``. It starts with an
event of BX 0, so the sequencer loads its phase on event 0, and it uses the
default registers and tables. The generator asserts each special condition
and records it under ``checks`` in ``case.json``.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Events
     - Content
   * - ``nominal``
     - 24
     - two tracks and pileup (mean 12) per event, so the pages wrap three times
   * - ``max_occupancy``
     - 6
     - events 1 and 3 hold 96 stubs from 24 tracks, each layer's 24 stubs in
       one seed bin and one match region. The seed engine takes 40 of 576
       pairs, and the match engines with 24 stubs complete one projection.
   * - ``page_overlap``
     - 10
     - in event 1 match engine (3, 2) has 8 stubs and 6 projections and
       works all 40 ticks, and event 5 routes stubs into the same region
   * - ``two_writers``
     - 5
     - in events 1 and 3, units 0 and 1 both write tracklet number 0 into
       match engine (3, 1) (and (4, 1) in event 3)
   * - ``full_tracklets``
     - 4
     - in events 1 and 2, seed engines 4 and 7 each make 40 tracklets from
       2 x 20 stubs, and units 2 and 3 read all 40
   * - ``lane_errors``
     - 8
     - a bad CRC, a cleared valid flag, a wrong lane field, a wrong BX, a
       cleared slot mask bit and a line code violation (flag 1), one per
       event, then two faults in one event
   * - ``rank_limits``
     - 4
     - event 1 has 24 tracks and overruns the ranking window, the 16-entry
       list and the twelve candidates. In event 2 five units each send four
       projections to match engine (4, 3), all matching its one stub, so four
       results are dropped.
   * - ``lane_loss``
     - 12
     - every event has a found track at the low edge of the slice whose
       layer 1 and 3 stubs sit on lanes 0 and 12, and one at the high edge
       whose layer 4 stub sits on lane 23 behind 21 other layer 4 stubs. The
       case carries the output without lane 0, 12 or 23 and without either
       side, and every event changes in each.
   * - ``window_40``
     - 7
     - events 1 to 5 fill one match engine to exactly 40 ticks (10 stubs and
       4 projections twice in a row in engine (4, 3), then 8 x 5, 20 x 2 and
       8 x 5), and the last projection's hit is in a sent candidate
   * - ``window_39``
     - 5
     - events 1 to 3 fill one engine to 39 ticks (13 stubs, 3 projections)
   * - ``window_41``
     - 5
     - events 1 to 3 hold one projection more than fits (10 x 5, 7 x 6 and
       21 x 2), which would need tick 41 or later and is dropped. The dropped
       projection would have found a stub. No engine can need exactly 41
       ticks, because it holds at most 24 stubs and 24 projections.

The ``nominal`` case also carries the output without the stubs of each side
(``frames_out_without_left.txt`` and ``frames_out_without_right.txt``). These
variants are the model run with the lanes cleared in LANE_EN, which the
router treats like a refused frame.

Vector format
~~~~~~~~~~~~~

All files are text, one record per line, with tokens separated by single
spaces. Lines starting with ``#`` are comments. Words are lower-case hex
without prefix, padded to their width (stub 9 digits, tracklet 18, projection
9, candidate 24, stub index 2, score 2, BX 3, slot mask 1). Event numbers,
lanes, engines, units, slots, addresses, tick numbers and counts are decimal.
Event n is the n-th event of the case, and a unit testbench uses page
``n mod 8`` (``n mod 4`` for projection stores and result buffers).

.. list-table:: Vector files
   :header-rows: 1

   * - File
     - Records
   * - ``case.json``
     - generator command, seed, events, first BX, registers, per-event
       counters and the checks of the special conditions
   * - ``frames_in.txt``
     - ``<event> <lane> <flags> <header bytes 1-5 and payload bytes 6-23>``
       for lanes 0 to 23 of each event. Flags 1 means the testbench must send
       the frame with a line code violation.
   * - ``frames_out.txt``
     - ``<event> <lane> <header and payload>`` for output lanes 0 to 7, with
       latency stamp and CRC byte 0
   * - ``router.vec``
     - ``event <n> <bx>``, then ``lane <lane> <usable> <slotmask> <stub0>
       .. <stub3>`` per lane, then ``write <kind> <id> <addr> <index> <stub>``
       per memory write. Kind is ``si`` or ``so`` (seed engine 0 to 11) or
       ``me`` (id ``8 (L - 3) + m``).
   * - ``seed.vec``
     - ``event <n>``, ``inner <k> <index> <stub>`` and ``outer <k> <index>
       <stub>`` in memory order, ``tracklet <k> <word>`` in write order,
       ``pairs <k> <taken> <dropped>`` for every engine
   * - ``proj.vec``
     - ``event <n>``, ``tracklet <k> <word>`` (input), then ``param <p> <t>
       <word>`` and ``proj <p> <layer> <region> <slot> <word>`` in tick order
       (parameter write, layer 3, layer 4), then ``dropped <p> <count>``
   * - ``match.vec``
     - ``event <n>``, ``stub <me> <index> <stub>``, ``proj <me> <p> <slot>
       <word>``, then ``result <me> <p> <t> <index> <score>`` in emission
       order, engine by engine
   * - ``rank.vec``
     - ``event <n>``, the results of every buffer in buffer order, ``param
       <p> <t> <word>`` for every tracklet they reference, ``cand <i> <word>``
       in output order and ``count <c>``

Window set 1 cases
~~~~~~~~~~~~~~~~~~

Five more cases select window set 1 and are written by their own generator,
``extender_model.set1_cases``. They hold the vector files above and a
``window_set.txt``, and ``set1_change`` also a ``tables.txt`` with the one
bend word that it loads. The router, seed and match benches drive the set of
every event from ``window_set.txt``, and the top-level testbench writes
CONTROL before the traffic and times each change in traffic from the router
start. The model tests check them as they check the other cases.

.. list-table:: Window set 1 cases
   :header-rows: 1

   * - Case
     - Events
     - Content
   * - ``set1_threshold``
     - 6
     - event 1 has two tracks of 1.6 GeV with pileup, the first at the largest
       radius difference (roff -16 and 19), both found in set 1 and neither in
       set 0. In event 2 a 1.5 GeV track is found and a 1.35 GeV track is lost
       to the cut. Event 3 holds four pairs at rinv 8191, 8192, -8191 and
       -8192 with stubs on their projections, and only the two inside the cut
       give candidates.
   * - ``set1_four_writes``
     - 4
     - in event 1 a layer 2 stub at phi 5464 goes into outer memories 2 to 5
       (3 to 5 in set 0) and makes a candidate with an inner stub of each bin.
       Layer 2 stubs at 7791 and 12698 lie just inside the set 1 range of
       outer memory 7 and stubs at 7790 and 12699 just outside. Each is paired
       with an inner stub at a bin edge (roff -64 against 63), so a margin one
       kphi too narrow or too wide loses or adds a candidate.
   * - ``set1_window_edge``
     - 4
     - two tracklets with ``rs = -32`` project into layer 4 region 4 at phi
       8195 and 10239. A bend 3 stub (window 104 kphi) lies across each
       region edge with roff -26 or 26, so the radius correction is 104 kphi.
       The residual is 104 in event 1, where both match, and 105 in event 2,
       where neither does.
   * - ``set1_max_occupancy``
     - 6
     - events 1 and 3 hold 96 stubs, and every layer 2 stub goes into outer
       memories 2 to 5 (96 writes). In event 1 24 straight tracks fill seed
       bin 3 and region 2, and the seed engine takes 40 of 576 pairs. In
       event 3 six layer 1 stubs sit in each of bins 2 to 5, so four seed
       engines each take 40 of 144 pairs.
   * - ``set1_change``
     - 24
     - three tracks above 1.6 GeV with pileup per event. CONTROL goes to 1
       for event 8 and back to 0 for event 16. Events 7, 8, 15 and 16 give
       other frames with the other set, so a change one event early or late
       shows. The set 1 bend word of bends (0, 0) is loaded with 0, which
       changes a set 1 event and would change a set 0 event if an engine read
       it there.

.. list-table:: Files of the set 1 cases
   :header-rows: 1

   * - File
     - Records
   * - ``case.json``
     - as above, with ``window_set`` in every ``per_event`` item, the set of
       event 0 in ``registers.CONTROL`` and ``registers.RINV_MAX_SET1``
   * - ``window_set.txt``
     - ``<event> <set>`` for every event, then a comment per CONTROL write
       naming the two events between whose set samples it must be executed
   * - ``tables.txt``
     - as in ``table_load``, ``1 40 000 001`` loads word 0x40 of the bend
       table (set 1, bends 0 and 0) with 0 before event 0

A testbench that takes them over must load RINV_MAX_SET1 and the set 1 bend
half as listed, write CONTROL before event 0 as ``registers.CONTROL`` says and
time each later CONTROL write by the rule of the specification. Every other
file is read as in the set 0 cases.

Regeneration
------------

One command rewrites the tables and every case from the repository root, and
a second one the set 1 cases:

.. code-block:: sh

   PYTHONPATH=model python3 -m extender_model.cases --out tests/cases
   PYTHONPATH=model python3 -m extender_model.set1_cases --out tests/cases

The tests check that the committed tables and cases equal a fresh run, replay
every ``frames_in.txt`` through the model against ``frames_out.txt``, and
cover formats, arithmetic against the true helix, SECDED, CRC-8, 8b/10b and
each truncation rule. ``test_lane_loss`` checks that a lane disabled in
LANE_EN and a lane whose frame carries a line code violation give the same
output, which is the model's output for an input lane lost in any way
(``interface.rst``, output when an input lane is lost). ``test_set1`` checks
the set 1 margin against the cut at every radius difference of the generator,
the bound of four writes, the match engine coverage from the committed window
tables, the set of each event and the set 1 cases. They need numpy and pytest
and take about 15 s:

.. code-block:: sh

   cd model && python3 -m pytest -q

We also decoded ``bend.hex`` and ``invdr.hex`` with the shared RTL SECDED
decoder in Icarus. Every entry decoded to the model's value without a flagged
error, and re-encoding gave the same codeword.

Study results
-------------

The study runs 10,000 events (seed 7, two processes, about 12 s on this
machine). The figures below come from the model of the commit that adds
window set 1 (7018e6e). For set 0 they equal those of ``study.json``
in ``runs/model``, which the model of a042ab4 made, so set 1 changed nothing
in set 0.

.. code-block:: sh

   PYTHONPATH=model python3 -m extender_model.study --events 10000 --seed 7 \
       --json runs/model/study.json
   PYTHONPATH=model python3 -m extender_model.study --events 10000 --seed 7 \
       --window-set 1 --qoverpt-max 0.625 --json runs/model/study_set1.json

Set 0 is run on tracks above 2 GeV (``|q/pT| <= 0.5``), and set 1 on tracks
above its threshold of 1.6 GeV (``|q/pT| <= 0.625``), both with two tracks and
pileup of mean 12 per layer.

.. list-table:: Triplet efficiency, isolated tracks, pileup mean 12
   :header-rows: 1

   * - pT (GeV)
     - Set 0 tracks
     - Set 0 efficiency
     - Set 1 tracks
     - Set 1 efficiency
   * - 1.6 to 2
     -
     -
     - 4,002
     - 0.9993 +- 0.0004
   * - 2 to 3
     - 6,774
     - 0.9994 +- 0.0003
     - 5,325
     - 0.9983 +- 0.0006
   * - 3 to 5
     - 5,330
     - 0.9996 +- 0.0003
     - 4,235
     - 0.9991 +- 0.0005
   * - 5 to 10
     - 3,918
     - 0.9995 +- 0.0004
     - 3,235
     - 0.9981 +- 0.0008
   * - above 10
     - 3,978
     - 1.0000
     - 3,203
     - 0.9994 +- 0.0004
   * - all
     - 20,000
     - 0.99960 +- 0.00014
     - 20,000
     - 0.99880 +- 0.00024

The target of 95 % is met in both sets with a wide margin. Set 0 lost 8
tracks: 4 to the 24-stub limit of a layer, 2 to duplicate removal, one to a
seed cut and one beyond the 40th pair. Set 1 lost 24: 15 beyond the 40th
pair, 4 to the z0 cut (tracks generated at ``|z0|`` close to 15 cm), 3 to the
24-stub limit and 2 to duplicate removal. None lost its layer 2 stub to the
outer margin.

.. list-table:: Truncation and sizing, 10,000 events, pileup mean 12
   :header-rows: 1

   * - Quantity
     - Limit
     - Set 0
     - Set 1
   * - pairs beyond the 40th (pairs in events)
     - 40
     - 148 in 23
     - 552 in 58
   * - largest pair count of a seed engine
     - 40
     - 60
     - 81
   * - tracklets beyond the 40th read
     - 40
     - 0
     - 0
   * - projections to a full store (projections in events)
     - 4
     - 10 in 5
     - 6 in 4
   * - projections beyond ``floor(40 / s)``, results beyond 16, results
       left after the ranking window, list overflow, candidates beyond 12
     -
     - 0
     - 0
   * - stubs per seed inner, seed outer, match page (largest)
     - 64
     - 8, 15, 12
     - 9, 16, 11
   * - stubs per seed outer page (mean)
     -
     - 3.32
     - 3.92
   * - layer 2 stubs written into 2, 3 and 4 outer memories
     - 4
     - 21,619, 118,563, 0
     - 14,751, 61,637, 63,859
   * - tracklets per seed engine, per projection unit (largest)
     - 40
     - 8, 12
     - 7, 8
   * - projections per unit and engine (largest)
     - 4
     - 7
     - 6
   * - projection units reaching one match engine, per event
     - 6
     - 4
     - 4
   * - results per match engine, ranking list (largest)
     - 16
     - 3, 3
     - 3, 4

The wider set 1 margin puts 18 % more stubs in each outer memory on average,
so the seed engines drop about four times as many pairs. This costs 15 tracks
in 20,000 (0.08 %), and it is the largest loss of set 1 at the nominal
pileup. Over the set 0 sample, each layer 3 engine was reached by 2 to 4 units
and each layer 4 engine by 3 to 5, and over the set 1 sample by 3 to 5 and 3
to 6 units. Every observed connection lies inside the
reach allowed by the geometry for ``|rinv| <= RINV_MAX`` (``geometric_reach``
in the study output, taken at RINV_MAX_SET1 in set 1), which is the set of
stores an engine needs.

Four more runs compare the sets on other samples (10,000 events, seed 7,
except the last with 2,000 events, seed 12):

.. list-table:: Other samples
   :header-rows: 1

   * - Sample and set
     - Options
     - Efficiency
   * - tracks above 1.6 GeV, set 0
     - ``--qoverpt-max 0.625``
     - 0.8830 +- 0.0023, and 0.420 of the 4,002 tracks from 1.6 to 2 GeV.
       Of the 2,340 lost tracks, 2,257 failed a seed cut (nearly all the rinv
       cut) and 62 lost their layer 2 stub to the outer margin.
   * - tracks above 2 GeV, set 1
     - ``--window-set 1``
     - 0.99935 +- 0.00018
   * - tracks above 1.33 GeV, set 1
     - ``--window-set 1 --qoverpt-max 0.75 --events 2000 --seed 12``
     - 0.703 of the 670 tracks from 1.33 to 1.6 GeV (199 lost to a seed
       cut), 1.000 of the 629 from 1.6 to 2 GeV

Set 1 therefore keeps the set 0 efficiency above 2 GeV, and below 1.6 GeV
its efficiency falls as the cut at 1.39 GeV is approached. The summaries are
``study_set0_low_momentum.json``, ``study_set1_above_2gev.json`` and
``study_set1_turn_on.json`` in ``runs/model``.

Known limits
~~~~~~~~~~~~

* The set 0 outer margin of 1366 kphi reaches rinv 6315 at the largest radius
  difference (443 kr), 25 below RINV_MAX. No track of the 10,000-event study
  was lost to it.
* At a pileup mean of 20 per layer the efficiency falls to 0.9458 +- 0.0016
  in set 0 and 0.9408 +- 0.0017 in set 1 (10,000 events, seed 7,
  ``--pileup 20``, ``study_set0_pileup20.json`` and
  ``study_set1_pileup20.json``). Most losses are stubs dropped upstream by the
  24-stub limit of a layer (978 and 955 tracks), which the image cannot
  recover. Pair truncation follows (97 and 211 tracks), with pairs dropped in
  857 and 1,548 events.
* The set 1 windows come from a sample down to 1.54 GeV, below the threshold,
  so they are a little wider than the threshold needs.
* Multiple scattering, material and inefficient modules are not generated,
  and tracks are isolated, so the fake rate in dense jets is not measured.
