`timescale 1ns/1ps

// CXL controllers of the four ports: M2S credits, and S2M responses after random delays
module lst_cxl_model
  import lst_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   cxl_req_valid,
  input  logic [3:0]   cxl_rwd_valid,
  input  logic [255:0] cxl_m2s_data,
  output logic [3:0]   cxl_req_credit,
  output logic [3:0]   cxl_rwd_credit,
  output logic [3:0]   cxl_ndr_valid,
  output logic [127:0] cxl_ndr_data,
  output logic [3:0]   cxl_drs_valid,
  output logic [127:0] cxl_drs_data,
  input  logic [3:0]   cxl_ndr_credit,
  input  logic [3:0]   cxl_drs_credit,
  input  logic [3:0]   cxl_lst_ready,
  output logic [3:0]   cxl_ctl_ready,
  output logic [3:0]   ndr_injected,
  output logic [3:0]   drs_injected
);

  localparam int S2M_CREDITS = 64;

  typedef struct {
    bit        write;
    bit [11:0] tag;
    bit [39:0] line;
    longint    due;
  } response_t;

  response_t outstanding_responses[PORTS][$];
  longint req_returns[PORTS][$];
  longint rwd_returns[PORTS][$];
  int req_held[PORTS] = '{default: 0};
  int rwd_held[PORTS] = '{default: 0};
  int req_owed[PORTS] = '{default: 0};
  int rwd_owed[PORTS] = '{default: 0};
  int ndr_credits[PORTS] = '{default: 0};
  int drs_credits[PORTS] = '{default: 0};
  bit granted[PORTS] = '{default: 1'b0};
  longint ctl_ready_cycle[PORTS] = '{default: -1};
  longint cycle = 0;
  longint reset_cycle = 0;
  int reset_edges = 0;

  initial begin
    cxl_req_credit = '0;
    cxl_rwd_credit = '0;
    cxl_ndr_valid = '0;
    cxl_drs_valid = '0;
    cxl_ndr_data = '0;
    cxl_drs_data = '0;
    cxl_ctl_ready = '0;
    ndr_injected = '0;
    drs_injected = '0;
  end

  function automatic void fail(string message);
    model.report($sformatf("controller: %s", message));
  endfunction

  function automatic bit due(int port, int position, bit write);
    return outstanding_responses[port][position].write == write && outstanding_responses[port][position].due <= cycle &&
           !hold_line.exists(outstanding_responses[port][position].line);
  endfunction

  function automatic int count_kind(int port, bit write);
    int count = 0;
    for (int position = 0; position < outstanding_responses[port].size(); position++) begin
      count += (outstanding_responses[port][position].write == write) ? 1 : 0;
    end
    return count;
  endfunction

  // Position of a due response of one kind, picked at random among the due ones
  function automatic int pick_due(int port, bit write);
    int due_count = 0;
    int chosen;
    for (int position = 0; position < outstanding_responses[port].size(); position++) begin
      due_count += due(port, position, write) ? 1 : 0;
    end
    if (due_count == 0) begin
      return -1;
    end
    chosen = random_range(due_count - 1);
    for (int position = 0; position < outstanding_responses[port].size(); position++) begin
      if (due(port, position, write)) begin
        if (chosen == 0) begin
          return position;
        end
        chosen--;
      end
    end
    return -1;
  endfunction

  function automatic bit [31:0] s2m_word(bit [11:0] tag);
    s2m_header_t header;
    header.reserved = 15'(random_word());
    header.error = random_range(99) < error_percent;
    header.tag = {4'(random_word()), tag};
    return header;
  endfunction

  // Outputs are built in next_* and driven once, after the edge
  always @(posedge clk) begin
    logic [3:0] next_cxl_req_credit;
    logic [3:0] next_cxl_rwd_credit;
    logic [3:0] next_cxl_ndr_valid;
    logic [3:0] next_cxl_drs_valid;
    logic [127:0] next_cxl_ndr_data;
    logic [127:0] next_cxl_drs_data;
    logic [3:0] next_cxl_ctl_ready;
    logic [3:0] next_ndr_injected;
    logic [3:0] next_drs_injected;

    next_cxl_req_credit = cxl_req_credit;
    next_cxl_rwd_credit = cxl_rwd_credit;
    next_cxl_ndr_valid = cxl_ndr_valid;
    next_cxl_drs_valid = cxl_drs_valid;
    next_cxl_ndr_data = cxl_ndr_data;
    next_cxl_drs_data = cxl_drs_data;
    next_cxl_ctl_ready = cxl_ctl_ready;
    next_ndr_injected = ndr_injected;
    next_drs_injected = drs_injected;
    cycle++;
    if (rst_n !== 1'b1) begin
      // The controllers take their transaction reset with the tracker's core reset.
      for (int port = 0; port < PORTS; port++) begin
        outstanding_responses[port].delete();
        req_returns[port].delete();
        rwd_returns[port].delete();
        injections[port].delete();
        req_held[port] = 0;
        rwd_held[port] = 0;
        req_owed[port] = 0;
        rwd_owed[port] = 0;
        ndr_credits[port] = 0;
        drs_credits[port] = 0;
        granted[port] = 1'b0;
        ctl_ready_cycle[port] = -1;
      end
      reset_cycle = cycle;
      next_cxl_req_credit = '0;
      next_cxl_rwd_credit = '0;
      next_cxl_ndr_valid = '0;
      next_cxl_drs_valid = '0;
      next_cxl_ctl_ready = '0;
      next_ndr_injected = '0;
      next_drs_injected = '0;

      // With reset_credit_returns the controller's own reset lags by two cycles, in which it
      // returns a Req and an RwD credit on every port whose cxl_lst_ready is still high.
      reset_edges++;
      if (reset_credit_returns && reset_edges <= 2) begin
        for (int port = 0; port < PORTS; port++) begin
          next_cxl_req_credit[port] = cxl_lst_ready[port] === 1'b1;
          next_cxl_rwd_credit[port] = cxl_lst_ready[port] === 1'b1;
        end
      end
    end else begin
      reset_edges = 0;
      for (int port = 0; port < PORTS; port++) begin
        automatic bit send_drs = 1'b0;
        automatic bit send_ndr = 1'b0;
        automatic int drs_position = -1;
        automatic int ndr_position = -1;

        // Ready to count S2M credits
        if (cycle - reset_cycle >= ctl_ready_delay[port]) begin
          next_cxl_ctl_ready[port] = 1'b1;
          if (cxl_ctl_ready[port] === 1'b1 && ctl_ready_cycle[port] < 0) begin
            ctl_ready_cycle[port] = cycle;
          end
        end

        // M2S headers in
        if (cxl_req_valid[port] === 1'b1 && cxl_rwd_valid[port] === 1'b1) begin
          fail($sformatf("port %0d sent Req and RwD in one cycle", port));
        end
        if (cxl_req_valid[port] === 1'b1) begin
          automatic m2s_header_t header = cxl_m2s_data[64*port +: 64];
          if (req_held[port] == 0) begin
            fail($sformatf("port %0d sent a Req without a credit", port));
          end else begin
            req_held[port]--;
          end
          outstanding_responses[port].push_back('{1'b0, header.tag, header.line,
                                                  cycle + random_range(response_delay_max, response_delay_min)});
          req_returns[port].push_back(cycle + credit_return_delay + random_range(2));
        end
        if (cxl_rwd_valid[port] === 1'b1) begin
          automatic m2s_header_t header = cxl_m2s_data[64*port +: 64];
          if (rwd_held[port] == 0) begin
            fail($sformatf("port %0d sent an RwD without a credit", port));
          end else begin
            rwd_held[port]--;
          end
          outstanding_responses[port].push_back('{1'b1, header.tag, header.line,
                                                  cycle + random_range(response_delay_max, response_delay_min)});
          rwd_returns[port].push_back(cycle + credit_return_delay + random_range(2));
        end

        // S2M credits in
        if (cxl_ndr_credit[port] === 1'b1 || cxl_drs_credit[port] === 1'b1) begin
          if (ctl_ready_cycle[port] < 0 || ctl_ready_cycle[port] >= cycle) begin
            fail($sformatf("port %0d returned an S2M credit before the controller was ready", port));
          end
        end
        if (cxl_ndr_credit[port] === 1'b1) begin
          ndr_credits[port]++;
        end
        if (cxl_drs_credit[port] === 1'b1) begin
          drs_credits[port]++;
        end
        if (ndr_credits[port] > S2M_CREDITS || drs_credits[port] > S2M_CREDITS) begin
          fail($sformatf("port %0d granted %0d NDR and %0d DRS credits", port, ndr_credits[port],
                         drs_credits[port]));
        end

        // M2S credits out, only while the tracker's port is ready
        if (cxl_lst_ready[port] === 1'b1 && !granted[port]) begin
          granted[port] = 1'b1;
          req_owed[port] += m2s_credit_grant;
          rwd_owed[port] += m2s_credit_grant;
        end
        if (!stall_port[port]) begin
          while (req_returns[port].size() != 0 && req_returns[port][0] <= cycle) begin
            void'(req_returns[port].pop_front());
            req_owed[port]++;
          end
          while (rwd_returns[port].size() != 0 && rwd_returns[port][0] <= cycle) begin
            void'(rwd_returns[port].pop_front());
            rwd_owed[port]++;
          end
        end
        next_cxl_req_credit[port] = 1'b0;
        next_cxl_rwd_credit[port] = 1'b0;
        if (cxl_lst_ready[port] === 1'b1 && !stall_port[port]) begin
          if (req_owed[port] != 0) begin
            req_owed[port]--;
            req_held[port]++;
            next_cxl_req_credit[port] = 1'b1;
          end
          if (rwd_owed[port] != 0) begin
            rwd_owed[port]--;
            rwd_held[port]++;
            next_cxl_rwd_credit[port] = 1'b1;
          end
        end

        // S2M responses out: injected headers first, then due responses in random order.
        // Idle data is random, since the tracker must look at it only with its valid.
        next_cxl_ndr_valid[port] = 1'b0;
        next_cxl_drs_valid[port] = 1'b0;
        next_cxl_ndr_data[32*port +: 32] = idle_word();
        next_cxl_drs_data[32*port +: 32] = idle_word();
        next_ndr_injected[port] = 1'b0;
        next_drs_injected[port] = 1'b0;
        if (injections[port].size() != 0) begin
          automatic injection_t injection = injections[port][0];
          if (injection.write ? ndr_credits[port] != 0 : drs_credits[port] != 0) begin
            s2m_header_t header;
            void'(injections[port].pop_front());
            header.reserved = 15'(random_word());
            header.error = injection.error;
            header.tag = injection.tag;
            if (injection.write) begin
              ndr_credits[port]--;
              next_cxl_ndr_valid[port] = 1'b1;
              next_cxl_ndr_data[32*port +: 32] = header;
              next_ndr_injected[port] = 1'b1;
              send_ndr = 1'b1;
            end else begin
              drs_credits[port]--;
              next_cxl_drs_valid[port] = 1'b1;
              next_cxl_drs_data[32*port +: 32] = header;
              next_drs_injected[port] = 1'b1;
              send_drs = 1'b1;
            end
          end
        end
        if (!send_drs && drs_credits[port] != 0) begin
          drs_position = pick_due(port, 1'b0);
        end
        if (!send_ndr && ndr_credits[port] != 0) begin
          ndr_position = pick_due(port, 1'b1);
        end
        // Pair mode sends a lone header only when the other kind has nothing outstanding.
        if (pair_mode && (drs_position < 0) != (ndr_position < 0)) begin
          if ((drs_position >= 0 && count_kind(port, 1'b1) != 0) || (ndr_position >= 0 && count_kind(port, 1'b0) != 0)) begin
            drs_position = -1;
            ndr_position = -1;
          end
        end
        if (drs_position >= 0) begin
          drs_credits[port]--;
          next_cxl_drs_valid[port] = 1'b1;
          next_cxl_drs_data[32*port +: 32] = s2m_word(outstanding_responses[port][drs_position].tag);
        end
        if (ndr_position >= 0) begin
          ndr_credits[port]--;
          next_cxl_ndr_valid[port] = 1'b1;
          next_cxl_ndr_data[32*port +: 32] = s2m_word(outstanding_responses[port][ndr_position].tag);
        end
        if (drs_position > ndr_position) begin
          outstanding_responses[port].delete(drs_position);
          if (ndr_position >= 0) begin
            outstanding_responses[port].delete(ndr_position);
          end
        end else if (ndr_position >= 0) begin
          outstanding_responses[port].delete(ndr_position);
          if (drs_position >= 0) begin
            outstanding_responses[port].delete(drs_position);
          end
        end
        if ((drs_position >= 0 || send_drs) && (ndr_position >= 0 || send_ndr)) begin
          pair_cycles++;
        end
      end
    end

    cxl_req_credit <= #(INPUT_DELAY) next_cxl_req_credit;
    cxl_rwd_credit <= #(INPUT_DELAY) next_cxl_rwd_credit;
    cxl_ndr_valid <= #(INPUT_DELAY) next_cxl_ndr_valid;
    cxl_drs_valid <= #(INPUT_DELAY) next_cxl_drs_valid;
    cxl_ndr_data <= #(INPUT_DELAY) next_cxl_ndr_data;
    cxl_drs_data <= #(INPUT_DELAY) next_cxl_drs_data;
    cxl_ctl_ready <= #(INPUT_DELAY) next_cxl_ctl_ready;
    ndr_injected <= #(INPUT_DELAY) next_ndr_injected;
    drs_injected <= #(INPUT_DELAY) next_drs_injected;
  end

  // Idle check at the end of a run: every credit is back with its owner
  function automatic void check_idle();
    for (int port = 0; port < PORTS; port++) begin
      if (outstanding_responses[port].size() != 0) begin
        fail($sformatf("port %0d still holds %0d responses", port, outstanding_responses[port].size()));
      end
      if (ndr_credits[port] != S2M_CREDITS || drs_credits[port] != S2M_CREDITS) begin
        fail($sformatf("port %0d holds %0d NDR and %0d DRS credits when idle, expected %0d each", port,
                       ndr_credits[port], drs_credits[port], S2M_CREDITS));
      end
    end
  endfunction

endmodule
