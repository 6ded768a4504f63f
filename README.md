# Dateline-EC

Dateline-EC is the six-lane rANS latent encoder of the camera SoC's learned image codec, implemented in ASAP7 at 1,066.7 MHz.
Quantized latents arrive as 2,048-symbol tiles on a 128-bit AXI4-Stream, six identical lane partitions each encode one symbol a cycle with 48 interleaved 32-bit states, and a merge crossbar writes each tile back to front into its slot of the frame bitstream through a 128-bit AXI4 write master.
The design has two hardened levels, `dateline_lane` (placed six times) and `dateline_top`, and 72 SRAM macros, none of them the withdrawn 256 x 64 shape.

![Placed top, six lanes in a row](runs/pictures/top_place_2.png)

**The design is not signed off.**
Both levels are placed on their designed floorplans and meet setup there with ideal clocks. No clock tree, routing, GDS or full sign-off run exists yet.

## Targets and results

The figures come from commit 19e4010, the runs named in [runs/index.rst](runs/index.rst), and the sign-off command's bench runs on the same RTL. Timing at placement uses ideal clocks, and figures that pass through a macro rest on its typical-only view, so they are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 6.4 G symbols/s (goal at least 6.3) | 6.397 G symbols/s | top bench, `+case=workload` |
| Lane latency, buffer read to FIFO write | at most 12 cycles | 11 cycles | lane bench, all runs |
| Core clock, setup at SS with OCV | 0.9375 ns, WNS at or above 0 | lane +11.0 ps, top +4.8 ps (placed) | L2, T4 |
| AXI4-Lite clock | 1.875 ns | met at placement in the top | T4 |
| Hold at SS and FF | at least 0 | lane +9.0 / -15.8 ps, top +11.3 / -0.9 ps, before repair | L2, T4 |
| Lane cells | about 24,000 | 15,896 at 48 states (the setting nearest the plan) | L2 synthesis |
| Top cells | about 16,000 | 27,920 (two 256-byte burst buffers are about 7,000) | T3 synthesis |
| SRAM macros | 72 | 72 (12 in each lane) | L2, T4 |
| Withdrawn 256 x 64 macro | in no netlist or database | none found | `scripts/check_withdrawn_macro.py` |
| SLVT share | at most 32% of cells | lane 0%, top 0.0% | L2, T4 |
| Lane utilization | 53%, placed, scan flip-flops in | 53.8% | L2 |
| Outline | about 6:1 | 935.1 x 152.3 um, 6.1:1 | T4 |
| Pins | none on the long edges | none | `scripts/check_floorplan.py` |
| Channels | at most 12 um | 11.88 um | `scripts/check_floorplan.py` |
| Routing layers | M6 in the lane, M7 at the top, M8 and M9 power | set in the flow, not yet routed | |
| Static IR drop | 3% per rail (1% lane, 2% top) | not yet run | |
| Scan | every flip-flop on a chain | lane: four chains of 892 or 893; top: eight chains of 4,187 to 4,191 with lock-up latches | L2, T4 |

## What is closed and what is open

Closed: the specification, interface and review table in `doc/`, the reference model, the RTL of both levels, both testbenches (twelve runs each, passing under `signoff run --only lock,design,bench`), mutants at both levels, the four-state reset check, and placement of both levels with their scan chains and the early sign-off checks of their constraints.

Open: the clock trees, hold repair, routing, GDS, hand-off views and the full sign-off of both levels, the scan shift simulation through every chain, flat timing across the hierarchy, IR drop, and coverage at the top. Each level has one surviving mutant that no test catches. In the lane, the link's word base wraps at 210 in place of 208, but the base is only used modulo the ring size, so it reads the same entries (an argument, not a proof). At the top, a low multiplier bit stuck in lane 3 adds at most 2^18 to a 64-bit product, which changes the quotient only when the product lies that close below a carry into bit 32 and the carry survives the shift, so the short runs never show it. The top's own logic is 1.75 times its planned 16,000 cells, mostly burst buffers, channel stages and tile queues, and the lane is 0.66 times its planned 24,000 because its stores are macros.

## Using the repository

You need these tools on the path: `signoff` (the sign-off command, required), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

```
make test
```

It runs the model's tests, the four-state reset check in Icarus, both benches and the mutant check of both levels through `signoff`, and the flow of the lane through placement and of the top through synthesis, with the floorplan checks, the check for the withdrawn macro and the early sign-off of both levels. It takes about 20 minutes.
Other targets are `make cases` (regenerate the test cases from the model), `make place-lane`, `make place-top` and `make signoff`.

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
