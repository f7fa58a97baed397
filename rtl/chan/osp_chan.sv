// Channel partition: pairs descriptors into wordlines, programs them on one
// flash channel, and reports their retention events to the top.
// Every port is registered at the edge. Offers pass the pairing unit, whose
// complete slots the scheduler hands to the command sequencer; die-plane
// states and retention entries follow each program through its status and
// verify, and the data path streams the pages in program order.
module osp_chan
  import osp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  // descriptor offers from the gather (north)
  input  logic         dsc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  dsc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         dsc_accept,
  output logic         dsc_defer,
  output logic         dsc_freed,

  // page data beats and chunk requests (north)
  input  logic         din_valid,
  input  logic [127:0] din_data,
  input  logic         din_last,
  output logic         dreq_valid,
  input  logic         dreq_ready,
  output logic [31:0]  dreq_data,

  // retention events and entry returns (north)
  output logic         ret_valid,
  output logic [2:0]   ret_kind,
  output logic [4:0]   ret_entry,
  output logic [63:0]  ret_data,
  input  logic         ret_free_valid,
  input  logic [4:0]   ret_free_entry,
  input  logic         ret_free_reject,

  // configuration and status (north)
  input  logic         cfg_valid,
  input  logic [1:0]   cfg_data,
  output logic         cfg_ack,
  output logic [5:0]   stat_open,
  output logic [5:0]   stat_entries,

  // flash interface controller (south)
  output logic         ch_cmd_valid,
  input  logic         ch_cmd_ready,
  output logic [47:0]  ch_cmd,
  output logic         ch_dat_valid,
  input  logic         ch_dat_ready,
  output logic [31:0]  ch_dat,
  output logic         ch_dat_last,
  input  logic         ch_sts_valid,
  input  logic [15:0]  ch_sts
);

  logic                              reset;

  // edge registers
  logic                              offer_valid;
  logic [49:0]                       offer_data;
  logic                              beat_valid;
  logic [127:0]                      beat_data;
  logic                              free_valid;
  logic [ENTRY_BITS-1:0]             free_entry;
  logic                              free_reject;
  logic                              config_valid;
  logic [1:0]                        config_data;
  logic                              status_valid;
  logic [15:0]                       status;
  logic                              page_taken;
  logic                              dat_skid_valid;
  logic [31:0]                       dat_skid;
  logic                              dat_skid_last;
  logic                              offer_clk;
  logic                              beat_clk;

  // configuration
  logic [1:0]                        config_q;
  logic [2:0]                        holdoff;
  logic                              config_load;
  logic                              enable;
  logic                              verify_enable;

  // pairing
  logic                              pair_busy;
  logic                              pair_accept;
  logic                              pair_defer;
  logic [23:0]                       pred_tag;
  logic                              pred_held;
  logic                              retained;
  logic                              record_write;
  logic [63:0]                       record_data;
  logic                              record_take;
  logic                              reserve;
  logic                              reserve_qlc;
  logic                              reject_valid;
  logic [17:0]                       reject_data;
  logic                              reject_taken;
  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS-1:0]                  slot_complete;
  logic [SLOTS-1:0]                  slot_first;
  logic [SLOTS-1:0]                  slot_blocked;
  logic [SLOTS-1:0][3:0]             slot_die_plane;
  logic                              select_qlc;
  logic [3:0][RECORD_BITS-1:0]       select_pointers;
  logic [SLOTS-1:0]                  release_slot;
  logic [SLOTS-1:0]                  block_slot;

  // record pool
  logic [RECORD_BITS-1:0]            record_pointer;
  logic [7:0]                        records_available;
  logic                              record_read;
  logic [RECORD_BITS-1:0]            record_read_address;
  logic                              record_read_granted;
  logic [63:0]                       record_read_data;
  logic                              give_back;
  logic [RECORD_BITS-1:0]            give_back_pointer;
  logic                              unreserve;
  logic                              unreserve_qlc;

  // scheduler and sequencer
  logic                              pick_valid;
  logic [SLOTS-1:0]                  pick_slot;
  logic [3:0]                        pick_die_plane;
  logic                              seq_ready;
  logic                              schedule_go;
  logic [23:0]                       check_tag;
  logic                              check_busy;
  logic                              check_programmed;
  logic                              start;
  logic [23:0]                       start_tag;
  logic                              start_qlc;
  logic                              start_last;
  logic [3:0]                        seq_die_plane;
  logic [ENTRY_BITS-1:0]             start_entry;
  logic                              confirm;
  logic                              write_request;
  logic                              write_qlc;
  logic [ENTRY_BITS-1:0]             write_entry;
  logic [63:0]                       write_handles;
  logic                              write_grant;
  logic                              seq_command_request;
  logic [47:0]                       seq_command;
  logic                              seq_command_grant;
  logic                              page_valid;
  logic [15:0]                       page_handle;
  logic                              page_ready;
  logic                              boundary;
  logic                              slot_freed;

  // die-planes and entries
  logic [15:0]                       die_plane_idle;
  logic                              verified;
  logic [ENTRY_BITS-1:0]             verified_entry;
  logic                              verified_fail;
  logic                              programmed;
  logic [ENTRY_BITS-1:0]             programmed_entry;
  logic                              programmed_fail;
  logic                              status_applied;
  logic                              entry_free;
  logic                              verify_valid;
  logic [ENTRY_BITS-1:0]             verify_entry;
  logic [23:0]                       verify_tag;
  logic                              verify_qlc;
  logic                              verify_take;
  logic                              verify_issue;
  logic                              flag_valid;
  logic [2:0]                        flag_kind;
  logic [ENTRY_BITS-1:0]             flag_entry;
  logic                              flag_fail;
  logic                              flag_grant;
  logic                              released;
  logic [15:0]                       verify_pending;
  logic                              chain_ok;
  logic [5:0]                        in_use;

  // events and outputs
  logic                              event_any;
  logic [2:0]                        event_kind;
  logic [ENTRY_BITS-1:0]             event_entry;
  logic [63:0]                       event_data;
  logic                              event_clk;
  logic                              command_load;
  logic [47:0]                       command_next;
  logic                              command_clk;
  logic                              freed_pending;
  logic                              freed_cause;
  logic                              freed_send;
  logic [5:0]                        open_count;

  // data path
  logic                              data_dreq_valid;
  logic [31:0]                       data_dreq_data;
  logic                              data_dat_valid;
  logic [31:0]                       data_dat;
  logic                              data_dat_last;
  logic                              dat_take;
  logic                              dat_push;

  // Scan chains are stitched by the flow; test_mode and scan_in have no
  // function before that.
  assign scan_out = '0;

  // reset, registered once at the edge
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // north inputs
  osp_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (dsc_valid),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_data <= dsc_data[49:0];
  end

  osp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (din_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= din_data;
  end

  // The input valids follow their pins and have no reset of their own: our
  // reset is registered once more than the top's, and an offer sent in the
  // top's first cycle out of reset must not be cleared here. The units behind
  // them are held in reset meanwhile.
  always_ff @(posedge clk) begin
    offer_valid <= dsc_valid;
    beat_valid <= din_valid;
    free_valid <= ret_free_valid;
    config_valid <= cfg_valid;
    status_valid <= ch_sts_valid;
    page_taken <= ch_dat_valid && ch_dat_ready && ch_dat_last;
    free_entry <= ret_free_entry;
    free_reject <= ret_free_reject;
    config_data <= cfg_data;
    status <= ch_sts;
  end

  // Configuration loads only between wordlines. After an acknowledge we
  // ignore cfg_valid for eight cycles, the time the top needs to drop it,
  // so that one request is acknowledged once.
  assign config_load = config_valid && holdoff == 3'd0 && boundary;
  assign enable = config_q[0];
  assign verify_enable = config_q[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      // Disabled until the first load, which the top sends after either
      // reset, so that no offer is taken under a value never written.
      config_q <= 2'b10;
      holdoff <= '0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= config_load;
      if (config_load) begin
        config_q <= config_data;
        holdoff <= 3'd7;
      end else if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end
    end
  end

  // pairing
  osp_chan_pair u_pair (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .offer_valid       (offer_valid),
    .offer_data        (offer_data),
    .enable            (enable),
    .busy              (pair_busy),
    .accept            (pair_accept),
    .defer             (pair_defer),
    .pred_tag          (pred_tag),
    .pred_held         (pred_held),
    .retained          (retained),
    .records_available (records_available),
    .record_pointer    (record_pointer),
    .record_write      (record_write),
    .record_data       (record_data),
    .record_take       (record_take),
    .reserve           (reserve),
    .reserve_qlc       (reserve_qlc),
    .reject_valid      (reject_valid),
    .reject_data       (reject_data),
    .reject_taken      (reject_taken),
    .credit_return     (free_valid && free_reject),
    .slot_valid        (slot_valid),
    .slot_complete     (slot_complete),
    .slot_first        (slot_first),
    .slot_blocked      (slot_blocked),
    .slot_die_plane    (slot_die_plane),
    .select            (pick_slot),
    .select_qlc        (select_qlc),
    .select_pointers   (select_pointers),
    .release_slot      (release_slot),
    .block_slot        (block_slot),
    .unblock           (status_applied)
  );

  // record pool
  osp_chan_records u_records (
    .clk               (clk),
    .reset             (reset),
    .write             (record_write),
    .write_data        (record_data),
    .free_pointer      (record_pointer),
    .take              (record_take),
    .reserve           (reserve),
    .reserve_qlc       (reserve_qlc),
    .available         (records_available),
    .read              (record_read),
    .read_address      (record_read_address),
    .read_granted      (record_read_granted),
    .read_data         (record_read_data),
    .give_back         (give_back),
    .give_back_pointer (give_back_pointer),
    .unreserve         (unreserve),
    .unreserve_qlc     (unreserve_qlc)
  );

  // scheduler
  assign schedule_go = seq_ready && !pick_valid && enable && entry_free;

  osp_chan_sched u_sched (
    .clk            (clk),
    .reset          (reset),
    .slot_complete  (slot_complete),
    .slot_first     (slot_first),
    .slot_blocked   (slot_blocked),
    .slot_die_plane (slot_die_plane),
    .die_plane_idle (die_plane_idle),
    .verify_pending (verify_pending),
    .chain_ok       (chain_ok),
    .go             (schedule_go),
    .pick_valid     (pick_valid),
    .pick_slot      (pick_slot),
    .pick_die_plane (pick_die_plane)
  );

  // command sequencer
  osp_chan_seq u_seq (
    .clk               (clk),
    .reset             (reset),
    .pick_valid        (pick_valid),
    .pick_slot         (pick_slot),
    .pick_die_plane    (pick_die_plane),
    .ready             (seq_ready),
    .select_qlc        (select_qlc),
    .select_pointers   (select_pointers),
    .release_slot      (release_slot),
    .block_slot        (block_slot),
    .read              (record_read),
    .read_address      (record_read_address),
    .read_granted      (record_read_granted),
    .read_data         (record_read_data),
    .give_back         (give_back),
    .give_back_pointer (give_back_pointer),
    .unreserve         (unreserve),
    .unreserve_qlc     (unreserve_qlc),
    .enable            (enable),
    .chain_ok          (chain_ok),
    .entry_free        (entry_free),
    .die_plane_idle    (die_plane_idle),
    .verify_pending    (verify_pending),
    .check_tag         (check_tag),
    .check_busy        (check_busy),
    .check_programmed  (check_programmed),
    .start             (start),
    .start_tag         (start_tag),
    .start_qlc         (start_qlc),
    .start_last        (start_last),
    .die_plane         (seq_die_plane),
    .start_entry       (start_entry),
    .confirm           (confirm),
    .write_request     (write_request),
    .write_qlc         (write_qlc),
    .write_entry       (write_entry),
    .write_handles     (write_handles),
    .write_grant       (write_grant),
    .command_request   (seq_command_request),
    .command           (seq_command),
    .command_grant     (seq_command_grant),
    .page_valid        (page_valid),
    .page_handle       (page_handle),
    .page_ready        (page_ready),
    .page_taken        (page_taken),
    .boundary          (boundary),
    .slot_freed        (slot_freed)
  );

  // die-planes
  osp_chan_planes u_planes (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .status_valid      (status_valid),
    .status            (status),
    .start             (start),
    .start_die_plane   (seq_die_plane),
    .start_entry       (start_entry),
    .confirm           (confirm),
    .confirm_die_plane (seq_die_plane),
    .verify            (verify_issue),
    .verify_die_plane  (verify_tag[23:20]),
    .verify_entry      (verify_entry),
    .idle              (die_plane_idle),
    .verified          (verified),
    .verified_entry    (verified_entry),
    .verified_fail     (verified_fail),
    .programmed        (programmed),
    .programmed_entry  (programmed_entry),
    .programmed_fail   (programmed_fail)
  );

  // retention entries
  osp_chan_entries u_entries (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .start            (start),
    .start_tag        (start_tag),
    .start_qlc        (start_qlc),
    .start_last       (start_last),
    .start_entry      (start_entry),
    .entry_free       (entry_free),
    .programmed       (programmed),
    .programmed_entry (programmed_entry),
    .programmed_fail  (programmed_fail),
    .status_applied   (status_applied),
    .verified         (verified),
    .verified_entry   (verified_entry),
    .die_plane_idle   (die_plane_idle),
    .verify_valid     (verify_valid),
    .verify_entry     (verify_entry),
    .verify_tag       (verify_tag),
    .verify_qlc       (verify_qlc),
    .verify_take      (verify_take),
    .verify_enable    (verify_enable),
    .event_valid      (flag_valid),
    .event_kind       (flag_kind),
    .event_entry      (flag_entry),
    .event_fail       (flag_fail),
    .event_grant      (flag_grant),
    .release_valid    (free_valid && !free_reject),
    .release_entry    (free_entry),
    .released         (released),
    .offer_pred_tag   (pred_tag),
    .offer_wordline   (offer_data[25:18]),
    .offer_pred_held  (pred_held),
    .offer_retained   (retained),
    .check_tag        (check_tag),
    .check_programmed (check_programmed),
    .check_busy       (check_busy),
    .verify_pending   (verify_pending),
    .chain_ok         (chain_ok),
    .in_use           (in_use)
  );

  // Commands: a verify goes ahead of the sequencer's next command. With
  // verify disabled the entry moves on at the same point, without a command.
  assign verify_take = verify_valid && (!verify_enable || !ch_cmd_valid);
  assign verify_issue = verify_take && verify_enable;
  assign seq_command_grant = seq_command_request && !ch_cmd_valid && !verify_issue;
  assign command_load = verify_issue || seq_command_grant;
  assign command_next = verify_issue ? {OP_READ_VERIFY, 1'b0, verify_qlc, verify_tag, 2'd0, 16'd0}
                                     : seq_command;

  osp_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    ch_cmd <= command_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ch_cmd_valid <= 1'b0;
    end else if (command_load) begin
      ch_cmd_valid <= 1'b1;
    end else if (ch_cmd_ready) begin
      ch_cmd_valid <= 1'b0;
    end
  end

  // Retention events, one a cycle. A verify status goes straight to the
  // output register; the rest wait in their sources.
  always_comb begin
    event_any = 1'b1;
    event_kind = RET_VERIFIED;
    event_entry = verified_entry;
    event_data = {63'd0, verified_fail};
    write_grant = 1'b0;
    reject_taken = 1'b0;
    flag_grant = 1'b0;
    if (verified) begin
      event_kind = RET_VERIFIED;
    end else if (write_request) begin
      event_kind = write_qlc ? RET_WRITE_QLC : RET_WRITE_TLC;
      event_entry = write_entry;
      event_data = write_handles;
      write_grant = 1'b1;
    end else if (reject_valid) begin
      event_kind = RET_REJECT;
      event_entry = '0;
      event_data = {46'd0, reject_data};
      reject_taken = 1'b1;
    end else if (flag_valid) begin
      event_kind = flag_kind;
      event_entry = flag_entry;
      event_data = {63'd0, flag_fail};
      flag_grant = 1'b1;
    end else begin
      event_any = 1'b0;
    end
  end

  osp_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_any),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    ret_kind <= event_kind;
    ret_entry <= event_entry;
    ret_data <= event_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= event_any;
    end
  end

  // Answers and the freed pulse. A freed pulse is held back while an offer
  // is between the edge and its answer: that offer may have been checked
  // against the old state, and its defer must reach the gather before the
  // pulse that clears the defer marks.
  assign freed_cause = slot_freed || released || status_applied || (free_valid && free_reject) || config_load;
  assign freed_send = freed_pending && !pair_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      dsc_accept <= 1'b0;
      dsc_defer <= 1'b0;
      dsc_freed <= 1'b0;
      freed_pending <= 1'b0;
    end else begin
      dsc_accept <= pair_accept;
      dsc_defer <= pair_defer;
      dsc_freed <= freed_send;
      freed_pending <= (freed_pending && !freed_send) || freed_cause;
    end
  end

  // status
  always_comb begin
    open_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      open_count = open_count + 6'(slot_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_open <= '0;
      stat_entries <= '0;
    end else begin
      stat_open <= open_count;
      stat_entries <= in_use;
    end
  end

  // The sequencer paces setups by whole pages at the pins, so the data
  // path's own page_done and idle are not needed here.
  /* verilator lint_off PINCONNECTEMPTY */
  osp_chan_data u_data (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .din_valid   (beat_valid),
    .din_data    (beat_data),
    .dreq_valid  (data_dreq_valid),
    .dreq_ready  (!dreq_valid),
    .dreq_data   (data_dreq_data),
    .page_valid  (page_valid),
    .page_ready  (page_ready),
    .page_handle (page_handle),
    .page_done   (),
    .idle        (),
    .dat_valid   (data_dat_valid),
    .dat_ready   (!dat_skid_valid),
    .dat         (data_dat),
    .dat_last    (data_dat_last)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // chunk requests, one in the edge register at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      dreq_valid <= 1'b0;
    end else if (data_dreq_valid && !dreq_valid) begin
      dreq_valid <= 1'b1;
    end else if (dreq_ready) begin
      dreq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_dreq_valid && !dreq_valid) begin
      dreq_data <= data_dreq_data;
    end
  end

  // Program data leaves through an output register and a skid register, so
  // the data path sees a ready from a flop and the port runs every cycle.
  assign dat_take = ch_dat_valid && ch_dat_ready;
  assign dat_push = data_dat_valid && !dat_skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      ch_dat_valid <= 1'b0;
      dat_skid_valid <= 1'b0;
    end else if (!ch_dat_valid || dat_take) begin
      ch_dat_valid <= dat_skid_valid || dat_push;
      dat_skid_valid <= 1'b0;
    end else if (dat_push) begin
      dat_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ch_dat_valid || dat_take) begin
      if (dat_skid_valid) begin
        ch_dat <= dat_skid;
      end else if (dat_push) begin
        ch_dat <= data_dat;
      end
    end else if (dat_push) begin
      dat_skid <= data_dat;
      dat_skid_last <= data_dat_last;
    end
  end

  // The last flag is a control output, so it is reset with the valid and is
  // never unknown at the pin.
  always_ff @(posedge clk) begin
    if (reset) begin
      ch_dat_last <= 1'b0;
    end else if (!ch_dat_valid || dat_take) begin
      if (dat_skid_valid) begin
        ch_dat_last <= dat_skid_last;
      end else if (dat_push) begin
        ch_dat_last <= data_dat_last;
      end
    end
  end

endmodule
