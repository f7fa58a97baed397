// Flash interface controller model of one channel, with its protocol checks
module osp_fic
  import osp_pkg::*;
  import osp_ref_pkg::*;
#(
  parameter int CH = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [47:0] cmd,
  input  logic        dat_valid,
  output logic        dat_ready,
  input  logic [31:0] dat,
  input  logic        dat_last,
  output logic        sts_valid,
  output logic [15:0] sts
);

  typedef enum int {IDLE, LOAD, DATA, PROG, VERIFY, REPORT} dp_state_e;

  typedef struct {
    logic [15:0] word;
    int          dp;
  } status_t;

  // die-planes
  dp_state_e   state [16];
  int          key [16];
  int          setups [16];
  int          page_end [16];
  longint      due [16];
  int          loading = -1;

  // pages, paired with program-setups in order
  int          setup_handle [$];
  int          pages_started = 0;
  int          pages_done = 0;
  int          word = 0;
  int          beat_words = 0;
  logic [31:0] early [$];
  int          early_page = 0;
  int          mismatches = 0;

  // status port
  status_t     sts_q [$];
  status_t     wrong_q [$];
  status_t     sts_cur;
  bit          sts_real = 0;
  bit          sts_timed = 0;

  // data pauses near the end of chunks
  int          pause = 0;
  int          pauses = 0;

  // handshakes
  logic        cmd_ready_q = 0;
  logic        dat_ready_q = 0;
  logic        sts_valid_q = 0;
  logic [15:0] sts_q_word = 0;
  bit          cmd_pending = 0;
  bit          dat_pending = 0;
  longint      cmd_offer = 0;
  logic [47:0] cmd_prev = 0;
  logic [32:0] dat_prev = 0;

  assign cmd_ready = cmd_ready_q & rst_n;
  assign dat_ready = dat_ready_q & rst_n;
  assign sts_valid = sts_valid_q & rst_n;
  assign sts = sts_q_word;

  function automatic void clear();
    foreach (state[i]) begin
      state[i] = IDLE;
      key[i] = 0;
      setups[i] = 0;
      page_end[i] = 0;
      due[i] = 0;
    end
    loading = -1;
    setup_handle.delete();
    pages_started = 0;
    pages_done = 0;
    word = 0;
    beat_words = 0;
    early.delete();
    early_page = 0;
    sts_q.delete();
    wrong_q.delete();
    stray_status[CH].delete();
    timed_status[CH].delete();
    sts_real = 0;
    sts_timed = 0;
    pause = 0;
    cmd_pending = 0;
    dat_pending = 0;
    page_handle[CH].delete();
    page_first[CH].delete();
    page_last[CH].delete();
  endfunction

  function automatic void compare(int page, int index, logic [31:0] value);
    logic [31:0] expect_word = page_word(setup_handle[page], index);
    if (value !== expect_word) begin
      mismatches++;
      if (mismatches <= 4)
        fail($sformatf("ch%0d page %0d (handle %0d) word %0d is %h, expected %h", CH, page, setup_handle[page], index, value, expect_word));
    end
  endfunction

  // words that came before their program-setup
  function automatic void check_early();
    while (early.size() > 0 && early_page < setup_handle.size()) begin
      int n = early.size() < PAGE_WORDS ? early.size() : PAGE_WORDS;
      for (int i = 0; i < n; i++) compare(early_page, i, early[i]);
      for (int i = 0; i < n; i++) void'(early.pop_front());
      if (n == PAGE_WORDS) early_page++;
      else break;
    end
  endfunction

  function automatic void check_offer(cmd_t c);
    int dp = c.die * 2 + c.plane;
    int k = cmd_key(CH, c);
    if (c.reserved !== 1'b0) fail($sformatf("ch%0d command %h has its reserved bit set", CH, c));
    case (c.opcode)
      OP_PROGRAM_SETUP: begin
        if (loading >= 0 && key[loading] != k)
          fail($sformatf("program-setup of %s inside the program of %s", key_name(k), key_name(key[loading])));
        else if (state[dp] == IDLE) ref_model.check_program_offer(CH, k, cmd_offer);
        else if (!(state[dp] == LOAD && key[dp] == k))
          fail($sformatf("program-setup of %s while its die-plane is busy with %s", key_name(k), key_name(key[dp])));
      end
      OP_PROGRAM_CONFIRM: begin
        if (!(state[dp] == LOAD && key[dp] == k)) fail($sformatf("program-confirm of %s without its setups", key_name(k)));
      end
      OP_READ_VERIFY: begin
        if (state[dp] != IDLE) fail($sformatf("read-verify of %s while its die-plane is busy", key_name(k)));
        ref_model.check_verify_offer(CH, k, c, cmd_offer);
      end
      default: fail($sformatf("ch%0d command %h has opcode %0d", CH, c, c.opcode));
    endcase
  endfunction

  function automatic void take_command(cmd_t c);
    int dp = c.die * 2 + c.plane;
    int k = cmd_key(CH, c);
    if (trace) $display("%0d: %s command %0d bit-page %0d handle %0d", cyc, key_name(k), c.opcode, c.bitpage, c.handle);
    case (c.opcode)
      OP_PROGRAM_SETUP: begin
        if (state[dp] == IDLE) begin
          state[dp] = LOAD;
          key[dp] = k;
          setups[dp] = 0;
          loading = dp;
        end
        setups[dp]++;
        // with setup_hold, the last setup of the wordline waits at the port
        // until the bench clears cmd_limit
        if (knob.setup_hold[CH] && setups[dp] == (c.qlc ? 4 : 3) - 1) begin
          knob.cmd_limit[CH] = 1;
          knob.cmd_takes[CH] = 0;
        end
        setup_handle.push_back(c.handle);
        page_handle[CH].push_back(c.handle);
        if (setup_handle.size() - pages_started > 8)
          fail($sformatf("ch%0d command port %0d program-setups ahead of data", CH, setup_handle.size() - pages_started));
        check_early();
        ref_model.on_setup(CH, c);
      end
      OP_PROGRAM_CONFIRM: begin
        if (c.handle != 0 || c.bitpage != 0) fail($sformatf("ch%0d program-confirm %h with handle or bit-page set", CH, c));
        if (setups[dp] != (c.qlc ? 4 : 3)) fail($sformatf("%s confirmed after %0d program-setups", key_name(k), setups[dp]));
        state[dp] = DATA;
        page_end[dp] = setup_handle.size();
        loading = -1;
        ref_model.on_confirm(CH, c);
      end
      OP_READ_VERIFY: begin
        if (c.handle != 0 || c.bitpage != 0) fail($sformatf("ch%0d read-verify %h with handle or bit-page set", CH, c));
        state[dp] = VERIFY;
        key[dp] = k;
        due[dp] = cyc + range(knob.verify_min, knob.verify_max);
        if (knob.wrong_status) queue_wrong(dp, 0);
        ref_model.on_verify_cmd(CH, k);
      end
      default: ;
    endcase
  endfunction

  function automatic void take_word(logic [31:0] value, logic last);
    int page;
    last_progress = cyc;
    if (word == 0) begin
      pages_started++;
      page_first[CH].push_back(cyc);
    end
    page = pages_started - 1;
    if (page < setup_handle.size()) compare(page, word, value);
    else begin
      if (early.size() == 0) early_page = page;
      early.push_back(value);
    end
    if (last !== (word == PAGE_WORDS - 1)) fail($sformatf("ch%0d dat_last is %b on word %0d of page %0d", CH, last, word, page));
    if (ref_model.beat_cyc[CH].size() == 0) begin
      if (beat_words == 0) fail($sformatf("ch%0d data word %0d of page %0d was never sent by the buffer manager", CH, word, page));
    end
    beat_words++;
    if (beat_words == 4) begin
      beat_words = 0;
      if (ref_model.beat_cyc[CH].size() > 0) void'(ref_model.beat_cyc[CH].pop_front());
    end
    word++;
    if (word == PAGE_WORDS) begin
      word = 0;
      pages_done++;
      page_last[CH].push_back(cyc);
    end

    // The pause starts a little earlier in each chunk, so that over a few
    // pages the staging read stops at every position near a chunk's end.
    if (pauses < knob.dat_pauses && word % 256 == 256 - 2 - pauses % 32) begin
      pause = knob.dat_pause_cycles;
      pauses++;
    end
  endfunction

  function automatic logic [15:0] status_word(int dp, bit verify, bit failed);
    logic [15:0] s = 0;
    s[2:0] = dp >> 1;
    s[3] = dp[0];
    s[4] = verify;
    s[5] = failed;
    if (knob.garbage) s[15:6] = rnd();
    return s;
  endfunction

  // a status of the other kind for a die-plane with an operation in flight,
  // sent only while that operation still is
  function automatic void queue_wrong(int dp, bit verify);
    status_t s;
    s.dp = dp;
    s.word = status_word(dp, verify, rnd() % 2);
    wrong_q.push_back(s);
  endfunction

  function automatic bit wrong_ready(output logic [15:0] s);
    status_t w;
    while (wrong_q.size() > 0) begin
      w = wrong_q.pop_front();
      if (w.word[4] ? state[w.dp] == PROG : state[w.dp] == VERIFY) begin
        s = w.word;
        return 1;
      end
    end
    return 0;
  endfunction

  // a status the block must ignore: wrong kind, or a die-plane with nothing in flight
  function automatic bit spurious(output logic [15:0] s);
    int dp = range(0, 15);
    cmd_t c = cmd_prev;
    case (state[dp])
      LOAD, DATA, PROG: s = status_word(dp, 1, rnd() % 2);
      VERIFY: s = status_word(dp, 0, rnd() % 2);
      IDLE: begin
        if (!ref_model.dp_quiet(CH, dp)) return 0;
        if (cmd_pending && (c.die * 2 + c.plane) == dp) return 0;
        s = status_word(dp, rnd() % 2, rnd() % 2);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  always @(posedge clk) begin
    if (env_reset(rst_n)) begin
      clear();
      cmd_ready_q <= 0;
      dat_ready_q <= 0;
      sts_valid_q <= 0;
    end else begin
      // commands
      if (cmd_valid === 1'b1) begin
        if (!cmd_pending) begin
          cmd_pending = 1;
          cmd_offer = cyc;
          cmd_prev = cmd;
          if (!$isunknown(cmd)) check_offer(cmd);
        end else if (cmd !== cmd_prev) fail($sformatf("ch%0d command changed from %h to %h before it was taken", CH, cmd_prev, cmd));
        if (cmd_ready_q) begin
          if ($isunknown(cmd)) fail($sformatf("ch%0d command %h has unknown bits", CH, cmd));
          else take_command(cmd);
          cmd_pending = 0;
          if (knob.cmd_limit[CH] && knob.cmd_takes[CH] > 0) knob.cmd_takes[CH]--;
        end
      end else begin
        if (cmd_valid !== 1'b0) fail($sformatf("ch%0d cmd_valid is %b", CH, cmd_valid));
        if (cmd_pending) fail($sformatf("ch%0d command %h withdrawn before it was taken", CH, cmd_prev));
        cmd_pending = 0;
      end
      // With cmd_limit set, ready stays low once cmd_takes more commands are
      // taken. A read-verify that comes while setup_hold waits for the last
      // setup is still taken, one cycle after its first offer.
      cmd_ready_q <= !knob.cmd_hold[CH]
                     && (!(knob.cmd_limit[CH] && knob.cmd_takes[CH] == 0)
                         || (knob.setup_hold[CH] && cmd_pending && cmd_prev[47:44] == OP_READ_VERIFY))
                     && chance(knob.cmd_ready_pct[CH]);

      // data
      if (dat_valid === 1'b1) begin
        if (!dat_pending) begin
          dat_pending = 1;
          dat_prev = {dat_last, dat};
        end else if ({dat_last, dat} !== dat_prev) fail($sformatf("ch%0d data changed before it was taken", CH));
        if (dat_ready_q) begin
          take_word(dat, dat_last);
          dat_pending = 0;
        end
      end else begin
        if (dat_valid !== 1'b0) fail($sformatf("ch%0d dat_valid is %b", CH, dat_valid));
        if (dat_pending) fail($sformatf("ch%0d data word withdrawn before it was taken", CH));
        dat_pending = 0;
        if (ref_model.beat_cyc[CH].size() > 0 && ref_model.beat_cyc[CH][0] <= cyc - STAGED_CYCLES)
          fail($sformatf("ch%0d data idle although its next word arrived at cycle %0d", CH, ref_model.beat_cyc[CH][0]));
      end
      dat_ready_q <= chance(knob.dat_ready_pct[CH]) && pause == 0;
      if (pause > 0) pause--;

      // status sampled by the block at this edge
      if (sts_valid_q) begin
        last_sts_cyc = cyc;
        if (sts_real) begin
          // a timed status replaces the FIC's own, which may be queued already
          if (sts_timed) begin
            for (int i = sts_q.size() - 1; i >= 0; i--) if (sts_q[i].dp == sts_cur.dp) sts_q.delete(i);
          end
          state[sts_cur.dp] = IDLE;
          ref_model.on_status(CH, key[sts_cur.dp], sts_cur.word[4], sts_cur.word[5]);
        end
      end

      // operations
      for (int dp = 0; dp < 16; dp++) begin
        case (state[dp])
          DATA: begin
            if (pages_done >= page_end[dp]) begin
              state[dp] = PROG;
              due[dp] = cyc + range(knob.prog_min, knob.prog_max);
              if (knob.wrong_status) queue_wrong(dp, 1);
            end
          end
          PROG, VERIFY: begin
            // verify_hold keeps a die-plane's verify running until it is cleared
            if (cyc >= due[dp] && !(state[dp] == VERIFY && knob.verify_hold[CH][dp])) begin
              status_t s;
              bit      verify;
              verify = state[dp] == VERIFY;
              s.dp = dp;
              s.word = status_word(dp, verify, ref_model.decide_fail(key[dp], verify));
              sts_q.push_back(s);
              state[dp] = REPORT;
            end
          end
          default: ;
        endcase
      end

      // next status
      sts_real = 0;
      sts_timed = 0;
      while (timed_status[CH].size() > 0 && timed_status[CH][0].cycle <= cyc) begin
        fail($sformatf("ch%0d status %h for cycle %0d queued too late", CH, timed_status[CH][0].word, timed_status[CH][0].cycle));
        void'(timed_status[CH].pop_front());
      end
      if (timed_status[CH].size() > 0 && timed_status[CH][0].cycle == cyc + 1) begin
        timed_status_t t;
        t = timed_status[CH].pop_front();
        sts_cur.dp = int'(t.word[2:0]) * 2 + int'(t.word[3]);
        sts_cur.word = t.word;
        sts_real = t.ends_operation;
        sts_timed = 1;
        sts_valid_q <= 1;
        sts_q_word <= t.word;
      end else if (sts_q.size() > 0 && (!knob.spaced_status || (cyc - last_sts_cyc >= 16 && ref_model.release_idle()))) begin
        sts_cur = sts_q.pop_front();
        sts_real = 1;
        sts_valid_q <= 1;
        sts_q_word <= sts_cur.word;
        if (knob.spaced_status) last_sts_cyc = cyc;
      end else begin
        logic [15:0] s;
        if (stray_status[CH].size() > 0) begin
          sts_valid_q <= 1;
          sts_q_word <= stray_status[CH].pop_front();
        end else if (wrong_ready(s) || (knob.spurious[CH] && chance(2) && spurious(s))) begin
          sts_valid_q <= 1;
          sts_q_word <= s;
        end else begin
          sts_valid_q <= 0;
        end
      end
    end

    fic_idle[CH] = sts_q.size() == 0 && !sts_valid_q && word == 0 && loading < 0;
    foreach (state[i]) if (state[i] != IDLE) fic_idle[CH] = 0;
    fic_setup_waiting[CH] = cmd_pending && cmd_prev[47:44] == OP_PROGRAM_SETUP;
    fic_setups[CH] = setup_handle.size();
    fic_pages[CH] = pages_started;
  end

endmodule
