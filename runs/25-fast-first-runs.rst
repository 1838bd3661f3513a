25 First full runs at 6.666 ns
==============================

Both levels run to GDS from the placements of runs/24 (``make fast-tile-final fast-top-final``). Slacks
are the flow's, at the slow corner for setup and the fast corner for hold, in ``func``.

Tile
----

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - stage
     - setup
     - hold
     - overflow
     - note
   * - clock tree, placement parasitics
     - +0.188
     - +0.103
     - n/a
     - 319 hold endpoints repaired
   * - global route
     - +0.130
     - +0.096
     - 0
     - 29 setup endpoints repaired
   * - final, extracted
     - +0.243
     - +0.096
     - 0
     - 0 violations, 0 antennas after detailed routing

Sign-off (``signoff run signoff/ddn_tile_150.toml --record``) gave SIGNOFF PASS with 28 checks, setup
+0.331 ns and hold +0.097 ns, 22.53 mW. The exchange output (``u_window.east_out[32]``, +0.243 ns in the
flow) stays the worst path, 1.5 ns after the mean clock arrival.

The tile's own clock check then failed: the 228 exchange registers were 0.304 ns apart at slow (limit
0.1 ns), and the window 1.125 to 1.448 ns::

  clock slow: 228 exchange registers within 0.304 ns
  clock slow: FAIL, exchange registers 0.304 ns apart, over 0.100 ns

They hang on three clock gates, and the tree builder balances gated branches coarsely. The east gate stood
at (418.6, 491.4) um, 80 um below the exchange region (at (447.4, 570.8) in release 1.1), and its 57
registers came 0.25 ns after the other two groups' leaves (1.440 to 1.448 against 1.144 to 1.215 ns). The
three gates now join the region (``flow/fast/tile_floorplan.tcl``). The rebuilt tile:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - corner
     - window
     - exchange group
     - release 1.3's window
   * - slow
     - 0.904 to 1.050 ns
     - 0.055 ns
     - 1.089 to 1.251 ns
   * - typical
     - 0.581 to 0.688 ns
     - 0.053 ns
     - 0.695 to 0.809 ns
   * - fast
     - 0.394 to 0.482 ns
     - 0.044 ns
     - 0.466 to 0.546 ns

Its final database has +0.253 / +0.090 ns in the flow, and sign-off gives SIGNOFF PASS with 28 checks,
setup +0.292 ns, hold +0.080 ns and 21.59 mW.

Top
---

Each trial below changed one thing and was judged at global routing.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 12 30

   * - trial
     - change
     - overflow
     - setup
     - outcome
   * - A
     - spares kept off the SRAMs' pin edges, flops at both ends of the tile chains
     - 5 cells
     - -0.565
     - routed as a trial: 0 violations, final +0.594 / +0.007; sign-off's equivalence failed on the tiles'
       scan inputs (runs/24)
   * - B
     - A with partial blockages at the channel mouths over the rows beside the macros
     - 16 cells
     - -0.595
     - wire demand up by 6%, the mouths themselves crowded; dropped
   * - C
     - flops at the chains' outputs alone, the staging trees' buffers moved off the columns' inner edges
     - 2 cells
     - -0.067
     - final +0.732 / +0.078, 0 violations; the final spare check failed on a port buffer 150.58 um from
       a cluster
   * - D
     - C with every signal port counted as a cell for the spare reach
     - 3 cells
     - -0.167
     - the H cell at (2001.6, 986.4) back; not routed
   * - E
     - D with the staging buffers also moved off the columns' outer edges
     - 5 cells
     - -0.303
     - dropped
   * - F
     - D with the move held to the columns' height (148 of 2,077 staging buffers moved)
     - 3 cells
     - -0.167
     - final +0.585 / +0.067, 0 violations, farthest cell 134.11 um from a spare cluster; sign-off PASS
       (+0.558 / +0.053 ns) on the tile with the late east gate
   * - F'
     - F on the rebuilt tile's views (201 staging buffers moved)
     - 4 cells
     - -0.545
     - taken: final +0.484 / +0.029, 0 violations, 0 antennas, farthest cell 137.13 um from a spare cluster
   * - G
     - F' with a partial blockage of 10% over 60 x 60 um beside the top corner of
       ``strip[0].bank.cand_slot[3]``
     - 6 cells
     - -0.375
     - the three cells at the corner cleared, six horizontal cells inside the channel's mouth instead
       (849.6, 1317.6 to 1396.8); dropped

The worst path at global route is a bank's level select into its window registers::

  strip[2].bank.port_level3$_DFF_P_/CLK   launch clock 3.813
  load_slew11245/X (sg13g2_buf_1)          0.956   into 0.175 pF
  rebuffer6459/X (sg13g2_buf_1)            0.961   into 0.214 pF
  strip[2].bank.win_depth[8]$_DFF_P_/D     capture clock 3.333, slack -0.565 (trial A)

Global-route parasitics read this class about 0.6 ns worse than extraction does, as in release 1.5 (+0.060
at global route, +0.661 final, at 7.5 ns), and it closes at +0.585 in trial F's final database.

The overflowed cells of trial A were three on Metal2 beside the west column's inner edge at y = 1,296 um
(usage 20 of 19, 19 of 18 and 13 of 12), one at the east end of the east column's lowest channel
(2001.6, 986.4) and one beside the east column at (1216.8, 1130.4). The Metal2 cells carry the read data
of ``strip[0].bank.cand_slot[3]``, bank 0's write data (``cand_din``) and feeder registers, and 14 buffers of
the staging trees stood within 60 um of the west column's edge there. The release 1.5 cell beside the notch
column's SRAM is gone with the spares off the pin edges. In trial F two cells remain at the west column's
edge, (892.8, 1296.0) 19 on 18 tracks and (928.8, 1296.0) 13 on 12, and one at (2001.6, 986.4). On the
rebuilt tile's views (F') the three cells beside the west column's edge come back, (885.6, 1296.0) 20 on 19
among them, with one in the gap at (1166.4, 1368.0). Thinning the logic at that corner (G) sent the same
wires through the channel's mouth. The plan allows routing from at most release 1.5's two such cells, so
the route stage's limit of four is a miss of that rule, listed in the README; detailed routing finishes all
four with no violation. Every trial shows the same demand: the read data of bank 0's fourth candidate SRAM
and its neighbour leave channel 1 at its east end and turn down the column, where bank 0's write data rise,
and the gap's width does not help the wires that hug the column's edge.

Spares
------

The clusters of release 1.5's placer that had a cell in a 10 um band in front of an SRAM's pin edge (56
of 171) are built again at their sites in the free runs outside the bands, and a cluster is added beside
every cell and port then beyond 135 um (21 added, ``flow/fast/top_detail_place.tcl``). Trial C's final miss
was a repair buffer at the core's west edge (``load_slew10114``, 150.58 um) that stood at no cell of the
placed design; counting the ports as cells covers such buffers. The placed design has 192 complete
clusters, and no spare stands in a band outside the notch wrappers' read fences.

Clock window of the top
-----------------------

On the first tile the top's clock window with the tiles' registers was 2.216 to 2.838 ns at slow (0.621
ns). On the rebuilt tile's views (F') the top's own register tree came about 0.3 ns earlier while the gated
branches behind the notch SRAMs' read clock gates did not, and the window is 0.805 ns against the
specification's 0.8::

  clock slow: clk insertion 1.880 to 2.685 ns, skew 0.805 ns
  clock slow: clk earliest strip[0].bank.cand_slot[0].sram.bist_fail$_DFFE_PP0P_/CLK, latest strip[3].bank.depth_slot[4].sram.dout[16]$_DFF_P_/CLK
  clock slow: FAIL, clk skew 0.805 ns over 0.800 ns

A delay cell at every clock leaf whose registers all lay more than 0.72 ns ahead of the latest, judged after
the clock tree on placement estimates, found no such leaf (the estimated window was 2.088 to 2.808 ns), and
the repair that followed moved the global route to five cells; it was dropped. The early end shows only
once extracted, so the fix left is a delay at the early leaves as an ECO on the routed database, which
this release does not carry. The miss stands in ``signoff/pending``.
