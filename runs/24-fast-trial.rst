24 Trial synthesis and first placement at 6.666 ns
==================================================

Release 1.6 runs ``clk`` at 6.666 ns. Both levels were synthesized from release 1.5's sources at the new
period (``make fast-tile-synth fast-top-synth``) and placed by their flows, the tile on release 1.0's outline
(``flow/fast/tile.mk``) and the top on release 1.5's settings with the 1.6 tile's views
(``flow/fast/top.mk``). Slacks are at the slow corner in ``func``, with placement parasitics and ideal
clocks, from ``scripts/path_classes.tcl``.

Trial synthesis
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - cells (registers)
     - cell area
     - synthesis's own estimate
   * - tile at 7.5 ns (release 1.0)
     - 12,342 (2,495)
     - 216,567 um2
     - missed by 0.13 ns
   * - tile at 6.666 ns
     - 12,370 (2,495)
     - 217,216 um2 (+0.3%)
     - missed by 0.13 ns
   * - top at 7.5 ns (release 1.5)
     - 20,194 (5,668)
     - 2,234,394 um2 with the SRAMs
     - met by 0.10 ns
   * - top at 6.666 ns
     - 20,670 (5,668)
     - 2,236,632 um2 with the SRAMs
     - met by 0.02 ns

The tile's functional cells grew by 0.3% of the 5% that its outline leaves (V5). On release 1.0's outline
the synthesized cells, each flop counted as its scan flop, fill 58.0% of the core (57.9% in release 1.0).

Tile at first placement
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 30

   * - class
     - slack
     - worst path
     - main delays
   * - internal
     - +0.605
     - ``u_wmedian.g_block[3].block_q[0]`` to ``u_wmedian.first_reaches[8]``
     - clock to output 0.406, ``_19538_`` 0.216
   * - exchange out
     - +0.592
     - ``u_window.east_out[53]`` to ``east_out[53]``
     - clock to output 0.372, output buffer 0.286
   * - strip port in
     - +0.939
     - ``ctl_valid`` to ``u_window.column_left[47]``
     - ``_13615_`` 0.566, fanout buffer 0.216
   * - strip port out
     - +2.468
     - ``wb_total[5]`` to ``wb_count[5]``
     - clock to output 0.388, output buffer 0.276
   * - exchange in
     - +3.445
     - ``west_in[47]`` to ``u_window.column_left[47]``
     - ``_13615_`` 0.556
   * - scan port
     - +2.093
     - ``scan_in[0]`` to ``tap_weight[24]/SCD``
     - scan input buffer 0.492

Every class had slack, the ten-input median included, so the tile's logic was not split again and
release 1.6 has no RTL patch (``eco/fast`` holds only the rule that copies the sources). The 42 spare
clusters of release 1.3's mix stand at sites laid out for 85 um, and the farthest functional cell is
75.3 um from a complete cluster.

Top at first placement
----------------------

The first placement failed only on its scan ports::

  wns -0.612 ns
  failing  -0.612 ns from scan_in[12] to strip[2].tile/scan_in[0]
  wns without port paths 0.335 ns, from strip[0].bank.depth_slot[2].sram.macro/A_DOUT[33] to strip[0].bank.depth_slot[2].sram.dout[33]$_DFF_P_/D

Timed on the routed 1.5 top at 6.666 ns, the worst path was the scan output of strip 2's first chain
(``strip[2].tile/scan_out[0]`` to ``scan_out[12]``, -0.173 ns: 3.274 ns in the tile's clock to output and
0.864 ns in the port buffer). A flop on ``clk`` now ends each of the 24 chains that leave a tile, beside its
scan output port (``flow/fast/top_scan_ports.tcl``), as V2 of the review asks. Flops were first put at both
ends of those chains, and sign-off's equivalence then failed on the tiles' scan inputs::

  fail macros: 24 of 11492 macro inputs differ from the synthesised netlist: strip[3].tile/scan_in[0], ...

so the chains' inputs keep their route, which the placement's repair buffers to time (the input side had
+0.207 ns on the routed 1.5 top at 6.666 ns). With the output flops and the spares kept off the SRAMs'
pin edges (runs/25):

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - class
     - first
     - with flops
     - worst path with flops
   * - scan port
     - -0.612
     - +0.426
     - ``scan_in[18]`` to ``scan_in_stage_18/SCD`` (both ends flopped), input buffer 1.801
   * - SRAM read
     - +0.335
     - +0.336
     - ``strip[0].bank.depth_slot[2]`` ``A_DOUT[33]`` to its read register, macro 5.435
   * - other internal
     - +0.393
     - +0.306
     - ``strip[2].bank.port_level3`` to ``strip[2].bank.win_depth[9]``, buffers 0.848 and 0.720
   * - memory test
     - +0.434
     - +0.393
     - ``east_stage.expected_even`` to ``strip[1].bank.depth_slot[4].sram.bist_fail``
   * - configuration
     - +1.024
     - +1.030
     - ``config_sync.mbist_req_seen`` to ``s_axis_tready``
   * - SRAM write
     - +1.551
     - +1.408
     - ``feeder.step`` to ``strip[3].bank.cand_slot[3]`` ``A_WEN``
   * - strip port out
     - +1.387
     - +1.377
     - ``strip[1].tile/res_valid`` to ``collector.result_valid``
   * - strip port in
     - +1.487
     - +1.514
     - ``feeder.step`` to ``strip[1].tile/step``
   * - exchange
     - +3.565
     - +3.565
     - ``strip[0].tile/east_out[43]`` to ``strip[1].tile/west_in[43]``
   * - ``hclk``
     - +1.848
     - +1.887
     - ``regs.data_word[7]`` to ``hrdata[4]``
   * - stream ports
     - +0.194
     - +0.195
     - ``m_axis_tready`` to ``collector.count[2]``

The "with flops" placement had flops at both ends of the chains; the routed layout keeps only the output
flops (runs/25). Tile pins read about 1.0 to 1.3 ns early here, since the tile's views carry its clock tree
and the top's clocks are still ideal. The configuration class's worst path ends at a port, and stream
port paths fall in no other class.
