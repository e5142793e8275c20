#!/usr/bin/env python3
# =============================================================================
# power_window.py : sign-off configuration for one power run
# =============================================================================

import argparse
import json
import re
import sys
import tomllib

FIGURES = ("seq_read_start_ns", "seq_read_end_ns")


def fail(message):
    print(f"power_window: {message}", file=sys.stderr)
    sys.exit(1)


def from_report(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {path}: {error}")
    window = []
    for name in FIGURES:
        value = figures.get(f"bench_{name}")
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure bench_{name}")
        window.append(float(value))
    return window


def from_log(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    window = []
    for name in FIGURES:
        found = re.findall(rf"^FIGURE {name} (\S+)\s*$", text, re.MULTILINE)
        if len(found) != 1:
            fail(f"{path} prints FIGURE {name} {len(found)} times, not once")
        try:
            window.append(float(found[0]))
        except ValueError:
            fail(f"{path}: FIGURE {name} {found[0]} is not a number")
    return window


def write(path, text):
    try:
        tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} would not parse: {error}")
    with open(path, "w") as handle:
        handle.write(text)


def number(value):
    return str(int(value)) if value.is_integer() else repr(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--report")
    source.add_argument("--log")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not (args.report or args.log or args.layout):
        fail("neither a window nor a layout to set")

    with open(args.config) as handle:
        text = handle.read()
    try:
        power = tomllib.loads(text).get("power", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{args.config}: {error}")
    if "from_ns" in power or "to_ns" in power:
        fail(f"{args.config} already sets a power window")

    # A copy of the layout, so that both runs of a release measure the same one
    if args.layout:
        line = re.compile(r'^def(\s*)= "[^"]*"$', re.MULTILINE)
        if len(line.findall(text)) != 1:
            fail(f"{args.config} has no single def line")
        text = line.sub(lambda found: f'def{found.group(1)}= "{args.layout}"', text)

    if not (args.report or args.log):
        write(args.out, text)
        print(f"power_window: {args.out}, layout {args.layout}")
        return

    start, end = from_report(args.report) if args.report else from_log(args.log)
    if not 0 <= start < end:
        fail(f"window {start} to {end} ns is empty")

    # Window keys go into the level's own [power] table where it has one
    lines = [f"from_ns = {number(start)}", f"to_ns   = {number(end)}"]
    header = re.compile(r"^\[power\]\s*(#.*)?$", re.MULTILINE)
    source_name = args.report or args.log
    note = f"# Sustained-read window of the bench, from {source_name}"
    if header.search(text):
        text = header.sub(lambda found: "\n".join([found.group(0), note] + lines), text, count=1)
    else:
        text = text.rstrip("\n") + "\n\n" + "\n".join([note, "[power]"] + lines) + "\n"

    written = tomllib.loads(text)["power"]
    if (written.get("from_ns"), written.get("to_ns")) != (start, end):
        fail("the window did not land in the [power] table")
    write(args.out, text)
    print(f"power_window: {args.out}, from_ns {number(start)} to_ns {number(end)}")


if __name__ == "__main__":
    main()
