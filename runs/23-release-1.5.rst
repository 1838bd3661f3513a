23 Release 1.5: hand-off constraints and make signoff
=====================================================

The constraint read-back of the 1.5 hand-off, which missed its 5 ps limit in runs/22, and ``make signoff``
from a clean clone of commit 9b46b77. The layouts are those of runs/22; no RTL, constraint or layout script
changed.

Reference registers of the hand-off constraints
-----------------------------------------------

The hand-off constraints are the locked SDC run in a timer with one corner loaded and written out, so that
each port budget stands against the register nearest that corner's mean clock arrival. On the 1.5 top the
register that the written constraints named differed from sign-off's at every corner (``effective.sdc`` of
sign-off's timing against the hand-off file):

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - corner
     - sign-off
     - hand-off, written by OpenSTA's own build (``sta``)
   * - slow
     - ``strip[1].bank.cand_slot[3].sram.dout[45]``
     - ``strip[0].bank.cand_addr[9]``
   * - typical
     - ``strip[1].bank.cand_slot[0].sram.dout[7]``
     - ``strip[0].bank.depth_slot[2].sram.dout[55]``
   * - fast
     - ``strip[2].bank.depth_men[1]``
     - ``strip[1].bank.cand_slot[0].sram.dout[36]``

The ``hclk`` references agreed. Three sessions at the slow corner separated the causes:

- ``sta`` on the hand-off netlist with sign-off's own slow parasitics picked ``strip[0].bank.cand_addr[9]``
  again, so the parasitics were not the cause.
- OpenROAD, with sign-off's database and parasitics, picked ``strip[1].bank.cand_slot[3].sram.dout[45]``.
- OpenROAD with the routed DEF, the kit's LEFs and the hand-off's own parasitics picked sign-off's register
  at all three corners.

The two timer builds rank the registers nearest the corner's mean differently.
A fourth session, which linked the tiles' netlists and parasitics into the top so that the mean counted
their registers too, picked registers inside a tile at the typical and fast corners, which the top's
constraints cannot name and sign-off does not count (it times the tile by its Liberty view); it was
dropped, as was runs/22's session with all three corners loaded (10.2 ps).

The constraints of every level are now written by OpenROAD from the routed DEF (``tools/handoff.mk``). The
written files differ from OpenSTA's only in the ``-reference_pin`` of the ``clk`` budgets: the 865 lines of
the 1.5 top's slow functional file are otherwise identical. The read-back stays in OpenSTA, a session a
mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - hand-off
     - largest difference from sign-off, setup and hold, every mode and corner
     - before
   * - 1.1 tile and top (``handoff-sdc-check``)
     - 0.0 ps
     - passed (limit 5 ps)
   * - 1.2 top (``eco-handoff-sdc-check``)
     - 0.0 ps
     - passed (limit 5 ps)
   * - 1.3 tile and top (``spare-handoff-sdc-check``)
     - 0.0 ps
     - passed (limit 5 ps)
   * - 1.4 tile and top (``metal-handoff-sdc-check``)
     - 0.0 ps
     - passed (limit 5 ps)
   * - 1.5 tile and top (``mbist-handoff-sdc-check``)
     - 0.0 ps
     - 5.045 ps at slow setup (FAIL)

The 1.5 top's row::

  ddn_top   func   slow       0.6743     0.6743     -0.0     0.1308     0.1308     +0.0  clean
  PASS sdc read-back: 0 failures, limit 5 ps

``mbist_handoff_sdc`` left ``signoff/pending``, which is empty again. The model accuracy of the 1.5
hand-off is unchanged (43.9 ps at slow), since both of its views take the same reference registers.
``spare-margins`` (7 judged, 0 worse) and ``metal-margins`` (4 judged, 0 worse) pass on the new files.

Four-state bench
----------------

Release 1.5 had a copy of the four-state bench with the test ports added, and held ``scan_en`` low during
reset where release 1.1's bench drove it at random: a shift during reset loads the chain's reset values into
flops that have no reset of their own and hides them from the check. One bench now serves every release,
with ``DDN_MBIST`` defined for the 1.5 top, and holds ``scan_en`` low in all:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - ``fourstate-check`` (1.1 RTL)
     - PASS, 25,342 clock edges checked
   * - ``eco-fourstate-check``, ``spare-fourstate-check``, ``metal-fourstate-check``
     - PASS, 25,342 clock edges checked each
   * - ``mbist-fourstate-check`` (1.5 netlists, ``DDN_MBIST``)
     - PASS, 38,838 clock edges checked, 2 memory tests passed
   * - the RTL with ``STATUS.ERROR``'s reset taken out
     - FAIL at 100.5 ns, ``irq`` unknown (as the script's usage gives)

CI and make signoff
-------------------

CI from a clean clone with an empty HOME: 29 passed, 0 failed, in 883 s on commit 9b46b77 and in 825 s on
commit 742b241.

``make signoff`` from a clean clone of commit 9b46b77 with an empty build folder and HOME: status 0 in
10,536 s (176 minutes). It rebuilt every level of releases 1.1 to 1.5 from RTL to GDS, ran the project's own
checks, signed off all seven configurations, read back the five hand-offs' constraints, ran both margins
checks and the power and drop of the 1.5 top on a memory test's activity. The seven final DEFs are
byte-identical to those of the working build that runs/22 signed off. Sign-off's results (lock N/A outside
the checkout)::

  SIGNOFF PASS ddn_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS ddn_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  SIGNOFF PASS ddn_top_eco: 31 passed; not applicable: lock, rebuilt, faults
  SIGNOFF PASS ddn_tile_spare: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
  SIGNOFF PASS ddn_top_spare: 31 passed; not applicable: lock, rebuilt, faults
  SIGNOFF PASS ddn_top_metal: 31 passed; not applicable: lock, rebuilt, faults
  SIGNOFF PASS ddn_top_mbist: 30 passed; not applicable: lock, frozen, rebuilt, faults   (--release, record 19 of 19)

The project's checks that follow them::

  PASS sdc read-back: 0 failures, limit 5 ps          (each of the five hand-offs)
  PASS margins: 7 judged, 0 worse, 0 missing          (spare-margins)
  PASS margins: 4 judged, 0 worse, 0 missing, 10 steady, 432 through changed nets, 0 not positive   (metal-margins)
  PASS  power        4 of 4 items passed               (memory test window, 329.97 mW)
  PASS  ir           2 of 2 items passed

This closes the review's N2.

Global-route overflow
---------------------

The 1.5 top's global route leaves two router cells one track over on Metal2, which the route stage accepts
(release 1.1's top routes from none); detailed routing ends with 0 violations. The router's report names
them:

- (2304.0, 1195.2) to (2311.2, 1202.4) um, 6 wires for 5 tracks, at the pin edge of
  ``strip[3].bank.depth_slot[1]``'s SRAM in the notch column: a spare cluster (``spare_2334_1236``) stands in
  the row beside the macro's read drivers, and the macro's pins leave few Metal2 tracks in that cell;
- (928.8, 1296.0) to (936.0, 1303.2) um, 13 wires for 12 tracks, in the west column gap just below the pin
  edge of ``strip[0].bank.cand_slot[3]``'s SRAM, at the height where the gap carries its most vertical nets
  (1,011 on 1,239 tracks at y 1299.6) and near the west staging group.

Two layouts from the same synthesis, each in a folder of its own, kept the spare clusters out of a band along every
SRAM's pin edge:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - band
     - setup at global route, func slow
     - router cells over
   * - none (runs/22)
     - +0.060 ns
     - 2, as above
   * - 15 um
     - -0.427 ns
     - 1: (885.6, 1296.0) um, 20 for 19
   * - 8 um
     - -0.248 ns
     - 2: (892.8, 1296.0) and (928.8, 1296.0) um

The band cleared the notch cell in both, but not the west column gap, and the moved spares changed the
repair enough that a path of ``strip[2].bank`` (``win_depth[4]``) crossed 185 um through an ``inv_1`` driving
0.23 pF. Neither was taken; the layout of runs/22 stands, and the west gap's crossing stays open.

