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

  logic check;        // BIST read at the last edge, data valid now
  logic expect_one;

  // PATTERN
  assign bist_write_data = {32{bist_write_value}};

  // COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check      <= 1'b0;
      expect_one <= 1'b0;
      fail       <= 1'b0;
    end else begin
      check      <= bist_read;
      expect_one <= bist_read_expect;
      if (bist_clear) fail <= 1'b0;
      else if (check && read_data != {32{expect_one}}) fail <= 1'b1;
    end
  end

endmodule
