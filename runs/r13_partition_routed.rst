r13: the partition routed to GDS, and its first full sign-off
=============================================================

The partition of r08 (RTL de92d07, floorplan 6d8e43c) from its clock tree
to GDS, with flow b5eb4c4 for routing: antenna diodes at global routing,
one antenna round after detailed routing. Eight threads.

Routing (make route-partition)
------------------------------

Global routing took 5 min 53 s with no overflow::

   Total          1021864        555035           54.32%             0 /  0 /  0
   [INFO GRT-0012] Found 134 antenna violations.
   [INFO GRT-0015] Inserted 237 diodes.
   [INFO GRT-0015] Inserted 6 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

Detailed routing went from 34,931 violations at its first iteration to 0,
and with its antenna round took 1 h 39 min (the r08 run took 78 minutes for
detailed routing alone and over an hour more for three antenna rounds)::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 4091678 um.
   Total number of vias = 453177.
   [INFO ANT-0002] Found 3 net violations.

ECO stage (make eco-partition): three attempts, none finished
-------------------------------------------------------------

The routed database extracted with OpenRCX read ``setup WNS -0.773 TNS
-629.607, hold WNS -0.021`` (flow constraints, propagated clocks, one RC
model).

1. Setup repair crashed in buffer removal (``Signal 11`` in
   ``rsz::Resizer::stitchTrees`` under ``UnbufferMove``) after 120
   iterations at -0.468 ns, stalled on ``test_mode`` into a clock gate's
   SCE. Repair now skips buffer removal and holds ``scan_en`` and
   ``test_mode`` at 0 for setup, as functional mode does (8fe88c4, 1ab27b6).
2. Detailed routing stopped on ``[ERROR DRT-1010] Unsupported non-orthogonal
   wire ... on net lb_wr_data[93]``: extraction in the same session had
   changed the wires it read. Extraction now runs in a session of its own
   (8336147).
3. Setup repair reached ``final | ... | -0.024 | ... | 4`` (estimated),
   hold repair inserted 32 buffers, and detailed routing of the 183
   changed cells went from 2,130 violations to 0 in 45 minutes; then the
   antenna repair after it added 7 diodes and the second detailed route
   stopped: ``[ERROR DRT-0352] Input route guides are congested.`` The
   database was not yet written, so that result was lost. The ECO now
   writes its database right after routing and only reports antennas
   (01ab771); it has not run since.

Finishing (run by hand)
-----------------------

With the ECO's stamp missing, ``make final-partition`` would have run the
ECO again first, so finishing ran on the routing stage's database with the
flow's own steps (``do-finish do-gds``, the same commands that the
Makefile's final stage runs). The GDS is that of the route stage without
ECO. The flow's drop estimate::

   Worstcase IR drop: 6.10e-03 V
   Percentage drop  : 0.51 %

.. image:: pictures/context_partition_r13_routing.png

Scan shift on the routed netlist
--------------------------------

The steps of ``make scan-shift-sim-routed``, by hand for the same reason:
the netlist of 6_final.odb with SDF written from 6_final.spef at each
corner, scan_en changed 56 ns (slow) and 35 ns (fast) after the last rising
edge::

   slow: scan_shift: PASS, 16 chains of 500 to 500 flops hold all 8000 scan flops
   fast: scan_shift: PASS, 16 chains of 500 to 500 flops hold all 8000 scan flops
   self-test: scan_shift: FAIL, the chains hold 7999 flops but the netlist has 8000 scan flops   (swap, as required)

First full sign-off (signoff run signoff/context_partition.toml)
----------------------------------------------------------------

On the route stage's GDS, run at 01ab771 (the partition's RTL unchanged
since de92d07, the top's RTL that the bench reads unchanged since 5e1318c).
The command's own lines::

   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   FAIL  antenna      0 of 1 items passed
           fail nets: 3 nets break an antenna rule: u_write_back.arrival_info[13] on Metal3 ... (ratio 231.25, at most 200.00), net34594 on Metal3 ... (ratio 251.53, at most 200.00), net32411 on Metal3 ... (ratio 336.50, at most 200.00)
   PASS  crossings    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  bench        13 of 13 items passed
   PASS  equiv        5 of 5 items passed
   FAIL  electrical   15 of 28 items passed
           fail slew/func/slow_1p08V_125C: 45 pins over; worst u_left/g_entry[0].u_gate.u_cell/GATE 2.994 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 19 pins over; worst u_write_back.arrival_info[84]$_DFF_P_/Q 401.4 fF (at most 300)
   FAIL  slack        59 of 63 items passed
           fail setup/func/slow_1p08V_125C: -1.2618 ns (at least 0), u_ctu_command.last[2]$_DFFE_PN0P_/Q to u_above/g_entry[4].u_gate.u_cell/GATE; 2174 of 16070 endpoints miss, by 1433 ns in all
           fail hold/func/fast_1p32V_m40C: -0.00578 ns (at least 0), u_above/g_entry[15].value[60]$_DFF_P_/Q to u_above/g_entry[2].value[20]$_DFF_P_/SCD; 1 of 16070 endpoints miss
   PASS  corners      15 of 15 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       15 of 15 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          29 of 29 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   FAIL  gatesim      19 of 20 items passed
           fail final/test=shift: fails from seed1, seed2, seed3, ones: %Error: line_buffer_bypass_queue.sv:76: Assertion failed in context_top_tb.dut.u_line_buffer.g_bank[1].u_bank.g_read_queue[1].u_read_queue: ... push into a full buf
   PASS  power        3 of 3 items passed
   PASS  lvs          9 of 9 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VSS over its 49 pin shapes on Metal5; VDD over its 48 pin shapes on Metal5

   PASS  drc          3 of 3 items passed, 3434 s
           note: density was not checked
   FAIL  goals        0 of 1 items passed
           fail pending/bench_lb_reads_per_cycle: nothing fails under the pending row context_partition:goals:bench_lb_reads_per_cycle: remove the row
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for context_partition: run once with --record, and commit it
   figures: ... synth_cells=49010 die_area_um2=1.5707e+06 core_area_um2=1.5149e+06 cell_area_um2=1.0947e+06 wire_length_um=4.0917e+06 power_mw=55.017 period_ns=7.27 setup_slack_ns=-1.2618 hold_slack_ns=-0.00578
   SIGNOFF FAIL context_partition (not signed off): 23 passed; failed: gatesim, antenna, slack, electrical, goals, record

The static drop of the workload's 55.0 mW is 0.17% on VDD and 0.10% on
VSS. The read-rate row of the pending list no longer applies at the
partition, whose goal has no bound, and was removed. The record row needs a
run with --record, which has not been made.

The setup misses lie mostly on two paths: from the CTU command's
``adjacent`` and ``last`` registers through the above register file's read
into the query pipelines' records and the register file's clock gates
(1,696 of the flow's 1,830 misses before the ECO). One of them starts at an
inv_1 driving 0.149 pF (0.65 ns). The ECO's repair had reached -0.024 ns
on these paths in its estimate (attempt 3).

The shift-mode gatesim failure was an RTL assertion in the top's read
buffer. With real scan chains, shifting loads the partitions' request
registers with scan data. The buffers' assertions now judge again only
after a reset in functional mode (82bbb06). With that change,
``signoff run --only gatesim`` passes::

   PASS  gatesim      20 of 20 items passed, 577 s
