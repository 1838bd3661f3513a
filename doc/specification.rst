=============================
Ophicleide-DDN specification
=============================

Ophicleide-DDN is the depth denoiser of the SPAD flash lidar SoC. For every pixel of the 256 x 192 array it takes up to four timestamp candidates and the previous exposure's depth, and it returns one depth in 11.2 fixed point. Each pixel passes three iterations. An iteration forms a weighted median of the pixel's 3 x 3 neighbourhood and a temporal tap, censors the pixel's candidates that lie too far from that median, and replaces the pixel's depth by the count-weighted mean of the candidates that survive.

The top level, ``ddn_top``, holds four instances of one hardened logic tile, ``ddn_tile``, and 36 single-port SRAMs of 64 words by 64 bits, with the feeder, the collector, the register block and the configuration crossing. Tile s owns strip s, which is columns 64s to 64s + 63, and the nine SRAMs of bank s. The block runs on the compute clock at 133 MHz and takes one input pixel per cycle, which sets its throughput.

The requirements are those of the Ophicleide-DDN block implementation specification. Ports and registers, and the behaviour seen at them, are given in the Ophicleide-DDN interface specification.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - unit
     - level
     - content
   * - ``ddn_feeder``
     - top
     - input skid buffer (two entries), frame protocol, step and void control, row counters and row flags, front positions, level 0 of the incoming pixel, write data for the banks
   * - ``ddn_bank`` (four)
     - top
     - nine SRAM wrappers, slot and field addressing, level-0 derivation for two window rows, bank port registers
   * - ``ddn_collector``
     - top
     - level-3 result of whichever tile flags one, output skid buffer (four entries), ``m_axis``
   * - ``ddn_regs``
     - top
     - AHB-Lite slave, registers, status and interrupt, on ``hclk``
   * - ``ddn_config_sync``
     - top
     - configuration transfer, staging and shadow registers, status returned to ``hclk``
   * - ``ddn_window``
     - tile
     - 3 x 3 window registers, edge exchange registers, frame masks
   * - ``ddn_products``
     - tile
     - nine 8 x 8 products in parallel, their sum and the total weight
   * - ``ddn_wmedian``
     - tile
     - ten-input weighted lower median
   * - ``ddn_censor``, ``ddn_wmean``, ``ddn_divider``
     - tile
     - threshold test, weighted sum, pipelined divider, rounding, count
   * - ``ddn_sram_64x64``
     - both
     - RM_IHPSG13_1P_64x64_c2_bm_bist with its BIST inputs tied to 0, ``A_DLY`` tied to 1 and its read data registered
   * - ``ddn_clock_gate``, ``ddn_sync``, ``ddn_reset_sync``
     - both
     - sg13g2_slgcp_1, two-flop synchronizer, reset synchronizer with a test bypass

The number of candidates per pixel is the package constant ``CANDIDATES``, 4 as planned and 3 as allowed. With three, candidate 3 of the input is ignored everywhere, level 0 included, and bits [63:48] of every candidate word are 0. Throughput does not depend on it.

Function
========

The function is defined bit for bit in this section, and the Python reference model implements exactly these rules.

Data formats
------------

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - word
     - bits
     - content
   * - candidate
     - 16
     - {count[4:0], bin[10:0]}
   * - input pixel
     - 80
     - candidate i in [16i+15:16i] for i = 0 to 3, previous depth in [79:64]
   * - previous depth, output depth
     - 16
     - {2'b00, valid, depth[12:0]}, depth in 11.2 fixed point. The two upper bits of a previous depth are ignored.
   * - candidate word
     - 64
     - the four candidates as received
   * - depth word
     - 64
     - temporal tap, void flag and the level-1 and level-2 results of three different rows (see `Memory layout`_)

.. list-table:: Field widths
   :header-rows: 1
   :widths: 40 12 48

   * - field
     - bits
     - range
   * - bin, level-k depth (k = 0, 1, 2), median, threshold
     - 11
     - whole bins, 0 to 2047
   * - level-k count, tap weight ``TAP[i]``
     - 8
     - 0 to 255
   * - spatial weight, temporal weight
     - 16
     -
   * - total weight W
     - 20
     - at most 9 x 255 x 255 + 65535
   * - survivor count N
     - 7
     - at most 124 (four counts of 31)
   * - survivor sum S
     - 18
     - at most 124 x 2047
   * - quotient q
     - 14
     - at most 8 x 2047

Level 0 and the temporal tap
----------------------------

Level 0 of a pixel is derived from its candidate word whenever it is needed, and it is never stored. The level-0 depth is the bin of the candidate with the largest count, and on a tie the candidate with the lower index wins. The level-0 count is the sum of the counts saturated to 255, which 5-bit counts never reach.

The temporal tap T of a pixel is {valid, bin}. Its bin is the previous depth rounded half up to a whole bin and saturated, ``min(2047, (depth + 2) >> 2)``, and its valid bit is that of the previous depth. A previous depth of 0x1FFE therefore gives bin 2047. The temporal weight is the register ``TEMPORAL_WEIGHT`` when T is valid, and 0 otherwise.

Iteration
---------

Iteration k (k = 1, 2, 3) of centre (r, c) reads level k - 1 of the 3 x 3 neighbourhood and writes level k of the centre. Level 3 is the output.

1. The spatial weight of position i (row-major, i = 0 to 8, centre at 4) is ``TAP[i] * count[k-1]`` of the neighbour at that position. A neighbour outside the frame has weight 0 (see `Frame edges`_).
2. The ten median inputs are the nine spatial (level k - 1 depth, weight) pairs and (T.bin, temporal weight). W is the sum of their ten weights.
3. If W = 0, the median m is the centre's level k - 1 depth. Otherwise m is the smallest value v among the inputs of non-zero weight for which twice the sum of the weights of all inputs with a value at or below v reaches W. On a tie between two middle values this gives the lower one.
4. Candidate i survives when i < ``CANDIDATES``, its count is not 0 and ``|bin - m| <= THRESHOLD``. N is the sum of the survivors' counts and S the sum of count times bin over the survivors.
5. The level-k count is ``min(255, N)``. The level-k depth and the output depth follow the table below, with ``q = floor(8 S / N)``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - result
     - N > 0
     - N = 0
   * - level-1 and level-2 depth (whole bin, half up)
     - ``((q >> 2) + 1) >> 1``
     - m
   * - output depth (11.2, half up)
     - ``(q + 1) >> 1``
     - ``m << 2``

The iterations use the centre's own input candidates in all three iterations. Only the depth and count of a level pass from one iteration to the next.

Output word and void pixels
---------------------------

The output word is {2'b00, valid, depth[12:0]}. Its valid bit is set when W of iteration 3 is not 0 and the pixel is not void.

From release 1.2 a minimum range gates the valid bit. Returns from the sensor's own cover glass and housing fall in the first few bins, and software marks them invalid with ``MIN_RANGE``, a range in whole bins. A result whose depth[12:0] < {``MIN_RANGE``, 2'b00} leaves with its valid bit clear and its depth field unchanged. The iterations are not changed, since the gate acts at the output only. A gated pixel returns at the next exposure with its valid bit clear, so its temporal tap has weight 0, as for any invalid previous depth. ``MIN_RANGE`` = 0 gates nothing, so with the default the block behaves as release 1.1, cycle for cycle.

The collector clears the bit as it writes the result into its output FIFO, with the shadow ``MIN_RANGE``. A result already in the FIFO keeps the gate of its own frame when the shadows load during a drain with ``m_axis_tready`` low, and ``m_axis_tdata`` stays stable while the beat waits. The shadows load only after four void rows, by which time every result of the old frame has been written into the FIFO, since a result leaves about 3.8 rows after its pixel and the void rows advance only while the FIFO has room.

A void pixel stands in for a frame position that the input did not deliver (see `Frame protocol`_). It has four candidates of count 0 and bin 0, T = {0, 0} and its void flag set. It passes the iterations like any pixel, so its depth field follows the rules above, and only its valid bit is forced to 0. Because its counts are 0 at every level, a void pixel has weight 0 as a neighbour. The void flag is stored with the temporal tap and is carried to the output with the iteration-3 centre.

Frame edges
-----------

Rows -1 and ``FRAME_ROWS`` and columns -1 and 256 are outside the frame, and a neighbour there has weight 0. The rows are outside also when another frame or a void row stands in them, which is what lets frames follow one another with no gap. The feeder marks the first and last row of each frame in its row flags, and the tile masks the upper window row of a first-row centre and the lower window row of a last-row centre. The top ties the west exchange input of tile 0 and the east exchange input of tile 3 to 0, which is a column of count 0.

Schedule
========

Steps
-----

The whole datapath advances on one signal, ``step``. Every datapath register of the feeder, the banks, the tiles and the collector's input loads only on a step, so all times in this section are counted in steps. ``step`` is a register output, decided one cycle ahead. The conditions for a step are given in `Steps and void pixels`_.

Fronts
------

Pixels are numbered in raster order, p = 256 row + column, where row is a free-running global row count that covers frame rows and void rows alike. Work moves on four fronts, the input front and one front for each iteration. At a step edge, the input front is the pixel that the feeder takes from its input buffer, and the position of an iteration front is the centre whose control the tile captures at that edge.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - front
     - position when the input front is at p
     - in rows and columns
   * - input
     - p
     - (r, c)
   * - iteration 1
     - p - 256 - a
     - one row and a columns behind
   * - iteration 2
     - p - 512 - a - D
     - one row and D columns behind iteration 1
   * - iteration 3
     - p - 768 - a - 2D
     - one row and D columns behind iteration 2

.. list-table:: Schedule constants (package ``ddn_pkg``)
   :header-rows: 1
   :widths: 24 10 66

   * - name
     - value
     - meaning
   * - ``READ_LEAD`` (L)
     - 3
     - steps from the SRAM read of data column j to the tile's capture edge of centre j - 1
   * - ``TILE_LATENCY``
     - 18
     - steps from the capture of centre x to the loading of its ``wb_*`` and ``res_*`` output registers
   * - ``WRITE_LAG`` (w)
     - 20
     - steps from the capture of centre x to the SRAM write of its result, ``TILE_LATENCY`` + 2
   * - ``INPUT_LEAD`` (a)
     - 8
     - columns between the input front and iteration 1, beyond one row
   * - ``FRONT_SPACING`` (D)
     - 90
     - columns between consecutive iteration fronts, beyond one row
   * - ``DRAIN_ROWS``
     - 4
     - void rows that empty the pipeline

One front in one strip
----------------------

T\ :sub:`x` is the step edge at which tile s captures the control of centre x, and T\ :sub:`x+1` = T\ :sub:`x` + 1 along the raster. A read of data column j passes the command register (edge R - 1), the SRAM (R), the read register in the wrapper (R + 1) and the bank port register (R + 2), where level 0 is derived and the row fields are selected, and it is captured by the tile at R + 3. Column j is read at R = T\ :sub:`j-1` - L, so the word that the tile captures at T\ :sub:`x` carries data column x + 1 together with the control of centre x.

The strip's first column, 64s, is read two steps earlier than that rule, at T\ :sub:`64s` - 6. The tile needs it three steps before its first centre, because it forwards that column to its west neighbour, which uses it as the right-hand column of its last centre, 64s - 1 (see `Edge exchange`_). Bank s does not read for the front at T\ :sub:`64s` - 5 and T\ :sub:`64s` - 4, and it never reads column 64s + 64.

.. list-table:: Events of one front in strip s
   :header-rows: 1
   :widths: 22 36 42

   * - edge
     - bank s
     - tile s
   * - T\ :sub:`64s` - 6
     - reads column 64s
     -
   * - T\ :sub:`64s` - 3
     - reads column 64s + 1
     - captures data column 64s, no centre
   * - T\ :sub:`64s` - 2
     - reads column 64s + 2
     - captures nothing, loads ``west_out`` from column 64s
   * - T\ :sub:`64s` - 1
     - reads column 64s + 3
     - captures nothing, the west neighbour captures ``east_in``
   * - T\ :sub:`64s+n`, n = 0 to 62
     - reads column 64s + n + 4 up to n = 59
     - captures data column 64s + n + 1 and centre 64s + n
   * - T\ :sub:`64s+63`
     -
     - captures centre 64s + 63 with no data, loads ``east_out`` from column 64s + 63
   * - T\ :sub:`x` + 18
     -
     - loads the result of centre x into ``wb_*`` or ``res_*``
   * - T\ :sub:`x` + 19
     - write command register
     -
   * - T\ :sub:`x` + 20
     - SRAM write of centre x (iterations 1 and 2)
     -

Bank occupancy and front spacing
--------------------------------

A front keeps bank s busy from the early read at T\ :sub:`64s` - (L + 3) to the write of its last centre at T\ :sub:`64s+63` + w. That is 64 + L + 3 + w steps, where the 3 covers the right-hand column and the two steps of the exchange. With L = 3 and w = 20 the occupancy is 90 steps, and D is set to exactly that, so a front enters a strip in the step after the front ahead of it has made its last access there. Every strip therefore holds at most one iteration front at a time. A tile does one pixel-iteration in each step in which an iteration front has its centre in the tile's strip, which is three strips busy and one idle on average.

Input lead
----------

Iteration 1 takes the lower row of its window from the feeder, as level 0 of the incoming pixel. Pixel (r, 64s) must have been taken by the early read of column 64s for the centre row r - 1, which is L + 3 steps before T\ :sub:`64s`, so a >= L + 3 = 6. The chosen a = 8 leaves two steps for the feeder's level-0 register. The feeder delays the temporal tap and void flag of each input pixel by a + w steps, so that iteration 1 writes them in the same SRAM write as its level-1 result (see `Memory layout`_).

Candidate slot rule
-------------------

Row r and row r - 4 share a candidate slot. When the input front writes row r, the iteration-3 front in row r - 4 stands 256 - (2D + a) columns ahead of it. While that distance exceeds the strip width of 64 columns, the two fronts are never in one strip, so the input's candidate writes never meet iteration 3's candidate reads. This requires 2D + a <= 191. With D = 64 + L + 3 + w and a >= L + 3 it bounds the write-back latency to w <= 22. The design has 2D + a = 188.

The pipeline offsets add margin to the strip rule. The input writes a pixel two steps after it is taken, and iteration 3 finishes reading the candidate words of a strip when its centre is at column 64s + 59. The exact condition for the SRAMs is therefore 2D + a <= 198. The design keeps the strip rule because it does not depend on the depth of the read and write pipelines.

Tile latency
------------

``TILE_LATENCY`` is 18 steps, which the tile pipeline must match exactly. The stages are about twelve: window, products and sum, median in three to four stages, censor, weighted sum, divider and rounding. Their split is set at trial synthesis. All tile outputs are register outputs. ``wb_*`` and ``res_*`` load at T\ :sub:`x` + 18 and hold until the next step.

The result of input pixel p leaves the tile when the input front is at p + 768 + a + 2D + ``TILE_LATENCY`` = p + 974, that is 3.8 rows later, and then passes the collector's input register and output buffer.

Row slots and memory layout
===========================

Slots and row flags
-------------------

Row slots are chosen by two free-running counters of the input front's global row, modulo 4 for candidate slots and modulo 5 for depth slots. They advance at every row boundary of the input front, frame rows and void rows alike, and only ``rst_n`` clears them. Slot choice thus never depends on the frame row, and frame edges are handled by the masks alone.

For each global row the feeder records {in_frame, first_row, last_row} in a table of eight entries indexed by the global row modulo 8, written when the input front enters the row and cleared by ``rst_n``. A centre takes its upper-row mask from first_row of its own row, its lower-row mask from last_row, and its output flag from in_frame.

Memory layout
-------------

Bank s holds nine ``ddn_sram_64x64``, four candidate slots and five depth slots, one word for each column of the strip at address column - 64s. Candidate slot n holds the candidate words of the row r with r mod 4 = n. Depth slot n holds the fields below for the row r with r mod 5 = n.

.. list-table:: Depth word
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [10:0]
     - T(r).bin
   * - [11]
     - T(r).valid
   * - [12]
     - void(r)
   * - [23:13]
     - L1(r - 1).depth
   * - [31:24]
     - L1(r - 1).count
   * - [42:32]
     - L2(r - 3).depth
   * - [50:43]
     - L2(r - 3).count
   * - [63:51]
     - never written (mask 0)

Every write uses the SRAM's bit mask and writes only its own fields.

.. list-table:: Writes
   :header-rows: 1
   :widths: 22 22 24 32

   * - writer
     - slot
     - fields
     - SRAM edge
   * - input pixel (r, c)
     - candidate r mod 4
     - all candidate bits
     - two steps after the pixel is taken
   * - iteration 1, centre (q, x)
     - depth (q + 1) mod 5
     - T and void of pixel (q + 1, x), L1(q, x)
     - T\ :sub:`x` + w
   * - iteration 2, centre (q, x)
     - depth (q + 3) mod 5
     - L2(q, x)
     - T\ :sub:`x` + w

.. list-table:: Reads for a front at centre row q
   :header-rows: 1
   :widths: 10 20 20 20 15 15

   * - front
     - upper row
     - middle row
     - lower row
     - centre candidates
     - centre tap and void
   * - 1
     - level 0 of candidate (q - 1) mod 4
     - level 0 of candidate q mod 4
     - level 0 of input pixel (q + 1, j), from the feeder
     - candidate q mod 4, the middle-row read
     - depth q mod 5
   * - 2
     - L1 of depth q mod 5
     - L1 of depth (q + 1) mod 5
     - L1 of depth (q + 2) mod 5
     - candidate q mod 4
     - depth q mod 5, the upper-row read
   * - 3
     - L2 of depth (q + 2) mod 5
     - L2 of depth (q + 3) mod 5
     - L2 of depth (q + 4) mod 5
     - candidate q mod 4
     - depth q mod 5

The slot assignment lets iteration 1 write T with L1 in a single access, and no front reads and writes one slot in the same step. With the front spacing and the candidate slot rule, every SRAM sees at most one access in a step and at most one in a cycle. The bank computes the requests to each SRAM from all fronts and asserts that at most one is active, and the testbench fails on a violation.

Reads in a step
---------------

An SRAM is read only in a step in which a front uses its word. Positions are taken in raster order, so that a position past column 255 lies in the next row. At the step edge at which front f captures centre x, position x + L + 1 gives a row q and a column, and the bank of that column reads the SRAMs that the table above gives for front f and row q, at address column - 64s, unless the column is the first of a strip. The first column of a strip is read instead at the step edge at which it is x + L + 3. No other SRAM read is made, and no SRAM is accessed in a cycle without a step. The read register of an SRAM loads at the next step edge after its read, and at no other edge.

At step edge k, counted from the first after ``rst_n``, the input front is at position k, so the centre of front f is k - 256 f - a - (f - 1) D. The fronts read in this way also through void rows and the rows before the first frame, whose slots are taken modulo 4 and 5 like those of any other row. Step edge 0 reads nothing, because ``rst_n`` clears the command registers.

Every strip has the same register depth on its read, write-back and result paths, with repeaters alone on the long routes. L, w and the feeder's delay of T are thus one figure for all four strips.

Edge exchange
=============

A tile whose front reaches the strip's last column needs the neighbour's first column, and the other way round. Each tile forwards its column 0 (``west_out``) and column 63 (``east_out``) from registers, each carrying the three (depth, count) pairs of the window column. The neighbour loads them into the outer registers of its window at the edge of its first or last centre, through a two-way multiplexer in front of those registers, so the column is in its window within two cycles of leaving the neighbour's register.

``west_out`` loads at T\ :sub:`64s` - 2, and the west neighbour captures it at T\ :sub:`64s` - 1 = T\ :sub:`64s-1`, where it is the right-hand column of centre 64s - 1. ``east_out`` loads at T\ :sub:`64s+63`, and the east neighbour captures it at T\ :sub:`64s+64`, where it is the left-hand column of centre 64(s + 1). Each leg is a register-to-register path of one cycle across a channel between two instances. Its hold budget is given in `Exchange hold budget`_.

Steps and void pixels
=====================

The feeder issues a step for each accepted pixel of a frame, for each void pixel of a frame that was closed early, and for each void pixel of a void row. A step, a void one included, also needs a valid configuration and a free entry in the output skid buffer after the result written in that cycle. Output backpressure thus stalls every front at once, and no result is lost.

Void rows drain the pipeline when a frame has ended and no next frame can start. They are issued only at a row boundary, and a void row, once started, runs to its end. Their rows are not frame rows (in_frame = 0), so they yield no output.

The pipeline is empty when at least ``DRAIN_ROWS`` void rows have been issued since the last frame row, or when nothing has entered since ``rst_n``. Four rows are 1024 steps, which covers the 974 steps from the input front to the last tile result of a frame and the collector's input register. Once the pipeline is empty and no frame is waiting, the feeder issues no steps.

Frame protocol
==============

A frame is ``FRAME_ROWS`` rows of 256 pixels. ``s_axis_tuser`` marks its first pixel and ``s_axis_tlast`` the last pixel of each row. The feeder has four states.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - state
     - meaning
   * - SYNC
     - after ``rst_n`` and after a mismatch. A pixel without ``tuser`` is discarded and counted. A pixel with ``tuser`` starts a frame as pixel (0, 0) when the input front is at a row boundary.
   * - WAIT
     - a frame has just ended cleanly. As SYNC, except that the first pixel without ``tuser`` is a mismatch. It sets the protocol error, is discarded and counted, and the state goes to SYNC.
   * - FRAME
     - at position (r, c). The expected markers are ``tuser`` = (r = 0 and c = 0) and ``tlast`` = (c = 255). A pixel whose markers match is accepted. After (``FRAME_ROWS`` - 1, 255) the state is WAIT.
   * - FILL
     - void pixels from the position of a mismatch to the end of the frame, one step in every cycle that the output allows. Input is judged as in SYNC meanwhile. At the end of the frame the state is SYNC, or the frame of a held ``tuser`` pixel starts at once.

A mismatch in FRAME at (r, c) sets the protocol error and closes the frame at (r, c). That position and every later position of the frame become void pixels, so every output frame has exactly ``FRAME_ROWS`` rows of 256 positions. The mismatching pixel is discarded and counted, except a pixel with ``tuser`` and without ``tlast``, which is held in the input buffer and starts the next frame after the fill.

A pixel with both ``tuser`` and ``tlast`` can never be the first pixel of a frame. Wherever it arrives it is a mismatch, and it is discarded and counted. In FRAME it also closes the frame, and in SYNC and WAIT the state stays or goes to SYNC.

A frame starts only at a row boundary of the input front. A ``tuser`` pixel that arrives during a void row waits in the input buffer until that row ends. Frames may follow each other with no gap.

Each error and each discard counts once in the compute-domain counters ``ERRORS`` (8 bits) and ``DISCARDS`` (16 bits), which saturate and are cleared only by ``rst_n``.

Configuration
=============

The configuration set is ``FRAME_ROWS``, ``THRESHOLD``, ``TEMPORAL_WEIGHT`` and ``TAP[0]`` to ``TAP[8]``, 107 bits, and from release 1.2 also ``MIN_RANGE``, 118 bits. The shadow ``MIN_RANGE`` feeds only the collector. It crosses from ``hclk`` to ``clk`` only as a whole set, on a write of 1 to ``COMMIT`` bit 0. Register writes alone change nothing on the compute side.

Transfer
--------

The transfer is a four-phase handshake.

1. The fabric side loads its transfer copy from the registers, then raises ``req``. The copy is loaded only while ``req`` and the synchronized acknowledge are both low, never while ``hresetn`` is asserted nor at the first ``hclk`` edge after its release, and it is not reset.
2. The compute side synchronizes ``req``. On ``req`` high and ``ack`` low it copies the transfer copy into its staging registers, marks the staged set pending and raises ``ack``.
3. The fabric side drops ``req`` on the synchronized ``ack``, and the compute side drops ``ack`` on ``req`` low.
4. The transfer ends when the fabric side sees ``ack`` low.

When the handshake is idle, the copy is loaded at the edge that ends the data phase of the ``COMMIT`` write, so it holds every register write that completed before. A commit while a transfer is open is remembered, and further commits merge with it. It starts one new transfer when the open one ends, with the copy loaded from the registers at that time. A staged set that has not yet been applied is replaced by a newer one, so only the newest set takes effect.

Shadow registers
----------------

The datapath reads only the shadow registers. They load from staging while the pipeline is empty, so that one frame runs on one configuration. When a staged set is pending and a frame start is due, the feeder holds the start, drains with void rows until the pipeline is empty, loads the shadows and then starts the frame. When the pipeline is already empty, the shadows load at once.

The compute side's configuration-valid flag is cleared by ``rst_n`` and set by every shadow load. While it is clear, ``s_axis_tready`` is low and no step is issued, and a "need copy" level goes to the fabric side through a synchronizer. The fabric side then sends its transfer copy again without reloading it, which is the last committed set, or the defaults after ``hresetn``.

After every release of ``hresetn``, the fabric side sends one copy of the default registers, once ``req`` and the synchronized ``ack`` are both low. The acknowledge synchronizer on ``hclk`` is not reset by ``hresetn``, so a transfer that the compute side still holds open is seen to close first.

Status
------

The compute side returns ``ERRORS``, ``DISCARDS`` and its configuration-valid flag to ``hclk`` by a toggle handshake. It takes a snapshot, toggles, and holds the snapshot until the fabric side's answer comes back, then takes the next one, so the fabric's copies are refreshed continuously. Each snapshot also carries a flag that is set when a protocol error has occurred since the previous snapshot, and the fabric side sets ``STATUS.ERROR`` on every snapshot with that flag. ``STATUS.ERROR`` therefore keeps working after ``ERRORS`` has saturated.

The toggle and the snapshot are reset with the fabric side, through a ``ddn_reset_sync`` of their own on ``clk``, and not by ``rst_n``. The synchronizer of the answer toggle on ``clk`` has no reset. The handshake keeps running through ``rst_n``, so the copies follow the compute side's counters and flags into their reset, and ``rst_n`` never changes a snapshot that the fabric side may be loading. A snapshot taken at the ``clk`` edge at which ``rst_n`` is asserted samples values that the reset is clearing, so it can hold some of them from before the reset and some from after; the next snapshot holds the reset values, within the bound of the status copies. After ``hresetn`` the first snapshot is taken once the toggle leaves its reset, so it never repeats one taken before the reset. The flags of errors, discards and refusals not yet reported are reset by ``rst_n`` alone, and an error that occurs while ``hresetn`` is low is reported in that first snapshot.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - reset
     - kind
     - minimum
     - clears
   * - ``rst_n``
     - active low, asserted asynchronously, released through ``ddn_reset_sync`` (two flops, bypassed when ``test_mode`` = 1)
     - 4 ``clk`` cycles
     - the compute domain: feeder (SYNC, pipeline empty, row flags, slot counters, counters), both skid buffers, collector, the compute side of the configuration crossing (configuration-valid flag, ``ack``, staged set, shadows, and the flags of errors, discards and refusals not yet reported) and the four tiles. SRAM contents are not cleared, since the masks make them irrelevant.
   * - ``hresetn``
     - active low, used directly as the asynchronous reset of the fabric side, released synchronously to ``hclk`` by the system and timed as recovery and removal
     - 8 ``hclk`` cycles, with ``clk`` running
     - registers to their defaults, address phase, ``req``, remembered commit, need-copy synchronizer, status copies and answer toggle, and through a ``ddn_reset_sync`` on ``clk`` the status snapshot and toggle. The transfer copy and the acknowledge synchronizer keep their state.

Each reset clears its own domain alone, and the handshakes recover from either reset in any cycle of a transfer.

The minimum of ``rst_n`` lets both stages of the reset synchronizer be clocked low before release, with two cycles of margin. The minimum of ``hresetn`` outlasts the round trip of a request that was open when it was asserted. The compute side's synchronized ``req`` falls within three ``clk`` cycles and its ``ack`` within one more, and the fabric side sees that within three ``hclk`` cycles. The compute side can therefore no longer be sampling the transfer copy when the fabric side reloads it after release, and the copy is not loaded before then.

The synchronizer's output rises at the second ``clk`` edge after ``rst_n`` rises, so every compute register is held in reset through that edge and can first leave its reset value at the third. The first change at a port is the rise of ``s_axis_tready``, which takes four more edges: ``req`` passes its synchronizer at the third and fourth, the set is staged at the fifth and the shadows load at the sixth. ``s_axis_tready`` is therefore low at the first six edges after ``rst_n`` rises, and high at the seventh when ``req`` is already high at the release. With no transfer open, the fabric side raises ``req`` at the fourth ``hclk`` edge after ``rst_n`` falls, which an ``rst_n`` of eight ``clk`` cycles outlasts. The rule at the ports is given in the Ophicleide-DDN interface specification, Resets at the ports.

With both resets asserted together, each domain is cleared as above, and the release order is free. The compute side asks for a copy and the fabric side sends the defaults, and one transfer serves both.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - name
     - kind
     - value
   * - ``clk``
     - compute clock, tiles and all top logic except the register block
     - 7.5 ns, setup uncertainty 0.23 ns
   * - ``hclk``
     - fabric clock, AHB-Lite, registers and the fabric side of the crossing, asynchronous to ``clk``
     - 10 ns, setup uncertainty 0.30 ns
   * - ``func``
     - functional mode, ``scan_en`` = 0 and ``test_mode`` = 0
     - both clocks at speed
   * - ``shift``
     - scan shift, ``scan_en`` = 1 and ``test_mode`` = 1
     - both clocks at 25 MHz (40 ns)

Hold uncertainty is 50 ps on both clocks. Setup is timed at the slow corner (1.08 V, 125 C) and hold at the slow and fast (1.32 V, -40 C) corners, with 5% derate on cells and nets, early and late. The SRAM's fast view is characterized at -55 C, the nearest corner of the kit, and stands in for the fast corner.

Crossings between ``clk`` and ``hclk`` end in a two-flop synchronizer, or carry data that a handshake holds stable for several periods of the receiving clock. They are bounded by one compute period and have no hold check.

The design has full scan with mux-D flops (sg13g2_sdfrbpq_1). Chains never mix clocks and hold at most about 800 flops each. The tile has six chains, and the top has 32 chain ports, which are the four tiles' 24 chains, 7 chains of the top's ``clk`` flops and 1 chain of its ``hclk`` flops. ``test_mode`` opens every clock gate through its test enable and bypasses the reset synchronizers. Scan outputs are gated by ``scan_en``, so they are constant in ``func``.

Clock gates (sg13g2_slgcp_1) hold each pipeline stage group of a tile, the feeder's datapath and each SRAM's read register when no step or front needs them. Their enables are timed as clock gating checks.

Floorplan
=========

The tile figures in this section are those of the trial synthesis and the layout (runs 01 to 08), and the top figures those of release 1.1 (runs/12). The formulas stay.

Tile outline
------------

The tile is a rectangle at 58% utilization, that is the cell area of the floorplanned netlist over the core area. That cell area counts each flop as the scan flop that replaces it after the floorplan and, for each flop without a reset, the tie cell that the floorplan gives its reset pin.

    A\ :sub:`tile` = (F a\ :sub:`flop` + F\ :sub:`tied` a\ :sub:`tie` + A\ :sub:`other`) / 0.58

F is the tile's flop count, F\ :sub:`tied` the flops without reset, a\ :sub:`flop` the area of sg13g2_sdfrbpq_1 (63.5 um\ :sup:`2`), a\ :sub:`tie` that of sg13g2_tiehi and A\ :sub:`other` the area of the other synthesized cells.

.. list-table:: Tile outline
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - cells, flops, flops without reset
     - 12,342, 2,495, 2,471
   * - cell area at the floorplan
     - 270,757 um\ :sup:`2`
   * - core
     - 707.04 x 661.50 um, whole 3.78-um rows and 0.48-um sites
   * - die, with 4.8 um and 7.56 um margins
     - 716.64 x 676.62 um (484,893 um\ :sup:`2`)
   * - utilization at the floorplan, after placement, routed
     - 58.9%, 56.9%, 60.3%
   * - scan chains
     - six, of 415 and 416 flops

The width is the larger side, because four tiles stand side by side along the top's south edge and the strip port of about 300 pins sits on the tile's north edge, about 2.5 um apart. Signals route on Metal1 to Metal4, and Metal5 is left to the grid.

Tile pins are placed as follows.

- The exchange pins sit on the west and east edges on Metal3, 114 on each edge. ``east_out`` sits at the offsets of ``west_in`` and ``east_in`` at those of ``west_out``, so that the wires between neighbours run straight across the channel.
- The strip port (``win_*``, ``ctl_*``, ``cfg_*``, ``wb_*``, ``res_*``), ``clk``, ``rst_n``, ``step`` and the test pins sit on the north edge on Metal4.

Top outline
-----------

The top is an L. Its north-east corner, a third of the width by two fifths of the height, is left to the laser timing generator, and no cell, wire or pin of the block enters it. The outline is set by the SRAMs and the wires between them, not by the logic, so it is planned from the macros and from counts of the nets that cross each corridor.

.. code-block:: text

    y = H    +-----------------------------------+. . . . . . . . . . . .
             | register block (AHB-Lite pins)    |                       .
             | bank 1          | bank 1 (3)      |   laser timing        .
             |                 | bank 2          |   generator           .
             | bank 0          |                 |   (W/3 x 2H/5)        .
    y = 3H/5 |                 | bank 3 (3)      +-----------------------+
             |  west     gap   |  spine      inner   bank 3 (6)  east    |
             |  strip          |             corridor            strip   |
             | port band: feeder, collector, bank ports    notch band    |
             +-------+--+-------+--+-------+--+-------+------------------+
             |tile 0 |  |tile 1 |  |tile 2 |  |tile 3 |
             +-------+  +-------+  +-------+  +-------+
             0                                                   x = W

The width follows from the row of tiles, with the margin m\ :sub:`x` at each die edge and a channel c between tiles, or from the west arm, whichever is wider. The west arm is two thirds of the die wide and holds the west strip s, two SRAM columns, the gap g between them and the spine p next to the notch.

    W = max(2 m\ :sub:`x` + 4 w\ :sub:`tile` + 3 c, 3/2 (m\ :sub:`x` + s + 2 w\ :sub:`sram` + g + p))

The height follows from the taller column of the west arm, which stands on the port band above the tiles and under the register band at the north edge. A column is a single SRAM at its foot and seven facing pairs, and a pair takes two macros, its channel and the 4 um between the backs of neighbouring pairs, rounded up to whole rows.

    H = 2 m\ :sub:`y` + h\ :sub:`tile` + b\ :sub:`port` + h\ :sub:`column` + b\ :sub:`regs`

The arm under the notch is W/3 wide and 3H/5 - m\ :sub:`y` - h\ :sub:`tile` - 4 um tall above the tiles, less the keep-out of m\ :sub:`y` under the notch. It holds one column of three pairs, which must leave at least the port band's 151.2 um (40 rows) below it. With the plan's widths the die becomes

    W = 3/2 (10.08 + 91.04 + 2 x 784.48 + 338.40 + 61.28) = 3104.64 um (the tile row needs 2947.20 um)

    H = 2 x 11.34 + 676.62 + 167.94 + 1714.50 + 45.36 = 2627.10 um

where the port band is 151.2 um and the rest of the rounding of H to five rows. The arm under the notch is then 1576.26 - 11.34 - 676.62 - 4 = 884.30 um tall above the tiles, which takes the notch column's 644.76 um, its 4 um halo, the keep-out of 11.34 um and a band of 226.44 um below it.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - die, W x H
     - 3104.64 x 2627.10 um, 8,156,200 um\ :sup:`2` (the L alone 7,068,706 um\ :sup:`2`)
   * - core margin m\ :sub:`x` and m\ :sub:`y`
     - 10.08 um, 11.34 um
   * - tiles, channel c between them
     - 716.64 x 676.62 um, 20.16 um (25 um at most)
   * - notch, W/3 x 2H/5
     - 1034.88 x 1050.84 um, from (2069.76, 1576.26) to the north-east corner
   * - SRAM h\ :sub:`sram` x w\ :sub:`sram`
     - 64.36 x 784.48 um
   * - west column
     - x = 101.12 um, y = 935.28 to 2570.40 um (1635.12 um)
   * - east column
     - x = 1224.00 um, y = 855.90 to 2570.40 um (1714.50 um)
   * - notch column
     - x = 2275.20 um, y = 914.40 to 1559.16 um (644.76 um)
   * - west strip s, gap g, spine p, east strip
     - 91.04, 338.40, 61.28, 34.88 um
   * - port band b\ :sub:`port`, band under the notch column, register band b\ :sub:`regs`
     - 167.94, 226.44, 45.36 um (12 rows)
   * - top cells at synthesis
     - 346,233 um\ :sup:`2` in 2,874,555 um\ :sup:`2` of free core (12.0%)

SRAM placement
--------------

The SRAMs stand in facing pairs, MX under R0, so that the pins of both, all on one long edge on Metal2, face the channel between them. Nothing but Metal5 crosses an SRAM, and only in the horizontal direction, so each channel carries its pair's read and write data on Metal3 and Metal5 out of its ends, and every vertical wire uses the corridors beside the columns.

Each column of the west arm holds fifteen SRAMs. The single SRAM at its foot is R0 and faces the port band, and seven pairs stand above it. The arm under the notch holds one column of three pairs, nearest tiles 2 and 3. Six SRAMs there and fifteen in each west column mean that two banks are split between two places.

.. list-table:: SRAMs by column, bottom up
   :header-rows: 1
   :widths: 16 84

   * - column
     - SRAMs
   * - west
     - bank 0 candidate slots 0 to 3 and depth slots 0 to 4, then bank 1 candidate slots 0 to 3 and depth slots 0 and 1
   * - east
     - bank 3 candidate slots 0 to 2, bank 2 (all nine), then bank 1 depth slots 2 to 4
   * - notch
     - bank 3 candidate slot 3 and depth slots 0 to 4

Bank 0 stands over tile 0 and bank 2 nearest tile 2. Bank 3's three SRAMs in the east column stand at its foot, nearest the band that leads under the notch column to tile 3. Bank 1's three SRAMs in the east column stand at its top, across the gap from the rest of bank 1.

A split bank keeps the stages that the RTL gives it. A read register stands wherever the placer puts it, and each SRAM output pin drives one sg13g2_buf_8 placed beside the pin, since the output may carry only 64 fF. The far read registers reach the bank port register in one cycle, over at most the gap or the band under the notch column. The write command registers reach both parts' SRAMs in one cycle, and the hold padding of the SRAM inputs (up to 1.05 ns at the slow corner) sits once on each shared net, ahead of the fanout to both places. In the routed layout of runs/13, the parts of the split banks have at least 1.42 ns of setup slack from their read registers to the port registers and 1.92 ns into their SRAMs at the slow corner, and 0.078 ns of hold into their SRAMs at the fast corner, with the flow's extraction.

The write data, mask and address nets are shared per bank. The SRAMs' BIST inputs, ``A_DLY``, the reset pins of registers without a reset and the outer tiles' exchange inputs are tied through 1,456 tie cells of at most eight loads each (738 sg13g2_tielo, 718 sg13g2_tiehi), which the floorplan script splits from synthesis's two and keeps from repair. A tie cell serves one macro or one module, since a group of pins that spans two SRAMs can span the die.

Channels and corridors
----------------------

The widths come from a count of the nets that cross each channel and corridor in the candidates' own global routes (``flow/top/corridors.tcl``, runs/12), aiming at about 80% of the tracks that the router may use after its reserves. A count is the most nets in one row of router cells for a corridor, or in one column for a channel. The tables give the counts of the signed-off layout's global route (runs/13). Most of a bank's read logic stands in and beside its lowest pair's channel, so those channels are wider.

.. list-table:: Channel widths in um, bottom pair first
   :header-rows: 1
   :widths: 16 42 42

   * - column
     - widths
     - nets at the count, use of tracks
   * - west
     - 100, 110, 90, 90, 100, 70, 70
     - 355, 376, 216, 265, 343, 150, 146; 45 to 77%
   * - east
     - 140, 120, 110, 90, 90, 90, 70
     - 480, 421, 258, 244, 189, 240, 198; 45 to 76%
   * - notch
     - 90, 90, 70
     - 220, 150, 148; 36 to 53%

.. list-table:: Corridors and bands
   :header-rows: 1
   :widths: 30 20 25 25

   * - corridor
     - width
     - nets at the count
     - use of tracks
   * - west strip
     - 91.04 um
     - 278 vertical
     - 85%
   * - gap between the columns
     - 338.40 um
     - 844 vertical
     - 68%
   * - spine
     - 61.28 um
     - 101 vertical
     - 57%
   * - inner corridor, spine to notch column
     - 258.72 um
     - 696 vertical
     - 72%
   * - east strip
     - 34.88 um
     - 81 vertical
     - 70%
   * - port band
     - 167.94 um
     - 352 horizontal
     - 47%
   * - band under the notch column
     - 226.44 um
     - 499 horizontal
     - 49%
   * - register band
     - 45.36 um
     - 51 horizontal
     - 27%

The channels planned at 60 um overflowed in the first layout, and release 1.0 routed with 90 um throughout. The gap carries the read data of both west columns past the lower banks and cannot be narrower. The spine above the notch carries only the configuration to tiles 2 and 3, and below the notch it joins the inner corridor, which carries banks 2 and 3 from the east column and the notch column down to the band.

Banks 2 and 3 to their tiles
----------------------------

The bank ports of banks 2 and 3 (about 170 bits each) reach the north edges of tiles 2 and 3 through the band under the notch column and the inner corridor. The longest route from a bank port register to a tile pin takes 1.95 ns at the slow corner from the register's output, bank 1 to tile 1 (runs/13, flow extraction).

Top pins
--------

The streams, ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan chains sit on the west edge on Metal3, the streams beside the feeder and collector. The AHB-Lite port, ``irq``, ``hclk`` and ``hresetn`` sit on the north edge of the west arm on Metal4, above the register block. The top routes signals on Metal1 to Metal5 and none over a tile.

Power grid
==========

The supplies are ``VDD`` and ``VSS``. The static IR drop is limited to 3% per rail in all. Since the drops of the levels add, the limit is shared out as 2.0% for the top and 1.0% for the tile.

The tile's grid is its Metal1 rails and vertical Metal5 straps across them. Metal1 and Metal5 are both horizontal in the kit, and the grid generator lays stripes only in the preferred direction, so the tile's grid script draws the vertical Metal5 straps and a via stack at every rail crossing itself. The Metal5 straps are the tile's supply pins.

The top's grid has Metal5 straps over the SRAM columns, which cross and join the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``, with ``VDDARRAY!`` on ``VDD``), and TopMetal1 (vertical) and TopMetal2 (horizontal) across the die. TopMetal2 crosses each tile's vertical Metal5 straps and joins them through stacked vias. The top's own rows take their supply from TopMetal1 through via stacks to the Metal1 rails.

Clock tree
==========

``clk`` enters on the west edge, and a trunk feeds the four tile clock pins and the banks. The top's own flops are balanced to the tiles' insertion delay, so that the bank port paths see little skew. ``hclk`` enters on the north edge and feeds only the register block and the fabric side of the crossing.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - item
     - budget
     - reason
   * - tile, clock pin to flop
     - 1.8 ns target, 2.7 ns cap, skew 0.6 ns, every corner
     - the cap and skew are the requirement's, and the target leaves room at the top
   * - top, root to tile clock pins
     - 2.2 ns
     - 2.2 + 2.7 = 4.9 ns stays under the top's cap even with a tile at its own cap
   * - top, root to its own flops
     - near 4.0 ns
     - balanced to the tile flops at 2.2 + 1.8 ns
   * - top, root to any flop, tile flops included
     - 5.1 ns cap, skew 0.8 ns
     - requirement. With a tile using its full 0.6 ns, the tile pins and the top's flops share the other 0.2 ns.
   * - exchange register groups in a tile
     - within 0.1 ns of each other
     - keeps the four instances' exchange timing alike (see `Exchange hold budget`_)

Timing budgets
==============

Port budgets
------------

Every port budget counts from the mean clock arrival at the registers of that interface, as sign-off measures it, and not from the clock pin. The top's port registers are clocked with the top's own flops (see `Clock tree`_), well after ``clk`` at the pin, so the SoC must clock the registers of each stream partner at that arrival. The Ophicleide-DDN integration notes state this agreement.

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 40 12 24 24

   * - ports
     - clock
     - ``func``, input and output delay
     - ``shift``
   * - ``s_axis_*``
     - ``clk``
     - 3.0 ns, hold from 0.0 ns
     - 10.0 ns
   * - ``m_axis_*``
     - ``clk``
     - 3.8 ns, hold from 0.0 ns
     - 10.0 ns
   * - ``h*`` (``hresetn`` as recovery and removal), ``irq``
     - ``hclk``
     - 5.0 ns, hold from 0.0 ns
     - 10.0 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - clock of the chain
     - 3.0 ns on ``clk``, 5.0 ns on ``hclk``
     - 10.0 ns
   * - ``rst_n``
     - none
     - one compute period to the synchronizer, no hold check
     -

Inputs are driven by sg13g2_buf_4 and outputs load 20 fF.

Tile boundary
-------------

The tile's budgets also count from the mean clock arrival at the tile's own port registers.

.. list-table:: Tile port budgets in ``func``
   :header-rows: 1
   :widths: 34 22 44

   * - ports
     - delay outside the tile
     - reason
   * - north inputs and outputs
     - 4.5 ns, hold from 0.0 ns
     - a top register (about 0.45 ns clock to output) and the repeated route from the farthest bank (see `Banks 2 and 3 to their tiles`_), with derate and clock difference. The tile keeps 3.0 ns.
   * - ``west_in``, ``east_in``
     - 1.65 ns, hold from -0.28 ns
     - the neighbour's register reaches its pin within 1.5 ns and the channel adds 0.05 ns. The minimum is the hold budget below.
   * - ``west_out``, ``east_out``
     - 6.0 ns, hold from 0.18 ns
     - the neighbour keeps 1.5 ns from its pin to its register

In ``shift`` every tile port has 15.0 ns outside the tile, since the top takes 10 ns at its pins and about 3.5 ns to reach a tile.

Exchange hold budget
--------------------

An exchange leg launches from one instance's register and is captured by the neighbour's, each on its own clock tree, across a 20-um channel. Counted from the pins alone, the fast corner left about -0.03 ns of hold slack less the capture-minus-launch latency inside the tile. Hold is therefore budgeted at the capturing tile, and every instance repairs its own exchange inputs alike.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - term
     - value
   * - fastest clock to output of the launching register, fast corner
     - 0.12 ns
   * - launching register ahead of the mean arrival of its tile's port registers
     - at most 0.3 ns
   * - difference between neighbouring tiles' clock pins
     - at most 0.1 ns
   * - minimum input delay of ``west_in`` and ``east_in``
     - 0.12 - 0.3 - 0.1 = -0.28 ns

The exchange register groups lie within 0.1 ns of each other, well inside the 0.3 ns term. Flat timing across the tiles at the fast corner confirms the budget.

SRAM read
---------

The SRAM's read takes 5.22 ns from clock to data at the slow corner, and 5.5 ns with derate. Each output pin drives one sg13g2_buf_8 placed beside it, which carries the bit to the read register. The read register's clock comes through the read clock gate, about 0.45 ns after the macro's (2.68 against 2.20 ns on the 1.5 top's worst read, flow extraction), which lends the path that time. In release 1.0 three sg13g2_buf_1 in a row carried the worst read bit 1.38 ns into 140 fF at a slew of 0.93 ns. With the drivers the worst read path has 1.69 ns of slack at the slow corner, 0.30 ns from the output pin to the register, and the worst read data slew is 0.33 ns (runs/13, flow extraction).

ECO of release 1.2
==================

Release 1.2 adds the minimum-range gate (see `Output word and void pixels`_) as an ECO on release 1.1's routed top, because the SoC has integrated that layout. The tile, its views and its GDS stay those of release 1.1. The released RTL, constraints, layout scripts and testbench are not edited, so that ``make`` still rebuilds release 1.1. The change is a patch under ``eco/min_range`` (RTL, testbench and test cases), which ``make eco-source`` applies to a copy in the build folder. The ECO is a scripted stage on the rebuilt 1.1 routed database (``make eco-final``), and ``signoff/ddn_top_eco.toml`` signs it off with the top's limits and release 1.1's outline as its die-area goal.

Units changed
-------------

``ddn_regs`` gains ``MIN_RANGE`` at word 0x0B, with its write and read. ``ddn_config_sync`` carries it in the transfer copy, staging and shadow, which grow from 107 to 118 bits, the new bits on top. ``ddn_collector`` compares the result's depth with the shadow ``MIN_RANGE`` and clears bit 13 of the word that it writes into the output FIFO. ``ddn_top`` wires the two new buses. No port, clock, reset, crossing or SRAM changes, and the new register names leave every 1.1 register's name as it was.

Stage
-----

1. The patched RTL is synthesised with the base's settings. An equivalence run of the routed 1.1 netlist against it lists the registers without a partner: the 44 new ones (11 each of ``MIN_RANGE``, the transfer copy, staging and shadow). These are copied in with their fan-in cones, and a second run lists what still differs, registers and outputs alike: ``hrdata[10:0]``, whose read multiplexer is combinational to the port, and the valid bit of the four output FIFO entries. Their cones are copied in too, and a third run must prove the patched netlist equal to the patched synthesis before placement. A cone stops at registers, ports, macros and at any net that a random simulation of both netlists (1,024 patterns from the same words on ports and register outputs) shows equal, or complementary, to a net of the routed design. The third run proves that choice. The patch is 287 cells of synthesis: the 44 registers and 243 gates. The 79 gates of 1.1 that drive nothing afterwards are removed.
2. New cells are placed at the mean of the pins on their data nets, a gate's loads counted ten times, so that a cone gathers at the register or port that it feeds. Registers are placed at the mean of their input pins. Every start cell is locked during legalisation, and fill cells give way only where new cells stand.
3. A new flop becomes a scan flop and is linked into the chain of its own clock just ahead of its nearest flop, never between a synchronizer's two stages. It joins the nearest clock leaf, reset buffer or tie cell that drives fewer than eight loads within 150 um. Where none is near, a copy of the nearest leaf's driver is added on the input net of a driver at the same depth that has a load to spare. No existing tree cell is moved, resized or removed.
4. Every start cell and every unchanged net are kept from repair. ``repair_design`` buffers the changed nets, which alone lose their wires and are routed incrementally. Their timing is repaired once on the extracted parasitics of that route, and the nets that this changes are routed again. The detailed router cures the antennas of the nets that it routes. The flow's last steps write the final database and the GDS with the SRAMs' and tiles' layouts merged.

.. list-table:: Scan chains after the ECO
   :header-rows: 1
   :widths: 20 20 20 40

   * - chain
     - 1.1
     - 1.2
     - new flops
   * - 24 (``clk``)
     - 689
     - 690
     - 1
   * - 26 (``clk``)
     - 691
     - 701
     - 10
   * - 30 (``clk``)
     - 692
     - 703
     - 11
   * - 31 (``hclk``)
     - 271
     - 293
     - 22

The other chains keep their lengths, and every chain stays within 800 flops. 43 of the 44 new flops joined existing clock leaves with a load to spare, and one sg13g2_buf_8 leaf buffer, on a parent net of the ``hclk`` tree, clocks the other eight ``MIN_RANGE`` flops. The reset and tie loads all joined existing drivers.

Bounds
------

The ECO's goals bound what its first run did (runs/15), and they do not move afterwards.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - figure
     - bound
     - derivation
   * - ``cells_added``
     - 345
     - the patch's 287 cells of synthesis, at most ceil(44 / 8) = 6 leaf buffers for the new flops, at most ceil(11 / 8) = 2 tie cells for the transfer copy, which has no reset, and 50 cells of repair. The first run added 326: 287, one leaf buffer and 38 buffers of repair.
   * - ``cells_moved``
     - 0
     - start cells are locked.
   * - ``nets_rerouted``
     - 1,400
     - the first run's 1,382, rounded up: the patch's new nets, the 1.1 nets whose pins changed, 334 nets that an antenna repair after global routing bridged, and the neighbours that the router moved to reach the new pins. Without that repair the figure is 1,047.

Spare cells of release 1.3
==========================

Release 1.3 adds clusters of spare cells to release 1.1's routed tile and to release 1.2's routed top, so that a later change of function can be made in the metal layers alone. The function, RTL, constraints and outlines are those of release 1.2. Both levels are placement ECOs on the rebuilt databases (``make spare-final``): no start cell is moved, resized or removed, and only the spares' tie nets are routed. ``signoff/ddn_tile_spare.toml`` and ``signoff/ddn_top_spare.toml`` sign them off with each level's limits and outline. The 1.3 top reads the 1.3 tile's views, rebuilt from its final database.

Cluster
-------

Every cluster holds the same 18 spares. The mix follows the cell kinds of the routed levels, repair, hold and antenna cells included, and of release 1.2's patch.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 10 26 26

   * - kind
     - tile
     - top
     - 1.2 patch
     - spares in a cluster
     - reason
   * - flops
     - 16.0%
     - 17.1%
     - 44 of 287
     - 2 ``sg13g2_sdfrbpq_1``
     - the design's scan flop with reset; a small change adds few registers
   * - AOI, OAI
     - 24.3%
     - 15.5%
     - 87
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - the commonest complex gates; the patch's ``a22oi`` and ``a221oi`` can be built from them with AND2 cells
   * - NAND, NOR, AND, OR
     - 20.3%
     - 9.1%
     - 50
     - 2 ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - NAND2 is the commonest two-input gate
   * - XOR, XNOR
     - 6.6%
     - 0.6%
     - 0
     - ``sg13g2_xnor2_1``
     - the tile's arithmetic
   * - MUX
     - 0.0%
     - 0.5%
     - 22
     - ``sg13g2_mux2_1``
     - the register block's read path, as in the patch
   * - inverters, buffers
     - 27.1%
     - 45.2%
     - 84
     - 2 ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - ``sg13g2_buf_4`` is the kind of most clock-tree leaves (244 of 386 leaf drivers in the tile, 611 of 876 in the top), every one of which is at its fanout of 8, so a new register needs a new leaf
   * - delay cells
     - 1.6%
     - 2.3%
     - 0
     - ``sg13g2_dlygate4sd3_1``
     - a register into an SRAM data or mask input is short of the macro's hold by about 0.7 ns at slow, and a metal change cannot add hold buffers
   * - diodes
     - 0.6%
     - 4.5%
     - 0
     - 2 ``sg13g2_antennanp``
     - a metal change cannot add the diodes that the flow's antenna repair inserts

Every input is tied through the cluster's own tie cells, at most eight loads on each, as the design's ties are. Eight inputs are tied high (the flops' ``RESET_B``, both inputs of the two NAND2 and of the AND2) on one ``sg13g2_tiehi``, and the other 30 low on four ``sg13g2_tielo``. A spare flop's clock, data, scan data and scan enable are low and its reset is inactive, so it is on no scan chain and no clock net, and the clock trees are unchanged. Outputs are left open. A cluster is 23 cells of 313.9 um2, of which the spares take 277.6 um2.

Names start with ``spare_`` followed by the cluster's site in whole microns: cluster ``spare_217_504`` holds ``spare_217_504_nand2_1_0`` to ``spare_217_504_antennanp_1``, ties ``spare_217_504_tiehigh_0`` and ``spare_217_504_tielow_0`` to ``_3``, and tie nets ``spare_217_504_high_0`` and ``spare_217_504_low_0`` to ``_3``. Fill added where spares left gaps is named ``fill_spare_*``.

Sites and count
---------------

Every functional standard cell (every placed cell but fill, decap and spares) must lie within 100 um of the centre of a complete cluster in the tile, and within 150 um in the top. The centre is the mean of the cluster's cell centres. Sites are laid out for 10 um less, since a cluster spreads over the fill around its site.

Sites are found from the final DEF. The open areas are the placement rows, which the floorplan cuts at every macro halo. Each stack of equal row segments, and each gap between a macro side and the next macro or the core edge, is an open rectangle, and each gets the smallest grid of sites that reaches all of it. A rectangle narrower than twice the reach, such as a channel between SRAM pairs, the band between the tiles and the SRAM columns or the column gaps, gets one line of sites along its centre. Sites are then dropped, widest rectangles first, wherever every cell that they reach is reached by another site. Once the clusters are placed, a cluster is added beside any functional cell that is still farther than the distance less 1 um.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - tile
     - top
   * - open rectangles
     - 1, the core
     - 178
   * - sites
     - 30, a grid of 6 by 5 at 117.8 x 132.3 um (89.3 um to the farthest cell)
     - 120 of 441 candidates (139.9 um to the farthest cell), and 9 clusters added after placement
   * - clusters
     - 30
     - 129
   * - spare and tie cells
     - 690
     - 2,967
   * - area of spares and ties
     - 9,417 um2, 3.3% of the tile's 283,576 um2 of cells
     - 40,492 um2, 6.7% of the top's 607,497 um2 of standard cells
   * - utilization of the free core
     - 60.6% to 62.6%
     - 14.2% to 15.2%

The top's share is above the 2 to 3% that its cell count would suggest because distance sets the count there. Its standard cells stand at 14% of a free core of 4.28 mm2 that is mostly narrow channels between SRAMs, and a cluster reaches a disc of at most 0.07 mm2.

Placement and routing
---------------------

1. Each cluster is centred within 8 um of its site, where a window of 48 x 24 um holds the most fill. Its cells, widest first, go into the free fill run nearest to that centre. A spare stands only where the design's Metal1 and Metal2 wiring leaves its tied pins clear (0.24 um, 0.74 um from a clock wire), because that wiring is held. A cluster whose centre falls in the tile's exchange fence joins the fence's group and stays inside it. Every start cell is locked during legalisation, and fill is taken out only where a spare stands.
2. Only the tie nets are routed. For that session, every other net's wire is detached and stood in for by special wiring of the same shapes, which the router must route around and cannot move, and each clock wire above Metal1 is fenced 0.5 um wide on its own layer, so that tie wires add no capacitance beside it. The held wires are then attached again unchanged, so every start net's DEF wiring is byte-identical to the start database's. The supply layers are not touched.
3. The flow's last steps write the final database, its parasitics and the GDS, the top's with the 1.3 tile's GDS merged.

Bounds
------

The goals bound what the first run did (runs/17) and do not move afterwards. Sign-off counts 21 of a cluster's 23 cells as added, leaving out the two diodes.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - figure
     - tile
     - top
     - derivation
   * - ``cells_added``
     - 630
     - 2,709
     - 21 counted cells for each of 30 and 129 clusters
   * - ``nets_rerouted``
     - 150
     - 645
     - 5 tie nets for each cluster, and no other net, since every other net is held
   * - ``cells_removed``
     - 0
     - 0
     - no start cell is removed
   * - ``cells_moved``
     - 0
     - 0
     - start cells are locked

A later change made in metal alone takes its cells from the clusters and is judged by ``keep = base_layers`` against the 1.3 databases.

Discard interrupt of release 1.4
================================

Release 1.4 adds ``STATUS.DISCARD`` and ``CTRL.DISCARD_IRQ_EN`` (see the Ophicleide-DDN interface specification, Registers and Interrupt), made in the metal layers alone from spare cells of the 1.3 top. The change is the patch ``eco/discard_irq``, applied after ``eco/min_range`` to a copy of the sources (``make discard-source``). The tile and its views are those of 1.3. ``make metal-final`` builds the 1.4 top from the routed 1.3 top, and ``signoff/ddn_top_metal.toml`` signs it off with the top's limits and outline.

Function
--------

The discard flag follows the error flag through the status crossing. Five registers are new.

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - register
     - clock
     - function
   * - ``config_sync.discard_pending``
     - ``clk``
     - set by every pixel that the feeder discards (every pixel that ``DISCARDS`` counts, after saturation too), cleared by the snapshot that carries it
   * - ``config_sync.snapshot[26]``
     - ``clk``
     - the snapshot's discard flag, loaded with the other snapshot bits on the status toggle: ``discard_pending`` or a discard in that cycle
   * - ``config_sync.discard_event``
     - ``hclk``
     - one cycle at the fabric side's load of a snapshot with the flag, except the first load after ``hresetn``, as ``error_event``
   * - ``regs.discard``
     - ``hclk``
     - ``STATUS[3]``: set by the event, cleared by a write of 1 to bit 3 in lane 0 of ``STATUS``, a set winning
   * - ``regs.discard_irq_enable``
     - ``hclk``
     - ``CTRL[1]``, written with ``IRQ_EN`` from lane 0

``irq`` is (``error`` and ``irq_enable``) or (``discard`` and ``discard_irq_enable``), and the read multiplexer returns the two new bits at ``CTRL[1]`` and ``STATUS[3]``. The new snapshot bit crosses as the other snapshot bits do: it is held while the toggle is unanswered and read only on the synchronized toggle.

Patch in spare kinds
--------------------

The patch is written by hand in the spare kinds, on nets of the routed 1.3 netlist (``flow/metal/patch.txt``), 17 gates and 5 registers. A synthesis of the patched RTL limited to the spare kinds was tried first. Its cones rebuilt the register block's address decode from ``data_word`` bits, because the random simulation that matches nets with the routed netlist passes over nets that are 1 in fewer than 64 of 1,024 patterns, and every decode is such a net. One of the decode's inputs, ``regs.data_word[2]``, already drives 8 loads, so that mapping could not be tapped. The hand patch takes the decodes from the nets that the 1.3 read and write logic already has.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - section
     - cells
     - existing nets read
   * - ``irq``
     - AND2, OR2
     - ``net528`` (``error`` and ``irq_enable``, ahead of the port buffer), driven by the OR2, its old driver on ``metal_net528_was``
   * - ``hrdata_1``
     - INV, NOR2, OR2
     - ``_03068_`` (the data phase does not address ``CTRL``); ``eco_03115`` (bit 1 of the other words, ahead of the data-phase AND) driven by the OR2
   * - ``hrdata_3``
     - AND2, OR2
     - ``eco_03093`` (the data phase addresses ``STATUS``); ``eco_03135`` driven by the OR2
   * - ``discard``
     - NAND2, OR2, AOI21, INV and a flop
     - ``net380`` (``hwdata[3]``), ``_03070_`` (``STATUS`` addressed), ``_09765_`` (no write in lane 0)
   * - ``discard_irq_enable``
     - MUX2 and a flop
     - ``net366`` (``hwdata[1]``), ``_13371_`` (the load enable of ``IRQ_EN``)
   * - ``discard_event``
     - 2 AND2 and a flop
     - ``net92`` and its branches (the synchronized toggle differs from the acknowledge), ``config_sync.status_primed``
   * - ``discard_pending``
     - OR2, AND2 and a flop
     - ``net4886`` and its branches (the feeder's discard), ``net1158`` and its branches (no snapshot load)
   * - ``snapshot``
     - MUX2 and a flop
     - ``net1160`` and its branches (the snapshot load)

The points come from equivalence runs of the 1.3 netlist against the synthesis of the RTL with both patches, with the unused spares left out of the netlist. Round a finds the five registers that the 1.3 netlist lacks. Round b, with the registers' sections bound, finds ``hrdata[1]``, ``hrdata[3]`` and ``irq``. Round c, with every section bound, must prove the bound netlist equal, register by register. For rounds b and c the spare flops that took the patch's registers carry the registers' names in the netlist given to the check. Every point must be served by a section of the patch and every section must serve a point.

Binding
-------

Sections are bound in the order of the table, so that the read data and ``irq`` paths, which meet the port budgets, take the nearest spares. Each cell goes to the nearest free spare of its kind from the mean of the nets and cells that it joins. A spare is taken only where each of its pins has a clear via landing under the held wiring, on Metal1 0.28 um, on Via1 0.32 um and on Metal2 0.34 um about the point (M1). The tie nets of the spare's own inputs do not count, since they are rerouted. A register takes the nearest spare flop that has a flop of its clock within 150 um on a leaf with a load to spare. Where the router still finds a pin without access, that spare is barred and the patch bound again. The first run needed no barring round.

.. list-table:: Spares used (runs/19)
   :header-rows: 1
   :widths: 26 14 60

   * - kind
     - used
     - clusters
   * - ``sg13g2_sdfrbpq_1``
     - 5
     - ``spare_1163_2597`` (``regs.discard``, ``regs.discard_irq_enable``), ``spare_970_2538`` (``discard_event``), ``spare_907_2470`` (``discard_pending``, ``snapshot[26]``)
   * - ``sg13g2_and2_1``
     - 5
     - ``spare_1163_2597``, ``spare_1163_2470``, ``spare_970_2538``, ``spare_907_2470``, ``spare_1007_2296``
   * - ``sg13g2_or2_1``
     - 5
     - ``spare_1163_2597``, ``spare_1163_2470``, ``spare_970_2538``, ``spare_907_2470``, ``spare_1007_2296``
   * - ``sg13g2_mux2_1``
     - 2
     - ``spare_1163_2597``, ``spare_907_2470``
   * - ``sg13g2_inv_1``
     - 2
     - ``spare_1163_2597``, ``spare_1163_2470``
   * - ``sg13g2_buf_4``
     - 2
     - ``spare_1163_2597``, ``spare_970_2538``, as new ``hclk`` leaves
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``
     - 1 each
     - ``spare_1163_2597``

Five clusters give the 24 spares, and the other 124 of the top's 129 clusters stay complete. The used spares keep their names, and the hand-off's spare list gives the function of each.

Loads
-----

A metal-only change adds no buffer, so every tap joins the branch of its signal nearest the new cell with fewer than 8 loads (M2). The existing nets that gain or lose a connection are listed below, with fanout, capacitance and driver slew at slow from placement estimates, before and after binding (``make metal-prechecks``, runs/19). Every changed net keeps its fanout, capacitance and slew limits at every corner. The 15 tie nets of the five clusters lose loads, and two of them keep none.

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 14 14

   * - net
     - gains
     - fanout
     - pF
     - slew ns
   * - ``_03068_``
     - NOR2 of ``hrdata_1``
     - 1 to 2
     - 0.005 to 0.025
     - 0.16 to 0.35
   * - ``_03070_``
     - NAND2 of ``discard``
     - 1 to 3
     - 0.004 to 0.055
     - 0.05 to 0.35
   * - ``_09765_``
     - OR2 of ``discard``
     - 4 to 5
     - 0.030 to 0.072
     - 0.29 to 0.67
   * - ``_13371_``
     - MUX2 of ``discard_irq_enable``
     - 1 to 2
     - 0.007 to 0.027
     - 0.14 to 0.42
   * - ``config_sync.status_primed``
     - AND2 of ``discard_event``
     - 3 to 4
     - 0.012 to 0.035
     - 0.08 to 0.15
   * - ``net1158``, ``net1160``, ``net92``
     - AND2, MUX2, AND2
     - 7 to 8 each
     - up to 0.072
     - up to 0.46
   * - ``net366``, ``net380``, ``net4886``
     - MUX2, NAND2, OR2
     - 2 to 3, 3 to 4, 3 to 4
     - up to 0.056
     - up to 0.49
   * - ``net528``, ``eco_03115``, ``eco_03135``
     - driven by the patch's OR2, old drivers moved to ``*_was`` nets
     - 1
     - up to 0.037
     - up to 0.24
   * - ``clknet_leaf_52_clk``
     - two ``clk`` flops
     - 6 to 8
     - 0.029 to 0.039
     - 0.072 to 0.086
   * - ``clknet_leaf_35_hclk``
     - one ``hclk`` flop
     - 7 to 8
     - 0.037 to 0.053
     - 0.048 to 0.060
   * - ``clknet_3_0__f_hclk``, ``clknet_3_5__f_hclk``
     - a spare leaf buffer each
     - 6 to 7, 7 to 8
     - up to 0.086
     - up to 0.054
   * - ``net5554``, ``net583``, ``net602``, ``net7463``
     - reset pins
     - 6 to 8, 7 to 8, 7 to 8, 6 to 7
     - up to 0.058
     - up to 0.37
   * - ``net8968``, ``net10279``, ``net11544``, ``net11545``
     - scan enables
     - 4 to 6, 6 to 7, 5 to 6, 5 to 6
     - up to 0.031
     - held by case analysis
   * - ``feeder.discards[12]``, ``regs.data_lanes[1]``, ``regs.min_range[10]``, ``regs.tap_0_3[23]``
     - a new flop's scan input in place of the next flop's
     - unchanged
     - up to 0.055
     - up to 0.36

Clock, reset and scan
---------------------

The two ``clk`` flops join ``clknet_leaf_52_clk``, beside ``feeder.discards[15]``, and ``regs.discard`` joins ``clknet_leaf_35_hclk`` (M3). No ``hclk`` leaf with room lies within 150 um of the other two ``hclk`` flops, so each takes its cluster's ``sg13g2_buf_4`` as a new leaf on an ``hclk`` tree net at the depth of the neighbour leaf's parent. Each candidate net was tried with placement estimates, and the one that moves ``hclk``'s insertion range least was taken: ``clknet_3_0__f_hclk`` (0.6 ps at slow) and ``clknet_3_5__f_hclk`` (2.0 ps). No tree cell is added, moved or resized.

.. list-table:: Insertion at every register clock pin, placement estimates (runs/19)
   :header-rows: 1
   :widths: 16 10 37 37

   * - corner
     - clock
     - 1.3
     - 1.4
   * - slow
     - ``clk``
     - 1.8894 to 3.4304 ns
     - 1.8894 to 3.4304 ns
   * - slow
     - ``hclk``
     - 0.5198 to 0.5424 ns
     - 0.5204 to 0.5443 ns
   * - typical
     - ``clk``
     - 1.1976 to 2.1349 ns
     - 1.1976 to 2.1349 ns
   * - typical
     - ``hclk``
     - 0.3251 to 0.3411 ns
     - 0.3266 to 0.3411 ns
   * - fast
     - ``clk``
     - 0.8034 to 1.4051 ns
     - 0.8034 to 1.4051 ns
   * - fast
     - ``hclk``
     - 0.2163 to 0.2282 ns
     - 0.2176 to 0.2282 ns

Neither end of ``clk``'s range moves at any corner, and the new sinks lie inside it. ``hclk``'s range, 22.6 ps wide at slow, moves by up to 1.9 ps at one end, because no tree net near the free spares is far from both ends. The check before routing judges ``clk``'s range and reports ``hclk``'s.

Each reset pin joins the reset net of the nearest flop on the same reset behind its buffers that has a load to spare: the ``clk`` flops the reset that ``test_mode`` routes around the synchronizer, the ``hclk`` flops ``hresetn``'s. Each new flop goes into the nearest chain of its clock ahead of its nearest flop, never between a synchronizer's stages, and takes that flop's scan enable. Chain 30 grows from 703 to 705 flops and chain 31 from 293 to 296, within the 800 of the Scan section.

No new path needed hold padding, so the delay cells stay spare (sign-off hold +0.056 ns at fast, as in 1.3). The longest new net is 0.08 pF at slow, and no diode was needed.

Routing and masks
-----------------

Only the 69 changed nets are routed, on Metal2 to Metal5 with the cells' Metal1 pins, and every other net is held as special wiring of its own shapes, as for the spare ties of release 1.3. Clock wires are fenced 0.5 um on their own layer. TopMetal1 and TopMetal2 are not touched. The router left two changed nets (``net380``, ``regs.discard_irq_enable``) inside a clock fence for a via landing. The fences are taken off before the database is written, and sign-off's routing check finds no violation.

A layer-by-layer comparison of the 1.3 and 1.4 GDS (``make metal-masks``) finds Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 changed, so the change needs those eight masks. Every front-end layer (Activ, GatPoly, Cont, the implants and NWell), Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2 are identical.

Bounds
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - figure
     - bound
     - derivation
   * - ``nets_rerouted``
     - 69
     - the bind stage's changed nets: 30 existing nets that gain or lose a connection (the three that the patch drives anew among them), 15 tie nets that lose loads and 24 new nets (14 gate outputs, 5 register outputs, two clock leaves and the three ``*_was`` nets of the moved drivers); every other net is held
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - a metal-only change

The first run gave 69 nets rerouted, and the bound does not move afterwards.

Memory test of release 1.5
==========================

Release 1.5 adds a memory built-in self-test of the 36 SRAMs (see the Ophicleide-DDN interface specification, Memory test) and lays the top out anew from its sources. The change is the patch ``eco/mbist``, applied after ``eco/min_range`` and ``eco/discard_irq`` to a copy of the sources (``make mbist-source``). The tile and its views are those of release 1.3. ``make mbist-final`` builds the 1.5 top from synthesis, and ``signoff/ddn_top_mbist.toml`` signs it off with the top's limits, the test ports' budgets and release 1.1's outline.

Structure
---------

The test drives each macro through its own BIST port, which the macro multiplexes inside, so the functional paths into the SRAMs keep their logic and timing.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - unit
     - clock
     - function
   * - ``mbist`` (``ddn_mbist``)
     - ``clk``
     - port synchronizer and edge register, start and refusal, sequencer (phase, element, operation, word), commands to the staging groups, flag collection, result registers and the ``mbist_done`` and ``mbist_fail`` registers
   * - ``west_stage``, ``east_stage``, ``notch_stage`` (``ddn_mbist_stage``)
     - ``clk``
     - one for each SRAM column. Registers the BIST enable, the three access enables, the address and the even and odd data and mask bits, each of which drives one net to every macro of the column, and delays the read capture, the compare strobe and the expected word to the read register's output.
   * - ``sram`` (``ddn_sram_64x64``), 36
     - ``clk``
     - the read register's clock gate also opens on a capture, a 64-bit comparator at the read register's output, and a sticky fail flag cleared at the start of a test
   * - ``config_sync``, ``regs``, ``feeder``
     - both
     - the start request to ``clk``, the result in the status snapshot, the four registers, and the feeder's hold during a test

The columns follow the SRAM places of release 1.1. The west column holds strip 0 and candidate slots 0 to 3 and depth slots 0 and 1 of strip 1, the east column candidate slots 0 to 2 of strip 3, strip 2 and depth slots 2 to 4 of strip 1, and the column under the notch candidate slot 3 and depth slots 0 to 4 of strip 3.

The sequencer issues one command a cycle. A command passes the staging register and reaches the macro pins one cycle later, so the macros see the first access at t\ :sub:`0` + 3 and the last at t\ :sub:`0` + 1666. A read's data is registered at the next edge, compared at the read register's output and sets the flag at the edge after that. The flags are collected in one register stage in the controller, and ``DONE`` loads one edge later, at t\ :sub:`0` + 1670. The tail of four edges after the last access is fixed, so a fault that only the last read sees still reaches ``FAIL``. The functional read path is untouched, and ``A_DOUT`` keeps the read register as its only load.

The data and mask inputs of a macro take two nets each, even bits and odd bits, which is all that the solid and checkerboard backgrounds and the alternating masks need. The expected word is the same two bits delayed by two cycles.

Crossing
--------

A ``START`` write raises ``config_sync.mbist_req`` on ``hclk``, which reaches ``clk`` through a two-flop synchronizer that ``rst_n`` does not reset, and the compute side takes a request on its rising edge. The status snapshot grows from 27 to 68 bits. Bit 27 is busy, 28 done, 29 fail, 30 to 65 the flags, 66 a refusal event and 67 an echo of the last request answered. The fabric side drops ``mbist_req`` when the echo answers it, and the handshake closes when the echo returns to its rest value. Between the ``START`` write and the snapshot that answers it, the fabric side shows ``BUSY`` = 1, ``DONE`` = 0, ``FAIL`` = 0 and zero flags. The new snapshot bits cross as the others do: they are held while the toggle is unanswered and read only on the synchronized toggle.

A start is taken only in the state in which the feeder would apply a staged set, and while the test runs the feeder holds ``s_axis_tready`` low and issues no step. The banks then make no functional access, so the macros' internal clock multiplexers switch between the same clock with no access on either side of the switch. The collector and its output buffer are not touched.

Timing of the test port
-----------------------

``A_BIST_CLK`` is on the same net as ``A_CLK``. The kit's Liberty gives the BIST inputs setup and hold arcs on ``A_BIST_CLK``, like the functional inputs, and ``A_BIST_EN`` no arc. ``constraints/ddn_top_mbist.sdc`` therefore bounds the paths to the 36 ``A_BIST_EN`` pins by a maximum delay of one ``clk`` period, so that the enable of every macro settles within the cycle in which it changes, a cycle ahead of the first access and after the last.

Resets and scan
---------------

Every new register is reset by the synchronized ``rst_n``, except the two stages of the port synchronizer and of the request synchronizer, which keep their state through it so that a port or request held high starts nothing after the reset. The new registers are on the top's ``clk`` chains. In shift the BIST enables may toggle, and no scan test depends on SRAM contents.

Layout of the 1.5 top
---------------------

The 1.5 top is laid out from synthesis by ``flow/mbist``, on release 1.1's floorplan: the same L, SRAM and tile places and orientations, power grid and clock structure, and release 1.1's 261 signal pins at their places, read from the 1.1 top's final DEF. The three test ports are placed by the flow on the west edge, on Metal3, among the scan ports.

The test's parts are placed from the data flow.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - part
     - place
     - reason
   * - controller ``mbist``
     - a fence of 165 x 45 um in the gap between the two west columns, where it meets the port band
     - the start request, the port and the feeder's state arrive from below, and the flags of both west columns from above
   * - ``west_stage``, ``east_stage``
     - a fence at their column's mid-height, 60 um beyond the end of the middle channel, in the gap between the columns
     - the staging nets run the shortest way to both ends of the column
   * - ``notch_stage``
     - a fence at mid-height in the corridor west of the notch column
     - the strip east of that column carries bank 3's read data
   * - staging net buffers
     - one in each SRAM channel, mid-channel, on every staging net
     - the column's macros face their channels, and trees that entered a channel from both ends overflowed its mouths
   * - hold padding of the BIST inputs
     - right after each staging register, ahead of the channel buffers
     - the macros' input hold (up to 1.05 ns at slow) is padded once for each net, not at each of up to 480 pins
   * - comparators
     - the cone of each wrapper's fail flag, among its read registers inside the channel that the macro faces
     - the compare reads all 64 read register bits, and gates on the far side of a macro cost up to 2 ns of setup (runs/21)

The notch wrappers' read registers and comparators stand in a band of rows in the west part of their channel, so that their read data leaves westward. Spare clusters of release 1.3's mix (``flow/spare/cluster.txt``) are placed by the flow after global placement and before the clock tree, at sites laid out as in release 1.3 for a reach of 135 um, 15 um short of the specification's 150 um, for the clock buffers, hold padding and antenna diodes that come later (the tiles' diodes are counted by stand-ins). They are fixed once placed. Synchronizer first-stage nets are kept from repair, so that each first stage drives its second stage alone.

Speed grade of release 1.6
==========================

Release 1.6 runs ``clk`` at 6.666 ns (150 MHz), so that a frame's 49,152 steps take 327.7 us and the SoC's
3,000 frames per second mode, which reads the array every 333 us, is served. Function, registers, ports,
outlines, pins, SRAM and tile places are those of release 1.5, and the grade drops into the same floorplan.
Every other target stands as before. The levels are ``ddn_tile_150`` and ``ddn_top_150``, built from a copy
of release 1.5's sources (``eco/fast/source.mk``) with their own constraints (``constraints/ddn_tile_150.sdc``,
``constraints/ddn_top_150.sdc``) and layout scripts (``flow/fast``).

Function and schedule
---------------------

The schedule constants stay (L = 3, w = 20, a = 8, D = 90, ``TILE_LATENCY`` = 18), and so do the model, the
testbench and the cases. At placement every path class of the tile had slack at 6.666 ns, the median's
product sum included (runs/24), so no logic is moved between stages and release 1.6 carries no RTL patch of
its own. Its sources take the mends of the delivered tops (see Mends of the delivered tops).

Tile boundary at 6.666 ns
-------------------------

.. list-table:: Tile port budgets in ``func`` at 6.666 ns
   :header-rows: 1
   :widths: 34 22 44

   * - ports
     - delay outside the tile
     - reason
   * - north inputs and outputs
     - 3.3 ns, hold from 0.0 ns
     - a top register (about 0.45 ns clock to output) and up to 2.4 ns of repeated route, with derate and
       0.3 ns of clock difference. The tile keeps 3.366 ns.
   * - ``west_in``, ``east_in``
     - 1.65 ns, hold from -0.28 ns
     - unchanged: the neighbour's register reaches its pin within 1.5 ns of its mean arrival, and the
       channel adds 0.05 ns
   * - ``west_out``, ``east_out``
     - 5.166 ns, hold from 0.18 ns
     - the exchange window stays 1.5 ns after the mean arrival, so the output delay is the period less 1.5 ns

The split was set from the release 1.3 tile and 1.5 top at 7.5 ns. The tile's north inputs used at most
2.4 ns inside the tile (``ctl_valid`` into the window registers, 2.38 ns with derate), and its outputs 0.9 ns.
On the top the longest legs to and from a tile pin took 1.6 ns from a bank register (``ctl_first``) and
3.1 ns from a tile pin to the collector, clock difference included (runs/26). Flat timing of the 1.6 top with
the tiles' netlists confirms the sum of both sides at every corner (``make fast-flat-timing``).

Scan ports
----------

Each of the 24 chains that leave a tile ends in an ``sg13g2_sdfrbpq_1`` on ``clk`` beside its scan output
port. The tile's scan output lies up to 2.5 mm from the west edge, and its clock to output and that wire
would exceed the port's 3.0 ns in ``func``. The flop takes the chain at both D and SCD, so it is an ordinary
register in functional mode, and the wire has a whole period. A lock-up latch would pass the late data on.
The chains' inputs keep their route, since the tiles' scan inputs are compared as the synthesized netlist
drives them. With the flop each of these chains holds at most 417 flops.

Clocks
------

The top's clock window of 0.8 ns counts the tiles' flops. The 1.5 top spanned 2.489 to 3.178 ns at the slow
corner, so the 1.6 tile's flops may widen the top's window by at most 0.11 ns in all. The tile's own clock
check holds its pin-to-flop window to release 1.3's window plus 0.11 ns at each corner (0.163, 0.115 and
0.080 ns at slow, typical and fast for release 1.3).

The tree builder takes each SRAM's clock connection as one sink, and the read registers behind the SRAMs' read
clock gates come last. A connection fed through a small buffer over a long wire can set the window, and such
a feed is resized on the routed database where it does (see Mends of the delivered tops).

Layout
------

The tile is laid out from synthesis on release 1.0's outline of 716.64 x 676.62 um, grid and pin places
(``flow/fast/tile.mk``), at 58.0% utilization of its synthesized cells. Release 1.3's spare clusters are placed
with the legal placement, before the clock tree, at sites for a reach of 85 um, 15 um short of the limit.

The top is laid out as release 1.5's top on the 1.6 tile's views, with three changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - scan output flops
     - as above
   * - spare clusters kept off a 10 um band in front of every SRAM's pin edge, and a cluster beside every
       signal port beyond the reach
     - the pins' wires leave on Metal2 there, and release 1.5 overflowed beside a cluster at a notch SRAM's
       pin edge. Repair puts buffers at the ports after placement, and one stood 150.58 um from a cluster.
   * - the staging trees' buffers within 60 um of a column's inner edge moved 80 um into the gap before
       global routing
     - every channel's read and write data turn along the column there, and the route overflowed beside the
       west column near y = 1,300 um

Clusters of the 1.5 placer that have a cell in a band are built again at their sites in the runs outside the
bands. The read fences of the notch wrappers stand in front of their SRAMs' pin edges and keep their spares.

Power at 6.666 ns
-----------------

Dynamic power scales with the clock: sign-off gives 203.58 mW on the workload for the mended top, against
183.24 mW for the mended 1.5 top at 7.5 ns, and 367.72 mW in a memory test. The worst static drop lies at a
tile's supply node, whose power sign-off takes from the tile's own run, so it is 0.383% on the workload and
in the test alike; the SRAMs' pins see at most 0.46 mV on the workload and 1.64 mV in the test (runs/27).

Mends of the delivered tops
===========================

Both delivered tops, the 133 MHz grade of release 1.5 and the 150 MHz grade of release 1.6, are built from
release 1.5's sources with the patch ``eco/crossing``, which changes four points of the top's own units.
Ports, registers, the tile and its views, and every target are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - unit
     - behaviour
   * - ``ddn_config_sync``, transfer copy
     - loads only when ``fabric_running`` is set, a register that ``hresetn`` clears and the first edge after
       the release sets, so the copy never changes while the compute side can sample a request that
       ``hresetn`` cut
   * - ``ddn_config_sync``, status handshake
     - the toggle and the snapshot take ``status_rst_n``, ``hresetn`` through ``status_reset`` on ``clk``, and
       keep running through ``rst_n``, and the first update after ``hresetn`` drops nothing (see Configuration,
       Status)
   * - ``ddn_feeder``, error count
     - a pixel with ``tuser`` and ``tlast`` counts an error wherever it arrives
   * - ``ddn_config_sync`` and ``ddn_regs``, refusal
     - a refusal reaches ``REFUSED`` at the edge at which the update that answers it loads

The patch adds four flops: ``fabric_running`` on ``hclk``, and the two stages of ``status_reset`` and
``status_running`` on ``clk``, which holds off the first snapshot until the edge after the reset's release.
The snapshot's 68 bits and the toggle take ``status_rst_n`` in place of the compute reset. ``hresetn``
reaches ``clk`` only through ``status_reset``, whose output is timed as the compute reset's is, and
``test_mode`` bypasses it in shift as it does the compute reset's synchronizer. The reference model counts
the pixel with ``tuser`` and ``tlast`` as the marker table does, and ``double_markers`` expects 3 errors.

Layout of the mended tops
-------------------------

The 1.5 top is laid out from synthesis with the 1.6 top's spare clusters off the SRAMs' pin edges and its
staging buffers off the columns' inner edges (``flow/crossing/mbist.mk``). Its global route leaves 16 router
cells one track over, 11 on Metal2 and 5 on Metal3, most where strip 0's channel between candidate slot 3
and depth slot 0 meets the column gap, against the plan's two, and the detailed route finishes them with no
violation (runs/27). The buffer that feeds the clock connection of strip 0's candidate slot 3 drives 0.19 pF
and is resized from ``buf_4`` to ``buf_8`` on the routed database (``flow/crossing/clock_eco.txt``), since
the read registers behind that SRAM's read clock gate otherwise end the top's clock window (0.820 ns at
slow, 0.671 ns with the resize).

The 1.6 top is laid out as release 1.6's top. Its tree meets the clock window at every corner without a
resize (0.681 ns at slow), and its global route leaves one router cell over.

Cells and throughput
====================

The plan's estimates were 16,000 cells a tile and 15,000 for the top's own logic, 79,000 in all with the four
tiles. Trial synthesis set the planned size, and the limits stay at twice the estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 14 24 14 24

   * - item
     - estimate
     - planned, from trial synthesis
     - limit
     - result at sign-off
   * - tile cells
     - 16,000
     - 12,300, 2,500 flops
     - 32,000
     - 12,342 at synthesis, 2,495 flops, 11,942 without buffers and ties; 15,557 placed, 16,247 in release 1.3 with its 690 spare and tie cells
   * - top cells, its own logic
     - 15,000
     - 15,400, 5,000 flops
     - 30,000
     - 15,539 at synthesis, 5,102 flops, 2,044 of them SRAM read registers, 14,851 without buffers and ties; 29,916 placed in release 1.1 (37,869 in 1.0); 15,743 at synthesis and 30,163 placed in release 1.2; 33,130 placed in release 1.3 with its 2,967 spare and tie cells; 20,154 at synthesis and 40,896 placed in release 1.5 with the memory test and 3,956 spare and tie cells
   * - all levels, four tiles and the top
     - 79,000
     - 64,600
     -
     - 62,619 at synthesis without buffers and ties; 92,144 placed in release 1.1 (100,097 in 1.0); 98,118 placed in release 1.3, 5,727 of them spare and tie cells
   * - steps per frame
     - 49,152
     - 49,152
     -
     - 256 x 192
   * - cycles per frame, back-to-back frames
     - 49,152
     - 49,152
     - 49,200
     - 49,152, from the last pixel of the second output frame to that of the third in the workload run

Sign-off judges the ``cells`` limits on the synthesized netlist, which the spare cells do not change, and the placed counts stand beside it.

The tile came out a quarter below its estimate, although ``CANDIDATES`` is at 4, its largest allowed value.
The estimate assumed about 3,000 flops a tile, and the 18-step pipeline needs 2,495. The plan gave no figure
for the combinational logic, so the rest of the difference cannot be assigned to a unit; the median is the
largest part of it, with 5,256 cells at trial synthesis. The top's own logic met its estimate. The placed
counts are those of the routed layouts without fill cells. They include the clock trees, the repair and hold
buffers, the tie cells and the antenna diodes, which add a quarter to the tile and more than double the top.
The routed top holds 9,923 buffers, 5,296 inverters, 7,359 tie cells and 1,699 antenna diodes.
