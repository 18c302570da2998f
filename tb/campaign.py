#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# campaign.py -- sign-off bench runs over seeds and both grades
# ------------------------------------------------------------------------------

import argparse
import json
import pathlib
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

GRADES = {"800mhz": ("design.json", "1.25"), "1ghz": ("design_1ghz.json", "1.000")}


def verdict(log_text, status):
    lines = [line for line in log_text.splitlines()
             if line and not line.startswith("- ") and "warning" not in line.lower()]
    failed = (status != 0 or "BENCH FAIL" in log_text
              or any(line.startswith(("%Error", "ERROR")) or "Assertion failed" in line
                     for line in lines))
    return "pass" if not failed and lines and lines[-1] == "BENCH PASS" else "FAIL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that runs one plusargs entry")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", default="1-10")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    first, last = (int(value) for value in args.seeds.split("-"))
    out = pathlib.Path(args.out)
    jobs = []
    for grade, (design_file, period) in GRADES.items():
        plusargs = json.load(open(design_file))["bench"]["plusargs"]
        for seed in range(first, last + 1):
            for number, entry in enumerate(plusargs, 1):
                # Sign-off appends the grade's period last, and the bench takes
                # the first +period_ns, so a run's own period wins.
                run_args = f"{entry} +seed={seed} +period_ns={period}"
                log = out / args.name / grade / f"seed{seed}" / f"run{number:02d}.log"
                jobs.append((grade, seed, number, entry, run_args, log))

    def run(job):
        grade, seed, number, entry, run_args, log = job
        log.parent.mkdir(parents=True, exist_ok=True)
        command = args.simulator.replace("{seed}", str(seed)) + " " + run_args
        start = time.time()
        with open(log, "w") as handle:
            status = subprocess.call(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT)
        return job, verdict(log.read_text(errors="replace"), status), time.time() - start

    # The first run alone fills a compile cache that the others share.
    results = [run(jobs[0])] if jobs else []
    with ThreadPoolExecutor(args.jobs) as pool:
        results += list(pool.map(run, jobs[1:]))

    failures = 0
    summary = out / args.name / "summary.txt"
    with open(summary, "w") as handle:
        for (grade, seed, number, entry, run_args, log), result, seconds in results:
            handle.write(f"{grade:7s} seed {seed:2d} run {number:2d} {result:4s} {seconds:6.2f} s  {entry}\n")
            if result != "pass":
                failures += 1
                print(f"FAIL {grade} seed {seed} run {number} ({entry}): {log}")
    print(f"{args.name}: {len(results)} runs, {len(results) - failures} passed, "
          f"{failures} failed, summary in {summary}")
    return 1 if failures or not results else 0


if __name__ == "__main__":
    sys.exit(main())
