#!/bin/bash
# usage: NETLIST=path CHAINS=path [SIM=verilator|icarus] [OUT=folder] tests/scan_flush/run.sh
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${NETLIST:?NETLIST=path of the netlist}
chains=${CHAINS:?CHAINS=path of the chain file}
sim=${SIM:-verilator}
out=${OUT:-$root/build/flush/run}
# the machine is shared
threads=${THREADS:-2}

for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FLUSH FAIL: missing $file"
    exit 1
  fi
done
mkdir -p "$out"
netlist=$(realpath "$netlist")
chains=$(realpath "$chains")
out=$(realpath "$out")
"$here/build_cells.sh" "$netlist" "$out/cells"
members=0
python3 "$here/check_members.py" "$netlist" "$chains" || members=1

start=$SECONDS
case $sim in
  verilator)
    # two-state: flops start at random values (unknowns cannot show on scan_out)
    verilator --binary --timing --timescale 1ns/1ps -j "$threads" --top-module scan_flush_tb \
      -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      -Mdir "$out/verilator" -o scan_flush -f "$out/cells/cells.f" "$netlist" "$here/scan_flush_tb.sv" \
      > "$out/compile.log" 2>&1 || { tail -30 "$out/compile.log"; echo "SCAN FLUSH FAIL: compile"; exit 1; }
    # shifting drives the SRAM controls with chain data: the SRAM model may see a read meet a write
    run=("$out/verilator/scan_flush" +verilator+rand+reset+2 +verilator+seed+1 +sram_collision_allowed "+chains=$chains")
    ;;
  icarus)
    iverilog -g2012 -o "$out/scan_flush.vvp" -s scan_flush_tb -c "$out/cells/cells.f" "$netlist" \
      "$here/scan_flush_tb.sv" > "$out/compile.log" 2>&1 \
      || { tail -30 "$out/compile.log"; echo "SCAN FLUSH FAIL: compile"; exit 1; }
    run=(vvp -n "$out/scan_flush.vvp" +sram_collision_allowed "+chains=$chains")
    ;;
  *)
    echo "SCAN FLUSH FAIL: SIM=$sim, expected verilator or icarus"
    exit 1
    ;;
esac
echo "compile ($sim): $((SECONDS - start)) s"

start=$SECONDS
status=0
"${run[@]}" > "$out/flush.log" 2>&1 || status=$?
cat "$out/flush.log"
echo "simulation ($sim): $((SECONDS - start)) s"

if [ "$members" -ne 0 ]; then
  echo "SCAN FLUSH FAIL: chain members"
  exit 1
fi
if [ "$status" -ne 0 ] || grep -q '^ERROR' "$out/flush.log" || ! grep -q '^SCAN FLUSH PASS' "$out/flush.log"; then
  echo "SCAN FLUSH FAIL: see $out/flush.log"
  exit 1
fi
