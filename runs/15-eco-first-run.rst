15 First ECO run of release 1.2
===============================

The minimum-range gate as an ECO on release 1.1's routed top (``make eco-final``, commits 590408b to
f5edaca), built up stage by stage on the rebuilt 1.1 database. This record gives what each stage did and
what was changed before the sign-off of runs/16. Timing below is the ECO stage's own report: the hand-off
extraction (the kit's OpenRCX rules, capacitance times 1.12 and 0.88) read by the flow's timer, on the 1.1
top and on the ECO alike.

Patch points
------------

The patched RTL synthesised to 15,743 cells and 5,146 flops (1.1: 15,539 and 5,102). Three equivalence
runs of the routed netlist against it, register by register with scan held off::

  round a  INCONCLUSIVE (exit 2): unmatched-registers   44 registers of the synthesis have no partner
  round b  NOT-EQUIVALENT (exit 1)                     15 points: hrdata[0..10], collector.entries[13],
                                                       [31], [49] and [67] (bit 13 of each FIFO entry)
  round c  EQUIVALENT (exit 0)                         the patched netlist against the patched synthesis

The first cone extraction stopped only at registers, ports and nets of the same name. It copied 330 gates,
among them the load enable of the shadow registers, which the feeder's state decides, so the new shadow bits
got a second copy of that logic. Cones now also stop at any net whose words in a random simulation of both
netlists equal, or complement, those of a net of the routed design: 56 of the 164 boundary nets, and 243
gates. Round c proves the result. 79 gates of 1.1 drove nothing afterwards and were removed: 71 of the
``hrdata[10:0]`` multiplexer and 8 of the entries' valid-bit inputs.

Placement
---------

Each new cell first stood at the mean of the pins on its data nets. The 13-bit comparator between the shadow
registers (beside the configuration crossing) and the collector, 1.9 mm apart, then spread along that line,
and each of its gates drove 60 to 70 fF of wire::

  config_sync.shadow[107] -> collector.entries[31]   slack -2.570 ns (slow)   eco_22881/Y a221oi_1 slew 1.457 ns

Counting a gate's loads ten times gathers a cone at the register or port that it feeds, and registers now
stand at the mean of their inputs. The comparator sits at the collector and the one long wire leaves the
shadow register, where repair buffers it. Worst setup with loads counted three times was -1.052 ns, with ten
+0.574 ns before the timing repair.

Clock and reset leaves
----------------------

The first placement joined a new flop to a leaf within 60 um or added a copy of the nearest leaf buffer on a
parent net with a load to spare. The parent was the nearest, whatever its depth, and the shadow flops were
clocked 1.0 ns ahead of their chain neighbours: hold -0.266 ns at slow on ``shadow[114]`` into the scan input
of ``strip[0].bank.cand_slot[0].sram.dout[56]``. With the parent taken at the nearest leaf's depth, hold was
met, but six added buffers loaded their parents. One, ``clkbuf_15_0__f_clk``, went from 7 loads and 50 fF to 8
and 123 fF, and its leaf ``clkbuf_leaf_109_clk`` came 35 ps later::

  m_axis_tready -> collector.read_index[0]   hold +0.079 ns (1.1)   +0.045 ns (ECO)   fast

New flops now join any leaf with a load to spare within 150 um first. 43 of 44 did, one sg13g2_buf_8 leaf
buffer clocks the other eight ``MIN_RANGE`` flops, and the worst hold at fast is 1.1's +0.056 ns. Resets and
ties all joined existing drivers. The scan links put 1, 10, 11 and 22 flops into chains 24, 26, 30 and 31.

Names
-----

A sign-off run of the first complete ECO failed::

  FAIL  parasitics  0 of 3 items passed
        fail slow_1p08V_125C: 207 of 31526 loaded nets have no or partial parasitics (unrouted or open?):
        _00016_, _00095_, clknet_leaf_114_clk, clknet_leaf_119_clk, clknet_leaf_120_clk and 202 more
  ERROR power  the parasitics do not fit the layout (instance regs.min_range\[8\]$_DFFE_PN0P_:SCD not found)

The routed design keeps the escaped brackets of synthesis names (``regs.threshold\[0\]$_DFFE_PN0P_``), and the
new registers had been created without them, so extraction named their pins differently. The patch now
creates names as the routed design has them (commit 24a368c), and the next run passed both checks.

Routing and the frozen figures
------------------------------

``signoff run signoff/ddn_top_eco.toml --only frozen`` on the first complete ECO::

  cells_added 326   cells_removed 79   cells_resized 0   cells_moved 0   nets_rerouted 1382

The 326 added cells are the patch's 287, one leaf buffer, 31 buffers of ``repair_design`` on changed nets
(28 of them for fanout, where a net of the routed design took new loads) and 7 of the timing repair on the
extracted route (6 for hold). An antenna repair after global routing had bridged 334 nets, most of which the
patch had not changed. The detailed router cures the antennas of the nets that it routes, so that repair was
dropped (commit f5edaca): check_antennas finds no violation, and the figure fell to 1,047 nets, 650 of the
nets that 1.1 also has and the ECO's new nets. Of those 650, 365 are neighbours that the router moved to reach
the new pins. Holding the unchanged nets' wires fixed did not route: 104 pins of new cells had no access
point (DRT-0073).

The goals of ``signoff/ddn_top_eco.toml`` take their bounds from this run, as the specification derives them:
345 cells added, 0 moved, 1,400 nets rerouted.

.. list-table:: The ECO's own timing report, func mode, ns
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - database
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - release 1.1 routed top
     - +0.874
     - +0.135
     - +2.457
     - +0.056
   * - ECO after routing (3_route)
     - +0.576
     - +0.135
     - +2.449
     - +0.056
   * - ECO after the timing repair (4_repair)
     - +0.736
     - +0.135
     - +2.451
     - +0.056

The worst setup path of the ECO is a new one, the ``hrdata`` read multiplexer into its output budget of 5 ns
(``regs.data_word[7]`` to ``hrdata[8]``). The stage from the patched RTL to the final GDS takes 141 s on 4
threads, and the 1.1 top's layout from its netlist 314 s (runs/16).
