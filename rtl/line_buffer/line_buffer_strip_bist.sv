// March pattern generator and comparator of one strip, with its sticky fail flag.
module line_buffer_strip_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_write_value,
  output logic [31:0] bist_write_data,
  input  logic        bist_read,
  input  logic        bist_read_expect,
  input  logic [31:0] read_data,
  input  logic        bist_clear,
  output logic        fail
);

  logic        read_check;    // BIST read at the last edge, data valid now
  logic        read_expect;
  logic        check;         // captured data compared now
  logic        expect_one;
  logic [31:0] captured;

  // PATTERN
  assign bist_write_data = {32{bist_write_value}};

  // CAPTURE
  // The read data is registered beside the strip before the compare, because the SRAM's
  // clock-to-output leaves no room for the compare in the read's own cycle.
  always_ff @(posedge clk) begin
    captured <= read_data;
  end

  // COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_check  <= 1'b0;
      read_expect <= 1'b0;
      check       <= 1'b0;
      expect_one  <= 1'b0;
      fail        <= 1'b0;
    end else begin
      read_check  <= bist_read;
      read_expect <= bist_read_expect;
      check       <= read_check;
      expect_one  <= read_expect;
      if (bist_clear) fail <= 1'b0;
      else if (check && captured != {32{expect_one}}) fail <= 1'b1;
    end
  end

endmodule
