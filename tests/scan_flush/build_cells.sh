#!/bin/bash
# usage: tests/scan_flush/build_cells.sh NETLIST OUT_FOLDER   (writes the model list OUT_FOLDER/cells.f)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=$1
out=$2
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
clock_gate=$here/sky130_fd_sc_hd__sdlclkp_4.v
sram=$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

for file in "$netlist" "$liberty" "$clock_gate" "$sram"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FLUSH FAIL: missing $file"
    exit 1
  fi
done
mkdir -p "$out"

# read_liberty skips the clock gates (no function on GCLK); the model above stands in for sdlclkp_4
yosys -q -l "$out/cells_yosys.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells_liberty.v"

# every master in the netlist needs a model; only tap and fill cells may be empty
grep -oE '^module [A-Za-z0-9_]+' "$out/cells_liberty.v" "$clock_gate" "$sram" | awk '{print $2}' | sort -u > "$out/modeled.txt"
grep -oE '^ *[A-Za-z_][A-Za-z0-9_$]* +[\\A-Za-z_]' "$netlist" | awk '{print $1}' | grep -vE '^(module|input|output|inout|wire|assign)$' \
  | sort -u > "$out/masters.txt"
: > "$out/cells_physical.v"
missing=0
for master in $(comm -23 "$out/masters.txt" "$out/modeled.txt"); do
  if [[ $master =~ ^sky130_fd_sc_hd__(tapvpwrvgnd|fill)_[0-9]+$ ]]; then
    printf 'module %s;\nendmodule\n\n' "$master" >> "$out/cells_physical.v"
  else
    echo "SCAN FLUSH FAIL: no model for cell $master"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  exit 1
fi

# the clock gate comes first: its timescale then covers the models that have none
printf '%s\n' "$clock_gate" "$out/cells_liberty.v" "$out/cells_physical.v" "$sram" > "$out/cells.f"
echo "cells: $(wc -l < "$out/masters.txt") masters in the netlist, $(grep -c '^module' "$out/cells_physical.v" || true) physical-only"
