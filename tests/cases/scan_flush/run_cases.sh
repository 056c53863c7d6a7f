#!/bin/bash
# usage: NETLIST=path CHAINS=path [OUT=folder] tests/cases/scan_flush/run_cases.sh
# NETLIST and CHAINS must pass the flush; every bad input made from them must fail, on its broken chain only
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
netlist=${NETLIST:?NETLIST=path of a netlist that passes the flush}
chains=${CHAINS:?CHAINS=path of its chain file}
out=${OUT:-$root/build/flush/cases}
mkdir -p "$out"
status=0

# run the flush on one bad input: it must fail with a full result table, fail the broken chain alone
# ("" for none) and print the expected error
expect_failure() {
  local name=$1 broken=$2 expected_error=$3 case_netlist=$4 case_chains=$5
  local log=$out/$name.log failed rows
  if NETLIST=$case_netlist CHAINS=$case_chains OUT=$out/$name "$root/tests/scan_flush/run.sh" > "$log" 2>&1; then
    echo "CASE $name: FAIL, the flush passed (see $log)"
    status=1
    return
  fi
  rows=$(awk '$1 ~ /^[0-9]+$/ && NF == 9 {n++} END {print n + 0}' "$log")
  failed=$(awk '$1 ~ /^[0-9]+$/ && NF == 9 && $9 == "fail" {print $1}' "$log" | xargs)
  if [ "$rows" -ne 8 ] || ! grep -qE "$expected_error" "$log"; then
    echo "CASE $name: FAIL, $rows result rows, or no line '$expected_error' (see $log)"
    status=1
    return
  fi
  if [ "$failed" != "$broken" ]; then
    echo "CASE $name: FAIL, chains '$failed' failed, '$broken' expected (see $log)"
    status=1
    return
  fi
  echo "CASE $name: the run fails as expected; chains failed: '$failed'"
  grep -E '^ERROR|^members|^chain  |^ +[0-9]+ |^SCAN FLUSH FAIL' "$log" | head -24
}

# two registers of chain 3 swap their SCD nets: 50 registers leave the chain
python3 "$here/break_chain.py" "$netlist" "$chains" "$out/swap.v" swap 3 100 150
expect_failure swap 3 '^ERROR: chain 3: cycle' "$out/swap.v" "$chains"

# register 10 of chain 7 takes its SCD from chain 6
python3 "$here/break_chain.py" "$netlist" "$chains" "$out/cross.v" cross 7 10 6
expect_failure cross 7 '^ERROR: chain 7: cycle' "$out/cross.v" "$chains"

# register 500 of chain 2 with SCD open
python3 "$here/break_chain.py" "$netlist" "$chains" "$out/open.v" open 2 500
expect_failure open 2 '^ERROR: chain 2: cycle' "$out/open.v" "$chains"

# chain file without chain 5
awk '$1 == "chain" {keep = ($2 != 5)} keep' "$chains" > "$out/missing_chain.txt"
expect_failure missing_chain 5 '^ERROR: chain 5: missing from the chain file' "$netlist" "$out/missing_chain.txt"

# a scan register that the stitch left out: every chain still flushes
if [ "$(tail -n 1 "$netlist")" != "endmodule" ]; then
  echo "CASE unstitched: FAIL, the netlist does not end with endmodule"
  exit 1
fi
sed '$d' "$netlist" > "$out/unstitched.v"
printf '%s\n' " sky130_fd_sc_hd__sdfxtp_1 unstitched_register (.CLK(core_clk), .D(1'b0), .SCD(1'b0), .SCE(scan_en));" \
  "endmodule" >> "$out/unstitched.v"
expect_failure unstitched "" '^ERROR: not listed: unstitched_register' "$out/unstitched.v" "$chains"

exit $status
