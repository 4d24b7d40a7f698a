// Four-way round-robin arbiter whose lowest priority is the last requester granted.
module line_buffer_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [1:0] last;

  // GRANT
  always_comb begin
    grant = '0;
    for (int step = 1; step <= 4; step++) begin
      if (grant == '0 && request[2'(last + 2'(step))]) grant[2'(last + 2'(step))] = 1'b1;
    end
  end

  // PRIORITY POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) last <= 2'd3;
    else if (|grant) last <= {grant[3] | grant[2], grant[3] | grant[1]};
  end

endmodule
