// Source side of a snapshot handshake: the word is copied when a request arrives and then held.
module snapshot_sender #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,        // from the reading clock
  output logic             acknowledge,    // to the reading clock
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] snapshot        // stable while acknowledge is high
);

  logic request_sync;

  synchronizer u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // The reader copies the snapshot only while acknowledge is high, which a reset clears, so it needs no reset
  always_ff @(posedge clk) begin
    if (request_sync && !acknowledge) begin
      snapshot <= data;
    end
  end

endmodule
