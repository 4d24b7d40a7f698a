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

![The top after placement (runs r11): partition row on the south edge, SRAM bank columns on the north edge, the keep-out inside partition 1](runs/pictures/context_top_r11_placed.png)

The design is **not signed off**. Both levels are placed within 5% of the period at the slow corner (partition -0.050 ns, runs r08; top +0.066 ns, runs r11). The partition is routed to GDS and has had its first full sign-off run, which misses setup by 1.26 ns (runs r13); the top's clock tree does not yet close (runs r12) and the top is not routed.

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
| mutants caught, top | 26 of 30, 14 of 20 | 26 of 30 and 18 of 20 | `signoff --only mutants` | f11eb27 |
| mutants caught, partition | 26 of 30, 14 of 20 | 27 of 30 and 18 of 20 | `signoff --only mutants` | f11eb27 |
| RTL coverage of all bench runs, lines and branches | at least 90% | partition 99.7% and 99.1%, top 99.2% and 98.4% | `signoff --only coverage` (in CI) | 7ae0863 |
| synthesized cells, top (buffers and ties aside) | at most 45,000 (1.5 times 30,000) | 46,022, open | `signoff --only size` | 5e1318c |
| synthesized cells, partition (buffers and ties aside) | at most 48,000 (1.5 times 32,000) | 45,120 | `signoff --only size` | 5e1318c |
| partition placed func WNS, slow | no worse than -0.36 ns | -0.050 ns (TNS -0.740) | runs r08 | de92d07, flow 6d8e43c |
| partition after clock tree, flow's own figure | | WNS -0.004 ns, no hold violation | runs r06 | f033309 |
| partition global routing | no overflow | 0 overflow on Metal2 to Metal4 (679 before the pins left the south corners) | runs r08 | de92d07, flow 6d8e43c |
| top placed func WNS, slow | no worse than -0.36 ns | +0.066 ns (TNS 0) on the r08 partition views | runs r11 | 5e1318c, flow 5c3aa32 |
| strip clock offset after the tree, slow | at least 1.0 ns | 1.01 to 1.35 ns | runs r05 | 805ab7d |
| partition cell area before scan | about 0.60 mm2 fits the row | 0.765 mm2, over plan | runs r06 | de92d07 |
| partition outline, square at 58% | | 1253.28 um side | runs r02 | 506022e |
| top outline, 1.6:1 at 53% | | 5124.00 x 3202.08 um | runs r05 | 6bffbb9 |
| scan shift simulation, partition (placed netlist, no SDF) | every chain shifts | 16 chains of 500, pass; self-test fails both damaged copies | `make scan-shift-sim` | cdae458 |
| early sign-off (sdc, constrained, exceptions) | pass | pass at both levels | `signoff --early` in CI | e83b27f |
| control outputs known after reset (Icarus, four-state) | none unknown | 36 of 36 known | `scripts/reset_x_sim.sh` | 675238e |
| Murphi models of the bank messages and pipeline | no error, no deadlock | pass | `make model` | a4874b7 |
| partition DRC, LVS, power, IR drop (sign-off) | pass, IR at most 5% | DRC pass (density not checked), LVS pass, 55.0 mW, 0.17% on VDD | `signoff run`, runs r13 | de92d07, flow b5eb4c4, no ECO |
| partition routing | 0 violations, no overflow | 0 detailed-routing violations, 0 global overflow, 3 antenna nets left | runs r13 | de92d07, flow b5eb4c4 |
| partition routed setup, func slow (sign-off) | at least 0 | -1.262 ns, 2,174 of 16,070 endpoints, open | `signoff run`, runs r13 | de92d07, flow b5eb4c4, no ECO |
| partition routed hold, fast (sign-off) | at least 0 | -0.006 ns, one endpoint, open | `signoff run`, runs r13 | de92d07, flow b5eb4c4, no ECO |
| partition scan shift on the routed netlist with extracted delays | every chain shifts | 16 chains of 500 at slow and fast, pass | runs r13 | de92d07, flow b5eb4c4 |
| top routed timing, DRC, LVS, power and IR drop | see the limits | not run: the top is not routed | | |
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
the routed partition, all 20 items (after the assertion change of 82bbb06).

Open, each listed in `signoff/pending` where the command judges it:

- The read rate is 3.03 reads per cycle against 3.5. The engines' bottom-row
  queries wait for the fill; the reference model reaches 3.57 only with every
  CTU's queries and write-backs overlapping its fill.
- The top's synthesized netlist has 46,022 cells against the size check's
  45,000 (in `signoff/pending`).
- The top's clock tree (runs r12): the clock stage on the r11 placement sat
  in its repair at -5.354 ns with 4,866 violating endpoints and was
  stopped. Probes found the reset ports' 3.0 ns bound filled by the tree's
  mean arrival (fixed in the constraints, daaf52b) and, at a 250 um buffer
  distance, -1.44 ns on 3,047 paths from a bank's access index into the
  response buffers, whose launch and capture branches part right after the
  group multiplexer (launch 6.60 ns late, capture 4.87 ns early). The
  top's tree needs a design of its own, or that path a register, before
  the top is routed. The top has not been routed, so it has no GDS and no
  full sign-off.
- The partition's first full sign-off (runs r13), on the route stage's GDS
  without the ECO: setup -1.262 ns at slow on 2,174 endpoints, hold -0.006
  ns at one endpoint, 45 slew and 19 capacitance pins over, 3 antenna nets;
  routing, DRC (density not checked), LVS, power (55.0 mW in the workload),
  static IR drop (0.17% on VDD, 0.10% on VSS), equivalence, crossings and
  the constraint checks pass. Each miss is in `signoff/pending`. Its
  record row (`--record`, runs/signoff.csv) has not been written.
- The ECO stage has not finished on the partition: its third attempt
  repaired setup to -0.024 ns in its estimate and routed to 0 violations,
  then antenna diodes stopped its second detailed route (DRT-0352) and the
  result was lost. The stage now writes its database right after routing
  and only reports antennas (01ab771); it has not run since. Finishing ran
  by hand on the route stage's database, so `make final-partition` still
  runs the ECO first.
- The shift configuration's power and IR drop (`signoff/context_partition_shift.toml`)
  has not passed yet: its first run failed with the shift workload on the
  routed netlist (the assertion fixed in 82bbb06), its second because the
  workload ran clk at 7.27 ns where the shift mode signs it off at 40 ns
  (the workload now passes +period_ns=40, 3b8e4d9); a third run was going
  at this record. The top's shift configuration has not run.
- RTL freeze is not declared: the top's clock-tree run may still call for an
  RTL change on the access-index path.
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

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs the installed
sign-off command on the RTL of both levels (lock, design, bench, coverage and mutants),
the partition's flow through placement with the placement and floorplan
checks and their self-tests, `signoff --early` on the placed partition and
on the top's synthesized netlist, and the four-state reset simulation with
its self-test. CI also builds the partition's clock tree, since the top's
synthesis reads the partition's views. On a clean clone with an empty HOME
it took 30 minutes on this machine at 82bbb06, at four flow threads, beside
the partition's sign-off run.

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
