#!/usr/bin/env python3
# ---------------------------------------------------------------
# test_own_checks.py    Simulation, clock and trunk checks on bad inputs
# ---------------------------------------------------------------
"""Run each of the project's own checks on its bad inputs in tests/cases and
pass only when every one fails with the line that its case expects.

fourstate_*.patch are applied to a copy of the RTL for fourstate.py. The
Tcl cases damage a copy of a database: scan_*.tcl for scan_flush.py,
clock_*.tcl for check_clock.py, trunk_*.tcl (on the routed database) for
check_trunk.py, held_*.tcl (on the routed database) for check_held.tcl
against the undamaged database, and final_*.tcl for check_placed.py
--utilization. antenna_*.py write a small GDS of their own for
check_antenna.py.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
KINDS = ("fourstate", "scan", "clock", "trunk", "held", "final", "antenna")


def damage(case, odb, out):
    damaged = out / (case.stem + ".odb")
    log = out / (case.stem + "_damage.log")
    env = dict(os.environ, CASE_INPUT=str(odb), CASE_OUTPUT=str(damaged))
    made = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(case)],
                          env=env, capture_output=True, text=True)
    log.write_text(made.stdout + made.stderr)
    if made.returncode != 0 or not damaged.exists():
        return None
    for line in made.stdout.splitlines():
        if line.startswith(case.stem.split("_")[0]):
            print(f"test_own_checks: {line}")
    return damaged


def command_for(case, args, out):
    kind = case.name.split("_")[0]
    work = out / case.stem
    if kind == "fourstate":
        return [sys.executable, str(SCRIPTS / "fourstate.py"), "--out", str(work), "--patch", str(case)]
    if kind == "antenna":
        gds = out / (case.stem + ".gds")
        made = subprocess.run([sys.executable, str(case)], env=dict(os.environ, CASE_OUTPUT=str(gds)),
                              capture_output=True, text=True)
        (out / (case.stem + "_damage.log")).write_text(made.stdout + made.stderr)
        if made.returncode != 0 or not gds.exists():
            return None
        return [sys.executable, str(SCRIPTS / "check_antenna.py"), "--gds", str(gds), "--top", case.stem,
                "--out", str(work), "--threads", "1"]
    source = args.routed_odb if kind in ("trunk", "held") else args.odb
    damaged = damage(case, pathlib.Path(source).resolve(), out)
    if damaged is None:
        return None
    if kind == "scan":
        return [sys.executable, str(SCRIPTS / "scan_flush.py"), "--odb", str(damaged),
                "--stitch-log", args.stitch_log, "--out", str(work)]
    if kind == "clock":
        # A swapped cell leaves every net as it was, so the source's SPEF serves
        command = [sys.executable, str(SCRIPTS / "check_clock.py"), "--odb", str(damaged), "--out", str(work)]
        spef = pathlib.Path(args.clock_spef or pathlib.Path(source).resolve().with_suffix(".spef"))
        return command + (["--spef", str(spef)] if spef.exists() else [])
    if kind == "held":
        # A case that also writes a net list beside its database is checked
        # with only those nets held
        only = damaged.with_suffix(".nets")
        return ["env", f"HELD_BEFORE={pathlib.Path(source).resolve()}", f"HELD_AFTER={damaged}", "HELD_NETS=",
                f"HELD_ONLY={only if only.exists() else ''}",
                "openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPTS / "check_held.tcl")]
    if kind == "trunk":
        return [sys.executable, str(SCRIPTS / "check_trunk.py"), "--odb", str(damaged), "--out", str(work / "clock_trunk.tsv")]
    return [sys.executable, str(SCRIPTS / "check_placed.py"), "--odb", str(damaged), "--out", str(work), "--utilization"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="database damaged by the scan, clock and final cases")
    parser.add_argument("--routed-odb", help="routed database damaged by the trunk cases (default: --odb)")
    parser.add_argument("--stitch-log", required=True, help="flow log holding the scan_stitch lines")
    parser.add_argument("--clock-spef", help="parasitics for the clock cases (default: the SPEF beside --odb)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", default=",".join(KINDS), help="comma-separated kinds of case to run")
    args = parser.parse_args()
    args.routed_odb = args.routed_odb or args.odb

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    kinds = [kind for kind in args.only.split(",") if kind]
    unknown = sorted(set(kinds) - set(KINDS))
    if unknown:
        print(f"test_own_checks: FAIL, unknown kinds {' '.join(unknown)}")
        return 1
    cases = sorted(path for path in (ROOT / "tests/cases").iterdir()
                   if path.name.split("_")[0] in kinds and path.suffix in (".patch", ".tcl", ".py"))
    missing = [kind for kind in kinds if not any(case.name.startswith(kind + "_") for case in cases)]
    if missing:
        print(f"test_own_checks: FAIL, no case for {' '.join(missing)}")
        return 1

    misses = 0
    for case in cases:
        expected = re.search(r"^# expect: (.*)$", case.read_text(), flags=re.M)
        if not expected:
            print(f"test_own_checks: FAIL {case.name} states no expected failure")
            misses += 1
            continue
        command = command_for(case, args, out)
        if command is None:
            print(f"test_own_checks: FAIL {case.name} could not damage the database, see {out}/{case.stem}_damage.log")
            misses += 1
            continue
        check = subprocess.run(command, capture_output=True, text=True)
        log = out / (case.stem + ".log")
        log.write_text(check.stdout + check.stderr)
        seen = any("FAIL" in line and expected.group(1) in line for line in check.stdout.splitlines())
        if check.returncode == 1 and seen:
            print(f"test_own_checks: pass {case.name} fails as expected: {expected.group(1)}")
        else:
            print(f"test_own_checks: FAIL {case.name} exit {check.returncode}, '{expected.group(1)}' not seen, see {log}")
            misses += 1

    if misses:
        print(f"test_own_checks: FAIL, {misses} of {len(cases)} cases")
        return 1
    print(f"test_own_checks: PASS, all {len(cases)} bad inputs fail their check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
