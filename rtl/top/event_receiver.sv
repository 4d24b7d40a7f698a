// Receiving side of a level request and acknowledge handshake, giving one pulse per request.
module event_receiver (
  input  logic clk,
  input  logic rst_n,
  input  logic request,        // from the sending clock
  output logic acknowledge,    // to the sending clock
  output logic event_pulse
);

  logic request_sync;

  synchronizer u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A request still high after a reset gives its event once the reset ends
  assign event_pulse = request_sync & ~acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

endmodule
