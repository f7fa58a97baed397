// Page queue and chunk requests of a channel.
// The sequencer pushes page handles in program order, and we request the 16 chunks of the
// oldest queued page in ascending order, then move on to the next page. A chunk is requested
// only while one of the eight chunk slots of the staging ring is free, counting every chunk from
// its request until its last read from staging, so each returned beat has room.
module osp_dreq
  import osp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // pages from the sequencer
  input  logic        page_valid,
  output logic        page_ready,
  input  logic [15:0] page_handle,
  input  logic        page_done,
  output logic        idle,

  // chunk requests
  output logic        dreq_valid,
  input  logic        dreq_ready,
  output logic [31:0] dreq_data,

  // staging
  input  logic        chunk_freed
);

  localparam int PAGES = 8;
  localparam int PAGE_BITS = $clog2(PAGES);
  localparam int STAGE_CHUNKS = 8;
  localparam int HELD_BITS = $clog2(STAGE_CHUNKS + 1);
  localparam int CHUNK_INDEX_BITS = $clog2(CHUNKS_PER_PAGE);

  // Pages pushed and not yet streamed are the eight in the queue plus at most one whose chunks
  // have all been requested, because staging holds only half a page.
  localparam int PENDING_BITS = $clog2(PAGES + 2);

  logic [15:0]                 queue [PAGES];
  logic [PAGE_BITS-1:0]        queue_write;
  logic [PAGE_BITS-1:0]        queue_read;
  logic [PAGE_BITS:0]          queue_count;
  logic [PAGE_BITS:0]          queue_count_next;
  logic                        push;
  logic                        pop;
  logic                        request_load;
  logic                        request_clk;
  logic [CHUNK_INDEX_BITS-1:0] chunk;
  logic [CHUNK_INDEX_BITS-1:0] request_chunk;
  logic [15:0]                 request_handle;
  logic [HELD_BITS-1:0]        chunks_held;
  logic [PENDING_BITS-1:0]     pages_pending;
  logic [PENDING_BITS-1:0]     pages_pending_next;

  assign push = page_valid && page_ready;

  // page queue
  for (genvar i = 0; i < PAGES; i++) begin : g_queue
    logic        entry_load;
    logic        entry_clk;
    logic [15:0] handle;

    assign entry_load = push && queue_write == PAGE_BITS'(i);

    osp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      handle <= page_handle;
    end

    assign queue[i] = handle;
  end

  always_comb begin
    queue_count_next = queue_count;
    if (push && !pop) begin
      queue_count_next = queue_count + 1'b1;
    end else if (pop && !push) begin
      queue_count_next = queue_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      page_ready <= 1'b0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count_next;
      page_ready <= queue_count_next != (PAGE_BITS + 1)'(PAGES);
    end
  end

  // chunk requests
  assign request_load = (!dreq_valid || dreq_ready)
                        && queue_count != '0
                        && chunks_held != HELD_BITS'(STAGE_CHUNKS);
  assign pop = request_load && &chunk;

  always_ff @(posedge clk) begin
    if (reset) begin
      dreq_valid <= 1'b0;
      chunk <= '0;
      chunks_held <= '0;
    end else begin
      if (request_load) begin
        dreq_valid <= 1'b1;
        chunk <= chunk + 1'b1;
      end else if (dreq_ready) begin
        dreq_valid <= 1'b0;
      end
      if (request_load && !chunk_freed) begin
        chunks_held <= chunks_held + 1'b1;
      end else if (chunk_freed && !request_load) begin
        chunks_held <= chunks_held - 1'b1;
      end
    end
  end

  osp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_chunk <= chunk;
    request_handle <= queue[queue_read];
  end

  // channel bits are filled at the top
  assign dreq_data = {10'b0, 2'b00, request_chunk, request_handle};

  // pages pushed and not yet streamed
  always_comb begin
    pages_pending_next = pages_pending;
    if (push && !page_done) begin
      pages_pending_next = pages_pending + 1'b1;
    end else if (page_done && !push) begin
      pages_pending_next = pages_pending - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pages_pending <= '0;
      idle <= 1'b1;
    end else begin
      pages_pending <= pages_pending_next;
      idle <= pages_pending_next == '0;
    end
  end

endmodule
