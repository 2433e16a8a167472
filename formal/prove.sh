#!/bin/bash
# Usage: prove.sh ITEM OUTDIR WALL_SECONDS
# Runs one formal check of the lane's surviving mutants and writes OUTDIR/ITEM/result.txt. The exit code is
# 0 only when the check gave the result it is expected to give; an undecided run or a time-out fails.
set -uo pipefail
item=$1 outdir=$2 wall=$3
root=$(cd "$(dirname "$0")/.." && pwd)
formal=$root/formal
work=$outdir/$item
rm -rf "$work"
mkdir -p "$work"
log=$work/run.log
mapfile -t rtl < <(jq -r '.files[] | "'"$root"'/" + .' "$root/designs/srm_lane.json")
boxes="read_verilog -sv -lib $root/sim/fakeram_256x128.sv $root/sim/ICGx1_ASAP7_75t_R.sv"
cells="ICGx1_ASAP7_75t_R"

report() {
  local status=$1 message=$2
  printf '%s  %-22s %s (%d s)\n' "$status" "$item" "$message" "$SECONDS" | tee "$work/result.txt"
  [[ $status == PASS ]]
}

# Verdict of a run from its log: proved, fails (a counterexample), or undecided
verdict() {
  if grep -q "Induction step proven: SUCCESS!\|SAT proof finished - no model found: SUCCESS!\|^UNSATISFIABLE" "$log"; then
    echo proved
  elif grep -q "Reached maximum number of time steps -> proof failed.\|SAT proof finished - model found: FAIL!\|^SATISFIABLE" "$log"; then
    echo fails
  else
    echo undecided
  fi
}

# Flat model of a top in formal/, with the banks cut out and every clock gate turned into an enable
flatten() {
  local top=$1; shift
  local settings=$1; shift
  yosys -q -l "$work/read.log" -p "$boxes
    read_slang --top $top $settings ${rtl[*]} $* $formal/lane_formal_pkg.sv $formal/$top.sv
    proc
    flatten
    delete t:fakeram_256x128
    $EXTRA_READ
    opt_clean
    write_rtlil $work/flat.il" > /dev/null 2>&1 || { echo "reading $top failed, see $work/read.log" >&2; return 1; }
  python3 "$formal/ungate.py" $cells "$work/flat.il" "$work/ungated.il" >> "$log" || return 1
}

# One-step induction: every assertion, assumed in a step, must hold in the next
induction() {
  local model=$1; shift
  timeout $((wall + 60)) yosys -l "$log.sat" -p "read_rtlil $model
    chformal -lower
    setundef -undriven -anyseq
    opt -nodffe -nosdff
    sat -tempinduct-inductonly -prove-asserts -set-assumes -maxsteps 1 -timeout $wall $*" > /dev/null 2>&1
  local status=$?
  cat "$log.sat" >> "$log"
  return $status
}

# Checks that failed in the second step of a counterexample, by their names
failed_checks() {
  grep -E '^ +2 +\\' "$log" | awk '$3 == "0" {print $2}' | grep -E 'match|holds|share_held' | sed 's/^\\//' \
    | sed 's/share_held\.[0-9]*_/next state of /' | sort -u | head -8 | paste -sd, -
}

EXTRA_READ=""
case $item in
  mutant-*-assumed|mutant-*-dropped)
    number=$(cut -d- -f2 <<< "$item")
    assumed=1; [[ $item == *-dropped ]] && assumed=0
    mapfile -t copies < <(python3 "$formal/mutate.py" "$number" "$work/rtl" 2>> "$log") \
      || { report FAIL "no mutated copy"; exit 1; }
    kept=""
    if (( number == 21 )); then
      kept="captured,m_poison,m_error,m_cum,m_held,m_start,m_stop,w_poison,w_error,w_cum,w_held,w_start,w_stop"
      kept+=",w_measure,buffer_line,lupd_data,u_inject.write_bit"
      checks="ports_match control_holds g_stored.writes_match g_stored.injections_match g_stored.m_lines_match"
      checks+=" g_stored.w_lines_match g_stored.buffer_lines_match g_stored.measures_match u_gold.w_valid u_gold.w_cmd"
    else
      EXTRA_READ="connect -set u_gate.bank_data u_gold.bank_data"
      checks="ports_match control_holds g_equal.writes_match"
    fi
    flatten lane_mutant_miter "-G MUTANT=$number -G ASSUMED=$assumed" "${copies[@]}" || { report FAIL "could not build the miter"; exit 1; }
    python3 "$formal/share.py" u_gold u_gate "$kept" "$work/ungated.il" "$work/shared.il" >> "$log" \
      || { report FAIL "could not share the state"; exit 1; }
    shows=""
    for check in $checks; do shows+=" -show $check"; done
    (( assumed )) || shows+=" -show-inputs -show-regs -dump_vcd $work/counterexample.vcd"
    induction "$work/shared.il" $shows || { report FAIL "the prover stopped, see $log"; exit 1; }
    result=$(verdict)
    grep -h "^mutant\|share.py\|ungate.py" "$log" | sed 's/^/  /'
    if (( assumed )); then
      [[ $result == proved ]] && report PASS "no difference under the property, unbounded (1-step induction)" && exit 0
      report FAIL "expected a proof, got: $result within $wall s"; exit 1
    fi
    [[ $result == fails ]] && report PASS "difference found without the property: $(failed_checks)" && exit 0
    report FAIL "expected a difference, got: $result"; exit 1
    ;;

  stored|stored-bad)
    extra=-1; [[ $item == stored-bad ]] && extra=5
    sources="$root/rtl/srm_lane_ecc_encode.sv $root/rtl/srm_lane_ecc_decode.sv $root/rtl/srm_lane_inject.sv"
    yosys -q -l "$work/read.log" -p "read_slang --top lane_ecc_lemma -G EXTRA_BIT=$extra $sources $formal/lane_ecc_lemma.sv
      proc; flatten; chformal -lower; expose -evert-dff; delete -output w:*; opt_clean
      setundef -undriven -anyseq; techmap; opt -fast; aigmap; write_aiger -zinit $work/lemma.aig" > /dev/null 2>&1 \
      || { report FAIL "could not build the lemma"; exit 1; }
    # Global BDDs of the failure outputs: every one is constant 0 when the lemma holds
    timeout "$wall" yosys-abc -c "read_aiger $work/lemma.aig; strash; collapse; strash; orpos; print_stats; dsat" \
      > "$log" 2>&1 || { report FAIL "the prover stopped or timed out"; exit 1; }
    result=$(verdict)
    if [[ $item == stored ]]; then
      [[ $result == proved ]] && report PASS "decoded flags and line do not depend on the error position (BDD, all inputs)" && exit 0
      report FAIL "expected a proof, got: $result"; exit 1
    fi
    [[ $result == fails ]] && report PASS "a third flipped bit breaks the lemma" && exit 0
    report FAIL "expected a failure, got: $result"; exit 1
    ;;

  merge-window|merge-window-long)
    short=1; [[ $item == merge-window-long ]] && short=0
    sources="$root/rtl/srm_lane_merge.sv $formal/lane_formal_pkg.sv $formal/lane_merge_lemma.sv"
    yosys -q -l "$work/read.log" -p "read_slang --top lane_merge_lemma -G SHORT_RANGES=$short $sources
      proc; flatten; chformal -lower; setundef -undriven -anyseq; opt_clean; write_rtlil $work/lemma.il" > /dev/null 2>&1 \
      || { report FAIL "could not build the lemma"; exit 1; }
    timeout $((wall + 60)) yosys -l "$log" -p "read_rtlil $work/lemma.il
      sat -prove-asserts -set-assumes -timeout $wall -show-inputs" > /dev/null 2>&1 \
      || { report FAIL "the prover stopped, see $log"; exit 1; }
    result=$(verdict)
    if [[ $item == merge-window ]]; then
      [[ $result == proved ]] && report PASS "every merge keeps a line in the window (all inputs)" && exit 0
      report FAIL "expected a proof, got: $result within $wall s"; exit 1
    fi
    [[ $result == fails ]] && report PASS "a range of more than 248 CSNs breaks the window" && exit 0
    report FAIL "expected a failure, got: $result"; exit 1
    ;;

  lane-window|lane-window-long)
    short=1; [[ $item == lane-window-long ]] && short=0
    flatten lane_window_proof "-G SHORT_RANGES=$short" || { report FAIL "could not build the proof"; exit 1; }
    induction "$work/ungated.il" || { report FAIL "the prover stopped, see $log"; exit 1; }
    result=$(verdict)
    if [[ $item == lane-window ]]; then
      [[ $result == proved ]] && report PASS "the window invariants hold, given the merge lemma (1-step induction)" && exit 0
      report FAIL "expected a proof, got: $result within $wall s"; exit 1
    fi
    [[ $result == fails ]] && report PASS "ranges of any length break the invariants" && exit 0
    report FAIL "expected a failure, got: $result"; exit 1
    ;;

  inject-sim|inject-sim-unchanged)
    mutant=21; [[ $item == inject-sim-unchanged ]] && mutant=0
    "$root/tools/lane_inject_sim.sh" "$work/sim" $mutant > "$log" 2>&1
    status=$?
    grep -E '^(RESULT|DIFF|WRITE|WORD|READ)' "$log" | sed 's/^/  /'
    if [[ $item == inject-sim ]]; then
      (( status == 0 )) && report PASS "$(grep -h '^RESULT double' "$log" | sed 's/^RESULT //')" && exit 0
      report FAIL "the simulation of mutant 21 failed (exit $status), see $log"; exit 1
    fi
    (( status == 1 )) && grep -q "expected differences only on lupd_data" "$work/sim/sim.log" \
      && report PASS "an unchanged copy shows no difference, and the testbench fails" && exit 0
    report FAIL "expected the testbench to fail on an unchanged copy (exit $status), see $log"; exit 1
    ;;

  *)
    echo "prove.sh: unknown item $item" >&2
    exit 2
    ;;
esac
