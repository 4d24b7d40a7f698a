// Line buffer of four banks shared by the four partitions, with credits, response ports and strip BIST.
module line_buffer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_early_n,     // one cycle ahead of rst_n
  input  logic               test_mode,
  // read requests, one per partition
  input  logic [3:0]         rd_valid,
  input  logic [3:0][3:0]    rd_bank,         // [engine][bank], one-hot
  input  logic [3:0][9:0]    rd_column,
  output logic [3:0][3:0]    rd_credit,       // [engine][bank]
  // responses, one per partition, launched from bank flops
  output logic [3:0]         rsp_valid,
  output logic [3:0][9:0]    rsp_column,
  output logic [3:0][95:0]   rsp_data,
  // bottom-row writes
  input  logic [3:0]         wr_valid,
  input  logic [3:0][3:0]    wr_bank,         // [engine][bank], one-hot
  input  logic [3:0][9:0]    wr_column,
  input  logic [3:0][95:0]   wr_data,
  output logic [3:0][3:0]    wr_credit,       // [engine][bank]
  // memory BIST
  input  logic               bist_hold,
  input  logic               bist_enable,
  input  logic               bist_write,
  input  logic [7:0]         bist_write_addr,
  input  logic               bist_write_value,
  input  logic               bist_read,
  input  logic [7:0]         bist_read_addr,
  input  logic               bist_read_expect,
  input  logic               bist_clear,
  output logic [11:0]        strip_fail,
  output logic               idle,
  // activity, three cycles after the grant
  output logic [2:0]         event_reads,
  output logic [2:0]         event_writes,
  output logic [2:0]         event_forwards,
  output logic               event_conflict
);

  // BANK SELECT
  // Column c is in bank (c + c div 16) mod 4 at index c div 4. The partition sends the bank decoded from
  // its request register, so no adder stands between the long wire and the bank's arbiter.
  logic [3:0][7:0]  read_index;
  logic [3:0][7:0]  write_index;
  logic [3:0][3:0]  read_arrive;      // [bank][engine]
  logic [3:0][3:0]  write_arrive;     // [bank][engine]

  for (genvar engine = 0; engine < 4; engine++) begin : g_decode
    assign read_index[engine]  = rd_column[engine][9:2];
    assign write_index[engine] = wr_column[engine][9:2];

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign read_arrive[bank][engine]  = rd_bank[engine][bank];
      assign write_arrive[bank][engine] = wr_bank[engine][bank];
    end
  end

  // BANKS
  logic [3:0][3:0]        read_grant;         // [bank][engine]
  logic [3:0][3:0]        write_grant;        // [bank][engine]
  logic [3:0][3:0]        response_waiting;   // [bank][engine], after this cycle
  logic [3:0][3:0]        response_valid;     // [bank][engine]
  logic [3:0][3:0][9:0]   response_column;    // [bank][engine]
  logic [3:0][3:0][95:0]  response_data;      // [bank][engine]
  logic [3:0]             bank_read;
  logic [3:0]             bank_write;
  logic [3:0]             bank_conflict;
  logic [3:0]             bank_forward;
  logic [3:0]             busy;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    line_buffer_bank #(.BANK(bank)) u_bank (
      .clk                (clk),
      .rst_n              (rst_n),
      .rst_early_n        (rst_early_n),
      .test_mode          (test_mode),
      .read_arrive        (read_arrive[bank]),
      .read_arrive_index  (read_index),
      .read_grant         (read_grant[bank]),
      .write_arrive       (write_arrive[bank]),
      .write_arrive_index (write_index),
      .write_arrive_data  (wr_data),
      .write_grant        (write_grant[bank]),
      .response_waiting_next (response_waiting[bank]),
      .response_waiting_all  (response_waiting),
      .response_valid     (response_valid[bank]),
      .response_column    (response_column[bank]),
      .response_data      (response_data[bank]),
      .bist_hold          (bist_hold),
      .bist_enable        (bist_enable),
      .bist_write         (bist_write),
      .bist_write_addr    (bist_write_addr),
      .bist_write_value   (bist_write_value),
      .bist_read          (bist_read),
      .bist_read_addr     (bist_read_addr),
      .bist_read_expect   (bist_read_expect),
      .bist_clear         (bist_clear),
      .strip_fail         (strip_fail[3*bank +: 3]),
      .event_read         (bank_read[bank]),
      .event_write        (bank_write[bank]),
      .event_conflict     (bank_conflict[bank]),
      .event_forward      (bank_forward[bank]),
      .busy               (busy[bank])
    );
  end

  // CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_credit <= '0;
      wr_credit <= '0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        for (int bank = 0; bank < 4; bank++) begin
          rd_credit[engine][bank] <= read_grant[bank][engine];
          wr_credit[engine][bank] <= write_grant[bank][engine];
        end
      end
    end
  end

  // RESPONSE PORTS
  // At most one bank drives each engine's response in a cycle, and the others drive zero.
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      rsp_valid[engine]  = 1'b0;
      rsp_column[engine] = '0;
      rsp_data[engine]   = '0;
      for (int bank = 0; bank < 4; bank++) begin
        rsp_valid[engine]  |= response_valid[bank][engine];
        rsp_column[engine] |= response_column[bank][engine];
        rsp_data[engine]   |= response_data[bank][engine];
      end
    end
  end

  // EVENTS AND IDLE
  // Each bank registers its events two cycles after the grant, so the counters see reads and forwards of the same
  // grants three cycles after them. The banks' busy flags come a cycle late, so the requests of the last two
  // cycles also keep the line buffer from idle.
  function automatic logic [2:0] ones(input logic [3:0] bits);
    ones = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  logic [3:0] rd_valid_last;
  logic [3:0] wr_valid_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_last  <= '0;
      wr_valid_last  <= '0;
      event_reads    <= '0;
      event_writes   <= '0;
      event_forwards <= '0;
      event_conflict <= 1'b0;
      idle           <= 1'b1;
    end else begin
      rd_valid_last  <= rd_valid;
      wr_valid_last  <= wr_valid;
      event_reads    <= ones(bank_read);
      event_writes   <= ones(bank_write);
      event_forwards <= ones(bank_forward);
      event_conflict <= |bank_conflict;
      idle           <= !(|busy || |rd_valid || |wr_valid || |rd_valid_last || |wr_valid_last);
    end
  end

endmodule
