#!/bin/bash
# Usage: xcheck.sh [RUN [FILE.sv..]]
# Four-state reset run of srm_top in build/fourstate/RUN (RUN defaults to top); each FILE stands in for the
# RTL file of the same name. XCHECK_DESIGN names another design description of the top, such as a stepping's,
# and XCHECK_BENCH another copy of the bench. Exits 0 only on the testbench's pass line.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
run=${1:-top}
shift || true
work=$root/build/fourstate/$run
fail() { echo "xcheck: $*" >&2; exit 2; }

# SOURCES
design=${XCHECK_DESIGN:-$root/designs/srm_top.json}
bench=${XCHECK_BENCH:-tb/srm_xcheck_tb.sv}
mapfile -t sources < <(jq -r '.files[]' "$design")
(( ${#sources[@]} )) || fail "$design lists no files"
for replacement in "$@"; do
  [[ -f $replacement ]] || fail "no file $replacement"
  found=0
  for index in "${!sources[@]}"; do
    if [[ $(basename "${sources[$index]}") == $(basename "$replacement") ]]; then
      sources[$index]=$(realpath "$replacement")
      found=1
    fi
  done
  (( found )) || fail "$replacement replaces no RTL file of srm_top"
done

rm -rf "$work"
mkdir -p "$work"
{
  printf '%s\n' "${sources[@]}"
  (cd "$root" && ls sim/*.sv)
  echo "$bench"
} > "$work/files.f"

# RUN
start=$SECONDS
set +e
(cd "$root" && poppy sim -f "$work/files.f" --top srm_xcheck_tb --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4) \
  > "$work/sim.log" 2>&1
status=$?
set -e
grep -iE 'xcheck|error|fatal' "$work/sim.log" || true
echo "xcheck: exit $status, $((SECONDS - start)) s, $work/sim.log"
if (( status == 0 )) && ! grep -q '^XCHECK PASS' "$work/sim.log"; then
  fail "the run ended without the pass line"
fi
exit $status
