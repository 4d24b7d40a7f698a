Runs
====

One row per run that decided something. Timing is the slow corner in
``func`` (5% derates, 0.22 ns setup uncertainty, ideal clocks before the
clock tree), from ``make report-LEVEL``; hold is the worst of both corners.
Overflow and DRC count come with routing, which no run has reached yet.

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
