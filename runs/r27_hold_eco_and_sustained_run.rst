r27: the top's hold ECO and the sustained run
=============================================

The layouts of r26 (RTL be9757e, flow c3a5542, the top's final round of
86665c4) stay as they were built. This run adds a scripted hold ECO on the
finished top (``make hold-top``, 4c39181 and 7c92e94), makes the bench's
``workload`` run the sustained run of written-entry queries (b1262bf), and
signs both levels off again on that run. Everything ran in the second
checkout whose build folder holds the r26 layouts.

Commands, threads and times::

   make hold-top NUM_CORES=8                                     05:02 to 05:36 (third attempt, below)
   signoff run signoff/context_partition.toml -j 4 --record      05:32 to 06:09
   signoff run signoff/context_top.toml --only lock,design,size,structure,placement,crossings,grid,macros,
     routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 3
                                                                 05:45 to 06:55
   signoff run signoff/context_top.toml --only bench,coverage,mutants,gatesim,power,ir,equiv,rtl,levels,goals -j 3
                                                                 06:15 to 06:42
   signoff run signoff/context_top.toml --only drc,lvs -j 2      06:25 to 08:06
   signoff run signoff/context_partition_shift.toml --only power,ir -j 2   07:04 to 07:21
   signoff run signoff/context_top_shift.toml --only power,ir -j 2
                                                                 06:39 to 07:04, again 07:24 to 07:51 (below)
   make abstract-routed-top NUM_CORES=4                          06:59 to 07:04
   make shift-exceptions-proof                                   06:58 to 07:00
   make layout-checks NUM_CORES=4                                07:09 to 07:37
   make scan-shift-sim-top-routed                                07:58 to 08:51

The hold stage extracts its input with sign-off's command and keeps that
extraction under a stamp of its own. Its input is the r26 top's finished
database, which the r26 sign-off had already extracted with the same
command, so that extraction was copied in and the stamp set by hand.

The sustained run
-----------------

Each CTU of a 4,096-pixel-wide picture (20 CTU rows, four engines in
wavefront order, random records) writes back only its bottom row, with a
write-back offered in every cycle, and each stage is offered a random query
above the bottom row whose above and above-right entries the CTU has
already written back. Commands come as soon as ``eng_ctu_ready`` and the
ordering rule allow. On RTL (CI's function set at both levels, -j 4)::

   FIGURE window_start_ns 2686.3
   FIGURE window_end_ns 45476.7
   workload: 20568 reads, 19378 writes, 4611 conflict cycles, 70 forward hits in 5891 cycles (window 5892 cycles)
   workload: 5885 cycles counted; queries taken per stage per cycle 0.897 (parse), 0.897 (pred), 0.897 (filt);
     write-backs taken per engine per cycle 0.822; response ready share 1.000
   workload: 1209 commands taken, 19.47 cycles per CTU and engine
   FIGURE lb_reads_per_cycle 3.491

.. list-table::
   :header-rows: 1

   * - figure
     - earlier run (every block of every CTU)
     - sustained run
   * - line-buffer reads per cycle
     - 0.262
     - 3.491 (at least 3.5)
   * - queries taken per stage per cycle
     - 0.986
     - 0.897
   * - write-backs taken per engine per cycle
     - 0.986
     - 0.822 (0.989 offered)
   * - power window
     - 10,466 to 120,169 ns
     - 2,686 to 45,477 ns

A CTU needs 16 bottom-row write-backs, and the partitions' write queues
take 0.822 a cycle while bank conflicts hold their writes, so a CTU takes
19.47 cycles an engine for its 17 fill reads: 4 x 17 / 19.47 = 3.49. The
goal stays a row of ``signoff/pending`` with this figure and cause. Both
function sets passed with the same coverage (partition 99.7% and 99.1%,
top 99.2% and 98.2%) and mutants (30 of 30 and 20 of 20; 29 of 30 and 18
of 20) as before.

The top's hold ECO
------------------

The final round sets the line-buffer inputs' functional hold from the
ECO's extraction, before its own edits and routing. Sign-off of r26 read 9
responses into partition 2 below zero at fast, each behind the delay cell
that the round had given it. The new stage reads sign-off's extraction of
the finished layout in both corners, and gives every functional endpoint
below 0.04 ns at slow or fast a larger delay cell on its path, or a new one
on its last gate's input, within the setup slack at slow through it. It
routes the changed nets, repairs new antenna nets and finishes again.

The first two attempts stopped with EST-0104 (inconsistent parasitics
state): an ``insert_buffer`` needs the placement estimate made before the
extraction is read, and fails after a ``swapMaster``. The third
(``reports/hold_eco.txt``, shortened)::

   antenna nets on the finished layout: 1
   finished layout (functional mode): setup WNS -0.861 TNS -46.798, hold WNS -0.094 TNS -0.536
   endpoints below 0.04 ns of functional hold at slow or fast: 110
   plans: 5 resizes, 20 new cells; 0 endpoints below zero without one
   4 resized cells moved by legalization; 48 nets laid again
   after the edits, new nets without their wires: setup WNS -0.861 TNS -46.798, hold WNS 0.002 TNS 0.000
   antenna check after routing: 5 nets
   antenna check after repair round 1: 0 nets

Of the 110 endpoints, 10 were below zero (9 responses of partition 2 and
one engine input, ``u_partition2/eng_pred_req_by[0]``, at -0.000 ns behind
a delay cell that was already the largest kind); the other 100 lay between
0 and 0.04 ns and kept what they had where no cell fitted their setup room.
Detailed routing took 4 iterations to 0 violations (111, 21, 21, 0), and
after the antenna round (7 diodes) 4 more (103, 4, 3, 0). The antenna
repair also took the r26 top's one antenna net. Finishing and the GDS
took 11 minutes. The script read ``6_final.odb``, which the stage writes
again after the ECO; c727793 makes it read the final stage's database that
the stage keeps (``5_7_final_round.odb``), as its extraction did. In this
run both were the same file.

.. image:: pictures/context_top_r27_routing.png

The flow's routing picture of the top after the hold ECO (Metal5 in red).
``pictures/context_top_r27_final.png`` shows its outline, macros and pins.

Partition sign-off
------------------

The partition's layout is that of r26; its whole sign-off ran again for
the new bench, DRC included::

   SIGNOFF OPEN context_partition (not signed off): 23 passed; open: antenna, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - r26 (earlier run)
     - r27 (sustained run)
   * - power
     - 82.55 mW
     - 90.13 mW (internal 54.48, switching 35.63, clock 20.70)
   * - IR drop, VDD and VSS (at most 0.5%)
     - 0.270% and 0.179%
     - 0.235% and 0.157%
   * - DRC
     - pass (a run of its own, 69 minutes at ``-j 2``)
     - pass, 3 of 3 items, inside the whole run
   * - gate-level simulation
     - 20 of 20
     - 20 of 20

Setup (-1.021 ns), the output budget of ``lb_wr_bank[0]`` (-0.023 ns), the
electrical, clock-slew and antenna items are those of r26, all rows of
``signoff/pending``. Every other check passes. The run wrote the
partition's rows of ``runs/signoff.csv``.

Top sign-off
------------

Four runs in the second checkout at b1262bf (the r26 layout after the hold
ECO). ``--only`` with the layout and timing checks::

   PASS  lock, design, structure, crossings 13 of 13, placement, grid, parasitics, corners, routing, macros,
         constrained, exceptions
   OPEN  size         45,981 cells against 45,000 (as before)
   FAIL  antenna      nothing fails under the pending row: the row goes
   FAIL  electrical   13 of 28: 11 slew pins (SRAM BIST address inputs, worst 0.699 ns against 0.595) and
                      11 capacitance pins (fanout buffers, worst 331.6 fF against 300) at slow, as in r26;
                      the items of capture mode at typical and fast had no rows, and now have
   FAIL  slack        52 of 61:
         setup func slow      -0.861 ns, 411 endpoints, u_partition2/lb_rd_bank[1] into an SRAM's B_MEN (r26: the same)
         hold func            +0.002 ns at fast, +0.058 at typical, +0.125 at slow (r26: -0.094 at fast, 9 endpoints)
         setup shift slow     -5.092 ns at partition 3's chain tails (r26: the same)
         hold shift           -4.904 ns at slow, -3.164 at typical, -2.228 at fast: the engine inputs (671 endpoints)
         hold capture         -0.259 ns at slow, -0.185 at typical, -0.188 at fast, at APB scan data pins
   OPEN  clocks       24 of 27: one clock pin at 186.09 ps at typical (u_line_buffer.wr_credit[9])
   OPEN  sdc          29 of 31: the engine ports' budgets in shift mode, as before

The function set (``--only bench,coverage,mutants,gatesim,power,ir,equiv,rtl,levels,goals``)::

   PASS  bench 15 of 15, coverage, mutants, gatesim 20 of 20, power
   FAIL  ir           drop/VDD 1.5921% (at most 1.1), 19.1 mV at u_partition2;
                      drop/VSS 1.5043%, 18.1 mV at delaybuf_306_clk
   OPEN  equiv, rtl   the 16 head lockup latches, as before
   OPEN  levels       the partition's whole run says OPEN
   OPEN  goals        bench_lb_reads_per_cycle 3.491 (at least 3.5)

Power is 589.4 mW in the sustained run's window: each partition counts
with the 90.13 mW of its own run (sign-off's note), 447.5 mW of macros in
all, so the twelve SRAMs take about 87 mW, and the top's own cells 142 mW
(clock 36.2, sequential 41.4, combinational 64.2). The drop fails by half
its limit. r24 read 1.044% with the partitions at 55.52 mW each and the
earlier run's activity; the grid, fed over 6 pin shapes a net on
TopMetal2, has not changed since.

``--only drc,lvs -j 2``::

   PASS  lvs          11 of 11 items passed, 4717 s
   FAIL  drc          3 of 4 items passed, 6019 s
           fail rule/TV2.a: 1 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 um' at (3847.82, 50.47)

The database holds two VSS TopVia2 cuts there, 0.11 um apart in overlap:
the single cut of the floorplan's via stack at the foot of the TopMetal1
strap at x 3,847.82 um (``via6_7_2200_3130_1_1_1960_1960``, 48.51 to 51.64
um, centre 50.075) and the lowest of three ``TopVia2EWNS`` cuts that the
final round's tap step added where the widened strap crosses the south
TopMetal2 strap (49.915 to 51.815 um, centre 50.865). Their merged cut is
0.9 by 1.69 um. The tap step (``flow/context_top/final/taps.tcl``) skips a
new cut only where an old one stands at exactly the same place. The hold
ECO touches no supply shape, so the r26 top held the same marker; its DRC
had not run.

d9c5fef mends the step: a new cut within one cut pitch of a cut already
there is left out and counted. ``make final-top NUM_CORES=12``, then
``make hold-top NUM_CORES=8`` and ``make abstract-routed-top``, started at
08:10 in the second checkout (the r27 top's results kept aside first). Its
tap step reported::

   [INFO FLW-0987] VDD: 145086 TopVia2 cuts added in the crossings of its straps, 0 left out within a cut pitch of a cut already there.
   [INFO FLW-0987] VSS: 152102 TopVia2 cuts added in the crossings of its straps, 1 left out within a cut pitch of a cut already there.

The rest of that build, and the top's sign-off on it, had not run at the
landing.

Shift workload. The first run counted each partition with the 90.13 mW of
its functional run, sign-off's default for a hardened block, and read 402.5
mW with drops of 1.260% (VDD) and 1.113% (VSS). The partition's own shift
run (again on b1262bf) reads 26.70 mW, 0.036% and 0.035%, as in r26.
c24ffb4 gives the top's shift configuration that figure for each
partition (``power.macro_mw``), and the second run read::

   PASS  power        5 of 5 items passed (148.8 mW, partitions at 26.70 mW each)
   PASS  ir           drop/VDD 0.43042 % (at most 1.1), 5.16 mV at u_partition2;
                      drop/VSS 0.38767 %, 4.65 mV at u_partition1

r24's shift run had the same fault (the partitions at 55.52 mW, their
functional run).

``make abstract-routed-top`` wrote the top's LEF and Liberty views of the
finished layout again (5,096 timing arcs in each view).

Own checks on the routed levels:

- Shift-exceptions proof: PASS, and its self-test fails the damaged
  netlist.
- Layout checks: 11 passed, 0 failed. Stagger at least 3.612 ns at fast
  (group 3 to 4) and 8.461 ns at slow, hold buffers 0.69% of the
  partition's cell area and 4.13% of the top's, keep-out clean. Flat
  timing of both levels (reported, not judged)::

     flat func slow setup WNS -0.863 TNS -299.283
     flat func slow hold WNS 0.089
     flat func fast hold WNS -0.060 TNS -0.298
     flat shift slow setup WNS -4.862, hold WNS -18.832
     flat capture slow hold WNS -0.053, fast hold WNS -0.070

  The functional hold miss at fast is on 8 BIST address inputs of bank 1's
  strip 0 SRAM (-0.06 to -0.02 ns), paths of the top alone. Sign-off reads
  the top's functional hold at +0.002 ns or more; the flat check reads the
  flow's extraction, sign-off its own. The hold ECO's reading had put
  those pins at +0.007 to +0.037 ns.
- Top routed scan shift, with the partition's routed netlist (which passes
  alone at both corners, and whose self-test fails every damaged copy)::

     slow: scan_shift: FAIL, the chains hold 44477 flops but the netlist has 44462 scan flops
     fast: scan_shift: PASS, 16 chains of 2777 to 2782 flops hold all 44462 scan flops

  At slow every chain's bits check, but 15 chains read one stage long, as
  in r22 to r24: partition 3's chain tails miss shift setup there (16
  endpoints, -5.092 ns), so a tail bit is taken one shift late. The miss is
  a row of ``signoff/pending`` (``scan-shift-sim-top-routed``).

CI on a clean clone with an empty HOME passed at c24ffb4 (07:24 to 07:43,
19 minutes, beside the top's DRC, the shift workload and the layout
checks), and at 289ee12 (09:07 to 09:26, beside the top's final stage with
the tap step's mend). Later commits change the README only.

What this run leaves
--------------------

- The top built with the tap step's mend (d9c5fef): its final stage, hold
  ECO, views and whole sign-off, DRC first.
- The top's IR drop on the sustained run (1.592% and 1.504% against
  1.1%): the grid and its feed, sized for the earlier run, carry 589.4 mW
  now. A new top grid or more feed points would mean a new top layout.
- Functional setup at slow: the top at -0.861 ns (r24: -0.659) and the
  partition at -1.021 ns (r23: -0.603), with the causes in
  ``signoff/pending``. The resize-in-place trial of r26 has not run on the
  r26 layouts.
- Shift setup -5.092 ns at partition 3's chain tails (r24: -4.399), shift
  hold at the engine inputs and capture hold at APB scan data pins.
- The read rate, 3.491 against 3.5, bound by the write queues' uptake.
- The top's functional hold passes by 0.002 ns at fast in sign-off, and
  the flat check reads -0.060 ns at SRAM BIST address inputs.
- The top's rows of ``runs/signoff.csv`` are still those of an earlier
  whole run; no whole run of the top with ``--record`` has been made on
  this layout.
