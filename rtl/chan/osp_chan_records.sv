// Record pool: the 128x64 record SRAM, a map of free records and the count
// of records that are neither used nor reserved.
// A slot reserves its whole wordline's records as it opens, and each bit-page
// then takes the lowest free record. The match stage writes that record in
// every cycle that holds a descriptor, so the SRAM controls never wait for
// the pairing decision; a record that is not taken stays free.
module osp_chan_records
  import osp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // pairing
  input  logic                   write,
  input  logic [63:0]            write_data,
  output logic [RECORD_BITS-1:0] free_pointer,
  input  logic                   take,
  input  logic                   reserve,
  input  logic                   reserve_qlc,
  output logic [7:0]             available,

  // sequencer
  input  logic                   read,
  input  logic [RECORD_BITS-1:0] read_address,
  output logic                   read_granted,
  output logic [63:0]            read_data,
  input  logic                   give_back,
  input  logic [RECORD_BITS-1:0] give_back_pointer,
  input  logic                   unreserve,
  input  logic                   unreserve_qlc
);

  logic [RECORDS-1:0]     free_map;
  logic [RECORDS-1:0]     free_first;
  logic [RECORDS-1:0]     returned_one;
  logic                   free_any;
  logic                   sram_write;
  logic [RECORD_BITS-1:0] sram_address;
  logic [7:0]             returned;
  logic [7:0]             restored;

  // lowest free record
  osp_chan_lowest #(
    .WIDTH (RECORDS)
  ) u_lowest (
    .bits  (free_map),
    .first (free_first),
    .any   (free_any)
  );

  always_comb begin
    free_pointer = '0;
    for (int i = 0; i < RECORDS; i++) begin
      free_pointer = free_pointer | ({RECORD_BITS{free_first[i]}} & RECORD_BITS'(i));
    end
  end

  // SRAM port, the pairing write goes first
  assign sram_write = write && free_any;
  assign sram_address = sram_write ? free_pointer : read_address;
  assign read_granted = read && !sram_write;

  osp_sram_128x64 u_sram (
    .clk        (clk),
    .enable     (sram_write || read),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // free map
  assign returned_one = give_back ? {{(RECORDS - 1){1'b0}}, 1'b1} << give_back_pointer : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~(free_first & {RECORDS{take}})) | returned_one;
    end
  end

  // records neither used nor reserved
  assign returned = unreserve ? (unreserve_qlc ? 8'd4 : 8'd3) : 8'd0;
  assign restored = available + returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      available <= 8'(RECORDS);
    end else if (reserve) begin
      available <= restored - (reserve_qlc ? 8'd4 : 8'd3);
    end else begin
      available <= restored;
    end
  end

endmodule
