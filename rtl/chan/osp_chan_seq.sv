// Command sequencer: programs one wordline at a time.
// It takes the scheduler's pick, reads the wordline's records for their
// handles and tag, and checks the start rules once more (predecessor
// programmed or chain limit, a free entry, an idle die-plane with no verify
// pending). It then allocates the entry, sends the write event and issues one
// program-setup per bit-page, each with its page for the data path. The slot
// and its records are freed after the last setup, and the confirm follows.
module osp_chan_seq
  import osp_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,

  // scheduler pick
  input  logic                              pick_valid,
  input  logic [SLOTS-1:0]                  pick_slot,
  input  logic [3:0]                        pick_die_plane,
  output logic                              ready,

  // slot table
  input  logic                              select_qlc,
  input  logic [3:0][RECORD_BITS-1:0]       select_pointers,
  output logic [SLOTS-1:0]                  release_slot,
  output logic [SLOTS-1:0]                  block_slot,

  // record pool
  output logic                              read,
  output logic [RECORD_BITS-1:0]            read_address,
  input  logic                              read_granted,
  input  logic [63:0]                       read_data,
  output logic                              give_back,
  output logic [RECORD_BITS-1:0]            give_back_pointer,
  output logic                              unreserve,
  output logic                              unreserve_qlc,

  // start rules
  input  logic                              enable,
  input  logic                              chain_ok,
  input  logic                              entry_free,
  input  logic [15:0]                       die_plane_idle,
  input  logic [15:0]                       verify_pending,
  output logic [23:0]                       check_tag,
  input  logic                              check_busy,
  input  logic                              check_programmed,

  // start and confirm
  output logic                              start,
  output logic [23:0]                       start_tag,
  output logic                              start_qlc,
  output logic                              start_last,
  output logic [3:0]                        die_plane,
  input  logic [ENTRY_BITS-1:0]             start_entry,
  output logic                              confirm,

  // write event for the scoreboard
  output logic                              write_request,
  output logic                              write_qlc,
  output logic [ENTRY_BITS-1:0]             write_entry,
  output logic [63:0]                       write_handles,
  input  logic                              write_grant,

  // commands
  output logic                              command_request,
  output logic [47:0]                       command,
  input  logic                              command_grant,

  // pages for the data path
  output logic                              page_valid,
  output logic [15:0]                       page_handle,
  input  logic                              page_ready,
  input  logic                              page_taken,

  output logic                              boundary,
  output logic                              slot_freed
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    READ    = 3'd1,
    CHECK   = 3'd2,
    START   = 3'd3,
    WRITE   = 3'd4,
    SETUP   = 3'd5,
    CONFIRM = 3'd6
  } seq_state_t;

  seq_state_t                    state;
  logic [1:0]                    settle;
  logic [SLOTS-1:0]              slot;
  logic                          qlc;
  logic [3:0][RECORD_BITS-1:0]   pointer;
  logic [3:0][15:0]              handle;
  logic [23:0]                   tag;
  logic                          last;
  logic [ENTRY_BITS-1:0]         entry;
  logic [2:0]                    pages;
  logic [2:0]                    issued;
  logic [2:0]                    received;
  logic                          read_wait;
  logic [1:0]                    read_index;
  logic [1:0]                    bitpage;
  logic [3:0]                    ahead;
  logic                          first;
  logic                          plane_ok;
  logic                          rules_ok;
  logic                          setup_grant;
  logic                          last_setup;

  assign pages = qlc ? 3'd4 : 3'd3;
  assign first = tag[7:0] == 8'd0;
  assign plane_ok = die_plane_idle[die_plane] && !verify_pending[die_plane];
  assign rules_ok = enable && entry_free && plane_ok && (first ? chain_ok : check_programmed);
  assign ready = state == IDLE && settle == 2'd0;
  assign boundary = state == IDLE || state == READ;

  // record reads, one a cycle, data the cycle after
  assign read = state == READ && issued != pages;
  assign read_address = pointer[issued[1:0]];

  // predecessor tag for the entry lookup
  assign check_tag = {tag[23:8], tag[7:0] - 8'd1};

  // Only the sequencer allocates entries, adds chains or leaves a die-plane
  // idle state for a program, and a configuration cannot load here, so the
  // rules checked in CHECK still hold in START except for a verify issued on
  // the die-plane meanwhile.
  assign start = state == START && plane_ok;
  assign start_tag = tag;
  assign start_qlc = qlc;
  assign start_last = last;
  assign block_slot = {SLOTS{state == CHECK && !first && !check_busy && !check_programmed}} & slot;

  // write event
  assign write_request = state == WRITE;
  assign write_qlc = qlc;
  assign write_entry = entry;
  assign write_handles = {qlc ? handle[3] : 16'd0, handle[2], handle[1], handle[0]};

  // commands: setups pace themselves to the page queue and the data port
  always_comb begin
    command_request = 1'b0;
    command = {4'd0, 1'b0, qlc, tag, 2'd0, 16'd0};
    if (state == SETUP) begin
      command_request = !page_valid && page_ready && ahead < 4'd8;
      command = {OP_PROGRAM_SETUP, 1'b0, qlc, tag, bitpage, handle[bitpage]};
    end else if (state == CONFIRM) begin
      command_request = 1'b1;
      command = {OP_PROGRAM_CONFIRM, 1'b0, qlc, tag, 2'd0, 16'd0};
    end
  end

  assign setup_grant = state == SETUP && command_grant;
  assign last_setup = {1'b0, bitpage} == pages - 3'd1;
  assign confirm = state == CONFIRM && command_grant;

  // the slot and its records go back once the setups are out
  assign give_back = setup_grant;
  assign give_back_pointer = pointer[bitpage];
  assign release_slot = {SLOTS{setup_grant && last_setup}} & slot;
  assign unreserve = setup_grant && last_setup;
  assign unreserve_qlc = qlc;
  assign slot_freed = setup_grant && last_setup;

  // state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      settle <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end else if (pick_valid) begin
            state <= READ;
          end
        end
        READ: begin
          if (received == pages) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (!(check_busy && !first)) begin
            state <= rules_ok ? START : IDLE;
            settle <= 2'd3;
          end
        end
        START: begin
          state <= plane_ok ? WRITE : IDLE;
        end
        WRITE: begin
          if (write_grant) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (setup_grant && last_setup) begin
            state <= CONFIRM;
          end
        end
        CONFIRM: begin
          if (command_grant) begin
            state <= IDLE;
            settle <= 2'd3;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // wordline registers
  always_ff @(posedge clk) begin
    if (ready && pick_valid) begin
      slot <= pick_slot;
      die_plane <= pick_die_plane;
      qlc <= select_qlc;
      pointer <= select_pointers;
      last <= 1'b0;
    end else if (read_wait) begin
      last <= last | read_data[DSC_LAST_BIT];
    end
    read_index <= issued[1:0];
    if (read_wait) begin
      handle[read_index] <= read_data[15:0];
      if (read_index == 2'd0) begin
        tag <= read_data[41:18];
      end
    end
    if (start) begin
      entry <= start_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
      received <= '0;
      read_wait <= 1'b0;
      bitpage <= '0;
    end else begin
      read_wait <= read && read_granted;
      if (state == IDLE) begin
        issued <= '0;
        received <= '0;
        bitpage <= '0;
      end else begin
        if (read && read_granted) begin
          issued <= issued + 3'd1;
        end
        if (read_wait) begin
          received <= received + 3'd1;
        end
        if (setup_grant) begin
          bitpage <= bitpage + 2'd1;
        end
      end
    end
  end

  // page handed to the data path with each setup
  always_ff @(posedge clk) begin
    if (reset) begin
      page_valid <= 1'b0;
    end else if (setup_grant) begin
      page_valid <= 1'b1;
    end else if (page_ready) begin
      page_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_grant) begin
      page_handle <= handle[bitpage];
    end
  end

  // setups issued and not yet matched by a whole page at the data pins
  always_ff @(posedge clk) begin
    if (reset) begin
      ahead <= '0;
    end else begin
      ahead <= ahead + {3'd0, setup_grant} - {3'd0, page_taken};
    end
  end

endmodule
