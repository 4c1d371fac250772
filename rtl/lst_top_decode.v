// CXL port decode and bank hash of one line address
module lst_top_decode (
  input  wire [39:0] line,
  input  wire [2:0]  granule,
  input  wire [1:0]  ports,
  output wire [1:0]  port,
  output wire [1:0]  bank
);

  wire [1:0] shifted;
  wire [1:0] fold;

  // Interleave
  assign shifted = line[{3'd0, granule} +: 2];
  assign port    = (ports == 2'd0) ? 2'd0
                 : (ports == 2'd1) ? {1'b0, shifted[0]}
                 : shifted[1:0];

  // Bank hash
  assign fold = line[9:8]   ^ line[11:10] ^ line[13:12] ^ line[15:14]
              ^ line[17:16] ^ line[19:18] ^ line[21:20] ^ line[23:22]
              ^ line[25:24] ^ line[27:26] ^ line[29:28] ^ line[31:30]
              ^ line[33:32] ^ line[35:34] ^ line[37:36] ^ line[39:38];
  assign bank = line[1:0] ^ fold;

endmodule
