10 Closure against the frozen outlines, and the hand-off views
=============================================================

The limits now cap both outlines as goals on ``die_area_um2``: 484,893 um2 for ``ddn_tile`` and 9,477,319 um2,
the L's bounding box, for ``ddn_top``. Both levels were built again from RTL and signed off on commit
d228b4f: ``signoff run signoff/ddn_tile.toml --record`` gave SIGNOFF PASS with 28 checks, then
``signoff run signoff/ddn_top.toml --record`` SIGNOFF PASS with 30, both goals of the top included. The RTL
is unchanged since f3d913a.

What changed in the layout
--------------------------

The tile's Liberty views had been written from the nominal extraction at all three corners. Timed against
the tile flat at max RC, the slow model was up to 125.5 ps optimistic, with 118 boundary paths beyond the
100 ps target; at nominal RC the same comparison had shown 33 ps. Each corner's view is now written from its
own parasitics: one extraction with the kit's rules, with capacitance times 1.12 at the slow corner and 0.88
at the fast one, as sign-off forms its max and min RC corners. The top was rebuilt against the new models.
Its worst setup slack fell to +0.474 ns, because the slow model now carries the tile's exchange and bank-port
paths at max RC, and its fast-corner hold rose to +0.058 ns.

``rst_n`` is now launched at ``clk``'s edge in the top's constraints. Its maximum delay of one period is
unchanged, and the timer's setup check no longer reports it as an unclocked input, nor the tiles' reset
pins as unconstrained in shift.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/09
     - this run
   * - tile setup slow / hold fast, func (ns)
     - +0.303 / +0.092
     - +0.303 / +0.092
   * - top setup slow / hold fast, func (ns)
     - +0.742 / +0.046
     - +0.474 / +0.058
   * - top cell area (um2)
     - 607,822
     - 614,133
   * - top power on the workload (mW)
     - 178.5
     - 178.4
   * - tile models against flat, largest difference at slow / typ / fast (ps)
     - 33 / 17 / 22 at nominal RC; 125.5 at slow with max RC
     - 44.2 / 16.5 / 17.3
   * - top mutants, all / control
     - 90% / 100%
     - 93.3% / 100%

Timing at sign-off
------------------

Worst slack in ns from sign-off's reports, TNS 0 at every corner and mode.

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup slow / typ / fast
     - hold slow / typ / fast
   * - ddn_tile func
     - +0.303 / +0.694 / +0.907
     - +0.291 / +0.165 / +0.092
   * - ddn_tile shift
     - +22.394 / +23.321 / +23.818
     - +0.291 / +0.165 / +0.092
   * - ddn_top func
     - +0.474 / +2.032 / +2.719
     - +0.153 / +0.114 / +0.058
   * - ddn_top shift
     - +26.186 / +27.532 / +28.276
     - +0.153 / +0.114 / +0.058

The three worst setup paths at the slow corner in ``func``, from sign-off's ``setup.rpt``::

  ddn_tile
    Startpoint: u_window.west_out[32]$_DFF_P_   Endpoint: west_out[32] (output port)   0.3032 slack (MET)
    Startpoint: u_window.west_out[31]$_DFF_P_   Endpoint: west_out[31] (output port)   0.3084 slack (MET)
    Startpoint: u_window.west_out[33]$_DFF_P_   Endpoint: west_out[33] (output port)   0.3117 slack (MET)
  ddn_top
    Startpoint: strip[3].bank.cand_slot[0].sram.macro
    Endpoint: strip[3].bank.cand_slot[0].sram.dout[29]$_DFF_P_                    0.4741 slack (MET)
       2.4658 ^ strip[3].bank.cand_slot[0].sram.macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
       7.9146 ^ strip[3].bank.cand_slot[0].sram.macro/A_DOUT[29]
       9.3444 ^ rebuffer17702/X (sg13g2_buf_1)      140.6 fF, slew 0.891
      10.4201 ^ strip[3].bank.cand_slot[0].sram.dout[29]$_DFF_P_/CLK
    Startpoint: strip[3].bank.cand_slot[0].sram.macro
    Endpoint: strip[3].bank.cand_slot[0].sram.dout[31]$_DFF_P_                    0.6462 slack (MET)
    Startpoint: s_axis_tvalid (input port clocked by clk)
    Endpoint: feeder.row_is_last$_DFF_PP0_                                        0.6862 slack (MET)

The tile's worst paths run from the exchange registers to the ``west_out`` pins, against an output budget of
6.0 ns that leaves the neighbour's window register 1.5 ns. The register's clock to output and the route to the
pin limit them; a pin nearer the register or a larger budget share would move them, but the budget is the
specification's. The top's worst path is an SRAM read: the macro's clock to data takes 5.45 ns of the 7.5 ns
period, and three sg13g2_buf_1 carry the bit 1.43 ns to its read register, the last into 140 fF. The read
register's clock arrives 1.73 ns after the macro's, behind the read clock gate, which already lends the path
that time. A stronger driver in place of the buffer string, or the read register moved to the macro's pin,
would move it. The third path is the stream input's 3.0 ns budget into the feeder.

The three worst hold paths at the fast corner in ``func``, from ``hold.rpt``::

  ddn_tile
    Startpoint: cfg_threshold[8] (input port)       Endpoint: threshold[8]$_DFF_P_        0.0915 slack (MET)
    Startpoint: cfg_tap_weight[63] (input port)     Endpoint: tap_weight[63]$_DFF_P_      0.0933 slack (MET)
    Startpoint: cfg_tap_weight[62] (input port)     Endpoint: tap_weight[62]$_DFF_P_      0.0934 slack (MET)
  ddn_top
    Startpoint: strip[1].bank.cand_din[54]$_DFF_P_  Endpoint: strip[1].bank.win_cand[34]$_DFF_P_          0.0577 slack (MET)
    Startpoint: strip[0].bank.cand_din[8]$_DFF_P_   Endpoint: strip[0].bank.cand_slot[3].sram.macro       0.0616 slack (MET)
    Startpoint: strip[1].bank.depth_din_level[3]$_DFF_P_  Endpoint: strip[1].bank.depth_slot[0].sram.macro  0.0678 slack (MET)

The tile's are its configuration inputs, whose minimum input delay of 0 ns meets a short path into the
registers that hold the configuration. The top's are the bank's write-data registers, into the window's
forwarding register and into the SRAMs, whose input hold the shared hold buffers of each bank cover. Both
flows repair hold to a margin of 0.1 ns with their own parasitics, and sign-off's min RC leaves 58 to 92 ps.
A larger margin in the repair would move them.

The fabric clock ``hclk`` (10 ns), worst paths of its own group in ``func``:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - path
     - hold
     - path
   * - slow
     - +1.991
     - ``regs.data_word[9]`` to ``hrdata[3]``
     - +0.407
     - ``haddr[5]`` to ``regs.data_word[3]``
   * - typical
     - +3.022
     - the same
     - +0.232
     - the same
   * - fast
     - +3.628
     - the same
     - +0.132
     - the same

Its setup is limited by the read-data output budget of 5.0 ns from the register block's mean clock arrival,
and its hold by the address input against a 0 ns minimum input delay.

Layout checks beyond sign-off
-----------------------------

The top's drc with the kit's extra rules ran in a configuration of its own (``signoff/ddn_top_drc.toml``,
``--only drc``). On the GDS of runs/09 it passed with no marker in 54 minutes::

  PASS  drc          3 of 3 items passed, 3267 s

On this run's GDS it passed again, in 59 minutes::

  PASS  drc          3 of 3 items passed, 3556 s

The strict antenna deck (``make top-antenna-strict``), which counts no driver as a diode, found nothing on
the GDS of runs/09. On this run's GDS it ran in 14 minutes and found two gates over the kit's ratio of 200,
both within the 220 that may stand::

  stands Ant.b_Metal3 at 3017.57,544.92: cumulative ratio 200.0
  stands Ant.b_Metal3 at 3017.57,546.79: cumulative ratio 200.0
  antenna: 10 markers (Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2);
    10 within ratio 220, 0 failing

Both are gates of ``input2621``, the input buffer of ``east_in[38]`` in tile 3, which the markers repeat at
each higher metal. Tile 3's ``east_in[37:43]`` are tied at the top through buffers of the tie cell's fanout
(``rebuffer18642``). The flow placed their diodes on that net before global routing, where no site is free
east of tile 3, so they were legalized above the tile. The repair after global routing then split the net's
loads by place between two new buffers: ``fanout22247`` drives the seven pins and ``fanout22246`` the diodes
(``tile_diode_1404`` and its neighbours, on ``net22156``). Placing the tile diodes after that repair, or
keeping the repair off the nets into tile inputs, would protect the pins; neither was done, since the ratio
stands.

``make antenna-self-test`` draws one gate under a 29 x 29 um Metal1 plate, which fails at every metal with a
cumulative ratio of 5567.5. The top's flow places 1,692 diodes beside the tiles' inputs and the cells that
the tiles drive before global routing, so the nets that cross a tile's edge are protected although its
abstract has no antenna areas.

The top's floorplan check on the final DEF passed every item, channels between tiles included::

  PASS tile_channels: 4 tiles in a row, channels 20.16, 20.16, 20.16 um
  PASS floorplan of top: 0 checks failed, 0 pending

Bench and mutants
-----------------

The bench checks the compute reset's release at every ``rst_n``: ``s_axis_tready`` low at the first six
``clk`` edges and high at the seventh when the request is already up. That kills mutant 16, the reset
synchronizer with its first stage stuck at 1. Mutants 18 and 25 (a needless read of candidate slot 0 in bank 1,
and a read register of bank 0 loaded after writes) and the tile's mutant 91 (the window's west-load flag
without reset) change nothing at the ports; the bench's inside build (``make inside-check``) fails on each of
them, but sign-off's mutant check keeps its bench outside the design, so they survive there::

  note: survivor 18 (all): rtl/top/ddn_bank.sv:154: bit 0 of 'cand_bits[q4] = 1'b1' stuck at 1
  note: survivor 25 (all): rtl/top/ddn_bank.sv:261: '!depth_wen[n]' stuck at 1
  note: survivor 91 (control): rtl/tile/ddn_window.sv:56: u_window.west_load is never reset

Scores: tile 100% of all and 95% of control mutants, top 93.3% and 100%. Coverage stays 100% of lines and
branches at both levels, and every frame takes 49,152 cycles.

Hand-off views
--------------

``make handoff`` built every view in 2 minutes 5 seconds. A fresh laypnr session that reads the kit's
technology LEF and the new ``ddn_top.lef`` sees the L::

  readback: ddn_top BLOCK, size 3193.92 x 2967.30 um
  readback: outline rectangle (0.00, 0.00) to (3193.92, 1780.38)
  readback: outline rectangle (0.00, 1780.38) to (2129.28, 2967.30)
  readback: outline area 8213676 um2 of 9477319 um2, free corner from (2129.28, 1780.38)
  readback: 263 pins with 339 shapes

The floorplan check's abstract mode fails on the old rectangular LEF on ``notch``, ``outline_def`` and
``outline_gds``. The hand-off SDC, read back in a fresh session a mode and corner (``make
handoff-sdc-check``), gives sign-off's worst slacks within 3.7 ps with the setup check clean::

  ddn_tile  func   slow       0.3052     0.3032     +2.0     0.2929     0.2911     +1.8  clean
  ddn_top   func   slow       0.4742     0.4742     +0.0     0.1527     0.1527     -0.0  clean
  ddn_top   func   typ        2.0359     2.0321     +3.7     0.1144     0.1144     +0.0  clean
  PASS sdc read-back: 0 failures, limit 5 ps

The model accuracy report compares 3,704 boundary paths at each corner. The largest differences are
+44.2 ps at slow (``strip[3].tile/ctl_last``, setup), +16.5 ps at typical and +17.3 ps at fast, the
means of their magnitudes 3.7, 3.1 and 3.0 ps, and none exceeds 100 ps. Forty-eight ``scan_out`` paths are
timed by the model only, since ``scan_en`` holds those outputs constant in the flat view.

Not checked
-----------

Density and metal fill at both levels. The hand-off parasitics are scaled from one nominal extraction, as
sign-off's are, not extracted with corner rules. Mutants 18, 25 and 91 survive sign-off's check.
