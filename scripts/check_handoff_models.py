#!/usr/bin/env python3
# ==============================================================================
# check_handoff_models.py : corner order of the hand-off timing models
# ==============================================================================

import argparse
import re
import sys

CORNERS = ("fast", "typ", "slow")


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

def block(text, start):
    """Text from the brace at or after start to its partner."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[open_at:index + 1]
    raise ValueError(f"unbalanced braces after offset {start}")


def clock_to_output(path):
    """First table entry of every clock-to-output arc, keyed by pin, clock, edge, sense and order."""
    text = open(path).read()
    arcs = {}
    for pin in re.finditer(r'\bpin\("?([^")]+)"?\)\s*\{', text):
        body = block(text, pin.start())
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        for order, timing in enumerate(re.finditer(r"\btiming\(\)\s*\{", body)):
            arc = block(body, timing.start())
            edge = re.search(r"timing_type\s*:\s*(rising_edge|falling_edge)\s*;", arc)
            clock = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
            if not edge or not clock:
                continue
            for sense in ("cell_rise", "cell_fall"):
                table = re.search(sense + r'\(\w*\)\s*\{\s*values\(\s*"\s*([-\d.eE+]+)', arc)
                if table:
                    arcs[(pin.group(1), clock.group(1), edge.group(1), sense, order)] = float(table.group(1))
    return arcs


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds each corner's model to the corner's own delays.")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"{corner} corner Liberty model")
    args = parser.parse_args()

    failed = 0
    print("models: " + ", ".join(getattr(args, corner) for corner in CORNERS))
    try:
        views = {corner: clock_to_output(getattr(args, corner)) for corner in CORNERS}
        keys = set(views["slow"])
        for corner in ("fast", "typ"):
            good = bool(keys) and set(views[corner]) == keys
            failed += not good
            print(f"{'PASS' if good else 'FAIL'} arcs: {corner} has {len(views[corner])} "
                  f"clock-to-output arcs, slow {len(keys)}")

        # A view written with the wrong corner's cells has that corner's delays
        for faster, slower in zip(CORNERS, CORNERS[1:]):
            wrong = sorted(key for key in keys & set(views[faster]) & set(views[slower])
                           if not views[faster][key] < views[slower][key])
            ratios = [views[faster][key] / views[slower][key]
                      for key in keys & set(views[faster]) & set(views[slower]) if views[slower][key] > 0]
            failed += bool(wrong) or not ratios
            print(f"{'FAIL' if wrong or not ratios else 'PASS'} order: {faster} under {slower} on "
                  f"{len(ratios) - len(wrong)} of {len(ratios)} arcs, ratio at most "
                  f"{max(ratios, default=float('nan')):.3f}"
                  + (f", not on {wrong[0][0]} from {wrong[0][1]}" if wrong else ""))

        sample = min(keys) if keys else None
        if sample:
            print(f"clock-to-output of {sample[0]} from {sample[1]}: " +
                  ", ".join(f"{corner} {views[corner].get(sample, float('nan')):.3f} ns" for corner in CORNERS))
    except (OSError, ValueError) as error:
        print(f"FAIL check: could not run: {type(error).__name__} {error}")
        failed += 1

    print(f"{'FAIL' if failed else 'PASS'} hand-off models: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
