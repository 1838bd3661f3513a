26 Sign-off of release 1.6
==========================

The 1.6 tile with its exchange gates in their region (runs/25) and the 1.6 top on its views with a clock
ECO on the routed database, signed off in the working build, and then ``make signoff`` from a clean clone
of commit 8df7efd with an empty build folder and HOME.

Clock ECO of the top
--------------------

With the tiles' registers counted, the top's clock window at slow was 0.805 ns against the specification's
0.8 ns (runs/25). The 60 latest registers were all read registers of the two notch SRAMs of strip 3, depth
slots 3 and 4, behind their read clock gates at 2.603 to 2.685 ns; the next group, ``cand_slot[3]`` of the
same strip, ended at 2.463 ns. The capture clock of ``depth_slot[4].sram.dout[16]`` shows the cause: the
leaf ``clkbuf_leaf_11_clk`` (``buf_16``) drives the macro's clock connection through a ``buf_1`` that
carries 38 fF of wire to the notch::

     6    0.145    0.077    0.158    7.788 ^ clkbuf_leaf_11_clk/X (sg13g2_buf_16)
     1    0.038    0.246    0.270    8.058 ^ clkbuf_leaf_27_clk/X (sg13g2_buf_1)
     3    0.053    0.112    0.278    8.336 ^ strip_3_bank_depth_slot_4_sram_clock14582/X (sg13g2_buf_4)
     1    0.035    0.231    0.301    8.637 ^ strip[3].bank.depth_slot[4].sram.read_gate.gate_cell/GCLK (sg13g2_slgcp_1)

Depth slot 3 hangs on ``clkbuf_leaf_26_clk``, also a ``buf_1`` (0.281 ns, slew 0.261 ns). The early end
(``strip[0].bank.cand_slot[0].sram.bist_fail`` at 1.880 ns, then the collector's entries on four leaves
within 20 ps) spreads over many leaves, so the fix is at the late end. Both ``buf_1`` become ``buf_4``
(``flow/fast/clock_eco.txt``). Judged first by resizing them in a timing session of the flat design on the
routed parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (flat, routed parasitics)
     - before
     - after
   * - ``clk`` window at slow / fast
     - 1.880 to 2.685 ns, 0.805 / 0.374 ns
     - 1.880 to 2.522 ns, 0.642 / 0.313 ns
   * - worst setup at slow
     - +0.402 ns
     - +0.402 ns
   * - worst hold at fast
     - +0.029 ns, ``depth_din_level[6]`` to depth slot 3's ``A_DIN[38]``
     - +0.065 ns (that pin +0.094 ns)
   * - hold from the two slots' read registers at fast
     - +0.112 ns
     - +0.114 ns

Earlier macro clocks take setup from the writes into the two macros, whose worst (``A_BIST_EN``, +2.75 ns)
does not move; the read path keeps its lend, since the macro and its read registers move together. The
stage ``5_4_clock`` (``flow/fast/clock_eco.tcl``) then resizes the two cells on the routed database, checks
that each still has the master the list names, legalises them among locked cells (each moved about 10 um
and one row), routes their three nets again with no routing violation and puts the fill back; ``make
fast-top-final`` runs it between detailed routing and the final database::

  clock eco: clkbuf_leaf_26_clk sg13g2_buf_1 to sg13g2_buf_4 at (2290560, 1428840)
  clock eco: clkbuf_leaf_27_clk sg13g2_buf_1 to sg13g2_buf_4 at (2259840, 1493100)
  clock eco: 3 nets to route
  fill: 140281 fill cells back in place, 2 covered by the patch

On the extracted final database ``fast-top-clock-check`` gives::

  clock slow: clk insertion 1.880 to 2.528 ns, skew 0.648 ns
  clock typ: clk insertion 1.270 to 1.704 ns, skew 0.434 ns
  clock fast: clk insertion 0.901 to 1.217 ns, skew 0.317 ns

Sign-off in the working build
-----------------------------

``signoff run signoff/ddn_tile_150.toml --release`` gives SIGNOFF PASS with 29 checks and ``signoff run
signoff/ddn_top_150.toml --record`` SIGNOFF PASS with 30 (layouts of commit 8df7efd; ``--release`` and
``--record`` can't be given together)::

  PASS  slack        48 of 48 items passed, 353 s
  PASS  clocks       16 of 16 items passed, 834 s
  PASS  routing      6 of 6 items passed, 987 s
  PASS  ir           2 of 2 items passed, 1483 s
  figures: ... power_mw=202.78 period_ns=6.666 setup_slack_ns=0.20047 hold_slack_ns=0.037085 ...
  SIGNOFF PASS ddn_top_150: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure (sign-off)
     - ``ddn_tile_150``
     - ``ddn_top_150``
   * - setup slack, slow / typical / fast
     - +0.292 ns at slow
     - +0.200 / +1.346 / +1.968 ns (before the ECO +0.196 / +1.344 / +1.967)
   * - worst setup path at slow
     - an exchange output, 1.5 ns after the mean arrival
     - ``scan_in[18]`` to ``strip[3].tile/scan_in[0]``
   * - hold slack, slow / typical / fast
     - +0.080 ns at fast
     - +0.182 / +0.079 / +0.037 ns (before +0.091 / +0.027 / +0.010), into ``strip[0].bank.depth_slot[0]``'s ``A_DIN[5]`` at fast
   * - power (workload, typical corner)
     - 21.59 mW
     - 202.78 mW; 366.97 mW in the memory test (``signoff/ddn_top_150_test.toml``)
   * - static drop, VDD / VSS
     - 0.097% / 0.103% (limit 1.0%)
     - 0.365% / 0.383% at ``strip[0].tile``, the same in the memory test (limit 2.0%)
   * - cells at synthesis (ceiling)
     - 12,370 (32,000)
     - 20,630 (38,000)

Model accuracy
--------------

The hand-off's model accuracy report (``fast-handoff``, ``fast-flat-timing``) compares 3,704 boundary
slacks at each corner::

  model accuracy slow: 3704 paths, largest +110.4 ps, mean of magnitudes 4.0 ps, 1 over 100 ps
  model accuracy slow: FAIL strip[3].tile/ctl_last setup +110.4 ps
  model accuracy typ: 3704 paths, largest +46.7 ps, mean of magnitudes 3.6 ps, 0 over 100 ps
  model accuracy fast: 3704 paths, largest +38.4 ps, mean of magnitudes 3.8 ps, 0 over 100 ps

The model is pessimistic: 2.886 ns of setup slack at ``strip[3].tile/ctl_last`` against 2.996 ns flat
(rising; falling 2.921 against 3.186 ns). On ``ctl_last``, ``ctl_eol``, ``ctl_first``, ``ctl_sof`` and
``ctl_valid`` of every strip, timed by rising and falling input apart, the two views agree within 6 ps in
38 of 40 cases; the other two are strip 3's ``ctl_last``. In strip 3 the strip's last column ends the
line, so synthesis drives ``ctl_last`` and ``ctl_eol`` from one register, and the timer names these pins
when it reads the model (tools/README.rst). Flat, the timer leaves out the tile's paths that need the two
apart; the model, made from the tile alone, keeps them. The next largest difference at slow is 25.2 ps
(``strip[3].tile/win_count[17]``, hold). A register of its own for strip 3's ``ctl_eol`` would make the
flat view time those paths too and agree with the model, without changing the timing of any real path; it
was not done. The miss stands in ``signoff/pending``.

Worst path of each class
------------------------

From ``scripts/path_classes.tcl`` on the final databases with the flow's extraction, at the slow corner
in ``func``; before is the routed 1.5 top timed at 6.666 ns (runs/24), after the 1.6 top with its clock
ECO.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - class
     - before
     - after
     - worst path after, main delays
   * - tile internal
     - +0.141 (estimate: the 1.3 tile's +0.975 at 7.5 ns less 0.834)
     - +0.783
     - ``u_wmedian.sort_weight[1]`` to ``u_wmedian.block_total[18]``, clock to output 0.401
   * - exchange
     - +3.231
     - +3.296
     - ``strip[2].tile/east_out[2]`` to ``strip[3].tile/west_in[2]``, the tile's arc 1.838; in the tile the
       exchange output keeps +0.253 to its window
   * - strip port
     - +0.613 (out)
     - +1.367 (out), +1.743 (in)
     - ``strip[2].tile/wb_valid`` to ``strip[2].bank.depth_addr[21]``, the tile's arc 1.524, ``_26376_``
       0.936
   * - SRAM read
     - +1.005
     - +0.935
     - ``strip[3].bank.cand_slot[0]`` ``A_DOUT[3]`` to its read register, macro 5.467, driver 0.164; the
       read register is clocked 0.34 ns after the macro
   * - SRAM write
     - +0.971
     - +1.394
     - ``feeder.step`` to ``strip[3].bank.depth_slot[3]`` ``A_WEN``, ``_18402_`` 1.296
   * - configuration
     - +0.861
     - +0.914
     - ``config_sync.mbist_req_sync.q`` to ``s_axis_tready``, the register's output 0.699
   * - scan port
     - -0.173
     - +0.444
     - ``scan_in[18]`` to ``strip[3].tile/scan_in[0]``, ``rebuffer1252`` 0.717; the outputs end in their
       port flops
   * - ``hclk``
     - +1.570
     - +1.483
     - ``regs.data_word[4]`` to ``hrdata[6]``
   * - memory test
     - +0.677
     - +0.661
     - ``notch_stage.expected_odd`` to ``strip[3].bank.depth_slot[4].sram.bist_fail``
   * - other internal
     - +0.310
     - +0.797
     - ``strip[1].bank.port_middle_cand[2]`` to ``strip[1].bank.win_depth[19]``

The same script at the fast corner for hold (after the ECO): SRAM write +0.064 (``depth_din_level[6]`` to
depth slot 1's ``A_DIN[38]``), other internal +0.078, memory test +0.121, configuration +0.130, scan port
+0.146, ``hclk`` +0.146, strip port in +0.169 and out +0.213, exchange +0.564 and SRAM read +1.498 ns; the
port inputs of the stream, unclassed, +0.062 ns.

In the 1.6 tile: exchange out +0.253, strip port in +0.453 (``ctl_valid`` into the window, 2.40 ns inside
the tile with derate, 0.895 ns of it hold padding), internal +0.783, strip port out +2.362, exchange in
+2.678, scan port +2.162 ns. The strip port's legs sum to the flat figure: the top's longest leg into a
tile used 1.6 ns from the bank register (``ctl_first``), and the tile's longest 2.40 ns of its 3.366 ns.

Own checks
----------

``make fast-checks`` and the checks that follow the sign-offs, on the working build:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - scan shift
     - PASS: the tile's 6 chains of 415 to 416 flops shifted 480 cycles, the top's 32 chains 828 cycles, each
       tile chain ending in its port flop
   * - four-state
     - PASS on both final netlists: 38,838 clock edges, 512 output beats in the last frame, the interrupt
       seen, 2 memory tests passed
   * - tile clock
     - PASS: 0.904 to 1.050 / 0.581 to 0.688 / 0.394 to 0.482 ns at slow / typical / fast (limits 2.7 and
       0.6 ns); window share at most 0.110 ns wider than release 1.3's (-0.016 / -0.007 / +0.008 ns);
       228 exchange registers within 0.055 ns
   * - top clock, tiles' registers counted
     - PASS: 1.880 to 2.528 / 1.270 to 1.704 / 0.901 to 1.217 ns (limits 5.1 and 0.8 ns); ``hclk`` within
       0.030 ns
   * - floorplan
     - PASS: tile outline 716.64 x 676.62 um, release 1.0's 530 pins, 114 exchange pin pairs, utilization
       57.0% at placement (58 +- 2), layers to Metal4; top's 261 pins of release 1.1 and the 3 test ports,
       40 macros at their places, the notch empty, channels 20.16 um, layers to Metal5
   * - spares
     - PASS: tile 42 complete clusters, farthest functional cell 75.26 um (limit 100); top 189 clusters,
       137.13 um (limit 150); the self-test fails on a tile with one cluster taken out
   * - strict antenna
     - PASS: 0 markers on the top's merged GDS
   * - ``A_BIST_EN`` timing
     - PASS: 36 pins with positive slack at every corner, 108 paths held to 6.666 ns
   * - SDC read-back
     - PASS: both levels' hand-off constraints equal sign-off within 5 ps in both modes at every corner
   * - flat timing and model accuracy
     - FAIL at slow only, 110.4 ps at ``strip[3].tile/ctl_last`` (above); no negative slack flat
   * - memory test power and drop
     - PASS: 366.97 mW, 0.383% (sign-off's own analysis)

Each check was also run once on a bad input, on copies outside the build folder, and failed with status 1:

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - check
     - bad input
     - failing line
   * - chain lengths and port flops
     - the top's chain 30 at 801 flops; port 13's flop taken out of its report
     - ``chain ports: FAIL, scan port 30 (top chain 30) holds 801 flops, more than 800``
   * - scan shift, tile / top
     - the scan input of the last flop of a tile chain, then of ``scan_out_stage_13``, tied low
     - ``scan shift: FAIL, 39 bits wrong`` / ``208 bits wrong``
   * - four-state
     - ``regs.error`` without its reset in the top netlist
     - ``FOURSTATE FAIL 100.500 ns: unknown bus control: hreadyout 1, hresp 0, irq x``
   * - tile window share
     - the tile's latest register 0.9 ns late at slow
     - ``window share: FAIL, slow: clk at 0.904 to 1.950 ns is 0.884 ns wider than the reference's 1.089 to
       1.251 ns, over 0.110 ns``
   * - top clock with the tiles' registers
     - the tile's clock root ``inv_16`` made ``inv_1`` in its netlist
     - ``clock slow: FAIL, clk skew 0.842 ns over 0.800 ns`` (latest in ``strip[2].tile``)
   * - tile floorplan
     - ``east_out[3]`` moved 10 um
     - ``FAIL reference_pins: 530 signal pins of 6_final.def; east_out[3] moved 10.00 um along its edge``
   * - top floorplan
     - ``strip[1].tile`` moved 10 um east
     - ``FAIL reference_macros: ... strip\[1\].tile at (914.32, 11.34) N, was (904.32, 11.34) N``
   * - spares
     - a spare gate's input moved onto a functional net
     - ``functional: spare_459_393_and2_1_0 B is on net net512, not a tie net of spare_459_393``
   * - strict antenna
     - one gate under a large Metal1 plate (the self-test)
     - ``antenna: 7 markers ...; 0 within ratio 220, 7 failing``
   * - SDC read-back
     - the tile's hand-off setup uncertainty 0.24 ns for 0.23
     - ``FAIL ddn_tile func slow setup: -10.0 ps``
   * - flat timing
     - the top's hand-off hold uncertainty 0.100 ns for 0.050 at fast
     - ``flat fast: FAIL, negative slack in the flat design``
   * - ``A_BIST_EN`` timing
     - the paths held to 7.5 ns, then release 1.5's constraints
     - ``enable timing: FAIL, 36 of 108 paths not held to 6.666 ns``

The scripts were run as their make targets run them, since every ``fast-*`` target first stamps the patched
sources. The tile's clock report was not run on a bad database; the same script failed at the top. The
enable timing's own script judges slack alone, and the period check around it catches the wrong period.

Drop points
-----------

``make ir-points`` reads the voltage and current files of sign-off's drop analysis on the workload and on
the memory test's window (``signoff/ddn_top_mbist_test.toml``, ``signoff/ddn_top_150_test.toml``). The 1.5
figures are from the clean clone's build, the 1.6 figures from the working build:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - 1.5 workload
     - 1.5 test
     - 1.6 workload
     - 1.6 test
   * - power
     - 183.74 mW
     - 329.97 mW
     - 202.78 mW
     - 366.97 mW
   * - worst node, VDD / VSS
     - 4.047 / 4.252 mV at ``strip[0].tile``
     - 4.047 / 4.252 mV at ``strip[0].tile``
     - 4.378 / 4.601 mV at ``strip[0].tile``
     - 4.378 / 4.601 mV at ``strip[0].tile``
   * - SRAM supply pins, worst VDD / VSS
     - 0.444 / 0.412 mV
     - 1.456 / 1.126 mV
     - 0.506 / 0.467 mV
     - 1.636 / 1.264 mV
   * - top's own cells, worst VDD / VSS
     - 1.375 / 1.591 mV
     - 1.623 / 1.691 mV
     - 1.462 / 1.746 mV
     - 1.711 / 1.848 mV
   * - SRAM current on VDD
     - 38.7 mA
     - 172.4 mA
     - 43.5 mA
     - 194.0 mA

Both analyses of each top put their worst point on a tile's supply node, since sign-off lumps each tile at
its pins with the power of the tile's own sign-off run in both activities; that is why the drop did not move
between the workload and the test. The SRAMs' current is in the analysis (the currents entering their pins
add up to what they were given), and their pins see about 3.2 times the workload's drop in the test (3.3 times in 1.5). The
1.6 test's worst SRAM pin is ``VDDARRAY!`` of ``strip[3].bank.depth_slot[4]`` in the notch, the workload's
``strip[0].bank.depth_slot[2]``. Every figure lies far below the top's 2.0% (24 mV).

``make signoff`` from a clean clone
-----------------------------------

The first clean clone of this release (commit e56fcf0, before the clock ECO) ran four sign-offs at a time.
Four top sign-offs together held more than the machine's 47 GB, the kernel stopped two of them, and the run
was abandoned. ``make signoff`` now runs three at a time.

``make signoff`` from a clean clone of commit 8df7efd with an empty build folder and HOME started at 01:14
and rebuilt every level. Release 1.1's levels, release 1.3's tile and release 1.5's pin list took 5
minutes, the two makes of releases 1.2 to 1.5 and of release 1.6 side by side 70 minutes (release 1.6's
alone 30), and from 02:30 the sign-offs ran three at a time:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - configuration
     - result in the clean clone (lock is not applicable outside the checkout)
   * - ``ddn_tile``, ``ddn_top``
     - SIGNOFF PASS, 28 and 30 checks
   * - ``ddn_top_eco``
     - SIGNOFF PASS, 31 checks
   * - ``ddn_tile_spare``, ``ddn_top_spare``
     - SIGNOFF PASS, 29 and 31 checks
   * - ``ddn_top_metal``
     - SIGNOFF PASS, 31 checks
   * - ``ddn_top_mbist`` (``--release``)
     - SIGNOFF PASS, 30 checks; memory test 329.97 mW, drop PASS
   * - ``ddn_tile_150`` (``--release``)
     - SIGNOFF PASS, 28 checks
   * - ``ddn_top_150`` (``--release``)
     - SIGNOFF PASS, 30 checks, setup +0.200 ns, hold +0.037 ns, 202.78 mW, as in the working build
   * - ``ddn_top_150_drc`` (``--only drc``, the kit's extra rules)
     - drc PASS, 3 of 3, 1,932 s
   * - strict antenna decks, 1.1, 1.4, 1.5 and 1.6 tops
     - 0 markers each

Every own check of releases 1.1 to 1.6 passed, with five SDC read-backs within 5 ps and the spare margins
(7 judged, 0 worse), except the 1.6 model accuracy report, which failed as in the working build
(``fast-handoff``, ``fast-flat-timing``). The 1.6 top's and tile's final DEFs equal the working build's, and the 1.6 top's memory test gave 366.97 mW
with drop PASS. The run ended at 04:53 after 218.5 minutes with ``make signoff: status 1``, from the model
accuracy report alone. Three sign-offs at a time made each top's sign-off take about 30 minutes, against
25 alone, and the 1.6 top's sign-off, which waits for the 1.5 top's, set the end.
