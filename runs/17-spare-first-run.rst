17 First spare runs of release 1.3
==================================

Spare clusters on release 1.1's routed tile and release 1.2's routed top (``make spare-final``, commits
526ff62 to 88260e1), built up on the rebuilt databases, and the first sign-off of each level. This record
gives what each step did and what was changed before the sign-off of runs/18.

Sites
-----

``scripts/spare/sites.py`` on the tile: one open rectangle, 30 sites on a grid of 6 by 5, 89.3 um from the
farthest cell for a reach of 90 um. On the top: 178 open rectangles, 441 candidates, 120 sites, 139.9 um
to the farthest cell for a reach of 140 um. A square grid over the top alone, at the pitch that reaches
140 um in open logic, left 1,029 cells farther than 140 um, most in the band between the tiles and the
SRAM columns and in the channels between SRAM pairs.

Placement
---------

Cells first set at their site for the legaliser spread a cluster over up to 141 um, because the tile's
exchange fence (an exclusive region of 170 x 170 um) refused them and the legaliser moved them out. The
stage now places each cell itself into the nearest free fill run, with runs split at fence edges, and a
cluster whose centre falls in the fence joins its group.

The first route of the tie nets, every other net held, stopped because the detailed router found no access
point for 160 of the spares' pins on the tile. Held wiring on Metal1 and Metal2 lay over the spares' pins. Runs free of that wiring along their whole length
(69% of the fill-run length) were too short for a flop; spares now stand where their tied pins alone are
clear of it, and the tie cells' outputs and the flops' ``CLK`` (a clock pin, missed at first: 49 pins
without access) count as tied pins. The tile then routed with 0 violations in 1.7 s, the top in 4.4 s.

On the top, clusters in the narrow channels moved up to 68 um from their sites, and 73 cells were farther
than 150 um from every cluster centre. The stage now checks the placed centres and adds a cluster beside the
first cell that is still too far, until none is: 9 clusters on the top, none on the tile.

Every start net's DEF text is unchanged after the route (15,831 nets on the tile, 31,916 on the top), and
the new nets are the 150 and 645 tie nets.

First sign-off
--------------

``signoff run signoff/ddn_tile_spare.toml``::

  FAIL  frozen       6 of 7 items passed, 61 s
        fail clock_tree: 60 changes: spare_217_173_sdfrbpq_1_0 (added), spare_217_173_sdfrbpq_1_1 (added), ...
  SIGNOFF FAIL ddn_tile_spare (not signed off): 28 passed; failed: frozen, record

The check counts every added register as a change of the clock tree. The spare flops' clocks are tied low,
and no tree cell or sink changed, so they are under the frozen table's ``except`` with that reason. The
figures of this run gave the goals: ``cells_added`` 630 (sign-off leaves out the two diodes of each
cluster), ``nets_rerouted`` 150, ``cells_moved`` and ``cells_removed`` 0. The rerun with ``--record``
passed, 29 checks.

``signoff run signoff/ddn_top_spare.toml --record`` passed, 31 checks, with ``cells_added`` 2,709 and
``nets_rerouted`` 645. But hold into the SRAM data inputs at the fast corner, the top's thinnest margin, lost
3.7 ps on the same path as in release 1.2::

  0.0559 -> 0.0522  strip[3].bank.cand_din[44]$_DFF_P_ -> strip[3].bank.cand_slot[1].sram.macro/A_DIN[44]

The data path was unchanged; the SRAM's clock arrived 3.6 ps later. The clock nets on its way carried more
capacitance (``clkbuf_4_4_0_clk`` 147.3 -> 149.7 fF, ``clkbuf_6_9_0_clk`` 77.7 -> 79.8 fF, the SRAM's clock
buffer 55.7 -> 56.6 fF): tie wires routed beside clock trunks, whose coupling the extraction adds to the
clock nets. A fence of 1 um around every clock wire on all layers left the global route congested and 8
violations that the detailed router did not clear. The stage now fences every clock wire above Metal1 by
0.5 um on its own layer, and keeps spare pins 0.74 um from clock wires; it routes both levels with 0
violations (its last count lists the held wires against the fences, which go before the database is
written).

.. list-table:: First runs against the start databases, sign-off, ns
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - before
     - first run
   * - tile setup, func slow
     - +0.3032
     - +0.3049
   * - tile hold, func fast
     - +0.0915
     - +0.0919
   * - tile clock skew
     - 0.1597
     - 0.1598
   * - top setup, func slow
     - +0.7618
     - +0.7618
   * - top hold, func fast (SRAM data)
     - +0.0559
     - +0.0522
   * - top clock skew (sign-off's, top registers only)
     - 0.6826
     - 0.6840

Not checked in these runs: the project's own spare, clock, scan and margin checks, which came with the
sign-off of runs/18.
