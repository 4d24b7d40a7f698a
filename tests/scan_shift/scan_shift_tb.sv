// Shifts every scan chain of a gate-level netlist, learns its length from a marker and checks random data through it.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam real PERIOD = 40.0;          // 25 MHz shift clock
  localparam real SAMPLE_LEAD = 1.0;      // scan_out is read this long before the next rising edge

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  `include "dut_instance.vh"

  // SETTINGS
  int  scan_cells;                        // scan flops of the netlist, each in exactly one chain
  int  max_length;                        // a chain whose marker has not come out by then fails
  int  random_bits;                       // random bits after the marker
  int  seed;
  real scan_en_ns;                        // scan_en changes this long after the last rising edge

  logic [15:0] driven [];
  logic [15:0] sampled [];
  logic [31:0] marker [CHAINS];
  logic [31:0] history [CHAINS];
  int          length [CHAINS];
  bit          seen [CHAINS];

  function automatic bit all_seen();
    foreach (seen[chain])
      if (!seen[chain])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int longest();
    int result = 0;
    foreach (length[chain])
      if (length[chain] > result)
        result = length[chain];
    return result;
  endfunction

  initial begin
    int  limit;
    int  last;
    int  total;
    int  failed;
    int  wrong;
    int  unknown;
    int  first_bad;
    int  shortest;
    real started;
    logic [15:0] word;
    logic [15:0] expected;
    logic [31:0] recent;

    if (!$value$plusargs("scan_cells=%d", scan_cells) || !$value$plusargs("max_length=%d", max_length)
        || !$value$plusargs("random_bits=%d", random_bits) || !$value$plusargs("seed=%d", seed)
        || !$value$plusargs("scan_en_ns=%f", scan_en_ns)) begin
      $display("scan_shift: ERROR, +scan_cells, +max_length, +random_bits, +seed and +scan_en_ns are required");
      $fatal(1);
    end
    if (scan_en_ns <= PERIOD / 2 || scan_en_ns >= 2 * PERIOD - SAMPLE_LEAD) begin
      $display("scan_shift: ERROR, +scan_en_ns=%0.1f is outside the low phase of the 80 ns gap", scan_en_ns);
      $fatal(1);
    end

    // INPUT STREAM
    // Every chain starts with its own 32-bit random marker, and its length is the shift at which the marker's
    // last bit comes out, less 31. Whatever the flops held before comes out first and cannot match it. Random
    // bits follow the marker, then zeros, which keep the logic behind the random front quiet and the run short.
    limit = max_length + 31 + random_bits;
    driven = new[limit + 1];
    sampled = new[limit + 1];
    void'($urandom(seed));
    for (int shift = 0; shift <= limit; shift++)
      driven[shift] = shift < 32 + random_bits ? 16'($urandom()) : '0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        word = driven[bit_index];
        recent = marker[chain];
        recent[31 - bit_index] = word[chain];
        marker[chain] = recent;
      end

    // RESET AND CAPTURE
    // In test mode the resets come from the pins. Two capture pulses in reset, one after it.
    #(PERIOD / 2);
    for (int pulse = 0; pulse < 3; pulse++) begin
      clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      if (pulse == 1)
        rst_n = 1'b1;
      #(PERIOD / 2);
    end

    // SCAN ENABLE
    // The tester holds clk low for two periods around the change, which comes at the earliest time the plan allows.
    clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
    scan_in = driven[0];
    #(scan_en_ns - PERIOD / 2) scan_en = 1'b1;
    #(2 * PERIOD - scan_en_ns - SAMPLE_LEAD) sampled[0] = scan_out;
    #(SAMPLE_LEAD);

    // SHIFT
    // sampled[n] is read just before rising edge n, so a chain of length L gives sampled[n] = driven[n - L].
    started = $realtime;
    last = limit;
    for (int shift = 1; shift <= last; shift++) begin
      clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      scan_in = driven[shift];
      #(PERIOD / 2 - SAMPLE_LEAD) sampled[shift] = scan_out;
      #(SAMPLE_LEAD);

      word = sampled[shift];
      for (int chain = 0; chain < CHAINS; chain++) begin
        recent = {history[chain][30:0], word[chain]};
        history[chain] = recent;
        if (!seen[chain] && recent === marker[chain]) begin
          seen[chain] = 1'b1;
          length[chain] = shift - 31;
        end
      end
      if (all_seen() && last == limit)
        last = longest() + 31 + random_bits;
      if (!all_seen() && shift >= max_length + 31)
        last = shift;
    end

    // CHECK
    failed = 0;
    total = 0;
    shortest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!seen[chain]) begin
        word = sampled[last];
        $display("scan_shift: chain %2d  length ?  FAIL, no marker within %0d shifts, last bit read %b",
                 chain, last, word[chain]);
        failed++;
        continue;
      end
      wrong = 0;
      unknown = 0;
      first_bad = -1;
      for (int shift = length[chain]; shift <= last; shift++) begin
        word = sampled[shift];
        expected = driven[shift - length[chain]];
        if ($isunknown(word[chain]))
          unknown++;
        else if (word[chain] !== expected[chain])
          wrong++;
        else
          continue;
        if (first_bad < 0)
          first_bad = shift;
      end
      total += length[chain];
      if (shortest == 0 || length[chain] < shortest)
        shortest = length[chain];
      if (wrong == 0 && unknown == 0)
        $display("scan_shift: chain %2d  length %0d  pass, %0d bits checked", chain, length[chain],
                 last - length[chain] + 1);
      else begin
        $display("scan_shift: chain %2d  length %0d  FAIL, %0d wrong and %0d unknown of %0d bits, first at shift %0d",
                 chain, length[chain], wrong, unknown, last - length[chain] + 1, first_bad);
        failed++;
      end
    end

    // A chain that skips flops, or flops that form a loop of their own, still shifts cleanly, so the lengths
    // must add up to every scan flop of the netlist.
    if (failed == 0 && total != scan_cells) begin
      $display("scan_shift: FAIL, the chains hold %0d flops but the netlist has %0d scan flops", total, scan_cells);
      failed++;
    end

    $display("scan_shift: %0d shifts in %0.1f us of simulated time, scan_en at %0.1f ns after the last edge",
             last, ($realtime - started) / 1000.0, scan_en_ns);
    if (failed == 0)
      $display("scan_shift: PASS, 16 chains of %0d to %0d flops hold all %0d scan flops", shortest, longest(),
               scan_cells);
    else begin
      $display("scan_shift: FAIL, %0d of 16 chains or checks failed", failed);
      $fatal(1);
    end
    $finish;
  end

endmodule
