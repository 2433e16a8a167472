#!/bin/bash
# Usage: lane_inject_sim.sh OUTDIR [MUTANT]
# Simulates formal/lane_inject_tb.sv with poppy: the lane against its copy with mutant MUTANT (21 by
# default; 0 is an unchanged copy, on which the testbench must fail). Exits 0 only when the testbench
# finishes with its result lines and no error.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "$1")
mutant=${2:-21}
fail() { echo "lane_inject_sim: $*" >&2; exit 2; }

rm -rf "$work"
mkdir -p "$work"
python3 "$root/formal/mutate.py" "$mutant" "$work/rtl" > "$work/copies.txt" 2> "$work/mutate.log" \
  || fail "no mutated copy, see $work/mutate.log"
{
  jq -r '.files[]' "$root/designs/srm_lane.json" | sed "s|^|$root/|"
  grep -v '_merge_mutant' "$work/copies.txt"
  echo "$root/sim/fakeram_256x128.sv"
  echo "$root/sim/ICGx1_ASAP7_75t_R.sv"
  echo "$root/formal/lane_inject_tb.sv"
} > "$work/files.f"

start=$SECONDS
(cd "$work" && poppy sim -f files.f --top lane_inject_tb --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1) \
  > "$work/sim.log" 2>&1
status=$?
grep -E '^(RESULT|DIFF|WRITE|WORD|READ)' "$work/sim.log"
echo "lane_inject_sim: mutant $mutant, exit $status, $((SECONDS - start)) s, $work/sim.log"
grep -q '^RESULT cycles' "$work/sim.log" || { tail -n 20 "$work/sim.log"; fail "the testbench did not finish"; }
exit $status
