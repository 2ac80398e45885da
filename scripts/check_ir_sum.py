#!/usr/bin/env python3
# =====================================================================
# check_ir_sum.py
# Static IR drop added over both levels
# =====================================================================
"""Usage: check_ir_sum.py PARTITION_REPORT TOP_REPORT

Each argument is the report.json of a whole sign-off run of one level.
The partition's worst drop and the top's worst drop on each rail add up,
since the partition's supply pins sit at the top's drop.
"""

import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
SHARE = re.compile(r"^([-+0-9.eE]+) % \(at most")


def fail(text):
    print(f"IR SUM CHECK FAIL: {text}")
    sys.exit(1)


def drops(path, level):
    """The worst drop of each rail, in percent of the supply, from the run's ir check."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{level}: can't read {path} ({error})")
    if report.get("name") != level:
        fail(f"{path} is a run of {report.get('name')!r}, not of {level}")
    if report.get("early"):
        fail(f"{path} is an early run, which has no ir check")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        fail(f"{path} has no ir check (left out of the run?)")
    found = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        if item.get("status") == "error":
            fail(f"{level}: {name} was not measured: {item.get('text')}")
        match = SHARE.match(item.get("text", ""))
        if not match:
            fail(f"{level}: unparsed {name} item: {item.get('text')!r}")
        found[name.removeprefix("drop/")] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        fail(f"{level}: no drop for {', '.join(missing)} in {path}")
    return found


def main():
    if len(sys.argv) != 3:
        fail("usage: check_ir_sum.py PARTITION_REPORT TOP_REPORT")
    partition = drops(sys.argv[1], "wdb_subchannel")
    top = drops(sys.argv[2], "svendborg_wdb")

    print(f"{'rail':<6}{'partition':>11}{'top':>9}{'sum':>9}")
    failures = 0
    for rail in RAILS:
        total = partition[rail] + top[rail]
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{rail:<6}{partition[rail]:>10.3f}%{top[rail]:>8.3f}%{total:>8.3f}%  {verdict}")

    worst = max(partition[rail] + top[rail] for rail in RAILS)
    text = f"worst summed drop {worst:.3f}% of the supply (at most {LIMIT_PCT:g}% per rail)"
    if failures:
        fail(text)
    print(f"IR SUM CHECK PASS: {text}")


if __name__ == "__main__":
    main()
