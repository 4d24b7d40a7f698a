r18: the top's second ECO round routed clean, and its sign-off
================================================================

The top's final stage (``flow/context_top/final``) ran again on the ECO's
database of runs r16 (RTL 82bbb06), at flow d5f8781, after the cause of the
r17 run's stalled detailed routing was read from its log. Eight threads for
the flow, four for sign-off.

Why r17's detailed routing stalled
-----------------------------------

The r17 round's log, read again:

- Functional hold repair ran last before legalization. Its own summary
  names 41 hold buffers (its last pass), but it added 0.3% of cell area, and
  the round changed 2,298 cells where its other edits account for about 900
  (259 delay cells, 131 SRAM-pin buffers, 6 fanout buffers, 458 resized
  cells, 1 clone, 1 moved cell).
- Legalization then moved those cells 134,476 um in all (58 um on average,
  271 um at most) and raised the placement's wire length by 2%.
- Every hold miss that repair worked on is a partition input: the engine
  inputs and the line buffer's responses (``u_partition1/lb_rsp_data[79]``
  was its last endpoint). Their delay cells belong beside the partitions'
  pins, in the port band under the partitions, which run r15 had already
  seen overfilled by hold cells.
- The incremental global route ended congested (GRT-0115), and detailed
  routing kept 71,888 Metal5 shorts after four iterations.

The round also ran its incremental global route without the route stage's
layer adjustments and routing layers (``FASTROUTE_TCL``): ``mend.tcl``
(and ``flow/eco/eco.tcl``) load the database without them.

Changes (d5f8781)
-----------------

- ``mend.tcl`` no longer repairs functional hold. Setup is still repaired by
  sizing within each cell's footprint.
- ``mend.tcl`` sources ``FASTROUTE_TCL`` before its incremental global
  route.
- The Makefile keeps sign-off's extraction of the ECO's database under a
  stamp of its own, keyed on the ECO's hash and the sign-off configuration.
  A change to the round's scripts alone no longer repeats its 47 minutes.
  The r17 extraction (same ECO hash, same configuration) was reused, with
  its stamp set by hand.

Both changes went into one run, so their effects are not separated.

The stage's run
---------------

``make final-top NUM_CORES=8``, 16:45 to 18:08 (83 minutes, finishing and
GDS included). The taps, the APB clock and the list of shift-mode holds gave
r17's results again. ``mend.tcl`` (``reports/mend.txt``)::

   before the round (functional mode): setup WNS -1.136 TNS -254.700, hold WNS -1.033 TNS -260.646
   shift-mode holds: 249 scan data pins got 259 delay cells; 0 chains capped by shift setup
   fanout: clkbuf_0_tck and two response-queue entry clock roots drove 16 pins; 2 buffers of sg13g2_buf_16 now drive each
   electrical limits: 131 buffers at macro pins, 40 drivers upsized, 6 buffers splitting fanout
   after setup repair, placement estimates for new nets: setup WNS -1.488 TNS -166.826, hold WNS -1.033 TNS -260.715
   1 nets left in violation by the ECO, 1 cells moved beside their drivers, 794 cells new, resized or moved, 892 nets laid again
   antenna check after routing: 239 nets
   antenna check after repair round 1: 6 nets
   nets left in routing violation: 0 (5_6_mend_drc_antenna_1.rpt); antenna nets: 6

Legalization moved the round's 794 cells 6,374 um in all (60.5 um at most),
with the placement's wire length unchanged to 0.04%. The incremental global
route gave no congestion warning. Detailed routing, violations after each
iteration::

   after the round:         12,157   1,184   1,011   5   0
   after antenna repair:    12,155     666     459   0

Detailed wire length 13,135,787 um (r16's ECO: 13,208,296 um). The flow's
own drop analysis in the final report, which estimates power without the
workload, read VDD 11.42% at 0.408 W; sign-off's IR check, on the workload,
is the one that judges.

.. image:: pictures/context_top_r18_final.png

Where the functional misses come from
-------------------------------------

A probe timed the r16 top with sign-off's extraction and the partition's
routed views, one corner a session. It gave each partition's worst
functional slack into its pins and from it::

   slow     into: hold         into: setup      from: hold   from: setup (SRAM B_ADDR)
   u_partition0   -1.033       +0.413            +1.823       -0.891
   u_partition1   -0.987       +0.351            +1.709       -1.136
   u_partition2   -0.746       +0.329            +1.352       -0.632
   u_partition3   -0.542       +0.376            +0.926       -0.749
   fast
   u_partition0   -0.450       +2.793            +0.682       +1.910
   u_partition1   -0.435       +2.916            +0.605       +1.945
   u_partition2   -0.343       +2.842            +0.505       +1.980
   u_partition3   -0.270       +2.760            +0.330       +2.966

Each partition's registers take the clock late against the top's at every
corner, by more at slow than at fast. Shifting a partition's clock earlier
cannot close this. At slow, the inputs' setup (the line buffer's responses,
0.33 to 0.41 ns) bounds the shift far below the 0.54 to 1.03 ns that hold
asks for. The engine inputs need delay of their own: about 1 ns at slow,
with 1.6 ns of setup slack to spare. That delay belongs inside the
partition, where its constraints would have to give the top's real minimum
arrival. That changes the partition's constraints, so the top reruns from
synthesis. It is not done here.

Sign-off of the r18 top
-----------------------

(filled in below as the runs end)
