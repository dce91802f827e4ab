#!/usr/bin/env python3
# Scan shift simulation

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
FOLLOW_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_GATES = re.compile(r"^sg13g2_(slgcp|lgcp)")
TOKEN = re.compile(r"\\\S+(?:\s+\[\d+\](?!\s*:))?|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\[\d+:\d+\]|[(){},.=]")


class ChainError(Exception):
    pass


def log(message):
    print(f"scan_shift_sim: {message}", flush=True)


def module_outputs(path):
    outputs = {}
    name = None
    for line in open(path, errors="replace"):
        match = re.match(r"\s*module\s+(\S+)\s*\(", line)
        if match:
            name = match.group(1)
            outputs[name] = set()
            continue
        match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?([^;]+);", line)
        if match and name:
            outputs[name].update(part.strip() for part in match.group(1).split(","))
    return outputs


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        statements = text.split(";")
        self.name = None
        self.ports = {}
        self.instances = []
        for statement in statements:
            tokens = [re.sub(r"\s+", " ", token) for token in TOKEN.findall(statement)]
            if not tokens:
                continue
            head = tokens[0]
            if head == "module":
                self.name = tokens[1]
            elif head in ("input", "output", "inout"):
                width = None
                names = tokens[1:]
                if names and names[0].startswith("["):
                    msb, lsb = names[0][1:-1].split(":")
                    width = (int(msb), int(lsb))
                    names = names[1:]
                for name in names:
                    if name != ",":
                        self.ports[name] = (head, width)
            elif head in ("wire", "endmodule"):
                continue
            elif head == "assign":
                self.instances.append(("assign", f"assign_{tokens[1]}", {"X": [tokens[1]], "A": [tokens[3]]}))
            else:
                self.instances.append(self.parse_instance(tokens))

    @staticmethod
    def parse_instance(tokens):
        cell, name = tokens[0], tokens[1]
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
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token not in ("{", "}", ","):
                    nets.append(token)
                position += 1
            pins[pin] = nets
        return (cell, name.lstrip("\\"), pins)


# Connectivity of one level
class Level:

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        for cell, name, pins in netlist.instances:
            self.cells[name] = (cell, pins)
            cell_outputs = outputs.get(cell, {"X"} if cell == "assign" else set())
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if pin in cell_outputs:
                        self.drivers[net] = (name, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, bit))
        self.port_outputs = set()
        for port, (direction, _) in netlist.ports.items():
            for net in self.bus_bits(port, netlist.ports[port][1]):
                if direction == "output":
                    self.port_outputs.add(net)
                else:
                    self.drivers[net] = ("port", port, net)

    @staticmethod
    def bus_bits(name, width):
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    # Find the scan endpoints behind buffers and inverters
    def follow(self, net, inverted=0):
        found = []
        pending = [(net, inverted, [])]
        visited = set()
        while pending:
            current, parity, path = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in self.port_outputs and current.startswith("scan_out["):
                found.append(("port", current, parity, path))
            for name, pin, bit in self.loads.get(current, []):
                cell, pins = self.cells[name]
                if cell == "assign" or (FOLLOW_CELLS.match(cell) and pin == "A"):
                    output = "X" if "X" in pins else "Y"
                    flip = 1 if cell.startswith("sg13g2_inv") else 0
                    for next_net in pins.get(output, []):
                        pending.append((next_net, parity ^ flip, path + [name]))
                elif pin == "SCD":
                    found.append(("flop", name, parity, path))
                elif cell == "tic_channel" and pin == "scan_in":
                    found.append(("partition", name, parity, path, bit))
        return found

    # Trace a clock pin back through buffers, inverters and clock gates
    def clock_source(self, name, pin="CLK"):
        cell, pins = self.cells[name]
        net = pins[pin][0]
        inverted = 0
        for _ in range(10000):
            driver = self.drivers.get(net)
            if driver is None:
                return (f"undriven {net}", inverted)
            if driver[0] == "port":
                return (driver[1], inverted)
            driver_name = driver[0]
            driver_cell, driver_pins = self.cells[driver_name]
            if driver_cell == "assign" or FOLLOW_CELLS.match(driver_cell):
                if driver_cell.startswith("sg13g2_inv"):
                    inverted ^= 1
                net = driver_pins["A"][0]
            elif CLOCK_GATES.match(driver_cell):
                net = driver_pins["CLK"][0]
            elif driver_cell.startswith("sg13g2_xnor2") and driver_name.startswith("u_capture/"):
                # The capture registers' XNOR passes the clock uninverted while test_mode is high
                net = driver_pins["A"][0]
            else:
                return (f"{driver_name}/{driver[1]}", inverted)
        raise ChainError(f"clock of {name} loops")


def single_endpoint(level, net, what):
    endpoints = level.follow(net)
    if len(endpoints) != 1:
        described = ", ".join(f"{kind} {item}" for kind, item, *rest in endpoints) or "nothing"
        raise ChainError(f"{what} reaches {described}, not exactly one scan endpoint")
    return endpoints[0]


# Follow one chain from its scan_in, through partitions at the top
def trace_chain(level, start_net, chain_label, partitions=None):
    elements = []
    parity = 0
    net = start_net
    while True:
        endpoint = single_endpoint(level, net, f"{chain_label} after {elements[-1][0] if elements else start_net}")
        kind, name, inverted = endpoint[0], endpoint[1], endpoint[2]
        parity ^= inverted
        if kind == "port":
            return elements, parity, name
        if kind == "flop":
            source, falling = level.clock_source(name)
            elements.append((name, falling, source))
            cell, pins = level.cells[name]
            net = pins["Q"][0]
            if len(elements) > 5000:
                raise ChainError(f"{chain_label} does not end")
            continue
        bit = endpoint[4]
        cell, pins = level.cells[name]
        index = len(pins["scan_in"]) - 1 - bit
        inner = partitions[index]
        source, falling = level.clock_source(name, "clk_smp")
        elements.extend((f"{name}/{inner_name}", inner_falling ^ falling, source)
                        for inner_name, inner_falling, _ in inner["elements"])
        parity ^= inner["parity"]
        scan_out = pins["scan_out"]
        net = scan_out[len(scan_out) - 1 - index]


def trace_level(level, chain_count, partitions=None):
    chains = []
    for index in range(chain_count):
        label = f"chain {index}"
        elements, parity, end = trace_chain(level, f"scan_in[{index}]", label, partitions)
        if end != f"scan_out[{index}]":
            raise ChainError(f"{label} from scan_in[{index}] ends on {end}")
        chains.append({"elements": elements, "parity": parity})
    return chains


# Count the cycles from a bit driven after a rising edge to its capture in the last element
# A falling-edge element takes the bit half a cycle after the element before it, so a chain headed by falling-edge
# capture flops shifts in one cycle less than its length.
def shift_delay(elements):
    time_now = 0.0
    for _, falling, _ in elements:
        step = int(time_now) + (0.5 if falling else 1.0)
        if step <= time_now:
            step += 1.0
        time_now = step
    return int(time_now)


def read_report(path):
    chains = []
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "chain":
            chains.append([name.replace("\\", "") for name in fields[3:]])
    return chains


def compare_report(label, traced, reported, partition_report=None):
    names = [name for name, _, _ in traced["elements"]]
    if len(names) != len(reported):
        raise ChainError(f"{label} holds {len(names)} flip-flops in the netlist, the scan report lists {len(reported)}")
    for position, (found, listed) in enumerate(zip(names, reported)):
        if not found.endswith(listed):
            raise ChainError(f"{label} element {position} is {found} in the netlist, {listed} in the scan report")


def write_netlist(database, netlist, build):
    if os.path.exists(netlist) and os.path.getmtime(netlist) > os.path.getmtime(database):
        log(f"netlist {os.path.relpath(netlist, ROOT)} is newer than its database")
        return
    log(f"writing {os.path.relpath(netlist, ROOT)} from {os.path.relpath(database, ROOT)}")
    environment = dict(os.environ, SCAN_SIM_DB=database, SCAN_SIM_NETLIST=netlist)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4",
                             os.path.join(ROOT, "scripts/scan_shift_sim.tcl")],
                            env=environment, cwd=build, capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(netlist):
        sys.stdout.write(result.stdout + result.stderr)
        raise ChainError(f"openroad could not write {netlist}")


def cell_models(build):
    # Give every storage cell a Q delay, since zero-delay cells behind a clock tree race their own inputs
    source = open(os.path.join(CELL_DIR, "sg13g2_stdcell.v")).read()
    delayed, count = re.subn(r"\b(buf|not)\s*\((Q|Q_N),", r"\1 #(0.1) (\2,", source)
    if count == 0:
        raise ChainError("no storage cell output found in the kit's cell models")
    path = os.path.join(build, "sg13g2_stdcell_delayed.v")
    with open(path, "w") as handle:
        handle.write(delayed)
    log(f"cell models with {count} delayed storage outputs in {os.path.relpath(path, ROOT)}")
    return path


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a stitched netlist")
    parser.add_argument("--level", choices=["tic_channel", "tic_top"], required=True)
    parser.add_argument("--channel-db", default=os.path.join(ROOT, "build/tic_channel/6_final.odb"))
    parser.add_argument("--top-db", default=os.path.join(ROOT, "build/tic_top/6_final.odb"))
    parser.add_argument("--channel-report", default=os.path.join(ROOT, "build/tic_channel/scan_chains.txt"))
    parser.add_argument("--top-report", default=os.path.join(ROOT, "build/tic_top/scan_chains.txt"))
    parser.add_argument("--channel-netlist", help="use this netlist instead of writing one from the database")
    parser.add_argument("--top-netlist", help="use this netlist instead of writing one from the database")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/sims/scan"))
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    started = time.time()
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    try:
        # Write the netlists
        required = [arguments.channel_report, arguments.channel_netlist or arguments.channel_db]
        if arguments.level == "tic_top":
            required += [arguments.top_report, arguments.top_netlist or arguments.top_db]
        for path in required:
            if not os.path.exists(path):
                raise ChainError(f"missing {path}")
        channel_netlist = os.path.join(build, "tic_channel.v")
        if arguments.channel_netlist:
            channel_netlist = os.path.abspath(arguments.channel_netlist)
            log(f"using the given netlist {channel_netlist}")
        else:
            write_netlist(os.path.abspath(arguments.channel_db), channel_netlist, build)
        netlists = [channel_netlist]
        if arguments.level == "tic_top":
            top_netlist = os.path.join(build, "tic_top.v")
            if arguments.top_netlist:
                top_netlist = os.path.abspath(arguments.top_netlist)
                log(f"using the given netlist {top_netlist}")
            else:
                write_netlist(os.path.abspath(arguments.top_db), top_netlist, build)
            netlists.append(top_netlist)

        # Collect the pin directions
        outputs = module_outputs(os.path.join(CELL_DIR, "sg13g2_stdcell.v"))
        for name in SRAM_FILES:
            outputs.update(module_outputs(os.path.join(SRAM_DIR, name)))

        # Trace the partition chains
        log("tracing the chains of tic_channel")
        channel = Netlist(channel_netlist)
        if channel.name != "tic_channel":
            raise ChainError(f"{channel_netlist} holds module {channel.name}")
        outputs["tic_channel"] = {port for port, (direction, _) in channel.ports.items() if direction == "output"}
        channel_level = Level(channel, outputs)
        channel_chains = trace_level(channel_level, 6)
        channel_report = read_report(arguments.channel_report)
        if len(channel_report) != 6:
            raise ChainError(f"the partition scan report lists {len(channel_report)} chains, not 6")
        for index, chain in enumerate(channel_chains):
            compare_report(f"tic_channel chain {index}", chain, channel_report[index])
        chains = channel_chains

        # Trace the top chains through the partitions
        if arguments.level == "tic_top":
            log("tracing the chains of tic_top")
            top = Netlist(top_netlist)
            if top.name != "tic_top":
                raise ChainError(f"{top_netlist} holds module {top.name}")
            top_level = Level(top, outputs)
            chains = trace_level(top_level, 30, channel_chains)
            top_report = read_report(arguments.top_report)
            if len(top_report) != 6:
                raise ChainError(f"the top scan report lists {len(top_report)} chains, not 6")
            for index in range(6):
                compare_report(f"tic_top chain {index}", chains[index], top_report[index])
            for index in range(6, 30):
                partition = (index - 6) // 6
                inner = (index - 6) % 6
                prefix = f"u_channel{partition}/"
                names = [name for name, _, _ in chains[index]["elements"]]
                expected = [prefix + name for name, _, _ in channel_chains[inner]["elements"]]
                if names != expected:
                    raise ChainError(f"tic_top chain {index} is not chain {inner} of u_channel{partition}")

        # Derive the expected shift delays
        delays = []
        for index, chain in enumerate(chains):
            elements = chain["elements"]
            falling = sum(1 for _, edge, _ in elements if edge)
            sources = sorted({source for _, _, source in elements})
            delay = shift_delay(elements)
            delays.append(delay)
            log(f"chain {index}: {len(elements)} flip-flops ({falling} on the falling edge), "
                f"shift delay {delay} cycles, data {'inverted' if chain['parity'] else 'true'}, "
                f"clock {' '.join(sources)}")
        delay_file = os.path.join(build, f"{arguments.level}_delays.hex")
        with open(delay_file, "w") as handle:
            handle.write("".join(f"{delay:04x}\n" for delay in delays))

        # Compile the bench
        models = cell_models(build)
        executable = os.path.join(build, f"{arguments.level}.vvp")
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", executable, "-s", "scan_shift_tb"]
        if arguments.level == "tic_top":
            command.append("-DSCAN_TOP")
        command += [os.path.join(ROOT, "tests/scan_shift_tb.sv")] + netlists
        command += [models, os.path.join(CELL_DIR, "sg13g2_udp.v")]
        command += [os.path.join(SRAM_DIR, name) for name in SRAM_FILES]
        log(f"compiling {len(netlists)} netlists with iverilog")
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        if result.returncode != 0:
            sys.stdout.write(result.stdout + result.stderr)
            raise ChainError("iverilog failed")

        # Run the shift
        pattern = max(len(chain["elements"]) for chain in chains) + 64
        log(f"shifting a {pattern}-bit pattern through {len(chains)} chains")
        process = subprocess.Popen(["stdbuf", "-oL", "vvp", "-n", executable, f"+delays={delay_file}", f"+pattern={pattern}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=build)
        verdicts = []
        try:
            for line in process.stdout:
                sys.stdout.write(line)
                sys.stdout.flush()
                if line.startswith("SCAN SHIFT "):
                    verdicts.append(line.strip())
            process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise ChainError("the simulation timed out")
        if process.returncode != 0 or verdicts != ["SCAN SHIFT PASS"]:
            raise ChainError(f"the simulation gave {verdicts or 'no verdict'} (exit {process.returncode})")
    except ChainError as error:
        log(f"FAIL {arguments.level}: {error} ({time.time() - started:.0f} s)")
        return 1
    except (OSError, subprocess.TimeoutExpired) as error:
        log(f"FAIL {arguments.level}: {error} ({time.time() - started:.0f} s)")
        return 1
    log(f"PASS {arguments.level}: {len(chains)} chains flushed ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
