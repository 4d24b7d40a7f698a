r28: both levels built again from the committed flow, the top with the tap mend
===============================================================================

The machine that held the r26 and r27 build folders was replaced, and its
build folders were lost with it. Both levels were built again from the
committed files at ad9a698 (RTL be9757e; partition flow c3a5542; top flow
with the final round of 86665c4, the tap step's mend of d9c5fef and the
hold ECO of c727793), in the main checkout with its build folder under
/var/cache, at the thread counts of r25 and r26 for each stage.

Commands, threads and times::

   make cts-partition NUM_CORES=6                                14:55 to 15:01
   make abstract-partition NUM_CORES=6                           15:01 to 15:02
   make final-partition NUM_CORES=8 ANTENNA_CORES=4              15:02 to 18:11
   make abstract-routed-partition NUM_CORES=4                    18:11 to 18:13
   make eco-top NUM_CORES=6                                      15:03 to 17:12
   signoff run signoff/context_top.toml --only parasitics -j 8 -D layout=5_4_eco \
     -D partition_views=build/context_partition/abstract --out build/context_top/final_parasitics
                                                                 17:12 to 17:36
   make final-top NUM_CORES=12                                   18:13 to 19:16
   make hold-top NUM_CORES=8                                     19:16 to 20:14
   make abstract-routed-top NUM_CORES=4                          20:14 to 20:18
   signoff run signoff/context_partition.toml -j 4 --record --out build/signoff/context_partition
                                                                 18:13 to 18:51
   signoff run signoff/context_partition_shift.toml --only power,ir -j 2 \
     --out build/signoff/context_partition_shift                 18:51 to 19:01

The top's final stage finds the extraction of its ECO's database under a
stamp of its own; that command was run by hand, as the stage writes it, as
soon as the ECO had ended, and its stamp set, as in r26.

The rebuild repeats r26
-----------------------

Every figure that the flow prints and that r26 recorded came out the same:

.. list-table::
   :header-rows: 1

   * - figure
     - r26
     - r28
   * - partition global routing, Metal2 to Metal4
     - 71.6%, 55.6%, 42.2%, 0 overflow
     - 71.61%, 55.56%, 42.20%, 0 overflow
   * - partition ECO (``reports/eco.txt``)
     - routed -1.653 ns (TNS -1108.070); 1040 cells; after the ECO -0.671 ns, hold +0.038 ns
     - the same
   * - partition engine-input round
     - 148 of 167 inputs below 0.08 ns; -1.021 ns (TNS -425.9), hold +0.046 ns
     - the same; its antenna session left 2 nets with 0 routing violations
   * - top global routing
     - 170 overflow (Metal5 137, Metal3 32, Metal2 1)
     - the same
   * - top ECO (``reports/eco.txt``)
     - routed -4.629 ns; 979 drivers upsized, 188 nets split, 2129 diodes; 2451 cells; -1.006 ns with scan_en and test_mode at 0
     - the same
   * - top final round (``logs/5_6_mend.log``)
     - -1.254 ns after setup repair; 2036 cells, 2222 nets; antenna nets 266, 11, 1, 1
     - the same

The partition's whole sign-off run reads what r27 read, figure for
figure (below), and wrote no change to ``runs/signoff.csv``.

The top's tap step
------------------

The final round's tap step (``logs/5_5_taps.log``)::

   VDD: 145086 TopVia2 cuts added in the crossings of its straps, 0 left out within a cut pitch of a cut already there.
   VSS: 152102 TopVia2 cuts added in the crossings of its straps, 1 left out within a cut pitch of a cut already there.

The one VSS cut left out is the one that overlapped the floorplan's via
stack at (3847.82, 50.47) um in the r26 and r27 tops, where their DRC read
the TV2.a marker. Sign-off's DRC has not run on this top yet.

Partition sign-off
------------------

``signoff run signoff/context_partition.toml -j 4 --record``, every check::

   SIGNOFF OPEN context_partition (not signed off): 23 passed; open: antenna, slack, clocks, electrical;
     not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Pass: DRC (3 of 3 items), LVS (9 of 9), equivalence, RTL match, crossings,
routing, grid, parasitics, corners, constrained, exceptions, sdc, bench
(13 of 13), coverage, mutants, gate-level simulation (20 of 20), power
(90.13 mW: internal 54.48, switching 35.63, clock 20.70) and IR drop
(0.235% on VDD, 2.82 mV, and 0.157% on VSS, against 0.5%). Open, each a row of
``signoff/pending`` with the same figure as in r27: setup -1.021 ns at
slow (1,687 of 16,110 endpoints, TNS -424.9), the output budget of
``lb_wr_bank[0]`` (-0.023 ns), 2 slew and 1 capacitance pins at slow, 3
clock pins at 184.32 ps (typical) and 2 antenna nets. Hold: +0.012 ns at
fast, +0.054 at typical, +0.087 at slow. The shift configuration's power
and IR drop: 26.70 mW, 0.036% on VDD and 0.035% on VSS, pass.

The partition's layout is that of r26, so its picture is
``pictures/context_partition_r26_routing.png``.

Top
---

The final round's figures are those of r26 (table above), and its
antenna session left 1 net, as in r26. The hold ECO
(``reports/hold_eco.txt``, shortened) repeats r27's::

   antenna nets on the finished layout: 1
   finished layout (functional mode): setup WNS -0.861 TNS -46.798, hold WNS -0.094 TNS -0.536
   endpoints below 0.04 ns of functional hold at slow or fast: 110
   after the edits, new nets without their wires: setup WNS -0.861 TNS -46.798, hold WNS 0.002 TNS 0.000

Its detailed route went 111, 21, 21, 0 violations, and after the antenna
round 103 and on to 0, as in r27.

The antenna check then read 5 nets and 0 after one repair round
(``antenna nets: 0``). Finishing and the GDS ended at 20:14, and
``make abstract-routed-top NUM_CORES=4`` wrote the top's views by 20:18, 5,096 timing arcs in each corner's view, as in r27.

.. image:: pictures/context_top_r28_routing.png

The flow's routing picture of the r28 top after the hold ECO (Metal5 in
red): the four partitions on the south edge, the SRAM banks along the
north edge.

What is left
------------

The r28 top has not been through sign-off: none of its checks has run,
DRC included. The top's figures in ``signoff/pending`` and the README are
still those of r27. Its layout differs from r27's by the one VSS cut as
far as the flow's reports show: every figure of the final round and the
hold ECO above is r27's. The two layouts were not compared shape by shape,
since r27's is gone. The own checks (layout checks, scan shift simulation, shift
exceptions proof) have not run on it either. A whole sign-off run of the
top takes about three and a half hours beside its DRC, more than was left
before this landing.
