#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/lint

files=$(sed -e 's/#.*//' rtl/files.f | xargs)
if [ -z "$files" ]; then
  echo "FAIL lint: rtl/files.f lists no files"
  echo "0 passed, 1 failed"
  exit 1
fi

if verilator --lint-only -Wall --timing --timescale 1ns/1ps -Irtl -Irtl/generated -y sim/ecp5 \
     --top-module tmb_top $files > build/lint/verilator.log 2>&1; then
  echo "PASS lint"
  echo "1 passed, 0 failed"
else
  grep -E '%(Error|Warning)' build/lint/verilator.log | head -40
  echo "FAIL lint"
  echo "0 passed, 1 failed"
  exit 1
fi
