r20: strong partition clock-pin drivers, clear wells under the SRAMs, and the corrected taps
==========================================================================================

The top's final stage (``flow/context_top/final``) ran again on the ECO's
database of runs r16 (RTL 82bbb06), at flow fcec669, with eight threads.
Sign-off ran with three threads beside its DRC run (one thread).

What r19 left, and what this run answers
----------------------------------------

- Functional and capture hold into the partitions (-1.037 ns at slow,
  -0.452 ns at fast) and functional setup out of them (-1.265 ns at slow):
  the cell that drives each partition's clk pin drove the routed view's
  210 fF with a slew of 1.33 ns (runs r19, "Where the engine-input hold
  comes from").
- DRC of the top: NW.b1 (4 markers) along the lower edge of each bank's
  SRAM strip 0; TM1.a (1) and TV2.a and TV2.b (20 and 56), whose fix in
  ``taps.tcl`` (2ce091b) had not been through a run.

Changes
-------

- ``mend.tcl`` (fcec669), *partition clock pin drivers*: the cell that
  drives each partition's clk pin becomes an ``sg13g2_buf_16``
  (``u_partition0_clock_delay_1``, a ``dlygate4sd2_1``;
  ``u_partition1_clock_delay_1``, a ``dlygate4sd1_1``; and
  ``u_partition2_clock_delay_4`` and ``u_partition3_clock_delay_4``, each a
  ``buf_2``). The cells ahead of them in each chain stay. This is the change
  that r19's timer probe measured.
- ``mend.tcl`` (fcec669), *well spacing under the SRAMs*: an R0 row (NWell
  in its upper half) whose top edge lies less than 0.39 + 1.8 + 0.225 =
  2.415 um below an SRAM loses its sites from 2.4 um left to 2.4 um right of
  the SRAM. The figures are r19's markers: the row's NWell ends 0.39 um
  above its top edge, and the SRAM's begins 0.225 um below its own. This
  cut row ROW_710 under the four strip-0 SRAMs, and one site from the
  pieces of ROW_804 beside each strip 2. The 716 cells on the cut sites
  (tie cells of the SRAM pins among them) were legalized off them, with
  every unchanged cell locked, and their nets were laid again. Filler goes
  only on rows, so none returns there. Tried first on r19's clock-step
  database (56 s): 716 cells moved, 57 um at most and 12.3 um median.
- ``taps.tcl`` (2ce091b, first run here): no tap-pad cut within a cut pitch
  of a crossing's cut (35, 28 and 35 cuts in the north VDD pads, from 50, 40
  and 50), and supply pieces under the layer's minimum width widened to it
  (the VSS TopMetal1 piece at x 10.08 um, to 1.64 um).

The stage's run
---------------

``make final-top NUM_CORES=8``, 04:56 to 06:07 (72 minutes). Sign-off's
extraction of the ECO's database was reused: its stamp key takes in the
sign-off configuration, which changed since (3e6b07c, ``[decks]
extra_rules = false``, a DRC setting) in no way that touches extraction;
the stamp was set by hand for the same extraction, as in r19. A make from
a clean checkout extracts again. ``mend.tcl`` (``reports/mend.txt``)::

   before the round (functional mode): setup WNS -1.136 TNS -254.700, hold WNS -1.033 TNS -260.646
   shift-mode holds: 767 scan data pins got 872 delay cells; 0 chains capped by shift setup
   electrical limits: 131 buffers at macro pins, 40 drivers upsized, 6 buffers splitting fanout
   after setup repair, placement estimates for new nets: setup WNS -0.613 TNS -129.802, hold WNS -0.373 TNS -6.862
   well spacing under the SRAMs: 8 row spans cut from 5 rows, 716 cells move off them
   partition edges and via stacks: 40 routing obstructions, 9 via stacks, 86 nets laid again
   1 nets left in violation by the ECO, 717 cells moved beside their drivers, 2053 cells new, resized or moved, 2217 nets laid again
   antenna check after routing: 255 nets
   antenna check after repair round 1: 16 nets
   nets left in routing violation: 0 (5_6_mend_drc_antenna_1.rpt); antenna nets: 16

(In r19 the same estimate after setup repair read setup -1.488 ns and hold
-1.033 ns.) The line's count of cells "moved beside their drivers" takes in
the 716 cells moved off the cut rows, which the script keeps in the same
list; one cell was moved beside its driver, as in r19. The wording is left
for the next change of ``mend.tcl``. Legalization moved cells 22,281 um in all, 57 um at most.
Detailed routing, violations after each iteration::

   after the round:         16,207   2,059   1,781   10   0
   after antenna repair:    14,532     761     456   11   0

.. image:: pictures/context_top_r20_final.png

Sign-off of the r20 top
-----------------------

``signoff run signoff/context_top.toml`` with every check but ``drc``
(``--only``, ``-j 3``), 06:07 to 08:28, beside the DRC run. Result:
``SIGNOFF PARTIAL context_top (not signed off): 19 passed; open: size,
equiv, rtl, antenna, slack, clocks, electrical, sdc, levels, goals``. No
check fails outside its pending rows::

   PASS  lock, design, structure, bench (15 of 15), coverage, crossings (13 of 13), placement, gatesim (20 of 20),
         grid (7 of 7), mutants, power (5 of 5), lvs (11 of 11), ir, parasitics, corners, routing (6 of 6),
         macros (11 of 11), constrained (26 of 26), exceptions
   ir    VDD 0.479% (5.75 mV at delaybuf_285_clk) and VSS 0.566% (6.8 mV beside bank 1's SRAM strip 0) at
         155.53 mW, against 1.1% (r19: 0.670% and 0.65%)
   OPEN  size 46,022 cells; equiv and rtl: the 16 head lockup latches; antenna 16 nets (up to 631.22);
         sdc: the shift-mode engine port budgets; goals: 3.03 reads per cycle; levels: the partition has no
         whole run that says PASS
   OPEN  slack   func setup -0.641 ns slow, 616 endpoints, TNS 169.3 ns      (r19 -1.265 ns, 606, 200.6 ns)
                 func hold  -0.374 / -0.242 / -0.192 ns, 78 / 90 / 145      (r19 -1.037 / -0.664 / -0.452 ns,
                                                                            733 / 772 / 819)
                 capture hold -0.374 / -0.242 / -0.206 ns, 84 / 97 / 262    (r19 -1.033 / -0.661 / -0.450 ns)
                 shift setup -4.752 ns slow, 16 endpoints                   (r19 -5.119 ns)
                 shift hold -5.626 / -3.590 / -2.500 ns, 665 / 666 / 773     (r19 -5.660 / -3.612 / -2.514 ns)
   OPEN  electrical  slew 51 pins at slow (41 SRAM inputs, worst A_BIST_MEN 0.856 ns against 0.595; 10 others,
                 u_mbist.phase[5]'s D 2.708 ns against 2.507), 5 at typical, 3 at fast; capacitance 23 pins at slow
                 (u_mbist.bist_read_addr[6]'s Q 657.5 fF against 600), 1 at typical
   OPEN  clocks  clock slew 187.33 ps at typical on 3 pins (bank 1, response queue 1, entry 0)

*Read by endpoint* (``timing/MODE/CORNER/sta.tsv``):

- Functional setup at slow: 560 misses inside the top (worst -0.641 ns,
  bank 1's ``access_index[1]`` into its response queue 0's entry
  registers), 37 top registers into SRAM A pins (-0.271 ns), 11 partition
  outputs into SRAM ``B_ADDR`` (-0.463 ns; -1.265 ns in r19) and 8
  responses into the partitions (-0.314 ns). The round repairs setup by
  sizing and pin swaps only. The worst path (``setup.rpt``) runs 5.9 ns
  of logic and fanout buffers from the register's clock pin and ends
  through a hold cell of an earlier hold repair (``hold32597``, a
  ``dlygate4sd3_1``, 0.72 ns at slow) ahead of the entry register. Whether
  that register's hold allows a smaller delay there was not read.
- Functional hold: only engine inputs into the partitions at slow and
  typical; at fast also 2 responses into partition 1 (-0.020 ns). The worst
  is partition 2's: its clk pin is reached at 4.039 ns at slow through five
  cells (partition 3's at 3.833 ns), and the routed view's hold time there
  is 1.394 ns.
- Capture hold: the same engine inputs, and, under the APB registers'
  test-mode clock, 5 APB inputs (presetn into the D pin of the APB reset
  synchronizer's first stage, -0.206 ns at fast; -0.280 ns at slow), 107 scan data
  pins of the APB registers at fast (-0.043 ns) and a few APB-side
  register and synchronizer D pins (-0.040 ns). In r19 these lay behind the
  engine inputs' -0.45 ns.
- Shift hold: 660 engine inputs into the partitions in every corner, timed
  to their own group clock; 4 APB-input D pins; at fast 102 scan data pins
  of the APB registers (up to 0.042 ns short) and 7 APB-side D pins.

*A probe after sign-off* (a scratch OpenROAD session on sign-off's layout
and slow extraction with the routed views and the functional constraints,
not a flow change) listed the worst path of each of the 616 setup-failing
endpoints at slow: 558 end at register D pins, 42 at SRAM pins, 2 at
scan data pins and the rest at partition pins; 606 lie in the line
buffer. Only 43 of those paths carry a delay cell (26 distinct cells), so
hold cells are not the main cause of the setup misses. The 2 scan data
pins (``u_apb_registers.apb_prdata[14]`` and ``[23]``, -0.43 and -0.41
ns) are timed in functional mode through this round's scan delay chains,
whose length is capped by shift setup only. The companion session at fast,
which was to read the hold slack through those 26 cells, printed nothing
after its start for 35 minutes and was ended by its id; the cause was not
read.

*Read by partition* (functional mode, worst slack of the paths into and out
of each partition, from ``timing/func/CORNER/sta.tsv``)::

   slow         setup into (responses)   hold into (engine inputs)   setup out (SRAM B_ADDR)
   partition 0  -0.314                   -0.088                      +0.148
   partition 1  -0.043                   -0.129                      -0.463
   partition 2  -0.034                   -0.374                      -0.078
   partition 3  -0.035                   -0.170                      +0.204
   fast                                  hold into                   hold out
   partition 0                           -0.058                      +0.361
   partition 1                           -0.085                      +0.363
   partition 2                           -0.192                      +0.440
   partition 3                           -0.119                      +0.190

In each partition the sum of setup into it and hold into it at slow is
negative (-0.40, -0.17, -0.41 and -0.21 ns): no placement of a partition's
clock closes both. The engine inputs need delay of their own, and the
responses more setup room, as r19's probe read.

Against r19: functional setup from -1.265 to -0.641 ns, functional hold
at slow from -1.037 to -0.374 ns (733 to 78 endpoints), at fast from
-0.452 to -0.192 ns; the partitions' clock now comes earlier, as the r19
probe gave. IR drop fell further (0.479% and 0.566%). Slew pins at slow
rose from 31 to 51, after 716 cells moved off the rows under the SRAMs
and their nets were laid again; antenna nets rose from 11 to 16.

The shift configuration (``signoff run signoff/context_top_shift.toml
--only power,ir -j 2``, 08:28 to 09:04): 17.39 mW on the shift workload at
40 ns; IR drop 0.071% on VDD and 0.078% on VSS, pass (r19: 0.081% and
0.083%).

DRC of the r20 top
------------------

``signoff run signoff/context_top.toml --only drc -j 1 --out
build/signoff/context_top_drc``, 06:07 to 08:51, with the kit's main rules
and without its extra ones, as in r19. Verdict: FAIL, 3 of 7 items passed,
and each of the four failing items says only that nothing fails under its
pending row any more::

   fail pending/rule/NW.b1: nothing fails under the pending row context_top:drc:rule/NW.b1: remove the row
   fail pending/rule/TM1.a: nothing fails under the pending row context_top:drc:rule/TM1.a: remove the row
   fail pending/rule/TV2.a: nothing fails under the pending row context_top:drc:rule/TV2.a: remove the row
   fail pending/rule/TV2.b: nothing fails under the pending row context_top:drc:rule/TV2.b: remove the row
   note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   note: density was not checked

The four rows are removed from ``signoff/pending``. The wells deck
(``drc/wells.lyrdb``) still holds 16 NW.b1 markers, all at y 2,838.055 um
where SRAM strips 0 and 1 abut (0.01 um apart); the verdict does not count
them, as in r19. The front deck's database is empty. The top's DRC has not
yet been run again with the rows removed, so no DRC run of the top says
PASS.

Own checks on the r20 top
-------------------------

``make layout-checks NUM_CORES=4`` (06:12 to 06:41): 11 passed, 0 failed:

- hold-buffer share: partition 0.25%, top 3.42% (limit 8%);
- stagger at least 3.557 ns at fast (partition 2 to 3; r19 3.557 ns,
  partition 0 to 1) and 8.301 ns at slow;
- keep-out: nothing inside.

Flat timing (reported, not judged by the script), against r19::

                     r20        r19
   func slow setup   -0.554     -1.171
   func slow hold    +0.037     -0.862
   func fast hold    -0.012     -0.296
   shift slow setup  -4.223     -4.742
   shift slow hold   -18.575    -18.574
   shift fast hold   -7.991     -7.989
   capture slow hold -0.075     -0.862
   capture fast hold -0.092     -0.296

``make scan-shift-sim-top-routed`` (06:59 to 07:57; partition first: 16
chains of 500 at slow and fast, pass; self-test pass):

- slow: fail, as in r19: all 16 chains shift and compare, but they add up to
  44,395 flops against 44,380, one more on 15 chains, from the shift setup
  misses at partition 3's tails.
- fast: pass. 16 chains of 2,773 to 2,774 flops hold all 44,380 scan flops.

``make shift-exceptions-proof`` (07:59 to 08:01): pass (504 request start
pins: 96 SRAM port B, 128 clock gate and 7,513 scan flop D endpoints; 460
response endpoints), and its self-test fails the damaged netlist.

CI
--

CI on a clean clone with an empty HOME passed at fcec669, 08:28 to 08:49
(21 minutes), beside DRC and the shift workload's power run.
