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
Both levels of this RTL are laid out by the committed flow (40 um port
band, c3a5542; the top's final round as mended in 86665c4), runs r26,
record `runs/r26_both_levels_on_the_committed_flow.rst`. The partition is
routed to GDS and has been through every check of the sign-off command
(DRC in a run of its own): it misses setup by 1.021 ns at slow and one
output budget by 0.023 ns, with 2 slew, 1 capacitance and 3 clock-slew
pins and 2 antenna nets over (rows of `signoff/pending`); everything else
passes. The top is routed to GDS with its LEF and Liberty views, and has
been through sign-off's timing, electrical, antenna, power, IR drop,
crossings, grid, placement, macros and structure checks (runs r26; DRC,
LVS, equivalence, RTL match and gate-level simulation of this top have not
run). It misses functional setup (-0.861 ns) and hold (-0.094 ns), shift
and capture timing, 11 slew and 11 capacitance pins and one antenna net;
power and IR drop pass, but without the partitions' power (Open items).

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
| line-buffer reads per cycle in the sustained run | at least 3.5 | 0.262, open (see Open items) | bench `workload` | cb2109a |
| engine ports in the sustained run, per cycle | one query a stage, one write-back an engine | 0.986 queries a stage, 0.986 write-backs an engine, every response taken | bench `workload` | cb2109a |
| read latency without contention | at most 7 cycles | 7 | bench `latency` | cb2109a |
| bench runs on RTL | all pass | 10 of 10 runs at both levels (15 items at the top, 13 at the partition) | CI, `signoff --only bench` | 35da3f1 |
| RTL coverage of all bench runs, lines and branches | at least 90% | partition 99.7% and 99.1%, top 99.2% and 98.2% | CI, `signoff --only coverage` | 9675107, 35da3f1 |
| mutants caught | 26 of 30, 14 of 20 | partition 30 of 30 and 20 of 20; top 29 of 30 and 18 of 20 (survivors 20, 101, 102, see below) | CI, `signoff --only mutants` | 9675107, 35da3f1 |
| synthesized cells, buffers and ties aside | top at most 45,000, partition at most 48,000 | top 45,981, open; partition 45,142 | `signoff --only size` | be9757e |
| control outputs known after reset (Icarus, four-state) | none unknown | 36 of 36 known; the self-test fails both damaged copies | `scripts/reset_x_sim.sh` | 0b5f098 |
| early sign-off (sdc, constrained, exceptions) | pass | pass on the placed partition and on the top's synthesized netlist | CI, `signoff --early` | 9675107 |
| partition placed func WNS, slow | no worse than -0.36 ns | -0.004 ns (TNS -0.005) | CI's `make report-partition` (four threads) | 86665c4 |
| partition global and detailed routing | no overflow, 0 violations | 0 overflow (54% of resources), 0 violations after routing, the ECO and the final stage; 2 antenna nets in the flow's check after the antenna session | runs r26 | be9757e, flow c3a5542 |
| partition routed setup, func slow (sign-off) | at least 0 | -1.021 ns, 1,687 of 16,110 endpoints, open; one output, `lb_wr_bank[0]`, at -0.023 ns, open; typical and fast pass | `signoff run`, runs r26 | be9757e, flow c3a5542 |
| partition hold, recovery and removal, every mode (sign-off) | at least 0 | hold +0.012 ns at fast, pass | `signoff run`, runs r26 | be9757e, flow c3a5542 |
| partition power and IR drop, saturated workload (sign-off) | IR at most 0.5% | 82.55 mW in the workload's window; 0.270% on VDD, 0.179% on VSS, pass | `signoff run`, runs r26 | be9757e, flow c3a5542 |
| partition power and IR drop, shift workload (sign-off) | IR at most 0.5% | 26.7 mW at 40 ns over the three scan loads; 0.036% on VDD, 0.035% on VSS, pass | `signoff run signoff/context_partition_shift.toml --only power,ir`, runs r26 | be9757e, flow c3a5542 |
| partition LVS, equivalence, RTL match, crossings, routing, grid, structure (sign-off) | pass | pass | `signoff run`, runs r26 | be9757e, flow c3a5542 |
| partition DRC (sign-off, the kit's main rules) | pass | PASS, 3 of 3 items (69 min at `-j 2`); density not checked | `signoff run --only drc`, runs r26 | be9757e, flow c3a5542 |
| partition scan shift on the routed netlist with extracted delays, slow and fast (own check) | every chain shifts | 16 chains of 501 to 502 flops hold all 8,020 scan flops at both corners; the self-test fails both damaged copies | `make scan-shift-sim-routed`, runs r26 | be9757e, flow c3a5542 |
| partition gate-level simulation, synthesized and final netlists | 20 of 20 | 20 of 20 | `signoff run`, runs r26 | be9757e, flow c3a5542 |
| partition slew, capacitance, clock slew, antennas (sign-off) | none over | 2 slew and 1 capacitance pins at slow, 3 clock pins at 184.32 ps (typical), 2 antenna nets, open | `signoff run`, runs r26 | be9757e, flow c3a5542 |
| top global and detailed routing | no overflow, 0 violations | 170 overflow (Metal5 137, Metal3 32, Metal2 1); detailed routing 0 violations after 7 iterations, the ECO's route 0 after 5 | runs r26 | be9757e, flow c3a5542 |
| top routed setup, func slow (sign-off) | at least 0 | -0.861 ns, 411 of 27,467 endpoints (partition 2's read request into an SRAM's B_MEN), open | `signoff run`, runs r26 | be9757e, flow a5fe902 |
| top hold, func fast (sign-off) | at least 0 | -0.094 ns, 9 endpoints (bank responses into partition 2), open; recovery now passes | `signoff run`, runs r26 | be9757e, flow a5fe902 |
| top shift and capture timing (sign-off) | at least 0 | shift setup -5.092 ns at partition 3's chain tails; shift hold at the engine inputs (-4.904 ns at slow, 671 endpoints); capture hold -0.259 ns at APB scan data pins; open | `signoff run`, runs r26 | be9757e, flow a5fe902 |
| top slew, capacitance and antennas (sign-off) | none over | 11 slew and 11 capacitance pins at slow (SRAM BIST inputs, fanout buffers), 1 antenna net (ratio 207.74), open | `signoff run`, runs r26 | be9757e, flow a5fe902 |
| top power and IR drop, saturated workload (sign-off) | IR at most 1.1% | power pass; IR 0.28% on VDD and 0.32% on VSS, pass, but the partitions count only what their Liberty views state (no power), so the drop leaves out their 4 x 82.55 mW (see Open items) | `signoff run`, runs r26 | be9757e, flow a5fe902 |
| top crossings, routing, grid, placement, macros, structure, corners, parasitics (sign-off) | pass | pass (crossings after a5fe902 listed apb_pready with the other APB scan tails) | `signoff run`, runs r26 | be9757e, flow a5fe902 |
| top DRC, LVS, equivalence, RTL match, gate-level simulation | pass | not run on the r26 top (time) | | |

## Hand-off views

`make signoff` builds them all from a clean checkout. Each level's views
come from its final stage; those of the RTL at be9757e were written in
runs r26 (the top's typical Liberty view again after 40de684, which gave
its session the SRAM's and the partition's typical views).

| view | file | target |
|---|---|---|
| GDS (partitions and SRAMs merged) | `build/context_top/results/6_final.gds` | `make final-top` |
| LEF | `build/context_top/abstract_routed/context_top.lef` | `make abstract-routed-top` |
| Liberty, slow, typical and fast | `build/context_top/abstract_routed/context_top_{slow,typ,fast}.lib` | `make abstract-routed-top` |
| netlist | `build/context_top/results/6_final.v` | `make final-top` |
| SPEF (the flow's extraction) | `build/context_top/results/6_final.spef` | `make final-top` |
| SDC | `constraints/context_top/{func,shift,capture}.sdc` and the flow's `build/context_top/results/6_final.sdc` | |
| partition GDS, LEF and Liberty | `build/context_partition/results/6_final.gds`, `build/context_partition/abstract_routed/` | `make final-partition abstract-routed-partition` |

The Liberty views of both levels are written without the constraints'
driving cells, one corner a session (`scripts/write_views.tcl`).

## Open items

Each miss that the sign-off command judges is a row of `signoff/pending`.

- The top's power and IR drop on the saturated workload count the
  partitions at what their Liberty views state, which is no power: the
  r26 drop of 0.28% (VDD) and 0.32% (VSS) leaves out their 4 x 82.55 mW,
  where r24's run counted each partition at its own run's power and read
  1.044% and 1.066%. The top's configuration needs `power.macro_mw`; until
  then the top's drop on this workload is not shown.
- DRC, LVS, equivalence, RTL match and gate-level simulation of the r26 top,
  the shift configuration's power and IR drop, the shift-exceptions proof,
  the layout checks and the top's routed scan simulation have not run.
- The partition misses setup by 1.021 ns at slow (1,687 endpoints, the
  fill's returned column through the above row's read multiplexer into the
  query slots) and the output budget of `lb_wr_bank[0]` by 0.023 ns, with 2
  slew, 1 capacitance and 3 clock-slew pins and 2 antenna nets over. The
  routed ECO lengthens the nets of the cells that it resizes and
  legalization moves (on the r25 partition, 1,635 nets by 29.8 mm, one net
  of the worst path fourfold); a trial that keeps resizes in place
  (`runs/r26_trial_eco_resize_in_place.diff`, not in the flow) took that
  ECO from -1.788 to -1.208 ns.
- The sustained run saturates the engine ports and reads 0.262 line-buffer
  reads per cycle against the 3.5 that the specification asks. With one
  query a stage and one write-back a cycle, a 64-pixel CTU takes about 260
  cycles for its 17 fill reads, so the engines and not the line buffer set
  the rate, near 0.27 at most. The figure is a rate of the line buffer that
  no run with saturated engine ports can show; the earlier run, which
  queried only bottom-row blocks, read 3.03.
- The top's synthesized netlist has 45,981 cells (buffers and ties aside)
  against 45,000.
- Equivalence and RTL match of the top fail on the 16 head lockup latches
  that the layout's scan stitch rewires (runs r16 onwards).
- The top's pending rows for antenna, slack and electrical are the r26
  sign-off's: functional setup -0.861 ns and hold -0.094 ns (bank 2's
  responses into partition 2), shift setup -5.092 ns at partition 3's chain
  tails, shift hold at the engine inputs, capture hold at APB scan data
  pins, 11 slew and 11 capacitance pins, one antenna net. Its clock, sdc and
  equivalence rows keep the figures of the runs that last judged them.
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
views. On a clean clone with an empty HOME it passed on this machine at
86665c4 (13.5 minutes) and at 2f85e7c (15.5 minutes), beside the sign-off
runs of r26.

Other targets: `make synth-partition floorplan-partition place-partition
cts-partition route-partition eco-partition final-partition
abstract-partition`, the same with `-top`, `make report-partition`, `make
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
