// CTU command register, open once the fill has issued its reads.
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

  input  logic        fill_active_next,

  output logic        accept,
  output logic [3:0]  arriving_last,
  output logic        start,
  output logic [9:0]  x0,
  output logic [10:0] right_x0,   // x0 + S, the above-right column
  output logic        adjacent,   // x0 is the previous CTU's x0 + S
  output logic [3:0]  last,       // CTU size in blocks, minus one
  output logic [1:0]  standard,
  output logic [4:0]  room,       // columns from x0 to the picture edge, at most 31
  output logic [2:0]  usable
);

  logic [10:0] width;
  logic [11:0] difference;

  assign accept = eng_ctu_valid && eng_ctu_ready;

  // PICTURE EDGE
  // The width is registered as it arrives and the room is worked out behind the register,
  // because the command inputs leave too little of the cycle for the subtraction.
  assign difference = {1'b0, width} - {2'b0, x0};
  assign room       = difference[11]      ? 5'd0
                    : (|difference[10:5]) ? 5'd31
                    :                       difference[4:0];

  assign arriving_last = (eng_ctu_size == 2'd0) ? 4'd3 : (eng_ctu_size == 2'd1) ? 4'd7 : 4'd15;

  // A command is consumed in the cycle after it is taken, so the port needs no skid entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_ctu_ready <= 1'b0;
      start         <= 1'b0;
      adjacent      <= 1'b0;
      x0            <= '0;
      last          <= 4'd3;
      standard      <= '0;
      width         <= '0;
      usable        <= '0;
      right_x0      <= 11'd4;
    end else begin
      eng_ctu_ready <= !accept && !fill_active_next;
      start         <= accept;
      if (accept) begin
        adjacent <= ({1'b0, eng_ctu_x0} == right_x0);
        x0       <= eng_ctu_x0;
        last     <= arriving_last;
        standard <= eng_ctu_standard;
        width    <= eng_ctu_pic_width;
        usable   <= eng_ctu_usable;
      end
      // The above-right column is registered at the start, which keeps an adder off the fill
      // response compare. The next command is taken two cycles later at the earliest, and x0 is
      // a multiple of the CTU size, so x0 | last needs no carry.
      if (start) begin
        right_x0 <= {1'b0, x0 | {6'd0, last}} + 11'd1;
      end
    end
  end

endmodule
