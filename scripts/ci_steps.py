#!/usr/bin/env python3
# =============================================================================
# ci_steps.py : run the integration steps and count them
# =============================================================================

import subprocess
import sys
import time

# Each step is a make target; later steps run even after a failure
STEPS = [
    "model-test",
    "signoff-function",
    "eco1-signoff-function",
    "eco1-bench-fails",
    "eco1-formal",
    "eco1-formal-fails",
    "bench-sweep",
    "signoff-mutants",
    "reset-xcheck",
    "check-floorplan-fails",
    "place",
    "check-floorplan",
    "equivalence",
    "signoff-early",
    "g160-signoff-function",
    "g160-check-floorplan",
    "g160-check-floorplan-fails",
    "g160-scan-shift-fails",
    "g160-equivalence",
    "g160-signoff-early",
    "eco2-signoff-function",
    "eco2-bench-fails",
    "eco2-bypass-fails",
    "eco2-dead-checks-fails",
    "eco2-formal",
    "eco2-formal-fails",
]


def main():
    make_args = sys.argv[1:]
    results = []
    for step in STEPS:
        start = time.time()
        print(f"ci: step {step}", flush=True)
        status = subprocess.run(["make", "--no-print-directory", step] + make_args).returncode
        results.append((step, status == 0, time.time() - start))

    print()
    for step, passed, seconds in results:
        print(f"{'PASS' if passed else 'FAIL'}  {step:24s} {seconds:7.1f} s")
    failed = sum(1 for result in results if not result[1])
    print(f"ci: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
