# Formal proofs

The fragment link (`rtl/lane/dl_link.sv`) keeps its word base modulo the 208 entries of the word ring, and the base is only used through additions that wrap at 208. `make formal-link` proves that a copy of the link whose base wraps at 210 in place of 208 gives the same outputs as the link itself. That change is the lane mutant that the sign-off command's mutant check leaves as a survivor (bit 1 of the constant in `base_raw >= WORD_SIZE`, line 182), so the proof stands in for the test that no run can give.

## What is proved

The miter `dl_link_miter.sv` holds the link, its changed copy and the word packer that reports the groups to both, with `NUM_STATES` at 48 as in the lane. Yosys reads them with `read_slang`, `clk2fflogic` turns every clock edge and every clock gate latch into explicit steps (a step is one sample of the free clock and inputs), and ABC's `dprove` proves every assertion of the miter without a depth bound (signal correspondence, then induction).

| Condition | Value |
| --- | --- |
| Start | every register and clock gate latch at 0, as in the sign-off command's own proofs |
| Inputs | free in every step: clock, `reset_n`, the packer's inputs, `grant`, `state_done`, `read_accept`, `read_data` |
| `scan_en` | held at 0 (func mode) |
| Clock gate | the latch model in `tb/reset/icg_model.sv` |
| Compared | all twelve outputs of the link and its copy, in every step |

The comparison needs a few invariants to be inductive, and the miter proves them as well: the original base stays below 208, the changed base equals it or lies 208 above it, the packer never reports a word group with a count of 0, and no queued word group holds a count of 0. The packer is part of the miter because a word group with a count of 0 would tell the two copies apart, and its own inputs are free, so no assumption about the group counts is made.

The link's other inputs are free, so the proof covers every sequence that the state writer, the FIFO and the top can present. A lane with the changed link therefore gives the same outputs as the lane with the original link in func mode.

The proof does not cover shift mode. With `scan_en` at 1 every clock gate opens and every entry of the group queue loads on each edge, so a queued word group can hold a count of 0, which the proof relies on never happening. A start from other register values is not covered either.

## Running the proof

Run `make formal-link` from the project root. It writes the changed copy, the model and the logs under `build/formal/link_210` (set `FORMAL_WORK` to move them) and takes about 4 seconds. It prints PASS only when `dprove` reports the miter proved. A counterexample, an undecided proof, a tool error or a time-out is a failure.

Set `LINK_WRAP` to prove another wrap value. A value below 208 is a change that is not equivalent, so it must make the target fail. The results below were taken on this tree.

| `LINK_WRAP` | Equivalent | Result | Time |
| --- | --- | --- | --- |
| 210 | yes | PASS | 4.4 s |
| 209, 212, 240 | yes | PASS | about 3 s each |
| 0 | no | FAIL: the base relation fails in step 15, and `bmc3 -a` on the same model shows the outputs differ in step 19 | 6.9 s |
| 207 | no | FAIL: undecided, without a trace, because the first difference needs about 207 fragments read | 81 s |
