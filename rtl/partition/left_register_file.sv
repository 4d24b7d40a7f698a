// Left-column records of the current CTU, one clock-gated entry per block row.
module left_register_file #(
  parameter int DEPTH = 16,
  parameter int PORTS = 3
) (
  input  logic                                clk,
  input  logic                                test_mode,
  input  logic                                write_enable,
  input  logic [$clog2(DEPTH)-1:0]            write_index,
  input  logic [95:0]                         write_data,
  input  logic [PORTS-1:0][$clog2(DEPTH)-1:0] read_index,
  output logic [PORTS-1:0][95:0]              read_data
);

  logic [95:0] entries [DEPTH];

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [95:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && (write_index == entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entries[entry] = value;
  end

  // READ PORTS
  // One-hot AND-OR selection maps to fewer cells than an index mux.
  for (genvar port = 0; port < PORTS; port++) begin : g_read
    always_comb begin
      read_data[port] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        read_data[port] |= entries[entry] & {96{read_index[port] == entry[$clog2(DEPTH)-1:0]}};
      end
    end
  end

endmodule
