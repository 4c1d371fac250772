// Request path of one CXL port. Headers from the four banks wait in their own input
// buffers, and a round-robin arbiter moves one a cycle into the winner register. From
// there a header goes straight to the output register when nothing of its channel is
// queued and the channel holds a credit, or else into two prefetch slots or the queue RAM.
// Words 0 to 63 of the RAM hold the Req queue and 64 to 127 the RwD queue, so RwD
// headers keep moving while Req headers wait for credit, until the Req queue is full.
module lst_port_m2s (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         banks_ready,
  input  wire [3:0]   bank_valid,
  input  wire [251:0] bank_data,
  output wire [3:0]   bank_credit,
  input  wire         cxl_req_credit,
  input  wire         cxl_rwd_credit,
  output reg          cxl_req_valid,
  output reg          cxl_rwd_valid,
  output wire [63:0]  cxl_m2s_data,
  output reg          cxl_lst_ready
);

  wire [3:0]   head_valid;
  wire [251:0] head_data;
  wire [3:0]   head_write;
  wire [3:0]   request;
  wire [3:0]   grant;

  // Input buffers
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_input
      lst_port_inbuf u_input (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .banks_ready (banks_ready),
        .in_valid    (bank_valid[bank]),
        .in_data     (bank_data[63*bank+62:63*bank]),
        .take        (grant[bank]),
        .head_valid  (head_valid[bank]),
        .head        (head_data[63*bank+62:63*bank]),
        .credit      (bank_credit[bank])
      );

      assign head_write[bank] = head_data[63*bank+62];
    end
  endgenerate

  // Bank arbitration
  // A header is granted only if the RAM has room for it and for the one in the winner
  // register, because both may have to be written there.
  reg  [6:0]  req_stored;
  reg  [6:0]  rwd_stored;
  reg         winner_valid;
  reg  [62:0] winner;
  wire        winner_write;
  wire        req_held;
  wire        rwd_held;
  wire        req_room;
  wire        rwd_room;
  wire [62:0] granted;

  assign winner_write = winner[62];
  assign req_held     = winner_valid & !winner_write;
  assign rwd_held     = winner_valid & winner_write;
  assign req_room     = (req_stored < 7'd63) | ((req_stored == 7'd63) & !req_held);
  assign rwd_room     = (rwd_stored < 7'd63) | ((rwd_stored == 7'd63) & !rwd_held);
  assign request      = head_valid & ((head_write & {4{rwd_room}}) | (~head_write & {4{req_room}}));

  lst_rr_arbiter #(
    .N (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (reset_n),
    .request (request),
    .advance (1'b1),
    .grant   (grant)
  );

  assign granted = ({63{grant[0]}} & head_data[62:0])
                 | ({63{grant[1]}} & head_data[125:63])
                 | ({63{grant[2]}} & head_data[188:126])
                 | ({63{grant[3]}} & head_data[251:189]);

  // Winner register
  always @(posedge clk) begin
    if (!reset_n) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= |grant;
    end
  end

  always @(posedge clk) begin
    winner <= granted;
  end

  // Output pick
  // The winner comes right after its channel's prefetch slots when nothing of that
  // channel is in the RAM or in flight from it, and it is the head when the slots are empty.
  reg         read_pending;
  reg         read_rwd;
  reg  [6:0]  req_credits;
  reg  [6:0]  rwd_credits;
  reg         prefer_rwd;
  wire        req_ahead_valid;
  wire        rwd_ahead_valid;
  wire [1:0]  req_ahead_count;
  wire [1:0]  rwd_ahead_count;
  wire [62:0] req_ahead;
  wire [62:0] rwd_ahead;
  wire        req_pending;
  wire        rwd_pending;
  wire        req_winner_next;
  wire        rwd_winner_next;
  wire [62:0] req_head;
  wire [62:0] rwd_head;
  wire        req_ready;
  wire        rwd_ready;
  wire        send_req;
  wire        send_rwd;
  wire        req_pop;
  wire        rwd_pop;

  assign req_pending     = read_pending & !read_rwd;
  assign rwd_pending     = read_pending & read_rwd;
  assign req_winner_next = req_held & (req_stored == 7'd0) & !req_pending;
  assign rwd_winner_next = rwd_held & (rwd_stored == 7'd0) & !rwd_pending;
  assign req_head        = req_ahead_valid ? req_ahead : winner;
  assign rwd_head        = rwd_ahead_valid ? rwd_ahead : winner;
  assign req_ready       = (req_ahead_valid | req_winner_next) & (req_credits != 7'd0);
  assign rwd_ready       = (rwd_ahead_valid | rwd_winner_next) & (rwd_credits != 7'd0);
  assign send_rwd        = rwd_ready & (!req_ready | prefer_rwd);
  assign send_req        = req_ready & !send_rwd;
  assign req_pop         = send_req & req_ahead_valid;
  assign rwd_pop         = send_rwd & rwd_ahead_valid;

  // Winner to prefetch slots or RAM
  reg  [5:0]  req_tail;
  reg  [5:0]  rwd_tail;
  wire        req_direct;
  wire        rwd_direct;
  wire        req_to_ahead;
  wire        rwd_to_ahead;
  wire        req_store;
  wire        rwd_store;
  wire        ram_write;
  wire [6:0]  write_address;

  assign req_direct    = send_req & !req_ahead_valid;
  assign rwd_direct    = send_rwd & !rwd_ahead_valid;
  assign req_to_ahead  = req_winner_next & !req_direct & ((req_ahead_count != 2'd2) | req_pop);
  assign rwd_to_ahead  = rwd_winner_next & !rwd_direct & ((rwd_ahead_count != 2'd2) | rwd_pop);
  assign req_store     = req_held & !req_direct & !req_to_ahead;
  assign rwd_store     = rwd_held & !rwd_direct & !rwd_to_ahead;
  assign ram_write     = req_store | rwd_store;
  assign write_address = winner_write ? {1'b1, rwd_tail} : {1'b0, req_tail};

  // RAM read
  // A read lands in the prefetch slots one cycle after it is issued, so a queue is read
  // only if its slots will still have room after the read now in flight.
  reg  [5:0]  req_front;
  reg  [5:0]  rwd_front;
  reg         prefer_fetch_rwd;
  wire [2:0]  req_after;
  wire [2:0]  rwd_after;
  wire        req_wants;
  wire        rwd_wants;
  wire        fetch_req;
  wire        fetch_rwd;
  wire        ram_read;
  wire [6:0]  read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] ram_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign req_after    = {1'b0, req_ahead_count} + {2'b00, req_pending} - {2'b00, req_pop};
  assign rwd_after    = {1'b0, rwd_ahead_count} + {2'b00, rwd_pending} - {2'b00, rwd_pop};
  assign req_wants    = (req_stored != 7'd0) & (req_after <= 3'd1);
  assign rwd_wants    = (rwd_stored != 7'd0) & (rwd_after <= 3'd1);
  assign fetch_rwd    = rwd_wants & (!req_wants | prefer_fetch_rwd);
  assign fetch_req    = req_wants & !fetch_rwd;
  assign ram_read     = fetch_req | fetch_rwd;
  assign read_address = fetch_rwd ? {1'b1, rwd_front} : {1'b0, req_front};

  lst_queue_ram u_queue (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (ram_read),
    .rd_addr (read_address),
    .rd_data (ram_data),
    .wr_en   (ram_write),
    .wr_addr (write_address),
    .wr_data ({1'b0, winner})
  );

  // Prefetch slots
  wire [62:0] req_ahead_data;
  wire [62:0] rwd_ahead_data;

  assign req_ahead_data = req_pending ? ram_data[62:0] : winner;
  assign rwd_ahead_data = rwd_pending ? ram_data[62:0] : winner;

  lst_fifo #(
    .WIDTH (63),
    .DEPTH (2)
  ) u_req_ahead (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (req_to_ahead | req_pending),
    .push_data (req_ahead_data),
    .pop       (req_pop),
    .not_empty (req_ahead_valid),
    .head      (req_ahead),
    .count     (req_ahead_count)
  );

  lst_fifo #(
    .WIDTH (63),
    .DEPTH (2)
  ) u_rwd_ahead (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (rwd_to_ahead | rwd_pending),
    .push_data (rwd_ahead_data),
    .pop       (rwd_pop),
    .not_empty (rwd_ahead_valid),
    .head      (rwd_ahead),
    .count     (rwd_ahead_count)
  );

  // Queue pointers and counts
  always @(posedge clk) begin
    if (!reset_n) begin
      req_tail         <= 6'd0;
      rwd_tail         <= 6'd0;
      req_front        <= 6'd0;
      rwd_front        <= 6'd0;
      req_stored       <= 7'd0;
      rwd_stored       <= 7'd0;
      read_pending     <= 1'b0;
      read_rwd         <= 1'b0;
      prefer_fetch_rwd <= 1'b0;
    end else begin
      if (req_store) begin
        req_tail <= req_tail + 6'd1;
      end
      if (rwd_store) begin
        rwd_tail <= rwd_tail + 6'd1;
      end
      if (fetch_req) begin
        req_front <= req_front + 6'd1;
      end
      if (fetch_rwd) begin
        rwd_front <= rwd_front + 6'd1;
      end
      if (req_store & !fetch_req) begin
        req_stored <= req_stored + 7'd1;
      end else if (!req_store & fetch_req) begin
        req_stored <= req_stored - 7'd1;
      end
      if (rwd_store & !fetch_rwd) begin
        rwd_stored <= rwd_stored + 7'd1;
      end else if (!rwd_store & fetch_rwd) begin
        rwd_stored <= rwd_stored - 7'd1;
      end
      read_pending <= ram_read;
      read_rwd     <= fetch_rwd;
      if (ram_read) begin
        prefer_fetch_rwd <= fetch_req;
      end
    end
  end

  // Channel credits
  reg req_credit_in;
  reg rwd_credit_in;

  always @(posedge clk) begin
    if (!reset_n) begin
      req_credit_in <= 1'b0;
      rwd_credit_in <= 1'b0;
      req_credits   <= 7'd0;
      rwd_credits   <= 7'd0;
    end else begin
      req_credit_in <= cxl_req_credit;
      rwd_credit_in <= cxl_rwd_credit;
      if (req_credit_in & !send_req) begin
        req_credits <= req_credits + 7'd1;
      end else if (!req_credit_in & send_req) begin
        req_credits <= req_credits - 7'd1;
      end
      if (rwd_credit_in & !send_rwd) begin
        rwd_credits <= rwd_credits + 7'd1;
      end else if (!rwd_credit_in & send_rwd) begin
        rwd_credits <= rwd_credits - 7'd1;
      end
    end
  end

  // Output register
  always @(posedge clk) begin
    if (!reset_n) begin
      cxl_req_valid <= 1'b0;
      cxl_rwd_valid <= 1'b0;
      cxl_lst_ready <= 1'b0;
      prefer_rwd    <= 1'b0;
    end else begin
      cxl_req_valid <= send_req;
      cxl_rwd_valid <= send_rwd;
      cxl_lst_ready <= banks_ready;
      if (send_req) begin
        prefer_rwd <= 1'b1;
      end else if (send_rwd) begin
        prefer_rwd <= 1'b0;
      end
    end
  end

  // Data is zero in idle cycles, so it needs no enable. The reset term clears it at the
  // same edge as the valids, since the sends of the first reset cycle still come from the
  // state before reset.
  reg  [62:0] m2s_data;
  wire        load_req;
  wire        load_rwd;

  assign load_req = send_req & reset_n;
  assign load_rwd = send_rwd & reset_n;

  always @(posedge clk) begin
    m2s_data <= ({63{load_req}} & req_head) | ({63{load_rwd}} & rwd_head);
  end

  assign cxl_m2s_data = {1'b0, m2s_data};

endmodule
