# Dateline-EC

Dateline-EC is the six-lane rANS latent encoder of the camera SoC's learned image codec, implemented in ASAP7 at 1,066.7 MHz.
Quantized latents arrive as 2,048-symbol tiles on a 128-bit AXI4-Stream, six identical lane partitions each encode one symbol a cycle with 48 interleaved 32-bit states, and a merge crossbar writes each tile back to front into its slot of the frame bitstream through a 128-bit AXI4 write master.
The design has two hardened levels, `dateline_lane` (placed six times) and `dateline_top`, and 72 SRAM macros, none of them the withdrawn 256 x 64 shape.

![Routed top of run R11, six lanes in a row](runs/pictures/top_r11.png)

**Sign-off status.**
Release 1.2, commit 85878cc, is signed off: on run R11's build, `signoff run --release` ends in SIGNOFF PASS on the lane (29 checks passed) and on the top (30 passed), and every own check and the block figures pass ([runs/release_1_2.rst](runs/release_1_2.rst)).
It repairs two table-write defects of release 1.1 in the RTL (commit e550358): a table write answered OKAY at the first edge of a core reset reached no lane, and `STATUS.IDLE` read the acknowledge of an earlier disable after a short enable, so a table write was taken while a tile was in a lane.
Run R10, `make signoff` on a clean clone with `build/` empty, built the repair; the lane ended in SIGNOFF PASS, and the top missed only the slew limit, on four nets that the ECO had left over ([runs/table_writes_r10.rst](runs/table_writes_r10.rst)).
Run R11 continued R10's build with the slew stage that commit aa9d468 adds after the ECO ([runs/slew_stage_r11.rst](runs/slew_stage_r11.rst)), and its build is the one signed off.
`signoff/pending` is empty.
The figures in this README come from the release run of commit 85878cc on R11's build unless a row names another run.

## Targets and results

Every figure comes from the release 1.2 run on run R11's build (run R10's clean build of the table-write repair continued with the slew stage of commit aa9d468), unless a row names another run, the runs named in [runs/index.rst](runs/index.rst), and the sign-off command's bench, coverage and mutant runs on the same RTL. Figures that pass through a macro rest on its typical-only view, so they are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 6.4 G symbols/s (goal at least 6.39) | 6.397 G symbols/s | top bench, `+case=workload` |
| Lane latency, buffer read to FIFO write | at most 12 cycles | 11 cycles | lane bench, all runs |
| Coverage, lines and branches | at least 90% at each level | lane 100% / 100%, top 100% / 100% | R11 sign-off |
| Core clock, setup at SS with OCV | 0.9375 ns, WNS at or above 0 | lane +19.8 ps; top +8.1 ps in func, +4.62 ns in shift; flat timing of both levels +8.1 ps in func, +2.85 ns in shift | R11 sign-off, `make check-flat-timing` |
| AXI4-Lite clock | 1.875 ns | met | R11 sign-off |
| Hold at SS and FF | at least 0 | lane +2.8 ps; top +5.8 ps at FF, +10.2 ps at TT, +14.2 ps at SS, in func and shift | R11 sign-off |
| Slew | at most 320 ps | met at both levels; R10's top, before the slew stage, had 38 pins over at SS (worst 352.9 ps) and 100 at FF (worst 368.7 ps) | R11 sign-off |
| Clock latency of the registers | derived in the specification, at most 700 ps mean at SS | 694.5 ps at SS over every `clk` register, 558.0 ps at TT, 483.3 ps at FF; R4's LVT tree: 774.6 ps at SS; T15: about 1,030 ps | `make check-targets` on R11 and R4 |
| Lane cells | about 24,000 (16,000 after the first synthesis) | 15,896 after synthesis, 26,246 standard cells in the final database without fill, tap and decap cells (8,034 of them hold cells) | R11, `make block-figures` |
| Top cells | about 16,000 (28,600 after the first synthesis) | 28,582 after synthesis, 50,474 in the final database without fill, tap and decap cells and with the lanes apart (12,775 of them hold cells) | R11, `make block-figures` |
| Block cells | about 160,000 placed | 123,958 after synthesis and 207,950 in the final database with the six lanes, 60,979 of them hold cells; fill, tap and decap cells apart (112,618, 21,386 and 213,170) | R11, `make block-figures` |
| SRAM macros | 72 | 72 (12 in each lane) | R11 |
| Withdrawn 256 x 64 macro | in no netlist or database | none found in R10's build folder (158 files and databases) and views | `scripts/check_withdrawn_macro.py`, `make views` |
| SLVT share | at most 32% of cells | lane 0.6%, top 2.2% | `make check-targets` on R11 |
| Lane utilization | 53%, placed, scan flip-flops in | 53.8% (57.4% after hold repair) | L2, L4 |
| Outline | about 6:1, at most 17,900 um2 lane and 143,000 um2 top | lane 17,822 um2, top 935.1 x 152.3 um (142,400 um2), 6.1:1 | R11 sign-off |
| Pins | none on the long edges | none | `scripts/check_floorplan.py`, `make check-pin-order` |
| Channels | at most 12 um | 11.835 um south, 11.925 um north | `scripts/check_floorplan.py` |
| Routing layers | M6 in the lane, M7 at the top, M8 and M9 power | lane routed on M2 to M6, top on M2 to M7 | R11 sign-off |
| DRC and router markers | none | lane 0, top 0 in sign-off DRC, and 0 left by the router of the top's ECO and of its slew stage | R11 |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.41%; top 1.44% on the worse rail; both levels added 1.81% VDD, 1.77% VSS | R11 sign-off, `make check-levels` |
| Clock balance | channel registers within 50 ps of their lane, AXI4-Lite within 20 ps of `clk` | 26.9 ps; AXI4-Lite -3.9 ps at SS, -3.7 ps at TT, -5.7 ps at FF | `make check-targets` on R11 |
| Scan | every flip-flop on a chain | lane: four chains of 892 or 893; top: eight chains with lock-up latches; shift passes through every chain of both final netlists (33,520 flip-flops at the top) | R11, `make check-scan-shift` |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table in `doc/`, the reference model, the RTL of both levels, both testbenches (twelve runs each), full line and branch coverage at both levels, mutants at both levels (the top's multiplier-bit survivor is killed by `+case=tables`, and the lane's link-base survivor is proved equivalent by `make formal-link`), the four-state reset check, both levels from RTL to GDS and views with SIGNOFF PASS at each (R4 with the earlier settings, R8 and the clean build R9 with the present defaults, and R11's build of the table-write repair with `--release`), repeatable top stages, the hand-off views (`make views`), and the project's own check scripts, each seen to fail on a planted fault.

The top's last timing misses of R1 came from its ECO: the ECO decides on the route stage's wires and then routes every net again, the clock tree too, and the register clock's branch net came out with 59 vias in series on the first and 16 on the second, so the ECO read the register clock about 30 ps late and put hold cells that cost setup. Two trim stages now run on the ECO's own wires and change only threshold voltages, so no wire moves: they take the register clock within 6 ps of `clk` and close the last setup and hold misses ([runs/top_trim.rst](runs/top_trim.rst)).

Closed this way in R8, and built again in one run by R9 and by R10:

- The lane abstract: the stock `write_timing_model` view read the lane-to-channel paths up to 39.9 ps off flat timing (R1 to R4), because it counts the constraints' 10 fF output load into the clock-to-output table, writes a single clock-to-output table of the latest arrival that the top also uses for hold, writes the input checks without the derates, and writes them at 0 ps pin slew. The corrected writer, now the default, fixes all four: within 7.0 ps on R3's databases, 6.4 ps in R5c, R7, R8 and R9 ([runs/lane_views.rst](runs/lane_views.rst)).
- The clock latency: 774.6 ps at SS with R4's LVT tree; the short tree, now the default (SLVT repeaters in the upper tree, the east units' node midway along its wire, no leaf buffer in front of the tree builder's root buffers), 682.3 ps in R7 and 686.7 ps in R8 and R9 ([runs/clock_latency.rst](runs/clock_latency.rst)).
- The ECO's incremental global route routed the changed nets over the other nets' guides; in R7 that gave a changed net a staircase of one-cell M2 and M3 steps (14,030 ohm for two loads within 20 um) and cost 143.4 ps of setup. The ECO now routes every net again globally, with the global route stage's adjustments and lane gaps, which gave that net a straight run and ran through on R5's database, where the incremental route had stopped with GRT-0183.

Open: the weaknesses listed under "Table-write repair".

## Table-write repair

Commit 5c86c70 holds the design of release 1.1 with two table-write defects repaired in `dl_control`, `dl_registers`, `dl_intake` and the channel stages (commit e550358), the bench cases that reproduce them, and the specification and interface brought to what the block does.
A table write taken at the first `clk` edge of a core reset is held and sent to the lanes when the core is ready, and writes from the second edge are refused.
An enable generation travels with `CTRL.ENABLE` to the intake and back with its acknowledge, so `STATUS.DISABLE_ACK` and `STATUS.IDLE` count only an acknowledge given after the last write of `ENABLE` = 1.
The new steps of the bench's `core_reset` and `tables` cases fail on release 1.1 and pass on the repair.
Commit aa9d468 adds a slew stage after the top's ECO, which buffers the nets that the ECO's own wires read over 300 ps at any corner and routes every signal net again in detail.
Runs R10 and R11 build it, and release 1.2 signs R11's build off (see "Sign-off status").

Open:

- R11 continued R10's build from the slew stage on, rather than building from an empty folder. A clean build of commit 85878cc (run R12, [runs/clean_build_r12.rst](runs/clean_build_r12.rst)) gave R11's databases, netlists and lane views byte for byte through the top's final database; the top's GDS and views, and R12's sign-off and own checks, were not compared.
- The ECO still decides its slew repair on the route stage's wires and then routes every net again, so the slew stage after it routes every signal net again in detail too (79 minutes in R11), because with the other wires kept the router stopped with DRT-1231 on an unchanged net.
- The setup margin is +8.1 ps at SS (+2.2 ps in R10).
- The ECO and the trim take the lanes' clock-to-output 15% early for hold on top of the corrected view's early arc, so they read hold on lane outputs about 20 ps low (-0.3 ps in R11's trim, +5.8 ps at FF in sign-off).
- The ECO adds 2,423 hold cells decided on the route stage's wires and then routes every net again.
- The ECO's slew repair puts the buffer of a one-load net beside its driver when the net's midpoint lies over a lane, so that it drives the whole wire (R5c: 358 um, 380 ps of slew at SS).
- When the ECO's global route stops with GRT-0183 on a net, the flow runs the ECO again with that net at the default spacing, which keeps the flow running but is not a fix (R5c: 629 ps of slew).
- The feed points of `signoff/dateline_top.power.toml` put a VDD and a VSS bump 3.2 um apart on neighbouring straps, which no package can build, so read them as feed points from the SoC's grid.
- The block has more standard cells than the specification's estimate of about 160,000 (see the table), a third of them hold cells.
- The bench may have twelve runs at most, so the reproductions of `one_beat_after_full`, `disabled_before_frame` and the held table write run inside `core_reset`, and those of the short enable inside `tables`, rather than as runs of their own.
- The interface gives no cycle at which a register write executes after its handshake; the new `core_reset` steps rely on one `s_axil_aclk` cycle.
- The step of `tables` in which `s_axil_aresetn` clears the enable passes on release 1.1 too, so it guards the repair only.
- A table write held through a core reset is dropped when both resets are low at the same time, as the specification states.
- The lane's link proof covers functional mode from reset only.

## Release 1.2

Release 1.2 is commit 85878cc: the table-write repair (commit e550358), its bench cases (commit 5c86c70) and the top flow's slew stage (commit aa9d468), on run R11's build.
`signoff run --release` ends in SIGNOFF PASS on the lane (29 passed) and on the top (30 passed), with `record` against run R9's figures in `runs/signoff.csv`, and every own check and the block figures pass ([runs/release_1_2.rst](runs/release_1_2.rst)).
The release needs no ECO script or metal patch of its own, since the top's ECO, slew and trim stages run in every build.

## Release 1.1

Release 1.1 is commit 49cf65c, the design of run R9 with the hand-off SDC check and the block figures. Its release build ends in SIGNOFF PASS on both levels, also with `--release` ([runs/release_1_1.rst](runs/release_1_1.rst)). It has the two table-write defects that release 1.2 repairs.

## Release 1.0

Release 1.0 was commit 3e433aa, whose release run R1 passed on the lane and failed on the top on setup, hold, DRC, slew and IR ([runs/release_1_0.rst](runs/release_1_0.rst)).

## Using the repository

You need these tools on the path: `signoff` (the sign-off command, required), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

```
make test
```

It runs the model's tests, the four-state reset check in Icarus, both benches, the coverage and the mutant check of both levels through `signoff`, the proof of the lane's link mutant, and the flow of the lane through placement and of the top through synthesis, with the floorplan checks, the check for the withdrawn macro and the early sign-off of both levels. It took 16.7 minutes through `.ci/run` on a clean clone of commit f4c5fad, with an empty home folder, beside the flow of another build on the same machine (12.6 minutes on commit 5f38e53 beside no other run).
Other targets are `make cases` (regenerate the test cases from the model), `make lane` (the lane to GDS and its views), `make top`, `make views` (GDS, LEF, Liberty, netlist, SPEF and hand-off SDC of each level at SS, TT and FF, into `build/views`, with `make check-handoff-sdc`, which times the views on the hand-off SDC alone against the flow's constraints), `make formal-link`, `make own-checks` (scan shift, flat timing, drop of both levels from the sign-off reports and with each lane's current spread over its via stacks, Vt and clock balance, the proof of the RTL against the top's synthesized netlist, the lane abstract against flat timing, and the pin order) `make block-figures` (cell counts and power by group, into `build/block_figures.rst`) and `make signoff`, which builds both levels to GDS and their views, runs `signoff` on each, then the own checks and the block figures.

Make `build/` a link to a folder outside the checkout if you want results to survive a fresh clone.

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | lane and top RTL, SRAM and clock-gate wrappers, SRAM models |
| `tb/` | lane and top testbenches |
| `model/` | Python reference model and case generator |
| `tests/` | model tests and generated cases |
| `flow/` | Yosys and OpenROAD stage scripts and constraints by mode |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records and layout pictures |
