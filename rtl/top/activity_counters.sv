// Line-buffer activity counters, with the snapshot that the APB registers read.
module activity_counters (
  input  logic             clk,
  input  logic             rst_n,
  // events from the line buffer
  input  logic [2:0]       event_reads,
  input  logic [2:0]       event_writes,
  input  logic [2:0]       event_forwards,
  input  logic             event_conflict,
  // control from the APB clock
  input  logic             counter_enable,
  input  logic             clear_request,
  output logic             clear_acknowledge,
  // snapshot to the APB clock
  input  logic             snapshot_request,
  output logic             snapshot_acknowledge,
  output logic [4:0][31:0] snapshot               // reads, writes, conflict cycles, forward hits, cycles
);

  logic             enable;
  logic             clear;
  logic [31:0]      reads;
  logic [31:0]      writes;
  logic [31:0]      conflicts;
  logic [31:0]      forwards;
  logic [31:0]      cycles;

  // CONTROL
  synchronizer u_enable_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (counter_enable),
    .data_out (enable)
  );

  event_receiver u_clear (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (clear_request),
    .acknowledge (clear_acknowledge),
    .event_pulse (clear)
  );

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads     <= '0;
      writes    <= '0;
      conflicts <= '0;
      forwards  <= '0;
      cycles    <= '0;
    end else if (clear) begin
      reads     <= '0;
      writes    <= '0;
      conflicts <= '0;
      forwards  <= '0;
      cycles    <= '0;
    end else if (enable) begin
      reads     <= reads + 32'(event_reads);
      writes    <= writes + 32'(event_writes);
      conflicts <= conflicts + 32'(event_conflict);
      forwards  <= forwards + 32'(event_forwards);
      cycles    <= cycles + 32'd1;
    end
  end

  // SNAPSHOT
  snapshot_sender #(
    .WIDTH (160)
  ) u_snapshot (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (snapshot_request),
    .acknowledge (snapshot_acknowledge),
    .data        ({cycles, forwards, conflicts, writes, reads}),
    .snapshot    (snapshot)
  );

endmodule
