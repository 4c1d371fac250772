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

  always @(posedge clk) begin
    logic [3:0] next_valid;
    logic [3:0] next_ready;
    logic [447:0] next_data;

    next_valid = mesh_req_valid;
    next_ready = mesh_cpl_ready;
    next_data = mesh_req_data;
    for (int stop = 0; stop < STOPS; stop++) begin
      automatic bit presenting = mesh_req_valid[stop] === 1'b1;

      // A request stays on the port until it is taken.
      if (presenting && mesh_req_ready[stop] === 1'b1) begin
        presenting = 1'b0;
      end
      if (!presenting && stimulus[stop].size() != 0 && random_range(99) >= request_gap_percent) begin
        automatic mesh_request_t request = stimulus[stop].pop_front();
        request.id = take_id(stop);
        request.wbuf = (request.opcode == OP_STORE) ? take_wbuf() : 10'(random_word());
        request.reserved = {random_word(), 7'(random_word())};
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
