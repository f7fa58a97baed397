// Program scheduler: picks the next complete slot for the sequencer.
// A slot is a candidate when it is complete, not blocked on its predecessor,
// within the chain limit if it is a wordline 0, and its die-plane is idle
// with no verify pending. The pick goes round-robin over die-planes and takes
// the lowest candidate slot on the chosen one. It is pipelined over two
// registered stages; the sequencer checks every rule again before it starts.
module osp_chan_sched
  import osp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic [SLOTS-1:0]      slot_complete,
  input  logic [SLOTS-1:0]      slot_first,
  input  logic [SLOTS-1:0]      slot_blocked,
  input  logic [SLOTS-1:0][3:0] slot_die_plane,
  input  logic [15:0]           die_plane_idle,
  input  logic [15:0]           verify_pending,
  input  logic                  chain_ok,
  input  logic                  go,

  output logic                  pick_valid,
  output logic [SLOTS-1:0]      pick_slot,
  output logic [3:0]            pick_die_plane
);

  logic [SLOTS-1:0][15:0] on_plane;
  logic [15:0]            plane_ok;
  logic [SLOTS-1:0]       eligible;
  logic [15:0]            plane_has;
  logic [SLOTS-1:0]       eligible_q;
  logic [15:0]            plane_has_q;
  logic [3:0]             pointer;
  logic [15:0]            upper;
  logic [15:0]            upper_first;
  logic                   upper_any;
  logic [15:0]            all_first;
  logic                   all_any;
  logic [15:0]            chosen;
  logic [3:0]             chosen_index;
  logic [SLOTS-1:0]       on_chosen;
  logic [SLOTS-1:0]       slot_first_one;
  logic                   slot_any;

  // candidates
  assign plane_ok = die_plane_idle & ~verify_pending;

  always_comb begin
    plane_has = '0;
    for (int i = 0; i < SLOTS; i++) begin
      on_plane[i] = 16'd1 << slot_die_plane[i];
      eligible[i] = slot_complete[i] && !slot_blocked[i] && (!slot_first[i] || chain_ok)
                  && |(on_plane[i] & plane_ok);
      plane_has = plane_has | ({16{eligible[i]}} & on_plane[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eligible_q <= '0;
      plane_has_q <= '0;
    end else begin
      eligible_q <= eligible;
      plane_has_q <= plane_has;
    end
  end

  // round-robin over die-planes, from the pointer upward
  assign upper = plane_has_q & ~((16'd1 << pointer) - 16'd1);

  osp_chan_lowest #(
    .WIDTH (16)
  ) u_upper (
    .bits  (upper),
    .first (upper_first),
    .any   (upper_any)
  );

  osp_chan_lowest #(
    .WIDTH (16)
  ) u_all (
    .bits  (plane_has_q),
    .first (all_first),
    .any   (all_any)
  );

  assign chosen = upper_any ? upper_first : all_first;

  always_comb begin
    chosen_index = '0;
    for (int d = 0; d < 16; d++) begin
      chosen_index = chosen_index | ({4{chosen[d]}} & 4'(d));
    end
  end

  // lowest candidate slot on that die-plane
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      on_chosen[i] = eligible_q[i] && slot_die_plane[i] == chosen_index;
    end
  end

  osp_chan_lowest #(
    .WIDTH (SLOTS)
  ) u_slot (
    .bits  (on_chosen),
    .first (slot_first_one),
    .any   (slot_any)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pointer <= '0;
    end else begin
      pick_valid <= go && all_any && slot_any;
      if (go && all_any && slot_any) begin
        pointer <= chosen_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_slot <= slot_first_one;
    pick_die_plane <= chosen_index;
  end

endmodule
