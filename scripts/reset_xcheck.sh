#!/usr/bin/env bash
# Four-state reset check of the top RTL in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/reset_xcheck
mkdir -p "$out"

# Compile the top, the lanes, the macro models and the check
echo "reset_xcheck: compiling with Icarus"
iverilog -g2012 -o "$out/xcheck.vvp" -s dateline_reset_xcheck \
  rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv rtl/models/*.sv \
  tb/reset/icg_model.sv tb/reset/dateline_reset_xcheck.sv > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log"
  echo "reset_xcheck: compile failed"
  exit 1
}

# Run with the resets at their minimum lengths
echo "reset_xcheck: resets at their minimum lengths"
vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"

# Run without any reset, which must show unknown outputs
echo "reset_xcheck: without reset, expecting a failure"
vvp -n "$out/xcheck.vvp" +no_reset > "$out/no_reset.log" 2>&1 || true
grep "^XCHECK" "$out/no_reset.log"
grep -q "^XCHECK FAIL" "$out/no_reset.log"
echo "reset_xcheck: passed"
