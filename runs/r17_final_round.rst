r17: the routed top signed off with the partition's routed views, and a second ECO round
========================================================================================

The routed top of runs r16 (RTL 82bbb06, flow daa20c5, its ECO's database
``5_4_eco.odb``) was timed by sign-off with the partition's routed views, the
misses were traced, and the top's finishing stage got a second ECO round
(``flow/context_top/final``). Eight threads for the flow, six for sign-off.

Sign-off timing of the r16 top
------------------------------

``signoff run signoff/context_top.toml --only
parasitics,slack,clocks,electrical,corners,sdc,constrained,exceptions``, with
the partition's views written from its routed database (r16's figures before
its ECO had read the views from the partition's clock tree)::

   PASS  parasitics   0 of 87,473 nets without parasitics at each corner
   FAIL  slack        func slow setup -1.136 ns (u_partition1/lb_rd_column[9] to an SRAM's B_ADDR[7]), 1,024 of 27,455 endpoints
                      func recovery slow -0.250 ns (core reset to access_applied registers), 51 endpoints
                      func hold -1.033 ns slow, -0.661 typical, -0.450 fast (engine inputs into the partitions), 731 to 838 endpoints
                      shift setup slow -5.011 ns (partition 3's scan_out into the top's chain tails), 16 endpoints
                      shift hold -5.651 ns slow, -3.606 typical, -2.511 fast (engine inputs into partition 3), about 1,010 endpoints
                      capture removal -2.087 ns slow, -1.118 fast (presetn into the APB registers), 221 endpoints
                      capture hold -3.306 ns slow, -1.529 fast (scan_in[11] into an APB register's SCD), 1,053 and 1,152 endpoints
   FAIL  electrical   63 slew pins (SRAM A_DIN up to 0.898 ns against 0.595), 137 capacitance pins (SRAM B_DOUT up to
                      334 fF against 64) at slow; 3 drivers with a fanout of 16 (clkbuf_0_tck and two response-queue entry clocks)
   FAIL  clocks       port skew in shift and capture 2.878 ns at slow (APB registers at 8.262 ns, mean 5.384); clock slew
                      186 ps at typical on 3 pins (the response-queue entry clocks above)
   FAIL  sdc          input_delay/shift and output_delay/shift: the engine ports, timed in shift mode to their own
                      partition's group clock, sit 10.45 to 19.4 ns from the mean clock arrival
   PASS  corners, constrained, exceptions

The exceptions check notes that three exceptions of shift mode inside one
clock (``constraints/context_top/shift.sdc`` lines 99, 101 and 103: the
partitions' requests into the line buffer and the responses back) are not
proved by it; the project has no proof or assertion for them yet.

Reading of the misses
---------------------

*The APB clock in test mode.* The APB clock multiplexer passes clk in test
mode, from its input ``clk_1``. The clock stage balanced that input as a sink
of clk and laid 57 delay buffers ahead of it, so in test mode the APB
registers take their clock 3.15 ns after the mean of the top's own registers
(8.658 ns against 5.509 ns at slow, 223 and 12,157 registers). Every path
from the core's registers and ports into the APB registers then misses hold in
shift and capture mode, and ``presetn`` misses removal in capture mode; the
port skew in both test modes comes from the same registers. Functional mode
takes the APB clock from pclk and does not use that input.

*Scan data pins.* Of the 12,508 scan data pins (the scan flops' SCD, the
lockup latches' D, the partitions' scan_in), 149 missed hold in shift mode
at one corner or both, down to -3.228 ns at slow and -1.491 ns at fast, most
of them APB registers fed by core registers through the stitch. That
accounts for the r16 scan-shift result: every scan flop of the top has a
scan-data source (read from the routed netlist), and a shift that races
through a flop measures its chain one flop short, so 115 flops went missing
from the measured lengths. The plan's unscanned TAP, named in r16 as a
possible cause, is not it.

*Engine inputs in functional mode.* The routed partition's views give its
engine inputs a hold time of 1.393 ns at slow (``eng_ctu_size[1]``); the
views from its clock tree, which the top's flow and ECO read, give less.
The top's input paths into the partitions are one buffer long, 0.18 ns.
With the routed views as sign-off reads them, the ECO's hold repair would
have seen them.

*SRAM pins.* SRAM outputs drive nets of up to 490 um to a buffer placed far
from the macro (``B_DOUT[19]`` of bank 0, strip 1: SRAM at x 300 um, the
buffer at x 790 um); SRAM inputs are driven from up to 555 um away. The ECO's
electrical repair upsizes drivers and splits nets midway, which an SRAM's own
output pin does not allow and which leaves the input pin's slew.

*Shift mode at partition 3.* The chain tails leave partition 3, clocked at
the end of the stagger line (40.8 ns at slow, of a 40 ns period), into the
top's tail registers on the next edge of the top's clock: 5.0 ns short at
slow. Shift-mode hold on the engine inputs and the functional D inputs of
the APB counter copies is timed although no scan flop selects D while
scan_en is high.

*Supply taps.* Laying the taps again (below) found the r16 taps worse than
r16 read them: the middle VDD and VSS pads overlapped by 2.1 um on
TopMetal2 (x 2,551.28 to 2,561.28 um and 2,559.18 to 2,569.18 um), and the
three north VSS pads (y 3,182.08 to 3,202.08 um) lay across VDD's last
TopMetal2 strap (y 3,184.04 to 3,189.04 um). The r16 GDS has those supply
shorts; no LVS of the r16 top ran.

Second ECO round ahead of finishing
-----------------------------------

The top's final stage now runs, on the ECO's database and with the
partition's routed views, before the flow's finishing:

``taps.tcl``
   removes both nets' taps and lays them again over the nearest TopMetal1
   strap that runs from the tap's edge, shortened beside another net's
   TopMetal2 shape. Its first run stopped on the overlap above, which its
   clearance check found; after it, ``check_power_grid`` reads both nets as
   connected.
``apb_clock.tcl``
   measures the test-mode clock arrivals (capture mode) and joins the APB
   multiplexer's ``clk_1`` input to the net of its delay chain that arrives
   3.137 ns earlier, removing 31 buffers. On the r16 database the shift-mode
   scan data pins below 0.05 ns of hold then fell from 765 below 0.1 ns (149
   below zero) to 251 (146 below zero), down to -0.352 ns at slow and
   -0.214 ns at fast (a probe, with the estimate for the changed net).
``shift_holds.tcl``
   lists the scan data pins below 0.05 ns of hold in shift mode at either
   corner, with their shift setup slack.
``mend.tcl``
   gives each listed pin a chain of delay cells; buffers SRAM pins over
   their limits; splits drivers over the fanout limit; repairs functional
   setup by sizing and hold by buffers; moves the hold buffer of the net
   that the ECO left in violation beside its driver; routes what changed;
   and runs one antenna repair round.

A probe of ``mend.tcl`` up to its routing, on the r16 database with the
sign-off extraction of the r16 final top::

   before the round (functional mode): setup WNS -1.136 TNS -254.700, hold WNS -1.033 TNS -260.646
   Shift-mode holds: 249 scan data pins got 259 delay cells; 0 chains capped by shift setup.
   Electrical limits: 131 buffers at macro pins, 40 drivers upsized, 6 buffers splitting fanout.
   repair: 418 cells upsized, 198 pin swaps, 1 clone; hold buffers for 878 endpoints
   after repair, placement estimates for new nets: setup WNS -1.488 TNS -168.176, hold WNS -0.300 TNS -7.925

Three probes stopped first, each on a fault now mended: ``EST-0104`` at the
first inserted cell, twice (the estimate has to follow the incremental
global route's start), and a clock buffer whose timer name differs from its
database name (the fanout split now edits the database).

The final stage's run
---------------------

``make final-top NUM_CORES=8`` at flow 56763a5. Sign-off's extraction of the
ECO's database (``--only parasitics``) took 47 minutes: its check times every
mode and corner, one session after another, at eight cores as at one. The
APB clock step and the list of shift-mode holds gave the probe's results
again (excess 3.149 ns, 31 buffers removed; 251 scan data pins below 0.05
ns). ``mend.tcl`` then reported::

   before the round (functional mode): setup WNS -1.136 TNS -254.700, hold WNS -1.033 TNS -260.646
   Shift-mode holds: 249 scan data pins got 259 delay cells; 0 chains capped by shift setup.
   Electrical limits: 131 buffers at macro pins, 40 drivers upsized, 6 buffers splitting fanout.
   setup repair: 418 cells upsized, 198 pin swaps, 1 clone (RSZ-0062: not all repaired)
   hold repair: 878 endpoints, RSZ-0064 (not all within margin); worst at u_partition1/lb_rsp_data[79]
   after repair, placement estimates for new nets: setup WNS -1.488 TNS -168.176, hold WNS -0.300 TNS -7.925
   hold30556 moves beside its driver input13715 (legalized at x 59.04 um)
   2298 cells new, resized or moved; 890 nets laid again
   legalization: largest move 271.2 um, HPWL +2%

The incremental global route took about 35 minutes with the router's pin
access, on one thread (maze routing under congestion, read from a stack sample), and ended with congestion
(GRT-0115). Detailed routing then started from far more violations than the
ECO stage's (65,897 in r16)::

   343,011 violations after the first iteration, then 104,007, 98,536 and 90,185

Each iteration took 15 to 20 minutes on eight threads. The run was stopped
after the fourth (the make and its processes ended by their group id): at
that pace detailed routing would not have ended before the landing, nor
likely converged. The stage writes its stamp only at its end, so none was
written, ``5_route.odb`` is still the ECO's database, and ``make final-top``
runs the whole stage again. The round changes too much at once for this
top's routing: delay chains and hold buffers land in the port band under the
partitions (the engine inputs' hold fix), buffers land at the SRAM pins, and
each net that lost loads to a new cell was stripped whole (890 nets, among
them the scan flops' Q nets). Next, the engine-input hold belongs inside the
partition, where the 1.393 ns comes from, and moved loads should keep their
nets' other wires.

Other checks
------------

*Shift-mode exceptions.* ``scripts/shift_exceptions_proof.py`` (new, in
``make signoff`` as ``make shift-exceptions-proof``) on the r16 routed
netlists of the top and the partition, with shift mode's constants
propagated through the cells' Liberty functions::

   requests (shift.sdc multicycle paths): 504 start pins
     96 endpoints: SRAM port B input, MEN and BIST_MEN at 0
     128 endpoints: clock gate GATE, SCE at 1
     7513 endpoints: scan flop D, SCE at 1
   responses (shift.sdc false hold path): 460 start pins
     460 endpoints: scan flop D, SCE at 1
   shift exceptions: PASS

Its self-test frees the SCE net of the first endpoint flop that it meets
(``u_partition0``'s ``u_fill.returned_valid``) and the proof then fails on
that flop. The proof has not run on a netlist of the second ECO round.

*The partition's timing views.* The views that sign-off reads are written
one corner a session (``make abstract-routed-partition``): the fast view's
clock-to-output at ``eng_ctu_ready`` is 1.118 to 1.652 ns, the slow view's
2.566 to 3.873 ns, so the fast view does not carry the slow delays.

*Not run in this record:* a full sign-off of a top with the second round,
its DRC, LVS, routing, grid and IR drop; the routed scan shift of the top at
either corner; flat timing; the layout checks. The r16 top's database stays
in ``6_final.odb``.

CI on a clean clone with an empty HOME passed at e3e8ca8 in 27 minutes,
beside this run's detailed routing.
