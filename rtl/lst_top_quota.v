// Outstanding requests per core. A stop's head request passes only if its core's count, plus
// that core's requests that passed in the last cycle and the heads of lower-numbered stops with
// the same core, stays below the quota. Passed requests reach the counters a cycle later to
// keep the adders off the admission path. We count those heads whether or not they move this
// cycle, so a stop can lose a cycle near the quota but two stops never overrun it together.
module lst_top_quota (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [5:0]   quota,
  input  wire [2:0]   head_valid,
  input  wire [19:0]  head_core,
  input  wire [3:0]   accept,
  input  wire [3:0]   depart,
  input  wire [19:0]  depart_core,
  output wire [3:0]   quota_ok,
  output wire [191:0] core_counts
);

  reg  [5:0] count [0:31];
  reg  [3:0] passed;
  reg  [4:0] passed_core [0:3];
  wire [4:0] core [0:3];
  wire [4:0] leaving_core [0:3];
  wire [1:0] ahead [0:3];

  assign core[0] = head_core[4:0];
  assign core[1] = head_core[9:5];
  assign core[2] = head_core[14:10];
  assign core[3] = head_core[19:15];

  assign leaving_core[0] = depart_core[4:0];
  assign leaving_core[1] = depart_core[9:5];
  assign leaving_core[2] = depart_core[14:10];
  assign leaving_core[3] = depart_core[19:15];

  // Same-core heads at lower stops
  assign ahead[0] = 2'd0;
  assign ahead[1] = {1'b0, head_valid[0] && (core[0] == core[1])};
  assign ahead[2] = {1'b0, head_valid[0] && (core[0] == core[2])}
                  + {1'b0, head_valid[1] && (core[1] == core[2])};
  assign ahead[3] = {1'b0, head_valid[0] && (core[0] == core[3])}
                  + {1'b0, head_valid[1] && (core[1] == core[3])}
                  + {1'b0, head_valid[2] && (core[2] == core[3])};

  // Requests passed in the last cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      passed <= 4'd0;
    end else begin
      passed <= accept;
    end
  end

  always @(posedge clk) begin
    passed_core[0] <= core[0];
    passed_core[1] <= core[1];
    passed_core[2] <= core[2];
    passed_core[3] <= core[3];
  end

  // Check per stop
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_check
      wire [2:0] recent;
      wire [6:0] claimed;

      assign recent      = {2'd0, passed[0] && (passed_core[0] == core[s])}
                         + {2'd0, passed[1] && (passed_core[1] == core[s])}
                         + {2'd0, passed[2] && (passed_core[2] == core[s])}
                         + {2'd0, passed[3] && (passed_core[3] == core[s])};
      assign claimed     = {1'b0, count[core[s]]} + {4'd0, recent} + {5'd0, ahead[s]};
      assign quota_ok[s] = (claimed < {1'b0, quota});
    end
  endgenerate

  // Counters
  genvar c;
  generate
    for (c = 0; c < 32; c = c + 1) begin : g_core
      wire [2:0] arriving;
      wire [2:0] leaving;

      assign arriving = {2'd0, passed[0] && (passed_core[0] == c)}
                      + {2'd0, passed[1] && (passed_core[1] == c)}
                      + {2'd0, passed[2] && (passed_core[2] == c)}
                      + {2'd0, passed[3] && (passed_core[3] == c)};
      assign leaving  = {2'd0, depart[0] && (leaving_core[0] == c)}
                      + {2'd0, depart[1] && (leaving_core[1] == c)}
                      + {2'd0, depart[2] && (leaving_core[2] == c)}
                      + {2'd0, depart[3] && (leaving_core[3] == c)};

      always @(posedge clk) begin
        if (!rst_n) begin
          count[c] <= 6'd0;
        end else begin
          count[c] <= count[c] + {3'd0, arriving} - {3'd0, leaving};
        end
      end

      assign core_counts[6*c +: 6] = count[c];
    end
  endgenerate

endmodule
