#!/usr/bin/env python3
# Band switch simulation with routed delays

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
PROBES = ["band_mux"] + [f"u_channel{index}/clk_smp" for index in range(4)]
SHORTEST_PHASE = 4.2015
SETTLE_LIMIT = 64
PATH = re.compile(r"^\s*(?:if\s*\(.*\)\s*|ifnone\s*)?\(\s*(?:(?:posedge|negedge)\s+)?(\w+)\s*(\*>|=>)\s*"
                  r"\(?\s*(\w+)\s*(?::[^)]*)?\)?\s*\)\s*=\s*\(([^)]*)\)\s*;")
TOKEN = re.compile(r"\\\S+(?:\s+\[\d+\](?!\s*:))?|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+"
                   r"|\[\d+:\d+\]|[(){},.=]")
EXPECTED_RUNTIME = ["sorry: multi-bit module path delays are currently not fully supported.",
                    ": using the LSB delay for all bits."]


class SimulationError(Exception):
    pass


def log(message):
    print(f"band_switch_sim: {message}", flush=True)


def require(path):
    if not os.path.exists(path):
        raise SimulationError(f"missing {path}")
    return path


def parameter(source, target, edge):
    return f"D__{source}__{target}__{edge}"


# Kit models with a delay parameter on every path
# Icarus drops the kit's ifnone edge paths and cannot tell its conditional ones apart, so each specify block is
# reduced to one plain path per input and output, which takes the SDF's default arc. The timescale is refined to
# 100 fs, because at the kit's 10 ps every delay would be rounded to 10 ps.
def timed_models(text, paths):
    lines = text.split("\n")
    result = []
    module = None
    header_end = None
    inside = False
    position = 0
    while position < len(lines):
        line = lines[position]
        position += 1
        match = re.match(r"^\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            paths.setdefault(module, [])
            header_end = None
        if module and header_end is None and ");" in line:
            result.append(line)
            header_end = len(result)
            continue
        if re.match(r"^\s*specify\b", line):
            inside = True
        elif re.match(r"^\s*endspecify\b", line):
            inside = False
            declarations = [f"\tparameter real {parameter(source, target, edge)} = 0.0;"
                            for source, _, target in paths[module] for edge in "RF"]
            result[header_end:header_end] = declarations
        elif inside:
            stripped = line.strip()
            if re.match(r"^(if|ifnone)\b", stripped) and not stripped.endswith(";"):
                line = f"{line} {lines[position].strip()}"
                position += 1
            match = PATH.match(line)
            if match:
                source, kind, target, _ = match.groups()
                if (source, kind, target) not in paths[module]:
                    paths[module].append((source, kind, target))
                    result.append(f"\t\t({source} {kind} {target}) = ({parameter(source, target, 'R')}, "
                                  f"{parameter(source, target, 'F')});")
                continue
            if stripped and not stripped.startswith("$"):
                raise SimulationError(f"unparsed specify line in the kit's models: {stripped}")
        result.append(line)
    text = "\n".join(result).replace("`timescale 1ns/10ps", "`timescale 1ns/100fs")
    if "`timescale" not in text:
        text = "`timescale 1ns/100fs\n" + text
    return text


def write_models(build):
    paths = {}
    written = []
    for folder, name in [(CELL_DIR, "sg13g2_stdcell.v"), (CELL_DIR, "sg13g2_udp.v")] + \
            [(SRAM_DIR, name) for name in SRAM_FILES]:
        text = timed_models(open(require(os.path.join(folder, name))).read(), paths)
        written.append(os.path.join(build, name))
        with open(written[-1], "w") as handle:
            handle.write(text)
    return written, {module: {(source, target) for source, _, target in found} for module, found in paths.items()}


# SDF reading
def sdf_block_end(lines, start):
    depth = 0
    end = start
    while True:
        depth += lines[end].count("(") - lines[end].count(")")
        end += 1
        if depth <= 0:
            return end


# Rise and fall of an entry, each the largest of its triple or None when empty
# A single triple stands for both.
def rise_fall(text):
    values = []
    for triple in re.findall(r"\(([^()]*)\)", text):
        numbers = [float(number) for number in triple.split(":") if number.strip()]
        values.append(max(numbers) if numbers else None)
    if len(values) == 1:
        values.append(values[0])
    if len(values) != 2:
        raise SimulationError(f"no rise and fall delay in the SDF entry {text.strip()}")
    return values


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Split a pin reference into instance, pin and bit; a port of the design has no instance
def split_pin(reference):
    match = re.match(r"^(.*?)(?<!\\)\.([^.]*)$", reference)
    instance, pin = (unescape(match.group(1)), match.group(2)) if match else (None, reference)
    bit = re.match(r"^(\w+)\[(\d+)\]$", pin)
    return (instance, bit.group(1), int(bit.group(2))) if bit else (instance, pin, None)


def read_sdf(path, design):
    lines = open(path).read().split("\n")
    arcs = {}
    cell_types = {}
    interconnects = []
    counts = {"conditional arcs": 0, "timing checks": 0}
    if not any(line.strip() == f'(DESIGN "{design}")' for line in lines[:12]) or \
            not any(line.strip() == "(TIMESCALE 1ns)" for line in lines[:12]):
        raise SimulationError(f"{path} is not an SDF of {design} in ns")
    position = 0
    while position < len(lines):
        if not lines[position].startswith(" (CELL"):
            position += 1
            continue
        end = sdf_block_end(lines, position)
        cell_type = re.match(r'\s*\(CELLTYPE "([^"]*)"\)', lines[position + 1]).group(1)
        instance = unescape(re.match(r"\s*\(INSTANCE\s*(\S*)\)", lines[position + 2]).group(1))
        cell_types[instance] = cell_type
        inner = position + 3
        while inner < end - 1:
            stripped = lines[inner].strip()
            if stripped.startswith("(COND"):
                inner = sdf_block_end(lines, inner)
                counts["conditional arcs"] += 1
            elif stripped.startswith("(TIMINGCHECK"):
                block_end = sdf_block_end(lines, inner)
                counts["timing checks"] += block_end - inner - 2
                inner = block_end
            elif stripped.startswith("(IOPATH"):
                _, source, target = stripped.split()[:3]
                target = re.sub(r"\[\d+\]$", "", target)
                rise, fall = rise_fall(stripped)
                known = arcs.setdefault(instance, {}).get((source, target), (None, None))
                arcs[instance][(source, target)] = tuple(
                    value if old is None else old if value is None else max(old, value)
                    for old, value in zip(known, (rise, fall)))
                inner += 1
            elif stripped.startswith("(INTERCONNECT"):
                _, driver, load = stripped.split()[:3]
                interconnects.append((driver, load, *rise_fall(stripped)))
                inner += 1
            elif stripped in ("(DELAY", "(ABSOLUTE", ")"):
                inner += 1
            else:
                raise SimulationError(f"unparsed SDF line in {path}: {stripped}")
        position = end
    return arcs, cell_types, interconnects, counts


# Netlist with the SDF's delays
# Each cell arc becomes a parameter of its instance, and each interconnect delay a delayed copy of the net at the
# load pin, where Icarus's own annotation would place it. Icarus's $sdf_annotate is not used, because it searches
# every instance of a level for each entry (20 minutes a corner here) and left the interconnect from the top's
# input ports out without a message.
class Netlist:

    def __init__(self, path, module):
        text = open(path).read()
        start = re.search(rf"^module {module} \(", text, flags=re.M)
        if not start or len(re.findall(r"^module ", text, flags=re.M)) != 1:
            raise SimulationError(f"{path} holds no single module {module}")
        if "interconnect_" in text:
            raise SimulationError(f"{path} already holds nets named interconnect_, which the rewrite adds")
        statements = text[start.start():].split(";")
        self.head = []
        self.instances = []
        self.tail = ""
        for statement in statements:
            tokens = [re.sub(r"\s+", " ", token) for token in TOKEN.findall(statement)]
            if not tokens:
                self.tail += statement
                continue
            if tokens[0] in ("module", "input", "output", "inout", "wire"):
                self.head.append(statement)
                continue
            if tokens[0] == "endmodule":
                self.tail = statement
                continue
            if tokens[0] == "assign":
                raise SimulationError(f"{path} holds an assign statement, which the rewrite does not handle")
            self.instances.append(self.parse_instance(tokens))
        self.by_name = {name: index for index, (_, name, _, _) in enumerate(self.instances)}
        self.wires = []
        self.assigns = []
        self.delayed = set()

    @staticmethod
    def parse_instance(tokens):
        cell, name = tokens[0], tokens[1].lstrip("\\").strip()
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            nets = []
            depth = 1
            while depth > 0:
                token = tokens[position]
                if token == "(" or token == "{":
                    depth += token == "("
                elif token == ")":
                    depth -= 1
                elif token not in ("}", ","):
                    nets.append(token)
                position += 1
            pins[pin] = nets
        return [cell, name, pins, {}]

    def delay_load(self, instance, pin, bit, rise, fall, count):
        index = self.by_name.get(instance)
        if index is None:
            raise SimulationError(f"the SDF names an instance {instance} that the netlist lacks")
        nets = self.instances[index][2].get(pin)
        if nets is None:
            raise SimulationError(f"the SDF names pin {pin} of {instance}, which the netlist leaves open")
        position = 0 if bit is None else len(nets) - 1 - bit
        if position < 0 or position >= len(nets) or (bit is None) != (len(nets) == 1):
            raise SimulationError(f"the SDF names bit {bit} of {instance}/{pin}, which has {len(nets)} bits")
        if (index, pin, position) in self.delayed:
            raise SimulationError(f"the SDF gives two interconnect delays to {instance}/{pin}")
        self.delayed.add((index, pin, position))
        net = nets[position]
        if re.match(r"^\d+'", net):
            return
        copy = f"interconnect_{count}"
        source = f"{net} " if net.startswith("\\") else net
        self.wires.append(f" wire {copy};")
        self.assigns.append(f" assign #({rise or 0.0:.4f}, {fall or 0.0:.4f}) {copy} = {source};")
        nets[position] = copy

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("`timescale 1ns/100fs\n")
            handle.write(";".join(self.head) + ";\n")
            handle.write("\n".join(self.wires) + "\n")
            handle.write("\n".join(self.assigns) + "\n")
            for cell, name, pins, delays in self.instances:
                overrides = ""
                if delays:
                    overrides = " #(" + ", ".join(f".{key}({value:.4f})" for key, value in sorted(delays.items())) + ")"
                connections = []
                for pin, nets in pins.items():
                    spaced = [f"{net} " if net.startswith("\\") else net for net in nets]
                    if len(spaced) < 2:
                        connections.append(f".{pin}({''.join(spaced)})")
                    else:
                        connections.append(f".{pin}({{{', '.join(spaced)}}})")
                handle.write(f" {cell}{overrides} \\{name} ({', '.join(connections)});\n")
            handle.write(self.tail.strip() + "\n")


def annotate(netlist, arcs, interconnects, model_paths, level):
    counts = {"arcs": 0, "interconnects": 0, "port interconnects": 0, "largest port interconnect": 0.0,
              "partition arcs": 0, "timed cells without arcs": 0}
    for instance, found in arcs.items():
        if instance == "":
            continue
        index = netlist.by_name.get(instance)
        if index is None:
            raise SimulationError(f"the {level} SDF names an instance {instance} that the netlist lacks")
        cell = netlist.instances[index][0]
        if cell == "tic_channel":
            counts["partition arcs"] += len(found)
            continue
        for (source, target), values in found.items():
            if (source, target) not in model_paths.get(cell, set()):
                raise SimulationError(f"the {level} SDF gives {source} to {target} of {instance}, a path that the "
                                      f"model of {cell} lacks")
            for edge, value in zip("RF", values):
                if value is not None:
                    netlist.instances[index][3][parameter(source, target, edge)] = value
            counts["arcs"] += 1
    for cell, name, _, delays in netlist.instances:
        if model_paths.get(cell) and not delays:
            counts["timed cells without arcs"] += 1
    for driver, load, rise, fall in interconnects:
        instance, pin, bit = split_pin(load)
        if instance is None:
            counts["port interconnects"] += 1
            counts["largest port interconnect"] = max(counts["largest port interconnect"], rise or 0.0, fall or 0.0)
            continue
        netlist.delay_load(instance, pin, bit, rise, fall, counts["interconnects"])
        counts["interconnects"] += 1
    return counts


def newer(path, reference):
    return os.path.getmtime(path) >= os.path.getmtime(reference)


def main():
    parser = argparse.ArgumentParser(description="Switch the routed tic_top from band H to L and back with data running")
    parser.add_argument("--corner", choices=["slow", "fast"], required=True)
    parser.add_argument("--build", help="work folder, build/sims/band_switch_CORNER by default")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--trial", help="file with a module band_switch_trial to run beside the bench, such as a fault")
    arguments = parser.parse_args()
    started = time.time()
    corner = arguments.corner
    top_dir = os.path.abspath(os.environ.get("SIM_TOP_DIR", os.path.join(ROOT, "build/tic_top")))
    channel_dir = os.path.abspath(os.environ.get("SIM_CHANNEL_DIR", os.path.join(ROOT, "build/tic_channel")))
    sdf_dir = os.path.abspath(os.environ.get("SDF_DIR", os.path.join(ROOT, "build/sdf")))
    build = os.path.abspath(arguments.build or os.path.join(ROOT, f"build/sims/band_switch_{corner}"))
    os.makedirs(build, exist_ok=True)

    try:
        # Check that the netlists and SDF were written from the final databases
        levels = {"tic_top": top_dir, "tic_channel": channel_dir}
        for level, level_dir in levels.items():
            database = require(os.path.join(level_dir, "6_final.odb"))
            for path in [os.path.join(sdf_dir, f"{level}.v"), os.path.join(sdf_dir, f"{level}_{corner}.sdf")]:
                if not newer(require(path), database):
                    raise SimulationError(f"{path} is older than {database}")
        log(f"corner {corner}: top {top_dir}, partition {channel_dir}, SDF {sdf_dir}")

        # Write the models
        models, model_paths = write_models(build)

        # Put the SDF into the netlists
        netlists = []
        for level in levels:
            sdf = os.path.join(sdf_dir, f"{level}_{corner}.sdf")
            log(f"reading {sdf}")
            arcs, _, interconnects, sdf_counts = read_sdf(sdf, level)
            netlist = Netlist(os.path.join(sdf_dir, f"{level}.v"), level)
            counts = annotate(netlist, arcs, interconnects, model_paths, level)
            if counts["timed cells without arcs"]:
                raise SimulationError(f"{counts['timed cells without arcs']} timed cells of {level} have no arc in "
                                      f"the SDF")
            netlists.append(os.path.join(build, f"{level}.v"))
            netlist.write(netlists[-1])
            log(f"{level}: {counts['arcs']} cell arcs and {counts['interconnects']} interconnect delays carried; "
                f"left out {sdf_counts['conditional arcs']} conditional arcs, {sdf_counts['timing checks']} timing "
                f"checks, {counts['port interconnects']} interconnects at output ports (at most "
                f"{counts['largest port interconnect'] * 1000:.1f} ps) and {counts['partition arcs']} arcs of the "
                f"partition's timing model")
            if counts["arcs"] == 0 or counts["interconnects"] == 0:
                raise SimulationError(f"the SDF of {level} gave no cell arc or no interconnect delay")

        # Compile
        executable = os.path.join(build, "band_switch.vvp")
        command = ["iverilog", "-g2012", "-gspecify", "-o", executable, "-s", "band_switch_tb"]
        command += [os.path.join(ROOT, name) for name in ["rtl/tic_pkg.sv", "tb/tic_tb_pkg.sv", "tests/band_switch_tb.sv"]]
        if arguments.trial:
            command += ["-s", "band_switch_trial", os.path.abspath(require(arguments.trial))]
            log(f"adding the trial module of {arguments.trial}")
        command += netlists + models
        log("compiling with iverilog")
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        messages = [line for line in (result.stdout + result.stderr).splitlines()
                    if "Timing checks are not supported" not in line]
        if result.returncode != 0 or messages:
            sys.stdout.write("\n".join(messages[:40]) + "\n")
            raise SimulationError("iverilog failed" if result.returncode else "iverilog warned")
        log(f"compiled in {time.time() - started:.0f} s")

        # Simulate
        log_path = os.path.join(build, "band_switch.log")
        log(f"simulating, transcript in {log_path}")
        simulated = time.time()
        phases = {}
        short = {}
        settle = {}
        verdicts = []
        with open(log_path, "w") as transcript:
            process = subprocess.Popen(["stdbuf", "-oL", "vvp", "-n", executable], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, cwd=ROOT)
            try:
                for line in process.stdout:
                    transcript.write(line)
                    if line.strip() in EXPECTED_RUNTIME:
                        continue
                    sys.stdout.write(line)
                    sys.stdout.flush()
                    fields = line.split()
                    if line.startswith("PHASES ") and fields[2] in ("H", "L", "switch"):
                        phases[(fields[1], fields[2])] = (fields[4], fields[6])
                    elif line.startswith("PHASES ") and fields[2] == "short":
                        short[fields[1]] = int(fields[3])
                    elif line.startswith("BENCH "):
                        verdicts.append(line.strip())
                    match = re.search(r"band (H|L): (?:last mismatch (\d+) cycles|(every) output)", line)
                    if match:
                        settle[match.group(1)] = -1 if match.group(3) else int(match.group(2))
                process.wait(timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                process.kill()
                raise SimulationError(f"the simulation ran past {arguments.timeout} s")
        log(f"simulated in {time.time() - simulated:.0f} s")

        # Judge the phases
        failures = []
        log(f"shortest clk_smp phases in ns, high/low, bound {SHORTEST_PHASE} ns:")
        log(f"  {'probe':20} {'band H':>16} {'at a switch':>16} {'band L':>16}")
        for probe in PROBES:
            cells = []
            for label in ("H", "switch", "L"):
                if (probe, label) not in phases:
                    raise SimulationError(f"no phases reported for {probe} ({label})")
                cells.append("/".join(phases[(probe, label)]))
            log(f"  {probe:20} {cells[0]:>16} {cells[1]:>16} {cells[2]:>16}")
            if probe not in short:
                raise SimulationError(f"no count of short phases for {probe}")
            if short[probe]:
                failures.append(f"{short[probe]} phases shorter than {SHORTEST_PHASE} ns at {probe}")

        # Judge the output
        for band in ("L", "H"):
            if band not in settle:
                raise SimulationError(f"no settling report after the switch to band {band}")
            if settle[band] < 0:
                log(f"band {band}: every output after the switch matched")
            else:
                log(f"band {band}: last mismatch {settle[band]} cycles after the first edge of the new clock "
                    f"(limit {SETTLE_LIMIT})")
        if process.returncode != 0 or verdicts != ["BENCH PASS"]:
            failures.append(f"the bench gave {verdicts or 'no verdict'} (exit {process.returncode})")

        # State what the simulation carried
        log("carried: the default arc of every cell, every interconnect delay between cells and into the "
            "partition pins, SRAM clock to output, the partitions' internals from their own SDF")
        log("approximated: the partition's SDF sees a sg13g2_buf_4 on each input and 20 fF on each output, as its "
            "constraints do; each SRAM output bus takes one delay for all its bits")
        log("not carried: conditional arcs, timing checks (Icarus evaluates none), interconnect delays to output "
            "ports, the arcs of the partition's timing model in the top SDF")
        if failures:
            raise SimulationError("; ".join(failures))
    except (SimulationError, OSError, subprocess.TimeoutExpired) as error:
        log(f"FAIL {corner}: {error} ({time.time() - started:.0f} s)")
        return 1
    log(f"PASS {corner} ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
