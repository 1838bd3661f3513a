Runs
====

One row for each run that decided something. Slacks are in ns at the slow corner (setup) and the fast
corner (hold), in func mode, from the stage named. Area is the cell area without fill. A record of each
run stands beside this table.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 8 8 8 9 7 12 20

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - both
     - synthesis
     - +0.07
     - 0
     - n/a
     - n/a
     - n/a
     - 215,948 (tile)
     - `01-trial-synthesis.rst`_
   * - 02
     - ddn_tile
     - detailed placement
     - +0.721
     - 0
     - n/a
     - n/a
     - n/a
     - 270,757 (outline)
     - `02-tile-outline.rst`_
   * - 03
     - ddn_top
     - global placement
     - +0.204
     - 0
     - n/a
     - 3,808 gcells
     - n/a
     - 528,667
     - `03-top-channels.rst`_
   * - 04
     - ddn_tile
     - routed, GDS
     - +0.505
     - 0
     - +0.041
     - 0
     - 0
     - 282,428
     - `04-tile-route.rst`_
   * - 05
     - ddn_tile
     - whole sign-off
     - +0.487
     - 0
     - +0.034
     - 0
     - 0
     - 281,804
     - `05-tile-signoff-1.rst`_
   * - 06
     - ddn_tile
     - whole sign-off, PASS
     - +0.487
     - 0
     - +0.034
     - 0
     - 0
     - 281,804
     - `06-tile-signoff-pass.rst`_
   * - 07
     - ddn_top
     - whole sign-off
     - +0.001
     - 0
     - +0.008
     - 109 gcells
     - 0
     - 594,345
     - `07-top-signoff-1.rst`_
   * - 08
     - ddn_top
     - routed, sign-off slack
     - +0.742
     - 0
     - +0.046
     - 0
     - 0
     - 607,820
     - `08-overflow-rc-exchange.rst`_
   * - 09
     - both
     - whole sign-off, PASS
     - +0.303 / +0.742
     - 0
     - +0.092 / +0.046
     - 0
     - 0
     - 283,580 / 607,820
     - `09-signoff-both-levels.rst`_
   * - 10
     - both
     - whole sign-off and release, PASS
     - +0.303 / +0.474
     - 0
     - +0.092 / +0.058
     - 0
     - 0
     - 283,580 / 614,130
     - `10-closure-handoff.rst`_
   * - 11
     - both
     - release runs, make signoff from a clean clone
     - +0.303 / +0.474
     - 0
     - +0.092 / +0.058
     - 0
     - 0
     - 283,580 / 614,130
     - `11-release-1.0.rst`_
   * - 12 A
     - ddn_top
     - global route, 1.0's corridors
     - -0.260
     - n/a
     - +0.060
     - 22
     - n/a
     - 589,566
     - `12-floorplan-candidates.rst`_
   * - 12 B
     - ddn_top
     - global route, corridors from counts
     - -0.084
     - n/a
     - +0.022
     - 1
     - n/a
     - 602,648
     - `12-floorplan-candidates.rst`_
   * - 12 C
     - ddn_top
     - global route, kept; routed
     - +0.074
     - n/a
     - +0.109
     - 0
     - 0
     - 605,601
     - `12-floorplan-candidates.rst`_
   * - 13
     - ddn_top
     - whole sign-off, electrical failed
     - +0.658
     - 0
     - +0.067
     - 0
     - 0
     - 605,612
     - `13-signoff-1.1.rst`_
   * - 13
     - both
     - whole sign-off, PASS
     - +0.303 / +0.977
     - 0
     - +0.092 / +0.056
     - 0
     - 0
     - 283,580 / 602,775
     - `13-signoff-1.1.rst`_
   * - 14
     - both
     - release runs, make signoff from a clean clone
     - +0.303 / +0.977
     - 0
     - +0.092 / +0.056
     - 0
     - 0
     - 283,580 / 602,775
     - `14-release-1.1.rst`_
   * - 15
     - ddn_top 1.2
     - ECO routed, its own timing report
     - +0.736
     - 0
     - +0.056
     - incremental
     - 0
     - 607,497
     - `15-eco-first-run.rst`_
   * - 16
     - ddn_top 1.2
     - whole sign-off, PASS; releases of all three
     - +0.762
     - 0
     - +0.056
     - 0
     - 0
     - 607,497
     - `16-signoff-1.2.rst`_
   * - 17
     - tile and top 1.3
     - spare clusters placed, tie nets routed; first sign-off, tile FAIL (frozen), top PASS with SRAM hold -3.7 ps
     - +0.305 / +0.762
     - 0
     - +0.092 / +0.052
     - tie nets only
     - 0
     - 292,993 / 647,989
     - `17-spare-first-run.rst`_
   * - 18
     - tile and top 1.3
     - whole sign-off, PASS; releases of both; own checks and margins
     - +0.304 / +0.762
     - 0
     - +0.092 / +0.056
     - 0
     - 0
     - 292,993 / 647,989
     - `18-signoff-1.3.rst`_
   * - 19
     - top 1.4
     - patch bound to spares, changed nets routed; first sign-off FAIL (frozen leaf buffers, the rebuilt tile GDS unsigned)
     - +0.488
     - 0
     - +0.056
     - 69 changed nets only
     - 0
     - 647,989
     - `19-metal-first-run.rst`_
   * - 20
     - top 1.4
     - whole sign-off, PASS; release; own checks, margins and masks
     - +0.488
     - 0
     - +0.056
     - 0
     - 0
     - 647,989
     - `20-signoff-1.4.rst`_
   * - 21
     - top 1.5
     - new layout from synthesis with the memory test, placement and global-route trials; timing and layout groups PASS, ``rtl`` FAIL on an older netlist
     - +0.998
     - 0
     - +0.062
     - 1 cell, 1 track
     - 0
     - 753,156
     - `21-mbist-first-runs.rst`_
   * - 22
     - top 1.5
     - 1.1 pins kept; whole sign-off, PASS; own checks, read-back FAIL by 0.045 ps
     - +0.674
     - 0
     - +0.045
     - 2 cells, 1 track
     - 0
     - 750,810
     - `22-signoff-1.5.rst`_
   * - 23
     - all, 1.5 top
     - hand-off SDC written by sign-off's timer, read-backs 0.0 ps; make signoff from a clean clone, PASS; two global-route trials
     - +0.674
     - 0
     - +0.045
     - 2 cells, 1 track
     - 0
     - 750,810
     - `23-release-1.5.rst`_
   * - 24
     - both, 1.6
     - trial synthesis and first placement at 6.666 ns
     - -0.612 / +0.592 (top / tile)
     - n/a
     - n/a
     - n/a
     - n/a
     - 217,216 (tile, synthesis)
     - `24-fast-trial.rst`_
   * - 25
     - both, 1.6
     - first full runs, global-route trials A to G, the tile's exchange gates
     - +0.484 / +0.253 (flow)
     - 0
     - +0.029 / +0.090
     - 4 cells, 1 track
     - 0
     - 770,135 / 294,880
     - `25-fast-first-runs.rst`_
   * - 26
     - all, 1.6 levels
     - clock ECO on the routed top, sign-off of both 1.6 levels, make signoff from a clean clone
     - +0.200 / +0.292
     - 0
     - +0.037 / +0.080
     - 4 cells, 1 track
     - 0
     - 770,149 / 294,880
     - `26-release-1.6.rst`_
   * - 27
     - 1.5 and 1.6 tops
     - crossing mends, both tops laid out anew, clock ECO on the 1.5 top, sign-off of both
     - +0.881 / +0.623
     - 0
     - +0.043 / +0.066
     - 16 / 1 cells, 1 track
     - 0
     - 760,709 / 777,342
     - `27-crossing-mends.rst`_

.. _01-trial-synthesis.rst: 01-trial-synthesis.rst
.. _02-tile-outline.rst: 02-tile-outline.rst
.. _03-top-channels.rst: 03-top-channels.rst
.. _04-tile-route.rst: 04-tile-route.rst
.. _05-tile-signoff-1.rst: 05-tile-signoff-1.rst
.. _06-tile-signoff-pass.rst: 06-tile-signoff-pass.rst
.. _07-top-signoff-1.rst: 07-top-signoff-1.rst
.. _08-overflow-rc-exchange.rst: 08-overflow-rc-exchange.rst
.. _09-signoff-both-levels.rst: 09-signoff-both-levels.rst
.. _10-closure-handoff.rst: 10-closure-handoff.rst
.. _11-release-1.0.rst: 11-release-1.0.rst
.. _12-floorplan-candidates.rst: 12-floorplan-candidates.rst
.. _13-signoff-1.1.rst: 13-signoff-1.1.rst
.. _14-release-1.1.rst: 14-release-1.1.rst
.. _15-eco-first-run.rst: 15-eco-first-run.rst
.. _16-signoff-1.2.rst: 16-signoff-1.2.rst
.. _17-spare-first-run.rst: 17-spare-first-run.rst
.. _18-signoff-1.3.rst: 18-signoff-1.3.rst
.. _19-metal-first-run.rst: 19-metal-first-run.rst
.. _20-signoff-1.4.rst: 20-signoff-1.4.rst
.. _21-mbist-first-runs.rst: 21-mbist-first-runs.rst
.. _22-signoff-1.5.rst: 22-signoff-1.5.rst
.. _23-release-1.5.rst: 23-release-1.5.rst
.. _24-fast-trial.rst: 24-fast-trial.rst
.. _25-fast-first-runs.rst: 25-fast-first-runs.rst
.. _26-release-1.6.rst: 26-release-1.6.rst
.. _27-crossing-mends.rst: 27-crossing-mends.rst
