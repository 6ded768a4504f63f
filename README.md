# Dateline-EC

Dateline-EC is the six-lane rANS latent encoder of the camera SoC's learned image codec, implemented in ASAP7 at 1,066.7 MHz.
Quantized latents arrive as 2,048-symbol tiles on a 128-bit AXI4-Stream, six identical lane partitions each encode one symbol a cycle with 48 interleaved 32-bit states, and a merge crossbar writes each tile back to front into its slot of the frame bitstream through a 128-bit AXI4 write master.
The design has two hardened levels, `dateline_lane` (placed six times) and `dateline_top`, and 72 SRAM macros, none of them the withdrawn 256 x 64 shape.

![Routed top, six lanes in a row (run T19)](runs/pictures/top_route_t19.png)

**The design is not signed off.**
The lane is signed off: its whole `signoff run` ends in SIGNOFF PASS (run L8, commit 2b4a794, and again today with the limits of RTL freeze on the same database).
The top was rebuilt from synthesis with a new clock tree, input-port hold placed before routing, two shift clocks, the RTL without duplicate or constant registers and a denser M7 grid (run T19, flow and RTL of commit 97ab8b8).
Setup is now met at SS in both modes (+0.8 ps) and every port path is met at every corner. Its whole sign-off run fails DRC on 10 markers of the clock tree's wider wires, and leaves open hold by 2.4 ps on four scan paths between two link stages, slew on 30 pins by at most 2.8 ps, and the VSS drop at 2.07% against 2%; routing, LVS, the RTL comparison, gate-level simulation, equivalence, crossings, clocks and the levels check pass.
The whole sign-off run of T19 ends SIGNOFF FAIL on DRC: 10 markers where the upper clock tree's non-default rule makes short cross-direction pieces of M6 and M7 twice the minimum width, which the deck forbids. That row and the open figures stand in `signoff/pending`; the run's figures are in `runs/top_closure.rst` and `runs/signoff.csv`.

## Targets and results

The lane's figures come from commit 2b4a794 (run L8) and the top's from run T19 (flow and RTL of commit 97ab8b8, sign-off run on its final database) unless a row names an earlier run, the runs named in [runs/index.rst](runs/index.rst), and the sign-off command's bench, coverage and mutant runs on the same RTL. Figures that pass through a macro rest on its typical-only view, so they are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 6.4 G symbols/s (goal at least 6.3) | 6.397 G symbols/s | top bench, `+case=workload` |
| Lane latency, buffer read to FIFO write | at most 12 cycles | 11 cycles | lane bench, all runs |
| Coverage, lines and branches | at least 90% at each level | lane 100% / 100%, top 100% / 100% | `make coverage-lane coverage-top` |
| Core clock, setup at SS with OCV | 0.9375 ns, WNS at or above 0 | lane +19.8 ps (signoff); top met in func and shift (signoff), -7.7 ps on 7 stream inputs in flat timing of both levels | L8, T19 |
| AXI4-Lite clock | 1.875 ns | met (signoff) | T19 |
| Hold at SS and FF | at least 0 | lane +2.8 ps at SS, +3.2 ps at FF, and the same in shift (signoff); top -2.4 ps at FF and -0.9 ps at TT on 4 scan paths between link stages, every port path met (signoff) | L8, T19 |
| Clock latency at the top's registers | derived in the specification, at most 700 ps at SS | 763 ps mean at SS, 602 ps at TT, 509 ps at FF (T15: about 1,030 ps at SS) | T19 |
| Lane cells | about 24,000 (16,000 after the first synthesis) | 15,896 after synthesis, 26,234 with the tree and repair buffers | L2, L8 |
| Top cells | about 16,000 (28,600 after the first synthesis) | 28,601 after synthesis, 150,497 placed with the lanes' abstracts apart | T19 |
| SRAM macros | 72 | 72 (12 in each lane) | L5, T19 |
| Withdrawn 256 x 64 macro | in no netlist or database | none found | `scripts/check_withdrawn_macro.py` |
| SLVT share | at most 32% of cells | lane 0.6%, top 2.2% | `make check-targets` on T19 |
| Lane utilization | 53%, placed, scan flip-flops in | 53.8% (57.4% after hold repair) | L2, L4 |
| Outline | about 6:1, at most 17,900 um2 lane and 143,000 um2 top | lane 17,822 um2, top 935.1 x 152.3 um (142,416 um2), 6.1:1 | L8, T19 |
| Pins | none on the long edges | none | `scripts/check_floorplan.py`, `make check-pin-order` |
| Channels | at most 12 um | 11.835 um south, 11.925 um north | `scripts/check_floorplan.py` |
| Routing layers | M6 in the lane, M7 at the top, M8 and M9 power | lane routed on M2 to M6, top on M2 to M7 (signoff's routing check) | L8, T19 |
| Router markers | none | lane 0; top 2 left by the ECO's router at lane 5's abstract edge, routing and LVS clean in signoff | L8, T19 |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.41% VDD, 0.33% VSS; top VSS 2.07% (VDD within 2%) | L8, T19 |
| Clock balance | channel registers within 50 ps of their lane, AXI4-Lite within 20 ps of `clk` | 31.2 ps, and +16.5 ps at SS, +12.0 ps at TT, +7.4 ps at FF | `make check-targets` on T19 |
| Scan | every flip-flop on a chain | lane: four chains of 892 or 893; top: eight chains of 4,185 to 4,189 with lock-up latches; shift passes through every chain of both final netlists | L8, T19, `make check-scan-shift` |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table in `doc/`, the reference model, the RTL of both levels, both testbenches (twelve runs each), full line and branch coverage at both levels, mutants at both levels (the top's multiplier-bit survivor is killed by `+case=tables`, and the lane's link-base survivor is proved equivalent by `make formal-link`), the four-state reset check, the lane from RTL to GDS and views with a whole sign-off run that passes, the top from RTL to GDS with routing and LVS clean, the RTL comparison (no register is merged, removed or recoded any more), gate-level simulation, equivalence, crossings, the clock balance targets, repeatable top stages, the hand-off views (`make views`), and the project's own checks, each seen to fail on a planted fault.

Open, each listed with its figure in `signoff/pending`:

- DRC: 6 markers of M6.W.3 and 4 of M7.W.3 at the upper clock tree's jogs, from its rule of twice the width; three times the width is the fix, with a rebuild from the clock tree.
- Hold at the top misses by 2.4 ps at FF and 0.9 ps at TT, in func and in shift, on four scan paths from lane 1's link stage into lane 0's (register to register). Every port path now meets hold and setup.
- Slew: 30 pins at SS and 60 at FF lie over the 320 ps limit, by at most 2.8 ps at SS and 12.4 ps at FF. The ECO repairs slew on the wires extracted before its hold repair and reroute, and these nets crossed the limit after them.
- IR drop at the top reads 2.07% on VSS against 2% (VDD within it). The M7 straps now lie at 3.6 um, against 10.8 um in T15 (2.60% and 2.93%). `make check-ir-levels` feeds each lane's current through its via stacks, and showed that the earlier `tool:` reason was wrong: the grid over the lanes was short.
- Flat timing of both levels misses setup by 7.7 ps on seven stream inputs at SS, which the top's own timing on the lane's Liberty passes, and hold on the same four scan paths.
- The lane's Liberty reads the lane-to-channel paths up to 38.4 ps off flat timing (`make check-lane-abstract`). Its clock-to-output is up to 34 ps late, and the cause is not found. The top ECO takes the lanes' clock-to-output 15% early for hold, so flat hold from the lanes is met.
- The mean register latency at the top is 763 ps at SS, above the specification's target of 700 ps.

Known weaknesses: the bump map of `signoff/dateline_top.power.toml` puts a VDD and a VSS bump 3.2 um apart at the same height on neighbouring straps, which no package can build, so the drop figures rest on optimistic feed points; two generated top cases (`one_beat_after_full`, `disabled_before_frame`) are not among the bench's twelve runs; the lane's link proof covers func mode from reset only.

## Using the repository
## Using the repository

You need these tools on the path: `signoff` (the sign-off command, required), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

```
make test
```

It runs the model's tests, the four-state reset check in Icarus, both benches, the coverage and the mutant check of both levels through `signoff`, the proof of the lane's link mutant, and the flow of the lane through placement and of the top through synthesis, with the floorplan checks, the check for the withdrawn macro and the early sign-off of both levels. It took about 19 minutes on a clean clone of commit 97ab8b8, on a loaded machine.
Other targets are `make cases` (regenerate the test cases from the model), `make lane` (the lane to GDS and its views), `make top`, `make views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and both modes' SDC of each level, into `build/views`), `make formal-link`, `make own-checks` (scan shift, flat timing, drop of both levels from the sign-off reports and with each lane's current spread over its via stacks, Vt and clock balance, the proof of the RTL against the top's synthesized netlist, the lane abstract against flat timing, and the pin order) and `make signoff`, which builds both levels to GDS and their views, runs `signoff` on each and then the own checks.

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
