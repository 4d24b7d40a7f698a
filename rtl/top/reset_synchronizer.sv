// Reset synchronizer for both edges, with an early output one cycle ahead of the main reset.
module reset_synchronizer (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_pin_n,      // reset pin, asynchronous
  output logic rst_early_n,
  output logic rst_n
);

  logic synced_n;
  logic delayed_n;

  // Both edges are sampled on the clock, so these flops need no reset of their own
  synchronizer u_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_pin_n),
    .data_out (synced_n)
  );

  always_ff @(posedge clk) begin
    delayed_n <= synced_n;
  end

  // In test mode the tester drives the resets straight from the pin
  assign rst_early_n = test_mode ? rst_pin_n : synced_n;
  assign rst_n       = test_mode ? rst_pin_n : delayed_n;

endmodule
