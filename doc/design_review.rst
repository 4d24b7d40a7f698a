Design review
=============

Each row is a fault found in the plan, with the case that shows it, its
severity, the fix now in the plan or the interface specification, and the
test or run that checks it. R1 to R13 come from the first reading of the
plan, S1 to S4 from a second reading after the fixes. Runs marked *later*
need a stage of the flow that has not been reached yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - One context copy serves three stages. In an H.264 macroblock, parse writes back block (1, 1) before the loop filter queries it, so the filter finds (1, 1) in left entry 1 where it needs (0, 1). A bottom-row write can also replace a line-buffer column that a trailing filter still reads.
     - high
     - A query returns the records stored at the end of the cycle before it is accepted, and the engine keeps the ordering rule of the specification. Copies per stage would triple the register files and do not fit the partition.
     - ``ordering`` (every stage's neighbors at the rule's limit), ``workload``
   * - R2
     - Availability ignored slice and tile edges. In a 1,920-pixel HEVC picture with a second slice from CTU 40, the left of CTU 40 and the above of CTUs 41 and 69 are in the other slice, while the above-right of CTU 69 is available. A first-row flag cannot express this.
     - high
     - The CTU command carries left, above and above-right usable bits, which enter availability.
     - ``edges``, including CTU 69's case, for every standard
   * - R3
     - Engines in wavefront order are whole CTUs apart, so their fills start on the same bank. With reads held in order in the partition, one waiting read stalls the next, and the rate falls to about 3.2 reads per cycle.
     - high
     - A four-entry read buffer per partition at each bank, and responses that carry their column, so the next read can go to another bank.
     - ``workload`` with engine offsets that are multiples of 4 (``FIGURE lb_reads_per_cycle`` at least 3.5)
   * - R4
     - If the three stages share one line-buffer read per cycle, three top-row queries in one cycle with nothing held need six reads, and the loop filter answers in cycle 11.
     - medium
     - The CTU command fills the above register file in column order, and every query reads the register files. Only the first queries of a CTU wait for the fill.
     - ``latency`` (``FIGURE read_latency_cycles`` at most 7), ``three_queries``
   * - R5
     - With ``CONTEXT_DEPTH`` at 8, block (0, 8) of a 64-pixel CTU needs left and above records that no entry holds, so every VP9 superblock and 64-pixel HEVC CTU fails.
     - medium
     - The depth stays 16. If the first synthesis is off, the planned size is corrected and the function is kept.
     - 64-pixel CTUs of every standard in ``workload``, ``ordering`` and ``edges``; trial synthesis for the area
   * - R6
     - Changing ``scan_en`` can add or drop group edges. At slow a pulse is still in the delay line for partitions 2 and 3 until about 47 and 56 ns, so raising ``scan_en`` at 40 ns gives them one shift more than the top, and dropping it early loses partition 3's last edge. Timing analysis cannot see this.
     - high
     - ``scan_en`` changes only while the tester holds ``clk`` low for two shift periods, no earlier than 56 ns after the last rising edge at slow and 35 ns at fast.
     - ``shift``, changing ``scan_en`` at the earliest allowed time with slow and fast delays; *later* on the netlist after scan insertion
   * - R7
     - The MBIST start broke the SRAM's ``BIST_EN`` rule. A start raised ``BIST_EN`` right after live port accesses, granted reads returned march data, buffered writes landed after ``BIST_EN`` fell, and a core reset during the test dropped ``BIST_EN`` with the clock running. Neither the SRAM's timing model nor its simulation model checks the rule.
     - high
     - A start is taken only when the line buffer is idle. ``MEN`` and ``BIST_MEN`` of both ports are low in the cycle before and after every change of ``BIST_EN``, at start, end and reset (through ``rst_early_n``), all three stay low in test mode, and ``line_buffer_sram`` asserts the rule.
     - ``mbist`` with a start refused under traffic and a reset during the test, ``resets``; *later* ``mbist`` on the final netlist
   * - R8
     - Forwarding missed a write still waiting in its partition. Partition 0 has two writes at bank 1 and a third, to column 13, held inside the partition; partition 2 reads column 13 a cycle later, finds no match at the bank and gets the old record.
     - high
     - Writes are sent against credits, so a write that leaves the partition reaches its bank's four-entry write buffer a fixed two cycles later, where forwarding sees it. The wavefront rule orders the reader after the write has left its partition.
     - ``ordering`` with every write buffer full and a read one cycle after each write; ``make model``
   * - R9
     - In shift, partition 3's edge comes at 33.6 ns at slow and the line's 5% derate (1.7 ns) is not common, so partition-to-top paths have 4.7 ns and requests into the SRAM pins fail setup. An exception written for scan flops alone does not reach the SRAM pins.
     - medium
     - ``MEN``, ``BIST_MEN`` and ``BIST_EN`` stay low in test mode. Functional paths between groups are false in ``shift`` only, in both directions, one exception per port group with its reason. The chain crossings stay timed.
     - *later* shift timing at both corners, at both levels and flat, after clock tree synthesis
   * - R10
     - With a reset asserted asynchronously, the banks clear at once while partition 3, 3 mm away, still shows ready at the next edge, accepts a query and sends a read that is never answered.
     - medium
     - The core reset asserts and releases on a ``clk`` edge, from one net that reaches every register of both levels within a cycle, timed by recovery and removal.
     - ``resets`` (each reset alone in mid-traffic, an access in the first cycle after it); *later* recovery and removal in the timing runs
   * - R11
     - The partition was planned at 0.40 mm2, but the register files (3,168 flops, about 0.20 mm2), nine 96-bit read ports (0.10 to 0.17 mm2) and about 900 output registers (0.06 mm2) already exceed it.
     - high
     - The plan uses 0.50 mm2 (930 um square, top 3,920 x 2,450 um) and states the row's limit of about 0.60 mm2. The partition RTL is written lean.
     - trial synthesis against the planned figures; the floorplan check in CI
   * - R12
     - ``A_DIN`` hold is up to 1.07 ns at slow. With 0.05 ns of hold uncertainty and 0.34 ns clock to output, the strip needs an offset of 0.78 ns before derates, so the 0.7 ns first planned fails, and at fast there was no margin. Delay cells on some 1,400 SRAM input pins would cost 4 to 5% of the top.
     - high
     - Each strip's clock runs at least 1.0 ns at slow and 0.5 ns at fast ahead of its bank registers, charged to the request path, which keeps 5.60 ns.
     - *later* hold at the SRAM pins at both corners after clock tree synthesis and on the routed top; hold-buffer share at the top
   * - R13
     - Each of the 4,220 engine ports needs a buffer at the top, but the partitions stood on the south edge with no rows under the pins. A buffer in a channel drives up to 830 um of wire (0.43 ns with ``sg13g2_buf_2``), over the 0.3 ns between the top's 2.9 ns and the partition's 3.2 ns.
     - medium
     - A 25 um band of rows along the south edge holds each buffer under its pin.
     - the floorplan check for the band; *later* the electrical check and the engine-port budgets on the routed top
   * - S1
     - With bank = column mod 4, the 17th read of every 64-pixel CTU goes to bank 0, which then takes 20 of every 68 reads of four engines and caps the fill at 3.4 reads per cycle.
     - high
     - Column c is in bank (c + c div 16) mod 4, so the extra read moves from bank to bank along the row.
     - ``workload``; the model's throughput estimate (``make model``)
   * - S2
     - A late fill response overwrote a newer write-back in the above register file, and a bottom-row write could overtake its own column's fill read, so the fill returned the new record.
     - high
     - Above entries carry write marks. A fill response never overwrites a written entry, and still serves the queries accepted before the write-back. A bottom-row write leaves the partition only after its column's fill response.
     - ``ordering``
   * - S3
     - Several banks could answer one partition in the same cycle, while the partition takes one response per cycle.
     - high
     - Each bank has a two-entry response buffer per partition, grants a read only when that buffer has room, and each partition takes its responses round robin over the banks.
     - ``ordering``, ``workload``
   * - S4
     - An APB access in the first ``pclk`` cycle after ``presetn`` rose was acknowledged and lost.
     - medium
     - ``apb_pready`` comes from a register cleared by the synchronized APB reset, so the access waits for it and then completes.
     - ``resets`` (an access in the first cycle after ``presetn`` ends)
