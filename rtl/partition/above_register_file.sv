// Above-row records of the current CTU with their fill-pending and write marks.
module above_register_file #(
  parameter int DEPTH = 16,
  parameter int PORTS = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

  input  logic                                  load,          // CTU command taken
  input  logic [3:0]                            load_last,     // its size in blocks, minus one
  input  logic [4:0]                            room,          // columns of the current CTU to the picture edge

  input  logic                                  write_enable,
  input  logic [$clog2(DEPTH)-1:0]              write_index,
  input  logic [95:0]                           write_data,

  input  logic                                  fill_enable,
  input  logic [$clog2(DEPTH+1)-1:0]            fill_index,
  input  logic [95:0]                           fill_data,

  input  logic [PORTS-1:0][$clog2(DEPTH)-1:0]   read_column,   // above entry, above-right is the next
  output logic [PORTS-1:0][95:0]                read_above,
  output logic [PORTS-1:0][95:0]                read_above_right,

  output logic [DEPTH:0]                        pending_mark,  // loaded by the command, cleared by responses
  output logic [DEPTH:0]                        pending,
  output logic [DEPTH:0]                        pending_after, // without a new command
  output logic [DEPTH:0]                        written
);

  logic [95:0]  entries [DEPTH+1];
  logic [DEPTH:0] written_mark;
  logic [DEPTH:0] fill_range;
  logic [DEPTH:0] in_picture;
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
    assign response_hit[entry] = fill_enable && (fill_index == entry) && pending_mark[entry];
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
  // Responses only come back for columns inside the picture, so the response hit leaves out
  // the picture mask and stays off the room subtraction.
  // A command loads the marks of its CTU at the edge that takes it, so they hold for readers
  // from the next cycle on. Write-backs written in the command's cycle are of the CTU before.
  // The loaded marks cover the CTU and its above-right column, and the registered picture
  // edge masks them behind the register, which keeps the command inputs off the width compare.
  assign fill_range[0] = 1'b1;
  assign in_picture[0] = (room != 5'd0);

  for (genvar entry = 1; entry <= DEPTH; entry++) begin : g_range
    assign fill_range[entry] = (5'(entry) <= {1'b0, load_last} + 5'd1);
    assign in_picture[entry] = (room > 5'(entry));
  end

  assign pending       = pending_mark & in_picture;
  assign written       = written_mark;
  assign pending_after = pending & ~response_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_mark <= '0;
      written_mark <= '0;
    end else begin
      pending_mark <= load ? fill_range : (pending_mark & ~response_hit);
      written_mark <= load ? '0 : (write_hit | written_mark);
    end
  end

  // READ PORTS
  // Entries bx and bx + 1 are always one even and one odd entry, so each port reads one
  // entry of each parity and swaps them for odd bx.
  // A fill response is seen by readers in the cycle it is written, a write-back only in the next.
  // One-hot AND-OR selection maps to fewer cells than an index mux.
  localparam int EVEN = DEPTH / 2 + 1;
  localparam int ODD  = (DEPTH + 1) / 2;

  for (genvar port = 0; port < PORTS; port++) begin : g_read
    logic [$clog2(DEPTH)-1:0] column;
    logic [DEPTH-1:0]         column_hot;
    logic [EVEN-1:0]          even_select;
    logic [ODD-1:0]           odd_select;
    logic [95:0]              even_data;
    logic [95:0]              odd_data;
    logic                     even_fill;
    logic                     odd_fill;

    // Even entry 2 row is read for columns 2 row - 1 and 2 row, odd entry 2 row + 1 for
    // columns 2 row and 2 row + 1. Selecting from a one-hot column keeps an adder off the path.
    assign column = read_column[port];

    always_comb begin
      for (int index = 0; index < DEPTH; index++) begin
        column_hot[index] = (column == index[$clog2(DEPTH)-1:0]);
      end
      for (int row = 0; row < EVEN; row++) begin
        even_select[row] = ((2 * row < DEPTH) && column_hot[(2 * row) % DEPTH])
                        || ((row > 0) && column_hot[(2 * row + DEPTH - 1) % DEPTH]);
      end
      for (int row = 0; row < ODD; row++) begin
        odd_select[row] = column_hot[2 * row] || column_hot[2 * row + 1];
      end

      even_fill = 1'b0;
      even_data = '0;
      for (int row = 0; row < EVEN; row++) begin
        even_fill       |= even_select[row] && fill_hit[2*row];
        even_data       |= entries[2*row] & {96{even_select[row] && !fill_hit[2*row]}};
      end
      even_data |= fill_data & {96{even_fill}};

      odd_fill = 1'b0;
      odd_data = '0;
      for (int row = 0; row < ODD; row++) begin
        odd_fill       |= odd_select[row] && fill_hit[2*row+1];
        odd_data       |= entries[2*row+1] & {96{odd_select[row] && !fill_hit[2*row+1]}};
      end
      odd_data |= fill_data & {96{odd_fill}};
    end

    assign read_above[port]       = column[0] ? odd_data : even_data;
    assign read_above_right[port] = column[0] ? even_data : odd_data;
  end

endmodule
