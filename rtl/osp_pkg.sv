// Moshi-OSP shared sizes, field positions and codes
package osp_pkg;

  // sizing
  localparam int SLOTS = 40;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int RECORDS = 128;
  localparam int RECORD_BITS = 7;
  localparam int ENTRIES = 32;
  localparam int ENTRY_BITS = 5;
  localparam int CHANNELS = 4;
  localparam int DIES = 8;
  localparam int PLANES = 2;
  localparam int PAGE_WORDS = 4096;
  localparam int CHUNK_BEATS = 64;
  localparam int CHUNKS_PER_PAGE = 16;
  localparam int QUEUE_DEPTH = 64;
  localparam int CHAN_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 21;

  // descriptor fields
  localparam int DSC_HANDLE_LSB = 0;
  localparam int DSC_BITPAGE_LSB = 16;
  localparam int DSC_WORDLINE_LSB = 18;
  localparam int DSC_BLOCK_LSB = 26;
  localparam int DSC_PLANE_BIT = 38;
  localparam int DSC_DIE_LSB = 39;
  localparam int DSC_CHANNEL_LSB = 42;
  localparam int DSC_STREAM_LSB = 44;
  localparam int DSC_QLC_BIT = 48;
  localparam int DSC_LAST_BIT = 49;

  // command opcodes, cmd[47:44]
  localparam logic [3:0] OP_PROGRAM_SETUP = 4'h1;
  localparam logic [3:0] OP_PROGRAM_CONFIRM = 4'h2;
  localparam logic [3:0] OP_READ_VERIFY = 4'h3;

  // status fields
  localparam int STS_DIE_LSB = 0;
  localparam int STS_PLANE_BIT = 3;
  localparam int STS_VERIFY_BIT = 4;
  localparam int STS_FAIL_BIT = 5;

  // release codes, rel_data[21:20]
  localparam logic [1:0] REL_PASS = 2'd0;
  localparam logic [1:0] REL_FAIL = 2'd1;
  localparam logic [1:0] REL_REJECT = 2'd2;

  // retention events from a partition, ret_kind
  localparam logic [2:0] RET_WRITE_TLC = 3'd1;
  localparam logic [2:0] RET_WRITE_QLC = 3'd2;
  localparam logic [2:0] RET_PROGRAMMED = 3'd3;
  localparam logic [2:0] RET_LATER = 3'd4;
  localparam logic [2:0] RET_VERIFIED = 3'd5;
  localparam logic [2:0] RET_REJECT = 3'd6;

  // retention entries that may wait for a successor
  localparam int CHAIN_LIMIT = 31;

  // reject releases in flight per channel
  localparam int REJECT_CREDITS = 2;

  // APB register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CH_CFG = 12'h010;
  localparam logic [11:0] REG_CH_STATUS = 12'h020;
  localparam logic [11:0] REG_CH_REJECTS = 12'h030;
  localparam logic [11:0] REG_CH_FAILS = 12'h040;
  localparam logic [11:0] REG_CH_PROGRAMS = 12'h050;
  localparam logic [31:0] ID_VALUE = 32'h4F53_5031;

endpackage
