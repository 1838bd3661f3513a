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

CI
--

``.ci/run`` from a fresh clone of commit 41afe25 with an empty HOME: 15 passed, 0 failed in 666 s.
