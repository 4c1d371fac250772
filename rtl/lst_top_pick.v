// Priority pick over four requesters, starting from a given one and going up
module lst_top_pick (
  input  wire [3:0] request,
  input  wire [1:0] start,
  output wire [3:0] grant
);

  wire [2:0] back;
  wire [3:0] rotated;
  wire [3:0] first;

  assign back    = 3'd4 - {1'b0, start};
  assign rotated = (request >> start) | (request << back);
  assign first   = rotated & (~rotated + 1'b1);
  assign grant   = (first << start) | (first >> back);

endmodule
