// Scan lockup latch between two shift groups, open while the launching group's clock is low.
module scan_lockup_latch (
  input  logic clk,          // clock of the launching group
  input  logic data_in,
  output logic data_out
);

  sg13g2_dllrq_1 u_cell (
    .D       (data_in),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (data_out)
  );

endmodule
