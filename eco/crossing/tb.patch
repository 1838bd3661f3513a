--- a/tb/README.rst
+++ b/tb/README.rst
@@ -2,13 +2,14 @@
 ===================
 
 ``ddn_tb`` drives ``ddn_top`` through its ports alone and checks it against the cases that the reference
-model writes into ``tests/cases``. This is the bench of release 1.5. Release 1.2 added the minimum-range gate
+model writes into ``tests/cases``. This is the bench of the delivered tops. Release 1.2 added the minimum-range gate
 (``MIN_RANGE``), release 1.4 the sticky discard flag ``STATUS.DISCARD`` with its interrupt enable
 ``CTRL.DISCARD_IRQ_EN``, and release 1.5 adds the memory test: the registers ``MBIST_CTRL``, ``MBIST_STATUS``,
 ``MBIST_FAIL0`` and ``MBIST_FAIL1`` and the ports ``mbist_start``, ``mbist_done`` and ``mbist_fail``. The tiles are
 tested where they stand, in the top, with the SRAM macros' behavioural model. The bench is written from the
 specification and the interface description, not from the RTL. A second bench, ``mbist/ddn_tb_mbist.sv``, plants
-faults in the SRAM models (see Memory faults).
+faults in the SRAM models (see Memory faults). The crossing mends of the delivered tops add no register or port, and
+four runs check them at their ends (see Resets in transfers and the status copies).
 
 Structure
 ---------
@@ -42,7 +43,8 @@
 the bench holds the clocks still with ``test_mode`` high, which routes ``rst_n`` around its synchronizer, drops
 ``rst_n`` and ``hresetn`` together, drops ``test_mode`` and only then starts the clocks. Every input is random
 while each reset is held, and the resets are released after their own number of cycles, counted from the first
-clock edge. No clock edge reaches the design before both resets have acted, whatever its start state.
+clock edge. No clock edge reaches the design before both resets have acted, whatever its start state. A later
+reset that would fall at the instant of a clock edge falls 1 ps later, since simulators order the two freely.
 ``mbist_start`` too is random in the first reset and keeps its last value through the release of ``rst_n``, so in
 about half the runs it is high there. It falls once the resets are over, and a test that nothing started fails the
 run through the count of ``mbist_done`` rises, which the bench compares at the end with the tests it started.
@@ -114,8 +116,8 @@
 by the next tuser, and not from errors without a discard mismatches) and ``short_frames`` (2 errors, no discard)
 DISCARDS saturated at 65,535, and DISCARD set again by   run ``protocol``: 66,000 pixels discarded back to back,
 single discards after it                                 then 8 single discards
-DISCARD not set by the first status update after         run ``protocol``: hresetn within 1 ns of the edge at which
-hresetn, which repeats the one that set it before        DISCARD rises, 12 times, with clk at 40 ns (see below)
+DISCARD not set after hresetn by a discard that an       run ``protocol``: hresetn within 1 ns of the edge at which
+update before the reset reported                         DISCARD rises, 12 times, with clk at 40 ns (see below)
 DISCARD cleared by hresetn                               runs ``resets`` (hresetn alone) and ``protocol``
 DISCARD cleared by a write of 1 to bit 3 in lane 0 only, run ``protocol``, after ``frame_discards`` and after the
 also by byte and halfword writes; writes to lanes 1 to 3 first discard after rst_n
@@ -153,8 +155,8 @@
 ends with ``mbist_done``, and no other test runs         started, at the end
 ``mbist_cycles``: 1,670 ``clk`` edges from the taking    every test that starts with DONE set (the first in
 edge to the rise of ``mbist_done``, measured from the    ``registers`` prints the figure); after a test that starts
-fall of ``mbist_done`` at the taking edge, and ``FIGURE  with DONE clear, 1,672 edges from the first sampling of
-mbist_cycles``                                           ``mbist_start``
+fall of ``mbist_done`` at the taking edge, and the       with DONE clear, 1,672 edges from the first sampling of
+figure ``mbist_cycles``                                  ``mbist_start``
 ``mbist_start`` taken 2 ``clk`` edges after the edge     every test from the port that starts with DONE set
 that first samples it high
 ``s_axis_tready`` low at every ``clk`` edge from the one monitor, at every rise of ``mbist_done``; runs ``edges``,
@@ -205,6 +207,17 @@
 set again by an error after it
 DISCARD set at most 17 hclk cycles after the discard,    run ``protocol``: 480 discards, 20 phases by 24 offsets
 over every phase of hclk against clk                     (see below)
+a frame that starts in hresetn, or before the defaults   run ``reset_min``: hresetn 1 to 3 hclk cycles after a
+can arrive after it, runs on one whole set, the one in   COMMIT and 2 to 5 after the release of rst_n alone, each
+force or the one cut                                     with a one-row frame checked beat by beat and for its
+                                                         rows (see below)
+ERRORS, DISCARDS, ``CONFIG_VALID`` and DONE at 0 from 16 run ``resets``: 24 resets of rst_n alone, 8 of them
+hclk cycles after rst_n falls until its release          after a test, read in every hclk cycle
+a pixel with ``tuser`` and ``tlast`` counts an error and run ``protocol``: in SYNC after rst_n with the defaults
+a discard and sets ERROR, also in SYNC and in a fill     in force, and in the fill after a short row
+``MBIST_STATUS`` after a refused ``START``: BUSY until   run ``registers``: 24 refusals in frames after a passing
+the answer, then the last result with ``REFUSED``, never test, each read in every hclk cycle (see below)
+the result alone
 ======================================================== ===========================================================
 
 The SRAM wrappers assert that no macro sees two accesses in one step, and the bank asserts that at most one front
@@ -238,7 +251,9 @@
              written all ones, 25 single discards and       from every source, RW1C by lane, set and clear
              66,000 discards back to back; 12 hresetn right at one edge, 17-cycle latency, first update
              after a discard, clk at 40 ns                  after hresetn; ``irq`` under each enable and its
-                                                            fall
+                                                            fall;
+             at its end a pixel with ``tuser`` and          both markers on one pixel: ERRORS, DISCARDS and
+             ``tlast`` after rst_n and in a fill            STATUS.ERROR
 resets       rst_n alone (8 to 27 clk), hresetn alone and   the rest of the cut frame discarded, counted and R3, R4, R5
              both in the middle of frames of ``short``      setting STATUS.DISCARD, which hresetn clears,
              (hresetn alone in frame 2 of ``gate``), of     ``s_axis_tready`` high exactly at the seventh
@@ -249,11 +264,15 @@
                                                             in the last cycle of hresetn ignored, a write
                                                             and reads from the first hclk cycle after it,
                                                             MIN_RANGE reading 0, the defaults that hresetn
-                                                            sends (MIN_RANGE 0) in force for a whole frame
+                                                            sends (MIN_RANGE 0) in force for a whole frame;
+             at its end 24 rst_n alone of about 30 hclk     the status copies at 0 in every hclk cycle from
+             cycles with counts and CONFIG_VALID set        the 16th after rst_n falls until its release
 reset_min    the first reset at the minimum length of both  each reset alone and both in mid-traffic; a      R3, R5
              (rst_n 4 clk, hresetn 8 hclk) with random      reset of each kind started in every cycle of one
-             inputs, then each reset alone and both at that transfer, each followed by a checked frame
-             length; ``tiny_gate``
+             inputs, then each reset alone and both at that transfer, each followed by a checked frame;
+             length; ``tiny_gate``; at its end hresetn      a one-row frame that starts in hresetn on one
+             after a COMMIT and in the resend after rst_n   whole set, the one in force or the one cut
+             alone, each with a one-row frame
 ties         ``ties`` at full rate, then with gaps          lower median on equal weights, W = 0, N = 0      function
 registers    register accesses of every kind, ``MIN_RANGE`` defaults, masks, lanes (also of both ``CTRL``     R3, R5, E1
              and ``CTRL.DISCARD_IRQ_EN`` included, then     bits), unmapped offsets from 0x40, read-only
@@ -288,12 +307,13 @@
 resets       at its end: a refusal from the port in a frame; tests from both sources with hresetn after one and after
              two tests, hresetn during a test, rst_n during a test after four, rst_n after one test, rst_n during the
              third test after two, rst_n after two tests and both resets during a test; ``mbist_start`` held high
-             through the release of rst_n; two frames of ``short``
+             through the release of rst_n; two frames of ``short``; at its end 8 tests among 24 rst_n alone
 reset_min    at its end: rst_n (4 clk), hresetn (8 hclk) and both at their minimum length during a test, then a test
              and a frame
 registers    before its last frame: writes that request nothing, read-only registers and lanes, starts by byte,
              halfword and word writes and from the port, three ``START`` writes back to back, refusals from both
-             sources in frame 2, ``REFUSED`` by lanes, 12 refusals among clearing writes, then a test and frame 3
+             sources in frame 2, ``REFUSED`` by lanes, 12 refusals among clearing writes, then a test and frame 3;
+             at its end 24 ``START`` writes refused in two frames of ``short``, each read in every cycle after it
 gate         after the holds across the drain: 3 results of frame 6 held through a test from the port, then 2 held
              into a test from ``START`` and released in it
 gate_stream  none
@@ -323,11 +343,11 @@
 the cycle after an update that met a clear. The run fails if no such cycle is seen (10 of 48 at this writing), or
 if ``irq`` is high two cycles running.
 
-The first status update after hresetn repeats the one before when hresetn falls before the compute side has seen
-that update acknowledged, that is within one clk cycle of its arrival. At 7.5 ns this is before DISCARD can be
-seen, so ``protocol`` slows clk to 40 ns for this part, waits for ``irq`` after a single discard and drops hresetn
-within 1 ns. DISCARD has then been set by an update before hresetn, so it must read 0 after it. At seed 6, 11 of
-the 12 resets meet a repeated update. The latency is counted in hclk edges from the clk edge that takes the pixel
+A discard that an update before hresetn reported must not set DISCARD again after the reset, also when hresetn
+falls before the compute side has seen that update acknowledged, that is within one clk cycle of its arrival. At
+7.5 ns this is before DISCARD can be seen, so ``protocol`` slows clk to 40 ns for this part, waits for ``irq`` after
+a single discard and drops hresetn within 1 ns. DISCARD has then been set by an update before hresetn, so it must
+read 0 after it. The latency is counted in hclk edges from the clk edge that takes the pixel
 to the edge after which ``irq`` is high. The 25 discards of ``protocol`` give at most 9 at this writing.
 
 The sweep of the discard latency in ``protocol`` sets hclk to exactly 10 ns, so that its phase against clk repeats
@@ -455,6 +475,69 @@
                                                  ``resets``
 ================================================ ======================================================================
 
+Resets in transfers and the status copies
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The second sweep in ``reset_min`` cuts configuration transfers with hresetn. The set in force is that of a one-row
+frame of ``tiny_gate`` and the set committed that of the same frame of ``tiny``, which differ in MIN_RANGE alone and
+are played on one input, while the defaults have 192 rows. hclk runs at exactly 10 ns. In each of three rows with
+0.83 ns of slip between them, hresetn falls at seven delays from 10.9 to 28 ns after the edge that ends the data
+phase of the COMMIT and is held 8 hclk cycles. The frame is offered 2 to 6 clk cycles after the assertion, once the
+compute side has taken whatever the cut transfer carried. Then in 16 resets of rst_n alone, of 4 to 7 clk cycles,
+the frame is offered at the release, and hresetn falls 2 to 5 hclk edges after it, while the fabric side resends the
+set in force.
+
+The output is never stalled there, so the results of a one-row frame leave within 1,536 clk cycles of its last
+pixel, and every beat must match one of the two sets throughout the frame. Results held back longer mean a frame
+of more rows, which only the defaults have. They are accepted only for a frame whose first pixel was taken one hclk
+and two clk cycles or more after the release of hresetn, the earliest at which a transfer that the release starts
+can reach the compute side, and rst_n then ends that frame. In Verilator at 7.5 ns, 4 of the 21 frames after a
+COMMIT run on the set in force and 17 on the set committed, and 3 of the 16 frames after rst_n run on the defaults.
+
+At the end of ``resets`` each of 24 resets of rst_n alone follows a short row of zero pixels and 0 to 5 pixels
+without ``tuser``, which give ERRORS 1 and DISCARDS 1 to 6, read before the reset with ``CONFIG_VALID``. Before 8
+of them a test has passed, started right after the reset before, since the pipeline is empty while no pixel has
+entered after rst_n. rst_n falls at a random phase and is held for about 30 hclk cycles, and ERRORS, DISCARDS,
+``STATUS.CONFIG_VALID`` and BUSY, DONE and FAIL of ``MBIST_STATUS`` are read in turn in every hclk cycle from the
+16th after it falls until about 3 cycles before its release. Each read must show 0.
+
+At the end of ``protocol`` a zero pixel with ``tuser`` and ``tlast``, after rst_n with the defaults in force, must
+give ERRORS 1, DISCARDS 1 and ``STATUS.ERROR``. Then, on a set of one row, pixel (0, 0) with ``tuser`` and pixel
+(0, 1) with ``tlast`` close the frame, and a pixel with both markers arrives 16 cycles later, while the void
+positions are output. ERRORS and DISCARDS must each rise by 2, and the 256 results must be 0 but for their markers.
+
+At the end of ``registers`` a passing test is followed by 24 ``START`` writes in two frames of ``short``. Each
+follows a clear of ``REFUSED``, a slip of hclk by up to 2.5 ns and 0 to 2 idle cycles, and ``MBIST_STATUS`` is read
+in each of the 32 hclk cycles after it. Until the answer every read must show BUSY without DONE or FAIL, with
+``REFUSED`` allowed one update early, and from the first read without BUSY on it must read 0xA, the passing test's
+DONE with ``REFUSED``. The answer comes at the 6th to 10th read at this writing.
+
+These checks fail on the sources of release 1.5, which lack the crossing mends, in both simulators at 7.5 ns and
+6.666 ns:
+
+================================================ ======================================================================
+check                                            first failure on the sources of release 1.5, in Verilator at 7.5 ns
+================================================ ======================================================================
+hresetn after a COMMIT and in the resend         ``256 of 256 results of a one-row frame still due 1536 clk cycles
+                                                 after its last pixel, so the frame runs on more rows, and its first
+                                                 pixel was taken 27.56 ns before the release of hresetn``, in
+                                                 ``reset_min``
+the status copies in rst_n                       ``ERRORS 16 hclk cycles or more into rst_n (024) reads 00000001,
+                                                 expected 00000000 under mask 000000ff``, in ``resets``
+both markers in SYNC, and in a fill              ``ERRORS (024) reads 00000000, expected 00000001 under mask
+                                                 ffffffff``, in ``protocol``; with that part taken out of a copy of
+                                                 the bench, ``ERRORS (024) reads 00000001, expected 00000002 under
+                                                 mask ffffffff``
+the answer to a refused ``START``                ``read 7 after a START write during a frame gives MBIST_STATUS
+                                                 00000002, where 0000000a is due from the first read without BUSY``,
+                                                 in ``registers``
+================================================ ======================================================================
+
+On those sources, at both periods, 7 to 9 of the 21 frames after a COMMIT and 3 to 5 of the 16 after rst_n run on
+the defaults in hresetn (seeds 3, 5, 8 and 13), 4 to 6 of the 24 resets in ``resets`` keep the old copies, DONE
+too in 1 to 4 of the 8 after a test (seeds 7 and 21), and 15 to 18 of the 24 refusals read 0x2 for one cycle
+(seeds 10 and 22), each counted in a copy of the bench that goes on after a failure.
+
 Checks inside the design
 ------------------------
 
@@ -563,22 +646,28 @@
 the workload and ``gate_stream`` 5 to 6 s each, the others 1 to 4 s. The RTL of release 1.5 alone makes the
 unchanged workload about a fifth slower. In the four-state simulator the inside build's runs take about 60 s
 together, one after another, and the fault bench's three runs 1 to 3 s each on the RTL and 7 to 14 s each on the
-synthesized netlist.
+synthesized netlist. The checks at the ends of ``protocol``, ``resets``, ``reset_min`` and ``registers`` add 77,000
+clk cycles to the 1.21 million of the twelve runs, 51,000 of them in ``reset_min``, and about 2 s in Verilator.
 
 What is not covered
 -------------------
 
 - ERRORS and DISCARDS saturation are reached in ``protocol`` with pixels that the bench makes up, not with a case.
-- The latency bound, the set and clear at one edge and the first update after hresetn are tested on DISCARD alone.
-  ERROR takes the same path in the specification, but no run aims these three at it. The set and clear at one edge
-  is also aimed at ``REFUSED``, but the first update after hresetn is not: no run drops hresetn right after a
-  refusal has been reported.
+- The latency bound, the set and clear at one edge and an event reported again after hresetn are tested on DISCARD
+  alone. ERROR takes the same path in the specification, but no run aims these three at it. The set and clear at
+  one edge is also aimed at ``REFUSED``, but the third is not: no run drops hresetn right after a refusal has been
+  reported.
+- The discard latency sweep of ``protocol`` is meant to slip hclk through 20 phases, but the clock process zeroes
+  the slip before it takes effect, so all 20 discards meet one phase. The sweeps of the crossing checks slip hclk
+  by a task of their own, which takes effect.
 - A ``START`` written shortly before hresetn, which may or may not start a test, is not tried.
 - The memory test's flags and ``mbist_fail`` are set only by faults, so this bench sees them at 0 alone. The fault
   bench sets every flag, but it names SRAM models inside the design, which sign-off's bench may not, so sign-off's
   coverage and mutants see the comparators and flags only through runs without faults.
 - The taking edge of a start is seen at the ports only when DONE was set before, so the length of a test that starts
   with DONE clear is checked against the sum of the two latencies alone.
+- A mix of two sets is seen in the crossing sweep of ``reset_min`` through FRAME_ROWS, TEMPORAL_WEIGHT and MIN_RANGE
+  alone. The sets there have the default taps, and THRESHOLD 8 or 9 changes no beat of their frames.
 - Needless SRAM reads, read register loads and exchange loads change nothing at the ports, so sign-off's mutants
   that add them survive the bench. The inside build checks them (see Checks inside the design).
 - The function gives no depth above 8188 (2047.00), so the gate meets depths 8189 to 0x1FFF only in the model's
--- a/tb/ddn_tb.sv
+++ b/tb/ddn_tb.sv
@@ -63,9 +63,11 @@
 
   localparam config_t DEFAULT_CONFIG = {8'd192, 11'd8, 16'h0000, 72'h01_02_01_02_04_02_01_02_01, 11'd0};
 
+  // other differs from beat only where a frame may run on either of two sets
   typedef struct packed {
     logic [31:0] index;
     logic [17:0] beat;
+    logic [17:0] other;
   } expected_t;
 
   // ports
@@ -182,6 +184,8 @@
   real         hclk_start_ns = 1.0;
   real         hclk_slip_ns = 0.0;
   logic        clocks_running = 1'b0;
+  longint      clk_edges_ps [2] = '{-1, -1};
+  longint      hclk_edges_ps [2] = '{-1, -1};
   longint unsigned cycle_limit = 400000;
 
   // random streams
@@ -230,6 +234,7 @@
   int          sink_hold_index = -1;
   logic        outputs_judged = 1'b0;
   expected_t   expect_queue [$];
+  logic [1:0]  either_sets = 2'b11;
   int unsigned output_beats = 0;
   int unsigned output_frames = 0;
   longint unsigned cycle = 0;
@@ -243,6 +248,20 @@
     $finish;
   endtask
 
+  function automatic longint now_ps();
+    return longint'($realtime * 1000.0 + 0.5);
+  endfunction
+
+  // A reset that falls at the instant of a clock edge races with that edge, in the design and in the checks, so it
+  // falls 1 ps later. Each clock keeps the times of its last and next edges.
+  task automatic off_edges();
+    longint now;
+    now = now_ps();
+    if (now == clk_edges_ps[0] || now == clk_edges_ps[1] || now == hclk_edges_ps[0] || now == hclk_edges_ps[1]) begin
+      #0.001;
+    end
+  endtask
+
   // random numbers
   function automatic logic [31:0] xorshift(input logic [31:0] value);
     logic [31:0] x;
@@ -386,7 +405,7 @@
     int frame;
     int position;
     if (index < 0) begin
-      return $sformatf("error burst beat %0d (frame %0d, column %0d)", -1 - index, (-1 - index) / FRAME_WIDTH,
+      return $sformatf("zero pixel beat %0d (frame %0d, column %0d)", -1 - index, (-1 - index) / FRAME_WIDTH,
                        (-1 - index) % FRAME_WIDTH);
     end
     frame = 0;
@@ -404,11 +423,24 @@
     for (int i = first; i < last; i++) begin
       entry.index = i;
       entry.beat = case_output[i][17:0];
+      entry.other = entry.beat;
       expect_queue.push_back(entry);
     end
     progress_cycle = cycle;
   endtask
 
+  // frames of zero pixels give results of 0, whatever the set
+  function automatic void expect_zero_beats(input int count);
+    expected_t entry;
+    for (int i = 0; i < count; i++) begin
+      entry.index = -1 - i;
+      entry.beat = {i % FRAME_WIDTH == 0, i % FRAME_WIDTH == FRAME_WIDTH - 1, 16'h0};
+      entry.other = entry.beat;
+      expect_queue.push_back(entry);
+    end
+    progress_cycle = cycle;
+  endfunction
+
   task automatic take_output();
     logic [17:0] beat;
     expected_t expected;
@@ -426,7 +458,15 @@
                      beat[16], output_beats));
     end
     expected = expect_queue.pop_front();
-    if (beat !== expected.beat) begin
+    if (expected.other !== expected.beat) begin
+      either_sets = either_sets & {beat === expected.other, beat === expected.beat};
+      if (either_sets == 2'b00) begin
+        fail($sformatf("%s: got %h (tuser %b, tlast %b), expected %h on the set in force or %h on the set committed, and the frame so far matches neither whole set",
+                       describe(expected.index), beat[15:0], beat[17], beat[16], expected.beat[15:0],
+                       expected.other[15:0]));
+      end
+    end
+    else if (beat !== expected.beat) begin
       fail($sformatf("%s: got %h (tuser %b, tlast %b), expected %h (tuser %b, tlast %b)", describe(expected.index),
                      beat[15:0], beat[17], beat[16], expected.beat[15:0], expected.beat[17], expected.beat[16]));
     end
@@ -486,7 +526,7 @@
   logic        scramble_stream = 1'b0;
   logic        scramble_test = 1'b0;
   logic        refused_watch = 1'b0;
-  logic        refused_reads [$];
+  logic [31:0] refused_reads [$];
 
   task automatic ahb_edge();
     ahb_op_t op;
@@ -496,7 +536,7 @@
       if (!ahb_data_op.write && ahb_data_op.select && ahb_data_op.trans[1]) begin
         ahb_read_data = hrdata;
         if (refused_watch && ahb_data_op.address == MBIST_STATUS_ADDRESS) begin
-          refused_reads.push_back(hrdata[MBIST_REFUSED]);
+          refused_reads.push_back(hrdata);
         end
         if ($isunknown(hrdata)) begin
           fail($sformatf("hrdata unknown (%h) on a read of %h", hrdata, ahb_data_op.address));
@@ -841,6 +881,16 @@
     source_beats_pushed += count;
   endfunction
 
+  // one pixel of zeros with the given markers
+  function automatic void source_push_pixel(input logic user, input logic last);
+    source_item_t item;
+    item.gap = 1'b0;
+    item.word = {6'b0, user, last, 80'h0};
+    source_queue.push_back(item);
+    source_pushed++;
+    source_beats_pushed++;
+  endfunction
+
   task automatic source_wait();
     wait (source_done == source_pushed);
   endtask
@@ -1052,6 +1102,7 @@
     transfers_settled = 1'b0;
     if (!asserted) begin
       #(2.0 * clk_half_ns * main_fraction());
+      off_edges();
       rst_n = 1'b0;
     end
     outputs_judged = 1'b1;
@@ -1090,6 +1141,7 @@
     transfers_settled = 1'b0;
     if (!asserted) begin
       #(2.0 * hclk_half_ns * main_fraction());
+      off_edges();
       hresetn = 1'b0;
     end
     committed = DEFAULT_CONFIG;
@@ -1260,6 +1312,10 @@
   localparam int WAIT_PIXELS = 54;
   localparam int ERROR_BURST = 55;
   localparam int DISCARD_SWEEP = 56;
+  localparam int CROSSING_SWEEP = 57;
+  localparam int STATUS_RESET = 58;
+  localparam int BOTH_MARKERS = 59;
+  localparam int REFUSED_ANSWER = 60;
 
   typedef struct packed {
     logic [7:0]  kind;
@@ -1532,6 +1588,9 @@
 
     // hresetn right after a discard has set DISCARD
     command(FIRST_SNAPSHOT, 12);
+
+    // pixels with tuser and tlast outside a frame
+    command(BOTH_MARKERS);
   endfunction
 
   function automatic void script_resets();
@@ -1588,6 +1647,9 @@
     command(WAIT_OUTPUTS);
     command(COUNTERS);
     script_mbist_resets();
+
+    // the status copies return to 0 under rst_n alone
+    command(STATUS_RESET, 24, 8);
   endfunction
 
   // Each reset alone after one, two and more tests and during a test, so that the registers are seen to follow the
@@ -1661,6 +1723,10 @@
     script_frame(2);
     command(WAIT_OUTPUTS);
     command(COUNTERS);
+
+    // hresetn in a transfer after a COMMIT and in the resend after rst_n, each with a one-row frame around it
+    command(CROSSING_SWEEP, 3, 7);
+    command(COUNTERS);
   endfunction
 
   // byte and halfword lanes of one register, against a model of its value
@@ -1827,6 +1893,9 @@
     script_write(CTRL_ADDRESS, 32'h1);
     command(STATUS_CHECK, 0, 0);
     script_frame(0);
+
+    // the answer to START writes refused during frames, read in every cycle
+    command(REFUSED_ANSWER, 2, 12);
   endfunction
 
   // memory test registers: writes that request nothing, lanes, read-only bits, starts by every size, START writes
@@ -2167,6 +2236,7 @@
       join_any
       disable fork;
       #(real'(main_random(1000)) / 1000.0);
+      off_edges();
       hresetn = 1'b0;
       fabric_reset(8 + main_random(4), i % 3, 1'b1);
       wait_transfers();
@@ -2265,9 +2335,13 @@
   endtask
 
   // The first half of a test that must be taken, then its end with the result in the registers. The monitor checks
-  // s_axis_tready over the test.
-  task automatic mbist_begin(input logic from_port, input logic [2:0] size = 3'd2, input logic [31:0] data = 32'h1);
-    wait_drained();
+  // s_axis_tready over the test. Where no pixel has entered since rst_n, the pipeline is empty and the drain need
+  // not be waited for.
+  task automatic mbist_begin(input logic from_port, input logic [2:0] size = 3'd2, input logic [31:0] data = 32'h1,
+                             input logic empty = 1'b0);
+    if (!empty) begin
+      wait_drained();
+    end
     mbist_begin_rises = mbist_rises;
     mbist_begin_port = from_port;
     mbist_port_expected = from_port;
@@ -2293,8 +2367,9 @@
     $display("memory test from %s passed at %0t ns", start_name(mbist_begin_port), $time / 1000.0);
   endtask
 
-  task automatic mbist_test(input logic from_port, input logic [2:0] size = 3'd2, input logic [31:0] data = 32'h1);
-    mbist_begin(from_port, size, data);
+  task automatic mbist_test(input logic from_port, input logic [2:0] size = 3'd2, input logic [31:0] data = 32'h1,
+                            input logic empty = 1'b0);
+    mbist_begin(from_port, size, data, empty);
     mbist_end();
   endtask
 
@@ -2392,10 +2467,10 @@
     refused_watch = 1'b0;
     seen = 0;
     for (int i = 0; i < refused_reads.size(); i++) begin
-      if (refused_reads[i] && i > 0 && refused_reads[i - 1]) begin
+      if (refused_reads[i][MBIST_REFUSED] && i > 0 && refused_reads[i - 1][MBIST_REFUSED]) begin
         fail("MBIST_STATUS.REFUSED stayed set through a write of 1 to bit 3");
       end
-      seen += int'(refused_reads[i]);
+      seen += int'(refused_reads[i][MBIST_REFUSED]);
     end
     if (seen == 0) begin
       fail($sformatf("MBIST_STATUS.REFUSED never stayed set over %0d refused starts among clearing writes", starts));
@@ -2537,7 +2612,6 @@
   // with tuser and tlast closes the last one.
   task automatic error_burst(input int errors);
     config_t value;
-    expected_t entry;
     source_item_t item;
     source_wait();
     wait_outputs();
@@ -2547,12 +2621,7 @@
     ahb_write(STATUS_ADDRESS, 32'h9);
     ahb_wait();
     for (int burst = 0; burst < 2; burst++) begin
-      for (int i = 0; i < (burst == 0 ? errors : 1) * FRAME_WIDTH; i++) begin
-        entry.index = -1 - i;
-        entry.beat = {i % FRAME_WIDTH == 0, i % FRAME_WIDTH == FRAME_WIDTH - 1, 16'h0};
-        expect_queue.push_back(entry);
-      end
-      progress_cycle = cycle;
+      expect_zero_beats((burst == 0 ? errors : 1) * FRAME_WIDTH);
       item.gap = 1'b0;
       for (int i = 0; i <= (burst == 0 ? errors : 1); i++) begin
         item.word = {6'b0, 1'b1, i == (burst == 0 ? errors : 1), 80'h0};
@@ -2619,6 +2688,353 @@
              worst, phases, offsets, worst_phase, worst_offset);
   endtask
 
+  // hclk's next low phase is longer by slip_ns, which moves its edges against clk
+  task automatic slip_hclk(input real slip_ns);
+    real half;
+    half = hclk_half_ns;
+    @(posedge hclk);
+    hclk_half_ns = half + slip_ns;
+    @(negedge hclk);
+    hclk_half_ns = half;
+  endtask
+
+  // Configuration transfers cut by hresetn. The set in force is that of frame f of tiny_gate, and the set committed
+  // when hresetn falls is that of frame f of tiny. Both have one row and are played on the same input, while the
+  // defaults have 192 rows.
+  logic [17:0] alternative_output [$];
+  config_t     alternative_config [MAX_FRAMES];
+  int unsigned watched_pixel = 0;
+  real         first_pixel_ns = 0.0;
+  real         fabric_release_ns = 0.0;
+  int          sets_seen [3] = '{0, 0, 0};
+
+  always @(source_accepted) begin
+    if (source_accepted == watched_pixel) begin
+      first_pixel_ns = $realtime;
+    end
+  end
+
+  always @(posedge hresetn) begin
+    fabric_release_ns = $realtime;
+  end
+
+  // frame of the loaded case on its own set, or with either set also on that of the alternative case
+  task automatic offer_frame(input int frame, input logic either);
+    expected_t entry;
+    for (int i = output_frame_start[frame]; i < output_frame_start[frame + 1]; i++) begin
+      entry.index = i;
+      entry.beat = case_output[i][17:0];
+      entry.other = either ? alternative_output[i] : entry.beat;
+      expect_queue.push_back(entry);
+    end
+    either_sets = 2'b11;
+    progress_cycle = cycle;
+    watched_pixel = source_accepted + 1;
+    first_pixel_ns = 0.0;
+    source_push_beats(input_frame_start[frame], input_frame_start[frame + 1]);
+  endtask
+
+  // With the output never stalled, the results of a one-row frame are out within the drain after its last pixel.
+  // Results held back mean more rows, which only the defaults have. The defaults can be in force only for a frame
+  // whose first pixel is taken one hclk and two clk cycles or more after the release of hresetn, since the fabric
+  // side raises req at an edge after the release and the compute side synchronizes it in two.
+  task automatic judge_frame(output logic on_defaults);
+    real earliest;
+    real lead;
+    int due;
+    source_wait();
+    while (expect_queue.size() != 0 && cycle < last_accept_cycle + DRAIN_CYCLES) begin
+      @(posedge clk);
+    end
+    due = expect_queue.size();
+    earliest = fabric_release_ns + 2.0 * hclk_half_ns + 4.0 * clk_half_ns;
+    lead = first_pixel_ns - fabric_release_ns;
+    on_defaults = due != 0;
+    if (due != 0 && (due != FRAME_WIDTH || first_pixel_ns < earliest)) begin
+      fail($sformatf("%0d of %0d results of a one-row frame still due %0d clk cycles after its last pixel, so the frame runs on more rows, and its first pixel was taken %0.2f ns %s the release of hresetn",
+                     due, FRAME_WIDTH, DRAIN_CYCLES, lead < 0.0 ? -lead : lead, lead < 0.0 ? "before" : "after"));
+    end
+    if (on_defaults) begin
+      expect_queue.delete();
+      sets_seen[2]++;
+    end
+    else begin
+      sets_seen[either_sets == 2'b10 ? 1 : 0]++;
+    end
+  endtask
+
+  // hresetn falls delay_ns after the edge that ends the data phase of a COMMIT, with the block idle, and a one-row
+  // frame is offered lag clk edges later
+  task automatic hresetn_after_commit(input int frame, input real delay_ns, input int lag, input int access);
+    int unsigned number;
+    logic on_defaults;
+    commit_config(frame_config(frame));
+    write_config(alternative_config[frame]);
+
+    // four void rows drain the pipeline after the last pixel
+    while (cycle < last_accept_cycle + 4 * FRAME_WIDTH + 64) begin
+      @(posedge clk);
+    end
+    push_commit();
+    number = ahb_pushed - 1;
+    wait (ahb_started == number);
+    @(posedge hclk);
+    #(delay_ns);
+    off_edges();
+    hresetn = 1'b0;
+    fork
+      fabric_reset(8, access, 1'b1);
+      begin
+        repeat (lag) @(posedge clk);
+        offer_frame(frame, 1'b1);
+      end
+    join
+    judge_frame(on_defaults);
+    wait_transfers();
+  endtask
+
+  // rst_n alone with a one-row frame offered at its release, and hresetn while the fabric side resends the set in
+  // force, lead hclk edges and a fraction of a cycle after the release
+  task automatic hresetn_after_rst_n(input int frame, input int compute_cycles, input int lead, input real fraction,
+                                     input int access);
+    logic on_defaults;
+    commit_config(frame_config(frame));
+    fork
+      compute_reset(compute_cycles);
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        offer_frame(frame, 1'b0);
+        repeat (lead) @(posedge hclk);
+        #(2.0 * hclk_half_ns * fraction);
+        off_edges();
+        hresetn = 1'b0;
+        fabric_reset(8, access, 1'b1);
+      end
+    join
+    judge_frame(on_defaults);
+
+    // a frame on the defaults waits for 191 more rows
+    if (on_defaults) begin
+      compute_reset(SETTLED_RESET_CYCLES);
+    end
+    wait_transfers();
+  endtask
+
+  // hclk runs at exactly 10 ns and slips by 2.5 ns / phases between rows of the sweep after a COMMIT. hresetn falls
+  // at delays spread over the second and third hclk cycles after the COMMIT, and the frame is offered 2 to 6 clk
+  // cycles later, so that it starts after the compute side has taken whatever the transfer carried. Each frame is
+  // judged on its results, so the output is never stalled.
+  task automatic crossing_sweep(input int phases, input int delays);
+    real saved;
+    int step;
+    load_case("tiny");
+    alternative_output.delete();
+    for (int i = 0; i < case_output_beats; i++) begin
+      alternative_output.push_back(case_output[i][17:0]);
+    end
+    for (int frame = 0; frame < case_frames; frame++) begin
+      alternative_config[frame] = frame_config(frame);
+    end
+    input_case = "tiny";
+    load_case("tiny_gate");
+    source_wait();
+    wait_outputs();
+    source_gap_percent = 0;
+    sink_stall_percent = 0;
+    saved = hclk_half_ns;
+    hclk_half_ns = 5.0;
+    step = 0;
+    for (int phase = 0; phase < phases; phase++) begin
+      slip_hclk(2.5 / phases);
+      for (int delay = 0; delay < delays; delay++) begin
+        hresetn_after_commit(2 * (step % 2), 10.0 + 20.0 * (real'(delay) + 0.3) / real'(delays),
+                             2 + (delay + 2 * phase) % 5, step % 3);
+        step++;
+      end
+    end
+    $display("hresetn after a COMMIT over %0d phases and %0d delays: %0d frames on the set in force, %0d on the set committed",
+             phases, delays, sets_seen[0], sets_seen[1]);
+    sets_seen = '{0, 0, 0};
+    for (int compute_cycles = 4; compute_cycles < 8; compute_cycles++) begin
+      for (int lead = 2; lead < 6; lead++) begin
+        hresetn_after_rst_n(2 * (step % 2), compute_cycles, lead, 0.1 + 0.8 * real'(main_random(1000)) / 1000.0,
+                            step % 3);
+        step++;
+      end
+    end
+    hclk_half_ns = saved;
+    $display("hresetn in the resend after rst_n: %0d frames on the set resent, %0d on the defaults after the release",
+             sets_seen[0], sets_seen[2]);
+  endtask
+
+  // rst_n alone while the status copies show counts, CONFIG_VALID and, after a test, DONE. Every read from the 16th
+  // hclk edge after the assertion to the end of the reset must show them at 0. Each test follows a reset, so it
+  // starts at once.
+  task automatic status_reset(input int resets, input int tests);
+    logic [11:0] addresses [4];
+    logic [31:0] masks [4];
+    string       names [4];
+    logic        tested;
+    int          compute_cycles;
+    int          reads;
+    int          junk;
+    addresses = '{ERRORS_ADDRESS, DISCARDS_ADDRESS, STATUS_ADDRESS, MBIST_STATUS_ADDRESS};
+    masks = '{32'hFF, 32'hFFFF, 32'h4, 32'h7};
+    names = '{"ERRORS", "DISCARDS", "STATUS.CONFIG_VALID", "MBIST_STATUS"};
+    source_wait();
+    wait_outputs();
+    for (int i = 0; i < resets; i++) begin
+      tested = i % (resets / tests) == 1;
+      if (tested) begin
+        mbist_test(i % 2 == 1, 3'd2, 32'h1, 1'b1);
+      end
+
+      // a short row of zero pixels, then junk
+      expect_zero_beats(FRAME_WIDTH * (committed.rows == 0 ? 256 : committed.rows));
+      source_push_pixel(1'b1, 1'b0);
+      source_push_pixel(1'b0, 1'b1);
+      junk = main_random(6);
+      source_push_junk(junk);
+      expected_errors++;
+      expected_discards += 1 + junk;
+      source_wait();
+      expect_counters();
+      ahb_expect(STATUS_ADDRESS, 32'h4, "STATUS.CONFIG_VALID before rst_n", 32'h4);
+      ahb_expect(MBIST_STATUS_ADDRESS, {30'h0, tested, 1'b0}, "MBIST_STATUS before rst_n", 32'h7);
+      ahb_wait();
+
+      repeat (main_random(8)) @(posedge hclk);
+      compute_cycles = int'($ceil(30.0 * hclk_half_ns / clk_half_ns)) + main_random(4);
+      reads = int'(real'(compute_cycles) * clk_half_ns / hclk_half_ns) - 20;
+      fork
+        compute_reset(compute_cycles);
+        begin
+          wait (rst_n === 1'b0);
+          repeat (16) @(posedge hclk);
+          for (int k = 0; k < reads; k++) begin
+            ahb_expect(addresses[k % 4], 32'h0, {names[k % 4], " 16 hclk cycles or more into rst_n"}, masks[k % 4]);
+          end
+          ahb_wait();
+          if (rst_n !== 1'b0) begin
+            fail("the reads in rst_n outlasted it");
+          end
+        end
+      join
+      wait_transfers();
+    end
+    $display("%0d resets of rst_n alone, %0d of them after a test, read back at 0 from 16 hclk cycles on", resets,
+             tests);
+  endtask
+
+  // A pixel with tuser and tlast is a protocol error wherever it arrives: in SYNC after rst_n with the defaults in
+  // force, and while the void positions of a frame closed by a short row are output.
+  task automatic both_markers();
+    config_t value;
+    source_wait();
+    wait_outputs();
+    compute_reset(SETTLED_RESET_CYCLES + main_random(8));
+    wait_transfers();
+    ahb_write(STATUS_ADDRESS, 32'h9);
+    expect_status_flags(1'b0, 1'b0, 1'b0);
+    source_push_pixel(1'b1, 1'b1);
+    expected_errors++;
+    expected_discards++;
+    source_wait();
+    expect_counters();
+    expect_status_flags(1'b1, 1'b1, 1'b0);
+
+    // pixel (0, 1) with tlast closes a one-row frame, and the pixel with both markers comes during the fill
+    value = DEFAULT_CONFIG;
+    value.rows = 8'd1;
+    commit_config(value);
+    ahb_write(STATUS_ADDRESS, 32'h9);
+    expect_status_flags(1'b0, 1'b0, 1'b0);
+    expect_zero_beats(FRAME_WIDTH);
+    source_push_pixel(1'b1, 1'b0);
+    source_push_pixel(1'b0, 1'b1);
+    source_push_gap(16);
+    source_push_pixel(1'b1, 1'b1);
+    expected_errors += 2;
+    expected_discards += 2;
+    source_wait();
+    wait_outputs();
+    expect_counters();
+    expect_status_flags(1'b1, 1'b1, 1'b0);
+    $display("pixels with tuser and tlast counted as errors after rst_n and in a fill");
+  endtask
+
+  // START writes refused during frames after a passing test, each followed by a read of MBIST_STATUS in every hclk
+  // cycle. BUSY alone is read until the answer, then the last result with REFUSED, and never the result alone.
+  localparam int ANSWER_READS = 32;
+
+  task automatic refused_answer(input int frames, input int starts);
+    logic [31:0] answer;
+    int unsigned rises;
+    int unsigned falls;
+    int answered;
+    int earliest;
+    int latest;
+    int length;
+    rises = mbist_rises;
+    falls = mbist_falls;
+    earliest = ANSWER_READS;
+    latest = 0;
+    ahb_expect(MBIST_STATUS_ADDRESS, 32'h2, "MBIST_STATUS after a passing test", 32'h7);
+    ahb_wait();
+    answer = 32'hA;
+    for (int frame = 0; frame < frames; frame++) begin
+      queue_frame(0);
+      length = input_frame_start[1] - input_frame_start[0];
+      wait (source_accepted >= source_beats_pushed - length + 16);
+      for (int start = 0; start < starts; start++) begin
+        ahb_write(MBIST_STATUS_ADDRESS, 32'h8);
+        ahb_wait();
+        slip_hclk(2.5 * real'(main_random(1000)) / 1000.0);
+        repeat (main_random(3)) @(posedge hclk);
+        refused_reads.delete();
+        refused_watch = 1'b1;
+        ahb_write(MBIST_CTRL_ADDRESS, 32'h1);
+        for (int i = 0; i < ANSWER_READS; i++) begin
+          ahb_expect(MBIST_STATUS_ADDRESS, 32'h0, "MBIST_STATUS after a refused START", 32'h0);
+        end
+        ahb_wait();
+        refused_watch = 1'b0;
+        answered = -1;
+        for (int i = 0; i < refused_reads.size(); i++) begin
+          if (answered < 0 && refused_reads[i][MBIST_BUSY]) begin
+            if (refused_reads[i][MBIST_FAIL:MBIST_DONE] != 2'b00
+                || (i > 0 && refused_reads[i - 1][MBIST_REFUSED] && !refused_reads[i][MBIST_REFUSED])) begin
+              fail($sformatf("read %0d after a START write during a frame gives MBIST_STATUS %h, before the answer",
+                             i + 1, refused_reads[i]));
+            end
+          end
+          else begin
+            if (answered < 0) begin
+              answered = i;
+            end
+            if (refused_reads[i] !== answer) begin
+              fail($sformatf("read %0d after a START write during a frame gives MBIST_STATUS %h, where %h is due from the first read without BUSY",
+                             i + 1, refused_reads[i], answer));
+            end
+          end
+        end
+        if (answered < 0) begin
+          fail($sformatf("no answer to a START write during a frame within %0d reads", ANSWER_READS));
+        end
+        earliest = answered < earliest ? answered : earliest;
+        latest = answered > latest ? answered : latest;
+      end
+      source_wait();
+      wait_outputs();
+    end
+    if (mbist_rises != rises || mbist_falls != falls) begin
+      fail("a START during a frame started a test");
+    end
+    $display("%0d START writes refused during frames, answered at reads %0d to %0d after the write", frames * starts,
+             earliest + 1, latest + 1);
+  endtask
+
   task automatic execute_script();
     command_t entry;
     string text;
@@ -2758,6 +3174,10 @@
         end
         ERROR_BURST: error_burst(entry.a);
         DISCARD_SWEEP: discard_sweep(entry.a, entry.b);
+        CROSSING_SWEEP: crossing_sweep(entry.a, entry.b);
+        STATUS_RESET: status_reset(entry.a, entry.b);
+        BOTH_MARKERS: both_markers();
+        REFUSED_ANSWER: refused_answer(entry.a, entry.b);
         default: fail($sformatf("unknown command %0d", entry.kind));
       endcase
     end
@@ -2769,7 +3189,10 @@
       clk_half_ns = period_ns / 2.0;
     end
     wait (clocks_running);
-    forever #(clk_half_ns) clk = ~clk;
+    forever begin
+      clk_edges_ps = '{now_ps(), now_ps() + longint'(clk_half_ns * 1000.0 + 0.5)};
+      #(clk_half_ns) clk = ~clk;
+    end
   end
 
   // hclk runs a little off 10 ns, so its phase against clk drifts through the run
@@ -2785,6 +3208,7 @@
     wait (clocks_running);
     #(hclk_start_ns);
     forever begin
+      hclk_edges_ps = '{now_ps(), now_ps() + longint'((hclk_half_ns + hclk_slip_ns) * 1000.0 + 0.5)};
       #(hclk_half_ns + hclk_slip_ns);
       hclk_slip_ns = 0.0;
       hclk = ~hclk;
