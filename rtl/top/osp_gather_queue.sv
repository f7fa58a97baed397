// State of one channel's descriptor list in the gather SRAM. The entries of a channel are
// linked oldest first through the reserved bits of each SRAM word, and the tail always points
// at a reserved free entry, so a new descriptor is written with a single access. Offers go
// oldest first and every defer marks the offered entry, so the deferred entries are always a
// prefix of the list, kept here as a count and the first unmarked entry.
module osp_gather_queue
  import osp_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  // new descriptor written at reserve, linked to the next reserve
  input  logic       append,
  output logic       reserve_valid,
  output logic [5:0] reserve,
  output logic [5:0] next_reserve,

  // answer to the offer of entry offered
  input  logic       accept,
  input  logic       defer,
  input  logic [5:0] offered,
  input  logic [5:0] offered_next,
  input  logic [5:0] offered_pred,
  input  logic       freed,

  // entry back to the free pool once nothing links to it
  input  logic       release_entry,
  input  logic [5:0] released,

  // new reserve for a full list's tail, linked by the gather
  output logic       link_needed,
  input  logic       link_start,
  input  logic       link_done,

  output logic       offer_ready,
  output logic [5:0] first,
  output logic       has_marked,
  output logic [5:0] last_marked,
  output logic [5:0] tail,

  output logic [6:0] queued,
  output logic [6:0] deferred
);

  logic [QUEUE_DEPTH-1:0] used;
  logic [5:0]             head;
  logic [5:0]             head_next;
  logic [5:0]             link_reserve;
  logic                   free_found;
  logic                   free_found_q;
  logic [5:0]             free_lowest;
  logic [5:0]             free_address;
  logic                   allocate;
  logic                   used_clk;
  logic                   empty;
  logic                   mark;
  logic                   loaded;

  assign empty = queued == 7'd0;
  assign mark = defer && offered == first;

  // Lowest free entry, registered. It is held back for a cycle after each
  // allocation, while a release only adds free entries and needs no wait.
  osp_priority #(.WIDTH(QUEUE_DEPTH)) u_free (
    .request (~used),
    .found   (free_found),
    .index   (free_lowest)
  );

  // An emptied list that lost its reserve takes a new one at once, since no
  // tail needs to be linked to it.
  assign allocate = (append && free_found_q) || link_start
                 || (!reserve_valid && empty && free_found_q);
  assign link_needed = !reserve_valid && !empty && free_found_q;
  assign next_reserve = free_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_found_q <= 1'b0;
    end else begin
      free_found_q <= free_found && !allocate;
    end
  end

  always_ff @(posedge clk) begin
    free_address <= free_lowest;
  end

  // entry use, clocked only when an entry is taken or given back
  osp_clock_gate u_used_gate (
    .clk         (clk),
    .enable      (reset || allocate || release_entry),
    .test_enable (scan_en),
    .gated_clk   (used_clk)
  );

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_used
    always_ff @(posedge used_clk) begin
      if (reset) begin
        used[i] <= 1'b0;
      end else if (allocate && free_address == 6'(i)) begin
        used[i] <= 1'b1;
      end else if (release_entry && released == 6'(i)) begin
        used[i] <= 1'b0;
      end
    end
  end

  // reserve
  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_valid <= 1'b0;
    end else if (append) begin
      reserve_valid <= free_found_q;
    end else if (link_done || (allocate && !link_start)) begin
      reserve_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      reserve <= free_address;
    end else if (link_done) begin
      reserve <= link_reserve;
    end else if (allocate && !link_start) begin
      reserve <= free_address;
    end
    if (link_start) begin
      link_reserve <= free_address;
    end
  end

  // list pointers and counts
  always_comb begin
    head_next = head;
    if (append && empty) begin
      head_next = reserve;
    end else if (accept && offered == head) begin
      head_next = offered_next;
    end
  end

  // A freed pulse wins over a defer in the same cycle, because the partition
  // decided that defer before the change it reports.
  always_ff @(posedge clk) begin
    head <= head_next;

    if (freed) begin
      first <= head_next;
    end else if (append && queued == deferred) begin
      first <= reserve;
    end else if ((accept || mark) && offered == first) begin
      first <= offered_next;
    end

    if (append) begin
      tail <= reserve;
    end else if (accept && offered == tail) begin
      tail <= offered_pred;
    end

    if (mark) begin
      last_marked <= offered;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queued <= '0;
      deferred <= '0;
    end else begin
      queued <= queued + 7'(append) - 7'(accept);
      if (freed) begin
        deferred <= '0;
      end else if (mark) begin
        deferred <= deferred + 7'd1;
      end
    end
  end

  // After reset the channel is disabled until its first load, which raises
  // its freed pulse. We offer nothing before that pulse, so that the first
  // descriptors are not deferred and then taken out of queue order.
  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
    end else if (freed) begin
      loaded <= 1'b1;
    end
  end

  assign offer_ready = loaded && queued != deferred;
  assign has_marked = deferred != 7'd0;

endmodule
