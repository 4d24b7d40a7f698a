# Neighbor-context line-buffer manager

The CTU neighbor-context line-buffer manager of a four-engine wavefront video
decoder (H.264, HEVC and VP9, pictures up to 4,096 pixels wide), in IHP
SG13G2 at 137.5 MHz. Each engine has a hardened partition,
`context_partition`, that packs its write-backs into 96-bit records, holds
the left column and the above row of the current CTU in register files and
answers the parse, prediction and loop-filter stages with unpacked left,
above and above-right neighbors (99-bit `info`) and their availability. The
top, `context_top`, places the partition four times and holds the line
buffer (four banks of three 256 x 32 two-port SRAMs, with per-partition
buffers, round-robin crossbars and read-after-write forwarding), the APB3
registers, an IEEE 1149.1 TAP and a March C- memory BIST. Scan shifts with
staggered group clocks.

![The r26 top, routed: the four partitions on the south edge, the SRAM banks along the north edge, the crossbars' wires between them (Metal5 in red)](runs/pictures/context_top_r26_routing.png)

## Status

The design is **not signed off**.

The RTL is frozen at be9757e (outlines in `doc/plan.rst`, RTL freeze). It
carries H.264 reference indices to 31 in a 99-bit `info`, decides an MBIST
start only once the bank hold has reached the banks, and keeps the
acknowledges of the MBIST start and the counter clear through a core reset.
Both levels of this RTL were laid out by the flow of c3a5542 (40 um port
band; the top's final round as mended in 86665c4) and the top's hold ECO
on its finished layout (7c92e94), runs r26 and r27. Runs r28 built both
levels again from the committed flow (ad9a698, which adds the tap step's
mend of d9c5fef), record `runs/r28_rebuild_with_the_tap_mend.rst`: the
partition and the top up to its final round repeat r26 figure for figure,
and the top's final round now leaves out the one VSS cut behind r27's DRC
marker. The bench's `workload` run is the sustained run of bottom-row
write-backs and written-entry queries (b1262bf), which gives the read rate
and the activity for power.

The partition has been through a whole sign-off run on this bench, in r27
and again in r28 with the same figures: it misses setup by 1.021 ns at slow
and one output budget by 0.023 ns, with 2 slew, 1 capacitance and 3
clock-slew pins and 2 antenna nets over (rows of `signoff/pending`);
everything else passes, DRC and LVS included.

The top's figures below are those of r27 (the r26 layout after the hold
ECO), read in four runs of the sign-off command with `--only`; no whole run
of the top exists. It meets functional hold at every corner and has no
antenna net. It misses functional setup (-0.861 ns) and shift and capture
timing, and its IR drop on the sustained run (1.59% on VDD, 1.50% on VSS,
against 1.1%) with the partitions counted at their own 90.13 mW. Its LVS,
gate-level simulation, crossings, routing and grid pass. Its DRC found one
TopVia2 cut of VSS at the south edge that overlaps another, which the
committed flow leaves out. The r28 top, built with that mend, has not been
signed off yet (Open items). On the shift workload its drop passes (0.430%
on VDD, 0.388% on VSS).

## Documents

- `doc/interface.rst`: ports, records, registers and the outcome of every meeting of requests.
- `doc/plan.rst`: the plan, with floorplan, clocking, budgets and derived sizes.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model.rst`: the reference and Murphi models.
- `runs/runs.rst`: the runs table and the record of each deciding run.

## Targets and results

Each figure names the run and the commit that gave it. Earlier runs and
their figures are in `runs/runs.rst` and the run records.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| line-buffer reads per cycle in the sustained run | at least 3.5 | 3.491, open (see Open items) | bench `workload` | b1262bf |
| engine ports in the sustained run, per cycle | a query offered on every stage and a write-back on every engine | 0.897 queries taken a stage, 0.822 write-backs taken an engine (0.989 offered), every response taken at its exact latency | bench `workload` | b1262bf |
| read latency without contention | at most 7 cycles | 7 | bench `latency` | cb2109a |
| bench runs on RTL | all pass | 10 of 10 runs at both levels (15 items at the top, 13 at the partition) | CI, `signoff --only bench` | b1262bf |
| RTL coverage of all bench runs, lines and branches | at least 90% | partition 99.7% and 99.1%, top 99.2% and 98.2% | CI, `signoff --only coverage` | b1262bf |
| mutants caught | 26 of 30, 14 of 20 | partition 30 of 30 and 20 of 20; top 29 of 30 and 18 of 20 (survivors 20, 101, 102, see below) | CI, `signoff --only mutants` | b1262bf |
| synthesized cells, buffers and ties aside | top at most 45,000, partition at most 48,000 | top 45,981, open; partition 45,142 | `signoff --only size` | be9757e |
| control outputs known after reset (Icarus, four-state) | none unknown | 36 of 36 known; the self-test fails both damaged copies | `scripts/reset_x_sim.sh` | 0b5f098 |
| early sign-off (sdc, constrained, exceptions) | pass | pass on the placed partition and on the top's synthesized netlist | CI, `signoff --early` | 9675107 |
| partition placed func WNS, slow | no worse than -0.36 ns | -0.004 ns (TNS -0.005) | CI's `make report-partition` (four threads) | 86665c4 |
| partition global and detailed routing | no overflow, 0 violations | 0 overflow (54% of resources), 0 violations after routing, the ECO and the final stage; 2 antenna nets in the flow's check after the antenna session | runs r26 | be9757e, flow c3a5542 |
| partition routed setup, func slow (sign-off) | at least 0 | -1.021 ns, 1,687 of 16,110 endpoints, open (worse than the -0.603 ns of r23, see Open items); one output, `lb_wr_bank[0]`, at -0.023 ns, open; typical and fast pass | `signoff run`, runs r27 and r28 | be9757e, flow c3a5542 |
| partition hold, recovery and removal, every mode (sign-off) | at least 0 | hold +0.012 ns at fast, pass | `signoff run`, runs r27 and r28 | be9757e, flow c3a5542 |
| partition power and IR drop, sustained run (sign-off) | IR at most 0.5% | 90.13 mW in the run's window; 0.235% on VDD, 0.157% on VSS, pass | `signoff run`, runs r27 and r28 | be9757e, flow c3a5542, bench b1262bf |
| partition power and IR drop, shift workload (sign-off) | IR at most 0.5% | 26.70 mW at 40 ns over the three scan loads; 0.036% on VDD, 0.035% on VSS, pass | `signoff run signoff/context_partition_shift.toml --only power,ir`, runs r27 and r28 | be9757e, flow c3a5542, bench b1262bf |
| partition LVS, equivalence, RTL match, crossings, routing, grid, structure (sign-off) | pass | pass | `signoff run`, runs r27 and r28 | be9757e, flow c3a5542 |
| partition DRC (sign-off, the kit's main rules) | pass | PASS, 3 of 3 items; density not checked | `signoff run`, runs r27 and r28 | be9757e, flow c3a5542 |
| partition scan shift on the routed netlist with extracted delays, slow and fast (own check) | every chain shifts | 16 chains of 501 to 502 flops hold all 8,020 scan flops at both corners; the self-test fails both damaged copies | `make scan-shift-sim-routed`, runs r26 | be9757e, flow c3a5542 |
| partition gate-level simulation, synthesized and final netlists | 20 of 20 | 20 of 20 | `signoff run`, runs r27 and r28 | be9757e, flow c3a5542, bench b1262bf |
| partition slew, capacitance, clock slew, antennas (sign-off) | none over | 2 slew and 1 capacitance pins at slow, 3 clock pins at 184.32 ps (typical), 2 antenna nets, open | `signoff run`, runs r27 and r28 | be9757e, flow c3a5542 |
| top global and detailed routing | no overflow, 0 violations | 170 overflow (Metal5 137, Metal3 32, Metal2 1); detailed routing 0 violations after 7 iterations, the ECO's route 0 after 5, the hold ECO's 0 after 4 and its antenna round's 0 after 4 | runs r26, r27 | be9757e, flow c3a5542, hold ECO 7c92e94 |
| top routed setup, func slow (sign-off) | at least 0 | -0.861 ns, 411 of 27,467 endpoints (partition 2's read request into an SRAM's B_MEN), open (worse than the -0.659 ns of r24, see Open items) | `signoff run`, runs r27 | be9757e, flow 7c92e94 |
| top hold, func, every corner (sign-off) | at least 0 | +0.002 ns at fast, +0.058 at typical, +0.125 at slow, pass; recovery and removal pass | `signoff run`, runs r27 | be9757e, flow 7c92e94 |
| top shift and capture timing (sign-off) | at least 0 | shift setup -5.092 ns at partition 3's chain tails (worse than the -4.399 ns of r24); shift hold at the engine inputs (-4.904 ns at slow, 671 endpoints); capture hold -0.259 ns at APB scan data pins; open | `signoff run`, runs r27 | be9757e, flow 7c92e94 |
| top slew, capacitance, clock slew and antennas (sign-off) | none over | 11 slew and 11 capacitance pins at slow (SRAM BIST inputs, fanout buffers), one clock pin at 186.09 ps (typical), open; no antenna net, pass | `signoff run`, runs r27 | be9757e, flow 7c92e94 |
| top power and IR drop, sustained run (sign-off) | IR at most 1.1% | 589.4 mW with each partition at its own 90.13 mW; IR 1.592% on VDD and 1.504% on VSS, open | `signoff run`, runs r27 | be9757e, flow 7c92e94, bench b1262bf |
| top power and IR drop, shift workload (sign-off) | IR at most 1.1% | 148.8 mW at 40 ns over the three scan loads, each partition at its own shift run's 26.70 mW; 0.430% on VDD, 0.388% on VSS, pass | `signoff run signoff/context_top_shift.toml --only power,ir`, runs r27 | be9757e, flow 7c92e94 |
| top crossings, routing, grid, placement, macros, structure, corners, parasitics, constrained, exceptions (sign-off) | pass | pass | `signoff run`, runs r27 | be9757e, flow 7c92e94 |
| top DRC, LVS, equivalence, RTL match, gate-level simulation | pass | DRC 3 of 4 items, one TV2.a marker (two overlapping TopVia2 cuts of VSS, see Open items); LVS PASS, 11 of 11 items; gate-level simulation 20 of 20; equivalence and RTL match open on the 16 head lockup latches (see Open items) | `signoff run`, runs r27 | be9757e, flow 7c92e94 |
| stagger, hold-buffer share and keep-out on the routed levels (own check) | stagger at least 3.0 ns, hold buffers under 8% of cell area, keep-out empty | 11 of 11 pass: stagger at least 3.612 ns (fast), hold share 0.69% (partition) and 4.13% (top), keep-out clean | `make layout-checks`, runs r27 | be9757e, flow 7c92e94 |
| flat timing of both levels together (own check, reported, not judged) | | func slow setup -0.863 ns; func fast hold -0.060 ns at bank 1 strip 0's SRAM BIST address inputs (8 pins), which sign-off's view-based timing reads at +0.002 ns or more | `make layout-checks`, runs r27 | be9757e, flow 7c92e94 |
| shift-mode exceptions inside clk, structural proof on the routed netlists (own check) | holds | PASS; the self-test fails the damaged netlist | `make shift-exceptions-proof`, runs r27 | be9757e, flow 7c92e94 |
| top scan shift on the routed netlists with extracted delays, slow and fast (own check) | every chain shifts | fast: 16 chains of 2,777 to 2,782 flops hold all 44,462 scan flops; slow: every chain's bits check, but the chains count 44,477 flops (15 too many, from the shift setup miss at partition 3's chain tails), fail | `make scan-shift-sim-top-routed`, runs r27 | be9757e, flow 7c92e94 |

## Hand-off views

`make signoff` builds them all from a clean checkout. The partition's views
come from its final stage and the top's from its hold ECO; those of the RTL
at be9757e were written again in runs r28 (both levels); the top's of r28 have not been signed off.

| view | file | target |
|---|---|---|
| GDS (partitions and SRAMs merged) | `build/context_top/results/6_final.gds` | `make hold-top` |
| LEF | `build/context_top/abstract_routed/context_top.lef` | `make abstract-routed-top` |
| Liberty, slow, typical and fast | `build/context_top/abstract_routed/context_top_{slow,typ,fast}.lib` | `make abstract-routed-top` |
| netlist | `build/context_top/results/6_final.v` | `make hold-top` |
| SPEF (the flow's extraction) | `build/context_top/results/6_final.spef` | `make hold-top` |
| SDC | `constraints/context_top/{func,shift,capture}.sdc` and the flow's `build/context_top/results/6_final.sdc` | |
| partition GDS, LEF and Liberty | `build/context_partition/results/6_final.gds`, `build/context_partition/abstract_routed/` | `make final-partition abstract-routed-partition` |

The Liberty views of both levels are written without the constraints'
driving cells, one corner a session (`scripts/write_views.tcl`).

## Open items

Each miss that the sign-off command judges is a row of `signoff/pending`.

- The top's static IR drop on the sustained run is 1.592% on VDD and
  1.504% on VSS against 1.1%. The top draws 589.4 mW there, of which the
  four partitions take 360.5 mW (90.13 mW each, their own run) and the
  twelve SRAMs about 87 mW, and each rail is fed over 6 pin shapes on
  TopMetal2. The grid was sized for the earlier run, whose drop was 1.044%
  with partitions at 55.52 mW (r24). A denser or wider TopMetal grid, or
  more feed points, would mean a new top layout.
- The top misses functional setup by 0.861 ns at slow (411 endpoints),
  worse than the -0.659 ns listed in r24. On the worst path, partition 2's
  `lb_rd_bank[1]` leaves the partition 3.33 ns after its clock pin, since
  its output drives 241 fF at 1.52 ns of slew, and the strip's enable gate
  (sg13g2_nor2_2) drives 270 fF towards the SRAM in 1.30 ns plus 0.65 ns
  in a repeater. Neither the final round's setup sizing nor the hold ECO
  changed it.
- The partition misses setup by 1.021 ns at slow (1,687 endpoints),
  worse than the -0.603 ns listed in r23, and the output budget of
  `lb_wr_bank[0]` by 0.023 ns, with 2 slew, 1 capacitance and 3
  clock-slew pins and 2 antenna nets over. The worst path runs from the
  fill's returned column through the above row's read multiplexer into
  the query slots. Its launch register takes the clock 2.26 ns after the
  edge, behind six delay buffers of the register tree, while the slot's
  gated clock arrives at 2.00 ns, and the path carries 220 to 230 fF nets
  in `u_above`. The routed ECO lengthens the nets of the cells that it
  resizes and legalization moves (on the r25 partition, 1,635 nets by
  29.8 mm, one net of the worst path fourfold). A trial that keeps resizes
  in place (`runs/r26_trial_eco_resize_in_place.diff`, not in the flow)
  took that ECO from -1.788 to -1.208 ns; it has not run on the r26
  layout.
- The top misses shift setup by 5.092 ns at slow (16 endpoints), worse
  than the -4.399 ns of r24. Partition 3's group clock reaches it 45.20 ns
  after the edge and its `scan_out[12]` follows 3.93 ns later, while the
  top's tail register takes the next edge at 44.65 ns: the groups' clocks
  span more than the 40 ns shift period. Shift hold misses at the engine
  inputs (timed to their own partition's group clock) and capture hold at
  APB scan data pins stand as before.
- The sustained run reads 3.491 line-buffer reads per cycle against 3.5.
  A CTU needs 16 bottom-row write-backs, and the partitions' write queues
  take 0.822 a cycle while bank conflicts hold their writes (4,611 of the
  window's 5,891 cycles), so a CTU takes 19.47 cycles an engine for its 17
  fill reads (4 x 17 / 19.47 = 3.49).
- The top's synthesized netlist has 45,981 cells (buffers and ties aside)
  against 45,000.
- Equivalence and RTL match of the top fail on the 16 head lockup latches
  that the layout's scan stitch rewires (runs r16 onwards).
- The top's functional hold passes with 0.002 ns at fast. The hold ECO
  aims at 0.04 ns, but it leaves endpoints between 0 and 0.04 ns as they
  are where no delay cell fits their setup room, and its own reading after
  the edits (the new cells' nets not yet laid) was +0.002 ns.
- DRC of the r27 top failed rule TV2.a once, at (3847.82, 50.47) um: two
  VSS TopVia2 cuts overlapped by 0.11 um at the foot of a TopMetal1 strap,
  one from the floorplan's via stack and one that the final round's tap
  step (`flow/context_top/final/taps.tcl`) added in the strap's crossing
  with the south TopMetal2 strap. From d9c5fef the step also leaves out a
  new cut within a cut pitch of an old one; on the r28 top it left out
  exactly 1 cut of VSS. The r28 top (final round, hold ECO and views) is
  built, and its sign-off, DRC included, has not run.
- The project's flat timing of both levels reads functional hold at fast
  at -0.060 ns on 8 BIST address inputs of bank 1's strip 0 SRAM, paths of
  the top alone that sign-off reads at +0.002 ns or more. The flat check
  reads the flow's extraction (`6_final.spef`) and sign-off its own; only
  sign-off's reading is judged, and the difference has not been traced.
- The partition's engine-input round reads a table of the top's slack that
  was written from the r22 top and carried over to the new bit numbers
  (`scripts/rename_engine_inputs.py`). It holds only approximately for the
  r26 top (3 of 668 engine inputs below 0.08 ns of hold at fast in the
  top's round); `make engine-input-slack` writes it again from a top built
  on the partition's views from before that round.
- Both levels are over their planned area.

Weaknesses found and not covered by a bench test:

- The stagger check judges 3.0 ns on arrivals without the 5% derate; with
  it, the plan's margins are not met by construction.
- Top mutant survivor 20 (the APB status copy's request raised again
  without waiting for the acknowledge to fall) only refreshes the status
  copy sooner, every 2 to 3 pclk cycles instead of about 8. Each copy is
  still a whole snapshot, and the interface specification bounds the copy's
  latency from above only, so no check at the ports can tell it apart. The
  hazard it brings, a copy taken while the snapshot changes, needs real
  delays to show.
- Top mutant survivor 101 (the BIST read enable of bank 3's strip 1 stuck
  high) reads that strip's BIST port in every cycle of a test and leaves its
  enable high while BIST_EN is low, in test mode too, where the interface
  specification asks for it low. The SRAM ignores the port then, and the
  extra reads change no result. Survivor 102 (the ARM case of the MBIST sequencer
  inverted in the step counter's logic) leaves the counter at zero, where
  it already stands when ARM is entered. Neither shows at the ports.
- The `resets` run sends another core reset whenever it sees MBIST busy
  after a start crossing, so it accepted a second test and did not catch
  the repeated start that the `mbist` run now catches.
- The `mbist` run's reset-after-start case takes the start with the line
  buffer idle and cannot show from the ports that the test was under way
  before the reset.
- The bench's check that a BIST start is refused while the line buffer is
  busy assumes that the random traffic leaves no idle gap when the start
  arrives. With extra APB traffic (seed 4) it failed on the correct design.
  It passes seeds 1 to 8 as the bench stands.
- The case that catches survivor 3 passes on the correct design only because
  each capture-mode read waits exactly one cycle. The interface
  specification leaves the line buffer undefined in test mode.
- The ordering run's random picture checked 4,152 responses at c4740a9,
  above its floor of 1,500.
- Nothing in the bench stops a stimulus from being put on the ports outside
  its drive window. Two such sites after APB reads were found and mended
  (0e5765d) by a text scan that may miss others.
- The bench still queries blocks beyond the picture's edge (the
  beyond-the-edge case and a share of the random top rows), which the
  interface specification no longer allows, and checks them against its
  own model.
- The sustained run takes every response at once, so response back-pressure
  is exercised only by the `ordering`, `edges` and `resets` runs.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs the installed
sign-off command on the RTL of both levels (lock, design, bench, coverage
and mutants), the partition's flow through placement with the placement and
floorplan checks and their self-tests, `signoff --early` on the placed
partition and on the top's synthesized netlist, the four-state reset
simulation with its self-test and the assertion check. CI also builds the
partition's clock tree, since the top's synthesis reads the partition's
views. On a clean clone with an empty HOME it passed at c24ffb4 and at 289ee12
(19 minutes each), and at ad9a698 on the machine of runs r28 (12 minutes,
beside the rebuild).

Other targets: `make synth-partition floorplan-partition place-partition
cts-partition route-partition eco-partition final-partition
abstract-partition`, the same with `-top`, `make hold-top` (the top's hold
ECO on its finished layout, which then finishes again), `make
report-partition`, `make
check-floorplan-selftest`, `make scan-shift-sim` and `make
scan-shift-sim-top` (scan shift simulation of every chain), `make
scan-shift-sim-routed` and `make scan-shift-sim-top-routed` (the same on the
routed netlists with extracted delays), `make layout-checks` and `make
layout-checks-selftest` (stagger, hold-buffer share, keep-out and flat
timing on the routed levels), `make abstract-routed-partition` and `make
abstract-routed-top` (the routed levels' LEF and Liberty), `make
shift-exceptions-proof` (the structural proof of shift mode's exceptions
inside clk on the routed netlists, with its self-test), `make
engine-input-slack` (the top's table of engine-input slack that the
partition's final stage reads), `make signoff` (both levels to GDS with
their views, the sign-off command on each and the team's own checks; it
fails if any of them fails), and `make model` for the Murphi models and the
model's unit tests (outside CI).

`runs/r19_patch_empty_swire.tcl` is a one-off patch of the r19 top's final
database (flow 78bc52e), kept with its record. The flow from 4c8a109 on
does not need it, and neither make nor CI runs it.

Tools that the project needs, where they are installed: `signoff`, the
project's sign-off command (only SIGNOFF PASS is signed off);
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in);
Verilator 5; Icarus Verilog 13; KLayout; Python 3.11; the IHP SG13G2 kit in
`$PDK_ROOT`; rumur (Debian package) for `make model`. The build folder is
`build/`; every result is rebuilt from committed files.
