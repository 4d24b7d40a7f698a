r15: the top's port band, and a second partition ECO
====================================================

The top's global routing in r14 left 697 overflowing cells in the port band
under partitions 2 and 3. We read the cause from the clock-tree database and
ran the top's clock stage again (twice) and its global routing once, from
the r14 placement. The partition's ECO stage ran again with port buffers,
driver upsizing and antenna diodes. RTL 82bbb06, eight threads for the top,
four for the partition.

Cause of the band overflow
--------------------------

The overflow sat at x 3900 to 4150 um, under partition 3's west end and
reaching into its outline (``capacity:0`` there). The band cells in that
stretch were hold cells on partition 3's engine inputs, two
``dlygate4sd3_1`` per input, 235 under partition 3 against 57 to 74 under
the others. They filled the band's seven rows and pushed the port buffers
sideways, so up to 179 nets crossed a 10 um column at x 4080 um.

The fast-corner hold path of one of those inputs showed why::

   0.216    0.199    0.382    1.305 ^ u_clock_control.g_partition[3].u_mux.u_cell/X (sg13g2_mux2_2)
   0.178    0.046    0.513    1.817 ^ wire30101/X (sg13g2_buf_16)
   0.133    0.347    0.654    2.471 ^ u_partition3_clock_delay_0/X (sg13g2_dlygate4sd2_1)
            0.347    0.005    2.476 ^ u_partition3/clk (context_partition)

The placer had left partition 3's group mux at x 1917 um, 2.6 mm west of its
clk pin, and its output crossed the die as one wire. The clock stage balanced
the partitions at slow, where they agreed (4.09 to 4.25 ns at the pin), but
the wire scales far less than a cell from slow to fast. Partition 3's pin
came 0.36 ns after partition 0's at fast (2.476 against 2.114 ns).

Fixes
-----

1. Each group mux is placed at its partition's clk pin before the tree
   (flow 90eed94), so the tree's repeaters carry clk there. The stage then
   balanced every partition with one delay cell at slow, but the top
   registers' mean arrival moved to 6.553 ns (slow) and 3.662 ns (fast)
   while the partitions stood 0.34 ns early at fast. Every engine output then
   needed hold cells: 3,536 ``dlygate4sd3_1`` in the band, and legalization
   in the first global-routing attempt failed on 1,416 of them
   (``DPL-0036``).
2. The partition balance now aims at the fast corner (flow 0266263). Each
   partition's registers come 0.06 ns ahead of the top registers' mean clk
   arrival at fast, which is the middle of the roughly 0.1 ns hold window
   that the engine ports' budgets leave (minimum delays of 0 from that mean,
   both ways)::

      u_partition0: 2 delay cells, clk pin 2.651 ns plus view insertion 0.975 ns against top registers 3.662 ns (fast)
      u_partition0: 2 delay cells, clk pin 5.136 ns plus view insertion 2.010 ns against top registers 6.553 ns (slow)
      u_partition3: 5 delay cells, clk pin 2.636 ns plus view insertion 0.975 ns against top registers 3.662 ns (fast)
      u_partition3: 5 delay cells, clk pin 4.964 ns plus view insertion 2.010 ns against top registers 6.553 ns (slow)

   The price is at slow, where the partitions' registers now come 0.42 to
   0.59 ns after the top's. That costs setup on the partitions' outputs
   into the top and gives it to the top's paths into the partitions; the
   routed timing will show which way it falls.
3. The top routes globally with its own step script (flow 74b6e8c), which is
   the flow's step without the incremental route around power recovery.
   That route took no ``-allow_congestion`` and stopped r14 with
   ``GRT-0116``.

The clock hook moved to ``flow/context_top/clock/post_cts.tcl`` with the
second fix, so that editing it reruns the clock stage only. Floorplan and
placement were not run again for the move: neither reads the hook, and the
r14 placement stands.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (flow's own)
     - r14
     - r15
   * - hold buffers from the clock stage's repair
     - not recorded
     - 917 (719 and 198)
   * - hold cells in the port band, by partition
     - 57, 70, 74, 235
     - 182, 143, 134, 114 (most of partition 0's at its west end)
   * - hold WNS left after the clock stage
     - -0.263 ns
     - -0.243 ns, at ``u_partition0/eng_ctu_size[1]``
   * - setup WNS after the clock stage, scan_en free
     - -0.622 ns, 249 endpoints
     - -1.141 ns, 347 endpoints
   * - strip offsets at slow
     - 0.953 to 1.255 ns
     - 1.060 to 1.268 ns
   * - global-routing overflow after 15 rounds
     - 855
     - 359

The setup figure is the repair's own, with ``scan_en`` free, and its worst
endpoint is a scan input (``u_apb_registers.apb_prdata[14]$_DFFE_PN0P_/SCD``)
that sign-off times only in shift mode at 40 ns. The functional figure comes
with the routed ECO, which repairs with ``scan_en`` and ``test_mode`` at 0.
The global route ended at::

   Metal2          808009        270197           33.44%             0 /  2 / 16
   Metal3         1408309        524837           37.27%             6 /  0 / 138
   Metal4         1989088        428344           21.53%             0 /  3 / 20
   Metal5         2408104        685762           28.48%             6 /  0 / 185
   Total          6613510       1909140           28.87%            12 /  5 / 359

230 of the 359 sit in the band's south-west corner, at x 80 to 250 um,
where the hold cells on partition 0's engine inputs stand closest. The rest
lie in the crossbar band under the bank fences. Antenna repair then added
845 diodes and rerouted 2,433 nets. Its incremental rounds run on one
thread and had not ended after 1 h 40 min; the run was stopped there, so
the top has not reached detailed routing.

.. image:: pictures/context_top_r15_cts.png

Partition ECO, second run
-------------------------

The ECO stage (flow 37eede5) now also buffers output ports that logic drives,
upsizes the drivers of slew and capacitance misses, and puts a diode beside
each gate of the routed wires' antenna misses. On the routed partition it
reported::

   16 output ports got a buffer
   electrical limits: 30 drivers upsized, 0 nets split by a buffer
   17 antenna diodes added at the routed wires' antenna misses

The flow's timer saw no slew or capacitance miss after the upsizing. The
first run destroyed the wires of every net on a new, resized or moved cell
(1,135 of 1,231 touched nets), as the stage always meant to. In r14 it had
found no wires to destroy on those nets. The incremental global route then
laid a 9-pin net at six times its capacitance (``u_above/net27788``, 0.123 to
0.739 pF in the flow's extraction) and the ECO ended at -2.502 ns. The stage
now leaves the wires to the router (flow 0d0e019). The second run's detailed
routing went from 9,326 violations at its first iteration to 76 at its
sixteenth and 43 at its nineteenth, and stayed at 43 for three iterations
of 12 to 15 minutes each. It was stopped after about two hours of detailed
routing, with no report of where the 43 lie. The log gives their kinds::

   Viol/Layer      Metal2 Metal3 Metal4
   Metal Spacing        5      3      0
   Short               12     11     12

Shorts on three layers fit old wires left at the former pins of cells that
legalization moved (up to 84 um), which the stage now keeps; this is a
reading of the counts, not a check of the markers. The partition's sign-off
figures therefore remain those of r14, and its stamps stop at routing.

Bench
-----

Three cases in the top's bench catch the top's mutant survivors 3, 14 and
16 (c4740a9): 29 of 30 and 18 of 20 in CI on a clean clone at 0d0e019.
Survivor 20 only refreshes the APB status copy sooner, which the interface
specification allows (README).

Not run or not finished
-----------------------

- The top's detailed routing, ECO, GDS and sign-off.
- The partition's second ECO: its detailed routing did not converge (43
  violations, stopped), so finishing, routed views and sign-off did not run.
  Its next run needs the router's violation report, for example from a
  bounded run (``-droute_end_iter``), to find what the new port buffers or
  diodes block.
- Where the fast-corner balance leaves the top's routed setup is unknown
  until the top is routed.
