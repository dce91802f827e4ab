#!/usr/bin/env python3
# Gain sum load proof

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK_FILES = ("tic_gain_sum_load.sby", "tic_gain_sum_load.sv")
RESET_LINE = "gain_sum <= '0;"
LOAD_LINE = "gain_sum <= {2'b0, bank_gain[band_active][lane]};"


def log(message):
    print(f"formal_gain_sum: {message}", flush=True)


def fail(message):
    log(f"FAIL {message}")
    sys.exit(1)


def copy_sources(folder, removed):
    # Copy the RTL and the check side by side, as the check's file list expects
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    os.makedirs(os.path.join(folder, "formal"))
    for name in CHECK_FILES:
        shutil.copy(os.path.join(ROOT, "formal", name), os.path.join(folder, "formal", name))

    # Remove the one estimator line that the copy leaves out
    path = os.path.join(folder, "rtl", "tic_estimator.sv")
    with open(path) as handle:
        lines = handle.readlines()
    matches = [index for index, line in enumerate(lines) if line.strip() == removed]
    if len(matches) != 1:
        fail(f"'{removed}' found {len(matches)} times in tic_estimator.sv, once expected")
    del lines[matches[0]]
    with open(path, "w") as handle:
        handle.writelines(lines)
    log(f"copy without tic_estimator.sv:{matches[0] + 1} '{removed}' in {folder}")


def run_task(source, task, output, timeout):
    # Run one sby task in its own process group, so that a time-out ends the solvers too
    log(f"running {task} on {source}")
    start = time.monotonic()
    with open(output + ".log", "w") as handle:
        try:
            process = subprocess.Popen(["sby", "-f", "-d", output, "tic_gain_sum_load.sby", task],
                                       cwd=os.path.join(source, "formal"), stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            fail(f"sby did not start: {error}")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{task} on {source} timed out after {timeout} s")
    seconds = time.monotonic() - start

    with open(output + ".log") as handle:
        text = handle.read()
    for line in text.splitlines():
        if "summary:" in line and "Elapsed process" not in line and "Copy" not in line:
            log("  " + line.split("summary:", 1)[1].strip())
    steps = re.findall(r"Trying induction in step (\d+)", text)
    if "successful proof by k-induction" in text and steps:
        with open(os.path.join(output, "config.sby")) as handle:
            depth = int(re.search(r"^depth (\d+)$", handle.read(), re.M).group(1))
        log(f"  induction over {depth - int(steps[-1]) + 1} steps, base case {depth} steps")
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
    status = done.group(1) if done else "NO RESULT"
    log(f"{task} on {source}: {status} in {seconds:.1f} s (sby returned {returncode})")
    return status, returncode, text


def require_pass(source, task, output, timeout, proof):
    status, returncode, text = run_task(source, task, output, timeout)
    if status != "PASS" or returncode != 0:
        fail(f"{task} on {source} ended {status}, see {output}.log")
    if proof and "successful proof by k-induction" not in text:
        fail(f"{task} on {source} passed without a proof by k-induction")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder for the runs and the copies")
    parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for each sby task")
    parser.add_argument("--demo", action="store_true", help="run on a copy whose UPDATE_READ leaves gain_sum as it is")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # Expect a counterexample at the load check on a copy without the load
    if args.demo:
        source = os.path.join(build, "without_load")
        copy_sources(source, LOAD_LINE)
        status, returncode, text = run_task(source, "prove", os.path.join(build, "without_load_prove"), args.timeout)
        failed = re.search(r"failed assertion \S+ at (tic_gain_sum_load\.sv):(\d+)\.\S+ step (\d+)", text)
        if status != "FAIL" or returncode == 0 or not failed:
            fail(f"the proof ended {status} on a copy without the load, a counterexample was expected")
        with open(os.path.join(ROOT, "formal", failed.group(1))) as handle:
            statement = handle.readlines()[int(failed.group(2)) - 1].strip()
        log(f"PASS the proof failed as it must, at {failed.group(1)}:{failed.group(2)} '{statement}', step "
            f"{failed.group(3)}")
        return

    # Prove on the RTL and reach the update
    require_pass(ROOT, "prove", os.path.join(build, "rtl_prove"), args.timeout, True)
    require_pass(ROOT, "cover", os.path.join(build, "rtl_cover"), args.timeout, False)

    # Prove on a copy without the reset of gain_sum, which is the mutant
    source = os.path.join(build, "without_reset")
    copy_sources(source, RESET_LINE)
    require_pass(source, "prove", os.path.join(build, "without_reset_prove"), args.timeout, True)
    log("PASS gain_sum is read only after UPDATE_READ has loaded it, with and without its reset")


if __name__ == "__main__":
    main()
