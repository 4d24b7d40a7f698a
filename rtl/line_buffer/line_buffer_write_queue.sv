// Write buffer of one engine at one bank, with every entry visible to the forwarding compare.
module line_buffer_write_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             arrive,
  input  logic [7:0]       arrive_index,
  input  logic [95:0]      arrive_data,
  input  logic             take,          // head applied this cycle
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
  // One clock gate per slot replaces a load multiplexer on every bit
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        slot_clk;
    logic [7:0]  stored_index;
    logic [95:0] stored_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive && tail == 2'(slot)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_index <= arrive_index;
      stored_data  <= arrive_data;
    end

    assign slot_index[slot] = stored_index;
    assign slot_data[slot]  = stored_data;
  end

`ifndef SYNTHESIS
  // The buffer is judged once its reset has acted: a random start state before the first reset is not.
  logic reset_seen = 1'b0;

  // In test mode the scan chains load the partitions' request registers with shifted data, so the handshakes carry
  // no meaning; the buffer is judged again only after a reset in functional mode.
  always @(posedge clk or negedge rst_n)
    if (rst_n === 1'b0) reset_seen <= 1'b1;
    else if (test_mode !== 1'b0) reset_seen <= 1'b0;

  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
      if (arrive)
        assert (slot_valid[tail] === 1'b0) else $error("%m: write arrived with no free entry");
      if (take)
        assert (slot_valid[head] === 1'b1) else $error("%m: write taken from an empty buffer");
    end
  end
`endif

endmodule
