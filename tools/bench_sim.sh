#!/bin/bash
# Usage: bench_sim.sh DESIGN.json OUTDIR [RTL_DIR]
# Runs the bench of DESIGN.json with poppy in OUTDIR, one session for each of its plusarg sets. With RTL_DIR,
# every RTL file of the description is taken from RTL_DIR by its name. Exits 0 when every run prints
# BENCH PASS, 1 when every run ends on a verdict and some print BENCH FAIL, and 2 when a run ends without one
# (a compile error, a crash or a time-out).
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath "$1")
work=$(realpath -m "$2")
rtl=${3:+$(realpath "$3")}
limit=${BENCH_SIM_TIMEOUT:-600}
fail() { echo "bench_sim: $*" >&2; exit 2; }

# SOURCES
mapfile -t sources < <(jq -r '.files[]' "$design")
(( ${#sources[@]} )) || fail "$design lists no files"
if [[ -n $rtl ]]; then
  for index in "${!sources[@]}"; do
    [[ -f $rtl/$(basename "${sources[$index]}") ]] || fail "$rtl has no $(basename "${sources[$index]}")"
    sources[$index]=$rtl/$(basename "${sources[$index]}")
  done
fi
mapfile -t runs < <(jq -r '.bench.plusargs[]' "$design")
(( ${#runs[@]} )) || fail "$design lists no bench runs"
period=$(jq -r '.clocks[] | select(.port == "clk") | .period_ns' "$design")
top=$(jq -r '.bench.top' "$design")

rm -rf "$work"
mkdir -p "$work"
{
  printf '%s\n' "${sources[@]}"
  jq -r '.bench.files[]' "$design"
} > "$work/files.f"

# RUNS
# The period goes in as a plusarg, as the sign-off's bench check passes it
status=0
for index in "${!runs[@]}"; do
  log=$work/run$index.log
  start=$SECONDS
  read -ra plusargs <<< "${runs[$index]}"
  (cd "$root" && timeout "$limit" poppy sim -f "$work/files.f" --top "$top" --timescale 1ns/1ps --seed 1 \
    --threads 4 --build-threads 4 "${plusargs[@]}" "+period_ns=$period") > "$log" 2>&1
  exit_code=$?
  verdict=$(grep -m1 '^BENCH FAIL' "$log")
  if (( exit_code == 124 )); then
    verdict="time-out after $limit s"
    status=2
  elif [[ -n $verdict ]]; then
    (( status == 2 )) || status=1
  elif (( exit_code == 0 )) && grep -qx 'BENCH PASS' "$log"; then
    verdict="BENCH PASS"
  else
    verdict="no verdict, exit $exit_code"
    status=2
  fi
  echo "bench_sim: ${runs[$index]}: $verdict ($((SECONDS - start)) s, $log)"
done
exit $status
