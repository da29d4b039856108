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
     - projection to a full store (per outer layer)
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
of the eight truncation counters. The specification does not list which items
the TRUNCATIONS register counts, so this sum is our reading, and the control
unit must count the same items.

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

Regeneration
------------

One command rewrites the tables and every case from the repository root:

.. code-block:: sh

   PYTHONPATH=model python3 -m extender_model.cases --out tests/cases

The tests check that the committed tables and cases equal a fresh run, replay
every ``frames_in.txt`` through the model against ``frames_out.txt``, and
cover formats, arithmetic against the true helix, SECDED, CRC-8, 8b/10b and
each truncation rule. ``test_lane_loss`` checks that a lane disabled in
LANE_EN and a lane whose frame carries a line code violation give the same
output, which is the model's output for an input lane lost in any way
(``interface.rst``, output when an input lane is lost). They need numpy and
pytest and take about 15 s:

.. code-block:: sh

   cd model && python3 -m pytest -q

We also decoded ``bend.hex`` and ``invdr.hex`` with the shared RTL SECDED
decoder in Icarus. Every entry decoded to the model's value without a flagged
error, and re-encoding gave the same codeword.

Study results
-------------

The study runs 10,000 events (seed 7, two processes, about 45 s):

.. code-block:: sh

   PYTHONPATH=model python3 -m extender_model.study --events 10000 --seed 7 \
       --json runs/model/study.json

.. list-table:: Triplet efficiency, isolated tracks, pileup mean 12
   :header-rows: 1

   * - pT (GeV)
     - Tracks
     - Efficiency
   * - 2 to 3
     - 6,774
     - 0.9990 +- 0.0004
   * - 3 to 5
     - 5,330
     - 0.9996 +- 0.0003
   * - 5 to 10
     - 3,918
     - 0.9995 +- 0.0004
   * - above 10
     - 3,978
     - 1.0000
   * - all
     - 20,000
     - 0.99945 +- 0.00017

The target of 95 % is met with a wide margin. Of the 11 lost tracks, 4 lost a
stub to the 24-stub limit of a layer, 3 had their layer 2 stub outside the
seed engine's outer margin, 2 were removed as duplicates, one failed a seed
cut and one was beyond the 40th pair.

.. list-table:: Sizing, maximum seen in 10,000 events
   :header-rows: 1

   * - Quantity
     - Limit
     - Maximum
     - Truncated
   * - stubs per seed inner, seed outer, match page
     - 64
     - 8, 13, 12
     - never
   * - projection units reaching one match engine, per event
     - 6
     - 4
     -
   * - projections per unit and engine, per event
     - 4
     - 7
     - 10 projections in 5 events
   * - tracklets per seed engine, per projection unit
     - 40
     - 8, 12
     - never
   * - pairs per seed engine
     - 40
     - 56
     - 85 pairs in 15 events
   * - results per match engine, per event
     - 16
     - 3
     - never
   * - ranking list
     - 16
     - 3
     - never

Over the sample, each layer 3 engine was reached by 2 to 4 units and each
layer 4 engine by 3 to 5. Every observed connection lies inside the reach
allowed by the geometry for ``|rinv| <= RINV_MAX`` (``geometric_reach`` in the
study output), which is the set of stores an engine needs.

Known limits
~~~~~~~~~~~~

* The outer margin of 1200 kphi does not cover ``(r2 - r1) rinv / 2`` at
  ``RINV_MAX = 6340``, which is 1263 kphi at the nominal radii and 1371 kphi
  with the largest stagger. Above 2 GeV this loses 0.015 % of tracks. With
  window set 1, ``RINV_MAX = 8191`` and tracks down to 1.54 GeV, it loses 10 %
  of the tracks below 2 GeV, so the low-momentum set is limited by the margin
  and not by the windows (2,000 events, seed 12:
  0.899 with set 1 against 0.889 with set 0 below 2 GeV).
* At a pileup mean of 20 per layer the efficiency falls to 0.944 +- 0.004
  (2,000 events, seed 11). 208 of the 224 losses are stubs dropped upstream
  by the 24-stub limit of a layer, which the image cannot recover.
