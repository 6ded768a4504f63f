# Dateline-EC

Dateline-EC is the six-lane rANS latent encoder of the camera SoC's learned image codec, implemented in ASAP7 at 1,066.7 MHz.
Quantized latents arrive as 2,048-symbol tiles on a 128-bit AXI4-Stream, six identical lane partitions each encode one symbol a cycle with 48 interleaved 32-bit states, and a merge crossbar writes each tile back to front into its slot of the frame bitstream through a 128-bit AXI4 write master.
The design has two hardened levels, `dateline_lane` (placed six times) and `dateline_top`, and 72 SRAM macros, none of them the withdrawn 256 x 64 shape.

![Routed top, six lanes in a row (run T8)](runs/pictures/top_route_t8.png)

**The design is not signed off.**
The lane is signed off: its whole `signoff run` ends in SIGNOFF PASS (run L8, commit 2b4a794, recorded in `runs/signoff.csv`). The top is routed with no router marker, has a hold ECO, fill and a GDS with the lanes merged (run T8, commits 7e69572 and 7b5a48e), and its whole sign-off run (recorded in `runs/signoff.csv`) leaves open slew, setup by 3.4 ps, hold, IR drop, the synthesized top's gate-level simulation, the RTL and equivalence comparisons and the structure list; DRC and LVS pass.
The RTL is frozen at commit f3cb12f (see "RTL freeze" in the specification).

## Targets and results

The lane's figures come from commit 2b4a794 and the top's from commits 7e69572 and 7b5a48e (run T8, sign-off run on its final database), the runs named in [runs/index.rst](runs/index.rst), and the sign-off command's bench, coverage and mutant runs on the same RTL. Figures that pass through a macro rest on its typical-only view, so they are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 6.4 G symbols/s (goal at least 6.3) | 6.397 G symbols/s | top bench, `+case=workload` |
| Lane latency, buffer read to FIFO write | at most 12 cycles | 11 cycles | lane bench, all runs |
| Coverage, lines and branches | at least 90% at each level | lane 100% / 100%, top 100% / 100% | `make coverage-lane coverage-top` |
| Core clock, setup at SS with OCV | 0.9375 ns, WNS at or above 0 | lane +19.8 ps routed and extracted (signoff); top -3.4 ps routed (signoff, one stream input) | L8, T8 |
| AXI4-Lite clock | 1.875 ns | met at placement in the top | T5 |
| Hold at SS and FF | at least 0 | lane +2.8 ps at SS, +3.2 ps at FF, and the same in shift (signoff); top -21.3 ps at FF in func (22 endpoints), -40.6 ps in shift (279), port paths (signoff) | L8, T8 |
| Lane cells | about 24,000 | 15,896 after synthesis, 26,234 with the tree and repair buffers | L2, L8 |
| Top cells | about 16,000 | 28,601 after synthesis (two 256-byte burst buffers are about 7,000) | T5 synthesis |
| SRAM macros | 72 | 72 (12 in each lane) | L5, T5 |
| Withdrawn 256 x 64 macro | in no netlist or database | none found | `scripts/check_withdrawn_macro.py` |
| SLVT share | at most 32% of cells | lane 0.8% routed (L5), top 0.0% placed | L4, T5 |
| Lane utilization | 53%, placed, scan flip-flops in | 53.8% (57.4% after hold repair) | L2, L4 |
| Outline | about 6:1 | 935.1 x 152.3 um, 6.1:1 | T6 |
| Pins | none on the long edges | none | `scripts/check_floorplan.py` |
| Channels | at most 12 um | 11.835 um south, 11.925 um north (lanes set 45 nm off the row grid, T7) | `scripts/check_floorplan.py` |
| Routing layers | M6 in the lane, M7 at the top, M8 and M9 power | lane routed on M2 to M6, top on M2 to M7 (signoff's routing check) | L8, T8 |
| Router markers | none | lane 0, DRC and LVS clean in signoff; top 0 after the ECO's route, DRC and LVS clean in signoff | L8, T8 |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.41% VDD, 0.33% VSS; top 7.24% VDD and 268% VSS (a VSS island) | L8, T8 |
| Scan | every flip-flop on a chain | lane: four chains of 892 or 893, shift passes on the final netlist; top: eight chains of 4,187 to 4,191 with lock-up latches, shift passes on the final netlist of T8 (33,515 flip-flops in Verilator) | L8, T8, `make check-scan-shift` |

## What is closed and what is open

Closed: the specification, interface and review table in `doc/`, the reference model, the RTL of both levels (frozen), both testbenches (twelve runs each), full line and branch coverage at both levels, mutants at both levels, the four-state reset check, the lane from RTL to GDS and views with a whole sign-off run that passes (L8), the top's placement, clock trees and routing to GDS (T8), and the project's own checks (`make own-checks`), each seen to fail on a planted fault.

Open, each listed with its figure in `signoff/pending`:

- The top (run T8) misses the 320 ps slew limit on 105 pins at SS (worst 490 ps): links that cross from the south channel to the north one still run on M3 through the free 1.08 um edges of two neighbouring lanes. Run T9, which closes those edges to the global router too, was running at this commit.
- The top misses setup by 3.4 ps at one stream input, and hold at its ports (rst_n, scan_en, scan_in, the write master's ready and response inputs): -21.3 ps at FF in func and -40.6 ps in shift. The ECO's delay cells stop where those paths' setup slack runs out.
- The gate-level simulation of the synthesized top fails every case: the lane's assertion "fragment FIFO bank 0 has two users in one cycle" fires in lane 2. The comparison of the final netlist with the RTL finds 541 registers' next states differing (u_counters.turn_count_q first) and 15 outputs and the other registers unmatched. Neither is explained yet.
- The top's 8 lock-up latches, 31 constant outputs and 4 unread inputs are intended but not yet listed under `[[allow]]`.
- The top's static drop is 7.24% on VDD (limit 2%), worst in lane 3, and 268% on VSS at a channel register beside lane 2's north edge, which reads as a VSS island (run T8). The grid has not been examined yet.
- Equivalence at the top finds the lanes' 24 scan_in pins connected differently from the synthesized netlist, as the top's scan stitching intends, but not yet declared.
- Flat timing, the drop of both levels and the clock balance at the lane ports have not run on the routed top yet. Scan shift passes on both levels' final netlists.
- The lane's hold is met by under 4 ps at one endpoint at each corner, with a 15 ps repair margin that costs about 2,200 cells.

Each level has one surviving mutant that no test catches. In the lane, the link's word base wraps at 210 in place of 208, but the base is only used modulo the ring size, so it reads the same entries (an argument, not a proof). At the top, a low multiplier bit stuck in lane 3 adds at most 2^18 to a 64-bit product, which changes the quotient only when the product lies that close below a carry into bit 32 and the carry survives the shift, so the short runs never show it. The top's own logic is 1.8 times its planned 16,000 cells, mostly burst buffers, channel stages and tile queues.

## Using the repository

You need these tools on the path: `signoff` (the sign-off command, required), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

```
make test
```

It runs the model's tests, the four-state reset check in Icarus, both benches, the coverage and the mutant check of both levels through `signoff`, and the flow of the lane through placement and of the top through synthesis, with the floorplan checks, the check for the withdrawn macro and the early sign-off of both levels. It took 10.5 minutes on a clean clone of commit 1ba3a96.
Other targets are `make cases` (regenerate the test cases from the model), `make lane` (the lane to GDS and its views), `make place-top`, `make own-checks` (scan shift, flat timing, drop of both levels, Vt and clock balance) and `make signoff`, which builds both levels to GDS, runs `signoff` on each and then the own checks.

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
