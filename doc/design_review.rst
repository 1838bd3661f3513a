===============================
Ophicleide-DDN design review
===============================

The plan was reviewed against the Ophicleide-DDN block implementation specification before design work began, by working concrete cases through it and recomputing its budgets. Findings R1 to R12 are those of that review, S1 to S5 those of the second review, which covered the refinements made to the plan before the RTL was written, F1 to F7 those of a review of the signed-off design and its hand-off views, G1 to G5 those of a review of release 1.0's layout, which led to release 1.1, T1 to T5 those of the review of the plan for release 1.1's smaller outline, E1 to E5 those of the review of the plan for release 1.2, the minimum-range gate made as an ECO on release 1.1's routed top, H2 one of the review of release 1.1, K1 one of the review of release 1.2's result, J1 to J5 those of the review of the plan for release 1.3, spare cells added to both levels' routed layouts, M1 to M5 those of the review of the plan for release 1.4, a discard interrupt made in the metal layers from the 1.3 top's spare cells, B1 to B5 those of the review of the plan for release 1.5, a memory test on a new layout of the top, N1 to N4 those of the review of release 1.4's result, V1 to V5 those of the review of the plan for release 1.6, a 150 MHz speed grade of release 1.5, P1 to P3 those of the review of release 1.5's result, C1 to C4 those of a review of the delivered tops' configuration crossing, feeder and register block, whose fixes the patch ``eco/crossing`` carries, and C5 to C7 those of the reviews of the plan of those fixes. Every fix is part of the Ophicleide-DDN specification and the Ophicleide-DDN interface specification.

The testbench runs named below are those of the top-level testbench. Checks named without a run are sign-off or flow checks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``FRAME_ROWS`` = 192 and frames back to back, rows 190 and 191 of one frame shared depth slots with rows 0 and 1 of the next (192 mod 5 = 2), so their taps and the level-1 and level-2 words of rows 189 to 191 were overwritten before iterations 2 and 3 read them. ``FRAME_ROWS`` = 7 broke the candidate slots in the same way.
     - high
     - Slots come from free-running row counters (mod 4 and mod 5) that advance on every input row and void row and are cleared only by ``rst_n``.
     - workload (192 rows back to back) and rows (7 rows back to back, and with one to three void rows between frames), checked pixel by pixel against the model
   * - R2
     - The depth word stored the temporal tap as an 11-bit bin. On a first exposure (previous depths 0x0000, invalid) with temporal weight 0x4000, taps 16, counts 5, strongest bin 1000 and threshold 8, the median became 0, every candidate was censored and the output was 0.00 instead of 1000.00. A previous depth of 0x1FFE rounded to 2048 and wrapped to 0.
     - high
     - The tap is {valid, bin} with the bin saturated at 2047. The output's valid bit comes from W of iteration 3, so no level carries a valid bit.
     - temporal (invalid previous depths with a large temporal weight, and a directed case at 0x1FFE)
   * - R3
     - A pulse of ``rst_n`` alone returned the shadow registers to their defaults with the handshake idle, so every later frame ran on defaults while the registers read back the programmed values. ``hresetn`` during an open transfer could load a mix of old and default bits or lose the next write.
     - high
     - The fabric side holds a stable copy while a transfer is open, and the compute side stages it and acknowledges. Shadows load from staging only with the pipeline empty. ``rst_n`` clears a configuration-valid flag that holds ``s_axis_tready`` low until a full copy has arrived. After ``hresetn`` no transfer starts until the synchronized acknowledge equals the request.
     - resets (each reset alone in each cycle of a transfer, then a frame checked against the programmed set) and reset_min (the same at the minimum reset lengths)
   * - R4
     - A ``rst_n`` pulse while the source was at pixel (50, 100) made the feeder take that pixel as (0, 0), and every later output frame joined rows of two exposures.
     - high
     - After a reset and after any marker mismatch, input is discarded and counted until a pixel with ``tuser``. An early ``tlast`` or a ``tuser`` inside a frame closes the frame with void pixels.
     - protocol (short row, long row, frame one row short, ``tuser`` inside a frame) and resets (mid-row reset)
   * - R5
     - With a synchronized release of ``hresetn`` and ``hreadyout`` high, a write presented right after the release completed while the slave was still in reset and was lost.
     - medium
     - The register block takes ``hresetn`` directly, since AHB releases it synchronously to ``hclk``, and it is timed as recovery and removal.
     - resets (a write and a read in the first cycle after ``hresetn``, alone and together with ``rst_n``), and recovery and removal timing in sign-off
   * - R6
     - With D = 64 + L + w, iteration 2's read of its lower row hit the depth slot that iteration 1 was writing back, at every strip entry.
     - medium
     - D = 64 + L + 3 + w and a >= L + 3, which bounds w to 22 steps.
     - single-access assertion in every bench run, workload
   * - R7
     - Bus registers at the inner corner on banks 2 and 3 alone made T and L1 arrive at different steps, which gave two writes to one SRAM on 128 columns of each row. They also put the results of tiles 2 and 3 a step late, which collided at the row wrap, and broke the two-step exchange at the edge of tiles 1 and 2.
     - high
     - Every strip has the same register depth on its read, write-back and result paths, with repeaters alone on the long routes.
     - single-access assertion in every bench run, edges (checks at every strip boundary and at the row wrap), setup on the bank-to-tile routes after placement
   * - R8
     - Selecting the result by the position of the iteration-3 front dropped the results still in a tile's pipeline, 48 pixels a row.
     - low
     - The collector takes the result from whichever tile flags one, and asserts that at most one does.
     - output order check in every bench run (each position once, in raster order)
   * - R9
     - Metal1 and Metal5 are both horizontal in the kit, and the grid generator lays stripes only in the preferred direction, so the tile's Metal5 straps ran parallel to the rails and about 90% of the rails had no path to the supply pins.
     - high
     - The tile's grid script draws vertical Metal5 straps with a via stack at each rail crossing, and the top joins them from TopMetal2.
     - grid check at the tile floorplan (the unconnected-supply gate of CI), tile IR drop in the first full pass
   * - R10
     - At the fast corner, with a clock to output of 0.12 to 0.17 ns, 5% derate on both tiles' trees and 0.05 ns of hold uncertainty, exchange hold slack was about -0.03 ns less the capture-minus-launch latency inside the tile, which the tile's skew allows up to 0.3 to 0.6 ns.
     - medium
     - The exchange inputs have a minimum input delay of the neighbour's fastest clock to output less a stated clock-difference budget (-0.28 ns), and each tile's four exchange register groups are clocked within 0.1 ns of each other, so every instance repairs its hold alike.
     - flat timing across the tiles at the fast corner
   * - R11
     - A tile of 740 x 700 um at 58% holds 300,400 um\ :sup:`2`, which fits 16,000 cells only with at most about 2,600 scan flops, while the planned stages need 2,600 to 3,200. The top's estimate left out about 630 tie cells for 5,040 tied SRAM pins and 1,000 to 4,800 cells of hold padding on SRAM inputs.
     - medium
     - The tile outline is set from the flop and cell counts of trial synthesis, with six chains. SRAM write nets are shared per bank so that hold padding sits before the fanout, and tie and hold cells are counted in the top's estimate.
     - cell and flop counts of the first synthesis of each level in the runs table, utilization check at placement
   * - R12
     - Tile clock pins reached at 2.4 ns plus a tile tree of 2.7 ns made exactly the top's 5.1 ns, and the top's registers balanced to the tile flops spread past it.
     - medium
     - The tile's tree targets 1.8 ns under its 2.7 ns cap, the top reaches the tile pins by 2.2 ns and its own registers near 4.0 ns.
     - insertion and skew check on both levels at every corner
   * - S1
     - A set committed while frames ran back to back never took effect, because the shadows load only with the pipeline empty and it never was.
     - high
     - A frame start with a staged set waiting is held. The feeder drains with void rows until the pipeline is empty, loads the shadows, and then starts the frame.
     - registers (a commit during a frame with the next frame queued behind it, checked against the new set)
   * - S2
     - The stream budgets counted from the ``clk`` pin left the output path no time once the port registers were clocked near 4.0 ns after the pin (7.5 - 3.8 - 4.0 < 0).
     - high
     - Port budgets count from the mean clock arrival at the port registers, as sign-off measures them, and the SoC clocks the stream partners at that arrival.
     - port budgets and port-register skew in sign-off at the slow and fast corners
   * - S3
     - ``hresetn`` alone returned the registers to their defaults while the compute side kept the old set, so the registers read back a set that the datapath did not use.
     - medium
     - The fabric side sends the defaults after every release of ``hresetn``. Its transfer copy and acknowledge synchronizer are not reset, so an open transfer closes cleanly first.
     - resets (``hresetn`` alone, then a whole frame on the defaults) and reset_min (``hresetn`` alone in each cycle of a transfer)
   * - S4
     - A ``tuser`` inside a frame left open whether the frame ended short or was filled, and whether that pixel was lost, so the length of the output frame and the start of the next were undefined.
     - medium
     - Void pixels always complete all ``FRAME_ROWS`` rows, and the ``tuser`` pixel is held and starts the next frame.
     - protocol
   * - S5
     - A transfer started by a register write could carry a set in which only some writes of a new configuration had landed (a new ``TAP_0_3`` with the old ``TAP_4_7``), and a frame ran on that mix.
     - medium
     - The set crosses only on a write to ``COMMIT``, as a whole.
     - registers (writes without a commit leave the output unchanged, also across ``rst_n``; a commit while a transfer is open)
   * - L1
     - Layout, not part of the reviewed plan: with 60 um channels between SRAM pairs the top's global routing overflowed 12,100 gcells, because nothing but Metal5 crosses an SRAM and each channel carries its pair's read and write data.
     - medium
     - The channels between SRAM pairs are 90 um. The west arm and the die grow to match, and the tile row and the notch are unchanged.
     - global-route overflow of the top at every layout run (runs 03 and 08)
   * - F1
     - The run records gave no timing paths, so a reader could not tell what limits either level or what would move it.
     - medium
     - The record of the sign-off runs carries excerpts of sign-off's own path reports: the three worst setup paths at the slow corner and the three worst hold paths at the fast corner in ``func`` at each level, and the worst ``hclk`` paths of the top, each with what limits it.
     - runs/10
   * - F2
     - The top's DRC had never run with the kit's extra rules, and the tile's abstract has no antenna areas, so a top net into a tile pin could break the antenna rule in the GDS while the flow's antenna check and sign-off passed.
     - medium
     - The top's drc runs once with the extra rules in a configuration of its own. A stricter copy of the kit's antenna deck, which counts no driver as a diode, is generated from the installed kit and run on the top's merged GDS by ``make top-antenna-strict``, within ``make signoff``. The extra rules found nothing. The strict deck found two gates at a cumulative ratio of 200.0 against 200, within the 220 that may stand: the input buffer of ``east_in[38]`` in tile 3, whose diodes the repair after global routing moved behind another fanout buffer than the pins'. Left as it stands.
     - runs/10 (extra-rules drc, strict antenna deck), ``antenna-self-test`` in CI
   * - F3
     - Four mutants passed every bench run: the compute reset synchronizer cut to one stage, which releases the compute domain one ``clk`` edge early; candidate slot 0 of bank 1 read with every read of iteration 3; the read register of depth slot 3 in bank 0 loaded after every write; and the tile window's west-load flag without reset. Needless SRAM reads cost power, since the SRAMs draw 126 of the top's 178.5 mW.
     - medium
     - The specification states the compute reset's release (``s_axis_tready`` low at the first six ``clk`` edges after ``rst_n`` rises and, with the request already up, high at the seventh) and which SRAM reads each step makes. The bench checks the release at every ``rst_n``, which kills the synchronizer mutant. The other three change nothing at the ports, and sign-off keeps its bench outside the design, so a separate build of the bench checks every SRAM pin, read register load and exchange load against the schedule. Those three still survive sign-off's mutant check.
     - resets, protocol, registers and reset_min (release edge); ``make inside-check`` on all ten runs, in CI
   * - F4
     - The plan's size of 16,000 cells a tile was never corrected, although the tile synthesizes to 12,342 with ``CANDIDATES`` at its largest value, and the requirements' 79,000 cells as placed was never compared.
     - low
     - The specification gives the planned size of each level from trial synthesis with the reason that the estimate was high, and the README gives the placed cells of each level and sign-off's count over all levels against 79,000. Nothing is padded or cut.
     - sign-off's size check and ``all_levels_cells`` (runs/10)
   * - F5
     - The README gave the fabric clock's slack only as lying within the compute clock's.
     - low
     - The README gives ``hclk``'s own setup and hold slack at each corner, from sign-off's paths of that clock.
     - runs/10
   * - F6
     - The top's LEF was the die's rectangle with the notch obstructed on every layer, so the SoC could not place the laser timing generator in the 1064.64 x 1186.92 um corner.
     - high
     - The abstract is written from the final database with the notch's obstructions removed. It keeps the bounding box as SIZE and gives the L as a polygon on the OVERLAP layer, with no pin, obstruction or supply shape in the notch.
     - the floorplan check's abstract mode against the final DEF and the GDS boundary, run by ``top-lef`` (it fails on the old LEF), its self-test in CI, and a fresh session that reads the LEF (runs/10)
   * - F7
     - The hand-off SDC sourced the sign-off tool's helper by its install path, so a timer without that file stopped at the first port budget.
     - high
     - Each level's SDC for each mode is written by the timer after the mode's constraints have run, with every port delay a number against a named reference register. ``rst_n`` is launched at ``clk``'s edge, so that the timer's setup check finds no unclocked input.
     - ``make handoff-sdc-check``: a fresh read-back at every mode and corner, with the setup check clean and the worst slacks against sign-off's (runs/10)
   * - G1
     - Release 1.0's die was set by stacking the SRAMs in two columns of 18 in the west arm. The top's own cells filled 8.6% of its free core at synthesis, and the arm under the notch, 1,064.64 um wide and about 1,090 um tall above the tiles, held only the buses of banks 2 and 3. The L's bounding box was 9,477,319 um\ :sup:`2`.
     - medium
     - Six SRAMs of bank 3 stand in a column under the notch and fifteen in each west column, with channels and corridors sized from their net counts at global route. The die is 3104.64 x 2627.10 um, 8,156,200 um\ :sup:`2` (13.9% less), against a goal of 8,300,000.
     - runs/12 (three candidates at global route), the outline goals of sign-off and ``top-floorplan-check`` (runs/13)
   * - G2
     - The top held 7,359 tie cells, nearly one for each tied pin, because repair gave each pin of a shared tie its own cell, while the specification said the BIST inputs are tied through shared tie cells.
     - medium
     - The floorplan script splits the tie cells to eight loads and keeps the cells and their nets from repair. A tie cell serves one macro or one module. The layout has 1,456 (738 sg13g2_tielo, 718 sg13g2_tiehi), which the specification states.
     - cell counts of the routed top (``top-metrics``, runs/13) and sign-off's fanout check
   * - G3
     - The worst setup path of 1.0 was an SRAM read bit that three sg13g2_buf_1 carried 1.43 ns to its read register, the last into 140 fF at a slew of 0.89 ns. The output pin may carry only 64 fF, so repair put a small buffer at it, and the read register stood far from the macro, beside the bank's read logic. Holding the read registers at the pins spread that logic over five channels and overflowed the global route (runs/12).
     - medium
     - Each SRAM output pin drives one sg13g2_buf_8 held beside the pin, and the read register stands where the placer puts it. The specification says so. The worst read path has 1.69 ns of slack at the slow corner, 0.30 ns from the pin to the register, and the worst read data slew is 0.33 ns, with the flow's extraction.
     - ``top-metrics`` (worst read path and read data slew), runs/12 and runs/13
   * - G4
     - The strict antenna deck found two gates of the buffer behind tile 3's ``east_in[38]`` at a ratio of 200.0. The diodes at the tile's pins went in before global routing, and the repair after it split that tie net, so that another buffer than the pins' drove the diodes.
     - low
     - The diodes at the tiles' pins go in after that repair, with their nets routed incrementally, and tie nets are kept from repair. A net between two tiles, which only crosses the 20 um channel, gets no diode, since no row in the channel could hold one.
     - ``top-antenna-strict`` in ``make signoff`` (runs/13)
   * - G5
     - ``make signoff`` from a clean clone stopped after 255 s at ``model-test`` with no pytest, which only CI installed, and the README did not name it.
     - low
     - ``model-test`` installs the pinned pytest into the build folder when the interpreter has none, and the README lists every program and package that the build needs.
     - a new user's trial with an empty HOME and a Python without pytest, and the clean-clone ``make signoff`` of runs/14
   * - T1
     - 8.0 mm\ :sup:`2` with the width of 1.0 needs a height of at most 2,505 um, so SRAM pair channels under about 78 um, and 1.0's channels overflowed at 60 and 78 um and routed at 90.
     - high
     - The goal is 8,300,000 um\ :sup:`2`, which 90 um channels reach with three pairs under the notch. Channels are narrower only where the counted corridors allow it.
     - runs/12 (candidates A to C at global route), die-area goal of sign-off (runs/13)
   * - T2
     - The arm under the notch is 3H/5 - 699 um tall, about 855 um at the goal, so it holds three facing pairs at most. No whole bank fits, and at least one bank is split.
     - high
     - Banks 1 and 3 are split. Each part keeps the frozen RTL's stages (far read register to the bank's port register in one cycle, write command to both parts in one cycle), and the hold padding of a shared net stands ahead of the fanout. SRAM input hold at the fast corner was compared between the candidates.
     - runs/12 (split-bank figures at global route), sign-off's slack at the fast corner (runs/13)
   * - T3
     - Corridor widths taken from 1.0's layout miss the read, write, mask and address nets that moved SRAMs bring into corridors that had none.
     - medium
     - The widths come from each candidate's own placement and global route, with 1.0's layout as a cross-check. ``flow/top/corridors.tcl`` counts the nets of every corridor at each global route.
     - runs/12, ``5_1_grt.corridors.txt`` of every top build
   * - T4
     - A rule of clocks and resets on the west edge would have moved ``hclk`` and ``hresetn`` away from the AHB-Lite port.
     - medium
     - ``clk``, ``rst_n``, the streams and scan stand on the west edge, and the AHB-Lite port with ``hclk``, ``hresetn`` and ``irq`` on the north edge of the west arm, as in 1.0.
     - ``top-floorplan-check`` (pin sides) and sign-off's pin order (runs/13)
   * - T5
     - A top check of 3% in all would pass a top at 2.5% on top of the tile's 1.0%.
     - medium
     - The top's static drop is held within its own share of 2.0% on each rail, the specification's limit in the top's configuration.
     - sign-off's ir check of the top: 0.337% and 0.354% (runs/13)
   * - H2
     - The thinnest margins of release 1.1 are hold into the SRAM data inputs at the fast corner (+0.056 ns, ``strip[3]`` ``cand_din[44]``) and the clock skew at the slow corner (0.697 of 0.8 ns). An ECO could spend either without a check failing.
     - medium
     - Both are measured before and after the ECO by the same script on the same extraction, and a loss fails ``eco-margins``. A first placement that added six leaf buffers on parent nets slowed a sibling leaf by 35 ps and took hold into ``collector.read_index[0]`` from +0.079 to +0.045 ns; new registers now join leaves that have a load to spare within 150 um first.
     - ``eco-margins`` and ``eco-clock-check`` (runs/16)
   * - E1
     - An ECO that copies only the fan-in cones of changed registers keeps 1.1's ``hrdata`` multiplexer, which is combinational to the port, so a write of 0x155 to 0x2C reads back 0 and equivalence fails on ``hrdata``.
     - high
     - The patch points come from equivalence runs of the routed 1.1 netlist against the patched synthesis, outputs included. The first run lists the 44 registers that 1.1 lacks, the second, with those added, the 15 points that still differ (``hrdata[10:0]`` and the valid bit of the four output FIFO entries), and the third must prove the patched netlist equal before placement.
     - rounds a, b and c of the ECO stage (runs/15), sign-off's equiv against the resynthesised patched RTL, run ``registers`` of the patched testbench
   * - E2
     - The clock tree's leaves are built to the cells' fanout limit of 8, so a new flop on the nearest full leaf breaks the fanout limit, and repairing that leaf breaks the frozen clock tree.
     - high
     - A new flop joins the nearest leaf with a load to spare within 150 um. Where none is, a copy of the nearest leaf buffer is added on a parent net with a load to spare at the same depth, and named under ``except``. Reset buffers and tie cells follow the same rule. No existing tree cell is moved, resized or removed.
     - sign-off's frozen clock tree and fanout checks, ``eco-clock-check`` (skew before and after) (runs/16)
   * - E3
     - Repair, hold buffers and diodes add cells that synthesis does not count, a resized start cell can be moved by legalisation, and the router also reroutes neighbours, so goals fixed from synthesis alone cannot hold.
     - medium
     - Every start cell is locked around legalisation and kept from repair, every unchanged net is kept from repair, and only the changed nets lose their wires. The goals' bounds come from the first ECO run and are derived in the specification. The router still moves the wires of neighbouring nets to reach the new cells' pins (365 nets), which holding those wires fixed cannot avoid: 104 pins then had no access.
     - sign-off's frozen check and the goals cells_added, cells_moved and nets_rerouted (runs/15, runs/16)
   * - E4
     - The output word is read from the output FIFO, so gating at its read side would flip the valid bit of a beat that waits with ``m_axis_tready`` low while the shadows load.
     - low
     - The collector clears the valid bit as the result is written into the FIFO.
     - run ``gate`` of the patched testbench: ``m_axis_tready`` held low across the drain in both directions between two gates (a copy that gates at the read side fails it)
   * - E5
     - Linking the 22 new ``clk`` flops beside their neighbours puts them into one chain of about 712 flops against about 690, against a balance rule of one flop, while balancing sends flops to chains millimetres away.
     - low
     - Each new flop goes into the nearest chain of its clock, ahead of its nearest flop and never between a synchronizer's stages, with every chain within the specification's 800 flops. The specification gives the new lengths.
     - ``flow/eco/chains.tcl`` (chain lengths), ``eco-scan-check`` through every chain (runs/16)
   * - K1
     - The inside build of the testbench is the only run that catches surviving mutants 18 and 25 of the top (``ddn_bank.sv`` line 154, a candidate bit stuck at 1, and line 261, ``!depth_wen[n]`` stuck at 1). On release 1.2's patched sources it had run once by hand, so a later change that lost this could land unseen.
     - medium
     - ``make eco-inside-check`` runs the inside build on the patched RTL and testbench, every run of the patched run list with the patched cases, beside ``make inside-check`` on the released sources. ``make signoff`` runs both. Release 1.3 has release 1.2's design and bench, so the same target serves it. Both mutants, applied to a copy of the patched RTL, fail it.
     - ``eco-inside-check``: 12 runs pass in 67 s, mutants 18 and 25 fail (runs/18)
   * - J1
     - A metal-only change that drives an SRAM data or mask input from a spare flop is short of the macro's hold by about 0.7 ns at slow and 0.28 ns at fast, and a cluster's two buffers and two inverters give about 0.42 ns. The flow cures antennas with diodes, which ``keep = base_layers`` forbids as new cells.
     - high
     - The mix is derived from the routed netlists, repair cells included, and every cluster holds one ``sg13g2_dlygate4sd3_1`` and two ``sg13g2_antennanp``, tied like the other inputs.
     - the spare check (a cluster without a kind fails), ``spare-check`` on both final databases (runs/18)
   * - J2
     - At the 212 um pitch that meets 150 um in open logic, a register on the centre line of a 60 um channel between SRAM pairs, midway between grid columns, is 142 um from the nearest site before halo and row offset, and 156 um with a 20 um halo.
     - medium
     - Sites are laid out over every open rectangle of the rows and every gap beside a macro, so a narrow channel gets a line of sites along its centre, and a cluster is added beside any cell that is still too far once the clusters are placed. The spare check holds every functional cell within 100 um (tile) or 150 um (top) of a complete cluster.
     - ``spare-check`` (tile 95.9 um, top 147.2 um at the farthest), ``spare-check-failing`` (one cluster removed) (runs/17, runs/18)
   * - J3
     - The router moves neighbouring nets and clock trunks for pin access, and fixed wire status does not stop it (release 1.2 moved 365 unchanged nets), so a ``nets_rerouted`` bound from a first run would absorb functional nets, and a moved clock trunk could eat the top's 0.105 ns of skew margin.
     - medium
     - Only the tie nets are routed. Every other net's wiring is detached for the session and stood in for by special wiring of the same shapes, and given back unchanged afterwards. Spares stand only where their pins are clear of the design's Metal1 and Metal2 wiring. ``nets_rerouted`` then counts exactly the tie nets. Tie wires beside clock trunks still added capacitance (3.7 ps of SRAM hold in the first top run), so clock wires are fenced while the ties route.
     - goal ``nets_rerouted`` equal to the tie nets (150 and 645), sign-off's frozen check, ``spare-margins`` (runs/17, runs/18)
   * - J4
     - The margin guard named only the top, while the tile is changed too and has the design's thinnest setup (+0.303 ns at slow), with hold +0.092 ns at fast and skew 0.16 ns. A 1.3 tile that lost 0.2 ns would have passed, and its rebuilt Liberty must again hold to flat timing.
     - medium
     - The tile's setup, hold, insertion and skew join the guard with the top's, and the model accuracy report is rebuilt from the 1.3 tile's views against flat timing of the 1.3 top.
     - ``spare-margins``, ``spare-clock-check``, the 1.3 model accuracy report (runs/18)
   * - J5
     - The plan's cell budget mixed synthesized and placed counts. Release 1.2 already places 30,163 top cells against the row's 30,000, and the spares would add to it.
     - low
     - The ``cells`` ceiling is judged on the synthesized netlist, which spares do not change. Placed counts with and without spares are given beside it.
     - the specification's cell table and the README's cell rows (runs/18)
   * - M1
     - Release 1.3 placed spares only where their tied inputs were clear of held Metal1 and Metal2 wiring, and never checked their outputs. A nearest spare whose output lies under a held wire cannot be routed, as release 1.2's held-net trial left 104 pins without access.
     - medium
     - A spare is bound only where every pin, the output included, has a clear via landing under the held wiring (the tie nets of its own inputs aside, since they are rerouted). Where the router still finds a pin without access, that spare is barred and the patch bound again to the next spare of its kind.
     - ``flow/metal/bind.tcl`` (spares passed over in ``build/metal/bind.txt``), the route stage's barring rounds, sign-off's routing check (runs/19, runs/20)
   * - M2
     - A metal-only change can add no repair buffer, and reset, scan-enable and data taps join nets that placement repair built to 8 loads. An X1 spare driving about 1.5 mm of top wire reaches the 0.3 pF limit at slow.
     - medium
     - Every boundary signal of the patch names the branches that carry it, and a tap takes the nearest branch below the fanout of 8. The specification lists every existing net that gains or loses a load, with fanout, capacitance and slew before and after at slow, and the limits of every changed net are judged at every corner before the final steps.
     - ``make metal-prechecks`` (``scripts/metal/prechecks.py``), sign-off's electrical checks (runs/19, runs/20)
   * - M3
     - A spare leaf buffer on the nearest parent, whatever its depth, clocked release 1.2's first new flops 1.0 ns early (hold -0.266 ns), which would take the skew of 0.695 ns past 0.8 ns, and the guard exempted only paths.
     - medium
     - A new register joins the leaf of a flop of its clock within 150 um that has a load to spare, and the binding prefers spare flops that have one. Otherwise a spare ``sg13g2_buf_4`` becomes a new leaf on a tree net of the same clock at the depth of the neighbour leaf's parent, chosen by trying each one with placement estimates, and the insertion of every sink below a changed clock net and each clock's range are compared at every corner before the final steps. ``clk``'s range is judged; ``hclk``'s is reported.
     - ``make metal-prechecks``, ``metal-clock-check``, ``metal-margins`` (runs/19, runs/20)
   * - M4
     - Used spares keep their names, so the new snapshot bit is a ``spare_*`` register, and the crossing from it into the fabric side's event bit is on no list.
     - low
     - The spare that takes ``config_sync.snapshot[26]`` joins the snapshot's qualified crossing entry in ``signoff/ddn_top_metal.toml``, with its function in a comment.
     - sign-off's crossings check on the 1.4 top (runs/20)
   * - M5
     - Compatibility holds only for software that writes 0 to unoccupied bits. A release 1.3 driver that writes ``CTRL`` = 0xFFFFFFFF now sets ``DISCARD_IRQ_EN``, the first discard after ``rst_n`` raises ``irq``, and a handler that clears only ``ERROR`` leaves it high.
     - low
     - The interface specification and the integration notes state the condition, and the bench runs that driver.
     - run ``protocol`` of the patched testbench (a ``CTRL`` = 0xFFFFFFFF driver, ``irq`` high after clearing ``ERROR`` alone, low after clearing ``DISCARD``) (runs/20)
   * - B1
     - With ``m_axis_tready`` low through a drain, the output buffer ends with three results waiting and ``m_axis_tvalid`` high while the pipeline is empty, so a test start is taken. Holding ``m_axis_tvalid`` low during the test would withdraw a raised TVALID before its transfer, against the AXI4-Stream rule.
     - high
     - Only the feeder stops during a test. The collector and its output buffer keep draining under the normal handshake.
     - run ``gate`` (three results held through a test started by the port, two more into a ``START`` test and released during it, ``m_axis_tvalid`` never falling before its transfer) (runs/22)
   * - B2
     - With the fabric copy loaded only on a done toggle, a ``START`` after test A reads ``BUSY`` = 0 and ``DONE`` = 1 with A's result for about 11 us, and a poll returns a stale pass. A refused start sends no toggle, so ``REFUSED`` never arrives.
     - high
     - Busy, done, fail, the flags, a refusal event and an echo of the start request travel in the status snapshot, which is sent continuously. From a ``START`` write the registers read ``BUSY`` = 1 and ``DONE`` = 0 until a snapshot answers that request.
     - run ``registers`` (a read right after ``START``, a poll that must never show ``DONE`` before ``mbist_done`` rose, refusals and ``REFUSED`` by lanes and set against clear), the assertion that ``BUSY`` and ``DONE`` never read 1 together (runs/22)
   * - B3
     - After one test the done toggle is 1, ``hresetn`` resets the fabric's reference to 0 and the old result loads again three ``hclk`` later. ``rst_n`` during a third test finds the toggle at 0, and the registers keep test 2's ``DONE`` while ``mbist_done`` is 0.
     - medium
     - As B2: the snapshot follows the compute side after either reset, and ``hresetn`` clears the fabric copies until the next one.
     - runs ``resets`` and ``reset_min`` (``hresetn`` after one and after two tests and during one, ``rst_n`` during a test after one and after four tests and during the third, both resets together, at the minimum lengths) (runs/22)
   * - B4
     - A bit whose write enable is stuck on is invisible to the full-mask March writes, and one pass with an alternating mask leaves the 32 bits that it enables unchecked for that fault. Every functional depth write is masked, so such a die corrupts depths in the field.
     - medium
     - A second mask pass with the phase inverted (192 accesses, the test 1,664 accesses in all).
     - the fault bench's ``faults=enable`` run (a stuck-on write enable at an even and an odd bit of every macro, each flag alone) (runs/22)
   * - B5
     - A fault that only the last read sees (for instance a coupling from word 62 into bit 5 of word 63 in the fourth March element, seen by the final r0 of word 63) sets its flag at E + 2 and reaches the controller at E + 3, after a ``DONE`` raised when the sequencer ends.
     - medium
     - ``DONE`` rises four edges after the last access, once the last read has passed the read register, the comparator, the flag and the collection register.
     - the fault bench's ``faults=last`` run (a bit of word 63 flipped after the second-last access in every macro), the bench's check of 1,670 cycles (runs/22)
   * - N1
     - The frozen exception of the 1.4 top named every spare flop and every spare ``buf_4`` (387 cells) for the seven that changed, so a wrong clock connection on an unused spare would have passed.
     - medium
     - The exception names the seven cells, and the 1.4 top was signed off again.
     - sign-off of ``ddn_top_metal`` with ``--release``, frozen PASS with 7 changes allowed (runs/22)
   * - N2
     - The clean-clone ``make signoff`` of release 1.4 ended with status 2 in its last step, and the fix was checked only in the same build.
     - medium
     - The clean-clone ``make signoff`` of this release must end with status 0 on the commit that the README names. ``make signoff`` now also builds and signs off the 1.5 top and ends on its constraint read-back and the power of a memory test.
     - ``make signoff`` from a clean clone of commit 9b46b77: status 0 in 10,536 s, all seven configurations SIGNOFF PASS, the five read-backs within 0.05 ps, both margins checks and the test's power and drop passed (runs/23)
   * - N3
     - After release 1.4 the register block stood 360 um from a complete cluster and 1,611 cells were beyond 150 um.
     - low
     - The 1.5 top places its spare clusters before the clock tree and holds every functional cell, the register block's included, within 150 um of a complete cluster.
     - ``mbist-spare-check`` on the 1.5 top (runs/22)
   * - N4
     - ``ERRORS``' saturation at 255 was untested, and the discard latency bound only sampled.
     - low
     - Tests of both.
     - run ``protocol`` (258 errors, ``ERRORS`` held at 255 and ``ERROR`` set again after it; the latency swept over 20 phases of ``hclk`` and 24 offsets) (runs/22)
   * - V1
     - The SRAM read budget at 6.666 ns rested on a lend of 1.7 ns from the read register's clock, which is about 0.45 ns, and the fixes named for it (read registers at the macro pins, earlier macro clocks, a mid-route port register for bank 3) each failed on a measured path.
     - medium
     - The read drivers, read registers, bank port registers and macro clock connections of release 1.5 stay. The specification's SRAM read section gives the measured lend.
     - sign-off of ``ddn_top_150`` (the SRAM read class +0.935 ns in the flow's extraction, the read register clocked 0.34 ns after the macro) (runs/26)
   * - V2
     - A lock-up latch at the scan outputs would pass the tile's late scan data on at about 3.8 ns, against 3.436 ns allowed at 6.666 ns.
     - low
     - A flop on ``clk`` beside each of the 24 tile chains' scan output ports, the chains within 800 flops. A first layout with flops at the chains' inputs too failed sign-off's equivalence on the tiles' scan inputs, and they were left out.
     - ``fast-scan-check``, the scan port class in sign-off's timing (runs/24, runs/26)
   * - V3
     - The tile's own 0.6 ns skew limit would let it clock its exchange outputs 0.3 ns early and take the top's window, which counts the tiles' flops, to about 0.99 ns.
     - medium
     - The tile's clock check holds its pin-to-flop window to release 1.3's window plus 0.11 ns at every corner, and the top's check counts the tiles' flops against 0.8 ns. The first 1.6 top's window came to 0.805 ns at slow, set by the read registers of the two notch SRAMs of strip 3, whose clock connections hung on ``buf_1`` feeds, and an ECO on the routed top resized both feeds to ``buf_4`` (0.648 ns). The top of the mended sources spans 0.681 ns at slow without it.
     - ``fast-clock-check`` (runs/25, runs/26, runs/27)
   * - V4
     - The plan's rule of routing only from a global route without overflow was not met in release 1.5 (two cells one track over), and release 1.6 starts with less slack there.
     - medium
     - Spares keep off the SRAMs' pin edges, and the staging trees' buffers off the columns' inner edges. The first 1.6 top kept four cells one track over, and the top of the mended sources one, within the two that the rule allows. On the 1.5 top of the mended sources the same changes leave 16, most where strip 0's channel between candidate slot 3 and depth slot 0 meets the column gap, and detailed routing is clean. That miss is listed as open.
     - global route of the 1.6 top, trials A to G (runs/25), and of both mended tops (runs/27)
   * - V5
     - The fixed tile outline leaves about 5% of cell area for repair and upsizing at 6.666 ns, and the plan only reported it.
     - medium
     - The budget is judged at trial synthesis and at placement: the functional cells grew by 0.3%, and the floorplan check holds the tile within 2 points of 58%.
     - trial synthesis (runs/24), ``fast-floorplan-check`` (runs/26)
   * - P1
     - The memory test's static drop equalled the workload's to the fourth digit with 1.8 times the power, and where the worst point lay was not examined.
     - medium
     - ``scripts/ir/drop_points.py`` reads sign-off's voltage and current files. Both worst points lie on a tile's lumped supply node, whose power sign-off takes from the tile's own run in both analyses; the SRAMs' current is in the analysis, and their drop grows about 3.3 times in the test.
     - ``make ir-points`` for the 1.5 and 1.6 tops (runs/26)
   * - P2
     - runs/22 gave no worst-path lines for the 1.5 top.
     - medium
     - ``scripts/path_classes.tcl`` names the worst path of each class with its start, end, slack and main delays, and every 1.6 run record gives them.
     - runs/24 to runs/26
   * - P3
     - ``make signoff`` ran its seven sign-offs one after another, 176 minutes from a clean clone.
     - low
     - Release 1.1's levels are built first, releases 1.2 to 1.5 and release 1.6 then in two makes side by side, and the ten sign-off runs two at a time, each after its tile's, since four and then three at once ran out of memory.
     - ``make signoff`` from a clean clone (runs/26, runs/27); two at a time not yet run
   * - C1
     - ``hresetn`` 1 to 3 ``hclk`` cycles after the edge that loads the transfer copy with a committed set (``FRAME_ROWS`` 1), or 2 to 5 cycles into the resend after ``rst_n``: the copy reloaded from the registers' reset values at the first edge under the reset while the compute side still sampled the request that the reset had cut, so a frame started under ``hresetn`` on 192 rows, the defaults or a mix. R3's fix held only with the request open.
     - high
     - The copy loads only with ``fabric_running``, which ``hresetn`` clears and the first edge after the release sets.
     - run ``reset_min`` (hresetn swept over the cycles after a COMMIT and over the resend after rst_n alone, each cut followed by a one-row frame checked beat by beat) (runs/27)
   * - C2
     - ``rst_n`` alone held for 30 ``hclk`` cycles with ``ERRORS`` 5, ``DISCARDS`` 7 and ``CONFIG_VALID`` set: in about one reset in four the registers kept those values until the release, since ``rst_n`` held the toggle at 0 and the fabric side loaded only on a change. ``rst_n`` also cleared a snapshot that the fabric side could be loading. B3's fix held only for ``hresetn``.
     - medium
     - The toggle and the snapshot are reset with the fabric side through a reset synchronizer on ``clk`` and keep running through ``rst_n``.
     - run ``resets`` (24 resets of rst_n alone, 8 after a passing test, every register read in every ``hclk`` cycle from the 16th) (runs/27)
   * - C3
     - A pixel with ``tuser`` and ``tlast`` after ``rst_n``, or while void positions are output, was discarded without an error, against the marker table. The reference model counted the same way.
     - low
     - The feeder counts an error for such a pixel wherever it arrives, and so does the model; ``double_markers`` expects 3 errors.
     - run ``protocol`` (both cases at its end), the model's tests (runs/27)
   * - C4
     - After a passing test, a ``START`` refused during a frame read 0x2 for one ``hclk`` cycle before 0xA in 15 of 24 refusals, so a poll took a passing result of a test that never ran.
     - medium
     - The refusal reaches ``REFUSED`` at the edge at which its answer loads.
     - run ``registers`` (24 refusals, ``MBIST_STATUS`` read in every cycle) (runs/27)
   * - C5
     - The plan moved the status toggle and snapshot to the fabric reset but did not say how the answer toggle's synchronizer on ``clk`` is reset. Reset by ``rst_n``, it would stop the handshake whenever the toggle was 1 at the assertion and let a snapshot be taken under the fabric side's load.
     - high
     - The synchronizer has no reset, as in the RTL, and the specification's Status section says so.
     - run ``resets`` (as C2) (runs/27)
   * - C6
     - A snapshot taken at the ``clk`` edge at which ``rst_n`` is asserted samples counters and test results that the reset is clearing, so one update can show a mix of values from before and after the reset (``DONE`` 1 with ``FAIL`` 0 after a failing test, for one update).
     - low
     - None in the RTL: every source of the snapshot is reset asynchronously by ``rst_n``, and the snapshot is held for the fabric side's load, so the mix lasts one update and the next one shows the reset values within the 16 ``hclk`` cycles. The specification and the interface state it.
     - not tested: the bench cannot aim ``rst_n`` within a setup window of the snapshot's edge
   * - C7
     - After the mends six statements of the interface were false or left open: errors, discards and refusals while ``hresetn`` is low, the 17-cycle bound through a reset, a refusal held in an update when ``rst_n`` falls, a cut transfer's set under ``hresetn``, the copies in the cycles after ``hresetn``, and which pixel the marker table's row after a clean frame end means.
     - low
     - Each is stated in the interface (Registers, Interrupt, Memory test, Resets at the ports, Input stream).
     - read against the RTL; the copies' 7 ``hclk`` cycles after ``hresetn`` and the cut transfer's set are not aimed at by a run
