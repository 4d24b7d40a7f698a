r21: engine-input holds under partitions 0 and 1, capture-mode hold lists, SRAM input buffers on every pin
=========================================================================================================

The top's final stage (``flow/context_top/final``) ran three times on the
ECO's database of runs r16 (RTL 82bbb06). The first two runs were stopped
or failed, and each left a change of the flow; the third, at flow 1e64bf7,
is the database that this record reads.

What r20 left, and what this round answers
------------------------------------------

- Functional hold into the partitions, -0.374 ns at slow and -0.192 ns at
  fast: only engine inputs (``eng_*``), whose setup slack at slow is
  0.25 ns or more on every one of the 660 (sign-off of r20,
  ``timing/func/*/sta.tsv``). The r20 record had read the sum of setup
  into a partition and hold into it as negative; that sum paired the line
  buffer's responses (setup) with the engine inputs (hold), which are
  different pins. Each engine input can take a delay of its own at the
  top.
- Capture hold under the APB registers' test-mode clock: presetn into the
  APB reset synchronizer (-0.206 ns at fast), 4 more APB inputs, and 107
  scan data pins of the APB registers at fast (up to 0.043 ns short). The
  round's list of holds was read in shift mode only.
- Two APB scan data pins (``apb_prdata[14]`` and ``[23]``) missed
  functional setup by 0.43 ns through scan delay chains capped by shift
  setup alone.
- 41 SRAM inputs over the slew limit at slow.

A probe, before any change
--------------------------

A scratch timer session (not a flow step) on the r20 clock-step database
(``5_5_clock.odb``), with sign-off's extraction of the ECO's database, the
routed partition views and the functional constraints, made each
partition's clk pin driver an ``sg13g2_buf_16`` as r20's round does and
listed the 660 engine inputs: 246 were below 0.05 ns of hold at slow or
fast. Their port buffer (an ``sg13g2_buf_1`` in the port band) lies 8 to
27 um from the partition pin (median 11.8 um). The probe then gave each of
the 246 one delay cell beside its port buffer, in three sessions, one kind
of cell each, and read the pins again (placement estimates for the new
nets)::

   cell                   hold gain, slow     hold gain, fast     setup loss, slow    still short
                          mean     least      mean     least      mean     most
   sg13g2_dlygate4sd1_1   0.256    0.197      0.102    0.082      0.287    0.605      10 pins
   sg13g2_dlygate4sd2_1   0.335    0.271      0.140    0.118      0.375    0.702       2 pins
   sg13g2_dlygate4sd3_1   0.608    0.541      0.255    0.236      0.675    1.045       0 pins

The setup loss runs above the hold gain on some pins: an sd3_1 took
``u_partition2/eng_wb_by[2]`` from 0.961 to 0.004 ns of setup. Picking,
for each pin, the smallest cell whose least gain covers its need at both
corners with a margin of 0.08 ns left every pin of the probe with 0.185 ns
or more of hold at slow, 0.048 ns or more at fast and 0.069 ns or more of
setup at slow. One pin (``u_partition2/eng_ctu_size[1]``, -0.373 and
-0.191 ns) needs the sd3_1.

A second probe read the slew at slow of every SRAM input on the same
database and extraction, and the drivers of the 41 r20 sign-off names in
the r20 database: 15 of the 41 were already over the limit before the
round, 14 of them on two nets of 8 SRAM inputs each, driven by an
``sg13g2_buf_1`` fanout buffer from 20 to 223 um away
(``g_bank[3].u_bank/fanout25735`` and
``g_bank[1].u_bank/g_strip[0].u_sram/fanout26555``), where the script had
given one buffer to a net and so to one of its inputs; the other 26 lay
between 0.45 and 0.59 ns before the round, most at the end of nets whose
driver lay 77 to 435 um away in the r20 database.

Changes
-------

- ``shift_holds.tcl`` (73e3b47) takes ``HOLD_MODE`` (``shift`` or
  ``capture``) and lists, besides the scan data pins, the D pins of top
  cells below ``SHIFT_HOLD_MARGIN`` in that mode (not macro or partition
  pins, not resets), with a kind column; the stage runs it once in each
  mode (``5_5_shift_holds.txt``, ``5_5_capture_holds.txt``).
- ``mend.tcl`` (73e3b47):

  - reads both lists, takes a pin's worse slack at each corner, and caps
    each chain by functional setup at slow (less ``ECO_SETUP_MARGIN``) as
    well as by the listing mode's setup;
  - *engine inputs into the partitions*: the slack of each engine input is
    read on the extraction before any edit, with the partition clock pin
    drivers made ``sg13g2_buf_16`` for the reading and set back; each one
    below ``ENGINE_HOLD_MARGIN`` (0.08 ns) at slow or fast takes one delay
    cell beside its port buffer, the smallest that the probe's least gains
    say covers it; after the edits the pins are read again and a cell is
    stepped down where setup falls under ``ECO_SETUP_MARGIN``, or up where
    hold is still short and setup is 0.3 ns or more;
  - the report counts the cells moved off the cut rows apart from those
    moved beside their drivers.

- ``mend.tcl`` (49cb479): each SRAM input over a limit takes a buffer of its
  own, not only the first on its net; an SRAM input over
  ``MACRO_SLEW_SHARE`` (0.9) of its 0.5952 ns limit at slow, with its
  driver more than 150 um away, takes one too.
- ``mend.tcl`` (e6e428b): only the partitions in
  ``ENGINE_HOLD_PARTITIONS`` (partitions 0 and 1) take engine-input cells;
  see the first run below.
- ``mend.tcl`` (1e64bf7): ``repair_antennas -allow_congestion``; see the
  second run below.

The first run: cells at all four partitions, stopped
-----------------------------------------------------

``make final-top NUM_CORES=8`` at flow 49cb479, from 10:41. The round gave
851 pins (774 scan data pins and 77 other D pins) 960 delay cells; 27
pins were capped, all by functional setup, to no cell: ``apb_prdata[14]``
and ``[23]`` (0.222 and 0.243 ns of functional setup before the round), 5
access-index and 20 response-queue registers of the line buffer (their D
pins, down to -0.079 ns at slow and -0.104 ns at fast in shift or capture
mode on the ECO's extraction), placed 195 buffers at macro pins (131 in r20), and gave
326 engine inputs a delay cell (86 sd3_1, 49 sd2_1, 191 sd1_1), under
partitions 0 to 3 in turn 15, 67, 128 and 116. Its estimate after setup
repair read functional hold at -0.016 ns (r20's round: -0.373 ns) and setup
at -0.613 ns. Detailed routing, violations after each iteration::

   29,586   4,015   3,644   1,528   1,318   1,153   1,061   990

The report of the fifth iteration (``5_6_mend_drc.rpt-5.rpt``) held 1,142
shorts and 11 spacing faults, nearly all on Metal5 between engine input
nets and partition 2 (391) or partition 3 (82), at y 50 to 150 um over the
port band under the two partitions' engine pins (x 2,500 to 2,900 um and
3,800 to 4,000 um), and none under partitions 0 and 1. The run lost about 7%
an iteration and was stopped after the eighth. In r16 one net had taken
the same way over partition 0 when the band under it was full.

The second run: clean, then stopped by the antenna repair's guides
-------------------------------------------------------------------

``make final-top NUM_CORES=8`` at flow e6e428b, from 11:50, with
engine-input cells under partitions 0 and 1 only (82 cells: 75 sd1_1, 2
sd2_1, 5 sd3_1). Detailed routing reached 0 violations after 4 iterations
(28,178, 2,152, 1,975, 26, 0); the antenna check then named 264 nets,
``repair_antennas`` placed 631 diodes, and the detailed route after it
stopped at once: ``[ERROR DRT-0352] Input route guides are congested``. The
repair routes its nets globally again without the congestion allowance that
the round's own global route has.

The third run
-------------

``make final-top NUM_CORES=12`` at flow 1e64bf7, 12:58 to 14:21 (83
minutes; twelve threads, so that sign-off could start sooner; the detailed
route read the same counts as the second run's at eight). ``mend.tcl``
(``reports/mend.txt``)::

   before the round (functional mode): setup WNS -1.136 TNS -254.700, hold WNS -1.033 TNS -260.646
   SRAM inputs near their slew limit at the end of a long net: 41
   engine inputs before the round: hold -0.373 ns at slow, -0.191 ns at fast; 326 of 660 below 0.08 ns,
     244 of them left without a cell (partitions outside ENGINE_HOLD_PARTITIONS)
   shift and capture-mode holds: 851 pins (774 scan data pins, 77 other D pins) got 960 delay cells; 27 caps by setup
   electrical limits: 195 buffers at macro pins, 40 drivers upsized, 6 buffers splitting fanout
   engine inputs: 82 delay cells (5 sg13g2_dlygate4sd3_1, 75 sg13g2_dlygate4sd1_1, 2 sg13g2_dlygate4sd2_1)
   engine inputs with their delay cells, estimated: hold 0.289 ns at slow, 0.093 ns at fast, setup 0.069 ns at slow;
     0 cells stepped down, 0 up
   after setup repair, placement estimates for new nets: setup WNS -0.613 TNS -128.005, hold WNS -0.373 TNS -6.539
   well spacing under the SRAMs: 8 row spans cut from 5 rows, 716 cells move off them
   partition edges and via stacks: 40 routing obstructions, 9 via stacks, 86 nets laid again
   1 nets left in violation by the ECO, 1 cells moved beside their drivers, 716 off the cut rows,
     2277 cells new, resized or moved, 2375 nets laid again
   antenna check after routing: 264 nets
   antenna check after repair round 1: 17 nets
   nets left in routing violation: 0 (5_6_mend_drc_antenna_1.rpt); antenna nets: 17

Detailed routing, violations after each iteration::

   after the round:         28,178   2,152   1,975   26   0
   after antenna repair:    18,732     805     462    2   0

Legalization put the 82 engine-input cells 41 to 126 um from their port
buffers (median 88 um; read from ``6_final.odb``): the band beside the
engine pins is full, so each of those nets now runs along the band and back.

.. image:: pictures/context_top_r21_final.png

Sign-off of the r21 top
-----------------------

No full sign-off fitted between the third run's end (14:21) and this
session's landing. Two runs of parts of it started at 14:24:

- ``signoff run signoff/context_top.toml --only
  parasitics,slack,electrical,clocks,corners,antenna,routing -j 4``;
- ``signoff run signoff/context_top.toml --only lvs,power,ir -j 2 --out
  build/signoff/context_top_lvs``.

DRC was not run on the r21 top. The checks of the RTL and netlist (bench,
coverage, equivalence, gate-level simulation and the rest) were not run
again: the round changes no function, but their r20 verdicts belong to the
r20 layout. Their r20 rows in ``signoff/pending`` stand.

Verdicts of the first run, against the r20 rows of ``signoff/pending``
that stood when it started (the rows now hold the r21 figures; no run has
read them)::

   OPEN  antenna      17 nets, up to 2327.07 on Metal4 (net13889, an engine input of partition 1 at its new
                      delay cell), then 631.22 (u_mbist.phase[1], as in r20)
   PASS  parasitics   3 of 3
   FAIL  electrical   10 of 28 items passed: slew and capacitance in every mode and corner over their rows
   FAIL  slack        47 of 60 items passed: functional setup at every corner, functional hold, shift setup
                      and hold, capture hold, each away from its r20 row
   PASS  corners      15 of 15
   ...   routing and clocks had not ended at 16:07, when this record was closed for the landing

*Read by endpoint* (``timing/MODE/CORNER/sta.tsv`` of the first run, as
each was written)::

                       r21                                   r20
   func setup slow     -10.579 ns, 665 endpoints, TNS 303.8  -0.641 ns, 616, 169.3
     of which          26 engine inputs of partition 1, -10.58 ns (133.2 ns in all)
                       572 inside the top, -0.630            560, -0.641
                       43 top registers into SRAM pins, -0.391      37, -0.271
                       14 partition outputs into SRAM B_ADDR, -0.444 11, -0.463
                       10 responses into the partitions, -0.295     8, -0.314
   func setup typ      -4.988 ns, 21 (engine inputs of partition 1)  none
   func setup fast     -1.852 ns, 9 (the same)                       none
   func hold slow      -0.374 ns, 74 (60 into partition 2, 14 into 3)  -0.374 ns, 78
   func hold typ       -0.243 ns, 85                                   -0.242 ns, 90
   func hold fast      -0.192 ns, 137 (97 and 35 engine inputs; 5 responses
                       into partition 1, -0.030 ns)                    -0.192 ns, 145
   capture hold slow   -0.410 ns, 76: apb_prdata[23] and [14] SCD, 74 engine inputs
                                                                       -0.374 ns, 84
   capture hold fast   -0.254 ns, 251: 111 APB scan data pins, 132 engine inputs,
                       8 other D pins (-0.030)                         -0.206 ns, 262
   shift setup slow    -5.470 ns, 16 (partition 3's scan_out into chain tails)
                                                                       -4.752 ns, 16
   shift hold slow     -5.695 ns, 636: 634 engine inputs, 2 APB scan data pins
                                                                       -5.626 ns, 665
   shift hold fast     -2.522 ns, 747: 636 engine inputs, 108 APB scan data pins,
                       3 other D pins                                  -2.500 ns, 773

- Partitions 0 and 1 no longer miss functional or capture hold at their
  engine inputs; partitions 2 and 3's misses are as in r20.
- The 26 engine inputs of partition 1 behind the new cells miss setup by up
  to 10.58 ns at slow. Sign-off's slew report reads 7 to 8.6 ns at those
  cells' pins and 1.25 pF on the worst cell's output: the nets from the port
  buffers to the cells, 41 to 126 um apart along a full port band, and from
  the cells to the partition pins are long. The round read the cells'
  slack before legalization, at the port buffers, and saw 0.069 ns of
  setup or more.
- The APB inputs (presetn, apb_pwdata, apb_paddr) no longer miss capture or
  shift hold: the capture-mode list named them as D pins and the round
  delayed them.
- ``apb_prdata[14]`` and ``[23]`` are the first scan flops of chains 10 and
  11, fed from the ``scan_in`` ports. Functional mode times their scan data
  pins from those ports with 0.22 to 0.24 ns of setup, so the new cap left
  them without a chain, and they now miss shift hold by 0.339 ns and capture
  hold by 0.410 ns at slow. In r20 they had chains and missed functional
  setup by 0.43 ns instead. Their functional-mode paths come from ports
  that functional mode does not drive; whether they should be timed there
  is a question for the constraints, and no exception was written.
- 87 scan data pins of the APB counter copy still miss hold at fast by up
  to 0.040 ns in shift and capture modes, as in r20: on the ECO's
  extraction, which the lists read, they hold 0.10 ns or more.
- Shift setup at partition 3's chain tails fell from -4.752 to -5.470 ns.
  The cause was not read.

The incremental global route of the first and third runs ended with
``[WARNING GRT-0115] Global routing finished with congestion``, which r20's
did not print; the congestion map was not read. Legalization moved cells
30,810 um in all, 126.2 um at most (r20: 22,281 um, 57 um).

The second run (``--only lvs,power,ir -j 2``, 14:24 to 15:35): ``SIGNOFF
PARTIAL context_top (not signed off): 3 passed``, the rest not run::

   PASS  power   5 of 5; 157.44 mW in the sustained workload (r20: 155.53 mW)
   PASS  ir      2 of 2; 0.73% on VDD (8.75 mV) and 0.62% on VSS (7.41 mV) against 1.1% (r20: 0.479% and 0.566%)
   PASS  lvs     11 of 11 (the partition and the SRAMs as black boxes, as in r20)

Own checks on the r21 top
-------------------------

``make layout-checks NUM_CORES=4`` (14:24 to 14:57): 11 passed, 0 failed:

- hold-buffer share: partition 0.25%, top 3.57% (limit 8%; r20 3.42%);
- stagger at least 3.605 ns at fast (partition 2 to 3) and 8.423 ns at
  slow (partition 2 to 3);
- keep-out: nothing inside.

Flat timing (reported, not judged by the script), against r20::

                     r21        r20
   func slow setup   -10.739    -0.554
   func slow hold    +0.043     +0.037
   func fast setup   -3.141     (not listed)
   func fast hold    -0.010     -0.012
   shift slow setup  -4.872     -4.223
   shift slow hold   -18.755    -18.575
   shift fast hold   -8.063     -7.991
   capture slow hold -0.186     -0.075
   capture fast hold -0.141     -0.092

``make shift-exceptions-proof`` (14:43 to 14:44): pass (504 request start
pins: 96 SRAM port B, 128 clock gate and 7,513 scan flop D endpoints; 460
response endpoints), and its self-test fails the damaged netlist.

``make scan-shift-sim-top-routed`` (from 14:44; the partition's routed
chains first): the top's simulation at slow timed out after 1800 s, which
the script counts as a fail (in r20 both corners took 58 minutes in all,
beside sign-off and DRC). This run shared the machine with sign-off's two
runs and CI. It was not run again. At fast it passed (15:36 to 15:58): 16 chains of
2,773 to 2,774 flops hold all 44,380 scan flops, with scan_en changed 35.0
ns after the last edge.

CI
--

CI on a clean clone with an empty HOME passed at 1e64bf7 (12:58 to 13:19)
and at c67cf82 (14:56 to 15:21).
