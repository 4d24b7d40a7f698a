// Availability of the left, above and above-right neighbors of one block.
module neighbor_availability (
  input  logic [3:0]  bx,        // already reduced modulo the CTU size
  input  logic [3:0]  by,
  input  logic [3:0]  last,      // CTU size in blocks, minus one
  input  logic [9:0]  x0,
  input  logic [10:0] width,
  input  logic [2:0]  usable,
  output logic [2:0]  available
);

  logic [10:0] column;
  logic [10:0] right_column;
  logic        right_in_ctu;
  logic [3:0]  right_bx;
  logic [3:0]  right_by;
  logic [7:0]  self_order;
  logic [7:0]  right_order;
  logic        right_before;

  assign column       = {1'b0, x0} + {7'd0, bx};
  assign right_column = column + 11'd1;
  assign right_in_ctu = (bx != last);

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
  assign available[0] = (bx != 4'd0) || ((x0 != 10'd0) && usable[0]);

  assign available[1] = (by != 4'd0) || (usable[1] && (column < width));

  assign available[2] = (right_column < width)
                     && ((by != 4'd0) ? (right_in_ctu && right_before)
                                      : (right_in_ctu ? usable[1] : usable[2]));

endmodule
