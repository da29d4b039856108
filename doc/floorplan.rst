Floorplan
=========

The LFE5U-85F is a grid of 127 by 96 tiles. The lanes sit against their banks on
the left and right edges, the control copies along the top edge next to the SPI
pins in bank 1, and the engines fill the middle. Only the triplicated copies are
constrained. Everything else is placed freely by the static placer, which pulls
it between its lanes and the control trees.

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
* The stub router sits in the middle of the lower half, between the two lane
  groups, so both mailbox crossings have the same length.
* The seed engines take layers 1 and 2 (left lanes) and are expected in the left
  half, the match engines take layers 3 and 4 (right lanes) and the right half.
  The projection units sit between them.
* The ranker and frame builder sit near the bottom centre, because the frame
  builder writes the page EBRs and CRC words of the transmit lanes on both
  sides.
* Each of the 28 engines votes the three sequencer copies locally. The three
  distribution trees start in the three control regions at the top and run down
  through the middle, so they stay apart until the engine that votes them.

We do not constrain the engines. If the full design misses 80 MHz on the voted
enables, a region per engine group is the next step, and this note will carry
its coordinates.

Checks
------

* ``flow/placement_check.py ROUTED_JSON`` reads the routed netlist, confirms that
  every copy cell lies inside its region, that each region group has three
  non-empty copies of equal size and that no two regions overlap. It fails when
  no copy cell is found, because then nothing was checked.
* ``flow/placement_picture.py ROUTED_JSON PNG`` draws the used tiles (copy a in
  red, b in green, c in blue, other logic in grey) with the region outlines, at
  4 pixels per tile (508 by 384 pixels, a few kB).

A small design with three ``tmr_reg`` instances (``flow/regions_test``) places
48 cells in each of the nine regions, and the check passes. Placed without the
region script, the same design fails the check with 432 cells outside.
