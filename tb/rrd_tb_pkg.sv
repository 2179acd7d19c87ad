package rrd_tb_pkg;

  // REQUEST WORD
  typedef struct packed {
    logic [1:0]  lane;
    logic [3:0]  bank;
    logic [15:0] row;
    logic [4:0]  column;
    logic        write;
    logic [8:0]  wbuf;
    logic [7:0]  id;
  } request_t;

  localparam int WINDOW_DEPTH = 48;
  localparam int SCHEDULER_DEPTH = WINDOW_DEPTH + 1;

  // Register map
  localparam logic [11:0] REG_REFRESH_INTERVAL = 12'h000;
  localparam logic [11:0] REG_REFRESH_DURATION = 12'h004;
  localparam logic [11:0] REG_POSTPONE_LIMIT   = 12'h008;
  localparam logic [11:0] REG_HASH_MASK_0      = 12'h010;
  localparam logic [11:0] REG_HASH_COMMIT      = 12'h028;
  localparam logic [11:0] REG_STATUS           = 12'h02C;

  function automatic logic row_parity(input logic [15:0] row, input logic [15:0] mask);
    return ^(row & mask);
  endfunction

  // Masks are packed as {HASH_MASK_5, ..., HASH_MASK_0}.
  function automatic request_t decode(input logic [63:0] data, input logic [95:0] masks);
    request_t request;
    logic [3:0] bank;
    logic [1:0] channel;
    request.row    = data[31:16];
    request.column = data[9:5];
    bank           = data[13:10];
    channel        = data[15:14];
    for (int i = 0; i < 4; i++)
      request.bank[i] = bank[i] ^ row_parity(request.row, masks[16*i +: 16]);
    for (int j = 0; j < 2; j++)
      request.lane[j] = channel[j] ^ row_parity(request.row, masks[16*(4+j) +: 16]);
    request.write = data[46];
    request.wbuf  = data[55:47];
    request.id    = data[63:56];
    return request;
  endfunction

  // Inverse of the hash: the address bits that land on lane and bank with this row.
  function automatic logic [63:0] encode(input request_t request, input logic [95:0] masks,
                                         input logic [13:0] upper, input logic [4:0] offset);
    logic [63:0] data;
    data = '0;
    data[4:0]   = offset;
    data[9:5]   = request.column;
    for (int i = 0; i < 4; i++)
      data[10+i] = request.bank[i] ^ row_parity(request.row, masks[16*i +: 16]);
    for (int j = 0; j < 2; j++)
      data[14+j] = request.lane[j] ^ row_parity(request.row, masks[16*(4+j) +: 16]);
    data[31:16] = request.row;
    data[45:32] = upper;
    data[46]    = request.write;
    data[55:47] = request.wbuf;
    data[63:56] = request.id;
    return data;
  endfunction

endpackage
