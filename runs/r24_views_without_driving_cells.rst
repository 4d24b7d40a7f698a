r24: partition views without driving cells, and a third antenna round at the top
================================================================================

The partition's routed timing views are now written without the driving
cells of its constraints, which ``write_timing_model`` had counted into
every arc. The r23 top was signed off with them (every check but DRC,
whose r23 run had passed), and the team's own checks on the r23 layouts
ran to the end. The top's final stage then ran again with the new views
and a third antenna round (r24 layout), with sign-off's antenna, timing
and electrical checks. RTL 82bbb06 throughout; the partition's layout is
that of r23.

What r23 left
-------------

- No sign-off verdict of the r23 top: the run was killed for memory.
- Functional hold at fast -0.005 ns at ``u_partition1/lb_rsp_data[36]``
  (sign-off's timing file), where flat timing read +0.035 ns.
- 3 antenna nets at the top, among them ``u_mbist.phase[1]`` (ratio 631
  on Metal2 since r19).
- The top's routed scan simulation: slow failed on the chain lengths, fast
  timed out; layout checks, and the top's shift-workload IR drop, had not
  ended.

Partition views without driving cells
-------------------------------------

The partition's constraints give every input, the clock port included, an
``sg13g2_buf_4`` as its driving cell, and the flow's abstract step writes
the timing views from them. ``write_timing_model`` counts that driving
cell into the view's arcs, while at the top each partition pin is driven
by a top cell whose delay the top's timing counts itself.

Probe (``/var/cache`` scratch, not committed; the partition's r23
database and extraction): the flow's fast view written again by hand was
byte for byte the committed one; written again with the clock port's
``set_driving_cell`` left out of ``6_final.sdc``, its clock-to-output
arcs (2,064 tables) read 0.111 to 0.119 ns earlier, its setup and hold
checks (597 each) moved by as much, and its clock tree paths read 0.090 to
0.119 ns earlier.
``set_drive 0`` on the clock port changed nothing, so the constraints are
filtered instead.

``scripts/write_views.tcl`` (ad5968a) now writes the routed views, one
corner a session, from the final constraints without their 300
``set_driving_cell`` commands; the views' stamp takes in the script. The
LEF is unchanged. Against the r23 views of the flow's step (a script of
the probe read every ``values`` line of both)::

   corner   clock-to-output   clock tree paths   hold checks    setup checks
            (earlier by)      (earlier by)       (lower by)     (higher by)
   fast     0.111 to 0.119    0.090 to 0.119     0.073 to 0.114 0.073 to 0.114 ns
   typical  0.192 to 0.210    0.151 to 0.210     0.132 to 0.200 0.132 to 0.200 ns
   slow     0.337 to 0.361    0.283 to 0.361     0.231 to 0.343 0.231 to 0.343 ns

(every value of the clock-to-output delay tables; their transition tables
do not move). So with the old views the top read hold out of the
partitions and setup into them optimistic, and setup out of them and hold
into them pessimistic, by these amounts. The views that the top's own flow
reads (written after the partition's clock tree, and read from synthesis
on) still come from the flow's step with the driving cells; changing them
reruns the top from synthesis, and that was not done.

Sign-off of the r23 top with the new views
------------------------------------------

``signoff run signoff/context_top.toml -j 3`` with every check but DRC
(``--only`` with the other 32 groups, ``build/signoff/context_top``),
05:10 to 08:43 (12,824 s), on the r23 layout and the views of ad5968a,
beside the layout checks, the shift workload's power and IR run, the
routed scan simulation and the r24 final stage (the first start, at 04:49
with the old views, was stopped by its id after 13 minutes). Result::

   SIGNOFF FAIL context_top (not signed off): 19 passed; failed: slack; open: size, equiv, rtl, antenna,
   clocks, electrical, sdc, levels, goals; not applicable: frozen, rebuilt, faults; not run: drc, record

``slack`` failed only on two rows of ``signoff/pending`` under which
nothing fails any more ("remove the row"): functional hold at fast and
recovery in shift mode. Both rows are removed, and every other figure
stood under its row. The DRC of this layout is the r23 run (PASS, 3 of 3
items), so the r23 top has now been through every check of the command.
Figures, worst slack in ns (WNS) by mode and corner::

   func     slow setup -0.649 (715 endpoints)   hold +0.152
            typ  setup +1.455                   hold +0.084
            fast setup +1.938                   hold +0.024 (r23 old views: -0.005 at lb_rsp_data[36], now +0.107)
   shift    slow setup -4.399 (16)              hold -4.729 (662)
            typ  setup +1.679                   hold -3.033
            fast setup +1.938                   hold -2.126
   capture  slow setup +1.354                   hold -0.326 (2)
            typ  setup +1.724                   hold -0.217
            fast setup +1.938                   hold -0.204 (2)
   recovery in shift mode on trst_n: met (r22: -0.005 ns; r23's sg13g2_buf_4 tree)

Functional setup at slow, by endpoint: 571 inside the top (banks 1 and
2's access index into their response queue registers, down to -0.649 ns),
100 line-buffer responses into the partitions (-0.644 ns), 41 top
registers into SRAM pins (-0.334 ns) and 3 partition outputs into SRAM
pins (-0.093 ns). With the old views, r22 read 7 responses into the
partitions (-0.296 ns) and 10 partition outputs into SRAM pins (-0.444
ns): the views moved those paths by the amounts above. Hold out of the
partitions reads +0.082 ns at worst at fast (``u_partition3/scan_out[0]``
into a strip BIST register).

The other checks::

   PASS  lock, design, structure 7/7, placement 3/3, coverage 3/3, bench 15/15, gatesim 20/20, mutants 2/2,
         power 5/5 (378.2 mW in the workload), grid 7/7,
         ir 2/2 (1.044% on VDD, 1.066% on VSS, at most 1.1%), macros 11/11, crossings 13/13, parasitics 3/3, corners 15/15,
         lvs 11/11, exceptions 3/3, constrained 26/26, routing 6/6
   OPEN  antenna      3 nets, as in r23: u_mbist.phase[1] (Metal2, ratio 631.59), net18565 (Metal4, 365.39),
                      bank 3's net22483 (Metal3, 339.11)
   OPEN  electrical   13 of 28 items: 20 slew and 29 capacitance pins at slow (r22: 25 and 27); worst
                      A_BIST_MEN of bank 2's strip 1 at 0.955 ns (at most 0.595), u_mbist.bist_read_addr[6]'s Q
                      at 676.1 fF (at most 600)
   OPEN  clocks       slew 187 ps at typical on 3 registers of bank 1's response queue 1, as in r19 to r22
   OPEN  sdc          the shift-mode engine port budgets, as in r20 to r22
   OPEN  size, equiv, rtl, levels, goals   as before (their rows)

The gate-level simulation (20 of 20) includes the MBIST and TAP runs on
the final netlist. Every open item stood in ``signoff/pending`` with its
figure from this run; the rows of the checks that ran on the r24 layout
(below) now carry that layout's figures.

``u_mbist.phase[1]``: a read of the r23 database (odb, scratch) shows a
709 um Metal2 wire from the scan data pin of bank 0's strip 2 BIST register
(x 296 um, y 1,964 to 2,673 um) to the functional loads at about (545,
1,900) um. The flow's antenna report gives that pin's Metal2 the plain
limit of 200 and its Metal3 the limit relieved by diodes, so the three
diodes beside the pin join the net only above Metal2, and the wire stays
over the ratio after every round.

Own checks on the r23 layouts
-----------------------------

The layout checks ran before the views' change. That change makes
``final-top`` out of date in make's eyes (its final round reads the
views), so the routed scan simulation ran on the r23 databases with
``make -o`` naming the top's final stamp, which keeps make from building
the top again.

``make layout-checks NUM_CORES=4`` (04:53 to 05:43): 11 passed, 0
failed::

   hold share    partition 0.47% (318 hold buffers), top 3.69% (2,575 hold buffers, 42,048.7 um2), limit 8%
   stagger fast  group 0 to 1 4.532 ns, 1 to 2 3.584, 2 to 3 3.927, 3 to 4 3.556 (limit 3.0)
   stagger slow  10.718, 8.453, 9.214, 8.296 ns
   keep-out      no cell and no Metal1 to Metal4 shape inside it
   flat timing (reported, not judged), WNS in ns:
                 func     slow setup -0.511 hold +0.135   fast setup +1.919 hold +0.035
                 shift    slow setup -4.324 hold -18.578  fast setup +1.919 hold -8.008
                 capture  slow setup +1.400 hold -0.113   fast setup +1.919 hold -0.087

The stagger's nominal arrivals at slow put the top's registers at 3.625
to 5.678 ns and partition 3's at 44.006 to 44.570 ns: the five groups span
more than the 40 ns shift period, so partition 3's chain tails launch after
the top's next edge (the shift setup miss above).

``signoff run signoff/context_top_shift.toml --only power,ir -j 2``
(05:11 to 05:58): PASS, 2 of 2 checks. 239.5 mW in the shift workload (40
ns), each partition counted at the 55.52 mW of its own run (sign-off's
note); IR drop 0.752% on VDD (9.03 mV, over partition 2) and 0.691% on VSS
(8.29 mV, over partition 1), at most 1.1%.

``make scan-shift-sim-top-routed`` (06:07 to 07:30, beside sign-off and
the r24 final stage): the partition's routed netlist passed at both
corners and its self-test failed every damaged copy; the top with its
partitions timed out at 1,800 s at both corners, which counts as a fail
(r23: 1,773 s at slow). ``scripts/scan_shift_sim.sh`` now allows an hour
(7758e99), and the run was repeated (07:45 to 09:13, beside sign-off and the
r24 sign-off checks)::

   slow  16 chains pass their bits, but they measure 44,395 flops against the netlist's 44,380
         (one more on 15 chains: 2,773 to 2,775), FAIL, 1,989 s
   fast  PASS, 16 chains of 2,773 to 2,774 flops hold all 44,380 scan flops, 1,916 s
   the partition's routed netlist: PASS at both corners; self-test fails every damaged copy

At slow the extra flop on 15 chains is partition 3's tail crossing: its
scan_out launches after the top's next edge (shift setup above), so the
top's tail register takes its bit one edge later, as in r18 to r23.

``make shift-exceptions-proof`` was not run again: its netlists are
those of r23, where it passed.

The top's final stage on the new views (r24 layout)
---------------------------------------------------

``flow/context_top/final/mend.tcl`` gets a third antenna round
(``antenna_rounds`` 3, f7653c3): in r23 the two rounds took 256 nets to
14 and 3.

``make final-top NUM_CORES=8`` in a second checkout of the same commits
(its build folder a copy of the r23 one, whose synthesis to ECO stamps
were renamed by hand to that checkout's hashes: the top's synthesis hash
takes in the partition abstract's absolute path, so another checkout
reads the same content under another hash), 05:10 to 08:12, beside the
sign-off above. It wrote the partition's routed views with
``scripts/write_views.tcl`` and ran the round from the r23 ECO database.
``reports/mend.txt``, shortened::

   before the round (functional mode): setup WNS -0.777 TNS -225.238, hold WNS -0.460 TNS -13.416
     (r23, old views: setup -1.137, hold -0.791)
   line-buffer inputs before the round: hold 0.415 ns at slow, 0.094 ns at fast; 0 of 460 below 0.08 ns
     (r23: 0.084 and -0.016 ns, 9 below)
   engine inputs before the round: hold 0.515 ns at slow, 0.175 ns at fast; 0 of 660 below 0.08 ns
   shift and capture-mode holds: 1146 pins (887 scan data pins, 259 other D pins) got 1153 delay cells; 25 caps by setup
   electrical limits: 195 buffers at macro pins, 40 drivers upsized, 6 buffers splitting fanout
   line-buffer inputs: 0 delay cells
   TAP reset tree: 14 buffers became sg13g2_buf_4, 15 nets laid again
   after setup repair, new nets without their wires: setup WNS -0.571 TNS -122.094, hold WNS 0.026 TNS 0.000
   2468 cells new, resized or moved, 2706 nets laid again
   antenna check after routing: 256 nets
   antenna check after repair round 1: 12 nets
   antenna check after repair round 2: 2 nets
   antenna check after repair round 3: 0 nets
   nets left in routing violation: 0 (5_6_mend_drc_antenna_3.rpt); antenna nets: 0

Detailed routing, violations after each iteration::

   after the round:             19,755   2,501   2,206   26   0
   after antenna repair 1:      13,661     627     441    1   0
   after antenna repair 2:         865      40      26    0
   after antenna repair 3:         117       5       3    0

.. image:: pictures/context_top_r24_final.png

Sign-off checks of the r24 top
------------------------------

``signoff run signoff/context_top.toml --only
antenna,parasitics,slack,electrical,corners -j 3`` in that checkout (08:13
to 09:16), beside the routed scan simulation and CI; DRC, LVS, clocks,
power, IR drop and the other checks were not run on this layout. Its
pending rows were those of the commit before this record::

   SIGNOFF FAIL context_top (not signed off): 2 passed; failed: antenna, slack; open: electrical

- antenna: no net breaks a rule; the check failed only on its pending row
  ("remove the row"), which is removed. ``u_mbist.phase[1]``, net18565 and
  bank 3's net22483 all pass.
- slack, WNS in ns (r23 with the same views in brackets)::

     func     slow setup -0.659 [-0.649], 551 endpoints [715]   hold +0.161 [+0.152]
              typ  hold +0.090 [+0.084]                          fast hold +0.030 [+0.024]
     shift    slow setup -4.399 [-4.399]   hold -4.729 [-4.729]   fast hold -2.126 [-2.126]
     capture  slow hold -0.324 [-0.326]    fast hold -0.203 [-0.204]

  Functional setup at slow: 479 endpoints inside the top (-0.659 ns), 27
  line-buffer responses into the partitions (-0.521 ns; r23: 100 at
  -0.644 ns) and 45 top registers into SRAM pins (-0.354 ns); no partition
  output misses.
- New: recovery in functional mode at slow, -0.016 ns at 6 RESET_B pins of
  bank 2 (the response arbiter and conflict registers), from
  ``u_core_reset.delayed_n`` through 9 fanout buffers (about 6.3 ns). The
  first of them, ``fanout25033``, drives 635.6 fF with a slew of 1.01 ns as
  an ``sg13g2_buf_4``; in the r23 layout it is an ``sg13g2_buf_8`` and the
  path met by 0.220 ns. A read of both databases (odb, scratch) found the
  same diodes and wire lengths on the nine nets: the two rounds' setup
  repairs, which read different views, sized that buffer differently. A
  row in ``signoff/pending`` carries it.
- electrical: 22 slew and 27 capacitance pins at slow (r23: 20 and 29),
  worst A_BIST_MEN of bank 2's strip 1 at 0.824 ns and
  ``u_mbist.bist_read_addr[6]``'s Q at 642.7 fF.
- parasitics and corners pass.

The rows of ``signoff/pending`` for antenna, slack and electrical now carry
the r24 figures, since the committed flow builds this layout; the rows of
the checks that did not run on it (clocks, sdc, size, equiv, rtl, levels,
goals) keep the figures of the r23 top's run above.

Further checks of the r24 top
-----------------------------

``signoff run signoff/context_top.toml --only lvs,clocks,power,ir,routing
-j 4`` on the r24 layout (moved into the main checkout's build folder),
from 09:20 beside CI; stopped by its id at 10:29 for the landing. Before
that it had judged power only: ``PASS power 5 of 5 items`` (each partition
counted at the 55.52 mW of its own run). LVS (its extraction had run 40
minutes), clocks, IR drop and routing gave no verdict.

What this run leaves
--------------------

- The r24 layout, which the committed flow builds, has not been through
  DRC, LVS, clocks, IR drop and the rest of the command (power passes); the r23
  layout has been through all of them (runs r23 and above).
- Recovery -0.016 ns on the core reset into bank 2 (r24 only). A round
  that sizes the core reset tree, as it does trst_n's, would answer it.
- Functional setup at slow (-0.659 ns), mostly inside the banks' response
  path; the partition's own setup (-0.603 ns).
- Shift setup at partition 3's chain tails: at slow the groups' clocks span
  more than the 40 ns period. The stagger at fast has room (group 0 to 1
  is 4.532 ns against the 3.5 ns that the plan needs), and at slow each
  delay line reads 2.3 to 2.4 times its fast delay; shorter delay lines, or
  a tail that takes partition 3's group clock, are the choices. Either
  reruns the top's clock tree.
- Shift hold at the 660 engine inputs and the shift-mode port budgets (the
  constraints' question), and the two APB scan data pins in capture and
  shift mode (a functional-mode exception with its proof, which reruns the
  top from synthesis).
- The views that the top's own flow reads still count the partition's
  driving cells; the top's tree was balanced on them.
- The partition's engine-input round was planned from a table that the
  top's final round wrote with the old views (hold into the partitions
  read 0.07 to 0.34 ns pessimistic there), so it may delay more engine
  inputs than the new views ask for.
- The stage hashes take in the partition abstract's absolute path, so a
  build in another checkout does not find its stamps.
