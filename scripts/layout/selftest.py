#!/usr/bin/env python3
"""Runs the layout checks on broken copies of good inputs, which they must reject."""
import argparse
import os
import subprocess
import sys

OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", "-python"]
CHECK = "scripts/layout/check_layout.py"
MAKE_CASE = "tests/cases/layout_bad_database.py"


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result.returncode, result.stdout


def verdicts(output):
    """Item name to PASS or FAIL, from the check's lines."""
    found = {}
    for line in output.splitlines():
        for word in ("PASS", "FAIL"):
            if line.startswith(word + "  "):
                found[line[len(word) + 2:].split(":", 1)[0]] = word
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/layout/selftest")
    parser.add_argument("--top", default="build/flow/acs/12_detail_place.odb", help="a good database of the top")
    parser.add_argument("--partition", default="build/flow/acs_order/12_detail_place.odb", help="a good order partition")
    parser.add_argument("--floorplan", default="build/flow/acs_order/2_floorplan.odb", help="its floorplan")
    parser.add_argument("--reports", default="tests/cases/layout_ir_over")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    # name, level, source, case, which input the copy replaces, items that must fail on the copy alone
    cases = [
        ("slvt", "acs_order", args.partition, "slvt", "database", ["slvt"]),
        ("utilisation", "acs_order", args.floorplan, "utilisation", "floorplan", ["start utilisation"]),
        ("channel", "acs", args.top, "channel", "database", ["channel u_bank0/u_bank1"]),
        ("keepout", "acs", args.top, "keepout", "database",
         ["keep-out cells", "keep-out signal routing", "keep-out supply routing"]),
        ("pin", "acs", args.top, "pin", "database", ["pin sides"]),
    ]
    good = {"acs_order": {"database": args.partition, "floorplan": args.floorplan}, "acs": {"database": args.top}}

    passed = 0
    failed = 0

    def judge(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        passed, failed = passed + ok, failed + (not ok)

    def check_command(level, inputs):
        command = OPENROAD + [CHECK, "--level", level, "--database", inputs["database"]]
        return command + (["--floorplan", inputs["floorplan"]] if "floorplan" in inputs else [])

    # The good inputs must pass every item that a case breaks, or the case shows nothing.
    baseline = {}
    for level, inputs in good.items():
        missing = [path for path in inputs.values() if not os.path.exists(path)]
        if missing:
            baseline[level] = None
            print(f"good {level} input missing: {', '.join(missing)}")
            continue
        _, output = run(check_command(level, inputs), os.path.join(args.build, f"good_{level}.log"))
        baseline[level] = verdicts(output)

    for name, level, source, case, replaced, expected in cases:
        if baseline[level] is None:
            judge(name, False, f"cannot run, the good {level} input is missing")
            continue
        not_good = [item for item in expected if baseline[level].get(item) != "PASS"]
        if not_good:
            judge(name, False, f"the good {level} input does not pass {', '.join(not_good)}, so the case proves nothing")
            continue
        copy = os.path.join(args.build, f"{name}.odb")
        status, _ = run(OPENROAD + [MAKE_CASE, case, source, copy], os.path.join(args.build, f"{name}_make.log"))
        if status != 0 or not os.path.exists(copy):
            judge(name, False, f"the broken copy could not be made (see {name}_make.log)")
            continue
        inputs = dict(good[level], **{replaced: copy})
        status, output = run(check_command(level, inputs), os.path.join(args.build, f"{name}.log"))
        found = verdicts(output)
        missed = [item for item in expected if found.get(item) != "FAIL"]
        judge(name, status != 0 and not missed,
              f"exit {status}, " + ("failed " + ", ".join(expected) if not missed else "did not fail " + ", ".join(missed)))

    # A missing database
    status, output = run(OPENROAD + [CHECK, "--level", "acs", "--database", os.path.join(args.build, "absent.odb")],
                         os.path.join(args.build, "absent.log"))
    judge("absent database", status != 0 and verdicts(output).get("database") == "FAIL", f"exit {status}")

    # IR share over 3% on one rail of the bank, and a missing figure in the order partition
    status, output = run([sys.executable, "scripts/layout/ir_share.py", "--reports", args.reports],
                         os.path.join(args.build, "ir_share.log"))
    found = verdicts(output)
    expected = {"acs_bank+acs VDD": "FAIL", "acs_order+acs VSS": "FAIL", "acs_bank+acs VSS": "PASS", "acs_order+acs VDD": "PASS"}
    wrong = [f"{item} {found.get(item, 'absent')}" for item, verdict in expected.items() if found.get(item) != verdict]
    judge("ir share", status != 0 and not wrong, f"exit {status}" + (", " + "; ".join(wrong) if wrong else
                                                                    ", failed the bank's VDD and the order partition's VSS only"))

    print(f"LAYOUT SELFTEST {'PASS' if failed == 0 else 'FAIL'}: {passed} cases rejected as they should be, {failed} not")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
