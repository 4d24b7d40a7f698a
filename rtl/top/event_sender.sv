// Sending side of a level request and acknowledge handshake that carries single events to another clock.
module event_sender (
  input  logic clk,
  input  logic rst_n,
  input  logic event_pulse,    // one event per cycle high
  output logic request,        // to the receiving clock
  input  logic acknowledge     // from the receiving clock
);

  logic acknowledge_sync;
  logic pending;

  synchronizer u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // An event that comes during a handshake waits in pending for the next one. Several waiting events
  // merge into one, which is enough for a counter clear or an MBIST start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (request && acknowledge_sync) begin
        request <= 1'b0;
      end else if (!request && !acknowledge_sync && (pending || event_pulse)) begin
        request <= 1'b1;
      end

      if (!request && !acknowledge_sync) begin
        pending <= 1'b0;
      end else if (event_pulse) begin
        pending <= 1'b1;
      end
    end
  end

endmodule
