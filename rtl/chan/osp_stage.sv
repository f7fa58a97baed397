// Staging ring and program data output of a channel.
// Returned beats are written in arrival order into a 512-beat ring over four 256x64 banks, where
// bit 0 of the beat address picks the bank pair. We read the staged data back 64 bits at a time,
// in word order, into a three-entry read-ahead buffer, in any cycle in which the bank is not being
// written, and hand out one 32-bit word per cycle.
module osp_stage
  import osp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // beats
  input  logic         din_valid,
  input  logic [127:0] din_data,

  // last read of a chunk
  output logic         chunk_freed,

  // program data
  output logic         dat_valid,
  input  logic         dat_ready,
  output logic [31:0]  dat,
  output logic         dat_last
);

  localparam int RING_BEATS = 512;
  localparam int BEAT_BITS = $clog2(RING_BEATS);
  localparam int CHUNK_BEAT_BITS = $clog2(CHUNK_BEATS);
  localparam int BANKS = 4;
  localparam int READ_AHEAD = 3;
  localparam int USED_BITS = $clog2(READ_AHEAD + 1);

  // Pointers carry one bit above the ring so that full and empty differ. A page is exactly
  // two turns of the ring, so that bit is also the page half and marks the last word.
  logic [BEAT_BITS:0]    write_beat;
  logic [BEAT_BITS+1:0]  read_pointer;
  logic [1:0]            read_bank;
  logic                  staged;
  logic                  bank_busy;
  logic                  buffer_room;
  logic                  read_issue;
  logic [63:0]           bank_data [BANKS];

  logic                  fill_valid;
  logic [1:0]            fill_bank;
  logic [READ_AHEAD-1:0] fill_entry;
  logic                  fill_last;

  logic [63:0]           buffer_data [READ_AHEAD];
  logic [READ_AHEAD-1:0] buffer_last;
  logic [READ_AHEAD-1:0] buffer_valid;
  logic [READ_AHEAD-1:0] buffer_tail;
  logic [READ_AHEAD-1:0] buffer_head;
  logic [USED_BITS-1:0]  buffer_used;
  logic                  head_half;
  logic [63:0]           head_data;
  logic                  head_last;
  logic                  head_valid;
  logic                  take;
  logic                  entry_freed;

  // beat writes
  always_ff @(posedge clk) begin
    if (reset) begin
      write_beat <= '0;
    end else if (din_valid) begin
      write_beat <= write_beat + 1'b1;
    end
  end

  // staging banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic writing;
    logic reading;

    assign writing = din_valid && write_beat[0] == 1'(bank / 2);
    assign reading = read_issue && read_bank == 2'(bank);

    osp_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (writing || reading),
      .write      (writing),
      .address    (writing ? write_beat[BEAT_BITS-1:1] : read_pointer[BEAT_BITS:2]),
      .write_data (din_data[64 * (bank % 2) +: 64]),
      .read_data  (bank_data[bank])
    );
  end

  // Reads go in word order and a write to the pair always wins. Consecutive beats alternate
  // pairs, so a read waits at most one cycle. The room check uses the registered count alone,
  // to keep the output handshake out of the bank enables, and the third entry covers the
  // cycle that this costs.
  assign read_bank = read_pointer[1:0];
  assign staged = read_pointer[BEAT_BITS+1:1] != write_beat;
  assign bank_busy = din_valid && write_beat[0] == read_pointer[1];
  assign buffer_room = buffer_used != USED_BITS'(READ_AHEAD);
  assign read_issue = staged && !bank_busy && buffer_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      buffer_tail <= READ_AHEAD'(1);
      fill_valid <= 1'b0;
      chunk_freed <= 1'b0;
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
        buffer_tail <= {buffer_tail[READ_AHEAD-2:0], buffer_tail[READ_AHEAD-1]};
      end
      fill_valid <= read_issue;
      chunk_freed <= read_issue && &read_pointer[CHUNK_BEAT_BITS:0];
    end
  end

  always_ff @(posedge clk) begin
    fill_bank <= read_bank;
    fill_entry <= buffer_tail;
    fill_last <= &read_pointer;
  end

  // read-ahead buffer, one-hot head and tail
  for (genvar i = 0; i < READ_AHEAD; i++) begin : g_buffer
    logic        entry_load;
    logic        entry_clk;
    logic [63:0] data;
    logic        last;
    logic        valid;

    assign entry_load = fill_valid && fill_entry[i];

    osp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= bank_data[fill_bank];
      last <= fill_last;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else if (entry_load) begin
        valid <= 1'b1;
      end else if (entry_freed && buffer_head[i]) begin
        valid <= 1'b0;
      end
    end

    assign buffer_data[i] = data;
    assign buffer_last[i] = last;
    assign buffer_valid[i] = valid;
  end

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    head_valid = 1'b0;
    for (int i = 0; i < READ_AHEAD; i++) begin
      head_data = head_data | ({64{buffer_head[i]}} & buffer_data[i]);
      head_last = head_last | (buffer_head[i] & buffer_last[i]);
      head_valid = head_valid | (buffer_head[i] & buffer_valid[i]);
    end
  end

  assign take = head_valid && (!dat_valid || dat_ready);
  assign entry_freed = take && head_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_head <= READ_AHEAD'(1);
      head_half <= 1'b0;
      buffer_used <= '0;
    end else begin
      if (take) begin
        head_half <= !head_half;
      end
      if (entry_freed) begin
        buffer_head <= {buffer_head[READ_AHEAD-2:0], buffer_head[READ_AHEAD-1]};
      end
      if (read_issue && !entry_freed) begin
        buffer_used <= buffer_used + 1'b1;
      end else if (entry_freed && !read_issue) begin
        buffer_used <= buffer_used - 1'b1;
      end
    end
  end

  // program data out
  always_ff @(posedge clk) begin
    if (reset) begin
      dat_valid <= 1'b0;
      dat_last <= 1'b0;
    end else if (take) begin
      dat_valid <= 1'b1;
      dat_last <= head_last && head_half;
    end else if (dat_ready) begin
      dat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      dat <= head_half ? head_data[63:32] : head_data[31:0];
    end
  end

endmodule
