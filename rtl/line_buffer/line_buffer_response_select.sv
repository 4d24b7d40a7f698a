// Response port of one engine: round robin over the four banks' response buffers.
module line_buffer_response_select (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       pending,       // per bank
  input  logic [3:0][7:0]  index,
  input  logic [3:0][95:0] data,
  output logic [3:0]       taken,
  output logic             rsp_valid,
  output logic [9:0]       rsp_column,
  output logic [95:0]      rsp_data
);

  logic [3:0][9:0] column;

  line_buffer_arbiter u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pending),
    .grant   (taken)
  );

  // COLUMN FROM BANK AND INDEX
  // Column c sits in bank (c + c div 16) mod 4, and bits 3:2 of its index are (c div 16) mod 4.
  for (genvar bank = 0; bank < 4; bank++) begin : g_column
    assign column[bank] = {index[bank], 2'(2'(bank) - index[bank][3:2])};
  end

  // RESPONSE
  // Every input comes from a flop at its bank, and the partition registers the response at its pin.
  always_comb begin
    rsp_column = '0;
    rsp_data   = '0;
    for (int bank = 0; bank < 4; bank++) begin
      rsp_column |= {10{taken[bank]}} & column[bank];
      rsp_data   |= {96{taken[bank]}} & data[bank];
    end
  end

  assign rsp_valid = |taken;

endmodule
