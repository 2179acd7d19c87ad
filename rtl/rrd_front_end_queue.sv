// Port registers of both request ports and the queue that keeps their requests in acceptance order.
module rrd_front_end_queue
  import rrd_pkg::*;
#(
  localparam int ENTRY_BITS = ID_BITS + WBUF_BITS + 1 + ROW_BITS + BANK_BITS + COLUMN_BITS + PC_BITS,
  localparam int KEY_BITS = ID_BITS + PC_BITS
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           port_enable,     // synchronized rst_n, before the pipeline
  input  logic                           open,            // configured and no hash commit waiting
  input  logic [HASH_MASKS-1:0][ROW_BITS-1:0] mask,

  // request ports
  input  logic                           req0_valid,
  input  logic [63:0]                    req0_data,
  input  logic                           req1_valid,
  input  logic [63:0]                    req1_data,
  output logic                           req_ready,

  // two oldest entries
  output logic [1:0]                     head_valid,
  output logic [1:0][ENTRY_BITS-1:0]     head,
  output logic [1:0][KEY_BITS-1:0]       head_key,        // register copy of the head ID and pseudo-channel
  input  logic                           take_one,
  input  logic                           take_two,

  output logic                           empty,
  output logic                           ready_register
);

  localparam int DEPTH = 6;
  localparam int PORT_BITS = 27 + ID_BITS + WBUF_BITS + 1;   // address 31:5, write, wbuf, ID

  function automatic logic [KEY_BITS-1:0] key_of(logic [ENTRY_BITS-1:0] value);
    return {value[ENTRY_BITS-1 -: ID_BITS], value[PC_BITS-1:0]};
  endfunction

  logic [DEPTH-1:0][ENTRY_BITS-1:0]  entry;
  logic [DEPTH-1:0]                  read_select;    // one-hot, oldest entry
  logic [DEPTH-1:0]                  write_select;   // one-hot, first free entry
  logic [2:0]                        count;
  logic [2:0]                        next_count;
  logic [2:0][2:0]                   count_after;    // per take count
  logic [2:0]                        room_after;
  logic                              next_room;
  logic                              accept0;
  logic                              accept1;
  logic                              arrive0;        // port registers full
  logic                              arrive1;
  logic [1:0][PORT_BITS-1:0]         port_word;
  logic                              arrive_any;
  logic                              arrive_two;
  logic [ENTRY_BITS-1:0]             word0;
  logic [ENTRY_BITS-1:0]             word1;
  logic [ENTRY_BITS-1:0]             first;
  logic [2:0][1:0][KEY_BITS-1:0]     next_key;       // head keys per take count
  logic [1:0][PORT_BITS-1:0]         data;
  logic [1:0][ENTRY_BITS-1:0]        word;

  // ACCEPT
  assign req_ready = ready_register & port_enable;
  assign accept0 = req0_valid & req_ready;
  assign accept1 = req1_valid & req_ready;

  // PORT REGISTERS
  // Address bits 4:0 and 45:32 are not kept. They select a byte inside the access
  // and the tile upstream.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive0 <= 1'b0;
      arrive1 <= 1'b0;
    end else begin
      arrive0 <= accept0;
      arrive1 <= accept1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept0) begin
      port_word[0] <= {req0_data[63:46], req0_data[31:5]};
    end
    if (accept1) begin
      port_word[1] <= {req1_data[63:46], req1_data[31:5]};
    end
  end

  assign arrive_any = arrive0 | arrive1;
  assign arrive_two = arrive0 & arrive1;

  // HASH
  // Both ports are hashed behind their registers. The masks change only while the
  // port registers and the queue are empty and ready is low, so an entry never
  // mixes two hashes.
  assign data[0] = port_word[0];
  assign data[1] = port_word[1];

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [COLUMN_BITS-1:0] column;
    logic [BANK_BITS-1:0]   bank;
    logic [PC_BITS-1:0]     pc;
    logic [ROW_BITS-1:0]    row;

    rrd_front_end_hash u_hash (
      .address (data[port][26:0]),
      .mask    (mask),
      .column  (column),
      .bank    (bank),
      .pc      (pc),
      .row     (row)
    );

    assign word[port] = {data[port][PORT_BITS-1:27], row, bank, column, pc};
  end

  assign word0 = word[0];
  assign word1 = word[1];
  assign first = arrive0 ? word0 : word1;

  // ENTRIES
  // Ready promises room for a pair, so the two entries from the write position on
  // are free. Entries never move, and taking only turns the read position.
  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (write_select[j] && arrive_any) begin
        entry[j] <= first;
      end else if (write_select[(j + DEPTH - 1) % DEPTH] && arrive_two) begin
        entry[j] <= word1;
      end
    end
  end

  // HEADS
  always_comb begin
    head[0] = '0;
    head[1] = '0;
    for (int j = 0; j < DEPTH; j++) begin
      head[0] = head[0] | (read_select[j] ? entry[j] : '0);
      head[1] = head[1] | (read_select[(j + DEPTH - 1) % DEPTH] ? entry[j] : '0);
    end
  end

  assign head_valid = {count >= 3'd2, count != 3'd0};

  // HEAD KEY COPIES
  // The last-SRAM lookup and the lane choice start from these flops instead of
  // behind the head multiplexer, because they set the longest paths of the front end.
  always_comb begin
    for (int take = 0; take < 3; take++) begin
      logic [DEPTH-1:0]   position;
      logic [KEY_BITS-1:0] key_first;
      logic [KEY_BITS-1:0] key_second;
      position = read_select;
      for (int step = 0; step < take; step++) begin
        position = {position[DEPTH-2:0], position[DEPTH-1]};
      end
      key_first = '0;
      key_second = '0;
      for (int j = 0; j < DEPTH; j++) begin
        key_first = key_first | (position[j] ? key_of(entry[j]) : '0);
        key_second = key_second | (position[(j + DEPTH - 1) % DEPTH] ? key_of(entry[j]) : '0);
      end
      next_key[take][0] = (count > 3'(take)) ? key_first : key_of(first);
      if (count > 3'(take + 1)) begin
        next_key[take][1] = key_second;
      end else if (count == 3'(take + 1)) begin
        next_key[take][1] = key_of(first);
      end else begin
        next_key[take][1] = key_of(word1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_two) begin
      head_key <= next_key[2];
    end else if (take_one) begin
      head_key <= next_key[1];
    end else begin
      head_key <= next_key[0];
    end
  end
  assign empty = (count == 3'd0) & ~arrive0 & ~arrive1;

  // POSITIONS
  always_comb begin
    for (int take = 0; take < 3; take++) begin
      count_after[take] = count + 3'(arrive0) + 3'(arrive1) - 3'(take);
      room_after[take] = (4'(count_after[take]) + 4'(accept0) + 4'(accept1)) <= 4'(DEPTH - 2);
    end
  end

  assign next_count = take_two ? count_after[2] : (take_one ? count_after[1] : count_after[0]);
  assign next_room = take_two ? room_after[2] : (take_one ? room_after[1] : room_after[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_select <= DEPTH'(1);
      write_select <= DEPTH'(1);
      ready_register <= 1'b0;
    end else begin
      count <= next_count;
      ready_register <= open & next_room;
      if (take_two) begin
        read_select <= {read_select[DEPTH-3:0], read_select[DEPTH-1:DEPTH-2]};
      end else if (take_one) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (arrive_two) begin
        write_select <= {write_select[DEPTH-3:0], write_select[DEPTH-1:DEPTH-2]};
      end else if (arrive_any) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
    end
  end

  // CHECKS
  // rst_n can be high for some cycles before the first reset, while every register is
  // still unknown, so the checks wait until a reset has been seen. A random start state can
  // shift a few low cycles through the reset pipeline, so a reset counts after eight.
`ifndef SYNTHESIS
  bit [3:0] reset_cycles = 4'd0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) reset_cycles <= 4'd0;
    else if (reset_cycles != 4'd15) reset_cycles <= reset_cycles + 4'd1;
    if (reset_cycles == 4'd8) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(take_two && count < 3'd2));
      assert (!(take_one && count == 3'd0));
      assert (!(arrive_any && count > 3'(DEPTH - 2)));
      assert (!head_valid[0] || head_key[0] == key_of(head[0]));
      assert (!head_valid[1] || head_key[1] == key_of(head[1]));
    end
  end
`endif

endmodule
