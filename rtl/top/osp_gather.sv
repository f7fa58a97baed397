// Descriptor gather: four channel lists of up to 64 descriptors in one 256x64 SRAM.
// An incoming descriptor waits in the hold register until its channel has a reserved entry
// and the SRAM port is free, then it is written at {channel, entry} with bits 55:50 linking
// to the channel's next reserve. One offer at a time goes out on the shared dsc_ bus: we pick
// a channel round-robin among those with an unmarked descriptor, read its first unmarked one,
// pulse that partition's dsc_valid and hold dsc_data until it answers. An accepted entry that
// follows deferred ones is unlinked by a read and write of its predecessor.
module osp_gather
  import osp_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // descriptors from the pin register
  input  logic             in_valid,
  input  logic [63:0]      in_data,
  output logic             in_take,

  // offers to the partitions
  output logic [3:0]       dsc_valid,
  output logic [63:0]      dsc_data,
  input  logic [3:0]       dsc_accept,
  input  logic [3:0]       dsc_defer,
  input  logic [3:0]       dsc_freed,

  // status
  output logic [3:0][6:0]  queued,
  output logic [3:0][6:0]  deferred,
  output logic [3:0]       stall
);

  localparam int LINK_LSB = 50;

  typedef enum logic [2:0] {
    GATHER_IDLE,
    GATHER_READ,
    GATHER_SEND,
    GATHER_WAIT,
    GATHER_LINK_READ,
    GATHER_LINK_WRITE
  } gather_state_t;

  logic [3:0]      accept_q;
  logic [3:0]      defer_q;
  logic [3:0]      freed_q;

  logic            hold_valid;
  logic [63:0]     hold_data;
  logic [1:0]      hold_channel;

  logic [3:0]      append;
  logic [3:0]      reserve_valid;
  logic [3:0][5:0] reserve;
  logic [3:0][5:0] next_reserve;
  logic [3:0]      accept;
  logic [3:0]      defer;
  logic [3:0]      release_entry;
  logic [3:0]      link_needed;
  logic [3:0]      link_start;
  logic [3:0]      link_done;
  logic [3:0]      offer_ready;
  logic [3:0][5:0] first;
  logic [3:0]      has_marked;
  logic [3:0][5:0] last_marked;
  logic [3:0][5:0] tail;

  gather_state_t   state;
  logic [1:0]      channel;
  logic [5:0]      offered;
  logic [5:0]      offered_next;
  logic [5:0]      offered_pred;
  logic            offered_has_pred;
  logic            offer_found;
  logic [1:0]      offer_grant;
  logic            link_any;
  logic [1:0]      link_channel;
  logic            link_unlinks;
  logic [5:0]      link_address;
  logic [5:0]      link_target;
  logic            answered;
  logic            accepted;

  logic            engine_access;
  logic            write_go;
  logic            sram_enable;
  logic            sram_write;
  logic [7:0]      sram_address;
  logic [63:0]     sram_write_data;
  logic [63:0]     sram_read_data;
  logic [63:0]     linked_word;

  logic [3:0]      dsc_valid_q;
  logic [63:0]     dsc_data_q;
  logic            unused_bits;

  // answers from the partitions
  always_ff @(posedge clk) begin
    if (reset) begin
      accept_q <= '0;
      defer_q <= '0;
      freed_q <= '0;
    end else begin
      accept_q <= dsc_accept;
      defer_q <= dsc_defer;
      freed_q <= dsc_freed;
    end
  end

  // hold register
  assign in_take = in_valid && !hold_valid;
  assign hold_channel = hold_data[DSC_CHANNEL_LSB +: 2];

  // A write to the channel whose answer is being taken waits a cycle, because
  // both move the list pointers.
  assign write_go = hold_valid && reserve_valid[hold_channel] && !engine_access
                 && !(answered && channel == hold_channel);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (in_take) begin
      hold_valid <= 1'b1;
    end else if (write_go) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      hold_data <= in_data;
    end
  end

  assign unused_bits = ^hold_data[63:LINK_LSB];

  // channel lists
  assign answered = state == GATHER_WAIT && (accept_q[channel] || defer_q[channel]);
  assign accepted = answered && accept_q[channel];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_queue
    assign append[c] = write_go && hold_channel == 2'(c);
    assign accept[c] = accepted && channel == 2'(c);
    assign defer[c] = answered && !accept_q[channel] && channel == 2'(c);
    assign release_entry[c] = channel == 2'(c)
                           && ((accepted && !offered_has_pred)
                               || (state == GATHER_LINK_WRITE && link_unlinks));
    assign link_start[c] = state == GATHER_IDLE && link_any && link_channel == 2'(c);
    assign link_done[c] = state == GATHER_LINK_WRITE && !link_unlinks && channel == 2'(c);

    osp_gather_queue u_queue (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .append        (append[c]),
      .reserve_valid (reserve_valid[c]),
      .reserve       (reserve[c]),
      .next_reserve  (next_reserve[c]),
      .accept        (accept[c]),
      .defer         (defer[c]),
      .offered       (offered),
      .offered_next  (offered_next),
      .offered_pred  (offered_pred),
      .freed         (freed_q[c]),
      .release_entry (release_entry[c]),
      .released      (offered),
      .link_needed   (link_needed[c]),
      .link_start    (link_start[c]),
      .link_done     (link_done[c]),
      .offer_ready   (offer_ready[c]),
      .first         (first[c]),
      .has_marked    (has_marked[c]),
      .last_marked   (last_marked[c]),
      .tail          (tail[c]),
      .queued        (queued[c]),
      .deferred      (deferred[c])
    );

    assign stall[c] = queued[c] == 7'(QUEUE_DEPTH) && deferred[c] == 7'(QUEUE_DEPTH);
  end

  // offer and link sequence
  osp_arbiter4 u_arbiter (
    .request (offer_ready),
    .last    (channel),
    .found   (offer_found),
    .grant   (offer_grant)
  );

  always_comb begin
    link_channel = 2'd0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (link_needed[c]) begin
        link_channel = 2'(c);
      end
    end
  end

  assign link_any = |link_needed;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= GATHER_IDLE;
      channel <= 2'd3;
    end else begin
      case (state)
        GATHER_IDLE: begin
          if (link_any) begin
            state <= GATHER_LINK_READ;
            channel <= link_channel;
          end else if (offer_found) begin
            state <= GATHER_READ;
            channel <= offer_grant;
          end
        end
        GATHER_READ: begin
          state <= GATHER_SEND;
        end
        GATHER_SEND: begin
          state <= GATHER_WAIT;
        end
        GATHER_WAIT: begin
          if (accepted && offered_has_pred) begin
            state <= GATHER_LINK_READ;
          end else if (answered) begin
            state <= GATHER_IDLE;
          end
        end
        GATHER_LINK_READ: begin
          state <= GATHER_LINK_WRITE;
        end
        default: begin
          state <= GATHER_IDLE;
        end
      endcase
    end
  end

  // A link step either points a full list's tail at its new reserve, or
  // unlinks an accepted entry by pointing its predecessor past it.
  always_ff @(posedge clk) begin
    if (state == GATHER_IDLE) begin
      offered <= first[offer_grant];
      offered_has_pred <= has_marked[offer_grant];
      offered_pred <= last_marked[offer_grant];
      link_unlinks <= !link_any;
      link_address <= tail[link_channel];
      link_target <= next_reserve[link_channel];
    end else if (state == GATHER_SEND) begin
      offered_next <= sram_read_data[LINK_LSB +: 6];
    end else if (state == GATHER_WAIT) begin
      link_address <= offered_pred;
      link_target <= offered_next;
    end
  end

  // descriptor SRAM, the sequence first
  assign engine_access = state == GATHER_READ || state == GATHER_LINK_READ
                      || state == GATHER_LINK_WRITE;
  assign sram_enable = engine_access || write_go;
  assign sram_write = state == GATHER_LINK_WRITE || (write_go && !engine_access);

  always_comb begin
    linked_word = sram_read_data;
    linked_word[LINK_LSB +: 6] = link_target;
  end

  always_comb begin
    case (state)
      GATHER_READ: begin
        sram_address = {channel, offered};
        sram_write_data = linked_word;
      end
      GATHER_LINK_READ, GATHER_LINK_WRITE: begin
        sram_address = {channel, link_address};
        sram_write_data = linked_word;
      end
      default: begin
        sram_address = {hold_channel, reserve[hold_channel]};
        sram_write_data = {8'd0, next_reserve[hold_channel], hold_data[LINK_LSB-1:0]};
      end
    endcase
  end

  osp_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // shared offer bus, without the link bits
  always_ff @(posedge clk) begin
    if (reset) begin
      dsc_valid_q <= '0;
    end else if (state == GATHER_SEND) begin
      dsc_valid_q <= 4'b0001 << channel;
    end else begin
      dsc_valid_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == GATHER_SEND) begin
      dsc_data_q <= {14'd0, sram_read_data[LINK_LSB-1:0]};
    end
  end

  assign dsc_valid = dsc_valid_q;
  assign dsc_data = dsc_data_q;

endmodule
