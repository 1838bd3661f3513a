13 Sign-off of release 1.1
==========================

The top of runs/12's candidate C, with the tile of release 1.0, signed off with ``--record``. The tile was
signed off again unchanged (SIGNOFF PASS, 28 checks, the figures of runs/10) so that the top's ``levels``
check reads a passing tile on the same GDS.

First run: electrical fails
---------------------------

The first top sign-off (layout of commit 13e83a0) failed one group::

  FAIL  electrical   9 of 19 items passed
        fail slew/func/slow_1p08V_125C: 115 pins over; worst tile_diode_1006/A 3.665 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 40 pins over; worst strip[3].tile/west_out[52] 566.6 fF (at most 300)
        fail slew/func/fast_1p32V_m40C: 4 pins over; worst strip[2].bank.cand_slot[0].sram.macro/A_BIST_BM[1] 0.4113 ns (at most 0.38)

Both came from the fixes of review findings G2 and G4. The diodes at the tiles' pins now go in after the
repair that follows global routing, and no repair follows them. On the 114 nets between neighbouring tiles
the 20 um channel has no row for a diode, so each was legalised above the tiles, which gave the net up to
2.8 mm of wire (net ``_00607_``, 2,801 um). In 1.0 the repair had buffered those nets. The tie cells are kept
from repair, and one tie had taken the last four pins of one SRAM and the first four of another, which now
stand 1.3 mm apart (``tie_356``, 2,660 um of wire).

Fix (commit 608464d): a net between two tiles gets no diode, since its wire only crosses the channel, and a
tie cell serves one macro or one module. The tie cells rose from 1,380 to 1,456 and the diodes fell from
1,701 to 1,361. The layout routed again with no violation and no antenna fault.

Sign-off
--------

``signoff run signoff/ddn_top.toml --record``: SIGNOFF PASS, 30 checks, both outline goals::

  PASS  goals        die_area_um2 8.1562e+06 (at most 9.4773e+06), die_area_um2 8.1562e+06 (at most 8.3e+06)
  PASS  ir           drop/VDD 0.33717 % (at most 2), drop/VSS 0.35425 % (at most 2)
  PASS  clocks       port_skew/func/slow_1p08V_125C/clk 0.28387 ns (at most 0.5), mean 2.671
  SIGNOFF PASS ddn_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Worst slack in ns, TNS 0 everywhere
   :header-rows: 1

   * - level and mode
     - setup slow / typ / fast
     - hold slow / typ / fast
   * - ddn_top func
     - +0.977 / +2.039 / +2.573
     - +0.135 / +0.103 / +0.056
   * - ddn_top shift
     - +26.658 / +27.831 / +28.474
     - +0.135 / +0.103 / +0.056
   * - hclk alone, func
     - +1.746 / +2.879 / +3.519
     - +0.409 / +0.232 / +0.131

The worst setup path at the slow corner runs from the feeder's write pointer to bank 3's depth address
register (``feeder.pointer[4][9]`` to ``strip[3].bank.depth_addr[12]``, +0.977 ns), the longest of the
feeder's routes now that bank 3 stands partly under the notch. The SRAM read, 1.0's worst path at +0.474 ns,
is no longer among them. The worst hold path at the fast corner is a write data register into its SRAM
(``strip[3].bank.cand_din[44]`` to ``strip[3].bank.cand_slot[1].sram.macro/A_DIN[44]``, +0.056 ns), padded to
the flow's 0.1 ns margin with its own extraction, as in 1.0 (+0.058 ns).

Own checks on the same build
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - top drc with the kit's extra rules (``signoff/ddn_top_drc.toml --only drc``)
     - PASS, 3 of 3 items, 1,323 s
   * - strict antenna deck on the merged GDS (``top-antenna-strict``)
     - 0 markers (1.0: two gates at 200.0)
   * - ``top-floorplan-check``
     - PASS, 17 pairs and 2 single SRAMs at a column foot, channels 20.16 um, notch empty
   * - ``top-clock-check``, clk root to flop with the tiles' flops
     - 2.428 to 3.125 ns, skew 0.697 ns slow; 1.598 to 2.040, 0.442 typ; 1.132 to 1.450, 0.318 fast
   * - model accuracy, 3,704 boundary paths a corner
     - largest difference +44.7 ps slow, +16.5 typ, +17.5 fast (limit 100)
   * - top LEF read back in a fresh session
     - two rectangles, 7,068,706 of 8,156,200 um2, 263 pins, none in the free corner
   * - ``handoff-sdc-check``
     - largest difference 3.3 ps (limit 5), ``check_setup`` clean

The read-back first failed: ``FAIL ddn_top func fast setup: -6.8 ps``. The hand-off SDC was written with all
three corners loaded, and the register that the port budgets refer to, the best compromise over the three,
stood 6.8 ps off the fast corner's mean arrival. One SDC per mode and corner, each written with its corner
alone (commits 80c3047 and f0fdbff), brought the largest difference to 3.3 ps, and the tile's to 0.

``make top-metrics`` on the signed-off database, with the flow's extraction::

  slow: setup worst 0.973 ns
  slow: bank to tile longest 1.949 ns from the register output, strip[1].bank.win_depth[9] to strip[1].tile/win_depth[9]
  slow: read path worst 1.685 ns at strip[3].bank.cand_slot[3].sram.dout[61]/D, 0.301 ns from its A_DOUT[61]
  slow: read data slew worst 0.327 ns
  slow: split bank_1_east  read registers to port 2.085 ns, into SRAMs setup 2.972 ns, hold 0.279 ns
  slow: split bank_3_east  read registers to port 1.422 ns, into SRAMs setup 2.945 ns, hold 0.097 ns
  slow: split bank_3_notch read registers to port 1.598 ns, into SRAMs setup 1.921 ns, hold 0.212 ns
  fast: hold into SRAM worst 0.078 ns at strip[3].bank.cand_slot[1].sram.macro/A_DIN[44]

Mutants: the top 93.3% of all and 100% of control mutants, survivors 18 and 25 as in runs/10 (each caught by
``make inside-check``); the tile 100% and 95%, survivor 91. Coverage 100% of lines and branches at both levels.

Not checked: density and fill at either level, as in 1.0. The flow's own per-stage timing still reads one
nominal extraction at every corner.
