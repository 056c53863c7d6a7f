#!/bin/bash
# four-state simulation in Icarus: after every reset, no control output of rsmp may be unknown.
# usage: scripts/xcheck.sh [rtl folder]   (default: the checkout's rtl/; output in $XCHECK_OUT)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${XCHECK_OUT:-$root/build/xcheck}
mkdir -p "$out"

# older releases reject the rtl's constant functions
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "XCHECK FAIL: Icarus Verilog 13 or later is needed, found '$(iverilog -V 2>&1 | head -1)'"
  exit 1
fi

# design.json lists the rtl files in compile order
files=$(python3 -c 'import json, os, sys
design = json.load(open(sys.argv[1]))
print(" ".join(os.path.join(sys.argv[2], os.path.basename(f)) for f in design["files"]))' "$root/design.json" "$rtl")

# the clock-gate model comes first, as its timescale then covers the rtl
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "$root/tests/xcheck_clkgate.v" $files \
  "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$root/tests/xcheck_tb.sv" 2> "$out/compile.log" || {
  cat "$out/compile.log"
  echo "XCHECK FAIL: compile"
  exit 1
}

status=0
vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || status=$?
cat "$out/xcheck.log"

# a failed assertion prints ERROR but does not stop the run
if [ "$status" -ne 0 ] || grep -q "^ERROR" "$out/xcheck.log" || ! grep -q "^XCHECK PASS" "$out/xcheck.log"; then
  echo "XCHECK FAIL: see $out/xcheck.log"
  exit 1
fi
