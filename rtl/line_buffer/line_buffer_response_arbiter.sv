// Round robin of one engine over the four banks' response buffers, with the grant registered a cycle ahead.
module line_buffer_response_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] pending_next,   // per bank, each buffer's state after this cycle
  output logic [3:0] grant           // per bank, the head taken this cycle
);

  // Every bank keeps its own copy of this arbiter, fed the same inputs, so each grant leaves a flop beside the
  // data that it selects. The registered grant equals the combinational one of the buffers' state in its cycle.
  logic [3:0] last;                  // one-hot
  logic [3:0] last_next;
  logic [3:0] grant_next;

  assign last_next = (|grant) ? grant : last;

  line_buffer_round_robin u_order (
    .last    (last_next),
    .request (pending_next),
    .grant   (grant_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last  <= 4'b1000;
      grant <= '0;
    end else begin
      last  <= last_next;
      grant <= grant_next;
    end
  end

endmodule
