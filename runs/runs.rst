Runs
====

One row per run that decided something. Timing is the slow corner in
``func`` (5% derates, 0.22 ns setup uncertainty, ideal clocks before the
clock tree), from ``make report-LEVEL``; hold is the worst of both corners.
Overflow comes from global routing and the DRC count from detailed routing (its violation count at the last iteration that ran).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`r01_partition_first_place`
     - partition
     - f98a196 to 8309fae (a copy of that time)
     - placement
     - -0.95
     - -334.7
     - not read
     - not run
     - not run
     - 0.73 mm2 synthesized
   * - :doc:`r02_partition_command_inputs`
     - partition
     - f8d9504
     - placement
     - -3.17
     - -56.1
     - +0.087
     - not run
     - not run
     - 737,419 synthesized
   * - :doc:`r02_partition_command_inputs`
     - partition
     - 506022e
     - placement
     - -0.039
     - -0.128
     - +0.087
     - not run
     - not run
     - 765,349 synthesized, 881,368 with scan flops
   * - :doc:`r03_top_first_place`
     - top
     - 583c0a2 or earlier
     - placement
     - -1.974
     - -52.8
     - -0.770 (fast, before the clock tree)
     - not run
     - not run
     - 1,156,303 of top logic, 54.4% placed
   * - :doc:`r04_read_rate`
     - bench
     - 583c0a2 to 5b3f130
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 3.08 reads per cycle (target 3.5)
   * - :doc:`r05_top_structure`
     - top
     - 6bffbb9
     - placement
     - -2.787
     - -90.1
     - -0.760 (fast, before the clock tree)
     - not run
     - not run
     - 46.2% placed utilization
   * - :doc:`r05_top_structure`
     - top
     - 6bffbb9, flow 805ab7d
     - clock tree, stopped in its repair
     - not read
     - not read
     - not read
     - not run
     - not run
     - strip offsets 1.01 to 1.35 ns at slow; insertion about 6.1 ns at slow
   * - :doc:`r06_partition_route`
     - partition
     - de92d07, flow f033309
     - clock tree
     - -0.020 placed, -0.004 after the tree (flow's figure)
     - -0.099 placed
     - +0.087 placed (fast)
     - 679 at global route (flow 73c7bb5)
     - not run
     - 875,381 placed, 58%
   * - :doc:`r05_top_structure`
     - top
     - f11eb27
     - placement
     - -2.178
     - -124.6
     - -0.761 (fast, before the clock tree)
     - not run
     - not run
     - 
   * - :doc:`r05_top_structure`
     - top
     - abf0d65
     - detailed placement failed (DPL-0017)
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`r07_top_placed`
     - top
     - 7ae0863
     - placement
     - -0.474
     - -22.2
     - -0.787 (fast, before the clock tree)
     - not run
     - not run
     - 
   * - :doc:`r07_top_placed`
     - top
     - e229374, flow b4747b3
     - placement
     - -0.314
     - -0.389
     - -0.787 (fast, before the clock tree)
     - not run
     - not run
     - 54% placed
   * - :doc:`r08_partition_route`
     - partition
     - de92d07, flow 291531f
     - detailed routing, stopped after iteration 4
     - -1.906 at global route (flow's figure)
     - 
     - 
     - 679
     - 4565 after iteration 4
     - 875,381 placed, 58%
   * - :doc:`r08_partition_route`
     - partition
     - de92d07, flow 6d8e43c
     - global routing
     - -0.050 placed
     - -0.740 placed
     - +0.088 placed (fast)
     - 0
     - 
     - 875,381 placed, 58%
   * - :doc:`r09_top_clock`
     - top
     - e229374, flow 9daaccb
     - clock tree probe without repair
     - -6.03 (-1.23 in clk)
     - 
     - -0.79 (fast)
     - not run
     - not run
     - strip offsets 1.08 to 1.45 ns slow; partitions within 0.1 ns of the top registers
   * - :doc:`r10_top_new_views`
     - top
     - 5e1318c, flow 9daaccb
     - placement on the partition's r08 views
     - -0.432
     - -1.009
     - -0.709 (fast, before the clock tree)
     - not run
     - not run
     - 
   * - :doc:`r10_top_new_views`
     - top
     - 5e1318c, flow b114c3e
     - detailed placement failed (DPL-0017)
     - -0.354 (flow's repair)
     - 
     - 
     - 
     - 
     - 
   * - :doc:`r11_top_upsized`
     - top
     - 5e1318c, flow 5c3aa32
     - placement on the partition's r08 views
     - +0.066
     - 0.000
     - -0.709 (fast, before the clock tree)
     - not run
     - not run
     - 8,635,379 with macros (53%)
   * - :doc:`r12_top_clock_probe`
     - top
     - 5e1318c, flow b513643
     - clock tree (stage stopped in repair; probes without repair)
     - -1.44 (probe at 250 um, resets from the pin)
     - 
     - -1.34 (probe, before repair)
     - not run
     - not run
     - 
   * - :doc:`r13_partition_routed`
     - partition
     - de92d07, flow b5eb4c4 (route), by hand to GDS
     - GDS and full sign-off, no ECO
     - -1.262 (sign-off)
     - -1433 (sign-off)
     - -0.006 (fast, sign-off)
     - 0
     - 0 (3 antenna nets)
     - 
   * - :doc:`r14_routed_eco`
     - partition
     - 82bbb06 (partition RTL as de92d07), flow b1b5335
     - GDS after the routed ECO, full sign-off
     - -0.323 (sign-off)
     - -60.5 (sign-off)
     - +0.030 (fast, sign-off)
     - 0
     - 0 (5 antenna nets)
     - 1,097,260 (sign-off)
   * - :doc:`r14_routed_eco`
     - top
     - 82bbb06, flow 385f3f1
     - clock tree; global routing stopped (GRT-0116)
     - -0.622 (flow's figure after the tree)
     - -30.5 (flow's figure)
     - -0.263 (flow's figure)
     - 855 after 15 rounds
     - not run
     - 
   * - :doc:`r15_port_band`
     - top
     - 82bbb06, flow 0266263
     - clock tree; global routing, antenna repair unfinished
     - -1.141 (flow's figure after the tree, scan_en free)
     - -67.0 (flow's figure, endpoint TNS)
     - -0.243 (flow's figure)
     - 359 after 15 rounds
     - not run
     - 
   * - :doc:`r15_port_band`
     - partition
     - 82bbb06, flow 0d0e019
     - second routed ECO, detailed routing stopped at 43 violations
     - -1.262 (sign-off, before the ECO)
     - 
     - 
     - 
     - 43 (stopped)
     - 
   * - :doc:`r16_routed_top`
     - partition
     - 82bbb06, flow c3f587b (stage edits after it inert on the partition)
     - GDS after the third routed ECO, sign-off in every mode (DRC apart)
     - -0.604 (sign-off)
     - -323 (sign-off)
     - +0.030 (fast, sign-off)
     - 0
     - 0 (8 antenna nets)
     - 1,098,480 (sign-off)
   * - :doc:`r16_routed_top`
     - top
     - 82bbb06, flow e4f2061 (finishing daa20c5)
     - GDS after the routed ECO; sign-off run unfinished
     - -0.419 (sign-off, before the ECO); -0.555 (flow's figure after it)
     - 
     - -5.556 (shift, slow, sign-off, before the ECO); -0.438 (flow's figure after it)
     - 359 after 15 rounds
     - 16 after routing, 5 after the ECO (219 antenna nets)
     - 
   * - :doc:`r17_final_round`
     - top
     - 82bbb06, flow daa20c5 (the r16 database)
     - sign-off timing with the partition's routed views
     - -1.136 (sign-off)
     - -248.5 (sign-off)
     - -1.033 (func, slow), -5.651 (shift, slow), -3.306 (capture, slow), sign-off
     - 
     - 5 (r16)
     - 
   * - :doc:`r17_final_round`
     - top
     - 82bbb06, flow 56763a5
     - second ECO round of the final stage; detailed routing stopped after four iterations
     - -1.488 (flow's estimate before routing)
     - -168.2 (flow's estimate)
     - -0.300 (flow's estimate)
     - congested (GRT-0115)
     - 90,185 (stopped)
     - 
   * - :doc:`r18_final_round_routed`
     - top
     - 82bbb06, flow d5f8781
     - second ECO round without functional hold repair, routed to GDS; sign-off but DRC
     - -1.303 (sign-off)
     - -187.6 (sign-off)
     - -5.653 (sign-off, shift); -1.049 in func
     - no congestion warning (incremental)
     - 0; 6 antenna nets (sign-off)
     - 1.64 mm2 (sign-off's cell area)
   * - :doc:`r19_grid_and_edges`
     - top
     - 82bbb06, flow 78bc52e (GDS after the patch of 4c8a109)
     - second ECO round with a stronger supply grid, clear partition edge strips and full scan-pin delay chains, routed to GDS; sign-off but DRC
     - -1.265 (sign-off)
     - -200.6 (sign-off)
     - -5.660 (sign-off, shift); -1.037 in func
     - no congestion warning (incremental)
     - 0; 11 antenna nets (sign-off)
     - 1.65 mm2 (sign-off's cell area)
   * - :doc:`r20_clock_pins_and_wells`
     - top
     - 82bbb06, flow fcec669
     - second ECO round with an sg13g2_buf_16 at each partition clk pin, the rows under the SRAMs cut for well spacing and the corrected taps, routed to GDS; sign-off but DRC, and DRC in a run of its own
     - -0.641 (sign-off)
     - -169.3 (sign-off)
     - -5.626 (sign-off, shift); -0.374 in func
     - no congestion warning (incremental)
     - 0; 16 antenna nets (sign-off); DRC (main rules) clean
     - 1.65 mm2 (sign-off's cell area)
   * - :doc:`r21_engine_and_capture_holds`
     - top
     - 82bbb06, flow 49cb479 (first run)
     - second ECO round with engine-input delay cells under all four partitions; stopped in detailed routing
     - 
     - 
     - -0.016 in func (the round's estimate)
     - the incremental route ended with congestion (GRT-0115)
     - 990 after eight iterations, Metal5 shorts over partitions 2 and 3; stopped
     - 
   * - :doc:`r21_engine_and_capture_holds`
     - top
     - 82bbb06, flow 1e64bf7 (third run)
     - second ECO round with engine-input delay cells under partitions 0 and 1, shift and capture hold lists and a buffer at every SRAM input over its slew limit, routed to GDS; sign-off of timing, electrical, clocks, antenna, routing, LVS, power and IR
     - -10.579 (sign-off; -0.630 away from partition 1's engine inputs)
     - -303.8 (sign-off)
     - -5.695 (sign-off, shift); -0.374 in func
     - the incremental route ended with congestion (GRT-0115)
     - 0; 17 antenna nets (sign-off); DRC not run
     - 1.65 mm2 (1,652,093 um2 of standard cells, read by the hold-share check)
   * - :doc:`r22_engine_holds_in_partition`
     - partition
     - 82bbb06, flow b83ec29
     - final round: 148 delay cells at the engine inputs from the top's table, routed to GDS; full sign-off
     - -0.604 (sign-off)
     - -326 (sign-off)
     - +0.030 (sign-off, fast)
     - no congestion warning (incremental)
     - 0; 46 antenna nets (sign-off, 8 before); DRC clean
     - 1.10 mm2 (sign-off's cell area)
   * - :doc:`r22_engine_holds_in_partition`
     - top
     - 82bbb06, flow 3aeb314
     - second ECO round on the r22 partition views, the APB test clock read with its wire, routed to GDS; sign-off of every check but DRC
     - -0.637 (sign-off)
     - -169.3 (sign-off)
     - -4.983 (sign-off, shift); +0.067 at slow and -0.021 at fast in func
     - no congestion warning (incremental)
     - 0; 13 antenna nets (sign-off)
     - 1.65 mm2 (1,653,985 um2 of standard cells, read by the hold-share check)
   * - :doc:`r23_antennas_and_response_holds`
     - partition
     - 82bbb06, flow fc25e62
     - final stage with the antenna session after the engine-input round, routed to GDS; full sign-off OPEN, no failing check
     - -0.603 (sign-off)
     - -323.3 (sign-off)
     - +0.029 (sign-off)
     - no congestion warning (incremental)
     - 0; 1 antenna net (sign-off, 46 before the session); DRC clean
     - 1.10 mm2 (sign-off's cell area)
   * - :doc:`r23_antennas_and_response_holds`
     - top
     - 82bbb06, flow 3a42a98
     - second ECO round with line-buffer input delay cells, trst_n tree and two antenna rounds, routed to GDS; sign-off killed for memory before its timing verdicts
     - not judged (+1.938 at fast in func, sign-off's timing file)
     - not judged
     - not judged (-0.005 at fast in func, sign-off's timing file)
     - no congestion warning (incremental)
     - 0; 3 antenna nets (sign-off's antenna check)
     - not read
   * - :doc:`r24_views_without_driving_cells`
     - top
     - 82bbb06, layout of flow 3a42a98, partition views of ad5968a
     - the r23 top signed off with the partition's routed views written without driving cells, every check but DRC (DRC: r23); FAIL only on two stale pending rows, removed
     - -0.649 (sign-off)
     - -182.3 (sign-off)
     - +0.024 (fast, func; shift and capture miss, see the record)
     - no congestion warning (incremental)
     - 0; 3 antenna nets (sign-off)
     - 1.65 mm2 (sign-off's cell area)
   * - :doc:`r24_views_without_driving_cells`
     - top
     - 82bbb06, flow f7653c3
     - final stage on the new views with a third antenna round, routed to GDS; sign-off's antenna, parasitics, timing, electrical and corners checks only; new recovery miss -0.016
     - -0.659 (sign-off)
     - -169.3 (sign-off)
     - +0.030 (fast, func; shift and capture miss as in r23)
     - no congestion warning (incremental)
     - 0; 0 antenna nets (sign-off)
     - not read
   * - :doc:`r25_new_rtl_and_saturated_workload`
     - partition
     - be9757e, flow 333561a
     - global routing after the clock tree; stopped: placement packed by routability mode (target density up to 0.96)
     - -0.062 placed
     - -2.1 placed
     - +0.087 placed (fast)
     - 22,055
     - not run
     - 0.877 mm2 at global placement
   * - :doc:`r25_new_rtl_and_saturated_workload`
     - partition
     - be9757e, flow 0b5f098 (final stage at 9675107)
     - GDS through the ECO and the final stage (engine-input round, antenna session); sign-off, see the record
     - -0.059 placed, +0.001 after the tree (flow's figure)
     - -0.95 placed
     - +0.012 after the tree (flow's figure)
     - 0
     - 0 after routing, the ECO and the final stage; 2 antenna nets in the flow's check after the antenna session
     - 0.877 mm2 at global placement
   * - :doc:`r25_new_rtl_and_saturated_workload`
     - top
     - be9757e, flow 0b5f098 and 9675107
     - global routing; stopped: the port band overflowed at each partition's west end
     - not read
     - 
     - 
     - 7,099 (flow 0b5f098), 6,611 (9675107)
     - not run
     - 
   * - :doc:`r25_new_rtl_and_saturated_workload`
     - top
     - be9757e, flow 9675107 with a 40 um port band (the change of c3a5542), scratch build
     - detailed routing, a trial
     - not read
     - 
     - 
     - 139
     - 0 after 5 iterations (37,005, 4,895, 3,622, 43, 0), 22 min
     - 
   * - :doc:`r26_both_levels_on_the_committed_flow`
     - partition
     - be9757e, flow c3a5542 (40 um port band)
     - GDS through the ECO and the final stage; sign-off of every check (DRC in a run of its own): setup, one output budget, electrical, clock slew and antennas open
     - -1.021 (sign-off)
     - -424.9 (sign-off)
     - +0.012 (fast, sign-off)
     - 0
     - 0 after routing, the ECO and the final stage; 2 antenna nets (sign-off)
     - 1.11 mm2 (sign-off's cell area)
   * - :doc:`r26_both_levels_on_the_committed_flow`
     - partition
     - be9757e, r25 partition's ECO input, trial ECO of ``runs/r26_trial_eco_resize_in_place.diff``, scratch build
     - ECO, a trial: resized cells without room in place take their former master again
     - -1.208 (the ECO's own extraction; -1.788 with the committed ECO in r25)
     - -362.8 (the ECO's own extraction; -511.3 in r25)
     - -0.012
     - 
     - 0 after 23 iterations
     - 
   * - :doc:`r26_both_levels_on_the_committed_flow`
     - top
     - be9757e, flow c3a5542 with the final round of 86665c4, on the r26 partition
     - GDS with LEF and Liberty views (typical view again at 40de684); sign-off of timing, electrical, antenna, power, IR drop and the layout checks beside them (no DRC, LVS, equivalence or gate-level simulation)
     - -0.861 (sign-off)
     - -46.7 (sign-off)
     - -0.094 (fast, func, 9 endpoints; shift and capture miss, see the record)
     - 170
     - 0 after routing, the ECO and the final round; 1 antenna net (sign-off)
     - not read
   * - :doc:`r27_hold_eco_and_sustained_run`
     - partition
     - be9757e, flow c3a5542 (the r26 layout), bench b1262bf
     - whole sign-off run on the sustained run, DRC included: setup, one output budget, electrical, clock slew and antennas open
     - -1.021 (sign-off)
     - -424.9 (sign-off)
     - +0.012 (fast, sign-off)
     - 0
     - 0; 2 antenna nets (sign-off)
     - 1.11 mm2 (sign-off's cell area)
   * - :doc:`r27_hold_eco_and_sustained_run`
     - top
     - be9757e, the r26 top after the hold ECO of 7c92e94, bench b1262bf
     - hold ECO on the finished layout (5 resizes, 20 delay cells), finished again; sign-off of every check in four runs: setup, shift and capture timing, electrical, clock slew, IR drop, size, equivalence and RTL match open
     - -0.861 (sign-off)
     - -46.7 (sign-off)
     - +0.002 (fast, func); shift and capture miss, see the record
     - 170
     - 0 after the hold ECO and its antenna round; no antenna net (sign-off)
     - 1.67 mm2 (sign-off's cell area)
   * - :doc:`r28_rebuild_with_the_tap_mend`
     - partition
     - be9757e, flow c3a5542, built again at ad9a698 on a new machine, bench b1262bf
     - GDS with views; whole sign-off run (OPEN: setup, one output budget, electrical, clock slew, antennas), the same figures as r27
     - -1.021 (sign-off)
     - -424.9 (sign-off)
     - +0.012 (fast, sign-off)
     - 0
     - 0 after routing, the ECO and the final stage; 2 antenna nets (sign-off)
     - 1.11 mm2 (sign-off's cell area)
   * - :doc:`r28_rebuild_with_the_tap_mend`
     - top
     - be9757e, flow ad9a698 (the tap step's mend of d9c5fef), on the r28 partition
     - GDS after the hold ECO; not signed off
     - -0.861 (the hold ECO's reading of sign-off's extraction)
     - -46.8 (the same)
     - +0.002 (the hold ECO's own reading after its edits, before routing)
     - 170
     - 0 after routing, the ECO, the final round and the hold ECO
     - not read
