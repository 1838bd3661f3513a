12 Top floorplan of release 1.1: candidates at global route
===========================================================

Release 1.0's die was set by stacking the 36 SRAMs in two columns of 18 in the west arm, while the arm
under the notch held only the buses of banks 2 and 3. The 1.1 floorplan moves six SRAMs of bank 3 into a
column under the notch and leaves fifteen in each west column, which splits banks 1 and 3 between two
places. The RTL (f3d913a) and the tile are those of 1.0. Every run below is the top's flow at four threads
from synthesis to global route, judged by the figures of ``flow/top/corridors.tcl`` and
``scripts/floorplan_metrics.tcl`` on the global route's parasitics.

Order of the work
-----------------

The first layout held each SRAM's 64 read registers at its output pins. The placer then spread each bank's
read logic, whose inputs now lay in five channels, and the global route overflowed at 117 gcell edges with
setup at -1.436 ns. A placement density limit of 20% over the channels spread that logic further, to
-31.8 ns at placement, and was dropped. With the read registers free (as in 1.0) the overflow was 44 and
setup -0.384 ns. With the registers free and one sg13g2_buf_8 held beside each output pin, so that no
string of small buffers carries read data (review finding G3), it was 22 and -0.491 ns. The drivers were
kept.

The count of nets at that route showed the channels of each bank's lowest pair at 82 to 98% of their
tracks, since the bank's read logic gathers there, while the upper channels, the spine and the register
band were at 17 to 44%. The channels were then sized one by one from the count.

The first routed layouts had 48 and 59 Metal1 shorts across 24 SRAMs. The drivers were placed before the
rows under the macros were cut, and a row that holds a cell is not cut, so its rail ran through every
macro at that height. The drivers now go in after the cut, and the layout routes with no violation.

Candidates
----------

All three use the same scripts. A keeps 1.0's corridors and 90 um channels. B narrows the spine from the
count and widens the busy channels. C also narrows the upper channels and the register band and widens
the east column's lowest channel further. The figures are at global route, setup at the slow corner and
hold into the SRAMs at the fast corner, with the placement's repair and the flow's own wire figures.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - A
     - B
     - C (kept)
   * - die W x H
     - 3193.92 x 2589.30 um
     - 3104.64 x 2627.10 um
     - 3104.64 x 2627.10 um
   * - bounding box
     - 8,270,019 um2
     - 8,156,200 um2
     - 8,156,200 um2
   * - channels west, bottom up
     - 90 each
     - 100, 110, 90, 90, 100, 90, 90
     - 100, 110, 90, 90, 100, 70, 70
   * - channels east
     - 90 each
     - 120, 120, 110, 90, 90, 90, 90
     - 140, 120, 110, 90, 90, 90, 70
   * - channels under the notch
     - 90 each
     - 90 each
     - 90, 90, 70
   * - spine, register band
     - 120.80 um, 27 rows
     - 61.28 um, 16 rows
     - 61.28 um, 12 rows
   * - overflow (gcell edges)
     - 22
     - 1
     - 0
   * - tightest area (of what detailed routing can fill)
     - (1972.8, 1051.2) um, 128%
     - (864.0, 1252.8) um, 118%
     - (1209.6, 1396.8) um, 118%
   * - worst setup, slow
     - -0.260 ns
     - -0.084 ns
     - +0.074 ns
   * - worst hold into an SRAM, fast
     - +0.060 ns
     - +0.022 ns
     - +0.109 ns
   * - total wire length (global route)
     - 6,419,722 um
     - 6,603,947 um
     - 6,566,705 um
   * - buffers
     - 8,310
     - 9,213
     - 9,912
   * - longest bank port register to tile pin, slow
     - 2.487 ns
     - 2.851 ns
     - 2.460 ns
   * - busiest channel
     - east pair 0, 96%
     - west pair 1, 88%
     - west pair 1, 82%

C was kept: it is the only candidate whose global route has no overflow and whose setup is met there, at
the same area as B. A's overflow lies at the east end of the east column's lowest channels, where bank 3's
three SRAMs and bank 2's read logic meet, and B's single edge in the gap, beside the east column's west edge.

C's corridor counts, the basis of the specification's tables (``build/top/5_1_grt.corridors.txt``)::

  west_strip       up   width   87.04 um, most nets   226 at y  1767.60, tracks    326, use  69.2 %
  column_gap       up   width  330.40 um, most nets   939 at y  1414.80, tracks   1239, use  75.8 %
  spine            up   width   47.20 um, most nets   102 at y  1854.00, tracks    177, use  57.6 %
  inner_corridor   up   width  258.72 um, most nets   746 at y   918.00, tracks    970, use  76.9 %
  east_strip       up   width   30.88 um, most nets   101 at y   975.60, tracks    116, use  87.2 %
  channel_7        side width  140.00 um, most nets   484 at x  2012.40, tracks    650, use  74.5 %
  channel_8        side width  120.00 um, most nets   434 at x  1825.20, tracks    557, use  77.9 %

Below 8.0 mm2
-------------

A version of C with a 50 um spine (3088.80 x 2589.30 um, 7,997,731 um2) and the east column's lowest
channel at 120 um routed globally with no overflow while the drivers still stopped the row cut. With the
drivers placed after the cut, its global route overflowed by one edge at the south-west corner of the notch
column, where the wires out of that column's channels turn down to the band, and by 11 once the east
strip was narrowed to 26 um to widen the inner corridor. A 60 um spine and a 140 um lowest channel in the
east column removed both, at the cost of 37.8 um of height after the die's rounding to five rows. 8.0 mm2
is not a target, and the attempt stopped there.

Routed
------

C routed with no violation and no antenna fault. The flow's own timing on its extraction, before sign-off:
setup +0.750 ns at the slow corner and hold +0.073 ns at the fast corner in ``func`` (1.0: +0.574 and
+0.035 ns). Sign-off's electrical check then failed on it (runs/13), and the tie cells and the diodes on the
nets between tiles were changed. The figures above are those of C before that change.
