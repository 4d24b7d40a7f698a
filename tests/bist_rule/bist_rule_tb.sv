// Exercises the BIST_EN assertion of line_buffer_sram. Case 0 (good) toggles BIST_EN before the first reset,
// during reset with a read enable high, and after reset only with every enable low: no error is allowed.
// Case 1 (bad) toggles BIST_EN after reset with the read enable high: the assertion must fire.
module bist_rule_tb;
  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       read_enable = 1'b0;
  logic       bist_enable = 1'b0;
  int         bad_case;

  line_buffer_sram dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .write_enable       (1'b0),
    .write_address      (8'd0),
    .write_data         (32'd0),
    .read_enable        (read_enable),
    .read_address       (8'd0),
    .read_data          (),
    .bist_enable        (bist_enable),
    .bist_write         (1'b0),
    .bist_write_address (8'd0),
    .bist_write_data    (32'd0),
    .bist_read          (1'b0),
    .bist_read_address  (8'd0)
  );

  always #5 clk = ~clk;

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("bad=%d", bad_case)) bad_case = 0;
    // Before any reset: a random start with an enable high and BIST_EN moving.
    read_enable = 1'b1;
    cycles(2);
    bist_enable = 1'b1;
    cycles(2);
    // In reset: the reset clears BIST_EN while the enable is still high.
    rst_n = 1'b0;
    cycles(1);
    bist_enable = 1'b0;
    cycles(2);
    read_enable = 1'b0;
    cycles(2);
    rst_n = 1'b1;
    cycles(3);
    // After reset: BIST_EN moves with every enable low, as the rule allows.
    bist_enable = 1'b1;
    cycles(3);
    bist_enable = 1'b0;
    cycles(3);
    if (bad_case) begin
      // After reset: BIST_EN moves while the read enable is high, which the rule forbids.
      read_enable = 1'b1;
      cycles(1);
      bist_enable = 1'b1;
      cycles(2);
    end
    $display("BIST RULE BENCH END");
    $finish;
  end
endmodule

// Port-compatible stand-in for the SRAM macro; the assertion reads only the wrapper's own signals.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [7:0]  A_ADDR, A_BIST_ADDR,
  input  logic [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM,
  output logic [31:0] A_DOUT,
  input  logic        B_CLK, B_MEN, B_WEN, B_REN, B_DLY, B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  logic [7:0]  B_ADDR, B_BIST_ADDR,
  input  logic [31:0] B_DIN, B_BM, B_BIST_DIN, B_BIST_BM,
  output logic [31:0] B_DOUT
);
  assign A_DOUT = '0;
  assign B_DOUT = '0;
endmodule
