#!/usr/bin/env python3
# =============================================================================
# ci_steps.py : run the integration steps side by side
# =============================================================================

import argparse
import os
import subprocess
import sys
import time

# Step, make targets, threads, steps that must have ended first, and
# targets that the step must take as made (make -o). Steps run as soon as
# the steps they follow have ended. The sources and configurations are made
# first and then taken as made by every later step, and a step that reads a
# layout takes the layout as made once the step that built it has ended, so
# that no two make calls rewrite one stamp or product at once. A step runs
# even after a failure of the steps it follows, as the serial list did.
SOURCES = ["build/eco1/design.json", "build/eco2/design.json", "build/g160/design.json",
           "build/lp160/design.json", "build/lp160/rel22/design.json", "eco1-config", "g160-config",
           "eco2-config", "lp-config"]

STEPS = [
    # Sources and configurations
    ("sources",                    "eco1-src eco2-src g160-src lp-src lp22-src", 1, [], None),
    ("configs",                    "eco1-config g160-config eco2-config lp-config", 1, [], None),

    # Release 1.0
    ("model-test",                 "model-test", 1, [], []),
    ("signoff-mutants",            "signoff-mutants", 4, [], []),
    ("signoff-function",           "signoff-function", 3, [], []),
    ("bench-sweep",                "bench-sweep", 1, [], []),
    ("reset-xcheck",               "reset-xcheck", 1, [], []),
    ("check-floorplan-fails",      "check-floorplan-fails", 1, [], []),
    ("place",                      "place", 4, [], []),
    ("check-floorplan",            "check-floorplan", 1, ["place"], ["build/flow/place.def"]),
    ("signoff-early",              "signoff-early", 3, ["place"], ["place"]),
    ("equivalence",                "equivalence", 4, ["place"], ["build/flow/place.def"]),

    # Release 1.1 (ECO 1)
    ("eco1-signoff-function",      "eco1-signoff-function", 3, [], []),
    ("eco1-bench-fails",           "eco1-bench-fails", 1, [], []),
    ("eco1-formal",                "eco1-formal", 2, [], []),
    ("eco1-formal-fails",          "eco1-formal-fails", 2, ["eco1-formal"], []),
    ("eco1-signoff-early",         "eco1-signoff-early", 3, ["equivalence"], ["eco1-gds"]),

    # Release 2.0 (the 160 MHz grade)
    ("g160-signoff-function",      "g160-signoff-function", 3, [], []),
    ("g160-check-floorplan",       "g160-check-floorplan", 4, ["equivalence"], ["build/eco1/flow/final.def"]),
    ("g160-check-floorplan-fails", "g160-check-floorplan-fails", 2, ["equivalence"], []),
    ("g160-scan-shift-fails",      "g160-scan-shift-fails", 2, ["g160-check-floorplan-fails"], []),
    ("g160-equivalence",           "g160-equivalence", 4, ["g160-check-floorplan"], ["g160-place"]),
    ("g160-signoff-early",         "g160-signoff-early", 3, ["g160-check-floorplan"], ["g160-place"]),

    # Release 2.1 (ECO 2)
    ("eco2-signoff-function",      "eco2-signoff-function", 3, [], []),
    ("eco2-bench-fails",           "eco2-bench-fails", 1, [], []),
    ("eco2-bypass-fails",          "eco2-bypass-fails", 1, [], []),
    ("eco2-dead-checks-fails",     "eco2-dead-checks-fails", 1, [], []),
    ("eco2-formal",                "eco2-formal", 2, [], []),
    ("eco2-formal-fails",          "eco2-formal-fails", 2, ["eco2-formal"], []),
    ("eco2-gds",                   "eco2-gds", 4, ["g160-check-floorplan"], ["build/eco1/flow/final.def"]),
    ("eco2-signoff-early",         "eco2-signoff-early", 3, ["eco2-gds"], ["build/eco2/flow/eco.def"]),

    # Release 2.2's power patch against release 2.1, and release 2.3 (the
    # low-power layout with the repairs)
    ("lp-signoff-function",        "lp-signoff-function", 3, [], []),
    ("lp-repair-bench",            "lp-repair-bench", 1, [], []),
    ("lp-repair-bench-fails",      "lp-repair-bench-fails", 1, [], []),
    ("lp-review-bench-fails",      "lp-review-bench-fails", 1, [], []),
    ("lp-lockstep",                "lp-lockstep", 3, [], []),
    ("lp-lockstep-fails",          "lp-lockstep-fails", 3, ["lp-lockstep"], []),
    ("lp-formal",                  "lp-formal", 3, [], []),
    ("lp-formal-fails",            "lp-formal-fails", 3, ["lp-formal"], []),
    ("lp-formal-entry",            "lp-formal-entry", 1, ["lp-formal-fails"], []),
    ("lp-formal-entry-fails",      "lp-formal-entry-fails", 1, ["lp-formal-entry"], []),
    ("lp-check-floorplan",         "lp-check-floorplan", 4, ["eco2-gds"], ["eco2-gds"]),
    ("lp-equivalence-placed",      "lp-equivalence-placed", 4, ["lp-check-floorplan"], ["lp-place"]),
    ("lp-signoff-early",           "lp-signoff-early", 3, ["lp-check-floorplan"], ["lp-place"]),
]


def run_step(step, log_folder, make_args):
    name, targets, threads, after, old = step
    if old is not None:
        old = SOURCES + old
    made = [f"-o{os.path.abspath(item) if '/' in item else item}" for item in old or []]
    log = open(os.path.join(log_folder, f"{name}.log"), "w")
    command = (["make", "--no-print-directory"] + made + targets.split()
               + [f"THREADS={threads}", f"FLOW_THREADS={threads}", f"CHECKS_THREADS={threads}"] + make_args)
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=15, help="threads of all running steps together")
    parser.add_argument("--logs", default="build/ci")
    parser.add_argument("make_args", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.logs, exist_ok=True)

    known = {step[0] for step in STEPS}
    steps = []
    for name, targets, threads, after, old in STEPS:
        for earlier in after:
            if earlier not in known:
                print(f"ci: step {name} follows unknown step {earlier}")
                return 1
        if old is not None:
            after = after + ["sources", "configs"]
        steps.append((name, targets, threads, after, old))

    waiting = list(steps)
    running = {}
    results = {}
    started = time.time()
    while waiting or running:
        busy = sum(step[1] for step in running.values())
        for step in list(waiting):
            target, targets, threads, after, old = step
            if not all(name in results for name in after):
                continue
            if running and busy + threads > args.threads:
                continue
            process, log = run_step(step, args.logs, args.make_args)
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
    for target, targets, threads, after, old in steps:
        passed, seconds = results[target]
        print(f"{'PASS' if passed else 'FAIL'}  {target:28s} {seconds:7.1f} s")
    failed = sum(1 for passed, seconds in results.values() if not passed)
    print(f"ci: {len(results) - failed} passed, {failed} failed in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
