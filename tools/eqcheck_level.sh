#!/bin/bash
# Usage: eqcheck_level.sh LEVEL NETLIST [RUN]
# Proves NETLIST equal to the RTL of LEVEL in build/eqcheck/RUN (RUN defaults to LEVEL). EQCHECK_DESIGN names
# another design description of the level, such as a stepping's. The exit code is
# eqcheck's (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or not run); only 0 passes.
set -euo pipefail
level=$1 netlist=$2 run=${3:-$level}
root=$(cd "$(dirname "$0")/.." && pwd)
design=${EQCHECK_DESIGN:-$root/designs/$level.json}
fail() { echo "eqcheck_level: $*" >&2; exit 5; }

[[ -f $design ]] || fail "no design file $design"
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -n ${LIB_FILES:-} ]] || fail "LIB_FILES is not set (run it from make)"
netlist=$(realpath "$netlist")
threads=${EQCHECK_THREADS:-4}
scan_enable=${SCAN_ENABLE_PORT:-scan_en}
scan_out=${SCAN_OUT_PORT:-scan_out}
libraries=($LIB_FILES ${MACRO_LIB_FILES:-} ${ADDITIONAL_LIBS:-})
mapfile -t sources < <(jq -r '.files[]' "$design")
mapfile -t clocks < <(jq -r '.clocks[].port' "$design")
(( ${#sources[@]} && ${#clocks[@]} )) || fail "$design lists no files or no clocks"

# The tool refuses paths through a link and inputs in its own folder
work=$(realpath -m "$root/build")/eqcheck/$run
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
reference_args=(--top "$level" --threads "$threads" --remove-port "$scan_out" --findings "$work/in/findings.txt")
for library in "${libraries[@]}"; do reference_args+=(--lib "$library"); done
for box in ${BLACKBOXES:-}; do reference_args+=(--blackbox "$box"); done
(cd "$root" && gatesyn ref "${reference_args[@]}" -o "$work/in/reference.v" "${sources[@]}") \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; fail "no reference, see $work/reference.log"; }

# Under golden_x: free an x of the reference can fail the proof but never pass it, so such findings are
# listed for review and the run goes on
grep -E '^(x|z|undriven|full_case|parallel_case|latch|async) ' "$work/in/findings.txt" | sed 's/^/reference finding: /' || true

# NETLIST
# The scan outputs carry the chains, which the RTL ties low
"$root/scripts/remove_ports" "$level" "$netlist" "$work/in/netlist.v" "$scan_out" || fail "could not take $scan_out off $netlist"

# JOB
quote() { local item out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }
sed -e "s|@TOP@|$level|g" -e "s|@LIBERTY@|$(quote "${libraries[@]}")|" -e "s|@CLOCKS@|$(quote "${clocks[@]}")|" \
    -e "s|@SCAN_ENABLE@|$scan_enable|" -e "s|@THREADS@|$threads|" "$root/tools/eqcheck_job.yaml" > "$work/job.yaml"
# Several clocks need the control rule off, so glitches and crossings go unchecked there
if (( ${#clocks[@]} > 1 )); then echo "control_rule: off" >> "$work/job.yaml"; fi

# PROOF
start=$SECONDS
set +e
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
set -e
verdict=$(grep -h -o 'Verdict: .*' "$work/eqcheck.out" | tail -1)
echo "$level: $verdict (exit $status, $((SECONDS - start)) s, $work)"
if (( status != 0 )); then grep -h 'Found difference' "$work/eqcheck.out" | head -4 || true; fi
if (( status == 0 )) && [[ $verdict != "Verdict: EQUIVALENT (exit 0)"* ]]; then
  fail "exit 0 without an equivalent verdict, see $work/eqcheck.out"
fi
exit $status
