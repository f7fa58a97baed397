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
diff -ruN a/tb/osp_fic.sv b/tb/osp_fic.sv
--- a/tb/osp_fic.sv
+++ b/tb/osp_fic.sv
@@ -284,13 +284,16 @@
           if ($isunknown(cmd)) fail($sformatf("ch%0d command %h has unknown bits", CH, cmd));
           else take_command(cmd);
           cmd_pending = 0;
+          if (knob.cmd_limit[CH] && knob.cmd_takes[CH] > 0) knob.cmd_takes[CH]--;
         end
       end else begin
         if (cmd_valid !== 1'b0) fail($sformatf("ch%0d cmd_valid is %b", CH, cmd_valid));
         if (cmd_pending) fail($sformatf("ch%0d command %h withdrawn before it was taken", CH, cmd_prev));
         cmd_pending = 0;
       end
-      cmd_ready_q <= !knob.cmd_hold[CH] && chance(knob.cmd_ready_pct[CH]);
+      // with cmd_limit set, ready stays low once cmd_takes more commands are taken
+      cmd_ready_q <= !knob.cmd_hold[CH] && !(knob.cmd_limit[CH] && knob.cmd_takes[CH] == 0)
+                     && chance(knob.cmd_ready_pct[CH]);
 
       // data
       if (dat_valid === 1'b1) begin
diff -ruN a/tb/osp_ref_pkg.sv b/tb/osp_ref_pkg.sv
--- a/tb/osp_ref_pkg.sv
+++ b/tb/osp_ref_pkg.sv
@@ -66,6 +66,8 @@
     bit spaced_status;
     bit bound_kept;
     bit cmd_hold [4];
+    bit cmd_limit [4];
+    int cmd_takes [4];
     bit fail_even_starts;
     bit rel_stalls;
     bit wrong_status;
diff -ruN a/tb/osp_tb.sv b/tb/osp_tb.sv
--- a/tb/osp_tb.sv
+++ b/tb/osp_tb.sv
@@ -226,6 +226,7 @@
   function automatic void report();
     $display("bench: test %s, %0d cycles, %0d descriptors taken, %0d release words, %0d resets after power-on, %0d breaks of the FTL bound",
              test, cyc, ref_model.accepted, ref_model.releases, reset_from.size(), ref_model.bound_breaks);
+    lp_summary();
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
   endfunction
@@ -299,6 +300,16 @@
     if (err !== 1'b0) fail($sformatf("pslverr %b on a write of %h", err, addr));
   endtask
 
+  // CHn_STATUS fields [26:0]; the revision and load pending bits are judged
+  // by the load pending monitor
+  localparam logic [31:0] STATUS_IDLE = 32'h1000_0000;
+
+  task automatic status_expect(int ch, logic [26:0] fields, string what);
+    logic [31:0] data;
+    reg_read(reg_addr(REG_CH_STATUS, ch), data);
+    if (data[26:0] !== fields) fail($sformatf("CH%0d_STATUS %s reads %h, expected fields [26:0] %h", ch, what, data, fields));
+  endtask
+
   task automatic reg_unmapped(input logic [11:0] addr, input bit write);
     logic [31:0] data;
     logic        err;
@@ -311,6 +322,290 @@
     return base + 12'(4 * ch);
   endfunction
 
+  // CHn_STATUS load pending, judged at the ports in every run. A channel is
+  // taken to be inside a wordline from the first offer of its first
+  // program-setup until its confirm is offered, so a load cannot land
+  // meanwhile. The bench cannot see a load land, so it takes the latest
+  // landing that the ports allow: once the load's bound has passed, the
+  // first moment from which the channel's command port stays quiet (no
+  // command offered, no wordline under way) for LOAD_QUIET_CYCLES, plus the
+  // 9 cycles by which a newer value may follow.
+  localparam real PCLK_NS = 10.0;
+  localparam int  LOAD_QUIET_CYCLES = 32;
+  localparam int  DEFER_QUIET_CYCLES = 4000;
+
+  logic [1:0] lp_value [4] = '{2'h3, 2'h3, 2'h3, 2'h3};
+  real        lp_request_ns [4];
+  real        lp_write_ns [4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
+  bit         lp_landed [4];
+  real        lp_landing_ns [4];
+  int         lp_quiet [4];
+  real        lp_quiet_ns [4];
+  bit         lp_mid [4];
+  bit         lp_waiting [4];
+  bit         lp_held [4];
+  bit         lp_held_told [4];
+  bit         lp_zero_told [4];
+  real        lp_start_ns [4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
+  longint     lp_active_cyc [4];
+  bit         lp_zero [4];
+  longint     lp_zero_cyc [4];
+  real        lp_writes_ns [$];
+  int         lp_writes_ch [$];
+  real        rst_fall_ns = -1.0e9;
+  real        rst_rise_ns = -1.0e9;
+  real        preset_ready_ns = -1.0e9;
+  bit         preset_ready_seen = 0;
+  real        apb_setup_ns = 0.0;
+  longint     apb_setup_cyc = 0;
+  int         lp_reads = 0;
+  int         lp_zero_reads = 0;
+  int         lp_ones = 0;
+  int         lp_deadlines = 0;
+  int         lp_kept = 0;
+  int         lp_skipped = 0;
+  int         lp_violations = 0;
+
+  function automatic real load_bound_ns();
+    return 32 * PCLK_NS + 24 * period_ns;
+  endfunction
+
+  function automatic real rst_window_ns();
+    return 5 * period_ns + 4 * PCLK_NS;
+  endfunction
+
+  function automatic void lp_fail(string msg);
+    lp_violations++;
+    fail({"load pending: ", msg});
+  endfunction
+
+  function automatic void lp_request(int ch, real at);
+    lp_request_ns[ch] = at;
+    lp_landed[ch] = 0;
+    lp_quiet[ch] = 0;
+    lp_zero[ch] = 0;
+    lp_held[ch] = lp_mid[ch];
+    lp_held_told[ch] = 0;
+  endfunction
+
+  // Each load request of any channel between the landing and the read may
+  // hold the next snapshot back. A write more than the load's bound before
+  // the landing has started its request by then.
+  function automatic real lp_deadline_ns(int ch, real start);
+    int k = 0;
+    foreach (lp_writes_ns[i])
+      if (lp_writes_ch[i] != ch && lp_writes_ns[i] > lp_landing_ns[ch] - load_bound_ns() && lp_writes_ns[i] <= start) k++;
+    return lp_landing_ns[ch] + 13 * PCLK_NS + 11 * period_ns + k * (10 * PCLK_NS + 8 * period_ns);
+  endfunction
+
+  function automatic void lp_on_write(int ch, logic [1:0] value);
+    real now = $realtime;
+    lp_value[ch] = value;
+    lp_write_ns[ch] = now;
+    lp_request(ch, now);
+    while (lp_writes_ns.size() > 0 && lp_writes_ns[0] < now - 100000.0) begin
+      void'(lp_writes_ns.pop_front());
+      void'(lp_writes_ch.pop_front());
+    end
+    lp_writes_ns.push_back(now);
+    lp_writes_ch.push_back(ch);
+  endfunction
+
+  function automatic void lp_on_read(int ch, logic [31:0] data);
+    real   now = $realtime;
+    real   start = apb_setup_ns;
+    bit    held_in_reset;
+    string why = "";
+
+    if (data[31:28] !== 4'h1) lp_fail($sformatf("CH%0d_STATUS %h reads revision %0d, expected 1", ch, data, data[31:28]));
+
+    // reads that start soon after rst_n falls are outside the rule
+    if (rst_fall_ns <= now && start < rst_fall_ns + rst_window_ns()) begin
+      lp_skipped++;
+      return;
+    end
+    lp_reads++;
+
+    held_in_reset = rst_rise_ns < rst_fall_ns || rst_rise_ns >= start;
+    if (held_in_reset) why = "while rst_n is held";
+    else if (lp_held[ch]) why = $sformatf("while ch%0d has had a wordline between its first program-setup and its confirm since the last load request", ch);
+    else if (start <= lp_write_ns[ch] + PCLK_NS + 0.5) why = "in the cycle after a write";
+    else if (preset_ready_seen && now <= preset_ready_ns + 0.5) why = "as the first access after presetn";
+    // a held wordline and a 0 read are each told once, not on every read
+    if (why != "") begin
+      lp_ones++;
+      if (data[27] !== 1'b1 && !(lp_held[ch] && lp_held_told[ch])) begin
+        lp_fail($sformatf("CH%0d_STATUS %h reads load pending 0 %s", ch, data, why));
+        lp_held_told[ch] = lp_held[ch];
+      end
+    end
+
+    if (lp_zero[ch] && data[27] === 1'b1 && !lp_zero_told[ch]) begin
+      lp_fail($sformatf("CH%0d_STATUS %h reads load pending 1 after a 0 at cycle %0d, with no write or reset since",
+                        ch, data, lp_zero_cyc[ch]));
+      lp_zero_told[ch] = 1;
+    end
+
+    if (lp_landed[ch] && !held_in_reset) begin
+      real deadline = lp_deadline_ns(ch, start);
+      if (start - PCLK_NS >= deadline) begin
+        lp_deadlines++;
+        if (data[27] !== 1'b0)
+          lp_fail($sformatf("CH%0d_STATUS %h still reads load pending 1 %0.1f ns after the latest landing (%0.1f ns), limit %0.1f ns",
+                            ch, data, start - lp_landing_ns[ch], lp_landing_ns[ch], deadline - lp_landing_ns[ch]));
+      end
+    end
+
+    // Disabled, with no load to come and no port event of the channel that
+    // could let a descriptor in, the queue stays deferred.
+    if (lp_zero[ch] && !lp_value[ch][0] && apb_setup_cyc - lp_zero_cyc[ch] > DEFER_QUIET_CYCLES
+        && apb_setup_cyc - lp_active_cyc[ch] > DEFER_QUIET_CYCLES && data[6:0] != 0) begin
+      lp_kept++;
+      if (data[13:7] != data[6:0])
+        lp_fail($sformatf("CH%0d_STATUS %h: %0d queued and %0d deferred while disabled and quiet, as after a further load",
+                          ch, data, data[6:0], data[13:7]));
+    end
+
+    if (data[27] === 1'b0) begin
+      lp_zero_reads++;
+      if (!lp_zero[ch] && !held_in_reset) begin
+        lp_zero[ch] = 1;
+        lp_zero_told[ch] = 0;
+        lp_zero_cyc[ch] = apb_setup_cyc;
+        if (!lp_value[ch][0] && lp_start_ns[ch] >= start)
+          lp_fail($sformatf("ch%0d started a wordline during the read that found CH%0d_CFG %h loaded", ch, ch, lp_value[ch]));
+      end
+    end
+  endfunction
+
+  function automatic void lp_summary();
+    $display("CHECK load_pending reads %0d zero-reads %0d ones %0d deadlines %0d kept %0d skipped %0d violations %0d",
+             lp_reads, lp_zero_reads, lp_ones, lp_deadlines, lp_kept, lp_skipped, lp_violations);
+    if (lp_reads == 0) fail("load pending: no CHn_STATUS read was judged");
+  endfunction
+
+  // resets as seen at the pins
+  always @(negedge rst_n) begin
+    if ($realtime > 0) begin
+      rst_fall_ns = $realtime;
+      for (int c = 0; c < 4; c++) begin
+        lp_landed[c] = 0;
+        lp_zero[c] = 0;
+        lp_held[c] = 0;
+      end
+    end
+  end
+
+  always @(posedge rst_n) begin
+    rst_rise_ns = $realtime;
+    for (int c = 0; c < 4; c++) lp_request(c, $realtime);
+  end
+
+  always @(negedge presetn) begin
+    preset_ready_seen = 0;
+    for (int c = 0; c < 4; c++) begin
+      lp_value[c] = 2'h3;
+      lp_landed[c] = 0;
+      lp_zero[c] = 0;
+      lp_held[c] = 0;
+    end
+  end
+
+  always @(posedge presetn) begin
+    for (int c = 0; c < 4; c++) lp_request(c, $realtime);
+  end
+
+  // APB transfers
+  always @(posedge pclk) begin
+    if (presetn === 1'b1) begin
+      if (!preset_ready_seen && apb_pready === 1'b1) begin
+        preset_ready_seen = 1;
+        preset_ready_ns = $realtime;
+      end
+      if (apb_psel === 1'b1 && apb_penable !== 1'b1) begin
+        apb_setup_ns = $realtime;
+        apb_setup_cyc = cyc;
+      end
+      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
+        int ch = int'(apb_paddr[3:2]);
+        if (apb_pwrite === 1'b1 && apb_paddr[11:4] == REG_CH_CFG[11:4]) lp_on_write(ch, apb_pwdata[1:0]);
+        if (apb_pwrite === 1'b0 && apb_paddr[11:4] == REG_CH_STATUS[11:4]) lp_on_read(ch, apb_prdata);
+      end
+    end
+  end
+
+  // channel ports: wordlines, verifies, releases and the landing estimate
+  always @(posedge clk) begin
+    for (int c = 0; c < 4; c++) begin
+      cmd_t command;
+      bit   offered;
+      bit   taken;
+      bit   first;
+      int   key;
+      command = ch_cmd[c];
+      offered = ch_cmd_valid[c] === 1'b1 && !$isunknown(command);
+      taken = offered && ch_cmd_ready[c] === 1'b1;
+      first = offered && !lp_waiting[c];
+      if (rst_n !== 1'b1) begin
+        lp_mid[c] = 0;
+        lp_waiting[c] = 0;
+        lp_held[c] = 0;
+        continue;
+      end
+      if (offered || ch_sts_valid[c] === 1'b1) lp_active_cyc[c] = cyc;
+
+      if (first && command.opcode == OP_PROGRAM_SETUP && !lp_mid[c]) begin
+        lp_mid[c] = 1;
+        lp_start_ns[c] = $realtime;
+        if (lp_zero[c] && !lp_value[c][0])
+          lp_fail($sformatf("ch%0d starts %s with CH%0d_CFG %h, after load pending read 0 at cycle %0d",
+                            c, key_name(cmd_key(c, command)), c, lp_value[c], lp_zero_cyc[c]));
+      end
+      if (first && command.opcode == OP_READ_VERIFY && lp_zero[c] && !lp_value[c][1]) begin
+        key = cmd_key(c, command);
+        if (ref_model.wls.exists(key) && ref_model.wls[key].verify_due && ref_model.wls[key].due_cyc >= lp_zero_cyc[c])
+          lp_fail($sformatf("read-verify of %s, due at cycle %0d, with CH%0d_CFG %h loaded by cycle %0d",
+                            key_name(key), ref_model.wls[key].due_cyc, c, lp_value[c], lp_zero_cyc[c]));
+      end
+      if (first && command.opcode == OP_PROGRAM_CONFIRM) begin
+        lp_mid[c] = 0;
+        lp_held[c] = 0;
+      end
+      lp_waiting[c] = offered && !taken;
+
+      if (!lp_landed[c] && presetn === 1'b1 && $realtime >= lp_request_ns[c] + load_bound_ns()) begin
+        if (lp_mid[c] || offered) begin
+          lp_quiet[c] = 0;
+        end else begin
+          if (lp_quiet[c] == 0) lp_quiet_ns[c] = $realtime;
+          lp_quiet[c]++;
+          if (lp_quiet[c] >= LOAD_QUIET_CYCLES) begin
+            lp_landed[c] = 1;
+            lp_landing_ns[c] = lp_quiet_ns[c] + 9 * period_ns;
+          end
+        end
+      end
+    end
+
+    if (rst_n === 1'b1 && desc_valid === 1'b1 && desc_ready === 1'b1) lp_active_cyc[desc_data[43:42]] = cyc;
+
+    if (rst_n === 1'b1 && rel_valid === 1'b1 && rel_ready === 1'b1 && !$isunknown(rel_data)) begin
+      rel_t r;
+      int   ch;
+      int   key;
+      r = rel_data;
+      ch = int'(r.channel);
+      lp_active_cyc[ch] = cyc;
+      if (r.code != REL_REJECT && r.bitpage == 0 && lp_zero[ch] && lp_value[ch][1] && ref_model.held.exists(int'(r.handle))) begin
+        key = ref_model.held[int'(r.handle)].key;
+        if (ref_model.wls.exists(key) && ref_model.wls[key].verify_due && ref_model.wls[key].due_cyc >= lp_zero_cyc[ch]
+            && !ref_model.wls[key].verify_sent)
+          lp_fail($sformatf("%s, due at cycle %0d, released without a read-verify with CH%0d_CFG %h loaded by cycle %0d",
+                            key_name(key), ref_model.wls[key].due_cyc, ch, lp_value[ch], lp_zero_cyc[ch]));
+      end
+    end
+  end
+
   // resets in mid-run
   int rst_pulses = 0;
 
@@ -546,6 +841,7 @@
     knob.dat_pause_cycles = 0;
     knob.reject_hold = 0;
     for (int c = 0; c < 4; c++) knob.cmd_hold[c] = 0;
+    for (int c = 0; c < 4; c++) knob.cmd_limit[c] = 0;
   endfunction
 
   function automatic void random_knobs();
@@ -637,7 +933,7 @@
     wait_until_quiet();
     cycles(1000);
     for (int c = 0; c < 4; c++) begin
-      reg_expect(reg_addr(REG_CH_STATUS, c), 0, $sformatf("CH%0d_STATUS when idle", c));
+      reg_expect(reg_addr(REG_CH_STATUS, c), STATUS_IDLE, $sformatf("CH%0d_STATUS when idle", c));
       if (fic_pages[c] != fic_setups[c]) fail($sformatf("ch%0d streamed %0d pages for %0d program-setups", c, fic_pages[c], fic_setups[c]));
     end
     check_counters();
@@ -744,7 +1040,8 @@
   endtask
 
   // presetn alone: pready low, the first access after it, CFG back to its
-  // reset value while the channel keeps the configuration it loaded
+  // reset value while the channel keeps the configuration it loaded, and
+  // every CHn_STATUS read for the load pending monitor
   task automatic preset_check(int ch);
     preset_pulse(range(3, 9));
     reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after presetn");
@@ -752,7 +1049,6 @@
     for (int c = 0; c < 4; c++) begin
       logic [31:0] value;
       reg_read(reg_addr(REG_CH_STATUS, c), value);
-      if (value[31:27] != 0) fail($sformatf("CH%0d_STATUS %h has reserved bits set", c, value));
     end
   endtask
 
@@ -1219,7 +1515,7 @@
     reg_unmapped(12'h7f0, 1);
     for (int c = 0; c < 4; c++) begin
       reg_expect(reg_addr(REG_CH_CFG, c), 32'h3, "CHn_CFG reset value");
-      reg_expect(reg_addr(REG_CH_STATUS, c), 0, "CHn_STATUS reset value");
+      status_expect(c, 0, "reset value");
       reg_expect(reg_addr(REG_CH_REJECTS, c), 0, "CHn_REJECTS reset value");
       reg_expect(reg_addr(REG_CH_FAILS, c), 0, "CHn_FAILS reset value");
       reg_expect(reg_addr(REG_CH_PROGRAMS, c), 0, "CHn_PROGRAMS reset value");
@@ -1244,7 +1540,7 @@
       reg_write(reg_addr(REG_CH_PROGRAMS, c), 32'hffff_ffff);
     end
     for (int c = 0; c < 4; c++) begin
-      reg_expect(reg_addr(REG_CH_STATUS, c), 0, "CHn_STATUS after a write");
+      status_expect(c, 0, "after a write");
       reg_expect(reg_addr(REG_CH_REJECTS, c), 0, "CHn_REJECTS after a write");
       reg_expect(reg_addr(REG_CH_FAILS, c), 0, "CHn_FAILS after a write");
       reg_expect(reg_addr(REG_CH_PROGRAMS, c), 0, "CHn_PROGRAMS after a write");
@@ -1919,6 +2215,289 @@
     end
   endtask
 
+  // Load pending (CHn_STATUS [27]) against the wordline boundary, with the
+  // other channels streaming.
+  // 1. Write-then-revert on channel 3, in two steps. A: the last
+  //    program-setup of a TLC wordline is held at the FIC while CH3_CFG is
+  //    written 0x0 and then 0x3, so both loads wait for the boundary and a
+  //    flag that compares values would read 0. B: the confirm of the next
+  //    wordline is held, and the first one's program status makes its
+  //    read-verify due behind it. 0x0 and 0x3 are written again, so 0x0
+  //    lands with that read-verify pending. After each read of 0 the
+  //    channel must behave as 0x3: the next wordline starts, and a wordline
+  //    that falls due later is verified.
+  // 2. On every channel in turn, a QLC wordline is held at its third
+  //    program-setup for 20 us, and CHn_CFG 0x0 is written with reads
+  //    right behind it. After the boundary the flag falls, and the complete
+  //    wordline that waits must not start until CHn_CFG is 0x3 again, and
+  //    then it must.
+  // 3. rst_n alone with CHn_STATUS read during the reset, and presetn alone
+  //    with a CHn_STATUS read as the first access.
+  localparam real HOLD_NS = 20000.0;
+
+  int verified_keys [$];
+
+  task automatic status_read(int ch, output logic [31:0] value);
+    reg_read(reg_addr(REG_CH_STATUS, ch), value);
+  endtask
+
+  // CHn_CFG write and a CHn_STATUS read in the next cycle, psel kept high
+  task automatic cfg_write_status(int ch, logic [1:0] value, output logic [31:0] status);
+    int waited = 0;
+    while (presetn !== 1'b1) @(posedge pclk);
+    @(posedge pclk);
+    #1;
+    apb_psel = 1;
+    apb_penable = 0;
+    apb_pwrite = 1;
+    apb_paddr = reg_addr(REG_CH_CFG, ch);
+    apb_pwdata = 32'(value);
+    @(posedge pclk);
+    #1;
+    apb_penable = 1;
+    do begin
+      @(posedge pclk);
+      waited++;
+    end while (apb_pready !== 1'b1 && waited < 1000);
+    #1;
+    apb_penable = 0;
+    apb_pwrite = 0;
+    apb_paddr = reg_addr(REG_CH_STATUS, ch);
+    apb_pwdata = 0;
+    @(posedge pclk);
+    #1;
+    apb_penable = 1;
+    do begin
+      @(posedge pclk);
+      waited++;
+    end while (apb_pready !== 1'b1 && waited < 1000);
+    if (waited >= 1000) fail($sformatf("CH%0d_CFG write and CH%0d_STATUS read never completed", ch, ch));
+    status = apb_prdata;
+    #1;
+    apb_psel = 0;
+    apb_penable = 0;
+  endtask
+
+  // told once for each case on a channel
+  bit pending_missed [4];
+
+  task automatic expect_pending(int ch, logic [31:0] status, string what);
+    if (status[27] !== 1'b1 && !pending_missed[ch]) begin
+      fail($sformatf("load_pending: CH%0d_STATUS %h %s, expected load pending 1", ch, status, what));
+      pending_missed[ch] = 1;
+    end
+  endtask
+
+  // polls CHn_STATUS until load pending reads 0, and gives that read's cycle
+  task automatic wait_loaded(int ch, string what, output longint at);
+    logic [31:0] status;
+    int          polls = 0;
+    do begin
+      at = cyc;
+      status_read(ch, status);
+      polls++;
+    end while (status[27] !== 1'b0 && polls < 200);
+    if (status[27] !== 1'b0) fail($sformatf("load_pending: CH%0d_STATUS %h %s, still load pending after %0d reads", ch, status, what, polls));
+  endtask
+
+  function automatic void start_lanes(int skip);
+    for (int c = 0; c < 4; c++) begin
+      if (c == skip) continue;
+      fork
+        automatic int ch = c;
+        lane(ch, 1, 1, 0, 15, 2, 20);
+      join_none
+    end
+  endfunction
+
+  task automatic case_start(int ch);
+    pending_missed[ch] = 0;
+    while (lanes_running > 0) @(posedge clk);
+    wait_channel_quiet(ch);
+    start_lanes(ch);
+  endtask
+
+  task automatic revert_case(int ch);
+    int          dp_first = 1;
+    int          dp_second = 6;
+    int          block = 3900;
+    int          first_key = wl_key(ch, dp_first >> 1, dp_first % 2, block, 0);
+    int          second_key = wl_key(ch, dp_second >> 1, dp_second % 2, block + 1, 0);
+    int          started;
+    int          confirms;
+    longint      zero_cyc;
+    logic [31:0] status;
+    cmd_t        command;
+
+    case_start(ch);
+
+    // A: 0x0 and 0x3 while the first wordline's last program-setup is held
+    knob.cmd_takes[ch] = 2;
+    knob.cmd_limit[ch] = 1;
+    push_wl(ch, dp_first, block, 0, 0, 1, 1);
+    while (!(ref_model.wls.exists(first_key) && ref_model.wls[first_key].setups == 2 && fic_setup_waiting[ch])) @(posedge clk);
+    $display("load_pending: cycle %0d ch%0d holds bit-page 2 of %s", cyc, ch, key_name(first_key));
+    cfg_open(ch, 2'h3);
+    cfg_write_status(ch, 2'h0, status);
+    expect_pending(ch, status, "in the cycle after CHn_CFG 0x0");
+    status_read(ch, status);
+    expect_pending(ch, status, "just after CHn_CFG 0x0 with the program-setup held");
+    cfg_write_status(ch, 2'h3, status);
+    expect_pending(ch, status, "in the cycle after CHn_CFG 0x3");
+    repeat (4) begin
+      cycles(800);
+      status_read(ch, status);
+      expect_pending(ch, status, "after 0x0 and 0x3 with the program-setup held");
+    end
+    confirms = ref_model.program_events[ch].size();
+    knob.cmd_takes[ch] = 5;
+    while (ref_model.program_events[ch].size() == confirms) @(posedge clk);
+    wait_loaded(ch, "after 0x0 and 0x3 and the boundary", zero_cyc);
+    ref_model.close_config(ch, 2'h3);
+    cfg_closed[ch] = cyc;
+    $display("load_pending: cycle %0d CH%0d_STATUS reads load pending 0 after the boundary", zero_cyc, ch);
+
+    // B: the second wordline starts and its confirm is held, so the first
+    // one's read-verify cannot be sent once it falls due; 0x0 and 0x3 then
+    started = ref_model.start_order[ch].size();
+    push_wl(ch, dp_second, block + 1, 0, 0, 1, 1);
+    expect_start(ch, started, 4000, "a complete wordline after CHn_CFG 0x0 and 0x3");
+    do begin
+      @(posedge clk);
+      command = ch_cmd[ch];
+    end while (!(knob.cmd_takes[ch] == 0 && ch_cmd_valid[ch] === 1'b1 && command.opcode == OP_PROGRAM_CONFIRM
+                 && cmd_key(ch, command) == second_key));
+    while (!ref_model.wls[first_key].verify_due) @(posedge clk);
+    cycles(20);
+    if (ref_model.wls[first_key].verify_sent) fail($sformatf("load_pending: read-verify of %s passed the held confirm", key_name(first_key)));
+    $display("load_pending: cycle %0d %s due since cycle %0d, its read-verify waiting behind the confirm of %s", cyc,
+             key_name(first_key), ref_model.wls[first_key].due_cyc, key_name(second_key));
+    cfg_open(ch, 2'h3);
+    cfg_write_status(ch, 2'h0, status);
+    expect_pending(ch, status, "in the cycle after CHn_CFG 0x0");
+    cfg_write_status(ch, 2'h3, status);
+    expect_pending(ch, status, "in the cycle after CHn_CFG 0x3");
+    wait_loaded(ch, "after 0x0 and 0x3 with the confirm held", zero_cyc);
+    ref_model.close_config(ch, 2'h3);
+    cfg_closed[ch] = cyc;
+    knob.cmd_limit[ch] = 0;
+    while (ref_model.wls[first_key].state != WL_DONE) @(posedge clk);
+    $display("load_pending: cycle %0d CH%0d_STATUS reads load pending 0; %s was released %s", zero_cyc, ch, key_name(first_key),
+             ref_model.wls[first_key].verify_sent ? "after its read-verify" : "without a read-verify, under 0x0");
+    verified_keys.push_back(second_key);
+  endtask
+
+  task automatic hold_case(int ch);
+    int          dp_hold = 2 * ch;
+    int          dp_next = 2 * ch + 9;
+    int          block = 4000 + 10 * ch;
+    int          key = wl_key(ch, dp_hold >> 1, dp_hold % 2, block, 0);
+    int          started;
+    int          confirms;
+    longint      confirm_cyc;
+    longint      zero_cyc;
+    real         hold_from;
+    logic [31:0] status;
+
+    case_start(ch);
+
+    // QLC wordline held at its third program-setup
+    knob.cmd_takes[ch] = 2;
+    knob.cmd_limit[ch] = 1;
+    push_wl(ch, dp_hold, block, 0, 1, 1, 1);
+    while (!(ref_model.wls.exists(key) && ref_model.wls[key].setups == 2 && fic_setup_waiting[ch])) @(posedge clk);
+    hold_from = $realtime;
+    started = ref_model.start_order[ch].size();
+    confirms = ref_model.program_events[ch].size();
+    $display("load_pending: cycle %0d ch%0d holds bit-page 2 of %s", cyc, ch, key_name(key));
+
+    // Three more reads follow within 10 pclk cycles of the write, where the
+    // copy of a snapshot taken before the load's capture would land.
+    cfg_open(ch, 2'h0);
+    cfg_write_status(ch, 2'h0, status);
+    expect_pending(ch, status, "in the cycle after CHn_CFG 0x0");
+    repeat (3) begin
+      status_read(ch, status);
+      expect_pending(ch, status, "just after CHn_CFG 0x0 with the program-setup held");
+    end
+
+    // a complete TLC wordline waits on another die-plane
+    push_wl(ch, dp_next, block + 1, 0, 0, 1, 1);
+    while ($realtime - hold_from < HOLD_NS) begin
+      cycles(800);
+      status_read(ch, status);
+      expect_pending(ch, status, "while the FIC holds the program-setup");
+    end
+    if (ref_model.program_events[ch].size() != confirms) fail($sformatf("load_pending: ch%0d confirmed during the hold", ch));
+
+    knob.cmd_limit[ch] = 0;
+    while (ref_model.program_events[ch].size() == confirms) @(posedge clk);
+    confirm_cyc = cyc;
+    wait_loaded(ch, "after the held wordline's confirm", zero_cyc);
+    ref_model.close_config(ch, 2'h0);
+    cfg_closed[ch] = cyc;
+    $display("load_pending: ch%0d confirmed at cycle %0d after %0.1f us held; CH%0d_STATUS reads load pending 0 from the read at cycle %0d",
+             ch, confirm_cyc, ($realtime - hold_from) / 1000.0, ch, zero_cyc);
+
+    // 0x0 runs: the waiting wordline stays, and the flag stays 0
+    repeat (8) begin
+      cycles(500);
+      status_read(ch, status);
+      if (status[27] !== 1'b0) fail($sformatf("load_pending: CH%0d_STATUS %h reads load pending 1 again with CH%0d_CFG 0x0 loaded", ch, status, ch));
+    end
+    if (ref_model.start_order[ch].size() != started)
+      fail($sformatf("load_pending: ch%0d started a wordline after CH%0d_STATUS read load pending 0 with CH%0d_CFG 0x0", ch, ch, ch));
+
+    cfg_open(ch, 2'h3);
+    cfg_write_status(ch, 2'h3, status);
+    expect_pending(ch, status, "in the cycle after CHn_CFG 0x3");
+    wait_loaded(ch, "after CHn_CFG 0x3", zero_cyc);
+    ref_model.close_config(ch, 2'h3);
+    cfg_closed[ch] = cyc;
+    expect_start(ch, started, 4000, "CHn_CFG 0x3 after the hold");
+  endtask
+
+  task automatic reset_case();
+    logic [31:0] status;
+    longint      zero_cyc;
+    int          skipped = lp_skipped;
+    int          ones = lp_ones;
+
+    wait_until_quiet();
+    $display("load_pending: cycle %0d rst_n alone, CHn_STATUS read during the reset", cyc);
+    rst_assert();
+    lane_q[0].push_back(make_desc(0, 2, 3990, 0, 3, 0, 1));
+    push_lanes();
+    for (int i = 0; i < 12; i++) status_read(i % 4, status);
+    rst_release();
+    for (int c = 0; c < 4; c++) wait_loaded(c, "after rst_n alone", zero_cyc);
+    if (lp_skipped == skipped || lp_ones == ones)
+      fail($sformatf("load_pending: the reads during rst_n gave %0d skipped and %0d judged 1", lp_skipped - skipped, lp_ones - ones));
+
+    $display("load_pending: cycle %0d presetn alone, CH1_STATUS the first access", cyc);
+    preset_pulse(4);
+    status_read(1, status);
+    expect_pending(1, status, "as the first access after presetn");
+    for (int c = 0; c < 4; c++) wait_loaded(c, "after presetn alone", zero_cyc);
+  endtask
+
+  task automatic test_load_pending();
+    max_cycles = 160000;
+    knob.prog_min = 300;
+    knob.prog_max = 600;
+    revert_case(3);
+    for (int c = 0; c < 4; c++) hold_case(c);
+    wait_until_quiet();
+    foreach (verified_keys[i]) begin
+      int key = verified_keys[i];
+      if (!ref_model.wls.exists(key) || ref_model.wls[key].state != WL_DONE || !ref_model.wls[key].verify_sent)
+        fail($sformatf("load_pending: %s was not released after a read-verify", key_name(key)));
+    end
+    reset_case();
+    if (lp_ones == 0 || lp_deadlines == 0 || lp_zero_reads == 0)
+      fail($sformatf("load_pending: the monitor judged %0d reads of 1, %0d deadlines and %0d reads of 0", lp_ones, lp_deadlines, lp_zero_reads));
+  endtask
+
   initial begin : main
     int seed;
     seed = 1;
@@ -1943,6 +2522,7 @@
       "config_resets": test_config_resets();
       "config_window": test_config_window();
       "planes": test_planes();
+      "load_pending": test_load_pending();
       default: begin
         fail($sformatf("unknown test %s", test));
         report();
