#!/bin/bash
# Usage: eqcheck_frozen.sh LEVEL FROZEN_NETLIST NETLIST WORK
# Proves an ECO round's NETLIST equal to the FROZEN_NETLIST of the same level, register by register and in
# every mode (the scan enable is left free), in the folder WORK. Exit codes as eqcheck_level.sh; only 0 passes.
set -euo pipefail
level=$1 frozen=$2 netlist=$3 work=$4
root=$(cd "$(dirname "$0")/.." && pwd)
design=$root/designs/$level.json
fail() { echo "eqcheck_frozen: $*" >&2; exit 5; }

[[ -f $design ]] || fail "no design file $design"
[[ -f $frozen ]] || fail "no frozen netlist $frozen"
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -n ${LIB_FILES:-} ]] || fail "LIB_FILES is not set (run it from make)"
threads=${EQCHECK_THREADS:-4}
libraries=($LIB_FILES ${MACRO_LIB_FILES:-} ${PARTITION_LIBS:-})
for library in "${libraries[@]}"; do [[ -f $library ]] || fail "no library $library"; done
mapfile -t clocks < <(jq -r '.clocks[].port' "$design")
(( ${#clocks[@]} )) || fail "$design lists no clocks"

# The tool refuses paths through a link and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
cp "$frozen" "$work/in/frozen.v"
cp "$netlist" "$work/in/netlist.v"

# JOB
quote() { local item out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }
sed -e "s|@TOP@|$level|g" -e "s|@LIBERTY@|$(quote "${libraries[@]}")|" -e "s|@CLOCKS@|$(quote "${clocks[@]}")|" \
    -e "s|@THREADS@|$threads|" "$root/tools/eqcheck_frozen_job.yaml" > "$work/job.yaml"
if (( ${#clocks[@]} > 1 )); then echo "control_rule: off" >> "$work/job.yaml"; fi

# PROOF
start=$SECONDS
set +e
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
set -e
verdict=$(grep -h -o 'Verdict: .*' "$work/eqcheck.out" | tail -1)
echo "$level: ${verdict:-no verdict} (exit $status, $((SECONDS - start)) s, $work)"
if (( status != 0 )); then grep -h 'Found difference' "$work/eqcheck.out" | head -4 || true; fi
if (( status == 0 )) && [[ $verdict != "Verdict: EQUIVALENT (exit 0)"* ]]; then
  fail "exit 0 without an equivalent verdict, see $work/eqcheck.out"
fi
exit $status
