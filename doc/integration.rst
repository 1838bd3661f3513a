================================
Ophicleide-DDN integration notes
================================

Ophicleide-DDN is delivered as one hard block, ``ddn_top``, with an L-shaped outline on IHP SG13G2. It contains four instances of the hardened tile ``ddn_tile`` and 36 SRAMs. The tile is delivered with its own views, so that the block can be timed and checked by level. The ports and their behaviour are given in the Ophicleide-DDN interface specification, and the floorplan, clocks and budgets in the Ophicleide-DDN specification.

In normal operation the SoC clocks the block with ``clk`` at 133 MHz (150 MHz for release 1.6) and ``hclk`` at 100 MHz, releases both resets, streams frames into ``s_axis`` and takes results from ``m_axis``. The block runs on its default configuration after the resets, and the AHB-Lite port changes the configuration and reads the status.

Release 1.2
===========

Release 1.2 adds the register ``MIN_RANGE`` at offset 0x2C (see the Ophicleide-DDN interface specification, Registers). It belongs to the configuration set, so software writes it before ``COMMIT`` as any other register of the set, and results of a frame whose depth lies below ``MIN_RANGE`` x 4 leave with their valid bit clear. Its default of 0 gates nothing, so software written for release 1.1 runs unchanged, and a driver that never writes 0x2C sees release 1.1's output stream bit for bit.

Release 1.2 is an ECO on release 1.1's routed top. The outline, pins and pin order, the placement of every 1.1 cell, the clock tree's cells and places, the power grid and the TopMetal1 and TopMetal2 layers are those of release 1.1, and the tile's views are unchanged. An SoC floorplan built for 1.1 takes 1.2 as it stands. ``make eco-handoff`` builds the top's views of 1.2 into ``build/handoff-eco``, with the tile's views of 1.1, in the same files as below. The mean clock arrivals at the port registers are 2.67, 1.71 and 1.17 ns on ``clk`` at the slow, typical and fast corner, as in 1.1, and 0.47, 0.30 and 0.20 ns on ``hclk`` (sign-off of runs/16). Each corner's SDC names the register nearest that corner's mean, which is not always 1.1's, so 1.2's SDC goes with 1.2's netlist and parasitics.

Release 1.3
===========

Release 1.3 adds spare cells to both levels and changes nothing of the function, the ports, the registers or the outlines of release 1.2. Every cell, clock tree and wire of release 1.2's top and release 1.1's tile stays where it was, and only the spares, their tie cells and their tie nets are new (see the Ophicleide-DDN specification, Spare cells of release 1.3). An SoC floorplan built for 1.1 or 1.2 takes 1.3 as it stands. ``make spare-handoff`` builds the views of both 1.3 levels into ``build/handoff-spare``, in the same files as below, with the tile's views rebuilt from the 1.3 tile and a list of the spares of each level, ``ddn_tile/ddn_tile_spares.txt`` and ``ddn_top/ddn_top_spares.txt``. Each line of a list gives a spare or tie cell's name, kind, cluster, origin in microns and orientation.

A later change made in metal alone takes its cells from these lists. A spare is taken into use by disconnecting its inputs from the cluster's tie nets and wiring it to the design; a tie net that loses its last load stays on its tie cell. A cluster offers two scan flops with reset, two inverters, an ``sg13g2_buf_1``, an ``sg13g2_buf_4`` of the clock-tree leaves' kind, two NAND2, NOR2, AND2, OR2, XNOR2, MUX2, AOI21 and OAI21, a hold delay cell ``sg13g2_dlygate4sd3_1`` and two antenna diodes. Every clock leaf of both levels drives its fanout limit of 8, so a new register needs the cluster's ``sg13g2_buf_4`` as a new leaf, and a new register that drives an SRAM data or mask input needs the delay cell. The spare flops are outside every scan chain and every clock net: their clock, data, scan data and scan enable are tied low and their reset high, so a spare flop brought into use joins no chain unless the change links it, and the chain lengths of the Scan section stay as they are.

Release 1.4
===========

Release 1.4 adds ``STATUS.DISCARD`` and ``CTRL.DISCARD_IRQ_EN``, and ``irq`` gains the term ``DISCARD`` and ``DISCARD_IRQ_EN`` (see the Ophicleide-DDN interface specification, Registers and Interrupt). Software of release 1.3 that writes 0 to ``CTRL[1]``, as the register map asks of bits that no field occupies, sees the same ``irq`` and the same registers, except that ``STATUS[3]`` now reads the flag. A driver that writes ones there, ``CTRL`` = 0xFFFFFFFF for instance, enables the discard interrupt: the first discarded pixel after ``rst_n`` raises ``irq``, and a handler that clears only ``ERROR`` leaves ``irq`` high until it also writes 1 to ``STATUS[3]``. Such a driver must be changed before it runs on 1.4.

Release 1.4 is made in the metal layers alone from spare cells of the 1.3 top (see the Ophicleide-DDN specification, Discard interrupt of release 1.4). Every cell, fill cell included, stands where it stood in 1.3 with its master, and the outline, pins, power grid, TopMetal1 and TopMetal2 are unchanged, so an SoC floorplan built for 1.3 takes 1.4 as it stands, and only eight masks change: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 (``ddn_top/ddn_top_masks.txt`` of the hand-off lists every layer). Every front-end layer, Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2 are those of 1.3. The tile and its views are those of 1.3. ``make metal-handoff`` builds the top's views of 1.4 into ``build/handoff-metal``, in the same files as below, and ``ddn_top/ddn_top_spares.txt`` lists every spare with the function of each used one. The mean clock arrivals at the port registers are 2.67, 1.71 and 1.17 ns on ``clk`` at the slow, typical and fast corner, and 0.47, 0.30 and 0.20 ns on ``hclk``, as in 1.2 and 1.3 (sign-off of runs/20); each corner's SDC of the 1.4 hand-off names its own reference register and goes with the 1.4 netlist and parasitics. The scan chains that took the new registers are longer: chains 24 to 30 hold 689 to 705 flops and chain 31 holds 296 (the 1.4 hand-off netlist gives the order).

Release 1.5
===========

Release 1.5 adds a memory test of the 36 SRAMs, the registers ``MBIST_CTRL``, ``MBIST_STATUS``, ``MBIST_FAIL0`` and ``MBIST_FAIL1`` at 0x30 to 0x3C, and three ports on the west edge, ``mbist_start``, ``mbist_done`` and ``mbist_fail`` (see the Ophicleide-DDN interface specification, Memory test). Software of release 1.4 that never writes 0x30 to 0x3C sees the same registers and streams. Reads of 0x30 to 0x3C return the test's state where 1.4 returned 0.

An SoC test controller runs the test through the ports. It asserts ``rst_n`` for at least 4 ``clk`` cycles with ``clk`` at 7.5 ns, releases it, holds ``mbist_start`` low from before the release until at least 8 ``clk`` cycles after it, and then raises it. Right after ``rst_n`` the pipeline is empty and no frame waits, so the request is always taken. ``mbist_done`` rises at the 1,673rd or 1,674th ``clk`` edge after ``mbist_start`` rises (12.6 us), and ``mbist_fail`` is valid with it and stays until the next test or ``rst_n``. A controller that starts the test while frames run must first stop the input stream and wait for the drain, about 1,024 cycles after the last pixel of a frame. A request refused there shows only in ``MBIST_STATUS.REFUSED``, and ``mbist_done`` keeps its level, so a controller that finds ``mbist_done`` high waits for it to fall at the start of the test, and every controller bounds its wait. Software starts the test by ``MBIST_CTRL.START`` and polls ``MBIST_STATUS`` until ``BUSY`` is 0, then reads ``DONE``, ``FAIL``, ``REFUSED`` and the flags. The flags name the failing macros by strip and slot. The test leaves the SRAM contents unspecified, so the next frame starts as after ``rst_n``, without earlier rows or depths.

The test accesses all 36 macros in every cycle, against about 0.7 of them on average in the workload, and the block's power rises while it runs. Sign-off's power analysis on the window of a test gives 329.79 mW for the block with its tiles, against 183.24 mW on the workload, and a static drop of 0.354% on both (runs/27).

Release 1.5 is a new layout of the top, from synthesis, on release 1.1's outline with the same SRAM and tile places and pins, and the three test ports added on the west edge among the scan ports (Metal3). An SoC floorplan built for 1.1 takes the 1.5 top with the three added pins. The tile and its views are those of release 1.3. ``make mbist-handoff`` builds the top's views of 1.5 into ``build/handoff-mbist``, in the same files as below, with the 1.3 tile's views and a list of the top's spares. The mean clock arrivals at the port registers of the mended top are 2.47, 1.57 and 1.07 ns on ``clk`` at the slow, typical and fast corner, and 0.44, 0.29 and 0.20 ns on ``hclk`` (sign-off of runs/27). The scan chains hold 760 to 765 flops on ``clk`` (chains 24 to 30) and 339 on ``hclk`` (chain 31), and the 1.5 hand-off netlist gives their order.

Release 1.6
===========

Release 1.6 is a speed grade of release 1.5 with ``clk`` at 150 MHz (6.666 ns), so that a frame's 49,152
steps take 327.7 us and the SoC's 3,000 frames per second mode, which reads the array every 333 us, is
served. Function, registers, ports and their budgets in ns, the outline, the pins and the SRAM and tile
places are those of release 1.5, so an SoC floorplan built for 1.5 takes the 1.6 top as it stands. The
tile and the top are laid out anew at 6.666 ns and signed off as ``ddn_tile_150`` and ``ddn_top_150``.
Both grades stay buildable from the same checkout, and the SoC chooses one:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - grade
     - ``clk``
     - views
     - constraints
   * - 133 MHz (release 1.5)
     - 7.5 ns
     - ``make mbist-handoff``, ``build/handoff-mbist``
     - ``constraints/ddn_top_mbist.sdc``
   * - 150 MHz (release 1.6)
     - 6.666 ns
     - ``make fast-handoff``, ``build/handoff-fast``
     - ``constraints/ddn_top_150.sdc``, ``constraints/ddn_tile_150.sdc``

The views of the 150 MHz grade are the same files as below, the tile's from the 1.6 tile and the top's
from the 1.6 top, and they go together: the 1.6 tile's models carry its own clock tree, which the 1.6
top's tree is balanced to. A 150 MHz part run at 133 MHz meets every 133 MHz budget, since no path of it
needs more than one period and hold does not depend on the period. The 133 MHz views do not describe a
1.6 part.

Power scales with the clock. On the workload sign-off gives 183.24 mW at 133 MHz and 203.58 mW at 150
MHz, and in a memory test 329.79 mW and 367.72 mW, with a static drop under 0.4% in every case against
the top's 2.0% (runs/27). The memory test takes 1,670 cycles, 11.1 us at 150 MHz.

The 1.6 tile's slow model is pessimistic by 110.4 ps at strip 3's ``ctl_last``, beyond the specification's
100 ps: there the top drives ``ctl_last`` and ``ctl_eol`` from one register, and flat timing leaves out the
tile's paths that need the two apart, which the model keeps. Timed with the models, that path shows 2.886
ns of setup slack at slow, flat 2.996 ns. Every other boundary path lies within 25.2 ps at slow; at typical
and fast the largest differences, 46.7 and 38.4 ps, are at the same pin (runs/26).

Each of the 24 scan chains that leave a tile ends in a flop of the top beside its scan output port, so
those chains are one flop longer than in 1.5 (416 or 417 flops), and the chains' order in the 1.6 hand-off
netlist counts it. The test controller's shift at 25 MHz is unchanged.

Mends of the delivered tops
===========================

The 133 MHz and 150 MHz tops are built with four mends of the top's configuration crossing, feeder and
memory test registers, and laid out anew on the same outline, pins, SRAM and tile places and tile views, so
an SoC floorplan built for 1.5 or 1.6 takes them as they stand (see the Ophicleide-DDN specification, Mends
of the delivered tops). Releases 1.1 to 1.4, and the 1.5 and 1.6 tops as first delivered, keep these faults:
``hresetn`` during a configuration transfer can stage and apply the defaults, or a mix of two sets, before
its release, ``rst_n`` alone can leave ``ERRORS``, ``DISCARDS`` and ``CONFIG_VALID``, and from 1.5
``MBIST_STATUS``, at their old values until its release, a pixel with ``tuser`` and ``tlast`` outside a frame
counts no error, and from 1.5 a refused ``START`` shows the earlier result for one ``hclk`` cycle before
``REFUSED`` is set.

Hand-off views
==============

``make handoff`` builds every view from a clean checkout into ``build/handoff``. Each view comes from the final database of its level, and is valid only together with the sign-off run of that database, which the README names with its commit.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - file
     - contents
     - source
   * - ``ddn_tile/ddn_tile.lef``
     - abstract of the tile, supply pins on Metal5
     - the tile's final database
   * - ``ddn_tile/ddn_tile.gds``
     - the tile's layout
     - the tile's flow, checked by the tile's sign-off
   * - ``ddn_tile/ddn_tile_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
     - one session a corner, each from that corner's parasitics, from constraints without a driving cell
   * - ``ddn_tile/ddn_tile.v``
     - the routed netlist, with its scan chains
     - the tile's final database
   * - ``ddn_tile/ddn_tile_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics at max RC, typical and min RC
     - one extraction with the kit's rules, capacitance times 1.12 (slow) and 0.88 (fast)
   * - ``ddn_tile/ddn_tile_MODE_CORNER.sdc``, MODE ``func`` or ``shift``, CORNER ``slow``, ``typ`` or ``fast``
     - constraints of each mode for one corner, every port budget a number
     - written by the timer from the final database after the mode's constraints ran, one corner a session
   * - ``ddn_top/ddn_top.gds``
     - the block's layout with the tiles and SRAMs merged, boundary drawn as the L
     - the top's flow, checked by the top's sign-off
   * - ``ddn_top/ddn_top.lef``
     - abstract with SIZE the bounding box, the L as a polygon on the OVERLAP layer, nothing in the notch
     - the top's final database
   * - ``ddn_top/ddn_top.v``, ``ddn_top_*.spef``, ``ddn_top_*.sdc``
     - as for the tile
     - as for the tile
   * - ``model_accuracy/model_accuracy.rst``
     - slack on the tile's boundary paths with the models against flat extracted timing, each corner
     - generated by ``scripts/model_accuracy.py``

The top's SPEF holds the top's own nets, with the tile instances and SRAMs as cells. A flat analysis reads the tile's SPEF once for each of the four instances (``read_spef -path strip[s].tile``). The hand-off SDC needs no file of the project or of any tool. Each corner has its own file, because its port delays count from one register of the block, named by ``-reference_pin``, whose clock arrival is the nearest to that corner's mean arrival at the block's registers. A timer that reads a corner's parasitics and Liberty must read that corner's SDC. Read back in a fresh session, these constraints give sign-off's worst slacks within 0.05 ps at every level, mode and corner of every release (runs/23).

Clock agreement
===============

Both clocks enter as single pins, ``clk`` (7.5 ns) on the west edge and ``hclk`` (10 ns) on the north edge, and they are asynchronous to each other. The block contains its own clock trees and needs no relation between them.

Every port budget counts from the mean clock arrival at the block's port registers of that interface, not from the clock pin. The SoC must therefore clock the registers that launch ``s_axis_*`` and ``m_axis_tready`` and capture ``s_axis_tready`` and ``m_axis_*`` at that arrival, and the AHB-Lite master's registers at the mean arrival of the register block's port registers on ``hclk``. With these arrivals the budgets of the Ophicleide-DDN specification, Port budgets, hold as sign-off measured them. The port registers of each interface lie within sign-off's port-skew window of their mean.

.. list-table:: Mean clock arrival at the port registers, from the clock pin
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - interface
     - clock
     - slow
     - typical
     - fast
   * - ``s_axis``, ``m_axis``
     - ``clk``
     - 2.67 ns
     - 1.71 ns
     - 1.17 ns
   * - AHB-Lite, ``irq``
     - ``hclk``
     - 0.46 ns
     - 0.29 ns
     - 0.20 ns

The figures are sign-off's, from the routed top of runs/13, and the port registers of each interface lie within 0.28 ns of their mean. An integrator who times the block flat with its netlist and SPEF obtains these arrivals directly. With the hand-off SDC, the reference registers above give the same arrivals.

Resets
======

``rst_n`` resets the compute domain and ``hresetn`` the fabric domain, and each may be asserted alone. ``rst_n`` may be asserted and released at any time, because the block releases it through its own two-stage synchronizer. ``hresetn`` must be released synchronously to ``hclk``, as AHB requires, and it is timed as recovery and removal against the AHB-Lite input budget. The order of the two releases is free.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - reset
     - minimum
     - first access after release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``s_axis_tready`` is low at the first six ``clk`` edges after ``rst_n`` rises. When ``rst_n`` alone was held for at least eight ``clk`` cycles with no configuration transfer open or waiting, it is high at the seventh; otherwise it rises once the compute side has received the configuration. The first frame is the first whose ``tuser`` pixel arrives after that.
   * - ``hresetn``
     - 8 ``hclk`` cycles, with ``clk`` running
     - an AHB-Lite transfer in the first cycle after release is accepted. ``BUSY`` reads 1 until the defaults have been sent, and they take effect at the next frame start.

After both resets the block needs no software action to run on its default configuration. A different configuration is written to the registers and sent by a write to ``COMMIT``, and it applies from the next frame start.

Scan
====

The block has full scan with mux-D flops and 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]``. Chains never mix clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 32

   * - chains
     - clock
     - flops a chain
     - contents
   * - 0 to 23
     - ``clk``
     - 415 or 416
     - tile t holds chains 6t to 6t + 5
   * - 24 to 30
     - ``clk``
     - 689 to 692
     - the top's compute flops, the SRAM read registers among them
   * - 31
     - ``hclk``
     - 271
     - the register block and the fabric side of the crossing

Shift runs at 25 MHz on both clocks, with ``scan_en`` = 1 and ``test_mode`` = 1. ``test_mode`` opens every clock gate through its test enable and routes ``rst_n`` around its synchronizer to every compute register, so ``rst_n`` acts directly in test and must be held high during shift. ``scan_out`` is gated by ``scan_en`` and is 0 in functional operation, where ``scan_en`` and ``test_mode`` must be 0. The chain lengths and the order of flops are those of the hand-off netlists, from which the SoC's pattern generator takes them.

Memories and their test
=======================

In releases 1.1 to 1.4 the 36 SRAMs (RM_IHPSG13_1P_64x64_c2_bm_bist) are not on the scan chains, and their BIST inputs are tied to 0 inside the block, with ``A_DLY`` tied to 1. Those releases have no memory test port, so the SoC has no direct access to the SRAMs. Every word of every SRAM is written and read in each frame, so the memories can be tested only through the function, by streaming frames whose results are known. The SoC must provide that test, for example from the test cases of the reference model, and should expect it to find faults that change a result but not every fault that a march test would find. The SRAMs' read registers are on the chains, so their outputs are observed by scan once a frame has been run.

Release 1.5 drives the BIST ports from the block's own memory test, started from ``mbist_start`` or ``MBIST_CTRL`` (see Release 1.5 above and the Ophicleide-DDN interface specification, Memory test). The SRAMs stay off the scan chains, and ``A_DLY`` stays tied to 1.

Supply
======

The supplies are ``VDD`` and ``VSS``, at 1.2 V nominal. The block's supply pins are its TopMetal2 straps, which run east to west across the outline and join the tiles' Metal5 straps and the SRAM grid below. Of the 3% static IR drop per rail, the block's grid takes 2.0% at the top and 1.0% in the tiles, counted from the TopMetal2 pins. Sign-off measured 0.35% at the top and 0.11% in the tile on the workload (runs/13). The SoC grid that feeds the TopMetal2 pins must stay within the remaining share of its own budget.

Fill and density
================

No metal fill and no Activ or GatPoly fill is drawn in the block, and density was not checked at either level. The SoC's fill must cover the block's area on every layer at chip level, keep the kit's spacing to the block's shapes, and stay out of the SRAMs. The hand-off parasitics contain no fill, so the SoC should time the block again with its fill extracted, or keep the fill's coupling within its own margin.

Outline, notch and pins
=======================

The block's outline is an L of 3104.64 x 2627.10 um less its north-east corner of 1034.88 x 1050.84 um from (2069.76, 1576.26), which is left to the laser timing generator. The L covers 7,068,706 um\ :sup:`2` of its 8,156,200 um\ :sup:`2` bounding box. Release 1.0's outline was 3193.92 x 2967.30 um with a notch of 1064.64 x 1186.92 um, and the pins kept their edges. No cell, wire, pin, obstruction or power strap of the block enters that corner, and the LEF describes the L, so the SoC's placer and router can use it.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - edge
     - pins
     - layer
   * - west
     - ``s_axis_*``, ``m_axis_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Metal3
   * - north, west arm
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hreadyout``, ``hrdata``, ``hresp``, ``irq``, ``hclk``, ``hresetn``
     - Metal4

The output stream pins sit at y = 742 to 799 um on the west edge and the input stream pins at y = 1,592 to 2,616 um, ``clk`` at 1,732 um, and the AHB-Lite pins on the north edge at x = 11 to 1,643 um, above the register block. The exact pin positions are those of the LEF. Inputs are timed with an sg13g2_buf_4 driver and outputs with a 20 fF load.

The block's signals use Metal1 to Metal5, and its grid uses Metal5, TopMetal1 and TopMetal2 over the whole outline. SoC signals should route around the block, or over it on TopMetal1 and TopMetal2 only where the SoC's grid leaves tracks free.

The tile abstract states no antenna areas. The block places an antenna diode beside each tile input that a top net drives and beside each cell input that a tile output drives, after the repair that follows global routing. A net between two tiles only crosses the 20 um channel and has none. A strict antenna deck, which counts no driver as a diode, finds nothing in the merged GDS (runs/13). A net that the SoC connects to a block pin is protected by the block's own input buffers and diodes only inside the block.

Measured figures
================

The figures below come from the layout and sign-off runs of runs/13 unless named.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - item
     - figure
   * - tile outline
     - 716.64 x 676.62 um, 58.9% utilization at the floorplan
   * - top outline W x H, notch
     - 3104.64 x 2627.10 um, notch 1034.88 x 1050.84 um from (2069.76, 1576.26)
   * - tile clock, pin to flop, slow / typical / fast
     - 1.09 to 1.25 ns / 0.69 to 0.81 ns / 0.47 to 0.55 ns, skew 0.16 / 0.12 / 0.08 ns (``tile-clock-check``)
   * - top clock, root to flop with the tiles' flops, slow / typical / fast
     - 2.43 to 3.13 ns / 1.60 to 2.04 ns / 1.13 to 1.45 ns, skew 0.70 / 0.44 / 0.32 ns (``top-clock-check``)
   * - tile models against flat timing, 3,704 boundary paths a corner
     - largest difference 44.7 ps slow, 16.5 ps typical, 17.5 ps fast (model accuracy report of runs/13)
   * - cycles per frame, back-to-back frames
     - 49,152
   * - power on the workload, typical corner
     - 19.9 mW a tile; 178.0 mW for the top with its tiles, 126.2 mW of it in the SRAMs
   * - SRAM timing at the fast corner
     - taken from the SRAM's view at -55 C, the nearest that the kit provides
