# Dateline-EC

Dateline-EC is the six-lane rANS latent encoder of the camera SoC's learned image codec, implemented in ASAP7 at 1,066.7 MHz.
Quantized latents arrive as 2,048-symbol tiles on a 128-bit AXI4-Stream, six identical lane partitions each encode one symbol a cycle with 48 interleaved 32-bit states, and a merge crossbar writes each tile back to front into its slot of the frame bitstream through a 128-bit AXI4 write master.
The design has two hardened levels, `dateline_lane` (placed six times) and `dateline_top`, and 72 SRAM macros, none of them the withdrawn 256 x 64 shape.

![Routed top of release 1.0, six lanes in a row (run R1)](runs/pictures/top_release_r1.png)

**The design is not signed off.**
The lane is signed off: its whole `signoff run --release` ends in SIGNOFF PASS on the release run R1, a clean build of commit 3e433aa.
The top passes every check of its sign-off run except timing.
In R1 it misses setup by 32.5 ps at SS on three paths from the event counters into the AXI4-Lite read data register (`clk` to `axil_clk`), and hold by 2.1 ps at FF on two scan paths between two link stages.
Its DRC, slew, IR drop, routing, LVS, RTL comparison, gate-level simulation, equivalence, crossings and clocks pass.
The sign-off run of R1 reads SIGNOFF FAIL because `signoff/pending` of commit 3e433aa still listed the DRC, slew and IR rows that R1 closed; those rows are gone now, and slack is the one open row of the top.

## Targets and results

Every figure comes from release run R1 (commit 3e433aa, `make signoff` from a clean clone with `build/` empty, then `signoff run --release` on each level) unless a row names another run, the runs named in [runs/index.rst](runs/index.rst), and the sign-off command's bench, coverage and mutant runs on the same RTL. Figures that pass through a macro rest on its typical-only view, so they are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 6.4 G symbols/s (goal at least 6.3) | 6.397 G symbols/s | top bench, `+case=workload` |
| Lane latency, buffer read to FIFO write | at most 12 cycles | 11 cycles | lane bench, all runs |
| Coverage, lines and branches | at least 90% at each level | lane 100% / 100%, top 100% / 100% | R1 sign-off |
| Core clock, setup at SS with OCV | 0.9375 ns, WNS at or above 0 | lane +19.8 ps; top -32.5 ps on 3 `clk` to `axil_clk` paths in func (-58.0 ps in all), +4.70 ns in shift, and the same in flat timing of both levels | R1 sign-off, `make check-flat-timing` |
| AXI4-Lite clock | 1.875 ns | met | R1 sign-off |
| Hold at SS and FF | at least 0 | lane +2.8 ps; top -2.1 ps at FF and -0.45 ps at TT on 2 scan paths between link stages, in func and shift, +3.1 ps at SS | R1 sign-off |
| Clock latency at the top's registers | derived in the specification, at most 700 ps at SS | 760 ps mean at SS, 600 ps at TT, 506 ps at FF (T15: about 1,030 ps at SS) | R1, `reports/final/clock_balance_*.txt` |
| Lane cells | about 24,000 (16,000 after the first synthesis) | 15,896 after synthesis, 26,246 placed | R1 |
| Top cells | about 16,000 (28,600 after the first synthesis) | 28,595 after synthesis, 154,078 placed with the lanes' abstracts apart | R1 |
| SRAM macros | 72 | 72 (12 in each lane) | R1 |
| Withdrawn 256 x 64 macro | in no netlist or database | none found | `scripts/check_withdrawn_macro.py`, R1 views |
| SLVT share | at most 32% of cells | lane 0.6%, top 2.1% | `make check-targets` on R1 |
| Lane utilization | 53%, placed, scan flip-flops in | 53.8% (57.4% after hold repair) | L2, L4 |
| Outline | about 6:1, at most 17,900 um2 lane and 143,000 um2 top | lane 17,822 um2, top 935.1 x 152.3 um (142,400 um2), 6.1:1 | R1 sign-off |
| Pins | none on the long edges | none | `scripts/check_floorplan.py`, `make check-pin-order` |
| Channels | at most 12 um | 11.835 um south, 11.925 um north | `scripts/check_floorplan.py` |
| Routing layers | M6 in the lane, M7 at the top, M8 and M9 power | lane routed on M2 to M6, top on M2 to M7 | R1 sign-off |
| DRC and router markers | none | lane 0, top 0 in sign-off DRC (the top ECO's router left 4 markers at a lane's abstract edge, which the real layout doesn't have) | R1 |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.41%; top 1.40% VDD, 1.44% VSS; both levels added 1.81% VDD, 1.77% VSS | R1 sign-off, `make check-levels` |
| Clock balance | channel registers within 50 ps of their lane, AXI4-Lite within 20 ps of `clk` | 32.7 ps; AXI4-Lite +23.1 ps at SS, over the target | `make check-targets` on R1 |
| Scan | every flip-flop on a chain | lane: four chains of 892 or 893; top: eight chains with lock-up latches; shift passes through every chain of both final netlists (33,504 flip-flops at the top) | R1, `make check-scan-shift` |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table in `doc/`, the reference model, the RTL of both levels, both testbenches (twelve runs each), full line and branch coverage at both levels, mutants at both levels (the top's multiplier-bit survivor is killed by `+case=tables`, and the lane's link-base survivor is proved equivalent by `make formal-link`), the four-state reset check, the lane from RTL to GDS and views with a whole sign-off run that passes, the top from RTL to GDS with DRC, slew, IR drop, routing and LVS clean, the RTL comparison, gate-level simulation, equivalence, crossings, repeatable top stages, the hand-off views (`make views`), and the project's own check scripts, each seen to fail on a planted fault (flat timing, targets and the lane abstract fail on R1, as listed below).

Open, each listed with its figure in `signoff/pending`:

- Setup at the top misses by 32.5 ps at SS on three paths from the event counters into the AXI4-Lite read data register. Before its repair, the ECO read the register clock 40.7 ps late against `clk` on the route stage's extraction and put hold buffers on 46 `clk` to `axil_clk` paths. The final extraction reads the register clock 16.1 ps late, so the buffers were most likely not needed, and they cost the setup. Run R2 took two of the register clock's pads out on the route stage's reading, which met setup but put the register clock 35.8 ps early on the final extraction, so the fix lies in why the two extractions differ (see `runs/release_1_0.rst`).
- Hold at the top misses by 2.1 ps at FF and 0.45 ps at TT, in func and shift, on two scan paths from lane 1's link stage into lane 0's.
- Flat timing of both levels reads the same setup and hold misses as the sign-off run, and every port path is met in it.
- The AXI4-Lite registers sit 23.1 ps after their `clk` partners at SS against the 20 ps target (`make check-targets`); the register clock's tree is the same one whose reading moved between extractions.
- The lane's Liberty view reads the lane-to-channel paths up to 39.9 ps off flat timing (`make check-lane-abstract`, 10 ps allowed). Measured on R1's lane, `write_timing_model` counts the constraints' 10 fF output load into the clock-to-output table, writes a single clock-to-output table of the latest arrival that the top also uses for hold, writes the input checks without the derates, and writes them at 0 ps pin slew. A view writer that corrects all four agrees with the lane's own timing within 3.8 ps at each corner, but it changes the top's timing and needs the top rebuilt, so it is not in the flow yet. Flat timing covers these paths, and the top's ECO takes the lanes' clock-to-output 15% early for hold meanwhile.
- The mean register latency at the top is 760 ps at SS, above the specification's target of 700 ps.

Known weaknesses: the feed points of `signoff/dateline_top.power.toml` put a VDD and a VSS bump 3.2 um apart at the same height on neighbouring straps, which no package can build, so read them as feed points from the SoC's grid; two generated top cases (`one_beat_after_full`, `disabled_before_frame`) are not among the bench's twelve runs; the lane's link proof covers func mode from reset only; the lane's Liberty view has four known faults, described under the lane abstract above, which flat timing covers.

## Release 1.0

Release 1.0 is commit 3e433aa: the RTL, testbenches, flow, constraints and documents of both levels.
Run R1 built it from a clean clone with `make signoff`, and its figures are those above and in `runs/signoff.csv`.
`signoff run --release` ends in SIGNOFF PASS on the lane (29 checks passed) and in SIGNOFF FAIL on the top (26 passed; failed: ir, drc, slack, electrical), on setup and hold and on the three pending rows that R1 closed (DRC, slew and IR), which the release commit still listed.
Later commits change the flat timing check and the records. Run R2 tried taking the register clock's pads out in the ECO on R1's routed database, which met setup and moved the register clock 35.8 ps early, so that change was reverted (`runs/release_1_0.rst`).

## Using the repository

You need these tools on the path: `signoff` (the sign-off command, required), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

```
make test
```

It runs the model's tests, the four-state reset check in Icarus, both benches, the coverage and the mutant check of both levels through `signoff`, the proof of the lane's link mutant, and the flow of the lane through placement and of the top through synthesis, with the floorplan checks, the check for the withdrawn macro and the early sign-off of both levels. It took about 14 minutes on a clean clone of commit 3e433aa, beside the release run.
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
