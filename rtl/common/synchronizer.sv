// Two-flop synchronizer for one level crossing into the clk domain.
module synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,      // from another clock domain
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
