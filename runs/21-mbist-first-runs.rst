21 First layouts of the release 1.5 top
=======================================

The top laid out anew from synthesis with the memory test (``make mbist-final``, ``flow/mbist``), on
release 1.1's floorplan and the 1.3 tile's views. The flow was first run on the 1.4 netlist, which has
neither the test nor its ports, and then on the 1.5 synthesis. Figures are those of the flow's own timing
at global routing, setup at the slow corner and hold at the fast corner, one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 8 42 10 10 10 20

   * - run
     - change
     - overflow
     - setup
     - hold
     - decided
   * - dev
     - 1.4 netlist, spares placed before the tree at a reach of 150 um
     - 0
     - +0.29
     - +0.03
     - the tile diodes, added at global routing, stood 247 um from a cluster; the sites now take stand-ins for them
   * - r1
     - 1.5 netlist; comparators moved among their read registers after global placement, legalized later
     - 14
     - -0.24
     - +0.02
     - placement read -8.92 ns before legalization, so the move is legalized at once
   * - r2
     - staging groups at their channel's centre, notch channels opened
     - 11
     - -0.19
     - +0.02
     -
   * - r3, r4
     - the notch wrappers' read logic in a band of rows of their channel
     - 8, 9
     - -0.10, -0.09
     - -0.08, +0.05
     - the strip east of the notch column, full of bank 3's read data, still overflowed
   * - r5
     -
     -
     -
     -
     - legalization after the tree failed: new buffers joined their driver's fence, so repair cells now leave the fences before every legalization
   * - r6, r7
     - fences released for repair cells; one buffer per SRAM channel on each staging net
     - 45, 97
     - +0.10, -0.22
     - +0.06, +0.04
     - without the channel buffers, trees entered the channels from both ends and overflowed their mouths
   * - r8
     - notch bands in the west half of their channels
     - 1
     - -0.14
     - +0.02
     -
   * - r10
     - comparators held inside the channel that their macro faces
     - 1
     - +0.11
     - +0.04
     - kept; comparator gates on the far side of a macro had cost up to 2 ns
   * - r11, r12
     - controller moved up; placement density 0.45
     - 3, 4
     -
     -
     - both reverted
   * - r14
     - routed and finished
     - 3
     - +0.04
     - +0.03
     - legalization moved clusters up to 117 um, so the spares are fixed once placed
   * - r15
     - as r14 with fixed spares
     - 1
     - +0.04
     - -0.03
     - sign-off timing and layout groups passed (+0.998 ns setup, +0.062 ns hold)

Run r15 was built from a synthesis of an earlier state of the test's RTL, and sign-off's ``rtl`` check
failed on it::

  FAIL  rtl          5 of 6 items passed, 677 s
          fail registers: 2 of 5715 registers' next states differ from the RTL: mbist.done, mbist.fail

The layout stage had been rerun with the netlist in place instead of through ``make mbist-synth``. The
top was then rebuilt from a new synthesis by ``make mbist-final``, which is the database of runs/22.

Where the parts went
--------------------

The controller stands in a fence of 165 x 45 um in the gap between the two west columns, where the gap
meets the port band: the start request and the feeder's state arrive from below and the flags of both
columns from above. Each staging group stands at its column's mid-height, 60 um beyond the end of the
middle channel, in the gap (west and east) or in the corridor west of the notch column (notch), since the
strip east of that column is taken by bank 3's read data. Each staging net has one buffer in each SRAM
channel, placed mid-channel, and the hold padding of the SRAM inputs stands right after each staging
register, ahead of these buffers (34 registers, about 45 delay cells). The comparators are found as the
cone of each wrapper's fail flag and placed among their read registers inside the channel that the
macro faces: 95.5% of their cells are in the channel, 13 um from the nearest read register on average.

``make mbist-picture`` draws the placed and the routed top with these parts marked (controller green,
staging groups and their buffers yellow, comparators cyan, spares magenta); the routed one of runs/22 is
``doc/images/ddn_top_mbist.png``.

Global routing
--------------

The last runs left one router cell over by one track on Metal3, at a macro's pin edge, where the cell is
cut to a strip about 1.5 um wide with room for three Metal3 tracks, and the four pattern nets of the test
run along every macro's pin edge. Each change moved the cell elsewhere. The detailed router ends with 0
violations there, so the stage accepts an overflow of 1 (``MBIST_OVERFLOW_LIMIT`` in the make include)
where release 1.1's accepts none. This is a weaker gate than the 1.1 top's and is listed as open.
