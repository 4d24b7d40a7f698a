r22: engine-input hold inside the partition, the APB test clock read with its wire
=================================================================================

The partition gained a routed round ahead of finishing that delays its
engine inputs by what the top leaves short of hold, and the top's final
round was run again on the partition's new views, with its lists reading the
APB test clock's new net with its estimated wire. RTL 82bbb06 throughout.

What r21 left, and what this run answers
----------------------------------------

- Engine-input hold at the top: -0.374 ns at slow and -0.192 ns at fast at
  partitions 2 and 3 (r21 sign-off), and again at partitions 0 and 1 with
  the flow on main, which gives no partition delay cells at the top. The
  port band has no room for them (runs r21).
- 87 scan data pins of the APB counter copy missed shift and capture hold
  at fast by up to 0.040 ns, while the round's lists had read them at 0.10
  ns or more.

Reading before any change
-------------------------

*The partition's own view of its engine inputs.* A scratch timer session on
the partition's final database (``6_final.odb`` with the flow's
``6_final.spef``, functional constraints) read each engine input's worst
hold and setup slack to registers. Against the top's reading of the same
pins (the r21 probe's table, written again this session by
``scripts/engine_input_slack.tcl``), the difference (partition minus top)
runs from -0.96 to +0.65 ns at slow across the pins of partition 0 and from
+0.13 to +0.90 ns at partition 2: the top's arrival differs pin by pin, so
no single input budget in the partition's constraints stands for it. The
round therefore reads the top's figures pin by pin from a table.

*The APB counter copy.* Two scratch sessions read the shift-mode hold path
into ``u_apb_registers.u_counter_copy.copy[122]``'s scan data pin at fast:
on the clock step's database with the ECO's extraction (as the lists read
it) +0.1064 ns, and on the r21 final database with sign-off's extraction
-0.0384 ns. The launch side is the same within 3 ps; the capture clock
reaches the APB registers 0.148 ns later once routed. The APB clock step
(``apb_clock.tcl``) joins the multiplexer's test input to the buffer
``delaybuf_303_clk``, 1,580 um away, but the net keeps its name, so the
ECO's extraction still describes it as its old short wire: the lists read
3 fF on it, sign-off 0.209 pF. A third session showed that ``read_spef``
drops the placement estimate of every net that the SPEF does not hold, so
a renamed net alone is read with its pins' capacitance: the estimate gives
0.2296 pF and a transition of 0.66 ns at the multiplexer's input, the
SPEF-only reading a sharp edge.

Changes
-------

- ``flow/context_partition/final/engine_holds.tcl`` (4851610, b83ec29), a
  routed round of the partition's final stage on its ECO database:

  - reads the top's slack at each engine input of each partition instance
    from ``flow/context_partition/final/top_engine_inputs.txt`` (written by
    ``scripts/engine_input_slack.tcl``, ``make engine-input-slack``, from the
    top's clock-step database with the partition views of runs r16) and
    takes the worst of the four instances for each pin;
  - reads the partition's own hold slack at slow and fast and setup slack at
    slow from each engine input to registers, on sign-off's extraction of
    the ECO's database;
  - for each pin below ``ENGINE_HOLD_MARGIN`` (0.08 ns) at the top, sets a
    minimum input delay that makes the partition's fast-corner hold read the
    top's need (the slow shortfall counts at half, ``ENGINE_HOLD_SLOW_RATIO``
    2.0), and a maximum input delay that shows it the top's setup slack
    where that is the smaller; checks on one pin that a budget edit moves
    its slack by the change and back;
  - runs ``repair_timing -hold`` with no hold margin and the ECO's setup
    margin, legalizes with every other cell locked, reads the gains with the
    constraints restored and gives pins still short a second pass;
  - routes what changed, reports antennas and fills; finishing reads its
    ``5_5_engine_holds.odb``.

- ``flow/context_top/final/apb_clock.tcl`` and ``shift_holds.tcl``
  (f587743): the joined net is renamed (``apb_test_clock_join``), and the
  lists set the estimate's wire capacitance on it as a load and the
  estimate's transition at the multiplexer's input at each corner, after
  the extraction is read. On this run's clock step the shift-mode list grew
  from 872 to 1,164 pins, and ``copy[122]``'s scan data pin reads -0.064 ns
  at fast (sign-off of r21: -0.038 ns; the wire's own delay is not counted).
- ``mend.tcl`` (3aeb314): comments only, which had said that new nets keep
  the placement estimate when the extraction is read.

The partition's round
---------------------

First run (``make final-partition abstract-routed-partition
NUM_CORES=14`` at 4851610, from 17:00): the round ended as planned, then
one round of ``repair_antennas -allow_congestion`` on the 46 nets that the
flow's check named placed diodes, and the detailed route after it went
1,520, 471, 388, 239, 144, 137, 133, 129, 112, 112, 112, 112, 91, nearly all
shorts at x 75 to 125 um and y 0 to 25 um, the corner of the port edge
beside the new delay cells (``5_5_engine_holds_drc_antenna.rpt-5.rpt``: 127
shorts, 6 spacing). It was stopped by its id at 18:07, perhaps early: the
count was still falling. The round now reports antennas only (b83ec29).

Second run (at b83ec29, 18:08 to 18:47, 39 minutes with finishing and the
three timing views). ``reports/engine_holds.txt``::

   before the round (functional mode): setup WNS -0.604 TNS -323.409, hold WNS 0.041 TNS 0.000
   the top's engine inputs: hold -0.373 ns at slow, -0.191 ns at fast; 146 of 165 below 0.08 ns at either
   pass 1: the top's predicted worst at the 146 pins: hold 0.313 ns at slow, 0.102 ns at fast, setup 0.247 ns
     at slow; 0 pins still short
   after the passes (functional mode): setup WNS -0.604 TNS -323.409, hold WNS 0.041 TNS 0.000
   148 cells new, resized or moved; 0 nets of moved cells laid again
   antenna check after routing: 46 nets

Hold repair added 148 ``sg13g2_dlygate4sd3_1`` cells (170 in the
partition before, 318 after), most between an engine input port and its
input buffer. Across the 146 pins the predicted gain at the top is 0.528 to
1.170 ns at slow (median 0.563) and 0.230 to 0.488 ns at fast (median
0.235); the top's setup at those pins falls by up to 1.234 ns (median
0.618), to 0.247 ns or more. These figures are placement estimates for the
new nets, which, as the APB reading above showed, are timed without their
wires once the extraction is read. Detailed routing went 839, 412, 370, 55,
17, 0.

.. image:: pictures/context_partition_r22_final.png

The top's final stage
---------------------

``make final-top NUM_CORES=12`` at 3aeb314 (flow f587743 for the round's
scripts; the partition views of the second run above), 18:47 to 20:03 (76
minutes). ``mend.tcl`` (``reports/mend.txt``)::

   before the round (functional mode): setup WNS -1.136 TNS -254.700, hold WNS -0.790 TNS -53.939
   SRAM inputs near their slew limit at the end of a long net: 41
   engine inputs before the round: hold 0.261 ns at slow, 0.081 ns at fast; 0 of 660 below 0.08 ns
   shift and capture-mode holds: 1144 pins (887 scan data pins, 257 other D pins) got 1151 delay cells; 27 caps by setup
   electrical limits: 195 buffers at macro pins, 40 drivers upsized, 6 buffers splitting fanout
   engine inputs: 0 delay cells ()
   after setup repair, new nets without their wires: setup WNS -0.613 TNS -128.005, hold WNS -0.016 TNS -0.016
   well spacing under the SRAMs: 8 row spans cut from 5 rows, 716 cells move off them
   partition edges and via stacks: 40 routing obstructions, 9 via stacks, 86 nets laid again
   1 nets left in violation by the ECO, 1 cells moved beside their drivers, 716 off the cut rows,
     2386 cells new, resized or moved, 2583 nets laid again
   antenna check after routing: 261 nets
   antenna check after repair round 1: 13 nets
   nets left in routing violation: 0 (5_6_mend_drc_antenna_1.rpt); antenna nets: 13

The engine inputs, read by the round with the partition's new views and
the partition clock pins' strong drivers, are at 0.261 ns of hold or more
at slow and 0.081 ns or more at fast, where the r21 round read -0.373 and
-0.191 ns; the partition's round had predicted 0.313 and 0.102 ns. The
shift and capture lists named 1,144 pins (851 in r21) once the APB test
clock was read with its wire. The same 27 pins were capped by functional
setup as in r21 (``apb_prdata[14]`` and ``[23]`` and 25 line-buffer
registers). Detailed routing, violations after each iteration::

   after the round:         17,395   2,282   2,033   14   0
   after antenna repair:    14,370     695     437    1   0

Legalization moved cells 26,441 um in all, 57.0 um at most (r21: 30,810 um
and 126.2 um).

Sign-off of the r22 partition
-----------------------------

``signoff run signoff/context_partition.toml -j 3`` (every check, 18:47 to
20:07): ``SIGNOFF FAIL context_partition (not signed off): 25 passed;
failed: electrical; open: antenna, slack``. The failure was the three slew
rows of runs r16 (a register file clock gate's GATE pin), under which
nothing fails any more; they are removed. A second run of the judged groups
with the rows as they now stand (``--only
parasitics,electrical,slack,antenna -j 2``, 20:09 to 20:16) read ``SIGNOFF
PARTIAL``, with electrical, slack and antenna open on their rows::

   setup func slow      -0.604 ns, 1,584 of 16,070 endpoints, TNS -326 ns (r16: -0.604, 1,573, -323)
   hold                 +0.030 ns (fast; every mode), +0.158 ns (slow)
   capacitance          1 pin over at slow (301.1 fF against 300, as in r16); slew: none over (2 in r16)
   antenna              46 nets (8 in r16), up to 321.34 on Metal3 (u_write_back.arrival_info[52])
   DRC                  pass, 0 violations (density not checked)
   LVS, equivalence, gate-level simulation (20 of 20), mutants, bench, coverage, crossings, clocks: pass
   power                55.51 mW in the workload (r16: 55.17)
   IR drop              0.179% (2.15 mV)

The antenna nets are the cost of this round's routing: it laid again the
nets around its 148 cells with no repair after it. A scratch trial outside
the flow (``repair_antennas -allow_congestion`` and a detailed route of the
whole database, in a session of its own on ``5_5_engine_holds.odb``, four
threads) placed 51 diodes on the 46 nets; its detailed route went 515, 73, 54,
2, 2 and 0 violations and left 1 net in the flow's
check (``eng_wb_info[13]`` at a delay cell's input), in 27 minutes. It was
not run through the flow and its database is not the one signed off.

Own checks on the r22 layouts
-----------------------------

``make shift-exceptions-proof`` (20:08 to 20:10): pass (504 request start
pins: 96 SRAM port B, 128 clock gate and 7,513 scan flop D endpoints; 460
response endpoints), and its self-test fails the damaged netlist.

``make layout-checks NUM_CORES=4`` (20:10 to 20:43, beside sign-off): 11
passed, 0 failed:

- hold-buffer share: partition 0.47% (318 delay cells; 0.25% in r21), top
  3.68% (r21 3.57%), limit 8%;
- stagger at least 3.557 ns at fast (groups 3 to 4) and 8.301 ns at slow;
- keep-out: nothing inside, no cell inside.

Flat timing (reported, not judged by the script), against r21 and r20::

                     r22        r21        r20
   func slow setup   -0.505     -10.739    -0.554
   func slow hold    +0.138     +0.043     +0.037
   func fast setup   +1.920     -3.141     (not listed)
   func fast hold    +0.033     -0.010     -0.012
   shift slow setup  -4.322     -4.872     -4.223
   shift slow hold   -18.574    -18.755    -18.575
   shift fast hold   -8.008     -8.063     -7.991
   capture slow hold -0.113     -0.186     -0.075
   capture fast hold -0.087     -0.141     -0.092

Functional hold now holds in flat timing at both corners, with the
partitions' own netlists and extractions in place of their views. The shift
hold figures are the engine inputs timed in shift mode to their own group's
clock, as before.

``make scan-shift-sim-routed`` (18:51 to 19:00, the partition's routed
netlist with its extraction): 16 chains of 500 shift at slow and fast;
the self-test fails every damaged copy.

Sign-off of the r22 top
-----------------------

Two runs from 20:04, beside each other: every check but DRC (``--only``
with the other 32 groups, ``-j 3``, ``build/signoff/context_top``), and DRC
alone (``-j 1``, ``build/signoff/context_top_drc``, the kit's main rules).
Verdicts of the first, against the r21 rows of ``signoff/pending`` that
stood when it started (the rows now hold these figures)::

   PASS  bench 15 of 15, coverage, mutants, gatesim 20 of 20, structure, placement, crossings 13 of 13, grid,
         macros 11 of 11, lvs 11 of 11, power 5 of 5, ir 2 of 2, parasitics, corners 15 of 15
   OPEN  size, equiv, rtl (their rows as before), antenna (13 nets)
   FAIL  electrical  13 of 31: three capacitance rows at fast under which nothing fails any more (removed),
                     and slew and capacitance at slow and typical away from their r21 rows
   FAIL  slack       50 of 64: four rows under which nothing fails any more (functional hold at slow and
                     typical, functional setup at typical and fast; removed), a new recovery miss, and the
                     rest away from their r21 rows

The run ended at 22:13: ``SIGNOFF FAIL context_top (not signed off): 19
passed; failed: slack, electrical; open: size, equiv, rtl, antenna, clocks,
sdc, levels, goals``. Routing passed (6 of 6), and clock slew stands at 3
pins (187.48 ps against 150) as in r19 to r21. Apart from the stale rows, the
only failing item without a row was the new recovery miss; each item now has
a row with this run's figure. The DRC run had not ended at the landing
(22:17), and no DRC verdict of the r22 top is recorded.

*Read by endpoint* (``timing/MODE/CORNER/sta.tsv``)::

                       r22                                          r21
   func setup slow     -0.637 ns, 607 endpoints, TNS 169.3          -10.579 ns, 665, 303.8
     of which          550 inside the top, -0.637                   572, -0.630
                       40 top registers into SRAM pins, -0.321      43, -0.391
                       10 partition outputs into SRAM pins, -0.444  14, -0.444
                       7 responses into the partitions, -0.296      10, -0.295
                       no engine input                              26, -10.58
   func setup typ/fast pass                                         -4.988 / -1.852 ns
   func hold slow      +0.067 ns, pass                              -0.374 ns, 74
   func hold typ       +0.030 ns, pass                              -0.243 ns, 85
   func hold fast      -0.021 ns, 5 (bank 2's responses into        -0.192 ns, 137
                       partition 1)
   capture hold slow   -0.323 ns, 2 (apb_prdata[23] and [14] SCD)   -0.410 ns, 76
   capture hold fast   -0.203 ns, 7 (the two, and the 5 responses)  -0.254 ns, 251
   shift setup slow    -4.751 ns, 16 (partition 3's chain tails)    -5.470 ns, 16
   shift hold slow     -4.983 ns, 662 (660 engine inputs, 2 APB)    -5.695 ns, 636
   shift hold fast     -2.229 ns, 662 (the same)                    -2.522 ns, 747
   recovery shift slow -0.005 ns, 8 (trst_n into TAP registers)     pass

- The engine inputs no longer miss functional or capture hold at any
  partition, and none misses setup.
- No scan data pin of the APB registers misses at fast except the two chain
  heads: the 106 counter-copy and other APB pins of r21 are closed.
- The functional setup misses are those of r20 and r21 inside the top.
- Power is 378 mW in the sustained workload, with each partition counted
  at the 55.51 mW of its own r22 run (sign-off's note), and IR drop 1.04%
  on VDD and 1.07% on VSS against 1.1%. The r20 and r21 top runs found no
  partition run beside them and counted the partitions at nothing (their
  note: only what Liberty states); their 155.53 and 157.44 mW, and drops
  of 0.48 to 0.73%, left the partitions out.
- Slew at slow: 25 pins over (90 in r21), the worst an SRAM BIST input
  (``A_BIST_MEN`` of bank 2, strip 1, 0.968 ns against 0.5952); capacitance
  27 pins (61), the worst ``u_mbist.bist_read_addr[6]``'s Q (653.8 fF
  against 600).
- Antenna: 13 nets (17 in r21), the worst ``u_mbist.phase[1]`` on Metal2
  (631.22) as before.

Routed scan shift of the top
----------------------------

``make scan-shift-sim-top-routed`` (20:38 to 21:32, the partition's routed
chains first, beside sign-off and DRC): at slow 16 chains measure 44,395
flops where the netlist has 44,380, one more on 15 chains, from the shift
setup miss at partition 3's chain tails, a fail as in r20; at fast 16 chains
of 2,773 to 2,774 hold all 44,380 scan flops, a pass.

Not used
--------

A run of the top's final stage at c67cf82 (no engine-input cells at the
top) started at 16:30 and was stopped by its id at 16:59, once the
partition's round was chosen; its clock step's database served the
probes above and the table's first writing.

Shift workload power and IR drop
--------------------------------

``signoff run signoff/context_partition_shift.toml --only power,ir``
(20:16 to 20:29): 11.30 mW, 0.027% of IR drop, pass.
``signoff run signoff/context_top_shift.toml --only power,ir -j 2`` (21:33
to 22:07): 239.49 mW, 0.752% of IR drop, pass. Its note says that each
partition counts with the 55.51 mW of its own run, which is the partition's
sustained-workload run, not its 11.30 mW in shift, so this figure is high by
about 177 mW; the r20 figure (17.39 mW, 0.071%) counted the partitions at
nothing.
