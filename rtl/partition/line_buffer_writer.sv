// Bottom-row write queue toward the line buffer, with per-bank write credits.
module line_buffer_writer #(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             push_valid,
  input  logic [3:0]       push_bx,
  input  logic [9:0]       push_column,
  input  logic [95:0]      push_data,

  input  logic [DEPTH:0]   pending_mark,     // fill marks before this cycle's response, without the picture mask
  input  logic [DEPTH:0]   pending_after,    // above marks after this cycle's response
  input  logic             returned_valid,
  input  logic [9:0]       returned_column,
  input  logic             draining,

  output logic             lb_wr_valid,
  output logic [3:0]       lb_wr_bank,       // one-hot, low when no write
  output logic [9:0]       lb_wr_column,
  output logic [95:0]      lb_wr_data,
  input  logic [3:0]       lb_wr_credit,

  output logic [2:0]       queue_count_next
);

  // The write-back ready is registered, so it drops with five entries taken and the write-back
  // already in its arrival register takes the sixth.
  localparam int ENTRIES = 6;

  logic [ENTRIES-1:0][9:0]  entry_column;
  logic [ENTRIES-1:0][95:0] entry_data;
  logic [ENTRIES-1:0]       entry_returned;     // fill response of the column has been taken
  logic [ENTRIES-1:0]       entry_hold;         // pushed while the fill drained earlier responses
  logic [2:0]               head;
  logic [2:0]               tail;
  logic [2:0]               count;

  logic                     queue_empty;
  logic [9:0]               candidate_column;
  logic [95:0]              candidate_data;
  logic                     candidate_valid;
  logic                     candidate_returned;
  logic [1:0]               candidate_bank;
  logic                     push_returned;
  logic                     leave;
  logic                     pop;
  logic                     enqueue;

  logic [3:0][2:0]          credit;
  logic [3:0]               credit_return;

  // CANDIDATE
  // A bottom-row column is entry bx of its own CTU, whose mark also counts this cycle's response.
  assign push_returned = !pending_after[{1'b0, push_bx}];

  // An empty queue lets a new bottom-row write leave in the cycle it is packed once its column's fill mark is clear.
  // That decision reads the mark register alone, which keeps the response match and the picture edge off the
  // write-back ready path. Any other write enters the queue with its exact mark and leaves from there.
  assign queue_empty        = (count == 3'd0);
  assign candidate_valid    = !queue_empty || push_valid;
  assign candidate_column   = queue_empty ? push_column : entry_column[head];
  assign candidate_data     = queue_empty ? push_data : entry_data[head];
  assign candidate_returned = queue_empty ? !pending_mark[{1'b0, push_bx}] : entry_returned[head];
  assign candidate_bank     = candidate_column[1:0] + candidate_column[5:4];
  assign leave              = candidate_valid && candidate_returned && (credit[candidate_bank] != 3'd0);

  assign pop              = leave && !queue_empty;
  assign enqueue          = push_valid && !(leave && queue_empty);
  assign queue_count_next = count + {2'd0, enqueue} - {2'd0, pop};

  // QUEUE
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic [9:0]  column;
    logic [95:0] data;
    logic        load;
    logic        match;

    assign load = enqueue && (tail == 3'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      column <= push_column;
      data   <= push_data;
    end

    assign entry_column[entry] = column;
    assign entry_data[entry]   = data;

    // The marks are cleared by the next CTU command, so each write keeps its own.
    assign match = returned_valid && !(entry_hold[entry] && draining) && (returned_column == column);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_returned[entry] <= 1'b0;
        entry_hold[entry]     <= 1'b0;
      end else if (load) begin
        entry_returned[entry] <= push_returned;
        entry_hold[entry]     <= draining;
      end else begin
        entry_returned[entry] <= entry_returned[entry] || match;
        entry_hold[entry]     <= entry_hold[entry] && draining;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      count <= queue_count_next;
      if (pop) begin
        head <= (head == 3'(ENTRIES - 1)) ? 3'd0 : head + 3'd1;
      end
      if (enqueue) begin
        tail <= (tail == 3'(ENTRIES - 1)) ? 3'd0 : tail + 3'd1;
      end
    end
  end

  // WRITE REGISTER
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (leave),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    lb_wr_column <= candidate_column;
    lb_wr_data   <= candidate_data;
  end

  // The bank goes out decoded, so the top's request path starts at this register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_wr_valid <= 1'b0;
      lb_wr_bank  <= '0;
    end else begin
      lb_wr_valid <= leave;
      for (int bank = 0; bank < 4; bank++) begin
        lb_wr_bank[bank] <= leave && (candidate_bank == 2'(bank));
      end
    end
  end

  // WRITE CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        credit[bank] <= 3'd4;
      end
    end else begin
      credit_return <= lb_wr_credit;
      for (int bank = 0; bank < 4; bank++) begin
        credit[bank] <= credit[bank]
                      - {2'd0, leave && (candidate_bank == 2'(bank))}
                      + {2'd0, credit_return[bank]};
      end
    end
  end

endmodule
