#!/usr/bin/env python3
# ==============================================================================
# model_wrong_arcs.py : a timing model with two deliberate faults
# ==============================================================================

# The copy asks 0.3 ns more setup at every lane 1 read data pin and has no
# arcs at axi_bready. Usage: model_wrong_arcs.py GOOD.lib WRONG.lib

import re
import sys

SETUP_SHIFT_NS = 0.3


def block_end(text, start):
    """Offset just past the brace that closes the one at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise ValueError(f"unbalanced braces after offset {start}")


def shifted(values):
    return re.sub(r"-?\d+(\.\d+)?(e[-+]?\d+)?", lambda number: f"{float(number.group(0)) + SETUP_SHIFT_NS:.5f}",
                  values)


def edit_pin(body, name):
    if re.fullmatch(r"lane1_dq_i\[\d+\]", name):
        edited = ""
        last = 0
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            end = block_end(body, timing.start())
            arc = body[timing.start():end]
            if re.search(r"timing_type\s*:\s*setup_rising\s*;", arc):
                arc = re.sub(r'values\(([^)]*)\)', lambda table: f"values({shifted(table.group(1))})", arc)
            edited += body[last:timing.start()] + arc
            last = end
        return edited + body[last:], "setup"
    if name == "axi_bready":
        kept = ""
        last = 0
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            kept += body[last:timing.start()]
            last = block_end(body, timing.start())
        return kept + body[last:], "arcs"
    return body, None


def main():
    good, wrong = sys.argv[1:3]
    text = open(good).read()

    out = ""
    last = 0
    edits = {"setup": 0, "arcs": 0}
    for pin in re.finditer(r'(?<![\w])pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        if pin.start() < last:
            continue
        end = block_end(text, pin.start())
        body, edit = edit_pin(text[pin.start():end], pin.group(1))
        if edit:
            edits[edit] += 1
        out += text[last:pin.start()] + body
        last = end
    out += text[last:]

    if edits != {"setup": 32, "arcs": 1}:
        sys.exit(f"model_wrong_arcs: edited {edits}, not 32 lane 1 read pins and axi_bready")
    with open(wrong, "w") as handle:
        handle.write(out)


if __name__ == "__main__":
    main()
