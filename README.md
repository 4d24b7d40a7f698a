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

![The top after its clock tree (runs r15): partition row on the south edge, SRAM bank columns on the north edge, the keep-out inside partition 1](runs/pictures/context_top_r15_cts.png)

The design is **not signed off**. The RTL is frozen at 82bbb06 (outlines in `doc/plan.rst`, RTL freeze). The partition is routed to GDS with its routed ECO and signed off in full in every mode (runs r14): setup misses by 0.323 ns at slow, with slew, capacitance, scan-output buffer and antenna misses listed; hold, DRC, LVS, equivalence, gate-level simulation, power and IR drop pass. The top has its clock tree and global routing, with 359 overflowing cells left (855 in r14), and has not reached detailed routing (runs r15); it has no GDS and no full sign-off.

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
| top routed timing, DRC, LVS, power and IR drop | see the limits | not run: antenna repair after global routing had not ended | runs r15 | 82bbb06, flow 0266263 |
| stagger, hold-buffer share, keep-out, flat timing on routed layouts | see the plan | not run; the checks ran only on placed and clock-tree databases | `make layout-checks` | cdae458 |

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
RTL freeze at 82bbb06, with both outlines in `doc/plan.rst`.

Open, each listed in `signoff/pending` where the command judges it:

- The read rate is 3.03 reads per cycle against 3.5. The engines' bottom-row
  queries wait for the fill; the reference model reaches 3.57 only with every
  CTU's queries and write-backs overlapping its fill.
- The top's synthesized netlist has 46,022 cells against the size check's
  45,000 (in `signoff/pending`).
- The partition's full sign-off after its routed ECO (runs r14, every mode
  at slow, typical and fast): setup -0.323 ns at slow on 769 endpoints
  (-1.262 ns before the ECO), 36 slew and 18 capacitance pins over, 16
  scan outputs driven straight from their chain's last flop with no port
  buffer (a check that this sign-off version adds), and 5 antenna nets.
  Each is in `signoff/pending`. Hold, LVS, routing, equivalence,
  gate-level simulation (20 of 20), crossings, power (55.07 mW) and IR drop
  pass, and DRC passes in a run of its own (density not checked). The
  figures are in `runs/signoff.csv`.
- The ECO stage now also buffers output ports that logic drives, upsizes
  the drivers of slew and capacitance misses and puts diodes at antenna
  misses (runs r15). Its second run on the partition stopped in detailed
  routing at 43 violations, which held for three iterations, so the
  partition's sign-off figures above are still those of r14. Where the 43
  lie has not been read.
- The top (runs r15): the port-band overflow of r14 came from hold cells on
  partition 3's engine inputs, whose clock crossed the die as one wire. The
  group muxes now stand at the partitions' clk pins, and the partitions are
  balanced against the top registers at the fast corner, where the engine
  ports' hold window lies. At slow their registers now come 0.42 to 0.59 ns
  after the top's, which costs setup on the partitions' outputs into the
  top. Global routing ends with 359 overflowing cells, 230 of them in the
  band's south-west corner beside partition 0's input hold cells; antenna
  repair after it (845 diodes, one thread) had not ended. The top is not
  routed: no GDS, no ECO, no full sign-off, no MBIST or TAP run on its
  final netlist, and none of the own layout checks (stagger, hold share,
  keep-out, flat timing), which need it.
- The top's shift configuration has not run.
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
it took 26 minutes on this machine at 4d2135f, at four flow threads, beside
the top's routing and the partition's DRC run.

Other targets: `make synth-partition floorplan-partition place-partition
cts-partition route-partition final-partition abstract-partition`, the same
with `-top`, `make report-partition`, `make check-floorplan-selftest`, `make
scan-shift-sim` and `make scan-shift-sim-top` (scan shift simulation of every
chain), `make layout-checks` and `make layout-checks-selftest` (stagger,
hold-buffer share, keep-out and flat timing on the routed levels), `make
signoff` (both levels to GDS, the sign-off command on each and the team's own
checks; it fails if any of them fails), and `make model` for the Murphi
models and the model's unit tests (outside CI).

Tools that the project needs, where they are installed: `signoff`, the
project's sign-off command (only SIGNOFF PASS is signed off);
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in);
Verilator 5; Icarus Verilog 13; KLayout; Python 3.11; the IHP SG13G2 kit in
`$PDK_ROOT`; rumur (Debian package) for `make model`. The build folder is
`build/`; every result is rebuilt from committed files.
