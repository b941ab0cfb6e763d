#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_total.py  Static IR drop of slice and subsystem together
# ----------------------------------------------------------------------------

import json
import sys

LIMIT_PCT = 3.0


def level_drop(name, path):
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except OSError:
        return None, f"FAIL report: {name} has no sign-off report at {path}"
    except json.JSONDecodeError as error:
        return None, f"FAIL report: {name} report {path} is not readable ({error})"

    figures = report.get("figures", {})
    drop = figures.get("ir_drop_pct")
    if drop is None:
        drop = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    if drop is None:
        return None, f"FAIL ir_drop_pct: {name} report {path} has no ir_drop_pct"
    return float(drop), None


def main(arguments):
    if len(arguments) != 2:
        print("usage: ir_total.py SLICE_REPORT TOP_REPORT")
        return 1

    drops = {}
    failures = []
    for name, path in zip(("corr_slice", "corr_top"), arguments):
        drop, failure = level_drop(name, path)
        if failure:
            failures.append(failure)
        else:
            drops[name] = drop
            print(f"{name:10s} {drop:6.3f} %  ({path})")

    for failure in failures:
        print(failure)
    if failures:
        print("ir total: FAIL")
        return 1

    # Each report gives its worst rail, so the sum bounds every rail.
    total = drops["corr_slice"] + drops["corr_top"]
    if total > LIMIT_PCT:
        print(f"FAIL ir_total: {total:.3f} % (limit {LIMIT_PCT} %, worst rail of each level)")
        print("ir total: FAIL")
        return 1
    print(f"PASS ir_total: {total:.3f} % (limit {LIMIT_PCT} %, worst rail of each level)")
    print("ir total: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
