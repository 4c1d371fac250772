// The line table sits in WAYS tag macros, one way each, and three stages read
// and update it. L0 picks one lookup a cycle (a response, the oldest woken
// retry or a new request) and reads its set from every macro. L1 compares the
// tags after the bypass, decides the outcome and writes at most one way, and
// L2 passes the outcome on to the records and the queues.
module lst_bank_lookup #(
  parameter WAYS = 8
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  output reg           table_ready,

  // Responses
  input  wire          resp_valid,
  input  wire [11:0]   resp_data,
  output wire          resp_take,

  // Lanes
  input  wire [3:0]    lane_valid,
  input  wire [323:0]  lane_data,
  output wire [3:0]    lane_take,

  // Retry queue
  input  wire          retry_valid,
  input  wire [15:0]   retry_slot,
  input  wire [1:0]    retry_port,
  input  wire [80:0]   retry_data,
  output wire          retry_take,
  output wire [3:0]    port_room,
  output wire          nofill_room,
  output wire [39:2]   compare_line,
  input  wire [15:0]   compare_match,
  input  wire [11:0]   retry_free,
  output wire [1:0]    insert_port,
  input  wire [15:0]   insert_slot,
  output wire          insert,
  output wire [80:0]   insert_data,
  output wire [1:0]    insert_cause,
  output wire          insert_awake,
  output wire [15:0]   insert_same_line,
  output wire [15:0]   resleep_slot,
  output wire [1:0]    resleep_cause,
  output wire          resleep_awake,
  output wire [15:0]   release_slot,
  output wire          wake_set_valid,
  output wire [5:0]    wake_set,

  // Waiter records and walk engine
  input  wire [3:0]    record_avail,
  input  wire [8:0]    record_candidate,
  input  wire          record_freed,
  output wire          record_reserve,
  output wire [1:0]    record_reserve_port,
  output wire          record_write,
  output wire [8:0]    record_write_index,
  output wire [63:0]   record_write_data,
  output wire          record_return,
  output wire [8:0]    record_return_index,
  output wire [1:0]    record_return_port,
  input  wire [3:0]    walk_free,
  output wire          walk_push,
  output wire [9:0]    walk_push_data,

  // Ready queues and no-fill queue
  input  wire [11:0]   ready_free,
  output wire          ready_push,
  output wire [1:0]    ready_push_port,
  output wire [62:0]   ready_push_header,
  input  wire [2:0]    nofill_free,
  output wire          nofill_push,
  output wire [24:0]   nofill_push_data,

  output reg  [11:0]   lines
);

  // Bundle fields: set 80:75, wbuf 74:65, id 64:49, stop 48:47, core 46:42,
  // opcode 41:40 (0 load, 1 store, 2 prefetch), line 39:0.
  // Entry word: valid 0, state 1 (1 WRITE), store waiting 2, head 11:3,
  // port 13:12, tag 45:14.
  // Retries for a busy line and for a full set both wake on a response
  // lookup to their set, so they share one cause code.
  localparam [1:0] CAUSE_TABLE  = 2'd0;
  localparam [1:0] CAUSE_RECORD = 2'd1;
  localparam [1:0] CAUSE_ORDER  = 2'd2;

  // Table clear
  reg        clearing;
  reg  [5:0] clear_set;

  always @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_set   <= 6'd0;
      table_ready <= 1'b0;
    end else if (clearing) begin
      clear_set <= clear_set + 6'd1;
      if (clear_set == 6'd63) begin
        clearing    <= 1'b0;
        table_ready <= 1'b1;
      end
    end
  end

  // Stage registers
  reg          l1_resp;
  reg          l1_woken;
  reg          l1_new;
  reg  [80:0]  l1_bundle;
  reg  [1:0]   l1_port;
  reg  [15:0]  l1_slot;
  reg  [WAYS-1:0] l1_resp_way;
  reg          l1_resp_drs;
  reg          l1_resp_error;
  reg          l1_record_ok;
  reg  [8:0]   l1_record_index;
  reg  [15:0]  l1_match;
  reg          l1_record_event;

  reg          l2_resp;
  reg          l2_woken;
  reg          l2_new;
  reg          l2_allocate;
  reg          l2_join;
  reg          l2_retry;
  reg          l2_nofill;
  reg          l2_resp_hit;
  reg  [1:0]   l2_cause;
  reg  [80:0]  l2_bundle;
  reg  [1:0]   l2_port;
  reg  [15:0]  l2_slot;
  reg  [WAYS-1:0] l2_way;
  reg  [8:0]   l2_head;
  reg          l2_record_ok;
  reg  [8:0]   l2_record_index;
  reg          l2_error;
  reg  [15:0]  l2_match;
  reg          l2_record_event;

  reg          l3_retry;
  reg          l3_woken;
  reg  [39:2]  l3_line;
  reg  [15:0]  l3_slot;

  // Lookups in L1 and L2 by kind and port
  wire [3:0] l1_port_hot;
  wire [3:0] l2_port_hot;
  wire       l1_request;
  wire       l2_request;
  wire       l1_prefetch;
  wire       l2_prefetch;

  assign l1_port_hot = 4'b0001 << l1_port;
  assign l2_port_hot = 4'b0001 << l2_port;
  assign l1_request  = l1_woken || l1_new;
  assign l2_request  = l2_woken || l2_new;
  assign l1_prefetch = l1_request && (l1_bundle[41:40] == 2'd2);
  assign l2_prefetch = l2_request && (l2_bundle[41:40] == 2'd2);

  // Admission
  wire [3:0] retry_room;
  wire       walk_room;
  wire [3:0] lane_ok;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : gen_admit
      wire [1:0] requests;
      wire [1:0] new_requests;

      assign requests     = {1'b0, l1_request && l1_port_hot[port]} + {1'b0, l2_request && l2_port_hot[port]};
      assign new_requests = {1'b0, l1_new && l1_port_hot[port]} + {1'b0, l2_new && l2_port_hot[port]};

      assign port_room[port]  = ready_free[3*port +: 3] > {1'b0, requests};
      assign retry_room[port] = retry_free[3*port +: 3] > {1'b0, new_requests};
      assign lane_ok[port]    = lane_valid[port] && port_room[port] && retry_room[port]
                                && (nofill_room || (lane_data[81*port + 40 +: 2] != 2'd2));
    end
  endgenerate

  assign nofill_room = nofill_free > ({2'b00, l1_prefetch} + {2'b00, l2_prefetch});
  assign walk_room   = walk_free > ({3'b000, l1_resp} + {3'b000, l2_resp});

  // L0 pick: response, then woken retry, then new request
  wire        resp_go;
  wire        woken_go;
  wire        new_go;
  wire [3:0]  lane_grant;
  wire [80:0] new_bundle;
  wire [1:0]  new_port;
  wire [80:0] pick_bundle;
  wire [1:0]  l0_port;
  wire [5:0]  l0_set;
  wire        l0_valid;
  wire        l0_request;

  assign resp_go  = table_ready && resp_valid && walk_room;
  assign woken_go = table_ready && !resp_go && retry_valid;
  assign new_go   = table_ready && !resp_go && !retry_valid && (lane_ok != 4'd0);

  lst_rr_arbiter #(
    .N (4)
  ) u_lane_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (lane_ok),
    .advance (new_go),
    .grant   (lane_grant)
  );

  assign new_bundle = (lane_data[80:0]    & {81{lane_grant[0]}})
                    | (lane_data[161:81]  & {81{lane_grant[1]}})
                    | (lane_data[242:162] & {81{lane_grant[2]}})
                    | (lane_data[323:243] & {81{lane_grant[3]}});
  assign new_port   = {lane_grant[3] | lane_grant[2], lane_grant[3] | lane_grant[1]};

  assign pick_bundle = retry_valid ? retry_data : new_bundle;
  assign l0_port     = retry_valid ? retry_port : new_port;
  assign l0_set      = resp_go ? resp_data[9:4] : pick_bundle[80:75];
  assign l0_valid    = resp_go || woken_go || new_go;
  assign l0_request  = woken_go || new_go;

  assign resp_take    = resp_go;
  assign lane_take    = lane_grant & {4{new_go}};
  assign retry_take   = woken_go;
  assign compare_line = new_bundle[39:2];

  assign record_reserve      = l0_request && record_avail[l0_port];
  assign record_reserve_port = l0_port;

  wire [WAYS-1:0] l0_resp_way;

  genvar way;
  generate
    for (way = 0; way < WAYS; way = way + 1) begin : gen_resp_way
      localparam [3:0] INDEX = way;

      assign l0_resp_way[way] = resp_go && (resp_data[3:0] == INDEX);
    end
  endgenerate

  // L1 registers
  always @(posedge clk) begin
    if (!rst_n) begin
      l1_resp      <= 1'b0;
      l1_woken     <= 1'b0;
      l1_new       <= 1'b0;
      l1_record_ok <= 1'b0;
      l1_resp_way  <= {WAYS{1'b0}};
    end else begin
      l1_resp      <= resp_go;
      l1_woken     <= woken_go;
      l1_new       <= new_go;
      l1_record_ok <= record_reserve;
      l1_resp_way  <= l0_resp_way;
    end
  end

  always @(posedge clk) begin
    l1_bundle       <= {l0_set, pick_bundle[74:0]};
    l1_port         <= l0_port;
    l1_slot         <= retry_slot;
    l1_resp_drs     <= resp_data[11];
    l1_resp_error   <= resp_data[10];
    l1_record_index <= record_candidate;
    l1_match        <= compare_match & {16{new_go}};
    l1_record_event <= record_freed;
  end

  // Tag macros
  wire [WAYS*64-1:0] macro_data;
  wire [WAYS-1:0]    way_write;
  wire [63:0]        entry_word;
  wire [5:0]         write_set;
  wire [63:0]        write_word;

  assign write_set  = clearing ? clear_set : l1_bundle[80:75];
  assign write_word = (clearing || l1_resp) ? 64'd0 : entry_word;

  generate
    for (way = 0; way < WAYS; way = way + 1) begin : gen_way
      lst_tag_ram u_tag (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (l0_valid),
        .rd_addr (l0_set),
        .rd_data (macro_data[64*way +: 64]),
        .wr_en   (clearing || way_write[way]),
        .wr_addr (write_set),
        .wr_data (write_word)
      );
    end
  endgenerate

  // Bypass register. L0 compares its set with the one that L1 writes, so that
  // L1 selects the bypass with two flops and no compare ahead of the macro data.
  reg  [WAYS-1:0] bypass_way;
  reg  [11:0]     bypass_word;
  reg             bypass_set;
  wire [WAYS-1:0] bypass_hit;

  always @(posedge clk) begin
    if (!rst_n) begin
      bypass_way <= {WAYS{1'b0}};
    end else begin
      bypass_way <= way_write;
    end
  end

  always @(posedge clk) begin
    bypass_word <= write_word[11:0];
    bypass_set  <= (l0_set == l1_bundle[80:75]);
  end

  assign bypass_hit = bypass_way & {WAYS{bypass_set}};

  // L1: ways after the bypass
  wire [WAYS-1:0]   macro_valid;
  wire [WAYS-1:0]   macro_same;
  wire [WAYS-1:0]   l1_way_valid;
  wire [WAYS-1:0]   way_same;
  wire [WAYS-1:0]   way_state;
  wire [WAYS-1:0]   way_waiting;
  wire [WAYS*9-1:0] way_head;

  // Same-line checks against L2 and L3. They run on stage registers and
  // settle before the macro data arrive.
  wire        set_same_l2;
  wire        tag_same_l2;
  wire        line_same_l2;
  wire        line_same_l3;
  wire [15:0] l2_retry_slot;

  assign set_same_l2   = (l1_bundle[80:75] == l2_bundle[80:75]);
  assign tag_same_l2   = (l1_bundle[39:8] == l2_bundle[39:8]);
  assign line_same_l2  = set_same_l2 && tag_same_l2;
  assign line_same_l3  = (l1_bundle[39:2] == l3_line);
  assign l2_retry_slot = l2_woken ? l2_slot : insert_slot;

  // Ways after the bypass
  generate
    for (way = 0; way < WAYS; way = way + 1) begin : gen_compare
      assign macro_valid[way] = macro_data[64*way];
      assign macro_same[way]  = (macro_data[64*way + 14 +: 32] == l1_bundle[39:8]);
      assign way_same[way]    = bypass_hit[way] ? tag_same_l2 : macro_same[way];
      assign way_state[way]   = bypass_hit[way] ? bypass_word[1] : macro_data[64*way + 1];
      assign way_waiting[way] = bypass_hit[way] ? bypass_word[2] : macro_data[64*way + 2];
      assign way_head[9*way +: 9] = bypass_hit[way] ? bypass_word[11:3] : macro_data[64*way + 3 +: 9];
    end
  endgenerate

  assign l1_way_valid = (macro_valid & ~bypass_hit) | ({WAYS{bypass_word[0]}} & bypass_hit);

  // L1: hit and first free way
  wire [1:0]      l1_opcode;
  wire            l1_load;
  wire            l1_store;
  wire            l1_fetch;
  wire [WAYS-1:0] hit;
  wire [WAYS-1:0] free;
  wire [WAYS-1:0] first_free;
  wire            any_hit;
  wire            any_free;
  wire            hit_write;
  wire            hit_waiting;
  wire [WAYS-1:0] head_select;
  wire [8:0]      old_head;

  assign l1_opcode = l1_bundle[41:40];
  assign l1_load   = (l1_opcode == 2'd0);
  assign l1_store  = (l1_opcode == 2'd1);
  assign l1_fetch  = (l1_opcode == 2'd2);

  assign hit         = l1_way_valid & way_same & {WAYS{l1_request}};
  assign free        = ~l1_way_valid;
  assign first_free  = free & (~free + {{(WAYS-1){1'b0}}, 1'b1});
  assign any_hit     = (hit != {WAYS{1'b0}});
  assign any_free    = (free != {WAYS{1'b0}});
  assign hit_write   = ((hit & way_state) != {WAYS{1'b0}});
  assign hit_waiting = ((hit & way_waiting) != {WAYS{1'b0}});
  assign head_select = hit | l1_resp_way;

  wire [8:0] head_terms [0:WAYS];

  assign head_terms[0] = 9'd0;

  generate
    for (way = 0; way < WAYS; way = way + 1) begin : gen_head
      assign head_terms[way + 1] = head_terms[way] | (way_head[9*way +: 9] & {9{head_select[way]}});
    end
  endgenerate

  assign old_head = head_terms[WAYS];

  // L1: outcome. A lookup behind an older request to its line that is
  // retrying, or waits in the retry queue, retries with cause order whatever
  // it finds in the table.
  wire l1_order;
  wire l1_allocate;
  wire readable;
  wire joining;
  wire set_waiting;
  wire record_short;
  wire nofill;
  wire retry;
  wire [1:0] cause;
  wire [WAYS-1:0] resp_match;
  wire resp_hit;

  assign l1_order     = (l1_new && (l1_match != 16'd0))
                        || (line_same_l2 && l2_retry && (l1_new || l2_woken))
                        || (line_same_l3 && l3_retry && (l1_new || l3_woken));
  assign readable     = any_hit && !hit_write && !hit_waiting;

  assign l1_allocate = l1_request && !l1_order && !any_hit && any_free && l1_record_ok;

  assign joining      = l1_request && !l1_order && l1_load && readable && l1_record_ok;
  assign set_waiting  = l1_request && !l1_order && l1_store && readable;
  assign record_short = !l1_record_ok && ((!any_hit && any_free) || (l1_load && readable));
  assign nofill       = l1_request && !l1_order && l1_fetch && !l1_allocate && !record_short;
  assign retry        = l1_request && !l1_allocate && !joining && !nofill;
  assign cause        = l1_order ? CAUSE_ORDER : (record_short ? CAUSE_RECORD : CAUSE_TABLE);

  assign resp_match = l1_resp_way & l1_way_valid & (way_state ^ {WAYS{l1_resp_drs}});
  assign resp_hit   = (resp_match != {WAYS{1'b0}});

  // L1: way update. A store that finds the line keeps the old head and sets
  // store waiting, every other write puts the new record at the head.
  wire       keep_head;
  wire [8:0] new_head;

  assign keep_head  = l1_store && any_hit;
  assign new_head   = keep_head ? old_head : l1_record_index;
  assign entry_word = {18'd0, l1_bundle[39:8], l1_port, new_head, keep_head, l1_store && !any_hit, 1'b1};
  assign way_write  = (first_free & {WAYS{l1_allocate}}) | (hit & {WAYS{joining || set_waiting}}) | resp_match;

  // L2 registers
  always @(posedge clk) begin
    if (!rst_n) begin
      l2_resp      <= 1'b0;
      l2_woken     <= 1'b0;
      l2_new       <= 1'b0;
      l2_allocate  <= 1'b0;
      l2_join      <= 1'b0;
      l2_retry     <= 1'b0;
      l2_nofill    <= 1'b0;
      l2_resp_hit  <= 1'b0;
      l2_record_ok <= 1'b0;
    end else begin
      l2_resp      <= l1_resp;
      l2_woken     <= l1_woken;
      l2_new       <= l1_new;
      l2_allocate  <= l1_allocate;
      l2_join      <= joining;
      l2_retry     <= retry;
      l2_nofill    <= nofill;
      l2_resp_hit  <= resp_hit;
      l2_record_ok <= l1_record_ok;
    end
  end

  always @(posedge clk) begin
    l2_cause        <= cause;
    l2_bundle       <= l1_bundle;
    l2_port         <= l1_port;
    l2_slot         <= l1_slot;
    l2_way          <= way_write;
    l2_head         <= old_head;
    l2_record_index <= l1_record_index;
    l2_error        <= l1_resp_error;
    l2_match        <= l1_match | (l2_retry_slot & {16{l1_new && line_same_l2 && l2_retry}})
                       | (l3_slot & {16{l1_new && line_same_l3 && l3_retry}});
    l2_record_event <= l1_record_event || record_freed;
  end

  // L3: the lookup that has just left L2. A new request in L0 did not see it
  // in the queue, so L1 compares with it once more.
  always @(posedge clk) begin
    if (!rst_n) begin
      l3_retry <= 1'b0;
      l3_woken <= 1'b0;
    end else begin
      l3_retry <= l2_retry;
      l3_woken <= l2_woken;
    end
  end

  always @(posedge clk) begin
    l3_line <= l2_bundle[39:2];
    l3_slot <= l2_retry_slot;
  end

  // L2: tag of the line's transaction. The bank number is rebuilt from the
  // line as the top computed it (L[1:0] ^ fold2 of the tag), which costs 32
  // XOR gates and keeps the four copies one hardened block with no parameter.
  wire [39:0] l2_line;
  wire [1:0]  l2_bank;
  wire [3:0]  l2_way_index;
  wire [11:0] l2_tag;
  wire [1:0]  l2_opcode;
  wire        l2_store;

  assign l2_line   = l2_bundle[39:0];
  assign l2_opcode = l2_bundle[41:40];
  assign l2_store  = (l2_opcode == 2'd1);
  assign l2_bank   = l2_line[1:0] ^ l2_line[9:8] ^ l2_line[11:10] ^ l2_line[13:12] ^ l2_line[15:14]
                   ^ l2_line[17:16] ^ l2_line[19:18] ^ l2_line[21:20] ^ l2_line[23:22]
                   ^ l2_line[25:24] ^ l2_line[27:26] ^ l2_line[29:28] ^ l2_line[31:30]
                   ^ l2_line[33:32] ^ l2_line[35:34] ^ l2_line[37:36] ^ l2_line[39:38];

  wire [3:0] way_index_terms [0:WAYS];

  assign way_index_terms[0] = 4'd0;

  generate
    for (way = 0; way < WAYS; way = way + 1) begin : gen_way_index
      localparam [3:0] INDEX = way;

      assign way_index_terms[way + 1] = way_index_terms[way] | (INDEX & {4{l2_way[way]}});
    end
  endgenerate

  assign l2_way_index = way_index_terms[WAYS];
  assign l2_tag       = {l2_bank, l2_bundle[80:75], l2_way_index};

  // L2: waiter record, ready queue and no-fill queue
  assign record_write        = l2_allocate || l2_join;
  assign record_write_index  = l2_record_index;
  assign record_write_data   = {3'd0, l2_allocate, l2_head & {9{l2_join}}, l2_bundle[48:47], l2_bundle[74:65],
                                l2_tag, l2_port, 2'd0, l2_opcode, l2_bundle[46:42], l2_bundle[64:49]};
  assign record_return       = l2_record_ok && !record_write;
  assign record_return_index = l2_record_index;
  assign record_return_port  = l2_port;

  assign ready_push        = l2_allocate;
  assign ready_push_port   = l2_port;
  assign ready_push_header = {l2_store, l2_bundle[74:65], l2_tag, l2_line};

  assign nofill_push      = l2_nofill;
  assign nofill_push_data = {l2_bundle[48:47], l2_port, l2_bundle[46:42], l2_bundle[64:49]};

  // L2: retry queue
  wire l2_awake;

  // A retry enters the queue awake if its event came while it was in the
  // pipeline, a freed record since its L0 or a response to its set now in L1.
  assign l2_awake = ((l2_cause == CAUSE_RECORD) && (l2_record_event || record_freed))
                    || ((l2_cause == CAUSE_TABLE) && wake_set_valid && set_same_l2);

  assign insert_port      = l2_port;
  assign insert           = l2_retry && l2_new;
  assign insert_data      = l2_bundle;
  assign insert_cause     = l2_cause;
  assign insert_awake     = l2_awake;
  assign insert_same_line = l2_match;
  assign resleep_slot     = l2_slot & {16{l2_retry && l2_woken}};
  assign resleep_cause    = l2_cause;
  assign resleep_awake    = l2_awake;
  assign release_slot     = l2_slot & {16{l2_woken && !l2_retry}};

  // L2: responses
  assign walk_push      = l2_resp_hit;
  assign walk_push_data = {l2_error, l2_head};

  // Wake-ups of cause line and set, in the response lookup's own L1 cycle
  assign wake_set_valid = resp_hit;
  assign wake_set       = l1_bundle[80:75];

  // Valid entries
  always @(posedge clk) begin
    if (!rst_n) begin
      lines <= 12'd0;
    end else if (l2_allocate) begin
      lines <= lines + 12'd1;
    end else if (l2_resp_hit) begin
      lines <= lines - 12'd1;
    end
  end

endmodule
