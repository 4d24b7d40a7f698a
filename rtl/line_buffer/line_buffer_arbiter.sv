// Four-way round-robin arbiter whose lowest priority is the last requester granted.
module line_buffer_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [3:0] last;     // one-hot

  // The masks come from the pointer flops alone, so a request passes one AND-OR level to its grant
  line_buffer_round_robin u_order (
    .last    (last),
    .request (request),
    .grant   (grant)
  );

  // POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) last <= 4'b1000;
    else if (|request) last <= grant;
  end

endmodule
