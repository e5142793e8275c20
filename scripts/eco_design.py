#!/usr/bin/env python3
# =============================================================================
# eco_design.py : design file of an ECO level, from the released one
# =============================================================================
#
# The ECO level's RTL and bench are patched copies under the build folder;
# its design file is the released one with every rtl/ and tb/ path moved
# under that copy. Everything else (clocks, resets, runs, spec) is unchanged,
# but for what --clock and --sdc name: a grade of the block changes a clock's
# period, the flow's constraints and its settings, and a patch may add RTL
# files and bench runs, or words to the end of a released run.

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target in ns")
    parser.add_argument("--sdc", action="append", default=[], metavar="FILE",
                        help="the flow's constraints, in place of the design file's")
    parser.add_argument("--flow-config", help="the flow's settings, in place of the design file's")
    parser.add_argument("--add-file", action="append", default=[], metavar="FILE",
                        help="an RTL file that a patch adds, from rtl/")
    parser.add_argument("--runs", metavar="FILE",
                        help="bench runs that a patch adds, one line of plusargs each, or lines of --run-tails")
    parser.add_argument("--run-tails", metavar="FILE",
                        help="lines 'PLUSARGS | WORDS': WORDS go at the end of the one run that starts with PLUSARGS")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        if not (path.startswith("rtl/") or path.startswith("tb/")):
            raise SystemExit(f"eco_design: {path} is neither in rtl/ nor in tb/")
        return f"{args.prefix.rstrip('/')}/{path}"

    count = 0
    for section in (design, design["bench"]):
        for key in ("files", "inc"):
            section[key] = [moved(path) for path in section[key]]
            count += len(section[key])
    if count == 0:
        raise SystemExit("eco_design: the design names no file")

    for path in args.add_file:
        if moved(path) in design["files"]:
            raise SystemExit(f"eco_design: {path} is in the design already")
        design["files"].append(moved(path))

    # Runs and tails, in the order of their lines
    tailed = set()
    for path, tails_only in ((args.runs, False), (args.run_tails, True)):
        if not path:
            continue
        lines = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
        if not lines:
            raise SystemExit(f"eco_design: {path} names no run")
        for line in lines:
            if "|" not in line:
                if tails_only:
                    raise SystemExit(f"eco_design: {path}: '{line}' is not 'PLUSARGS | WORDS'")
                design["bench"]["plusargs"].append(line)
                continue
            prefix, _, words = (part.strip() for part in line.partition("|"))
            if not prefix or not words or "|" in words:
                raise SystemExit(f"eco_design: {path}: '{line}' is not 'PLUSARGS | WORDS'")
            plusargs = design["bench"]["plusargs"]
            start = prefix.split()
            matches = [index for index, run in enumerate(plusargs) if run.split()[:len(start)] == start]
            if len(matches) != 1:
                raise SystemExit(f"eco_design: {path}: '{prefix}' starts {len(matches)} runs, one expected")
            if matches[0] in tailed:
                raise SystemExit(f"eco_design: {path}: the run '{plusargs[matches[0]]}' has a tail already")
            tailed.add(matches[0])
            plusargs[matches[0]] = f"{plusargs[matches[0]]} {words}"

    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            raise SystemExit(f"eco_design: the design has no clock {port}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    if args.flow_config:
        design["flow"]["config"] = args.flow_config

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {count} files under {args.prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
