11 Release 1.0
==============

Release runs
------------

The release bars were applied to the design of runs/10 (commit d228b4f; the later commits change documents
and one make dependency only, and the rebuilt top's DEF, netlist and layout are identical)::

  signoff run signoff/ddn_tile.toml --release
  SIGNOFF PASS ddn_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

  signoff run signoff/ddn_top.toml --release
  SIGNOFF PASS ddn_top: 31 passed; not applicable: frozen, rebuilt, faults

Both compared their figures with runs/signoff.csv (``record``, 15 and 16 items). The top's release leaves the
kit's extra DRC rules out, as over 10,000 cells; they ran on the same GDS in runs/10 and passed.

make signoff from a clean clone
-------------------------------

The first attempt, from a clone of commit 1299e6a with an empty build folder, stopped before the top's
placement::

  sha1sum: build/top/floorplan.sha1: No such file or directory
  make: *** [tools/top.mk:77: build/top/place.sha1] Error 1

The placement stamp hashed the floorplan stamp without depending on it, and ``make signoff`` reaches the top
through the hand-off views, in another order than ``make top-final``. The stamp now depends on the floorplan
(commit 1055adc). Rebuilt with the fix, the working build's top had a byte-identical DEF and netlist, and its
GDS differed only in the header's dates (KLayout's layout comparison found them equal).

From a fresh clone of commit 1055adc, with ``build`` an empty folder, ``make signoff`` ran every level from
RTL to GDS, the hand-off views, the clock, scan, four-state and floorplan checks, the model tests, the strict
antenna deck and its self-test, the sign-off of both levels and the hand-off SDC read-back::

  SIGNOFF PASS ddn_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS ddn_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS sdc read-back: 0 failures, limit 5 ps
  rc=0 wall=2553 s

The wall time was 42 minutes 33 seconds at four threads a tool, with the top's extra-rules drc running beside
it for the first 27 minutes. The synthesis, layout and sign-off figures equal those of runs/10, and the final DEFs of both levels are
identical to the working build's.

Not checked
-----------

As in runs/10: density and fill, and the three mutants that survive sign-off's mutant check.
