#!/usr/bin/env bash
# Workload power estimate of one database: power_estimate.sh DATABASE FOLDER [SPEF]
set -euo pipefail

database=$(realpath -m "$1")
folder=$(realpath -m "$2")
spef=${3:+$(realpath -m "$3")}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cores=${POWER_CORES:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform_dir=$flow_home/platforms/ihp-sg13g2
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

fail() {
  echo "POWER FAIL $*"
  exit 1
}

times=()
step_start=$SECONDS
step_done() {
  times+=("$(printf '%-8s %5d s' "$1" $((SECONDS - step_start)))")
  step_start=$SECONDS
}

for tool in python3 verilator openroad make timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[[ -f $database ]] || fail "no database $database"
[[ -z $spef || -f $spef ]] || fail "no SPEF $spef"

# The typical Liberty files are the ones that the flow configuration names.
read -r -a liberty <<<"$(make --no-print-directory -s -f "$root/flow/config.mk" PLATFORM_DIR="$platform_dir" \
  --eval 'power-liberty: ; @echo $(TYP_LIB_FILES)' power-liberty)"
[[ ${#liberty[@]} -gt 1 ]] || fail "no typical Liberty files in flow/config.mk"
cell_liberty=
for file in "${liberty[@]}"; do
  [[ -f $file ]] || fail "no Liberty file $file"
  [[ $(basename "$file") == sg13g2_stdcell_* ]] && cell_liberty=$file
done
[[ -n $cell_liberty ]] || fail "no standard cell Liberty file among ${liberty[*]}"

mkdir -p "$folder"
cd "$root"

# A given net activity table skips the simulation.
activity=${POWER_ACTIVITY:+$(realpath -m "$POWER_ACTIVITY")}
if [[ -z $activity ]]; then
  rm -rf "$folder/obj" "$folder"/*.log "$folder"/*.tsv "$folder"/*.txt "$folder"/*.v "$folder"/*.sv "$folder"/*.saif

  # netlist, or a copy of a given one
  if [[ -n ${POWER_VERILOG:-} ]]; then
    cp "$POWER_VERILOG" "$folder/netlist.v" || fail "no netlist $POWER_VERILOG"
  else
    POWER_ODB=$database POWER_NETLIST=$folder/netlist.v \
      openroad -no_init -threads "$cores" -exit "$here/write_netlist.tcl" > "$folder/netlist.log" 2>&1 \
      || { tail -n 20 "$folder/netlist.log"; fail "no netlist from $database"; }
  fi
  [[ -s $folder/netlist.v ]] || fail "no netlist from $database"
  step_done netlist

  # cell models
  macros=()
  for model in tb/models/*.sv; do
    macros+=(--macro "$(basename "$model" .sv)")
  done
  python3 "$root/scripts/scan_shift/cell_models.py" --liberty "$cell_liberty" --netlist "$folder/netlist.v" \
    --top trancoso_tmu "${macros[@]}" --out "$folder/cells.sv" --netlist-out "$folder/netlist_sim.v" \
    || fail "no cell models"

  # bench
  timeout 1800 verilator --binary --timing -j "$cores" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O1 \
    --x-initial unique --x-assign unique --trace-saif --trace-underscore --top-module tmu_tb -Mdir "$folder/obj" \
    "$here/trace.vlt" rtl/tmu_pkg.sv tb/tmu_tb_pkg.sv tb/models/*.sv "$folder/cells.sv" "$folder/netlist_sim.v" \
    tb/tmu_tb.sv "$here/power_trace.sv" > "$folder/build.log" 2>&1 \
    || { tail -n 20 "$folder/build.log"; fail "the bench does not build"; }
  step_done build

  # workload, from a random start state
  run_status=0
  timeout 1800 "$folder/obj/Vtmu_tb" +test=workload +period_ns=8.333 +cases="$root/tests/cases" \
    +verilator+rand+reset+2 +verilator+seed+1 +saif="$folder/workload.saif" > "$folder/workload.log" 2>&1 \
    || run_status=$?
  tail -n 8 "$folder/workload.log"
  [[ $run_status -eq 0 ]] || fail "the workload run ended with status $run_status"
  grep -q '^BENCH PASS' "$folder/workload.log" || fail "the workload run did not end with BENCH PASS"
  [[ -s $folder/workload.saif ]] || fail "the workload run wrote no SAIF"
  step_done run

  # activity
  activity=$folder/net_activity.tsv
  python3 "$here/saif_activity.py" --saif "$folder/workload.saif" --scope tmu_tb/dut --out "$activity" \
    || fail "no activity from $folder/workload.saif"
fi
[[ -f $activity ]] || fail "no net activity table $activity"

# power
POWER_ODB=$database POWER_OUT=$folder POWER_ACTIVITY=$activity POWER_SPEF=$spef \
  POWER_LIBERTY="${liberty[*]}" POWER_SDC=$root/constraints/func.sdc POWER_LAYER_RC=$root/flow/layer_rc.tcl \
  PLATFORM_DIR=$platform_dir \
  "$here/power_session.sh" "$folder/power.log" || fail "the power session failed, see $folder/power.log"
step_done power

printf '%s\n' "${times[@]}" | tee "$folder/times.txt"
echo "POWER PASS $folder"
