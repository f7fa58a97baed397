// Data path of a channel partition.
// Page handles from the sequencer are queued, and their chunks are requested from the buffer
// manager as staging room frees up. The returned beats are staged in four 256x64 banks, and the
// words are streamed to the flash interface in page order, 4,096 words a page.
module osp_chan_data
  import osp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // beats from the north edge registers
  input  logic         din_valid,
  input  logic [127:0] din_data,

  // chunk requests, to the north edge registers
  output logic         dreq_valid,
  input  logic         dreq_ready,
  output logic [31:0]  dreq_data,

  // pages to stream, in program order, from the sequencer
  input  logic         page_valid,
  output logic         page_ready,
  input  logic [15:0]  page_handle,
  output logic         page_done,
  output logic         idle,

  // program data, to the south edge registers
  output logic         dat_valid,
  input  logic         dat_ready,
  output logic [31:0]  dat,
  output logic         dat_last
);

  logic chunk_freed;

  osp_dreq u_dreq (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .page_valid  (page_valid),
    .page_ready  (page_ready),
    .page_handle (page_handle),
    .page_done   (page_done),
    .idle        (idle),
    .dreq_valid  (dreq_valid),
    .dreq_ready  (dreq_ready),
    .dreq_data   (dreq_data),
    .chunk_freed (chunk_freed)
  );

  osp_stage u_stage (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .din_valid   (din_valid),
    .din_data    (din_data),
    .chunk_freed (chunk_freed),
    .dat_valid   (dat_valid),
    .dat_ready   (dat_ready),
    .dat         (dat),
    .dat_last    (dat_last)
  );

  assign page_done = dat_valid && dat_ready && dat_last;

endmodule
