// One kit delay cell of the shift stagger line.
module clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_dlygate4sd3_1 u_cell (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
