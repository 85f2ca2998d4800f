#!/bin/sh
# Lints the quad's own RTL with every warning on. Warnings in the router or in the
# loopback model that stands in for it are not counted, but any error fails.
root=$(cd "$(dirname "$0")/../.." && pwd)

if [ -f "$root/rtl/router/router.sv" ]; then
  router_files=$(ls "$root"/rtl/router/*.sv)
else
  echo "rtl/router/router.sv is missing, linting against the loopback model"
  router_files=$root/tests/quad/quad_smoke_router.sv
fi

log=$(verilator --lint-only -Wall -Wno-fatal --top-module quad "$root"/tests/quad/quad_lint.vlt \
  "$root"/rtl/common/ikaite_pkg.sv \
  "$root"/rtl/common/clock_gate.sv "$root"/rtl/common/ram_1r1w_128x64.sv "$root"/rtl/common/ram_sp_256x32.sv \
  "$root"/rtl/common/reset_sync.sv "$root"/rtl/common/sync_2ff.sv \
  "$root"/rtl/models/*.sv $router_files "$root"/rtl/quad/*.sv 2>&1)
status=$?
found=$(printf '%s\n' "$log" | grep -E '^%(Warning|Error)[^:]*: [^ ]*rtl/(quad|common)/')
if [ $status -ne 0 ] || [ -n "$found" ]; then
  printf '%s\n' "$log" | grep -E '^%Error' | head
  printf '%s\n' "$found"
  echo "LINT FAIL"
  exit 1
fi
echo "LINT PASS"
