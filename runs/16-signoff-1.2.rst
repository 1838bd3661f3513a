16 Sign-off of release 1.2
==========================

The ECO top of runs/15 (layout of commit f5edaca), signed off with the configuration of commit e840205, and the
project's own checks on the same build. The tile and the top of release 1.1 were signed off again with
``--release`` on the same commits, which rebuild them unchanged.

Sign-off
--------

``signoff run signoff/ddn_top_eco.toml --record``: SIGNOFF PASS, 31 checks, 766 s::

  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       9 of 9 items passed
        note: placement: frozen.except allows 79 changes
        note: clock_tree: frozen.except allows 45 changes
  PASS  mutants      2 of 2 items passed
        note: survivor 18 (all): ...ddn_bank.sv:154: bit 0 of 'cand_bits[q4] = 1'b1' stuck at 1
        note: survivor 25 (all): ...ddn_bank.sv:261: '!depth_wen[n]' stuck at 1
  PASS  ir           2 of 2 items passed
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS ddn_top_eco: 31 passed; not applicable: rebuilt, faults, record

Its figures: cells_added 326, cells_removed 79, cells_resized 0, cells_moved 0, nets_rerouted 1,047 (goals
345, 0 and 1,400); die area 8,156,200 um2 (goal 8,156,200); IR drop 0.354%; power 178.4 mW; coverage 100% of
lines and branches over the 12 runs of the patched bench; mutants 28 of 30 and 20 of 20, survivors 18 and 25
as in 1.1; the testbench's inside build, run once by hand on the patched sources, catches both.

.. list-table:: Worst slack in ns by clock, TNS 0 everywhere (sign-off's path reports)
   :header-rows: 1

   * - clock and mode
     - setup slow / typ / fast
     - hold slow / typ / fast
   * - clk, func
     - +0.848 / +2.030 / +2.568
     - +0.135 / +0.103 / +0.056
   * - hclk, func
     - +0.762 / +2.340 / +3.239
     - +0.414 / +0.236 / +0.133
   * - clk, shift
     - +26.654 / +27.833 / +28.476
     - +0.135 / +0.103 / +0.056
   * - hclk, shift
     - +25.762 / +27.340 / +28.239
     - +0.414 / +0.236 / +0.133

The worst path of the ECO top is a new one: the read data of ``MIN_RANGE``'s word through the new
multiplexer (``regs.data_word[7]`` to ``hrdata[8]``, +0.762 ns at slow against the 5 ns output budget; 1.1's
worst ``hclk`` path had +1.746 ns). The worst ``clk`` path is one of 1.1, which the ECO slowed:
``feeder.step`` to ``config_sync.shadow[84]`` (+0.848 ns), through the shadow registers' load enable, which
now also loads the eleven new shadow bits and the buffers that repair put on it. Hold is 1.1's on every clock
and corner; the worst remains a write data register into its SRAM (``strip[3].bank.cand_din[44]``, +0.056 ns
at fast).

A setup repair that aimed 1 ns above zero (``repair_timing -setup_margin 1.0`` on the extracted route, every
start cell and unchanged net kept) inserted 49 buffers, for 374 cells added in all against the bound of 345,
and raised the worst setup of the ECO's own report from +0.736 to +0.812 ns. It was dropped.

Before and after
----------------

.. list-table:: Release 1.1 (runs/13, runs/14) against the ECO, sign-off's figures unless a check is named
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.1
     - 1.2
   * - cells added, removed, resized, moved; nets rerouted
     - n/a
     - 326, 79, 0, 0; 1,047
   * - func setup slow / typ / fast, all clocks
     - +0.977 / +2.039 / +2.573
     - +0.762 / +2.030 / +2.568
   * - func hold slow / typ / fast
     - +0.135 / +0.103 / +0.056
     - +0.135 / +0.103 / +0.056
   * - shift setup slow / typ / fast
     - +26.658 / +27.831 / +28.474
     - +25.762 / +27.340 / +28.239
   * - shift hold slow / typ / fast
     - +0.135 / +0.103 / +0.056
     - +0.135 / +0.103 / +0.056
   * - hclk setup slow / typ / fast
     - +1.746 / +2.879 / +3.519
     - +0.762 / +2.340 / +3.239
   * - clk skew slow / typ / fast (``eco-clock-check``, flow extraction)
     - 0.697 / 0.442 / 0.318
     - 0.695 / 0.441 / 0.317
   * - hold into the SRAM data inputs, fast (``eco-margins``)
     - +0.056
     - +0.056
   * - scan chains 24, 26, 30, 31
     - 689, 691, 692, 271
     - 690, 701, 703, 293
   * - port skew, clk, slow
     - 0.301
     - 0.301
   * - IR drop VDD / VSS
     - 0.337% / 0.354%
     - 0.337% / 0.354%
   * - power
     - 178.0 mW
     - 178.4 mW

Own checks on the same build
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``eco-margins``: hold into the SRAM data inputs at fast, clk skew at slow, 1.1 and ECO on the hand-off
       extraction
     - hold +0.056 to +0.056 ns on the same path; skew 0.718 to 0.717 ns; PASS
   * - ``eco-clock-check``, clk root to flop with the tiles' flops (flow extraction)
     - 2.430 to 3.125 ns, skew 0.695 ns slow (1.1: 0.697); 0.441 typ (0.442); 0.317 fast (0.318); hclk skew
       0.022 ns slow (0.012), its latest flop ``regs.min_range[7]``
   * - ``eco-scan-check``, through every chain of the ECO netlist
     - PASS, 32 chains, 767 cycles; chains 24, 26, 30 and 31 at 690, 701, 703 and 293 flops
   * - ``eco-fourstate-check``, patched RTL
     - PASS, 25,342 clock edges, no control output unknown after reset
   * - ``eco-floorplan-check``
     - PASS, 17 pairs, channels 20.16 um, 8 chains of 293 to 703 flops
   * - ``eco-antenna-strict``, strict deck on the merged GDS
     - 0 markers
   * - ``eco-handoff``: LEF read back, model accuracy
     - 7,068,706 of 8,156,200 um2, 263 pins; largest difference +44.7 / +16.5 / +17.5 ps (limit 100)
   * - ``eco-handoff-sdc-check``, against this sign-off
     - PASS, largest difference 3.2 ps (func typical), ``check_setup`` clean
   * - ECO stage from the patched RTL, 4 threads
     - 141 s, final DEF byte-identical to the signed-off one
   * - 1.1 top from its synthesized netlist to GDS, LEF and picture, 4 threads (``make top-final`` in an empty
       build folder with the tile built)
     - 314 s, final DEF byte-identical to 1.1's

Releases
--------

All three with ``--release``, one after the other on the same build::

  signoff run signoff/ddn_tile.toml --release      SIGNOFF PASS ddn_tile: 29 passed (record 15 of 15), 233 s
  signoff run signoff/ddn_top.toml --release       SIGNOFF PASS ddn_top: 31 passed (record 16 of 16), 895 s
  signoff run signoff/ddn_top_eco.toml --release   SIGNOFF PASS ddn_top_eco: 32 passed (record 16 of 16), 829 s

CI (``.ci/run``) from a clean clone of commit 8106e08 with an empty HOME: 17 passed, 0 failed in 776 s, with
the ECO configuration's lock, design and bench (30 s).

``make signoff`` from a clean clone of commit 91aeb49, with an empty build folder and HOME: rc=0 in 4,518 s
(75 min). It rebuilt the tile, the 1.1 top and the ECO, ran every own check of both tops, and gave SIGNOFF
PASS for ddn_tile (28 checks), ddn_top (30) and ddn_top_eco (31), the lock being N/A outside the checkout;
both hand-off SDC read-backs passed (``PASS sdc read-back: 0 failures, limit 5 ps``). The tile's, the 1.1
top's and the ECO's final DEFs are byte-identical to the signed-off ones. CI from a clean clone of commit
572a0e7: 17 passed, 0 failed in 631 s.

The ECO top's drc with the kit's extra rules (``signoff run signoff/ddn_top_eco_drc.toml --only drc``): PASS,
3 of 3 items, 1,730 s. Not checked: density and fill, as in 1.1.
