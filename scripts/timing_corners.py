#!/usr/bin/env python3
# ==============================================================================
# timing_corners.py : run a timing check at each corner
# ==============================================================================

import argparse
import os
import subprocess
import sys

TIMEOUT_S = 1200


def run_corner(args, name, corner, libs):
    table = os.path.join(args.out, f"{name}_{corner}.tsv")
    log = os.path.join(args.out, f"{name}_{corner}.log")
    report = os.path.join(args.out, f"{name}_{corner}.rpt")
    for path in (table, report):
        if os.path.exists(path):
            os.remove(path)

    environment = dict(os.environ)
    environment.update({
        "CHECK_CORNER": corner,
        "CHECK_DEF": args.layout,
        "CHECK_SDC": args.sdc,
        "CHECK_LEFS": " ".join(args.lefs),
        "CHECK_LIBS": " ".join(libs),
        "CHECK_RC": args.rc,
        "CHECK_RCX": args.rcx,
        "CHECK_TABLE": table,
        "CHECK_REPORT": report,
    })
    command = [args.openroad, "-no_init", "-threads", str(args.threads), "-exit", args.script]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return None, f"{corner}: timed out after {TIMEOUT_S} s, see {log}"

    # A run counts only if it exited cleanly and its table is complete
    errors = [line.strip() for line in open(log, errors="replace") if line.startswith(("Error", "[ERROR"))]
    if status != 0 or errors:
        reason = errors[0] if errors else f"exit status {status}"
        return None, f"{corner}: {reason}, see {log}"
    if not os.path.exists(table):
        return None, f"{corner}: no result table, see {log}"
    lines = open(table).read().splitlines()
    if not lines or lines[-1] != "END":
        return None, f"{corner}: result table incomplete, see {log}"

    rows = []
    for line in lines[:-1]:
        # A seventh field is a note, such as the clock path of an ECO flop
        fields = line.split("\t")
        if len(fields) not in (6, 7) or fields[5] not in ("PASS", "FAIL", "INFO"):
            return None, f"{corner}: result line not understood: {line}"
        rows.append(fields)
    if not rows:
        return None, f"{corner}: no items measured, see {log}"
    return (rows, report if os.path.exists(report) else None), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--script", required=True, help="Tcl check run in each corner")
    parser.add_argument("--layout", required=True, help="DEF of the layout")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--typ-libs", nargs="+", default=None, help="adds the typical corner")
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--rc", required=True, help="layer resistance and capacitance for estimates")
    parser.add_argument("--rcx", required=True, help="extraction rules for a routed layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", default=None, help="joined per-corner reports")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    name = os.path.splitext(os.path.basename(args.script))[0]
    os.makedirs(args.out, exist_ok=True)
    args.layout = os.path.abspath(args.layout)

    # Corners
    results = []
    problems = []
    corners = [("slow", args.slow_libs), ("typ", args.typ_libs), ("fast", args.fast_libs)]
    for corner, libs in [(corner, libs) for corner, libs in corners if libs]:
        result, problem = run_corner(args, name, corner, libs)
        if problem:
            problems.append(problem)
        else:
            results.append((corner, result))

    # Table
    print(f"{name} on {args.layout}")
    print(f"{'corner':8s}{'item':18s}{'measure':12s}{'value ns':>10s}{'limit ns':>10s}  result")
    passed = failed = 0
    for corner, (rows, _) in results:
        for _, item, measure, value, limit, verdict, *note in rows:
            print(f"{corner:8s}{item:17s} {measure:12s}{value:>10s}{limit:>10s}  {verdict}"
                  + (f"  {note[0]}" if note else ""))
            passed += verdict == "PASS"
            failed += verdict == "FAIL"
    for problem in problems:
        print(f"ERROR {problem}")

    # Joined report
    if args.report:
        with open(args.report, "w") as handle:
            for corner, (_, report) in results:
                if report:
                    handle.write(open(report).read())
                    handle.write("\n")
            for problem in problems:
                handle.write(f"Not measured: {problem}\n")
        print(f"report: {args.report}")

    failed += len(problems)
    print(f"{name}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
