#!/usr/bin/env python3
# ==============================================================================
# reset_xcheck.py : four-state reset simulation of the control outputs
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

TIMEOUT_S = 900
CONTROLS = 28

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

# Kit models of the cells and macros that the RTL instantiates
KIT_LIBRARIES = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, from tools/tools.mk")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rtl = os.path.abspath(args.rtl)
    print(f"reset_xcheck on {rtl}")

    # File list, in design.json's order, from the chosen folder
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]
    missing = [path for path in KIT_LIBRARIES + sources if not os.path.exists(path)]
    if missing:
        print(f"ERROR missing {missing[0]}")
        print("reset_xcheck: 0 passed, 1 failed")
        return 1
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("-DFUNCTIONAL\n")
        for path in KIT_LIBRARIES:
            handle.write(f"-v {path}\n")
        for path in sources + [os.path.join(SCRIPTS, "reset_xcheck_tb.sv")]:
            handle.write(path + "\n")

    # Simulation
    log = os.path.join(args.out, "simulation.log")
    command = shlex.split(args.sim) + ["-f", file_list, "--top", "reset_xcheck_tb"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        status = f"a time-out after {TIMEOUT_S} s"
    lines = open(log, errors="replace").read().splitlines()

    # Result lines
    rows = []
    samples = 0
    done = False
    for line in lines:
        if not line.startswith("XCHECK"):
            continue
        match = re.fullmatch(r"XCHECK (\w+)\s+(\d+)\s+([\d.]+)", line.strip())
        if match:
            rows.append((match.group(1), int(match.group(2)), float(match.group(3))))
        elif re.fullmatch(r"XCHECK samples \d+", line.strip()):
            samples = int(line.split()[-1])
        elif line.strip() == "XCHECK DONE":
            done = True
        else:
            print(f"ERROR result line not understood: {line}")
            done = False
            break
    if not done or len(rows) != CONTROLS or samples == 0:
        print(f"ERROR simulation ended with {status}, {len(rows)} of {CONTROLS} outputs reported, see {log}")
        print("reset_xcheck: 0 passed, 1 failed")
        return 1

    # Table
    print(f"{'output':16s}{'unknown samples':>16s}{'first at ns':>14s}  result")
    passed = failed = 0
    for name, misses, first in rows:
        good = misses == 0
        print(f"{name:16s}{misses:>16d}{(f'{first:.1f}' if misses else '-'):>14s}  {'PASS' if good else 'FAIL'}")
        passed += good
        failed += not good
    print(f"{samples} samples from the release of the last reset, through each reset alone")

    # An assertion or $error in the design fails the run too
    errors = [line.strip() for line in lines if line.startswith("ERROR")]
    good = status == 0 and not errors
    print(f"simulation exit status {status}, {len(errors)} errors: {'PASS' if good else 'FAIL'}")
    for line in errors[:5]:
        print(f"  {line}")
    passed += good
    failed += not good
    print(f"reset_xcheck: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
