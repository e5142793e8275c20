# ----------------------------------------------------------------------------
# run_models.py
# Builds and runs the Murphi models and their fault variants
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

MODEL_FOLDER = os.path.dirname(os.path.abspath(__file__))
THREADS      = 2
TIME_LIMIT   = 300
SET_CAPACITY = 512 * 1024 * 1024
FAULT_LINE   = re.compile(r"^  FAULT      : 0;$", re.MULTILINE)

MODELS = [
    ("messages", ["--deadlock-detection", "stuck"], range(1, 9)),
    ("pipeline", ["--deadlock-detection", "stuttering"], range(1, 7)),
]


class RunError(Exception):
    pass


def command(arguments, log, limit=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=limit)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def build(name, fault, options, folder):
    with open(os.path.join(MODEL_FOLDER, name + ".m")) as handle:
        source = handle.read()
    if not FAULT_LINE.search(source):
        raise RunError("%s.m has no FAULT constant line" % name)
    variant = name if fault == 0 else "%s_fault%d" % (name, fault)
    model_file = os.path.join(folder, variant + ".m")
    with open(model_file, "w") as handle:
        handle.write(FAULT_LINE.sub("  FAULT      : %d;" % fault, source))

    c_file = os.path.join(folder, variant + ".c")
    binary = os.path.join(folder, variant)
    log = os.path.join(folder, variant + ".build.txt")
    generate = ["rumur", "--threads", str(THREADS), "--pack-state", "off",
                "--set-capacity", str(SET_CAPACITY)] + options + [model_file, "--output", c_file]
    if command(generate, log) != 0:
        raise RunError("rumur failed on %s, see %s" % (variant, log))
    compile_ = ["cc", "-O2", "-mcx16", "-o", binary, c_file, "-lpthread"]
    if command(compile_, log) != 0:
        raise RunError("cc failed on %s, see %s" % (variant, log))
    return variant, binary


def run(variant, binary, folder):
    log = os.path.join(folder, variant + ".out")
    start = time.time()
    code = command([binary], log, TIME_LIMIT)
    seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()
    if code is None:
        return "time-out", None, seconds, "", log

    states = re.search(r"(\d+) states, \d+ rules fired", text)
    states = int(states.group(1)) if states else None
    if code == 0 and "No error found." in text:
        return "pass", states, seconds, "", log
    reason = re.search(r"error trace for the error:\s*\n\s*(.+)", text)
    if code != 0 and re.search(r"\d+ error\(s\) found", text):
        return "error", states, seconds, reason.group(1).strip() if reason else "", log
    return "unparsed", states, seconds, "", log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join("build", "model"))
    parser.add_argument("--design-only", action="store_true")
    arguments = parser.parse_args()

    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            print("FAIL: %s not found (apt package rumur)" % tool)
            return 1
    folder = os.path.abspath(arguments.build)
    os.makedirs(folder, exist_ok=True)

    rows = []
    failures = 0
    for name, options, faults in MODELS:
        variants = [0] if arguments.design_only else [0] + list(faults)
        for fault in variants:
            try:
                variant, binary = build(name, fault, options, folder)
            except RunError as problem:
                print("FAIL: %s" % problem)
                failures += 1
                continue
            outcome, states, seconds, reason, log = run(variant, binary, folder)
            expected = "pass" if fault == 0 else "error"
            good = outcome == expected
            failures += 0 if good else 1
            rows.append((variant, outcome, states, seconds, reason, good))
            print("%-4s %-18s %-9s %10s states %7.1f s  %s"
                  % ("ok" if good else "FAIL", variant, outcome,
                     states if states is not None else "?", seconds, reason))
            sys.stdout.flush()

    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        for variant, outcome, states, seconds, reason, good in rows:
            handle.write("%s %s %s %.1f %s\n" % (variant, outcome, states, seconds, reason))
    passed = sum(1 for row in rows if row[5])
    print("%d passed, %d failed" % (passed, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
