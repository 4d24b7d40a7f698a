// Four-way round-robin arbiter whose lowest priority is the last requester granted.
module line_buffer_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [3:0]      last;     // one-hot
  logic [3:0][3:0] ahead;    // [i][j]: j is served before i

  // PRIORITY MASKS
  // Built from the pointer flops alone, so a request passes one AND-OR level to its grant
  // The positions are unsigned, since a size cast of an int stays signed and would order k+3 first.
  logic [1:0] position_i;
  logic [1:0] position_j;

  always_comb begin
    position_i = '0;
    position_j = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        ahead[i][j] = 1'b0;
        for (int k = 0; k < 4; k++) begin
          // with k last, the order is k+1, k+2, k+3, k
          position_i = 2'(i - k - 1);
          position_j = 2'(j - k - 1);
          if (last[k] && j != i && position_j < position_i) ahead[i][j] = 1'b1;
        end
      end
    end
  end

  // GRANT
  for (genvar i = 0; i < 4; i++) begin : g_grant
    assign grant[i] = request[i] && !(|(request & ahead[i]));
  end

  // POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) last <= 4'b1000;
    else if (|request) last <= grant;
  end

endmodule
