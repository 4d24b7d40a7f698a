r08: partition routing on the r06 floorplan, and a floorplan that routes globally without overflow
====================================================================================================

Detailed routing of the r06 placement
-------------------------------------

The route stage of r06 (flow a2eef3e) had stopped in antenna repair after
global routing. The flow now repairs antennas after detailed routing (at
most three rounds, 291531f) and hands the 679 global-routing overflow to
the detailed router. Detailed routing on 8 threads, from the log::

   [INFO DRT-0199]   Number of violations = 41382.    (iteration 0, 23 min)
   [INFO DRT-0199]   Number of violations = 22434.    (iteration 1, 23 min)
   [INFO DRT-0199]   Number of violations = 20501.    (iteration 2, 18 min)
   [INFO DRT-0199]   Number of violations = 5445.     (iteration 3, 36 min)
   [INFO DRT-0199]   Number of violations = 4565.     (iteration 4, 27 min)

   Viol/Layer      Metal2 Metal3 Metal4         (after iteration 2)
   Metal Spacing     5783    123     47
   Short            10226   3328    994

Iteration 4 removed only 880 violations in 27 minutes, with most of its
time spent in a few regions. Global routing had estimated the setup slack
at -1.906 ns (``FLW-0009``). The run was stopped after iteration 4.

Where the overflow was
----------------------

The global router's congestion report, summed over 100 um tiles, puts
almost all of the 679 overflow in the two bottom corners, at both ends of
the south edge, where the engine pins run to the corner and the logic
behind them can only spread inwards:

.. list-table::
   :header-rows: 1

   * - tile (x, y in um)
     - overflow
   * - 1100, 0
     - 179
   * - 100, 0
     - 137
   * - 1100, 100
     - 116
   * - 0, 0
     - 115
   * - 1200, 100
     - 66
   * - every other tile
     - 66

The monitor window, which r06 had suspected, holds none of it.

A floorplan that routes
-----------------------

Two changes, both aimed at those corners (6d8e43c):

- the engine pins keep 60 um clear at each end of the south edge (1,100
  pins over 1,113 um instead of 1,233 um, still one pin per 2 um on each
  of Metal2 and Metal4);
- the placement density target is 0.61 instead of 0.68, close to the
  core's 58%, so that global placement packs no region above the rest.

The same RTL (de92d07 onwards, unchanged since), synthesized, placed and
taken through its clock tree in a build of its own, then routed
globally:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          221154        157002           70.99%             0 /  0 /  0
   Metal3          440255        245105           55.67%             0 /  0 /  0
   Metal4          360455        152928           42.43%             0 /  0 /  0
   Total          1021864        555035           54.32%             0 /  0 /  0

against 625,420 of demand and 679 overflow before. Placement repair ended
with no violating endpoint (``final | ... | 0.000 | 0.0 | 0.0 | 0``), and
``make report-partition`` read, with the 5% derates and 0.22 ns uncertainty::

   func slow setup WNS -0.050 TNS -0.740
   func slow hold WNS 0.286 TNS 0.000
   func fast hold WNS 0.088 TNS 0.000
   shift slow setup WNS 18.264
   capture slow setup WNS 32.680

 The
die stays 1253.28 um square. The partition's engine pins moved, so the
top is placed again from the new views (r07 was placed on the old ones).

Detailed routing of the new floorplan
-------------------------------------

The global route above, routed in detail on 8 threads (flow 291531f)::

   [INFO DRT-0199]   Number of violations = 34858.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 18236.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 16657.    (iteration 2)
   [INFO DRT-0199]   Number of violations = 2550.     (iteration 3)
   [INFO DRT-0199]   Number of violations = 926.      (iteration 4)
   [INFO DRT-0199]   Number of violations = 0.        (later iteration)

The first antenna round then found 123 violations and inserted 191 diodes
(``GRT-0012``, ``GRT-0015``); routing again reached 0 violations, and the
second round found 13 and inserted 20. The third round, fill and the
routed timing were still to come when this record was written.

The partition of the new floorplan after its clock tree (the engine pins,
green along the south edge, now stop short of both corners):

.. image:: pictures/context_partition_r08_cts.png
