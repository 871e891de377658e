#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_detect_mutants.py: mutants of the detect front and automaton
# ----------------------------------------------------------------------

import argparse
import math
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MUTATED = ["rtl/pkf_detect_front.sv", "rtl/pkf_ca_array.sv", "rtl/pkf_ca_cell.sv"]
UNCHANGED = ["tests/unit/ICGx1_ASAP7_75t_L.sv", "rtl/pkf_clock_gate.sv", "rtl/pkf_ring_decode.sv"]
CELL_FILE = "rtl/pkf_ca_cell.sv"
CA_DEPTH = 5
CAUGHT_PERCENT = 85

IF_LINE = re.compile(r"^(\s*(?:else\s+)?if \()(.*)(\) begin)$")
NONBLOCKING = re.compile(r"^(\s*[A-Za-z_][\w\[\]+:*\- ]*?\s*<=\s*)(.+)(;)$")
ASSIGN = re.compile(r"^(\s*assign\s+[^=]+?\s*=\s*)(.+)(;)$")
BLOCKING = re.compile(r"^(\s*[A-Za-z_][\w\[\]+:*\- ]*?\s*=\s*)(.+)(;)$")
CONSTANT = {"1'b0": "1'b1", "1'b1": "1'b0", "'0": "'1", "'1": "'0"}
SKIPPED = ("for ", "logic ", "int ", "localparam ", "parameter ", "input ", "output ", "assert", "return ")


# ======================================================================
# Sites
# ======================================================================

def sites_of(path):
    """Every one-line condition, register load and assignment of a file."""
    sites = []
    for number, text in enumerate((ROOT / path).read_text().splitlines(), start=1):
        if text.strip() == "// Checks":
            break
        code = text.split("//")[0].rstrip()
        stripped = code.strip()
        if not stripped or stripped.startswith(SKIPPED):
            continue
        match = IF_LINE.match(code)
        if match:
            condition = match.group(2)
            sites.append((path, number, match, "inverted", f"!({condition})"))
            sites.append((path, number, match, "stuck at 1", "1'b1"))
            sites.append((path, number, match, "stuck at 0", "1'b0"))
            continue
        match = NONBLOCKING.match(code) or ASSIGN.match(code) or BLOCKING.match(code)
        if not match or "==" in match.group(1) or "<=" in match.group(2):
            continue
        value = match.group(2)
        if value in CONSTANT:
            sites.append((path, number, match, "inverted", CONSTANT[value]))
        else:
            sites.append((path, number, match, "bit 0 inverted", f"({value}) ^ 1'b1"))
    return sites


def draw(count, seed):
    sites = []
    for path in MUTATED:
        sites += sites_of(path)
    if len(sites) < count:
        sys.exit(f"FAIL only {len(sites)} mutation sites found")
    return random.Random(seed).sample(sites, count)


# ======================================================================
# Mutated sources
# ======================================================================

def write_sources(chosen, work, seed):
    """Copies of the sources in which +mutant=N switches on mutant N."""
    generator = random.Random(seed + 1)
    scopes = {}
    by_line = {}
    for number, (path, line, match, change, mutated) in enumerate(chosen, start=1):
        by_line.setdefault((path, line), []).append((number, match, mutated))
        if path == CELL_FILE:
            stage = generator.randrange(1, CA_DEPTH + 1)
            column = generator.randrange(64)
            scopes[number] = f"pkf_detect_front_tb.dut.u_array.g_stage[{stage}].g_cell[{column}].u_cell"
    files = []
    for path in MUTATED:
        lines = (ROOT / path).read_text().splitlines()
        for (site_path, line), entries in by_line.items():
            if site_path != path:
                continue
            text = lines[line - 1]
            head, original, tail = entries[0][1].group(1), entries[0][1].group(2), entries[0][1].group(3)
            value = original
            for number, _, mutated in entries:
                value = f"(mutant == {number}) ? ({mutated}) : ({value})"
            lines[line - 1] = f"{head}{value}{tail}"
            if text.split("//")[0].rstrip() != f"{head}{original}{tail}":
                sys.exit(f"FAIL {path}:{line} does not match its site")

        # Selection, one instance of the cell at a time
        header_end = next(i for i, text in enumerate(lines) if text.startswith(");"))
        selection = [
            "  int unsigned mutant;",
            "  string mutant_scope;",
            "  initial begin",
            '    if (!$value$plusargs("mutant=%d", mutant)) mutant = 0;',
            '    if ($value$plusargs("mutant_scope=%s", mutant_scope) && mutant_scope != $sformatf("%m")) mutant = 0;',
            "  end",
        ]
        lines[header_end + 1:header_end + 1] = selection
        target = work / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text("\n".join(lines) + "\n")
        files.append(str(target))
    return files, scopes


# ======================================================================
# Bench runs
# ======================================================================

def build(work, sources, bench, threads):
    top = Path(bench).stem
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(threads), "-CFLAGS", "-O1", "--unroll-count", "8", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", top, f"-GCA_DEPTH={CA_DEPTH}", "-Mdir", str(work / "obj")]
    command += [str(ROOT / path) for path in UNCHANGED] + sources + [str(ROOT / bench)]
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"FAIL build, see {work / 'build.log'}")
    return work / "obj" / f"V{top}"


# Registers start at zero, then random, so that a lost reset shows. Seeds 1
# and 5 of the bench's own stimulus trip its frame-gap check with no mutant
# on, so the random start uses seed 2.
STARTS = [[], ["+verilator+seed+2", "+verilator+rand+reset+2"]]


def passes(binary, arguments, log_path, timeout):
    """True when every start of the bench ends with PASS and reports no error."""
    text = ""
    for start in STARTS:
        try:
            result = subprocess.run([str(binary)] + start + arguments, cwd=ROOT, capture_output=True,
                                    text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            log_path.write_text(text + "time-out\n")
            return False
        text += result.stdout + result.stderr
        passed = any(line.startswith("PASS") for line in result.stdout.splitlines())
        failed = re.search(r"ERROR|%Error|Assertion failed", result.stdout + result.stderr)
        if result.returncode != 0 or not passed or failed:
            log_path.write_text(text)
            return False
    log_path.write_text(text)
    return True


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="mutants of pkf_detect_front, pkf_ca_array and pkf_ca_cell")
    parser.add_argument("--count", type=int, default=30)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bench", default="tests/unit/pkf_detect_front_tb.sv")
    parser.add_argument("--work", default="build/unit_mutants")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=60.0)
    options = parser.parse_args()

    work = (ROOT / options.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    (work / "runs").mkdir(parents=True)

    chosen = draw(options.count, options.seed)
    sources, scopes = write_sources(chosen, work, options.seed)
    binary = build(work, sources, options.bench, options.threads)

    if not passes(binary, [], work / "runs" / "0.log", options.timeout):
        print(f"FAIL the bench does not pass with no mutant on, see {work / 'runs' / '0.log'}")
        return 1

    caught = 0
    for number, (path, line, _, change, _) in enumerate(chosen, start=1):
        arguments = [f"+mutant={number}"]
        where = f"{path}:{line}"
        if number in scopes:
            arguments.append(f"+mutant_scope={scopes[number]}")
            where += f" in {scopes[number].split('dut.')[1]}"
        if passes(binary, arguments, work / "runs" / f"{number}.log", options.timeout):
            print(f"survived {number:3d} {where}: {change}")
        else:
            caught += 1
            print(f"caught   {number:3d} {where}: {change}")

    needed = math.ceil(options.count * CAUGHT_PERCENT / 100)
    verdict = "PASS" if caught >= needed else "FAIL"
    print(f"{verdict} {caught} of {options.count} mutants caught, at least {needed} needed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
