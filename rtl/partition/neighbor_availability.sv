// Availability of the left, above and above-right neighbors of one block.
module neighbor_availability (
  input  logic [3:0]  bx,        // already reduced modulo the CTU size
  input  logic [3:0]  by,
  input  logic [3:0]  last,      // CTU size in blocks, minus one
  input  logic        x0_zero,
  input  logic [4:0]  room,      // columns from x0 to the picture edge, at most 31
  input  logic [2:0]  usable,
  output logic [2:0]  available
);

  logic        in_picture;
  logic        right_in_picture;
  logic        right_in_ctu;
  logic [3:0]  right_bx;
  logic [3:0]  right_by;
  logic [7:0]  self_order;
  logic [7:0]  right_order;
  logic        right_before;

  assign in_picture       = ({1'b0, bx} < room);
  assign right_in_picture = ({1'b0, bx} + 5'd1 < room);
  assign right_in_ctu     = (bx != last);

  // Z-SCAN ORDER
  assign right_bx = bx + 4'd1;
  assign right_by = by - 4'd1;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_interleave
    assign self_order[2*bit_index]    = bx[bit_index];
    assign self_order[2*bit_index+1]  = by[bit_index];
    assign right_order[2*bit_index]   = right_bx[bit_index];
    assign right_order[2*bit_index+1] = right_by[bit_index];
  end

  assign right_before = (right_order < self_order);

  // NEIGHBORS
  assign available[0] = (bx != 4'd0) || (!x0_zero && usable[0]);

  assign available[1] = (by != 4'd0) || (usable[1] && in_picture);

  assign available[2] = right_in_picture
                     && ((by != 4'd0) ? (right_in_ctu && right_before)
                                      : (right_in_ctu ? usable[1] : usable[2]));

endmodule
