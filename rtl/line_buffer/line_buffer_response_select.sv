// Response port of one engine: round robin over the four banks' response buffers into the output register.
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

  logic [1:0]      bank;
  logic [3:0][9:0] column;

  line_buffer_arbiter u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pending),
    .grant   (taken)
  );

  assign bank = {taken[3] | taken[2], taken[3] | taken[1]};

  // COLUMN FROM BANK AND INDEX
  // Column c sits in bank (c + c div 16) mod 4, and bits 3:2 of its index are (c div 16) mod 4.
  for (genvar source = 0; source < 4; source++) begin : g_column
    assign column[source] = {index[source], 2'(2'(source) - index[source][3:2])};
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) rsp_valid <= 1'b0;
    else        rsp_valid <= |taken;
  end

  always_ff @(posedge clk) begin
    rsp_column <= column[bank];
    rsp_data   <= data[bank];
  end

endmodule
