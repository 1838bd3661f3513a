18 Sign-off of release 1.3
==========================

The spare levels of release 1.3 (layouts of commit 4885cae, configuration of commit a4544e4, the clock wire
fences of runs/17 in place), their own checks, and the runs of all five configurations.

Sign-off
--------

``signoff run signoff/ddn_tile_spare.toml --record`` and ``signoff run signoff/ddn_top_spare.toml --record``
passed (29 and 31 checks), then both with ``--release``::

  SIGNOFF PASS ddn_tile_spare: 30 passed; not applicable: macros, rebuilt, levels, faults
  SIGNOFF PASS ddn_top_spare: 32 passed; not applicable: rebuilt, faults
  PASS  frozen       9 of 9 items passed, 208 s
        note: clock_tree: frozen.except allows 258 changes
  PASS  goals        6 of 6 items passed, 0 s
  PASS  levels       1 of 1 items passed
        note: black boxes, not checked inside: ddn_tile (passed in build/signoff/ddn_tile_spare/report.json)

Goals of the tile and the top: ``cells_added`` 630 and 2,709, ``nets_rerouted`` 150 and 645,
``cells_removed`` and ``cells_moved`` 0, each at its bound. The frozen check allows the 60 and 258 spare flops
under ``except`` and finds no other change of ports, pins, pin order, outline, placement, clock tree or the
supply layers. Mutants of the top: survivors 18 and 25, as in release 1.2; ``eco-inside-check`` catches both.

The 1.3 top's drc with the kit's extra rules, which the whole run leaves out over 10,000 cells, in a run of
its own (``signoff run signoff/ddn_top_spare_drc.toml --only drc``)::

  PASS  drc          3 of 3 items passed, 1580 s

Margins
-------

``make spare-margins``, sign-off's per-clock reports and the project's clock and SRAM hold checks, before
(1.1 tile, 1.2 top) and after::

  figure                                     before            after     change    margin
  tile clk setup slow                         0.303            0.304    +0.3 ps  >= 0.303
  tile clk hold fast                          0.092            0.092    +0.0 ps  >= 0.092
  tile skew sign-off                          0.160            0.160    -0.0 ps  <= 0.160
  tile clk skew slow                          0.163            0.163    +0.0 ps
  tile exchange spread slow                   0.098            0.098    +0.0 ps
  top clk setup slow                          0.848            0.847    -0.2 ps  >= 0.848
    after: feeder.step$_DFF_PP0_ to config_sync.shadow[84]$_DFFE_PP0P_
  top hclk setup slow                         0.762            0.762    +0.0 ps  >= 0.762
  top clk hold fast                           0.056            0.056    -0.1 ps
  top clk skew slow                           0.695            0.695    +0.0 ps  <= 0.695
  top sram data hold fast                     0.056            0.056    +0.0 ps  >= 0.056
  top IR drop (%)                             0.354            0.354     +0.000
  top power (mW)                            178.391          178.434     +0.043
  PASS margins: 7 judged, 0 worse, 0 missing

A figure fails when it is worse by 1 ps or more than its stated margin or than its figure before. The top's
``clk`` setup path lost 0.2 ps (+0.8476 to +0.8474 ns in sign-off's report), and its hold into the SRAM data
inputs 0.1 ps (+0.0559 to +0.0558 ns); every other judged figure is unchanged or better. With the tile's
hold margin raised to 0.093 ns on the command line, the target fails, as it must.

Own checks
----------

- ``spare-check``: tile 30 complete clusters, 690 cells, 9,416.7 um2, the farthest functional cell 95.90 um
  from a cluster (limit 100); top 129 clusters, 2,967 cells, 40,492.0 um2, the farthest 147.23 um (limit
  150). ``spare-check-failing``: with ``spare_76_63`` taken out of the tile, the check fails on distance
  alone (``u_wmedian.g_block[8].block_q[2]`` 172.17 um from ``spare_76_173``).
- ``spare-clock-check``: tile 1.089 to 1.251 ns, skew 0.163 ns at slow, exchange registers within 0.098 ns;
  top with the tiles' flops 2.430 to 3.126 ns, skew 0.695 ns at slow; no figure moved by 1 ps against 1.1
  and 1.2.
- ``spare-scan-check``: 6 tile chains and 32 top chains shifted at their stitched lengths, with the 1.1
  tile's and 1.2 top's chain files (spares join no chain).
- ``spare-fourstate-check``: the four-state reset simulation on the 1.3 gate netlists of the top and the tile
  with the kit's models, no control output unknown after reset.
- ``spare-floorplan-check``: both levels pass; the tile's utilization of 62.6% in the final DEF is reported,
  not judged, and the 60 and 258 spare flops stand on no chain.
- ``spare-antenna-strict``: 0 markers on the 1.3 top's merged GDS (ratio limit 220).
- ``spare-handoff``: model accuracy of the 1.3 tile's views against flat timing of the 1.3 top 44.7, 16.5 and
  17.5 ps at slow, typical and fast (3,704 paths, limit 100 ps); the top's abstract read back.
- ``spare-handoff-sdc-check``: every level, mode and corner within 3.1 ps of sign-off; the spare flops'
  clock pins are the only unclocked registers.
- ``eco-inside-check``: 12 runs of the patched bench pass in 67 s; mutants 18 and 25, applied to a copy of
  the patched RTL, fail it.

Clean clone
-----------

``make signoff`` from a clean clone of commit b111148, with an empty build folder and HOME: rc=0 in 6,553 s
(109 minutes), every own check passing and::

  SIGNOFF PASS ddn_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS ddn_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  SIGNOFF PASS ddn_top_eco: 31 passed; not applicable: lock, rebuilt, faults
  SIGNOFF PASS ddn_tile_spare: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
  SIGNOFF PASS ddn_top_spare: 31 passed; not applicable: lock, rebuilt, faults
  PASS sdc read-back: 0 failures, limit 5 ps     (each of the three read-backs)
  PASS margins: 7 judged, 0 worse, 0 missing

``lock`` is not applicable outside the checkout. The final DEFs of all five levels and both spare lists are
byte-identical to those of the runs above. CI from a clean clone of commit 29e50f3 with an empty HOME: 20
passed, 0 failed in 716 s.

Not checked
-----------

Density and fill at either level. Routes from a spare to the design, which a later change makes. The spare
flops and gates are not simulated, since they drive nothing. The kit's extra rules on the 1.3 tile.
