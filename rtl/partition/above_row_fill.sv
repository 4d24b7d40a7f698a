// Reads the above row of a new CTU from the line buffer and takes the responses.
module above_row_fill #(
  parameter int DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       start,
  input  logic                       adjacent,    // new x0 is the previous x0 + S
  input  logic [9:0]                 x0,
  input  logic [10:0]                right_x0,    // x0 + S
  input  logic [3:0]                 last,        // CTU size in blocks, minus one
  input  logic [4:0]                 room,        // columns from x0 to the picture edge, at most 31
  output logic                       fill_active_next,

  output logic                       lb_rd_valid,
  output logic [3:0]                 lb_rd_bank,    // one-hot, low when no read
  output logic [9:0]                 lb_rd_column,
  input  logic [3:0]                 lb_rd_credit,

  input  logic                       lb_rsp_valid,
  input  logic [9:0]                 lb_rsp_column,
  input  logic [95:0]                lb_rsp_data,

  output logic                       response_valid,     // stored by the current CTU
  output logic [$clog2(DEPTH+1)-1:0] response_index,
  output logic [95:0]                response_data,
  output logic                       returned_valid,     // any fill response
  output logic [9:0]                 returned_column,
  output logic [9:0]                 returned_left_column,
  output logic                       draining            // the response is of an earlier fill
);

  localparam int INDEX_WIDTH = $clog2(DEPTH + 1);

  logic                   in_picture;
  logic [INDEX_WIDTH-1:0] last_entry;

  logic                   fill_active;
  logic [INDEX_WIDTH-1:0] fill_entry;
  logic [INDEX_WIDTH-1:0] fill_last;
  logic [9:0]             fill_column;

  logic                   issue_wanted;
  logic [INDEX_WIDTH-1:0] issue_entry;
  logic [INDEX_WIDTH-1:0] issue_last;
  logic [9:0]             issue_column;
  logic [1:0]             issue_bank;
  logic                   issue;
  logic                   blocked;

  logic                   drain;
  logic [4:0]             due;          // unanswered reads, below 32 by the read credits and response buffers
  logic                   settled;

  logic [3:0][2:0]        credit;
  logic [3:0]             credit_return;

  logic                   rsp_valid_q;
  logic [9:0]             rsp_column_q;
  logic                   rsp_in_ctu;
  logic                   rsp_right;

  // COLUMNS OF THE NEW CTU
  assign in_picture = (room != 5'd0);

  assign last_entry = (room > {1'b0, last} + 5'd1) ? ({1'b0, last} + 5'd1) : (room - 5'd1);

  // EARLIER RESPONSES
  // A fill that does not continue the previous CTU to its right waits until every response
  // still due has been taken, because those responses may carry columns of the new CTU.
  // Responses taken meanwhile are marked as draining, so only older queries and writes use them.
  assign draining = start ? (!adjacent || drain) : drain;
  assign settled  = (due == {4'd0, rsp_valid_q});
  assign blocked  = draining && !settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 1'b0;
      due   <= '0;
    end else begin
      drain <= blocked;
      due   <= due + {4'd0, issue} - {4'd0, rsp_valid_q};
    end
  end

  // ISSUE
  assign issue_wanted = start ? in_picture : fill_active;
  assign issue_entry  = start ? '0 : fill_entry;
  assign issue_last   = start ? last_entry : fill_last;
  assign issue_column = start ? x0 : fill_column;
  assign issue_bank   = issue_column[1:0] + issue_column[5:4];
  assign issue        = issue_wanted && !blocked && (credit[issue_bank] != 3'd0);

  assign fill_active_next = issue ? (issue_entry != issue_last) : issue_wanted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_entry  <= '0;
      fill_last   <= '0;
      fill_column <= '0;
      lb_rd_valid <= 1'b0;
      lb_rd_bank  <= '0;
    end else begin
      lb_rd_valid <= issue;
      for (int bank = 0; bank < 4; bank++) begin
        lb_rd_bank[bank] <= issue && (issue_bank == 2'(bank));
      end
      fill_last   <= issue_last;
      fill_active <= fill_active_next;
      if (issue) begin
        fill_entry  <= issue_entry + 1'b1;
        fill_column <= issue_column + 10'd1;
      end else begin
        fill_entry  <= issue_entry;
        fill_column <= issue_column;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lb_rd_column <= issue_column;
    end
  end

  // READ CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        credit[bank] <= 3'd4;
      end
    end else begin
      credit_return <= lb_rd_credit;
      for (int bank = 0; bank < 4; bank++) begin
        credit[bank] <= credit[bank]
                      - {2'd0, issue && (issue_bank == 2'(bank))}
                      + {2'd0, credit_return[bank]};
      end
    end
  end

  // RESPONSE REGISTER
  // Loaded every cycle without an enable, which keeps the late line-buffer inputs short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= lb_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_column_q  <= lb_rsp_column;
    response_data <= lb_rsp_data;
  end

  // CURRENT CTU
  // x0 is a multiple of the CTU size, so an equality test on the upper bits replaces a subtraction.
  assign rsp_in_ctu     = ((rsp_column_q & ~{6'd0, last}) == x0);
  // The above-right column is loaded one cycle after the command, so its compare waits for start to end.
  assign rsp_right      = !start && ({1'b0, rsp_column_q} == right_x0);
  assign response_valid = rsp_valid_q && !draining && (rsp_in_ctu || rsp_right);
  assign response_index = rsp_in_ctu ? {1'b0, rsp_column_q[3:0] & last} : ({1'b0, last} + 5'd1);

  assign returned_valid       = rsp_valid_q;
  assign returned_column      = rsp_column_q;
  assign returned_left_column = rsp_column_q - 10'd1;

endmodule
