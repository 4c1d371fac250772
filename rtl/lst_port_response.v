// Response arbiter and output register of one bank
module lst_port_response (
  input  wire        clk,
  input  wire        reset_n,
  input  wire [3:0]  request,
  input  wire [47:0] response,
  output wire [3:0]  grant,
  input  wire        bank_credit,
  output reg         bank_valid,
  output reg  [11:0] bank_data
);

  reg        credit_in;
  reg  [3:0] credits;
  wire       open;
  wire       taken;

  // Port arbitration
  assign open = (credits != 4'd0);

  lst_rr_arbiter #(
    .N (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (reset_n),
    .request (request & {4{open}}),
    .advance (1'b1),
    .grant   (grant)
  );

  assign taken = |grant;

  // Bank credits
  always @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= 1'b0;
      credits   <= 4'd0;
    end else begin
      credit_in <= bank_credit;
      if (credit_in & !taken) begin
        credits <= credits + 4'd1;
      end else if (!credit_in & taken) begin
        credits <= credits - 4'd1;
      end
    end
  end

  // Output register
  always @(posedge clk) begin
    if (!reset_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= taken;
    end
  end

  // Data is zero while bank_valid is low, reset included.
  wire [3:0] load;

  assign load = grant & {4{reset_n}};

  always @(posedge clk) begin
    bank_data <= ({12{load[0]}} & response[11:0])
               | ({12{load[1]}} & response[23:12])
               | ({12{load[2]}} & response[35:24])
               | ({12{load[3]}} & response[47:36]);
  end

endmodule
