#!/usr/bin/env python3
# =============================================================================
# ci_steps.py : run the integration steps side by side
# =============================================================================

import argparse
import os
import subprocess
import sys
import time

# Step, make target, threads, steps that must have ended first. Steps that
# build the same folder follow each other, so that no two make calls write
# one product at once; a step runs even after a failure of the steps it
# follows, as the serial list did.
STEPS = [
    # Patched sources
    ("eco1-src",                   1, []),
    ("eco2-src",                   1, []),
    ("lp-src",                     1, []),

    # Release 1.0
    ("model-test",                 1, []),
    ("signoff-mutants",            4, []),
    ("signoff-function",           3, []),
    ("bench-sweep",                1, []),
    ("reset-xcheck",               1, []),
    ("check-floorplan-fails",      1, []),
    ("place",                      4, []),
    ("check-floorplan",            1, ["place"]),
    ("signoff-early",              3, ["place"]),
    ("equivalence",                4, ["place", "eco1-src"]),

    # Release 1.1 (ECO 1)
    ("eco1-signoff-function",      3, ["eco1-src"]),
    ("eco1-bench-fails",           1, ["eco1-src"]),
    ("eco1-formal",                2, ["eco1-src"]),
    ("eco1-formal-fails",          2, ["eco1-formal"]),
    ("eco1-signoff-early",         3, ["equivalence"]),

    # Release 2.0 (the 160 MHz grade)
    ("g160-signoff-function",      3, ["eco1-src"]),
    ("g160-check-floorplan",       4, ["equivalence"]),
    ("g160-check-floorplan-fails", 2, ["g160-check-floorplan"]),
    ("g160-scan-shift-fails",      2, ["g160-check-floorplan-fails"]),
    ("g160-equivalence",           4, ["g160-check-floorplan"]),
    ("g160-signoff-early",         3, ["g160-check-floorplan"]),

    # Release 2.1 (ECO 2)
    ("eco2-signoff-function",      3, ["eco2-src"]),
    ("eco2-bench-fails",           1, ["eco2-src"]),
    ("eco2-bypass-fails",          1, ["eco2-src"]),
    ("eco2-dead-checks-fails",     1, ["eco2-src"]),
    ("eco2-formal",                2, ["eco2-src"]),
    ("eco2-formal-fails",          2, ["eco2-formal"]),
    ("eco2-gds",                   4, ["eco2-src", "g160-check-floorplan"]),
    ("eco2-signoff-early",         3, ["eco2-gds"]),

    # Release 2.2 (the low-power layout)
    ("lp-signoff-function",        3, ["lp-src"]),
    ("lp-lockstep",                3, ["lp-src", "eco2-src"]),
    ("lp-lockstep-fails",          3, ["lp-lockstep"]),
    ("lp-formal",                  3, ["lp-src"]),
    ("lp-formal-fails",            3, ["lp-formal"]),
    ("lp-check-floorplan",         4, ["lp-src", "eco2-gds"]),
    ("lp-equivalence-placed",      4, ["lp-check-floorplan"]),
    ("lp-signoff-early",           3, ["lp-check-floorplan"]),
]


def run_step(target, threads, log_folder, make_args):
    log = open(os.path.join(log_folder, f"{target}.log"), "w")
    command = ["make", "--no-print-directory", target, f"THREADS={threads}",
               f"FLOW_THREADS={threads}", f"CHECKS_THREADS={threads}"] + make_args
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=15, help="threads of all running steps together")
    parser.add_argument("--logs", default="build/ci")
    parser.add_argument("make_args", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.logs, exist_ok=True)

    known = {step[0] for step in STEPS}
    for target, threads, after in STEPS:
        for name in after:
            if name not in known:
                print(f"ci: step {target} follows unknown step {name}")
                return 1

    waiting = list(STEPS)
    running = {}
    results = {}
    started = time.time()
    while waiting or running:
        busy = sum(step[1] for step in running.values())
        for step in list(waiting):
            target, threads, after = step
            if not all(name in results for name in after):
                continue
            if running and busy + threads > args.threads:
                continue
            process, log = run_step(target, threads, args.logs, args.make_args)
            running[process.pid] = (target, threads, process, log, time.time())
            busy += threads
            waiting.remove(step)
            print(f"ci: {time.time() - started:7.1f} s start {target} ({threads} threads)", flush=True)

        time.sleep(2)
        for pid, (target, threads, process, log, start) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            results[target] = (process.returncode == 0, time.time() - start)
            del running[pid]
            verdict = "pass" if process.returncode == 0 else "FAIL"
            print(f"ci: {time.time() - started:7.1f} s {verdict} {target}", flush=True)
            if process.returncode != 0:
                with open(os.path.join(args.logs, f"{target}.log")) as handle:
                    print("".join(handle.readlines()[-30:]), flush=True)

    print()
    for target, threads, after in STEPS:
        passed, seconds = results[target]
        print(f"{'PASS' if passed else 'FAIL'}  {target:28s} {seconds:7.1f} s")
    failed = sum(1 for passed, seconds in results.values() if not passed)
    print(f"ci: {len(results) - failed} passed, {failed} failed in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
