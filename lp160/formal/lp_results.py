#!/usr/bin/env python3
# =============================================================================
# lp_results.py : verdict of each formal task of release 2.2
# =============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path


def task_options(folder):
    mode = "prove"
    depth = None
    config = folder / "config.sby"
    if config.exists():
        for line in config.read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "mode":
                mode = words[1]
            if len(words) == 2 and words[0] == "depth":
                depth = int(words[1])
    return mode, depth


def verdict(folder):
    mode, depth = task_options(folder)
    log = folder / "logfile.txt"
    text = log.read_text() if log.exists() else ""
    seconds = re.search(r"summary: Elapsed clock time .*\((\d+)\)", text)
    seconds = seconds.group(1) if seconds else "?"

    if (folder / "PASS").exists():
        if mode == "prove" and "successful proof by k-induction" in text:
            return "proved", f"proved by induction (depth {depth}) in {seconds} s"
        if mode == "bmc":
            return "bounded", f"bounded to depth {depth}, no counterexample, in {seconds} s"
        return "undecided", f"passed without a proof line ({mode}), in {seconds} s"
    if (folder / "FAIL").exists():
        failed = re.findall(r"failed assertion (\S+)", text)
        where = f" ({failed[0]})" if failed else ""
        return "failed", f"failed with a counterexample{where} in {seconds} s"
    if (folder / "UNKNOWN").exists():
        base = "returned pass for basecase" in text
        detail = f"base case passed to depth {depth}, induction failed" if base else "no answer"
        return "undecided", f"undecided, {detail}, in {seconds} s"
    if (folder / "TIMEOUT").exists():
        return "undecided", f"undecided, timed out after {seconds} s"
    if (folder / "ERROR").exists():
        return "undecided", "did not run (error in the model or the engine)"
    return "undecided", "did not run"


def main():
    parser = argparse.ArgumentParser(description="Print the verdict of each task.")
    parser.add_argument("job")
    parser.add_argument("tasks", nargs="+")
    args = parser.parse_args()

    results = {}
    for task in args.tasks:
        folder = Path(f"{args.job}_{task}")
        kind, text = verdict(folder)
        results[task] = kind
        print(f"{task:10s} {text}")
        if kind == "failed":
            for trace in sorted(folder.glob("engine_*/trace.vcd")):
                print(f"{'':10s} {trace}")
                subprocess.run([sys.executable, "eco2_trace_diff.py", str(trace)], check=False)

    proved = [task for task, kind in results.items() if kind == "proved"]
    bounded = [task for task, kind in results.items() if kind == "bounded"]
    open_tasks = [task for task, kind in results.items() if kind in ("failed", "undecided")]
    print(f"proved:  {len(proved)} of {len(results)}")
    print(f"bounded: {len(bounded)} ({' '.join(bounded) or 'none'}), not counted as proofs")
    if open_tasks:
        print(f"failed or undecided: {' '.join(open_tasks)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
