#!/usr/bin/env python3
"""Adds the static IR drops of the tile and the top from their sign-off reports.

The drops of the two levels add, so the specification shares the 2% per rail out: at most 0.5%
inside the tile and 1.5% in the top's grid. Each report gives ir_drop_pct, its worst rail, and an
item for each rail; the two levels' drops of each rail are added, or the two worst figures where a
report lists no rails. A report that cannot be read, names another top, lacks the figure or has
an unread rail item fails the check.

Seen to fail: a tile report whose ir check did not run (no ir_drop_pct) ends with
"FAIL dfe_tile: no ir_drop_pct" and exit status 1, as does a top report with a figure of 1.6.
"""

import argparse
import json
import re
import sys

LIMITS = {"dfe_tile": 0.5, "dfe_top": 1.5}
TOTAL = 2.0


def drops(path, level):
    """The level's worst drop in percent and the drop of each rail, from its sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        return None, None, f"cannot read {path}: {error}"
    if report.get("top") != level:
        return None, None, f"{path} is the report of {report.get('top')!r}, not {level}"
    check = (report.get("checks") or {}).get("ir") or {}
    value = (report.get("figures") or {}).get("ir_drop_pct")
    if value is None:
        value = (check.get("figures") or {}).get("ir_drop_pct")
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        return None, None, (f"no ir_drop_pct in {path} (ir check {check.get('status', 'not run')}, "
                            f"verdict {report.get('verdict')})")
    rails = {}
    for item in check.get("items") or []:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if not match:
            return None, None, f"{path}: unread item {name}: {item.get('text')!r}"
        rails[name[len("drop/"):]] = float(match.group(1))
    if rails and abs(max(rails.values()) - value) > 1e-3:
        return None, None, f"{path}: the worst rail, {max(rails.values())}%, is not ir_drop_pct {value}%"
    return float(value), rails, None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("tile_report", help="report.json of the tile's sign-off run")
    parser.add_argument("top_report", help="report.json of the top's sign-off run")
    arguments = parser.parse_args()

    failed = 0
    found = {}
    for level, path in (("dfe_tile", arguments.tile_report), ("dfe_top", arguments.top_report)):
        try:
            value, rails, problem = drops(path, level)
        except (AttributeError, TypeError, ValueError) as error:
            value, rails, problem = None, None, f"{path}: unread report layout ({error})"
        if problem:
            print(f"FAIL {level}: {problem}")
            failed += 1
            continue
        ok = value <= LIMITS[level]
        failed += not ok
        found[level] = (value, rails)
        detail = ", ".join(f"{rail} {drop:.3f}%" for rail, drop in sorted(rails.items()))
        print(f"{'PASS' if ok else 'FAIL'} {level}: {value:.3f}% (at most {LIMITS[level]}%){', ' + detail if detail else ''}")

    # each rail's two drops add; without rails in both reports the worst figures stand for every rail
    if len(found) == 2:
        tile, top = found["dfe_tile"], found["dfe_top"]
        if tile[1] and top[1] and set(tile[1]) == set(top[1]):
            sums = {rail: tile[1][rail] + top[1][rail] for rail in tile[1]}
        else:
            sums = {"every rail": tile[0] + top[0]}
        for rail, total in sorted(sums.items()):
            ok = total <= TOTAL
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'} {rail}: {total:.3f}% in all (at most {TOTAL}%)")
    print(f"{'FAIL' if failed else 'PASS'} IR drop: {failed} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
