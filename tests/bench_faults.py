#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bench_faults.py: one-line RTL faults that the top-level bench must catch
# ----------------------------------------------------------------------
"""Applies each listed one-line fault to a copy of the RTL, builds the
top-level bench on it with Verilator and runs the listed bench run. A fault
is caught when that run does not end with BENCH PASS. The unmodified RTL is
built and run first, and every listed run must pass on it.

The list has one fault per line, fields separated by ' | ':

    name | file | line | old text | new text | run

old text must equal the line's text without its leading and trailing
blanks, or the check fails. Lines starting with '#' are comments.

Exit status 0 only when the reference passes and every fault is caught.
"""

import argparse
import json
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_NS = 0.909
RUN_TIMEOUT_S = 600
BUILD_TIMEOUT_S = 1800


class FaultListError(Exception):
    pass


def read_faults(path):
    faults = []
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in text.split(" | ")]
        if len(fields) != 6:
            raise FaultListError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
        name, file, line, old, new, run = fields
        if not line.isdigit():
            raise FaultListError(f"{path}:{number}: line '{line}' is not a number")
        faults.append({"name": name, "file": file, "line": int(line), "old": old,
                       "new": new, "run": run})
    if not faults:
        raise FaultListError(f"{path}: no fault listed")
    return faults


def design():
    return json.loads((ROOT / "design.json").read_text())


def copy_sources(work, fault=None):
    """Copies the RTL and bench into work, with the fault applied."""
    spec = design()
    if work.exists():
        shutil.rmtree(work)
    files = spec["files"] + spec["bench"]["files"]
    if fault is not None and fault["file"] not in files:
        raise FaultListError(f"{fault['name']}: {fault['file']} is not a design or bench file")
    for name in files:
        target = work / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, target)
    if fault is not None:
        target = work / fault["file"]
        lines = target.read_text().split("\n")
        index = fault["line"] - 1
        if index >= len(lines) or lines[index].strip() != fault["old"]:
            found = lines[index].strip() if index < len(lines) else "(past the end)"
            raise FaultListError(f"{fault['name']}: {fault['file']} line {fault['line']} reads "
                                 f"'{found}', not '{fault['old']}'")
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + fault["new"]
        target.write_text("\n".join(lines))
    return [work / name for name in spec["files"]], [work / name for name in spec["bench"]["files"]]


def build(work, rtl, bench, threads):
    """Builds the bench; returns the executable, or None with the log kept."""
    spec = design()
    models = sorted((ROOT / "rtl" / "models").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
               "--output-groups", "4", "--output-split-cfuncs", "1000",
               "--top-module", spec["bench"]["top"], "--Mdir", str(work / "obj"), "-o", "bench",
               str(ROOT / "tests" / "unit" / "ICGx1_ASAP7_75t_L.sv")]
    command += [str(path) for path in models + rtl + bench]
    log = work / "build.log"
    with log.open("w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            handle.write("\nbuild timed out\n")
            return None
    executable = work / "obj" / "bench"
    return executable if status == 0 and executable.exists() else None


def run(executable, work, run_name):
    """Runs one bench run from the project's root; returns (passed, log)."""
    log = work / f"run_{run_name}.log"
    command = [str(executable), f"+test={run_name}", f"+period_ns={PERIOD_NS}"]
    with log.open("w") as handle:
        try:
            subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=RUN_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            handle.write("\nrun timed out\n")
    lines = [text.strip() for text in log.read_text().splitlines() if text.strip()]
    bench_lines = [text for text in lines if text.startswith("BENCH ")]
    passed = bool(bench_lines) and bench_lines[-1] == "BENCH PASS" and "BENCH FAIL" not in bench_lines
    return passed, log


def first_error(log):
    for text in log.read_text().splitlines():
        if "ERROR" in text or "BENCH FAIL" in text or "Assertion failed" in text:
            return text.strip()
    return "(no error line; the run did not end with BENCH PASS)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("faults", help="the fault list")
    parser.add_argument("--work", default="build/bench_faults", help="build folder")
    parser.add_argument("--threads", type=int, default=4, help="threads of each build")
    parser.add_argument("--jobs", type=int, default=2, help="builds side by side")
    args = parser.parse_args()

    try:
        faults = read_faults(args.faults)
    except (FaultListError, OSError) as error:
        print(f"ERROR {error}")
        return 1
    work = Path(args.work)
    if not work.is_absolute():
        work = ROOT / work

    def prepare(fault):
        folder = work / (fault["name"] if fault else "reference")
        rtl, bench = copy_sources(folder, fault)
        return folder, build(folder, rtl, bench, args.threads)

    try:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            builds = list(pool.map(prepare, [None] + faults))
    except (FaultListError, OSError) as error:
        print(f"ERROR {error}")
        return 1

    status = 0
    reference_folder, reference = builds[0]
    if reference is None:
        print(f"ERROR the unmodified RTL did not build, see {reference_folder / 'build.log'}")
        return 1
    for run_name in sorted({fault["run"] for fault in faults}):
        passed, log = run(reference, reference_folder, run_name)
        if passed:
            print(f"PASS reference: run {run_name} passes on the unmodified RTL")
        else:
            print(f"ERROR reference: run {run_name} fails on the unmodified RTL, see {log}")
            status = 1
    if status:
        return status

    caught = 0
    for fault, (folder, executable) in zip(faults, builds[1:]):
        where = f"{fault['file']} line {fault['line']}"
        if executable is None:
            print(f"ERROR {fault['name']}: the faulty RTL did not build, see {folder / 'build.log'}")
            status = 1
            continue
        passed, log = run(executable, folder, fault["run"])
        if passed:
            print(f"SURVIVED {fault['name']} ({where}): run {fault['run']} passes")
            status = 1
        else:
            caught += 1
            print(f"CAUGHT {fault['name']} ({where}) by run {fault['run']}: {first_error(log)}")
    print(f"{'PASS' if status == 0 else 'FAIL'} {caught} of {len(faults)} faults caught")
    return status


if __name__ == "__main__":
    sys.exit(main())
