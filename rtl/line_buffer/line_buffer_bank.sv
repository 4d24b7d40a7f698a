// One line-buffer bank: request buffers, arbiters, forwarding, three strips and the response buffers.
module line_buffer_bank #(
  parameter int BANK = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_early_n,      // one cycle ahead of rst_n
  input  logic              test_mode,
  // requests, one per engine
  input  logic [3:0]        read_arrive,
  input  logic [3:0][7:0]   read_arrive_index,
  output logic [3:0]        read_grant,
  input  logic [3:0]        write_arrive,
  input  logic [3:0][7:0]   write_arrive_index,
  input  logic [3:0][95:0]  write_arrive_data,
  output logic [3:0]        write_grant,
  // responses, one buffer per engine; each engine takes one bank's head a cycle
  output logic [3:0]        response_waiting_next,   // per engine, after this cycle
  input  logic [3:0][3:0]   response_waiting_all,    // [bank][engine], every bank's waiting_next
  output logic [3:0]        response_valid,          // per engine, this bank's head taken now
  output logic [3:0][9:0]   response_column,         // zero unless taken
  output logic [3:0][95:0]  response_data,           // zero unless taken
  // memory BIST
  input  logic              bist_hold,
  input  logic              bist_enable,
  input  logic              bist_write,
  input  logic [7:0]        bist_write_addr,
  input  logic              bist_write_value,
  input  logic              bist_read,
  input  logic [7:0]        bist_read_addr,
  input  logic              bist_read_expect,
  input  logic              bist_clear,
  output logic [2:0]        strip_fail,
  // activity
  output logic              event_read,     // all four registered two cycles after the grant
  output logic              event_write,
  output logic              event_conflict,
  output logic              event_forward,  // read answered by forwarding
  output logic              busy            // registered, a cycle behind the buffers
);

  // BIST CONTROLS
  // The controller's signals are registered at the bank, so each crosses the die once from a flop and the strips and
  // arbiters see local flops. The BIST port enables clear on the early reset, one cycle ahead of BIST_EN.
  logic       hold;
  logic       strip_bist_enable;
  logic       strip_bist_write;
  logic [7:0] strip_bist_write_addr;
  logic       strip_bist_write_value;
  logic       strip_bist_read;
  logic [7:0] strip_bist_read_addr;
  logic       strip_bist_read_expect;
  logic       strip_bist_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold                   <= 1'b0;
      strip_bist_enable      <= 1'b0;
      strip_bist_write_addr  <= '0;
      strip_bist_write_value <= 1'b0;
      strip_bist_read_addr   <= '0;
      strip_bist_read_expect <= 1'b0;
      strip_bist_clear       <= 1'b0;
    end else begin
      hold                   <= bist_hold;
      strip_bist_enable      <= bist_enable;
      strip_bist_write_addr  <= bist_write_addr;
      strip_bist_write_value <= bist_write_value;
      strip_bist_read_addr   <= bist_read_addr;
      strip_bist_read_expect <= bist_read_expect;
      strip_bist_clear       <= bist_clear;
    end
  end

  always_ff @(posedge clk or negedge rst_early_n) begin
    if (!rst_early_n) begin
      strip_bist_write <= 1'b0;
      strip_bist_read  <= 1'b0;
    end else begin
      strip_bist_write <= bist_write;
      strip_bist_read  <= bist_read;
    end
  end

  // READ BUFFERS
  logic [3:0]      read_waiting;
  logic [3:0][7:0] read_head_index;

  for (genvar engine = 0; engine < 4; engine++) begin : g_read_queue
    line_buffer_bypass_queue #(.WIDTH(8), .DEPTH(4)) u_read_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .arrive       (read_arrive[engine]),
      .arrive_entry (read_arrive_index[engine]),
      .take         (read_grant[engine]),
      .waiting      (read_waiting[engine]),
      .head_entry   (read_head_index[engine])
    );
  end

  // READ ARBITRATION
  logic [3:0][1:0] in_flight;    // granted reads not yet handed to the engine
  logic [3:0]      read_room;
  logic [3:0]      read_request;
  logic            read_enable;
  logic [7:0]      read_index;

  for (genvar engine = 0; engine < 4; engine++) begin : g_read_room
    assign read_room[engine] = !in_flight[engine][1];
  end

  assign read_request = read_waiting & read_room & {4{!hold}};

  line_buffer_arbiter u_read_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_request),
    .grant   (read_grant)
  );

  always_comb begin
    read_index = '0;
    for (int engine = 0; engine < 4; engine++) begin
      read_index |= {8{read_grant[engine]}} & read_head_index[engine];
    end
  end

  assign read_enable   = |read_request;
  logic read_conflict;

  assign read_conflict = |(read_waiting & ~read_grant);

  // WRITE BUFFERS
  // A write reaches its buffer flop in the cycle it arrives and is granted from there
  logic [3:0]            write_waiting;
  logic [3:0][1:0]       write_head;
  logic [3:0][3:0]       slot_valid;
  logic [3:0][3:0][7:0]  slot_index;
  logic [3:0][3:0][95:0] slot_data;

  for (genvar engine = 0; engine < 4; engine++) begin : g_write_queue
    line_buffer_write_queue u_write_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .arrive       (write_arrive[engine]),
      .arrive_index (write_arrive_index[engine]),
      .arrive_data  (write_arrive_data[engine]),
      .take         (write_grant[engine]),
      .waiting      (write_waiting[engine]),
      .head         (write_head[engine]),
      .slot_valid   (slot_valid[engine]),
      .slot_index   (slot_index[engine]),
      .slot_data    (slot_data[engine])
    );
  end

  // WRITE ARBITRATION
  logic [3:0]  write_request;
  logic        write_enable;
  logic [7:0]  write_index;
  logic [95:0] write_data;

  assign write_request = write_waiting & {4{!hold}};

  line_buffer_arbiter u_write_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (write_request),
    .grant   (write_grant)
  );

  always_comb begin
    write_index = '0;
    write_data  = '0;
    for (int engine = 0; engine < 4; engine++) begin
      write_index |= {8{write_grant[engine]}} & slot_index[engine][write_head[engine]];
      write_data  |= {96{write_grant[engine]}} & slot_data[engine][write_head[engine]];
    end
  end

  assign write_enable = |write_request;

  // ACCESS STAGE
  logic            access_valid;
  logic [3:0]      access_engine;   // one-hot
  logic [7:0]      access_index;
  logic [3:0][3:0] access_applied;  // slot written through port A at the grant edge
  logic [3:0][1:0] access_head;     // write heads at the grant, for the age order

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid   <= 1'b0;
      access_engine  <= '0;
      access_applied <= '0;
    end else begin
      access_valid  <= read_enable;
      access_engine <= read_grant;
      for (int engine = 0; engine < 4; engine++) begin
        for (int slot = 0; slot < 4; slot++) begin
          access_applied[engine][slot] <= write_grant[engine] && write_head[engine] == 2'(slot);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    access_index <= read_index;
    access_head  <= write_head;
  end

  // FORWARDING
  // The compare runs in the access cycle against the buffer as it stands after the grant edge, with
  // the slot applied at that edge added back. A write that arrived in the grant cycle is already in
  // its slot, so it takes part too. A slot freed at the grant edge keeps its data through this cycle,
  // because the engine cannot send a write into it before its credit comes back.
  logic [3:0][3:0] match;
  logic            forward;
  logic [1:0]      forward_engine;
  logic [1:0]      forward_slot;
  logic [95:0]     forward_data;

  for (genvar engine = 0; engine < 4; engine++) begin : g_match
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign match[engine][slot] = (slot_valid[engine][slot] || access_applied[engine][slot])
                                && slot_index[engine][slot] == access_index;
    end
  end

  // Youngest match of each engine, then the lowest engine; the order between engines is free
  always_comb begin
    forward        = 1'b0;
    forward_engine = '0;
    forward_slot   = '0;
    for (int engine = 3; engine >= 0; engine--) begin
      if (|match[engine]) begin
        forward        = 1'b1;
        forward_engine = 2'(engine);
        forward_slot   = access_head[engine];
        for (int age = 0; age < 4; age++) begin
          if (match[engine][2'(access_head[engine] + 2'(age))])
            forward_slot = 2'(access_head[engine] + 2'(age));
        end
      end
    end
  end

  assign forward_data = slot_data[forward_engine][forward_slot];
  logic forward_hit;

  assign forward_hit  = access_valid && forward;

  // STRIPS
  logic [2:0][31:0] strip_read_data;
  logic [2:0][31:0] strip_bist_data;
  logic [95:0]      capture;

  for (genvar slice = 0; slice < 3; slice++) begin : g_strip
    line_buffer_sram u_sram (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .write_enable       (write_enable),
      .write_address      (write_index),
      .write_data         (write_data[32*slice +: 32]),
      .read_enable        (read_enable),
      .read_address       (read_index),
      .read_data          (strip_read_data[slice]),
      .bist_enable        (strip_bist_enable),
      .bist_write         (strip_bist_write),
      .bist_write_address (strip_bist_write_addr),
      .bist_write_data    (strip_bist_data[slice]),
      .bist_read          (strip_bist_read),
      .bist_read_address  (strip_bist_read_addr)
    );

    line_buffer_strip_bist u_strip_bist (
      .clk              (clk),
      .rst_n            (rst_n),
      .bist_write_value (strip_bist_write_value),
      .bist_write_data  (strip_bist_data[slice]),
      .bist_read        (strip_bist_read),
      .bist_read_expect (strip_bist_read_expect),
      .read_data        (strip_read_data[slice]),
      .bist_clear       (strip_bist_clear),
      .fail             (strip_fail[slice])
    );

    // The forwarding select sits ahead of the response buffers, which capture the read
    assign capture[32*slice +: 32] = forward ? forward_data[32*slice +: 32] : strip_read_data[slice];
  end

  // RESPONSE BUFFERS
  // The read is captured straight into its engine's buffer at the end of the access cycle. Each engine's bank
  // choice is registered here, beside the buffer, and the bank drives its head only while it is chosen, so the
  // line buffer merges the four banks with an OR.
  logic [3:0] response_taken;

  for (genvar engine = 0; engine < 4; engine++) begin : g_response_queue
    logic [3:0]  bank_waiting_next;
    logic [3:0]  bank_grant;
    logic [7:0]  head_index;
    logic [95:0] head_data;

    line_buffer_response_queue #(.WIDTH(104)) u_response_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .arrive       (access_engine[engine]),
      .arrive_entry ({access_index, capture}),
      .take         (response_taken[engine]),
      .waiting      (),
      .waiting_next (response_waiting_next[engine]),
      .head_entry   ({head_index, head_data})
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign bank_waiting_next[bank] = response_waiting_all[bank][engine];
    end

    line_buffer_response_arbiter u_response_arbiter (
      .clk          (clk),
      .rst_n        (rst_n),
      .pending_next (bank_waiting_next),
      .grant        (bank_grant)
    );

    // Column c sits in bank (c + c div 16) mod 4, and bits 3:2 of its index are (c div 16) mod 4.
    assign response_taken[engine]  = bank_grant[BANK];
    assign response_valid[engine]  = bank_grant[BANK];
    assign response_column[engine] = {10{bank_grant[BANK]}} & {head_index, 2'(2'(BANK) - head_index[3:2])};
    assign response_data[engine]   = {96{bank_grant[BANK]}} & head_data;
  end

  // READS IN FLIGHT
  // Counted from the grant until the response leaves, so the buffer always has room at arrival.
  for (genvar engine = 0; engine < 4; engine++) begin : g_in_flight
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) in_flight[engine] <= '0;
      else        in_flight[engine] <= in_flight[engine] + 2'(read_grant[engine])
                                                         - 2'(response_taken[engine]);
    end
  end

  // ACTIVITY
  // Registered here, so the line buffer's counters and idle flag read flops of every bank across the die.
  logic grant_read;
  logic grant_write;
  logic grant_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_read     <= 1'b0;
      grant_write    <= 1'b0;
      grant_conflict <= 1'b0;
      event_read     <= 1'b0;
      event_write    <= 1'b0;
      event_conflict <= 1'b0;
      event_forward  <= 1'b0;
      busy           <= 1'b0;
    end else begin
      grant_read     <= |read_grant;
      grant_write    <= |write_grant;
      grant_conflict <= read_conflict;
      event_read     <= grant_read;
      event_write    <= grant_write;
      event_conflict <= grant_conflict;
      event_forward  <= forward_hit;
      busy           <= |read_waiting || |write_waiting || |in_flight;
    end
  end

endmodule
