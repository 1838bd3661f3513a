27 Crossing mends of the delivered tops
=======================================

Both delivered tops, the 133 MHz top of release 1.5 and the 150 MHz top of release 1.6, rebuilt from release
1.5's sources with the patch ``eco/crossing`` (see the Ophicleide-DDN specification, Mends of the delivered
tops), laid out anew and signed off in the working build. The tiles and their views are unchanged: the 1.3
tile's and the 1.6 tile's sign-offs pass again on the same databases (30 and 29 checks).

Sources and bench
-----------------

The four faults were each first shown by a bench check written from the interface specification, on
release 1.5's sources, in Verilator at 7.5 ns:

================================ ==================================================================================
fault                            first failure on release 1.5's sources
================================ ==================================================================================
hresetn in a transfer            ``256 of 256 results of a one-row frame still due 1536 clk cycles after its last
                                 pixel, so the frame runs on more rows, and its first pixel was taken 27.56 ns
                                 before the release of hresetn`` (``reset_min``; 7 to 9 of 21 frames after a
                                 COMMIT and 3 to 5 of 16 in the resend ran on the defaults)
status copies in rst_n           ``ERRORS 16 hclk cycles or more into rst_n (024) reads 00000001, expected
                                 00000000 under mask 000000ff`` (``resets``; 4 to 6 of 24 resets)
both markers outside a frame     ``ERRORS (024) reads 00000000, expected 00000001 under mask ffffffff``
                                 (``protocol``)
refused START answered early     ``read 7 after a START write during a frame gives MBIST_STATUS 00000002, where
                                 0000000a is due from the first read without BUSY`` (``registers``; 15 to 18 of
                                 24 refusals)
================================ ==================================================================================

On the mended sources all twelve runs pass in both simulators at 7.5 and 6.666 ns, and so do the inside
build, the fault bench and the model's tests (87). The reference model counted the pixel with both markers in
SYNC as the RTL did; it now follows the marker table, and only ``double_markers`` changes (ERRORS 2 to 3,
``eco/crossing/cases.patch``).

The inside build's ``reset_min`` then failed on the mended sources, in Poppy alone::

  BENCH FAIL 707774 ns: s_axis_tready is 1 while rst_n is low

``rst_n`` fell at 707,774.250 ns, the same instant as a ``clk`` edge, and the bench's check read it low before
the asynchronous reset could act, which the mended transfer timing happened to reach. The bench now moves a
reset that would fall on a clock edge 1 ps later; the same run passes on both sources.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - run
     - global route overflow
     - flow slack, setup / hold
     - outcome
   * - 1.6 top, release 1.6's settings
     - 1 cell
     - +0.709 / +0.081 ns
     - 0 violations; clock window 0.681 / 0.459 / 0.332 ns without the clock ECO of runs/26, which the stage
       dropped (its cell names now belong to other nets)
   * - 1.5 top, release 1.5's settings
     - 15 cells
     - n/a
     - over the plan's 2, most where strip 0's channel between candidate slot 3 and depth slot 0 meets the
       column gap; not routed
   * - 1.5 top with the 1.6 top's spare bands and staging buffer moves (``flow/crossing/mbist.mk``)
     - 16 cells (11 Metal2, 5 Metal3)
     - +0.917 / +0.045 ns
     - routed with the limit raised to 16: 0 violations; own clock check failed: ``clock slow: FAIL, clk skew
       0.820 ns over 0.800 ns``
   * - the same with the clock ECO (``flow/crossing/clock_eco.txt``)
     - 16 cells
     - +0.917 / +0.054 ns
     - 0 violations; window 0.671 / 0.468 / 0.372 ns

The 1.5 top's congestion report names one column of router cells at x = 849.6 to 856.8 um, y = 1,324.8 to
1,382.4 um, each at 30 tracks against 29, with the nets of ``strip[0].bank.cand_slot[3]``'s read data, bank
0's window registers and repair buffers. The feeder's pointers landed in the gap beside that channel, where
the 1.6 top has its tap line. The two 1.6 changes did not move it, and no third change was tried.

The window's late end at slow was ``strip[0].bank.cand_slot[3].sram.dout[36]`` at 3.037 ns, and all 52
registers above 2.95 ns were that wrapper's read registers. Their read clock gate took its clock at 2.072 ns
from ``strip_0_bank_cand_slot_3_sram_clock14151``, a ``buf_4`` driving 0.186 pF (0.174 pF of wire) to the
macro's clock pins and the gate, with a 0.306 ns slew. Judged in a flat timing session on the routed
parasitics before the stage was written:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - change
     - window at slow
     - worst setup / hold (slow / fast)
   * - none
     - 2.217 to 3.037 ns, 0.820 ns
     - +0.984 / +0.045 ns
   * - the gated tree's root ``clkbuf_0__03027_`` from ``inv_4`` to ``inv_16``
     - latest 3.131 ns (worse: the gate drives the larger input)
     - not taken
   * - the feed ``buf_4`` to ``buf_8``
     - 2.217 to 2.888 ns, 0.671 ns
     - +0.984 / +0.054 ns

The stage ``5_4_clock`` resizes the feed on the routed database with the first 1.6 top's script, legalises it
among locked cells and routes its nets again::

  clock eco: strip_0_bank_cand_slot_3_sram_clock14151 sg13g2_buf_8 placed at (660960, 1152900)
  [INFO DRT-0199]   Number of violations = 0.

Constraints
-----------

The first crossings run on the mended 1.6 top failed on the new path of ``hresetn`` into ``clk``, listed as a
reset scheme for every endpoint of ``hresetn``::

  fail reset/hresetn: hresetn to config_sync.commit_waiting: stage 1 of 2 (config_sync.commit_waiting) must
  feed one flip-flop of its own clock and nothing else

The entry now names the two stages of ``status_reset`` as its ends (``to``), so ``hresetn`` stays a
synchronous input of ``hclk`` elsewhere; crossings passes, 11 of 11, on both tops.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 1.5 top, mended
     - 1.6 top, mended
   * - verdict
     - SIGNOFF PASS, 30 checks (``--record``)
     - SIGNOFF PASS, 30 checks (``--record``)
   * - setup, slow / typical / fast
     - +0.881 / +1.578 / +1.870 ns
     - +0.623 / +1.062 / +1.261 ns
   * - hold, slow / typical / fast
     - +0.131 / +0.084 / +0.043 ns
     - +0.214 / +0.130 / +0.066 ns
   * - power, static drop on the workload
     - 183.24 mW, 0.354%
     - 203.58 mW, 0.383%
   * - cell area, cells at synthesis
     - 760,709 um2, 20,252
     - 777,342 um2, 20,257
   * - coverage lines / branches, mutants all / control
     - 99.59% / 99.44%, 86.7% / 95.0%
     - 99.59% / 99.44%, 86.7% / 95.0%

With ``--release`` both tops give SIGNOFF PASS with 31 checks and record 19 of 19, and their hand-off
constraints read back with 0 failures against the 5 ps limit::

  SIGNOFF PASS ddn_top_mbist: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS ddn_top_150: 31 passed; not applicable: frozen, rebuilt, faults

In a memory test sign-off's power analysis gives 329.79 mW (1.5) and 367.72 mW (1.6), with the same static
drops as on the workload, 0.354% and 0.383%, both at a tile's lumped node. The SRAMs' pins see 0.445 and
0.463 mV of VDD drop on the workload and 1.452 and 1.636 mV in the test (``make ir-points``).

The model accuracy report of the 1.6 levels is unchanged, since the tile and the top's drive of ``ctl_last``
are: 110.4 ps at ``strip[3].tile/ctl_last`` at slow (``flat slow: FAIL strip[3].tile/ctl_last max slack
2.274 flat against 2.164 model``), every other path within the limit. The 1.5 top's report passes at every
corner.

Own checks on both mended tops, each passing: clock (above), scan flush of every chain, four-state reset,
floorplan and pins against release 1.1, spare reach, ``A_BIST_EN`` timing, the fault bench on the RTL and
both netlists, and the strict antenna deck on the 1.6 top (0 markers).

CI from a clean clone of commit 6ccf99d with an empty HOME passed its 36 steps in 1,332 s, with the 1.6
top's coverage and mutants (441 s) on the mended sources, while a clean build of all levels ran beside it.

Clean build
-----------

``make signoff`` ran from a clean clone of commit 5049242 with an empty build folder and HOME, three
sign-offs at a time. It rebuilt every level, and the final DEFs of both mended tops and both tiles are
byte-identical to the working build's. Every own check of the build phases passed but the 1.6 model accuracy
report (``fast-handoff``, ``fast-flat-timing``), and ``ddn_tile``, ``ddn_tile_spare``, ``ddn_tile_150``
(``--release``), ``ddn_top``, ``ddn_top_eco`` and ``ddn_top_spare`` gave SIGNOFF PASS (28, 29, 28, 30, 31
and 31 checks; lock is N/A outside the checkout), as did the 1.6 top's drc with the extra rules (3 of 3).
``ddn_top_mbist`` (``--release``) passed 29 checks and record 19 of 19, but its rtl check ended in an error::

  error run: read_slang: yosys exited with -9: no output

The kernel had killed that yosys run for memory (6.6 GB, beside two other top sign-offs). Since the target
failed, make did not start ``ddn_top_150``, which waits on it. The make was stopped after ``ddn_top_spare``,
and in the same build the rtl check of ``ddn_top_mbist`` was run alone and passed, ``ddn_top_150`` with
``--release`` gave SIGNOFF PASS (30 checks, record 19 of 19), ``ddn_top_metal`` SIGNOFF PASS (31 checks),
and the hand-off read-backs of all six levels' constraints passed, with the 1.5 top's memory test power and
the 1.3 and 1.4 margins. The strict antenna decks report 0 markers on all four tops; those of the 1.4 and 1.5 tops
were read from their reports by hand, since the stopped make did not file them. ``make signoff`` now runs
two sign-offs at a time.

Mutants
-------

Both tops' mutant checks pass with 26 of 30 (all) and 19 of 20 (control). Survivors 1, 7, 11 and 22 of the
first draw are those of runs/22, which the fault bench and the inside build catch. The control draw's
survivor is new, in the mended status handshake::

  survivor 94 (control): ddn_config_sync.sv:356: config_sync.status_load stuck at 1 as the condition of
  'if (status_load) begin', in the logic of config_sync.status_errors

With it the fabric side loads the held snapshot at every ``hclk`` edge, so each new value reaches the
registers up to about two ``hclk`` cycles before the synchronized toggle would bring it, and never a value
that the compute side did not hold. The interface bounds the latency from above only, so no check at the
ports tells the two apart in a simulation of the RTL. What the mutant breaks is the crossing's
qualification, which sign-off's crossings check judges on the netlist. It stays listed as a survivor.

Not done
--------

- A third attempt at the 1.5 top's global route overflow.
- The rst_n assertion within a setup window of a snapshot edge (review C6), which no bench run can aim at.
