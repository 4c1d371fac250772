// Requests wait in four lanes of four entries, one lane for each CXL port.
// Each request is decoded once on the way in, with opcode 3 folded into a
// prefetch, the write-buffer index cleared for all but stores and the set
// computed. The head of an empty lane is the input register itself, so an
// uncontended request reaches L0 without a lane write.
module lst_bank_lanes (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [76:0]  in_data,
  input  wire [3:0]   take,
  output wire [3:0]   head_valid,
  output wire [323:0] head_data
);

  // Input decode
  wire [1:0]  in_port;
  wire [1:0]  in_opcode;
  wire        in_store;
  wire [31:0] in_tag;
  wire [5:0]  in_fold;
  wire [5:0]  in_set;
  wire [80:0] in_bundle;

  assign in_port   = in_data[76:75];
  assign in_opcode = {in_data[41], in_data[40] & ~in_data[41]};
  assign in_store  = (in_opcode == 2'd1);
  assign in_tag    = in_data[39:8];
  assign in_fold   = in_tag[5:0] ^ in_tag[11:6] ^ in_tag[17:12] ^ in_tag[23:18] ^ in_tag[29:24] ^ {4'b0000, in_tag[31:30]};
  assign in_set    = in_data[7:2] ^ in_fold;
  assign in_bundle = {in_set, in_data[74:65] & {10{in_store}}, in_data[64:42], in_opcode, in_data[39:0]};

  genvar lane;
  genvar slot;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
      reg  [1:0]  rd_ptr;
      reg  [1:0]  wr_ptr;
      reg  [2:0]  count;
      wire        mine;
      wire        empty;
      wire        bypass;
      wire        push;
      wire        pop;
      wire [80:0] stored [0:3];

      assign mine   = in_valid && (in_port == lane);
      assign empty  = (count == 3'd0);
      assign bypass = mine && empty;
      assign push   = mine && !(bypass && take[lane]);
      assign pop    = take[lane] && !empty;

      assign head_valid[lane]          = !empty || bypass;
      assign head_data[81*lane +: 81] = empty ? in_bundle : stored[rd_ptr];

      // Pointers
      always @(posedge clk) begin
        if (!rst_n) begin
          rd_ptr <= 2'd0;
          wr_ptr <= 2'd0;
          count  <= 3'd0;
        end else begin
          if (push) begin
            wr_ptr <= wr_ptr + 2'd1;
          end
          if (pop) begin
            rd_ptr <= rd_ptr + 2'd1;
          end
          count <= count + {2'b00, push} - {2'b00, pop};
        end
      end

      // Entries, one clock gate each
      for (slot = 0; slot < 4; slot = slot + 1) begin : gen_slot
        wire        gated_clk;
        reg  [80:0] entry;

        lst_clock_gate u_gate (
          .clk       (clk),
          .enable    (push && (wr_ptr == slot)),
          .scan_en   (scan_en),
          .gated_clk (gated_clk)
        );

        always @(posedge gated_clk) begin
          entry <= in_bundle;
        end

        assign stored[slot] = entry;
      end
    end
  endgenerate

endmodule
