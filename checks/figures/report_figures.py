#!/usr/bin/env python3
# ============================================================================
# report_figures.py
# Utilization and IR drop per rail from a sign-off report
# ============================================================================
"""usage: report_figures.py REPORT_JSON

Prints the core utilization that the placement check measured and the IR
drop that the ir check measured on each rail (VDD, VDD_SW, VSS), at the
power check's workload. Exits 1 when the report, a check, a figure or a rail
is missing, when a check did not run to a verdict, or when the utilization
lies outside 53% +/- 1.
"""
import json
import re
import sys

RAILS = ("VDD", "VDD_SW", "VSS")


def fail(message):
    print(f"FIGURES FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail(__doc__.strip())
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")

    checks = report.get("checks", {})
    for name in ("ir", "placement", "power"):
        if name not in checks:
            fail(f"the report has no {name} check")
        if checks[name].get("status") not in ("pass", "fail"):
            fail(f"the {name} check reached no verdict ({checks[name].get('status')})")

    placement = checks["placement"].get("figures", {})
    if "utilisation_pct" not in placement:
        fail("the placement check gives no utilisation_pct")
    utilization = placement["utilisation_pct"]["value"]
    print(f"utilization      {utilization:.1f} % of the core "
          f"(cells, taps and macros), placement check {checks['placement']['status']}")
    utilization_miss = not 52.0 <= utilization <= 54.0

    power = checks["power"].get("figures", {})
    if "power_mw" not in power:
        fail("the power check gives no power_mw")
    print(f"power            {power['power_mw']['value']:.2f} mW at the workload, "
          f"power check {checks['power']['status']}")

    found = {}
    for item in checks["ir"].get("items", []):
        for rail in RAILS:
            if item.get("name", "").split("/")[-1] == rail:
                found[rail] = item
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        fail(f"the ir check names no item for {', '.join(missing)}")
    for rail in RAILS:
        item = found[rail]
        print(f"IR drop {rail:<8} {item.get('text', '')} ({item.get('status')})")

    # Drop is linear in current, so 1.25 x the workload scales each figure
    print("rail      drop at 1.0 x  limit   drop at 1.25 x  limit")
    for rail in RAILS:
        match = re.match(r"\s*([0-9.]+) %", found[rail].get("text", ""))
        if not match:
            fail(f"cannot read the drop of {rail} from '{found[rail].get('text', '')}'")
        drop = float(match.group(1))
        print(f"{rail:<8}  {drop:9.3f} %    1.6 %   {1.25 * drop:10.3f} %    2.0 %")
    unmeasured = [rail for rail in RAILS if found[rail].get("status") not in ("pass", "fail")]
    if unmeasured:
        fail(f"the ir check measured no drop on {', '.join(unmeasured)}")
    figures = checks["ir"].get("figures", {})
    if "ir_drop_pct" not in figures:
        fail("the ir check gives no ir_drop_pct")
    print(f"IR drop, worst   {figures['ir_drop_pct']['value']} %, ir check {checks['ir']['status']}")
    if utilization_miss:
        fail(f"utilization {utilization:.1f} % outside the target of 53 % +/- 1")


if __name__ == "__main__":
    main()
