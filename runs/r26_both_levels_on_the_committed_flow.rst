r26: both levels of the committed flow, routed and signed off
==============================================================

The flow of c3a5542 (RTL be9757e, the 40 um port band) was built in a
second checkout of the same commits, whose build folder lies under
/var/cache in place of ``build/``. Synthesis, floorplan, placement and the
clock tree of both levels had run there in r25 at c3a5542; the stages after
the clock tree had been ended by the end of that session and ran again here
from 39375ad (the later commits change the bench, the README and the run
records, none of them an input of a stage), and the top's final stage from
86665c4 (below).

Commands, threads and times::

   make final-partition NUM_CORES=8                  22:31 to 01:40 (ANTENNA_CORES 4)
   make eco-top NUM_CORES=6                          22:31 to 00:00
   signoff run signoff/context_top.toml --only parasitics -j 8 -D layout=5_4_eco \
     -D partition_views=build/context_partition/abstract --out build/context_top/final_parasitics
                                                     00:00 to 00:23
   make final-top NUM_CORES=12                       01:41 to 01:50 (stopped, below), 02:15 to 03:19
   make abstract-routed-top NUM_CORES=12             03:19 to 03:22, again at 40de684 (NUM_CORES=4) 03:23 to 03:28

The top's final stage first extracts the ECO's database with sign-off's
command and keeps that extraction under a stamp of its own (the ECO's hash
with the sign-off configuration's). That command was run by hand, as the
stage writes it, as soon as the ECO had ended, and its stamp was set; the
stage then found it and did not wait 23 minutes for it after the
partition. It was given the 4_cts partition views (``-D
partition_views``), since the routed views did not exist yet; the
extraction reads the layout and not the timing views.

Partition: routing and ECO
--------------------------

Global routing: 0 overflow (Metal2 71.6%, Metal3 55.6%, Metal4 42.2%) in
4.5 minutes. Detailed routing, 48 minutes: 34,061 violations after the
first iteration, 0 after the 14th; the antenna round's route then went from
1,996 to 0 in 7 iterations.

The ECO (``reports/eco.txt``, the flow's extraction after its edits)::

   routed: setup WNS -1.653 TNS -1108.070, hold WNS -0.001 TNS -0.001
   16 output ports got a buffer
   electrical limits: 34 drivers upsized, 0 nets split by a buffer
   26 antenna diodes added at the routed wires' antenna misses
   after port buffers, electrical and antenna edits: setup WNS -1.257 TNS -1103.376
   1040 cells new, resized or moved; 1062 nets of moved cells laid again
   after the ECO: setup WNS -0.671 TNS -91.943, hold WNS 0.038 TNS 0.000

Its detailed route took 28 iterations to 0 violations (13,488 after the
first).

The final stage's engine-input round read the carried-over table (148 of
167 inputs below 0.08 ns), added 152 cells, and read setup -1.021 ns (TNS
-425.9) and hold +0.046 ns after its passes. Its detailed route spent about
25 minutes on one thread in its seventh iteration (a maze search in the
guide-tiles pass, seen in a stack trace taken with gdb), then ended with 0
violations in the eighth. Its 52 antenna nets went to the antenna session,
which left 2, with 0 routing violations after 6 iterations.

.. image:: pictures/context_partition_r26_routing.png

The flow's routing picture of the r26 partition (the monitor window is the
empty square). ``pictures/context_partition_r26_final.png`` shows its
outline, pins and window.

Partition sign-off
------------------

``signoff run signoff/context_partition.toml`` with every check but DRC
(``-j 3``, 01:41 to 02:11), DRC in a run of its own (``-j 2``), and the
shift configuration's power and IR drop::

   SIGNOFF FAIL context_partition (not signed off): 22 passed; failed: slack, record;
     open: antenna, clocks, electrical; not run: drc

.. list-table::
   :header-rows: 1

   * - figure
     - r25 partition (flow 0b5f098, 25 um band)
     - r26 partition (flow c3a5542, 40 um band)
   * - setup, func, slow
     - -2.272 ns, 1,757 endpoints (TNS -985.4)
     - -1.021 ns, 1,687 endpoints (TNS -424.9)
   * - output setup, func, slow
     - pass
     - -0.023 ns at ``lb_wr_bank[0]`` (one endpoint)
   * - hold
     - +0.008 ns (fast)
     - +0.012 ns (fast); +0.087 at slow, +0.054 at typical
   * - power, saturated workload
     - 82.84 mW
     - 82.55 mW (clock 20.86, sequential 32.55, combinational 29.15)
   * - IR drop, VDD and VSS (at most 0.5%)
     - 0.301% and 0.186%
     - 0.270% and 0.179%
   * - power and IR drop, shift workload
     - 26.26 mW, 0.041% and 0.035%
     - 26.7 mW, 0.036% and 0.035%
   * - slew, capacitance, clock slew
     - 3, 6 and 5 pins
     - 2, 1 and 3 pins (clock 184.32 ps at typical)
   * - antenna nets
     - 2
     - 2 (``eng_wb_info[18]`` and ``eng_wb_bx[3]``, at delay cells of the engine-input round)
   * - gate-level simulation
     - 20 of 20 (after the bench fix)
     - 20 of 20
   * - DRC
     - pass
     - pass, 3 of 3 items (69 minutes at ``-j 2``, density not checked)

LVS, equivalence, RTL match, crossings, routing, grid, placement,
structure, size, corners, parasitics, sdc, constrained, exceptions, bench,
coverage and mutants (30 of 30, 20 of 20) pass. The ``record`` check
failed on the setup figure alone (-1.021 against the recorded -2.272).

The worst setup path runs from the fill's returned column through the
above row's read multiplexer (``u_above``) into the query slots' above
records, as in r23 and r25. Its stages include a ``sg13g2_buf_16`` with
230 fF, a ``sg13g2_nand2_2`` at 0.73 ns of slew and a ``sg13g2_buf_8``
driving 221 fF through a ``sg13g2_nand2_2`` that takes 0.66 ns.

``make scan-shift-sim-routed`` (01:41 to 01:48): every chain shifts on the
routed netlist with its extracted delays at slow (scan_en 56 ns after the
last edge) and at fast (35 ns), 16 chains of 501 to 502 flops holding all
8,020 scan flops; its self-test fails both damaged copies.

Why the r25 partition missed setup by 2.27 ns
---------------------------------------------

A probe read the r25 partition's databases (its build folder of r25) with
OpenROAD's Python interface:

- At the clock tree the worst path met setup with the placement estimate
  (+0.249 ns); a 9-pin net on it (``u_above/net26574``) was estimated at
  111 fF of wire.
- Before the ECO (``5_3_names.odb``) that net was routed at 741 um, driven
  by a ``sg13g2_buf_4``. The ECO upsized the driver to ``sg13g2_buf_8``,
  which did not fit in place, so legalization moved it 19 um; its nets lost
  their wires and were laid again by the incremental global and detailed
  route through the routed level: 2,939 um, 685 fF, and 1.63 ns to the
  next gate's output at slow.
- Over the whole ECO, 730 of the 1,392 resized cells were moved by
  legalization, and the 1,635 nets laid again grew by 29.8 mm in all. The
  longest growths were all in ``u_above``: 741 to 2,939 um, 761 to 2,275,
  623 to 1,312, 800 to 1,458 and 806 to 1,413 um.

In r26 the same ECO laid 1,062 nets again and ended at -0.671 ns, and
sign-off reads -1.021 ns after the final stage, so the loss is not in every
layout alike.

ECO trial: resizes kept in place
--------------------------------

A change of ``flow/eco/eco.tcl`` gives a resized cell that has no room in
place its former master again (one pass; a cell that keeps its new master
must lie inside its row segment and overlap no other cell), and locks
every existing cell around the legalization of the new ones, so that no
existing cell moves and no net is laid again for a move. It is kept as
``runs/r26_trial_eco_resize_in_place.diff``, outside the flow, the build
and CI; it applies to the flow at 39375ad and 86665c4.

It ran once on the r25 partition's ECO input (its ``5_3_names.odb``, its
sign-off extraction and its route-stage report, copied into a scratch
folder; ``NUM_CORES=6``; the second attempt 23:52 to 00:50). The first attempt stopped in
legalization (DPL-0033, 5 cells outside rows, since it checked the core's
edges and not the rows'); the row check then went in and the second
attempt ran through::

   after port buffers, electrical and antenna edits: setup WNS -1.593 TNS -1147.023
   1160 cells resized; 735 took their former master again, having no room in place
   471 cells new, resized or moved; 0 nets of moved cells laid again
   after the ECO: setup WNS -1.208 TNS -362.822, hold WNS -0.012 TNS -0.104

against -1.788 ns (TNS -511.3) and hold -0.008 ns from the same input with
the committed ECO in r25. Its detailed route took 23 iterations to 0
violations. It has not run on the r26 layouts, and it is not in the flow:
it would change the ECO stage of both levels, which these sign-offs do not
cover.

Top: routing and ECO
--------------------

Global routing: 170 overflow (Metal5 137, Metal3 32, Metal2 1) in 10.7
minutes. Detailed routing, 24 minutes at six threads: 35,740 violations
after the first iteration, then 5,201, 3,953, 55, 3, 3 and 0.

The ECO (``reports/eco.txt``)::

   routed: setup WNS -4.629 TNS -983.349, hold WNS -0.420 TNS -32.169
   electrical limits: 979 drivers upsized, 188 nets split by a buffer
   2129 antenna diodes added at the routed wires' antenna misses
   after port buffers, electrical and antenna edits: setup WNS -1.528 TNS -541.245, hold WNS -0.401 TNS -41.580
   2451 cells new, resized or moved; 1934 nets of moved cells laid again
   after the ECO: setup WNS -41.646 TNS -284837.596, hold WNS -41.354 TNS -31200.009
   after the ECO, scan_en and test_mode at 0: setup WNS -1.006 TNS -34.915, hold WNS -0.634 TNS -32.872

Its detailed route: 69,813 violations after the first iteration, then
5,983, 5,054, 22 and 0. The line with scan_en and test_mode free times the
shift paths against the functional clock; the final stage's rounds judge
shift and capture mode with their own constraints.

Top: final stage
----------------

The first attempt (01:41) stopped at 01:50 in ``shift_holds.tcl`` with
STA-0572: report_net now gives a net's estimated wire capacitance as a
range over the corners ("0.238466-0.238466"), and the script's pattern
took the whole range as the load. 86665c4 reads one value or a range and
stops if the range's ends differ. The stage ran again from 02:15 and
ended at 03:19. Its round (``reports/mend.txt``, shortened)::

   before the round (functional mode): setup WNS -1.448 TNS -124.072, hold WNS -0.578 TNS -22.431
   line-buffer inputs before the round: hold -0.296 ns at slow, -0.237 ns at fast; 94 of 460 below 0.08 ns;
     94 gate inputs planned, 0 left without a cell
   engine inputs before the round: hold 0.225 ns at slow, 0.009 ns at fast; 3 of 668 below 0.08 ns,
     3 of them left without a cell (partitions outside ENGINE_HOLD_PARTITIONS)
   shift and capture-mode holds: 1077 pins (992 scan data pins, 85 other D pins) got 1093 delay cells; 600 caps by setup
   electrical limits: 183 buffers at macro pins, 45 drivers upsized, 6 buffers splitting fanout
   TAP reset tree: 16 buffers became sg13g2_buf_4, 17 nets laid again
   after setup repair, new nets without their wires: setup WNS -1.254 TNS -10.618, hold WNS -0.050 TNS -0.337
   2036 cells new, resized or moved, 2222 nets laid again
   antenna check after routing: 266 nets; after repair rounds 1, 2 and 3: 11, 1 and 1
   nets left in routing violation: 0; antenna nets: 1

Detailed routing after the round: 18,410 violations after the first
iteration, then 2,360, 2,030, 21 and 0; the antenna rounds' routes ended
at 0 each. 600 shift and capture-mode hold pins were capped by their
functional setup slack (each line of ``mend.txt`` names the pin and the
slack). 94 line-buffer inputs (89 of partition 2, 5 of partition 3) took a
delay cell at a gate input of the response crossbar; by the round's own
estimate, 29 of them then miss setup at slow, down to -0.579 ns.

``make abstract-routed-top NUM_CORES=12`` wrote the top's LEF and Liberty
views (03:19 to 03:22). The typical view held 128 timing arcs against
5,096 in the slow and fast views: the session of the typ corner reads the
platform's list for that corner, which holds the standard cells alone, so
the SRAMs and partitions had no model in it. 40de684 passes the SRAM's and
the partition's typical views to that session and puts the list into the
views' stamp; ``make abstract-routed-top NUM_CORES=4`` wrote them again
(03:23 to 03:28): each of the three views now holds 5,096 timing arcs.

.. image:: pictures/context_top_r26_routing.png

The flow's routing picture of the r26 top: the four partitions on the
south edge, the SRAM banks along the north edge, and the crossbars' wires
between them (Metal5 in red). ``pictures/context_top_r26_final.png`` shows
the outline, macros and pins.

Top sign-off
------------

Two runs side by side from 03:19, in the second checkout at 86665c4 (the
views of the partition's routed database; DRC and LVS left out for time):
``--only lock,design,size,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals,record -j 4``
and ``--only power,ir,grid,routing,placement,macros,structure,crossings,frozen,rebuilt,faults -j 2``.
Judged by the landing::

   PASS  lock, design, parasitics, corners, structure, placement, grid, power, ir, macros, routing
   OPEN  size         45,981 cells against 45,000 (as before)
   FAIL  antenna      1 net: net27596 on Metal3 at u_line_buffer.g_bank[3].u_bank/fanout27593/A (ratio 207.74, at most 200)
   FAIL  crossings    12 of 13: apb_pready (pclk) into scan_out[15] (clk), unlisted
   OPEN  electrical   13 of 28: at slow 11 slew pins (the SRAMs' BIST inputs, worst A_BIST_ADDR[4] of bank 2 at
                      0.699 ns against 0.595) and 11 capacitance pins (fanout buffers, worst 331.6 fF against 300)
   FAIL  slack        51 of 61:
         setup func slow      -0.861 ns, 411 endpoints, u_partition2/lb_rd_bank[1] into an SRAM's B_MEN (r24: -0.659)
         hold func fast       -0.094 ns, 9 endpoints, bank 2's responses into u_partition2/lb_rsp_data (r24: pass)
         recovery func slow   passes (r24: -0.016 ns; its pending row is stale)
         setup shift slow     -5.092 ns at partition 3's chain tails (r24: -4.399)
         hold shift           -4.904 ns at slow, -3.164 at typical, -2.228 at fast: the engine inputs (671 endpoints)
         hold capture         -0.259 ns at slow, -0.185 at typical, -0.188 at fast, at APB scan data pins
                              (4 to 13 endpoints)

The crossings miss is a new tail of the location-based stitch: one tail
segment now ends on ``u_apb_registers.apb_pready``. a5fe902 lists it in the
top's configuration beside the ``apb_prdata`` and counter-copy tails, with
their reason; ``signoff run --only crossings`` on the same layout then
passed 13 of 13 (03:38 to 03:41).

Power and IR drop pass, but their figures leave the partitions out:
sign-off notes that "the power of context_partition is only what Liberty
and power.macro_mw state, if anything", and the partition's views carry no
power. The drop reads 0.28% on VDD and 0.32% on VSS (64.3 mW in the IR
analysis) against 1.044% and 1.066% in r24, where sign-off's note counted
each partition at its own run's power. With the partitions at 82.55 mW each
(their r26 figure), the top's drop on the saturated workload is not shown
by this run; ``power.macro_mw`` in the top's configuration would give it.

Not judged by the landing: clocks, sdc, constrained, exceptions, levels,
goals and record (the first run had not ended), the shift configuration's
power and IR drop (running at the landing), DRC, LVS, equivalence, RTL match,
gate-level simulation, bench, coverage and mutants of the top (the last
three run on this RTL in CI), the shift-exceptions proof, the layout checks
and the top's routed scan simulation.

CI
--

CI on a clean clone with an empty HOME passed at 86665c4 (13.5 minutes,
beside the top's final stage and the partition's DRC), and at 2f85e7c
(15.5 minutes, with the Makefile's top-views target, the top's sign-off
configuration and the pending rows of this run). Later commits change this
record and the README only.
