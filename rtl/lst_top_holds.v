// Holds and kept slots of one mesh stop. Each of the stop's eight cores has a hold for each
// CXL port, with a next and an issued ticket. A request retried while its hold is clear sets
// the hold and gets ticket 0, and while the hold is set only the resend with ticket next may
// be accepted. Each port also keeps one slot for one core at a time, whose next ticket was
// retried for space twice, so that the entry that frees next waits for that resend.
module lst_top_holds (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       decide,
  input  wire [2:0] slot,
  input  wire [1:0] port,
  input  wire       resend,
  input  wire [5:0] ticket,
  input  wire       accept,
  input  wire       retry,
  input  wire       retry_quota,
  input  wire       retry_space,
  input  wire [3:0] free_one,
  input  wire [3:0] free_two,
  output wire       held_back,
  output wire       space_ok,
  output wire [5:0] ticket_out
);

  wire [31:0] held;
  wire [31:0] waiting;
  wire [31:0] tried;
  wire [5:0]  next [0:31];
  wire [5:0]  issued [0:31];
  reg  [3:0]  owner_valid;
  reg  [2:0]  owner [0:3];
  wire [3:0]  port_select;
  wire [3:0]  port_held_back;
  wire [3:0]  port_space_ok;
  wire [4:0]  index;
  wire        read_held;
  wire        read_waiting;
  wire        read_tried;
  wire [5:0]  read_next;
  wire [5:0]  read_issued;
  wire [5:0]  next_plus;
  wire [5:0]  issued_plus;
  wire        held_write;
  wire        waiting_write;
  wire        tried_write;
  wire [5:0]  next_write;
  wire [5:0]  issued_write;

  // Checks for all four ports, selected by the decoded port last, because the decode is the
  // slower input.
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_check
      wire       core_held;
      wire [5:0] core_next;
      wire       other_owner;

      assign core_held         = held[4*slot + p];
      assign core_next         = next[4*slot + p];
      assign port_held_back[p] = core_held && !(resend && (ticket == core_next));
      assign other_owner       = owner_valid[p] && (owner[p] != slot);
      assign port_space_ok[p]  = other_owner ? free_two[p] : free_one[p];
      assign port_select[p]    = (port == p);
    end
  endgenerate

  assign held_back = |(port_select & port_held_back);
  assign space_ok  = |(port_select & port_space_ok);

  // Update of the decided hold, shared by all 32
  assign index        = {slot, port};
  assign read_held    = held[index];
  assign read_waiting = waiting[index];
  assign read_tried   = tried[index];
  assign read_next    = next[index];
  assign read_issued  = issued[index];
  assign next_plus    = read_next + 1'b1;
  assign issued_plus  = read_issued + 1'b1;

  assign ticket_out    = !read_held ? 6'd0 : (resend ? ticket : read_issued);
  assign held_write    = read_held ? !(accept && (next_plus == read_issued)) : retry;
  assign tried_write   = retry_space || (read_tried && !accept && !retry_quota);
  assign waiting_write = (retry_space && read_tried) || (read_waiting && !accept && !retry_quota);
  assign next_write    = !read_held ? 6'd0 : (accept ? next_plus : read_next);
  assign issued_write  = !read_held ? 6'd1 : ((retry && !resend) ? issued_plus : read_issued);

  // Hold table. The tickets need no reset, since they are read only while the hold is set
  // and a hold always starts from ticket 0.
  genvar h;
  generate
    for (h = 0; h < 32; h = h + 1) begin : g_hold
      wire      hold_clk;
      reg       set;
      reg       space_wait;
      reg       space_tried;
      reg [5:0] next_ticket;
      reg [5:0] issued_ticket;

      lst_clock_gate u_gate (
        .clk       (clk),
        .enable    ((decide && (index == h)) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
      );

      always @(posedge hold_clk) begin
        if (!rst_n) begin
          set         <= 1'b0;
          space_wait  <= 1'b0;
          space_tried <= 1'b0;
        end else begin
          set         <= held_write;
          space_wait  <= waiting_write;
          space_tried <= tried_write;
        end
      end

      always @(posedge hold_clk) begin
        next_ticket   <= next_write;
        issued_ticket <= issued_write;
      end

      assign held[h]    = set;
      assign waiting[h] = space_wait;
      assign tried[h]   = space_tried;
      assign next[h]    = next_ticket;
      assign issued[h]  = issued_ticket;
    end
  endgenerate

  // Kept slots
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_kept
      wire [7:0] candidates;
      // Bit 0 of a one-hot grant adds nothing to its index.
      /* verilator lint_off UNUSEDSIGNAL */
      wire [7:0] pick;
      /* verilator lint_on UNUSEDSIGNAL */
      wire [2:0] pick_slot;
      wire       owner_done;
      wire       release_slot;

      assign candidates = {waiting[28 + p], waiting[24 + p], waiting[20 + p], waiting[16 + p],
                           waiting[12 + p], waiting[8 + p],  waiting[4 + p],  waiting[p]};

      lst_rr_arbiter #(
        .N (8)
      ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (candidates),
        .advance (!owner_valid[p]),
        .grant   (pick)
      );

      assign pick_slot = {pick[7] | pick[6] | pick[5] | pick[4],
                          pick[7] | pick[6] | pick[3] | pick[2],
                          pick[7] | pick[5] | pick[3] | pick[1]};

      assign owner_done   = port_select[p] && (slot == owner[p]) && (accept || retry_quota);
      assign release_slot = !candidates[owner[p]] || owner_done;

      always @(posedge clk) begin
        if (!rst_n) begin
          owner_valid[p] <= 1'b0;
        end else if (owner_valid[p]) begin
          owner_valid[p] <= !release_slot;
        end else begin
          owner_valid[p] <= (candidates != 8'd0);
        end
      end

      always @(posedge clk) begin
        if (!owner_valid[p]) begin
          owner[p] <= pick_slot;
        end
      end
    end
  endgenerate

endmodule
