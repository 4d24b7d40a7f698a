// One 256 x 32 two-port strip of the line buffer: port A writes, port B reads.
module line_buffer_sram (
  input  logic        clk,
  input  logic        rst_n,            // the bank's reset; read only by the BIST_EN assertion
  input  logic        test_mode,
  // functional ports
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  // BIST ports
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_write_address,
  input  logic [31:0] bist_write_data,
  input  logic        bist_read,
  input  logic [7:0]  bist_read_address
);

  logic write_select;
  logic read_select;
  logic bist_write_select;
  logic bist_read_select;
  logic bist_mode;

  // Every enable and BIST_EN is held low in test mode, so scan shift and capture never reach the array
  assign write_select      = write_enable & ~test_mode;
  assign read_select       = read_enable & ~test_mode;
  assign bist_write_select = bist_write & ~test_mode;
  assign bist_read_select  = bist_read & ~test_mode;
  assign bist_mode         = bist_enable & ~test_mode;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (write_select),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .A_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_write_select),
    .A_BIST_WEN  (1'b1),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_write_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_select),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_mode),
    .B_BIST_MEN  (bist_read_select),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_read_address),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   ({32{1'b1}})
  );

`ifndef SYNTHESIS
  // BIST_EN RULE
  // The datasheet needs MEN and BIST_MEN of both ports low at the edge before BIST_EN takes a new
  // value and at the edge that takes it. The macro's simulation model does not check this. The rule is
  // judged once the bank's reset has acted: from a random start state the reset itself clears BIST_EN
  // whatever the enables hold, so edges before the first reset and edges in reset are not judged.
  logic any_select;
  logic any_select_last;
  logic bist_mode_last;
  logic reset_seen = 1'b0;
  logic running_last = 1'b0;

  assign any_select = write_select | read_select | bist_write_select | bist_read_select;

  always @(posedge clk or negedge rst_n) if (rst_n === 1'b0) reset_seen <= 1'b1;

  always @(posedge clk) begin
    any_select_last <= any_select;
    bist_mode_last  <= bist_mode;
    running_last    <= reset_seen && rst_n === 1'b1;
  end

  always @(posedge clk) begin
    if (running_last && rst_n === 1'b1 && (bist_mode_last === 1'b0 || bist_mode_last === 1'b1) &&
        bist_mode === ~bist_mode_last)
      assert (any_select === 1'b0 && any_select_last === 1'b0)
        else $error("%m: BIST_EN changed from %b with a memory enable high (now %b, before %b)",
                    bist_mode_last, any_select, any_select_last);
  end
`endif

endmodule
