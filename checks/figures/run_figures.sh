#!/bin/sh
# ============================================================================
# run_figures.sh
# Figure check on a sign-off report and a faulty copy
# ============================================================================
# usage: run_figures.sh REPORT_JSON SCRATCH
set -eu

report=$1
scratch=$2
here=$(dirname "$0")
mkdir -p "$scratch"

[ -f "$report" ] || { echo "FIGURES FAIL: no report $report"; exit 1; }

python3 - "$report" "$scratch/faulty_report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
report.get("checks", {}).pop("ir", None)
json.dump(report, open(sys.argv[2], "w"))
PY
if python3 "$here/report_figures.py" "$scratch/faulty_report.json" > "$scratch/faulty.log" 2>&1; then
    echo "FIGURES FAIL: the script passed a report without its ir check"
    exit 1
fi
grep -q "the report has no ir check" "$scratch/faulty.log" || { echo "FIGURES FAIL: unexpected message on the faulty report"; cat "$scratch/faulty.log"; exit 1; }
echo "figures script fails on the faulty report, as it must"

python3 "$here/report_figures.py" "$report"
