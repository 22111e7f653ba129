#!/bin/bash
# ============================================================================
# run_fourstate.sh
# Four-state netlist runs A, B and C in Icarus
# ============================================================================

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
run=${1:-a}
fault=${2:-}
fault_target=${3:-}
netlist=${NETLIST:-$root/build/pcc_demap/synth.v}
scratch=${SCRATCH:-/var/cache/pcc_demap/gate/fourstate}
work=$scratch/run_$run${fault_target:+_$fault_target}
models=$(make -s --no-print-directory -C "$root" --eval 'print-%: ; @echo $($*)' print-CELL_MODELS print-SRAM_MODELS)
sram_core=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

abort() {
    echo "RUN $run FAIL: $1"
    exit 2
}

case "$run" in
    a|b|c) ;;
    *) abort "run is a, b or c, then optionally --bypass CLAMP_CELL, --unreset OUTPUT_PORT, --unreset-instance REGISTER or --cut-reset RESET_NET" ;;
esac

# ----------------------------------------------------------------------------
# Netlist copy and lists
# ----------------------------------------------------------------------------

mkdir -p "$work"
cp "$netlist" "$work/netlist.v" || abort "no netlist $netlist"
case "$fault" in
    --bypass|--unreset|--unreset-instance|--cut-reset)
        python3 "$here/netlist_lists.py" "$work/netlist.v" "$fault" "$fault_target" --faulty "$work/faulty.v" || abort "faulty copy not made"
        mv "$work/faulty.v" "$work/netlist.v" ;;
    "") ;;
    *) abort "unknown option $fault" ;;
esac
# SWITCHED_LIST names the VDD_SW instances of a layout, whose added cells
# carry no unit path.
python3 "$here/netlist_lists.py" "$work/netlist.v" --out-dir "$work" ${SWITCHED_LIST:+--switched "$SWITCHED_LIST"} \
    || abort "netlist lists not made"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

# The kit's flip-flop models switch Q with no delay. Behind a clock tree,
# whose buffers each add a delta cycle, a register then takes its
# neighbour's new value on the same edge. A run-time copy of the models
# gives every flip-flop's Q and Q_N 10 ps.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
mkdir -p "$work/models"
sed -e '/^module sg13g2_s\{0,1\}df/,/^endmodule/ s/^\([[:space:]]*\)buf (Q/\1buf #0.01 (Q/' \
    "$cells" > "$work/models/sg13g2_stdcell_qdelay.v" || abort "cannot copy $cells"
[ "$(grep -c 'buf #0.01 (Q' "$work/models/sg13g2_stdcell_qdelay.v")" -ge 10 ] \
    || abort "the flip-flop models in $cells did not take their Q delay"
models=$(echo $models)
case " $models " in
    *" $cells "*) models=$(echo $models | sed "s|$cells|$work/models/sg13g2_stdcell_qdelay.v|") ;;
    *) abort "the cell models do not include $cells" ;;
esac

# FUNCTIONAL selects the SRAM models' untimed view, whose inputs need no
# timing checks to reach the array.
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -I "$work" -o "$work/sim.vvp" \
    "$here/fourstate_tb.sv" "$work/netlist.v" $models "$sram_core" 2> "$work/compile.log" \
    || { grep -v "sorry: ifnone" "$work/compile.log" | tail -20; abort "compile failed"; }
if [ "$run" = a ]; then
    vvp -n "$work/sim.vvp" +run=a +cases="$root/tests/cases" +events="$work/events.txt" > "$work/sim.log" 2>&1 &
    real_run=$!
    vvp -n "$work/sim.vvp" +run=a +reference +cases="$root/tests/cases" +events="$work/events_reference.txt" > "$work/reference.log" 2>&1 &
    reference_run=$!
    wait $real_run
    status=$?
    wait $reference_run
else
    vvp -n "$work/sim.vvp" +run=$run +cases="$root/tests/cases" > "$work/sim.log" 2>&1
    status=$?
fi
grep -E "^(ERROR|NOTE|RUN|off:|on:|VDD register|errors of kind|    never known)" "$work/sim.log" | head -60

# ----------------------------------------------------------------------------
# Unknowns that only the canceller's loss of power explains
# ----------------------------------------------------------------------------

if [ "$run" = a ]; then
    grep -q "^RUN a" "$work/reference.log" || { status=2; echo "reference run did not finish"; }
    sort -u "$work/events.txt" > "$work/events_sorted.txt"
    sort -u "$work/events_reference.txt" > "$work/events_reference_sorted.txt"
    comm -23 "$work/events_sorted.txt" "$work/events_reference_sorted.txt" | sort -n > "$work/events_new.txt"
    echo "VDD registers turning unknown: $(wc -l < "$work/events_sorted.txt"), in the reference run $(wc -l < "$work/events_reference_sorted.txt"), only with the canceller off $(wc -l < "$work/events_new.txt")"
    head -12 "$work/events_new.txt" | sed 's/^/    canceller-caused: /'
    [ -s "$work/events_new.txt" ] && status=1
fi

echo "run time $(( $(date +%s) - start )) s, log $work/sim.log"
if [ $status -ne 0 ] || ! grep -q "^RUN $run PASS" "$work/sim.log"; then
    exit 1
fi
exit 0
