package chakwal_pkg;

  // buffer count: 10 for Chakwal-FSD, 6 for the six-buffer derivative, chosen at build time by the define
  // CHAKWAL_BUFFERS so that both products come from the same sources
`ifdef CHAKWAL_BUFFERS
  parameter int NUM_BUFFERS = `CHAKWAL_BUFFERS;
`else
  parameter int NUM_BUFFERS = 10;
`endif
  parameter int BUFFER_BITS = 4;

  // widest register field, the stream map
  parameter int REGISTER_BITS = (2 * NUM_BUFFERS > 16) ? 2 * NUM_BUFFERS : 16;

  // bank depth: 512 words, four frames a buffer, unless the define CHAKWAL_DEEP_BANKS builds the
  // deep-buffer derivative's 1,024-word banks of eight frames; the bank wrapper picks the macro by the same define
`ifdef CHAKWAL_DEEP_BANKS
  parameter int BANK_WORDS = 1024;
`else
  parameter int BANK_WORDS = 512;
`endif
  parameter int BANK_ADDRESS_BITS = $clog2(BANK_WORDS);
  parameter int WORDS_PER_SLOT = 128;
  parameter int SLOTS_PER_BUFFER = BANK_WORDS / WORDS_PER_SLOT;
  parameter int SLOT_INDEX_BITS = $clog2(SLOTS_PER_BUFFER);

  // attached sync marker, first bit transmitted is bit 31
  parameter logic [31:0] ASM = 32'h1ACF_FC1D;

  // register addresses
  parameter logic [7:0] ADDR_ID = 8'h00;
  parameter logic [7:0] ADDR_CONTROL = 8'h01;
  parameter logic [7:0] ADDR_STATUS = 8'h02;
  parameter logic [7:0] ADDR_BIST_RESULT = 8'h03;
  parameter logic [7:0] ADDR_SCID = 8'h04;
  parameter logic [7:0] ADDR_SYNC_THRESHOLD = 8'h05;
  parameter logic [7:0] ADDR_SYNC_COUNT = 8'h06;
  parameter logic [7:0] ADDR_RX_CONFIG = 8'h07;
  parameter logic [7:0] ADDR_IDLE_TIMEOUT = 8'h08;
  parameter logic [7:0] ADDR_STREAM_MAP = 8'h09;
  parameter logic [7:0] ADDR_BUFFERS = 8'h0A;
  parameter logic [7:0] ADDR_COUNTERS = 8'h10;
  parameter logic [7:0] ADDR_CHANNEL_MAP = 8'h40;

  parameter logic [31:0] CHIP_ID = 32'h4348_4B31;

  // counter index, from ADDR_COUNTERS
  parameter int CNT_STORED = 0;
  parameter int CNT_DROP_SCID = 1;
  parameter int CNT_DROP_VCID = 2;
  parameter int CNT_DROP_FULL = 3;
  parameter int CNT_GAP = 4;
  parameter int CNT_FILLED = 5;
  parameter int CNT_SKIPPED = 6;
  parameter int CNT_SYNC_LOSS = 7;
  parameter int CNT_FLYWHEEL = 8;
  parameter int CNT_SENT = 9;
  parameter int NUM_COUNTERS = 10;

  // sync states
  parameter logic [1:0] SYNC_SEARCH = 2'd0;
  parameter logic [1:0] SYNC_CHECK = 2'd1;
  parameter logic [1:0] SYNC_LOCK = 2'd2;
  parameter logic [1:0] SYNC_FLYWHEEL = 2'd3;

  // spi commands
  parameter logic [7:0] SPI_WRITE = 8'h02;
  parameter logic [7:0] SPI_READ = 8'h03;

endpackage
