// Pairing of offered descriptors into open-wordline slots.
// In the cycle after an offer is registered we check the record count and
// look for the predecessor and the wordline itself among the retention
// entries. In the next cycle the descriptor is matched against every slot
// tag, its predecessor is looked for among the slots with the same
// comparators, and the hit, the pick of the lowest free slot and the slot
// update close in that one cycle. A slot opened in that cycle is forwarded
// into the record check of the descriptor behind it, so the two stages take
// one descriptor per cycle.
module osp_chan_pair
  import osp_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // offer from the edge register
  input  logic                              offer_valid,
  input  logic [49:0]                       offer_data,
  input  logic                              enable,
  output logic                              busy,
  output logic                              accept,
  output logic                              defer,

  // predecessor and own wordline held in a retention entry
  output logic [23:0]                       pred_tag,
  input  logic                              pred_held,
  input  logic                              retained,

  // record pool
  input  logic [7:0]                        records_available,
  input  logic [RECORD_BITS-1:0]            record_pointer,
  output logic                              record_write,
  output logic [63:0]                       record_data,
  output logic                              record_take,
  output logic                              reserve,
  output logic                              reserve_qlc,

  // rejects and their credits
  output logic                              reject_valid,
  output logic [17:0]                       reject_data,
  input  logic                              reject_taken,
  input  logic                              credit_return,

  // slot view for the scheduler
  output logic [SLOTS-1:0]                  slot_valid,
  output logic [SLOTS-1:0]                  slot_complete,
  output logic [SLOTS-1:0]                  slot_first,
  output logic [SLOTS-1:0]                  slot_blocked,
  output logic [SLOTS-1:0][3:0]             slot_die_plane,

  // sequencer access
  input  logic [SLOTS-1:0]                  select,
  output logic                              select_qlc,
  output logic [3:0][RECORD_BITS-1:0]       select_pointers,
  input  logic [SLOTS-1:0]                  release_slot,
  input  logic [SLOTS-1:0]                  block_slot,
  input  logic                              unblock
);

  // slot table
  logic [SLOTS-1:0]                         valid;
  logic [SLOTS-1:0][23:0]                   tag;
  logic [SLOTS-1:0]                         qlc;
  logic [SLOTS-1:0][3:0]                    mask;
  logic [SLOTS-1:0][3:0][RECORD_BITS-1:0]   pointer;
  logic [SLOTS-1:0]                         blocked;

  // checks on the registered offer
  logic [7:0]       offer_wordline;
  logic [3:0]       offer_need;
  logic [3:0]       offer_bitpage;

  // match stage
  logic             match_valid;
  logic [49:0]      match_data;
  logic [3:0]       match_bitpage;
  logic             match_tlc_bitpage3;
  logic             match_retained;
  logic             match_pred_ok;
  logic [7:0]       match_pred_wordline;
  logic             match_records_now;
  logic             match_records_after;
  logic             opened_last;
  logic [23:0]      match_tag;
  logic             match_qlc;
  logic [3:0]       match_need;

  // decision
  logic [SLOTS-1:0] block_vector;
  logic [SLOTS-1:0] hit_vector;
  logic [SLOTS-1:0] pred_vector;
  logic [SLOTS-1:0] clash_vector;
  logic [SLOTS-1:0] free_first;
  logic             free_any;
  logic             hit;
  logic             hit_clash;
  logic             pred_ok;
  logic             records_ok;
  logic             can_open;
  logic             go;
  logic             rejecting;
  logic             reject_now;
  logic             reject_accept;
  logic             holding;
  logic             hit_write;
  logic             open;

  // rejects
  logic [1:0]       credits;
  logic [1:0]       reject_count;
  logic [17:0]      reject_head;
  logic [17:0]      reject_tail;

  // check stage
  assign offer_wordline = offer_data[25:18];
  assign offer_need = offer_data[48] ? 4'd4 : 4'd3;
  assign pred_tag = {offer_data[41:26], offer_wordline - 8'd1};

  always_comb begin
    offer_bitpage = '0;
    offer_bitpage[offer_data[17:16]] = 1'b1;
  end

  assign match_tag = match_data[41:18];
  assign match_qlc = match_data[48];
  assign match_need = match_qlc ? 4'd4 : 4'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= offer_valid;
    end
  end

  // The descriptor in the match stage may open a slot in this same cycle, so
  // we also check the record count as if it did; opened_last then picks the
  // right one. Entries are allocated only by the sequencer, so a predecessor
  // held in an entry stays held.
  always_ff @(posedge clk) begin
    if (offer_valid) begin
      match_data <= offer_data;
      match_bitpage <= offer_bitpage;
      match_tlc_bitpage3 <= !offer_data[48] && offer_data[17:16] == 2'd3;
      match_retained <= retained;
      match_pred_ok <= offer_wordline == 8'd0 || pred_held;
      match_pred_wordline <= pred_tag[7:0];
      match_records_now <= records_available >= {4'd0, offer_need};
      match_records_after <= records_available >= {4'd0, offer_need} + {4'd0, match_need};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      opened_last <= 1'b0;
    end else begin
      opened_last <= open;
    end
  end

  // match and predecessor against every slot
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      block_vector[i] = valid[i] && tag[i][23:8] == match_tag[23:8];
      hit_vector[i] = block_vector[i] && tag[i][7:0] == match_tag[7:0];
      pred_vector[i] = block_vector[i] && tag[i][7:0] == match_pred_wordline;
      clash_vector[i] = |(mask[i] & match_bitpage) || qlc[i] != match_qlc || (match_bitpage[3] && !qlc[i]);
    end
  end

  assign hit = |hit_vector;
  assign hit_clash = |(hit_vector & clash_vector);

  osp_chan_lowest #(
    .WIDTH (SLOTS)
  ) u_free (
    .bits  (~valid),
    .first (free_first),
    .any   (free_any)
  );

  // A miss on a wordline that has left its slot for retention is a late
  // duplicate, and is rejected rather than opening a slot that cannot
  // complete. Both miss terms come from the check stage, off the loop.
  assign pred_ok = match_pred_ok || |pred_vector;
  assign records_ok = opened_last ? match_records_after : match_records_now;
  assign can_open = free_any && records_ok && pred_ok;
  assign go = match_valid && enable;
  assign rejecting = hit ? hit_clash : (match_retained || (match_tlc_bitpage3 && can_open));
  assign reject_now = go && rejecting;
  assign reject_accept = (reject_now || holding) && credits != 2'd0;
  assign hit_write = go && hit && !hit_clash;
  assign open = go && !hit && can_open && !match_tlc_bitpage3 && !match_retained;

  assign accept = reject_accept || hit_write || open;
  assign defer = match_valid && !reject_now && !hit_write && !open;
  assign busy = offer_valid || match_valid || holding;

  // A deferred reject could be overtaken by later pages of its wordline, so
  // without a credit the reject holds its offer. The gather sends nothing
  // else meanwhile, which keeps match_data in place.
  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
    end else begin
      holding <= (reject_now || holding) && credits == 2'd0;
    end
  end

  // record pool
  assign record_write = match_valid;
  assign record_data = {14'd0, match_data};
  assign record_take = hit_write || open;
  assign reserve = open;
  assign reserve_qlc = match_qlc;

  // slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic                         gated_clk;
    logic                         tag_clk;
    logic                         write;
    logic                         valid_q;
    logic [3:0]                   mask_q;
    logic [23:0]                  tag_q;
    logic                         qlc_q;
    logic [3:0][RECORD_BITS-1:0]  pointer_q;

    assign write = (hit_vector[i] && hit_write) || (free_first[i] && open);

    osp_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || match_valid || release_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset || release_slot[i]) begin
        valid_q <= 1'b0;
        mask_q <= '0;
      end else if (write) begin
        valid_q <= 1'b1;
        mask_q <= mask_q | match_bitpage;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (write) begin
        pointer_q[match_data[17:16]] <= record_pointer;
      end
    end

    // The lowest free slot takes the tag of every descriptor in the match
    // stage, before the decision, which keeps the loop off its clock gate.
    // A free slot's tag is never read, so this is harmless when the slot
    // does not open.
    osp_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (match_valid && free_first[i]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= match_tag;
      qlc_q <= match_qlc;
    end

    assign valid[i] = valid_q;
    assign mask[i] = mask_q;
    assign tag[i] = tag_q;
    assign qlc[i] = qlc_q;
    assign pointer[i] = pointer_q;
  end

  // A status may make a blocked slot's predecessor programmed, so it clears
  // every mark, also one set in the same cycle.
  always_ff @(posedge clk) begin
    if (reset || unblock) begin
      blocked <= '0;
    end else begin
      blocked <= (blocked | block_slot) & ~(free_first & {SLOTS{open}});
    end
  end

  // scheduler view
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_complete[i] = valid[i] && &mask[i][2:0] && (mask[i][3] || !qlc[i]);
      slot_first[i] = tag[i][7:0] == 8'd0;
      slot_die_plane[i] = tag[i][23:20];
    end
  end

  assign slot_valid = valid;
  assign slot_blocked = blocked;

  // sequencer read of one slot
  always_comb begin
    select_qlc = 1'b0;
    select_pointers = '0;
    for (int i = 0; i < SLOTS; i++) begin
      select_qlc = select_qlc | (select[i] & qlc[i]);
      select_pointers = select_pointers | ({4 * RECORD_BITS{select[i]}} & pointer[i]);
    end
  end

  // reject credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 2'(REJECT_CREDITS);
    end else begin
      credits <= credits - {1'b0, reject_accept} + {1'b0, credit_return};
    end
  end

  // Reject events wait in arrival order. Two places hold every reject that
  // the credits allow.
  always_ff @(posedge clk) begin
    if (reset) begin
      reject_count <= '0;
    end else begin
      reject_count <= reject_count + {1'b0, reject_accept} - {1'b0, reject_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (reject_accept && (reject_count == 2'd0 || (reject_count == 2'd1 && reject_taken))) begin
      reject_head <= match_data[17:0];
    end else if (reject_taken) begin
      reject_head <= reject_tail;
    end
    if (reject_accept) begin
      reject_tail <= match_data[17:0];
    end
  end

  assign reject_valid = reject_count != 2'd0;
  assign reject_data = reject_head;

endmodule
