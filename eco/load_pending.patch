diff -ruN a/rtl/top/moshi_osp.sv b/rtl/top/moshi_osp.sv
--- a/rtl/top/moshi_osp.sv
+++ b/rtl/top/moshi_osp.sv
@@ -154,7 +154,9 @@
   logic             cfg_reload;
   logic             snapshot_request;
   logic             snapshot_acknowledge;
+  logic [3:0]       load_pending;
   logic [3:0][26:0] snapshot_status;
+  logic [3:0]       snapshot_load_pending;
   logic [3:0][31:0] snapshot_rejects;
   logic [3:0][31:0] snapshot_fails;
   logic [3:0][31:0] snapshot_programs;
@@ -328,6 +330,7 @@
     .snapshot_request     (snapshot_request),
     .snapshot_acknowledge (snapshot_acknowledge),
     .snapshot_status      (snapshot_status),
+    .snapshot_load_pending (snapshot_load_pending),
     .snapshot_rejects     (snapshot_rejects),
     .snapshot_fails       (snapshot_fails),
     .snapshot_programs    (snapshot_programs)
@@ -343,7 +346,8 @@
     .reload       (cfg_reload),
     .cfg_valid    (cfg_valid),
     .cfg_data     (cfg_data),
-    .cfg_ack      (cfg_ack)
+    .cfg_ack      (cfg_ack),
+    .load_pending (load_pending)
   );
 
   osp_status u_status (
@@ -355,12 +359,14 @@
     .stall             (stall),
     .open_slots        (stat_open),
     .entries_used      (stat_entries),
+    .load_pending      (load_pending),
     .count_program     (count_program),
     .count_reject      (count_reject),
     .count_fail        (count_fail),
     .request           (snapshot_request),
     .acknowledge       (snapshot_acknowledge),
     .snapshot_status   (snapshot_status),
+    .snapshot_load_pending (snapshot_load_pending),
     .snapshot_rejects  (snapshot_rejects),
     .snapshot_fails    (snapshot_fails),
     .snapshot_programs (snapshot_programs)
diff -ruN a/rtl/top/osp_apb.sv b/rtl/top/osp_apb.sv
--- a/rtl/top/osp_apb.sv
+++ b/rtl/top/osp_apb.sv
@@ -3,7 +3,8 @@
 // the acknowledge has dropped again. A presetn sends the reset value of every channel, and a
 // reload request from the clk side sends every channel's value again. The status and counters
 // come back by a continuous snapshot handshake, and read as zero until the first snapshot after
-// a reset.
+// a reset. The two handshakes take turns, so that a snapshot that clears a channel's load pending
+// flag was started after the acknowledge of every load request that had set it.
 module osp_apb
   import osp_pkg::*;
 (
@@ -31,6 +32,7 @@
   output logic             snapshot_request,
   input  logic             snapshot_acknowledge,
   input  logic [3:0][26:0] snapshot_status,
+  input  logic [3:0]       snapshot_load_pending,
   input  logic [3:0][31:0] snapshot_rejects,
   input  logic [3:0][31:0] snapshot_fails,
   input  logic [3:0][31:0] snapshot_programs
@@ -44,8 +46,13 @@
   logic             mapped;
   logic             write;
 
+  localparam logic [3:0] REVISION = 4'h1;
+
   logic [3:0][1:0]  config_value;
   logic [3:0]       config_pending;
+  logic [3:0]       config_pending_next;
+  logic [3:0]       load_pending;
+  logic             config_busy;
   logic [3:0]       config_written;
   logic             cfg_acknowledge_sync;
   logic             cfg_loaded;
@@ -56,6 +63,7 @@
 
   logic             snapshot_acknowledge_sync;
   logic             snapshot_request_q;
+  logic             snapshot_idle;
   logic             copy;
   logic             copy_valid;
   logic             copy_clk;
@@ -78,9 +86,10 @@
       read_data = ID_VALUE;
     end else if (region == REG_CH_CFG[11:4]) begin
       read_data = {30'd0, config_value[channel]};
+    end else if (region == REG_CH_STATUS[11:4]) begin
+      read_data = {REVISION, load_pending[channel], copy_valid ? status_copy[channel] : 27'd0};
     end else if (copy_valid) begin
       case (region)
-        REG_CH_STATUS[11:4]:   read_data = {5'd0, status_copy[channel]};
         REG_CH_REJECTS[11:4]:  read_data = rejects_copy[channel];
         REG_CH_FAILS[11:4]:    read_data = fails_copy[channel];
         REG_CH_PROGRAMS[11:4]: read_data = programs_copy[channel];
@@ -136,8 +145,12 @@
     .sync_out (cfg_reload_sync)
   );
 
+  // A request starts only between snapshots, and no snapshot starts while a
+  // request waits or is in flight.
+  assign snapshot_idle = !snapshot_request_q && !snapshot_acknowledge_sync;
   assign cfg_start = !cfg_request_q && !cfg_loaded && !cfg_acknowledge_sync
-                  && config_pending != 4'd0;
+                  && config_pending != 4'd0 && snapshot_idle;
+  assign config_busy = config_pending != 4'd0 || cfg_loaded || cfg_request_q;
 
   // A reload marks every channel only between requests, and not when all are
   // marked already. Its request is still seen high while the request that
@@ -145,14 +158,16 @@
   assign cfg_reload_take = cfg_reload_sync && !cfg_request_q && !cfg_loaded
                         && !cfg_acknowledge_sync && config_pending != 4'hf;
 
+  assign config_pending_next = (cfg_start ? 4'd0 : config_pending) | config_written
+                             | {4{cfg_reload_take}};
+
   always_ff @(posedge pclk) begin
     if (reset) begin
       config_pending <= 4'hf;
       cfg_loaded <= 1'b0;
       cfg_request_q <= 1'b0;
     end else begin
-      config_pending <= (cfg_start ? 4'd0 : config_pending) | config_written
-                     | {4{cfg_reload_take}};
+      config_pending <= config_pending_next;
       cfg_loaded <= cfg_start;
       if (cfg_loaded) begin
         cfg_request_q <= 1'b1;
@@ -191,7 +206,7 @@
       if (copy) begin
         snapshot_request_q <= 1'b0;
         copy_valid <= 1'b1;
-      end else if (!snapshot_acknowledge_sync) begin
+      end else if (!snapshot_acknowledge_sync && (snapshot_request_q || !config_busy)) begin
         snapshot_request_q <= 1'b1;
       end
     end
@@ -213,4 +228,18 @@
     programs_copy <= snapshot_programs;
   end
 
+  // Load pending flags. A flag is set while its channel's load waits for a
+  // request and while the clk side asks for a reload, and only a snapshot
+  // copy clears it. Copies that could predate the request's acknowledge never
+  // come, since the handshakes take turns.
+  for (genvar n = 0; n < 4; n++) begin : g_load_pending
+    always_ff @(posedge pclk) begin
+      if (reset || config_pending_next[n] || cfg_reload_sync) begin
+        load_pending[n] <= 1'b1;
+      end else if (copy) begin
+        load_pending[n] <= snapshot_load_pending[n];
+      end
+    end
+  end
+
 endmodule
diff -ruN a/rtl/top/osp_config.sv b/rtl/top/osp_config.sv
--- a/rtl/top/osp_config.sv
+++ b/rtl/top/osp_config.sv
@@ -1,7 +1,8 @@
 // Channel configuration on the clk side. A CHn_CFG write arrives from the APB registers by
 // one request and acknowledge, and is captured while the pclk data is held. Each channel then
 // offers its newest value on cfg_valid until the partition acknowledges the load, and keeps
-// cfg_valid low for four cycles after an acknowledge before it offers a newer value.
+// cfg_valid low for four cycles after an acknowledge before it offers a newer value. A load
+// is pending from its capture until the partition's acknowledge.
 module osp_config
   import osp_pkg::*;
 (
@@ -18,7 +19,10 @@
   // partitions
   output logic [3:0]      cfg_valid,
   output logic [3:0][1:0] cfg_data,
-  input  logic [3:0]      cfg_ack
+  input  logic [3:0]      cfg_ack,
+
+  // loads captured and not yet taken, for the status snapshot
+  output logic [3:0]      load_pending
 );
 
   logic            request_sync;
@@ -111,6 +115,7 @@
   end
 
   assign cfg_valid = offer_valid;
+  assign load_pending = newest_pending | offer_valid;
   assign cfg_data = offer_data;
 
 endmodule
diff -ruN a/rtl/top/osp_status.sv b/rtl/top/osp_status.sv
--- a/rtl/top/osp_status.sv
+++ b/rtl/top/osp_status.sv
@@ -14,6 +14,7 @@
   input  logic [3:0]       stall,
   input  logic [3:0][5:0]  open_slots,
   input  logic [3:0][5:0]  entries_used,
+  input  logic [3:0]       load_pending,
 
   // scoreboard events
   input  logic [3:0]       count_program,
@@ -24,6 +25,7 @@
   input  logic             request,
   output logic             acknowledge,
   output logic [3:0][26:0] snapshot_status,
+  output logic [3:0]       snapshot_load_pending,
   output logic [3:0][31:0] snapshot_rejects,
   output logic [3:0][31:0] snapshot_fails,
   output logic [3:0][31:0] snapshot_programs
@@ -117,6 +119,7 @@
   always_ff @(posedge holding_clk) begin
     for (int n = 0; n < 4; n++) begin
       snapshot_status[n] <= {entries_used[n], open_slots[n], stall[n], deferred[n], queued[n]};
+      snapshot_load_pending[n] <= load_pending[n];
       snapshot_rejects[n] <= rejects[n];
       snapshot_fails[n] <= fails[n];
       snapshot_programs[n] <= programs[n];
