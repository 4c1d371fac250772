// Entry pool of one mesh stop. Accepted requests wait in 16 linked lists, one for each bank
// and CXL port, threaded through one set of entries, and each port may hold its kept entries
// and any shared ones. Every cycle the pool offers the head of one list whose lane has a
// credit, and the request crossbar either takes it or leaves it for the next cycle.
module lst_top_pool #(
  parameter       ENTRIES = 12,
  parameter       KEPT    = 2,
  parameter [1:0] STOP    = 2'd0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        push,
  input  wire [1:0]  push_bank,
  input  wire [1:0]  push_port,
  input  wire [72:0] push_data,
  input  wire [15:0] lane_ok,
  input  wire [1:0]  phase,
  input  wire        taken,
  output wire [3:0]  free_one,
  output wire [3:0]  free_two,
  output wire        offer_valid,
  output wire [1:0]  offer_bank,
  output wire [1:0]  offer_port,
  output wire [72:0] offer_data
);

  localparam INDEX = $clog2(ENTRIES);
  localparam COUNT = $clog2(ENTRIES + 1);
  localparam SLOTS = 1 << INDEX;
  localparam [COUNT-1:0] KEPT_COUNT   = KEPT;
  localparam [COUNT+1:0] SHARED_COUNT = ENTRIES - 4 * KEPT;

  reg  [ENTRIES-1:0] free;
  reg  [15:0]        list_valid;
  reg  [INDEX-1:0]   list_head [0:15];
  reg  [INDEX-1:0]   list_tail [0:15];
  reg  [COUNT-1:0]   used [0:3];
  wire [72:0]        entry_data [0:SLOTS-1];
  wire [INDEX-1:0]   entry_next [0:SLOTS-1];
  reg  [COUNT+1:0]   shared_used;
  wire [COUNT+1:0]   shared_free;
  wire [ENTRIES-1:0] alloc_onehot;
  reg  [INDEX-1:0]   alloc_index;
  wire [3:0]         push_list;
  wire [3:0]         offer_list;
  wire [INDEX-1:0]   offer_index;
  wire [INDEX-1:0]   push_tail;
  wire               link;

  // Lowest free entry
  assign alloc_onehot = free & (~free + 1'b1);

  integer i;
  always @(*) begin
    alloc_index = {INDEX{1'b0}};
    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (alloc_onehot[i]) begin
        alloc_index = i[INDEX-1:0];
      end
    end
  end

  assign push_list = {push_bank, push_port};
  assign push_tail = list_tail[push_list];
  assign link      = push && list_valid[push_list];

  // Free entries per port. The shared entries in use are counted in a register of their
  // own, so that the free flags come from registers through a few levels only.
  wire [3:0] at_kept;
  wire [3:0] over_kept;
  wire       share_taken;
  wire       share_freed;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_port
      wire [COUNT-1:0] own_free;
      wire [COUNT+1:0] available;

      assign at_kept[p]   = (used[p] >= KEPT_COUNT);
      assign over_kept[p] = (used[p] > KEPT_COUNT);
      assign own_free     = at_kept[p] ? {COUNT{1'b0}} : KEPT_COUNT - used[p];
      assign available    = {2'd0, own_free} + shared_free;
      assign free_one[p]  = (available != {(COUNT+2){1'b0}});
      assign free_two[p]  = (available > {{(COUNT+1){1'b0}}, 1'b1});

      always @(posedge clk) begin
        if (!rst_n) begin
          used[p] <= {COUNT{1'b0}};
        end else if ((push && (push_port == p)) && !(taken && (offer_port == p))) begin
          used[p] <= used[p] + 1'b1;
        end else if ((taken && (offer_port == p)) && !(push && (push_port == p))) begin
          used[p] <= used[p] - 1'b1;
        end
      end
    end
  endgenerate

  assign share_taken = push && at_kept[push_port] && !(taken && (offer_port == push_port));
  assign share_freed = taken && over_kept[offer_port] && !(push && (push_port == offer_port));
  assign shared_free = SHARED_COUNT - shared_used;

  always @(posedge clk) begin
    if (!rst_n) begin
      shared_used <= {(COUNT+2){1'b0}};
    end else if (share_taken && !share_freed) begin
      shared_used <= shared_used + 1'b1;
    end else if (share_freed && !share_taken) begin
      shared_used <= shared_used - 1'b1;
    end
  end

  // Offer: a port per bank, then a bank
  wire [15:0] ready_list;
  wire [3:0]  bank_ready;
  wire [3:0]  bank_grant;
  wire [15:0] port_grant;

  assign ready_list = list_valid & lane_ok;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      assign bank_ready[b] = (ready_list[4*b +: 4] != 4'd0);

      lst_rr_arbiter #(
        .N (4)
      ) u_port_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (ready_list[4*b +: 4]),
        .advance (taken && bank_grant[b]),
        .grant   (port_grant[4*b +: 4])
      );
    end
  endgenerate

  // The four stops start from four different banks in every cycle, so that a bank with work at
  // every stop gets one offer and no two offers collide.
  lst_top_pick u_bank_pick (
    .request (bank_ready),
    .start   (phase + STOP),
    .grant   (bank_grant)
  );

  // Bit 0 of a one-hot grant adds nothing to its index.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0] chosen_ports;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chosen_ports = ({4{bank_grant[0]}} & port_grant[3:0])
                      | ({4{bank_grant[1]}} & port_grant[7:4])
                      | ({4{bank_grant[2]}} & port_grant[11:8])
                      | ({4{bank_grant[3]}} & port_grant[15:12]);

  assign offer_valid = (bank_ready != 4'd0);
  assign offer_bank  = {bank_grant[3] | bank_grant[2], bank_grant[3] | bank_grant[1]};
  assign offer_port  = {chosen_ports[3] | chosen_ports[2], chosen_ports[3] | chosen_ports[1]};
  assign offer_list  = {offer_bank, offer_port};
  assign offer_index = list_head[offer_list];
  assign offer_data  = entry_data[offer_index];

  // Lists
  genvar l;
  generate
    for (l = 0; l < 16; l = l + 1) begin : g_list
      wire             offered;
      wire             pop_here;
      wire             push_here;
      wire             single;
      wire [INDEX-1:0] head_if_taken;
      wire [INDEX-1:0] head_if_kept;

      assign offered   = (offer_list == l);
      assign pop_here  = taken && offered;
      assign push_here = push && (push_list == l);
      assign single    = (list_head[l] == list_tail[l]);

      // Both heads are ready before the crossbar's late take, which picks between them last.
      assign head_if_taken = (push_here && single) ? alloc_index : entry_next[list_head[l]];
      assign head_if_kept  = (push_here && !list_valid[l]) ? alloc_index : list_head[l];

      always @(posedge clk) begin
        if (!rst_n) begin
          list_valid[l] <= 1'b0;
        end else begin
          list_valid[l] <= push_here || (list_valid[l] && !(pop_here && single));
        end
      end

      always @(posedge clk) begin
        list_head[l] <= pop_here ? head_if_taken : head_if_kept;
        if (push_here) begin
          list_tail[l] <= alloc_index;
        end
      end
    end
  endgenerate

  // Entries
  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      wire             data_clk;
      wire             next_clk;
      wire             link_here;
      reg  [72:0]      data;
      reg  [INDEX-1:0] next;

      assign link_here = link && (push_tail == e);

      always @(posedge clk) begin
        if (!rst_n) begin
          free[e] <= 1'b1;
        end else begin
          free[e] <= (free[e] && !(push && alloc_onehot[e])) || (taken && (offer_index == e));
        end
      end

      lst_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (push && alloc_onehot[e]),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
      );

      always @(posedge data_clk) begin
        data <= push_data;
      end

      lst_clock_gate u_next_gate (
        .clk       (clk),
        .enable    (link_here),
        .scan_en   (scan_en),
        .gated_clk (next_clk)
      );

      always @(posedge next_clk) begin
        next <= alloc_index;
      end

      assign entry_data[e] = data;
      assign entry_next[e] = next;
    end

    // Slots past the last entry read as zero, so that the read multiplexers are plain trees.
    for (e = ENTRIES; e < SLOTS; e = e + 1) begin : g_pad
      assign entry_data[e] = 73'd0;
      assign entry_next[e] = {INDEX{1'b0}};
    end
  endgenerate

endmodule
