// Shared widths of the request, command and tag fields.
package rrd_pkg;

  // REQUEST WORD
  localparam int ADDRESS_BITS = 46;
  localparam int ID_BITS = 8;
  localparam int WBUF_BITS = 9;

  // DECODED ADDRESS
  localparam int COLUMN_BITS = 5;
  localparam int BANK_BITS = 4;
  localparam int PC_BITS = 2;
  localparam int ROW_BITS = 16;
  localparam int BANKS = 16;
  localparam int LANES = 4;

  // TAGS
  localparam int TAG_BITS = 9;
  localparam int TAGS = 512;
  localparam int TAG_SRAMS = 4;
  localparam int IDS = 256;

  // REGISTER PORT
  localparam int CSR_ADDRESS_BITS = 12;
  localparam int CSR_DATA_BITS = 32;
  localparam int INTERVAL_BITS = 16;
  localparam int DURATION_BITS = 8;
  localparam int LIMIT_BITS = 4;
  localparam int HASH_MASKS = 6;

  // SCAN
  localparam int PARTITION_CHAINS = 8;
  localparam int TOP_CHAINS = 9;

endpackage
