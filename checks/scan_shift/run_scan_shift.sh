#!/bin/sh
# ============================================================================
# run_scan_shift.sh
# Scan shift simulation of the stitched netlist
# ============================================================================
# usage: CHAINS_DIR=build/pcc_demap WORK_DIR=build/scan_shift checks/scan_shift/run_scan_shift.sh
# CHAINS_DB names a later database of the same chains, such as the routed one.
set -u

here=$(cd "$(dirname "$0")" && pwd)
chains_dir=${CHAINS_DIR:-build/pcc_demap}
chains_db=${CHAINS_DB:-$chains_dir/chains.odb}
work=${WORK_DIR:-build/scan_shift}
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

fail() {
    echo "SCAN SHIFT CHECK FAIL: $*"
    exit 1
}

models="$libs/sg13g2_stdcell/verilog/sg13g2_udp.v
        $libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $libs/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
        $libs/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $libs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in "$chains_db" "$chains_dir/chains.txt" "$here/scan_shift_tb.v" $models; do
    [ -f "$file" ] || fail "no $file"
done

# The kit's flip-flop models switch Q with no delay. Behind a clock tree,
# whose buffers each add a delta cycle, a register then takes its
# neighbour's new value on the same edge and the chain loses bits. A
# run-time copy of the models gives every flip-flop's Q and Q_N 10 ps.
cells=$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v
mkdir -p "$work/models"
sed -e '/^module sg13g2_s\{0,1\}df/,/^endmodule/ s/^\([[:space:]]*\)buf (Q/\1buf #0.01 (Q/' \
    "$cells" > "$work/models/sg13g2_stdcell_qdelay.v" || fail "cannot copy $cells"
[ "$(grep -c 'buf #0.01 (Q' "$work/models/sg13g2_stdcell_qdelay.v")" -ge 10 ] \
    || fail "the flip-flop models in $cells did not take their Q delay"
models=$(echo $models | sed "s|$cells|$work/models/sg13g2_stdcell_qdelay.v|")

# ----------------------------------------------------------------------------
# Netlists and bench tables
# ----------------------------------------------------------------------------

rm -f "$work"/*.v "$work"/*.vh "$work"/*.vvp "$work"/*.log
env CHAINS_DB="$chains_db" CHAINS_TXT="$chains_dir/chains.txt" WORK_DIR="$work" \
    timeout 300 openroad -exit -no_init -threads 2 -log "$work/netlist.log" "$here/netlist.tcl" >/dev/null 2>&1 \
    || fail "netlist not written, see $work/netlist.log"
for file in netlist.v netlist_faulty.v chain_order.vh canceller_outputs.vh; do
    [ -s "$work/$file" ] || fail "no $work/$file"
done

lengths=$(awk '!/^#/ { count[$1]++ }
               END { for (chain = 0; chain < 8; chain++) if (count[chain] > 0) printf "+length%d=%d ", chain, count[chain] }' \
          "$chains_dir/chains.txt")
[ "$(echo $lengths | wc -w)" -eq 8 ] || fail "chains.txt does not hold 8 chains"
echo "Chain lengths: $lengths"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

for netlist in netlist netlist_faulty; do
    timeout 300 iverilog -g2005 -s scan_shift_tb -I "$work" -o "$work/$netlist.vvp" \
        "$here/scan_shift_tb.v" "$work/$netlist.v" $models >"$work/$netlist.compile.log" 2>&1 \
        || fail "$netlist does not compile, see $work/$netlist.compile.log"
done

# ----------------------------------------------------------------------------
# Shift runs
# ----------------------------------------------------------------------------

# The three runs are independent and take a few minutes each, so they run
# side by side.
timeout 900 vvp -n "$work/netlist.vvp" $lengths >"$work/shift_on.log" 2>&1 &
on_run=$!
timeout 900 vvp -n "$work/netlist.vvp" $lengths +canceller_off >"$work/shift_off.log" 2>&1 &
off_run=$!
timeout 900 vvp -n "$work/netlist_faulty.vvp" $lengths >"$work/shift_faulty.log" 2>&1 &
faulty_run=$!
wait $on_run
wait $off_run
wait $faulty_run

status=0
for run in on off; do
    grep "^chains" "$work/shift_$run.log"
    if grep -q "^SCAN SHIFT PASS" "$work/shift_$run.log"; then
        echo "canceller $run: PASS"
    else
        grep -m 5 "^ERROR" "$work/shift_$run.log"
        echo "canceller $run: FAIL, see $work/shift_$run.log"
        status=1
    fi
done

# The faulty copy must finish and fail at the chain that was broken.
if grep -q "^SCAN SHIFT FAIL" "$work/shift_faulty.log" && grep -q "scan_out\[5\]" "$work/shift_faulty.log"; then
    echo "faulty copy: fails as it must ($(grep "^SCAN SHIFT FAIL" "$work/shift_faulty.log"))"
    grep -m 2 "^ERROR" "$work/shift_faulty.log"
else
    echo "faulty copy: not caught, see $work/shift_faulty.log"
    status=1
fi

[ $status -eq 0 ] && echo "SCAN SHIFT CHECK PASS" || echo "SCAN SHIFT CHECK FAIL"
exit $status
