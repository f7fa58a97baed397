// Retention entries of the channel: allocation, tags, order and events.
// An entry is taken when a wordline starts to program and keeps its tag
// until the scoreboard returns it. A program status reads the entry's tag in
// one cycle and, in the next, moves the entry on and frees the verify of its
// predecessor. Events for the top wait as flags on their entries and leave
// one per cycle, lowest entry first.
module osp_chan_entries
  import osp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // allocation at program start
  input  logic                  start,
  input  logic [23:0]           start_tag,
  input  logic                  start_qlc,
  input  logic                  start_last,
  output logic [ENTRY_BITS-1:0] start_entry,
  output logic                  entry_free,

  // program status, one cycle after the die-plane lookup
  input  logic                  programmed,
  input  logic [ENTRY_BITS-1:0] programmed_entry,
  input  logic                  programmed_fail,
  output logic                  status_applied,

  // verify status
  input  logic                  verified,
  input  logic [ENTRY_BITS-1:0] verified_entry,

  // verify issue
  input  logic [15:0]           die_plane_idle,
  output logic                  verify_valid,
  output logic [ENTRY_BITS-1:0] verify_entry,
  output logic [23:0]           verify_tag,
  output logic                  verify_qlc,
  input  logic                  verify_take,
  input  logic                  verify_enable,

  // events waiting as flags
  output logic                  event_valid,
  output logic [2:0]            event_kind,
  output logic [ENTRY_BITS-1:0] event_entry,
  output logic                  event_fail,
  input  logic                  event_grant,

  // entries returned by the scoreboard
  input  logic                  release_valid,
  input  logic [ENTRY_BITS-1:0] release_entry,
  output logic                  released,

  // lookups for the offered descriptor and the sequencer
  input  logic [23:0]           offer_pred_tag,
  input  logic [7:0]            offer_wordline,
  output logic                  offer_pred_held,
  output logic                  offer_retained,
  input  logic [23:0]           check_tag,
  output logic                  check_programmed,
  output logic                  check_busy,

  // summaries
  output logic [15:0]           verify_pending,
  output logic                  chain_ok,
  output logic [5:0]            in_use
);

  typedef enum logic [2:0] {
    FREE     = 3'd0,
    PROGRAM  = 3'd1,
    WAIT     = 3'd2,
    PENDING  = 3'd3,
    VERIFY   = 3'd4,
    DONE     = 3'd5
  } entry_state_t;

  entry_state_t [ENTRIES-1:0]         state;
  logic [ENTRIES-1:0][23:0]           tag;
  logic [ENTRIES-1:0]                 qlc;
  logic [ENTRIES-1:0]                 last;
  logic [ENTRIES-1:0]                 flag_programmed;
  logic [ENTRIES-1:0]                 flag_fail;
  logic [ENTRIES-1:0]                 flag_later;
  logic [ENTRIES-1:0]                 flag_verified;

  logic [ENTRIES-1:0]                 is_free;
  logic [ENTRIES-1:0]                 start_one;
  logic [ENTRIES-1:0]                 programmed_one;
  logic                               status_valid;
  logic [ENTRIES-1:0]                 status_one;
  logic                               status_fail;
  logic [23:0]                        status_tag;
  logic [ENTRIES-1:0]                 verified_one;
  logic [ENTRIES-1:0]                 release_one;
  logic [ENTRIES-1:0]                 candidate;
  logic [ENTRIES-1:0]                 candidate_one;
  logic                               candidate_any;
  logic                               pick_valid;
  logic [ENTRIES-1:0]                 verify_one;
  logic [ENTRIES-1:0]                 is_pending;
  logic [ENTRIES-1:0]                 read_select;
  logic [23:0]                        read_tag;
  logic [23:0]                        lookup_tag;
  logic [ENTRIES-1:0]                 lookup_match;
  logic [ENTRIES-1:0]                 offer_block;
  logic [ENTRIES-1:0]                 later;
  logic [ENTRIES-1:0]                 flagged;
  logic [ENTRIES-1:0]                 event_one;
  logic [ENTRIES-1:0]                 grant_one;
  logic [ENTRIES-1:0]                 grant_programmed;
  logic [ENTRIES-1:0]                 grant_later;
  logic [ENTRIES-1:0]                 grant_verified;
  logic [5:0]                         waiting_count;
  logic [5:0]                         use_count;

  // decoded requests
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      is_free[j] = state[j] == FREE;
      programmed_one[j] = programmed && programmed_entry == ENTRY_BITS'(j);
      verified_one[j] = verified && verified_entry == ENTRY_BITS'(j);
      release_one[j] = release_valid && release_entry == ENTRY_BITS'(j) && state[j] == DONE;
    end
  end

  assign released = |release_one;

  // allocation
  osp_chan_lowest #(
    .WIDTH (ENTRIES)
  ) u_allocate (
    .bits  (is_free),
    .first (start_one),
    .any   (entry_free)
  );

  always_comb begin
    start_entry = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      start_entry = start_entry | ({ENTRY_BITS{start_one[j]}} & ENTRY_BITS'(j));
    end
  end

  // verify candidates, on an idle die-plane
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      is_pending[j] = state[j] == PENDING;
      candidate[j] = is_pending[j] && die_plane_idle[tag[j][23:20]];
    end
  end

  osp_chan_lowest #(
    .WIDTH (ENTRIES)
  ) u_verify (
    .bits  (candidate),
    .first (candidate_one),
    .any   (candidate_any)
  );

  // A program status takes the tag read port first and the lookup
  // comparators in the cycle after; the verify pick and the sequencer's
  // check wait for those cycles.
  assign read_select = programmed ? programmed_one : candidate_one;
  assign check_busy = status_valid;
  assign status_applied = status_valid;

  always_comb begin
    read_tag = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      read_tag = read_tag | ({24{read_select[j]}} & tag[j]);
    end
  end

  // The pick is a cycle old when it is used. Only its own issue takes an
  // entry out of PENDING, and its die-plane is checked again here.
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= candidate_any && !programmed;
    end
  end

  always_ff @(posedge clk) begin
    verify_one <= candidate_one;
    verify_tag <= read_tag;
    verify_qlc <= |(candidate_one & qlc);
  end

  always_comb begin
    verify_entry = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      verify_entry = verify_entry | ({ENTRY_BITS{verify_one[j]}} & ENTRY_BITS'(j));
    end
  end

  assign verify_valid = pick_valid && |(verify_one & is_pending) && die_plane_idle[verify_tag[23:20]];

  // program status, tag read
  always_ff @(posedge clk) begin
    if (reset) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= programmed;
    end
  end

  always_ff @(posedge clk) begin
    status_one <= programmed_one;
    status_fail <= programmed_fail;
    status_tag <= read_tag;
  end

  // program status, predecessor lookup and update
  assign lookup_tag = status_valid ? {status_tag[23:8], status_tag[7:0] - 8'd1} : check_tag;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      lookup_match[j] = tag[j] == lookup_tag;
      later[j] = status_valid && status_tag[7:0] != 8'd0 && lookup_match[j] && state[j] == WAIT;
    end
  end

  // The predecessor counts as programmed once its status has been received.
  always_comb begin
    check_programmed = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      check_programmed = check_programmed
                       | (lookup_match[j] & (state[j] inside {WAIT, PENDING, VERIFY, DONE}));
    end
  end

  // pairing lookups, any entry in use, sharing the block compare
  always_comb begin
    offer_pred_held = 1'b0;
    offer_retained = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      offer_block[j] = !is_free[j] && tag[j][23:8] == offer_pred_tag[23:8];
      offer_pred_held = offer_pred_held | (offer_block[j] && tag[j][7:0] == offer_pred_tag[7:0]);
      offer_retained = offer_retained | (offer_block[j] && tag[j][7:0] == offer_wordline);
    end
  end

  // event flags, lowest entry first and programmed before later
  assign flagged = flag_programmed | flag_later | flag_verified;

  osp_chan_lowest #(
    .WIDTH (ENTRIES)
  ) u_event (
    .bits  (flagged),
    .first (event_one),
    .any   (event_valid)
  );

  always_comb begin
    event_entry = '0;
    event_kind = RET_VERIFIED;
    event_fail = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      event_entry = event_entry | ({ENTRY_BITS{event_one[j]}} & ENTRY_BITS'(j));
      event_fail = event_fail | (event_one[j] & flag_programmed[j] & flag_fail[j]);
    end
    if (|(event_one & flag_programmed)) begin
      event_kind = RET_PROGRAMMED;
    end else if (|(event_one & flag_later)) begin
      event_kind = RET_LATER;
    end
  end

  assign grant_one = event_one & {ENTRIES{event_grant}};
  assign grant_programmed = grant_one & flag_programmed;
  assign grant_later = grant_one & flag_later & ~flag_programmed;
  assign grant_verified = grant_one & flag_verified & ~flag_programmed & ~flag_later;

  // entry state, flags and tags
  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    logic        gated_clk;
    logic [23:0] tag_q;
    logic        qlc_q;
    logic        last_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        state[j] <= FREE;
      end else begin
        unique case (state[j])
          FREE: begin
            if (start && start_one[j]) begin
              state[j] <= PROGRAM;
            end
          end
          PROGRAM: begin
            if (status_valid && status_one[j]) begin
              state[j] <= last[j] ? PENDING : WAIT;
            end
          end
          WAIT: begin
            if (later[j]) begin
              state[j] <= PENDING;
            end
          end
          PENDING: begin
            if (verify_take && verify_one[j]) begin
              state[j] <= verify_enable ? VERIFY : DONE;
            end
          end
          VERIFY: begin
            if (verified_one[j]) begin
              state[j] <= DONE;
            end
          end
          DONE: begin
            if (release_one[j]) begin
              state[j] <= FREE;
            end
          end
          default: begin
            state[j] <= FREE;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        flag_programmed[j] <= 1'b0;
        flag_fail[j] <= 1'b0;
        flag_later[j] <= 1'b0;
        flag_verified[j] <= 1'b0;
      end else begin
        if (state[j] == PROGRAM && status_valid && status_one[j]) begin
          flag_programmed[j] <= 1'b1;
          flag_fail[j] <= status_fail;
        end else if (grant_programmed[j]) begin
          flag_programmed[j] <= 1'b0;
        end
        if ((state[j] == PROGRAM && status_valid && status_one[j] && last[j]) || later[j]) begin
          flag_later[j] <= 1'b1;
        end else if (grant_later[j]) begin
          flag_later[j] <= 1'b0;
        end
        if (state[j] == PENDING && verify_take && verify_one[j] && !verify_enable) begin
          flag_verified[j] <= 1'b1;
        end else if (grant_verified[j]) begin
          flag_verified[j] <= 1'b0;
        end
      end
    end

    // Tags change only at allocation, and the clock gate alone selects the
    // cycle, so the tag registers need no load enable of their own.
    osp_clock_gate u_gate (
      .clk         (clk),
      .enable      (start && start_one[j]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tag_q <= start_tag;
      qlc_q <= start_qlc;
      last_q <= start_last;
    end

    assign tag[j] = tag_q;
    assign qlc[j] = qlc_q;
    assign last[j] = last_q;
  end

  // Entries that wait for a successor, counting a wordline 0 in flight that
  // will wait once programmed, so a new chain never takes the last entry.
  always_comb begin
    waiting_count = '0;
    use_count = '0;
    verify_pending = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      waiting_count = waiting_count + 6'(state[j] == WAIT
                    || (state[j] == PROGRAM && tag[j][7:0] == 8'd0 && !last[j]));
      use_count = use_count + 6'(!is_free[j]);
      verify_pending = verify_pending | ({16{state[j] == PENDING}} & (16'd1 << tag[j][23:20]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_ok <= 1'b1;
      in_use <= '0;
    end else begin
      chain_ok <= waiting_count < 6'(CHAIN_LIMIT);
      in_use <= use_count;
    end
  end

endmodule
