#!/usr/bin/env bash
# Workload run of the testbench on one netlist, and its latency figures: netlist_latency.sh NETLIST FOLDER
set -euo pipefail

netlist=$(realpath -m "$1")
folder=$(realpath -m "$2")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
liberty=${NETSIM_LIBERTY:?the Liberty file is not set}
limits=${NETSIM_LIMITS:?the limits file is not set}
cores=${NETSIM_CORES:-4}

fail() {
  echo "LATENCY FAIL $*"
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

# cell models
python3 "$here/cell_models.py" --liberty "$liberty" --netlist "$netlist" --top trancoso_tmu \
  "${macros[@]}" --out "$folder/cells.sv" --netlist-out "$folder/netlist.v"

# bench
timeout 1800 verilator --binary --timing -j "$cores" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O1 \
  --x-initial unique --x-assign unique --top-module tmu_tb -Mdir "$folder/obj" \
  rtl/tmu_pkg.sv tb/tmu_tb_pkg.sv tb/models/*.sv "$folder/cells.sv" "$folder/netlist.v" tb/tmu_tb.sv \
  > "$folder/build.log" 2>&1 || { tail -n 20 "$folder/build.log"; fail "the bench does not build"; }

# workload, from a random start state
run_status=0
timeout 900 "$folder/obj/Vtmu_tb" +test=workload +period_ns=8.333 +cases="$root/tests/cases" \
  +verilator+rand+reset+2 +verilator+seed+1 > "$folder/workload.log" 2>&1 || run_status=$?
tail -n 8 "$folder/workload.log"

# figures
figure_status=0
python3 "$here/latency_figures.py" --limits "$limits" --log "$folder/workload.log" || figure_status=$?
[[ $run_status -eq 0 ]] || fail "the workload run ended with status $run_status"
exit $figure_status
