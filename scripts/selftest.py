#!/usr/bin/env python3
"""Runs each project check on its bad input from tests/cases, which it must reject."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join("tests", "cases")

SCAN_BUILD = os.path.join("build", "checks", "scanshift_procedure")

# The ECO runs check reuses the eco1 bench that it built for CI and keeps the
# self-test's logs apart.
ECO_RUNS = ["scripts/eco/eco_runs.py", "--revision", "eco1", "--source", "build/eco/eco1/src"]
ECO_RUNS_BUILD = os.path.join("build", "checks", "eco_runs", "eco1")
ECO_RUNS_LOGS = os.path.join("build", "checks", "eco_runs_selftest")

# command, the prefix of its failure lines, and the failures that it must report
SELFTESTS = [
    (["scripts/check_floorplan.py", "--level", "acs_bank",
      "--database", f"{CASES}/floorplan_bank_bad.def", "--settings", f"{CASES}/floorplan_bank_bad_settings.tcl"],
     "FAIL  ",
     ["settings utilisation", "settings top routing layer", "settings pin sides", "utilisation", "pin sides",
      "macro orientation", "scan flops", "scan chain scan_in[0]"]),
    (["scripts/check_floorplan.py", "--level", "acs_bank",
      "--database", f"{CASES}/floorplan_bank_columns_bad.def",
      "--settings", f"{CASES}/floorplan_bank_columns_bad_settings.tcl"],
     "FAIL  ",
     ["settings context pins by column", "settings data pins over the channel", "context pins by column",
      "data pins over the channel", "line RAM columns"]),
    (["scripts/check_floorplan.py", "--level", "acs",
      "--database", f"{CASES}/floorplan_top_bad.def", "--settings", f"{CASES}/floorplan_top_bad_settings.tcl"],
     "FAIL  ",
     ["settings top routing layer", "settings die outline", "settings keep-out", "settings partition order", "settings mirrored partitions", "die outline", "pin sides", "keep-out cells", "keep-out placement blockage", "keep-out routing"]),
    (["scripts/scanshift/scanshift.py", "--procedure-only", "--procedure", f"{CASES}/scanshift_scan_en_late.json",
      "--build", f"{SCAN_BUILD}/late"],
     "SCANSHIFT FAIL: ",
     ["scan_en window"]),
    (["scripts/scanshift/scanshift.py", "--procedure-only", "--procedure", f"{CASES}/scanshift_scan_en_early.json",
      "--build", f"{SCAN_BUILD}/early"],
     "SCANSHIFT FAIL: ",
     ["scan_en window"]),
    (["scripts/scanshift/scanshift.py", "--procedure-only", "--procedure", f"{CASES}/scanshift_scan_en_constant.json",
      "--build", f"{SCAN_BUILD}/constant"],
     "SCANSHIFT FAIL: ",
     ["scan_en unchanged"]),
    (ECO_RUNS + ["--runs", f"{CASES}/eco_runs_failing.txt", "--build", ECO_RUNS_BUILD,
                 "--logs", f"{ECO_RUNS_LOGS}/failing"],
     "ECO RUN FAIL: ",
     ["eco1 +test=exhaust +ordered_percent=50", "eco1 +test=ordered_cold"]),
]

# The same check on a good input must pass, so that the failures above come
# from the bad inputs alone. The second case changes scan_en at the end of its
# window, and the third is the ECO 1 runs list.
CONTROLS = [
    ["scripts/scanshift/scanshift.py", "--procedure-only", "--build", f"{SCAN_BUILD}/default"],
    ["scripts/scanshift/scanshift.py", "--procedure-only", "--procedure", f"{CASES}/scanshift_scan_en_last.json",
     "--build", f"{SCAN_BUILD}/last"],
    ECO_RUNS + ["--runs", "eco/eco1/runs.txt", "--build", ECO_RUNS_BUILD, "--logs", f"{ECO_RUNS_LOGS}/listed"],
]

# Flat timing on the routed databases, one session each: case, the failures
# that it must report, and failures that would show it failed for another
# reason, a session that stopped on a script error among them
FLAT_SELFTESTS = [
    ("flat_order_spef_without_path",
     [r"^FLAT FAIL: func_slow: u_order has [1-9]\d* unannotated"],
     [r"pins left open", r"sta stopped early"]),
    ("flat_bank_ctx_valid_open",
     [r"^FLAT FAIL: u_bank0 pins left open at the top: ctx_valid$",
      r"^FLAT FAIL: func_slow: 4 partition port nets not joined .*u_bank3/ctx_valid",
      r"^FLAT FAIL: func_slow: Warning 1655 in 8 lines"],
     [r"w_last", r"unannotated and", r"lines not understood", r"sta stopped early"]),
    ("flat_slew_tight",
     [r"^FLAT FAIL: func_slow: \d+ pins over the slew limit, worst \S+ [0-9.]+ ps of 100"],
     [r"lines not understood", r"sta stopped early", r"slew report has", r"no slew check"]),
]

# The ECO patch on a small lock decision: an ordered read now passes the
# lock, which the patch must give at one net of the base with at most three
# new gates, where copying the changed cones takes eleven. The same change
# with a new port, and with no point allowed, must fail.
ECO_CASE = [f"{CASES}/eco_cones_base.v", f"{CASES}/eco_cones_eco.v"]
ECO_SELFTESTS = [
    ("new logic at one point", ECO_CASE, [], 0,
     [r"^rectification points: 1$", r"^new gates: [1-3] \("]),
    ("a port that the database lacks", [ECO_CASE[0], f"{CASES}/eco_cones_new_port.v"], [], 1,
     [r"no database net for port urgent"]),
    ("no point allowed", ECO_CASE, ["--points", "0"], 1,
     [r"FAIL, 0 rectification points leave sinks wrong"]),
    # One logic under the names of two synthesis runs: numbered registers that
    # swap their numbers, an array named by element and bit against its flat
    # bit, and a digit that differs in the cell suffix. Nothing changed, so
    # no point is needed.
    ("names of another synthesis run", [f"{CASES}/eco_cones_names_base.v", f"{CASES}/eco_cones_names_eco.v"],
     ["--points", "0"], 0, [r"^changed sinks: 0$", r"^rectification points: 0$", r"^registers: 7 .* 7 matched, 0 new$"]),
    # Two registers on one input, of which each run keeps another by name
    # (list[1] against bank[0]). They pair off, so again nothing changed.
    ("twin registers under other names", [f"{CASES}/eco_cones_twins_base.v", f"{CASES}/eco_cones_twins_eco.v"],
     ["--points", "0"], 0, [r"^changed sinks: 0$", r"^registers: 3 .* 3 matched, 0 new$"]),
]


def eco_selftests(build):
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    liberty = [os.path.join(library, name) for name in (
        "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
        "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")]
    passed = 0
    failed = 0
    for number, (label, (base, eco), options, status, expected) in enumerate(ECO_SELFTESTS):
        folder = os.path.join(build, f"case{number}")
        os.makedirs(folder, exist_ok=True)
        command = [sys.executable, "flow/eco/cones.py", "--base", base, "--eco", eco, "--liberty"] + liberty + [
            "--prefix", "eco", "--out", os.path.join(folder, "patch.tcl"), "--report", os.path.join(folder, "cones.txt")]
        result = subprocess.run(command + options, cwd=ROOT, capture_output=True, text=True)
        lines = (result.stdout + result.stderr).splitlines()
        missed = [pattern for pattern in expected if not any(re.search(pattern, line) for line in lines)]
        if result.returncode != status or missed:
            failed += 1
            print(f"FAIL  cones.py, {label}: exit {result.returncode}, did not report {missed}")
            print(result.stdout[-3000:] + result.stderr[-2000:])
        else:
            passed += 1
            print(f"PASS  cones.py, {label}: exit {result.returncode} as expected")
    return passed, failed


def flat_selftests(flow, build, names):
    passed = 0
    failed = 0
    for name, expected, unexpected in FLAT_SELFTESTS:
        if names and name not in names:
            continue
        folder = os.path.join(build, name)
        os.makedirs(folder, exist_ok=True)
        command = [sys.executable, "scripts/flat/flat.py", "--inputs", "final", "--flow", flow, "--build", folder,
                   "--only", "func:slow", "--case", f"{CASES}/{name}.json"]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        missed = [pattern for pattern in expected if not any(re.search(pattern, line) for line in lines)]
        extra = [line for line in lines if line.startswith("FLAT FAIL:")
                 and any(re.search(pattern, line) for pattern in unexpected)]
        if result.returncode != 1 or missed or extra:
            failed += 1
            print(f"FAIL  flat {name}: exit {result.returncode}, did not report {missed}, also reported {extra[:3]}")
            print(result.stdout[-3000:] + result.stderr[-2000:])
        else:
            passed += 1
            print(f"PASS  flat {name}: rejected its bad input ({len(expected)} expected failures seen)")
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", action="store_true", help="the flat timing cases, which need routed databases")
    parser.add_argument("--flat-flow", default=os.path.join(ROOT, "build/flow"))
    parser.add_argument("--flat-build", default=os.path.join(ROOT, "build/flat/selftest"))
    parser.add_argument("--case", nargs="*", default=[], help="only these flat cases")
    args = parser.parse_args()
    if args.flat:
        passed, failed = flat_selftests(os.path.abspath(args.flat_flow), os.path.abspath(args.flat_build), args.case)
        print(f"selftest: {passed} passed, {failed} failed")
        return 0 if failed == 0 and passed > 0 else 1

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
    eco_passed, eco_failed = eco_selftests(os.path.join(ROOT, "build/checks/eco_cones"))
    passed += eco_passed
    failed += eco_failed
    print(f"selftest: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
