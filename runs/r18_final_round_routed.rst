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

Correction (runs r19): the database holds 249 of the 259 delay cells that
the second line counts. Each chain stopped after its first cell, since the
next cell's load was looked up by a name that ``insert_buffer`` had
changed.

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

``signoff run signoff/context_top.toml`` with every check but ``drc``
(``--only``, ``-j 4``), 18:48 to 20:50. The check sits in the record, but
the run left it out, since the DRC deck alone took over 13 GB in several
sessions. A first attempt beside a DRC run without ``-j`` was killed for
memory at 18:32, with some of the DRC's sessions, and both were started
again. Result: ``SIGNOFF FAIL context_top (not signed off): 17 passed;
failed: ir, lvs, slack, clocks, electrical, levels; open: size, equiv, rtl,
antenna, sdc, goals``::

   PASS  lock, design, structure, bench (15 of 15), coverage, grid (7 of 7), gatesim (20 of 20), crossings (13 of 13),
         mutants, placement, parasitics, corners, routing (6 of 6), macros, power (5 of 5), exceptions, constrained
   OPEN  size 46,022 cells; equiv and rtl: the 16 head lockup latches; antenna 6 nets (up to 631.59);
         sdc: the shift-mode engine port budgets; goals: 3.03 reads per cycle
   FAIL  slack   func setup -1.303 ns slow (u_partition1/lb_rd_bank[0] to an SRAM's B_ADDR[1]), 586 endpoints
                 func hold -1.049 / -0.672 / -0.458 ns (slow / typical / fast), engine inputs into the partitions
                 capture hold -1.047 / -0.672 / -0.456 ns, the same engine inputs
                 shift setup -5.054 ns slow, 16 endpoints (partition 3's scan_out into the chain tails)
                 shift hold -5.653 / -3.608 / -2.512 ns, 665 to 784 endpoints (engine inputs into partition 3)
                 recovery and removal: pass
   FAIL  electrical  slew 34 pins at slow (SRAM inputs, worst A_BIST_ADDR[3] 0.680 ns against 0.595), 1 at typical
                 and fast; capacitance 14 pins at slow (u_mbist.bist_read_addr[6] 645.5 fF against 600), 1 at
                 typical, none at fast; fanout: pass
   FAIL  clocks  port skew: pass in every mode; clock slew 186 ps at typical on 3 pins (bank 1, response queue 1,
                 entry 0)
   FAIL  ir      VDD 2.160%, VSS 2.734% (at most 1.1%) at 155.18 mW, worst at (1,942, 2,698) um
   FAIL  lvs     2 faults at the partitions' edges: top wires touch partition 1's and partition 2's inner Metal2
                 at (2545.92, 1248.24) and (3819.36, 1245.68); the partition's inside is not taken as clean while
                 its own run is open
   FAIL  levels  the partition has no whole run that says PASS

Against r17's reading of the r16 top: recovery, removal, port skew and
fanout now pass, slew pins fell from 63 to 34 and capacitance pins from 137
to 14, capture hold went from -3.306 to -1.047 ns, and shift-mode hold
endpoints fell from 1,006 to 665. VSS is in one piece (grid passes). The
round's SRAM-pin buffers lengthened the worst functional setup path (-1.136
to -1.303 ns), while sizing took its total from 248.5 to 187.6 ns. The
pending rows of the removed misses went out of ``signoff/pending``, and the
rest carry this run's figures.

*LVS at the partitions' edges.* The top routes with the partition's
abstract written after its clock tree, whose obstruction on Metal1 to
Metal5 begins 10.08 um inside each side. The routed partition's GDS has
Metal2 and Metal3 wires from 1.3 um inside the west side and 2.7 um inside
the east side, and Metal4 from 3.7 and 6.1 um (read with klayout). The
abstract written from the routed database obstructs from 1.295 um on the
west and 2.735 um on the east. On r16's GDS, the top's own wires
overlapped partition shapes twice on Metal2, twice on Metal4 and once on
Metal5 (read with klayout; same-net contacts at pins not told apart). The
two Metal2 faults are what LVS reports here.

*IR drop.* Each supply enters at six TopMetal2 taps, three on the south and
three on the north edge. Sign-off feeds the grid at those pins only, and the
worst drop lies between them, 500 um below the north edge. The flow's own
analysis in the final report read 11.42% on VDD, at 0.408 W, without the
workload.

The shift configuration (``signoff run signoff/context_top_shift.toml
--only power,ir``): 17.34 mW on the shift workload at 40 ns; IR drop 0.267%
on VDD and 0.327% on VSS, pass. The VSS row of the shift configuration left
``signoff/pending``, since nothing fails under it.

DRC (``--only drc -j 1``, from 19:46) was stopped at the landing, after
2 hours 30 minutes, in the kit's maximal deck. It gave no verdict, and none
of its partial output was read as a result.

Own checks on the r18 top
-------------------------

``make shift-exceptions-proof``: pass (504 request start pins; 96 SRAM
port B, 128 clock gates and 7,513 scan-flop D endpoints; 460 response
endpoints), and its self-test fails the damaged netlist.

``make scan-shift-sim-top-routed`` (partition first: 16 chains of 500 at
slow and fast, pass; self-test pass):

- slow: all 16 chains shift and compare, but the measured lengths add up
  to 44,395 against the netlist's 44,380. Chain 0 reads 2,773, chains 4,
  8 and 12 read 2,774 and the rest 2,775: one more than the stitch gives on
  15 chains. That matches sign-off's 16 shift-setup misses at slow, where
  partition 3's scan_out reaches the tail registers after their next edge.
  The check fails.
- fast: 16 chains of 2,773 to 2,774 hold all 44,380 scan flops. The
  script's count of stagger cells then failed the passing run: it counted
  every delay cell of the top (2,892, the ECOs' hold cells among them). It
  now counts the stagger line's cells only: 60 on this netlist, and 59 on a
  copy with one stagger cell renamed, which the script fails. The fast run
  after the fix: pass.
- The make target stopped after the slow failure, before the fast run. It
  now runs both corners and fails after them.

``make layout-checks NUM_CORES=4``: 11 passed, 0 failed:

- hold-buffer share: partition 0.25%, top 2.82% (limit 8%);
- stagger at least 3.557 ns at fast and 8.310 ns at slow;
- keep-out: nothing inside.

Flat timing (reported, not judged by the script):

- func slow: setup -1.157 ns, hold -0.873 ns;
- func fast: setup +1.921 ns, hold -0.299 ns;
- shift slow: setup -4.682 ns, hold -18.580 ns;
- shift fast: setup +1.789 ns, hold -7.994 ns;
- capture slow: setup +0.722 ns, hold -0.873 ns;
- capture fast: setup +1.921 ns, hold -0.299 ns.

CI on a clean clone with an empty HOME passed at 9925e25 in 19 minutes and
at f0a62fa in 17 minutes, beside these runs. A run in between failed with
a compiler bus error: two runs had been started into one clone folder,
which was deleted under the first. It was repeated alone.
