diff --git a/rtl/top/moshi_osp.sv b/rtl/top/moshi_osp.sv
index d1e8de3..7dc0c89 100644
--- a/rtl/top/moshi_osp.sv
+++ b/rtl/top/moshi_osp.sv
@@ -151,6 +151,7 @@ module moshi_osp
   logic [3:0][1:0]  cfg_request_data;
   logic [3:0]       cfg_request_mask;
   logic             cfg_acknowledge;
+  logic             cfg_reload;
   logic             snapshot_request;
   logic             snapshot_acknowledge;
   logic [3:0][26:0] snapshot_status;
@@ -323,6 +324,7 @@ module moshi_osp
     .cfg_request_data     (cfg_request_data),
     .cfg_request_mask     (cfg_request_mask),
     .cfg_acknowledge      (cfg_acknowledge),
+    .cfg_reload           (cfg_reload),
     .snapshot_request     (snapshot_request),
     .snapshot_acknowledge (snapshot_acknowledge),
     .snapshot_status      (snapshot_status),
@@ -338,6 +340,7 @@ module moshi_osp
     .request_data (cfg_request_data),
     .request_mask (cfg_request_mask),
     .acknowledge  (cfg_acknowledge),
+    .reload       (cfg_reload),
     .cfg_valid    (cfg_valid),
     .cfg_data     (cfg_data),
     .cfg_ack      (cfg_ack)
diff --git a/rtl/top/osp_apb.sv b/rtl/top/osp_apb.sv
index 8379069..557f8c5 100644
--- a/rtl/top/osp_apb.sv
+++ b/rtl/top/osp_apb.sv
@@ -1,7 +1,9 @@
 // APB3 slave and its registers on pclk. CHn_CFG writes are sent to the clk side by one
 // four-phase request, whose data is loaded a cycle before the request rises and held until
-// the acknowledge has dropped again. The status and counters come back by a continuous
-// snapshot handshake, and read as zero until the first snapshot after a reset.
+// the acknowledge has dropped again. A presetn sends the reset value of every channel, and a
+// reload request from the clk side sends every channel's value again. The status and counters
+// come back by a continuous snapshot handshake, and read as zero until the first snapshot after
+// a reset.
 module osp_apb
   import osp_pkg::*;
 (
@@ -23,6 +25,7 @@ module osp_apb
   output logic [3:0][1:0]  cfg_request_data,
   output logic [3:0]       cfg_request_mask,
   input  logic             cfg_acknowledge,
+  input  logic             cfg_reload,
 
   // status snapshot from the clk side
   output logic             snapshot_request,
@@ -48,6 +51,8 @@ module osp_apb
   logic             cfg_loaded;
   logic             cfg_request_q;
   logic             cfg_start;
+  logic             cfg_reload_sync;
+  logic             cfg_reload_take;
 
   logic             snapshot_acknowledge_sync;
   logic             snapshot_request_q;
@@ -124,16 +129,30 @@ module osp_apb
     .sync_out (cfg_acknowledge_sync)
   );
 
+  osp_sync2 u_cfg_reload_sync (
+    .clk      (pclk),
+    .reset    (reset),
+    .async_in (cfg_reload),
+    .sync_out (cfg_reload_sync)
+  );
+
   assign cfg_start = !cfg_request_q && !cfg_loaded && !cfg_acknowledge_sync
                   && config_pending != 4'd0;
 
+  // A reload marks every channel only between requests, and not when all are
+  // marked already. Its request is still seen high while the request that
+  // answers it starts, which must not mark the channels once more.
+  assign cfg_reload_take = cfg_reload_sync && !cfg_request_q && !cfg_loaded
+                        && !cfg_acknowledge_sync && config_pending != 4'hf;
+
   always_ff @(posedge pclk) begin
     if (reset) begin
-      config_pending <= '0;
+      config_pending <= 4'hf;
       cfg_loaded <= 1'b0;
       cfg_request_q <= 1'b0;
     end else begin
-      config_pending <= (cfg_start ? 4'd0 : config_pending) | config_written;
+      config_pending <= (cfg_start ? 4'd0 : config_pending) | config_written
+                     | {4{cfg_reload_take}};
       cfg_loaded <= cfg_start;
       if (cfg_loaded) begin
         cfg_request_q <= 1'b1;
diff --git a/rtl/top/osp_config.sv b/rtl/top/osp_config.sv
index 5b4df20..c2720d3 100644
--- a/rtl/top/osp_config.sv
+++ b/rtl/top/osp_config.sv
@@ -13,6 +13,7 @@ module osp_config
   input  logic [3:0][1:0] request_data,
   input  logic [3:0]      request_mask,
   output logic            acknowledge,
+  output logic            reload,
 
   // partitions
   output logic [3:0]      cfg_valid,
@@ -24,6 +25,7 @@ module osp_config
   logic            acknowledge_q;
   logic            capture;
   logic            armed;
+  logic            reload_q;
   logic [3:0]      newest_pending;
   logic [3:0][1:0] newest;
   logic [3:0]      offer_valid;
@@ -55,6 +57,17 @@ module osp_config
 
   assign acknowledge = acknowledge_q;
 
+  // reload request after rst_n
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      reload_q <= 1'b1;
+    end else if (capture && request_mask == 4'hf) begin
+      reload_q <= 1'b0;
+    end
+  end
+
+  assign reload = reload_q;
+
   // per-channel offer to the partition
   for (genvar n = 0; n < 4; n++) begin : g_channel
     logic start;
diff --git a/tb/osp_ref_pkg.sv b/tb/osp_ref_pkg.sv
index edc9133..a1c7d51 100644
--- a/tb/osp_ref_pkg.sv
+++ b/tb/osp_ref_pkg.sv
@@ -212,6 +212,7 @@ package osp_ref_pkg;
     bit        verify_due;
     bit        verify_sent;
     bit        verify_fail;
+    bit        verify_free;
     bit        eligible;
     bit        timed;
     longint    prog_cyc;
@@ -237,6 +238,7 @@ package osp_ref_pkg;
       verify_due = 0;
       verify_sent = 0;
       verify_fail = 0;
+      verify_free = 0;
       eligible = 0;
       timed = 0;
       prog_cyc = 0;
@@ -276,6 +278,7 @@ package osp_ref_pkg;
     int        hold_until [4];
     bit        enable [4];
     bit        verify_en [4];
+    bit        config_open [4];
     wl_rec     releasing;
     int        outstanding;
     int        eligible_pending;
@@ -325,6 +328,7 @@ package osp_ref_pkg;
         hold_until[c] = 0;
         enable[c] = 1;
         verify_en[c] = 1;
+        config_open[c] = 0;
         open_blocks[c] = 0;
         partial[c] = 0;
         live[c] = 0;
@@ -552,7 +556,7 @@ package osp_ref_pkg;
         return;
       end
       w = wls[key];
-      if (!verify_en[ch]) fail($sformatf("read-verify of %s with verify disabled", key_name(key)));
+      if (!verify_en[ch] && !w.verify_free) fail($sformatf("read-verify of %s with verify disabled", key_name(key)));
       if (!w.verify_due || w.due_cyc >= offer)
         fail($sformatf("read-verify of %s before %s", key_name(key), w.last ? "its program status" : "the next wordline programmed"));
       if (w.verify_sent) fail($sformatf("second read-verify of %s", key_name(key)));
@@ -562,6 +566,10 @@ package osp_ref_pkg;
     function void on_verify_cmd(int ch, int key);
       last_progress = cyc;
       if (!wls.exists(key)) return;
+      if (wls[key].verify_free && wls[key].eligible) begin
+        wls[key].eligible = 0;
+        eligible_pending--;
+      end
       wls[key].verify_sent = 1;
       wls[key].state = WL_VERIFYING;
     endfunction
@@ -582,7 +590,26 @@ package osp_ref_pkg;
     function void make_due(wl_rec w);
       w.verify_due = 1;
       w.due_cyc = cyc;
-      if (!verify_en[w.ch]) make_eligible(w, 0);
+      if (config_open[w.ch]) w.verify_free = 1;
+      else if (!verify_en[w.ch]) make_eligible(w, 0);
+    endfunction
+
+    // While a configuration load may be in flight, a wordline that is due
+    // and not yet verified may be verified or released without one. The
+    // bench opens the window before the write or reset and closes it once
+    // the load has surely completed.
+    function void open_config(int ch);
+      config_open[ch] = 1;
+      foreach (live_keys[ch][k]) begin
+        wl_rec w = wls[k];
+        if (w.verify_due && !w.verify_sent && w.released == 0) w.verify_free = 1;
+      end
+    endfunction
+
+    function void close_config(int ch, logic [1:0] value);
+      config_open[ch] = 0;
+      enable[ch] = value[0];
+      verify_en[ch] = value[1];
     endfunction
 
     // status word as the block samples it at chN_sts
@@ -659,6 +686,10 @@ package osp_ref_pkg;
       end
       w = wls[h.key];
       if (releasing == null) begin
+        if (w.verify_free && !w.eligible && w.verify_due && !w.verify_sent && w.due_cyc < offer) begin
+          make_eligible(w, 0);
+          w.eligible_cyc = w.due_cyc;
+        end
         if (!w.eligible || w.eligible_cyc >= offer)
           fail($sformatf("release of %s before %s", key_name(w.key), verify_en[ch] ? "its verify status" : "it could have been verified"));
         if (w.timed) begin
@@ -717,7 +748,7 @@ package osp_ref_pkg;
         wl_rec w = wls[k];
         if (w.dp != dp) continue;
         if (w.state == WL_OPEN || w.state == WL_COMPLETE) return 0;
-        if (w.verify_due && !w.verify_sent && verify_en[ch]) return 0;
+        if (w.verify_due && !w.verify_sent && (verify_en[ch] || w.verify_free)) return 0;
       end
       return 1;
     endfunction
diff --git a/tb/osp_tb.sv b/tb/osp_tb.sv
index 7d89075..97a890c 100644
--- a/tb/osp_tb.sv
+++ b/tb/osp_tb.sv
@@ -711,16 +711,20 @@ module osp_tb;
     push_wl(3, 10, 40, 0, 0, 1);
     push_wl(3, 10, 41, 0, 0, 1);
 
-    // DR-5: presetn alone while channel 2 programs; it keeps verify disabled
-    // until CH2_CFG is written again
+    // DR-5: presetn alone while channel 2 programs. Its page goes on, and it
+    // loads 0x3 at its wordline boundary, so that wordline is verified; the
+    // next CHn_CFG write turns verify off again
     while (ref_model.program_events[2].size() < 1) @(posedge clk);
     cycles(2000);
+    cfg_open(2, 2'h3);
     preset_check(2);
+    cfg_bound();
+    cfg_close_all(4'b0100);
     wait_channel_quiet(2);
     send_strays(2, 9);
-    reg_write(reg_addr(REG_CH_CFG, 2), 32'h3);
-    cycles(300);
-    ref_model.verify_en[2] = 1;
+    cfg_write(2, 2'h1);
+    cfg_bound();
+    cfg_close_all(4'b0100);
     push_wl(2, 9, 31, 0, 0, 1);
   endtask
 
@@ -752,6 +756,92 @@ module osp_tb;
     end
   endtask
 
+  // CHn_CFG loads. Each channel's window in the reference model stays open
+  // from the write or reset until the load has surely completed, and either
+  // value is accepted meanwhile.
+  logic [1:0] cfg_value [4] = '{2'h3, 2'h3, 2'h3, 2'h3};
+  longint     cfg_closed [4] = '{0, 0, 0, 0};
+  int         cfg_closing = 0;
+
+  function automatic void cfg_open(int ch, logic [1:0] value);
+    ref_model.open_config(ch);
+    if (value[0]) ref_model.enable[ch] = 1;
+    cfg_value[ch] = value;
+  endfunction
+
+  task automatic cfg_write(int ch, logic [1:0] value);
+    cfg_open(ch, value);
+    reg_write(reg_addr(REG_CH_CFG, ch), 32'(value));
+  endtask
+
+  // the interface's bound for a load, from a transfer or the end of a reset
+  task automatic cfg_bound();
+    repeat (24) @(posedge pclk);
+    repeat (16) @(posedge clk);
+  endtask
+
+  function automatic bit wordline_waiting(int ch);
+    foreach (ref_model.live_keys[ch][k])
+      if (ref_model.wls[k].state inside {WL_COMPLETE, WL_SETUP}) return 1;
+    return 0;
+  endfunction
+
+  // Called after the bound. The channel is between wordlines at once when no
+  // wordline of it is complete or under way, and otherwise right after its
+  // next program-confirm, since a complete wordline may already be in its
+  // setups with none of them offered yet.
+  task automatic cfg_close(int ch, int limit);
+    int     confirms = ref_model.program_events[ch].size();
+    longint start = cyc;
+    while (wordline_waiting(ch) && ref_model.program_events[ch].size() == confirms && cyc - start < limit) @(posedge clk);
+    if (cyc - start >= limit)
+      fail($sformatf("CH%0d_CFG %h: channel %0d confirmed no wordline in %0d cycles after the load's bound, with a complete wordline waiting",
+                     ch, cfg_value[ch], ch, limit));
+    ref_model.close_config(ch, cfg_value[ch]);
+    cfg_closed[ch] = cyc;
+  endtask
+
+  task automatic cfg_close_all(logic [3:0] mask);
+    for (int c = 0; c < 4; c++) begin
+      if (!mask[c]) continue;
+      cfg_closing++;
+      fork
+        automatic int ch = c;
+        begin
+          cfg_close(ch, 40000);
+          cfg_closing--;
+        end
+      join_none
+    end
+    while (cfg_closing > 0) @(posedge clk);
+  endtask
+
+  // waits for the channel to start a wordline beyond its first started ones
+  task automatic expect_start(int ch, int started, int limit, string what);
+    longint start = cyc;
+    while (ref_model.start_order[ch].size() == started && cyc - start < limit) @(posedge clk);
+    if (ref_model.start_order[ch].size() == started)
+      fail($sformatf("%s: channel %0d started no wordline in %0d cycles after the load's bound", what, ch, limit));
+  endtask
+
+  // every channel has had a wordline fall due since its last load, so that
+  // the reference model has held it to the value loaded
+  function automatic void expect_due_after_load(string what);
+    for (int c = 0; c < 4; c++) begin
+      int n = 0;
+      foreach (ref_model.wls[k])
+        if (ref_model.wls[k].ch == c && ref_model.wls[k].verify_due && !ref_model.wls[k].verify_free
+            && ref_model.wls[k].due_cyc > cfg_closed[c]) n++;
+      $display("%s: channel %0d ran %0d wordlines due under CH%0d_CFG %h", test, c, n, c, cfg_value[c]);
+      if (n == 0) fail($sformatf("%s: no wordline of channel %0d fell due after its load of %h", what, c, cfg_value[c]));
+    end
+  endfunction
+
+  task automatic expect_cfg(string what);
+    for (int c = 0; c < 4; c++)
+      reg_expect(reg_addr(REG_CH_CFG, c), 32'(cfg_value[c]), $sformatf("CH%0d_CFG %s", c, what));
+  endtask
+
   // a descriptor that the open wordline of d rejects: a bit-page that it
   // holds, the other cell mode, or bit-page 3 in TLC
   function automatic desc_t clash_desc(desc_t d, int kind);
@@ -803,6 +893,44 @@ module osp_tb;
     if (!ok) fail($sformatf("CH%0d_STATUS %h %s, expected %0d entries in use", ch, value, what, ref_model.retained(ch)));
   endtask
 
+  // Reads CHn_STATUS of the masked channels at random intervals. Each one
+  // must be disabled, with its loads completed and no write or reset to
+  // come, so that nothing may offer its deferred descriptors again. A load
+  // that is not due would show up as fewer deferred than queued.
+  task automatic expect_deferred_kept(logic [3:0] mask, int reads, string what);
+    logic [31:0] first [4];
+    logic [31:0] wrong [4];
+    int          wrong_at [4];
+    int          wrong_reads [4] = '{0, 0, 0, 0};
+    logic [31:0] value;
+
+    for (int r = 0; r < reads; r++) begin
+      cycles(range(200, 800));
+      for (int c = 0; c < 4; c++) begin
+        if (!mask[c]) continue;
+        reg_read(reg_addr(REG_CH_STATUS, c), value);
+        if (r == 0) first[c] = value;
+        if (value[13:7] != value[6:0] || value[6:0] != first[c][6:0]) begin
+          if (wrong_reads[c] == 0) begin
+            wrong[c] = value;
+            wrong_at[c] = r + 1;
+          end
+          wrong_reads[c]++;
+        end
+      end
+    end
+
+    for (int c = 0; c < 4; c++) begin
+      if (!mask[c]) continue;
+      if (wrong_reads[c] > 0)
+        fail($sformatf("CH%0d_STATUS %s: %0d of %0d reads with fewer deferred than queued or another queue count, first %h at read %0d: %0d queued, %0d deferred",
+                       c, what, wrong_reads[c], reads, wrong[c], wrong_at[c], wrong[c][6:0], wrong[c][13:7]));
+      else
+        $display("%s: cycle %0d CH%0d_STATUS read %0d times %s, %0d queued, all deferred",
+                 test, cyc, c, reads, what, first[c][6:0]);
+    end
+  endtask
+
   task automatic wait_all_rejects(int limit, string what);
     longint start = cyc;
     bit     pending = 1;
@@ -929,12 +1057,13 @@ module osp_tb;
   // DR-1 on every channel. Start 0 is a single-wordline block, and 32 new
   // blocks follow, two on each die-plane, of which 31 start and wait for a
   // successor while the last is held back. Verify is disabled on all but
-  // channel 2 and rel_ready is low. The FICs send statuses that the block
-  // must ignore, and others of the wrong kind during every operation, and
-  // program statuses of the even-numbered starts fail, so a failure must
-  // stay with its own entry. The chain of the 14th start then closes, and
-  // every other chain gets its successor, which must be taken at once
-  // because its predecessor is held for retention.
+  // channel 2 until presetn loads 0x3 into every channel, and rel_ready is
+  // low. The FICs send statuses that the block must ignore, and others of
+  // the wrong kind during every operation, and program statuses of the
+  // even-numbered starts fail, so a failure must stay with its own entry.
+  // The chain of the 14th start then closes, and every other chain gets its
+  // successor, which must be taken at once because its predecessor is held
+  // for retention.
   task automatic chain_phase();
     bit done;
     int held_back [4];
@@ -947,7 +1076,10 @@ module osp_tb;
     cycles(1000);
     for (int c = 0; c < 4; c++) if (c != 2) ref_model.verify_en[c] = 0;
     cycles(60000);
+    for (int c = 0; c < 4; c++) if (c != 2) cfg_open(c, 2'h3);
     preset_check(3);
+    cfg_bound();
+    cfg_close_all(4'b1011);
 
     // 31 chains wait on every channel and one block is held back
     do begin
@@ -1449,6 +1581,178 @@ module osp_tb;
     rst_release();
   endtask
 
+  // three bit-pages of a QLC wordline, which stays open in the reference model
+  function automatic void push_short(int ch, int dp, int block);
+    for (int bp = 0; bp < 3; bp++) lane_q[ch].push_back(make_desc(ch, dp, block, 0, bp, 1, 1));
+    push_lanes();
+  endfunction
+
+  // CHn_CFG against each reset, on every channel in mid-traffic. After the
+  // load's bound and the channel's next wordline boundary, the reference
+  // model holds every channel to the value that CHn_CFG reads.
+  // 1. Verify off everywhere, then rst_n alone. CH1 is written 0x2 just
+  //    before rst_n falls and CH2 0x0 as it falls. Afterwards channels 0 and
+  //    3 take descriptors in the first cycle and release without a verify,
+  //    and channels 1 and 2 keep theirs deferred until they are written
+  //    again.
+  // 2. Channel 2 disabled with descriptors queued and the others in
+  //    mid-traffic, then presetn alone, with CH0 written 0x0 just before it
+  //    falls and CH1 written 0x1 as the first access after it. Channels 0,
+  //    2 and 3 run with 0x3 again, so channel 2 takes its deferred
+  //    descriptors and verifies.
+  // 3. Channel 2 disabled again, with new descriptors that it must keep
+  //    deferred, then rst_n alone with no write near it. Once the loads
+  //    after the reset have completed, channel 2 must keep its next
+  //    descriptors deferred too, because no further load may offer them
+  //    again. The next phase's reset drops them.
+  // 4. rst_n and presetn together after other values were loaded.
+  task automatic test_config_resets();
+    int started;
+    max_cycles = 400000;
+    knob.prog_min = 300;
+    knob.prog_max = 700;
+
+    // 1
+    for (int c = 0; c < 4; c++) cfg_write(c, 2'h1);
+    cfg_bound();
+    cfg_close_all(4'hf);
+    for (int c = 0; c < 4; c++) begin
+      fork
+        automatic int ch = c;
+        lane(ch, 2, 2, 0, 15, 3, 0);
+      join_none
+    end
+    cycles(16000);
+    stop_lanes();
+
+    cfg_write(1, 2'h2);
+    fork
+      cfg_write(2, 2'h0);
+      begin
+        wait (apb_penable === 1'b1);
+        $display("config_resets: cycle %0d rst_n alone, CH1_CFG written just before and CH2_CFG as it falls", cyc);
+        rst_assert();
+      end
+    join
+    cycles(20);
+    push_wl(0, 2, 2000, 0, 0, 0, 1);
+    push_wl(0, 2, 2000, 1, 0, 1, 1);
+    push_wl(3, 5, 2003, 0, 1, 0, 1);
+    push_wl(3, 5, 2003, 1, 1, 1, 1);
+    rst_release();
+    for (int c = 0; c < 4; c++) cfg_open(c, cfg_value[c]);
+    fork
+      expect_cfg("after rst_n alone");
+      begin
+        cfg_bound();
+        cfg_close_all(4'hf);
+      end
+    join
+
+    push_wl(1, 7, 2001, 0, 1, 1, 1);
+    push_wl(2, 9, 2002, 0, 0, 1, 1);
+    expect_status(1, 4, 4, 0, 0, 0, "with CH1_CFG 0x2 after rst_n");
+    expect_status(2, 3, 3, 0, 0, 0, "with CH2_CFG 0x0 after rst_n");
+    expect_deferred_kept(4'b0110, 12, "after rst_n alone");
+    cfg_write(1, 2'h1);
+    cfg_write(2, 2'h3);
+    cfg_bound();
+    cfg_close_all(4'b0110);
+    wait_until_quiet();
+
+    expect_due_after_load("rst_n alone");
+
+    // 2
+    for (int c = 0; c < 4; c++) cfg_write(c, c == 1 ? 2'h3 : 2'h1);
+    cfg_bound();
+    cfg_close_all(4'hf);
+    for (int c = 0; c < 4; c++) begin
+      fork
+        automatic int ch = c;
+        if (ch == 2) lane(ch, 1, 1, 0, 11, 2, 0);
+        else lane(ch, 3, 2, 0, 15, 2, 0);
+      join_none
+    end
+    cycles(2000);
+    wait_channel_quiet(2);
+    cfg_write(2, 2'h0);
+    cfg_bound();
+    cfg_close_all(4'b0100);
+    push_wl(2, 12, 2004, 0, 1, 1, 1);
+    push_wl(2, 13, 2005, 0, 0, 1, 1);
+    expect_status(2, 7, 7, 0, 0, 0, "with CH2_CFG 0x0");
+    started = ref_model.start_order[2].size();
+
+    cfg_write(0, 2'h0);
+    for (int c = 0; c < 4; c++) cfg_open(c, 2'h3);
+    $display("config_resets: cycle %0d presetn alone, CH0_CFG written just before it falls", cyc);
+    preset_pulse(range(3, 9));
+    cfg_write(1, 2'h1);
+    fork
+      expect_cfg("after presetn alone");
+      begin
+        cfg_bound();
+        fork
+          expect_start(2, started, PAGE_WORDS + 2000, "CH2_CFG 0x3 after presetn");
+          cfg_close_all(4'hf);
+        join
+      end
+    join
+    while (lanes_running > 0) @(posedge clk);
+    wait_until_quiet();
+    expect_due_after_load("presetn alone");
+
+    // 3
+    cfg_write(2, 2'h0);
+    cfg_bound();
+    cfg_close_all(4'b0100);
+    push_short(2, 14, 2006);
+    expect_status(2, 3, 3, 0, 0, 0, "with CH2_CFG 0x0 after presetn");
+    expect_deferred_kept(4'b0100, 12, "after presetn and a write");
+
+    $display("config_resets: cycle %0d rst_n alone, CH2_CFG 0x0 loaded long before", cyc);
+    rst_assert();
+    cycles(20);
+    // a lone TLC bit-page 3 for the first cycle, rejected at once
+    lane_q[0].push_back(make_desc(0, 2, 2007, 0, 3, 0, 1));
+    push_lanes();
+    rst_release();
+    for (int c = 0; c < 4; c++) cfg_open(c, cfg_value[c]);
+    fork
+      expect_cfg("after rst_n alone");
+      begin
+        cfg_bound();
+        cfg_close_all(4'hf);
+      end
+    join
+    // channel 2 runs with 0x3 until its load, so its descriptors wait
+    push_short(2, 15, 2008);
+    expect_status(2, 3, 3, 0, 0, 0, "with CH2_CFG 0x0 after rst_n");
+    expect_deferred_kept(4'b0100, 24, "after the second rst_n alone");
+
+    // 4
+    for (int c = 0; c < 4; c++) cfg_write(c, 2'(c));
+    cfg_bound();
+    cfg_close_all(4'hf);
+    $display("config_resets: cycle %0d rst_n and presetn together", cyc);
+    fork
+      rst_assert();
+      preset_pulse(6);
+    join
+    for (int c = 0; c < 4; c++) push_wl(c, 3 * c + 1, 2010 + c, 0, c % 2, 1, 1);
+    rst_release();
+    for (int c = 0; c < 4; c++) cfg_open(c, 2'h3);
+    fork
+      expect_cfg("after rst_n and presetn together");
+      begin
+        cfg_bound();
+        cfg_close_all(4'hf);
+      end
+    join
+    wait_until_quiet();
+    expect_due_after_load("rst_n and presetn together");
+  endtask
+
   initial begin : main
     int seed;
     seed = 1;
@@ -1470,6 +1774,7 @@ module osp_tb;
       "random": test_random(seed);
       "slots": test_slots();
       "faults": test_faults();
+      "config_resets": test_config_resets();
       default: begin
         fail($sformatf("unknown test %s", test));
         report();
