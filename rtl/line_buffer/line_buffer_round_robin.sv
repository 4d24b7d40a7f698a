// Four-way round-robin choice: with requester k granted last, the order is k+1, k+2, k+3, k.
module line_buffer_round_robin (
  input  logic [3:0] last,       // one-hot
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [3:0][3:0] ahead;        // [i][j]: j is served before i

  // PRIORITY MASKS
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

endmodule
