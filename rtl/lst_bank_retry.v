// The retry queue holds 16 requests, entries 4p to 4p+3 for CXL port p. An
// entry sleeps until the event of its cause and then competes in L0 as a
// woken retry, oldest first, keeping its entry until its lookup ends in
// anything but another retry. An age matrix keeps the arrival order, and a
// same-line matrix written on arrival holds an entry back while an older
// entry for its line still waits.
module lst_bank_retry (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // L0 pick and admission
  input  wire [3:0]    port_room,
  input  wire          nofill_room,
  input  wire          take,
  output wire          pick_valid,
  output wire [15:0]   pick_slot,
  output wire [1:0]    pick_port,
  output wire [80:0]   pick_data,

  // Line compare for a new request in L0
  input  wire [39:2]   compare_line,
  output wire [15:0]   compare_match,

  // Results of the lookup in L2
  input  wire [1:0]    insert_port,
  output wire [15:0]   insert_slot,
  input  wire          insert,
  input  wire [80:0]   insert_data,
  input  wire [1:0]    insert_cause,
  input  wire          insert_awake,
  input  wire [15:0]   insert_same_line,
  input  wire [15:0]   resleep_slot,
  input  wire [1:0]    resleep_cause,
  input  wire          resleep_awake,
  input  wire [15:0]   release_slot,

  // Wake events
  input  wire          wake_set_valid,
  input  wire [5:0]    wake_set,
  input  wire          wake_record,

  // Status
  output wire [11:0]   free_count,
  output wire [4:0]    occupancy
);

  // Causes: 0 busy line or full set, 1 record, 2 order
  localparam [1:0] CAUSE_TABLE  = 2'd0;
  localparam [1:0] CAUSE_RECORD = 2'd1;
  localparam [1:0] CAUSE_ORDER  = 2'd2;

  wire [15:0] valid;
  wire [15:0] asleep;
  wire [15:0] order_cause;
  wire [15:0] insert_onehot;
  wire [15:0] eligible;
  wire [15:0] blocked;
  wire [1295:0] stored;

  // Slot for a new retry, first free one of its port
  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : gen_group
      wire [3:0] free;
      wire [3:0] first;

      assign free  = ~valid[4*group +: 4];
      assign first = free & (~free + 4'd1);

      assign insert_slot[4*group +: 4] = (insert_port == group) ? first : 4'd0;
      assign free_count[3*group +: 3]  = {2'b00, free[0]} + {2'b00, free[1]} + {2'b00, free[2]} + {2'b00, free[3]};
    end
  endgenerate

  assign insert_onehot = insert ? insert_slot : 16'd0;

  // Entry state
  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : gen_entry
      reg         valid_bit;
      reg         asleep_bit;
      reg         inflight_bit;
      reg  [1:0]  cause;
      reg  [80:0] payload;
      wire        gated_clk;
      wire        set_wake;
      wire        record_wake;

      assign set_wake    = wake_set_valid && (payload[80:75] == wake_set) && (cause == CAUSE_TABLE);
      assign record_wake = wake_record && (cause == CAUSE_RECORD);

      assign valid[entry]     = valid_bit;
      assign asleep[entry]    = asleep_bit;
      assign order_cause[entry] = (cause == CAUSE_ORDER);
      assign stored[81*entry +: 81] = payload;

      // L[1:0] follows from the tag within one bank, so it is left out
      assign compare_match[entry] = valid_bit && !inflight_bit && (payload[39:2] == compare_line);

      assign eligible[entry] = valid_bit && !asleep_bit && !inflight_bit && !blocked[entry]
                               && port_room[entry / 4] && (nofill_room || (payload[41:40] != 2'd2));

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_bit    <= 1'b0;
          asleep_bit   <= 1'b0;
          inflight_bit <= 1'b0;
          cause        <= CAUSE_TABLE;
        end else if (insert_onehot[entry]) begin
          valid_bit    <= 1'b1;
          asleep_bit   <= !insert_awake && (insert_cause != CAUSE_ORDER);
          inflight_bit <= 1'b0;
          cause        <= insert_cause;
        end else if (resleep_slot[entry]) begin
          asleep_bit   <= !resleep_awake && (resleep_cause != CAUSE_ORDER);
          inflight_bit <= 1'b0;
          cause        <= resleep_cause;
        end else if (release_slot[entry]) begin
          valid_bit    <= 1'b0;
          inflight_bit <= 1'b0;
        end else if (take && pick_slot[entry]) begin
          inflight_bit <= 1'b1;
        end else if (set_wake || record_wake) begin
          asleep_bit   <= 1'b0;
        end
      end

      lst_clock_gate u_gate (
        .clk       (clk),
        .enable    (insert_onehot[entry]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        payload <= insert_data;
      end
    end
  endgenerate

  // Age and same-line matrices, upper triangle only. For row i below column j,
  // older_than is set when i arrived first. Neither needs a reset, because a
  // pair is written when the younger entry arrives and is read only while
  // both are valid.
  wire [255:0] older;
  wire [255:0] same;

  genvar row;
  genvar col;
  generate
    for (row = 0; row < 16; row = row + 1) begin : gen_row
      assign older[17*row] = 1'b0;
      assign same[17*row]  = 1'b0;

      for (col = row + 1; col < 16; col = col + 1) begin : gen_col
        reg older_than;
        reg same_line;

        always @(posedge clk) begin
          if (insert_onehot[col]) begin
            older_than <= 1'b1;
            same_line  <= insert_same_line[row];
          end else if (insert_onehot[row]) begin
            older_than <= 1'b0;
            same_line  <= insert_same_line[col];
          end
        end

        assign older[16*row + col] = older_than;
        assign older[16*col + row] = !older_than;
        assign same[16*row + col]  = same_line;
        assign same[16*col + row]  = same_line;
      end
    end
  endgenerate

  // Oldest eligible entry. An order entry waits while any older entry for its
  // line is in the queue, any other entry while an older one is asleep.
  wire [255:0] older_than_me;
  wire [80:0]  pick_terms [0:16];

  assign pick_terms[0] = 81'd0;

  generate
    for (row = 0; row < 16; row = row + 1) begin : gen_pick
      for (col = 0; col < 16; col = col + 1) begin : gen_older
        assign older_than_me[16*row + col] = older[16*col + row];
      end

      assign blocked[row]   = |(same[16*row +: 16] & older_than_me[16*row +: 16] & valid & (asleep | {16{order_cause[row]}}));
      assign pick_slot[row] = eligible[row] && !(|(eligible & older_than_me[16*row +: 16]));

      assign pick_terms[row + 1] = pick_terms[row] | (stored[81*row +: 81] & {81{pick_slot[row]}});
    end
  endgenerate

  assign pick_valid = |eligible;
  assign pick_data  = pick_terms[16];
  assign pick_port  = {|pick_slot[15:8], |(pick_slot[7:4] | pick_slot[15:12])};

  assign occupancy = {4'd0, valid[0]} + {4'd0, valid[1]} + {4'd0, valid[2]} + {4'd0, valid[3]}
                   + {4'd0, valid[4]} + {4'd0, valid[5]} + {4'd0, valid[6]} + {4'd0, valid[7]}
                   + {4'd0, valid[8]} + {4'd0, valid[9]} + {4'd0, valid[10]} + {4'd0, valid[11]}
                   + {4'd0, valid[12]} + {4'd0, valid[13]} + {4'd0, valid[14]} + {4'd0, valid[15]};

endmodule
