#!/bin/sh
# Builds and runs the quad smoke bench. The argument picks the router behind the
# network interfaces: "loopback" (default, the bench's own model) or "router" (rtl/router).
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-loopback}
build=$root/build/quad_smoke_$mode

case $mode in
  loopback)
    router_files=$root/tests/quad/quad_smoke_router.sv
    defines=
    ;;
  router)
    if [ ! -f "$root/rtl/router/router.sv" ]; then
      echo "SMOKE FAIL rtl/router/router.sv is missing"
      exit 1
    fi
    router_files=$(ls "$root"/rtl/router/*.sv)
    defines=-DREAL_ROUTER
    ;;
  *)
    echo "usage: $0 [loopback|router]"
    exit 2
    ;;
esac

mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ps/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  --top-module quad_smoke_tb --Mdir "$build" $defines \
  "$root"/rtl/common/ikaite_pkg.sv \
  "$root"/rtl/common/clock_gate.sv "$root"/rtl/common/ram_1r1w_128x64.sv "$root"/rtl/common/ram_sp_256x32.sv \
  "$root"/rtl/common/reset_sync.sv "$root"/rtl/common/sync_2ff.sv \
  "$root"/rtl/models/*.sv $router_files "$root"/rtl/quad/*.sv \
  "$root"/tests/quad/quad_smoke_tb.sv > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "SMOKE FAIL build"
  exit 1
}

"$build/Vquad_smoke_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -E "^SMOKE (PASS|FAIL)" "$build/run.log" | tail -1 | grep -qx "SMOKE PASS"
