// Retention scoreboard: the handles of each programmed wordline in one 128x64 SRAM at
// {channel, entry}, and valid, QLC, later, verified and failed flags in flops. An entry with
// valid, later and verified set is read and released as one word per bit-page, and returned
// to its partition once its last word has been taken at rel_, while rejects skip the SRAM and
// go out as single words. A later or verified event in the event register is looked up in the
// same cycle as the flags, so the SRAM read can follow it at once.
module osp_scoreboard
  import osp_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // events from the partitions
  input  logic [3:0]       ret_valid,
  input  logic [3:0][2:0]  ret_kind,
  input  logic [3:0][4:0]  ret_entry,
  input  logic [3:0][63:0] ret_data,

  // entries and reject credits returned
  output logic [3:0]       ret_free_valid,
  output logic [4:0]       ret_free_entry,
  output logic             ret_free_reject,

  // release words to the pin skid register: bits 21:0 for rel_data, and the
  // entry with a flag on its last word
  output logic             release_valid,
  input  logic             release_ready,
  output logic [27:0]      release_data,

  // a reject word or an entry's last word taken at rel_, from the pin register
  input  logic             reject_taken,
  input  logic             entry_taken,
  input  logic [1:0]       taken_channel,
  input  logic [4:0]       taken_entry,

  // counter events
  output logic [3:0]       count_program,
  output logic [3:0]       count_reject,
  output logic [3:0]       count_fail
);

  localparam int ENTRY_COUNT = ENTRIES;

  // event registers
  logic [3:0]                  event_valid;
  logic [3:0][2:0]             event_kind;
  logic [3:0][4:0]             event_entry;
  logic [3:0]                  event_fail;

  // writes waiting for the SRAM port
  logic [3:0]                  write_arrive;
  logic [3:0]                  write_valid;
  logic [3:0][4:0]             write_entry;
  logic [3:0]                  write_qlc;
  logic [3:0][63:0]            write_data;
  logic [3:0]                  write_grant;
  logic                        write_go;
  logic [1:0]                  write_channel;
  logic                        written;
  logic [1:0]                  written_channel;
  logic [4:0]                  written_entry;
  logic                        written_qlc;

  // rejects waiting for release
  logic [3:0]                  reject_arrive;
  logic [3:0][1:0]             reject_count;
  logic [3:0]                  reject_head;
  logic [17:0]                 reject_slot [4][2];
  logic [3:0]                  reject_pop;

  // flags
  logic [3:0][ENTRY_COUNT-1:0] flag_qlc;
  logic [3:0][ENTRY_COUNT-1:0] flag_failed;
  logic [3:0]                  entry_found;
  logic [3:0][4:0]             entry_index;

  // pick
  logic [3:0]                  reject_waiting;
  logic                        entry_any;
  logic                        reject_any;
  logic [1:0]                  entry_channel;
  logic [1:0]                  reject_channel;
  logic [1:0]                  pick_channel;
  logic [1:0]                  pick_last;
  logic                        pick;
  logic                        pick_entry;
  logic                        pick_reject;

  // release engine
  logic                        busy;
  logic                        engine_reject;
  logic                        engine_first;
  logic [1:0]                  engine_channel;
  logic [4:0]                  engine_entry;
  logic [1:0]                  engine_page;
  logic [63:0]                 handles;
  logic                        engine_qlc;
  logic                        engine_fail;
  logic                        push;
  logic                        engine_last;
  logic                        done;
  logic [15:0]                 word_handle;
  logic [1:0]                  word_code;

  logic                        sram_enable;
  logic [6:0]                  sram_address;
  logic [63:0]                 sram_read_data;

  logic [3:0][1:0]             credit_count;
  logic [3:0]                  credit_waiting;
  logic [1:0]                  credit_channel;
  logic                        credit_send;
  logic [3:0]                  free_valid_q;
  logic [4:0]                  free_entry_q;
  logic                        free_reject_q;

  // event registers next to the scoreboard
  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= '0;
    end else begin
      event_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_kind <= ret_kind;
    event_entry <= ret_entry;
    for (int n = 0; n < 4; n++) begin
      event_fail[n] <= ret_data[n][0];
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_count
    assign count_program[n] = event_valid[n]
                           && (event_kind[n] == RET_WRITE_TLC || event_kind[n] == RET_WRITE_QLC);
    assign count_reject[n] = event_valid[n] && event_kind[n] == RET_REJECT;
    assign count_fail[n] = done && !engine_reject && engine_fail && engine_channel == 2'(n);
  end

  // Writes and rejects are taken straight from the partition's output registers, since
  // only the flag events are on the latency path.
  for (genvar n = 0; n < 4; n++) begin : g_write
    assign write_arrive[n] = ret_valid[n]
                          && (ret_kind[n] == RET_WRITE_TLC || ret_kind[n] == RET_WRITE_QLC);
    assign write_grant[n] = write_go && write_channel == 2'(n);

    always_ff @(posedge clk) begin
      if (reset) begin
        write_valid[n] <= 1'b0;
      end else if (write_arrive[n]) begin
        write_valid[n] <= 1'b1;
      end else if (write_grant[n]) begin
        write_valid[n] <= 1'b0;
      end
    end

    // The write registers sit behind a clock gate. As a load enable, the kind
    // decoded from the partition's output had to reach 70 flops through a
    // buffer tree, and that tree was the slowest part of the path.
    logic write_clk;

    osp_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_arrive[n]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_entry[n] <= ret_entry[n];
      write_qlc[n] <= ret_kind[n] == RET_WRITE_QLC;
      write_data[n] <= ret_data[n];
    end
  end

  always_comb begin
    write_channel = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (write_valid[n]) begin
        write_channel = 2'(n);
      end
    end
  end

  assign write_go = |write_valid && !pick_entry;

  // The valid flag of a written entry is set a cycle after its write, which keeps
  // the release pick out of the flag update.
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= 1'b0;
    end else begin
      written <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      written_channel <= write_channel;
      written_entry <= write_entry[write_channel];
      written_qlc <= write_qlc[write_channel];
    end
  end

  // reject queues, two per channel
  for (genvar n = 0; n < 4; n++) begin : g_reject
    logic write_slot;

    assign reject_arrive[n] = ret_valid[n] && ret_kind[n] == RET_REJECT;
    assign reject_pop[n] = pick_reject && pick_channel == 2'(n);
    assign write_slot = reject_head[n] ^ (reject_count[n] == 2'd1);

    always_ff @(posedge clk) begin
      if (reset) begin
        reject_count[n] <= 2'd0;
        reject_head[n] <= 1'b0;
      end else begin
        reject_count[n] <= reject_count[n] + 2'(reject_arrive[n]) - 2'(reject_pop[n]);
        if (reject_pop[n]) begin
          reject_head[n] <= !reject_head[n];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reject_arrive[n]) begin
        reject_slot[n][write_slot] <= ret_data[n][17:0];
      end
    end
  end

  // flags, and the entries ready now
  for (genvar n = 0; n < 4; n++) begin : g_flags
    logic [ENTRY_COUNT-1:0] hit;
    logic [ENTRY_COUNT-1:0] set_later;
    logic [ENTRY_COUNT-1:0] set_verified;
    logic [ENTRY_COUNT-1:0] set_failed;
    logic [ENTRY_COUNT-1:0] set_valid;
    logic [ENTRY_COUNT-1:0] clear;
    logic                   flags_clk;
    logic                   failed_kind;
    logic [ENTRY_COUNT-1:0] valid;
    logic [ENTRY_COUNT-1:0] qlc;
    logic [ENTRY_COUNT-1:0] later;
    logic [ENTRY_COUNT-1:0] verified;
    logic [ENTRY_COUNT-1:0] failed;
    logic [ENTRY_COUNT-1:0] flags_ready;
    logic                   flags_found;
    logic [4:0]             flags_index;
    logic                   event_completes;
    logic [ENTRY_COUNT-1:0] wait_later;
    logic [ENTRY_COUNT-1:0] wait_verified;
    logic                   released;

    assign hit = event_valid[n] ? ENTRY_COUNT'(1) << event_entry[n] : '0;
    assign failed_kind = event_fail[n]
                      && (event_kind[n] == RET_PROGRAMMED || event_kind[n] == RET_VERIFIED);
    assign set_later = event_kind[n] == RET_LATER ? hit : '0;
    assign set_verified = event_kind[n] == RET_VERIFIED ? hit : '0;
    assign set_failed = failed_kind ? hit : '0;
    assign set_valid = written && written_channel == 2'(n) ? ENTRY_COUNT'(1) << written_entry : '0;
    assign released = done && !engine_reject && engine_channel == 2'(n);
    assign clear = released ? ENTRY_COUNT'(1) << engine_entry : '0;

    // Entries ready from the flags alone are found by a priority encoder, and
    // the entry that the event in the register completes is looked up beside it,
    // so the two searches run side by side.
    assign flags_ready = valid & later & verified;
    assign wait_later = valid & verified;
    assign wait_verified = valid & later;
    assign event_completes = event_valid[n]
                          && ((event_kind[n] == RET_LATER && wait_later[event_entry[n]])
                              || (event_kind[n] == RET_VERIFIED && wait_verified[event_entry[n]]));

    osp_priority #(.WIDTH(ENTRY_COUNT)) u_ready (
      .request (flags_ready),
      .found   (flags_found),
      .index   (flags_index)
    );

    assign entry_found[n] = flags_found || event_completes;
    assign entry_index[n] = flags_found ? flags_index : event_entry[n];

    osp_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || event_valid[n] || (written && written_channel == 2'(n)) || released),
      .test_enable (scan_en),
      .gated_clk   (flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      if (reset) begin
        valid <= '0;
        qlc <= '0;
        later <= '0;
        verified <= '0;
        failed <= '0;
      end else begin
        valid <= (valid | set_valid) & ~clear;
        qlc <= (set_valid & {ENTRY_COUNT{written_qlc}}) | (qlc & ~set_valid & ~clear);
        later <= (later | set_later) & ~clear;
        verified <= (verified | set_verified) & ~clear;
        failed <= (failed | set_failed) & ~clear;
      end
    end

    assign flag_qlc[n] = qlc;
    assign flag_failed[n] = failed;
  end

  // Ready entries go before rejects, each kind round-robin over the channels,
  // so the SRAM address depends on the entry search alone.
  for (genvar n = 0; n < 4; n++) begin : g_request
    assign reject_waiting[n] = reject_count[n] != 2'd0;
  end

  osp_arbiter4 u_entry_arbiter (
    .request (entry_found),
    .last    (pick_last),
    .found   (entry_any),
    .grant   (entry_channel)
  );

  osp_arbiter4 u_reject_arbiter (
    .request (reject_waiting),
    .last    (pick_last),
    .found   (reject_any),
    .grant   (reject_channel)
  );

  assign pick_entry = !busy && entry_any;
  assign pick_reject = !busy && !entry_any && reject_any;
  assign pick = pick_entry || pick_reject;
  assign pick_channel = entry_any ? entry_channel : reject_channel;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_last <= 2'd3;
    end else if (pick) begin
      pick_last <= pick_channel;
    end
  end

  // handle SRAM, the release read first
  assign sram_enable = pick_entry || write_go;
  assign sram_address = pick_entry ? {entry_channel, entry_index[entry_channel]}
                                   : {write_channel, write_entry[write_channel]};

  osp_sram_128x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (!pick_entry),
    .address    (sram_address),
    .write_data (write_data[write_channel]),
    .read_data  (sram_read_data)
  );

  // release engine
  assign engine_qlc = flag_qlc[engine_channel][engine_entry];
  assign engine_fail = flag_failed[engine_channel][engine_entry];
  assign push = busy && release_ready;
  assign engine_last = engine_reject || engine_page == (engine_qlc ? 2'd3 : 2'd2);
  assign done = push && engine_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (pick) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      engine_channel <= pick_channel;
      engine_reject <= pick_reject;
      engine_first <= pick_entry;
      engine_entry <= entry_index[pick_channel];
      engine_page <= pick_reject ? reject_slot[pick_channel][reject_head[pick_channel]][17:16]
                                 : 2'd0;
    end else begin
      engine_first <= 1'b0;
      if (push) begin
        engine_page <= engine_page + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_reject) begin
      handles[15:0] <= reject_slot[pick_channel][reject_head[pick_channel]][15:0];
    end else if (engine_first) begin
      handles <= sram_read_data;
    end
  end

  always_comb begin
    if (engine_reject) begin
      word_handle = handles[15:0];
      word_code = REL_REJECT;
    end else begin
      word_handle = engine_first ? sram_read_data[15:0] : handles[16*engine_page +: 16];
      word_code = engine_fail ? REL_FAIL : REL_PASS;
    end
  end

  assign release_valid = busy;
  assign release_data = {engine_last && !engine_reject, engine_entry,
                         word_code, engine_channel, engine_page, word_handle};

  // Reject credits wait here from the cycle their word is taken at rel_ until the
  // shared return bus is free, since an entry return may use it in the same cycle.
  for (genvar n = 0; n < 4; n++) begin : g_credit
    always_ff @(posedge clk) begin
      if (reset) begin
        credit_count[n] <= 2'd0;
      end else begin
        credit_count[n] <= credit_count[n]
                         + 2'(reject_taken && taken_channel == 2'(n))
                         - 2'(credit_send && credit_channel == 2'(n));
      end
    end
    assign credit_waiting[n] = credit_count[n] != 2'd0;
  end

  always_comb begin
    credit_channel = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (credit_waiting[n]) begin
        credit_channel = 2'(n);
      end
    end
  end

  assign credit_send = |credit_waiting && !entry_taken;

  // Entry or reject credit back to the partition. An entry goes back only when
  // its last word has been taken at rel_, so that until then its tag stays in
  // the partition's retention lookup, which rejects a late copy of a bit-page.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid_q <= '0;
      free_entry_q <= '0;
      free_reject_q <= 1'b0;
    end else if (entry_taken) begin
      free_valid_q <= 4'b0001 << taken_channel;
      free_entry_q <= taken_entry;
      free_reject_q <= 1'b0;
    end else if (credit_send) begin
      free_valid_q <= 4'b0001 << credit_channel;
      free_reject_q <= 1'b1;
    end else begin
      free_valid_q <= '0;
    end
  end

  assign ret_free_valid = free_valid_q;
  assign ret_free_entry = free_entry_q;
  assign ret_free_reject = free_reject_q;

endmodule
