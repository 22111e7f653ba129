#!/bin/bash
# ============================================================================
# run_structure.sh
# Structure check on the placed design and faulty copy
# ============================================================================

set -u
here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../../build/pcc_demap}
scratch=${SCRATCH:-/var/cache/pcc_demap/gate/structure}
export CELL_LIB=${CELL_LIB:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
openroad_cmd="openroad -exit -no_init -threads 1"

# Placed database, or the global placement until there is one
if [ -n "${IN_DB:-}" ]; then
    source_db=$IN_DB
elif [ -f "$build/place.odb" ]; then
    source_db=$build/place.odb
else
    source_db=$build/global_place.odb
fi
mkdir -p "$scratch"
cp "$source_db" "$scratch/design.odb" || { echo "STRUCTURE FAIL: cannot copy $source_db"; exit 2; }
echo "design: $source_db"

# ----------------------------------------------------------------------------
# Design as built
# ----------------------------------------------------------------------------

IN_DB=$scratch/design.odb $openroad_cmd -log "$scratch/structure.log" "$here/check_structure.tcl" > /dev/null 2>&1
status=$?
grep -E "^(FAIL|NOTE|STRUCTURE)|^[A-Za-z].* +[0-9]+$" "$scratch/structure.log" | grep -v "^\[INFO"
if [ $status -eq 0 ] && ! grep -q "^STRUCTURE PASS" "$scratch/structure.log"; then
    status=2
fi

# ----------------------------------------------------------------------------
# Faulty copy, which must fail on both faults
# ----------------------------------------------------------------------------

if [ "${SKIP_FAULTY:-0}" != 1 ]; then
    IN_DB=$scratch/design.odb OUT_DB=$scratch/faulty.odb $openroad_cmd -log "$scratch/break.log" "$here/break_structure.tcl" > /dev/null 2>&1
    IN_DB=$scratch/faulty.odb $openroad_cmd -log "$scratch/structure_faulty.log" "$here/check_structure.tcl" > /dev/null 2>&1
    faulty_status=$?
    if [ $faulty_status -eq 1 ] \
        && grep -q "^FAIL  net .* without a clamp" "$scratch/structure_faulty.log" \
        && grep -q "^FAIL  .* is on VDD, not VDD_SW" "$scratch/structure_faulty.log"; then
        echo "faulty copy: fails on the bypassed clamp and the wrong supply, as it must"
    else
        echo "faulty copy: NOT caught (see $scratch/structure_faulty.log)"
        status=2
    fi
fi

exit $status
