r23: the partition's antenna session, line-buffer input hold and the TAP reset at the top
==========================================================================================

The partition's final stage gained an antenna repair in a session of its
own after the engine-input round, and the top's final round gained delay
cells for line-buffer inputs short of hold, a stronger trst_n tree and a
second antenna round. Both levels were run again from their ECO databases
(the same as in r22). RTL 82bbb06 throughout. The DRC run of the r22 top,
cut by the end of the last session, was run again first.

What r22 left, and what this run answers
----------------------------------------

- Partition: 46 antenna nets after the engine-input round (8 before it); a
  trial outside the flow had reached 1 net with a clean route.
- Top: functional hold at fast -0.021 ns on 5 line-buffer responses of
  bank 2 into partition 1; recovery in shift mode -0.005 ns on trst_n into
  8 TAP registers; 13 antenna nets after one repair round.
- No DRC verdict of the r22 top.

DRC of the r22 top
------------------

``signoff run signoff/context_top.toml --only drc -j 2 --out
build/signoff/context_top_drc`` at c4f125f (the landed r22 layout), 22:35
to 00:27 (6,669 s), with the kit's main rules: ``PASS drc 3 of 3 items
passed``, the first DRC pass of the top. Its notes::

   note: black boxes, not checked inside: context_partition (passed in .../context_partition/report.json)
   note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   note: density was not checked

The partition's own DRC had passed in the partition's r22 run beside it.

*What the back-end deck's database holds.* ``drc/back.lyrdb`` holds 4,142
M2.b markers (Metal2 space), every one at y 2,838.03 to 2,838.09 um, along
the abutment of SRAM strips 0 and 1 of all four banks: strip 1 is mirrored
back to back onto strip 0 (the floorplan), and each SRAM's own Metal2
shapes end 0.03 um inside its outline, so the two macros' shapes stand
0.06 um apart against 0.21. A query of the flattened layout
(``checked.gds``, layer 10/0 around x 4,257 um) found the shapes to be the
SRAMs' own polygons, and the kit's deck (``ihp-sg13g2.drc``, flat, back-end
rules), run on a 60 x 60 um clip of that layout around the abutment of
bank 3, marked 109 M2.b pairs there, all at the same two edges. Sign-off
does not count them, since it checks the SRAMs as black boxes; the verdict
above stands as the command gives it. The spacing is a property of the
floorplan, not of the routing: a gap between strips 0 and 1 (at least
0.15 um for M2.b) would remove it, which moves strips 1 and 2 and reruns
the top from its floorplan. It is listed as an open item and was not
changed here. The r19 and r20 DRC runs did not name these markers in their
records.

Changes
-------

- ``flow/context_partition/final/antennas.tcl`` (fc25e62), a session of
  its own after the engine-input round: ``repair_antennas
  -allow_congestion``, a detailed route of the whole partition, fill;
  finishing reads its ``5_5_antennas.odb``. It runs at ``ANTENNA_CORES``
  (4) threads, the count of the r22 trial, and stops if the route leaves a
  violation (its count of ``violation type:`` lines, checked with
  ``tclsh`` on the r22 first run's stalled report, 133, and on the
  trial's empty report, 0; a missing report stops it, a branch not
  tried). The engine-input
  round's comments now say that its gains leave out the new nets' wires.
- ``flow/context_top/final/mend.tcl`` (15606e3, 0f9e6bd, 3a42a98):

  - PLANS / DELAY CELLS for line-buffer inputs: each partition input
    ``lb_*`` (460) below ``RESPONSE_HOLD_MARGIN`` (0.08 ns) of functional
    hold at slow or fast is traced to its driving top cell, and each input
    of that cell on a short path gets one delay cell beside the cell, on
    that input alone (the crossbar gates, ``sg13g2_or4``, stand 650 to
    1,200 um from the partition pins and drive the long nets). The cell is
    the smallest of ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1`` whose
    gain covers the need, within the path's setup slack less
    ``ECO_SETUP_MARGIN``.
  - The slack by gate input is read from up to 32 distinct worst paths
    into each pin. A first version read it with ``find_timing_paths
    -through``; a probe of the round on the r22 clock-step database with it
    (two threads, stopped before the setup repair) planned 3 cells and
    then spent over 50 minutes in the read-back after the edits, in
    ``Search::findFilteredArrivals`` (a stack read by ``gdb``), and was
    stopped by its id. A second probe of the planning alone, with the path
    reads, took minutes and planned 9 cells at 0.08 ns.
  - TAP RESET TREE: every ``sg13g2_buf_1`` and ``sg13g2_buf_2`` in the tree
    that ``trst_n`` drives becomes ``sg13g2_buf_4``. The r22 miss: in shift
    mode the 3.0 ns budget counts from the TAP clock's arrival at its
    reference register (0.625 ns), which the round's fanout split of
    ``clkbuf_0_tck`` made 0.15 ns later, and the reset passed an input
    buffer and four ``sg13g2_buf_1`` of 0.37 to 0.47 ns each at slow
    (sign-off's path report).
  - A second antenna round (``antenna_rounds`` 2).

The partition's final stage
---------------------------

``make final-partition NUM_CORES=14`` at fc25e62, 22:39 to 23:46 (67
minutes, with finishing and the three timing views). The engine-input
round repeated r22 exactly (``reports/engine_holds.txt``: 146 of 165 pins
below 0.08 ns, 148 delay cells, the top's predicted worst 0.313 ns at slow
and 0.102 ns at fast; detailed routing 0 violations; 46 antenna nets).
The antenna session (``reports/5_5_antennas.txt``)::

   antenna nets before the repair: 46
   antenna nets after the repair: 1
   detailed route violations after the repair: 0

It placed 51 diodes; its detailed route went 515, 73, 54, 2, 2 and 0
violations, as in the r22 trial, and left ``eng_wb_info[13]`` at the input
of a delay cell of the round (``hold34871``) in the flow's check.

.. image:: pictures/context_partition_r23_final.png

Sign-off of the r23 partition
-----------------------------

``signoff run signoff/context_partition.toml -j 3`` (every check, 23:46 to
01:31): ``SIGNOFF OPEN context_partition (not signed off): 25 passed;
open: antenna, slack, electrical``. No check failed::

   setup func slow      -0.603 ns, 1,586 of 16,070 endpoints, TNS -323.3 ns (r22: -0.604, 1,584)
   hold                 +0.029 ns
   capacitance          1 pin over at slow (301.2 fF against 300, u_fill.response_data[88]'s Q)
   antenna              1 net (46 in r22): eng_wb_info[13] on Metal3 at hold34871/A, ratio 232.02 against 200
   DRC                  pass, 0 violations (density not checked)
   LVS, equivalence, gate-level simulation (20 of 20), mutants (29 of 30 caught, 96.7%), bench, coverage,
   crossings, clocks, routing, sdc, exceptions: pass
   power                55.52 mW in the workload (r22: 55.51)
   IR drop              0.179% on VDD (2.15 mV), 0.105% on VSS

The rows of ``signoff/pending`` for the partition carry these figures.
This is the partition's first full run without a failing check; it is not
a PASS, so the levels item of the top stays open.

``make scan-shift-sim-routed`` (01:18 to 01:34, the partition's routed
netlist with its extraction): pass at slow and fast, and its self-test
fails every damaged copy.

``signoff run signoff/context_partition_shift.toml --only power,ir``
(01:35 to 01:58): 11.3 mW, IR drop 0.027% on VDD and 0.017% on VSS, pass.

The top's final stage
---------------------

``make final-top NUM_CORES=12`` at 3a42a98 (the r23 partition views,
written one corner a session), 23:48 to 01:58 (130 minutes, beside the
partition's sign-off and CI; r22: 76 minutes with one antenna round).
``mend.tcl`` (``reports/mend.txt``, shortened)::

   before the round (functional mode): setup WNS -1.137 TNS -254.749, hold WNS -0.791 TNS -54.238
   line-buffer inputs before the round: hold 0.084 ns at slow, -0.016 ns at fast; 9 of 460 below 0.08 ns;
     9 gate inputs planned, 0 left without a cell
   engine inputs before the round: hold 0.260 ns at slow, 0.080 ns at fast; 1 of 660 below 0.08 ns
   shift and capture-mode holds: 1144 pins (887 scan data pins, 257 other D pins) got 1151 delay cells; 27 caps by setup
   electrical limits: 195 buffers at macro pins, 40 drivers upsized, 6 buffers splitting fanout
   line-buffer inputs: 9 delay cells
   TAP reset tree: 14 buffers became sg13g2_buf_4, 15 nets laid again
   after setup repair, new nets without their wires: setup WNS -0.613 TNS -128.007, hold WNS -0.051 TNS -0.066
   2409 cells new, resized or moved, 2607 nets laid again
   antenna check after routing: 256 nets
   antenna check after repair round 1: 14 nets
   antenna check after repair round 2: 3 nets
   nets left in routing violation: 0 (5_6_mend_drc_antenna_2.rpt); antenna nets: 3

All nine line-buffer inputs planned are of partition 1 (``lb_rsp_data``
[2], [11], [33], [68], [75], [78], [79], [84], [89]), each through one
input of its crossbar gate: one ``sg13g2_dlygate4sd2_1`` ([2]) and eight
``sd1_1``. The round's own reading of the r22 sign-off's five misses
differs from sign-off's: [2] -0.016 ns (sign-off -0.021), [78] 0.004
(-0.003), [11] 0.040 (-0.001), [79] 0.037 (-0.009), and [36] above
0.08 ns (-0.004), so [36] took no cell. Read again with the cells in place
(the new nets without their wires, and the nets whose pins the insertion
moved read from an extraction that no longer matches them), [2], [75],
[78], [79] and four others rose, while [11] read -0.051 ns and [33]
-0.015 ns at fast, and [33] -0.296 ns of setup at slow; sign-off below
decides. Detailed routing, violations after each iteration::

   after the round:             17,457   2,310   1,957   26   0
   after antenna repair 1:      13,186     729     411    2   0
   after antenna repair 2:       1,018      49      27    5   5   0

.. image:: pictures/context_top_r23_final.png

Sign-off of the r23 top: killed for memory
------------------------------------------

Three runs from 01:58, side by side: every check but DRC (``--only`` with
the other 32 groups, ``-j 3``, ``build/signoff/context_top``), DRC alone
(``-j 2``, ``build/signoff/context_top_drc``), and, from 02:03, the
shift-exceptions proof and the top's routed scan simulation. At 02:55 the
kernel ended the first run's process for memory (``Out of memory: Killed
process ... (python3)``, 16 GB resident; the run's log ends in ``Killed``,
exit 137). The three together asked more than the machine's 47 GB; in r22
the DRC run beside sign-off had one thread and no simulation ran beside
them until later. No verdict of the r23 top exists. What the run had
judged before it was killed::

   PASS  lock, design, structure, coverage, bench 15 of 15, grid, placement, gatesim 20 of 20,
         crossings 13 of 13, macros 11 of 11, mutants
   OPEN  size, equiv, rtl (their rows as before)
   OPEN  antenna      3 nets (13 in r22): u_mbist.phase[1] on Metal2 (ratio 631.59, as in every run since r19),
                      net18565 on Metal4 (365.39), bank 3's net22483 on Metal3 (339.11)

Not reached: parasitics, corners, slack, clocks, electrical, sdc,
constrained, exceptions, routing, power, IR drop, LVS, levels, goals.

One timing file was complete when the run was killed:
``timing/func/fast_1p32V_m40C/sta.tsv`` (its ``end`` line present,
``sta.log`` ending ``SCRIPT FINISHED``). Read by endpoint, functional
mode at fast::

   hold    -0.0054 ns, 1 endpoint: u_partition1/lb_rsp_data[36] (r22: -0.021 ns, 5 endpoints)
   setup   +1.938 ns
   the 9 line-buffer inputs with delay cells, hold at fast:
     [79] 0.047   [78] 0.070   [11] 0.088   [2] 0.095   [33] 0.102   [75] 0.107   [89] 0.125   [68] 0.132   [84] 0.178
   slew    2 pins over (the SRAM BIST inputs A_BIST_MEN and A_BIST_ADDR[1] of bank 2, as in r22); capacitance none

So the round's cells took the five r22 misses but [36] above 0.07 ns, and
the only miss left is [36], which the round's own reading had put above
its 0.08 ns margin. The round's read-back of [11] (-0.051 ns) and [33]
(-0.015 ns, and -0.296 ns of setup) after the edits was wrong in the
direction of a miss: sign-off's timing reads 0.088 and 0.102 ns there.
These figures come from sign-off's own timing of that corner and mode, but
no verdict judged them. The rows of ``signoff/pending`` for antenna and
functional hold at fast carry them, with that said; every other top row
keeps its r22 figure, since nothing measured it again.

DRC of the r23 top
------------------

The DRC run beside it (``-j 2``, 01:58 to 04:04, 7,561 s) was not killed:
``PASS drc 3 of 3 items passed``, with the same notes as the r22 run
(partitions and SRAMs checked as black boxes, the kit's main rules, density
not checked). Its front-end database is empty, its back-end database holds
the same 4,142 M2.b markers at the SRAM strips' abutment, and its wells
database the 16 NW.b1 markers there, as in r22.

Own checks on the r23 layouts
-----------------------------

``make shift-exceptions-proof`` (02:03 to 02:06): pass, and its self-test
fails the damaged netlist.

``make scan-shift-sim-top-routed`` (02:06 to 03:26, beside sign-off and
DRC): at slow the chains measure 44,395 flops where the netlist has 44,380
(16 chains of 2,774 to 2,775), a fail from the shift setup miss at
partition 3's chain tails, as in r20 and r22; at fast the simulation timed
out after 1800 s, a fail (r22 passed at fast in its own time; r21 timed out
the same way beside sign-off and CI).

``make layout-checks NUM_CORES=4`` (from 03:36, after the sign-off run had
been killed, beside DRC): at the landing (04:15) it had not ended; its log
read so far::

   hold share    partition 0.47%, top 3.69% (2,575 delay cells, 42,048.7 um2), limit 8%: pass
   stagger       at least 3.556 ns at fast (groups 3 to 4), 8.296 ns at slow: pass
   keep-out      pass
   flat timing   func slow setup -0.511, hold +0.135; func fast setup +1.919, hold +0.035;
                 shift slow setup -4.324, hold -18.578; shift fast hold -8.008 (reported, not judged)

Flat timing, with the partitions' own netlists and extractions in place of
their views, reads functional hold at fast +0.035 ns, where sign-off's
timing with the views reads -0.005 ns at ``lb_rsp_data[36]``.

``signoff run signoff/context_top_shift.toml --only power,ir -j 1`` (from
03:36): power PASS, 5 of 5 items, each partition counted at the 55.52 mW
of its own run (sign-off's note); its IR drop had not ended at the landing,
and no figure of it is recorded.

What this run leaves
--------------------

- The r23 top has no sign-off verdict. Its sign-off wants a run of its own
  (``-j 3``), with DRC at one thread or after it, and nothing else beside
  them: the three runs of 01:58 with the routed scan simulation exceeded
  the machine's memory.
- Functional hold at fast: ``lb_rsp_data[36]`` of partition 1 at -0.005 ns
  (sign-off's timing file; flat timing +0.035 ns).
- The round's read-back after its edits reads nets whose pins the edits
  moved from an extraction that no longer matches them; its figures for
  [11] and [33] were 0.14 and 0.12 ns below sign-off's.
- The SRAM strips' abutment (M2.b between the two macros' own shapes) is a
  floorplan question; sign-off's DRC passes with the SRAMs as black boxes.
