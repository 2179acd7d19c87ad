// Address hash: each bank and pseudo-channel bit is XORed with a masked parity of the row.
module rrd_front_end_hash
  import rrd_pkg::*;
(
  input  logic [26:0]                          address,   // byte address bits 31:5
  input  logic [HASH_MASKS-1:0][ROW_BITS-1:0]  mask,
  output logic [COLUMN_BITS-1:0]               column,
  output logic [BANK_BITS-1:0]                 bank,
  output logic [PC_BITS-1:0]                   pc,
  output logic [ROW_BITS-1:0]                  row
);

  logic [BANK_BITS-1:0] plain_bank;
  logic [PC_BITS-1:0]   plain_pc;

  // DECODE
  assign column = address[4:0];
  assign plain_bank = address[8:5];
  assign plain_pc = address[10:9];
  assign row = address[26:11];

  // HASH
  always_comb begin
    for (int i = 0; i < BANK_BITS; i++) begin
      bank[i] = plain_bank[i] ^ (^(row & mask[i]));
    end
    for (int i = 0; i < PC_BITS; i++) begin
      pc[i] = plain_pc[i] ^ (^(row & mask[BANK_BITS + i]));
    end
  end

endmodule
