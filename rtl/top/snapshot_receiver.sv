// Reading side of a snapshot handshake: requests a snapshot again and again and keeps the last copy.
module snapshot_receiver #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             request,        // to the source clock
  input  logic             acknowledge,    // from the source clock
  input  logic [WIDTH-1:0] snapshot,       // held by the source clock while acknowledge is high
  output logic [WIDTH-1:0] copy
);

  logic acknowledge_sync;

  synchronizer u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Four-phase handshake. The source clears acknowledge in its own reset, so no copy is taken then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      copy    <= '0;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
      copy    <= snapshot;
    end else if (!request && !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

endmodule
