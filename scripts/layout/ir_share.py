#!/usr/bin/env python3
"""Static drop of each partition plus the top's, per rail, from the levels' sign-off reports."""
import argparse
import json
import os
import re
import sys

TOTAL_PCT = 3.0
TOP = "acs"
PARTITIONS = ("acs_bank", "acs_order")

# The ir check writes one item per supply net, "drop/VDD", whose text
# begins with the drop as a share of the supply, for example "1.234 % (at most 2)".
DROP_TEXT = re.compile(r"^\s*([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%")


def read_drops(folder, level):
    """Drop per rail in percent, or the reason why there is none."""
    path = os.path.join(folder, level, "report.json")
    if not os.path.exists(path):
        return None, f"{path} is missing"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read: {error}"
    if report.get("name") != level:
        return None, f"{path} is the report of {report.get('name')!r}, not of {level}"
    check = report.get("checks", {}).get("ir")
    if not check:
        return None, f"{path} has no ir check"
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = DROP_TEXT.match(item.get("text", ""))
        drops[rail] = float(match.group(1)) if match and item.get("status") in ("pass", "fail") else None
    if not drops:
        reasons = "; ".join(item.get("text", "") for item in check.get("items", []))[:300]
        return None, f"{path} gives no drop per rail" + (f" ({reasons})" if reasons else "")
    return drops, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/signoff", help="folder with one sign-off output folder per level")
    args = parser.parse_args()

    print(f"ir_share: {args.reports}")
    failed = []
    passed = 0
    top, reason = read_drops(args.reports, TOP)
    if top is None:
        print(f"FAIL  {TOP}: {reason}")
        failed.append(TOP)
    for level in PARTITIONS:
        drops, reason = read_drops(args.reports, level)
        if drops is None:
            print(f"FAIL  {level}: {reason}")
            failed.append(level)
            continue
        if top is None:
            continue
        for rail in sorted(set(drops) | set(top)):
            name = f"{level}+{TOP} {rail}"
            own = drops.get(rail)
            above = top.get(rail)
            if own is None or above is None:
                missing = ", ".join(lvl for lvl, value in ((level, own), (TOP, above)) if value is None)
                print(f"FAIL  {name}: no drop figure for {rail} in the report of {missing}")
                failed.append(name)
                continue
            total = own + above
            ok = total <= TOTAL_PCT
            print(f"{'PASS' if ok else 'FAIL'}  {name}: {own:.3f}% + {above:.3f}% = {total:.3f}% "
                  f"against at most {TOTAL_PCT:.0f}%")
            if ok:
                passed += 1
            else:
                failed.append(name)

    verdict = "PASS" if not failed and passed else "FAIL"
    print(f"IR SHARE {verdict}: {passed} passed, {len(failed)} failed" + (f" ({', '.join(failed)})" if failed else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
