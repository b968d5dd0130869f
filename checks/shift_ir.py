#!/usr/bin/env python3
"""Drop in the partition's worst 2 ns shift slot, from its shift-phase sign-off run.

    shift_ir.py REPORT_JSON LIMITS_TOML [--factor 5]

Sign-off averages power over whole cycles of the mode's clock, and the
partition's shift mode clocks it once every 10 ns (its group's pulse), so its
shift run measures the drop at the average over the shift phase. The
specification judges one group's edge averaged over its 2 ns slot. Static
drop is linear in the current, and no slot holds more than the energy of a
whole 10 ns cycle, so five times the average bounds the worst slot. The top's
clock port runs the 2 ns test clock, and sign-off judges its slots directly.
"""

import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("limits")
    parser.add_argument("--factor", type=float, default=5.0)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, ValueError) as error:
        print(f"shift_ir: FAIL, {error}")
        return 1

    figures = report.get("figures", {})
    limit = limits.get("limits", {}).get("ir_drop_pct")
    name = report.get("name", args.report)
    if "ir_drop_pct" not in figures or "power_mw" not in figures:
        print(f"shift_ir: FAIL, {name} has no ir_drop_pct or power_mw figure")
        return 1
    if limit is None:
        print(f"shift_ir: FAIL, {args.limits} sets no ir_drop_pct")
        return 1
    checks = report.get("checks", {})
    ir_check = checks.get("ir") if isinstance(checks, dict) else None
    if not isinstance(ir_check, dict) or ir_check.get("status") not in ("pass", "fail"):
        print(f"shift_ir: FAIL, the ir check of {name} did not run")
        return 1

    average = float(figures["ir_drop_pct"])
    slot = average * args.factor
    verdict = "pass" if slot <= limit else "FAIL"
    print(f"shift_ir: {verdict}, {name}: {average:.3f}% at {float(figures['power_mw']):.2f} mW over the shift phase, "
          f"{slot:.3f}% in the worst 2 ns slot (x{args.factor:g}), limit {limit}%")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
