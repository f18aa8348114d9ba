#!/usr/bin/env python3
"""Adds the static IR drops of the tile and the top from their sign-off reports.

The drops of the two levels add, so the specification shares the 2% per rail out: at most 0.5%
inside the tile and 1.5% in the top's grid. Each report gives ir_drop_pct, its worst rail, so
the sum of the two figures bounds the drop of every rail. A report that cannot be read, names
another top, or lacks the figure fails the check.

Seen to fail: a tile report whose ir check did not run (no ir_drop_pct) ends with
"FAIL dfe_tile: no ir_drop_pct" and exit status 1, as does a top report with a figure of 1.6.
"""

import argparse
import json
import sys

LIMITS = {"dfe_tile": 0.5, "dfe_top": 1.5}
TOTAL = 2.0


def figure(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        return None, f"cannot read {path}: {error}"
    if report.get("top") != level:
        return None, f"{path} is the report of {report.get('top')!r}, not {level}"
    figures = dict(report.get("figures") or {})
    figures.update(((report.get("checks") or {}).get("ir") or {}).get("figures") or {})
    value = figures.get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        status = ((report.get("checks") or {}).get("ir") or {}).get("status", "not run")
        return None, f"no ir_drop_pct in {path} (ir check {status}, verdict {report.get('verdict')})"
    return float(value), None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("tile_report", help="report.json of the tile's sign-off run")
    parser.add_argument("top_report", help="report.json of the top's sign-off run")
    arguments = parser.parse_args()

    failed = 0
    values = []
    for level, path in (("dfe_tile", arguments.tile_report), ("dfe_top", arguments.top_report)):
        value, problem = figure(path, level)
        if problem:
            print(f"FAIL {level}: {problem}")
            failed += 1
            continue
        ok = value <= LIMITS[level]
        failed += not ok
        values.append(value)
        print(f"{'PASS' if ok else 'FAIL'} {level}: {value:.3f}% (at most {LIMITS[level]}%)")
    if len(values) == 2:
        ok = sum(values) <= TOTAL
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} both levels: {sum(values):.3f}% in all (at most {TOTAL}%)")
    print(f"{'FAIL' if failed else 'PASS'} IR drop: {failed} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
