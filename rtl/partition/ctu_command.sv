// CTU command register, open only while no fill response is due.
module ctu_command (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        eng_ctu_valid,
  output logic        eng_ctu_ready,
  input  logic [9:0]  eng_ctu_x0,
  input  logic [1:0]  eng_ctu_size,
  input  logic [1:0]  eng_ctu_standard,
  input  logic [10:0] eng_ctu_pic_width,
  input  logic [2:0]  eng_ctu_usable,

  input  logic        fill_busy_next,

  output logic        accept,
  output logic        start,
  output logic [9:0]  x0,
  output logic [1:0]  size,
  output logic [1:0]  standard,
  output logic [10:0] width,
  output logic [2:0]  usable
);

  assign accept = eng_ctu_valid && eng_ctu_ready;

  // A command is consumed in the cycle after it is taken, so the port needs no skid entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_ctu_ready <= 1'b0;
      start         <= 1'b0;
      x0            <= '0;
      size          <= '0;
      standard      <= '0;
      width         <= '0;
      usable        <= '0;
    end else begin
      eng_ctu_ready <= !accept && !fill_busy_next;
      start         <= accept;
      if (accept) begin
        x0       <= eng_ctu_x0;
        size     <= eng_ctu_size;
        standard <= eng_ctu_standard;
        width    <= eng_ctu_pic_width;
        usable   <= eng_ctu_usable;
      end
    end
  end

endmodule
