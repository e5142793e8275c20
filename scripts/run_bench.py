#!/usr/bin/env python3
# =============================================================================
# run_bench.py : run every testbench run of a design file
# =============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

# Kit models of the cells and macros that the RTL instantiates
KIT_MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
]


# Simulation models of kit cells, from the sign-off configuration
def sim_models():
    config = tomllib.load(open("signoff/mctl.toml", "rb"))
    return config.get("sim", {}).get("models", [])


def module_names(path):
    return re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.MULTILINE)


# Copy of a kit model file without the modules that own models replace, in
# the output folder, since a module may be defined only once
def kit_copy(path, replaced, out):
    original = open(path).read()
    text = original
    for name in replaced:
        text = re.sub(r"^module\s+%s\b.*?^endmodule\b" % re.escape(name), "", text, flags=re.MULTILINE | re.DOTALL)
    if text == original:
        return path
    copy = os.path.join(out, "kit_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, from tools/tools.mk")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", default=None, help="run name filter")
    parser.add_argument("--lint-only", action="store_true")
    parser.add_argument("--plusargs", default=None, help="one run with these plusargs instead of the listed runs")
    parser.add_argument("--design", default="design.json", help="design file, from the project root")
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]
    os.makedirs(args.out, exist_ok=True)

    # File list, the models first since the bench reads their packages
    models = sim_models()
    replaced = [name for path in models for name in module_names(path)]
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("-DFUNCTIONAL\n")
        handle.write(f"-v {KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v\n")
        for path in KIT_MODELS:
            handle.write(f"-v {kit_copy(path, replaced, args.out)}\n")
        for path in models + design["files"] + bench["files"]:
            handle.write(os.path.abspath(path) + "\n")

    runs = bench["plusargs"]
    if args.plusargs:
        runs = [args.plusargs]
    if args.only:
        runs = [run for run in runs if args.only in run]
    if args.lint_only:
        runs = runs[:1]
    if not runs:
        print("run_bench: no run selected")
        return 1

    # Runs
    results = []
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = os.path.join(args.out, name + ".log")
        period = design["clocks"][0]["period_ns"]
        command = shlex.split(args.sim) + ["-f", file_list, "--top", bench["top"],
                                           "--timescale", bench.get("timescale", "1ns/1ps")]
        command += shlex.split(plusargs) + [f"+period_ns={period}"]
        start = time.time()
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        seconds = time.time() - start
        lines = open(log, errors="replace").read().splitlines()
        last = lines[-1].strip() if lines else ""
        passed = status == 0 and last == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
        results.append((name, passed, seconds))
        print(f"{'PASS' if passed else 'FAIL'}  {name:32s} {seconds:6.1f} s  {log}")

    failed = sum(1 for result in results if not result[1])
    print(f"bench: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
