#!/bin/sh
# ============================================================================
# run.sh
# Equivalence proof of a surviving residual estimator mutant
# ============================================================================

set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
seconds=110

fail() {
    echo "FORMAL MUTANTS FAIL: ${mutant:-}: $1"
    exit 1
}

usage="usage: run.sh power_first|event_x [faulty]"
[ $# -ge 1 ] && [ $# -le 2 ] || { echo "$usage"; exit 2; }
mutant=$1
mode=${2:-proof}

# Mutants and their bad inputs. The faulty power_first case writes
# error_power_first on the phase-1 sample only, and the faulty event_x case
# lets samples come 3 cycles apart.
spacing=4
case "$mutant:$mode" in
    power_first:proof)  edit=power_first;        changed=error_power_first ;;
    power_first:faulty) edit=power_first_phase1; changed=error_power_first ;;
    event_x:proof)      edit=event_x;            changed=event_x ;;
    event_x:faulty)     edit=event_x;            changed=event_x; spacing=3 ;;
    *) echo "$usage"; exit 2 ;;
esac

command -v yosys > /dev/null 2>&1 || fail "yosys not found"
command -v python3 > /dev/null 2>&1 || fail "python3 not found"
command -v timeout > /dev/null 2>&1 || fail "timeout not found"

scratch=${SCRATCH:-$root/build/formal_mutants}/$mutant.$mode
mkdir -p "$scratch" || fail "cannot create $scratch"
scratch=$(cd "$scratch" && pwd)
log=$scratch/mutants_proof.log
rm -f "$log" "$scratch/residual_est_mutant.v"

# ----------------------------------------------------------------------------
# Mutant copy
# ----------------------------------------------------------------------------

python3 "$here/make_mutant.py" "$root/rtl/residual_est.v" "$scratch/residual_est_mutant.v" "$edit" \
    || fail "no mutant copy"
echo "mutant: $edit, changed register $changed, sample spacing $spacing"
diff "$root/rtl/residual_est.v" "$scratch/residual_est_mutant.v" || true

MUTANTS_HERE=$here
MUTANTS_RTL_DIR=$root/rtl
MUTANTS_COPY=$scratch/residual_est_mutant.v
MUTANTS_CHANGED=$changed
MUTANTS_SPACING=$spacing
MUTANTS_SCRATCH=$scratch
MUTANTS_MODE=$mode
export MUTANTS_HERE MUTANTS_RTL_DIR MUTANTS_COPY MUTANTS_CHANGED MUTANTS_SPACING MUTANTS_SCRATCH MUTANTS_MODE

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

status=0
timeout $seconds yosys -q -l "$log" -c "$here/mutants_proof.tcl" > "$scratch/yosys_output.txt" 2>&1 || status=$?
[ -f "$log" ] || fail "yosys wrote no log (exit $status)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Only a clean exit with both halves proven at the same length passes.
# A counterexample, a time-out, a crash or an induction that runs out of
# steps all fail. A faulty case must end in a counterexample from reset.
grep -E "^(Base case for induction length|Induction step proven|SAT (temporal induction )?proof finished|Reached maximum number|Interrupted SAT solver|ERROR)" "$log" || true
if [ $status -eq 124 ]; then
    fail "yosys stopped after $seconds s"
fi
if grep -q -E "model found( for base case)?: FAIL" "$log"; then
    first=$(awk '$1 ~ /^[0-9]+$/ && $2 ~ /_ok$/ && $3 == "0" { sub(/^\\/, "", $2); print $1, $2 }' "$log" \
        | sort -n | awk 'NR == 1 { cycle = $1 } $1 == cycle { names = names " " $2 } END { if (cycle != "") print " at cycle " cycle ", false:" names }')
    fail "counterexample from reset$first, trace in $log"
fi
if [ $status -ne 0 ]; then
    fail "yosys exited with $status, see $log"
fi
if [ "$mode" = faulty ]; then
    fail "no counterexample in the bounded check, see $log"
fi
if grep -q -E "FAIL!|TIMEOUT|^ERROR" "$log"; then
    fail "proof not finished, see $log"
fi
length=$(sed -n 's/^\*\* Trying induction with length \([0-9]*\) \*\*$/\1/p' "$log" | tail -n 1)
[ -n "$length" ] || fail "no induction in $log"
grep -q "^Base case for induction length $length proven\.$" "$log" || fail "base case at length $length not proven"
[ "$(grep -c "^Induction step proven: SUCCESS!$" "$log" || true)" -eq 1 ] || fail "induction step not proven"

echo "FORMAL MUTANTS PASS: $mutant, base case and induction step proven at length $length"
