#!/bin/bash
# Every bench run of design.json, with the reset-edge checker (tb/rsmp_reset_edges.sv) bound into
# rsmp. Sign-off's bench may not reach inside the design, so this build runs beside it.
# usage: tb/reset_edges.sh [rtl folder]   (default: the checkout's rtl/; output in $RESET_EDGES_OUT)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${RESET_EDGES_OUT:-$root/build/reset_edges}
mkdir -p "$out"

# rtl files in compile order, the runs, and the first clock's period, as sign-off applies them
read_design() {
  python3 -c 'import json, os, sys
design = json.load(open(sys.argv[1]))
if sys.argv[3] == "files":
    print(" ".join(os.path.join(sys.argv[2], os.path.basename(f)) for f in design["files"]))
elif sys.argv[3] == "runs":
    print("\n".join(design["bench"]["plusargs"]))
else:
    print(design["clocks"][0]["period_ns"])' "$root/design.json" "$rtl" "$1"
}
files=$(read_design files)
period=$(read_design period)

verilator --binary --timing --timescale 1ns/1ps -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module rsmp_tb --Mdir "$out/obj" -o bench \
  "$root/tests/xcheck_clkgate.v" "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" $files \
  "$root/tb/rsmp_tb.sv" "$root/tb/rsmp_reset_edges.sv" > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  echo "RESET EDGES FAIL: build"
  exit 1
}

status=0
while read -r run; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  # the runs read tests/cases from the checkout's root; seed and period as sign-off gives them
  (cd "$root" && "$out/obj/bench" +verilator+seed+1 $run +period_ns="$period") > "$log" 2>&1 || true
  if grep -q "%Error\|BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    echo "FAIL  $name"
    grep "reset edges:\|^ERROR" "$log" | head -5
    status=1
  else
    echo "PASS  $name  ($(grep "changes judged" "$log"))"
  fi
done <<< "$(read_design runs)"

if [ "$status" -ne 0 ]; then
  echo "RESET EDGES FAIL: see $out"
  exit 1
fi
echo "RESET EDGES PASS"
