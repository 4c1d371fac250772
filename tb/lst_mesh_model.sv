`timescale 1ns/1ps

// Four mesh stops: request senders and completion receivers
module lst_mesh_model
  import lst_ref_pkg::*;
(
  input  logic         clk,
  output logic [3:0]   mesh_req_valid,
  input  logic [3:0]   mesh_req_ready,
  output logic [447:0] mesh_req_data,
  output logic [3:0]   mesh_cpl_ready
);

  bit [15:0] next_id[STOPS] = '{default: 16'd0};
  bit last_new[STOPS] = '{default: 1'b0};

  initial begin
    mesh_req_valid = '0;
    mesh_req_data = '0;
    mesh_cpl_ready = '0;
  end

  // Ids stay unique among the requests that a stop has outstanding.
  function automatic bit [15:0] take_id(int stop);
    while (model.is_pending(stop, next_id[stop])) begin
      next_id[stop]++;
    end
    next_id[stop]++;
    return next_id[stop] - 16'd1;
  endfunction

  function automatic int due_resend(int stop);
    longint oldest[CORES * PORTS];
    bit [CORES * PORTS - 1:0] known = '0;
    int keys[$];

    if (resend_queue[stop].size() == 0) begin
      return -1;
    end
    foreach (resend_queue[stop][position]) begin
      int key = {resend_queue[stop][position].request.core, port_of(resend_queue[stop][position].request.line, interleave)};
      keys.push_back(key);
      if (!known[key] || resend_queue[stop][position].first_retry < oldest[key]) begin
        known[key] = 1'b1;
        oldest[key] = resend_queue[stop][position].first_retry;
      end
    end
    foreach (resend_queue[stop][position]) begin
      if (resend_queue[stop][position].due <= model.cycle &&
          (!resend_in_order || resend_queue[stop][position].first_retry == oldest[keys[position]])) begin
        return position;
      end
    end
    return -1;
  endfunction

  function automatic bit may_send(mesh_request_t request);
    bit [1:0] port = port_of(request.line, interleave);
    if (request.opcode == OP_STORE && wbufs_in_use == WBUFS) begin
      return 1'b0;
    end
    if (hold_back_new && waiting_resends[request.core][port] != 0) begin
      return 1'b0;
    end
    return model.core_port_open[request.core][port] < 63;
  endfunction

  // Position of the next new request to send, or -1. A core that is held back on one CXL port
  // sends its next request to another port, or the stop takes another core's, among the first
  // 1,024. A request never passes an older one of its core to its port, since those may meet on a line.
  function automatic int next_new(int stop);
    bit [CORES * PORTS - 1:0] seen = '0;
    for (int position = 0; position < stimulus[stop].size() && position < (hold_back_new ? 1024 : 1); position++) begin
      int key = {stimulus[stop][position].core, port_of(stimulus[stop][position].line, interleave)};
      if (!seen[key] && may_send(stimulus[stop][position])) begin
        return position;
      end
      seen[key] = 1'b1;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    logic [3:0] next_valid;
    logic [3:0] next_ready;
    logic [447:0] next_data;

    next_valid = mesh_req_valid;
    next_ready = mesh_cpl_ready;
    next_data = mesh_req_data;
    for (int stop = 0; stop < STOPS; stop++) begin
      automatic bit presenting = mesh_req_valid[stop] === 1'b1;
      automatic int resend = -1;
      automatic int fresh = -1;

      // A request stays on the port until it is taken.
      if (presenting && mesh_req_ready[stop] === 1'b1) begin
        presenting = 1'b0;
      end
      // Resends and new requests take turns while both wait. A resend keeps its id and wbuf. A
      // core sends nothing new to a port while 63 of its requests to it are open, and a store
      // waits for a free write-buffer index.
      if (!presenting) begin
        resend = due_resend(stop);
        fresh = next_new(stop);
      end
      if (!presenting && (fresh >= 0 || resend >= 0) && random_range(99) >= request_gap_percent) begin
        automatic mesh_request_t request;
        if (resend >= 0 && (fresh < 0 || last_new[stop])) begin
          request = resend_queue[stop][resend].request;
          {request.reserved, request.ticket, request.resend} = {random_word(), 7'(random_word())};
          request.ticket = resend_queue[stop][resend].ticket;
          request.resend = 1'b1;
          resend_queue[stop].delete(resend);
          waiting_resends[request.core][port_of(request.line, interleave)]--;
          last_new[stop] = 1'b0;
        end else begin
          request = stimulus[stop][fresh];
          stimulus[stop].delete(fresh);
          request.id = take_id(stop);
          request.wbuf = (request.opcode == OP_STORE) ? take_wbuf() : 10'(random_word());
          {request.reserved, request.ticket, request.resend} = {random_word(), 7'(random_word())};
          request.resend = 1'b0;
          last_new[stop] = 1'b1;
        end
        next_data[112*stop +: 112] = request;
        presenting = 1'b1;
      end
      next_valid[stop] = presenting;
      if (!presenting) begin
        next_data[112*stop +: 112] = {idle_word(), idle_word(), idle_word(), 16'(idle_word())};
      end

      next_ready[stop] = random_range(99) < completion_ready_percent;
    end
    mesh_req_valid <= #(INPUT_DELAY) next_valid;
    mesh_cpl_ready <= #(INPUT_DELAY) next_ready;
    mesh_req_data <= #(INPUT_DELAY) next_data;
  end

endmodule
