r19: a stronger top grid, clear partition edges, and full shift-hold chains
=========================================================================

The top's final stage (``flow/context_top/final``) ran again on the ECO's
database of runs r16 (RTL 82bbb06), at flow 78bc52e, with eight threads.
Sign-off ran with three threads beside its DRC run.

What r18 left, and what this run answers
----------------------------------------

- IR drop: 2.16% on VDD and 2.73% on VSS against 1.1% (sign-off of the r18
  top).
- LVS: two top wires touched a partition's own Metal2 inside its edge.
- Shift-mode hold on scan data pins: timing of the r18 top in shift mode at
  fast (sign-off's own timing script, run again with its inputs) left about
  120 scan data pins 0.001 to 0.034 ns short of hold, hidden in r18's
  report behind the engine inputs' misses.
- A fault in ``mend.tcl``: ``insert_buffer`` appends a number to the name
  that it is given, so the next cell of a delay chain was looked up by a
  name that did not exist (``STA-0363``, then ``RSZ-3015``: no loads), and
  every chain stopped after its first cell. r18's database holds 249
  ``mend_scan_delay`` cells for 249 pins, where its log counted 259.

Reading the r18 drop
--------------------

Sign-off's voltage files of the r18 top (``ir/VDD.voltage.csv``,
``ir/VSS.voltage.csv``) were read:

- The floorplan's grid is thin: TopMetal1 straps of 2.2 um and TopMetal2
  straps of 5 um, each net at a pitch of 75.6 um. The drop spreads over the
  whole die from the six taps: the average cell saw 14.6 mV on VDD.
- Each tap joined its TopMetal1 strap through one column of 7 to 9 TopVia2
  cuts of 2.2 ohm each. No VSS pin read less than 6 mV.
- The worst VDD pins (the clock delay buffers at about (1,942, 2,698) um)
  sit on the Metal1 rail just under bank 1's SRAM column, at y 2,698.92 um.
  The floorplan's grid put no via stack on that rail for 700 um, since the
  SRAMs' 2 um halo covers the stack's place.

A prototype on the r18 database (straps widened to 16 um and their
crossings filled with cuts), read by sign-off's own drop script with the
r18 powers, gave 1.38% on VDD and 1.14% on VSS. With the tap pads filled
with cuts and stacks added on the bare rails, it gave 0.64% and 0.65%.

Changes
-------

- ``taps.tcl`` (e6ea96d, 4c8a109), on supply shapes only, since no signal
  is routed above Metal5:

  - each full TopMetal1 and TopMetal2 strap is widened about its centre
    line to 16 um, or less where another net's shape or the die edge would
    come within the layer's spacing; TopMetal2 straps within 30 um of the
    south and north edges keep their width, which leaves room for the taps;
  - each crossing of two straps of one net is filled with TopVia2 cuts on
    the grid of the floorplan's via there;
  - each tap pad is filled with cuts where the widened strap lies under it
    (40 or 50 cuts a pad, 25 on the shortened north VSS pads);
  - each Metal1 rail crossed by a strap of its net without a stack gets the
    floorplan's stack, unless it would come within 1 um of a macro or within
    1.6 um across and 6 um along of a macro's signal pin. This added 9
    stacks on VDD, all on the rail under the SRAM columns; 30 places were
    kept out by SRAM pins. VSS needed none;
  - the stacks' special wire is made with the net's first stack (4c8a109):
    see the GDS step below.

  The taps stay where they were: six a net, three on the north and three on
  the south edge, as the requirements place them.

- ``mend.tcl`` (e6ea96d): each partition gets routing obstructions on
  Metal1 to Metal5 over the strips that the routed partition uses inside
  its west (from 1.295 um) and east (from 2.735 um) sides, while the round
  routes. The nets with wires in those strips, and the nets with wires
  within 0.3 um of a new stack, lose their wires and are routed again: 86
  nets, among them the 32 that the strips had carried (lockup-latch scan
  nets between partitions and two clock nets). The obstructions are removed
  before the database is written.
- ``SHIFT_HOLD_MARGIN`` 0.10 ns in place of 0.05 (113b6d7).
- ``mend.tcl`` finds each new delay cell as the driver of its load's net
  (78bc52e). A probe on the round's database built a three-cell chain.

The stage's run
---------------

``make final-top NUM_CORES=8``, 23:29 to 00:41. Two earlier starts were
stopped by hand within 15 minutes, for the margin and for the chain fault.
Sign-off's extraction of the ECO's database was reused: its stamp is keyed
on the sign-off configuration too, and a change to the shift mode's SDC list
(since undone) had changed that key, so the stamp was set by hand for the
same extraction. ``mend.tcl`` (``reports/mend.txt``)::

   before the round (functional mode): setup WNS -1.136 TNS -254.700, hold WNS -1.033 TNS -260.646
   shift-mode holds: 767 scan data pins got 872 delay cells; 0 chains capped by shift setup
   electrical limits: 131 buffers at macro pins, 40 drivers upsized, 6 buffers splitting fanout
   after setup repair, placement estimates for new nets: setup WNS -1.488 TNS -166.826, hold WNS -1.033 TNS -260.740
   partition edges and via stacks: 40 routing obstructions, 9 via stacks, 86 nets laid again
   1 nets left in violation by the ECO, 1 cells moved beside their drivers, 1417 cells new, resized or moved, 1492 nets laid again
   antenna check after routing: 236 nets
   antenna check after repair round 1: 11 nets
   nets left in routing violation: 0 (5_6_mend_drc_antenna_1.rpt); antenna nets: 11

The shift-hold list at 0.10 ns held 770 scan data pins (worst -0.352 ns at
slow and -0.214 ns at fast). Legalization moved cells 12,219 um in all
(60.5 um at most); wire length unchanged to 0.1%. Detailed routing,
violations after each iteration::

   after the round:         14,645   1,597   1,393   26   0
   after antenna repair:    12,429     676     443    0

The flow's own drop analysis in the final report (no workload, its own
power estimate) read 2.25% on VDD and 1.89% on VSS, against 11.42% on VDD
for r18.

*The GDS step failed.* ``taps.tcl`` had made the stacks' special wire for
each net before it knew whether the net would get a stack; VSS got none, and
the empty wire wrote a bare ``+ ROUTED`` into ``6_final.def``, which the
GDS step's DEF reader refused ("Not a floating-point value: TopMetal1").
The script now makes that wire with the first stack (4c8a109). The finished
database was patched by ``runs/r19_patch_empty_swire.tcl``, which removes
the one empty wire (it carries no shape) and writes the DEF again, and the
GDS step then ran alone (58 s). The final stage's stamp was set by hand for
the fixed script. A make from a clean checkout runs the fixed script.

.. image:: pictures/context_top_r19_final.png

Sign-off of the r19 top
-----------------------

``signoff run signoff/context_top.toml`` with every check but ``drc``
(``--only``, ``-j 3``), 00:46 to 03:09, beside the DRC run. Result:
``SIGNOFF FAIL context_top (not signed off): 17 passed; failed: ir, lvs;
open: size, equiv, rtl, antenna, slack, clocks, electrical, sdc, levels,
goals``. ``ir`` and ``lvs`` fail only on their pending rows, under which
nothing fails any more; the rows are now removed::

   PASS  lock, design, structure, bench (15 of 15), coverage, placement, gatesim (20 of 20), crossings (13 of 13),
         power (5 of 5), mutants, grid (7 of 7), parasitics, corners, routing (6 of 6), exceptions, constrained,
         macros (11 of 11)
   ir    VDD 0.670% (8.04 mV, worst at (809.3, 2,698.9) um, on the rail under bank 0's SRAM column, where SRAM
         pins kept the new stacks out) and VSS 0.65% (7.79 mV) at 155.55 mW, against 1.1%: pass
   lvs   the partitions' edge faults are gone, and the partition's inside is taken as clean from
         build/signoff/context_partition_layout (a run of its drc and lvs together, both pass): pass
   OPEN  size 46,022 cells; equiv and rtl: the 16 head lockup latches; antenna 11 nets (up to 631.59);
         sdc: the shift-mode engine port budgets; goals: 3.03 reads per cycle; levels: the partition has no
         whole run that says PASS
   OPEN  slack   func setup -1.265 ns slow (u_partition1/lb_rd_bank[0] to an SRAM's B_ADDR[1]), 606 endpoints
                 func hold -1.037 / -0.664 / -0.452 ns (slow / typical / fast), engine inputs into the partitions
                 capture hold -1.033 / -0.661 / -0.450 ns, the same engine inputs
                 shift setup -5.119 ns slow, 16 endpoints (partition 3's scan_out into the chain tails)
                 shift hold -5.660 / -3.612 / -2.514 ns, 665 / 666 / 777 endpoints
   OPEN  electrical  slew 31 pins at slow (SRAM inputs, worst A_BIST_ADDR[0] 0.818 ns against 0.595), 2 at
                 typical, 1 at fast; capacitance 23 pins at slow (fanout19338/X 358.3 fF against 300), 2 at typical
   OPEN  clocks  clock slew 187.72 ps at typical on 3 pins (bank 1, response queue 1, entry 0)

Against r18: IR drop fell from 2.160% to 0.670% on VDD and from 2.734% to
0.65% on VSS, and both pass; LVS passes. Functional setup moved from
-1.303 to -1.265 ns (TNS from 187.6 to 200.6 ns), hold barely moved, and
electrical capacitance pins rose from 14 to 23, after this round's 872 scan
delay cells and its rerouting. Antenna nets rose from 6 to 11.

*Shift hold, read by endpoint* (``timing/shift/*/sta.tsv``): at slow and
typical no scan data pin misses. 660 misses are the engine inputs into the
partitions, timed to their own group clock; the rest are APB inputs into
APB registers' D pins (5 at slow, -0.167 ns; 10 at fast, -0.149 ns). At fast
107 scan data pins of the APB registers miss by 0.0004 to 0.045 ns. The
shift-hold list had read them at 0.10 ns or more before the round, which
moves the APB registers' test-mode clock and routes it again
(``u_counter_copy.copy[151]/SCD``: listed at 0.100 ns, 0 cells, -0.045 ns
after routing).

*Where the engine-input hold comes from*, read from the worst path
(``timing/func/slow_1p08V_125C/hold.rpt``): the input is launched at the
top's reference register, 4.99 ns at slow. Partition 0's clk pin is reached
at 4.76 ns through two delay cells. The second, a ``sg13g2_dlygate4sd2_1``,
drives the pin's 213 fF with a 1.33 ns slew and takes 1.25 ns. The routed
view then adds its hold time of 1.39 ns. The clock stage balanced each
partition at fast with the clock-tree view, whose clk pin load is 126 fF
against the routed view's 210 fF. At slow, the partitions' registers take
the clock about 2 ns after the top's. Moving the partition clocks earlier
would not close hold alone: the line buffer's responses into the same
partitions have only 0.33 to 0.41 ns of setup at slow (r18's probe).

*A probe for the next round* (a scratch script, not a flow change):
the r19 top timed in OpenROAD with sign-off's extraction and the routed
views, one corner a session, before and after the cell that drives each
partition's clk pin (a ``dlygate4sd2_1``, a ``dlygate4sd1_1`` or a
``buf_2``) was replaced by a ``sg13g2_buf_16`` in the timer alone (same
wires). Worst slack into and out of each partition::

   slow            hold into     setup into (lb_rsp_data)   setup out
   as routed       -1.037..-0.548   +0.164..+0.439          -1.265..-0.160
   pin driver x16  -0.380..-0.081   -0.426..-0.068          -0.390..+0.212
   fast            hold into     hold out
   as routed       -0.452..-0.273   +0.325..+0.680
   pin driver x16  -0.192..-0.055   +0.186..+0.364

The partitions' clock moves 0.37 to 0.96 ns earlier at slow and 0.07 to
0.40 ns at fast. The worst of the three slow figures goes from -1.265 to
-0.426 ns, and fast hold out stays positive. It does not close the window:
the responses then miss setup by up to 0.43 ns, and the engine inputs still
need about 0.1 to 0.4 ns of delay.

*Tried and dropped.* A sign-off-only SDC for shift mode that gave the
engine inputs the mean-arrival budget, and cut hold into the partitions'
engine inputs and from the APB inputs, was probed: the structural proof
(``scripts/shift_exceptions_proof.py``, extended for the probe) passed on
the r18 netlists (660 engine input pins, 916 scan flop D and 12 clock gate
endpoints; 43 APB input pins, 36 scan flop D endpoints). ``signoff
--early`` then failed ``constrained``: 671 ports timed for setup with hold
cut. The probe was removed, and nothing of it is committed.

DRC (``--only drc -j 1``, from 00:46) ran beside it; see the DRC section
below.

The shift configuration (``signoff run signoff/context_top_shift.toml
--only power,ir -j 2``, 03:10 to 03:44): 17.37 mW on the shift workload at
40 ns; IR drop 0.081% on VDD and 0.083% on VSS, pass (r18: 0.267% and
0.327%).

Own checks on the r19 top
-------------------------

``make shift-exceptions-proof``: pass (504 request start pins: 96 SRAM
port B, 128 clock gate and 7,513 scan flop D endpoints; 460 response
endpoints), and its self-test fails the damaged netlist.

``make scan-shift-sim-top-routed`` (partition first: 16 chains of 500 at
slow and fast, pass; self-test pass):

- slow: fail. All 16 chains shift and compare, but they add up to 44,395
  flops against 44,380: one more on 15 chains, as in r18, from the shift
  setup misses at partition 3's tails.
- fast: pass. 16 chains of 2,773 to 2,774 flops hold all 44,380 scan flops
  (1,244 s of simulation).

``make layout-checks NUM_CORES=4``: 11 passed, 0 failed:

- hold-buffer share: partition 0.25%, top 3.42% (r18: 2.82%; limit 8%);
- stagger at least 3.557 ns at fast and 8.313 ns at slow;
- keep-out: nothing inside.

Flat timing (reported, not judged by the script): func slow setup -1.171
ns and hold -0.862 ns; func fast hold -0.296 ns; shift slow setup -4.742
ns and hold -18.574 ns; shift fast hold -7.989 ns; capture slow hold
-0.862 ns; capture fast hold -0.296 ns.

DRC of the r19 top
------------------

``signoff run signoff/context_top.toml --only drc -j 1 --out
build/signoff/context_top_drc``, 00:46 to 03:35, with the kit's main rules
and without its extra ones (``[decks] extra_rules = false``, as a release
run of over 10,000 cells does). It is the top's first DRC verdict: FAIL, 3
of 7 items passed (density not checked)::

   FAIL  rule/NW.b1  4   at (651.41, 2,700.09), (3,198.30, 2,700.09), (4,471.73, 2,700.09) and 1 more
   FAIL  rule/TM1.a  1   at (10.88, 665.28)
   FAIL  rule/TV2.a  20  at (4,291.16, 3,185.30) and 19 more
   FAIL  rule/TV2.b  56  at (813.56, 3,186.28) and 55 more

- NW.b1 (PWell between NWells of different nets under 1.8 um): along the
  lower edge of each bank's SRAM strip 0, the cell row under the column
  ends its NWell at y 2,699.31 um and the SRAM's begins at 2,700.865 um,
  1.555 um apart. The same markers stand on the r18 GDS (its wells deck,
  in a run stopped after that deck). It needs a floorplan change: the row
  under each SRAM column kept free of cells, or a wider halo. The wells
  deck also marked the abutment of strips 0 and 1 (16 markers, 0.01 um
  apart); the verdict does not count them.
- TM1.a: the floorplan's VSS TopMetal1 piece at x 10.08 um is 1.6 um wide
  against 1.64 um. It was there before this round.
- TV2.a and TV2.b: at the three north VDD taps, where VDD's last TopMetal2
  strap (y 3,184.04 to 3,189.04 um) runs under the pad, the pad's new cuts
  and the crossing's cuts lie on two grids and overlap. This round made
  them.

After the run, ``taps.tcl`` was changed to leave out a pad cut
within a cut pitch of a crossing's cut, and to widen a TopMetal1 or TopMetal2
piece under the layer's minimum width to that width where the other net
allows. Run on the ECO's database, it put 35, 28 and 35 cuts in the north
VDD pads (50, 40 and 50 before), no two TopVia2 cuts near the edges within
a cut pitch of each other, and the VSS piece at 1.64 um. The r19 database
and GDS predate this change, and it has not been through DRC.

The partition's layout, for the top's LVS
-----------------------------------------

``signoff run signoff/context_partition.toml --only drc,lvs -j 2 --out
build/signoff/context_partition_layout``, 23:01 to 00:33: lvs 9 of 9 and
drc pass (density not checked), PARTIAL as a run with ``--only``. The
partition's GDS is the one of runs r16.

CI
--

CI on a clean clone with an empty HOME passed at 3e6b07c, 00:51 to 01:11
(20 minutes), beside sign-off and DRC, and again at de90de2, 03:11 to 03:32
(21 minutes), beside DRC and the shift workload's power run.
