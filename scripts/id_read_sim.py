#!/usr/bin/env python3
# APB register read simulation of the final netlists

import argparse
import os
import subprocess
import sys
import time

from reset_x_sim import CELL_DIR, ROOT, SRAM_DIR, SRAM_FILES, cell_models


def log(message):
    print(f"id_read_sim: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Read ID and other registers of tic_top over APB on its netlists")
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build/tic_top/6_final.v"))
    parser.add_argument("--channel-netlist", default=os.path.join(ROOT, "build/tic_channel/6_final.v"))
    parser.add_argument("--expect-id", required=True, help="ID value in hex")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/sims/id_read"))
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    started = time.time()
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    design = [os.path.abspath(arguments.top_netlist), os.path.abspath(arguments.channel_netlist)]
    for path in design:
        if not os.path.exists(path):
            log(f"FAIL: missing {path}")
            return 1

    # Compile
    executable = os.path.join(build, "id_read.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", executable, "-s", "id_read_tb"]
    command += [os.path.join(ROOT, "tests/id_read_tb.sv")] + design
    command += [cell_models(build), os.path.join(CELL_DIR, "sg13g2_udp.v")]
    command += [os.path.join(SRAM_DIR, name) for name in SRAM_FILES]
    log(f"compiling {design[0]} and {design[1]} with iverilog")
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
    log(f"simulating the reads, expecting ID 0x{arguments.expect_id}")
    process = subprocess.Popen(["stdbuf", "-oL", "vvp", "-n", executable, f"+expect_id={arguments.expect_id}"],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=build)
    verdicts = []
    try:
        for line in process.stdout:
            sys.stdout.write(line)
            sys.stdout.flush()
            if line.startswith("ID READ "):
                verdicts.append(line.strip())
        process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        log("FAIL: the simulation timed out")
        return 1
    if process.returncode != 0 or verdicts != ["ID READ PASS"]:
        log(f"FAIL: the simulation gave {verdicts or 'no verdict'} (exit {process.returncode}, "
            f"{time.time() - started:.0f} s)")
        return 1
    log(f"PASS: every read as expected, ID 0x{arguments.expect_id} ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
