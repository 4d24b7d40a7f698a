// Above-row records of the current CTU with their fill-pending and write marks.
module above_register_file #(
  parameter int DEPTH = 16,
  parameter int PORTS = 6
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

  input  logic                                  start,         // CTU command taken last cycle
  input  logic [DEPTH:0]                        fill_range,    // entries read by its fill

  input  logic                                  write_enable,
  input  logic [$clog2(DEPTH)-1:0]              write_index,
  input  logic [95:0]                           write_data,

  input  logic                                  fill_enable,
  input  logic [$clog2(DEPTH+1)-1:0]            fill_index,
  input  logic [95:0]                           fill_data,

  input  logic [PORTS-1:0][$clog2(DEPTH+1)-1:0] read_index,
  output logic [PORTS-1:0][95:0]                read_data,

  output logic [DEPTH:0]                        pending,       // as seen by this cycle's readers
  output logic [DEPTH:0]                        written,
  output logic                                  busy_next      // some fill response still due after this edge
);

  logic [95:0]  entries [DEPTH+1];
  logic [DEPTH:0] pending_mark;
  logic [DEPTH:0] written_mark;
  logic [DEPTH:0] pending_next;
  logic [DEPTH:0] written_next;
  logic [DEPTH:0] write_hit;
  logic [DEPTH:0] fill_hit;
  logic [DEPTH:0] response_hit;

  // WRITE DECODE
  for (genvar entry = 0; entry <= DEPTH; entry++) begin : g_decode
    if (entry < DEPTH) begin : g_written_back
      assign write_hit[entry] = write_enable && (write_index == entry);
    end else begin : g_beyond
      assign write_hit[entry] = 1'b0;
    end
    assign response_hit[entry] = fill_enable && (fill_index == entry);
    assign fill_hit[entry]     = response_hit[entry] && !written_mark[entry];
  end

  // STORAGE
  for (genvar entry = 0; entry <= DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [95:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_hit[entry] || fill_hit[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    // A write-back in the same cycle as its column's fill response wins.
    always_ff @(posedge entry_clk) begin
      value <= write_hit[entry] ? write_data : fill_data;
    end

    assign entries[entry] = value;
  end

  // MARKS
  assign pending_next = start ? fill_range : (pending_mark & ~response_hit);
  assign written_next = write_hit | (start ? '0 : written_mark);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_mark <= '0;
      written_mark <= '0;
    end else begin
      pending_mark <= pending_next;
      written_mark <= written_next;
    end
  end

  // The marks of a new CTU take effect for readers in the cycle of its start.
  assign pending   = start ? fill_range : pending_mark;
  assign written   = start ? '0 : written_mark;
  assign busy_next = |pending_next;

  // READ PORTS
  // One-hot AND-OR selection maps to fewer cells than an index mux.
  for (genvar port = 0; port < PORTS; port++) begin : g_read
    always_comb begin
      read_data[port] = '0;
      for (int entry = 0; entry <= DEPTH; entry++) begin
        read_data[port] |= entries[entry] & {96{read_index[port] == entry[$clog2(DEPTH+1)-1:0]}};
      end
    end
  end

endmodule
