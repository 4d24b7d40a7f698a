// Two-entry response buffer of one engine at one bank, loaded at the read capture and read from its registers.
module line_buffer_response_queue #(
  parameter int WIDTH = 104,
  parameter int HELD  = 8            // top bits kept by a load enable
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             arrive,
  input  logic [WIDTH-1:0] arrive_entry,
  input  logic             take,          // head taken this cycle
  output logic             waiting,       // head valid
  output logic             waiting_next,  // head valid after this cycle
  output logic [WIDTH-1:0] head_entry
);

  logic [1:0][WIDTH-1:0] entry;
  logic                  head;
  logic                  tail;
  logic [1:0]            count;

  logic [1:0]            count_next;

  assign count_next   = count + 2'(arrive) - 2'(take);
  assign waiting      = (count != 2'd0);
  assign waiting_next = (count_next != 2'd0);
  assign head_entry = entry[head];

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= 1'b0;
      tail  <= 1'b0;
      count <= '0;
    end else begin
      if (arrive) tail <= !tail;
      if (take)   head <= !head;
      count <= count_next;
    end
  end

  // STORAGE
  // The gates are open in test mode, so the top HELD bits (the column index) keep a load enable of their own.
  // A response then keeps its column in test mode, and only its record is undefined.
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic                  load;
    logic                  entry_clk;
    logic [WIDTH-HELD-1:0] stored;
    logic [HELD-1:0]       held;

    assign load = arrive && tail == 1'(slot);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= arrive_entry[WIDTH-HELD-1:0];
    end

    always_ff @(posedge clk) begin
      if (load) held <= arrive_entry[WIDTH-1:WIDTH-HELD];
    end

    assign entry[slot] = {held, stored};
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
      if (arrive && !take)
        assert (count != 2'd2) else $error("%m: response arrived with no free entry");
      if (take)
        assert (count != 2'd0) else $error("%m: response taken from an empty buffer");
    end
  end
`endif

endmodule
