# Neighbor-context line-buffer manager

The CTU neighbor-context line-buffer manager of a four-engine wavefront video
decoder (H.264, HEVC and VP9, pictures up to 4,096 pixels wide), in IHP
SG13G2 at 137.5 MHz. Each engine has a hardened partition,
`context_partition`, that packs its write-backs into 96-bit records, holds
the left column and the above row of the current CTU in register files and
answers the parse, prediction and loop-filter stages with unpacked left,
above and above-right neighbors and their availability. The top,
`context_top`, places the partition four times and holds the line buffer
(four banks of three 256 x 32 two-port SRAMs, with per-partition buffers,
round-robin crossbars and read-after-write forwarding), the APB3 registers,
an IEEE 1149.1 TAP and a March C- memory BIST. Scan shifts with staggered
group clocks.

![The routed top after its final stage (runs r24): partition row on the south edge, SRAM bank columns on the north edge, the keep-out inside partition 1](runs/pictures/context_top_r24_final.png)

The design is **not signed off**. The RTL is frozen at 82bbb06 (outlines in `doc/plan.rst`, RTL freeze). Both levels are routed to GDS, and each has been through every check of the sign-off command: the partition in runs r23 (OPEN with no failing check: setup -0.603 ns at slow, 1 capacitance pin and 1 antenna net open; DRC, LVS, hold, equivalence, gate-level simulation, mutants, power and IR drop pass), the r23 top in runs r24 (every check but DRC, with the partition's routed views now written without driving cells) and runs r23 (DRC, PASS with the SRAMs and partitions as black boxes). The r23 top's verdict fails only on two pending rows under which nothing fails any more (functional hold at fast, recovery on trst_n; both rows removed), and is open on functional setup -0.649 ns at slow, shift setup -4.399 ns at partition 3's chain tails, shift hold at the 660 engine inputs timed to their group clocks, capture and shift hold at two APB scan data pins, 20 slew and 29 capacitance pins, clock slew on 3 pins, 3 antenna nets, the shift-mode port budgets, size, equivalence and RTL match (the 16 head lockup latches), levels and the read rate; LVS, power, IR drop, gate-level simulation (MBIST and TAP runs included), crossings and 14 more pass. The top's final stage now reads those views and has a third antenna round: its r24 layout, which the committed flow builds, reads no antenna net in sign-off's check and functional setup -0.659 ns, but a new recovery miss of -0.016 ns on the core reset into bank 2 (sign-off's antenna, parasitics, timing, electrical, corners and power checks only; its DRC, LVS and the rest have no verdict). Every miss is in `signoff/pending`; the records are `runs/r23_antennas_and_response_holds.rst` and `runs/r24_views_without_driving_cells.rst`.

## Documents

- `doc/interface.rst`: ports, records, registers and the outcome of every meeting of requests.
- `doc/plan.rst`: the plan, with floorplan, clocking, budgets and derived sizes.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model.rst`: the reference and Murphi models.
- `runs/runs.rst`: the runs table and the record of each deciding run.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sustained line-buffer reads per cycle | at least 3.5 | 3.03, open | bench `workload` | 6bffbb9 |
| read latency without contention | at most 7 cycles | 7 | bench `latency` | 6bffbb9 |
| bench runs on RTL | all pass | 10 of 10 runs (15 items) | `signoff --only bench` | 6bffbb9 |
| mutants caught, top | 26 of 30, 14 of 20 | 29 of 30 and 18 of 20 (survivor 20 left, see below) | `signoff --only mutants` | c4740a9 |
| mutants caught, partition | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20 (survivor 31 left, see below) | `signoff run`, runs r14 | f4818f7 |
| RTL coverage of all bench runs, lines and branches | at least 90% | partition 99.7% and 99.1%, top 99.2% and 98.2% | `signoff --only coverage` (in CI) | f4818f7 |
| synthesized cells, top (buffers and ties aside) | at most 45,000 (1.5 times 30,000) | 46,022, open | `signoff --only size` | 5e1318c |
| synthesized cells, partition (buffers and ties aside) | at most 48,000 (1.5 times 32,000) | 45,120 | `signoff --only size` | 5e1318c |
| partition placed func WNS, slow | no worse than -0.36 ns | -0.050 ns (TNS -0.740) | runs r08 | de92d07, flow 6d8e43c |
| partition after clock tree, flow's own figure | | WNS -0.004 ns, no hold violation | runs r06 | f033309 |
| partition global routing | no overflow | 0 overflow on Metal2 to Metal4 (679 before the pins left the south corners) | runs r08 | de92d07, flow 6d8e43c |
| top placed func WNS, slow | no worse than -0.36 ns | +0.066 ns (TNS 0) on the r08 partition views | runs r11 | 5e1318c, flow 5c3aa32 |
| strip clock offset after the tree, slow | at least 1.0 ns | 1.060 to 1.268 ns (flow's figure) | runs r15 | 82bbb06, flow 0266263 |
| partition cell area before scan | about 0.60 mm2 fits the row | 0.765 mm2, over plan | runs r06 | de92d07 |
| partition outline, square at 58% | | 1253.28 um side | runs r02 | 506022e |
| top outline, 1.6:1 at 53% | | 5124.00 x 3202.08 um | runs r05 | 6bffbb9 |
| scan shift simulation, partition (placed netlist, no SDF) | every chain shifts | 16 chains of 500, pass; self-test fails both damaged copies | `make scan-shift-sim` | cdae458 |
| early sign-off (sdc, constrained, exceptions) | pass | pass at both levels | `signoff --early` in CI | e83b27f |
| control outputs known after reset (Icarus, four-state) | none unknown | 36 of 36 known | `scripts/reset_x_sim.sh` | 675238e |
| Murphi models of the bank messages and pipeline | no error, no deadlock | pass | `make model` | a4874b7 |
| partition DRC, LVS, power, IR drop (sign-off) | pass, IR at most 0.5% | DRC pass (density not checked; 5,427 s in a run of its own), LVS pass, 55.17 mW in the workload, 0.166% on VDD and 0.096% on VSS | `signoff run`, runs r16 | 82bbb06, flow c3f587b |
| partition routing | 0 violations, no overflow | 0 detailed-routing violations after the third ECO, 0 global overflow, 8 antenna nets left (sign-off) | runs r16 | 82bbb06, flow c3f587b |
| partition routed setup, func slow (sign-off) | at least 0 | -0.604 ns, 1,573 of 16,070 endpoints, open (-1.262 ns before the ECO; -0.323 ns after the r14 ECO, whose database is replaced) | `signoff run`, runs r16 | 82bbb06, flow c3f587b |
| partition routed hold, every mode, fast (sign-off) | at least 0 | +0.030 ns, pass | `signoff run`, runs r16 | 82bbb06, flow c3f587b |
| partition slew, capacitance, port buffers (sign-off) | none over | 2 slew pins and 1 capacitance pin over at slow, port buffers pass (r14: 36, 18 and 16 ports) | `signoff run`, runs r16 | 82bbb06, flow c3f587b |
| partition scan shift on the routed netlist with extracted delays | every chain shifts | 16 chains of 500 at slow and fast, pass; self-test fails the damaged copies | `make scan-shift-sim-routed`, runs r16 | 82bbb06, flow c3f587b |
| partition shift workload power and IR drop (sign-off) | IR at most 0.5% | 11.25 mW at 40 ns, 0.026% on VDD and 0.016% on VSS, pass | `signoff run signoff/context_partition_shift.toml --only power,ir`, runs r16 | 82bbb06, flow c3f587b |
| top after clock tree, flow's own figure | | setup -1.141 ns (347 endpoints, worst on a scan input with scan_en free), hold -0.243 ns before routing | runs r15 | 82bbb06, flow 0266263 |
| top global routing | no overflow | 359 overflowing cells after 15 rounds (855 in r14), 230 of them in the port band's south-west corner | runs r15 | 82bbb06, flow 0266263 |
| top detailed routing | 0 violations | 16 shorts after the route stage, 5 after the ECO, all on `net13714` (an engine input of partition 0) on Metal5 over partition 0's south edge; 219 antenna nets in the flow's check after the ECO | runs r16 | 82bbb06, flow e4f2061 |
| top routed timing before the ECO (sign-off's extraction, partition views from its tree) | at least 0 | setup -0.419 ns (func, slow, a reset recovery path); hold -5.556 ns (shift, slow) and -2.045 ns (capture, slow) at ports whose budget reference gets no reconvergence credit | runs r16 | 82bbb06, flow c3f587b |
| top after the ECO, flow's own figure (scan_en and test_mode at 0) | | setup -0.555 ns, hold -0.438 ns | runs r16 | 82bbb06, flow e4f2061 |
| top sign-off after the ECO | see the limits | ended at the landing: design, bench (15 of 15), coverage, gate-level simulation (20 of 20, BIST and TAP runs included), mutants pass; size open (46,022 cells); equivalence and RTL match fail on the 16 head lockup latches that the stitch rewires; structure (lockup latches and undecoded APB bits listed) and crossings (every scheme listed, 13 of 13) pass in runs of their own; antenna fails on 219 nets; placement and power (5 of 5) pass; the rest had not ended | `signoff run`, runs r16 | 82bbb06, flow daa20c5 |
| top shift workload power and IR drop (sign-off) | IR at most 1.1% | 17.45 mW at 40 ns; VDD 0.267%; VSS not judged, not in one piece | `signoff run signoff/context_top_shift.toml --only power,ir`, runs r16 | 82bbb06, flow daa20c5 |
| top scan shift on the routed netlist with extracted delays | every chain shifts | 16 chains shift at slow, but 115 of 44,380 scan flops are on no chain: fail; fast not run | `make scan-shift-sim-top-routed`, runs r16 | 82bbb06, flow daa20c5 |
| stagger, hold-buffer share, keep-out, flat timing on routed layouts | see the plan | stagger at least 3.556 ns at fast and 8.288 ns at slow, pass; hold-buffer share 0.25% (partition) and 2.59% (top), pass; keep-out: nothing on Metal1 to Metal4 and no cell inside, pass (on the DEF written from the database; the flow's own final DEF lacks the blockages); flat timing misses in every mode (func slow setup -0.703 ns and hold -0.858 ns, shift slow hold -18.563 ns, capture slow hold -3.133 ns) | `make layout-checks`, runs r16 | 82bbb06, flow daa20c5, checks 98d65c2 |
| top routed sign-off timing after the ECO, with the partition's routed views | at least 0; the limits' electrical and clock bars | func setup -1.136 ns and hold -1.033 ns at slow; shift setup -5.011 ns and hold -5.651 ns; capture hold -3.306 ns and removal -2.087 ns; 63 slew, 137 capacitance and 3 fanout pins; port skew 2.878 ns in shift; the shift-mode engine port budgets fail (`sdc`); parasitics, corners, constrained and exceptions pass; every failing item in `signoff/pending` | `signoff run --only parasitics,slack,clocks,electrical,corners,sdc,constrained,exceptions`, runs r17 | 82bbb06, flow daa20c5 |
| shift-mode exceptions inside clk (multicycle and false paths) | proof | every endpoint a scan flop's D with SCE at 1 (7,973), a clock gate held open (128) or an SRAM port held off (96): pass; self-test fails the damaged netlist | `make shift-exceptions-proof` on the r16 netlists, runs r17 | 82bbb06, checks 01ca61a |
| top final stage, second ECO round (taps, APB test-mode clock, scan-data holds, SRAM pins, fanout, functional repair, antennas) | routed clean | detailed routing at 343,011, 104,007, 98,536 and 90,185 violations after its first four iterations; stopped there, not converging | `make final-top`, runs r17 | 82bbb06, flow 56763a5 |
| top final stage, second ECO round (taps, APB test-mode clock, scan-data holds, SRAM pins, fanout, setup sizing, antennas) | routed clean | 0 detailed-routing violations after 4 iterations and after the antenna round; 794 cells new, resized or moved; 6 antenna nets left (sign-off); r17's run with functional hold repair stopped at 90,185 | `make final-top`, runs r18 | 82bbb06, flow d5f8781 |
| top sign-off of the r18 top, every check but DRC | see the limits | FAIL: func setup -1.303 ns and hold -1.049 ns (slow), capture hold -1.047 ns, shift setup -5.054 ns and hold -5.653 ns; 34 slew and 14 capacitance pins; clock slew 186 ps on 3 pins; IR 2.160% VDD and 2.734% VSS at 155.18 mW; LVS: 2 faults at partition edges; levels; open: size, equiv, rtl, antenna (6 nets), sdc, goals; pass: lock, design, structure, bench, coverage, grid, gatesim, crossings, mutants, placement, parasitics, corners, routing, macros, power, exceptions, constrained | `signoff run --only` all but drc, runs r18 | 82bbb06, flow d5f8781 |
| top scan shift, routed r18 netlist with extracted delays | every chain shifts | fast: 16 chains of 2,773 to 2,774 hold all 44,380 flops, pass; slow: 44,395 measured, one more on 15 chains (shift setup at partition 3's tails), fail | `make scan-shift-sim-top-routed`, runs r18 | 82bbb06, flow d5f8781, checks 1525515 |
| stagger, hold-buffer share, keep-out, flat timing on the r18 layouts | see the plan | stagger at least 3.557 ns at fast and 8.310 ns at slow; hold-buffer share 0.25% and 2.82%; keep-out clean: pass; flat timing misses (func slow setup -1.157 ns, hold -0.873 ns; shift slow hold -18.580 ns) | `make layout-checks`, runs r18 | 82bbb06, flow d5f8781 |
| shift-mode exceptions on the r18 netlists | proof | pass; self-test fails the damaged netlist | `make shift-exceptions-proof`, runs r18 | 82bbb06, flow d5f8781 |
| top shift workload power and IR drop, r18 (sign-off) | IR at most 1.1% | 17.34 mW at 40 ns; 0.267% on VDD and 0.327% on VSS, pass | `signoff run signoff/context_top_shift.toml --only power,ir`, runs r18 | 82bbb06, flow d5f8781 |
| top final stage with a stronger supply grid, clear partition edge strips and full scan-pin delay chains | routed clean | 0 detailed-routing violations after 4 iterations and after the antenna round; 767 scan data pins got 872 delay cells; 1,417 cells new, resized or moved; 11 antenna nets left (sign-off) | `make final-top`, runs r19 | 82bbb06, flow 78bc52e |
| top sign-off of the r19 top, every check but DRC | see the limits | IR 0.670% VDD and 0.65% VSS at 155.55 mW, pass; LVS pass; open: func setup -1.265 ns and hold -1.037 ns (slow), capture hold -1.033 ns, shift setup -5.119 ns and hold -5.660 ns; 31 slew and 23 capacitance pins; clock slew 187.72 ps on 3 pins; antenna 11 nets; sdc; levels; size; equiv; rtl; goals; pass: lock, design, structure, bench, coverage, placement, gatesim, crossings, power, mutants, grid, parasitics, corners, routing, exceptions, constrained, macros | `signoff run --only` all but drc, runs r19 | 82bbb06, flow 78bc52e |
| top scan shift, routed r19 netlist with extracted delays | every chain shifts | fast: pass, all 44,380 flops; slow: 44,395 measured, one more on 15 chains (shift setup at partition 3's tails), fail | `make scan-shift-sim-top-routed`, runs r19 | 82bbb06, flow 78bc52e |
| stagger, hold-buffer share, keep-out, flat timing on the r19 layouts | see the plan | stagger at least 3.557 ns at fast and 8.313 ns at slow; hold-buffer share 0.25% and 3.42%; keep-out clean: pass; flat timing misses (func slow setup -1.171 ns, hold -0.862 ns; shift slow hold -18.574 ns) | `make layout-checks`, runs r19 | 82bbb06, flow 78bc52e |
| shift-mode exceptions on the r19 netlists | proof | pass; self-test fails the damaged netlist | `make shift-exceptions-proof`, runs r19 | 82bbb06, flow 78bc52e |
| top shift workload power and IR drop, r19 (sign-off) | IR at most 1.1% | 17.37 mW at 40 ns; 0.081% on VDD and 0.083% on VSS, pass | `signoff run signoff/context_top_shift.toml --only power,ir`, runs r19 | 82bbb06, flow 78bc52e |
| top final stage with a strong driver at each partition clk pin, the rows under the SRAMs cut for well spacing and the corrected taps | routed clean | 0 detailed-routing violations after 4 iterations and after the antenna round; 716 cells moved off the cut rows; 2,053 cells new, resized or moved; 16 antenna nets left (sign-off) | `make final-top`, runs r20 | 82bbb06, flow fcec669 |
| top sign-off of the r20 top, every check but DRC | see the limits | PARTIAL, no failing check; IR 0.479% VDD and 0.566% VSS at 155.53 mW, LVS and 17 more pass; open: func setup -0.641 ns and hold -0.374 ns (slow), -0.192 ns (fast); capture hold -0.374 ns (slow), -0.206 ns (fast); shift setup -4.752 ns and hold -5.626 ns; 51 slew and 23 capacitance pins; clock slew 187.33 ps on 3 pins; antenna 16 nets; sdc; levels; size; equiv; rtl; goals | `signoff run --only` all but drc, runs r20 | 82bbb06, flow fcec669 |
| top DRC, r20 (sign-off, the kit's main rules) | pass | FAIL only on its four pending rows (NW.b1, TM1.a, TV2.a, TV2.b), under which nothing fails any more; rows removed; density not checked; not run again since | `signoff run --only drc`, runs r20 | 82bbb06, flow fcec669 |
| top scan shift, routed r20 netlist with extracted delays | every chain shifts | fast: pass, all 44,380 flops; slow: 44,395 measured, one more on 15 chains (shift setup at partition 3's tails), fail | `make scan-shift-sim-top-routed`, runs r20 | 82bbb06, flow fcec669 |
| stagger, hold-buffer share, keep-out, flat timing on the r20 layouts | see the plan | stagger at least 3.557 ns at fast and 8.301 ns at slow; hold-buffer share 0.25% and 3.42%; keep-out clean: pass; flat timing (func slow setup -0.554 ns, hold +0.037 ns; func fast hold -0.012 ns; capture fast hold -0.092 ns; shift slow hold -18.575 ns) | `make layout-checks`, runs r20 | 82bbb06, flow fcec669 |
| shift-mode exceptions on the r20 netlists | proof | pass; self-test fails the damaged netlist | `make shift-exceptions-proof`, runs r20 | 82bbb06, flow fcec669 |
| top shift workload power and IR drop, r20 (sign-off) | IR at most 1.1% | 17.39 mW at 40 ns; 0.071% on VDD and 0.078% on VSS, pass | `signoff run signoff/context_top_shift.toml --only power,ir`, runs r20 | 82bbb06, flow fcec669 |
| top final stage with engine-input delay cells under all four partitions | routed clean | stopped: detailed routing at 29,586 to 990 violations in eight iterations, Metal5 shorts of engine input nets with partitions 2 and 3 over the port band | `make final-top`, runs r21 (first run) | 82bbb06, flow 49cb479 |
| top final stage with engine-input delay cells under partitions 0 and 1, shift and capture hold lists, a buffer at every SRAM input over its slew limit | routed clean | 0 detailed-routing violations after 4 iterations and after the antenna round (the second run stopped at DRT-0352 after the antenna repair; the third allows congestion there); 960 delay cells on 851 scan data and D pins, 82 engine-input cells, 195 macro-pin buffers; 2,277 cells new, resized or moved; 17 antenna nets left (sign-off) | `make final-top`, runs r21 (third run) | 82bbb06, flow 1e64bf7 |
| top sign-off of the r21 top: timing, electrical, antenna, LVS, power, IR (routing and clocks had not ended) | see the limits | func setup -10.579 ns at slow (26 engine inputs of partition 1 behind the new cells; -0.630 ns elsewhere); func hold -0.374 ns at slow and -0.192 ns at fast (partitions 2 and 3 only); capture hold -0.410 ns at slow (2 APB scan data pins whose chains the functional setup cap left out); shift setup -5.470 ns; LVS pass; power 157.44 mW; IR 0.73% on VDD and 0.62% on VSS, pass; antenna 17 nets; see runs r21 for the rest | `signoff run --only` parts, runs r21 | 82bbb06, flow 1e64bf7 |
| stagger, hold-buffer share, keep-out, flat timing on the r21 layouts | see the plan | stagger at least 3.605 ns at fast and 8.423 ns at slow; hold-buffer share 0.25% and 3.57%; keep-out clean: pass; flat timing (func slow setup -10.739 ns, hold +0.043 ns; func fast hold -0.010 ns; capture slow hold -0.186 ns, fast -0.141 ns; shift slow hold -18.755 ns) | `make layout-checks`, runs r21 | 82bbb06, flow 1e64bf7 |
| shift-mode exceptions on the r21 netlists | proof | pass; self-test fails the damaged netlist | `make shift-exceptions-proof`, runs r21 | 82bbb06, flow 1e64bf7 |
| top scan shift, routed r21 netlist with extracted delays | every chain shifts | slow: the simulation timed out after 1800 s, a fail (it shared the machine with sign-off and CI); fast: pass, 16 chains of 2,773 to 2,774 hold all 44,380 scan flops | `make scan-shift-sim-top-routed`, runs r21 | 82bbb06, flow 1e64bf7 |
| partition final round: engine inputs delayed inside the partition by the top's table | the top's engine-input hold at least 0.08 ns | 148 delay cells on 146 engine inputs; predicted at the top 0.313 ns (slow) and 0.102 ns (fast) of hold, setup 0.247 ns or more; 0 detailed-routing violations; 46 antenna nets (8 before) | `make final-partition`, runs r22 | 82bbb06, flow b83ec29 |
| partition sign-off after the round, every check | see the limits | FAIL only on three stale pending rows (slew, nothing fails under them; removed); open: setup -0.604 ns at slow (1,584 endpoints), 1 capacitance pin, 46 antenna nets; DRC, LVS, hold, equivalence, gate-level simulation (20 of 20), mutants, power and IR pass | `signoff run`, runs r22 | 82bbb06, flow b83ec29 |
| partition scan shift, routed r22 netlist with extracted delays | every chain shifts | 16 chains of 500 at slow and fast, pass; self-test fails the damaged copies | `make scan-shift-sim-routed`, runs r22 | 82bbb06, flow b83ec29 |
| top final stage on the r22 partition views, APB test clock read with its wire | routed clean | engine inputs read at 0.261 ns (slow) and 0.081 ns (fast) of hold before the round, none below 0.08 ns; 1,144 pins got 1,151 delay cells; 0 detailed-routing violations after 5 iterations and after the antenna round; 13 antenna nets in the flow's check | `make final-top`, runs r22 | 82bbb06, flow 3aeb314 |
| shift-mode exceptions on the r22 netlists | proof | pass; self-test fails the damaged netlist | `make shift-exceptions-proof`, runs r22 | 82bbb06, flow 3aeb314 |
| top sign-off of the r22 top, every check but DRC | see the limits | func hold +0.067 ns (slow), +0.030 ns (typical), -0.021 ns (fast, 5 responses into partition 1); func setup -0.637 ns (slow, 607 endpoints); capture hold -0.323 ns and shift hold -4.983 ns (two APB chain heads; engine inputs in shift mode); shift setup -4.751 ns; recovery -0.005 ns (trst_n); 25 slew and 27 capacitance pins; clock slew 187.48 ps on 3 pins; 13 antenna nets; power 378 mW and IR 1.04% VDD, 1.07% VSS, LVS, routing pass | `signoff run --only` (all but drc), runs r22 | 82bbb06, flow 3aeb314 |
| top DRC, r22 | pass | not ended at the landing of r22; run again in r23 (row below) | `signoff run --only drc`, runs r22 | 82bbb06, flow 3aeb314 |
| stagger, hold-buffer share, keep-out, flat timing on the r22 layouts | see the plan | stagger at least 3.557 ns at fast and 8.301 ns at slow; hold-buffer share 0.47% and 3.68%; keep-out clean: pass; flat timing (func slow setup -0.505 ns, hold +0.138 ns; func fast hold +0.033 ns; capture fast hold -0.087 ns; shift slow hold -18.574 ns) | `make layout-checks`, runs r22 | 82bbb06, flow 3aeb314 |
| top scan shift, routed r22 netlist with extracted delays | every chain shifts | fast: pass, all 44,380 flops; slow: 44,395 measured, one more on 15 chains (shift setup at partition 3's tails), fail | `make scan-shift-sim-top-routed`, runs r22 | 82bbb06, flow 3aeb314 |
| shift workload power and IR drop, r22 (sign-off) | IR at most 0.5% (partition), 1.1% (top) | partition 11.30 mW, 0.027%; top 239.49 mW with each partition counted at its sustained 55.51 mW, 0.752%; pass | `signoff run signoff/*_shift.toml --only power,ir`, runs r22 | 82bbb06, flow 3aeb314 |
| top DRC of the r22 top, repeated (sign-off, the kit's main rules) | pass | PASS, 3 of 3 items, the top's first DRC pass; SRAMs and partitions checked as black boxes; density not checked; the back-end database holds 4,142 M2.b markers between abutting SRAM strips 0 and 1, which the verdict does not count (see Open) | `signoff run --only drc -j 2`, runs r23 | 82bbb06, layout of flow 3aeb314 |
| partition final stage with its antenna session | routed clean | engine-input round as in r22 (148 delay cells); antenna session: 46 nets to 1, 51 diodes, 0 detailed-routing violations | `make final-partition`, runs r23 | 82bbb06, flow fc25e62 |
| partition sign-off, every check, r23 | see the limits | OPEN, no failing check: setup -0.603 ns at slow (1,586 endpoints), 1 capacitance pin (301.2 fF), 1 antenna net; DRC, LVS, hold (+0.029 ns), equivalence, gate-level simulation (20 of 20), mutants, power (55.52 mW) and IR (0.179%) pass | `signoff run`, runs r23 | 82bbb06, flow fc25e62 |
| partition scan shift, routed r23 netlist with extracted delays | every chain shifts | pass at slow and fast; self-test fails the damaged copies | `make scan-shift-sim-routed`, runs r23 | 82bbb06, flow fc25e62 |
| top final stage, r23: line-buffer input delay cells, trst_n tree, two antenna rounds | routed clean | 9 delay cells on partition 1's line-buffer inputs; 14 trst_n buffers to sg13g2_buf_4; antennas 256, 14, 3 nets; 0 detailed-routing violations | `make final-top`, runs r23 | 82bbb06, flow 3a42a98 |
| top sign-off of the r23 top, every check but DRC | see the limits | killed for memory at 02:55, no verdict; judged before: antenna 3 nets (open), size, equiv, rtl open as before, 11 groups pass; its complete fast functional timing reads hold -0.0054 ns at lb_rsp_data[36] of partition 1 alone, setup +1.938 ns | `signoff run --only` (all but drc), runs r23 | 82bbb06, flow 3a42a98 |
| top DRC of the r23 top (sign-off, the kit's main rules) | pass | PASS, 3 of 3 items; SRAMs and partitions checked as black boxes; density not checked; the same 4,142 M2.b markers at the SRAM abutment in its database, not counted | `signoff run --only drc -j 2`, runs r23 | 82bbb06, flow 3a42a98 |
| shift-mode exceptions on the r23 netlists | proof | pass; self-test fails the damaged netlist | `make shift-exceptions-proof`, runs r23 | 82bbb06, flow 3a42a98 |
| stagger, hold-buffer share, keep-out, flat timing on the r23 layouts | see the plan | not ended at the landing; read so far: hold-buffer share 0.47% and 3.69%, stagger at least 3.556 ns at fast and 8.296 ns at slow, keep-out clean, all pass; flat timing func slow setup -0.511 ns, hold +0.135 ns, func fast hold +0.035 ns, shift slow hold -18.578 ns | `make layout-checks`, runs r23 | 82bbb06, flow 3a42a98 |
| top shift workload power, r23 (sign-off) | IR at most 1.1% | power pass (each partition counted at its sustained 55.52 mW); IR not ended at the landing | `signoff run signoff/context_top_shift.toml --only power,ir`, runs r23 | 82bbb06, flow 3a42a98 |
| top scan shift, routed r23 netlist with extracted delays | every chain shifts | slow: 44,395 measured against 44,380 (shift setup at partition 3's tails), fail; fast: timed out after 1800 s beside sign-off and DRC, fail | `make scan-shift-sim-top-routed`, runs r23 | 82bbb06, flow 3a42a98 |
| partition shift workload power and IR drop, r23 (sign-off) | IR at most 0.5% | 11.3 mW, 0.027% on VDD, 0.017% on VSS, pass | `signoff run signoff/context_partition_shift.toml --only power,ir`, runs r23 | 82bbb06, flow fc25e62 |
| partition routed views without driving cells | the top's own driver counted once | clock-to-output 0.111 to 0.119 ns earlier at fast and 0.337 to 0.361 ns at slow than the flow's step; setup and hold checks moved by 0.073 to 0.114 and 0.231 to 0.343 ns; LEF unchanged | `make abstract-routed-partition` (`scripts/write_views.tcl`), runs r24 | 82bbb06, flow ad5968a |
| top sign-off of the r23 top with those views, every check but DRC (DRC: r23) | see the limits | FAIL only on two pending rows under which nothing fails any more (functional hold at fast, recovery on trst_n; removed); open: func setup -0.649 ns (slow, 715 endpoints), shift setup -4.399 ns, shift hold -4.729 ns (660 engine inputs, 2 APB scan data pins), capture hold -0.326 ns (2 APB scan data pins), 20 slew and 29 capacitance pins, clock slew 187 ps on 3 pins, antenna 3 nets, sdc, size, equiv, rtl, levels, goals; pass: func hold (+0.024 ns at fast), LVS, power (378.2 mW), IR (1.044% and 1.066%), routing, gatesim 20/20 with MBIST and TAP, crossings and 13 more | `signoff run --only` (all but drc), runs r24 | 82bbb06, layout of flow 3a42a98, views ad5968a |
| stagger, hold-buffer share, keep-out, flat timing on the r23 layouts | see the plan | 11 passed, 0 failed: hold share 0.47% and 3.69%; stagger at least 3.556 ns at fast and 8.296 ns at slow; keep-out clean; flat timing (reported): func slow setup -0.511 ns, hold +0.135 ns; func fast hold +0.035 ns; capture hold -0.113 ns (slow) and -0.087 ns (fast); shift slow setup -4.324 ns, hold -18.578 ns | `make layout-checks`, runs r24 | 82bbb06, flow 3a42a98 |
| top shift workload power and IR drop, r23 (sign-off) | IR at most 1.1% | 239.5 mW at 40 ns (each partition counted at its sustained 55.52 mW); 0.752% on VDD and 0.691% on VSS, pass | `signoff run signoff/context_top_shift.toml --only power,ir`, runs r24 | 82bbb06, flow 3a42a98 |
| top scan shift, routed r23 netlist with extracted delays | every chain shifts | fast: pass, 16 chains of 2,773 to 2,774 hold all 44,380 flops (1,916 s); slow: 44,395 measured, one more on 15 chains (shift setup at partition 3's tails), fail; the first try timed out at 1,800 s at both corners, and the limit is now an hour | `make scan-shift-sim-top-routed`, runs r24 | 82bbb06, flow 3a42a98, checks 7758e99 |
| top final stage, r24: the new views and a third antenna round | routed clean | no line-buffer delay cell needed (hold 0.094 ns at fast before the round); antennas 256, 12, 2, 0 nets; 0 detailed-routing violations | `make final-top`, runs r24 | 82bbb06, flow f7653c3 |
| top sign-off checks of the r24 top: antenna, parasitics, slack, electrical, corners, power | see the limits | antenna pass (0 nets); func setup -0.659 ns (slow, 551 endpoints), hold +0.030 ns at fast; new: recovery -0.016 ns (core reset into 6 bank 2 registers); shift and capture as in r23; 22 slew and 27 capacitance pins; power pass; a run of LVS, clocks, IR and routing was stopped at the landing without their verdicts; DRC and the rest not run | `signoff run --only antenna,parasitics,slack,electrical,corners`, runs r24 | 82bbb06, flow f7653c3 |

## Closed and open

Closed: the specification and the reference and Murphi models; the full RTL of
both levels at `CONTEXT_DEPTH` = 16; the self-checking bench with ten runs and
mutant scores at or above the bar at both levels; constraints for `func`, `shift`
and `capture` at both levels; the partition placed within 5% of the period (runs r08), and the
top on the partition's current views (runs r11);
the flow of both levels through placement on designed floorplans with scan
inserted and stitched; the floorplan, placement and reset checks and the
scan shift simulation, each with its self-test; CI; the partition routed
to GDS (runs r13), with the scan shift simulation of its routed netlist
passing at both corners with extracted delays; gate-level simulation of
the routed partition, all 20 items (after the assertion change of 82bbb06);
the partition's routed ECO as a scripted stage on sign-off's own extraction,
and its full sign-off run in every mode with the figures recorded (runs r14);
RTL freeze at 82bbb06, with both outlines in `doc/plan.rst`; both levels
routed to GDS with their ECOs, the partition's routed scan shift at slow and
fast, the hold-buffer share (partition 0.25%, top 2.59%) and the stagger
(at least 3.556 ns between groups at fast, 8.288 ns at slow) and the keep-out
on the routed layouts, and gate-level simulation of the routed top, MBIST and TAP runs
included (runs r16); the top's final stage's second ECO round routed clean, and with it recovery, removal, port skew, fanout, the supply grid (VSS in one piece), routing and the routed top's scan shift at fast pass, with the stagger, hold share and keep-out checks on the new layout, and the top's shift-workload power and IR drop (17.34 mW, 0.267% on VDD and 0.327% on VSS) (runs r18); the top's IR drop in the sustained workload (0.670% on VDD, 0.65% on VSS) and in the shift workload (0.081% and 0.083%) and its LVS, with the grid widened and the partitions' edge strips kept free of top wires in the final stage, and the routed top's scan shift at fast again (runs r19); functional hold into the partitions from -1.037 to -0.374 ns at slow and setup from -1.265 to -0.641 ns, with a strong driver at each partition clk pin, and the top's DRC findings of r19 (NW.b1, TM1.a, TV2.a, TV2.b) gone, by cutting the rows under the SRAMs and correcting the taps (runs r20); capture hold at the APB inputs (presetn into the APB reset synchronizer, apb_pwdata and apb_paddr into APB registers) and the engine-input holds of partitions 0 and 1, from lists of hold misses in capture and shift mode and delay cells at the top (runs r21; the engine cells under partition 1 brought the setup miss below). Functional hold of the top at slow and typical, with the engine inputs delayed inside the partition, and the APB registers' scan data pins in shift and capture mode but for the two chain heads, close in runs r22; the partition's shift workload draws 11.30 mW with 0.027% of IR drop, and the top's shift workload power passes. The IR drops of the top quoted above for r18 to r21 left the partitions' power out (see Open), and recovery in shift mode misses again in r22, by 0.005 ns. Both levels have been through every check of the sign-off command in every mode at the slow, typical and fast corners, with the shift workload's power and IR drop: the partition in runs r23, the r23 top in runs r24 (every check but DRC, on the partition views written without driving cells) and r23 (DRC); the team's own checks ran on those layouts (layout checks 11 of 11, the routed scan shift of both levels at both corners, the shift-exceptions proof), with every miss listed (runs r24).

Open, each listed in `signoff/pending` where the command judges it:

- The read rate is 3.03 reads per cycle against 3.5. The engines' bottom-row
  queries wait for the fill; the reference model reaches 3.57 only with every
  CTU's queries and write-backs overlapping its fill.
- The top's synthesized netlist has 46,022 cells against the size check's
  45,000 (in `signoff/pending`).
- The partition's full sign-off after its third routed ECO (runs r16, every
  mode at slow, typical and fast): setup -0.604 ns at slow on 1,573
  endpoints (-1.262 ns before the ECO; -0.323 ns after the r14 ECO, whose
  database this run replaced), 2 slew pins and 1 capacitance pin over, and
  8 antenna nets. Each is in `signoff/pending`. The scan_out port buffers,
  hold, LVS, routing, equivalence, gate-level simulation (20 of 20),
  crossings, power (55.17 mW) and IR drop pass, and DRC passes in a run of
  its own (density not checked). The figures are in `runs/signoff.csv`.
  The ECO now routes again the nets of cells that its legalization moves;
  that cleared detailed routing (0 violations) but lengthened nets in the
  above register file, and its setup repair reached less than in r14.
- The top's final stage (runs r18 to r20) runs a second ECO round on the
  ECO's database: it widens the top supply straps, fills their crossings
  and the tap pads with cuts and adds via stacks on bare rails, lays the
  supply taps again, brings the APB clock's test-mode input forward, delays
  the scan data pins that miss hold in shift mode (767 pins, 872 cells),
  buffers SRAM pins, splits the fanout, drives each partition's clk pin
  with an sg13g2_buf_16, cuts the rows under the SRAMs where their NWell
  would come too near the SRAM's, sizes for setup, keeps top wires out of
  the partitions' edge strips, and repairs antennas. It routed clean.
  Functional hold is not repaired there: in r17 its delay cells at the
  partitions' inputs stopped detailed routing at 90,185 violations.
- The engine inputs' functional hold is closed inside the partition (runs
  r22): its final stage reads the top's slack at each engine input from a
  table written from the top (`top_engine_inputs.txt`, by
  `make engine-input-slack`), and repairs hold at the pins that the top
  leaves short with input budgets that show the partition the top's
  arrival (148 delay cells). The top's port band had no room for that delay
  (runs r21). The table holds only while it is read from a top built on the
  partition's views from before that round; a change of the top's clock
  tree or port band needs it written again.
- The partition's full sign-off of runs r23 says OPEN with no failing
  check: setup -0.603 ns at slow on 1,586 endpoints, 1 capacitance pin
  (301.2 fF against 300) and 1 antenna net (`eng_wb_info[13]` at a delay
  cell of the engine-input round, ratio 232 against 200). Its final stage
  now repairs the round's antennas in a session of its own (46 nets to 1,
  with a clean detailed route); the same repair in the round's own session
  had stalled detailed routing (runs r22).
- Sign-off of the r23 top with the partition views written without
  driving cells (runs r24), every check but DRC:
  - The partition's routed views had counted the partition's own
    sg13g2_buf_4 on clk into every arc (`write_timing_model`); at the top
    that pin is driven by a top cell that the top's timing counts itself.
    `scripts/write_views.tcl` now writes them without the constraints'
    driving cells: clock-to-output 0.11 to 0.12 ns earlier at fast and
    0.34 to 0.36 ns at slow. The views that the top's own flow reads from
    synthesis on still carry the driving cells; changing them reruns the
    top from synthesis.
  - Functional hold passes at every corner (+0.024 ns at fast; the r23
    reading of -0.005 ns at `lb_rsp_data[36]` came from the old views, and
    flat timing read +0.035 ns there). Recovery on trst_n passes (the r23
    tree of sg13g2_buf_4).
  - Functional setup -0.649 ns at slow, 715 endpoints: 571 inside the top
    (the banks' access index into their response queue registers), 100
    line-buffer responses into the partitions (-0.644 ns), 41 top registers
    into SRAM pins and 3 partition outputs into SRAM pins. The new views
    moved setup into the partitions worse and out of them better.
  - Capture and shift hold at two APB scan data pins (`apb_prdata[14]` and
    `[23]`, the heads of chains 10 and 11), -0.326 ns at slow in capture
    mode: functional mode times their paths from the scan_in ports, whose
    setup there (0.22 to 0.24 ns) caps their delay chains. Whether those
    paths should be timed in functional mode is a question for the
    constraints; no exception was written.
  - Shift setup -4.399 ns at partition 3's chain tails: at slow the five
    groups' clocks span more than the 40 ns shift period (top registers at
    3.6 to 5.7 ns, partition 3's at 44.0 to 44.6 ns, layout checks of runs
    r24), so partition 3 launches after the top's next edge. The routed scan
    simulation at slow measures one flop more on 15 chains from it.
    Shift hold at the 660 engine inputs, timed to their own group clock.
  - 20 slew pins (SRAM BIST inputs among them) and 29 capacitance pins at
    slow; clock slew 187 ps at typical on 3 registers; 3 antenna nets on
    the r23 top (`u_mbist.phase[1]` keeps a ratio of about 631 on a 709 um
    Metal2 wire), none on the r24 top after a third repair round.
  - Power and IR drop pass: 378.2 mW in the sustained workload, with each
    partition counted at the 55.52 mW of its own run, and 1.044% of drop on
    VDD and 1.066% on VSS against 1.1%. The shift workload: 239.5 mW, 0.752%
    and 0.691%.
  - LVS, routing, the grid, gate-level simulation (20 of 20, MBIST and TAP
    runs included), crossings, mutants and the bench pass; the size,
    equivalence and RTL rows stand as before.
  - Each of these is in `signoff/pending`.
- DRC of the top (the kit's main rules without its extra ones, as a
  release run of over 10,000 cells does; density not checked): the r22 top
  passes (runs r23, its first DRC pass). Sign-off checks the SRAMs and the
  partitions as black boxes. Its back-end database still holds 4,142 M2.b
  markers (Metal2 0.06 um apart against 0.21) where SRAM strip 1 is
  mirrored back to back onto strip 0 in each bank: the two macros' own
  shapes end 0.03 um inside their outlines. The kit's deck, run on a clip
  of the flattened layout there, marks the same pairs. The verdict does not
  count them; a gap of at least 0.15 um between strips 0 and 1 in the
  floorplan would remove them, which reruns the top from its floorplan.
  The wells deck marks the same abutment (16 NW.b1 markers), as since
  r19. The r23 top's DRC passes too, with the same markers.
- Flat timing of the r23 top with its routed partitions (reported, not
  judged; runs r24): func setup -0.511 ns at slow, hold +0.135 ns at slow
  and +0.035 ns at fast, capture hold -0.113 ns at slow and -0.087 ns at
  fast, shift setup -4.324 ns and hold -18.578 ns at slow.
- Both levels are over their planned area.

Weaknesses found and not covered by a bench test:

- In test mode the clock gates are open, so the read and write request
  buffers' entries reload on every edge; a buffered request's column can
  change. The response buffers keep their column by a load enable.
- After fill responses return in capture mode, the next queries in
  functional mode without a reset get an extra response. The specification
  does not say whether a reset is needed after test mode.
- The stagger check judges 3.0 ns on arrivals without the 5% derate; with
  it, the plan's margins are not met by construction.
- Top mutant survivor 20 (the APB status copy's request raised again
  without waiting for the acknowledge to fall) only refreshes the status
  copy sooner, every 2 to 3 pclk cycles instead of about 8. Each copy is
  still a whole snapshot, and the interface specification bounds the copy's
  latency from above only, so no check at the ports can tell it apart. The
  hazard it brings, a copy taken while the snapshot changes, needs real
  delays to show.
- The bench's check that a BIST start is refused while the line buffer is
  busy assumes that the random traffic leaves no idle gap when the start
  arrives. With extra APB traffic (seed 4) it failed on the correct design.
  It passes seeds 1 to 8 as the bench stands.
- The case that catches survivor 3 passes on the correct design only because
  each capture-mode read waits exactly one cycle; a longer wait loses the
  column on the correct design too (the test-mode weakness above).
- Since the cases for survivors 3, 14 and 16 were added (c4740a9), the
  ordering run's random picture checks 4,152 responses instead of 10,314,
  above its floor of 1,500.
- Partition mutant survivor 31 (`lb_rd_column[0]` stuck at 0 in cycles
  without a read) cannot be caught by the bench: the top reads only bits 9
  to 2 of the read column, since the bank and index fix the low bits. A
  bench with the partition as its top would be needed.
- The bench now treats a write-back taken in the same cycle as its
  command as belonging to the new CTU, as the write-back port defines; its
  earlier self-check that rejected such a write-back was removed with the
  case that catches survivor 26.
- The interface specification's availability rules answer queries of
  blocks beyond the picture's edge at once, while the model notes
  call such queries undefined; the bench's beyond-the-edge case follows the
  interface specification.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs the installed
sign-off command on the RTL of both levels (lock, design, bench, coverage and mutants),
the partition's flow through placement with the placement and floorplan
checks and their self-tests, `signoff --early` on the placed partition and
on the top's synthesized netlist, and the four-state reset simulation with
its self-test. CI also builds the partition's clock tree, since the top's
synthesis reads the partition's views. On a clean clone with an empty HOME
it passed in 26 minutes on this machine at 8bb4e88, beside the r24 top's
sign-off checks and the routed scan simulation, and in 28 minutes at
85559d8.

Other targets: `make synth-partition floorplan-partition place-partition
cts-partition route-partition final-partition abstract-partition`, the same
with `-top`, `make report-partition`, `make check-floorplan-selftest`, `make
scan-shift-sim` and `make scan-shift-sim-top` (scan shift simulation of every
chain), `make layout-checks` and `make layout-checks-selftest` (stagger,
hold-buffer share, keep-out and flat timing on the routed levels), `make
abstract-routed-partition` (the partition's routed timing views, one corner
a session, without the constraints' driving cells), `make
shift-exceptions-proof` (the structural proof of shift mode's exceptions
inside clk on the routed netlists, with its self-test), `make
signoff` (both levels to GDS, the sign-off command on each and the team's own
checks; it fails if any of them fails), and `make model` for the Murphi
models and the model's unit tests (outside CI).

Tools that the project needs, where they are installed: `signoff`, the
project's sign-off command (only SIGNOFF PASS is signed off);
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in);
Verilator 5; Icarus Verilog 13; KLayout; Python 3.11; the IHP SG13G2 kit in
`$PDK_ROOT`; rumur (Debian package) for `make model`. The build folder is
`build/`; every result is rebuilt from committed files.
