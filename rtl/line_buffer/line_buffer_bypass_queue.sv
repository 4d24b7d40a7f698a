// First-in first-out buffer whose head is the arriving entry while it is empty.
module line_buffer_bypass_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             arrive,
  input  logic [WIDTH-1:0] arrive_entry,
  input  logic             take,          // head taken this cycle
  output logic             waiting,       // head valid, buffered or arriving
  output logic [WIDTH-1:0] head_entry
);

  localparam int POINTER = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER-1:0]          head;
  logic [POINTER-1:0]          tail;
  logic [POINTER:0]            count;
  logic                        empty;
  logic                        push;
  logic                        pop;

  assign empty      = (count == '0);
  assign waiting    = !empty || arrive;
  assign head_entry = empty ? arrive_entry : entry[head];

  // An arriving entry taken at once never enters the buffer
  assign push = arrive && !(empty && take);
  assign pop  = take && !empty;

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) tail <= tail + 1'b1;
      if (pop)  head <= head + 1'b1;
      count <= count + (POINTER + 1)'(push) - (POINTER + 1)'(pop);
    end
  end

  // STORAGE
  // One clock gate per entry replaces a load multiplexer on every bit
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail == POINTER'(slot)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= arrive_entry;
    end

    assign entry[slot] = stored;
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
      if (push && !pop)
        assert (count != (POINTER + 1)'(DEPTH)) else $error("%m: push into a full buffer");
    end
  end
`endif

endmodule
