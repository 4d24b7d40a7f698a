r07: top placed within 5% of the period
=======================================

The placement of r05 (f11eb27) left the top at -2.178 ns. This run placed
the RTL again with the fixes that r05 had named but not yet timed, read
the paths, tried two repair passes on the placed database, and placed
once more with what those trials and the paths asked for.

First placement (flow and RTL at 7ae0863)
-----------------------------------------

``test_mode`` buffered by repair (ec17516), the partition's views written
again from its clock tree (one corner a session), and the shared placement
repair. From ``placed_func.txt`` of ``flow/lib/report_placed.tcl`` with the
strips' 1.15 ns offset as ideal latency::

   func slow setup WNS -0.474 TNS -22.156
   func fast hold WNS -0.787 TNS -2467.213   (before the clock tree)
   .../g_bank[1].u_bank/g_write_queue[0].u_write_queue.slot_valid[0]$_DFF_PN0_/Q
     -> .../g_bank[1].u_bank/g_strip[2].u_sram/u_sram/A_DIN[20]              -0.47
   u_partition1/lb_rd_column[5] -> .../g_bank[2].u_bank/g_strip[2].u_sram/u_sram/B_ADDR[3]   -0.43
   .../g_response_queue[0].u_response_queue.head$_DFFE_PN0P_/Q -> u_partition0/lb_rsp_data[43]   -0.40
   u_core_reset.delayed_n$_DFF_P_/Q -> .../g_bank[2].u_bank/strip_bist_read_addr[4]$_DFF_PN0_/RESET_B   -0.37

The strip enable's slew of r05 is gone: ``B_MEN`` of strip 0 now meets.
Two causes remained.

- Repair. The worst paths still carried single-drive fanout buffers in
  series: the write select of the A_DIN path passes four ``buf_1`` stages
  (0.64 to 0.78 ns each) and a ``nand3_1`` that drives 0.109 pF (1.19 ns).
  The log of ``3_5_place_dp`` shows why: the first repair pass sat at
  -0.822 ns for its last few hundred of 1,500 iterations, and the second
  pass (without buffering) ended at -0.449 ns with 205 endpoints left.
- Reset. The core reset synchronizer stood at the west edge, so its
  recovery path to bank 2, about 3 mm east, missed by 0.37 ns. Repair does not
  work on it.

Trials on that database
-----------------------

Each trial read ``3_place.odb``, ran repair, legalized inside the fences
and reported again (scripts kept with the run's build, not committed):

.. list-table::
   :header-rows: 1

   * - trial
     - repair
     - WNS after legalization (ns)
     - TNS (ns)
   * - 1
     - ``repair_timing -setup -repair_tns 0 -skip_last_gasp -match_cell_footprint``
     - -0.37
     - -20.47
   * - 2
     - trial 1, then ``-repair_tns 100 -setup_margin 0.1 -max_passes 10000``
     - -0.31
     - -0.39

With ``-repair_tns 0`` repair works on the single worst endpoint
(``Repairing 1 out of 246``), which it mended with two resizes; the pass
over every endpoint with a margin did the rest. The recovery path is
unchanged by either (-0.37 ns).

Second placement (RTL e229374, flow b4747b3)
---------------------------------------------

- The core reset synchronizer, its tie cells and the test-mode selects that
  drive ``core_rst_n`` and ``core_rst_early_n`` stand in the middle of the
  band after global placement (``FLW-0942 10 cells of the core reset
  synchronizer placed at (2562.0, 1996.1) um``). The pin's input to the
  first stage is asynchronous.
- The top's placement repair runs the two passes of trial 2 after the
  shared one (``flow/context_top/place_repair.tcl``).

The run went through global placement and repair_design with the flow of
e229374, stopped in the new repair with ``EST-0104 inconsistent
parasitics state`` (no estimate after ``global_connect``), and its
detailed-placement step was run again from ``3_4_place_resized.odb`` with
the hook of b4747b3. The RTL changes after e229374 (5e1318c) touch only
simulation assertions, so the netlist is the same.

From the repair log::

   final |  37 | 644 | 280 | ... | -0.800 | ...   (shared, with buffering)
   final |  41 | 424 | 280 | ... | -0.381 | ...   (shared, without buffering)
   final |   0 |   0 |   0 | ... | -0.392 | ...   (worst endpoint alone)
   final |   2 | 121 |  46 | ... | -0.314 | ...   (every endpoint, 0.1 ns margin)

From ``placed_func.txt``, ``placed_shift.txt`` and ``placed_capture.txt``::

   func slow setup WNS -0.314 TNS -0.389
   func slow hold WNS 0.237 TNS 0.000
   func fast hold WNS -0.787 TNS -2467.210   (before the clock tree)
   shift slow setup WNS 0.449
   capture slow setup WNS 0.449

   u_partition0/lb_rsp_column[1] (context_partition)    6.85    7.16   -0.31 (VIOLATED)
   u_partition0/lb_rsp_column[5] (context_partition)    6.83    6.91   -0.07 (VIOLATED)
   .../g_bank[3].u_bank/g_response_queue[1]...stored[29]$_DFF_P_/D    6.67    6.65    0.02 (MET)

The top is placed within 5% of the period at the slow corner (-0.314 ns
against -0.36 ns), with two endpoints failing, both response wires from
bank 2 to partition 0. The worst recovery slack is now +0.13 ns. Fast hold
before the clock tree (-0.787 ns, scan lockup latches and the engine
outputs behind the partitions) is left to the repair after the tree.
Placed utilization 54% (design area 8,812,249 um2 with the partitions and
SRAMs).

.. image:: pictures/context_top_r07_placed.png
