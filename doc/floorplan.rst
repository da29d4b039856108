Floorplan
=========

The LFE5U-85F is a grid of 127 by 96 tiles. The lanes sit against their banks on
the left and right edges, the control copies along the top edge next to the SPI
pins in bank 1, and the engines fill the middle. The triplicated copies have
regions of their own, which nextpnr 0.11 does not yet honour (below), so the
full-size runs bind only the block RAMs and multipliers and place everything
else freely with the static placer, which pulls the logic between its lanes,
its blocks and the control trees.

Copy regions
------------

``flow/regions.py`` runs before placement (``--pre-place``). It constrains every
cell whose hierarchical name holds a path component ``copy_a``, ``copy_b`` or
``copy_c`` (the kept ``tmr_cell`` instances of ``tmr_reg``) to one of nine
rectangles. A copy inside a receive lane, recognised by an indexed instance such
as ``rx[7]`` or ``rx_lane[7]`` on its path, goes to the lane regions of its side.
Every other copy goes to the control regions.

.. list-table:: Regions, inclusive tile coordinates
   :header-rows: 1

   * - Region
     - X
     - Y
     - Tiles
   * - ``control_copy_a``
     - 34 to 49
     - 2 to 15
     - 224
   * - ``control_copy_b``
     - 55 to 70
     - 2 to 15
     - 224
   * - ``control_copy_c``
     - 76 to 91
     - 2 to 15
     - 224
   * - ``left_lanes_copy_a``
     - 2 to 5
     - 45 to 93
     - 196
   * - ``left_lanes_copy_b``
     - 7 to 10
     - 45 to 93
     - 196
   * - ``left_lanes_copy_c``
     - 12 to 15
     - 45 to 93
     - 196
   * - ``right_lanes_copy_a``
     - 121 to 124
     - 45 to 93
     - 196
   * - ``right_lanes_copy_b``
     - 116 to 119
     - 45 to 93
     - 196
   * - ``right_lanes_copy_c``
     - 111 to 114
     - 45 to 93
     - 196

The sizes follow from the state to be triplicated. A tile holds 8 LUT4 and 8
flip-flops, and a protected bit costs one flip-flop and one voter LUT per copy.
The control block is budgeted at 4,200 LUT4 in total, of which we expect at most
1,200 protected bits. A control region holds 1,792 flip-flops, so it is filled
to about two thirds. The lane alignment state is about 20 bits per lane, or 240
per side and copy, against 1,568 flip-flops per lane region. The lane regions
are narrow columns so that every lane reaches its three copies over the same
distance.

The control regions are 5 tiles apart, and the lane regions 1 tile apart. The
gaps keep two copies out of one tile, so a single upset of a routing or tile
configuration bit can reach at most one copy. A configuration upset is outside
the scope of the image and is repaired by reloading from slow control.

nextpnr 0.11 does not yet place the image with these regions. Its static
placer does not finish legalising, and its analytical placer cannot bring a
copy cell back into a region once the spreader has moved it away. The
full-size runs and the attempts to bind the copies before placement are in
``runs/pnr/record.md``.

Lanes and engines
-----------------

* Receive lanes 0 to 11 and transmit lanes 0 to 3 are placed beside bank 6 (Y 47
  to 93) on the left, lanes 12 to 23 and 4 to 7 beside bank 3 on the right. The
  gearing registers are in the IOLOGIC, and the alignment, decode and mailbox
  logic sits in the first 20 columns next to it.
* The control block sits at the top centre beside the SPI pins.
* Each of the 28 engines votes the three sequencer copies locally.

Block RAM and multipliers
-------------------------

The image uses 194 of the 208 DP16KD sites, so without constraints every block
RAM row fills from end to end and a unit's block RAMs land wherever a site is
left. On the netlist of commit 41c0911 the nets that touch a block RAM were 8%
of the nets and 38% of the placed wire length, with an average span of 25 tiles
against 3.4 for logic nets. The ranker, whose 28 block RAMs were spread along
the rows, had cells in 10 of the 13 ten-column strips of the device.

``flow/block_floorplan.py`` runs before placement and binds every DP16KD and
MULT18X18D. Each unit's blocks sit together, and the units follow the data flow
from the top of the device to the bottom. The logic is not constrained and the
placer pulls it around its blocks.

.. list-table:: Block rows, units from left to right
   :header-rows: 1

   * - Row (tile Y)
     - Contents
   * - MULT 10
     - seed engines 0, 2, 4, 6, 8, 10
   * - DP16KD 22
     - for p = 0 to 5: seed engine 2p, first tracklet memory of projection unit p
   * - MULT 34
     - for p = 0 to 5: seed engine 2p + 1, projection unit p
   * - DP16KD 46
     - for p = 0 to 5: seed engine 2p + 1, second tracklet memory of projection unit p
   * - MULT 58
     - match engines, regions 7 to 0, both layers of a region side by side
   * - DP16KD 70
     - layer 3 match engines for regions 7 to 4, the ranker's 16 result buffers,
       regions 3 to 0
   * - DP16KD 82
     - left transmit side, layer 4 match engines for regions 7 to 4, the ranker's
       12 parameter stores, regions 3 to 0, right transmit side

The match regions run from right to left because region r takes the projections
of the units near 5 - r (``UNIT_MASK`` in ``rtl/core/extender_core.sv``), so each
match engine sits below the projection units that feed it. The stub router is
left to the placer between the two lane groups. The script fails when a block
RAM or multiplier has no group or a row has too many, so a renamed instance
cannot fall out of the floorplan unnoticed. The copy regions of
``flow/regions.py`` and this floorplan are separate pre-place scripts, and
nextpnr takes one.

Checks
------

* ``flow/placement_check.py ROUTED_JSON`` reads the routed netlist, confirms that
  every copy cell lies inside its region, that each region group has three
  non-empty copies of equal size and that no two regions overlap. It fails when
  no copy cell is found, because then nothing was checked.
* ``flow/placement_picture.py ROUTED_JSON PNG`` draws the used tiles (copy a in
  red, b in green, c in blue, other logic in grey) with the region outlines, at
  4 pixels per tile (508 by 384 pixels, a few kB). With ``--units``, which
  ``make pnr`` uses, each tile takes the colour of the unit with most cells in
  it: seed engines orange, projection units magenta, match engines blue,
  ranker red, router cyan, receive lanes green, transmit sides and frame
  builder yellow, control violet.

A small design with three ``tmr_reg`` instances (``flow/regions_test``) places
48 cells in each of the nine regions, and the check passes. Placed without the
region script, the same design fails the check with 432 cells outside.
