14 Release 1.1
==============

Release runs
------------

The release bars were applied to the design of runs/13 (commit 608464d; the later commits change the hand-off
scripts and documents only, and the clean-clone build below gave the same DEFs and netlists)::

  signoff run signoff/ddn_tile.toml --release
  PASS  record       15 of 15 items passed
  SIGNOFF PASS ddn_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

  signoff run signoff/ddn_top.toml --release
  PASS  record       16 of 16 items passed
  SIGNOFF PASS ddn_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's release leaves the kit's extra DRC rules out, as over 10,000 cells; they ran on the same GDS in
runs/13 and passed.

make signoff from a clean clone
-------------------------------

From a fresh clone of commit f0fdbff in a folder of its own, with ``build`` an empty folder and an empty HOME,
``make signoff`` ran every level from RTL to GDS, the hand-off views, the clock, scan, four-state and
floorplan checks, the model tests, the strict antenna deck and its self-test, the sign-off of both levels and
the hand-off SDC read-back::

  antenna: 0 markers (none); 0 within ratio 220, 0 failing
  SIGNOFF PASS ddn_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS ddn_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  PASS sdc read-back: 0 failures, limit 5 ps
  rc=0 wall=2389 s

The clone's final DEFs and netlists of both levels are byte-identical to those that runs/13 signed off. The
``lock`` check had nothing to compare there, since the clone stood outside the project's own checkout, and it
passed in the working copy's runs. A first clone of commit dcf5f6f was stopped before its top sign-off, once
the hand-off read-back had been seen to fail in the working copy (runs/13).

Release 1.0 against 1.1
-----------------------

Both columns are the routed top at sign-off (runs/10 and runs/13) or, where marked, the figures of
``make top-metrics`` on the same database with the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0
     - 1.1
   * - die W x H, bounding box
     - 3193.92 x 2967.30 um, 9,477,319 um2
     - 3104.64 x 2627.10 um, 8,156,200 um2
   * - the L alone
     - 8,213,677 um2
     - 7,068,706 um2
   * - top cell area, without fill (sign-off)
     - 614,133 um2
     - 602,775 um2
   * - top cells: logic, buffers, inverters, ties, diodes (metrics)
     - 12,923, 10,592, 5,296, 7,359, 1,699
     - 12,877, 9,288, 4,934, 1,456, 1,361
   * - their area in um2 (metrics)
     - 406,407, 104,829, 40,240, 53,409, 9,248
     - 407,855, 138,110, 38,834, 10,567, 7,408
   * - total wire length (sign-off)
     - 5,958,620 um
     - 5,548,700 um
   * - worst setup slow / hold fast
     - +0.474 / +0.058 ns
     - +0.977 / +0.056 ns
   * - longest bank port register to tile pin, slow (metrics)
     - 2.51 ns
     - 1.95 ns
   * - worst SRAM read path slack, slow, and read data slew (metrics)
     - +0.59 ns, 0.93 ns
     - +1.69 ns, 0.33 ns
   * - top clock insertion and skew, slow
     - 2.80 to 3.41 ns, 0.61 ns
     - 2.43 to 3.13 ns, 0.70 ns
   * - power on the workload
     - 178.4 mW
     - 178.0 mW

CI
--

``.ci/run`` from a fresh clone of commit 41afe25 with an empty HOME: 15 passed, 0 failed in 666 s. Again on commit
d576395, after the pitch computation in the top geometry was shared: 15 passed, 0 failed in 668 s.
