#!/usr/bin/env python3
# Reset crossing check on bad inputs
#
# Each demonstration copies the top's synthesized netlist with one edit that breaks what an allowance of the reset
# crossing check relies on, runs the check on the copy and expects it to fail with a named violation. The check must
# fail every one of them.

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts/check_reset_crossings.py")

# Name, what it breaks, edits as (module, cell, pattern, replacement), and a line that the failing check must print
# A cell is named by the text before the " (" of its instance, and the pattern, a regular expression, must match once
# in that cell, or in the module where no cell is given.
DEMOS = (
    ("delay_table_old_reset",
     "the delay table's registers, the sources of its SRAM input flip-flops, back on the reset that a reset of both "
     "clears between edges",
     (("tic_estimator$tic_top.u_estimator", "u_delay_table", r"\.rst_n\(rst_edge_n\)", ".rst_n(rst_n)"),),
     "violation both: u_estimator/u_delay_table/sram_"),
    ("harmonic_guard_old_reset",
     "the estimator's reset copy, which guards the harmonic list's input flip-flops, back on that reset",
     (("tic_estimator$tic_top.u_estimator", "reset_copy_n$", r"\.RESET_B\(rst_edge_n\)", ".RESET_B(rst_n)"),),
     "violation both: u_estimator/harmonics_"),
    ("edge_copy_cleared_between_edges",
     "the edge copy of u_reset_smp cleared at once by rst_hold_n, as the last stage is",
     (("tic_reset_sync$tic_top.u_reset_smp", "stage_edge$", r"\.RESET_B\([^)]*\)", ".RESET_B(rst_hold_n)"),),
     "violation both: u_estimator/u_delay_table/sram_"),
    ("edge_copy_data_not_fixed",
     "the edge copy of u_reset_smp taking its own output, so that the event never fixes its data",
     (("tic_reset_sync$tic_top.u_reset_smp", "stage_edge$", r"\.D\(stage_last\)", ".D(stage_edge)"),),
     "violation both: u_estimator/state"),
    ("edge_copy_other_clock",
     "u_reset_smp clocked by the APB clock, so that its edge copy asserts at an edge of another clock",
     (("tic_top", "u_reset_smp", r"\.clk\(clk_smp\)", ".clk(apb_clock)"),),
     "violation both: u_estimator/state"),
    ("retime_stage_data_reader",
     "the band mux's retimed reset read as data by its synchronizer's first stage",
     (("tic_clock_mux$tic_top.u_band_mux", "u_sync_a", r"\.d\(request_a\)", ".d(rst_a_retimed_n)"),),
     "violation both: u_band_mux/rst_a_retimed_n"),
    ("bins_under_single_pin",
     "the estimator cleared straight from the rst_smp_n pin, so that the bin-sum SRAM's input flip-flops sample "
     "sources that rst_smp_n alone clears between edges, where the bin-sum allowance does not hold",
     (("tic_top", "u_estimator", r"\.rst_n\(smp_reset_n\)", ".rst_n(rst_smp_n)"),),
     "violation rst_smp_n: u_estimator/bins_"),
)


def log(message):
    print(f"reset_crossing_demos: {message}", flush=True)


def module_span(text, name):
    match = re.search(r"^module \\?" + re.escape(name) + r" ?\(", text, re.M)
    if match is None:
        raise RuntimeError(f"module {name} not found")
    end = text.index("\nendmodule", match.start())
    return match.start(), end


def edit(text, module, cell, pattern, replacement):
    start, end = module_span(text, module)
    if cell is not None:
        # Narrow to the one cell whose instance line holds the name
        suffix = r"\S*" if cell.endswith("$") else ""
        header = re.compile(r"^  \S+ +\\?" + re.escape(cell) + suffix + r" +\($", re.M)
        headers = list(header.finditer(text, start, end))
        if len(headers) != 1:
            raise RuntimeError(f"cell {cell} found {len(headers)} times in {module}")
        start = headers[0].start()
        end = text.index("\n  );", start)
    body, count = re.subn(pattern, replacement.replace("\\", "\\\\"), text[start:end])
    if count != 1:
        raise RuntimeError(f"edit {pattern} in {cell or module} matched {count} times, not once")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Run the reset crossing check on bad netlist copies")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("check_arguments", nargs=argparse.REMAINDER, help="-- and the check's other arguments")
    arguments = parser.parse_args()
    extra = [item for item in arguments.check_arguments if item != "--"]
    os.makedirs(arguments.build, exist_ok=True)
    with open(arguments.netlist) as handle:
        original = handle.read()
    failures = 0
    started = time.time()
    for name, what, edits, expected in DEMOS:
        log(f"{name}: {what}")
        text = original
        try:
            for item in edits:
                text = edit(text, *item)
        except RuntimeError as error:
            log(f"  FAIL: the edit did not apply: {error}")
            failures += 1
            continue
        path = os.path.join(arguments.build, f"{name}.v")
        with open(path, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, CHECK, "--netlist", path] + extra, capture_output=True, text=True)
        with open(os.path.join(arguments.build, f"{name}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.startswith(expected)]
        summary = [line for line in result.stdout.splitlines() if "violations at" in line]
        for line in summary:
            log(f"  {line.split('check_reset_crossings:')[-1].strip()}")
        if result.returncode == 1 and lines:
            log(f"  failed as it must, {len(lines)} lines such as: {lines[0]}")
        else:
            log(f"  FAIL: the check gave exit {result.returncode} and {len(lines)} lines starting '{expected}'")
            failures += 1
    if failures:
        log(f"FAIL: {failures} of {len(DEMOS)} bad inputs not caught ({time.time() - started:.0f} s)")
        return 1
    log(f"PASS: the check failed on all {len(DEMOS)} bad inputs ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
