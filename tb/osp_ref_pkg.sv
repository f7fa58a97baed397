// Moshi-OSP reference model and the state that the bench models share
package osp_ref_pkg;
  import osp_pkg::*;

  // port words
  typedef struct packed {
    logic [13:0] reserved;
    logic        last;
    logic        qlc;
    logic [3:0]  stream;
    logic [1:0]  channel;
    logic [2:0]  die;
    logic        plane;
    logic [11:0] block;
    logic [7:0]  wordline;
    logic [1:0]  bitpage;
    logic [15:0] handle;
  } desc_t;

  typedef struct packed {
    logic [3:0]  opcode;
    logic        reserved;
    logic        qlc;
    logic [2:0]  die;
    logic        plane;
    logic [11:0] block;
    logic [7:0]  wordline;
    logic [1:0]  bitpage;
    logic [15:0] handle;
  } cmd_t;

  typedef struct packed {
    logic [9:0]  reserved;
    logic [1:0]  code;
    logic [1:0]  channel;
    logic [1:0]  bitpage;
    logic [15:0] handle;
  } rel_t;

  typedef struct packed {
    logic [9:0]  reserved;
    logic [1:0]  channel;
    logic [3:0]  chunk;
    logic [15:0] handle;
  } req_t;

  // bench settings, chosen by each test
  typedef struct {
    int cmd_ready_pct [4];
    int dat_ready_pct [4];
    int rel_ready_pct;
    int req_ready_pct;
    int din_gap_pct;
    bit bm_interleave;
    int bm_latency_min;
    int bm_latency_max;
    int desc_gap_max;
    int prog_min;
    int prog_max;
    int verify_min;
    int verify_max;
    int prog_fail_pct [4];
    int verify_fail_pct [4];
    bit spurious [4];
    bit garbage;
    bit spaced_status;
    bit bound_kept;
    bit cmd_hold [4];
    bit cmd_limit [4];
    int cmd_takes [4];
    bit setup_hold [4];
    bit fail_even_starts;
    bit rel_stalls;
    bit wrong_status;
    int dat_pauses;
    int dat_pause_cycles;
    bit reject_hold;
    logic [15:0] verify_hold [4];
    bit rel_limit;
    int rel_takes;
  } knobs_t;

  // A word that reached din_ this many cycles ago counts as staged, so ch_dat
  // must not idle while it waits; the margin covers the pin, strip and bank
  // registers, whose depth the interface leaves open.
  localparam int STAGED_CYCLES = 24;

  // a descriptor offered as reset ends waits at most this long for desc_ready
  localparam int FIRST_ACCEPT_CYCLES = 16;

  knobs_t knob;
  bit     trace = 0;
  longint cyc = 0;
  int     errors = 0;
  longint last_progress = 0;
  longint last_sts_cyc = 0;

  // model queues and flags
  desc_t  ftl_q [$];
  bit     ftl_busy = 0;
  int     first_offers = 0;
  bit     bm_idle = 1;
  bit     fic_idle [4];
  bit     fic_setup_waiting [4];
  int     fic_setups [4];
  int     fic_pages [4];

  // pages in data order, for the throughput figure
  int     page_handle [4][$];
  longint page_first [4][$];
  longint page_last [4][$];

  // statuses for die-planes with nothing in flight, sent by the FIC when its
  // status port is free
  logic [15:0] stray_status [4][$];

  // Statuses that the FIC sends in the cycle named, ahead of its own. One
  // that ends the operation stands in for the FIC's own status of the
  // operation in flight on its die-plane.
  typedef struct {
    logic [15:0] word;
    longint      cycle;
    bit          ends_operation;
  } timed_status_t;

  timed_status_t timed_status [4][$];

  // failures to inject, by wordline key
  bit     inject_prog_fail [int];
  bit     inject_verify_fail [int];

  // clk-cycle windows of every reset after power-on
  longint reset_from [$];
  longint reset_to [$];

  // The models hold their side of every port in reset while rst_n is low
  // and, after a pulse shorter than five cycles, until four cycles after it
  // fell: only then is the block surely past its own reset.
  longint fall_cyc = -100;
  longint low_cyc = -100;

  function automatic bit env_reset(logic pin);
    if (pin !== 1'b1) begin
      if (low_cyc < cyc - 1) fall_cyc = cyc;
      low_cyc = cyc;
      return 1;
    end
    return cyc - fall_cyc <= 4;
  endfunction

  function automatic void fail(string msg);
    errors++;
    if (errors <= 30) $display("BENCH FAIL: cycle %0d: %s", cyc, msg);
  endfunction

  // own generator, so that gate-level runs, which reseed $urandom, see the same traffic
  int unsigned rng_state = 32'h2545_f491;

  function automatic void seed_rng(int seed);
    rng_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (rng_state == 0) rng_state = 1;
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int range(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int pct);
    return int'(rnd() % 100) < pct;
  endfunction

  // the data word that the buffer manager holds at word index of a page
  function automatic logic [31:0] page_word(int handle, int index);
    logic [31:0] x;
    x = (handle * 32'h9e37_79b1) ^ (index * 32'h85eb_ca6b) ^ {index[11:0], 4'h5, handle[15:0]};
    x ^= x >> 13;
    return x;
  endfunction

  function automatic int wl_key(int ch, int die, int plane, int block, int wl);
    return (ch << 24) | (die << 21) | (plane << 20) | (block << 8) | wl;
  endfunction

  function automatic int desc_key(desc_t d);
    return wl_key(int'(d.channel), int'(d.die), int'(d.plane), int'(d.block), int'(d.wordline));
  endfunction

  function automatic int cmd_key(int ch, cmd_t c);
    return wl_key(ch, int'(c.die), int'(c.plane), int'(c.block), int'(c.wordline));
  endfunction

  function automatic string key_name(int key);
    return $sformatf("ch%0d die%0d plane%0d block%0d wl%0d", key >> 24, (key >> 21) & 7,
                     (key >> 20) & 1, (key >> 8) & 32'hfff, key & 32'hff);
  endfunction

  function automatic int count_after(longint events [$], longint t);
    int n = 0;
    foreach (events[i]) if (events[i] > t) n++;
    return n;
  endfunction

  typedef enum int {
    WL_OPEN, WL_COMPLETE, WL_SETUP, WL_CONFIRMED, WL_PROGRAMMED, WL_VERIFYING, WL_VERIFIED, WL_DONE
  } wl_state_e;

  class wl_rec;
    int        key;
    int        ch;
    int        dp;
    int        wl;
    bit        qlc;
    bit        last;
    int        pages;
    int        handles [4];
    bit [3:0]  mask;
    wl_state_e state;
    int        setups;
    bit        prog_done;
    bit        prog_fail;
    bit        verify_due;
    bit        verify_sent;
    bit        verify_fail;
    bit        verify_free;
    bit        eligible;
    bit        timed;
    longint    prog_cyc;
    longint    due_cyc;
    longint    eligible_cyc;
    int        released;
    int        behind;

    function new(desc_t d);
      key = desc_key(d);
      ch = d.channel;
      dp = d.die * 2 + d.plane;
      wl = d.wordline;
      qlc = d.qlc;
      last = 0;
      pages = d.qlc ? 4 : 3;
      foreach (handles[i]) handles[i] = -1;
      mask = 0;
      state = WL_OPEN;
      setups = 0;
      prog_done = 0;
      prog_fail = 0;
      verify_due = 0;
      verify_sent = 0;
      verify_fail = 0;
      verify_free = 0;
      eligible = 0;
      timed = 0;
      prog_cyc = 0;
      due_cyc = 0;
      eligible_cyc = 0;
      released = 0;
      behind = 0;
    endfunction
  endclass

  class block_rec;
    int ch;
    int started = -1;
    int programmed = -1;
    int sent = -1;
    int open_wls = 0;
    bit open = 0;
    bit closed = 0;
  endclass

  class handle_rec;
    desc_t d;
    int    key;
    bit    reject;
    bit    released;
  endclass

  // What the block must do with the accepted descriptors, the flash results
  // and the configuration. Orders that the interface leaves free are checked
  // as rules rather than as one expected sequence.
  class osp_ref;
    wl_rec     wls [int];
    block_rec  blocks [int];
    handle_rec held [int];
    int        reject_q [4][$];
    int        reject_released [4];
    int        hold_until [4];
    bit        enable [4];
    bit        verify_en [4];
    bit        config_open [4];
    wl_rec     releasing;
    int        outstanding;
    int        eligible_pending;
    int        open_blocks [4];
    int        partial [4];
    int        live [4];
    bit        live_keys [4][int];
    longint    reject_events [4][$];
    longint    fail_events [4][$];
    longint    program_events [4][$];
    int        start_order [4][$];
    int        start_index [int];
    int        req_pages [4][$];
    int        setup_pages [4][$];
    int        matched [4];
    longint    beat_cyc [4][$];
    int        latency_max;
    int        latency_count;
    int        bound_breaks;
    bit        handle_used [int];
    longint    abandoned [int];
    int        accepted;
    int        releases;

    function new();
      latency_max = 0;
      latency_count = 0;
      bound_breaks = 0;
      accepted = 0;
      releases = 0;
      clear();
    endfunction

    // rst_n drops all work without a release; the handles it held must not come back
    function void clear();
      foreach (held[h]) if (!held[h].released) abandoned[h] = cyc;
      wls.delete();
      start_index.delete();
      blocks.delete();
      held.delete();
      releasing = null;
      outstanding = 0;
      eligible_pending = 0;
      for (int c = 0; c < 4; c++) begin
        reject_q[c].delete();
        reject_released[c] = 0;
        hold_until[c] = 0;
        enable[c] = 1;
        verify_en[c] = 1;
        config_open[c] = 0;
        open_blocks[c] = 0;
        partial[c] = 0;
        live[c] = 0;
        live_keys[c].delete();
        start_order[c].delete();
        req_pages[c].delete();
        setup_pages[c].delete();
        matched[c] = 0;
        beat_cyc[c].delete();
      end
    endfunction

    // Handles are random 16-bit values, never reused in a run, so that a stuck
    // handle bit or a release from before a reset shows up as a foreign handle.
    function int new_handle();
      int h;
      do h = int'(rnd() & 32'hffff); while (handle_used.exists(h));
      handle_used[h] = 1;
      return h;
    endfunction

    function void bound(string msg);
      bound_breaks++;
      if (knob.bound_kept) fail({"bench broke the FTL bound: ", msg});
    endfunction

    function bit may_send(desc_t d);
      int key = desc_key(d);
      int bkey = key >> 8;
      bit new_block = 1;
      if (!wls.exists(key) && partial[d.channel] >= SLOTS) return 0;
      if (blocks.exists(bkey)) new_block = !blocks[bkey].open;
      if (new_block && open_blocks[d.channel] >= CHAIN_LIMIT) return 0;
      return 1;
    endfunction

    // descriptor taken at desc_
    function void on_desc(desc_t d);
      int        ch = d.channel;
      int        wl = d.wordline;
      int        key = desc_key(d);
      int        bkey = key >> 8;
      block_rec  b;
      wl_rec     w;
      handle_rec h;
      bit        reject;
      last_progress = cyc;
      accepted++;
      if (trace) $display("%0d: desc handle %0d %s bit-page %0d qlc %0d last %0d", cyc, d.handle, key_name(desc_key(d)), d.bitpage, d.qlc, d.last);
      if (held.exists(d.handle)) begin
        fail($sformatf("bench reused handle %0d", d.handle));
        return;
      end
      h = new();
      h.d = d;
      h.key = key;
      h.released = 0;
      held[d.handle] = h;
      outstanding++;

      // A TLC bit-page 3 that misses every slot is rejected and opens none;
      // the bench sends one only where it could have opened a slot.
      if (!wls.exists(key) && !d.qlc && d.bitpage == 3) begin
        h.reject = 1;
        add_reject(d);
        return;
      end

      if (!blocks.exists(bkey)) begin
        b = new();
        b.ch = ch;
        blocks[bkey] = b;
      end
      b = blocks[bkey];
      if (!b.open) begin
        if (b.closed) bound($sformatf("block of %s sent after it closed", key_name(key)));
        b.open = 1;
        open_blocks[ch]++;
        if (open_blocks[ch] > CHAIN_LIMIT) bound($sformatf("channel %0d has %0d open blocks", ch, open_blocks[ch]));
      end
      if (!wls.exists(key)) begin
        if (wl != b.sent + 1) bound($sformatf("%s sent after wordline %0d", key_name(key), b.sent));
        if (b.open_wls > 0) bound($sformatf("%s sent while an earlier wordline is partly sent", key_name(key)));
        w = new(d);
        wls[key] = w;
        partial[ch]++;
        live[ch]++;
        live_keys[ch][key] = 1;
        b.open_wls++;
        if (wl > b.sent) b.sent = wl;
        if (partial[ch] > SLOTS) bound($sformatf("channel %0d has %0d partly sent wordlines", ch, partial[ch]));
      end
      w = wls[key];
      if (w.state == WL_DONE) fail($sformatf("bench sent handle %0d after %s was released", d.handle, key_name(key)));

      // A wordline that has left its slot stays held for retention until its
      // release, and a late bit-page of it is rejected like a duplicate.
      reject = w.state != WL_OPEN || clash(w, d);
      h.reject = reject;
      if (reject) begin
        add_reject(d);
      end else begin
        if (hold_until[ch] > w.behind) w.behind = hold_until[ch];
        w.handles[d.bitpage] = d.handle;
        w.mask[d.bitpage] = 1;
        w.last |= d.last;
        if (w.mask == (w.qlc ? 4'hf : 4'h7)) begin
          w.state = WL_COMPLETE;
          partial[ch]--;
          b.open_wls--;
        end
      end
    endfunction

    // Without a credit a reject holds its offer, so in traffic where nothing
    // else defers, no later page of its channel gets in before a credit returns.
    function void add_reject(desc_t d);
      int ch = d.channel;
      if (knob.reject_hold && reject_q[ch].size() >= REJECT_CREDITS)
        hold_until[ch] = reject_released[ch] + reject_q[ch].size() - REJECT_CREDITS + 1;
      reject_q[ch].push_back(d.handle);
      reject_events[ch].push_back(cyc);
    endfunction

    // The first descriptor taken for a wordline sets its cell mode (wl_rec),
    // so a page of the wrong mode that comes first makes the right ones clash.
    function bit clash(wl_rec w, desc_t d);
      return w.mask[d.bitpage] || d.qlc != w.qlc || (!w.qlc && d.bitpage == 3);
    endfunction

    // open chains: blocks whose newest started wordline still waits for a successor
    function int chains(int ch);
      int n = 0;
      foreach (blocks[k]) begin
        block_rec b = blocks[k];
        wl_rec    w;
        if (b.ch != ch || b.started < 0) continue;
        w = wls[(k << 8) | b.started];
        if (!w.last) n++;
        else if (b.started > 0 && b.programmed < b.started) n++;
      end
      return n;
    endfunction

    // first program-setup of a wordline offered on chN_cmd
    function void check_program_offer(int ch, int key, longint offer);
      wl_rec w;
      if (!wls.exists(key)) begin
        fail($sformatf("program of %s, which was never sent", key_name(key)));
        return;
      end
      w = wls[key];
      if (w.state != WL_COMPLETE) begin
        fail($sformatf("program of %s in state %s", key_name(key), w.state.name()));
        return;
      end
      if (!enable[ch]) fail($sformatf("%s started on disabled channel %0d", key_name(key), ch));
      if (reject_released[ch] < w.behind)
        fail($sformatf("%s started after %0d reject releases of channel %0d, but a page of it came behind a reject that needed %0d",
                       key_name(key), reject_released[ch], ch, w.behind));
      if (w.wl > 0) begin
        bit too_soon = 1;
        if (wls.exists(key - 1)) too_soon = !wls[key - 1].prog_done || wls[key - 1].prog_cyc >= offer;
        if (too_soon) fail($sformatf("%s started before the program status of wordline %0d", key_name(key), w.wl - 1));
      end else begin
        int n = chains(ch);
        if (n >= CHAIN_LIMIT) fail($sformatf("%s opened a chain while %0d entries wait for a successor", key_name(key), n));
      end
    endfunction

    function void on_setup(int ch, cmd_t c);
      int    key = cmd_key(ch, c);
      wl_rec w;
      last_progress = cyc;
      if (!wls.exists(key)) return;
      w = wls[key];
      if (w.state == WL_COMPLETE) begin
        w.state = WL_SETUP;
        blocks[key >> 8].started = w.wl;
        start_index[key] = start_order[ch].size();
        start_order[ch].push_back(key);
      end
      if (w.state != WL_SETUP) return;
      if (c.bitpage != w.setups) fail($sformatf("%s program-setup of bit-page %0d, expected %0d", key_name(key), c.bitpage, w.setups));
      if (c.handle != w.handles[c.bitpage]) fail($sformatf("%s bit-page %0d names handle %0d, expected %0d", key_name(key), c.bitpage, c.handle, w.handles[c.bitpage]));
      if (c.qlc != w.qlc) fail($sformatf("%s program-setup with the wrong cell mode", key_name(key)));
      w.setups++;
      setup_pages[ch].push_back(c.handle);
      match_pages(ch);
    endfunction

    function void on_confirm(int ch, cmd_t c);
      int    key = cmd_key(ch, c);
      wl_rec w;
      last_progress = cyc;
      if (!wls.exists(key)) begin
        fail($sformatf("program-confirm of %s, which was never sent", key_name(key)));
        return;
      end
      w = wls[key];
      if (w.state != WL_SETUP) begin
        fail($sformatf("program-confirm of %s without its program-setups", key_name(key)));
        return;
      end
      if (w.setups != w.pages) fail($sformatf("%s confirmed after %0d program-setups", key_name(key), w.setups));
      if (c.qlc != w.qlc) fail($sformatf("%s program-confirm with the wrong cell mode", key_name(key)));
      w.state = WL_CONFIRMED;
      program_events[ch].push_back(cyc);
    endfunction

    // pages are requested in program order
    function void match_pages(int ch);
      while (matched[ch] < req_pages[ch].size() && matched[ch] < setup_pages[ch].size()) begin
        if (req_pages[ch][matched[ch]] != setup_pages[ch][matched[ch]])
          fail($sformatf("channel %0d page %0d requested as handle %0d but programmed as handle %0d", ch, matched[ch],
                         req_pages[ch][matched[ch]], setup_pages[ch][matched[ch]]));
        matched[ch]++;
      end
    endfunction

    function void check_verify_offer(int ch, int key, cmd_t c, longint offer);
      wl_rec w;
      if (!wls.exists(key)) begin
        fail($sformatf("read-verify of %s, which was never sent", key_name(key)));
        return;
      end
      w = wls[key];
      if (!verify_en[ch] && !w.verify_free) fail($sformatf("read-verify of %s with verify disabled", key_name(key)));
      if (!w.verify_due || w.due_cyc >= offer)
        fail($sformatf("read-verify of %s before %s", key_name(key), w.last ? "its program status" : "the next wordline programmed"));
      if (w.verify_sent) fail($sformatf("second read-verify of %s", key_name(key)));
      if (c.qlc != w.qlc) fail($sformatf("read-verify of %s with the wrong cell mode", key_name(key)));
    endfunction

    function void on_verify_cmd(int ch, int key);
      last_progress = cyc;
      if (!wls.exists(key)) return;
      if (wls[key].verify_free && wls[key].eligible) begin
        wls[key].eligible = 0;
        eligible_pending--;
      end
      wls[key].verify_sent = 1;
      wls[key].state = WL_VERIFYING;
    endfunction

    function bit release_idle();
      int n = 0;
      for (int c = 0; c < 4; c++) n += reject_q[c].size();
      return releasing == null && eligible_pending == 0 && n == 0;
    endfunction

    function void make_eligible(wl_rec w, bit timed);
      w.timed = timed && release_idle();
      w.eligible = 1;
      w.eligible_cyc = cyc;
      eligible_pending++;
    endfunction

    function void make_due(wl_rec w);
      w.verify_due = 1;
      w.due_cyc = cyc;
      if (config_open[w.ch]) w.verify_free = 1;
      else if (!verify_en[w.ch]) make_eligible(w, 0);
    endfunction

    // While a configuration load may be in flight, a wordline that is due
    // and not yet verified may be verified or released without one. The
    // bench opens the window before the write or reset and closes it once
    // the load has surely completed.
    function void open_config(int ch);
      config_open[ch] = 1;
      foreach (live_keys[ch][k]) begin
        wl_rec w = wls[k];
        if (w.verify_due && !w.verify_sent && w.released == 0) w.verify_free = 1;
      end
    endfunction

    function void close_config(int ch, logic [1:0] value);
      config_open[ch] = 0;
      enable[ch] = value[0];
      verify_en[ch] = value[1];
    endfunction

    // status word as the block samples it at chN_sts
    function void on_status(int ch, int key, bit verify, bit failed);
      wl_rec w;
      last_progress = cyc;
      if (trace) $display("%0d: %s status %s", cyc, key_name(key), verify ? (failed ? "verify fail" : "verify pass") : (failed ? "program fail" : "program pass"));
      if (!wls.exists(key)) return;
      w = wls[key];
      if (!verify) begin
        w.state = WL_PROGRAMMED;
        w.prog_done = 1;
        w.prog_fail = failed;
        w.prog_cyc = cyc;
        blocks[key >> 8].programmed = w.wl;
        if (w.wl > 0 && wls.exists(key - 1)) make_due(wls[key - 1]);
        if (w.last) make_due(w);
      end else begin
        w.state = WL_VERIFIED;
        w.verify_fail = failed;
        make_eligible(w, 1);
      end
    endfunction

    function bit decide_fail(int key, bit verify);
      int ch = key >> 24;
      if (verify) return chance(knob.verify_fail_pct[ch]) || inject_verify_fail.exists(key);
      if (knob.fail_even_starts && start_index.exists(key) && start_index[key] % 2 == 0) return 1;
      return chance(knob.prog_fail_pct[ch]) || inject_prog_fail.exists(key);
    endfunction

    // release word taken at rel_
    function void on_release(logic [31:0] data, longint offer);
      rel_t      r = data;
      handle_rec h;
      wl_rec     w;
      int        ch;
      logic [1:0] code;
      last_progress = cyc;
      releases++;
      if (trace) $display("%0d: release %h", cyc, data);
      if (r.reserved != 0) fail($sformatf("release word %h has reserved bits set", data));
      if (abandoned.exists(r.handle)) begin
        fail($sformatf("release of handle %0d, which the reset at cycle %0d abandoned", r.handle, abandoned[r.handle]));
        return;
      end
      if (!held.exists(r.handle)) begin
        fail($sformatf("release of handle %0d, which is not held", r.handle));
        return;
      end
      h = held[r.handle];
      ch = h.d.channel;
      if (h.released) begin
        fail($sformatf("handle %0d released twice", r.handle));
        return;
      end
      if (r.channel != h.d.channel || r.bitpage != h.d.bitpage)
        fail($sformatf("release of handle %0d names channel %0d bit-page %0d", r.handle, r.channel, r.bitpage));
      h.released = 1;
      outstanding--;
      if (h.reject) begin
        if (releasing != null) fail($sformatf("reject of handle %0d among the release words of %s", r.handle, key_name(releasing.key)));
        if (r.code != REL_REJECT) fail($sformatf("rejected handle %0d released with code %0d", r.handle, r.code));
        if (reject_q[ch].size() == 0 || reject_q[ch][0] != r.handle)
          fail($sformatf("reject of handle %0d out of arrival order", r.handle));
        for (int i = 0; i < reject_q[ch].size(); i++) begin
          if (reject_q[ch][i] == r.handle) begin
            reject_q[ch].delete(i);
            break;
          end
        end
        reject_released[ch]++;
        return;
      end
      w = wls[h.key];
      if (releasing == null) begin
        if (w.verify_free && !w.eligible && w.verify_due && !w.verify_sent && w.due_cyc < offer) begin
          make_eligible(w, 0);
          w.eligible_cyc = w.due_cyc;
        end
        if (!w.eligible || w.eligible_cyc >= offer)
          fail($sformatf("release of %s before %s", key_name(w.key), verify_en[ch] ? "its verify status" : "it could have been verified"));
        if (w.timed) begin
          if (offer - w.eligible_cyc > latency_max) latency_max = int'(offer - w.eligible_cyc);
          latency_count++;
        end
        releasing = w;
      end else if (releasing != w) begin
        fail($sformatf("release of %s among the words of %s", key_name(w.key), key_name(releasing.key)));
        releasing = w;
      end
      if (r.bitpage != w.released) fail($sformatf("%s released bit-page %0d, expected %0d", key_name(w.key), r.bitpage, w.released));
      code = (w.prog_fail || w.verify_fail) ? REL_FAIL : REL_PASS;
      if (r.code != code) fail($sformatf("%s bit-page %0d released with code %0d, expected %0d", key_name(w.key), r.bitpage, r.code, code));
      w.released++;
      if (w.released == w.pages) begin
        w.state = WL_DONE;
        releasing = null;
        live[ch]--;
        live_keys[ch].delete(w.key);
        if (w.eligible) eligible_pending--;
        if (code == REL_FAIL) fail_events[ch].push_back(cyc);
        if (w.last) begin
          block_rec b = blocks[w.key >> 8];
          b.open = 0;
          b.closed = 1;
          open_blocks[ch]--;
        end
      end
    endfunction

    // wordlines of a channel that hold a slot
    function int in_slots(int ch);
      int n = 0;
      foreach (wls[k]) if (wls[k].ch == ch && wls[k].state inside {WL_OPEN, WL_COMPLETE}) n++;
      return n;
    endfunction

    // wordlines of a channel that hold a retention entry, in a settled state
    function int retained(int ch);
      int n = 0;
      foreach (wls[k]) if (wls[k].ch == ch && wls[k].state inside {[WL_SETUP:WL_VERIFIED]}) n++;
      return n;
    endfunction

    // accepted handles that wait in a slot
    function int slot_handles();
      int n = 0;
      foreach (held[h]) if (!held[h].reject && wls[held[h].key].state inside {WL_OPEN, WL_COMPLETE}) n++;
      return n;
    endfunction

    // no work the block could start on this die-plane
    function bit dp_quiet(int ch, int dp);
      foreach (live_keys[ch][k]) begin
        wl_rec w = wls[k];
        if (w.dp != dp) continue;
        if (w.state == WL_OPEN || w.state == WL_COMPLETE) return 0;
        if (w.verify_due && !w.verify_sent && (verify_en[ch] || w.verify_free)) return 0;
      end
      return 1;
    endfunction

    function void dump();
      int n = 0;
      $display("  open work: %0d handles held, %0d descriptors queued at the FTL", outstanding, ftl_q.size());
      foreach (wls[k]) begin
        if (wls[k].state == WL_DONE) continue;
        n++;
        if (n > 24) continue;
        $display("  %s: %s, mask %b, %0d setups, prog %0d verify due %0d sent %0d, eligible %0d, %0d released",
                 key_name(k), wls[k].state.name(), wls[k].mask, wls[k].setups, wls[k].prog_done, wls[k].verify_due,
                 wls[k].verify_sent, wls[k].eligible, wls[k].released);
      end
      if (n > 24) $display("  ... %0d wordlines in all", n);
      for (int c = 0; c < 4; c++)
        $display("  channel %0d: %0d rejects pending, %0d chains, %0d open blocks, FIC idle %0d, %0d setups, %0d pages",
                 c, reject_q[c].size(), chains(c), open_blocks[c], fic_idle[c], fic_setups[c], fic_pages[c]);
    endfunction
  endclass

  osp_ref ref_model;

endpackage
