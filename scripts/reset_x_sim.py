#!/usr/bin/env python3
# Reset from unknown state simulation

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_DIR = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAM_DIR = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_FILES = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


def log(message):
    print(f"reset_x_sim: {message}", flush=True)


def cell_models(build):
    # Give every storage cell a Q delay, since zero-delay cells behind a clock tree race their own inputs
    source = open(os.path.join(CELL_DIR, "sg13g2_stdcell.v")).read()
    delayed, count = re.subn(r"\b(buf|not)\s*\((Q|Q_N),", r"\1 #(0.1) (\2,", source)
    if count == 0:
        raise RuntimeError("no storage cell output found in the kit's cell models")
    path = os.path.join(build, "sg13g2_stdcell_delayed.v")
    with open(path, "w") as handle:
        handle.write(delayed)
    return path


def main():
    parser = argparse.ArgumentParser(description="Reset tic_top from unknown state and check its control outputs")
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build/tic_top/1_synth.v"))
    parser.add_argument("--channel-netlist", default=os.path.join(ROOT, "build/tic_channel/1_synth.v"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build/sims/reset_x"))
    parser.add_argument("--flat", action="store_true", help="the netlists are the flat final ones")
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    started = time.time()
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    # Collect the design files
    design = [arguments.top_netlist, arguments.channel_netlist]
    for path in design:
        if not os.path.exists(path):
            log(f"FAIL: missing {path}")
            return 1

    # Compile
    models = cell_models(build)
    executable = os.path.join(build, "reset_x.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", executable, "-s", "reset_x_tb"]
    if arguments.flat:
        command.append("-DFLAT_NETLIST")
    command += [os.path.join(ROOT, "tests/reset_x_tb.sv")] + design
    command += [models, os.path.join(CELL_DIR, "sg13g2_udp.v")]
    command += [os.path.join(SRAM_DIR, name) for name in SRAM_FILES]
    log(f"compiling {os.path.relpath(design[0], ROOT)} and {os.path.relpath(design[1], ROOT)} with iverilog")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        log("FAIL: iverilog timed out")
        return 1
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        log("FAIL: iverilog failed")
        return 1
    log(f"compiled in {time.time() - started:.0f} s")

    # Simulate
    log("simulating the reset")
    process = subprocess.Popen(["stdbuf", "-oL", "vvp", "-n", executable], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, cwd=build)
    verdicts = []
    try:
        for line in process.stdout:
            sys.stdout.write(line)
            sys.stdout.flush()
            if line.startswith("RESET X "):
                verdicts.append(line.strip())
        process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        log("FAIL: the simulation timed out")
        return 1
    if process.returncode != 0 or verdicts != ["RESET X PASS"]:
        log(f"FAIL: the simulation gave {verdicts or 'no verdict'} (exit {process.returncode}, "
            f"{time.time() - started:.0f} s)")
        return 1
    log(f"PASS: no unknown control output, out_data and out_marker zero ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
