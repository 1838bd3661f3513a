========================================
Ophicleide-DDN interface specification
========================================

``ddn_top`` is seen through an 80-bit AXI4-Stream input and a 16-bit AXI4-Stream output on the compute clock ``clk``, and a 32-bit AHB-Lite slave with an interrupt on the fabric clock ``hclk``. The two clocks are asynchronous. The function, the schedule and the internal rules that lie behind these ports are given in the Ophicleide-DDN specification, and the integration of the hardened blocks in the Ophicleide-DDN integration notes.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 9 8 50

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - compute clock, 7.5 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - compute reset, active low
   * - ``s_axis_tdata``
     - in
     - 80
     - ``clk``
     - west
     - input pixel
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last pixel of a row
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - west
     - first pixel of a frame
   * - ``m_axis_tdata``
     - out
     - 16
     - ``clk``
     - west
     - output depth
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - west
     -
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - west
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - west
     - last pixel of a row
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - west
     - first pixel of a frame
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 10 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - fabric reset, active low
   * - ``hsel``, ``htrans``, ``hwrite``, ``hready``
     - in
     - 1, 2, 1, 1
     - ``hclk``
     - north
     - AHB-Lite control
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - north
     - byte address within the block
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - north
     -
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - north
     -
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - north
     - always 1
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - north
     -
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - north
     - always 0 (OKAY)
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - north
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - opens the clock gates and bypasses the reset synchronizer, 0 in functional operation
   * - ``scan_in``
     - in
     - 32
     - chain
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - chain
     - west
     - scan chain outputs, 0 while ``scan_en`` = 0
   * - ``mbist_start``
     - in
     - 1
     - async
     - west
     - a rising edge starts the memory test (release 1.5)
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - west
     - memory test done (release 1.5)
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - west
     - memory test found a fault (release 1.5)

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 25 25 50

   * - bits
     - clock
     - flops
   * - [6t+5:6t], t = 0 to 3
     - ``clk``
     - tile t, its six chains
   * - [30:24]
     - ``clk``
     - the top's compute-domain flops
   * - [31]
     - ``hclk``
     - the register block and the fabric side of the configuration crossing

Register interface
==================

Transfers
---------

The slave takes a transfer in its address phase when ``hsel``, ``hready`` and ``htrans[1]`` are high, that is a NONSEQ or SEQ transfer. IDLE and BUSY transfers are ignored, and a burst is taken as a sequence of single transfers. Every transfer completes with zero wait states. ``hreadyout`` is always 1 and ``hresp`` always OKAY, also for unmapped and read-only addresses.

``haddr[11:2]`` selects a register. A write takes effect at the ``hclk`` edge that ends its data phase, with the ``hwdata`` of that phase. Its byte lanes follow ``hsize`` and ``haddr[1:0]`` as below, and bits outside the written lanes keep their value. A read returns the whole word in its data phase, whatever ``hsize`` is, and ``hrdata`` is 0 in every cycle that is not the data phase of a read.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``hsize``
     - lanes written
   * - 0 (byte)
     - lane ``haddr[1:0]``
   * - 1 (halfword)
     - lanes 1:0 when ``haddr[1]`` = 0, lanes 3:2 when it is 1
   * - 2 (word) and above
     - all four lanes

Offsets 0x40 to 0xFFC are unmapped (0x30 to 0x3C too before release 1.5, and 0x2C in releases 1.0 and 1.1). They read 0 and ignore writes. Bits that no field occupies read 0 and ignore writes, and writes to read-only fields are ignored.

Registers
---------

All registers are reset by ``hresetn``, and the reset values are those read in the first cycle after its release. ``ERRORS``, ``DISCARDS`` and ``STATUS.CONFIG_VALID`` are copies of compute-domain state, returned to ``hclk`` continuously, and hold the counts since the last ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 8 18 34 14 26

   * - offset
     - name
     - fields
     - reset value
     - access
   * - 0x00
     - ``CTRL``
     - [0] ``IRQ_EN``, [1] ``DISCARD_IRQ_EN`` (release 1.4)
     - 0x00000000
     - RW
   * - 0x04
     - ``STATUS``
     - [0] ``ERROR``, [1] ``BUSY``, [2] ``CONFIG_VALID``, [3] ``DISCARD`` (release 1.4)
     - 0x00000002
     - [0] and [3] RW1C, [2:1] RO
   * - 0x08
     - ``COMMIT``
     - [0] write 1 to send the whole set
     - reads 0
     - WO
   * - 0x0C
     - ``FRAME_ROWS``
     - [7:0] rows per frame, 0 meaning 256
     - 0x000000C0
     - RW
   * - 0x10
     - ``THRESHOLD``
     - [10:0] censoring threshold in bins
     - 0x00000008
     - RW
   * - 0x14
     - ``TEMPORAL_WEIGHT``
     - [15:0]
     - 0x00000000
     - RW
   * - 0x18
     - ``TAP_0_3``
     - ``TAP0`` [7:0], ``TAP1`` [15:8], ``TAP2`` [23:16], ``TAP3`` [31:24]
     - 0x02010201
     - RW
   * - 0x1C
     - ``TAP_4_7``
     - ``TAP4`` [7:0] to ``TAP7`` [31:24]
     - 0x02010204
     - RW
   * - 0x20
     - ``TAP_8``
     - [7:0] ``TAP8``
     - 0x00000001
     - RW
   * - 0x24
     - ``ERRORS``
     - [7:0] protocol errors since ``rst_n``, saturating at 255
     - 0x00000000
     - RO
   * - 0x28
     - ``DISCARDS``
     - [15:0] discarded input pixels since ``rst_n``, saturating at 65535
     - 0x00000000
     - RO
   * - 0x2C
     - ``MIN_RANGE``
     - [10:0] minimum range in whole bins (release 1.2)
     - 0x00000000
     - RW
   * - 0x30
     - ``MBIST_CTRL``
     - [0] ``START``, write 1 to request a memory test (release 1.5)
     - reads 0
     - WO
   * - 0x34
     - ``MBIST_STATUS``
     - [0] ``BUSY``, [1] ``DONE``, [2] ``FAIL``, [3] ``REFUSED`` (release 1.5)
     - 0x00000000
     - [3] RW1C, [2:0] RO
   * - 0x38
     - ``MBIST_FAIL0``
     - [31:0] fail flags of macros 0 to 31 (release 1.5)
     - 0x00000000
     - RO
   * - 0x3C
     - ``MBIST_FAIL1``
     - [3:0] fail flags of macros 32 to 35 (release 1.5)
     - 0x00000000
     - RO

``TAP0`` to ``TAP8`` are the tap weights of the 3 x 3 window in row-major order, ``TAP4`` being the centre. Their defaults form the kernel 1 2 1, 2 4 2, 1 2 1.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 22 78

   * - bit
     - meaning
   * - [0] ``ERROR``
     - sticky protocol error. It is set by every protocol error that the compute side reports, and cleared by writing 1 to it. A set and a clear at the same edge leave it set.
   * - [1] ``BUSY``
     - a configuration transfer is open or waits to start. It is 1 from the edge that ends the data phase of a ``COMMIT`` write until the set has been staged on the compute side and the handshake has closed, after every release of ``hresetn`` until the defaults have been sent, and from the copy request after ``rst_n`` falls until that copy has been staged and the handshake has closed.
   * - [2] ``CONFIG_VALID``
     - the compute side has applied a configuration since its last ``rst_n``
   * - [3] ``DISCARD``
     - sticky discard, from release 1.4. It is set by every input pixel that the compute side discards, that is every pixel that ``DISCARDS`` counts, also after ``DISCARDS`` has saturated, and that it reports. It is cleared by writing 1 to it. A set and a clear at the same edge leave it set. Releases 1.0 to 1.3 read 0 here.

A returned value reaches the registers at most 16 ``hclk`` cycles after it changes in the compute domain, with both clocks at their nominal rates. ``ERROR`` and ``DISCARD``, and so ``irq``, follow one cycle later: each is set at most 17 ``hclk`` cycles after the error or the discard that sets it, outside resets. An error or a discard that no status update has taken when ``rst_n`` falls is lost from ``ERROR`` and ``DISCARD``, and one around ``hresetn`` is reported as Interrupt states. A pixel's error or discard occurs when the feeder judges it, which is at the head of the input buffer while the block looks for a frame start or outputs void positions, and at the step that takes it in a frame.

.. list-table:: ``CTRL``
   :header-rows: 1
   :widths: 22 78

   * - bit
     - meaning
   * - [0] ``IRQ_EN``
     - ``irq`` follows ``STATUS.ERROR``
   * - [1] ``DISCARD_IRQ_EN``
     - ``irq`` follows ``STATUS.DISCARD``, from release 1.4. Releases 1.0 to 1.3 ignore writes to it and read 0.

Configuration as software sees it
---------------------------------

Software writes the registers of the set, which are ``FRAME_ROWS``, ``THRESHOLD``, ``TEMPORAL_WEIGHT``, the three tap registers and, from release 1.2, ``MIN_RANGE``, and then writes 1 to ``COMMIT`` bit 0. Register writes alone change nothing in the datapath, and ``CTRL`` is not part of the set.

When no transfer is open, the set holds the registers as they stood after every write that completed before the ``COMMIT`` write. A ``COMMIT`` while ``BUSY`` = 1 is remembered, and any number of them give one further transfer. That transfer takes the registers as they stand when the open one ends, so a write while ``BUSY`` = 1 joins the remembered set if it completes before that moment and the next set otherwise. Software that needs exact sets waits for ``BUSY`` = 0 before it writes the next set.

A set takes effect at the next frame start after it has been staged. While frames are running, the frame in progress finishes on the old set, and the block then delays the next frame by four void rows (1024 cycles) to empty its pipeline before the new set is applied. When the block is idle, the set is applied at once. Every frame whose first pixel is accepted after a read of ``BUSY`` = 0 that followed the ``COMMIT`` runs on that set or a newer one. When sets are staged faster than frames start, only the newest takes effect.

After ``rst_n`` the compute side holds no configuration. It asks the fabric side for one, and the fabric side resends the last set that it sent, or the defaults after ``hresetn``, without reading the registers again. Until that set has arrived and been applied, ``CONFIG_VALID`` reads 0 and ``s_axis_tready`` is low.

After ``hresetn`` the registers read their defaults, and the defaults are sent to the compute side as if committed. They take effect at the next frame start as any set does.

Interrupt
---------

``irq`` is (``STATUS.ERROR`` and ``CTRL.IRQ_EN``) or (``STATUS.DISCARD`` and ``CTRL.DISCARD_IRQ_EN``), a level. It falls at the edge that ends the data phase of the write that clears the last of its terms, the status bit or its enable. Releases 1.0 to 1.3 have only the first term.

``ERROR`` is set by an error flag carried in each status update, not by a change of ``ERRORS``, so it is set again after ``ERRORS`` has saturated at 255. ``DISCARD`` is set in the same way by a discard flag, not by a change of ``DISCARDS``, so it is set again after ``DISCARDS`` has saturated at 65535. An error or a discard while ``hresetn`` is low sets ``ERROR`` or ``DISCARD`` with the first status update after the release. One just before the assertion, held in an update that the reset cuts, is lost from ``ERROR`` or ``DISCARD``, while ``ERRORS`` or ``DISCARDS`` still counts it.

Compatibility of release 1.4. Software of release 1.3 that writes 0 to ``CTRL[1]``, as this map asks of bits that no field occupies, sees the same ``irq`` and the same registers, except that ``STATUS[3]`` now reads ``DISCARD``. Software that wrote 1 there, a driver that writes ``CTRL`` = 0xFFFFFFFF for instance, now enables the discard interrupt: the first discard after ``rst_n`` raises ``irq``, and a handler that clears only ``ERROR`` leaves it high.

Memory test
===========

From release 1.5 the block tests its 36 SRAMs on request. The test writes and reads every bit of every macro through the macro's own test port, all 36 in parallel, and reports a fail flag for each macro. It runs on ``clk`` in functional operation (``scan_en`` and ``test_mode`` at 0) and takes exactly 1,670 ``clk`` cycles (12.5 us at 7.5 ns) from the edge at which it starts to the edge at which ``mbist_done`` rises.

Starting a test
---------------

A test is requested by a write of 1 to ``MBIST_CTRL.START`` (byte lane 0), or by a rising edge of ``mbist_start``, that is a low sample followed by a high sample on ``clk`` after two synchronizer stages. A port held high through the release of ``rst_n`` requests nothing. A request made by the port starts the test at the third ``clk`` edge after the pin rises, or the fourth, and one made by a ``START`` write at the third or fourth ``clk`` edge after the ``hclk`` edge that ends its data phase.

The request is taken only when no test runs and the pipeline is empty with no frame waiting, which is the state in which the block would apply a staged set: the feeder is outside a frame, no void row runs, the drain after the last frame is complete and the input buffer holds no pixel. Otherwise the request is refused, the result of the previous test stays, and ``MBIST_STATUS.REFUSED`` is set. Requests from both sources in one cycle count as one.

``s_axis_tready`` is low in the cycle before the edge at which the test starts and until ``mbist_done`` rises, so no pixel enters the pipeline during the test. The output stream is not stopped. Results that wait in the output buffer, for instance after a drain under ``m_axis_tready`` low, leave under the normal handshake during the test. The SRAM contents are unspecified after a test, as after ``rst_n``, and the next frame gives the same output as a frame after ``rst_n``.

Sequence
--------

The background B gives bit i of word a the value 0 (solid) or (i + a) mod 2 (checkerboard), and ~B is its inverse. Up runs through words 0 to 63, down through 63 to 0. The test runs March C- with a full write mask on the solid background and then on the checkerboard, 640 accesses each:

up (w B), up (r B, w ~B), up (r ~B, w B), down (r B, w ~B), down (r ~B, w B), up (r B)

Two mask passes follow on the solid background, p = 0 and then p = 1, 192 accesses each. Mask M\ :sub:`p` enables bit i when i mod 2 = p:

up (w 0, full mask), up (w all ones under M\ :sub:`p`), up (r M\ :sub:`p`)

so that every bit's write enable is seen once enabled and once disabled. Every read is compared with the expected word in the macro's wrapper, and a mismatch sets that macro's flag until the next test or ``rst_n``.

.. list-table:: Test timing, in ``clk`` edges after the edge t\ :sub:`0` at which the test starts
   :header-rows: 1
   :widths: 20 80

   * - edge
     - event
   * - t\ :sub:`0`
     - ``BUSY`` rises on the compute side and ``s_axis_tready`` is low
   * - t\ :sub:`0` + 2
     - every macro's ``A_BIST_EN`` is 1, with no access at this edge
   * - t\ :sub:`0` + 3
     - first access
   * - t\ :sub:`0` + 1666
     - last access, the read of word 63 in the second mask pass
   * - t\ :sub:`0` + 1667
     - last edge with ``A_BIST_EN`` = 1, with no access
   * - t\ :sub:`0` + 1670
     - ``DONE``, ``FAIL`` and the flags appear, ``BUSY`` falls, ``mbist_done`` rises

Results
-------

``mbist_done`` and ``mbist_fail`` are the compute side's ``DONE`` and ``FAIL``. Both are 0 from the start of a test, rise together at its end, and stay until the next test starts or ``rst_n``. ``FAIL`` is the OR of the 36 flags. Flag m is that of the macro of strip s in slot k, with m = 9s + k, k = 0 to 3 for candidate slots 0 to 3 and k = 4 to 8 for depth slots 0 to 4. ``MBIST_FAIL0`` bit m holds flags 0 to 31 and ``MBIST_FAIL1`` bit m - 32 flags 32 to 35. The flags read 0 while a test runs.

The registers are copies of the compute side's state, returned with the status copies. From the edge that ends the data phase of a ``START`` write, ``MBIST_STATUS`` reads ``BUSY`` = 1, ``DONE`` = 0 and ``FAIL`` = 0, and both flag registers read 0, until a status update arrives that answers that request. The registers then follow the compute side, so a poll of ``DONE`` after ``START`` never returns the result of an earlier test. When the request was refused while no test runs, they show the earlier result again, with ``REFUSED`` set. A request refused because a test runs is answered with that test's state, ``BUSY`` = 1 and ``DONE`` = 0, or with its result if the test ends before the answer. ``REFUSED`` is set at the latest by the update that answers the refused request, and can be set one update earlier. A test started from the port shows in the registers with the next status update.

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1
   :widths: 22 78

   * - bit
     - meaning
   * - [0] ``BUSY``
     - a test runs, or a ``START`` write waits for its answer
   * - [1] ``DONE``
     - the last test has ended, and ``FAIL`` and the flags hold its result
   * - [2] ``FAIL``
     - the last test found at least one fault
   * - [3] ``REFUSED``
     - sticky, set by every refused request that the compute side reports, and cleared by writing 1 to it. A set and a clear at the same edge leave it set.

A ``START`` written while an earlier one is still unanswered joins it, and one test or refusal answers both. A ``START`` written after the answer has arrived but while the request handshake is still closing waits and is sent once it has closed.

Resets
------

``rst_n`` ends a running test at once and clears ``DONE``, ``FAIL`` and the flags on the compute side, which the next status update carries to the registers, or the one after it when the next was taken as ``rst_n`` fell. It never starts a test. A ``START`` that has not been answered when ``rst_n`` is asserted, or that reaches the compute side while ``rst_n`` is low, is answered by the reset itself: no test and no refusal, and the registers show ``BUSY`` = 0 and ``DONE`` = 0. A refusal that a status update already holds when ``rst_n`` is asserted still sets ``REFUSED``.

``hresetn`` clears ``MBIST_STATUS`` and the flag registers until the next status update, which loads ``BUSY``, ``DONE``, ``FAIL`` and the flags again. A refusal while ``hresetn`` is low sets ``REFUSED`` with the first status update after the release, and one just before the assertion, held in an update that the reset cuts, is lost. A refusal after the release of ``hresetn`` is never dropped. A test keeps running through ``hresetn``. A ``START`` written at least one ``hclk`` cycle before ``hresetn`` is asserted is answered exactly once, one written in the last cycle before it may or may not start a test, and one written in the cycle in which ``hresetn`` is asserted is lost.

Input stream
============

A pixel is transferred when ``s_axis_tvalid`` and ``s_axis_tready`` are both high at a ``clk`` edge. ``s_axis_tready`` does not depend on ``s_axis_tvalid``. It is low while ``rst_n`` is asserted, while the compute side holds no valid configuration and while the two-entry input buffer is full. The pixel format is that of the Ophicleide-DDN specification, Data formats.

A frame is ``FRAME_ROWS`` rows of 256 pixels. ``s_axis_tuser`` must be set on its first pixel only and ``s_axis_tlast`` on the last pixel of every row. Frames may follow each other with no gap, and the block then takes one pixel in every cycle.

After ``rst_n``, after a frame, and after any mismatch, the block looks for a pixel with ``s_axis_tuser``. Until one arrives it discards every pixel and counts it in ``DISCARDS``. The outcomes of the marker cases are as follows. A void position is output with its valid bit clear.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - case
     - ``ERRORS``
     - ``DISCARDS``
     - outcome
   * - pixel without ``tuser`` while the block looks for a frame start, except the pixel right after a clean frame end
     -
     - + 1
     - no output
   * - the pixel right after a clean frame end, without ``tuser`` (a frame too long, or a missing ``tuser``)
     - + 1
     - + 1
     - no output, the pixels that follow are discarded until a ``tuser``
   * - ``tlast`` before column 255 of a row (a short row)
     - + 1
     - + 1
     - the frame is closed at that position, and that position and every later one of the frame are output void
   * - no ``tlast`` at column 255, without ``tuser`` (a long row)
     - + 1
     - + 1
     - the frame is closed at column 255 of that row, as above
   * - ``tuser`` without ``tlast`` inside a frame (a short frame)
     - + 1
     -
     - the frame is closed at that position as above, and the pixel starts the next frame once the void positions have been output
   * - ``tuser`` and ``tlast`` on one pixel
     - + 1
     - + 1
     - never a frame start. Inside a frame it closes the frame at its position as above.

While void positions are output, the input is judged as while the block looks for a frame start. Pixels without ``tuser`` are discarded, and a pixel with ``tuser`` waits in the input buffer.

A frame starts only at a row boundary of the block's internal schedule. A ``tuser`` pixel that arrives while the block drains its pipeline with void rows waits until the current void row ends, up to 256 cycles while the output is not stalled, and longer when a staged configuration must first be applied. Meanwhile ``s_axis_tready`` falls once the buffer holds the waiting pixel and one more.

Output stream
=============

A result is transferred when ``m_axis_tvalid`` and ``m_axis_tready`` are both high at a ``clk`` edge. Once ``m_axis_tvalid`` is high, it stays high and ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` stay stable until the transfer, except through ``rst_n``.

``m_axis_tdata`` is {2'b00, valid, depth[12:0]}, the depth in 11.2 fixed point. From release 1.2 a result whose depth[12:0] is below ``MIN_RANGE`` x 4 leaves with its valid bit clear and its depth unchanged, with the ``MIN_RANGE`` of the set that its frame ran on, also when it waits in the output buffer while a new set is applied. ``MIN_RANGE`` = 0 gates nothing. Every position of every frame appears exactly once, in raster order, so a frame is exactly ``FRAME_ROWS`` x 256 transfers, with the ``FRAME_ROWS`` of the set that the frame ran on. ``m_axis_tuser`` is set on position (0, 0) and ``m_axis_tlast`` on column 255 of every row, void positions included. Void rows that the block uses to drain its pipeline produce no output.

The result of a pixel leaves about 3.8 rows of input after the pixel entered, so the last rows of a frame come out while the next frame enters, or while the block drains with void rows when no frame follows.

``m_axis_tready`` may stay low for any time. When the four-entry output buffer cannot take another result, the block stops its whole pipeline, the input buffer fills and ``s_axis_tready`` falls. Nothing is lost and the order is kept.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 12 14 37 37

   * - reset
     - minimum
     - while asserted
     - after release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low. Pixels in the input buffer and results not yet transferred are lost, also a result whose ``m_axis_tvalid`` was high. The AHB-Lite port keeps working, and ``ERRORS``, ``DISCARDS`` and ``CONFIG_VALID`` return to 0 through the status copies. The status update taken as ``rst_n`` falls can show some values from before the reset and some from after, and the next one shows 0.
     - ``s_axis_tready`` is low at the first six ``clk`` edges after ``rst_n`` rises, and then until the compute side has received and applied a configuration. When ``rst_n`` alone was asserted with no configuration transfer open or waiting (``BUSY`` = 0) and held for at least eight ``clk`` cycles, ``s_axis_tready`` is high at the seventh edge. The first frame is the first one whose ``tuser`` pixel arrives after that.
   * - ``hresetn``
     - 8 ``hclk`` cycles, with ``clk`` running
     - every AHB-Lite transfer is ignored, writes are lost, ``hrdata`` is 0, ``hreadyout`` is 1 and ``irq`` is 0. The registers hold their defaults. The streams go on with the applied set, or with the set of a transfer that the assertion cut once the compute side has staged it, which takes effect as any staged set does.
     - a transfer in the first cycle after release is accepted. ``BUSY`` reads 1 until the defaults have been sent, and the defaults then take effect at the next frame start. ``ERRORS``, ``DISCARDS``, ``CONFIG_VALID`` and the memory test registers read 0 until the first status update, within 7 ``hclk`` cycles of the release.
   * - both
     - each its own
     - as for each alone
     - the release order is free. The defaults are sent once and applied, and ``s_axis_tready`` then rises.

``rst_n`` is asserted asynchronously and released through a synchronizer, so its release may be asynchronous to ``clk``. ``hresetn`` must be released synchronously to ``hclk``, as AHB requires.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a register write whose address phase is in the data phase of a ``COMMIT`` write, with no transfer open
     - the write completes one edge after the set was copied, so it belongs to the next set
   * - a register write while ``BUSY`` = 1
     - the order is free. The write joins the remembered set if it completes before the open transfer ends, and the next set otherwise.
   * - a register write after ``hresetn`` is released
     - it belongs to the next set when no transfer was open at the assertion. Otherwise the order is free, as for a write while ``BUSY`` = 1.
   * - ``COMMIT`` while a transfer is open
     - remembered. One further transfer follows the open one, whatever the number of such commits.
   * - ``COMMIT`` during a frame
     - the frame finishes on the old set. The next frame start is delayed by four void rows, and the next frame runs on the new set.
   * - ``COMMIT`` in the cycle in which ``hresetn`` is asserted
     - lost. The defaults are sent after release.
   * - a second set staged before the first was applied
     - the newer set replaces it, and the older one never takes effect
   * - ``STATUS.ERROR`` set and cleared at one edge
     - it stays set
   * - a read of a register in the cycle after a write to it (address phases in consecutive cycles)
     - the read returns the new value
   * - a write to a register in the cycle after a read of it
     - the read returns the old value
   * - a pixel with ``tuser`` while void rows drain
     - it waits for the end of the current void row and then starts the frame, or waits longer while a staged set must be applied first
   * - a pixel with ``tuser`` while void positions of a closed frame are output
     - it waits and starts the next frame right after the last void position
   * - ``m_axis_tready`` low during void positions or void rows
     - the block stops as for any result. Void rows produce no output but still need room in the output buffer, so a drain does not end while four results wait there.
   * - ``rst_n`` in any cycle of a configuration transfer
     - the compute side loses its staged set and asks for a copy. The open transfer completes, and the compute side ends with the last set sent, never a mix of two sets.
   * - ``hresetn`` in any cycle of a configuration transfer
     - the compute side stages either the complete set of that transfer or nothing, and then receives the defaults. It never holds a mix of two sets.
   * - ``hresetn`` during an AHB-Lite data phase
     - a write is lost and a read returns 0
   * - an AHB-Lite transfer in the first cycle after ``hresetn`` is released
     - accepted
   * - ``s_axis_tvalid`` in the first cycle after ``rst_n`` is released
     - not accepted, ``s_axis_tready`` is low
   * - ``rst_n`` and ``hresetn`` asserted or released in the same cycle
     - as for each alone, in either order
   * - a memory test request during a frame, a void row, the drain, with a pixel in the input buffer, or while a test runs
     - refused, ``REFUSED`` is set and the previous result stays (release 1.5)
   * - a rising edge of ``mbist_start`` and a ``START`` write reaching the compute side in the same cycle
     - one test, or one refusal (release 1.5)
   * - ``START`` written again before the first is answered
     - joins it, one answer for both (release 1.5)
   * - a pixel offered while a memory test runs
     - not accepted, ``s_axis_tready`` is low until the test has ended (release 1.5)
   * - ``m_axis_tready`` low while a memory test runs
     - waiting results stay in the output buffer and leave when it rises, in order (release 1.5)

Tile ports
==========

The hardened tile ``ddn_tile`` has the ports below. Bit vectors of the window are packed with row 0 the upper, 1 the middle and 2 the lower row. All outputs are register outputs, and every datapath register loads only on ``step``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - reset from the top's synchronizer, asserted asynchronously
   * - ``step``
     - in
     - 1
     - pipeline step
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - scan chains, ``scan_out`` 0 while ``scan_en`` = 0
   * - ``cfg_tap_weight``
     - in
     - 72
     - ``TAP[i]`` in [8i+7:8i]
   * - ``cfg_temporal_weight``
     - in
     - 16
     -
   * - ``cfg_threshold``
     - in
     - 11
     -
   * - ``win_valid``, ``win_first``, ``win_last``
     - in
     - 1 each
     - a data column is present, and it is the strip's column 0 or 63
   * - ``win_depth``
     - in
     - 33
     - depth of row i in [11i+10:11i]
   * - ``win_count``
     - in
     - 24
     - count of row i in [8i+7:8i]
   * - ``win_cand``
     - in
     - 64
     - middle row's candidate word, [63:48] 0 with three candidates
   * - ``win_tap``
     - in
     - 12
     - middle row's temporal tap {valid, bin}
   * - ``win_void``
     - in
     - 1
     - middle row's void flag
   * - ``ctl_valid``
     - in
     - 1
     - a centre is captured at this edge
   * - ``ctl_first``, ``ctl_last``
     - in
     - 1 each
     - the centre is strip column 0 or 63
   * - ``ctl_level``
     - in
     - 2
     - iteration 1, 2 or 3
   * - ``ctl_top_mask``, ``ctl_bottom_mask``
     - in
     - 1 each
     - the upper or lower window row is outside the frame
   * - ``ctl_out``, ``ctl_sof``, ``ctl_eol``
     - in
     - 1 each
     - the centre row is a frame row, the centre is (0, 0), the centre is column 255
   * - ``west_in``, ``east_in``
     - in
     - 57
     - the neighbour's edge column as {count2, count1, count0, depth2, depth1, depth0}, which is {``win_count``, ``win_depth``}
   * - ``west_out``, ``east_out``
     - out
     - 57
     - own column 0 and column 63, in the same layout
   * - ``wb_valid``
     - out
     - 1
     - a level-1 or level-2 result for the bank
   * - ``wb_depth``, ``wb_count``
     - out
     - 11, 8
     - whole-bin depth and count
   * - ``res_valid``
     - out
     - 1
     - a level-3 result of a frame pixel
   * - ``res_data``
     - out
     - 16
     - {2'b00, valid, depth[12:0]}
   * - ``res_sof``, ``res_eol``
     - out
     - 1 each
     - ``ctl_sof`` and ``ctl_eol`` of that centre

Timing in steps
---------------

T\ :sub:`x` is the step edge at which the tile captures ``ctl_*`` of centre x. For one front in strip s, the tile sees the following.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - edge
     - ports
   * - T\ :sub:`64s` - 3
     - ``win_*`` carries column 64s with ``win_first`` = 1, ``ctl_valid`` = 0
   * - T\ :sub:`64s` - 2, T\ :sub:`64s` - 1
     - ``win_valid`` = 0 and ``ctl_valid`` = 0. ``west_out`` loads column 64s at T\ :sub:`64s` - 2.
   * - T\ :sub:`64s+n`, n = 0 to 62
     - ``win_*`` carries column 64s + n + 1 (``win_last`` = 1 for n = 62) and ``ctl_*`` centre 64s + n (``ctl_first`` = 1 for n = 0)
   * - T\ :sub:`64s+63`
     - ``win_valid`` = 0, ``ctl_*`` carries centre 64s + 63 with ``ctl_last`` = 1. ``east_out`` loads column 64s + 63.
   * - T\ :sub:`x` + 18
     - ``wb_*`` (iterations 1 and 2) or ``res_*`` (iteration 3, when ``ctl_out`` = 1) of centre x load and hold until the next step

``west_in`` and ``east_in`` are sampled only at the edges that need them, into the outer registers of the window. A centre with ``ctl_first`` uses the ``west_in`` sampled at its own edge T\ :sub:`64s`, which the west neighbour loaded at T\ :sub:`64s-1`. A centre with ``ctl_last`` uses the ``east_in`` sampled at T\ :sub:`64s+63`, which the east neighbour loaded at T\ :sub:`64s+62`. Both must therefore be stable at every step edge. The top ties ``west_in`` of tile 0 and ``east_in`` of tile 3 to 0.

``cfg_*`` change only while the pipeline is empty, between frames. The tile contains no SRAM.
