// Response path of one CXL port. The NDR and DRS headers of one cycle are written as one
// word of the port's second queue RAM, NDR in the low half and DRS in the high half, and
// the valid bit of each half is kept in flops by word address. The read side keeps up to
// four words in prefetch slots and offers one header a cycle to the bank named by tag
// bits 11:10, NDR before DRS, and each header that a bank takes returns a credit of its kind.
module lst_port_s2m (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        banks_ready,
  input  wire        cxl_ndr_valid,
  input  wire        cxl_drs_valid,
  // Bits 31:17 are reserved and tag bits 15:12 are never decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] cxl_ndr_data,
  input  wire [31:0] cxl_drs_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        cxl_ctl_ready,
  output reg         cxl_ndr_credit,
  output reg         cxl_drs_credit,
  output wire        head_valid,
  output wire [1:0]  head_bank,
  output wire [11:0] head_response,
  input  wire        head_taken
);

  // Input registers
  reg        ndr_valid_in;
  reg        drs_valid_in;
  reg        ctl_ready_in;
  reg [12:0] ndr_header_in;
  reg [12:0] drs_header_in;

  always @(posedge clk) begin
    if (!reset_n) begin
      ndr_valid_in <= 1'b0;
      drs_valid_in <= 1'b0;
      ctl_ready_in <= 1'b0;
    end else begin
      ndr_valid_in <= cxl_ndr_valid;
      drs_valid_in <= cxl_drs_valid;
      ctl_ready_in <= cxl_ctl_ready;
    end
  end

  always @(posedge clk) begin
    ndr_header_in <= {cxl_ndr_data[16], cxl_ndr_data[11:0]};
    drs_header_in <= {cxl_drs_data[16], cxl_drs_data[11:0]};
  end

  // Queue write
  reg  [6:0]  write_ptr;
  reg  [1:0]  halves [0:127];
  wire        word_write;
  wire [63:0] word;

  assign word_write = ndr_valid_in | drs_valid_in;
  assign word       = {19'd0, drs_header_in, 19'd0, ndr_header_in};

  always @(posedge clk) begin
    if (word_write) begin
      halves[write_ptr] <= {drs_valid_in, ndr_valid_in};
    end
  end

  // Queue read
  // A read lands in the prefetch slots one cycle after it is issued. The RAM is read
  // while the slots and the read in flight leave a slot free, without looking at this
  // cycle's bank grant, which arrives late. Four slots keep the FIFO a power of two.
  reg  [7:0]  stored;
  reg  [6:0]  read_ptr;
  reg         read_pending;
  reg  [1:0]  pending_halves;
  // Bits 31:13 and 63:45 of a word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] ram_data;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [2:0]  ahead_count;
  wire        word_done;
  wire        fetch;

  assign fetch = (stored != 8'd0) & ((ahead_count + {2'b00, read_pending}) <= 3'd3);

  lst_queue_ram u_queue (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (fetch),
    .rd_addr (read_ptr),
    .rd_data (ram_data),
    .wr_en   (word_write),
    .wr_addr (write_ptr),
    .wr_data (word)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      write_ptr    <= 7'd0;
      read_ptr     <= 7'd0;
      stored       <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      if (word_write) begin
        write_ptr <= write_ptr + 7'd1;
      end
      if (fetch) begin
        read_ptr <= read_ptr + 7'd1;
      end
      if (word_write & !fetch) begin
        stored <= stored + 8'd1;
      end else if (!word_write & fetch) begin
        stored <= stored - 8'd1;
      end
      read_pending <= fetch;
    end
  end

  always @(posedge clk) begin
    pending_halves <= halves[read_ptr];
  end

  // Prefetch slots
  // A slot holds {DRS valid, NDR valid, DRS error and tag, NDR error and tag}.
  wire        ahead_valid;
  wire [27:0] ahead;
  wire [27:0] fetched;

  assign fetched = {pending_halves, ram_data[44:32], ram_data[12:0]};

  lst_fifo #(
    .WIDTH (28),
    .DEPTH (4)
  ) u_ahead (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (read_pending),
    .push_data (fetched),
    .pop       (word_done),
    .not_empty (ahead_valid),
    .head      (ahead),
    .count     (ahead_count)
  );

  // Header offered to the banks
  reg         ndr_sent;
  wire        use_ndr;
  wire [12:0] header;

  assign use_ndr       = ahead[26] & !ndr_sent;
  assign header        = use_ndr ? ahead[12:0] : ahead[25:13];
  assign head_valid    = ahead_valid;
  assign head_bank     = header[11:10];
  assign head_response = {!use_ndr, header[12], header[9:0]};
  assign word_done     = head_taken & (!use_ndr | !ahead[27]);

  always @(posedge clk) begin
    if (!reset_n) begin
      ndr_sent <= 1'b0;
    end else if (head_taken) begin
      ndr_sent <= !word_done;
    end
  end

  // Credits to the controller
  // The 64 initial credits of each kind wait for the table clear and the controller.
  reg        ndr_return;
  reg        drs_return;
  reg  [6:0] ndr_owed;
  reg  [6:0] drs_owed;
  wire       grant_open;
  wire       ndr_send;
  wire       drs_send;

  assign grant_open = banks_ready & ctl_ready_in;
  assign ndr_send   = grant_open & (ndr_owed != 7'd0);
  assign drs_send   = grant_open & (drs_owed != 7'd0);

  always @(posedge clk) begin
    if (!reset_n) begin
      ndr_return     <= 1'b0;
      drs_return     <= 1'b0;
      ndr_owed       <= 7'd64;
      drs_owed       <= 7'd64;
      cxl_ndr_credit <= 1'b0;
      cxl_drs_credit <= 1'b0;
    end else begin
      ndr_return <= head_taken & use_ndr;
      drs_return <= head_taken & !use_ndr;
      if (ndr_return & !ndr_send) begin
        ndr_owed <= ndr_owed + 7'd1;
      end else if (!ndr_return & ndr_send) begin
        ndr_owed <= ndr_owed - 7'd1;
      end
      if (drs_return & !drs_send) begin
        drs_owed <= drs_owed + 7'd1;
      end else if (!drs_return & drs_send) begin
        drs_owed <= drs_owed - 7'd1;
      end
      cxl_ndr_credit <= ndr_send;
      cxl_drs_credit <= drs_send;
    end
  end

endmodule
