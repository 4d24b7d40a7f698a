// Write buffer of one engine at one bank, with every entry visible to the forwarding compare.
module line_buffer_write_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             arrive,
  input  logic [7:0]       arrive_index,
  input  logic [95:0]      arrive_data,
  input  logic             take,
  output logic             waiting,
  output logic [1:0]       head,
  output logic [3:0]       slot_valid,
  output logic [3:0][7:0]  slot_index,
  output logic [3:0][95:0] slot_data
);

  logic [1:0] tail;

  assign waiting = |slot_valid;

  // POINTERS AND VALID BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      slot_valid <= '0;
    end else begin
      if (arrive) begin
        slot_valid[tail] <= 1'b1;
        tail             <= tail + 1'b1;
      end
      if (take) begin
        slot_valid[head] <= 1'b0;
        head             <= head + 1'b1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (arrive) begin
      slot_index[tail] <= arrive_index;
      slot_data[tail]  <= arrive_data;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (arrive)
      assert (slot_valid[tail] === 1'b0) else $error("%m: write arrived with no free entry");
    if (take)
      assert (slot_valid[head] === 1'b1) else $error("%m: write taken from an empty buffer");
  end
`endif

endmodule
