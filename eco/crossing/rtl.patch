--- a/rtl/top/ddn_config_sync.sv
+++ b/rtl/top/ddn_config_sync.sv
@@ -3,6 +3,7 @@
   input  logic         hresetn,
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         status_rst_n,
 
   input  logic [7:0]   reg_frame_rows,
   input  logic [10:0]  reg_threshold,
@@ -66,6 +67,7 @@
   logic                defaults_waiting;
   logic                load_copy;
   logic                open_idle;
+  logic                fabric_running;
 
   // the acknowledge synchronizer keeps its state through hresetn, so that a
   // transfer left open by the compute side is seen to close before a new one
@@ -83,7 +85,17 @@
     .q(need_fabric)
   );
 
-  assign open_idle = (transfer == IDLE) && !ack_fabric;
+  // The transfer copy has no reset and must not load while hresetn is asserted, since the compute side
+  // can still be sampling it on a request that the reset has cut.
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      fabric_running <= 1'b0;
+    end else begin
+      fabric_running <= 1'b1;
+    end
+  end
+
+  assign open_idle = fabric_running && (transfer == IDLE) && !ack_fabric;
   assign load_copy = open_idle && (commit || commit_waiting || defaults_waiting);
 
   always_ff @(posedge hclk or negedge hresetn) begin
@@ -244,11 +256,16 @@
 
   assign mbist_start_request = mbist_req_compute && !mbist_req_seen;
 
-  // status snapshot, held while its toggle is unanswered
+  // Status snapshot, held while its toggle is unanswered. The toggle and the snapshot are reset with the
+  // fabric side, through status_rst_n, and keep running through rst_n, so that the copies follow the
+  // compute side into its reset. The flags of events still to be reported are reset by rst_n.
+  logic                   status_running;
+  logic                   status_take;
   logic                   status_toggle;
   logic                   status_ack;
   logic                   status_ack_compute;
   logic                   status_toggle_fabric;
+  logic                   status_load;
   logic [STATUS_BITS-1:0] snapshot;
 
   // kept through rst_n for the same reason as the acknowledge above
@@ -259,23 +276,39 @@
     .q(status_ack_compute)
   );
 
+  always_ff @(posedge clk or negedge status_rst_n) begin
+    if (!status_rst_n) begin
+      status_running <= 1'b0;
+    end else begin
+      status_running <= 1'b1;
+    end
+  end
+
+  assign status_take = status_running && (status_toggle == status_ack_compute);
+
   // an error, a discard or a refused test start is reported once, in the first snapshot taken after it
   logic error_pending;
   logic discard_pending;
   logic refused_pending;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge status_rst_n) begin
+    if (!status_rst_n) begin
       status_toggle <= 1'b0;
       snapshot <= '0;
-      error_pending <= 1'b0;
-      discard_pending <= 1'b0;
-      refused_pending <= 1'b0;
-    end else if (status_toggle == status_ack_compute) begin
+    end else if (status_take) begin
       status_toggle <= !status_toggle;
       snapshot <= {mbist_req_compute && mbist_req_seen, refused_pending || mbist_refused, mbist_flags, mbist_fail,
                    mbist_done, mbist_busy, discard_pending || discard_seen, error_pending || error_seen, config_valid,
                    discards, errors};
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_pending <= 1'b0;
+      discard_pending <= 1'b0;
+      refused_pending <= 1'b0;
+    end else if (status_take) begin
       error_pending <= 1'b0;
       discard_pending <= 1'b0;
       refused_pending <= 1'b0;
@@ -299,14 +332,14 @@
     .q(status_toggle_fabric)
   );
 
-  // The first snapshot after hresetn may repeat one taken before it, so its error, discard and
-  // refusal flags and its echo of the test request are dropped.
-  logic status_primed;
+  assign status_load = status_toggle_fabric != status_ack;
+
+  // a refusal reaches REFUSED at the edge at which its answer ends the hiding of the earlier result
+  assign mbist_refused_event = status_load && snapshot[66];
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       status_ack <= 1'b0;
-      status_primed <= 1'b0;
       status_config_valid <= 1'b0;
       status_errors <= '0;
       status_discards <= '0;
@@ -316,26 +349,22 @@
       status_mbist_done <= 1'b0;
       status_mbist_fail <= 1'b0;
       status_mbist_flags <= '0;
-      mbist_refused_event <= 1'b0;
       mbist_echo <= 1'b0;
     end else begin
       error_event <= 1'b0;
       discard_event <= 1'b0;
-      mbist_refused_event <= 1'b0;
-      if (status_toggle_fabric != status_ack) begin
+      if (status_load) begin
         status_ack <= status_toggle_fabric;
-        status_primed <= 1'b1;
         status_config_valid <= snapshot[24];
         status_discards <= snapshot[23:8];
         status_errors <= snapshot[7:0];
-        error_event <= snapshot[25] && status_primed;
-        discard_event <= snapshot[26] && status_primed;
+        error_event <= snapshot[25];
+        discard_event <= snapshot[26];
         status_mbist_busy <= snapshot[27];
         status_mbist_done <= snapshot[28];
         status_mbist_fail <= snapshot[29];
         status_mbist_flags <= snapshot[65:30];
-        mbist_refused_event <= snapshot[66] && status_primed;
-        mbist_echo <= snapshot[67] && status_primed;
+        mbist_echo <= snapshot[67];
       end
     end
   end
--- a/rtl/top/ddn_feeder.sv
+++ b/rtl/top/ddn_feeder.sv
@@ -209,7 +209,8 @@
     end
   end
 
-  assign error_seen = mismatch || ((state == WAIT) && discard);
+  // a pixel with tuser and tlast is an error wherever it arrives
+  assign error_seen = mismatch || (discard && ((state == WAIT) || (head_tuser && head_tlast)));
   assign discard_seen = discard;
   assign pop = accept || discard;
 
--- a/rtl/top/ddn_top.sv
+++ b/rtl/top/ddn_top.sv
@@ -50,6 +50,16 @@
     .rst_n_sync(compute_rst_n)
   );
 
+  // the compute half of the status handshake is reset with the fabric side
+  logic status_rst_n;
+
+  ddn_reset_sync status_reset (
+    .clk(clk),
+    .rst_n(hresetn),
+    .test_mode(test_mode),
+    .rst_n_sync(status_rst_n)
+  );
+
   // registers and configuration crossing
   logic [7:0]  reg_frame_rows;
   logic [10:0] reg_threshold;
@@ -127,6 +137,7 @@
     .hresetn(hresetn),
     .clk(clk),
     .rst_n(compute_rst_n),
+    .status_rst_n(status_rst_n),
     .reg_frame_rows(reg_frame_rows),
     .reg_threshold(reg_threshold),
     .reg_temporal_weight(reg_temporal_weight),
