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

![The top after placement: partition row on the south edge, SRAM bank columns on the north edge, the keep-out inside partition 1](runs/pictures/context_top_placed.png)

The design is **not signed off**. Both levels are placed; neither is routed.

## Documents

- `doc/interface.rst`: ports, records, registers and the outcome of every meeting of requests.
- `doc/plan.rst`: the plan, with floorplan, clocking, budgets and derived sizes.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model.rst`: the reference and Murphi models.
- `runs/runs.rst`: the runs table and the record of each deciding run.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sustained line-buffer reads per cycle | at least 3.5 | 3.08, open | bench `workload` | 5b3f130 |
| read latency without contention | at most 7 cycles | 7 | bench `latency` | 5b3f130 |
| bench runs on RTL | all pass | 10 of 10 | `signoff --only bench` | 96a463b |
| mutants caught, partition | 85% of 30, 70% of 20 | 27 of 30 (90%); control draw passes | `signoff --only mutants` | 96a463b |
| mutants caught, top | 85% of 30, 70% of 20 | 25 of 30 (83%), open; control draw passes | `signoff --only mutants` | 96a463b |
| partition placed func WNS, slow | no worse than -0.36 ns | -0.039 ns | runs r02 | 506022e |
| top placed func WNS, slow | no worse than -0.36 ns | -1.974 ns, open | runs r03 | 583c0a2 or earlier |
| partition cell area before scan | about 0.60 mm2 fits the row | 0.765 mm2, over plan | runs r02 | 506022e |
| top logic area | 0.45 mm2 planned | 1.156 mm2, over plan | runs r03 | 583c0a2 or earlier |
| partition outline, square at 58% | | 1253.28 um side | runs r02 | 506022e |
| top outline, 1.6:1 at 53% | | 5033.28 x 3144.96 um | runs r03 | 583c0a2 or earlier |
| early sign-off (sdc, constrained, exceptions) | pass | pass at both levels | `signoff --early` | af9ae81 |
| control outputs known after reset (Icarus, four-state) | none unknown | 36 of 36 known | `scripts/reset_x_sim.sh` | 675238e |
| Murphi models of the bank messages and pipeline | no error, no deadlock | pass | `make model` | a4874b7 |
| timing in every mode after routing, DRC, LVS, IR drop, stagger, hold-buffer share | see the limits | not run | | |

## Closed and open

Closed: the specification and the reference and Murphi models; the full RTL of
both levels at `CONTEXT_DEPTH` = 16; the self-checking bench with ten runs;
constraints for `func`, `shift` and `capture` at both levels; the flow of both
levels through placement on designed floorplans with scan inserted and
stitched; the floorplan, placement and reset checks with their self-tests;
CI.

Open, each listed in `signoff/pending` where the command judges it:

- The read rate is 3.08 reads per cycle against 3.5.
- The top's mutant score is 25 of 30 against 26; the five survivors are named in `signoff/pending`.
- In shift and capture mode, a query of (1, 0) one cycle after the write-back of (0, 0) was seen to go unanswered in partitions 1 and 3 in a trial of the bench; the specification does not define queries in test mode, and the case is not in the bench.
- The SRAM wrapper's BIST_EN assertion fires from a random start state before reset has acted.
- The top misses placed timing by 1.97 ns (the SRAM read into the BIST compare and the read request to the far banks); `runs/r03_top_first_place.rst` gives the RTL changes.
- Both levels are over their planned area.
- Clock trees, routing, GDS, the full sign-off and the team's layout checks are not run.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs the installed
sign-off command on the RTL of both levels (lock, design, bench and mutants),
the partition's flow through placement with the placement and floorplan
checks and their self-tests, `signoff --early` on the placed partition and
on the top's synthesized netlist, and the four-state reset simulation with
its self-test. It took 10 minutes on this machine at four flow threads.

Other targets: `make synth-partition floorplan-partition place-partition
cts-partition abstract-partition`, the same with `-top`, `make
report-partition`, `make check-floorplan-selftest`, and `make model` for the
Murphi models and the model's unit tests (outside CI).

Tools that the project needs, where they are installed: `signoff`, the
project's sign-off command (only SIGNOFF PASS is signed off);
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in);
Verilator 5; Icarus Verilog 13; KLayout; Python 3.11; the IHP SG13G2 kit in
`$PDK_ROOT`; rumur (Debian package) for `make model`. The build folder is
`build/`; every result is rebuilt from committed files.
