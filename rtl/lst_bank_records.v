// L0 reserves a free waiter record for every request lookup whose port is
// below its limit, and L2 writes the record or gives it back. The walk engine
// reads one record a cycle from a list head, queues its completion and frees
// the record. The two record macros are single-port, so an L2 write takes its
// macro and a walk read of the same macro waits a cycle.
module lst_bank_records (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [8:0]   record_limit,

  // Reservation in L0
  input  wire         reserve,
  input  wire [1:0]   reserve_port,
  output wire [3:0]   avail,
  output wire [8:0]   candidate,

  // Write or give back in L2
  input  wire         write,
  input  wire [8:0]   write_index,
  input  wire [63:0]  write_data,
  input  wire         give_back,
  input  wire [8:0]   give_back_index,
  input  wire [1:0]   give_back_port,

  // List heads from response lookups
  input  wire         walk_push,
  input  wire [9:0]   walk_push_data,
  output wire [3:0]   walk_free,

  output wire         record_freed,

  // Completions of the walk
  output wire         done_valid,
  output wire [50:0]  done_data,
  input  wire         done_pop
);

  // Free map. Every record is free after reset, so the macros need no clear.
  reg  [511:0] free_map;
  wire [8:0]   first_low;
  wire [8:0]   first_high;
  wire         any_free;
  wire         take_high;
  reg          walk_macro;

  assign first_low  = first_set(free_map[255:0]);
  assign first_high = first_set(free_map[511:256]);
  assign any_free   = first_low[8] || first_high[8];

  // Prefer the macro that the walk engine did not read last
  assign take_high = first_high[8] && (!walk_macro || !first_low[8]);
  assign candidate = take_high ? {1'b1, first_high[7:0]} : {1'b0, first_low[7:0]};

  // Records held by each CXL port
  wire       freeing;
  wire [1:0] freeing_port;
  wire [8:0] freeing_index;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : gen_port
      reg  [8:0] held;
      wire       taken;
      wire       given;
      wire [8:0] held_less;
      wire [8:0] held_more;

      assign taken       = reserve && (reserve_port == port);
      assign given       = give_back && (give_back_port == port);
      assign avail[port] = any_free && (held < record_limit);

      // The reservation comes late in the cycle, so both sums are ready
      assign held_less = held - {8'd0, given} - {8'd0, freeing && (freeing_port == port)};
      assign held_more = held + 9'd1 - {8'd0, given} - {8'd0, freeing && (freeing_port == port)};

      always @(posedge clk) begin
        if (!rst_n) begin
          held <= 9'd0;
        end else begin
          held <= taken ? held_more : held_less;
        end
      end
    end
  endgenerate

  // A freed record wakes the record retries of every port, because with
  // limits above 128 one port may wait for a record that another port holds.
  // A reservation given back counts as a free.
  assign record_freed = give_back || freeing;

  // Map update: one reservation, one give-back and one free a cycle. The
  // decoders compare rather than shift, so that an idle port with an unknown
  // index decodes to zero in four-state simulation.
  wire [31:0] take_group;
  wire [15:0] take_bit;
  wire [31:0] give_group;
  wire [15:0] give_bit;
  wire [31:0] free_group;
  wire [15:0] free_bit;

  genvar slice;
  generate
    for (slice = 0; slice < 32; slice = slice + 1) begin : gen_group
      localparam [4:0] GROUP = slice;

      assign take_group[slice] = reserve && (candidate[8:4] == GROUP);
      assign give_group[slice] = give_back && (give_back_index[8:4] == GROUP);
      assign free_group[slice] = freeing && (freeing_index[8:4] == GROUP);
    end

    for (slice = 0; slice < 16; slice = slice + 1) begin : gen_bit
      localparam [3:0] BIT = slice;

      assign take_bit[slice] = (candidate[3:0] == BIT);
      assign give_bit[slice] = (give_back_index[3:0] == BIT);
      assign free_bit[slice] = (freeing_index[3:0] == BIT);
    end
  endgenerate

  wire [511:0] take_hot;
  wire [511:0] give_hot;
  wire [511:0] free_hot;

  genvar index;
  generate
    for (index = 0; index < 512; index = index + 1) begin : gen_map
      assign take_hot[index] = take_group[index / 16] && take_bit[index % 16];
      assign give_hot[index] = give_group[index / 16] && give_bit[index % 16];
      assign free_hot[index] = free_group[index / 16] && free_bit[index % 16];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {512{1'b1}};
    end else begin
      free_map <= (free_map & ~take_hot) | give_hot | free_hot;
    end
  end

  // Walk head queue
  wire       head_valid;
  wire [9:0] head_data;
  wire       head_pop;
  wire [3:0] head_count;

  // Eight heads absorb the walk's lost cycles (macro conflicts with L2
  // writes, completion credits) so that responses rarely wait for room
  lst_fifo #(
    .WIDTH (10),
    .DEPTH (8)
  ) u_heads (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (walk_push),
    .push_data (walk_push_data),
    .pop       (head_pop),
    .not_empty (head_valid),
    .head      (head_data),
    .count     (head_count)
  );

  assign walk_free = 4'd8 - head_count;

  // Walk engine. A read that loses its macro to an L2 write waits in the
  // pending register and goes out the next cycle.
  reg        inflight;
  reg  [8:0] inflight_index;
  reg        inflight_error;
  reg        pending;
  reg  [8:0] pending_index;
  reg        pending_error;
  wire [63:0] record_low;
  wire [63:0] record_high;
  wire [63:0] record;
  wire        follow;
  wire        walk_valid;
  wire [8:0]  walk_index;
  wire        walk_error;
  wire        done_room;
  wire        conflict;
  wire        issue;
  wire [1:0]  done_count;

  assign record     = inflight_index[8] ? record_high : record_low;
  assign follow     = inflight && !record[60];
  assign walk_valid = follow || pending || head_valid;
  assign walk_index = follow ? record[59:51] : (pending ? pending_index : head_data[8:0]);
  assign walk_error = follow ? inflight_error : (pending ? pending_error : head_data[9]);
  assign head_pop   = head_valid && !follow && !pending;

  assign done_room = ({1'b0, done_count} + {2'b00, inflight}) < (3'd2 + {2'b00, done_pop});
  assign conflict  = write && (write_index[8] == walk_index[8]);
  assign issue     = walk_valid && done_room && !conflict;

  always @(posedge clk) begin
    if (!rst_n) begin
      inflight   <= 1'b0;
      pending    <= 1'b0;
      walk_macro <= 1'b0;
    end else begin
      inflight <= issue;
      pending  <= walk_valid && !issue;
      if (issue) begin
        walk_macro <= walk_index[8];
      end
    end
  end

  always @(posedge clk) begin
    inflight_index <= walk_index;
    inflight_error <= walk_error;
    pending_index  <= walk_index;
    pending_error  <= walk_error;
  end

  assign freeing       = inflight;
  assign freeing_index = inflight_index;
  assign freeing_port  = record[26:25];

  // Record macros
  wire write_low;
  wire write_high;
  wire read_low;
  wire read_high;

  assign write_low  = write && !write_index[8];
  assign write_high = write && write_index[8];
  assign read_low   = issue && !walk_index[8];
  assign read_high  = issue && walk_index[8];

  lst_record_ram u_records_low (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (write_low || read_low),
    .we      (write_low),
    .addr    (write_low ? write_index[7:0] : walk_index[7:0]),
    .wr_data (write_data),
    .rd_data (record_low)
  );

  lst_record_ram u_records_high (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (write_high || read_high),
    .we      (write_high),
    .addr    (write_high ? write_index[7:0] : walk_index[7:0]),
    .wr_data (write_data),
    .rd_data (record_high)
  );

  // Completion of the record read last cycle: stop and header bits 48:0
  wire [50:0] done_push_data;

  assign done_push_data = {record[50:49], record[48:25], inflight_error, 1'b0, record[22:0]};

  lst_fifo #(
    .WIDTH (51),
    .DEPTH (2)
  ) u_done (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (inflight),
    .push_data (done_push_data),
    .pop       (done_pop),
    .not_empty (done_valid),
    .head      (done_data),
    .count     (done_count)
  );

  // First set bit of a 256-bit map as {found, index}
  function [8:0] first_set;
    input [255:0] map;
    reg   [15:0]  group_any;
    reg   [15:0]  group_first;
    reg   [15:0]  group_bits;
    reg   [15:0]  bit_first;
    integer       group;
    begin
      group_bits = 16'd0;
      for (group = 0; group < 16; group = group + 1) begin
        group_any[group] = |map[16*group +: 16];
      end
      group_first = group_any & (~group_any + 16'd1);
      for (group = 0; group < 16; group = group + 1) begin
        group_bits = group_bits | (map[16*group +: 16] & {16{group_first[group]}});
      end
      bit_first = group_bits & (~group_bits + 16'd1);
      first_set = {group_any != 16'd0, encode(group_first), encode(bit_first)};
    end
  endfunction

  function [3:0] encode;
    input [15:0] onehot;
    integer      position;
    begin
      encode = 4'd0;
      for (position = 0; position < 16; position = position + 1) begin
        encode = encode | (position[3:0] & {4{onehot[position]}});
      end
    end
  endfunction

endmodule
