20 Sign-off of release 1.4
==========================

The metal-only top of release 1.4 (layout of commit d0df845, configuration of commit 7235e8e), its own
checks, and the runs of all six configurations.

Sign-off
--------

``signoff run signoff/ddn_tile_spare.toml`` on the rebuilt 1.3 tile (runs/19), then
``signoff run signoff/ddn_top_metal.toml --record`` (31 checks) and ``--release``::

  SIGNOFF PASS ddn_tile_spare: 30 passed; not applicable: macros, rebuilt, levels, faults
  SIGNOFF PASS ddn_top_metal: 32 passed; not applicable: rebuilt, faults
  PASS  equiv        6 of 6 items passed, 112 s
  PASS  crossings    8 of 8 items passed, 73 s
  PASS  frozen       10 of 10 items passed, 237 s
        note: clock_tree: frozen.except allows 7 changes
  PASS  goals        7 of 7 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 570 s
        note: survivor 18 (all): ...ddn_bank.sv:154: bit 0 of 'cand_bits[q4] = 1'b1' stuck at 1, ...
        note: survivor 25 (all): ...ddn_bank.sv:261: '!depth_wen[n]' stuck at 1, ...

The frozen check keeps ports, pins, pin order, outline, placement and base layers (every cell, fill
included, with its master and place), the clock tree's cells and places and TopMetal1 and TopMetal2; the
seven changes under ``except`` are the five spare flops and two spare leaf buffers that joined the tree.
Goals: ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized`` 0, ``nets_rerouted`` 69 at its
bound. ``equiv`` against the synthesis of the RTL with both patches and ``rtl`` against the patched RTL
match the spare flops with the RTL's registers by themselves. The crossings check takes the spare that holds
``config_sync.snapshot[26]`` in the snapshot's qualified entry. Mutant survivors 18 and 25 are release
1.2's; ``metal-inside-check`` catches both.

Figures, func mode: ``clk`` setup +0.8475 / +2.0293 / +2.5677 ns and hold +0.1369 / +0.1042 / +0.0558 ns at
slow / typical / fast; ``hclk`` setup +0.4884 / +2.1674 / +3.1269 ns and hold +0.4089 / +0.2323 / +0.1310
ns. IR drop 0.354%, power 178.47 mW on the workload, sign-off's clock skew 0.683 ns.

The 1.4 top's drc with the kit's extra rules (``signoff run signoff/ddn_top_metal_drc.toml --only drc``)::

  PASS  drc          3 of 3 items passed, 1456 s

Margins
-------

``make metal-margins`` on both tops' hand-off extraction, every corner::

  figure                                     before            after     change    margin
  top clk skew slow                           0.695            0.695    +0.0 ps  <= 0.695
  top clk setup slow                          0.847            0.848    +0.2 ps  >= 0.847
    after: feeder.step$_DFF_PP0_/Q to config_sync.shadow[84]$_DFFE_PP0P_/D
  top hclk setup slow                         5.860            5.860    -0.8 ps  >= 0.762
  top clk setup typ                           3.477            3.477    +0.1 ps    steady
  top hclk setup typ                          7.363            7.363    -0.5 ps    steady
  top clk setup fast                          4.886            4.886    +0.0 ps    steady
  top hclk setup fast                         8.216            8.216    -0.3 ps    steady
  top sram data hold fast                     0.056            0.056    +0.0 ps  >= 0.056
  ...
  top budget_hclk setup slow                 0.7618           0.4884
  top coupled_nets setup slow                0.7618           0.4884
  PASS margins: 4 judged, 0 worse, 0 missing, 10 steady, 432 through changed nets, 0 not positive

The first version of the check set apart only the paths through a changed net and those launched under a
changed clock net, and failed on ``hclk`` setup at typical (-1.4 ps) and fast (-2.9 ps), both port paths.
The port budgets count from the register nearest the mean arrival at the clock's registers, which the new
``hclk`` sinks moved, so the reference moved to another register. With the port paths of both clocks set
apart, it failed on a register path captured under ``clknet_3_5__f_hclk`` (+11.2 ps at slow): the cut had
disabled the sinks' arcs but left their setup checks. The sinks' pins are now cut too, and the nets coupled
to a changed net's wire, before or after (382 nets), are set apart with them. Every set-apart row is listed
before and after and stays positive. The figures above then move by less than 1 ps, which is the judgment;
``hclk``'s remaining register paths keep 5.9 ns or more. With ``METAL_CLK_SETUP_MARGIN=0.849`` the check
fails on ``top clk setup slow``.

Own checks
----------

``make metal-prechecks`` (before the final steps, placement estimates): every changed net within its
limits at every corner (169 limit lines at slow; until commit 97f1ef5 the limit report went to the output
and none reached the judgment, so the check could not fail on a limit, while sign-off's electrical check
passed; it now fails on a VIOLATED line or a net without limits); ``clk``'s insertion range 1.8894 to 3.4304 ns at slow unchanged at every corner;
``hclk``'s moved by up to 1.9 ps at one end (reported).

``make metal-checks`` and ``metal-antenna-strict``::

  metal-clock-check   slow clk insertion 2.430 to 3.126 -> 2.430 to 3.126, skew 0.695 -> 0.695
                      slow hclk insertion 0.476 to 0.497 -> 0.479 to 0.499, skew 0.022 -> 0.020
  metal-scan-check    chains: 8 chains of 296 to 705 flops (limit 800), 5 flops added, 5 spare scan flops used
                      scan shift: PASS, 32 chains shifted 769 cycles at their stitched lengths
  metal-fourstate     FOURSTATE PASS
  metal-floorplan     PASS scan_chains: 8 chains of 296 to 705 flops on clk, hclk, 5 used spare flops on chains
  metal-spare-check   24 spares used in 5 clusters, 124 of 129 clusters complete, 2 tie cells left without a load
                      30163 functional cells, the farthest is regs.tap_0_3\[7\]$_DFFE_PN0P_ at 359.83 um
  metal-masks         differ: Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5; same: every front-end
                      layer, Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2
  metal-antenna       antenna: 0 markers (none); 0 within ratio 220, 0 failing
  metal-handoff       model accuracy 44.7 / 16.5 / 17.5 ps on 3,704 paths

The farthest functional cell from a complete cluster is reported and not judged: the register block's five
nearest clusters are those the change used.

CI and make signoff
-------------------

CI from a clean clone with an empty HOME: 23 passed, 0 failed in 724 s on commit 7777382, and in 618 s on commit f38c77c.

``make signoff`` from a clean clone of commit 7777382 with an empty build folder and HOME ran 8,406 s
(140 minutes) and rebuilt all six levels; their final DEFs and the 1.4 list of used spares are
byte-identical to the signed-off ones. Its sign-offs (lock N/A outside the checkout)::

  SIGNOFF PASS ddn_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS ddn_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  SIGNOFF PASS ddn_top_eco: 31 passed; not applicable: lock, rebuilt, faults
  SIGNOFF PASS ddn_tile_spare: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
  SIGNOFF PASS ddn_top_spare: 31 passed; not applicable: lock, rebuilt, faults
  SIGNOFF PASS ddn_top_metal: 31 passed; not applicable: lock, rebuilt, faults

The four SDC read-backs and ``spare-margins`` passed. The last step, ``metal-margins`` of that commit, failed
as described above (``hclk`` setup -1.4 ps at typical, -2.9 ps at fast, on port paths), and make ended
with status 2. In the same build, after pulling commit e2cdcd7, ``make metal-margins`` rebuilt the 1.4 top
from its new content stamp (DEF byte-identical) and passed in 244 s::

  PASS margins: 4 judged, 0 worse, 0 missing, 10 steady, 432 through changed nets, 0 not positive

Not checked
-----------

The extra-rules drc of the 1.3 tile (left out over 10,000 cells, as before), density and fill, SRAM test
access, and the routes that a later change would need from the remaining spares.
