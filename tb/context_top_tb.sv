`timescale 1ns/1ps

module context_top_tb;

  // SIZES AND CODES
  localparam int ENGINES = 4;
  localparam int STAGES = 3;
  localparam int COLUMNS = 1024;
  localparam int ROW_SLOTS = 8;
  localparam int WAVEFRONT_MARGIN = 40;   // cycles a bottom-row write is given to leave its partition
  localparam int BUFFERED_TOGETHER = 64;  // writes of one column this close from two partitions may land in either order
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_MBIST_STATUS = 8'h08;
  localparam logic [7:0] REG_LB_READS = 8'h0C;
  localparam logic [7:0] REG_LB_WRITES = 8'h10;
  localparam logic [7:0] REG_CONFLICT_CYCLES = 8'h14;
  localparam logic [7:0] REG_FORWARD_HITS = 8'h18;
  localparam logic [7:0] REG_CYCLES = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h4C42_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C7B_00D3;

  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int SRC_NONE = 0;    // not available, returned as zero
  localparam int SRC_RECORD = 1;  // record fixed when the query was accepted
  localparam int SRC_FILL = 2;    // fill response of an above entry

  localparam int MODE_OFF = 0;
  localparam int MODE_MANUAL = 1;
  localparam int MODE_RANDOM = 2;

  localparam int ES_WAIT = 0;
  localparam int ES_COMMAND = 1;
  localparam int ES_ACTIVE = 2;
  localparam int ES_DONE = 3;

  typedef logic [95:0] record_t;
  typedef logic [98:0] info_t;

  typedef struct {
    longint accept_cycle;
    int stage;
    int bx;
    int by;
    int standard;
    int generation;
    logic [2:0] avail;
    logic [2:0][1:0] source;
    logic [2:0][95:0] record;
    logic [2:0] known;
    logic [2:0][4:0] entry;
    bit exact;
  } expect_t;

  // DUT PORTS
  logic clk = 0;
  logic rst_n = 0;
  logic pclk = 0;
  logic presetn = 0;
  logic tck = 0;
  logic trst_n = 0;
  logic [7:0] apb_paddr = '0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic tap_tms = 1;
  logic tap_tdi = 0;
  logic tap_tdo;
  logic tap_tdo_en;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic ctu_valid [ENGINES];
  logic ctu_ready [ENGINES];
  logic [9:0] ctu_x0 [ENGINES];
  logic [1:0] ctu_size [ENGINES];
  logic [1:0] ctu_standard [ENGINES];
  logic [10:0] ctu_pic_width [ENGINES];
  logic [2:0] ctu_usable [ENGINES];
  logic wb_valid [ENGINES];
  logic wb_ready [ENGINES];
  logic [3:0] wb_bx [ENGINES];
  logic [3:0] wb_by [ENGINES];
  logic [98:0] wb_info [ENGINES];
  logic req_valid [ENGINES][STAGES];
  logic req_ready [ENGINES][STAGES];
  logic [3:0] req_bx [ENGINES][STAGES];
  logic [3:0] req_by [ENGINES][STAGES];
  logic rsp_valid [ENGINES][STAGES];
  logic rsp_ready [ENGINES][STAGES];
  logic [2:0] rsp_avail [ENGINES][STAGES];
  logic [98:0] rsp_left [ENGINES][STAGES];
  logic [98:0] rsp_above [ENGINES][STAGES];
  logic [98:0] rsp_above_right [ENGINES][STAGES];

`define STAGE_PORTS(k, name, s) \
    .eng``k``_``name``_req_valid(req_valid[k][s]), \
    .eng``k``_``name``_req_ready(req_ready[k][s]), \
    .eng``k``_``name``_req_bx(req_bx[k][s]), \
    .eng``k``_``name``_req_by(req_by[k][s]), \
    .eng``k``_``name``_rsp_valid(rsp_valid[k][s]), \
    .eng``k``_``name``_rsp_ready(rsp_ready[k][s]), \
    .eng``k``_``name``_rsp_avail(rsp_avail[k][s]), \
    .eng``k``_``name``_rsp_left(rsp_left[k][s]), \
    .eng``k``_``name``_rsp_above(rsp_above[k][s]), \
    .eng``k``_``name``_rsp_above_right(rsp_above_right[k][s])

`define ENGINE_PORTS(k) \
    .eng``k``_ctu_valid(ctu_valid[k]), \
    .eng``k``_ctu_ready(ctu_ready[k]), \
    .eng``k``_ctu_x0(ctu_x0[k]), \
    .eng``k``_ctu_size(ctu_size[k]), \
    .eng``k``_ctu_standard(ctu_standard[k]), \
    .eng``k``_ctu_pic_width(ctu_pic_width[k]), \
    .eng``k``_ctu_usable(ctu_usable[k]), \
    .eng``k``_wb_valid(wb_valid[k]), \
    .eng``k``_wb_ready(wb_ready[k]), \
    .eng``k``_wb_bx(wb_bx[k]), \
    .eng``k``_wb_by(wb_by[k]), \
    .eng``k``_wb_info(wb_info[k]), \
    `STAGE_PORTS(k, parse, 0), \
    `STAGE_PORTS(k, pred, 1), \
    `STAGE_PORTS(k, filt, 2)

  context_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_tdo_en(tap_tdo_en),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    `ENGINE_PORTS(0),
    `ENGINE_PORTS(1),
    `ENGINE_PORTS(2),
    `ENGINE_PORTS(3)
  );

  // CLOCKS
  // clk_mode 0 runs clk at clk_period, 1 holds it low, 2 runs it at the 40 ns shift period.
  real clk_period = 7.27;
  int clk_mode = 0;
  bit pclk_hold = 0;

  initial begin
    #2.0;
    forever begin
      if (clk_mode == 1) begin
        clk = 0;
        #1.0;
      end else begin
        real period;
        period = clk_mode == 2 ? 40.0 : clk_period;
        clk = 1;
        #(period / 2.0);
        clk = 0;
        #(period / 2.0);
      end
    end
  end

  initial begin
    #5.3;
    forever begin
      if (pclk_hold) begin
        pclk = 0;
        #1.0;
      end else begin
        pclk = 1;
        #10.0;
        pclk = 0;
        #10.0;
      end
    end
  end

  initial begin
    #13.9;
    forever begin
      tck = 1;
      #25.0;
      tck = 0;
      #25.0;
    end
  end

  // RESULTS
  string test_name = "workload";
  int errors = 0;
  string first_error = "";
  int checks = 0;            // compared fields and protocol checks
  int responses_checked = 0;
  int unknown_fields = 0;    // fields whose record the bench cannot know
  int ambiguous_fills = 0;
  int old_seen = 0;
  int new_seen = 0;
  int apb_checks = 0;
  int tap_checks = 0;

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint wanted);
    checks++;
    if (seen != wanted)
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, wanted, seen));
  endfunction

  // RECORD PACKING
  function automatic record_t pack_info(info_t info, int standard);
    record_t r;
    r = '0;
    r[0] = info[0];
    r[1] = info[1];
    r[9:8] = info[9:8];
    r[14:12] = info[14:12];
    r[16:15] = info[24:23];
    case (standard)
      0: begin
        r[5:2] = info[5:2];
        r[10] = info[10];
        r[22:17] = info[20:15];
        r[26:23] = info[28:25];
        r[6] = info[29];
        r[30:27] = info[33:30];
        r[7] = info[34];
        r[47:32] = {{2{info[48]}}, info[48:35]};
        r[63:48] = {{4{info[62]}}, info[62:51]};
        r[79:64] = {{2{info[80]}}, info[80:67]};
        r[95:80] = {{4{info[94]}}, info[94:83]};
      end
      1: begin
        r[7:2] = info[7:2];
        r[11:10] = info[11:10];
        r[23:17] = info[21:15];
        r[27:24] = info[28:25];
        r[31:28] = info[33:30];
        r[95:32] = info[98:35];
      end
      default: begin
        r[5:2] = info[5:2];
        r[11:10] = info[11:10];
        r[24:17] = info[22:15];
        r[26:25] = info[26:25];
        r[28:27] = info[31:30];
        r[95:32] = info[98:35];
      end
    endcase
    return r;
  endfunction

  function automatic info_t unpack_record(record_t r, int standard);
    info_t i;
    i = '0;
    i[0] = r[0];
    i[1] = r[1];
    i[9:8] = r[9:8];
    i[14:12] = r[14:12];
    i[24:23] = r[16:15];
    case (standard)
      0: begin
        i[5:2] = r[5:2];
        i[10] = r[10];
        i[20:15] = r[22:17];
        i[28:25] = r[26:23];
        i[29] = r[6];
        i[33:30] = r[30:27];
        i[34] = r[7];
        i[50:35] = {{2{r[45]}}, r[45:32]};
        i[66:51] = {{4{r[59]}}, r[59:48]};
        i[82:67] = {{2{r[77]}}, r[77:64]};
        i[98:83] = {{4{r[91]}}, r[91:80]};
      end
      1: begin
        i[7:2] = r[7:2];
        i[11:10] = r[11:10];
        i[22:15] = {r[23], r[23:17]};
        i[28:25] = r[27:24];
        i[33:30] = r[31:28];
        i[98:35] = r[95:32];
      end
      default: begin
        i[5:2] = r[5:2];
        i[11:10] = r[11:10];
        i[22:15] = r[24:17];
        i[26:25] = r[26:25];
        i[31:30] = r[28:27];
        i[98:35] = r[95:32];
      end
    endcase
    return i;
  endfunction

  function automatic info_t random_info();
    info_t info;
    info = {$urandom, $urandom, $urandom, 3'($urandom)};
    case ($urandom_range(15))
      0: info = '0;
      1: info = '1;
      2: info[98:35] = {4{16'h8000}};
      3: info[98:35] = {4{16'h7fff}};
      4: info[22:15] = 8'h40 + 8'($urandom_range(127));
      default: ;
    endcase
    return info;
  endfunction

  // AVAILABILITY
  function automatic int size_blocks(int code);
    return code == 0 ? 4 : code == 1 ? 8 : 16;
  endfunction

  function automatic int zindex(int bx, int by);
    int z;
    z = 0;
    /* verilator unroll_disable */
    for (int b = 0; b < 4; b++) begin
      z |= ((bx >> b) & 1) << (2 * b);
      z |= ((by >> b) & 1) << (2 * b + 1);
    end
    return z;
  endfunction

  function automatic int bank_of(int column);
    return (column + column / 16) % 4;
  endfunction

  // REFERENCE MODEL
  // Loops carry unroll_disable so that Verilator keeps one copy of each model function instead of
  // one per iteration. The build takes under a minute with them and about four without.
  longint cycle = 0;

  record_t lb_record [COLUMNS];
  bit lb_known [COLUMNS];
  record_t lb_other [COLUMNS];     // second candidate while two partitions' writes are unordered
  bit lb_other_known [COLUMNS];
  bit lb_unordered [COLUMNS];
  record_t lb_previous [COLUMNS];
  bit lb_previous_known [COLUMNS];
  int lb_writer [COLUMNS];
  longint lb_write_cycle [COLUMNS];
  int lb_version [COLUMNS];

  bit cfg_valid [ENGINES];
  int cfg_x0 [ENGINES];
  int cfg_size [ENGINES];
  int cfg_standard [ENGINES];
  int cfg_width [ENGINES];
  logic [2:0] cfg_usable [ENGINES];
  int cfg_generation [ENGINES];
  longint cfg_cycle [ENGINES];
  int fill_reads [ENGINES];

  // The command port reopens once a fill has issued its reads. Its responses are taken as back
  // FILL_SETTLE cycles later, which only decides where the bench allows either record and where
  // it expects a query to answer without waiting.
  localparam int FILL_SETTLE = 24;
  int fill_x0 [ENGINES][2];
  longint fill_command_cycle [ENGINES][2];
  longint fill_issued [ENGINES][2];

  record_t left_record [ENGINES][16];
  bit left_known [ENGINES][16];
  bit above_written [ENGINES][17];
  record_t above_record [ENGINES][17];
  bit above_known [ENGINES][17];

  // fill records of the last two commands, for responses still in flight
  bit fill_read [ENGINES][2][17];
  int fill_choices [ENGINES][2][17];
  record_t fill_record [ENGINES][2][17][2];
  bit fill_known [ENGINES][2][17][2];
  int fill_version [ENGINES][2][17];

  // Queries in flight per stage. Fixed rings, because this Verilator drops elements pushed into
  // an array of struct queues through a variable index.
  localparam int RING = 256;
  expect_t expected [ENGINES][STAGES][RING];
  int expected_head [ENGINES][STAGES];
  int expected_count [ENGINES][STAGES];
  bit exact_latency [ENGINES][STAGES];

  longint reads_sent = 0;    // fill reads implied by accepted commands
  longint writes_sent = 0;   // bottom-row writes accepted

  function automatic void model_forget_line_buffer();
    /* verilator unroll_disable */
    for (int c = 0; c < COLUMNS; c++) begin
      lb_known[c] = 0;
      lb_unordered[c] = 0;
      lb_writer[c] = -1;
      lb_write_cycle[c] = -NEVER;
      lb_version[c]++;
    end
  endfunction

  // the column may still hold the record before its last write when it is read
  function automatic void model_line_unsettled(int column);
    lb_other[column] = lb_previous[column];
    lb_other_known[column] = lb_previous_known[column];
    lb_unordered[column] = 1;
  endfunction

  function automatic void model_zero_line_buffer();
    /* verilator unroll_disable */
    for (int c = 0; c < COLUMNS; c++) begin
      lb_record[c] = '0;
      lb_known[c] = 1;
      lb_unordered[c] = 0;
      lb_writer[c] = -1;
      lb_write_cycle[c] = -NEVER;
      lb_version[c]++;
    end
  endfunction

  function automatic void model_core_reset();
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      cfg_valid[e] = 0;
      fill_issued[e][0] = NEVER;
      fill_issued[e][1] = NEVER;
      fill_command_cycle[e][0] = NEVER;
      fill_command_cycle[e][1] = NEVER;
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++)
        left_known[e][i] = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < 17; i++) begin
        above_written[e][i] = 0;
        above_known[e][i] = 0;
        fill_read[e][0][i] = 0;
        fill_read[e][1][i] = 0;
      end
      /* verilator unroll_disable */
      for (int s = 0; s < STAGES; s++) begin
        expected_head[e][s] = 0;
        expected_count[e][s] = 0;
      end
    end
    model_forget_line_buffer();
  endfunction

  function automatic bit fill_settled(int e, int g);
    return fill_issued[e][g] != NEVER && cycle > fill_issued[e][g] + FILL_SETTLE;
  endfunction

  function automatic bit fill_done(int e);
    return fill_settled(e, cfg_generation[e] % 2);
  endfunction

  function automatic void model_line_write(int e, int column, record_t r);
    if (column >= COLUMNS)
      return;
    writes_sent++;

    // a fill of another partition that is still running may be granted before this write
    /* verilator unroll_disable */
    for (int other = 0; other < ENGINES; other++)
      for (int g = 0; g < 2; g++) begin
        int entry;
        if (other == e || !cfg_valid[other] || fill_settled(other, g) || fill_command_cycle[other][g] >= cycle)
          continue;
        entry = column - fill_x0[other][g];
        if (entry < 0 || entry > 16)
          continue;
        if (!fill_read[other][g][entry])
          continue;
        fill_record[other][g][entry][1] = r;
        fill_known[other][g][entry][1] = 1;
        fill_choices[other][g][entry] = 2;
        ambiguous_fills++;
      end

    // writes of one column from two partitions buffered together land in either order
    if (lb_writer[column] >= 0 && lb_writer[column] != e && cycle - lb_write_cycle[column] < BUFFERED_TOGETHER) begin
      lb_other[column] = lb_record[column];
      lb_other_known[column] = lb_known[column];
      lb_unordered[column] = 1;
    end else begin
      lb_unordered[column] = 0;
    end
    lb_previous[column] = lb_record[column];
    lb_previous_known[column] = lb_known[column];
    lb_record[column] = r;
    lb_known[column] = 1;
    lb_writer[column] = e;
    lb_write_cycle[column] = cycle;
    lb_version[column]++;
  endfunction

  // Test mode opens the clock gates, so the register files take whatever their inputs carry.
  function automatic void model_forget_registers();
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++)
        left_known[e][i] = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < 17; i++)
        above_known[e][i] = 0;
    end
  endfunction

  // a bottom-row write that the SRAM did not take leaves the record from before
  function automatic void model_line_write_lost(int column);
    lb_record[column] = lb_previous[column];
    lb_known[column] = lb_previous_known[column];
    lb_unordered[column] = 0;
    lb_version[column]++;
  endfunction

  function automatic void model_command(int e, int x0, int size_code, int standard, int width, logic [2:0] usable);
    int g;
    int s;
    cfg_valid[e] = 1;
    cfg_x0[e] = x0;
    cfg_size[e] = size_blocks(size_code);
    cfg_standard[e] = standard;
    cfg_width[e] = width;
    cfg_usable[e] = usable;
    cfg_generation[e]++;
    cfg_cycle[e] = cycle;
    s = cfg_size[e];
    g = cfg_generation[e] % 2;
    fill_x0[e][g] = x0;
    fill_command_cycle[e][g] = cycle;
    fill_issued[e][g] = NEVER;
    fill_reads[e] = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 17; i++) begin
      int column;
      column = x0 + i;
      above_written[e][i] = 0;
      fill_read[e][g][i] = i <= s && column < width && column < COLUMNS;
      if (fill_read[e][g][i]) begin
        reads_sent++;
        fill_reads[e]++;
        fill_choices[e][g][i] = lb_unordered[column] ? 2 : 1;
        fill_record[e][g][i][0] = lb_record[column];
        fill_known[e][g][i][0] = lb_known[column];
        fill_record[e][g][i][1] = lb_other[column];
        fill_known[e][g][i][1] = lb_other_known[column];
        fill_version[e][g][i] = lb_version[column];
        // The SRAM enables stay low in test mode, so a fill read then returns no record the bench can know.
        if (test_mode) begin
          fill_choices[e][g][i] = 1;
          fill_known[e][g][i][0] = 0;
        end
      end
    end
  endfunction

  function automatic logic [2:0] availability(int e, int bx, int by);
    int s;
    int x0;
    logic [2:0] u;
    logic left;
    logic above;
    logic above_right;
    s = cfg_size[e];
    x0 = cfg_x0[e];
    u = cfg_usable[e];
    left = bx > 0 || (x0 > 0 && u[0]);
    above = by > 0 || (u[1] && x0 + bx < cfg_width[e]);
    if (by > 0)
      above_right = bx + 1 < s && zindex(bx + 1, by - 1) < zindex(bx, by);
    else
      above_right = bx + 1 < s ? u[1] : u[2];
    if (x0 + bx + 1 >= cfg_width[e])
      above_right = 0;
    return {above_right, above, left};
  endfunction

  function automatic void model_query(int e, int s, int raw_bx, int raw_by);
    expect_t x;
    int size;
    int g;
    size = cfg_size[e];
    x.accept_cycle = cycle;
    x.stage = s;
    x.bx = raw_bx % size;
    x.by = raw_by % size;
    x.standard = cfg_standard[e];
    x.generation = cfg_generation[e];
    x.exact = exact_latency[e][s];
    x.source = '0;
    x.record = '0;
    x.known = '0;
    x.entry = '0;
    if (!cfg_valid[e]) begin
      fail($sformatf("bench: engine %0d query with no command since reset", e));
      return;
    end
    x.avail = availability(e, x.bx, x.by);
    g = cfg_generation[e] % 2;

    if (x.avail[0]) begin
      x.source[0] = 2'(SRC_RECORD);
      x.record[0] = left_record[e][x.by];
      x.known[0] = left_known[e][x.by];
    end
    /* verilator unroll_disable */
    for (int n = 1; n < 3; n++) begin
      int entry;
      entry = x.bx + n - 1;
      if (!x.avail[n])
        continue;
      if (above_written[e][entry]) begin
        x.source[n] = 2'(SRC_RECORD);
        x.record[n] = above_record[e][entry];
        x.known[n] = above_known[e][entry];
      end else if (fill_read[e][g][entry]) begin
        x.source[n] = 2'(SRC_FILL);
        x.entry[n] = 5'(entry);
        x.known[n] = 1;
        if (!fill_settled(e, g))
          x.exact = 0;
      end else begin
        x.source[n] = 2'(SRC_RECORD);
        x.known[n] = 0;
      end
    end
    if (expected_count[e][s] > 0 && !expected[e][s][(expected_head[e][s] + expected_count[e][s] - 1) % RING].exact)
      x.exact = 0;
    if (expected_count[e][s] == RING) begin
      fail("bench: query ring full");
      return;
    end
    expected[e][s][(expected_head[e][s] + expected_count[e][s]) % RING] = x;
    expected_count[e][s]++;
  endfunction

  function automatic void model_writeback(int e, int raw_bx, int raw_by, info_t info);
    record_t r;
    int bx;
    int by;
    bx = raw_bx % cfg_size[e];
    by = raw_by % cfg_size[e];
    r = pack_info(info, cfg_standard[e]);
    left_record[e][by] = r;
    left_known[e][by] = 1;
    above_written[e][bx] = 1;
    above_record[e][bx] = r;
    above_known[e][bx] = 1;
  endfunction

  string stage_names [STAGES] = '{"parse", "pred", "filt"};
  string neighbor_names [3] = '{"left", "above", "above-right"};

  function automatic void check_response(int e, int s, logic [2:0] avail, info_t left, info_t above, info_t above_right);
    expect_t x;
    info_t seen [3];
    string tag;
    if (expected_count[e][s] == 0) begin
      fail($sformatf("engine %0d %s: response with no query outstanding", e, stage_names[s]));
      return;
    end
    x = expected[e][s][expected_head[e][s]];
    expected_head[e][s] = (expected_head[e][s] + 1) % RING;
    expected_count[e][s]--;
    responses_checked++;
    tag = $sformatf("engine %0d %s query (%0d,%0d) accepted in cycle %0d, answered in cycle %0d",
                    e, stage_names[s], x.bx, x.by, x.accept_cycle, cycle);
    if (x.exact) begin
      checks++;
      if (cycle != x.accept_cycle + 3)
        fail($sformatf("%s: a query that does not wait must answer 3 cycles after acceptance", tag));
    end
    checks++;
    if (avail !== x.avail)
      fail($sformatf("%s: avail expected %b, seen %b", tag, x.avail, avail));
    seen[0] = left;
    seen[1] = above;
    seen[2] = above_right;
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++) begin
      if (!x.avail[n]) begin
        checks++;
        if (seen[n] !== '0)
          fail($sformatf("%s: %s not available but returned 0x%0h", tag, neighbor_names[n], seen[n]));
        continue;
      end
      if (x.source[n] == 2'(SRC_RECORD)) begin
        if (!x.known[n]) begin
          unknown_fields++;
          continue;
        end
        checks++;
        if (seen[n] !== unpack_record(x.record[n], x.standard))
          fail($sformatf("%s: %s expected 0x%0h, seen 0x%0h", tag, neighbor_names[n],
                         unpack_record(x.record[n], x.standard), seen[n]));
      end else begin
        int g;
        int entry;
        int match;
        bit unknown;
        g = x.generation % 2;
        entry = x.entry[n];
        if (cfg_generation[e] - x.generation > 1) begin
          unknown_fields++;
          continue;
        end
        match = -1;
        unknown = 0;
        /* verilator unroll_disable */
        for (int c = 0; c < fill_choices[e][g][entry]; c++) begin
          if (!fill_known[e][g][entry][c])
            unknown = 1;
          else if (match < 0 && seen[n] === unpack_record(fill_record[e][g][entry][c], x.standard))
            match = c;
        end
        if (match < 0 && unknown) begin
          unknown_fields++;
          continue;
        end
        checks++;
        if (match < 0) begin
          if (fill_choices[e][g][entry] > 1)
            fail($sformatf("%s: %s (fill of column %0d) expected 0x%0h or 0x%0h, seen 0x%0h", tag, neighbor_names[n],
                           cfg_x0[e] + entry, unpack_record(fill_record[e][g][entry][0], x.standard),
                           unpack_record(fill_record[e][g][entry][1], x.standard), seen[n]));
          else
            fail($sformatf("%s: %s (fill of column %0d) expected 0x%0h, seen 0x%0h", tag, neighbor_names[n],
                           cfg_x0[e] + entry, unpack_record(fill_record[e][g][entry][0], x.standard), seen[n]));
        end else if (fill_choices[e][g][entry] > 1) begin
          // the entry holds one record from now on
          int column;
          if (match == 0)
            old_seen++;
          else
            new_seen++;
          column = fill_x0[e][g] + entry;
          fill_record[e][g][entry][0] = fill_record[e][g][entry][match];
          fill_choices[e][g][entry] = 1;
          if (column >= 0 && column < COLUMNS && lb_unordered[column] && lb_version[column] == fill_version[e][g][entry]) begin
            lb_record[column] = fill_record[e][g][entry][0];
            lb_unordered[column] = 0;
          end
        end
      end
    end
  endfunction

  // ENGINE MODEL
  int eng_mode [ENGINES];
  int eng_state [ENGINES];
  int eng_row [ENGINES];
  int eng_x0 [ENGINES];
  int eng_command_row [ENGINES];
  longint eng_earliest [ENGINES];
  longint eng_first_command [ENGINES];
  int eng_ctus [ENGINES];
  int block_count [ENGINES];
  int block_bx [ENGINES][256];
  int block_by [ENGINES][256];
  bit block_wb [ENGINES][256];
  bit block_query [ENGINES][STAGES][256];
  int query_next [ENGINES][STAGES];
  int wb_next [ENGINES];
  bit query_held [ENGINES][STAGES];
  bit wb_held [ENGINES];
  bit stage_follow [ENGINES][STAGES];
  int written_columns [ENGINES];   // bottom-row write-backs of the current CTU taken in earlier cycles

  // picture of the random engines
  int pic_width = 256;
  int pic_size_code = 2;
  int pic_size = 16;
  int pic_standard = 1;
  int pic_rows = 4;
  int pic_ctu_columns = 16;
  int slice_start [$];
  int tile_column_start [$];
  int tile_row_start [$];

  int knob_query_block = 10;   // percent of blocks that a stage queries
  int knob_top_row = -1;       // percent for blocks of row 0, -1 for the same as the others
  int knob_bottom_row = -1;    // percent for blocks of the bottom row
  int knob_wb_block = 10;      // percent of blocks above the bottom row written back
  bit knob_bottom_writes = 1;
  int knob_query_go = 90;      // percent of cycles a ready query is presented
  int knob_wb_go = 90;
  int knob_rsp_ready = 100;
  int knob_command_gap = 0;
  int knob_follow = 30;        // percent of stages per CTU that query only after the blocks before have been written back
  int knob_mod_coords = 0;     // percent of queries given with bx and by beyond the CTU
  int knob_usable_flip = 0;    // percent of commands with random usable bits
  int knob_outside = 0;        // percent of top-row blocks beyond the picture that are queried
  bit knob_wb_with_command = 0;  // first write-back offered with the CTU command
  bit knob_written_queries = 0;  // each stage queries random blocks whose above entries are written back
  int manual_rsp_ready = 100;

  longint wf_written [ROW_SLOTS][COLUMNS];
  longint wf_fill [ROW_SLOTS][256];

  function automatic int next_query(int e, int s, int from);
    int i;
    i = from;
    while (i < block_count[e] && !block_query[e][s][i])
      i++;
    return i;
  endfunction

  function automatic int next_wb(int e, int from);
    int i;
    i = from;
    while (i < block_count[e] && !block_wb[e][i])
      i++;
    return i;
  endfunction

  function automatic void clear_row_slot(int row);
    int slot;
    slot = row % ROW_SLOTS;
    /* verilator unroll_disable */
    for (int c = 0; c < COLUMNS; c++)
      wf_written[slot][c] = -1;
    /* verilator unroll_disable */
    for (int t = 0; t < 256; t++)
      wf_fill[slot][t] = NEVER;
  endfunction

  function automatic int region_of(int row, int column);
    int raster;
    int slice;
    int tile_column;
    int tile_row;
    raster = row * pic_ctu_columns + column;
    slice = 0;
    foreach (slice_start[i])
      if (slice_start[i] <= raster)
        slice++;
    tile_column = 0;
    foreach (tile_column_start[i])
      if (tile_column_start[i] <= column)
        tile_column++;
    tile_row = 0;
    foreach (tile_row_start[i])
      if (tile_row_start[i] <= row)
        tile_row++;
    return slice * 4096 + tile_row * 64 + tile_column;
  endfunction

  function automatic logic [2:0] ctu_usable_bits(int row, int column);
    logic [2:0] u;
    int here;
    here = region_of(row, column);
    u[0] = column > 0 && region_of(row, column - 1) == here;
    u[1] = row > 0 && region_of(row - 1, column) == here;
    u[2] = row > 0 && column + 1 < pic_ctu_columns && region_of(row - 1, column + 1) == here;
    if ($urandom_range(99) < knob_usable_flip)
      u = 3'($urandom);
    return u;
  endfunction

  function automatic bit wavefront_ok(int e);
    int row;
    int slot;
    int last;
    row = eng_row[e];
    if (row == 0 || !knob_bottom_writes)
      return 1;
    slot = (row - 1) % ROW_SLOTS;
    last = eng_x0[e] + pic_size;
    if (last > pic_width - 1)
      last = pic_width - 1;
    /* verilator unroll_disable */
    for (int c = eng_x0[e]; c <= last; c++) begin
      longint t;
      if (wf_written[slot][c] < 0)
        return 0;
      t = wf_written[slot][c];
      if (wf_fill[slot][c / pic_size] > t)
        t = wf_fill[slot][c / pic_size];
      if (t > cycle - WAVEFRONT_MARGIN)
        return 0;
    end
    return 1;
  endfunction

  function automatic void plan_ctu(int e);
    int n;
    n = 0;
    /* verilator unroll_disable */
    for (int z = 0; z < pic_size * pic_size; z++) begin
      int bx;
      int by;
      int chance;
      bx = 0;
      by = 0;
      /* verilator unroll_disable */
      for (int b = 0; b < 4; b++) begin
        bx |= ((z >> (2 * b)) & 1) << b;
        by |= ((z >> (2 * b + 1)) & 1) << b;
      end
      // top-row blocks beyond the picture are queried sometimes, never written back
      if (eng_x0[e] + bx >= pic_width && !(by == 0 && $urandom_range(99) < knob_outside))
        continue;
      block_bx[e][n] = bx;
      block_by[e][n] = by;
      block_wb[e][n] = eng_x0[e] + bx < pic_width &&
                       ((by == pic_size - 1 && knob_bottom_writes) ||
                        (by != pic_size - 1 && $urandom_range(99) < knob_wb_block));
      chance = by == 0 && knob_top_row >= 0 ? knob_top_row :
               by == pic_size - 1 && knob_bottom_row >= 0 ? knob_bottom_row : knob_query_block;
      /* verilator unroll_disable */
      for (int s = 0; s < STAGES; s++)
        block_query[e][s][n] = $urandom_range(99) < chance;
      n++;
    end
    block_count[e] = n;
    /* verilator unroll_disable */
    for (int s = 0; s < STAGES; s++) begin
      query_next[e][s] = next_query(e, s, 0);
      stage_follow[e][s] = $urandom_range(99) < knob_follow;
      query_held[e][s] = 0;
    end
    wb_next[e] = next_wb(e, 0);
    wb_held[e] = 0;
  endfunction

  // A write-back of block j replaces left entry by and above entry bx. Every query before it in
  // z-scan order that reads one of them (as left, above or above-right) must have been taken.
  function automatic bit writeback_allowed(int e, int j, int after [STAGES]);
    int bx;
    int by;
    bx = block_bx[e][j];
    by = block_by[e][j];
    /* verilator unroll_disable */
    for (int s = 0; s < STAGES; s++)
      for (int i = after[s]; i <= j; i++)
        if (block_query[e][s][i] && (block_by[e][i] == by || block_bx[e][i] == bx || block_bx[e][i] + 1 == bx))
          return 0;
    return 1;
  endfunction

  function automatic void scramble_idle_inputs(int e);
    if (!ctu_valid[e]) begin
      ctu_x0[e] = 10'($urandom);
      ctu_size[e] = 2'($urandom);
      ctu_standard[e] = 2'($urandom);
      ctu_pic_width[e] = 11'($urandom);
      ctu_usable[e] = 3'($urandom);
    end
    if (!wb_valid[e]) begin
      wb_bx[e] = 4'($urandom);
      wb_by[e] = 4'($urandom);
      wb_info[e] = random_info();
    end
    /* verilator unroll_disable */
    for (int s = 0; s < STAGES; s++)
      if (!req_valid[e][s]) begin
        req_bx[e][s] = 4'($urandom);
        req_by[e][s] = 4'($urandom);
      end
  endfunction

  function automatic void present_query(int e, int s, int j);
    int bx;
    int by;
    bx = block_bx[e][j];
    by = block_by[e][j];
    if (pic_size < 16 && $urandom_range(99) < knob_mod_coords) begin
      bx += pic_size * $urandom_range(16 / pic_size - 1);
      by += pic_size * $urandom_range(16 / pic_size - 1);
    end
    req_valid[e][s] = 1;
    req_bx[e][s] = 4'(bx);
    req_by[e][s] = 4'(by);
    query_held[e][s] = 1;
  endfunction

  // Query only blocks above the bottom row whose above and above-right entries hold this CTU's
  // write-backs: such a query never waits for the fill, and no bottom-row write-back replaces an entry
  // that it needs. The bottom row goes back in z-scan order, which is column order, so those are
  // entries 0 to written_columns - 1.
  function automatic bit written_query_open(int e, int s, bit command_now);
    if (written_columns[e] < 2 || command_now || eng_state[e] == ES_DONE)
      return 0;

    // a query left waiting would go with the command and belong to the new CTU
    if (eng_state[e] == ES_COMMAND && !req_ready[e][s])
      return 0;
    return 1;
  endfunction

  function automatic void present_written_query(int e, int s);
    int last;
    last = written_columns[e] - 2;
    if (last > pic_size - 2)
      last = pic_size - 2;
    req_valid[e][s] = 1;
    req_bx[e][s] = 4'($urandom_range(last));
    req_by[e][s] = 4'($urandom_range(pic_size - 2));
    query_held[e][s] = 1;
  endfunction

  function automatic bit query_waiting(int e);
    return query_held[e][0] || query_held[e][1] || query_held[e][2];
  endfunction

  function automatic void engine_drive(int e);
    bit command_now;
    bit active_now;
    int after [STAGES];

    /* verilator unroll_disable */
    for (int s = 0; s < STAGES; s++)
      rsp_ready[e][s] = $urandom_range(99) < knob_rsp_ready;

    // command
    if (eng_state[e] == ES_WAIT && cycle >= eng_earliest[e] && !query_waiting(e) && wavefront_ok(e)) begin
      if (eng_x0[e] == 0)
        clear_row_slot(eng_row[e]);
      plan_ctu(e);
      ctu_valid[e] = 1;
      ctu_x0[e] = 10'(eng_x0[e]);
      ctu_size[e] = 2'(pic_size_code);
      ctu_standard[e] = 2'(pic_standard);
      ctu_pic_width[e] = 11'(pic_width);
      ctu_usable[e] = ctu_usable_bits(eng_row[e], eng_x0[e] / pic_size);
      eng_state[e] = ES_COMMAND;
    end else if (eng_state[e] != ES_COMMAND) begin
      ctu_valid[e] = 0;
    end
    command_now = eng_state[e] == ES_COMMAND && ctu_ready[e];
    active_now = eng_state[e] == ES_ACTIVE || command_now;

    // queries
    /* verilator unroll_disable */
    for (int s = 0; s < STAGES; s++) begin
      int j;
      j = query_next[e][s];
      if (!query_held[e][s]) begin
        req_valid[e][s] = 0;
        if (knob_written_queries) begin
          if (written_query_open(e, s, command_now))
            present_written_query(e, s);
        end else if (active_now && j < block_count[e] && $urandom_range(99) < knob_query_go &&
                     (!stage_follow[e][s] || wb_next[e] >= j)) begin
          present_query(e, s, j);
        end
      end
      after[s] = req_valid[e][s] && req_ready[e][s] ? next_query(e, s, j + 1) : j;
    end

    // write-back, once every stage has taken the queries that need the entries it replaces
    if (!wb_held[e]) begin
      int j;
      bit allowed;
      j = wb_next[e];
      wb_valid[e] = 0;
      allowed = (eng_state[e] == ES_ACTIVE || (knob_wb_with_command && command_now)) && j < block_count[e] &&
                $urandom_range(99) < knob_wb_go &&
                writeback_allowed(e, j, after);
      if (allowed) begin
        int bx;
        int by;
        bx = block_bx[e][j];
        by = block_by[e][j];
        if (pic_size < 16 && $urandom_range(99) < knob_mod_coords) begin
          bx += pic_size * $urandom_range(16 / pic_size - 1);
          by += pic_size * $urandom_range(16 / pic_size - 1);
        end
        wb_valid[e] = 1;
        wb_bx[e] = 4'(bx);
        wb_by[e] = 4'(by);
        wb_info[e] = random_info();
        wb_held[e] = 1;
      end
    end
    scramble_idle_inputs(e);
  endfunction

  function automatic void engine_sample(int e, bit command_fire, bit wb_fire, bit query_fire [STAGES]);
    if (command_fire) begin
      eng_state[e] = ES_ACTIVE;
      eng_command_row[e] = eng_row[e];
      written_columns[e] = 0;
      if (eng_first_command[e] < 0)
        eng_first_command[e] = cycle;
    end
    /* verilator unroll_disable */
    for (int s = 0; s < STAGES; s++)
      if (query_fire[s]) begin
        query_next[e][s] = next_query(e, s, query_next[e][s] + 1);
        query_held[e][s] = 0;
      end
    if (wb_fire) begin
      if (block_by[e][wb_next[e]] == pic_size - 1) begin
        wf_written[eng_row[e] % ROW_SLOTS][eng_x0[e] + block_bx[e][wb_next[e]]] = cycle;
        written_columns[e]++;
      end
      wb_next[e] = next_wb(e, wb_next[e] + 1);
      wb_held[e] = 0;
    end
    if (eng_state[e] == ES_ACTIVE && wb_next[e] >= block_count[e] && !wb_held[e]) begin
      bit finished;
      finished = 1;
      /* verilator unroll_disable */
      for (int s = 0; s < STAGES; s++)
        if (query_next[e][s] < block_count[e] || query_held[e][s])
          finished = 0;
      if (finished) begin
        eng_ctus[e]++;
        eng_x0[e] += pic_size;
        eng_state[e] = ES_WAIT;
        if (eng_x0[e] >= pic_width) begin
          eng_x0[e] = 0;
          eng_row[e] += ENGINES;
          if (eng_row[e] >= pic_rows)
            eng_state[e] = ES_DONE;
        end
        eng_earliest[e] = cycle + 1 + $urandom_range(knob_command_gap);
      end
    end
  endfunction

  // CYCLE LOOP
  // Inputs are driven 0.8 ns after the rising edge and outputs sampled 0.3 ns before the next one,
  // so every transfer is seen exactly as the DUT takes it.
  bit functional = 1;
  event drive_done;

  bit fired_command [ENGINES];
  bit fired_wb [ENGINES];
  bit fired_query [ENGINES][STAGES];
  bit fired_response [ENGINES][STAGES];
  bit ready_at_drive [ENGINES][5];
  bit rsp_valid_at_drive [ENGINES][STAGES];
  bit held_response [ENGINES][STAGES];
  logic [2:0] held_avail [ENGINES][STAGES];
  info_t held_data [ENGINES][STAGES][3];
  longint last_latency [ENGINES][STAGES];
  info_t last_response [ENGINES][STAGES][3];

  // core reset tracking
  bit core_reset_watch = 0;
  longint core_reset_fall = 0;
  longint core_reset_rise = -1;
  bit core_reset_acted = 0;

  bit check_outputs_known = 1;
  bit trace = 0;
  bit outputs_judged = 0;

  task automatic drive_cycle();
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      if (eng_mode[e] == MODE_RANDOM) begin
        engine_drive(e);
      end else if (eng_mode[e] == MODE_MANUAL) begin
        if (fired_command[e])
          ctu_valid[e] = 0;
        if (fired_wb[e])
          wb_valid[e] = 0;
        /* verilator unroll_disable */
        for (int s = 0; s < STAGES; s++) begin
          if (fired_query[e][s])
            req_valid[e][s] = 0;
          rsp_ready[e][s] = $urandom_range(99) < manual_rsp_ready;
        end
      end else begin
        ctu_valid[e] = 0;
        wb_valid[e] = 0;
        /* verilator unroll_disable */
        for (int s = 0; s < STAGES; s++) begin
          req_valid[e][s] = 0;
          rsp_ready[e][s] = $urandom_range(99) < manual_rsp_ready;
        end
        scramble_idle_inputs(e);
      end
      ready_at_drive[e][0] = ctu_ready[e];
      ready_at_drive[e][1] = wb_ready[e];
      /* verilator unroll_disable */
      for (int s = 0; s < STAGES; s++) begin
        ready_at_drive[e][2 + s] = req_ready[e][s];
        rsp_valid_at_drive[e][s] = rsp_valid[e][s];
      end
    end
  endtask

  function automatic bit all_ports_quiet();
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      if (ctu_ready[e] || wb_ready[e])
        return 0;
      /* verilator unroll_disable */
      for (int s = 0; s < STAGES; s++)
        if (req_ready[e][s] || rsp_valid[e][s])
          return 0;
    end
    return 1;
  endfunction

  task automatic sample_cycle();
    bit command_fire [ENGINES];
    bit wb_fire [ENGINES];
    bit query_fire [ENGINES][STAGES];
    bit response_fire [ENGINES][STAGES];
    bit fill_seen [ENGINES];
    bit quiet;

    // nothing is judged before the first core reset has reached the ports, at the earliest in the fourth cycle
    // after the pin falls (the synchronizer's two flops and the delay flop)
    if (!outputs_judged) begin
      if (core_reset_watch && !core_reset_acted && all_ports_quiet() && cycle >= core_reset_fall + 4) begin
        core_reset_acted = 1;
        model_core_reset();
      end
      /* verilator unroll_disable */
      for (int e = 0; e < ENGINES; e++) begin
        fired_command[e] = 0;
        fired_wb[e] = 0;
        /* verilator unroll_disable */
        for (int s = 0; s < STAGES; s++) begin
          fired_query[e][s] = 0;
          fired_response[e][s] = 0;
          held_response[e][s] = 0;
        end
      end
      return;
    end

    // outputs are registers, so nothing may move between the drive point and the edge
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      if (ready_at_drive[e][0] != ctu_ready[e] || ready_at_drive[e][1] != wb_ready[e])
        fail($sformatf("engine %0d: a ready output changed within cycle %0d", e, cycle));
      /* verilator unroll_disable */
      for (int s = 0; s < STAGES; s++)
        if (ready_at_drive[e][2 + s] != req_ready[e][s] || rsp_valid_at_drive[e][s] != rsp_valid[e][s])
          fail($sformatf("engine %0d %s: ready or response valid changed within cycle %0d", e, stage_names[s], cycle));
    end

    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      command_fire[e] = ctu_valid[e] && ctu_ready[e];
      wb_fire[e] = wb_valid[e] && wb_ready[e];
      /* verilator unroll_disable */
      for (int s = 0; s < STAGES; s++) begin
        query_fire[e][s] = req_valid[e][s] && req_ready[e][s];
        response_fire[e][s] = rsp_valid[e][s] && rsp_ready[e][s];
      end
      if (check_outputs_known && ($isunknown(ctu_ready[e]) || $isunknown(wb_ready[e])))
        fail($sformatf("engine %0d: unknown ready", e));
    end

    // core reset: every port refuses transfers once the reset has reached the registers. The reset passes the
    // synchronizer's two flops and the delay flop first, so ports that happen to be quiet from a random start
    // state before then do not count as the reset having acted.
    quiet = all_ports_quiet();
    if (core_reset_watch) begin
      if (!core_reset_acted && quiet && cycle >= core_reset_fall + 4) begin
        core_reset_acted = 1;
        model_core_reset();
      end
      if (!rst_n && cycle >= core_reset_fall + 4) begin
        checks++;
        if (!quiet)
          fail($sformatf("a ready or response valid is high in cycle %0d during the core reset", cycle));
      end
      if (rst_n && core_reset_rise >= 0 && !core_reset_acted && cycle > core_reset_rise + 10)
        fail("the core reset did not reach the engine ports");
      if (core_reset_acted && (!rst_n || core_reset_rise < 0)) begin
        /* verilator unroll_disable */
        for (int e = 0; e < ENGINES; e++) begin
          bit any;
          any = command_fire[e] || wb_fire[e];
          /* verilator unroll_disable */
          for (int s = 0; s < STAGES; s++)
            any |= query_fire[e][s] || response_fire[e][s];
          if (any)
            fail($sformatf("engine %0d: transfer in cycle %0d during the core reset", e, cycle));
        end
      end
      if (rst_n && core_reset_acted && cycle > core_reset_rise + 20)
        core_reset_watch = 0;
    end

    // fill completion as an engine sees it
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      fill_seen[e] = 0;
      if (cfg_valid[e] && fill_issued[e][cfg_generation[e] % 2] == NEVER && cycle > cfg_cycle[e]) begin
        if (cycle <= cfg_cycle[e] + fill_reads[e] && !core_reset_watch) begin
          checks++;
          if (ctu_ready[e])
            fail($sformatf("engine %0d: command ready high in cycle %0d, %0d cycles after a command whose fill issues %0d reads",
                           e, cycle, cycle - cfg_cycle[e], fill_reads[e]));
        end
        if (ctu_ready[e]) begin
          fill_seen[e] = 1;
          if (eng_mode[e] == MODE_RANDOM)
            wf_fill[eng_command_row[e] % ROW_SLOTS][cfg_x0[e] / pic_size] = cycle + FILL_SETTLE;
        end
      end
    end

    if (trace)
      for (int e = 0; e < ENGINES; e++) begin
        if (command_fire[e])
          $display("trace %0d: engine %0d command x0 %0d", cycle, e, ctu_x0[e]);
        if (fill_seen[e])
          $display("trace %0d: engine %0d fill ended", cycle, e);
        if (wb_valid[e] && !wb_ready[e])
          $display("trace %0d: engine %0d write-back stalled", cycle, e);
        if (wb_fire[e])
          $display("trace %0d: engine %0d write-back (%0d,%0d)", cycle, e, wb_bx[e], wb_by[e]);
        for (int s = 0; s < STAGES; s++)
          if (query_fire[e][s])
            $display("trace %0d: engine %0d %s query (%0d,%0d)", cycle, e, stage_names[s], req_bx[e][s], req_by[e][s]);
        /* verilator unroll_disable */
        for (int s = 0; s < STAGES; s++)
          if (req_valid[e][s] && !req_ready[e][s])
            $display("trace %0d: engine %0d %s query stalled", cycle, e, stage_names[s]);
      end

    // reference, in the order the specification gives for one edge
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      if (fill_seen[e])
        fill_issued[e][cfg_generation[e] % 2] = cycle;
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      if (wb_fire[e] && !command_fire[e] && cfg_valid[e] && int'(wb_by[e]) % cfg_size[e] == cfg_size[e] - 1)
        model_line_write(e, cfg_x0[e] + int'(wb_bx[e]) % cfg_size[e], pack_info(wb_info[e], cfg_standard[e]));
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      if (command_fire[e])
        model_command(e, ctu_x0[e], ctu_size[e], ctu_standard[e], ctu_pic_width[e], ctu_usable[e]);

    // A write-back taken with a command belongs to the new CTU, so its line write comes after the fill's records.
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      if (wb_fire[e] && command_fire[e] && int'(wb_by[e]) % cfg_size[e] == cfg_size[e] - 1)
        model_line_write(e, cfg_x0[e] + int'(wb_bx[e]) % cfg_size[e], pack_info(wb_info[e], cfg_standard[e]));
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      for (int s = 0; s < STAGES; s++)
        if (query_fire[e][s])
          model_query(e, s, req_bx[e][s], req_by[e][s]);
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      if (wb_fire[e] && cfg_valid[e])
        model_writeback(e, wb_bx[e], wb_by[e], wb_info[e]);

    // responses, and a held response must not move
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      for (int s = 0; s < STAGES; s++) begin
        if (held_response[e][s]) begin
          checks++;
          if (!rsp_valid[e][s] || rsp_avail[e][s] !== held_avail[e][s] || rsp_left[e][s] !== held_data[e][s][0] ||
              rsp_above[e][s] !== held_data[e][s][1] || rsp_above_right[e][s] !== held_data[e][s][2])
            if (!core_reset_watch)
              fail($sformatf("engine %0d %s: held response changed in cycle %0d", e, stage_names[s], cycle));
        end
        held_response[e][s] = rsp_valid[e][s] && !rsp_ready[e][s];
        held_avail[e][s] = rsp_avail[e][s];
        held_data[e][s][0] = rsp_left[e][s];
        held_data[e][s][1] = rsp_above[e][s];
        held_data[e][s][2] = rsp_above_right[e][s];
        if (response_fire[e][s]) begin
          if (expected_count[e][s] > 0)
            last_latency[e][s] = cycle - expected[e][s][expected_head[e][s]].accept_cycle;
          last_response[e][s] = held_data[e][s];
          check_response(e, s, rsp_avail[e][s], rsp_left[e][s], rsp_above[e][s], rsp_above_right[e][s]);
        end
      end

    // engines
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      if (eng_mode[e] == MODE_RANDOM)
        engine_sample(e, command_fire[e], wb_fire[e], query_fire[e]);
      fired_command[e] = command_fire[e];
      fired_wb[e] = wb_fire[e];
      /* verilator unroll_disable */
      for (int s = 0; s < STAGES; s++) begin
        fired_query[e][s] = query_fire[e][s];
        fired_response[e][s] = response_fire[e][s];
      end
    end
  endtask

  always begin
    @(posedge clk);
    if (functional) begin
      cycle++;
      #(0.8);
      drive_cycle();
      ->drive_done;
      #(clk_period - 1.1);
      if (functional)
        sample_cycle();
    end
  end

  // DIRECTED ENGINE CONTROL
  // A test runs in the drive window of a cycle: it sets inputs, then step() ends the cycle.
  task automatic step(int n = 1);
    repeat (n) @(drive_done);
  endtask

  function automatic void put_command(int e, int x0, int size_code, int standard, int width, logic [2:0] usable);
    ctu_valid[e] = 1;
    ctu_x0[e] = 10'(x0);
    ctu_size[e] = 2'(size_code);
    ctu_standard[e] = 2'(standard);
    ctu_pic_width[e] = 11'(width);
    ctu_usable[e] = usable;
  endfunction

  function automatic void put_query(int e, int s, int bx, int by);
    req_valid[e][s] = 1;
    req_bx[e][s] = 4'(bx);
    req_by[e][s] = 4'(by);
  endfunction

  function automatic void put_writeback(int e, int bx, int by, info_t info);
    wb_valid[e] = 1;
    wb_bx[e] = 4'(bx);
    wb_by[e] = 4'(by);
    wb_info[e] = info;
  endfunction

  function automatic bit engine_quiet(int e);
    if (ctu_valid[e] || wb_valid[e])
      return 0;
    /* verilator unroll_disable */
    for (int s = 0; s < STAGES; s++)
      if (req_valid[e][s] || expected_count[e][s] > 0)
        return 0;
    return 1;
  endfunction

  // wait until every manual transfer has been taken
  task automatic settle(string what, int limit = 400);
    int waited;
    waited = 0;
    forever begin
      bit pending;
      pending = 0;
      /* verilator unroll_disable */
      for (int e = 0; e < ENGINES; e++) begin
        if (eng_mode[e] != MODE_MANUAL)
          continue;
        pending |= ctu_valid[e] || wb_valid[e];
        /* verilator unroll_disable */
        for (int s = 0; s < STAGES; s++)
          pending |= req_valid[e][s];
      end
      if (!pending)
        break;
      if (waited++ > limit) begin
        fail($sformatf("watchdog: transfers of %s not taken in %0d cycles", what, limit));
        /* verilator unroll_disable */
        for (int e = 0; e < ENGINES; e++) begin
          ctu_valid[e] = 0;
          wb_valid[e] = 0;
          /* verilator unroll_disable */
          for (int s = 0; s < STAGES; s++)
            req_valid[e][s] = 0;
        end
        break;
      end
      step();
    end
  endtask

  // wait until every query has been answered and every fill has ended
  task automatic drain(string what, int limit = 3000);
    int waited;
    waited = 0;
    forever begin
      bit busy;
      busy = 0;
      /* verilator unroll_disable */
      for (int e = 0; e < ENGINES; e++) begin
        busy |= ctu_valid[e] || wb_valid[e] || (cfg_valid[e] && !fill_done(e));
        /* verilator unroll_disable */
        for (int s = 0; s < STAGES; s++)
          busy |= req_valid[e][s] || expected_count[e][s] > 0;
      end
      if (!busy)
        break;
      if (waited++ > limit) begin
        /* verilator unroll_disable */
        for (int e = 0; e < ENGINES; e++)
          for (int s = 0; s < STAGES; s++)
            if (expected_count[e][s] > 0)
              fail($sformatf("watchdog: %s: engine %0d %s has %0d queries unanswered after %0d cycles",
                             what, e, stage_names[s], expected_count[e][s], limit));
        /* verilator unroll_disable */
        for (int e = 0; e < ENGINES; e++)
          if (cfg_valid[e] && !fill_done(e))
            fail($sformatf("watchdog: %s: engine %0d fill has not ended after %0d cycles", what, e, limit));
        break;
      end
      step();
    end
  endtask

  function automatic void set_mode_all(int mode);
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      eng_mode[e] = mode;
      ctu_valid[e] = 0;
      wb_valid[e] = 0;
      /* verilator unroll_disable */
      for (int s = 0; s < STAGES; s++) begin
        req_valid[e][s] = 0;
        query_held[e][s] = 0;
      end
      wb_held[e] = 0;
    end
  endfunction

  function automatic void set_exact_latency(bit on);
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      for (int s = 0; s < STAGES; s++)
        exact_latency[e][s] = on;
  endfunction

  // RANDOM PICTURES
  function automatic void picture_setup(int width, int size_code, int standard, int rows, int slices, int tile_columns, int tile_rows);
    pic_width = width;
    pic_size_code = size_code;
    pic_size = size_blocks(size_code);
    pic_standard = standard;
    pic_rows = rows;
    pic_ctu_columns = (width + pic_size - 1) / pic_size;
    slice_start.delete();
    tile_column_start.delete();
    tile_row_start.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < slices; i++)
      slice_start.push_back(1 + $urandom_range(rows * pic_ctu_columns - 1));
    /* verilator unroll_disable */
    for (int i = 0; i < tile_columns; i++)
      if (pic_ctu_columns > 1)
        tile_column_start.push_back(1 + $urandom_range(pic_ctu_columns - 2));
    /* verilator unroll_disable */
    for (int i = 0; i < tile_rows; i++)
      if (rows > 1)
        tile_row_start.push_back(1 + $urandom_range(rows - 2));
    /* verilator unroll_disable */
    for (int r = 0; r < ROW_SLOTS; r++)
      clear_row_slot(r);
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      eng_row[e] = e;
      eng_x0[e] = 0;
      eng_state[e] = e < rows ? ES_WAIT : ES_DONE;
      eng_earliest[e] = cycle + 1 + e;
      eng_first_command[e] = -1;
      eng_mode[e] = MODE_RANDOM;
      written_columns[e] = 0;
      query_held[e][0] = 0;
      query_held[e][1] = 0;
      query_held[e][2] = 0;
      wb_held[e] = 0;
    end
  endfunction

  function automatic bit engines_done();
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      if (eng_mode[e] == MODE_RANDOM && eng_state[e] != ES_DONE)
        return 0;
    return 1;
  endfunction

  task automatic wait_engines(string what, int limit);
    int waited;
    waited = 0;
    while (!engines_done()) begin
      if (waited++ > limit) begin
        fail($sformatf("watchdog: %s: engines not done after %0d cycles (states %0d %0d %0d %0d, rows %0d %0d %0d %0d, x0 %0d %0d %0d %0d)",
                       what, limit, eng_state[0], eng_state[1], eng_state[2], eng_state[3],
                       eng_row[0], eng_row[1], eng_row[2], eng_row[3], eng_x0[0], eng_x0[1], eng_x0[2], eng_x0[3]));
        break;
      end
      step();
    end
    set_mode_all(MODE_OFF);
    drain(what);
    step(WAVEFRONT_MARGIN + 20);
  endtask

  task automatic run_picture(string what, int width, int size_code, int standard, int rows, int slices = 0,
                             int tile_columns = 0, int tile_rows = 0);
    int limit;
    picture_setup(width, size_code, standard, rows, slices, tile_columns, tile_rows);
    limit = 20000 + rows * ((width + 3) / 4) * 64;
    wait_engines(what, limit);
  endtask

  // APB
  bit apb_lock = 0;
  int apb_limit = 400;    // pclk cycles an access may wait for apb_pready

  // The bus cycle runs in one process, so that Verilator compiles it once and not at every call.
  bit apb_request = 0;
  bit apb_request_write;
  logic [7:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_result_data;
  logic apb_result_error;
  int apb_result_waits;

  initial begin
    forever begin
      wait (apb_request);
      @(posedge pclk);
      #1.0;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      @(posedge pclk);
      #1.0;
      apb_penable = 1;
      apb_result_waits = 0;
      apb_result_data = '0;
      apb_result_error = 0;
      forever begin
        #18.0;
        if (apb_pready === 1'b1) begin
          apb_result_data = apb_prdata;
          apb_result_error = apb_pslverr;
          break;
        end
        if (apb_result_waits++ > apb_limit) begin
          fail($sformatf("watchdog: apb_pready stayed low for %0d pclk cycles at address 0x%0h", apb_limit, apb_request_address));
          break;
        end
        @(posedge pclk);
        #1.0;
      end
      @(posedge pclk);
      #1.0;
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_paddr = 8'($urandom);
      apb_pwdata = $urandom;
      apb_checks++;
      apb_request = 0;
    end
  end

  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits);
    wait (!apb_lock);
    apb_lock = 1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1;
    wait (!apb_request);
    read_data = apb_result_data;
    error = apb_result_error;
    waits = apb_result_waits;
    apb_lock = 0;
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data);
    logic error;
    int waits;
    apb_access(0, address, '0, data, error, waits);
    if (error)
      fail($sformatf("APB read of 0x%0h: apb_pslverr high", address));
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    int waits;
    apb_access(1, address, data, unused, error, waits);
    if (error)
      fail($sformatf("APB write of 0x%0h: apb_pslverr high", address));
  endtask

  task automatic apb_expect(input logic [7:0] address, input logic [31:0] wanted, input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    expect_equal($sformatf("APB register 0x%0h", address), data & mask, wanted & mask);
  endtask

  // the APB outputs must be cleared while the APB reset holds the registers
  int presetn_low_edges = 0;
  bit pready_watch = 1;

  initial begin
    forever begin
      @(posedge pclk);
      presetn_low_edges = presetn ? 0 : presetn_low_edges + 1;
      #19.0;
      if (pready_watch && !pclk_hold && !presetn && presetn_low_edges >= 4) begin
        apb_checks++;
        if (apb_pready !== 1'b0)
          fail("apb_pready high during the APB reset");
        if (apb_prdata !== '0 || apb_pslverr !== 1'b0)
          fail($sformatf("apb_prdata 0x%0h and apb_pslverr %b during the APB reset", apb_prdata, apb_pslverr));
      end
    end
  end

  // TAP
  localparam int TLR = 0;
  localparam int RTI = 1;
  localparam int SEL_DR = 2;
  localparam int CAP_DR = 3;
  localparam int SH_DR = 4;
  localparam int EX1_DR = 5;
  localparam int PAU_DR = 6;
  localparam int EX2_DR = 7;
  localparam int UPD_DR = 8;
  localparam int SEL_IR = 9;
  localparam int CAP_IR = 10;
  localparam int SH_IR = 11;
  localparam int EX1_IR = 12;
  localparam int PAU_IR = 13;
  localparam int EX2_IR = 14;
  localparam int UPD_IR = 15;

  int tap_state = TLR;
  bit tap_lock = 0;
  event update_dr_event;
  realtime tck_fall_time = -1.0;
  realtime trst_edge_time = -1.0;
  bit tdo_timing_check = 0;

  function automatic int tap_next(int state, bit tms);
    case (state)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SEL_DR : RTI;
      SEL_DR: return tms ? SEL_IR : CAP_DR;
      CAP_DR: return tms ? EX1_DR : SH_DR;
      SH_DR: return tms ? EX1_DR : SH_DR;
      EX1_DR: return tms ? UPD_DR : PAU_DR;
      PAU_DR: return tms ? EX2_DR : PAU_DR;
      EX2_DR: return tms ? UPD_DR : SH_DR;
      UPD_DR: return tms ? SEL_DR : RTI;
      SEL_IR: return tms ? TLR : CAP_IR;
      CAP_IR: return tms ? EX1_IR : SH_IR;
      SH_IR: return tms ? EX1_IR : SH_IR;
      EX1_IR: return tms ? UPD_IR : PAU_IR;
      PAU_IR: return tms ? EX2_IR : PAU_IR;
      EX2_IR: return tms ? UPD_IR : SH_IR;
      default: return tms ? SEL_DR : RTI;
    endcase
  endfunction

  always @(negedge tck)
    tck_fall_time = $realtime;

  always @(trst_n)
    trst_edge_time = $realtime;

  always @(tap_tdo or tap_tdo_en)
    if (tdo_timing_check && $realtime != tck_fall_time && $realtime != trst_edge_time)
      fail("tap_tdo or tap_tdo_en changed away from a falling edge of tck");

  // TMS and TDI change after the falling edge, TDO is taken at the rising edge.
  // One process runs the tck cycle for every caller.
  bit tap_request = 0;
  bit tap_request_tms;
  bit tap_request_tdi;
  bit tap_result_tdo;

  initial begin
    forever begin
      wait (tap_request);
      @(negedge tck);
      #2.0;
      tap_tms = tap_request_tms;
      tap_tdi = tap_request_tdi;
      @(posedge tck);
      tap_result_tdo = tap_tdo;
      tap_checks++;
      if (tap_tdo_en !== ((tap_state == SH_DR || tap_state == SH_IR) && trst_n))
        fail($sformatf("tap_tdo_en is %b in TAP state %0d", tap_tdo_en, tap_state));
      tap_state = trst_n ? tap_next(tap_state, tap_request_tms) : TLR;
      if (tap_state == UPD_DR)
        ->update_dr_event;
      tap_request = 0;
    end
  end

  task automatic tap_tick(input bit tms, input bit tdi, output bit tdo);
    tap_request_tms = tms;
    tap_request_tdi = tdi;
    tap_request = 1;
    wait (!tap_request);
    tdo = tap_result_tdo;
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (5)
      tap_tick(1, 0, unused);
    if (tap_state != TLR)
      fail("bench: TAP model not in Test-Logic-Reset after five TMS high cycles");
    tap_tick(0, 0, unused);
  endtask

  task automatic tap_to_idle();
    bit unused;
    if (tap_state == TLR)
      tap_tick(0, 0, unused);
    else if (tap_state != RTI)
      tap_reset_by_tms();
  endtask

  task automatic tap_shift_ir(input logic [3:0] value, output logic [3:0] captured);
    bit bit_out;
    wait (!tap_lock);
    tap_lock = 1;
    tap_to_idle();
    tap_tick(1, 0, bit_out);
    tap_tick(1, 0, bit_out);
    tap_tick(0, 0, bit_out);
    tap_tick(0, 0, bit_out);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      tap_tick(i == 3, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_tick(1, 0, bit_out);
    tap_tick(0, 0, bit_out);
    tap_lock = 0;
  endtask

  task automatic tap_shift_dr(input int bits, input logic [63:0] value, output logic [63:0] captured);
    bit bit_out;
    wait (!tap_lock);
    tap_lock = 1;
    tap_to_idle();
    captured = '0;
    tap_tick(1, 0, bit_out);
    tap_tick(0, 0, bit_out);
    tap_tick(0, 0, bit_out);
    /* verilator unroll_disable */
    for (int i = 0; i < bits; i++) begin
      tap_tick(i == bits - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_tick(1, 0, bit_out);
    tap_tick(0, 0, bit_out);
    tap_lock = 0;
  endtask

  task automatic tap_select(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    expect_equal("IR capture", captured, 4'b0001);
  endtask

  task automatic tap_expect_idcode(string what);
    logic [63:0] captured;
    tap_shift_dr(32, 64'($urandom), captured);
    expect_equal($sformatf("IDCODE %s", what), captured[31:0], IDCODE_VALUE);
  endtask

  task automatic trst_pulse(realtime length);
    trst_edge_time = $realtime;
    trst_n = 0;
    tap_state = TLR;
    #(length);
    trst_edge_time = $realtime;
    trst_n = 1;
  endtask

  // MBIST
  localparam logic [31:0] MBIST_PASSED = 32'h0000_0002;

  task automatic mbist_start();
    logic [63:0] captured;
    tap_select(IR_MBIST_START);
    tap_shift_dr(1, 64'h1, captured);
    expect_equal("MBIST_START capture", captured[0], 0);
  endtask

  task automatic mbist_status_by_tap(output logic [15:0] status);
    logic [63:0] captured;
    tap_select(IR_MBIST_STATUS);
    tap_shift_dr(16, 64'($urandom), captured);
    status = captured[15:0];
  endtask

  // poll until busy has been seen and has fallen, or until a refusal shows
  // A start clears the old done and refused bits only once it reaches the clk side,
  // so a result without busy is taken only after the crossing has surely happened.
  task automatic mbist_wait(string what, output logic [31:0] status, input int limit_us = 60);
    bit started;
    realtime deadline;
    realtime settled;
    started = 0;
    deadline = $realtime + limit_us * 1000.0;
    settled = $realtime + 2000.0;
    forever begin
      apb_read(REG_MBIST_STATUS, status);
      if (status[0])
        started = 1;
      if (!status[0] && (started || ($realtime > settled && (status[1] || status[3]))))
        break;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: %s: MBIST did not finish in %0d us, status 0x%0h", what, limit_us, status));
        break;
      end
      repeat (20) @(posedge pclk);
    end
  endtask

  task automatic mbist_wait_busy(string what, output bit busy, input int limit_ns = 3000);
    logic [31:0] status;
    realtime deadline;
    busy = 0;
    deadline = $realtime + limit_ns;
    while ($realtime < deadline) begin
      apb_read(REG_MBIST_STATUS, status);
      if (status[0]) begin
        busy = 1;
        break;
      end
    end
  endtask

  // RESETS

  task automatic core_reset_begin();
    rst_n = 0;
    core_reset_watch = 1;
    core_reset_fall = cycle;
    core_reset_rise = -1;
    core_reset_acted = 0;
  endtask

  task automatic core_reset_end();
    rst_n = 1;
    core_reset_rise = cycle;
  endtask

  task automatic core_reset_pulse(int length);
    core_reset_begin();
    step(length);
    core_reset_end();
  endtask

  task automatic wait_core_reset_acted(string what);
    int waited;
    waited = 0;
    while (!core_reset_acted) begin
      if (waited++ > 40) begin
        fail($sformatf("%s: the engine ports never all went low", what));
        model_core_reset();
        break;
      end
      step();
    end
  endtask

  task automatic presetn_pulse(int pclk_cycles);
    @(posedge pclk);
    #1.0;
    presetn = 0;
    repeat (pclk_cycles) @(posedge pclk);
    #1.0;
    presetn = 1;
  endtask

  // all three resets at their minimum lengths from the state the simulator starts in
  task automatic power_up();
    set_mode_all(MODE_OFF);
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    core_reset_watch = 1;
    core_reset_fall = 0;
    core_reset_rise = -1;
    core_reset_acted = 0;
    fork
      begin
        #(60.0 + $urandom_range(30));
        trst_n = 1;
      end
      begin
        repeat (4 + $urandom_range(2)) @(posedge pclk);
        #1.0;
        presetn = 1;
      end
    join_none
    step(4 + $urandom_range(2));
    core_reset_end();
    wait_core_reset_acted("power-up");
    outputs_judged = 1;
    step(12);
    wait (presetn && trst_n);
    tap_state = TLR;
    tdo_timing_check = 1;
  endtask

  // commands and (0,0) queries presented once the core reset holds the ports, taken in the first cycle they open
  task automatic first_transfers_after_core_reset(string what, int standard);
    int waited;
    longint taken [ENGINES];
    wait_core_reset_acted(what);
    set_mode_all(MODE_MANUAL);
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      put_command(e, 256 * e + 4 * $urandom_range(60), 0, standard, 1024, 3'($urandom));
      /* verilator unroll_disable */
      for (int s = 0; s < STAGES; s++)
        put_query(e, s, 0, 0);
      taken[e] = -1;
    end
    waited = 0;
    forever begin
      bit pending;
      step();
      pending = 0;
      /* verilator unroll_disable */
      for (int e = 0; e < ENGINES; e++) begin
        if (fired_command[e] || fired_query[e][0] || fired_query[e][1] || fired_query[e][2]) begin
          checks++;
          if (!(fired_command[e] && fired_query[e][0] && fired_query[e][1] && fired_query[e][2]))
            fail($sformatf("%s: engine %0d ports opened in different cycles after the core reset", what, e));
          if (taken[e] < 0)
            taken[e] = cycle - 1;
        end
        pending |= taken[e] < 0;
      end
      if (!pending)
        break;
      if (waited++ > 60) begin
        fail($sformatf("%s: engine ports did not open after the core reset", what));
        break;
      end
    end
    settle(what);
    drain(what);

    // the register files work from the first write-back
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      put_writeback(e, 0, 0, random_info());
    settle(what);
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      for (int s = 0; s < STAGES; s++)
        put_query(e, s, 1, 0);
    settle(what);
    drain(what);
    set_mode_all(MODE_OFF);
  endtask

  // DIRECTED HELPERS
  task automatic settle_engine(int e, string what, int limit = 400);
    int waited;
    waited = 0;
    forever begin
      bit pending;
      pending = ctu_valid[e] || wb_valid[e];
      /* verilator unroll_disable */
      for (int s = 0; s < STAGES; s++)
        pending |= req_valid[e][s];
      if (!pending)
        break;
      if (waited++ > limit) begin
        fail($sformatf("watchdog: %s: engine %0d transfers not taken in %0d cycles", what, e, limit));
        ctu_valid[e] = 0;
        wb_valid[e] = 0;
        /* verilator unroll_disable */
        for (int s = 0; s < STAGES; s++)
          req_valid[e][s] = 0;
        break;
      end
      step();
    end
  endtask

  task automatic engine_command(int e, int x0, int size_code, int standard, int width, logic [2:0] usable);
    put_command(e, x0, size_code, standard, width, usable);
    settle_engine(e, "command");
  endtask

  task automatic wait_fill(int e, string what);
    int waited;
    waited = 0;
    while (!fill_done(e)) begin
      if (waited++ > 3000) begin
        fail($sformatf("watchdog: %s: engine %0d fill did not end", what, e));
        break;
      end
      step();
    end
  endtask

  // one write-back per cycle over the bottom row of the current CTU
  task automatic write_bottom_row(int e, output longint last);
    int size;
    size = cfg_size[e];
    /* verilator unroll_disable */
    for (int bx = 0; bx < size; bx++) begin
      if (cfg_x0[e] + bx >= cfg_width[e])
        break;
      put_writeback(e, bx, size - 1, random_info());
      settle_engine(e, "bottom row");
      last = cycle - 1;
    end
  endtask

  // each stage in turn queries the top row of the current CTU
  task automatic query_top_row(int e, int limit = 400);
    int size;
    size = cfg_size[e];
    /* verilator unroll_disable */
    for (int bx = 0; bx < size; bx++) begin
      if (cfg_x0[e] + bx >= cfg_width[e])
        break;
      put_query(e, bx % STAGES, bx, 0);
      if (bx % STAGES == STAGES - 1)
        settle_engine(e, "top row", limit);
    end
    settle_engine(e, "top row", limit);
  endtask

  task automatic note_not_taken(string what, bit taken);
    if (!taken)
      $display("NOTE at %0.3f ns: %s was not taken in its planned cycle", $realtime, what);
  endtask

  task automatic read_counters(output logic [31:0] values [5]);
    apb_read(REG_LB_READS, values[0]);
    apb_read(REG_LB_WRITES, values[1]);
    apb_read(REG_CONFLICT_CYCLES, values[2]);
    apb_read(REG_FORWARD_HITS, values[3]);
    apb_read(REG_CYCLES, values[4]);
  endtask

  // WORKLOAD
  // Each CTU writes back only its bottom row, so every command comes as soon as the fill and the
  // ordering rule let it, and the line buffer's reads set the pace rather than the engine ports.
  localparam int WORKLOAD_ROWS = 20;   // five CTU rows an engine

  task automatic test_workload();
    longint on_cycle;
    longint off_cycle;
    logic [31:0] counters [5];
    real figure;
    int waited;
    longint counted;
    longint query_offered [ENGINES][STAGES];
    longint query_taken [ENGINES][STAGES];
    longint wb_offered [ENGINES];
    longint wb_taken [ENGINES];
    longint wb_missed [ENGINES];
    longint commands;
    longint ready_cycles;
    real stage_rate [STAGES];
    real wb_rate;
    int standard;
    power_up();
    standard = $urandom_range(2);

    // The picture's CTUs write back only their bottom rows, so each engine writes its left entries
    // once beforehand, and the left neighbor of every response can be checked.
    set_mode_all(MODE_MANUAL);
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      put_command(e, 256 * e, 2, standard, COLUMNS, 3'b000);
    settle("workload left entries");
    /* verilator unroll_disable */
    for (int by = 0; by < 15; by++) begin
      /* verilator unroll_disable */
      for (int e = 0; e < ENGINES; e++)
        put_writeback(e, 0, by, random_info());
      settle("workload left entries");
    end
    drain("workload left entries");
    set_mode_all(MODE_OFF);

    // bottom-row write-backs and queries of written entries, offered in every cycle
    knob_query_block = 0;
    knob_top_row = -1;
    knob_bottom_row = -1;
    knob_wb_block = 0;
    knob_bottom_writes = 1;
    knob_written_queries = 1;
    knob_wb_go = 100;
    knob_wb_with_command = 1;
    knob_rsp_ready = 100;
    knob_command_gap = 0;
    set_exact_latency(1);
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      eng_first_command[e] = -1;
      wb_offered[e] = 0;
      wb_taken[e] = 0;
      wb_missed[e] = 0;
      /* verilator unroll_disable */
      for (int s = 0; s < STAGES; s++) begin
        query_offered[e][s] = 0;
        query_taken[e][s] = 0;
      end
    end
    commands = 0;
    ready_cycles = 0;
    counted = 0;
    on_cycle = -1;
    off_cycle = -1;
    fork
      run_picture("workload", COLUMNS, 2, standard, WORKLOAD_ROWS);
      begin
        // count only while all four engines are in their stride
        waited = 0;
        while (eng_first_command[3] < 0 && waited < 20000) begin
          waited++;
          step();
        end
        apb_write(REG_CONTROL, 32'h3);
        on_cycle = cycle;
        $display("FIGURE window_start_ns %0.1f", $realtime);
        step();
        while (eng_state[0] != ES_DONE && eng_state[1] != ES_DONE && eng_state[2] != ES_DONE &&
               eng_state[3] != ES_DONE && waited < 100000) begin
          waited++;
          counted++;

          // offers of this cycle
          /* verilator unroll_disable */
          for (int e = 0; e < ENGINES; e++) begin
            bit owed;
            owed = (eng_state[e] == ES_ACTIVE && wb_next[e] < block_count[e]) ||
                   (eng_state[e] == ES_COMMAND && ctu_ready[e]);
            wb_offered[e] += wb_valid[e];
            wb_missed[e] += owed && !wb_valid[e];
            /* verilator unroll_disable */
            for (int s = 0; s < STAGES; s++) begin
              query_offered[e][s] += req_valid[e][s];
              ready_cycles += rsp_ready[e][s];
            end
          end
          step();

          // transfers taken at its edge
          /* verilator unroll_disable */
          for (int e = 0; e < ENGINES; e++) begin
            commands += fired_command[e];
            wb_taken[e] += fired_wb[e];
            /* verilator unroll_disable */
            for (int s = 0; s < STAGES; s++)
              query_taken[e][s] += fired_query[e][s];
          end
        end
        $display("FIGURE window_end_ns %0.1f", $realtime);
        apb_write(REG_CONTROL, 32'h0);
        off_cycle = cycle;
      end
    join
    repeat (40) @(posedge pclk);
    read_counters(counters);
    $display("workload: %0d reads, %0d writes, %0d conflict cycles, %0d forward hits in %0d cycles (window %0d cycles)",
             counters[0], counters[1], counters[2], counters[3], counters[4], off_cycle - on_cycle);

    // port rates over the window
    if (counted == 0)
      counted = 1;
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      $display("workload: engine %0d takes %0.3f %0.3f %0.3f queries (offered %0.3f %0.3f %0.3f) and %0.3f write-backs (offered %0.3f) per cycle",
               e, real'(query_taken[e][0]) / counted, real'(query_taken[e][1]) / counted,
               real'(query_taken[e][2]) / counted, real'(query_offered[e][0]) / counted,
               real'(query_offered[e][1]) / counted, real'(query_offered[e][2]) / counted,
               real'(wb_taken[e]) / counted, real'(wb_offered[e]) / counted);
    wb_rate = 0.0;
    /* verilator unroll_disable */
    for (int s = 0; s < STAGES; s++) begin
      stage_rate[s] = 0.0;
      /* verilator unroll_disable */
      for (int e = 0; e < ENGINES; e++)
        stage_rate[s] += real'(query_taken[e][s]) / (ENGINES * counted);
    end
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      wb_rate += real'(wb_taken[e]) / (ENGINES * counted);
    $display("workload: %0d cycles counted; queries taken per stage per cycle %0.3f (parse), %0.3f (pred), %0.3f (filt); write-backs taken per engine per cycle %0.3f; response ready share %0.3f",
             counted, stage_rate[0], stage_rate[1], stage_rate[2], wb_rate,
             real'(ready_cycles) / (ENGINES * STAGES * counted));
    $display("workload: %0d commands taken, %0.2f cycles per CTU and engine",
             commands, real'(ENGINES * counted) / (commands == 0 ? 1 : commands));

    // A stage has no query in a CTU's command cycle and the one after it, before two bottom-row blocks
    // are written back, and a write-back waits while the write queue is full. The bars on the rates
    // taken stay well under those of a good run.
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      checks++;
      if (wb_missed[e] > 0)
        fail($sformatf("workload: engine %0d offered no write-back in %0d cycles while its CTU had bottom-row blocks left",
                       e, wb_missed[e]));
      /* verilator unroll_disable */
      for (int s = 0; s < STAGES; s++) begin
        checks++;
        if (query_offered[e][s] < 0.85 * counted)
          fail($sformatf("workload: engine %0d %s offered queries in only %0d of %0d cycles",
                         e, stage_names[s], query_offered[e][s], counted));
      end
    end
    checks++;
    if (stage_rate[0] < 0.65 || stage_rate[1] < 0.65 || stage_rate[2] < 0.65 || wb_rate < 0.65)
      fail("workload: the engine ports take under 0.65 queries a stage or write-backs an engine per cycle");
    checks++;
    if (longint'(counters[4]) < off_cycle - on_cycle - 12 || longint'(counters[4]) > off_cycle - on_cycle + 12)
      fail($sformatf("CYCLES %0d does not match the %0d cycles between enable and disable", counters[4], off_cycle - on_cycle));
    checks++;
    if (counters[0] == 0 || counters[0] > reads_sent || counters[3] > counters[0] || counters[2] > counters[4] ||
        counters[1] == 0 || counters[1] > writes_sent)
      fail("workload counters are not consistent with the traffic");
    figure = counters[4] == 0 ? 0.0 : real'(counters[0]) / real'(counters[4]);
    $display("FIGURE lb_reads_per_cycle %0.3f", figure);
    if (responses_checked < 1000)
      fail($sformatf("only %0d responses checked", responses_checked));
  endtask

  // LATENCY
  task automatic test_latency();
    int worst;
    int standard;
    int cases;
    power_up();
    standard = $urandom_range(3);
    knob_query_block = 20;
    knob_wb_block = 5;
    knob_rsp_ready = 100;
    manual_rsp_ready = 100;
    set_exact_latency(1);
    run_picture("latency row", 128, 2, standard, 1);
    set_mode_all(MODE_MANUAL);
    worst = 0;
    cases = 0;
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      for (int k = 0; k < 6; k++) begin
        int s;
        int x0;
        s = (e + k) % STAGES;
        x0 = 16 * ((e * 3 + k) % 7);
        put_command(e, x0, 2, standard, 128, 3'b111);
        put_query(e, s, 0, 0);
        step();
        checks++;
        if (!fired_command[e] || !fired_query[e][s])
          fail($sformatf("latency: engine %0d command and (0,0) query not taken together", e));
        settle_engine(e, "latency");
        drain("latency");
        $display("latency: engine %0d %s x0 %0d: %0d cycles", e, stage_names[s], x0, last_latency[e][s]);
        if (last_latency[e][s] > worst)
          worst = last_latency[e][s];
        cases++;

        // once the fill has ended every stage answers in three cycles
        /* verilator unroll_disable */
        for (int t = 0; t < STAGES; t++)
          put_query(e, t, 1 + t, $urandom_range(1));
        settle_engine(e, "latency");
        drain("latency");
      end
    checks++;
    if (worst > 7)
      fail($sformatf("read latency %0d cycles, more than 7", worst));
    $display("FIGURE read_latency_cycles %0d", worst);
    case_response_round_robin(standard);
    if (cases < 24 || responses_checked < 90)
      fail("latency: too few cases");
  endtask

  // RESPONSE ROUND ROBIN
  // Column 52 alone leaves bank 3 as the last response of partition 0 and partition 0 as the last read
  // granted at bank 3. Partition 1's read of column 112 then wins bank 3, so column 60 waits a cycle and
  // meets column 61 of bank 0 at the response port. The search takes banks 0, 1 and 2 and comes back to
  // bank 3 after bank 2, ahead of column 64 at bank 0. In the reference model the responses reach lb_rsp
  // in cycles 5 to 7 (columns 61 to 63), 8 (column 60) and 9 (column 64), and a query answers two cycles
  // after the last one it needs, as in the latency table.
  task automatic case_response_round_robin(int standard);
    int wanted [STAGES];
    string what;
    what = "response round robin";
    wanted = '{10, 9, 11};
    set_mode_all(MODE_MANUAL);
    engine_command(0, 52, 0, standard, 53, 3'b110);
    drain(what);
    step(4);

    put_command(0, 60, 0, standard, COLUMNS, 3'b110);
    put_command(1, 112, 0, standard, 113, 3'b110);
    put_query(0, 0, 0, 0);     // columns 60 and 61
    put_query(0, 1, 2, 0);     // columns 62 and 63
    put_query(0, 2, 3, 0);     // columns 63 and 64
    put_query(1, 0, 0, 0);     // column 112 alone
    step();
    checks++;
    if (!(fired_command[0] && fired_command[1] && fired_query[0][0] && fired_query[0][1] && fired_query[0][2] &&
          fired_query[1][0]))
      fail($sformatf("%s: commands and queries not taken in one cycle", what));
    settle(what);
    drain(what, 200);
    /* verilator unroll_disable */
    for (int s = 0; s < STAGES; s++)
      expect_equal($sformatf("%s: engine 0 %s answer cycle", what, stage_names[s]), last_latency[0][s], wanted[s]);
    expect_equal($sformatf("%s: engine 1 parse answer cycle", what), last_latency[1][0], 6);
    set_mode_all(MODE_OFF);
  endtask

  // ORDERING
  // The reader's command is placed at offset cycles from the writer's last bottom-row write-back.
  task automatic case_wavefront_limit(int writer, int reader, int x0, int offset, int standard);
    longint unused;
    int span;
    engine_command(writer, x0, 0, standard, 512, 3'b000);
    wait_fill(writer, "wavefront case");
    span = offset > 0 ? 3 + offset : 3;
    /* verilator unroll_disable */
    for (int slot = 0; slot <= span; slot++) begin
      bit planned_command;
      planned_command = slot == 3 + offset;
      if (slot <= 3)
        put_writeback(writer, slot, 3, random_info());
      if (planned_command)
        put_command(reader, x0, 0, standard, 512, 3'b111);
      step();
      if (slot <= 3)
        note_not_taken($sformatf("engine %0d write-back (%0d,3)", writer, slot), fired_wb[writer]);
      if (planned_command)
        note_not_taken($sformatf("engine %0d command at offset %0d", reader, offset), fired_command[reader]);
    end
    settle_engine(writer, "wavefront case");
    settle_engine(reader, "wavefront case");
    query_top_row(reader);
    drain("wavefront case");
  endtask

  // The partition's own bottom-row write of a column in its fill, and write-backs of entries that a fill still owes.
  task automatic case_own_fill(int e, int x0, int standard);
    put_command(e, x0, 0, standard, 512, 3'b111);
    put_query(e, 0, 0, 0);
    put_query(e, 1, 1, 0);
    put_query(e, 2, 2, 0);
    step();
    note_not_taken("command with three waiting queries", fired_command[e] && fired_query[e][0] && fired_query[e][1] && fired_query[e][2]);
    settle_engine(e, "own fill");
    put_query(e, 0, 1, 0);
    put_query(e, 1, 2, 0);
    put_query(e, 2, 0, 0);
    step();
    put_query(e, 0, 2, 0);
    put_query(e, 1, 0, 0);
    put_query(e, 2, 1, 0);
    step();
    settle_engine(e, "own fill");
    put_writeback(e, 0, 0, random_info());
    step();
    put_writeback(e, 1, 0, random_info());
    put_query(e, 0, 0, 1);
    step();
    put_writeback(e, 2, 0, random_info());
    put_query(e, 1, 1, 1);
    step();
    put_writeback(e, 0, 3, random_info());
    put_query(e, 2, 2, 1);
    step();
    settle_engine(e, "own fill");
    drain("own fill");
  endtask

  // Commands taken while the previous fill's responses are still out: the next CTU to the right,
  // then a jump back, with every top-row query of the earlier CTU still waiting.
  task automatic case_fill_overlap(int e, int x0, int standard);
    int size;
    size = 16;
    put_command(e, x0, 2, standard, 512, 3'b111);
    for (int s = 0; s < STAGES; s++)
      put_query(e, s, size - 1 - s, 0);
    step();
    query_top_row(e);
    put_command(e, x0 + size, 2, standard, 512, 3'b111);
    for (int s = 0; s < STAGES; s++)
      put_query(e, s, s, 0);
    settle_engine(e, "fill overlap");
    query_top_row(e);
    put_command(e, x0 - 2 * size, 2, standard, 512, 3'b110);
    for (int s = 0; s < STAGES; s++)
      put_query(e, s, 2 * s, 0);
    settle_engine(e, "fill overlap");
    query_top_row(e);
    drain("fill overlap");
  endtask

  // Write-back and query of one entry in the same cycle, and one cycle apart, for every stage.
  task automatic case_register_limit(int e, int x0, int standard);
    engine_command(e, x0, 1, standard, 512, 3'b111);
    wait_fill(e, "register limit");
    /* verilator unroll_disable */
    for (int s = 0; s < STAGES; s++)
      put_query(e, s, 0, 0);
    step();
    put_writeback(e, 0, 0, random_info());
    put_query(e, 0, 1, 0);
    put_query(e, 1, 0, 1);
    step();
    put_query(e, 1, 1, 0);
    put_query(e, 2, 0, 1);
    step();
    put_query(e, 2, 1, 0);
    put_query(e, 0, 0, 1);
    step();
    put_writeback(e, 1, 0, random_info());
    put_query(e, 0, 0, 1);
    put_query(e, 1, 2, 0);
    step();
    put_query(e, 1, 0, 1);
    put_query(e, 2, 2, 0);
    step();
    put_query(e, 2, 0, 1);
    put_query(e, 0, 2, 0);
    step();
    put_writeback(e, 2, 0, random_info());
    put_query(e, 0, 3, 0);
    put_query(e, 1, 1, 1);
    step();
    put_query(e, 1, 3, 0);
    put_query(e, 2, 1, 1);
    step();
    settle_engine(e, "register limit");
    drain("register limit");
  endtask

  // Two CTUs of one engine at one place: the second fill sees the first bottom row, then the younger write wins.
  task automatic case_rewrite(int e, int x0, int standard);
    longint last;
    repeat (2) begin
      engine_command(e, x0, 0, standard, 512, 3'b111);
      query_top_row(e);
      wait_fill(e, "rewrite");
      write_bottom_row(e, last);
    end
  endtask

  // Bottom-row writes of all four partitions held in the bank buffers by MBIST. Partition 0 then
  // writes column 264 again behind a fill that MBIST also holds, so both of its writes of that
  // column sit in bank 0 together when partition 1 reads it.
  task automatic case_held_by_mbist(int standard);
    logic [31:0] status;
    logic [31:0] counters [5];
    longint reads_before;
    longint writes_before;
    bit busy;
    bit stalled;
    int waited;
    for (int e = 0; e < ENGINES; e++)
      engine_command(e, 256 + 64 * e, 2, standard, 1024, 3'b000);
    for (int e = 0; e < ENGINES; e++)
      wait_fill(e, "held by MBIST");
    drain("held by MBIST");
    apb_write(REG_CONTROL, 32'h3);
    reads_before = reads_sent;
    writes_before = writes_sent;
    mbist_start();
    mbist_wait_busy("held by MBIST", busy);
    checks++;
    if (!busy) begin
      fail("MBIST did not start with the line buffer idle");
      return;
    end
    model_zero_line_buffer();
    step();    // inputs change only in the drive window, which an APB read does not end in

    // four bottom rows, four writes a bank each, so every write reaches its bank at once
    fork
      begin
        longint last;
        write_bottom_row(0, last);
      end
      begin
        longint last;
        write_bottom_row(1, last);
      end
      begin
        longint last;
        write_bottom_row(2, last);
      end
      begin
        longint last;
        write_bottom_row(3, last);
      end
    join

    // reads of those columns one cycle after the last write, from other partitions
    put_command(2, 256, 2, standard, 1024, 3'b111);
    put_command(3, 320, 2, standard, 1024, 3'b111);
    put_command(0, 264, 1, standard, 1024, 3'b111);
    put_query(0, 0, 0, 0);
    step();
    settle("held by MBIST");

    // the second bottom row waits for a fill that cannot end, so the six-entry write queue fills
    stalled = 0;
    for (int bx = 0; bx < 8; bx++) begin
      put_writeback(0, bx, 7, random_info());
      for (int t = 0; t < 6 && wb_valid[0]; t++) begin
        step();
        if (wb_valid[0] && !fired_wb[0])
          stalled = 1;
      end
      if (wb_valid[0])
        break;
    end
    checks++;
    if (!stalled)
      fail("held by MBIST: the write-back port never stalled with the fill held");

    // columns 265 to 271 may or may not have left partition 0 when partition 1 reads them
    for (int c = 265; c < 272; c++)
      model_line_unsettled(c);
    fork
      query_top_row(2, 6000);
      query_top_row(3, 6000);
      begin
        waited = 0;
        while (expected_count[0][0] > 0 && waited < 6000) begin
          waited++;
          step();
        end
        put_command(1, 264, 0, standard, 1024, 3'b111);
        for (int s = 0; s < STAGES; s++)
          put_query(1, s, s, 0);
        settle_engine(1, "held by MBIST");
      end
      mbist_wait("held by MBIST", status);
    join
    expect_equal("MBIST status after the held traffic", status & 32'hffff, MBIST_PASSED);
    settle("held by MBIST", 4000);
    drain("held by MBIST");
    step(WAVEFRONT_MARGIN);
    apb_write(REG_CONTROL, 32'h0);
    repeat (30) @(posedge pclk);
    read_counters(counters);
    expect_equal("LB_READS of the held traffic", counters[0], reads_sent - reads_before);
    expect_equal("LB_WRITES of the held traffic", counters[1], writes_sent - writes_before);
    checks++;
    if (counters[3] == 0)
      fail("FORWARD_HITS stayed zero although reads met buffered writes of their columns");
    $display("held by MBIST: %0d reads, %0d writes, %0d conflict cycles, %0d forward hits",
             counters[0], counters[1], counters[2], counters[3]);
  endtask

  // Without contention the command port reopens right after the last read of a fill that started
  // at once, and later after one that waited.
  function automatic void expect_fill_start(int e, int g, longint command_cycle, int reads, bit at_once, string what);
    longint prompt;
    prompt = command_cycle + reads + 1;
    checks++;
    if (fill_issued[e][g] == NEVER)
      fail($sformatf("%s: engine %0d command port never reopened", what, e));
    else if (at_once && fill_issued[e][g] != prompt)
      fail($sformatf("%s: engine %0d fill of %0d reads from the command in cycle %0d should reopen the command port in cycle %0d, seen in cycle %0d",
                     what, e, reads, command_cycle, prompt, fill_issued[e][g]));
    else if (!at_once && fill_issued[e][g] <= prompt)
      fail($sformatf("%s: engine %0d fill from the command in cycle %0d reopened the command port in cycle %0d without waiting for the previous responses",
                     what, e, command_cycle, fill_issued[e][g]));
  endfunction

  // A new CTU row at the same columns, as a picture one CTU wide gives. The row above rewrites
  // every column one cycle behind the reader's previous fill, so that fill's responses carry the
  // records from before, and the reader's next command follows the last write-back at once. Its
  // fill must wait for those responses and then read the new records. Contention from the other
  // two engines at the same banks makes the previous responses later.
  task automatic case_fill_wait(int reader, int writer, int x0, int standard, int lag, bit contention);
    int width;
    int others [2];
    int count;
    int previous_generation;
    longint previous_command;
    string what;
    what = $sformatf("fill wait at %0d", x0);
    width = x0 + 16;
    count = 0;
    for (int e = 0; e < ENGINES; e++)
      if (e != reader && e != writer)
        others[count++] = e;
    engine_command(writer, x0, 2, standard, width, 3'b000);
    wait_fill(writer, what);

    // previous CTU, with queries of its last columns
    put_command(reader, x0, 2, standard, width, 3'b111);
    for (int s = 0; s < STAGES; s++)
      put_query(reader, s, 13 + s, 0);
    if (contention)
      for (int k = 0; k < 2; k++)
        put_command(others[k], x0 + 64 * (k + 1), 2, standard, COLUMNS, 3'b111);
    step();
    note_not_taken($sformatf("%s: command with three queries", what),
                   fired_command[reader] && fired_query[reader][0] && fired_query[reader][1] && fired_query[reader][2]);
    settle_engine(reader, what);
    previous_command = cfg_cycle[reader];
    previous_generation = cfg_generation[reader] % 2;

    // row above
    step(lag);
    for (int bx = 0; bx < 16; bx++) begin
      put_writeback(writer, bx, 15, random_info());
      step();
      note_not_taken($sformatf("%s: engine %0d write-back (%0d,15)", what, writer, bx), fired_wb[writer]);
      settle_engine(writer, what);
    end

    // next CTU row
    put_command(reader, x0, 2, standard, width, 3'b111);
    settle_engine(reader, what);
    if (!contention)
      expect_fill_start(reader, previous_generation, previous_command, 16, 1, what);
    query_top_row(reader);
    settle(what);
    drain(what);
    if (!contention)
      expect_fill_start(reader, cfg_generation[reader] % 2, cfg_cycle[reader], fill_reads[reader], 0, what);
  endtask

  // The same with a next CTU that continues to the right: its fill starts at once, and the
  // response of the column that both CTUs read serves either.
  task automatic case_fill_continue(int reader, int writer, int x0, int standard);
    int width;
    int previous_generation;
    longint previous_command;
    longint unused;
    string what;
    what = $sformatf("fill to the right at %0d", x0);
    width = x0 + 32;

    // row above, up to the previous CTU's above-right column
    engine_command(writer, x0, 2, standard, width, 3'b000);
    wait_fill(writer, what);
    write_bottom_row(writer, unused);
    engine_command(writer, x0 + 16, 2, standard, width, 3'b000);
    wait_fill(writer, what);
    put_writeback(writer, 0, 15, random_info());
    settle_engine(writer, what);
    step(2);

    put_command(reader, x0, 2, standard, width, 3'b111);
    for (int s = 0; s < STAGES; s++)
      put_query(reader, s, 13 + s, 0);
    step();
    note_not_taken($sformatf("%s: command with three queries", what),
                   fired_command[reader] && fired_query[reader][0] && fired_query[reader][1] && fired_query[reader][2]);
    settle_engine(reader, what);
    previous_command = cfg_cycle[reader];
    previous_generation = cfg_generation[reader] % 2;

    // rest of the row above under the next CTU
    for (int bx = 1; bx < 16; bx++) begin
      put_writeback(writer, bx, 15, random_info());
      step();
      note_not_taken($sformatf("%s: engine %0d write-back (%0d,15)", what, writer, bx), fired_wb[writer]);
      settle_engine(writer, what);
    end

    put_command(reader, x0 + 16, 2, standard, width, 3'b111);
    settle_engine(reader, what);
    expect_fill_start(reader, previous_generation, previous_command, 17, 1, what);
    query_top_row(reader);
    settle(what);
    drain(what);
    expect_fill_start(reader, cfg_generation[reader] % 2, cfg_cycle[reader], fill_reads[reader], 1, what);
  endtask

  // A bottom-row write taken with a command whose fill waits for the previous fill's responses. The
  // previous CTU's last read is a column of the new bottom row, and its response comes back while the
  // write is queued, so the write must hold until the new fill's response of that column. Six rounds
  // put the write in each entry of the queue.
  task automatic case_write_while_draining(int e, int x0, int standard);
    longint unused;
    string what;
    what = $sformatf("write while draining at %0d", x0);
    engine_command(e, x0, 2, standard, COLUMNS, 3'b111);
    wait_fill(e, what);
    write_bottom_row(e, unused);
    drain(what);

    /* verilator unroll_disable */
    for (int round = 0; round < 6; round++) begin
      int column;
      int s;
      int waited;
      column = 4 + 4 * (round % 3);
      s = round % STAGES;

      // previous CTU of four blocks, whose last read is column x0 + column
      engine_command(e, x0 + column - 4, 0, standard, COLUMNS, 3'b111);

      // next CTU with the query and the write-back of that column, all three taken together
      put_command(e, x0, 2, standard, COLUMNS, 3'b111);
      waited = 0;
      while (!ctu_ready[e] && waited < 40) begin
        waited++;
        step();
      end
      put_query(e, s, column, 0);
      put_writeback(e, column, 15, random_info());
      step();
      checks++;
      if (!(fired_command[e] && fired_query[e][s] && fired_wb[e]))
        fail($sformatf("%s: command, query and write-back not taken in one cycle", what));
      settle_engine(e, what);
      drain(what);
    end
  endtask

  // Queries of the previous CTU loaded in the cycle before a command that does not continue it, waiting
  // for responses that arrive once the new fill has started to drain. They must take those responses.
  // Three rounds load each slot of every stage.
  task automatic case_query_before_drain(int e, int x0, int standard);
    string what;
    what = $sformatf("query before drain at %0d", x0);
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      longint command_cycle;
      bit ready;
      put_command(e, x0, 2, standard, COLUMNS, 3'b111);
      settle_engine(e, what);
      command_cycle = cfg_cycle[e];

      // the fill reopens the command port 18 cycles after the command, as its 17 reads start at once
      while (cycle < command_cycle + 17)
        step();
      for (int s = 0; s < STAGES; s++)
        put_query(e, s, 14, 0);
      step();
      checks++;
      if (!(fired_query[e][0] && fired_query[e][1] && fired_query[e][2]))
        fail($sformatf("%s: queries not taken in cycle %0d", what, command_cycle + 17));
      ready = ctu_ready[e];
      put_command(e, x0 + 64, 2, standard, COLUMNS, 3'b111);
      step();
      checks++;
      if (!ready || !fired_command[e])
        fail($sformatf("%s: next command not taken in cycle %0d", what, command_cycle + 18));
      settle_engine(e, what);
      drain(what);
    end
  endtask

  task automatic test_ordering();
    int standard;
    longint unused;
    power_up();
    standard = $urandom_range(2);
    manual_rsp_ready = 100;
    set_exact_latency(1);
    knob_query_block = 5;
    knob_wb_block = 2;
    knob_rsp_ready = 100;
    run_picture("ordering rows", 512, 2, standard, 1);
    set_mode_all(MODE_MANUAL);

    // command before, with and after another engine's last bottom-row write
    /* verilator unroll_disable */
    for (int offset = -3; offset <= 2; offset++)
      for (int pair = 0; pair < ENGINES; pair++)
        case_wavefront_limit(pair, (pair + 1) % ENGINES, 4 * (6 * (offset + 3) + pair) + 16 * pair, offset, standard);

    // the same engine reading back its own bottom row one and two cycles later
    /* verilator unroll_disable */
    for (int offset = 1; offset <= 2; offset++)
      case_wavefront_limit(offset, offset, 200 + 8 * offset, offset, standard);

    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      case_own_fill(e, 232 + 8 * e, standard);
    step(WAVEFRONT_MARGIN);
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      engine_command((e + 1) % ENGINES, 232 + 8 * e, 0, standard, 512, 3'b111);
      query_top_row((e + 1) % ENGINES);
    end
    drain("own fill readback");

    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      case_register_limit(e, 272 + 8 * e, standard);
    for (int e = 0; e < ENGINES; e++)
      case_fill_overlap(e, 64 + 96 * e, standard);

    // four engines rewriting columns of the same banks at once
    fork
      case_rewrite(0, 304, standard);
      case_rewrite(1, 368, standard);
      case_rewrite(2, 432, standard);
      case_rewrite(3, 496, standard);
    join
    step(WAVEFRONT_MARGIN);
    fork
      begin
        engine_command(1, 304, 0, standard, 512, 3'b111);
        query_top_row(1);
      end
      begin
        engine_command(2, 368, 0, standard, 512, 3'b111);
        query_top_row(2);
      end
      begin
        engine_command(3, 432, 0, standard, 512, 3'b111);
        query_top_row(3);
      end
      begin
        engine_command(0, 496, 0, standard, 512, 3'b111);
        query_top_row(0);
      end
    join
    drain("rewrite readback");

    // two partitions writing one column together: either record, then the same one for every reader
    engine_command(0, 160, 0, standard, 512, 3'b000);
    engine_command(1, 160, 0, standard, 512, 3'b000);
    wait_fill(0, "unordered writes");
    wait_fill(1, "unordered writes");
    fork
      write_bottom_row(0, unused);
      begin
        longint other;
        write_bottom_row(1, other);
      end
    join
    step(WAVEFRONT_MARGIN);
    engine_command(2, 160, 0, standard, 512, 3'b111);
    query_top_row(2);
    drain("unordered writes");
    engine_command(3, 160, 0, standard, 512, 3'b111);
    query_top_row(3);
    drain("unordered writes");

    // four fills meeting at every bank in the same cycles
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      put_command(e, 64 * e, 2, standard, 512, 3'b111);
    step();
    settle("lockstep fills");
    fork
      query_top_row(0);
      query_top_row(1);
      query_top_row(2);
      query_top_row(3);
    join
    drain("lockstep fills");

    // fills that wait for the previous CTU's responses, and fills that continue to the right
    case_fill_wait(1, 0, 576, standard, 0, 0);
    case_fill_wait(3, 2, 640, standard, 0, 0);
    case_fill_wait(2, 3, 960, standard, 0, 0);
    case_fill_wait(0, 1, 992, standard, 0, 0);
    case_fill_wait(2, 1, 704, standard, 0, 1);
    case_fill_wait(0, 3, 768, standard, 2, 1);
    case_fill_continue(3, 2, 832, standard);
    case_fill_continue(1, 0, 896, standard);
    case_fill_continue(2, 3, 512, standard);
    case_fill_continue(0, 1, 544, standard);
    step(WAVEFRONT_MARGIN);

    // writes and queries of the previous CTU while a new fill drains
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      case_write_while_draining(e, 128 + 16 * e, standard);
      case_query_before_drain(e, 640 + 16 * e, standard);
    end
    step(WAVEFRONT_MARGIN);

    case_held_by_mbist(standard);
    set_mode_all(MODE_OFF);
    step(WAVEFRONT_MARGIN);

    // random traffic with stalls on every response port
    set_exact_latency(0);
    knob_query_block = 30;
    knob_wb_block = 30;
    knob_rsp_ready = 60;
    knob_follow = 50;
    knob_query_go = 80;
    knob_wb_go = 80;
    run_picture("ordering random", 96, $urandom_range(2), standard, 6);
    $display("ordering: %0d fills could take either record, %0d took the old and %0d the new",
             ambiguous_fills, old_seen, new_seen);
    if (responses_checked < 1500)
      fail($sformatf("ordering: only %0d responses checked", responses_checked));
  endtask

  // EDGES
  // Blocks beyond the picture edge below the top row read their above entry from the register file.
  // Such a column is never read by the fill, so the query must answer without waiting, for every
  // distance from x0 to the edge.
  task automatic case_beyond_edge(int standard);
    set_mode_all(MODE_MANUAL);
    set_exact_latency(1);
    /* verilator unroll_disable */
    for (int room = 1; room < 16; room++) begin
      /* verilator unroll_disable */
      for (int e = 0; e < ENGINES; e++)
        put_command(e, 256 * e + 64 * (room % 4), 2, standard, 256 * e + 64 * (room % 4) + room, 3'b111);
      settle("beyond the edge");
      /* verilator unroll_disable */
      for (int bx = room; bx < 16; bx++) begin
        /* verilator unroll_disable */
        for (int e = 0; e < ENGINES; e++)
          put_query(e, bx % STAGES, bx, 1 + bx % 15);
        if (bx % STAGES == STAGES - 1 || bx == 15)
          settle("beyond the edge");
      end
      drain("beyond the edge");
    end
    set_exact_latency(0);
    set_mode_all(MODE_OFF);
  endtask

  // H.264 REFERENCE INDICES
  // Field pictures take reference indices up to 31 in both lists, so every value from 16 to 31 goes through
  // the left and above register files and, as a bottom row, through the line buffer to another partition.
  function automatic info_t reference_info(int ref0, int ref1);
    info_t info;
    info = random_info();
    info[0] = 1'b0;
    info[24:23] = 2'b11;
    info[29:25] = 5'(ref0);
    info[34:30] = 5'(ref1);
    return info;
  endfunction

  task automatic expect_reference_indices(string what, info_t seen, int ref0, int ref1);
    expect_equal($sformatf("%s: ref0", what), seen[29:25], ref0);
    expect_equal($sformatf("%s: ref1", what), seen[34:30], ref1);
  endtask

  task automatic case_h264_reference_indices();
    string what;
    what = "H.264 reference indices";
    set_mode_all(MODE_MANUAL);

    // left and above inside the CTU, starting with ref0 17 on the left
    engine_command(0, 64, 2, 0, COLUMNS, 3'b111);
    wait_fill(0, what);
    /* verilator unroll_disable */
    for (int bx = 0; bx < 16; bx++) begin
      int ref0;
      int ref1;
      ref0 = 16 + (bx + 1) % 16;
      ref1 = 31 - bx;
      put_writeback(0, bx, 0, reference_info(ref0, ref1));
      settle_engine(0, what);
      if (bx < 15)
        put_query(0, bx % STAGES, bx + 1, 0);
      put_query(0, (bx + 1) % STAGES, bx, 1);
      settle_engine(0, what);
      drain(what);
      if (bx < 15)
        expect_reference_indices($sformatf("%s: left neighbor of (%0d,0)", what, bx + 1),
                                 last_response[0][bx % STAGES][0], ref0, ref1);
      expect_reference_indices($sformatf("%s: above neighbor of (%0d,1)", what, bx),
                               last_response[0][(bx + 1) % STAGES][1], ref0, ref1);
    end

    // bottom row of engine 1 read by engine 2 in the next CTU row
    engine_command(1, 128, 2, 0, COLUMNS, 3'b000);
    wait_fill(1, what);
    /* verilator unroll_disable */
    for (int bx = 0; bx < 16; bx++) begin
      put_writeback(1, bx, 15, reference_info(16 + bx, 31 - bx));
      settle_engine(1, what);
    end
    step(WAVEFRONT_MARGIN);
    engine_command(2, 128, 2, 0, COLUMNS, 3'b110);
    /* verilator unroll_disable */
    for (int bx = 0; bx < 16; bx++) begin
      put_query(2, bx % STAGES, bx, 0);
      settle_engine(2, what);
      drain(what);
      expect_reference_indices($sformatf("%s: above neighbor of (%0d,0) from the line buffer", what, bx),
                               last_response[2][bx % STAGES][1], 16 + bx, 31 - bx);
      if (bx < 15)
        expect_reference_indices($sformatf("%s: above-right neighbor of (%0d,0) from the line buffer", what, bx),
                                 last_response[2][bx % STAGES][2], 17 + bx, 30 - bx);
    end
    set_mode_all(MODE_OFF);
  endtask

  task automatic test_edges();
    int standard;
    power_up();
    case_h264_reference_indices();
    set_exact_latency(0);
    knob_rsp_ready = 75;
    knob_mod_coords = 20;
    knob_usable_flip = 10;
    knob_follow = 50;
    knob_query_go = 85;
    knob_wb_go = 85;
    knob_outside = 60;
    case_beyond_edge($urandom_range(3));
    /* verilator unroll_disable */
    for (int code = 0; code < 4; code++)
      for (int size_code = 0; size_code < 4; size_code++) begin
        int size;
        int width;
        size = size_blocks(size_code);
        width = size * (2 + $urandom_range(1)) + ((code + size_code) % 3 == 0 ? 0 : 1 + $urandom_range(size - 2));
        knob_query_block = size == 16 ? 20 : 70;
        knob_top_row = size == 16 ? 60 : -1;
        knob_wb_block = size == 16 ? 20 : 60;
        run_picture($sformatf("edges standard %0d size %0d width %0d", code, size_code, width), width, size_code, code, 5,
                    1 + $urandom_range(1), $urandom_range(1), $urandom_range(1));
      end

    // a 1,920-pixel HEVC picture whose second slice starts at CTU 40
    knob_query_block = 3;
    knob_top_row = 50;
    knob_wb_block = 2;
    knob_usable_flip = 0;
    picture_setup(480, 2, 1, 3, 0, 0, 0);
    slice_start.push_back(40);
    wait_engines("slice from CTU 40", 40000);

    // full width, and pictures narrower than one CTU
    knob_query_block = 3;
    knob_top_row = 40;
    run_picture("full width", 1024, 2, $urandom_range(2), 2);
    knob_query_block = 60;
    knob_top_row = -1;
    knob_wb_block = 50;
    knob_usable_flip = 30;
    /* verilator unroll_disable */
    for (int size_code = 0; size_code < 3; size_code++) begin
      standard = $urandom_range(2);
      run_picture("one column", 1, size_code, standard, 5);
      run_picture("narrow", size_blocks(size_code) - 1, size_code, standard, 5);
      run_picture("one CTU and a column", size_blocks(size_code) + 1, size_code, standard, 5);
    end
    if (responses_checked < 3000)
      fail($sformatf("edges: only %0d responses checked", responses_checked));
  endtask

  // THREE QUERIES
  task automatic test_three_queries();
    int standard;
    int worst;
    power_up();
    standard = $urandom_range(3);
    manual_rsp_ready = 100;
    knob_rsp_ready = 100;
    set_exact_latency(1);
    knob_query_block = 10;
    knob_wb_block = 5;
    run_picture("rows", 256, 2, standard, 1);
    set_mode_all(MODE_MANUAL);
    worst = 0;
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      for (int k = 0; k < 3; k++) begin
        int x0;
        x0 = 16 * (4 * e + k);
        put_command(e, x0, 2, standard, 256, 3'b111);
        case (k)
          0: for (int s = 0; s < STAGES; s++) put_query(e, s, 0, 0);
          1: for (int s = 0; s < STAGES; s++) put_query(e, s, s, 0);
          default: for (int s = 0; s < STAGES; s++) put_query(e, s, 15 - s, 0);
        endcase
        step();
        checks++;
        if (!(fired_command[e] && fired_query[e][0] && fired_query[e][1] && fired_query[e][2]))
          fail($sformatf("three queries: engine %0d command and queries not taken in one cycle", e));
        settle_engine(e, "three queries");
        drain("three queries");
        if (k == 0)
          for (int s = 0; s < STAGES; s++) begin
            $display("three queries: engine %0d %s (0,0) answered after %0d cycles", e, stage_names[s], last_latency[e][s]);
            if (last_latency[e][s] > worst)
              worst = last_latency[e][s];
          end
      end
    checks++;
    if (worst > 7)
      fail($sformatf("three simultaneous (0,0) queries took %0d cycles, more than 7", worst));

    // each stage at the limit of the ordering rule
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      case_register_limit(e, 64 + 8 * e, standard);
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      case_own_fill(e, 128 + 8 * e, standard);
    knob_follow = 100;
    knob_query_go = 100;
    knob_wb_go = 100;
    knob_query_block = 60;
    knob_wb_block = 70;
    /* verilator unroll_disable */
    for (int size_code = 0; size_code < 3; size_code++)
      run_picture("limit", 48 + 4 * size_code, size_code, standard, 4);
    if (responses_checked < 800)
      fail($sformatf("three queries: only %0d responses checked", responses_checked));
  endtask

  // BACKGROUND PORT TRAFFIC
  bit background_apb_on = 0;
  bit background_tap_on = 0;
  bit tap_disturbed = 0;
  bit background_apb_running = 0;
  bit background_tap_running = 0;

  task automatic apb_background();
    logic [31:0] data;
    background_apb_running = 1;
    while (background_apb_on) begin
      apb_read(REG_ID, data);
      expect_equal("ID in background", data, ID_VALUE);
      apb_read(REG_CYCLES, data);
      repeat ($urandom_range(3)) @(posedge pclk);
    end
    background_apb_running = 0;
  endtask

  task automatic tap_background();
    logic [63:0] captured;
    background_tap_running = 1;
    while (background_tap_on) begin
      tap_disturbed = 0;
      tap_reset_by_tms();
      tap_shift_dr(32, 64'($urandom), captured);
      if (!tap_disturbed)
        expect_equal("IDCODE in background", captured[31:0], IDCODE_VALUE);
    end
    background_tap_running = 0;
  endtask

  task automatic background_start();
    background_apb_on = 1;
    background_tap_on = 1;
    fork
      apb_background();
      tap_background();
    join_none
  endtask

  task automatic background_stop();
    background_apb_on = 0;
    background_tap_on = 0;
    wait (!background_apb_running && !background_tap_running);
  endtask

  // RESETS

  // counter copies follow the clk domain again: two reads some time apart step forward by about that time
  task automatic expect_counters_running(string what);
    logic [31:0] first;
    logic [31:0] second;
    realtime first_time;
    realtime span;
    real low;
    real high;
    wait (rst_n && presetn);
    repeat (20) @(posedge pclk);
    apb_read(REG_CYCLES, first);
    first_time = $realtime;
    repeat (40) @(posedge pclk);
    apb_read(REG_CYCLES, second);
    span = $realtime - first_time;
    low = (span - 12 * 20.0) / clk_period - 4;
    high = (span + 12 * 20.0) / clk_period + 4;
    checks++;
    if (real'(second - first) < low || real'(second - first) > high)
      fail($sformatf("%s: CYCLES moved by %0d in %0.1f ns", what, second - first, span));
  endtask

  task automatic expect_mbist_idle_after_kill(string what);
    logic [31:0] status;
    repeat (30) @(posedge pclk);
    apb_read(REG_MBIST_STATUS, status);
    expect_equal($sformatf("%s: MBIST_STATUS after a core reset", what), status & 32'hffff, 0);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] during [2];
    longint release_cycle;
    int standard;
    bit busy;
    standard = $urandom_range(2);

    // all three at their minimum lengths from the start state, each port used as soon as it opens
    set_mode_all(MODE_OFF);
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    core_reset_watch = 1;
    core_reset_fall = 0;
    core_reset_rise = -1;
    core_reset_acted = 0;
    fork
      begin
        step(4);
        core_reset_end();
      end
      begin
        wait_core_reset_acted("power-up");
        outputs_judged = 1;
        first_transfers_after_core_reset("power-up", standard);
      end
      begin
        repeat (4) @(posedge pclk);
        #1.0;
        presetn = 1;
        apb_expect(REG_ID, ID_VALUE);
      end
      begin
        #60.0;
        trst_n = 1;
        tap_state = TLR;
        tdo_timing_check = 1;
        tap_expect_idcode("after trst_n at power-up");
      end
    join
    knob_query_block = 20;
    knob_wb_block = 10;
    knob_rsp_ready = 80;
    run_picture("after power-up", 96, 1, standard, 4);
    apb_write(REG_CONTROL, 32'h1);

    // core reset alone in mid-traffic, with the APB and TAP busy
    background_start();
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      picture_setup(256, $urandom_range(2), standard, 8, 0, 0, 0);
      step(150 + $urandom_range(300));
      set_mode_all(MODE_OFF);
      core_reset_begin();
      fork
        begin
          step(round == 0 ? 4 : 4 + $urandom_range(10));
          core_reset_end();
        end
        first_transfers_after_core_reset($sformatf("core reset %0d", round), standard);
      join
      run_picture("after core reset", 64, 0, standard, 4);
    end
    background_stop();

    // counter copies hold during a core reset and restart from zero after it
    apb_write(REG_CONTROL, 32'h1);
    step(100);
    core_reset_begin();
    step(24);
    apb_read(REG_CYCLES, during[0]);
    apb_read(REG_CYCLES, during[1]);
    expect_equal("CYCLES read twice during the core reset", during[1], during[0]);
    core_reset_end();
    release_cycle = cycle;
    wait_core_reset_acted("long core reset");
    repeat (30) @(posedge pclk);
    apb_read(REG_CYCLES, data);
    checks++;
    if (data == 0 || longint'(data) > cycle - release_cycle + 4)
      fail($sformatf("CYCLES is %0d %0d cycles after the core reset ended", data, cycle - release_cycle));

    // APB reset alone in mid-traffic, during an access and right before one
    picture_setup(256, 1, standard, 8, 0, 0, 0);
    background_start();
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      repeat (10 + $urandom_range(20)) @(posedge pclk);
      presetn_pulse(4 + $urandom_range(2));
    end
    background_stop();
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      presetn_pulse(4);
      if (round == 0)
        apb_expect(REG_ID, ID_VALUE);
      else
        apb_expect(REG_CONTROL, 0, 32'h3);
    end
    wait_engines("APB resets in mid-traffic", 30000);

    // TAP reset alone in mid-traffic, in the middle of a shift and right before an access
    picture_setup(256, 2, standard, 8, 0, 0, 0);
    background_start();
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      #(200.0 + $urandom_range(900));
      tap_disturbed = 1;
      trst_pulse(60.0);
    end
    background_stop();
    trst_pulse(60.0);
    tap_expect_idcode("right after trst_n");
    wait_engines("TAP resets in mid-traffic", 30000);

    // all three together at their minimum lengths, in mid-traffic, from random phases
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      picture_setup(256, $urandom_range(2), standard, 8, 0, 0, 0);
      step(200 + $urandom_range(200));
      set_mode_all(MODE_OFF);
      step($urandom_range(3));
      core_reset_begin();
      fork
        begin
          step(4);
          core_reset_end();
        end
        first_transfers_after_core_reset("all resets", standard);
        begin
          #($urandom_range(30));
          presetn_pulse(4);
          apb_expect(REG_ID, ID_VALUE);
        end
        begin
          #($urandom_range(40));
          trst_pulse(60.0);
          tap_expect_idcode("after all resets");
        end
      join
      run_picture("after all resets", 64, 1, standard, 4);
    end

    // core reset in each cycle of a counter read
    apb_write(REG_CONTROL, 32'h1);
    /* verilator unroll_disable */
    for (int k = 0; k < 25; k++) begin
      fork
        apb_read(REG_CYCLES, data);
        begin
          @(posedge pclk);
          step(k);
          core_reset_pulse(4);
        end
      join
      wait_core_reset_acted("core reset in a counter read");
      expect_counters_running($sformatf("core reset %0d cycles into a counter read", k));
    end

    // APB reset in each pclk cycle of a counter read
    /* verilator unroll_disable */
    for (int k = 0; k < 13; k++) begin
      fork
        apb_read(REG_CYCLES, data);
        begin
          repeat (k) @(posedge pclk);
          presetn_pulse(4);
        end
      join
      apb_write(REG_CONTROL, 32'h1);
      expect_counters_running($sformatf("APB reset %0d pclk cycles into a counter read", k));
    end

    // core reset in each cycle of the MBIST start crossing
    /* verilator unroll_disable */
    for (int k = 0; k < 21; k++) begin
      logic [31:0] status;
      fork
        mbist_start();
        begin
          @(update_dr_event);
          #25.0;
          step(k);
          core_reset_pulse(4);
        end
      join
      wait_core_reset_acted("core reset in an MBIST start");
      repeat (100) @(posedge pclk);
      apb_read(REG_MBIST_STATUS, status);
      checks++;
      if (status[0]) begin
        core_reset_pulse(4);
        wait_core_reset_acted("MBIST stop");
        expect_mbist_idle_after_kill("held start");
      end else if ((status & 32'hfff6) != 0) begin
        fail($sformatf("core reset %0d cycles into an MBIST start: MBIST_STATUS 0x%0h", k, status));
      end
      mbist_start();
      mbist_wait_busy("MBIST start after a core reset", busy);
      checks++;
      if (!busy)
        fail($sformatf("MBIST start lost after a core reset %0d cycles into the previous one", k));
      core_reset_pulse(4);
      wait_core_reset_acted("MBIST stop");
      expect_mbist_idle_after_kill("recovery start");
    end

    // TAP reset in each half tck cycle of the MBIST start crossing
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      logic [31:0] status;
      fork
        mbist_start();
        begin
          @(update_dr_event);
          #(25.0 * (k + 1));
          trst_pulse(60.0);
        end
      join
      repeat (100) @(posedge pclk);
      apb_read(REG_MBIST_STATUS, status);
      if (status[0]) begin
        core_reset_pulse(4);
        wait_core_reset_acted("MBIST stop");
      end
      expect_mbist_idle_after_kill("TAP reset in a start");
      mbist_start();
      mbist_wait_busy("MBIST start after a TAP reset", busy);
      checks++;
      if (!busy)
        fail($sformatf("MBIST start lost after a TAP reset %0d half cycles into the previous one", k));
      core_reset_pulse(4);
      wait_core_reset_acted("MBIST stop");
      expect_mbist_idle_after_kill("recovery start");
    end

    // a full test and traffic at the end
    begin
      logic [31:0] status;
      mbist_start();
      mbist_wait("final MBIST", status);
      expect_equal("final MBIST_STATUS", status & 32'hffff, MBIST_PASSED);
      model_zero_line_buffer();
    end
    run_picture("after the resets", 96, 2, standard, 4);
    if (responses_checked < 300 || apb_checks < 100 || tap_checks < 500)
      fail($sformatf("resets: too few checks (%0d responses, %0d APB, %0d TAP)", responses_checked, apb_checks, tap_checks));
  endtask

  // APB
  // The read data register loads only in a setup phase, so it must still read zero after the reset.
  task automatic apb_reset_clears(string what);
    presetn_pulse(6);
    repeat (4) @(posedge pclk);
    #19.0;
    apb_checks++;
    if (apb_pready !== 1'b1 || apb_prdata !== '0 || apb_pslverr !== 1'b0)
      fail($sformatf("APB reset %s: apb_pready %b, apb_prdata 0x%0h, apb_pslverr %b before the next access",
                     what, apb_pready, apb_prdata, apb_pslverr));
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] counters [5];
    logic error;
    int waits;
    longint reads_before;
    longint writes_before;
    longint on_cycle;
    longint off_cycle;
    int standard;
    power_up();
    standard = $urandom_range(2);

    // reset values, two-cycle accesses
    repeat (10) @(posedge pclk);
    apb_access(0, REG_ID, 0, data, error, waits);
    expect_equal("ID", data, ID_VALUE);
    expect_equal("ID access wait states", waits, 0);
    expect_equal("ID pslverr", error, 0);
    /* verilator unroll_disable */
    for (int r = 1; r < 8; r++) begin
      apb_access(0, 8'(4 * r), 0, data, error, waits);
      expect_equal($sformatf("reset value of 0x%0h", 4 * r), data, 0);
      expect_equal($sformatf("wait states at 0x%0h", 4 * r), waits, 0);
      expect_equal($sformatf("pslverr at 0x%0h", 4 * r), error, 0);
    end

    // unmapped addresses
    /* verilator unroll_disable */
    for (int a = 8'h20; a <= 8'hfc; a += 4) begin
      if (a > 8'h40 && a < 8'hf0 && a % 16 != 0)
        continue;
      apb_access(0, 8'(a), 0, data, error, waits);
      expect_equal($sformatf("unmapped read 0x%0h", a), data, 0);
      expect_equal($sformatf("unmapped read pslverr 0x%0h", a), error, 1);
      apb_access(1, 8'(a), $urandom, data, error, waits);
      expect_equal($sformatf("unmapped write pslverr 0x%0h", a), error, 1);
    end

    // byte address bits 1:0 are ignored
    /* verilator unroll_disable */
    for (int b = 1; b < 4; b++) begin
      apb_access(0, 8'(b), 0, data, error, waits);
      expect_equal($sformatf("ID at 0x%0h", b), data, ID_VALUE);
    end

    // an APB reset clears the read data and the error that the last access left on the bus
    apb_access(0, REG_ID, 0, data, error, waits);
    apb_reset_clears("after an ID read");
    apb_access(0, 8'h20, 0, data, error, waits);
    apb_reset_clears("after an unmapped read");
    apb_expect(REG_ID, ID_VALUE);

    // read-only registers ignore writes
    /* verilator unroll_disable */
    for (int r = 0; r < 8; r++)
      if (r != 1)
        apb_write(8'(4 * r), 32'hffff_ffff);
    apb_expect(REG_ID, ID_VALUE);
    /* verilator unroll_disable */
    for (int r = 2; r < 8; r++)
      apb_expect(8'(4 * r), 0);

    // control register
    apb_write(REG_CONTROL, 32'h1);
    apb_expect(REG_CONTROL, 32'h1, 32'h3);
    apb_write(8'h07, 32'h0);
    apb_expect(REG_CONTROL, 32'h0, 32'h3);
    apb_write(REG_CONTROL, 32'h2);
    apb_expect(REG_CONTROL, 32'h0, 32'h3);
    apb_write(REG_CONTROL, 32'h0);

    // nothing counts while the enable is clear
    knob_query_block = 15;
    knob_wb_block = 5;
    run_picture("counters disabled", 128, 2, standard, 1);
    repeat (30) @(posedge pclk);
    read_counters(counters);
    /* verilator unroll_disable */
    for (int c = 0; c < 5; c++)
      expect_equal($sformatf("counter 0x%0h with the enable clear", 12 + 4 * c), counters[c], 0);

    // one engine alone: every read and write counted, no conflict and no forwarding
    reads_before = reads_sent;
    writes_before = writes_sent;
    apb_write(REG_CONTROL, 32'h1);
    on_cycle = cycle;
    run_picture("counters enabled", 256, 2, standard, 1);
    apb_write(REG_CONTROL, 32'h0);
    off_cycle = cycle;
    repeat (30) @(posedge pclk);
    read_counters(counters);
    expect_equal("LB_READS", counters[0], reads_sent - reads_before);
    expect_equal("LB_WRITES", counters[1], writes_sent - writes_before);
    expect_equal("CONFLICT_CYCLES of one engine", counters[2], 0);
    expect_equal("FORWARD_HITS without reads of written columns", counters[3], 0);
    checks++;
    if (longint'(counters[4]) < off_cycle - on_cycle - 10 || longint'(counters[4]) > off_cycle - on_cycle + 10)
      fail($sformatf("CYCLES %0d, enable window %0d cycles", counters[4], off_cycle - on_cycle));

    // frozen while disabled
    repeat (40) @(posedge pclk);
    apb_read(REG_CYCLES, data);
    expect_equal("CYCLES while disabled", data, counters[4]);

    // four fills meeting at every bank count conflicts, and clear and enable in one write
    apb_write(REG_CONTROL, 32'h3);
    reads_before = reads_sent;
    set_mode_all(MODE_MANUAL);
    step();    // inputs change only in the drive window, which an APB write does not end in
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      put_command(e, 64 * e, 2, standard, 256, 3'b111);
    step();
    settle("conflicts");
    fork
      query_top_row(0);
      query_top_row(1);
      query_top_row(2);
      query_top_row(3);
    join
    drain("conflicts");
    apb_write(REG_CONTROL, 32'h0);
    repeat (30) @(posedge pclk);
    read_counters(counters);
    expect_equal("LB_READS of four fills", counters[0], reads_sent - reads_before);
    expect_equal("LB_WRITES of four fills", counters[1], 0);
    checks++;
    if (counters[2] == 0)
      fail("CONFLICT_CYCLES stayed zero with four fills at one bank");
    expect_equal("FORWARD_HITS of four fills", counters[3], 0);

    // clear
    apb_write(REG_CONTROL, 32'h2);
    repeat (30) @(posedge pclk);
    read_counters(counters);
    /* verilator unroll_disable */
    for (int c = 0; c < 5; c++)
      expect_equal($sformatf("counter 0x%0h after a clear", 12 + 4 * c), counters[c], 0);
    apb_expect(REG_CONTROL, 0, 32'h3);
    apb_expect(REG_MBIST_STATUS, 0, 32'hffff);
    set_mode_all(MODE_OFF);
    if (apb_checks < 60)
      fail("apb: too few checks");
  endtask

  // TAP
  task automatic tap_expect_bypass(string what);
    logic [63:0] captured;
    logic [63:0] pattern;
    pattern = {$urandom, $urandom};
    tap_shift_dr(24, pattern, captured);
    expect_equal($sformatf("%s: bypass capture", what), captured[0], 0);
    expect_equal($sformatf("%s: bypass delay", what), captured[23:1], pattern[22:0]);
  endtask

  task automatic test_tap();
    logic [63:0] captured;
    logic [15:0] status;
    bit unused;
    power_up();

    // after trst_n the IDCODE is selected
    tap_expect_idcode("after trst_n");
    tap_select(IR_IDCODE);
    tap_expect_idcode("selected");

    // BYPASS and every code without a register of its own
    /* verilator unroll_disable */
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST_START || code == IR_MBIST_STATUS)
        continue;
      tap_select(4'(code));
      tap_expect_bypass($sformatf("instruction %b", 4'(code)));
    end

    // reset by TMS from the bypass register and from inside a shift
    tap_select(IR_BYPASS);
    tap_reset_by_tms();
    tap_expect_idcode("after a TMS reset");
    tap_select(IR_BYPASS);
    tap_tick(1, 0, unused);
    tap_tick(0, 0, unused);
    tap_tick(0, 0, unused);
    tap_tick(0, 1, unused);
    tap_tick(0, 1, unused);
    tap_reset_by_tms();
    tap_expect_idcode("after a TMS reset in Shift-DR");

    // reset by trst_n in the middle of an IR shift
    tap_to_idle();
    tap_tick(1, 0, unused);
    tap_tick(1, 0, unused);
    tap_tick(0, 0, unused);
    tap_tick(0, 1, unused);
    tap_tick(0, 1, unused);
    @(posedge tck);
    #7.0;
    trst_pulse(60.0);
    tap_expect_idcode("after trst_n in Shift-IR");

    // pause states on both paths
    begin
      logic [31:0] value;
      tap_to_idle();
      tap_tick(1, 0, unused);
      tap_tick(1, 0, unused);
      tap_tick(0, 0, unused);
      tap_tick(0, 0, unused);
      tap_tick(0, IR_BYPASS[0], unused);
      tap_tick(1, IR_BYPASS[1], unused);
      tap_tick(0, 0, unused);
      tap_tick(0, 0, unused);
      tap_tick(1, 0, unused);
      tap_tick(0, 0, unused);
      tap_tick(0, IR_BYPASS[2], unused);
      tap_tick(1, IR_BYPASS[3], unused);
      tap_tick(1, 0, unused);
      tap_tick(0, 0, unused);
      tap_expect_bypass("after Pause-IR");
      tap_select(IR_IDCODE);
      tap_tick(1, 0, unused);
      tap_tick(0, 0, unused);
      tap_tick(0, 0, unused);
      /* verilator unroll_disable */
      for (int i = 0; i < 12; i++) begin
        bit b;
        tap_tick(i == 11, 0, b);
        value[i] = b;
      end
      tap_tick(0, 0, unused);
      tap_tick(0, 0, unused);
      tap_tick(1, 0, unused);
      tap_tick(0, 0, unused);
      /* verilator unroll_disable */
      for (int i = 12; i < 32; i++) begin
        bit b;
        tap_tick(i == 31, 0, b);
        value[i] = b;
      end
      tap_tick(1, 0, unused);
      tap_tick(0, 0, unused);
      expect_equal("IDCODE through Pause-DR", value, IDCODE_VALUE);
    end

    // MBIST registers: status idle, a 0 at Update-DR starts nothing
    mbist_status_by_tap(status);
    expect_equal("MBIST_STATUS by TAP", status, 0);
    tap_select(IR_MBIST_START);
    tap_shift_dr(1, 64'h0, captured);
    expect_equal("MBIST_START capture", captured[0], 0);
    repeat (60) @(posedge pclk);
    mbist_status_by_tap(status);
    expect_equal("MBIST_STATUS after a 0 in MBIST_START", status, 0);
    apb_expect(REG_MBIST_STATUS, 0, 32'hffff);
    tap_reset_by_tms();
    tap_expect_idcode("after a TAP reset by TMS");
    if (tap_checks < 300)
      fail("tap: too few checks");
  endtask

  // A start is judged once, in the cycle that it reaches clk, and a refusal clears the done bit of the test
  // before. A nine-read fill commanded in the cycle after Update-DR holds the line buffer from its third
  // cycle to about its fifteenth, and the start reaches clk one tck edge and two clk edges after Update-DR,
  // inside that window. The line buffer is idle again well before the request falls on the tck side, so the
  // start must stay refused and no test may follow.
  task automatic case_refused_before_idle(int standard);
    logic [31:0] status;
    string what;
    what = "start refused just before the line buffer empties";
    set_mode_all(MODE_MANUAL);
    step(WAVEFRONT_MARGIN);
    fork
      mbist_start();
      begin
        @(update_dr_event);
        step();
        put_command(0, 128, 1, standard, COLUMNS, 3'b000);
        step();
        checks++;
        if (!fired_command[0])
          fail($sformatf("%s: command not taken in the cycle after Update-DR", what));
      end
    join
    settle(what);
    drain(what);
    #1500.0;
    apb_read(REG_MBIST_STATUS, status);
    expect_equal($sformatf("MBIST_STATUS, %s", what), status & 32'hffff, 32'h8);
    #3000.0;
    apb_read(REG_MBIST_STATUS, status);
    expect_equal($sformatf("MBIST_STATUS later, %s", what), status & 32'hffff, 32'h8);
    set_mode_all(MODE_OFF);
  endtask

  // MBIST AGAINST TRAFFIC
  // non-zero records in the bottom row of one CTU at x0
  task automatic write_nonzero_row(int e, int x0, int standard);
    engine_command(e, x0, 2, standard, COLUMNS, 3'b000);
    wait_fill(e, "records before a test");
    /* verilator unroll_disable */
    for (int bx = 0; bx < 16; bx++) begin
      info_t info;
      info = random_info();
      info[0] = 1'b1;
      put_writeback(e, bx, 15, info);
      settle_engine(e, "records before a test");
    end
  endtask

  // A core reset makes the model forget the line buffer. Columns with no write in flight keep their records.
  function automatic void model_recall_columns(int first, int last);
    /* verilator unroll_disable */
    for (int c = first; c <= last; c++)
      lb_known[c] = 1;
  endfunction

  // a test taken before one write reached its bank leaves zero everywhere but in that write's column
  function automatic void model_zero_line_buffer_except(int column);
    record_t kept;
    kept = lb_record[column];
    model_zero_line_buffer();
    lb_record[column] = kept;
  endfunction

  // Until the outcome of a start is known, each fill entry of engine e's current CTU may be zero (candidate 0)
  // or the record from before the test (candidate 1). The scoreboard keeps whichever a query sees first.
  function automatic void fill_across_test(int e);
    int g;
    g = cfg_generation[e] % 2;
    /* verilator unroll_disable */
    for (int i = 0; i < 17; i++)
      if (fill_read[e][g][i]) begin
        fill_record[e][g][i][1] = fill_record[e][g][i][0];
        fill_known[e][g][i][1] = fill_known[e][g][i][0];
        fill_record[e][g][i][0] = '0;
        fill_known[e][g][i][0] = 1;
        fill_choices[e][g][i] = 2;
      end
  endfunction

  // entries already seen must agree with the outcome, and the rest are expected from it
  function automatic void expect_fill_outcome(int e, bit taken, string what);
    int g;
    g = cfg_generation[e] % 2;
    /* verilator unroll_disable */
    for (int i = 0; i < 17; i++) begin
      record_t earlier;
      if (!fill_read[e][g][i])
        continue;
      earlier = fill_record[e][g][i][1];
      if (fill_choices[e][g][i] == 1 && fill_known[e][g][i][1] && earlier != '0) begin
        checks++;
        if (taken && fill_record[e][g][i][0] != '0)
          fail($sformatf("%s: the test ran, but the fill read of column %0d returned its record from before the test",
                         what, fill_x0[e][g] + i));
        else if (!taken && fill_record[e][g][i][0] == '0)
          fail($sformatf("%s: the start was refused, but the fill read of column %0d returned zero",
                         what, fill_x0[e][g] + i));
      end
      fill_record[e][g][i][0] = taken ? '0 : earlier;
      fill_known[e][g][i][0] = taken ? 1'b1 : fill_known[e][g][i][1];
      fill_choices[e][g][i] = 1;
    end
  endfunction

  // A start held through a core reset is taken in the first cycle after it, when the line buffer is idle. A CTU
  // command presented through the reset is taken as soon as its port opens, so every one of its fill reads must
  // wait for the test and return zero.
  task automatic case_start_through_reset();
    logic [31:0] status;
    string what;
    what = "start held through a core reset with a command waiting";
    set_mode_all(MODE_MANUAL);
    write_nonzero_row(0, 320, 1);
    write_nonzero_row(0, 336, 1);
    step(WAVEFRONT_MARGIN);
    drain(what);

    core_reset_begin();
    wait_core_reset_acted(what);
    model_recall_columns(320, 336);
    put_command(0, 320, 2, 1, COLUMNS, 3'b110);
    mbist_start();
    step(4);
    core_reset_end();
    settle_engine(0, what);
    fill_across_test(0);

    fork
      query_top_row(0, 6000);
      mbist_wait(what, status);
    join
    expect_equal($sformatf("MBIST_STATUS, %s", what), status & 32'hffff, MBIST_PASSED);
    drain(what);
    expect_fill_outcome(0, status[1], what);
    model_zero_line_buffer();
    set_mode_all(MODE_OFF);
  endtask

  // The start reaches clk two clk edges after the tck edge that ends Update-DR, and the hold reaches the banks
  // two cycles later. Engine 1's command with three queries and engine 2's bottom-row write reach their banks
  // two cycles after they are taken. The sweep puts that cycle from well before the start's arrival to well
  // after the hold, one point per clk cycle and denser where the banks may still grant. Each point must either
  // be refused with every record kept, or run with every fill read returning zero, and the write must land.
  task automatic case_start_against_traffic(int standard);
    real offsets [11] = '{30.0, 37.0, 44.0, 47.5, 51.0, 54.5, 58.0, 61.5, 65.0, 72.0, 79.0};
    int taken_count;
    int refused_count;
    taken_count = 0;
    refused_count = 0;
    set_mode_all(MODE_MANUAL);

    /* verilator unroll_disable */
    for (int p = 0; p < 11; p++) begin
      logic [31:0] status;
      string what;
      int reader_x0;
      int writer_x0;
      int column;
      info_t info;
      record_t written;
      realtime entered;
      realtime traffic;
      bit taken;
      reader_x0 = 32 * p;
      writer_x0 = 512 + 32 * p;
      column = writer_x0 + p;
      info = random_info();
      info[0] = 1'b1;
      written = pack_info(info, standard);

      // records before the test, and engine 2's CTU with its fill returned
      fork
        write_nonzero_row(0, reader_x0, standard);
        begin
          engine_command(2, writer_x0, 2, standard, COLUMNS, 3'b000);
          wait_fill(2, "start against traffic");
        end
      join
      step(WAVEFRONT_MARGIN);
      drain("start against traffic");

      fork
        mbist_start();
        begin
          @(update_dr_event);
          entered = $realtime;
          #(offsets[p]);
          step();
          traffic = $realtime - 0.8 - entered;
          put_command(1, reader_x0, 2, standard, COLUMNS, 3'b110);
          /* verilator unroll_disable */
          for (int s = 0; s < STAGES; s++)
            put_query(1, s, s, 0);
          put_writeback(2, p, 15, info);
          step();
          what = $sformatf("MBIST start with traffic %0.1f ns after Update-DR", traffic);
          checks++;
          if (!(fired_command[1] && fired_query[1][0] && fired_query[1][1] && fired_query[1][2] && fired_wb[2]))
            fail($sformatf("%s: the command, queries and write-back were not taken in one cycle", what));
          fill_across_test(1);
        end
      join

      // outcome
      mbist_wait(what, status);
      step();    // inputs change only in the drive window, which an APB read does not end in
      taken = status[1];
      checks++;
      if ((status & 32'hffff) != MBIST_PASSED && (status & 32'hffff) != 32'h8)
        fail($sformatf("%s: MBIST_STATUS 0x%0h, neither passed nor refused", what, status & 32'hffff));
      if (taken) begin
        $display("mbist: traffic %0.1f ns after Update-DR, start taken", traffic);
        taken_count++;
        model_zero_line_buffer_except(column);
      end else begin
        $display("mbist: traffic %0.1f ns after Update-DR, start refused", traffic);
        refused_count++;
      end
      drain(what);
      expect_fill_outcome(1, taken, what);

      // the whole fill, then the written column through another partition
      query_top_row(1);
      drain(what);
      step(WAVEFRONT_MARGIN);
      engine_command(3, writer_x0, 2, standard, COLUMNS, 3'b010);
      put_query(3, 0, p, 0);
      settle_engine(3, what);
      drain(what);
      checks++;
      if (last_response[3][0][1] !== unpack_record(written, standard))
        fail($sformatf("%s: column %0d lost engine 2's bottom-row write, it reads 0x%0h", what, column,
                       last_response[3][0][1]));
    end
    checks++;
    if (taken_count == 0 || refused_count == 0)
      fail($sformatf("start against traffic: %0d starts taken and %0d refused, the sweep missed the decision",
                     taken_count, refused_count));
    set_mode_all(MODE_OFF);
  endtask

  // A core reset early in a test ends it for good. The start's request is still high on the tck side when
  // the reset ends, and it must not give a second test. No request is sent before the reset, so the start
  // is taken. The test's first few march steps reach only the lowest indices, so columns 320 to 336 keep
  // their records.
  task automatic case_reset_after_start(int standard);
    real falls [4] = '{96.0, 104.0, 112.0, 120.0};
    set_mode_all(MODE_MANUAL);
    write_nonzero_row(0, 320, standard);
    write_nonzero_row(0, 336, standard);
    step(WAVEFRONT_MARGIN);
    drain("core reset after a start");

    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      logic [31:0] status;
      longint started;
      string what;
      what = $sformatf("core reset %0.0f ns after an MBIST start", falls[p]);
      fork
        mbist_start();
        begin
          @(update_dr_event);
          #(falls[p]);
          core_reset_begin();
          step(5);
          core_reset_end();
        end
      join
      wait_core_reset_acted(what);
      model_recall_columns(320, 336);
      expect_mbist_idle_after_kill(what);
      step();    // inputs change only in the drive window, which an APB read does not end in

      // no hold and no records lost
      started = cycle;
      engine_command(0, 320, 2, standard, COLUMNS, 3'b110);
      query_top_row(0);
      drain(what, 200);
      checks++;
      if (cycle - started > 100)
        fail($sformatf("%s: a fill and its queries took %0d cycles, line-buffer requests were held", what,
                       cycle - started));
      apb_read(REG_MBIST_STATUS, status);
      expect_equal($sformatf("%s: MBIST_STATUS after the traffic", what), status & 32'hffff, 0);
    end
    set_mode_all(MODE_OFF);
  endtask

  // MBIST
  task automatic test_mbist();
    logic [31:0] status;
    logic [15:0] tap_status;
    int standard;
    bit busy;
    realtime started;
    realtime duration;
    power_up();
    standard = $urandom_range(2);
    knob_query_block = 10;
    knob_wb_block = 5;
    run_picture("before MBIST", 256, 2, standard, 4);
    apb_expect(REG_MBIST_STATUS, 0, 32'hffff);

    // a test through the TAP, status through both ports
    started = $realtime;
    mbist_start();
    mbist_wait("MBIST", status);
    duration = $realtime - started;
    $display("mbist: a test takes %0.1f us from the start request", duration / 1000.0);
    expect_equal("MBIST_STATUS by APB", status & 32'hffff, MBIST_PASSED);
    mbist_status_by_tap(tap_status);
    expect_equal("MBIST_STATUS by TAP", tap_status, 16'(MBIST_PASSED));
    model_zero_line_buffer();

    // a second start while a test runs changes nothing
    started = $realtime;
    mbist_start();
    mbist_wait_busy("start while a test runs", busy);
    checks++;
    if (!busy)
      fail("MBIST did not start with the line buffer idle");
    repeat (100) @(posedge pclk);
    mbist_start();
    mbist_status_by_tap(tap_status);
    expect_equal("MBIST_STATUS by TAP after a start during a test", tap_status & 16'hf, 16'h1);
    mbist_wait("start while a test runs", status);
    expect_equal("MBIST_STATUS after a start during a test", status & 32'hffff, MBIST_PASSED);
    checks++;
    if ($realtime - started > duration + 1500.0)
      fail($sformatf("a start during a test restarted it: %0.1f us against %0.1f us", ($realtime - started) / 1000.0, duration / 1000.0));

    // every record reads zero
    knob_bottom_writes = 0;
    knob_query_block = 0;
    knob_top_row = 100;
    knob_wb_block = 0;
    run_picture("zero after MBIST", 1024, 2, standard, 4);
    knob_bottom_writes = 1;
    knob_query_block = 15;
    knob_top_row = -1;
    knob_wb_block = 10;
    run_picture("after MBIST", 192, 1, standard, 6);

    // refused while the line buffer is busy
    case_refused_before_idle(standard);
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      eng_first_command[e] = -1;
    fork
      run_picture("refused start", 512, 2, standard, 8);
      begin
        int waited;
        waited = 0;
        while (eng_first_command[3] < 0 && waited < 5000) begin
          waited++;
          step();
        end
        step(100);
        mbist_start();
        repeat (40) @(posedge pclk);
        apb_read(REG_MBIST_STATUS, status);
        expect_equal("MBIST_STATUS after a start under traffic", status & 32'h9, 32'h8);
        mbist_status_by_tap(tap_status);
        expect_equal("MBIST_STATUS by TAP after a refused start", tap_status & 16'h9, 16'h8);
      end
    join

    // requests during the test wait and then take the records it leaves
    mbist_start();
    mbist_wait_busy("requests during MBIST", busy);
    checks++;
    if (!busy)
      fail("MBIST did not start with the line buffer idle");
    model_zero_line_buffer();
    set_mode_all(MODE_MANUAL);
    step();    // inputs change only in the drive window, which an APB read does not end in
    put_command(0, 64, 2, standard, 1024, 3'b111);
    put_command(2, 512, 2, standard, 1024, 3'b111);
    settle("requests during MBIST");
    fork
      query_top_row(0, 6000);
      query_top_row(2, 6000);
    join
    mbist_wait("requests during MBIST", status);
    expect_equal("MBIST_STATUS with requests waiting", status & 32'hffff, MBIST_PASSED);
    drain("requests during MBIST");
    set_mode_all(MODE_OFF);

    // a core reset ends a running test and clears its status
    mbist_start();
    mbist_wait_busy("core reset during MBIST", busy);
    checks++;
    if (!busy)
      fail("MBIST did not start before the core reset");
    step(200);
    core_reset_pulse(6);
    wait_core_reset_acted("core reset during MBIST");
    expect_mbist_idle_after_kill("core reset during MBIST");
    mbist_status_by_tap(tap_status);
    expect_equal("MBIST_STATUS by TAP after a core reset", tap_status, 0);
    run_picture("after a core reset during MBIST", 128, 2, standard, 4);

    // a start during a core reset runs once the reset ends
    core_reset_begin();
    step(10);
    mbist_start();
    step(40);
    apb_read(REG_MBIST_STATUS, status);
    expect_equal("MBIST_STATUS during the core reset", status & 32'hffff, 0);
    core_reset_end();
    wait_core_reset_acted("MBIST start in a core reset");
    mbist_wait("start held through a core reset", status);
    expect_equal("MBIST_STATUS of a start held through a core reset", status & 32'hffff, MBIST_PASSED);
    model_zero_line_buffer();
    run_picture("after the held start", 128, 0, standard, 5);

    // starts against line-buffer requests, and a core reset early in a test
    case_start_through_reset();
    case_start_against_traffic(standard);
    case_reset_after_start(standard);
    if (responses_checked < 500 || apb_checks < 20)
      fail("mbist: too few checks");
  endtask

  // SHIFT
  function automatic bit outputs_unknown();
    bit unknown;
    unknown = $isunknown(scan_out) || $isunknown(tap_tdo) || $isunknown(tap_tdo_en) || $isunknown(apb_prdata) ||
              $isunknown(apb_pready) || $isunknown(apb_pslverr);
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      unknown |= $isunknown(ctu_ready[e]) || $isunknown(wb_ready[e]);
      /* verilator unroll_disable */
      for (int s = 0; s < STAGES; s++)
        unknown |= $isunknown(req_ready[e][s]) || $isunknown(rsp_valid[e][s]) || $isunknown(rsp_avail[e][s]) ||
                   $isunknown(rsp_left[e][s]) || $isunknown(rsp_above[e][s]) || $isunknown(rsp_above_right[e][s]);
    end
    return unknown;
  endfunction

  // hold clk low for two shift periods around a change of scan_en
  task automatic shift_pause(bit next_scan_en, bit next_test_mode);
    realtime last_rise;
    @(posedge clk);
    last_rise = $realtime;
    clk_mode = 1;
    #(80.0 - ($realtime - last_rise));
    scan_en = next_scan_en;
    test_mode = next_test_mode;
    #40.0;
  endtask

  task automatic apb_read_on_clk(input logic [7:0] address, output logic [31:0] data);
    @(posedge clk);
    #5.0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    @(posedge clk);
    #5.0;
    apb_penable = 1;
    data = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      #30.0;
      if (apb_pready === 1'b1) begin
        data = apb_prdata;
        break;
      end
      @(posedge clk);
      #5.0;
    end
    @(posedge clk);
    #5.0;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // A bottom-row write in capture mode is granted at its bank, but the SRAM enables are held low,
  // so the column keeps the record from before once the block is back in functional mode.
  task automatic case_capture_write(int writer, int reader, int x0, int standard);
    longint unused;
    int responses;
    set_mode_all(MODE_MANUAL);
    engine_command(writer, x0, 0, standard, COLUMNS, 3'b000);
    wait_fill(writer, "capture write");
    write_bottom_row(writer, unused);
    engine_command(writer, x0, 0, standard, COLUMNS, 3'b000);
    wait_fill(writer, "capture write");
    drain("capture write");

    // capture mode, no reset on the way in or out
    @(negedge pclk);
    pclk_hold = 1;
    shift_pause(0, 1);
    model_forget_registers();
    clk_mode = 2;
    step();
    write_bottom_row(writer, unused);
    step(20);
    shift_pause(0, 0);
    clk_mode = 0;
    pclk_hold = 0;
    for (int bx = 0; bx < 4; bx++)
      model_line_write_lost(x0 + bx);

    step(WAVEFRONT_MARGIN);
    responses = responses_checked;
    engine_command(reader, x0, 0, standard, COLUMNS, 3'b010);
    query_top_row(reader);
    drain("capture write");
    checks++;
    if (responses_checked - responses < 4)
      fail("capture write: the columns were not read back");
    set_mode_all(MODE_OFF);
  endtask

  // The SRAM enables stay low in capture mode, so a fill read there cannot take any strip of the
  // column's record from the array. The bank's last read in functional mode is of another column
  // whose record differs in every strip.
  task automatic case_capture_read(int writer, int reader, int standard);
    localparam int TARGET_X0 = 192;   // column 195 is the fill's only one at bank 3
    localparam int OTHER_X0 = 200;    // column 203 is the fill's last read at bank 3
    info_t info;
    record_t target;
    record_t other;
    record_t seen;
    set_mode_all(MODE_MANUAL);

    // records that differ in every kept bit at the two columns of bank 3
    info = {$urandom, $urandom, $urandom, 1'($urandom)};
    for (int k = 0; k < 2; k++) begin
      engine_command(writer, k == 0 ? TARGET_X0 : OTHER_X0, 0, standard, COLUMNS, 3'b000);
      wait_fill(writer, "capture read");
      for (int bx = 0; bx < 4; bx++) begin
        put_writeback(writer, bx, 3, bx < 3 ? random_info() : k == 0 ? info : ~info);
        settle_engine(writer, "capture read");
      end
    end
    target = pack_info(info, standard);
    other = pack_info(~info, standard);
    step(WAVEFRONT_MARGIN);
    engine_command(reader, OTHER_X0, 0, standard, COLUMNS, 3'b010);
    query_top_row(reader);
    drain("capture read");

    @(negedge pclk);
    pclk_hold = 1;
    shift_pause(0, 1);
    model_forget_registers();
    clk_mode = 2;
    step();
    put_command(reader, TARGET_X0, 0, standard, COLUMNS, 3'b010);
    put_query(reader, 0, 3, 0);
    step();
    note_not_taken("capture read: command with its query", fired_command[reader] && fired_query[reader][0]);
    settle("capture read");
    drain("capture read");
    seen = pack_info(last_response[reader][0][1], standard);
    $display("capture read: column %0d returned %h in capture mode, its record is %h", TARGET_X0 + 3, seen, target);
    for (int strip = 0; strip < 3; strip++) begin
      checks++;
      if (seen[32 * strip +: 32] == target[32 * strip +: 32])
        fail($sformatf("capture read: strip %0d of column %0d came from the array with its enables held low",
                       strip, TARGET_X0 + 3));
    end
    shift_pause(0, 0);
    clk_mode = 0;
    pclk_hold = 0;
    set_mode_all(MODE_OFF);
  endtask

  // The read buffers' entries reload on every edge in capture mode, so a read that waits at its bank keeps
  // its column only while the partition sends nothing newer. Partition 0 was granted last at every bank,
  // so partition 1 wins each meeting of the two fills, and each of partition 0's reads waits one cycle and
  // is granted while the next read is on lb_rd. Four rounds put column 35 into each entry of its buffer
  // at bank 1.
  task automatic case_capture_waiting_read(int standard);
    string what;
    what = "capture read that waits a cycle";
    set_mode_all(MODE_MANUAL);
    @(negedge pclk);
    pclk_hold = 1;
    shift_pause(0, 1);
    model_forget_registers();
    clk_mode = 2;
    step();
    engine_command(0, 32, 0, standard, COLUMNS, 3'b110);
    drain(what, 200);
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      put_command(0, 32, 0, standard, COLUMNS, 3'b110);
      put_command(1, 96, 0, standard, COLUMNS, 3'b110);
      put_query(0, 0, 3, 0);     // columns 35 and 36
      put_query(1, 0, 3, 0);     // columns 99 and 100
      step();
      checks++;
      if (!(fired_command[0] && fired_command[1] && fired_query[0][0] && fired_query[1][0]))
        fail($sformatf("%s: round %0d commands and queries not taken in one cycle", what, round));
      settle(what);
      drain(what, 200);
    end
    shift_pause(0, 0);
    clk_mode = 0;
    pclk_hold = 0;
    set_mode_all(MODE_OFF);
  endtask

  // In capture mode the core reset pin reaches the registers directly. A reset pulse with clk stopped
  // in the middle of a fill leaves a response taken at the last edge, which the partition must drop,
  // so the next fill that does not continue the last one starts at once.
  task automatic case_capture_reset(int standard);
    string what;
    what = "reset with a fill response taken";
    set_mode_all(MODE_MANUAL);
    @(negedge pclk);
    pclk_hold = 1;
    shift_pause(0, 1);
    clk_mode = 2;
    step();
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      put_command(e, 64 + 16 * e, 2, standard, COLUMNS, 3'b111);
    settle(what);

    // The four fills meet no bank together, so each partition takes a response in every cycle from the
    // fifth after its command to the 21st.
    step(9);
    clk_mode = 1;
    #80.0;
    rst_n = 0;
    #10.0;
    rst_n = 1;
    #10.0;
    model_core_reset();
    clk_mode = 2;
    step(3);
    shift_pause(0, 0);
    clk_mode = 0;
    pclk_hold = 0;
    step(2);

    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      put_command(e, 512 + 16 * e, 2, standard, COLUMNS, 3'b111);
      for (int s = 0; s < STAGES; s++)
        put_query(e, s, 4 * s, 0);
    end
    step();
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      checks++;
      if (!(fired_command[e] && fired_query[e][0] && fired_query[e][1] && fired_query[e][2]))
        fail($sformatf("%s: engine %0d command and queries not taken together", what, e));
    end
    settle(what);
    drain(what);
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      expect_fill_start(e, cfg_generation[e] % 2, cfg_cycle[e], 17, 1, what);
    set_mode_all(MODE_OFF);
  endtask

  // Each partition runs on its own tap of the delay line in shift mode, and the functional logic
  // keeps running on it in the RTL. Fill reads then return no knowable record, so the record
  // checked is the left neighbor, from a write-back made in shift mode before the command.
  task automatic case_shift_traffic(int standard);
    int responses;
    int waited;
    responses = responses_checked;
    model_forget_registers();
    functional = 1;
    set_mode_all(MODE_MANUAL);
    step();
    for (int e = 0; e < ENGINES; e++)
      put_writeback(e, 0, 0, random_info());
    settle("shift traffic");
    for (int e = 0; e < ENGINES; e++)
      put_command(e, 160 + 8 * e, 0, standard, COLUMNS, 3'b111);

    // each (0,0) query goes with its command, in the first cycle that the command port is open
    waited = 0;
    while (ctu_valid[0] || ctu_valid[1] || ctu_valid[2] || ctu_valid[3]) begin
      for (int e = 0; e < ENGINES; e++)
        if (ctu_valid[e] && ctu_ready[e])
          for (int s = 0; s < STAGES; s++)
            put_query(e, s, 0, 0);
      if (waited++ > 400) begin
        fail($sformatf("watchdog: shift traffic: commands not taken (engines %b%b%b%b still waiting)",
                       ctu_valid[3], ctu_valid[2], ctu_valid[1], ctu_valid[0]));
        set_mode_all(MODE_OFF);
        break;
      end
      step();
    end
    settle("shift traffic");
    drain("shift traffic");
    set_mode_all(MODE_OFF);
    checks++;
    if (responses_checked - responses != ENGINES * STAGES)
      fail($sformatf("shift traffic: %0d responses checked, %0d expected", responses_checked - responses, ENGINES * STAGES));
    functional = 0;
  endtask

  task automatic test_shift();
    int standard;
    int unknown_cycles;
    bit chains_seen;
    logic [31:0] data;
    power_up();
    standard = $urandom_range(2);
    knob_query_block = 20;
    knob_wb_block = 10;
    run_picture("before shift", 96, 1, standard, 4);
    case_capture_write(0, 1, 128, standard);
    case_capture_read(2, 3, standard);
    case_capture_waiting_read(standard);
    case_capture_reset(standard);

    // into shift with every clock low
    step();
    functional = 0;
    pready_watch = 0;
    set_mode_all(MODE_OFF);
    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++)
      for (int s = 0; s < STAGES; s++)
        rsp_ready[e][s] = 0;
    @(negedge pclk);
    pclk_hold = 1;
    clk_mode = 1;
    #100.0;
    test_mode = 1;
    #40.0;
    scan_en = 1;
    #60.0;
    clk_mode = 2;

    unknown_cycles = 0;
    chains_seen = 0;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    /* verilator unroll_disable */
    for (int load = 0; load < 3; load++) begin
      repeat (100) begin
        @(negedge clk);
        scan_in = 16'($urandom);
        checks++;
        if (outputs_unknown())
          unknown_cycles++;
        if (scan_out !== '0)
          chains_seen = 1;
      end

      // one capture cycle, then an APB read on clk in capture mode
      shift_pause(0, 1);
      clk_mode = 2;
      @(negedge clk);
      if (load == 1) begin
        apb_read_on_clk(REG_ID, data);
        expect_equal("ID read in capture mode", data, ID_VALUE);
      end
      checks++;
      if (outputs_unknown())
        unknown_cycles++;
      shift_pause(load < 2, 1);
      clk_mode = 2;
    end
    $display("FIGURE window_end_ns %0.1f", $realtime);
    checks++;
    if (unknown_cycles > 0)
      fail($sformatf("outputs unknown in %0d shift cycles", unknown_cycles));

    // traffic on the group clocks
    // Scan chains own the flops in shift mode once they are stitched, which scan_out shows, so the
    // traffic is judged only while scan_out stays low as in the RTL.
    if (chains_seen) begin
      $display("NOTE: scan_out moved during the loads, shift-mode traffic not run");
    end else begin
      shift_pause(1, 1);
      clk_mode = 2;
      case_shift_traffic(standard);
      shift_pause(0, 1);
      clk_mode = 2;
    end

    // back to functional mode
    shift_pause(0, 0);
    #40.0;
    clk_mode = 0;
    pclk_hold = 0;
    outputs_judged = 0;
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    functional = 1;
    core_reset_watch = 1;
    core_reset_fall = cycle + 1;
    core_reset_rise = -1;
    core_reset_acted = 0;
    step(6);
    core_reset_end();
    wait_core_reset_acted("after shift");
    outputs_judged = 1;
    presetn = 1;
    trst_n = 1;
    tap_state = TLR;
    pready_watch = 1;
    step(10);
    apb_expect(REG_ID, ID_VALUE);
    tap_expect_idcode("after shift");
    run_picture("after shift", 128, 2, standard, 6);
    if (responses_checked < 100)
      fail("shift: too few checks");
  endtask

  // RUN CONTROL
  task automatic finish_run();
    $display("%s: %0d responses and %0d further checks, %0d APB and %0d TAP checks, %0d fields not knowable, %0d errors",
             test_name, responses_checked, checks, apb_checks, tap_checks, unknown_fields, errors);
    if (errors == 0 && checks < 50)
      fail("too few checks");
    if (errors > 0)
      $display("BENCH FAIL %s: %s", test_name, first_error);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    real period;
    int seed;
    realtime limit;

    /* verilator unroll_disable */
    for (int e = 0; e < ENGINES; e++) begin
      ctu_valid[e] = 0;
      wb_valid[e] = 0;
      ctu_x0[e] = '0;
      ctu_size[e] = '0;
      ctu_standard[e] = '0;
      ctu_pic_width[e] = '0;
      ctu_usable[e] = '0;
      wb_bx[e] = '0;
      wb_by[e] = '0;
      wb_info[e] = '0;
      eng_mode[e] = MODE_OFF;
      eng_state[e] = ES_DONE;
      eng_first_command[e] = -1;
      cfg_valid[e] = 0;
      cfg_generation[e] = 0;
      fired_command[e] = 0;
      fired_wb[e] = 0;
      wb_held[e] = 0;
      /* verilator unroll_disable */
      for (int s = 0; s < STAGES; s++) begin
        req_valid[e][s] = 0;
        req_bx[e][s] = '0;
        req_by[e][s] = '0;
        rsp_ready[e][s] = 1;
        fired_query[e][s] = 0;
        fired_response[e][s] = 0;
        held_response[e][s] = 0;
        query_held[e][s] = 0;
        exact_latency[e][s] = 0;
        last_latency[e][s] = 0;
      end
    end
    /* verilator unroll_disable */
    for (int c = 0; c < COLUMNS; c++)
      lb_version[c] = 0;
    model_core_reset();
    /* verilator unroll_disable */
    for (int r = 0; r < ROW_SLOTS; r++)
      clear_row_slot(r);

    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    if ($value$plusargs("trace=%d", seed))
      trace = seed != 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("context_top_tb: test %s, clk period %0.3f ns", test_name, clk_period);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "ordering": test_ordering();
      "edges": test_edges();
      "three_queries": test_three_queries();
      "resets": test_resets();
      "apb": test_apb();
      "tap": test_tap();
      "mbist": test_mbist();
      "shift": test_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    realtime limit;
    limit = 3.0e6;
    #(limit);
    fail($sformatf("watchdog: the run passed %0.0f us of simulated time", limit / 1000.0));
    $display("BENCH FAIL %s: %s", test_name, first_error);
    $finish;
  end

endmodule
