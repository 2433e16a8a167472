#!/bin/bash
# Usage: sram_pulse.sh RUN MODULE NETLIST
# SRAM clock pulses of a partition netlist in build/own/sram_pulse/RUN, in the chip's workload run (the netlist
# in place of the first instance of MODULE, the chip of SRAM_PULSE_DESIGN, E0's by default) and in a shift run.
set -euo pipefail
run=$1 module=$2 netlist=$3
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/own/sram_pulse/$run
design=${SRAM_PULSE_DESIGN:-$root/designs/srm_top_e0.json}
limit=${SRAM_PULSE_TIMEOUT:-600}
cells=${PLATFORM_DIR:?run it from make}/verilog/stdcell
fail() { echo "FAIL  sram_pulse $run: $*"; exit 2; }
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -f $design ]] || fail "no design description $design"
[[ -d $cells ]] || fail "no cell models in $cells"
period=$(jq -r '.clocks[] | select(.port == "clk") | .period_ns' "$design")
plusargs=$(jq -r '.bench.plusargs[] | select(startswith("+test=workload"))' "$design")
[[ -n $period && -n $plusargs ]] || fail "$design gives no clk period or workload run"

rm -rf "$work"
mkdir -p "$work/cells"

# PROBE, TESTBENCH AND FILE LISTS
"$root/scripts/sram_pulse_bench" prepare "$module" "$netlist" --design "$design" --out "$work" \
  | tee "$work/prepare.log" || fail "no probe written"

# CELL MODELS
# The kit models its RVT cells alone. The LVT and SLVT cells do the same logic, so run-time copies under
# their names serve, without the primitives that the RVT files already define.
for model in "$cells"/asap7sc7p5t_*_RVT_*.v; do
  echo "-v $model"
  for vt in L SL; do
    copy=$work/cells/$(basename "$model" | sed "s/_RVT_/_${vt}VT_/")
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$model" \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$copy"
    echo "-v $copy"
  done
done > "$work/cells.f"
# The wrappers' clock gate and the SRAMs take the project's models, which the kit's library files give way to
{ cat "$work/cells.f"; ls "$root"/sim/*.sv; cat "$work/workload_files.txt"; } | awk '!seen[$0]++' > "$work/workload.f"
{ cat "$work/cells.f"; ls "$root"/sim/*.sv; cat "$work/shift_files.txt"; } > "$work/shift.f"

# SIMULATIONS
read -ra workload_args <<< "$plusargs"
errors=0
for step in workload shift; do
  if [[ $step == workload ]]; then
    options=(--top "$(jq -r '.bench.top' "$design")" "${workload_args[@]}" "+period_ns=$period")
  else
    options=(--top sram_shift_tb)
  fi
  start=$SECONDS
  set +e
  (cd "$root" && timeout "$limit" poppy sim -f "$work/$step.f" "${options[@]}" --timescale 1ns/1ps -nospecify \
    --seed 1 --threads 4 --build-threads 4) > "$work/$step.log" 2>&1
  status=$?
  set -e
  echo "sram_pulse: $step run, exit $status, $((SECONDS - start)) s, $work/$step.log"
  if (( status == 124 )); then
    echo "FAIL  sram_pulse $run: the $step run timed out after $limit s"
  fi
  (( status == 0 )) || errors=1
done

# COUNTS
"$root/scripts/sram_pulse_bench" report --out "$work" | tee "$work/report.log" || exit 1
(( errors == 0 )) || fail "a simulation exited with an error"
