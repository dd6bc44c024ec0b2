#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROOFS = ["latency", "swap"]
TIMEOUT_MARGIN = 60

DONE = re.compile(r"DONE \((\w+), rc=(\d+)\)")
FAILED = re.compile(r"failed assertion (\S+) at (\S+)(?: step (\d+))?")
REACHED = re.compile(r"reached cover statement (\S+) at \S+ step (\d+)")
UNREACHED = re.compile(r"unreached cover statement (\S+)")
TRYING = re.compile(r"engine_\d+\.induction: .*Trying induction in step (\d+)\.\.")
INDUCTION_PASS = re.compile(r"engine_\d+\.induction: .*Temporal induction successful")
ELAPSED = re.compile(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)")


class ProofError(Exception):
    pass


def read_options(sby_file, task):
    options = {}
    section = None
    for line in sby_file.read_text().splitlines():
        line = line.strip()
        if line.startswith("[") and line.endswith("]"):
            section = line[1:-1]
            continue
        if section != "options" or not line or line.startswith("#"):
            continue
        prefix, _, rest = line.partition(":")
        if rest and " " not in prefix.strip():
            if prefix.strip() != task:
                continue
            line = rest.strip()
        key, _, value = line.partition(" ")
        options[key] = value.strip()
    return options


def run_proof(root, name, task, out, jobs):
    sby_file = root / "formal" / f"{name}.sby"
    if not sby_file.is_file():
        raise ProofError(f"missing {sby_file}")
    options = read_options(sby_file, task)
    if "depth" not in options or "timeout" not in options:
        raise ProofError(f"{sby_file} gives no depth or no timeout for task {task}")
    depth = int(options["depth"])
    limit = int(options["timeout"]) + TIMEOUT_MARGIN

    folder = out / f"{name}_{task}"
    shutil.rmtree(folder, ignore_errors=True)
    out.mkdir(parents=True, exist_ok=True)
    log = out / f"{name}_{task}.log"
    start = time.monotonic()
    command = ["sby", "-f", "-j", str(jobs), "-d", str(folder), str(sby_file), task]
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=sby_file.parent,
                                       start_new_session=True)
            try:
                returncode = process.wait(timeout=limit)
            except subprocess.TimeoutExpired:
                # sby ends its solvers on SIGTERM, which run in sessions of their own
                os.killpg(process.pid, signal.SIGTERM)
                try:
                    process.wait(timeout=30)
                except subprocess.TimeoutExpired:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
                raise ProofError(f"{name} {task}: no result after {limit} s, see {log}")
    except OSError as error:
        raise ProofError(f"could not start sby: {error}")
    seconds = time.monotonic() - start

    lines = log.read_text(errors="replace").splitlines()
    done = [DONE.search(line) for line in lines]
    done = [match for match in done if match]
    if not done:
        raise ProofError(f"{name} {task}: sby exited {returncode} without a DONE line, see {log}")
    status = done[-1].group(1)
    if status == "PASS" and returncode != 0:
        raise ProofError(f"{name} {task}: DONE (PASS) but sby exited {returncode}, see {log}")

    report = {"name": name, "task": task, "status": status, "depth": depth, "seconds": seconds,
              "log": log, "failed": [], "reached": [], "unreached": [], "induction": None,
              "done_line": done[-1].group(0)}
    tried = []
    for line in lines:
        if "summary:" in line:
            failed = FAILED.search(line)
            if failed:
                report["failed"].append((failed.group(1).split(".")[-1], failed.group(2), failed.group(3)))
            reached = REACHED.search(line)
            if reached:
                report["reached"].append((reached.group(1).split(".")[-1], int(reached.group(2))))
            unreached = UNREACHED.search(line)
            if unreached:
                report["unreached"].append(unreached.group(1).split(".")[-1])
        trying = TRYING.search(line)
        if trying:
            tried.append(int(trying.group(1)))
        if INDUCTION_PASS.search(line) and tried:
            report["induction"] = depth - min(tried)
        elapsed = ELAPSED.search(line)
        if elapsed:
            report["seconds"] = int(elapsed.group(1))
    if status == "PASS" and task == "prove" and report["induction"] is None:
        raise ProofError(f"{name} {task}: PASS without a successful induction step, see {log}")
    if status == "PASS" and task == "cover" and not report["reached"]:
        raise ProofError(f"{name} {task}: PASS without a reached cover statement, see {log}")
    return report


def describe(report):
    text = f"{report['name']} {report['task']}: {report['status']}"
    if report["task"] == "prove":
        text += f", base case {report['depth']} steps"
        if report["induction"] is not None:
            text += f", induction {report['induction']} steps"
    else:
        count = len(report["reached"])
        text += f", {count} cover{'s' if count != 1 else ''} reached within {report['depth']} steps"
    text += f", {report['seconds']:.0f} s"
    for assertion, place, step in report["failed"]:
        text += f"\n  failed {assertion} ({place}" + (f", step {step})" if step else ")")
    for cover in report["unreached"]:
        text += f"\n  unreached {cover}"
    return text


def main():
    parser = argparse.ArgumentParser(description="k-induction proofs and their covers")
    parser.add_argument("--out", default="build/prove")
    parser.add_argument("--root", default=str(ROOT))
    parser.add_argument("--proofs", nargs="+", default=PROOFS, choices=PROOFS)
    parser.add_argument("--tasks", nargs="+", default=["prove", "cover"], choices=["prove", "cover"])
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    root = Path(arguments.root).resolve()
    out = Path(arguments.out).resolve()
    if shutil.which("sby") is None:
        print("PROVE FAIL: sby is not on PATH")
        return 1

    start = time.monotonic()
    passed = 0
    runs = 0
    for name in arguments.proofs:
        for task in arguments.tasks:
            runs += 1
            try:
                report = run_proof(root, name, task, out, arguments.jobs)
            except ProofError as error:
                print(f"{name} {task}: ERROR, {error}", flush=True)
                continue
            print(describe(report), flush=True)
            if report["status"] == "PASS":
                passed += 1
    seconds = time.monotonic() - start
    if passed == runs:
        print(f"PROVE PASS: {passed} of {runs} runs pass, {seconds:.0f} s")
        return 0
    print(f"PROVE FAIL: {passed} of {runs} runs pass, {seconds:.0f} s")
    return 1


if __name__ == "__main__":
    sys.exit(main())
