r14: the partition's routed ECO, and the top's clock tree and route
===================================================================

The partition's ECO stage (``make eco-partition``) ran three times on the
r13 routing, each time with a fix from the run before. The top ran again
from synthesis with the reset input delays counted from the pin (daaf52b),
then through its clock tree (flow 172f93e) to routing. RTL 82bbb06, eight
threads for the partition, four to six for the top.

Partition ECO
-------------

The stage now reads sign-off's own extraction of the routed database
(``signoff run --only parasitics -D layout=5_3_fillcell``, one SPEF a
corner). It reads the r13 layout exactly as sign-off did, where the flow's
single-model extraction had read -0.773 ns::

   routed: setup WNS -1.262 TNS -1449.445, hold WNS -0.006 TNS -0.006

.. list-table::
   :header-rows: 1

   * - attempt
     - repair
     - repair's estimate
     - after routing (flow's extraction)
   * - 1
     - repair_design, then setup repair on the SPEF alone
     - -0.612 ns, 259 endpoints; no buffer could be placed (``RSZ-0075 makeBufferedNet failed``)
     - -4.917 ns
   * - 2
     - the same, with new nets estimated from placement
     - -0.819 ns, 309 endpoints
     - -3.189 ns
   * - 3
     - sizing and pin swaps only, new nets estimated from placement
     - -0.366 ns, 69 endpoints
     - -0.022 ns (TNS -0.046) with ``scan_en`` and ``test_mode`` at 0

In the first two attempts the worst path ran through a fanout buffer that
repair_design had added to the above register file and that legalization
had placed away from its loads::

   8    0.852    5.274    3.176    8.627 ^ u_above/fanout34726/X (sg13g2_buf_1)    attempt 1
   8    0.988    2.875    1.558    7.138 ^ u_above/fanout34726/X (sg13g2_buf_2)    attempt 2

The stage therefore repairs setup by sizing and pin swaps only (flow
127070d and b1b5335), and the slew and capacitance misses stay on the miss
list. Hold repair added 80 buffers (hold +0.035 ns afterwards). Detailed
routing of the 301 changed cells took 1 h 19 min: 5,008 violations at the
first iteration, 97 for two stubborn iterations, then 9 and 0. The
antenna check after the ECO found 5 nets (3 before it).

Top from synthesis to routing
-----------------------------

Placement repeated r11 (``Upsizing round 1: 12 cells``). The clock stage
(36 min) used 250 um between root repeaters and bounded repair::

   u_partition0: 2 delay cells, clk pin 4.205 ns plus view insertion 2.010 ns against top registers 6.178 ns (slow)
   strip offsets 0.953 to 1.255 ns (slow)
   repair: -1.440 -> -0.622 ns setup (249 endpoints), hold -0.263 ns left at u_partition3/eng_wb_by[2]

The first global route kept about 450 overflowing cells, most of them in
the port band under partition 3 (for example ``capacity:22 usage:30`` at
(4075, 14) um) and at macro edges. After 30 rounds the router began taking
the non-default rule off clock nets and started its rounds again, so it was
stopped. The second run (flow 385f3f1) took the tree's non-default rules
off 477 nets first, stopped the congestion rounds at 15 and let the
overflow pass (``-allow_congestion``). It ended its rounds at::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          808009        263210           32.58%             1 /  3 / 106
   Metal3         1408309        525287           37.30%             8 /  1 / 444
   Metal4         1989088        434125           21.83%             1 /  2 / 61
   Metal5         2408104        685223           28.45%             8 /  0 / 244
   Total          6613510       1907845           28.85%            18 /  6 / 855

but the flow's incremental route after its power recovery takes no
``-allow_congestion`` and stopped the stage::

   [ERROR GRT-0116] Global routing finished with congestion.

The top therefore has no routed database. 697 of the 855 sit in the port
band under partitions 2 and 3 (horizontal, Metal3 and Metal5) and must be
removed there, by spreading the port buffers or widening the band, before
the top can route.

.. image:: pictures/context_top_r14_cts.png

Partition sign-off after the ECO
--------------------------------

``signoff run signoff/context_partition.toml --record`` on the ECO's GDS,
with every check but ``drc`` and ``parasitics`` (``drc`` ran in a run of
its own); figures in ``runs/signoff.csv``. The command's lines::

   PASS  lock, design, size, placement, structure, crossings, grid, equiv, rtl, coverage, corners, bench,
         mutants, exceptions, constrained, clocks, sdc, routing, gatesim (20 of 20), lvs (9 of 9), power, ir
   OPEN  antenna      5 nets break an antenna rule: ... (ratio 231.25, at most 200.00), ... (ratio 221.33), ... (ratio 200.73) and 2 more
   FAIL  electrical   15 of 28 items passed
           slew/func/slow_1p08V_125C: 36 pins over; worst u_left/g_entry[0].u_gate.u_cell/GATE 2.994 ns (at most 2.507)
           capacitance/func/slow_1p08V_125C: 18 pins over; worst u_write_back.arrival_info[84]$_DFF_P_/Q 401.1 fF (at most 300)
           port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   FAIL  slack        62 of 66 items passed
           setup/func/slow_1p08V_125C: -0.32262 ns (at least 0), u_ctu_command.last[2]$_DFFE_PN0P_/Q to
           g_stage[0].u_query/g_slot[1].left_record[15]$_DFF_P_/D; 769 of 16070 endpoints miss, by 60.52 ns in all
           (the other three: the hold rows of r13, which nothing fails under any more)

.. list-table::
   :header-rows: 1

   * - figure
     - r13, no ECO
     - r14, after the ECO
   * - setup WNS, func slow
     - -1.262 ns, 2,174 endpoints
     - -0.323 ns, 769 endpoints
   * - setup TNS
     - -1,433 ns
     - -60.5 ns
   * - hold WNS, fast
     - -0.006 ns
     - +0.030 ns
   * - slew pins over, slow
     - 45
     - 36
   * - capacitance pins over, slow
     - 19
     - 18
   * - antenna nets
     - 3
     - 5
   * - power in the workload
     - 55.02 mW
     - 55.07 mW
   * - static IR drop, VDD and VSS
     - 0.17% and 0.10%
     - 0.17% and 0.10%

DRC ran on its own (``--only drc``, 53 min) and passed, density not
checked::

   PASS  drc          3 of 3 items passed, 3193 s

The port-buffer miss is new with this sign-off version: the flow buffers the
ports before scan stitching, so each chain's last flop drives its
``scan_out`` port and its own logic. The shift configuration
(``context_partition_shift.toml --only power,ir``) passed: 10.72 mW at the
40 ns shift period, 0.026% drop on VDD and 0.016% on VSS. The scan shift
simulation of the routed netlist with extracted delays (``make
scan-shift-sim-routed``) passed at slow and fast, and its self-test failed
the damaged copy as required::

   scan_shift: PASS, 16 chains of 500 to 500 flops hold all 8000 scan flops
   scan_shift: FAIL, the chains hold 7999 flops but the netlist has 8000 scan flops   (self-test)

.. image:: pictures/context_partition_r14_eco.png

Not run or not finished
-----------------------

- The top's routing (stopped at global routing, above), ECO, GDS, full
  sign-off, shift configuration, MBIST and TAP gate-level runs, and the own
  layout checks.
