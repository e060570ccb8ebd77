#!/usr/bin/env python3
"""Runs each project check on its bad input from tests/cases, which it must reject."""
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join("tests", "cases")

SCAN_BUILD = os.path.join("build", "checks", "scanshift_procedure")

# command, the prefix of its failure lines, and the failures that it must report
SELFTESTS = [
    (["scripts/check_floorplan.py", "--level", "acs_bank",
      "--database", f"{CASES}/floorplan_bank_bad.def", "--settings", f"{CASES}/floorplan_bank_bad_settings.tcl"],
     "FAIL  ",
     ["settings utilisation", "settings top routing layer", "settings pin sides", "utilisation", "pin sides",
      "macro orientation", "scan flops", "scan chain scan_in[0]"]),
    (["scripts/check_floorplan.py", "--level", "acs",
      "--database", f"{CASES}/floorplan_top_bad.def", "--settings", f"{CASES}/floorplan_top_bad_settings.tcl"],
     "FAIL  ",
     ["settings top routing layer", "settings keep-out", "settings partition order", "settings mirrored partitions", "pin sides", "keep-out cells", "keep-out placement blockage", "keep-out routing"]),
    (["scripts/scanshift/scanshift.py", "--procedure-only", "--procedure", f"{CASES}/scanshift_scan_en_late.json",
      "--build", f"{SCAN_BUILD}/late"],
     "SCANSHIFT FAIL: ",
     ["scan_en window"]),
    (["scripts/scanshift/scanshift.py", "--procedure-only", "--procedure", f"{CASES}/scanshift_scan_en_constant.json",
      "--build", f"{SCAN_BUILD}/constant"],
     "SCANSHIFT FAIL: ",
     ["scan_en unchanged"]),
]

# The same check on a good input must pass, so that the failures above come
# from the bad inputs alone. The last case changes scan_en at the end of its window.
CONTROLS = [
    ["scripts/scanshift/scanshift.py", "--procedure-only", "--build", f"{SCAN_BUILD}/default"],
    ["scripts/scanshift/scanshift.py", "--procedure-only", "--procedure", f"{CASES}/scanshift_scan_en_last.json",
     "--build", f"{SCAN_BUILD}/last"],
]


def main():
    passed = 0
    failed = 0
    for command, prefix, expected in SELFTESTS:
        result = subprocess.run([sys.executable] + command, cwd=ROOT, capture_output=True, text=True)
        reported = {line[len(prefix):].split(":", 1)[0] for line in result.stdout.splitlines()
                    if line.startswith(prefix)}
        missed = [name for name in expected if name not in reported]
        label = " ".join(command[:command.index("--build")] if "--build" in command else command[:3])
        if result.returncode == 0 or missed:
            failed += 1
            print(f"FAIL  {label}: exit {result.returncode}, did not report " + ", ".join(missed or ["a failure"]))
            print(result.stdout[-3000:] + result.stderr[-2000:])
        else:
            passed += 1
            print(f"PASS  {label}: rejected its bad input ({len(expected)} expected failures seen)")
    for command in CONTROLS:
        result = subprocess.run([sys.executable] + command, cwd=ROOT, capture_output=True, text=True)
        label = " ".join(command[:command.index("--build")])
        if result.returncode != 0:
            failed += 1
            print(f"FAIL  {label}: exit {result.returncode} on its good input")
            print(result.stdout[-3000:] + result.stderr[-2000:])
        else:
            passed += 1
            print(f"PASS  {label}: accepted its good input")
    print(f"selftest: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
