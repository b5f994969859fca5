#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=${FOUR_STATE_OUT:-build/four_state}
mkdir -p "$out"

# Icarus keeps X on every register without a reset, so an unknown output
# after the power-on reset shows a path that depends on one.
files=$(sed -e 's/#.*//' rtl/files.f | xargs)
iverilog -g2012 -o "$out/tb.vvp" -Irtl -Irtl/generated -y sim/ecp5 tests/fourstate/tb_fourstate.v $files \
  > "$out/compile.txt" 2>&1 || { echo "FAIL four-state: compile, see $out/compile.txt"; exit 1; }
if grep -q "found no sensitivities" "$out/compile.txt"; then
  grep "found no sensitivities" "$out/compile.txt" | head -5
  echo "FAIL four-state: a combinational block never runs in simulation"
  exit 1
fi
timeout 1200 vvp -n "$out/tb.vvp" > "$out/run.txt" 2>&1
status=$?
line=$(grep '^RESULT ' "$out/run.txt" | tail -1)
if [ $status -eq 0 ] && echo "$line" | grep -Eq '^RESULT PASS .* failures=0$'; then
  echo "PASS four-state: $line"
else
  tail -12 "$out/run.txt"
  echo "FAIL four-state: exit $status, ${line:-no RESULT line}"
  exit 1
fi
