// Exercises the RTL's own assertions, each judged only once its reset has acted.
// +case=good      BIST_EN moves before the first reset and in reset with a read enable high, and after reset only
//                 with every enable low; a response buffer is taken from while empty before the first reset.
//                 No error is allowed.
// +case=bist      after reset, BIST_EN moves while the read enable is high: the SRAM wrapper's assertion must fire.
// +case=response  after reset, an empty response buffer is taken from: the buffer's assertion must fire.
module assertions_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic read_enable = 1'b0;
  logic bist_enable = 1'b0;
  logic take = 1'b0;
  string test_case;

  line_buffer_sram u_sram (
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

  line_buffer_response_queue u_response_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .arrive       (1'b0),
    .arrive_entry ('0),
    .take         (take),
    .waiting      (),
    .waiting_next (),
    .head_entry   ()
  );

  always #5 clk = ~clk;

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", test_case)) test_case = "good";
    // Before any reset: an enable high, BIST_EN moving, a take from a buffer whose state is unknown.
    read_enable = 1'b1;
    take = 1'b1;
    cycles(2);
    bist_enable = 1'b1;
    cycles(2);
    take = 1'b0;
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
    if (test_case == "bist") begin
      read_enable = 1'b1;
      cycles(1);
      bist_enable = 1'b1;
      cycles(2);
    end
    if (test_case == "response") begin
      take = 1'b1;
      cycles(1);
      take = 1'b0;
      cycles(2);
    end
    $display("ASSERTION BENCH END");
    $finish;
  end
endmodule

// Port-compatible stand-ins for the kit's cells, so the bench needs no kit model.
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

module sg13g2_slgcp_1 (input logic GATE, input logic SCE, input logic CLK, output logic GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule
