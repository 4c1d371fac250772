// Input buffer of one bank for one CXL port, with its credit return
module lst_port_inbuf (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        banks_ready,
  input  wire        in_valid,
  input  wire [62:0] in_data,
  input  wire        take,
  output wire        head_valid,
  output wire [62:0] head,
  output reg         credit
);

  reg  [2:0]  used;
  reg  [1:0]  read_ptr;
  reg  [1:0]  write_ptr;
  reg  [2:0]  owed;
  wire [62:0] entry_data [0:3];
  wire        empty;
  wire        push;
  wire        pop;
  wire        send;

  // Head falls through from the input register
  assign empty      = (used == 3'd0);
  assign head_valid = in_valid | !empty;
  assign head       = empty ? in_data : entry_data[read_ptr];
  assign push       = in_valid & !(empty & take);
  assign pop        = take & !empty;

  // Entries
  // Every valid input is written to the entry at write_ptr, taken or not, so that the
  // gate enables come straight from flops. That entry is free, because the bank holds
  // at most four credits for this buffer.
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
      localparam [1:0] INDEX = slot;
      wire       entry_clk;
      reg [62:0] entry;

      lst_clock_gate u_gate (
        .clk       (clk),
        .enable    (in_valid & (write_ptr == INDEX)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= in_data;
      end

      assign entry_data[slot] = entry;
    end
  endgenerate

  // Pointers and count
  always @(posedge clk) begin
    if (!reset_n) begin
      used      <= 3'd0;
      read_ptr  <= 2'd0;
      write_ptr <= 2'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (push & !pop) begin
        used <= used + 3'd1;
      end else if (!push & pop) begin
        used <= used - 3'd1;
      end
    end
  end

  // Credits to the bank
  // The four initial credits wait for the banks to finish their table clear.
  assign send = take | (banks_ready & (owed != 3'd0));

  always @(posedge clk) begin
    if (!reset_n) begin
      owed   <= 3'd4;
      credit <= 1'b0;
    end else begin
      if (!take & send) begin
        owed <= owed - 3'd1;
      end
      credit <= send;
    end
  end

endmodule
