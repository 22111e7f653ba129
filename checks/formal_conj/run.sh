#!/bin/sh
# ============================================================================
# run.sh
# Induction proof of the delay loop's conjugate operand
# ============================================================================

set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
scratch=${SCRATCH:-$root/build/formal_conj}
seconds=110

fail() {
    echo "FORMAL CONJ FAIL: $1"
    exit 1
}

# DELAY_LOOP names another copy of delay_loop.v, such as a faulty one
CONJ_DELAY_LOOP=${DELAY_LOOP:-$root/rtl/delay_loop.v}
CONJ_RTL_DIR=$root/rtl
CONJ_HERE=$here
export CONJ_DELAY_LOOP CONJ_RTL_DIR CONJ_HERE

command -v yosys > /dev/null 2>&1 || fail "yosys not found"
command -v timeout > /dev/null 2>&1 || fail "timeout not found"
[ -f "$CONJ_DELAY_LOOP" ] || fail "no file $CONJ_DELAY_LOOP"
mkdir -p "$scratch" || fail "cannot create $scratch"
log=$scratch/conj_proof.log
rm -f "$log"
echo "delay loop: $CONJ_DELAY_LOOP"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

status=0
timeout $seconds yosys -q -l "$log" -c "$here/conj_proof.tcl" > "$scratch/yosys_output.txt" 2>&1 || status=$?
[ -f "$log" ] || fail "yosys wrote no log (exit $status)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Only a clean exit with both halves proven at the same length passes.
# A counterexample, a time-out, a crash or an induction that runs out of
# steps all fail.
grep -E "^(Base case for induction length|Induction step proven|SAT temporal induction proof finished|Reached maximum number|Interrupted SAT solver|ERROR)" "$log" || true
if [ $status -eq 124 ]; then
    fail "yosys stopped after $seconds s"
fi
if [ $status -ne 0 ]; then
    grep -q "model found for base case: FAIL" "$log" && fail "counterexample from reset, trace in $log"
    fail "yosys exited with $status, see $log"
fi
if grep -q -E "FAIL!|TIMEOUT|^ERROR" "$log"; then
    fail "proof not finished, see $log"
fi
length=$(sed -n 's/^\*\* Trying induction with length \([0-9]*\) \*\*$/\1/p' "$log" | tail -n 1)
[ -n "$length" ] || fail "no induction in $log"
grep -q "^Base case for induction length $length proven\.$" "$log" || fail "base case at length $length not proven"
[ "$(grep -c "^Induction step proven: SUCCESS!$" "$log" || true)" -eq 1 ] || fail "induction step not proven"

echo "FORMAL CONJ PASS: base case and induction step proven at length $length"
