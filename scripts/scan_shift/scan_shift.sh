#!/usr/bin/env bash
# Scan shift simulation of one netlist: scan_shift.sh NETLIST FOLDER
set -euo pipefail

netlist=$(realpath -m "$1")
folder=$(realpath -m "$2")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
liberty=${NETSIM_LIBERTY:?the Liberty file is not set}
chains=${SCAN_CHAINS:?the chain count is not set}
cores=${NETSIM_CORES:-4}

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

for tool in python3 verilator timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -f $liberty ]] || fail "no Liberty file $liberty"

rm -rf "$folder"
mkdir -p "$folder"
cd "$root"
macros=()
for model in tb/models/*.sv; do
  macros+=(--macro "$(basename "$model" .sv)")
done

# chains from the netlist
python3 "$here/scan_chains.py" --liberty "$liberty" --netlist "$netlist" --top trancoso_tmu \
  --chains "$chains" "${macros[@]}" --include "$folder/chains.svh" | tee "$folder/chains.log"

# cell models
python3 "$here/cell_models.py" --liberty "$liberty" --netlist "$netlist" --top trancoso_tmu \
  "${macros[@]}" --out "$folder/cells.sv" --netlist-out "$folder/netlist.v"

# bench
# The SRAMs are the bench's own models. Shift never reaches them, and their package is all they need.
timeout 1800 verilator --binary --timing -j "$cores" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O1 \
  --x-initial unique --x-assign unique --top-module scan_shift_tb -Mdir "$folder/obj" -I"$folder" \
  tb/tmu_tb_pkg.sv tb/models/*.sv "$folder/cells.sv" "$folder/netlist.v" "$here/scan_shift_tb.sv" \
  > "$folder/build.log" 2>&1 || { tail -n 20 "$folder/build.log"; fail "the bench does not build"; }

# shift, from a random start state
timeout 600 "$folder/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 | tee "$folder/shift.log" \
  || fail "the shift run ended with status $?"
grep -qx 'SCAN SHIFT PASS' "$folder/shift.log" || fail "see $folder/shift.log"
