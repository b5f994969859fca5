#!/usr/bin/env bash
set -uo pipefail
copy=$1
file=$2
frozen=$3
top=$(cd "$(dirname "$0")/.." && pwd)
cd "$copy"

caught() { echo "CAUGHT by $1"; exit 1; }

case "$file" in
  *.lpf)
    tools/check_constraints.py --netlist "$top/build/synth/tmb_top.json" \
      --lpf constraints/malahide_tmb.lpf --frozen "$frozen" || caught constraints
    ;;
  rtl/pattern_array.v|rtl/pattern_*.v)
    tools/lint.sh > lint.log 2>&1 || caught lint
    tests/run_tests.sh pattern_array > tests.log 2>&1 || caught tests/unit/pattern_array
    ;;
  rtl/candidate_select.v|rtl/select_*.v)
    tools/lint.sh > lint.log 2>&1 || caught lint
    tests/run_tests.sh candidate_select > tests.log 2>&1 || caught tests/unit/candidate_select
    ;;
  *)
    tools/lint.sh > lint.log 2>&1 || caught lint
    tests/run_tests.sh > tests.log 2>&1 || caught tests
    ;;
esac
echo "NOT CAUGHT"
exit 0
