#!/usr/bin/env python3
# =============================================================================
# eco2_trace_diff.py : miter outputs that differ in a counterexample
# =============================================================================

import argparse
import sys


def read_trace(path):
    names = {}
    scopes = []
    values = {}
    steps = []
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                name = ".".join(scopes[1:] + [words[4]]).replace("<", "[").replace(">", "]")
                names.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                if values:
                    steps.append(dict(values))
            elif words[0][0] in "01xz":
                values[words[0][1:]] = words[0][0]
            elif words[0][0] == "b":
                values[words[1]] = words[0][1:]
    steps.append(dict(values))
    return names, steps


def main():
    parser = argparse.ArgumentParser(description="List the miter outputs that differ.")
    parser.add_argument("trace")
    parser.add_argument("--expect", action="append", default=[],
                        help="output that must differ (exit 1 otherwise)")
    args = parser.parse_args()

    names, steps = read_trace(args.trace)
    differ = set()
    first = None
    for step, values in enumerate(steps):
        for code, aliases in names.items():
            for name in aliases:
                if name.startswith("cmp_") and values.get(code) == "0":
                    differ.add(name[4:])
                    if first is None:
                        first = step
        if first is not None:
            break

    if first is None:
        print("no output differs in the trace")
        return 1

    print(f"outputs that differ at step {first}:")
    for name in sorted(differ):
        print(f"  {name}")
    missing = [name for name in args.expect if name not in differ]
    for name in missing:
        print(f"expected output {name} does not differ")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
